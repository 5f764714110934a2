module eye_estimator (
  input  logic         clk,
  input  logic         reset,
  input  logic         eye_valid,
  input  logic [2:0]   eye_lane,
  input  logic [127:0] cursor,
  input  logic [159:0] isi,
  input  logic [7:0]   phase_write,
  input  logic [1:0]   phase_write_data,
  output logic [15:0]  lane_phase,
  output logic [127:0] eye_height,
  output logic [23:0]  eye_width,
  output logic         eye_done,
  output logic [2:0]   done_lane
);

  logic signed [43:0] height_next [4];
  logic [43:0]        cursor_wide [4];
  logic [43:0]        isi_once [4];
  logic [43:0]        isi_twice [4];

  // The keep attribute holds the compressor and prefix nets. Without it
  // synthesis folds the adders into ripple chains of about twice the delay.
  (* keep *) logic [43:0] merge_sum [4];
  (* keep *) logic [43:0] merge_carry [4];
  (* keep *) logic [43:0] generate_bits [4][7];
  (* keep *) logic [43:0] propagate_bits [4][6];
  logic signed [43:0] height [4];
  logic               height_valid;
  logic [2:0]         height_lane;

  logic [3:0]         greater [4];
  logic [3:0]         wins;
  logic [3:0]         open;
  logic [1:0]         best_next;
  logic [2:0]         width_next;
  logic [1:0]         best;
  logic [2:0]         width;
  logic               best_valid;
  logic [2:0]         best_lane;

  logic signed [31:0] best_scaled;
  logic [15:0]        best_saturated;

  // height per phase, H = A - 3 * ISI
  // Both subtrahends are inverted, and the two missing ones enter the free
  // low bit of the carry vector and the carry-in.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [42:0] majority;
      cursor_wide[p] = 44'(signed'(cursor[32*p +: 32]));
      isi_once[p] = ~{4'd0, isi[40*p +: 40]};
      isi_twice[p] = ~{3'd0, isi[40*p +: 40], 1'b0};
      majority = (cursor_wide[p][42:0] & isi_once[p][42:0]) | (cursor_wide[p][42:0] & isi_twice[p][42:0]) | (isi_once[p][42:0] & isi_twice[p][42:0]);
      merge_sum[p] = cursor_wide[p] ^ isi_once[p] ^ isi_twice[p];
      merge_carry[p] = {majority, 1'b1};
      generate_bits[p][0] = merge_sum[p] & merge_carry[p];
      propagate_bits[p][0] = merge_sum[p] ^ merge_carry[p];
      generate_bits[p][0][0] = generate_bits[p][0][0] | propagate_bits[p][0][0];
      for (int level = 0; level < 6; level++) begin
        for (int i = 0; i < 44; i++) begin
          if (i >= (1 << level)) begin
            generate_bits[p][level+1][i] = generate_bits[p][level][i] | (propagate_bits[p][level][i] & generate_bits[p][level][i-(1<<level)]);
          end else begin
            generate_bits[p][level+1][i] = generate_bits[p][level][i];
          end
          if (level < 5) begin
            propagate_bits[p][level+1][i] = i >= (2 << level) ? propagate_bits[p][level][i] & propagate_bits[p][level][i-(1<<level)] : 1'b0;
          end
        end
      end
      height_next[p] = signed'(propagate_bits[p][0] ^ {generate_bits[p][6][42:0], 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (eye_valid) begin
      for (int p = 0; p < 4; p++) begin
        height[p] <= height_next[p];
      end
      height_lane <= eye_lane;
    end
  end

  // best phase and width, lowest phase on a tie
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        greater[p][q] = p > q && height[p] > height[q];
      end
      open[p] = height[p] > 44'sd0;
    end
    for (int p = 0; p < 4; p++) begin
      wins[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (q < p && !greater[p][q]) begin
          wins[p] = 1'b0;
        end
        if (q > p && greater[q][p]) begin
          wins[p] = 1'b0;
        end
      end
    end
    best_next = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (wins[p]) begin
        best_next = 2'(p);
      end
    end
  end

  assign width_next = 3'(open[0]) + 3'(open[1]) + 3'(open[2]) + 3'(open[3]);

  always_ff @(posedge clk) begin
    if (height_valid) begin
      best <= best_next;
      width <= width_next;
      best_lane <= height_lane;
    end
  end

  // eye height in the register's scale
  assign best_scaled = 32'(height[best] >>> 12);
  assign best_saturated = best_scaled > 32'sd32767 ? 16'h7fff : (best_scaled < -32'sd32768 ? 16'h8000 : best_scaled[15:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      height_valid <= 1'b0;
      best_valid <= 1'b0;
      eye_done <= 1'b0;
      done_lane <= 3'd0;
      lane_phase <= 16'd0;
      eye_height <= 128'd0;
      eye_width <= 24'd0;
    end else begin
      height_valid <= eye_valid;
      best_valid <= height_valid;
      eye_done <= best_valid;
      if (best_valid) begin
        done_lane <= best_lane;
        // one constant slice per index: Verilator mis-evaluates the negative-base
        // part-select that Yosys writes for a variable-index write
        for (int l = 0; l < 8; l++) begin
          if (best_lane == 3'(l)) begin
            lane_phase[2*l +: 2] <= best;
            eye_height[16*l +: 16] <= best_saturated;
            eye_width[3*l +: 3] <= width;
          end
        end
      end
      for (int l = 0; l < 8; l++) begin
        if (phase_write[l]) begin
          lane_phase[2*l +: 2] <= phase_write_data;
        end
      end
    end
  end

endmodule
