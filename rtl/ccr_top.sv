// Top of Firebrick-CCR with its four quadrants and the shared logic.
module ccr_top (
  input  logic           clk_core,
  input  logic           hclk,
  input  logic           clk_rd,
  input  logic           por_n,
  input  logic           hresetn,

  input  logic [127:0]   ev_valid,
  input  logic [1535:0]  ev_time,
  input  logic           ev_code_start,

  input  logic           hsel,
  input  logic [11:0]    haddr,
  input  logic [1:0]     htrans,
  input  logic           hwrite,
  input  logic [2:0]     hsize,
  input  logic [31:0]    hwdata,
  input  logic           hready,
  output logic           hreadyout,
  output logic [31:0]    hrdata,
  output logic           hresp,
  output logic           irq,

  output logic [63:0]    rdo_data,
  output logic           rdo_valid,
  output logic           rdo_last,
  input  logic           rdo_ready,

  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out
);

  // CLOCK ROOTS

  logic       hclk_root;
  logic       clk_rd_root;
  logic [3:0] gate_en;
  logic       gclk_q0;
  logic       gclk_q1;
  logic       gclk_q2;
  logic       gclk_q3;

  ccr_clk_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (clk_core),
    .sel_test (scan_mode),
    .clk_out  (hclk_root)
  );

  ccr_clk_mux u_clk_rd_mux (
    .clk_func (clk_rd),
    .clk_test (clk_core),
    .sel_test (scan_mode),
    .clk_out  (clk_rd_root)
  );

  ccr_clk_gate u_gate_q0 (
    .clk     (clk_core),
    .en      (gate_en[0]),
    .test_en (scan_mode),
    .gclk    (gclk_q0)
  );

  ccr_clk_gate u_gate_q1 (
    .clk     (clk_core),
    .en      (gate_en[1]),
    .test_en (scan_mode),
    .gclk    (gclk_q1)
  );

  ccr_clk_gate u_gate_q2 (
    .clk     (clk_core),
    .en      (gate_en[2]),
    .test_en (scan_mode),
    .gclk    (gclk_q2)
  );

  ccr_clk_gate u_gate_q3 (
    .clk     (clk_core),
    .en      (gate_en[3]),
    .test_en (scan_mode),
    .gclk    (gclk_q3)
  );

  // RESET SYNCHRONIZERS

  logic       core_rst_n;
  logic       hpor_rst_n;
  logic       hreg_rst_n;
  logic       rd_rst_n;
  logic [3:0] quad_rst;
  logic [3:0] quad_rst_raw_n;
  logic       quad_rst_n0;
  logic       quad_rst_n1;
  logic       quad_rst_n2;
  logic       quad_rst_n3;
  logic       hreg_rst_raw_n;

  assign quad_rst_raw_n = {4{por_n}} & ~quad_rst;
  assign hreg_rst_raw_n = por_n & hresetn;

  ccr_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (por_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ccr_rst_sync u_rst_q0 (
    .clk       (gclk_q0),
    .rst_in_n  (quad_rst_raw_n[0]),
    .scan_mode (scan_mode),
    .rst_out_n (quad_rst_n0)
  );

  ccr_rst_sync u_rst_q1 (
    .clk       (gclk_q1),
    .rst_in_n  (quad_rst_raw_n[1]),
    .scan_mode (scan_mode),
    .rst_out_n (quad_rst_n1)
  );

  ccr_rst_sync u_rst_q2 (
    .clk       (gclk_q2),
    .rst_in_n  (quad_rst_raw_n[2]),
    .scan_mode (scan_mode),
    .rst_out_n (quad_rst_n2)
  );

  ccr_rst_sync u_rst_q3 (
    .clk       (gclk_q3),
    .rst_in_n  (quad_rst_raw_n[3]),
    .scan_mode (scan_mode),
    .rst_out_n (quad_rst_n3)
  );

  ccr_rst_sync u_rst_hclk (
    .clk       (hclk_root),
    .rst_in_n  (por_n),
    .scan_mode (scan_mode),
    .rst_out_n (hpor_rst_n)
  );

  ccr_rst_sync u_rst_hreg (
    .clk       (hclk_root),
    .rst_in_n  (hreg_rst_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (hreg_rst_n)
  );

  ccr_rst_sync u_rst_rd (
    .clk       (clk_rd_root),
    .rst_in_n  (por_n),
    .scan_mode (scan_mode),
    .rst_out_n (rd_rst_n)
  );

  // AHB-LITE SLAVE

  logic         qcmd_load;
  logic         qcmd_send;
  logic [7:0]   qcmd_data;
  logic         qcmd_busy;
  logic         commit_load;
  logic         commit_send;
  logic [315:0] commit_data;
  logic         commit_busy;
  logic         snapshot_valid;
  logic [153:0] snapshot_data;

  ccr_ahb_slave u_ahb (
    .hclk        (hclk_root),
    .hresetn     (hresetn),
    .hreg_rst_n  (hreg_rst_n),
    .hpor_rst_n  (hpor_rst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq),
    .qcmd_load   (qcmd_load),
    .qcmd_send   (qcmd_send),
    .qcmd_data   (qcmd_data),
    .qcmd_busy   (qcmd_busy),
    .commit_load (commit_load),
    .commit_send (commit_send),
    .commit_data (commit_data),
    .commit_busy (commit_busy),
    .snapshot_valid  (snapshot_valid),
    .snapshot_data   (snapshot_data)
  );

  // CROSSINGS

  logic         core_qcmd_valid;
  logic [7:0]   core_qcmd_data;
  logic         core_commit_valid;
  logic [315:0] core_commit_data;
  logic [153:0] core_snapshot_data;
  logic         snapshot_busy;

  ccr_cdc_hold #(.WIDTH(8)) u_cdc_qcmd (
    .src_clk   (hclk_root),
    .src_rst_n (hpor_rst_n),
    .src_load  (qcmd_load),
    .src_send  (qcmd_send),
    .src_data  (qcmd_data),
    .src_busy  (qcmd_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n),
    .dst_valid (core_qcmd_valid),
    .dst_data  (core_qcmd_data)
  );

  ccr_cdc_hold #(.WIDTH(316)) u_cdc_commit (
    .src_clk   (hclk_root),
    .src_rst_n (hpor_rst_n),
    .src_load  (commit_load),
    .src_send  (commit_send),
    .src_data  (commit_data),
    .src_busy  (commit_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n),
    .dst_valid (core_commit_valid),
    .dst_data  (core_commit_data)
  );

  // The snapshot is reloaded and sent again as soon as the last one is acknowledged.
  ccr_cdc_hold #(.WIDTH(154)) u_cdc_snapshot (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_load  (~snapshot_busy),
    .src_send  (~snapshot_busy),
    .src_data  (core_snapshot_data),
    .src_busy  (snapshot_busy),
    .dst_clk   (hclk_root),
    .dst_rst_n (hpor_rst_n),
    .dst_valid (snapshot_valid),
    .dst_data  (snapshot_data)
  );

  // CONTROLLER

  logic [3:0]   clear_done;
  logic [3:0]   ctl_clear;
  logic [3:0]   quad_run;
  logic [7:0]   quad_state;
  logic [95:0]  cfg_win;
  logic [31:0]  cfg_kcode;
  logic [1:0]   cfg_bin_shift;
  logic [3:0]   cfg_acc;
  logic         dump_start;
  logic         dump_busy;
  logic         overrun;
  logic         est_start;
  logic         est_busy;
  logic         est_done;
  logic [127:0] est_zone;
  logic [31:0]  rate_lvl;
  logic [95:0]  rate_thr;
  logic [31:0]  drop_thr;
  logic [127:0] zone_act;
  logic [3:0]   quad_outside;
  logic         accumulating;
  logic         overrun_flip;
  logic [15:0]  frame_num;

  ccr_ctrl u_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .ev_code_start (ev_code_start),
    .qcmd_valid    (core_qcmd_valid),
    .qcmd_data     (core_qcmd_data),
    .commit_valid  (core_commit_valid),
    .commit_data   (core_commit_data),
    .clear_done    (clear_done),
    .gate_en       (gate_en),
    .quad_rst      (quad_rst),
    .ctl_clear     (ctl_clear),
    .quad_run      (quad_run),
    .quad_state    (quad_state),
    .cfg_win       (cfg_win),
    .cfg_kcode     (cfg_kcode),
    .cfg_bin_shift (cfg_bin_shift),
    .cfg_acc       (cfg_acc),
    .dump_start    (dump_start),
    .dump_busy     (dump_busy),
    .overrun       (overrun),
    .est_start     (est_start),
    .est_busy      (est_busy),
    .est_done      (est_done),
    .est_zone      (est_zone),
    .rate_lvl      (rate_lvl),
    .rate_thr      (rate_thr),
    .drop_thr      (drop_thr),
    .zone_act      (zone_act),
    .quad_outside  (quad_outside),
    .accumulating  (accumulating),
    .overrun_flip  (overrun_flip)
  );

  assign core_snapshot_data = {zone_act, frame_num, overrun_flip, accumulating, quad_state};

  // RATE ESTIMATOR

  logic [2:0]  st_sel;
  logic [31:0] st_data0;
  logic [31:0] st_data1;
  logic [31:0] st_data2;
  logic [31:0] st_data3;

  ccr_rate_est u_rate_est (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (est_start),
    .busy         (est_busy),
    .done         (est_done),
    .zone_next    (est_zone),
    .rate_lvl     (rate_lvl),
    .rate_thr     (rate_thr),
    .drop_thr     (drop_thr),
    .zone_cur     (zone_act),
    .quad_outside (quad_outside),
    .st_sel       (st_sel),
    .st_data0     (st_data0),
    .st_data1     (st_data1),
    .st_data2     (st_data2),
    .st_data3     (st_data3)
  );

  // READOUT

  logic [3:0]  dmp_rd;
  logic        dmp_pair;
  logic [7:0]  dmp_addr;
  logic [63:0] dmp_data0;
  logic [63:0] dmp_data1;
  logic [63:0] dmp_data2;
  logic [63:0] dmp_data3;

  ccr_readout u_readout (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clk_rd     (clk_rd_root),
    .rd_rst_n   (rd_rst_n),
    .dump_start (dump_start),
    .dump_busy  (dump_busy),
    .overrun    (overrun),
    .frame_num  (frame_num),
    .quad_run   (quad_run),
    .dmp_rd     (dmp_rd),
    .dmp_pair   (dmp_pair),
    .dmp_addr   (dmp_addr),
    .dmp_data0  (dmp_data0),
    .dmp_data1  (dmp_data1),
    .dmp_data2  (dmp_data2),
    .dmp_data3  (dmp_data3),
    .rdo_data   (rdo_data),
    .rdo_valid  (rdo_valid),
    .rdo_last   (rdo_last),
    .rdo_ready  (rdo_ready)
  );

  // QUADRANTS

  ccr_quadrant u_quad0 (
    .gclk           (gclk_q0),
    .rst_n          (quad_rst_n0),
    .ev_valid       (ev_valid[31:0]),
    .ev_time        (ev_time[383:0]),
    .ev_code_start  (ev_code_start),
    .cfg_win        (cfg_win[23:0]),
    .cfg_kcode      (cfg_kcode[7:0]),
    .cfg_bin_shift  (cfg_bin_shift),
    .cfg_acc        (cfg_acc[0]),
    .ctl_clear      (ctl_clear[0]),
    .ctl_clear_done (clear_done[0]),
    .dmp_rd         (dmp_rd[0]),
    .dmp_pair       (dmp_pair),
    .dmp_addr       (dmp_addr),
    .dmp_data       (dmp_data0),
    .st_sel         (st_sel),
    .st_data        (st_data0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  ccr_quadrant u_quad1 (
    .gclk           (gclk_q1),
    .rst_n          (quad_rst_n1),
    .ev_valid       (ev_valid[63:32]),
    .ev_time        (ev_time[767:384]),
    .ev_code_start  (ev_code_start),
    .cfg_win        (cfg_win[47:24]),
    .cfg_kcode      (cfg_kcode[15:8]),
    .cfg_bin_shift  (cfg_bin_shift),
    .cfg_acc        (cfg_acc[1]),
    .ctl_clear      (ctl_clear[1]),
    .ctl_clear_done (clear_done[1]),
    .dmp_rd         (dmp_rd[1]),
    .dmp_pair       (dmp_pair),
    .dmp_addr       (dmp_addr),
    .dmp_data       (dmp_data1),
    .st_sel         (st_sel),
    .st_data        (st_data1),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  ccr_quadrant u_quad2 (
    .gclk           (gclk_q2),
    .rst_n          (quad_rst_n2),
    .ev_valid       (ev_valid[95:64]),
    .ev_time        (ev_time[1151:768]),
    .ev_code_start  (ev_code_start),
    .cfg_win        (cfg_win[71:48]),
    .cfg_kcode      (cfg_kcode[23:16]),
    .cfg_bin_shift  (cfg_bin_shift),
    .cfg_acc        (cfg_acc[2]),
    .ctl_clear      (ctl_clear[2]),
    .ctl_clear_done (clear_done[2]),
    .dmp_rd         (dmp_rd[2]),
    .dmp_pair       (dmp_pair),
    .dmp_addr       (dmp_addr),
    .dmp_data       (dmp_data2),
    .st_sel         (st_sel),
    .st_data        (st_data2),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  ccr_quadrant u_quad3 (
    .gclk           (gclk_q3),
    .rst_n          (quad_rst_n3),
    .ev_valid       (ev_valid[127:96]),
    .ev_time        (ev_time[1535:1152]),
    .ev_code_start  (ev_code_start),
    .cfg_win        (cfg_win[95:72]),
    .cfg_kcode      (cfg_kcode[31:24]),
    .cfg_bin_shift  (cfg_bin_shift),
    .cfg_acc        (cfg_acc[3]),
    .ctl_clear      (ctl_clear[3]),
    .ctl_clear_done (clear_done[3]),
    .dmp_rd         (dmp_rd[3]),
    .dmp_pair       (dmp_pair),
    .dmp_addr       (dmp_addr),
    .dmp_data       (dmp_data3),
    .st_sel         (st_sel),
    .st_data        (st_data3),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // TOP SCAN CHAINS

  // The top's own four chains are stitched after synthesis.
  assign scan_out[19:16] = 4'b0000;

endmodule
