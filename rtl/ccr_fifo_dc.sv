// Dual-clock 256 x 64 readout FIFO on two SRAMs, with the stream output.
module ccr_fifo_dc (
  input  logic        clk_wr,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [8:0]  wr_rd_ptr,      // read pointer as seen on the write side

  input  logic        clk_rd,
  input  logic        rd_rst_n,
  output logic [63:0] rdo_data,
  output logic        rdo_valid,
  output logic        rdo_last,
  input  logic        rdo_ready
);

  localparam logic [11:0] LAST_BEAT = 12'd2048;   // the status beat of a dump

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [8:0] wr_ptr;
  logic [8:0] wr_gray;
  logic [8:0] rd_gray_sync;
  logic [8:0] rd_ptr;
  logic [8:0] rd_gray;
  logic [8:0] wr_gray_sync;
  logic [8:0] wr_ptr_seen;
  logic       rd_issue;

  // WRITE SIDE

  always_ff @(posedge clk_wr or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= 9'd0;
      wr_gray <= 9'd0;
    end else if (wr_en) begin
      wr_ptr  <= wr_ptr + 9'd1;
      wr_gray <= to_gray(wr_ptr + 9'd1);
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_rd_ptr_sync
    ccr_sync u_sync (
      .clk   (clk_wr),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  assign wr_rd_ptr = from_gray(rd_gray_sync);

  // MEMORIES

  logic [63:0] sram_rdata;

  ccr_sram_2p u_sram_lo (
    .clk_a   (clk_wr),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (wr_ptr[7:0]),
    .a_wdata (wr_data[31:0]),
    .a_rdata (),
    .clk_b   (clk_rd),
    .b_en    (rd_issue),
    .b_we    (1'b0),
    .b_addr  (rd_ptr[7:0]),
    .b_wdata (32'd0),
    .b_rdata (sram_rdata[31:0])
  );

  ccr_sram_2p u_sram_hi (
    .clk_a   (clk_wr),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (wr_ptr[7:0]),
    .a_wdata (wr_data[63:32]),
    .a_rdata (),
    .clk_b   (clk_rd),
    .b_en    (rd_issue),
    .b_we    (1'b0),
    .b_addr  (rd_ptr[7:0]),
    .b_wdata (32'd0),
    .b_rdata (sram_rdata[63:32])
  );

  // READ SIDE

  logic [11:0] beat;
  logic [2:0]  held;        // beats in the SRAM, the pin register, the skid buffer and the output
  logic        sram_valid;
  logic        sram_last;
  logic        pin_valid;
  logic        pin_last;
  logic [63:0] pin_data;

  for (genvar i = 0; i < 9; i++) begin : g_wr_ptr_sync
    ccr_sync u_sync (
      .clk   (clk_rd),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  assign wr_ptr_seen = from_gray(wr_gray_sync);

  // Four beats cover the loop from a read through the pin register and the
  // output to the ready that frees its place, so the stream never pauses.
  assign rd_issue = (wr_ptr_seen != rd_ptr) & (held != 3'd4);

  always_ff @(posedge clk_rd or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr     <= 9'd0;
      rd_gray    <= 9'd0;
      beat       <= 12'd0;
      sram_valid <= 1'b0;
      sram_last  <= 1'b0;
      pin_valid  <= 1'b0;
      pin_last   <= 1'b0;
      pin_data   <= 64'd0;
    end else begin
      if (rd_issue) begin
        rd_ptr  <= rd_ptr + 9'd1;
        rd_gray <= to_gray(rd_ptr + 9'd1);
        beat    <= (beat == LAST_BEAT) ? 12'd0 : beat + 12'd1;
      end
      sram_valid <= rd_issue;
      sram_last  <= beat == LAST_BEAT;
      pin_valid  <= sram_valid;
      pin_last   <= sram_last;
      if (sram_valid) begin
        pin_data <= sram_rdata;
      end
    end
  end

  // SKID BUFFER AND OUTPUT

  logic [64:0] skid [3];
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic [1:0]  skid_count;
  logic        pop;
  logic        out_free;
  logic        from_skid;
  logic        from_pin;
  logic        push;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  assign pop       = rdo_valid & rdo_ready;
  assign out_free  = ~rdo_valid | rdo_ready;
  assign from_skid = out_free & (skid_count != 2'd0);
  assign from_pin  = out_free & (skid_count == 2'd0) & pin_valid;
  assign push      = pin_valid & ~from_pin;

  always_ff @(posedge clk_rd or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rdo_valid  <= 1'b0;
      rdo_last   <= 1'b0;
      rdo_data   <= 64'd0;
      skid_head  <= 2'd0;
      skid_tail  <= 2'd0;
      skid_count <= 2'd0;
      held       <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        skid[i] <= 65'd0;
      end
    end else begin
      if (from_skid) begin
        {rdo_last, rdo_data} <= skid[skid_head];
        rdo_valid            <= 1'b1;
        skid_head            <= next_slot(skid_head);
      end else if (from_pin) begin
        {rdo_last, rdo_data} <= {pin_last, pin_data};
        rdo_valid            <= 1'b1;
      end else if (out_free) begin
        rdo_valid <= 1'b0;
      end

      if (push) begin
        skid[skid_tail] <= {pin_last, pin_data};
        skid_tail       <= next_slot(skid_tail);
      end

      skid_count <= skid_count + {1'b0, push} - {1'b0, from_skid};
      held       <= held + {2'b0, rd_issue} - {2'b0, pop};
    end
  end

endmodule
