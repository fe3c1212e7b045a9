// One zone: coincidence unit, update queue, histogram and counters.
module ccr_zone #(
  parameter int NEIGHBOR_PAIRS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ev_valid,
  input  logic [95:0] ev_time,
  input  logic        ev_code_start,
  input  logic [5:0]  cfg_win,
  input  logic [1:0]  cfg_kcode,
  input  logic [1:0]  cfg_bin_shift,
  input  logic        cfg_acc,
  input  logic        clear_active,
  input  logic [6:0]  clear_index,
  input  logic        dump_rd,
  input  logic [7:0]  dump_addr,
  output logic [31:0] rd_data,
  output logic [31:0] singles_count,
  output logic [31:0] drops_count
);

  logic [7:0]  accept;
  logic [71:0] accept_bin;
  logic [3:0]  singles;
  logic        upd_valid;
  logic [8:0]  upd_bin;
  logic [2:0]  drops;

  ccr_coinc #(
    .NEIGHBOR_PAIRS (NEIGHBOR_PAIRS)
  ) u_coinc (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid),
    .ev_time       (ev_time),
    .ev_code_start (ev_code_start),
    .cfg_win       (cfg_win),
    .cfg_kcode     (cfg_kcode),
    .cfg_bin_shift (cfg_bin_shift),
    .cfg_acc       (cfg_acc),
    .accept        (accept),
    .accept_bin    (accept_bin),
    .singles       (singles)
  );

  ccr_upd_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept     (accept),
    .accept_bin (accept_bin),
    .upd_valid  (upd_valid),
    .upd_bin    (upd_bin),
    .drops      (drops)
  );

  ccr_hist u_hist (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .dump_rd      (dump_rd),
    .dump_addr    (dump_addr),
    .rd_data      (rd_data)
  );

  ccr_zone_stats u_stats (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_acc       (cfg_acc),
    .singles       (singles),
    .drops         (drops),
    .singles_count (singles_count),
    .drops_count   (drops_count)
  );

endmodule
