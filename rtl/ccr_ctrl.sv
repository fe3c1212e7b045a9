// Quadrant controller, frame sequencer and the committed configuration.
module ccr_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_code_start,

  input  logic         qcmd_valid,
  input  logic [7:0]   qcmd_data,
  input  logic         commit_valid,
  input  logic [315:0] commit_data,

  // quadrant control
  input  logic [3:0]   clear_done,
  output logic [3:0]   gate_en,
  output logic [3:0]   quad_rst,
  output logic [3:0]   ctl_clear,
  output logic [3:0]   quad_run,
  output logic [7:0]   quad_state,

  // quadrant configuration, aligned to the events two cycles earlier
  output logic [95:0]  cfg_win,
  output logic [31:0]  cfg_kcode,
  output logic [1:0]   cfg_bin_shift,
  output logic [3:0]   cfg_acc,

  // readout
  output logic         dump_start,
  input  logic         dump_busy,
  output logic         overrun,        // the gap ended before the dump finished

  // estimator
  output logic         est_start,
  input  logic         est_busy,
  input  logic         est_done,
  input  logic [127:0] est_zone,
  output logic [31:0]  rate_lvl,
  output logic [95:0]  rate_thr,
  output logic [31:0]  drop_thr,
  output logic [127:0] zone_act,
  output logic [3:0]   quad_outside,

  output logic         accumulating,
  output logic         overrun_flip
);

  localparam logic [1:0] Q_RUN   = 2'd0;
  localparam logic [1:0] Q_STOP  = 2'd1;
  localparam logic [1:0] Q_RESET = 2'd2;
  localparam logic [1:0] Q_CLEAR = 2'd3;

  localparam logic [2:0] STOP_LAST    = 3'd1;   // two cycles with the clock off
  localparam logic [2:0] RESET_HOLD   = 3'd4;   // reset asserted for four cycles
  localparam logic [2:0] RESET_LAST   = 3'd6;   // then three for release and distribution

  // First dump read at the quadrant pins 16 cycles after the first gap cycle
  // at the event pins, once every queue has drained.
  localparam logic [3:0] DRAIN_CYCLES = 4'd13;

  // QUADRANT STATE MACHINES

  logic [1:0] state      [4];
  logic [2:0] step       [4];
  logic [3:0] restarting;
  logic [1:0] state_next [4];
  logic [2:0] step_next  [4];
  logic [3:0] restarting_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      state_next[q]      = state[q];
      step_next[q]       = step[q];
      restarting_next[q] = restarting[q];

      case (state[q])
        Q_STOP: begin
          if (restarting[q]) begin
            step_next[q] = step[q] + 3'd1;
            if (step[q] == STOP_LAST) begin
              state_next[q] = Q_RESET;
              step_next[q]  = 3'd0;
            end
          end
        end
        Q_RESET: begin
          step_next[q] = step[q] + 3'd1;
          if (step[q] == RESET_LAST) begin
            state_next[q] = Q_CLEAR;
            step_next[q]  = 3'd0;
          end
        end
        Q_CLEAR: begin
          if (clear_done[q]) begin
            state_next[q]      = Q_RUN;
            restarting_next[q] = 1'b0;
          end
        end
        default: begin
        end
      endcase

      // Both bits set make a restart, and a restart under way absorbs another.
      if (qcmd_valid & qcmd_data[2 * q] & ~qcmd_data[2 * q + 1]) begin
        state_next[q]      = Q_STOP;
        step_next[q]       = 3'd0;
        restarting_next[q] = 1'b0;
      end else if (qcmd_valid & qcmd_data[2 * q + 1] & ~restarting[q]) begin
        state_next[q]      = Q_STOP;
        step_next[q]       = 3'd0;
        restarting_next[q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        state[q] <= Q_RESET;
        step[q]  <= 3'd0;
      end
      restarting <= 4'b1111;
      gate_en    <= 4'b1111;
      quad_rst   <= 4'b1111;
      ctl_clear  <= 4'b0000;
    end else begin
      state      <= state_next;
      step       <= step_next;
      restarting <= restarting_next;
      for (int q = 0; q < 4; q++) begin
        gate_en[q]   <= state_next[q] != Q_STOP;
        quad_rst[q]  <= (state_next[q] == Q_RESET) & (step_next[q] < RESET_HOLD);
        ctl_clear[q] <= state_next[q] == Q_CLEAR;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_run[q]           = state[q] == Q_RUN;
      quad_state[2 * q +: 2] = state[q];
    end
  end

  // ACTIVE CONFIGURATION

  logic        enable;
  logic        est_en;
  logic [15:0] frame_codes;
  logic [7:0]  gap_codes;
  logic [7:0]  zone [16];

  logic        pending;        // a commit waits for the next frame start
  logic        est_valid;      // estimator result for the next frame start
  logic        est_blocked;    // a commit came after the estimator started

  always_comb begin
    for (int z = 0; z < 16; z++) begin
      zone_act[8 * z +: 8] = zone[z];
    end
    for (int q = 0; q < 4; q++) begin
      for (int z = 0; z < 4; z++) begin
        cfg_win[24 * q + 6 * z +: 6]  = zone[4 * q + z][5:0];
        cfg_kcode[8 * q + 2 * z +: 2] = zone[4 * q + z][7:6];
      end
    end
  end

  function automatic logic [7:0] clamp_zone(input logic [7:0] field);
    return {field[7:6], (field[5:0] == 6'd0) ? 6'd1 : field[5:0]};
  endfunction

  // FRAME SEQUENCER

  localparam logic [1:0] FRAME_IDLE  = 2'd0;   // no frame running, commits apply at once
  localparam logic [1:0] FRAME_ACCUM = 2'd1;
  localparam logic [1:0] FRAME_GAP   = 2'd2;
  localparam logic [1:0] FRAME_WAIT  = 2'd3;   // next frame due, held by the dump

  logic [1:0]  frame_state;
  logic [15:0] code_count;
  logic        code_start_q;
  logic [3:0]  run_q;
  logic [3:0]  drain;

  logic [15:0] frame_last;
  logic [15:0] gap_last;
  logic        busy;
  logic        enable_next;
  logic        frame_start;
  logic        frame_end;
  logic        acc_now;
  logic        apply_now;
  logic [1:0]  frame_state_next;
  logic [15:0] code_count_next;

  assign frame_last  = (frame_codes == 16'd0) ? 16'd0 : frame_codes - 16'd1;
  assign gap_last    = (gap_codes == 8'd0) ? 16'd0 : {8'd0, gap_codes} - 16'd1;
  assign busy        = dump_busy | est_busy | (drain != 4'd0);
  assign enable_next = pending ? commit_data[0] : enable;

  always_comb begin
    frame_state_next        = frame_state;
    code_count_next = code_count;
    frame_start     = 1'b0;
    frame_end       = 1'b0;
    acc_now         = 1'b0;
    apply_now       = 1'b0;
    overrun         = 1'b0;

    case (frame_state)
      FRAME_IDLE: begin
        apply_now = pending;
        if (enable & code_start_q & ~busy) begin
          frame_start = 1'b1;
        end
      end
      FRAME_ACCUM: begin
        acc_now = 1'b1;
        if (code_start_q) begin
          code_count_next = code_count + 16'd1;
          if (code_count == frame_last) begin
            acc_now         = 1'b0;
            frame_end       = 1'b1;
            frame_state_next        = FRAME_GAP;
            code_count_next = 16'd0;
          end
        end
      end
      FRAME_GAP: begin
        if (code_start_q) begin
          code_count_next = code_count + 16'd1;
          if (code_count == gap_last) begin
            code_count_next = 16'd0;
            if (~enable_next) begin
              apply_now = pending;
              frame_state_next  = FRAME_IDLE;
            end else if (busy) begin
              overrun  = 1'b1;
              frame_state_next = FRAME_WAIT;
            end else begin
              frame_start = 1'b1;
            end
          end
        end
      end
      default: begin
        if (code_start_q & ~busy) begin
          if (enable_next) begin
            frame_start = 1'b1;
          end else begin
            apply_now = pending;
            frame_state_next  = FRAME_IDLE;
          end
        end
      end
    endcase

    if (frame_start) begin
      acc_now         = 1'b1;
      frame_state_next        = FRAME_ACCUM;
      code_count_next = 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state    <= FRAME_IDLE;
      code_count   <= 16'd0;
      code_start_q <= 1'b0;
      run_q        <= 4'b0000;
      accumulating <= 1'b0;
      cfg_acc      <= 4'b0000;
      drain        <= 4'd0;
      overrun_flip <= 1'b0;
      quad_outside <= 4'b0000;
    end else begin
      frame_state    <= frame_state_next;
      code_count   <= code_count_next;
      code_start_q <= ev_code_start;
      run_q        <= quad_run;
      accumulating <= acc_now;
      cfg_acc      <= {4{acc_now}} & run_q;

      if (frame_end) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end

      if (overrun) begin
        overrun_flip <= ~overrun_flip;
      end

      if (frame_start) begin
        quad_outside <= ~run_q;
      end else begin
        quad_outside <= quad_outside | ~run_q;
      end
    end
  end

  assign dump_start = drain == 4'd1;
  assign est_start  = dump_start & est_en;

  // CONFIGURATION UPDATE

  // At a frame start a pending commit wins over the estimator for every zone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable            <= 1'b0;
      est_en            <= 1'b0;
      frame_codes       <= 16'd16;
      gap_codes         <= 8'd4;
      cfg_bin_shift     <= 2'd0;
      for (int z = 0; z < 16; z++) begin
        zone[z] <= 8'h08;
      end
      rate_lvl          <= {4{8'h08}};
      rate_thr          <= {96{1'b1}};
      drop_thr          <= {32{1'b1}};
      pending           <= 1'b0;
      est_valid         <= 1'b0;
      est_blocked       <= 1'b0;
    end else begin
      if (commit_valid) begin
        pending <= 1'b1;
      end else if (apply_now | frame_start) begin
        pending <= 1'b0;
      end

      if (est_start) begin
        est_blocked <= 1'b0;
      end else if ((apply_now | frame_start) & pending) begin
        est_blocked <= 1'b1;
      end

      if (est_done & ~est_blocked) begin
        est_valid <= 1'b1;
      end else if (frame_start | ((apply_now | frame_start) & pending)) begin
        est_valid <= 1'b0;
      end

      if ((apply_now | frame_start) & pending) begin
        enable            <= commit_data[0];
        est_en            <= commit_data[1];
        frame_codes       <= commit_data[17:2];
        gap_codes         <= commit_data[25:18];
        cfg_bin_shift     <= commit_data[27:26];
        for (int z = 0; z < 16; z++) begin
          zone[z] <= clamp_zone(commit_data[28 + 8 * z +: 8]);
        end
        rate_lvl          <= commit_data[187:156];
        rate_thr          <= commit_data[283:188];
        drop_thr          <= commit_data[315:284];
      end else if (frame_start & est_valid) begin
        for (int z = 0; z < 16; z++) begin
          zone[z] <= clamp_zone(est_zone[8 * z +: 8]);
        end
      end
    end
  end

endmodule
