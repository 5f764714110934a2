module group_reduction #(
  parameter int COLUMNS = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   plan_load,
  input  logic [6:0]             group_base,
  input  logic                   group_first,
  input  logic                   group_last,
  input  logic [6:0]             lane_cursor,
  input  logic [1:0]             lane_phase,
  input  logic                   capture,
  input  logic [COLUMNS*32-1:0]  column_sum,
  input  logic [COLUMNS*32-1:0]  column_accumulator,
  output logic                   draining,
  output logic                   residual_valid,
  output logic [255:0]           residual,
  output logic                   eye_valid,
  output logic [127:0]           cursor,
  output logic [159:0]           isi
);

  localparam int QUADS = COLUMNS / 4;

  logic [3:0]       plan_phase;
  logic             plan_first;
  logic             plan_last;
  logic [7:0]       residual_hit;
  logic [2:0]       residual_position [8];
  logic             cursor_hit;
  logic [2:0]       cursor_position;
  logic [QUADS-1:0] ui_mask;
  logic [1:0]       plan_delay;
  logic [QUADS-1:0] residual_take [8];
  logic [7:0]       residual_load;
  logic [QUADS-1:0] cursor_take;
  logic             cursor_load;
  logic             isi_clear;

  logic [7:0]       window_low;
  logic [7:0]       window_ui [8];
  logic [7:0]       window_offset [8];
  logic [7:0]       cursor_offset;
  logic [7:0]       mask_ui [QUADS];

  logic             settled;
  logic             summed;
  logic [31:0]      phase_sum [QUADS];
  logic [31:0]      residual_pick [8];

  logic [30:0]      magnitude [4][QUADS];
  logic [QUADS-1:0] negative [4];
  logic [30:0]      partial_sum [4];
  logic [30:0]      partial_carry [4];
  logic [1:0]       negative_late [4];
  logic [39:0]      isi_old [4];

  // The keep attribute holds the compressor and prefix nets. Without it
  // synthesis folds the adders into ripple chains of about twice the delay.
  (* keep *) logic [30:0] chain_sum [4][1:QUADS-1];
  (* keep *) logic [30:0] chain_carry [4][1:QUADS-1];
  (* keep *) logic [39:0] merge_sum [4];
  (* keep *) logic [39:0] merge_carry [4];
  (* keep *) logic [39:0] generate_bits [4][7];
  (* keep *) logic [39:0] propagate_bits [4][6];

  // capture plan of the group leaving the columns
  assign window_low = {1'b0, group_base} + 8'd3;
  assign cursor_offset = {1'b0, lane_cursor} - {1'b0, group_base};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window_ui[i] = {1'b0, lane_cursor} + 8'(i);
      window_offset[i] = window_ui[i] - window_low;
    end
    for (int i = 0; i < QUADS; i++) begin
      mask_ui[i] = {1'b0, group_base} + 8'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_phase <= 4'd1 << lane_phase;
      plan_first <= group_first;
      plan_last <= group_last;
      for (int i = 0; i < 8; i++) begin
        residual_hit[i] <= window_ui[i] >= window_low && window_offset[i] < 8'(QUADS);
        residual_position[i] <= window_offset[i][2:0];
      end
      cursor_hit <= lane_cursor >= group_base && cursor_offset < 8'(QUADS);
      cursor_position <= cursor_offset[2:0];
      for (int i = 0; i < QUADS; i++) begin
        ui_mask[i] <= mask_ui[i] != {1'b0, lane_cursor} && !mask_ui[i][7];
      end
    end
  end

  // residual selects, registered in the cycle before the last accumulate
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_delay <= 2'd0;
      residual_load <= 8'd0;
    end else begin
      plan_delay <= {plan_delay[0], plan_load};
      for (int i = 0; i < 8; i++) begin
        residual_load[i] <= plan_delay[1] && residual_hit[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int q = 0; q < QUADS; q++) begin
        residual_take[i][q] <= residual_position[i] == 3'(q);
      end
    end
  end

  // residuals straight from the last accumulate
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      phase_sum[q] = 32'd0;
      for (int p = 0; p < 4; p++) begin
        phase_sum[q] = phase_sum[q] | ({32{plan_phase[p]}} & column_sum[32*(4*q+p) +: 32]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      residual_pick[i] = 32'd0;
      for (int q = 0; q < QUADS; q++) begin
        residual_pick[i] = residual_pick[i] | ({32{residual_take[i][q]}} & phase_sum[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (residual_load[i]) begin
        residual[32*i +: 32] <= residual_pick[i];
      end
    end
  end

  // main cursor
  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_load <= 1'b0;
      isi_clear <= 1'b0;
    end else begin
      cursor_load <= capture && cursor_hit;
      isi_clear <= capture && plan_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUADS; q++) begin
      cursor_take[q] <= cursor_position == 3'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (cursor_load) begin
      for (int p = 0; p < 4; p++) begin
        logic [31:0] picked;
        picked = 32'd0;
        for (int q = 0; q < QUADS; q++) begin
          picked = picked | ({32{cursor_take[q]}} & column_accumulator[32*(4*q+p) +: 32]);
        end
        cursor[32*p +: 32] <= picked;
      end
    end
  end

  // Magnitudes are taken as ones' complements, and the missing ones enter
  // the free low bits of the carry vectors and the carry-in of the adder.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < QUADS; q++) begin
        logic sign;
        sign = column_accumulator[32*(4*q+p)+31];
        magnitude[p][q] = ui_mask[q] ? {3'd0, column_accumulator[32*(4*q+p) +: 28] ^ {28{sign}}} : 31'd0;
        negative[p][q] = ui_mask[q] && sign;
      end
    end
  end

  // group sum per phase in carry-save form
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [29:0] majority;
      chain_sum[p][1] = magnitude[p][0];
      chain_carry[p][1] = magnitude[p][1];
      for (int q = 2; q < QUADS; q++) begin
        chain_sum[p][q] = chain_sum[p][q-1] ^ chain_carry[p][q-1] ^ magnitude[p][q];
        majority = (chain_sum[p][q-1][29:0] & chain_carry[p][q-1][29:0]) | (chain_sum[p][q-1][29:0] & magnitude[p][q][29:0]) | (chain_carry[p][q-1][29:0] & magnitude[p][q][29:0]);
        chain_carry[p][q] = {majority, negative[p][q-2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      partial_sum[p] <= chain_sum[p][QUADS-1];
      partial_carry[p] <= chain_carry[p][QUADS-1];
      negative_late[p] <= negative[p][QUADS-2 +: 2];
    end
  end

  // running ISI
  // The sum of the previous lane has been taken by the eye estimator when
  // the first group of the next lane clears it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [38:0] majority;
      isi_old[p] = isi[40*p +: 40];
      merge_sum[p] = isi_old[p] ^ {9'd0, partial_sum[p]} ^ {9'd0, partial_carry[p]};
      majority = (isi_old[p][38:0] & {8'd0, partial_sum[p]}) | (isi_old[p][38:0] & {8'd0, partial_carry[p]}) | ({8'd0, partial_sum[p]} & {8'd0, partial_carry[p]});
      merge_carry[p] = {majority, negative_late[p][0]};
      generate_bits[p][0] = merge_sum[p] & merge_carry[p];
      propagate_bits[p][0] = merge_sum[p] ^ merge_carry[p];
      generate_bits[p][0][0] = generate_bits[p][0][0] | (propagate_bits[p][0][0] & negative_late[p][1]);
      for (int level = 0; level < 6; level++) begin
        for (int i = 0; i < 40; i++) begin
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
    end
  end

  always_ff @(posedge clk) begin
    if (isi_clear) begin
      isi <= 160'd0;
    end else if (summed) begin
      for (int p = 0; p < 4; p++) begin
        isi[40*p +: 40] <= propagate_bits[p][0] ^ {generate_bits[p][6][38:0], negative_late[p][1]};
      end
    end
  end

  // result strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b0;
      summed <= 1'b0;
      residual_valid <= 1'b0;
      eye_valid <= 1'b0;
    end else begin
      settled <= capture;
      summed <= settled;
      residual_valid <= capture && plan_last;
      eye_valid <= summed && plan_last;
    end
  end

  assign draining = settled || summed || residual_valid || eye_valid;

endmodule
