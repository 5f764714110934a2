module error_predictor #(
  parameter int COLUMNS = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  group_active,
  input  logic [2:0]            step,
  input  logic [6:0]            group_base,
  input  logic                  group_first,
  input  logic                  group_last,
  input  logic [2:0]            lane_id,
  input  logic [6:0]            lane_cursor,
  input  logic                  capture,
  input  logic [COLUMNS*32-1:0] column_accumulator,
  input  logic                  slot_valid,
  input  logic [1:0]            slot_phase,
  input  logic [12:0]           slot_position,
  input  logic [7:0]            slot_error,
  input  logic [9:0]            level_state,
  input  logic [7:0]            dead_band,
  output logic                  context_load,
  output logic [7:0]            context_busy,
  output logic                  level_request,
  output logic [12:0]           level_position,
  output logic [6:0]            level_cursor,
  output logic [7:0]            level_offset,
  output logic                  finish,
  output logic [2:0]            finish_lane,
  output logic [1:0]            finish_phase,
  output logic [12:0]           finish_position,
  output logic [6:0]            finish_cursor,
  output logic                  finish_step,
  output logic                  finish_down
);

  localparam int QUADS = COLUMNS / 4;
  localparam int PREDICTION_BITS = 37;

  // report of the lane under evaluation
  logic        context_valid;
  logic [2:0]  context_lane;
  logic [1:0]  context_phase;
  logic [3:0]  context_select;
  logic [12:0] context_position;
  logic [7:0]  context_error;
  logic [6:0]  context_cursor;

  // group plan and strobes
  logic [QUADS-1:0] plan_mask;
  logic             plan_last;
  logic [7:0]       mask_ui [QUADS];
  logic             settled;
  logic             summed;
  logic             closing;

  // prediction
  logic [28:0]                pulse [QUADS];
  logic                       level_high [QUADS];
  logic                       level_low [QUADS];
  logic [PREDICTION_BITS-1:0] double_term [QUADS];
  logic [PREDICTION_BITS-1:0] single_term [QUADS];
  logic [QUADS-1:0]           double_negative;
  logic [QUADS-1:0]           single_negative;
  logic [PREDICTION_BITS-1:0] group_sum;
  logic [PREDICTION_BITS-1:0] group_carry;
  logic [1:0]                 negative_late;
  logic [PREDICTION_BITS-1:0] prediction;

  // The keep attribute holds the compressor and prefix nets, as in the group
  // reduction, so that synthesis does not fold them into ripple chains.
  (* keep *) logic [PREDICTION_BITS-1:0] double_sum [1:QUADS-1];
  (* keep *) logic [PREDICTION_BITS-1:0] double_carry [1:QUADS-1];
  (* keep *) logic [PREDICTION_BITS-1:0] single_sum [1:QUADS-1];
  (* keep *) logic [PREDICTION_BITS-1:0] single_carry [1:QUADS-1];
  (* keep *) logic [PREDICTION_BITS-1:0] join_sum [2];
  (* keep *) logic [PREDICTION_BITS-1:0] join_carry [2];
  (* keep *) logic [PREDICTION_BITS-1:0] merge_sum;
  (* keep *) logic [PREDICTION_BITS-1:0] merge_carry;
  (* keep *) logic [PREDICTION_BITS-1:0] generate_bits [7];
  (* keep *) logic [PREDICTION_BITS-1:0] propagate_bits [6];
  logic [9:0]                 error_wide;
  logic [9:0]                 expected_wide;
  logic [9:0]                 band_wide;
  logic                       clamped;
  logic [9:0]                 rise_margin;
  logic [9:0]                 fall_margin;
  logic [9:0]                 rise_margin_floor;
  logic [9:0]                 fall_margin_ceiling;
  logic                       step_up;
  logic                       step_down;

  // The array's first group of a lane takes the lane's waiting report once
  // the previous lane has been compared, and each group asks for its symbol
  // levels in time for its own settling, eight cycles on.
  assign context_load = group_active && group_first && step == 3'd5;
  assign level_request = group_active && step == 3'd6 && context_valid;
  assign level_position = context_position;
  assign level_cursor = context_cursor;
  assign level_offset = {1'b0, group_base} + 8'(QUADS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid <= 1'b0;
    end else if (context_load) begin
      context_valid <= slot_valid;
    end else if (closing) begin
      context_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      context_lane <= lane_id;
      context_phase <= slot_phase;
      context_select <= 4'd1 << slot_phase;
      context_position <= slot_position;
      context_error <= slot_error;
      context_cursor <= lane_cursor;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      context_busy[l] = context_valid && context_lane == 3'(l);
    end
  end

  // plan of the group leaving the columns: the cursor UI and UIs past 127 are left out
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      mask_ui[q] = {1'b0, group_base} + 8'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (group_active && step == 3'd7) begin
      plan_last <= group_last;
      for (int q = 0; q < QUADS; q++) begin
        plan_mask[q] <= mask_ui[q] != {1'b0, context_cursor} && !mask_ui[q][7];
      end
    end
  end

  // The accumulators hold a group's outputs for one cycle, three after its
  // last tap. The group's sum is registered there and added to the
  // prediction in the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b0;
      summed <= 1'b0;
      closing <= 1'b0;
    end else begin
      settled <= capture;
      summed <= settled;
      closing <= summed && plan_last;
    end
  end

  // UI base + q takes the level of bit pair QUADS - 1 - q, which is
  // 2 s_high + s_low with s_high from the high bit and s_low from the xor of
  // the two. A negative term is added as a ones' complement, and its missing
  // one goes into a free low bit of a carry vector or the carry-in.
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      pulse[q] = 29'd0;
      for (int p = 0; p < 4; p++) begin
        pulse[q] = pulse[q] | ({29{context_select[p]}} & column_accumulator[32*(4*q + p) +: 29]);
      end
      level_high[q] = level_state[2*(QUADS-1-q)];
      level_low[q] = level_state[2*(QUADS-1-q) + 1];
      double_negative[q] = plan_mask[q] && !level_high[q];
      single_negative[q] = plan_mask[q] && level_high[q] == level_low[q];
      double_term[q] = plan_mask[q] ? {{7{pulse[q][28]}}, pulse[q], 1'b0} ^ {PREDICTION_BITS{double_negative[q]}} : '0;
      single_term[q] = plan_mask[q] ? {{8{pulse[q][28]}}, pulse[q]} ^ {PREDICTION_BITS{single_negative[q]}} : '0;
    end
  end

  // group sum in carry-save form: one chain for the double terms, one for
  // the single terms, and two compressors that join them
  always_comb begin
    logic [PREDICTION_BITS-2:0] majority;
    double_sum[1] = double_term[0];
    double_carry[1] = double_term[1];
    single_sum[1] = single_term[0];
    single_carry[1] = single_term[1];
    for (int q = 2; q < QUADS; q++) begin
      double_sum[q] = double_sum[q-1] ^ double_carry[q-1] ^ double_term[q];
      majority = (double_sum[q-1][PREDICTION_BITS-2:0] & double_carry[q-1][PREDICTION_BITS-2:0]) | (double_sum[q-1][PREDICTION_BITS-2:0] & double_term[q][PREDICTION_BITS-2:0]) | (double_carry[q-1][PREDICTION_BITS-2:0] & double_term[q][PREDICTION_BITS-2:0]);
      double_carry[q] = {majority, double_negative[q-2]};
      single_sum[q] = single_sum[q-1] ^ single_carry[q-1] ^ single_term[q];
      majority = (single_sum[q-1][PREDICTION_BITS-2:0] & single_carry[q-1][PREDICTION_BITS-2:0]) | (single_sum[q-1][PREDICTION_BITS-2:0] & single_term[q][PREDICTION_BITS-2:0]) | (single_carry[q-1][PREDICTION_BITS-2:0] & single_term[q][PREDICTION_BITS-2:0]);
      single_carry[q] = {majority, single_negative[q-2]};
    end
    join_sum[0] = double_sum[QUADS-1] ^ double_carry[QUADS-1] ^ single_sum[QUADS-1];
    majority = (double_sum[QUADS-1][PREDICTION_BITS-2:0] & double_carry[QUADS-1][PREDICTION_BITS-2:0]) | (double_sum[QUADS-1][PREDICTION_BITS-2:0] & single_sum[QUADS-1][PREDICTION_BITS-2:0]) | (double_carry[QUADS-1][PREDICTION_BITS-2:0] & single_sum[QUADS-1][PREDICTION_BITS-2:0]);
    join_carry[0] = {majority, double_negative[QUADS-2]};
    join_sum[1] = join_sum[0] ^ join_carry[0] ^ single_carry[QUADS-1];
    majority = (join_sum[0][PREDICTION_BITS-2:0] & join_carry[0][PREDICTION_BITS-2:0]) | (join_sum[0][PREDICTION_BITS-2:0] & single_carry[QUADS-1][PREDICTION_BITS-2:0]) | (join_carry[0][PREDICTION_BITS-2:0] & single_carry[QUADS-1][PREDICTION_BITS-2:0]);
    join_carry[1] = {majority, double_negative[QUADS-1]};
  end

  always_ff @(posedge clk) begin
    group_sum <= join_sum[1];
    group_carry <= join_carry[1];
    negative_late <= single_negative[QUADS-2 +: 2];
  end

  // prediction plus the group, in 37 bits, by a prefix adder
  always_comb begin
    logic [PREDICTION_BITS-2:0] majority;
    merge_sum = prediction ^ group_sum ^ group_carry;
    majority = (prediction[PREDICTION_BITS-2:0] & group_sum[PREDICTION_BITS-2:0]) | (prediction[PREDICTION_BITS-2:0] & group_carry[PREDICTION_BITS-2:0]) | (group_sum[PREDICTION_BITS-2:0] & group_carry[PREDICTION_BITS-2:0]);
    merge_carry = {majority, negative_late[0]};
    generate_bits[0] = merge_sum & merge_carry;
    propagate_bits[0] = merge_sum ^ merge_carry;
    generate_bits[0][0] = generate_bits[0][0] | (propagate_bits[0][0] & negative_late[1]);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < PREDICTION_BITS; i++) begin
        if (i >= (1 << level)) begin
          generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
        end else begin
          generate_bits[level+1][i] = generate_bits[level][i];
        end
        if (level < 5) begin
          propagate_bits[level+1][i] = i >= (2 << level) ? propagate_bits[level][i] & propagate_bits[level][i-(1<<level)] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      prediction <= '0;
    end else if (summed && context_valid) begin
      prediction <= propagate_bits[0] ^ {generate_bits[6][PREDICTION_BITS-2:0], negative_late[1]};
    end
  end

  // The prediction in error bytes, clamped to the byte like the error, is
  // compared with the error outside the dead band. Each side's margin is
  // formed for the byte as it stands and for both clamped ends at once, and
  // the clamp only selects, so that the compare is one short adder deep.
  assign error_wide = {{2{context_error[7]}}, context_error};
  assign expected_wide = {{2{prediction[17]}}, prediction[17:10]};
  assign band_wide = {2'b00, dead_band};
  assign clamped = prediction[PREDICTION_BITS-1:17] != {(PREDICTION_BITS-17){prediction[PREDICTION_BITS-1]}};

  // e - x - D - 1 and x - e - D - 1, and the same at x = -128 and x = 127
  assign rise_margin = error_wide + ~expected_wide + ~band_wide + 10'd1;
  assign fall_margin = expected_wide + ~error_wide + ~band_wide + 10'd1;
  assign rise_margin_floor = error_wide + 10'd128 + ~band_wide;
  assign fall_margin_ceiling = 10'd128 + ~error_wide + ~band_wide;

  always_comb begin
    step_up = !rise_margin[9];
    step_down = !fall_margin[9];
    if (clamped) begin
      step_up = prediction[PREDICTION_BITS-1] && !rise_margin_floor[9];
      step_down = !prediction[PREDICTION_BITS-1] && !fall_margin_ceiling[9];
    end
  end

  assign finish = closing && context_valid;
  assign finish_lane = context_lane;
  assign finish_phase = context_phase;
  assign finish_position = context_position;
  assign finish_cursor = context_cursor;
  assign finish_down = step_down;
  assign finish_step = step_up || step_down;

endmodule
