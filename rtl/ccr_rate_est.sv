// Background-rate estimator choosing each zone's W and k for the next frame.
module ccr_rate_est (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [127:0] zone_next,      // 8 bits a zone: k - 2 above W

  input  logic [31:0]  rate_lvl,
  input  logic [95:0]  rate_thr,
  input  logic [31:0]  drop_thr,
  input  logic [127:0] zone_cur,
  input  logic [3:0]   quad_outside,

  // serial status bus, shared select
  output logic [2:0]   st_sel,
  input  logic [31:0]  st_data0,
  input  logic [31:0]  st_data1,
  input  logic [31:0]  st_data2,
  input  logic [31:0]  st_data3
);

  // Reads go zone by zone, singles before drops, and the four quadrants in
  // turn, so that st_sel changes only every fourth cycle.
  logic       running;
  logic [4:0] index;
  logic [5:0] tag1;
  logic [5:0] tag2;
  logic [5:0] tag3;
  logic [5:0] data_tag;
  logic [31:0] data;
  logic       finish;
  logic [1:0] level [16];

  // READ SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      index   <= 5'd0;
      st_sel  <= 3'd0;
      tag1    <= 6'd0;
      tag2    <= 6'd0;
      tag3    <= 6'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
        index   <= 5'd0;
      end else if (running) begin
        index <= index + 5'd1;
        if (index == 5'd31) begin
          running <= 1'b0;
        end
      end

      if (running) begin
        st_sel <= index[4:2];
      end
      tag1 <= {running, index};
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // CAPTURE AND COMPARE

  logic [31:0] st_selected;
  logic [3:0]  zone_index;
  logic [1:0]  singles_level;

  always_comb begin
    case (tag3[1:0])
      2'd0:    st_selected = st_data0;
      2'd1:    st_selected = st_data1;
      2'd2:    st_selected = st_data2;
      default: st_selected = st_data3;
    endcase
  end

  assign zone_index    = {data_tag[1:0], data_tag[4:3]};
  assign singles_level = {1'b0, data > rate_thr[31:0]}
                       + {1'b0, data > rate_thr[63:32]}
                       + {1'b0, data > rate_thr[95:64]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data     <= 32'd0;
      data_tag <= 6'd0;
      finish   <= 1'b0;
      for (int z = 0; z < 16; z++) begin
        level[z] <= 2'd0;
      end
    end else begin
      data     <= st_selected;
      data_tag <= tag3;
      finish   <= data_tag[5] & (data_tag[4:0] == 5'd31);
      if (data_tag[5]) begin
        if (~data_tag[2]) begin
          level[zone_index] <= singles_level;
        end else if (data > drop_thr) begin
          level[zone_index] <= 2'd3;
        end
      end
    end
  end

  // RESULT

  // Zones of a quadrant that left RUN since the frame start keep their
  // setting, because their counts cover only part of the frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      zone_next <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        for (int z = 0; z < 16; z++) begin
          if (quad_outside[z / 4]) begin
            zone_next[8 * z +: 8] <= zone_cur[8 * z +: 8];
          end else begin
            zone_next[8 * z +: 8] <= rate_lvl[8 * level[z] +: 8];
          end
        end
      end
    end
  end

  assign busy = running | (tag1[5] | tag2[5] | tag3[5] | data_tag[5]) | finish | done;

endmodule
