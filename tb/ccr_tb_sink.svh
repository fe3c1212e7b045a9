// STREAM SINK

int          frame_total = 0;
int          frames_ended = 0;     // FRAME_END operations passed
int          dump_index = 0;       // frame whose dump is being received
int          beat_index = 0;
int          dumps_since_por = 0;
longint      rd_edges = 0;
longint      ready_low_edge = -1;  // last clk_rd edge with rdo_ready low
longint      end_rd_edge [FRAME_DEPTH];
int          end_step [FRAME_DEPTH];
logic        sink_armed = 1'b0;

int          ready_mode = READY_HIGH;
logic [63:0] ready_param = '0;
logic [31:0] stutter_state = 32'd1;
logic        stall_latched = 1'b0;

logic [15:0] probe_bins [512];
logic [3:0]  tail_zero;
logic [3:0]  cut;                  // a PREFIX slot has gone to zeros
longint      update_sum;
int          mismatches;
string       first_mismatch;

int          dump_rd_worst = -1;
real         updates_per_us = -1.0;

function automatic int quadrant_class(input int frame, input int quadrant);
  return int'(frame_info[frame][20 + 3 * quadrant +: 3]);
endfunction

function automatic void note_mismatch(input int frame, input int beat, input logic [63:0] want,
                                      input logic [63:0] got);
  int pair;
  if (mismatches == 0) begin
    pair = beat / 256;
    first_mismatch = $sformatf(
      "beat %0d (u_quad%0d, zones %0d and %0d, word %0d): expected %016h, got %016h",
      beat, pair / 2, 2 * pair, 2 * pair + 1, beat % 256, want, got);
  end
  mismatches++;
endfunction

// A probe zone gets all eight SPADs at one time every cycle, and the time is the step, so
// each cycle of the last 512 before the frame end has a bin of its own. After a restart the
// first cycle in RUN finds the queue empty and counts 4, and every later cycle counts 1.
function automatic void check_probe(input int frame, input int quadrant);
  int first;
  int want;
  int bin;
  int last_step;
  last_step = end_step[frame] - 1;
  first = -1;
  for (int t = last_step - 511; t <= last_step; t++) begin
    if (probe_bins[t & 511] == 16'd4) begin
      first = t;
    end
  end
  if (first < 0) begin
    fail($sformatf("frame %0d: u_quad%0d probe shows no first cycle in RUN", frame, quadrant));
    return;
  end
  for (int t = last_step - 511; t <= last_step; t++) begin
    bin = t & 511;
    want = (t < first) ? 0 : (t == first) ? 4 : 1;
    if (int'(probe_bins[bin]) != want) begin
      fail($sformatf("frame %0d: u_quad%0d probe bin %0d (step %0d) holds %0d, expected %0d with RUN from step %0d",
                     frame, quadrant, bin, t, probe_bins[bin], want, first));
      return;
    end
  end
  if (first <= restart_write_step[quadrant] || first > restart_run_step[quadrant]) begin
    fail($sformatf("frame %0d: u_quad%0d first accepted at step %0d, outside the restart written at %0d and seen in RUN at %0d",
                   frame, quadrant, first, restart_write_step[quadrant], restart_run_step[quadrant]));
  end
  if (first - restart_write_step[quadrant] > RESTART_TARGET) begin
    fail($sformatf("frame %0d: u_quad%0d first accepted %0d cycles after its restart request",
                   frame, quadrant, first - restart_write_step[quadrant]));
  end
  if (first - restart_write_step[quadrant] < RESTART_FIRST_MIN
      || first - restart_write_step[quadrant] > RESTART_FIRST_MAX) begin
    fail($sformatf("frame %0d: u_quad%0d first accepted %0d cycles after its restart request, expected %0d to %0d",
                   frame, quadrant, first - restart_write_step[quadrant], RESTART_FIRST_MIN,
                   RESTART_FIRST_MAX));
  end
endfunction

function automatic void take_beat(input logic [63:0] data, input logic last);
  int          quadrant;
  int          kind;
  logic [63:0] want;
  logic [3:0]  flags_seen;
  logic        flag;
  int          cycles;

  if (dump_index >= frame_total) begin
    fail($sformatf("beat %0d of a dump after the last expected frame (%0d frames)",
                   beat_index, frame_total));
    beat_index++;
    return;
  end
  if (dump_index >= frames_ended) begin
    fail($sformatf("beat before the end of frame %0d", dump_index));
  end

  if (beat_index < DATA_BEATS) begin
    quadrant = beat_index / SLOT_BEATS;
    kind = quadrant_class(dump_index, quadrant);
    want = expected[dump_index * DUMP_BEATS + beat_index];
    if (last) begin
      fail($sformatf("frame %0d: rdo_last on data beat %0d", dump_index, beat_index));
    end
    if (kind == CLASS_EXACT && data !== want) begin
      note_mismatch(dump_index, beat_index, want, data);
    end
    if ((kind == CLASS_ZERO_FLAG || kind == CLASS_ZERO_NOFLAG) && data !== 64'd0) begin
      note_mismatch(dump_index, beat_index, 64'd0, data);
    end
    if (kind == CLASS_PROBE) begin
      probe_beat(dump_index, beat_index % SLOT_BEATS, data);
    end
    if (kind == CLASS_PREFIX && data !== want) begin
      if (cut[quadrant] && data !== 64'd0) begin
        note_mismatch(dump_index, beat_index, 64'd0, data);
      end else if (!cut[quadrant] && data === 64'd0) begin
        cut[quadrant] = 1'b1;
      end else if (!cut[quadrant]) begin
        note_mismatch(dump_index, beat_index, want, data);
      end
    end
    if (beat_index % SLOT_BEATS == SLOT_BEATS - 1) begin
      tail_zero[quadrant] = (data == 64'd0);
      if (kind == CLASS_PROBE) begin
        check_probe(dump_index, quadrant);
      end
    end
    update_sum += longint'(data[15:0]) + longint'(data[31:16]) + longint'(data[47:32])
                + longint'(data[63:48]);
    beat_index++;
    return;
  end

  // status beat
  if (!last) begin
    fail($sformatf("frame %0d: beat 2,049 without rdo_last", dump_index));
  end
  if (mismatches > 0) begin
    fail($sformatf("frame %0d: %0d data beats differ; first at %s", dump_index, mismatches,
                   first_mismatch));
  end
  if (data[15:0] !== frame_info[dump_index][15:0]) begin
    fail($sformatf("frame %0d: status beat frame number %0d, expected %0d", dump_index,
                   data[15:0], frame_info[dump_index][15:0]));
  end
  if (data[20] !== frame_info[dump_index][16]) begin
    fail($sformatf("frame %0d: status beat overrun %0b, expected %0b", dump_index, data[20],
                   frame_info[dump_index][16]));
  end
  if (data[63:21] !== '0) begin
    fail($sformatf("frame %0d: status beat upper bits %h not zero", dump_index, data[63:21]));
  end
  flags_seen = data[19:16];
  for (int q = 0; q < 4; q++) begin
    kind = quadrant_class(dump_index, q);
    flag = flags_seen[q];
    case (kind)
      CLASS_EXACT, CLASS_ZERO_NOFLAG, CLASS_NOFLAG, CLASS_PROBE: begin
        if (flag) begin
          fail($sformatf("frame %0d: u_quad%0d flagged as not read, expected read", dump_index, q));
        end
      end
      CLASS_ZERO_FLAG, CLASS_FLAG_TAIL, CLASS_PREFIX: begin
        if (!flag) begin
          fail($sformatf("frame %0d: u_quad%0d not flagged, expected its flag", dump_index, q));
        end
      end
      default: ;
    endcase
    if (flag && !tail_zero[q]) begin
      fail($sformatf("frame %0d: u_quad%0d flagged but the last beat of its slot is not zero",
                     dump_index, q));
    end
  end

  // figures of a dump with ready held high
  if (ready_low_edge < end_rd_edge[dump_index]) begin
    cycles = int'(rd_edges - end_rd_edge[dump_index]);
    if (cycles > DUMP_RD_LIMIT) begin
      fail($sformatf("frame %0d: last beat accepted %0d clk_rd cycles after the frame end",
                     dump_index, cycles));
    end
    if (cycles > dump_rd_worst) begin
      dump_rd_worst = cycles;
    end
  end
  if (frame_info[dump_index][18]) begin
    updates_per_us = real'(update_sum)
                   / (real'(frame_info[dump_index][47:32]) * core_period / 1000.0);
  end

  dump_index++;
  dumps_since_por++;
  start_dump();
endfunction

// Beats of a probe quadrant are zero but for the probe zone's bins.
function automatic void probe_beat(input int frame, input int offset, input logic [63:0] data);
  int          zone;
  int          word;
  logic [63:0] others;
  zone = int'(frame_info[frame][49:48]);
  word = offset % 256;
  others = data;
  if (offset / 256 == zone / 2) begin
    probe_bins[2 * word] = data[32 * (zone % 2) +: 16];
    probe_bins[2 * word + 1] = data[32 * (zone % 2) + 16 +: 16];
    others[32 * (zone % 2) +: 32] = 32'd0;
  end
  if (others !== 64'd0) begin
    note_mismatch(frame, beat_index, 64'd0, others);
  end
endfunction

function automatic void start_dump();
  beat_index = 0;
  tail_zero = 4'hF;
  cut = 4'h0;
  update_sum = 0;
  mismatches = 0;
  first_mismatch = "";
endfunction

// A power-on reset ends the dump in progress and every frame not yet dumped.
function automatic void sink_abort();
  if (beat_index > 0 && dump_index < frame_total) begin
    if (!frame_info[dump_index][17]) begin
      fail($sformatf("frame %0d: dump cut by power-on reset at beat %0d", dump_index, beat_index));
    end
    dump_index++;
  end
  while (dump_index < frames_ended) begin
    if (!frame_info[dump_index][17]) begin
      fail($sformatf("frame %0d: not dumped before power-on reset", dump_index));
    end
    dump_index++;
  end
  dumps_since_por = 0;
  start_dump();
endfunction

always @(posedge clk_rd) begin
  rd_edges++;
  if (sink_armed && por_n && rdo_valid && rdo_ready) begin
    take_beat(rdo_data, rdo_last);
  end
  if (!rdo_ready) begin
    ready_low_edge = rd_edges;
  end
end

always @(negedge clk_rd) begin
  case (ready_mode)
    READY_LOW: rdo_ready = 1'b0;
    READY_STUTTER: begin
      stutter_state = xorshift32(stutter_state);
      rdo_ready = (stutter_state[7:0] < ready_param[39:32]);
    end
    READY_LOW_AT_BEAT: begin
      if (beat_index >= int'(ready_param[15:0])) begin
        stall_latched = 1'b1;
      end
      rdo_ready = !stall_latched;
    end
    default: rdo_ready = 1'b1;
  endcase
end

function automatic void set_ready(input int mode, input logic [63:0] param);
  ready_mode = mode;
  ready_param = param;
  stall_latched = 1'b0;
  if (mode == READY_STUTTER) begin
    stutter_state = (param[31:0] == 32'd0) ? 32'd1 : param[31:0];
  end
endfunction
