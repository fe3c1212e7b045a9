// Quadrant partition of four zones, hardened once and placed four times.
module ccr_quadrant #(
  parameter int NEIGHBOR_PAIRS = 8
) (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic [31:0]  ev_valid,
  input  logic [383:0] ev_time,         // channel c at [12c+11:12c]
  input  logic         ev_code_start,
  input  logic [23:0]  cfg_win,         // zone z at [6z+5:6z]
  input  logic [7:0]   cfg_kcode,       // zone z at [2z+1:2z]
  input  logic [1:0]   cfg_bin_shift,
  input  logic         cfg_acc,
  input  logic         ctl_clear,
  output logic         ctl_clear_done,
  input  logic         dmp_rd,
  input  logic         dmp_pair,
  input  logic [7:0]   dmp_addr,
  output logic [63:0]  dmp_data,
  input  logic [2:0]   st_sel,
  output logic [31:0]  st_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // PORT REGISTERS
  // Events are registered at the north edge and the configuration at the south edge.
  // The configuration arrives two cycles after its events, so both meet in the zones'
  // third stage.
  logic [31:0]  ev_valid_q;
  logic [383:0] ev_time_q;
  logic         ev_code_start_q;
  logic [23:0]  cfg_win_q;
  logic [7:0]   cfg_kcode_q;
  logic [1:0]   cfg_bin_shift_q;
  logic         cfg_acc_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid_q      <= '0;
      ev_time_q       <= '0;
      ev_code_start_q <= 1'b0;
      cfg_win_q       <= '0;
      cfg_kcode_q     <= '0;
      cfg_bin_shift_q <= '0;
      cfg_acc_q       <= 1'b0;
    end else begin
      ev_valid_q      <= ev_valid;
      ev_time_q       <= ev_time;
      ev_code_start_q <= ev_code_start;
      cfg_win_q       <= cfg_win;
      cfg_kcode_q     <= cfg_kcode;
      cfg_bin_shift_q <= cfg_bin_shift;
      cfg_acc_q       <= cfg_acc;
    end
  end

  // CLEAR
  logic       clear_active;
  logic [6:0] clear_index;

  ccr_quad_clear u_clear (
    .clk            (gclk),
    .rst_n          (rst_n),
    .ctl_clear      (ctl_clear),
    .ctl_clear_done (ctl_clear_done),
    .clear_active   (clear_active),
    .clear_index    (clear_index)
  );

  // ZONES
  logic [3:0]   zone_dump_rd;
  logic [7:0]   zone_dump_addr;
  logic [127:0] zone_rd_data;
  logic [127:0] zone_singles;
  logic [127:0] zone_drops;

  ccr_zone #(
    .NEIGHBOR_PAIRS (NEIGHBOR_PAIRS)
  ) u_zone0 (
    .clk           (gclk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid_q[7:0]),
    .ev_time       (ev_time_q[95:0]),
    .ev_code_start (ev_code_start_q),
    .cfg_win       (cfg_win_q[5:0]),
    .cfg_kcode     (cfg_kcode_q[1:0]),
    .cfg_bin_shift (cfg_bin_shift_q),
    .cfg_acc       (cfg_acc_q),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .dump_rd       (zone_dump_rd[0]),
    .dump_addr     (zone_dump_addr),
    .rd_data       (zone_rd_data[31:0]),
    .singles_count (zone_singles[31:0]),
    .drops_count   (zone_drops[31:0])
  );

  ccr_zone #(
    .NEIGHBOR_PAIRS (NEIGHBOR_PAIRS)
  ) u_zone1 (
    .clk           (gclk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid_q[15:8]),
    .ev_time       (ev_time_q[191:96]),
    .ev_code_start (ev_code_start_q),
    .cfg_win       (cfg_win_q[11:6]),
    .cfg_kcode     (cfg_kcode_q[3:2]),
    .cfg_bin_shift (cfg_bin_shift_q),
    .cfg_acc       (cfg_acc_q),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .dump_rd       (zone_dump_rd[1]),
    .dump_addr     (zone_dump_addr),
    .rd_data       (zone_rd_data[63:32]),
    .singles_count (zone_singles[63:32]),
    .drops_count   (zone_drops[63:32])
  );

  ccr_zone #(
    .NEIGHBOR_PAIRS (NEIGHBOR_PAIRS)
  ) u_zone2 (
    .clk           (gclk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid_q[23:16]),
    .ev_time       (ev_time_q[287:192]),
    .ev_code_start (ev_code_start_q),
    .cfg_win       (cfg_win_q[17:12]),
    .cfg_kcode     (cfg_kcode_q[5:4]),
    .cfg_bin_shift (cfg_bin_shift_q),
    .cfg_acc       (cfg_acc_q),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .dump_rd       (zone_dump_rd[2]),
    .dump_addr     (zone_dump_addr),
    .rd_data       (zone_rd_data[95:64]),
    .singles_count (zone_singles[95:64]),
    .drops_count   (zone_drops[95:64])
  );

  ccr_zone #(
    .NEIGHBOR_PAIRS (NEIGHBOR_PAIRS)
  ) u_zone3 (
    .clk           (gclk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid_q[31:24]),
    .ev_time       (ev_time_q[383:288]),
    .ev_code_start (ev_code_start_q),
    .cfg_win       (cfg_win_q[23:18]),
    .cfg_kcode     (cfg_kcode_q[7:6]),
    .cfg_bin_shift (cfg_bin_shift_q),
    .cfg_acc       (cfg_acc_q),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .dump_rd       (zone_dump_rd[3]),
    .dump_addr     (zone_dump_addr),
    .rd_data       (zone_rd_data[127:96]),
    .singles_count (zone_singles[127:96]),
    .drops_count   (zone_drops[127:96])
  );

  // DUMP AND STATUS
  ccr_quad_dump u_dump (
    .clk            (gclk),
    .rst_n          (rst_n),
    .dmp_rd         (dmp_rd),
    .dmp_pair       (dmp_pair),
    .dmp_addr       (dmp_addr),
    .st_sel         (st_sel),
    .zone_dump_rd   (zone_dump_rd),
    .zone_dump_addr (zone_dump_addr),
    .zone_rd_data   (zone_rd_data),
    .zone_singles   (zone_singles),
    .zone_drops     (zone_drops),
    .dmp_data       (dmp_data),
    .st_data        (st_data)
  );

  // SCAN
  // The chains are stitched in layout, which also connects scan_en, scan_mode and scan_in.
  assign scan_out = '0;

endmodule
