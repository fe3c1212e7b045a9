// AHB-Lite slave holding the configuration and status registers.
module ccr_ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,        // bus reset straight from the pin
  input  logic         hreg_rst_n,     // synchronized hresetn and por_n
  input  logic         hpor_rst_n,     // synchronized por_n

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  output logic         qcmd_load,
  output logic         qcmd_send,
  output logic [7:0]   qcmd_data,
  input  logic         qcmd_busy,

  output logic         commit_load,
  output logic         commit_send,
  output logic [315:0] commit_data,
  input  logic         commit_busy,

  input  logic         snapshot_valid,
  input  logic [153:0] snapshot_data
);

  localparam logic [9:0] ADDR_ID         = 10'd0;
  localparam logic [9:0] ADDR_CTRL       = 10'd1;
  localparam logic [9:0] ADDR_FRAME      = 10'd2;
  localparam logic [9:0] ADDR_HIST       = 10'd3;
  localparam logic [9:0] ADDR_COMMIT     = 10'd4;
  localparam logic [9:0] ADDR_QCMD       = 10'd5;
  localparam logic [9:0] ADDR_STATUS     = 10'd6;
  localparam logic [9:0] ADDR_FRAME_NUM  = 10'd7;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'd8;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd9;
  localparam logic [9:0] ADDR_DROP_THR   = 10'd39;

  localparam logic [31:0] ID_VALUE = 32'h0CC2_0001;

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_ACCESS = 2'd1;
  localparam logic [1:0] PHASE_ERROR1 = 2'd2;
  localparam logic [1:0] PHASE_ERROR2 = 2'd3;

  // BUS STATE

  logic [1:0]  phase_state;
  logic        phase_write;
  logic [9:0]  phase_addr;

  logic        take;
  logic        phase_done;
  logic        write_now;
  logic        qcmd_pending;
  logic        commit_pending;
  logic        qcmd_capture;
  logic        commit_capture;
  logic        new_ready;
  logic        wait_ready;

  assign take      = hsel & htrans[1] & hready;
  assign phase_done   = (phase_state == PHASE_ACCESS) & hreadyout;
  assign write_now = phase_done & phase_write;

  assign qcmd_capture   = write_now & (phase_addr == ADDR_QCMD);
  assign commit_capture = write_now & (phase_addr == ADDR_COMMIT) & hwdata[0];

  // A write to QCMD or COMMIT waits while the one before it is staged or
  // unacknowledged, counting a capture at this same edge.
  function automatic logic ready_for(input logic write, input logic [9:0] addr,
                                     input logic qcmd_hold, input logic commit_hold);
    logic blocked;
    blocked = write & (((addr == ADDR_QCMD) & qcmd_hold) | ((addr == ADDR_COMMIT) & commit_hold));
    return ~blocked;
  endfunction

  assign new_ready  = hreg_rst_n & ready_for(hwrite, haddr[11:2],
                                             qcmd_pending | qcmd_capture,
                                             commit_pending | commit_capture);
  assign wait_ready = hreg_rst_n & ready_for(phase_write, phase_addr, qcmd_pending, commit_pending);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_state  <= PHASE_IDLE;
      phase_write  <= 1'b0;
      phase_addr   <= '0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      if ((phase_state == PHASE_ACCESS) & ~hreadyout) begin
        if (!hpor_rst_n) begin
          phase_state <= PHASE_ERROR1;
          hresp    <= 1'b1;
        end else begin
          hreadyout <= wait_ready;
        end
      end else if (phase_state == PHASE_ERROR1) begin
        phase_state  <= PHASE_ERROR2;
        hreadyout <= 1'b1;
      end else if (take) begin
        phase_write <= hwrite;
        phase_addr  <= haddr[11:2];
        if ((hsize != 3'b010) | ~hpor_rst_n) begin
          phase_state  <= PHASE_ERROR1;
          hreadyout <= 1'b0;
          hresp     <= 1'b1;
        end else begin
          phase_state  <= PHASE_ACCESS;
          hreadyout <= new_ready;
          hresp     <= 1'b0;
        end
      end else begin
        phase_state  <= PHASE_IDLE;
        hreadyout <= 1'b1;
        hresp     <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS

  logic [1:0]  ctrl_reg;
  logic [15:0] frame_codes;
  logic [7:0]  gap_codes;
  logic [1:0]  bin_shift;
  logic [7:0]  zone_cfg [16];
  logic [7:0]  rate_lvl [4];
  logic [31:0] rate_thr [3];
  logic [31:0] drop_thr;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        overrun_sticky;

  logic [1:0]  ctrl_next;
  logic [15:0] frame_codes_next;
  logic [7:0]  gap_codes_next;
  logic [1:0]  bin_shift_next;
  logic [7:0]  zone_cfg_next [16];
  logic [7:0]  rate_lvl_next [4];
  logic [31:0] rate_thr_next [3];
  logic [31:0] drop_thr_next;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic        overrun_sticky_next;

  logic        frame_done_set;
  logic        overrun_set;
  logic        restart_done_set;
  logic [2:0]  irq_clear;

  assign irq_clear = (write_now & (phase_addr == ADDR_IRQ_STATUS)) ? hwdata[2:0] : 3'b000;

  always_comb begin
    ctrl_next           = ctrl_reg;
    frame_codes_next    = frame_codes;
    gap_codes_next      = gap_codes;
    bin_shift_next      = bin_shift;
    zone_cfg_next       = zone_cfg;
    rate_lvl_next       = rate_lvl;
    rate_thr_next       = rate_thr;
    drop_thr_next       = drop_thr;
    irq_enable_next     = irq_enable;

    if (write_now) begin
      case (phase_addr)
        ADDR_CTRL: begin
          ctrl_next = hwdata[1:0];
        end
        ADDR_FRAME: begin
          frame_codes_next = hwdata[15:0];
          gap_codes_next   = hwdata[23:16];
        end
        ADDR_HIST: begin
          bin_shift_next = hwdata[1:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_next = hwdata[2:0];
        end
        ADDR_DROP_THR: begin
          drop_thr_next = hwdata;
        end
        default: begin
          if (phase_addr[9:4] == 6'd1) begin
            zone_cfg_next[phase_addr[3:0]] = {hwdata[9:8], hwdata[5:0]};
          end
          if (phase_addr[9:2] == 8'd8) begin
            rate_lvl_next[phase_addr[1:0]] = {hwdata[9:8], hwdata[5:0]};
          end
          if ((phase_addr[9:2] == 8'd9) & (phase_addr[1:0] != 2'd3)) begin
            rate_thr_next[phase_addr[1:0]] = hwdata;
          end
        end
      endcase
    end

    // a hardware set wins over a clear in the same cycle
    irq_status_next     = (irq_status & ~irq_clear) | {restart_done_set, overrun_set, frame_done_set};
    overrun_sticky_next = (overrun_sticky & ~irq_clear[1]) | overrun_set;
  end

  always_ff @(posedge hclk or negedge hreg_rst_n) begin
    if (!hreg_rst_n) begin
      ctrl_reg       <= 2'b00;
      frame_codes    <= 16'd16;
      gap_codes      <= 8'd4;
      bin_shift      <= 2'd0;
      for (int z = 0; z < 16; z++) begin
        zone_cfg[z] <= 8'h08;
      end
      for (int l = 0; l < 4; l++) begin
        rate_lvl[l] <= 8'h08;
      end
      for (int i = 0; i < 3; i++) begin
        rate_thr[i] <= 32'hFFFF_FFFF;
      end
      drop_thr       <= 32'hFFFF_FFFF;
      irq_status     <= 3'b000;
      irq_enable     <= 3'b000;
      overrun_sticky <= 1'b0;
      irq            <= 1'b0;
    end else begin
      ctrl_reg       <= ctrl_next;
      frame_codes    <= frame_codes_next;
      gap_codes      <= gap_codes_next;
      bin_shift      <= bin_shift_next;
      zone_cfg       <= zone_cfg_next;
      rate_lvl       <= rate_lvl_next;
      rate_thr       <= rate_thr_next;
      drop_thr       <= drop_thr_next;
      irq_status     <= irq_status_next;
      irq_enable     <= irq_enable_next;
      overrun_sticky <= overrun_sticky_next;
      irq            <= |(irq_status & irq_enable);
    end
  end

  // STATUS SNAPSHOT

  logic [7:0]  snapshot_state;
  logic        snapshot_accumulating;
  logic        snapshot_overrun_flip;
  logic [15:0] snapshot_frame_num;
  logic [7:0]  snapshot_zone_act [16];
  logic [15:0] last_frame_num;
  logic        last_overrun_flip;
  logic [3:0]  snapshot_run;
  logic [3:0]  last_run;

  assign snapshot_state        = snapshot_data[7:0];
  assign snapshot_accumulating = snapshot_data[8];
  assign snapshot_overrun_flip = snapshot_data[9];
  assign snapshot_frame_num    = snapshot_data[25:10];

  always_comb begin
    for (int z = 0; z < 16; z++) begin
      snapshot_zone_act[z] = snapshot_data[26 + 8 * z +: 8];
    end
  end

  assign frame_done_set = snapshot_valid & (snapshot_frame_num != last_frame_num);
  assign overrun_set    = snapshot_valid & (snapshot_overrun_flip != last_overrun_flip);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      snapshot_run[q] = (snapshot_state[2 * q +: 2] == 2'd0);
    end
  end

  assign restart_done_set = snapshot_valid & (|(snapshot_run & ~last_run));

  // The previous RUN flags follow the snapshot only while the registers are out of reset, so
  // the first RUN seen after both resets are released sets RESTART_DONE, whichever came last.
  always_ff @(posedge hclk or negedge hpor_rst_n) begin
    if (!hpor_rst_n) begin
      last_run <= 4'b0000;
    end else if (snapshot_valid & hreg_rst_n) begin
      last_run <= snapshot_run;
    end
  end

  always_ff @(posedge hclk or negedge hpor_rst_n) begin
    if (!hpor_rst_n) begin
      last_frame_num    <= '0;
      last_overrun_flip <= 1'b0;
    end else if (snapshot_valid) begin
      last_frame_num    <= snapshot_frame_num;
      last_overrun_flip <= snapshot_overrun_flip;
    end
  end

  // READ DATA

  logic [9:0]  read_addr;
  logic [31:0] read_value;

  function automatic logic [31:0] zone_word(input logic [7:0] field);
    return {22'd0, field[7:6], 2'd0, field[5:0]};
  endfunction

  assign read_addr = take ? haddr[11:2] : phase_addr;

  always_comb begin
    read_value = 32'd0;
    case (read_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {30'd0, ctrl_next};
      ADDR_FRAME:      read_value = {8'd0, gap_codes_next, frame_codes_next};
      ADDR_HIST:       read_value = {30'd0, bin_shift_next};
      ADDR_STATUS: begin
        for (int q = 0; q < 4; q++) begin
          read_value[4 * q +: 2] = snapshot_state[2 * q +: 2];
        end
        read_value[16] = snapshot_accumulating;
        read_value[17] = overrun_sticky_next;
      end
      ADDR_FRAME_NUM:  read_value = {16'd0, snapshot_frame_num};
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status_next};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
      ADDR_DROP_THR:   read_value = drop_thr_next;
      default: begin
        if (read_addr[9:4] == 6'd1) begin
          read_value = zone_word(zone_cfg_next[read_addr[3:0]]);
        end
        if (read_addr[9:2] == 8'd8) begin
          read_value = zone_word(rate_lvl_next[read_addr[1:0]]);
        end
        if ((read_addr[9:2] == 8'd9) & (read_addr[1:0] != 2'd3)) begin
          read_value = rate_thr_next[read_addr[1:0]];
        end
        if (read_addr[9:4] == 6'd3) begin
          read_value = zone_word(snapshot_zone_act[read_addr[3:0]]);
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_value;
    end
  end

  // COMMAND STAGING

  // A captured command is sent only if hresetn stays high for the three cycles
  // after the capture, because an asynchronous hresetn that cuts into the data
  // phase can leave the por_n-only staging flops with a capture the bus never
  // finished. hresetn_seen lags hresetn by two cycles, so the decision waits
  // until stage 5, when a fall up to the third edge after the capture shows.
  logic       hresetn_seen;
  logic [2:0] qcmd_stage;
  logic [2:0] commit_stage;

  ccr_sync u_hresetn_sync (
    .clk   (hclk),
    .rst_n (hpor_rst_n),
    .d     (hresetn),
    .q     (hresetn_seen)
  );

  always_ff @(posedge hclk or negedge hpor_rst_n) begin
    if (!hpor_rst_n) begin
      qcmd_stage   <= 3'd0;
      commit_stage <= 3'd0;
    end else begin
      if (qcmd_capture) begin
        qcmd_stage <= 3'd1;
      end else if ((qcmd_stage != 3'd0) & ~hresetn_seen) begin
        qcmd_stage <= 3'd0;
      end else if (qcmd_stage == 3'd5) begin
        qcmd_stage <= 3'd0;
      end else if (qcmd_stage != 3'd0) begin
        qcmd_stage <= qcmd_stage + 3'd1;
      end

      if (commit_capture) begin
        commit_stage <= 3'd1;
      end else if ((commit_stage != 3'd0) & ~hresetn_seen) begin
        commit_stage <= 3'd0;
      end else if (commit_stage == 3'd5) begin
        commit_stage <= 3'd0;
      end else if (commit_stage != 3'd0) begin
        commit_stage <= commit_stage + 3'd1;
      end
    end
  end

  assign qcmd_pending   = (qcmd_stage != 3'd0) | qcmd_busy;
  assign commit_pending = (commit_stage != 3'd0) | commit_busy;

  assign qcmd_load   = qcmd_capture;
  assign qcmd_data   = hwdata[7:0];
  assign qcmd_send   = (qcmd_stage == 3'd5) & hresetn_seen;

  assign commit_load = commit_capture;
  assign commit_send = (commit_stage == 3'd5) & hresetn_seen;

  always_comb begin
    commit_data[0]       = ctrl_reg[0];
    commit_data[1]       = ctrl_reg[1];
    commit_data[17:2]    = frame_codes;
    commit_data[25:18]   = gap_codes;
    commit_data[27:26]   = bin_shift;
    for (int z = 0; z < 16; z++) begin
      commit_data[28 + 8 * z +: 8] = zone_cfg[z];
    end
    for (int l = 0; l < 4; l++) begin
      commit_data[156 + 8 * l +: 8] = rate_lvl[l];
    end
    for (int i = 0; i < 3; i++) begin
      commit_data[188 + 32 * i +: 32] = rate_thr[i];
    end
    commit_data[315:284] = drop_thr;
  end

endmodule
