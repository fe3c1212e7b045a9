`timescale 1ns / 1ps

module ccr_rtl_tb;

  // The names below exist only in the RTL, so this wrapper is never built on a netlist.
  ccr_tb bench ();

  logic armed;

  assign armed = bench.checks_armed & bench.por_n & bench.dut.core_rst_n;

  // QUADRANTS
  `define CCR_ZONES(q, name) {bench.dut.u_quad``q.u_zone3.u_hist.name, bench.dut.u_quad``q.u_zone2.u_hist.name, \
                              bench.dut.u_quad``q.u_zone1.u_hist.name, bench.dut.u_quad``q.u_zone0.u_hist.name}

  `define CCR_QUAD_CHECKS(q) \
    ccr_quad_checks #(.QUADRANT(q)) u_check_q``q ( \
      .clk          (bench.clk_core), \
      .armed        (armed), \
      .state        (bench.dut.quad_state[2 * q +: 2]), \
      .restart      (bench.dut.core_qcmd_valid & bench.dut.core_qcmd_data[2 * q + 1]), \
      .quad_rst     (bench.dut.quad_rst[q]), \
      .quad_rst_n   (bench.dut.quad_rst_n``q), \
      .gclk         (bench.dut.gclk_q``q), \
      .clear_done   (bench.dut.clear_done[q]), \
      .clear_index  (bench.dut.u_quad``q.clear_index), \
      .zone_clear   (`CCR_ZONES(q, clear_active)), \
      .dump_read    (bench.dut.dmp_rd[q]), \
      .dump_pair    (bench.dut.dmp_pair), \
      .zone_read    (bench.dut.u_quad``q.zone_dump_rd), \
      .port_a_en    (`CCR_ZONES(q, a_en)), \
      .port_a_used  (`CCR_ZONES(q, clear_active) | `CCR_ZONES(q, dump_rd) | `CCR_ZONES(q, upd_valid)), \
      .queue_valid  ({bench.dut.u_quad``q.u_zone3.u_queue.entry_valid, \
                      bench.dut.u_quad``q.u_zone2.u_queue.entry_valid, \
                      bench.dut.u_quad``q.u_zone1.u_queue.entry_valid, \
                      bench.dut.u_quad``q.u_zone0.u_queue.entry_valid}), \
      .hist_valid   ({`CCR_ZONES(q, valid_2), `CCR_ZONES(q, valid_1)}), \
      .acc_valid    (bench.dut.u_quad``q.cfg_acc_q) \
    );

  `CCR_QUAD_CHECKS(0)
  `CCR_QUAD_CHECKS(1)
  `CCR_QUAD_CHECKS(2)
  `CCR_QUAD_CHECKS(3)

  `undef CCR_QUAD_CHECKS
  `undef CCR_ZONES

  // READOUT
  // A dump read in flight at a quadrant that has left RUN marks its slot lost in the next
  // cycle, before the read reaches the FIFO.
  logic [3:0] read_outside = 4'd0;

  always @(negedge bench.clk_core) begin
    if (armed) begin
      for (int q = 0; q < 4; q++) begin
        if (read_outside[q] && !bench.dut.u_readout.lost[q]) begin
          bench.fail($sformatf("u_quad%0d: dump read in flight outside RUN did not mark the slot lost", q));
        end
      end
      read_outside = bench.dut.dmp_rd & ~bench.dut.quad_run;
    end else begin
      read_outside = 4'd0;
    end
  end

endmodule


module ccr_quad_checks #(
  parameter int QUADRANT = 0
) (
  input logic        clk,
  input logic        armed,
  input logic [1:0]  state,
  input logic        restart,       // RESTART taken by the controller in this cycle
  input logic        quad_rst,
  input logic        quad_rst_n,
  input logic        gclk,
  input logic        clear_done,
  input logic [6:0]  clear_index,
  input logic [3:0]  zone_clear,    // zone z at bit z
  input logic        dump_read,     // quadrant pins
  input logic        dump_pair,
  input logic [3:0]  zone_read,
  input logic [3:0]  port_a_en,
  input logic [3:0]  port_a_used,
  input logic [15:0] queue_valid,
  input logic [7:0]  hist_valid,
  input logic        acc_valid
);

  localparam logic [1:0] RUN   = 2'd0;
  localparam logic [1:0] STOP  = 2'd1;
  localparam logic [1:0] RESET = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;

  localparam int STOP_CYCLES  = 2;
  localparam int RESET_CYCLES = 7;
  localparam int RESET_HOLD   = 4;    // cycles of RESET with the reset request asserted
  localparam int SYNC_RELEASE = 6;    // and with the synchronizer output asserted
  localparam int CLEAR_WRITES = 128;

  string name = $sformatf("u_quad%0d", QUADRANT);

  function automatic void fail(input string message);
    ccr_rtl_tb.bench.fail({name, ": ", message});
  endfunction

  // Every signal is sampled on the falling edge of clk_core, halfway through its cycle.
  logic       gclk_rose = 1'b0;
  logic [1:0] last_state = RESET;
  logic       last_armed = 1'b0;
  logic       last_read = 1'b0;
  logic       last_pair = 1'b0;
  int         since_restart = 1 << 20;
  int         reset_cycle = 0;
  int         clear_count = 0;

  always @(posedge gclk) begin
    gclk_rose = 1'b1;
  end

  always @(negedge clk) begin
    if (armed) begin
      // STOP GATES THE CLOCK
      if (last_armed && last_state == STOP && gclk_rose) begin
        fail("gclk toggled at the end of a cycle in STOP");
      end

      // STOP AND RESET DURATIONS
      if (state == RESET && last_armed && last_state == RESET) begin
        reset_cycle++;
      end else if (state == RESET) begin
        reset_cycle = 0;
      end
      if (last_armed && last_state == STOP && state == RESET && since_restart != STOP_CYCLES) begin
        fail($sformatf("RESET entered after %0d cycles of STOP from the RESTART, expected %0d",
                       since_restart, STOP_CYCLES));
      end
      if (last_armed && last_state == RESET && state == CLEAR && reset_cycle + 1 != RESET_CYCLES) begin
        fail($sformatf("CLEAR entered after %0d cycles of RESET, expected %0d", reset_cycle + 1,
                       RESET_CYCLES));
      end
      if (quad_rst !== (state == RESET && reset_cycle < RESET_HOLD)) begin
        fail($sformatf("quadrant reset request %b in state %0d, RESET cycle %0d", quad_rst, state,
                       reset_cycle));
      end

      // RESET SYNCHRONIZER
      if (quad_rst_n !== !(state == RESET && reset_cycle < SYNC_RELEASE)) begin
        fail($sformatf("reset synchronizer output %b in state %0d, RESET cycle %0d", quad_rst_n,
                       state, reset_cycle));
      end

      // RESET EMPTIES THE PIPELINE
      if (!quad_rst_n && (queue_valid != '0 || hist_valid != '0 || acc_valid)) begin
        fail($sformatf("queues %h, update pipeline %h, accumulate %b while in reset",
                       queue_valid, hist_valid, acc_valid));
      end

      // CLEAR WRITES EVERY WORD BEFORE RUN
      if (state == CLEAR && last_state != CLEAR) begin
        clear_count = 0;
      end
      if (zone_clear != '0 && (state == RUN || state == RESET)) begin
        fail($sformatf("clear write (zones %b) in state %0d", zone_clear, state));
      end
      if (state == CLEAR && zone_clear != '0) begin
        if (zone_clear != 4'hF) begin
          fail($sformatf("clear write in zones %b only", zone_clear));
        end else if (int'(clear_index) != clear_count) begin
          fail($sformatf("clear wrote word pair %0d, expected %0d", clear_index, clear_count));
        end
        clear_count++;
      end
      if (last_armed && last_state == CLEAR && state == RUN && clear_count != CLEAR_WRITES) begin
        fail($sformatf("RUN entered after %0d clear writes, expected %0d", clear_count,
                       CLEAR_WRITES));
      end
      if (clear_done && !(state == CLEAR ? clear_count == CLEAR_WRITES : last_state == CLEAR)) begin
        fail("ctl_clear_done high outside the end of CLEAR");
      end

      // DUMP READS AND IDLE PORTS
      if (last_armed && last_state == RUN && state == RUN
          && zone_read !== (last_read ? (last_pair ? 4'b1100 : 4'b0011) : 4'b0000)) begin
        fail($sformatf("zones %b read for a dump read %b of pair %b", zone_read, last_read,
                       last_pair));
      end
      if ((port_a_en & ~port_a_used) != '0) begin
        fail($sformatf("SRAM port A enabled in zones %b with no clear, dump read or update",
                       port_a_en & ~port_a_used));
      end

      since_restart = restart ? 0 : since_restart + 1;
    end else begin
      since_restart = 1 << 20;
    end
    gclk_rose = 1'b0;
    last_state = state;
    last_armed = armed;
    last_read = dump_read;
    last_pair = dump_pair;
  end

endmodule
