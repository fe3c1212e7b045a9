// Dump port and serial status bus of the quadrant.
module ccr_quad_dump (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dmp_rd,            // quadrant pins
  input  logic         dmp_pair,
  input  logic [7:0]   dmp_addr,
  input  logic [2:0]   st_sel,
  output logic [3:0]   zone_dump_rd,
  output logic [7:0]   zone_dump_addr,
  input  logic [127:0] zone_rd_data,      // zone z at [32z+31:32z], from the zones' read registers
  input  logic [127:0] zone_singles,
  input  logic [127:0] zone_drops,
  output logic [63:0]  dmp_data,
  output logic [31:0]  st_data
);

  // PORT REGISTERS
  logic       read_q;
  logic       pair_q;
  logic [7:0] addr_q;
  logic [2:0] select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q   <= 1'b0;
      pair_q   <= 1'b0;
      addr_q   <= '0;
      select_q <= '0;
    end else begin
      read_q   <= dmp_rd;
      pair_q   <= dmp_pair;
      addr_q   <= dmp_addr;
      select_q <= st_sel;
    end
  end

  // DUMP READ
  assign zone_dump_rd[0] = read_q & ~pair_q;
  assign zone_dump_rd[1] = read_q & ~pair_q;
  assign zone_dump_rd[2] = read_q & pair_q;
  assign zone_dump_rd[3] = read_q & pair_q;
  assign zone_dump_addr  = addr_q;

  // DUMP DATA
  // Taken from the zones' read registers two cycles after the read, to give dmp_data four
  // cycles after the pins. The registers sit at the macro pins, so the merge of the zones and
  // its wires across the quadrant get a cycle of their own.
  logic [1:0] read_data;
  logic [1:0] pair_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      pair_data <= '0;
      dmp_data  <= '0;
    end else begin
      read_data <= {read_data[0], read_q};
      pair_data <= {pair_data[0], pair_q};
      if (read_data[1]) begin
        dmp_data <= pair_data[1] ? zone_rd_data[127:64] : zone_rd_data[63:0];
      end
    end
  end

  // STATUS BUS
  logic [31:0] selected;

  always_comb begin
    case (select_q)
      3'd0:    selected = zone_singles[31:0];
      3'd1:    selected = zone_drops[31:0];
      3'd2:    selected = zone_singles[63:32];
      3'd3:    selected = zone_drops[63:32];
      3'd4:    selected = zone_singles[95:64];
      3'd5:    selected = zone_drops[95:64];
      3'd6:    selected = zone_singles[127:96];
      default: selected = zone_drops[127:96];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_data <= '0;
    end else begin
      st_data <= selected;
    end
  end

endmodule
