// Held-data crossing with a request toggle and an acknowledge toggle.
module ccr_cdc_hold #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,     // capture src_data into the hold register
  input  logic             src_send,     // flip the request toggle
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,     // request sent and not yet acknowledged

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,    // one cycle, with new dst_data
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] hold;
  logic             req;
  logic             req_sync;
  logic             ack;
  logic             ack_sync;

  // SOURCE SIDE

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      hold <= '0;
      req  <= 1'b0;
    end else begin
      if (src_load) begin
        hold <= src_data;
      end
      if (src_send) begin
        req <= ~req;
      end
    end
  end

  ccr_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign src_busy = req ^ ack_sync;

  // DESTINATION SIDE

  ccr_sync u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The hold register has been stable for at least two destination edges
  // when the synchronized toggle shows the request, so it is sampled directly.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack       <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= req_sync ^ ack;
      if (req_sync ^ ack) begin
        dst_data <= hold;
        ack      <= req_sync;
      end
    end
  end

endmodule
