// Coordinate generator: step vector by CORDIC, two positions a cycle, tile split.
module psc_coord (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  cfg_threshold,

  input  logic        azimuth_valid,
  output logic        azimuth_ready,
  input  logic [11:0] azimuth,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_header,
  input  logic [15:0] beat_data,
  input  logic [7:0]  scan,

  output logic        pos_valid,
  input  logic        pos_ready,
  output logic        pos_header,
  output logic [7:0]  pos_scan,        // scan of the spoke, on headers
  output logic [1:0]  pos_span,
  output logic [1:0]  pos_touch,
  output logic [1:0]  pos_entry,
  output logic [9:0]  pos_tile0,
  output logic [9:0]  pos_tile1,
  output logic [9:0]  pos_offset0,
  output logic [9:0]  pos_offset1,
  output logic [7:0]  pos_value0,
  output logic [7:0]  pos_value1
);

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // CORDIC
  // Iteration 0 always rotates forward from y = 0, so it is folded into the
  // start values and the engine runs steps 1 to 15, one a cycle.

  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic signed [19:0] cordic_z;
  logic [3:0]         cordic_step;
  logic [1:0]         cordic_quadrant;
  logic               cordic_busy;
  logic               cordic_done;
  logic               cordic_start;
  logic               header_pop;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;
  logic signed [19:0] arctangent;

  assign azimuth_ready = ~cordic_busy & (~cordic_done | header_pop);
  assign cordic_start = azimuth_valid & azimuth_ready;
  assign shifted_x = cordic_x >>> cordic_step;
  assign shifted_y = cordic_y >>> cordic_step;

  always_comb begin
    case (cordic_step)
      4'd1:    arctangent = 20'sd77376;
      4'd2:    arctangent = 20'sd40884;
      4'd3:    arctangent = 20'sd20753;
      4'd4:    arctangent = 20'sd10417;
      4'd5:    arctangent = 20'sd5213;
      4'd6:    arctangent = 20'sd2607;
      4'd7:    arctangent = 20'sd1304;
      4'd8:    arctangent = 20'sd652;
      4'd9:    arctangent = 20'sd326;
      4'd10:   arctangent = 20'sd163;
      4'd11:   arctangent = 20'sd81;
      4'd12:   arctangent = 20'sd41;
      4'd13:   arctangent = 20'sd20;
      4'd14:   arctangent = 20'sd10;
      4'd15:   arctangent = 20'sd5;
      default: arctangent = 20'sd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      cordic_busy <= 1'b0;
      cordic_done <= 1'b0;
      cordic_step <= '0;
    end else begin
      if (cordic_start) begin
        cordic_busy <= 1'b1;
        cordic_done <= 1'b0;
        cordic_step <= 4'd1;
      end else if (cordic_busy) begin
        cordic_step <= cordic_step + 4'd1;
        if (cordic_step == 4'd15) begin
          cordic_busy <= 1'b0;
          cordic_done <= 1'b1;
        end
      end else if (header_pop) begin
        cordic_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_start) begin
      cordic_x <= 20'sd39797;
      cordic_y <= 20'sd39797;
      cordic_z <= $signed({2'b00, azimuth[9:0], 8'd0}) - 20'sd131072;
      cordic_quadrant <= azimuth[11:10];
    end else if (cordic_busy) begin
      if (!cordic_z[19]) begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - arctangent;
      end else begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + arctangent;
      end
    end
  end

  // STEP OF THE CURRENT SPOKE
  // Kept as a value and a negate flag; the accumulators negate by inverting
  // the operand and setting the carry in.

  logic advance;
  logic sample_pop;
  logic [17:0] step_x;
  logic [17:0] step_y;
  logic        negate_x;
  logic        negate_y;

  assign advance = pos_ready;
  assign beat_ready = advance & (~beat_header | cordic_done);
  assign header_pop = beat_valid & beat_ready & beat_header;
  assign sample_pop = beat_valid & beat_ready & ~beat_header;

  always_ff @(posedge clk) begin
    if (header_pop) begin
      step_x <= cordic_quadrant[0] ? cordic_x[17:0] : cordic_y[17:0];
      step_y <= cordic_quadrant[0] ? cordic_y[17:0] : cordic_x[17:0];
      negate_x <= cordic_quadrant[1];
      negate_y <= ~(cordic_quadrant[1] ^ cordic_quadrant[0]);
    end
  end

  // ACCUMULATORS
  // Position 512 * 65536 + 32768 + n * step is held as high part, low part
  // and a pending carry into the high part, so no add is wider than 16 bits.

  logic [28:0] double_x;
  logic [28:0] double_y;
  logic [28:0] single_x;
  logic [28:0] single_y;
  logic [16:0] next_low_x;
  logic [16:0] next_low_y;
  logic        spoke_start;
  logic [15:0] low_x;
  logic [15:0] low_y;
  logic [12:0] high_x;
  logic [12:0] high_y;
  logic        carry_x;
  logic        carry_y;
  logic [10:0] beat_index;

  assign double_x = {{10{step_x[17]}}, step_x, 1'b0} ^ {29{negate_x}};
  assign double_y = {{10{step_y[17]}}, step_y, 1'b0} ^ {29{negate_y}};
  assign single_x = {{11{step_x[17]}}, step_x} ^ {29{negate_x}};
  assign single_y = {{11{step_y[17]}}, step_y} ^ {29{negate_y}};
  assign next_low_x = {1'b0, low_x} + {1'b0, double_x[15:0]} + {16'd0, negate_x};
  assign next_low_y = {1'b0, low_y} + {1'b0, double_y[15:0]} + {16'd0, negate_y};

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      spoke_start <= 1'b0;
    end else if (header_pop) begin
      spoke_start <= 1'b1;
    end else if (sample_pop) begin
      spoke_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_pop) begin
      if (spoke_start) begin
        low_x <= 16'h8000;
        low_y <= 16'h8000;
        high_x <= 13'd512;
        high_y <= 13'd512;
        carry_x <= 1'b0;
        carry_y <= 1'b0;
        beat_index <= '0;
      end else begin
        low_x <= next_low_x[15:0];
        low_y <= next_low_y[15:0];
        high_x <= high_x + double_x[28:16] + {12'd0, carry_x};
        high_y <= high_y + double_y[28:16] + {12'd0, carry_y};
        carry_x <= next_low_x[16];
        carry_y <= next_low_y[16];
        if (!beat_index[10]) begin
          beat_index <= beat_index + 11'd1;
        end
      end
    end
  end

  // STAGE 1

  logic       stage1_valid;
  logic       stage1_header;
  logic [7:0] stage1_value0;
  logic [7:0] stage1_value1;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= beat_valid & beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_header <= beat_header;
      stage1_value0 <= beat_data[7:0];
      stage1_value1 <= beat_data[15:8];
    end
  end

  // STAGE 2: EVEN POSITION, ODD HIGH PART BEFORE ITS CARRY

  logic        odd_low_carry_x;
  logic        odd_low_carry_y;
  logic [15:0] odd_low_unused_x;
  logic [15:0] odd_low_unused_y;
  logic        stage2_valid;
  logic        stage2_header;
  logic [7:0]  stage2_scan;
  logic [7:0]  stage2_value0;
  logic [7:0]  stage2_value1;
  logic [1:0]  stage2_above;
  logic        stage2_in_range;
  logic [1:0]  stage2_span;
  logic [12:0] even_x;
  logic [12:0] even_y;
  logic [12:0] odd_high_x;
  logic [12:0] odd_high_y;
  logic        odd_carry_x;
  logic        odd_carry_y;

  // Only the carry of the odd sample's low part is needed.
  assign {odd_low_carry_x, odd_low_unused_x} = {1'b0, low_x} + {1'b0, single_x[15:0]} + {16'd0, negate_x};
  assign {odd_low_carry_y, odd_low_unused_y} = {1'b0, low_y} + {1'b0, single_y[15:0]} + {16'd0, negate_y};

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_header <= stage1_header;
      stage2_scan <= scan;
      stage2_value0 <= stage1_value0;
      stage2_value1 <= stage1_value1;
      stage2_above[0] <= stage1_value0 >= cfg_threshold;
      stage2_above[1] <= stage1_value1 >= cfg_threshold;
      stage2_in_range <= ~beat_index[10];
      stage2_span <= (beat_index[9:7] > 3'd3) ? 2'd3 : beat_index[8:7];
      even_x <= high_x + {12'd0, carry_x};
      even_y <= high_y + {12'd0, carry_y};
      odd_high_x <= high_x + single_x[28:16] + {12'd0, carry_x};
      odd_high_y <= high_y + single_y[28:16] + {12'd0, carry_y};
      odd_carry_x <= odd_low_carry_x;
      odd_carry_y <= odd_low_carry_y;
    end
  end

  // STAGE 3: CLIP AND SPLIT

  logic [12:0] odd_x;
  logic [12:0] odd_y;
  logic [1:0]  in_image;

  assign odd_x = odd_high_x + {12'd0, odd_carry_x};
  assign odd_y = odd_high_y + {12'd0, odd_carry_y};
  assign in_image[0] = stage2_in_range & (even_x[12:10] == 3'd0) & (even_y[12:10] == 3'd0);
  assign in_image[1] = stage2_in_range & (odd_x[12:10] == 3'd0) & (odd_y[12:10] == 3'd0);

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      pos_valid <= 1'b0;
    end else if (advance) begin
      pos_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pos_header <= stage2_header;
      pos_scan <= stage2_scan;
      pos_span <= stage2_span;
      pos_touch <= in_image & {2{~stage2_header}};
      pos_entry <= in_image & stage2_above & {2{~stage2_header}};
      pos_tile0 <= {even_y[9:5], even_x[9:5]};
      pos_tile1 <= {odd_y[9:5], odd_x[9:5]};
      pos_offset0 <= {even_y[4:0], even_x[4:0]};
      pos_offset1 <= {odd_y[4:0], odd_x[4:0]};
      pos_value0 <= stage2_value0;
      pos_value1 <= stage2_value1;
    end
  end

endmodule
