// Histogram read-modify-write pipeline of a zone on its two-port SRAM.
module ccr_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,        // queue head
  input  logic [8:0]  upd_bin,
  input  logic        clear_active,     // CLEAR writes word pair clear_index
  input  logic [6:0]  clear_index,
  input  logic        dump_rd,
  input  logic [7:0]  dump_addr,
  output logic [31:0] rd_data           // port A data, registered at the macro pins
);

  // STAGE 1
  logic       valid_1;
  logic [7:0] word_1;
  logic       half_1;
  logic       dump_clear;
  logic [7:0] dump_clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1         <= 1'b0;
      word_1          <= '0;
      half_1          <= 1'b0;
      dump_clear      <= 1'b0;
      dump_clear_addr <= '0;
    end else begin
      valid_1         <= upd_valid;
      word_1          <= upd_bin[8:1];
      half_1          <= upd_bin[0];
      dump_clear      <= dump_rd;
      dump_clear_addr <= dump_addr;
    end
  end

  // STAGE 2
  // read_2 sits at the macro pins, because the macro's clock-to-output takes most of
  // the cycle at the slow corner.
  logic        valid_2;
  logic [7:0]  word_2;
  logic        half_2;
  logic [31:0] read_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      word_2  <= '0;
      half_2  <= 1'b0;
      read_2  <= '0;
    end else begin
      valid_2 <= valid_1;
      word_2  <= word_1;
      half_2  <= half_1;
      read_2  <= a_rdata;
    end
  end

  assign rd_data = read_2;

  // FORWARDING
  // The read of this word missed the writes of the last two cycles, and a read that
  // meets a port B write of its word in the same cycle returns undefined data. The
  // address matches are taken in stage 1 to keep them out of the increment cycle.
  logic        write_1_valid;           // port B write of the cycle before
  logic [7:0]  write_1_addr;
  logic [31:0] write_1_data;
  logic [31:0] write_2_data;            // port B write two cycles before
  logic        forward_1;
  logic        forward_2;
  logic [31:0] current;

  always_comb begin
    if (forward_1) begin
      current = write_1_data;
    end else if (forward_2) begin
      current = write_2_data;
    end else begin
      current = read_2;
    end
  end

  // SATURATING INCREMENT
  logic [15:0] bin_count;
  logic [15:0] bin_next;
  logic [31:0] word_next;

  assign bin_count = half_2 ? current[31:16] : current[15:0];
  assign bin_next  = (bin_count == 16'hFFFF) ? bin_count : bin_count + 16'd1;
  assign word_next = half_2 ? {bin_next, current[15:0]} : {current[31:16], bin_next};

  // PORT A
  logic       a_en;
  logic       a_we;
  logic [7:0] a_addr;

  always_comb begin
    a_en = clear_active | dump_rd | upd_valid;
    a_we = clear_active;
    if (clear_active) begin
      a_addr = {clear_index, 1'b0};
    end else if (dump_rd) begin
      a_addr = dump_addr;
    end else begin
      a_addr = upd_bin[8:1];
    end
  end

  // PORT B
  logic        b_en;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;

  always_comb begin
    b_en = clear_active | dump_clear | valid_2;
    if (clear_active) begin
      b_addr  = {clear_index, 1'b1};
      b_wdata = '0;
    end else if (dump_clear) begin
      b_addr  = dump_clear_addr;
      b_wdata = '0;
    end else begin
      b_addr  = word_2;
      b_wdata = word_next;
    end
  end

  // WRITE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_1_valid <= 1'b0;
      write_1_addr  <= '0;
      write_1_data  <= '0;
      write_2_data  <= '0;
      forward_1     <= 1'b0;
      forward_2     <= 1'b0;
    end else begin
      write_1_valid <= b_en;
      write_1_addr  <= b_addr;
      write_1_data  <= b_wdata;
      write_2_data  <= write_1_data;
      forward_1     <= b_en && b_addr == word_1;
      forward_2     <= write_1_valid && write_1_addr == word_1;
    end
  end

  // SRAM
  logic [31:0] a_rdata;
  logic [31:0] b_rdata_unused;

  ccr_sram_2p u_sram (
    .clk_a   (clk),
    .a_en    (a_en),
    .a_we    (a_we),
    .a_addr  (a_addr),
    .a_wdata (32'd0),
    .a_rdata (a_rdata),
    .clk_b   (clk),
    .b_en    (b_en),
    .b_we    (1'b1),
    .b_addr  (b_addr),
    .b_wdata (b_wdata),
    .b_rdata (b_rdata_unused)
  );

  // CHECKS
  logic [1:0] port_a_users;
  logic [1:0] port_b_users;

  assign port_a_users = 2'(clear_active) + 2'(dump_rd) + 2'(upd_valid);
  assign port_b_users = 2'(clear_active) + 2'(dump_clear) + 2'(valid_2);

  port_a_one_user: assert property (@(posedge clk) disable iff (!rst_n)
    port_a_users <= 2'd1);

  port_b_one_user: assert property (@(posedge clk) disable iff (!rst_n)
    port_b_users <= 2'd1);

  // Port A writes of CLEAR do not enter the write history, so no update may be in flight.
  clear_without_updates: assert property (@(posedge clk) disable iff (!rst_n)
    !clear_active || !(valid_1 || valid_2));

  // Only update reads are repaired by forwarding.
  dump_read_not_written: assert property (@(posedge clk) disable iff (!rst_n)
    !dump_rd || !(b_en && b_addr == dump_addr));

endmodule
