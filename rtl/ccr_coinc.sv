// Coincidence test of a zone's eight SPADs against their neighbours.
module ccr_coinc #(
  parameter int NEIGHBOR_PAIRS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ev_valid,         // port registers, event of cycle t in t+1
  input  logic [95:0] ev_time,
  input  logic        ev_code_start,
  input  logic [5:0]  cfg_win,          // port registers, event of cycle t in t+3
  input  logic [1:0]  cfg_kcode,
  input  logic [1:0]  cfg_bin_shift,
  input  logic        cfg_acc,
  output logic [7:0]  accept,           // event of cycle t in t+5
  output logic [71:0] accept_bin,       // SPAD s at [9s+8:9s]
  output logic [3:0]  singles           // event of cycle t in t+4
);

  // PAIR TABLE
  // Rows, then columns with the end columns first, then diagonals.
  localparam logic [2:0] PAIR_FIRST [16] = '{
    3'd0, 3'd1, 3'd2, 3'd4, 3'd5, 3'd6,
    3'd0, 3'd3, 3'd1, 3'd2,
    3'd0, 3'd1, 3'd1, 3'd2, 3'd2, 3'd3
  };
  localparam logic [2:0] PAIR_SECOND [16] = '{
    3'd1, 3'd2, 3'd3, 3'd5, 3'd6, 3'd7,
    3'd4, 3'd7, 3'd5, 3'd6,
    3'd5, 3'd4, 3'd6, 3'd5, 3'd7, 3'd6
  };

  // EVENT DELAY
  // Stage 3 meets the configuration of its events; stage 4 holds the cycle before.
  logic [7:0]       valid_2;
  logic [7:0][11:0] time_2;
  logic             start_2;
  logic [7:0]       valid_3;
  logic [7:0][11:0] time_3;
  logic             start_3;
  logic [7:0]       valid_4;
  logic [7:0][11:0] time_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= '0;
      time_2  <= '0;
      start_2 <= 1'b0;
      valid_3 <= '0;
      time_3  <= '0;
      start_3 <= 1'b0;
      valid_4 <= '0;
      time_4  <= '0;
    end else begin
      valid_2 <= ev_valid;
      time_2  <= ev_time;
      start_2 <= ev_code_start;
      valid_3 <= valid_2;
      time_3  <= time_2;
      start_3 <= start_2;
      valid_4 <= valid_3;
      time_4  <= time_3;
    end
  end

  // WINDOW COMPARE
  // One subtraction serves both signs. A negative difference is within the window when
  // it is at least -64 and its low six bits plus the window reach 64.
  function automatic logic in_window(
    input logic [11:0] first,
    input logic [11:0] second,
    input logic [5:0]  window
  );
    logic [12:0] difference;
    difference = {1'b0, first} - {1'b0, second};
    if (difference[12]) begin
      return (difference[11:6] == 6'h3F) && ({1'b0, difference[5:0]} + {1'b0, window} >= 7'd64);
    end
    return (difference[11:6] == 6'd0) && (difference[5:0] <= window);
  endfunction

  logic [5:0]                window;
  logic [NEIGHBOR_PAIRS-1:0] same_hit;
  logic [NEIGHBOR_PAIRS-1:0] first_hit;    // first SPAD now, second SPAD a cycle before
  logic [NEIGHBOR_PAIRS-1:0] second_hit;   // second SPAD now, first SPAD a cycle before
  logic                      previous_on;

  assign window = (cfg_win == 6'd0) ? 6'd1 : cfg_win;

  // The time base restarts with a code start, so the previous cycle is not compared then.
  assign previous_on = ~start_3;

  always_comb begin
    for (int p = 0; p < NEIGHBOR_PAIRS; p++) begin
      same_hit[p] = valid_3[PAIR_FIRST[p]] & valid_3[PAIR_SECOND[p]]
                    & in_window(time_3[PAIR_FIRST[p]], time_3[PAIR_SECOND[p]], window);
      first_hit[p] = previous_on & valid_3[PAIR_FIRST[p]] & valid_4[PAIR_SECOND[p]]
                     & in_window(time_3[PAIR_FIRST[p]], time_4[PAIR_SECOND[p]], window);
      second_hit[p] = previous_on & valid_3[PAIR_SECOND[p]] & valid_4[PAIR_FIRST[p]]
                      & in_window(time_3[PAIR_SECOND[p]], time_4[PAIR_FIRST[p]], window);
    end
  end

  // SINGLES
  logic [3:0] singles_next;

  always_comb begin
    singles_next = '0;
    for (int s = 0; s < 8; s++) begin
      singles_next = singles_next + 4'(valid_3[s]);
    end
    if (!cfg_acc) begin
      singles_next = '0;
    end
  end

  // STAGE 4 REGISTERS
  logic [NEIGHBOR_PAIRS-1:0] same_4;
  logic [NEIGHBOR_PAIRS-1:0] first_4;
  logic [NEIGHBOR_PAIRS-1:0] second_4;
  logic [1:0]                kcode_4;
  logic [1:0]                shift_4;
  logic                      acc_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_4   <= '0;
      first_4  <= '0;
      second_4 <= '0;
      kcode_4  <= '0;
      shift_4  <= '0;
      acc_4    <= 1'b0;
      singles  <= '0;
    end else begin
      same_4   <= same_hit;
      first_4  <= first_hit;
      second_4 <= second_hit;
      kcode_4  <= cfg_kcode;
      shift_4  <= cfg_bin_shift;
      acc_4    <= cfg_acc;
      singles  <= singles_next;
    end
  end

  // NEIGHBOUR COUNT
  logic [7:0][3:0] count;

  always_comb begin
    count = '0;
    for (int p = 0; p < NEIGHBOR_PAIRS; p++) begin
      count[PAIR_FIRST[p]] = count[PAIR_FIRST[p]] + 4'(same_4[p]) + 4'(first_4[p]);
      count[PAIR_SECOND[p]] = count[PAIR_SECOND[p]] + 4'(same_4[p]) + 4'(second_4[p]);
    end
  end

  // THRESHOLD AND BIN
  logic [3:0]      threshold;
  logic [7:0]      accept_next;
  logic [7:0][8:0] bin_next;

  assign threshold = (kcode_4 == 2'd3) ? 4'd4 : {2'b00, kcode_4} + 4'd2;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      accept_next[s] = acc_4 & (count[s] >= threshold);
      bin_next[s] = 9'(time_4[s] >> shift_4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept     <= '0;
      accept_bin <= '0;
    end else begin
      accept     <= accept_next;
      accept_bin <= bin_next;
    end
  end

  // CHECKS
  pairs_legal: assert property (@(posedge clk) NEIGHBOR_PAIRS >= 6 && NEIGHBOR_PAIRS <= 16);

endmodule
