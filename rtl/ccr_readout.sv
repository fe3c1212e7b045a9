// Readout engine with the dump sequencer and the stream FIFO.
module ccr_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_rd,
  input  logic        rd_rst_n,

  input  logic        dump_start,
  output logic        dump_busy,
  input  logic        overrun,
  output logic [15:0] frame_num,      // dumps completed

  input  logic [3:0]  quad_run,
  output logic [3:0]  dmp_rd,
  output logic        dmp_pair,
  output logic [7:0]  dmp_addr,
  input  logic [63:0] dmp_data0,
  input  logic [63:0] dmp_data1,
  input  logic [63:0] dmp_data2,
  input  logic [63:0] dmp_data3,

  output logic [63:0] rdo_data,
  output logic        rdo_valid,
  output logic        rdo_last,
  input  logic        rdo_ready
);

  localparam logic [11:0] STATUS_BEAT = 12'd2048;

  typedef struct packed {
    logic       valid;
    logic       read;
    logic       status;
    logic [1:0] quad;
  } beat_tag_t;

  logic        issuing;
  logic [11:0] beat;
  logic [8:0]  issue_ptr;
  logic [8:0]  fifo_rd_ptr;
  logic [3:0]  lost;
  logic        dump_overrun;
  beat_tag_t   tag1;
  beat_tag_t   tag2;
  beat_tag_t   tag3;
  beat_tag_t   tag4;
  beat_tag_t   tag5;
  logic        wr_en;
  logic [63:0] wr_data;

  // ISSUE

  logic       room;
  logic       go;
  logic [1:0] slot;
  logic       status_beat;
  logic       read;

  // Beats in flight are counted against the space, because the dump never
  // waits on the FIFO once a read has left.
  assign room        = (issue_ptr - fifo_rd_ptr) < 9'd256;
  assign go          = issuing & room;
  assign slot        = beat[10:9];
  assign status_beat = beat == STATUS_BEAT;
  assign read        = go & ~status_beat & quad_run[slot] & ~lost[slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing   <= 1'b0;
      beat      <= 12'd0;
      issue_ptr <= 9'd0;
      dmp_rd    <= 4'b0000;
      dmp_pair  <= 1'b0;
      dmp_addr  <= 8'd0;
      tag1      <= '0;
      tag2      <= '0;
      tag3      <= '0;
      tag4      <= '0;
      tag5      <= '0;
    end else begin
      if (dump_start) begin
        issuing <= 1'b1;
        beat    <= 12'd0;
      end else if (go) begin
        beat <= beat + 12'd1;
        if (status_beat) begin
          issuing <= 1'b0;
        end
      end

      if (go) begin
        issue_ptr <= issue_ptr + 9'd1;
      end

      for (int q = 0; q < 4; q++) begin
        dmp_rd[q] <= read & (slot == 2'(q));
      end
      if (go) begin
        dmp_pair <= beat[8];
        dmp_addr <= beat[7:0];
      end

      tag1 <= '{valid: go, read: read, status: status_beat, quad: slot};
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
      tag5 <= tag4;
    end
  end

  // SLOT LOSS

  // A quadrant that is outside RUN while its slot is open or one of its reads
  // is in flight loses the rest of the slot, since a stopped clock or a reset
  // drops the read in the quadrant's pipeline.
  logic [3:0] watch;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      watch[q] = (issuing & ~status_beat & (slot == 2'(q)))
               | (tag1.valid & tag1.read & (tag1.quad == 2'(q)))
               | (tag2.valid & tag2.read & (tag2.quad == 2'(q)))
               | (tag3.valid & tag3.read & (tag3.quad == 2'(q)))
               | (tag4.valid & tag4.read & (tag4.quad == 2'(q)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 4'b0000;
    end else if (dump_start) begin
      lost <= 4'b0000;
    end else begin
      lost <= lost | (watch & ~quad_run);
    end
  end

  // CAPTURE

  logic [63:0] returned;
  logic [63:0] status_word;
  logic        status_done;

  always_comb begin
    case (tag5.quad)
      2'd0:    returned = dmp_data0;
      2'd1:    returned = dmp_data1;
      2'd2:    returned = dmp_data2;
      default: returned = dmp_data3;
    endcase
  end

  assign status_word = {43'd0, dump_overrun | overrun, lost, frame_num};
  assign status_done = tag5.valid & tag5.status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en        <= 1'b0;
      wr_data      <= 64'd0;
      dump_busy    <= 1'b0;
      dump_overrun <= 1'b0;
      frame_num    <= 16'd0;
    end else begin
      wr_en <= tag5.valid;
      if (tag5.status) begin
        wr_data <= status_word;
      end else if (tag5.read & ~lost[tag5.quad]) begin
        wr_data <= returned;
      end else begin
        wr_data <= 64'd0;
      end

      if (dump_start) begin
        dump_busy <= 1'b1;
      end else if (status_done) begin
        dump_busy <= 1'b0;
      end

      if (status_done) begin
        dump_overrun <= 1'b0;
        frame_num    <= frame_num + 16'd1;
      end else if (overrun) begin
        dump_overrun <= 1'b1;
      end
    end
  end

  // STREAM FIFO

  ccr_fifo_dc u_fifo (
    .clk_wr    (clk),
    .wr_rst_n  (rst_n),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_rd_ptr (fifo_rd_ptr),
    .clk_rd    (clk_rd),
    .rd_rst_n  (rd_rst_n),
    .rdo_data  (rdo_data),
    .rdo_valid (rdo_valid),
    .rdo_last  (rdo_last),
    .rdo_ready (rdo_ready)
  );

endmodule
