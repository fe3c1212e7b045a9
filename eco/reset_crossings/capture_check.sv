// Formal harness for the QCMD and COMMIT captures of the bus slave under any hresetn skew.
module capture_check (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hreg_rst_n,
  input  logic         hpor_rst_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  input  logic         snapshot_valid,
  input  logic [153:0] snapshot_data
);

  // DESIGN
  // The script cuts the bus state that hresetn clears in u_ahb (phase_state, phase_write,
  // phase_addr and hreadyout), so it takes any value in every cycle and covers every order in
  // which those flops clear. hresp and hrdata feed no capture. The acknowledge synchronizers
  // of both crossings are cut too, so the busy flags are free.

  logic         qcmd_load;
  logic         qcmd_send;
  logic [7:0]   qcmd_data;
  logic         qcmd_busy;
  logic         commit_load;
  logic         commit_send;
  logic [315:0] commit_data;
  logic         commit_busy;

  ccr_ahb_slave u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hreg_rst_n     (hreg_rst_n),
    .hpor_rst_n     (hpor_rst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (),
    .hrdata         (),
    .hresp          (),
    .irq            (),
    .qcmd_load      (qcmd_load),
    .qcmd_send      (qcmd_send),
    .qcmd_data      (qcmd_data),
    .qcmd_busy      (qcmd_busy),
    .commit_load    (commit_load),
    .commit_send    (commit_send),
    .commit_data    (commit_data),
    .commit_busy    (commit_busy),
    .snapshot_valid (snapshot_valid),
    .snapshot_data  (snapshot_data)
  );

  // The destination sides run on hclk here. Only their acknowledges reach the source side,
  // and those are cut.
  ccr_cdc_hold #(.WIDTH(8)) u_cdc_qcmd (
    .src_clk   (hclk),
    .src_rst_n (hpor_rst_n),
    .src_load  (qcmd_load),
    .src_send  (qcmd_send),
    .src_data  (qcmd_data),
    .src_busy  (qcmd_busy),
    .dst_clk   (hclk),
    .dst_rst_n (hpor_rst_n),
    .dst_valid (),
    .dst_data  ()
  );

  ccr_cdc_hold #(.WIDTH(316)) u_cdc_commit (
    .src_clk   (hclk),
    .src_rst_n (hpor_rst_n),
    .src_load  (commit_load),
    .src_send  (commit_send),
    .src_data  (commit_data),
    .src_busy  (commit_busy),
    .dst_clk   (hclk),
    .dst_rst_n (hpor_rst_n),
    .dst_valid (),
    .dst_data  ()
  );

  // LAST CYCLE

  logic         started = 1'b0;
  logic         por_last;
  logic         qcmd_pending_last;
  logic         commit_pending_last;
  logic [2:0]   qcmd_stage_last;
  logic [2:0]   commit_stage_last;
  logic [7:0]   qcmd_hold_last;
  logic [315:0] commit_hold_last;

  always_ff @(posedge hclk) begin
    started             <= 1'b1;
    por_last            <= hpor_rst_n;
    qcmd_pending_last   <= u_ahb.qcmd_pending;
    commit_pending_last <= u_ahb.commit_pending;
    qcmd_stage_last     <= u_ahb.qcmd_stage;
    commit_stage_last   <= u_ahb.commit_stage;
    qcmd_hold_last      <= u_cdc_qcmd.hold;
    commit_hold_last    <= u_cdc_commit.hold;
  end

  // PROPERTIES
  // Every trace starts in power-on reset. por_n clears the staging and the hold registers, so
  // the edges around a later por_n are left out.

  logic judged;
  assign judged = started & por_last & hpor_rst_n;

  always_comb begin
    if (!started) begin
      start_in_reset: assume (!hpor_rst_n);
    end
    if (judged) begin
      qcmd_no_load:      assert (!(qcmd_load & u_ahb.qcmd_pending));
      commit_no_load:    assert (!(commit_load & u_ahb.commit_pending));
      qcmd_hold_kept:    assert (!qcmd_pending_last | (u_cdc_qcmd.hold == qcmd_hold_last));
      commit_hold_kept:  assert (!commit_pending_last | (u_cdc_commit.hold == commit_hold_last));
      qcmd_no_restart:   assert (!((qcmd_stage_last != 3'd0) & (u_ahb.qcmd_stage == 3'd1)));
      commit_no_restart: assert (!((commit_stage_last != 3'd0) & (u_ahb.commit_stage == 3'd1)));
    end
  end

  // REACH
  // The cover task shows that commands are sent, and that hresetn can fall while one is staged
  // and while a write of its register waits.

  always_comb begin
    if (judged) begin
      qcmd_sent:         cover (qcmd_send);
      commit_sent:       cover (commit_send);
      qcmd_cut_staged:   cover ((u_ahb.qcmd_stage != 3'd0) & ~hresetn);
      commit_cut_staged: cover ((u_ahb.commit_stage != 3'd0) & ~hresetn);
      qcmd_cut_busy:     cover (qcmd_busy & ~hresetn & u_ahb.write_now & (u_ahb.phase_addr == 10'd5));
      commit_cut_busy:   cover (commit_busy & ~hresetn & u_ahb.write_now & (u_ahb.phase_addr == 10'd4));
    end
  end

endmodule
