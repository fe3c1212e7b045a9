// EVENT SOURCE
// Each zone has its own xorshift stream, drawn three times a cycle whatever its profile,
// so a profile change never shifts the streams. tests/gen_cases.py has the same source.

logic [31:0] zone_state [16];
logic [11:0] zone_base [16];
logic [63:0] zone_profile [16];

function automatic logic [31:0] xorshift32(input logic [31:0] value);
  logic [31:0] x;
  x = value;
  x = x ^ (x << 13);
  x = x ^ (x >> 17);
  x = x ^ (x << 5);
  return x;
endfunction

function automatic void reseed_events(input logic [31:0] seed);
  logic [31:0] value;
  for (int zone = 0; zone < 16; zone++) begin
    value = (seed * 32'h9E37_79B1) ^ ((zone + 1) * 32'h85EB_CA6B);
    zone_state[zone] = (value == 32'd0) ? 32'd1 : value;
    zone_base[zone] = 12'd0;
    zone_profile[zone] = 64'd0;
  end
endfunction

function automatic void set_profile(input logic [15:0] zones, input logic [63:0] word);
  for (int zone = 0; zone < 16; zone++) begin
    if (zones[zone]) begin
      zone_profile[zone] = word;
    end
  end
endfunction

// Profile fields: [4:0] density (valid when a nibble is below it), [8:5] offset mask,
// [10:9] offset shift, [12:11] base mode (0 random, 1 drift, 2 fixed, 3 step plus fixed),
// [13] noise (a far time, 0x800 >> b[30:28] away, so that each high bit of a difference shows),
// [21:14] SPAD mask, [33:22] fixed base, [37:34] gate (valid every gate+1 cycles).
task automatic next_events(input int step_index, output logic [127:0] valid,
                           output logic [1535:0] time_bus);
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [63:0] word;
  logic [11:0] base;
  logic [11:0] offset;
  logic [11:0] value;
  logic [4:0]  nibble;
  logic        open_now;
  int          gate;
  for (int zone = 0; zone < 16; zone++) begin
    word = zone_profile[zone];
    a = xorshift32(zone_state[zone]);
    b = xorshift32(a);
    c = xorshift32(b);
    zone_state[zone] = c;

    case (word[12:11])
      2'd1:    base = zone_base[zone] + {10'd0, b[1:0]};
      2'd2:    base = word[33:22];
      2'd3:    base = word[33:22] + 12'(step_index);
      default: base = b[11:0];
    endcase
    zone_base[zone] = base;

    gate = int'(word[37:34]);
    open_now = (gate == 0) || (step_index % (gate + 1) == 0);

    for (int spad = 0; spad < 8; spad++) begin
      nibble = {1'b0, a[4 * spad +: 4]};
      offset = {8'd0, c[4 * spad +: 4] & word[8:5]} << word[10:9];
      value = base + offset;
      if (word[13] && b[12 + spad] && b[20 + spad]) begin
        value = value + (12'h800 >> b[30:28]);
      end
      valid[8 * zone + spad] = (nibble < word[4:0]) && word[14 + spad] && open_now;
      time_bus[12 * (8 * zone + spad) +: 12] = value;
    end
  end
endtask
