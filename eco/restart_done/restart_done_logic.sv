// Logic that the RESTART_DONE interrupt adds to the released top, spliced into its layout.
module restart_done_logic (
  input  logic       hclk,
  input  logic       hreg_rst_n,          // synchronized hresetn and por_n
  input  logic       hpor_rst_n,          // synchronized por_n

  input  logic       hsel,
  input  logic [9:0] haddr_word,          // haddr[11:2]
  input  logic       htrans_1,
  input  logic       hready,
  input  logic       hwdata_2,

  input  logic [1:0] phase_state,
  input  logic       phase_write,
  input  logic [9:0] phase_addr,
  input  logic       hreadyout,

  input  logic       snapshot_valid,
  input  logic [7:0] snapshot_state,

  input  logic       hrdata_2_released,   // next read data bit 2 of the released design
  input  logic       irq_released,        // next irq of the released design
  output logic       hrdata_2_next,
  output logic       irq_next
);

  localparam logic [9:0] ADDR_IRQ_STATUS = 10'd8;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd9;
  localparam logic [1:0] PHASE_ACCESS    = 2'd1;

  logic       irq_status_2;
  logic       irq_enable_2;
  logic [3:0] last_run;

  // BUS WRITES AND READS

  logic       write_now;
  logic       take;
  logic [9:0] read_addr;

  assign write_now = (phase_state == PHASE_ACCESS) & hreadyout & phase_write;
  assign take      = hsel & htrans_1 & hready;
  assign read_addr = take ? haddr_word : phase_addr;

  // RESTART DONE

  logic [3:0] snapshot_run;
  logic       restart_done_set;
  logic       status_next;
  logic       enable_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      snapshot_run[q] = (snapshot_state[2 * q +: 2] == 2'd0);
    end
  end

  assign restart_done_set = snapshot_valid & (|(snapshot_run & ~last_run));
  assign status_next = (irq_status_2 & ~(write_now & (phase_addr == ADDR_IRQ_STATUS) & hwdata_2)) | restart_done_set;
  assign enable_next = (write_now & (phase_addr == ADDR_IRQ_ENABLE)) ? hwdata_2 : irq_enable_2;

  // The released read data and irq are 0 wherever the new bit adds to them.
  assign hrdata_2_next = hrdata_2_released | ((read_addr == ADDR_IRQ_STATUS) & status_next)
                         | ((read_addr == ADDR_IRQ_ENABLE) & enable_next);
  assign irq_next      = irq_released | (irq_status_2 & irq_enable_2);

  // REGISTERS

  always_ff @(posedge hclk or negedge hreg_rst_n) begin
    if (!hreg_rst_n) begin
      irq_status_2 <= 1'b0;
      irq_enable_2 <= 1'b0;
    end else begin
      irq_status_2 <= status_next;
      irq_enable_2 <= enable_next;
    end
  end

  always_ff @(posedge hclk or negedge hpor_rst_n) begin
    if (!hpor_rst_n) begin
      last_run <= 4'b0000;
    end else if (snapshot_valid & hreg_rst_n) begin
      last_run <= snapshot_run;
    end
  end

endmodule
