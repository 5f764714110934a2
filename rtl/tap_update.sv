module tap_update (
  input  logic         clk,
  input  logic         reset,
  input  logic         update_begin,
  input  logic         residual_valid,
  input  logic [2:0]   residual_lane,
  input  logic [255:0] residual,
  input  logic [79:0]  taps,
  input  logic [11:0]  full_scale,
  input  logic [8:0]   main_floor,
  input  logic [15:0]  cursor_target,
  input  logic [15:0]  converge_threshold,
  input  logic [3:0]   converge_needed,
  input  logic [3:0]   tap_step,
  output logic [7:0]   tap_load,
  output logic [79:0]  new_taps,
  output logic [7:0]   lane_converged,
  output logic [31:0]  converge_count,
  output logic         update_done,
  output logic [2:0]   update_lane,
  output logic         update_strobed
);

  localparam int MAIN = 3;
  localparam logic signed [9:0] TAP_MIN = 10'sb10_0000_0000;
  localparam logic signed [9:0] TAP_MAX = 10'sb01_1111_1111;

  // The start taps and the settings are taken once per update, at the edge
  // after the last read, and hold until the next update. Every stage below
  // then works from one value of each, and the candidate taps and old-tap
  // sums are ready long before the residuals arrive.
  logic signed [9:0]  old_tap [8];
  logic [3:0]         step_size;
  logic [8:0]         floor_level;
  logic [23:0]        target_level;
  logic [23:0]        threshold_level;

  logic signed [10:0] lowered [8];
  logic signed [10:0] raised [8];
  logic signed [9:0]  lowered_tap [8];
  logic signed [9:0]  raised_tap [8];
  logic signed [9:0]  held_tap [8];
  logic [9:0]         old_magnitude [8];
  logic [11:0]        full_effective;
  logic [11:0]        headroom_next;
  logic [9:0]         bound;
  logic [9:0]         limited_magnitude_next [8];

  logic signed [9:0]  down_tap [8];
  logic signed [9:0]  up_tap [8];
  logic signed [9:0]  hold_tap [8];
  logic [9:0]         hold_magnitude [8];
  logic [13:0]        down_cost [8];
  logic [13:0]        up_cost [8];
  logic [13:0]        hold_cost [8];
  logic signed [9:0]  limited_tap [8];
  logic [9:0]         limited_magnitude [8];
  logic [11:0]        full_limit;
  logic [11:0]        headroom;

  logic [12:0]        old_sum_next;
  logic [12:0]        limited_sum_next;
  logic signed [13:0] old_cap;
  logic signed [13:0] limited_cap;
  logic               old_fits;

  logic signed [32:0] residual_value [8];
  logic signed [32:0] target_value;
  logic signed [32:0] threshold_value;
  logic [7:0]         positive;
  logic [7:0]         negative;
  logic [7:0]         under;

  logic               step_valid;
  logic [2:0]         step_lane;
  logic               step_under;
  logic signed [9:0]  stepped_tap [8];
  logic [13:0]        stepped_cost [8];

  logic [13:0]        full_term;
  logic [13:0]        headroom_term;
  logic [13:0]        cost [7];
  logic               total_fits;
  logic               rest_fits;
  logic               steps_kept;
  logic signed [9:0]  main_stepped;
  logic signed [9:0]  main_room;
  logic signed [9:0]  main_old_cap;
  logic signed [9:0]  main_limited_cap;
  logic signed [9:0]  main_fallback;
  logic signed [9:0]  fallback_tap [8];
  logic signed [9:0]  clamped_tap [8];
  logic [13:0]        limit_left [3];

  // The keep attribute holds the compressor and prefix nets. Without it
  // synthesis folds the adders into ripple chains of about twice the delay.
  (* keep *) logic [27:0] tree_low;
  (* keep *) logic [27:0] tree_high;
  (* keep *) logic [27:0] tree_total;
  (* keep *) logic [27:0] tree_middle;
  (* keep *) logic [27:0] tree_full;
  (* keep *) logic [27:0] tree_rest;
  (* keep *) logic [27:0] tree_total_side;
  (* keep *) logic [27:0] tree_full_join;
  (* keep *) logic [27:0] tree_rest_join;
  (* keep *) logic [27:0] tree_total_join;
  (* keep *) logic [27:0] limit_rows [3];
  (* keep *) logic [13:0] generate_bits [3][5];
  (* keep *) logic [13:0] propagate_bits [3][4];

  logic [3:0]         count [8];
  logic [3:0]         needed;
  logic [3:0]         count_old;
  logic [3:0]         count_new;
  logic               converged_now;

  logic               clamp_valid;
  logic [2:0]         clamp_lane;
  logic               clamp_strobed;
  logic [1:0]         done_delay;

  // update inputs
  always_ff @(posedge clk) begin
    if (update_begin) begin
      for (int i = 0; i < 8; i++) begin
        old_tap[i] <= signed'(taps[10*i +: 10]);
      end
      step_size <= tap_step;
      floor_level <= main_floor;
      full_limit <= full_effective;
      headroom <= headroom_next;
      bound <= {1'b0, headroom_next[11:3]};
      target_level <= {cursor_target, 8'd0};
      threshold_level <= {converge_threshold, 8'd0};
    end
  end

  // candidate taps for each residual sign
  assign full_effective = full_scale > {3'd0, main_floor} ? full_scale : {3'd0, main_floor};
  assign headroom_next = full_effective - {3'd0, main_floor};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lowered[i] = 11'(old_tap[i]) - signed'({7'd0, step_size});
      raised[i] = 11'(old_tap[i]) + signed'({7'd0, step_size});
      lowered_tap[i] = lowered[i] < 11'(TAP_MIN) ? TAP_MIN : 10'(lowered[i]);
      raised_tap[i] = raised[i] > 11'(TAP_MAX) ? TAP_MAX : 10'(raised[i]);
      held_tap[i] = old_tap[i];
      if (i == MAIN) begin
        if (lowered_tap[i] < signed'({1'b0, floor_level})) begin
          lowered_tap[i] = signed'({1'b0, floor_level});
        end
        if (raised_tap[i] < signed'({1'b0, floor_level})) begin
          raised_tap[i] = signed'({1'b0, floor_level});
        end
        if (held_tap[i] < signed'({1'b0, floor_level})) begin
          held_tap[i] = signed'({1'b0, floor_level});
        end
      end
      old_magnitude[i] = old_tap[i] < 0 ? 10'(-old_tap[i]) : 10'(old_tap[i]);
      limited_magnitude_next[i] = old_magnitude[i] > bound ? bound : old_magnitude[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      down_tap[i] <= lowered_tap[i];
      up_tap[i] <= raised_tap[i];
      hold_tap[i] <= held_tap[i];
      down_cost[i] <= lowered_tap[i] < 0 ? 14'(lowered_tap[i]) : -14'(lowered_tap[i]);
      up_cost[i] <= raised_tap[i] < 0 ? 14'(raised_tap[i]) : -14'(raised_tap[i]);
      hold_cost[i] <= held_tap[i] < 0 ? 14'(held_tap[i]) : -14'(held_tap[i]);
      hold_magnitude[i] <= held_tap[i] < 0 ? 10'(-held_tap[i]) : 10'(held_tap[i]);
      limited_magnitude[i] <= limited_magnitude_next[i];
      limited_tap[i] <= old_tap[i] < 0 ? -signed'(limited_magnitude_next[i]) : signed'(limited_magnitude_next[i]);
    end
  end

  // old and limited sums for the withheld steps
  always_comb begin
    old_sum_next = 13'd0;
    limited_sum_next = 13'd0;
    for (int i = 0; i < 8; i++) begin
      if (i != MAIN) begin
        old_sum_next = old_sum_next + {3'd0, hold_magnitude[i]};
        limited_sum_next = limited_sum_next + {3'd0, limited_magnitude[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    old_cap <= signed'({2'd0, full_limit}) - signed'({1'b0, old_sum_next});
    limited_cap <= signed'({2'd0, full_limit}) - signed'({1'b0, limited_sum_next});
    old_fits <= old_sum_next <= {1'b0, headroom};
  end

  // step, at the edge after the last accumulate
  assign target_value = signed'({9'd0, target_level});
  assign threshold_value = signed'({9'd0, threshold_level});

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      residual_value[i] = 33'(signed'(residual[32*i +: 32]));
      if (i == MAIN) begin
        positive[i] = residual_value[i] > target_value;
        negative[i] = residual_value[i] < target_value;
        under[i] = 1'b1;
      end else begin
        positive[i] = residual_value[i] > 33'sd0;
        negative[i] = residual_value[i] < 33'sd0;
        under[i] = residual_value[i] < threshold_value && residual_value[i] > -threshold_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid) begin
      step_lane <= residual_lane;
      step_under <= &under;
      for (int i = 0; i < 8; i++) begin
        if (positive[i]) begin
          stepped_tap[i] <= down_tap[i];
          stepped_cost[i] <= down_cost[i];
        end else if (negative[i]) begin
          stepped_tap[i] <= up_tap[i];
          stepped_cost[i] <= up_cost[i];
        end else begin
          stepped_tap[i] <= hold_tap[i];
          stepped_cost[i] <= hold_cost[i];
        end
      end
    end
  end

  // full-scale clamp
  // The stepped magnitudes arrive negated, so each limit less the sum of
  // magnitudes is one carry-save tree and one adder, whose sign decides.
  function automatic logic [27:0] compress(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [12:0] majority;
    majority = (a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  assign full_term = {2'd0, full_limit};
  assign headroom_term = {2'd0, headroom};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      cost[i] = stepped_cost[i < MAIN ? i : i + 1];
    end
  end

  assign tree_low = compress(cost[0], cost[1], cost[2]);
  assign tree_high = compress(cost[3], cost[4], cost[5]);
  assign tree_total = compress(cost[6], full_term, stepped_cost[MAIN]);
  assign tree_middle = compress(tree_low[27:14], tree_low[13:0], tree_high[13:0]);
  assign tree_full = compress(tree_high[27:14], cost[6], full_term);
  assign tree_rest = compress(tree_high[27:14], cost[6], headroom_term);
  assign tree_total_side = compress(tree_high[27:14], tree_total[27:14], tree_total[13:0]);
  assign tree_full_join = compress(tree_middle[27:14], tree_middle[13:0], tree_full[13:0]);
  assign tree_rest_join = compress(tree_middle[27:14], tree_middle[13:0], tree_rest[13:0]);
  assign tree_total_join = compress(tree_middle[27:14], tree_middle[13:0], tree_total_side[13:0]);
  assign limit_rows[0] = compress(tree_full_join[27:14], tree_full_join[13:0], tree_full[27:14]);
  assign limit_rows[1] = compress(tree_rest_join[27:14], tree_rest_join[13:0], tree_rest[27:14]);
  assign limit_rows[2] = compress(tree_total_join[27:14], tree_total_join[13:0], tree_total_side[27:14]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      generate_bits[k][0] = limit_rows[k][27:14] & limit_rows[k][13:0];
      propagate_bits[k][0] = limit_rows[k][27:14] ^ limit_rows[k][13:0];
      for (int level = 0; level < 4; level++) begin
        for (int i = 0; i < 14; i++) begin
          if (i >= (1 << level)) begin
            generate_bits[k][level+1][i] = generate_bits[k][level][i] | (propagate_bits[k][level][i] & generate_bits[k][level][i-(1<<level)]);
          end else begin
            generate_bits[k][level+1][i] = generate_bits[k][level][i];
          end
          if (level < 3) begin
            propagate_bits[k][level+1][i] = i >= (2 << level) ? propagate_bits[k][level][i] & propagate_bits[k][level][i-(1<<level)] : 1'b0;
          end
        end
      end
      limit_left[k] = propagate_bits[k][0] ^ {generate_bits[k][4][12:0], 1'b0};
    end
  end

  assign main_room = 10'(limit_left[0]);
  assign rest_fits = !limit_left[1][13];
  assign total_fits = !limit_left[2][13];
  assign steps_kept = total_fits || rest_fits;

  assign main_stepped = stepped_tap[MAIN];
  assign main_old_cap = 14'(main_stepped) < old_cap ? main_stepped : 10'(old_cap);
  assign main_limited_cap = 14'(main_stepped) < limited_cap ? main_stepped : 10'(limited_cap);
  assign main_fallback = old_fits ? main_old_cap : main_limited_cap;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fallback_tap[i] = old_fits ? old_tap[i] : limited_tap[i];
      if (i == MAIN) begin
        clamped_tap[i] = total_fits ? main_stepped : (rest_fits ? main_room : main_fallback);
      end else begin
        clamped_tap[i] = steps_kept ? stepped_tap[i] : fallback_tap[i];
      end
    end
  end

  // convergence
  assign needed = converge_needed == 4'd0 ? 4'd1 : converge_needed;
  assign count_old = count[step_lane];
  assign count_new = !step_under ? 4'd0 : (count_old == 4'd15 ? 4'd15 : count_old + 4'd1);
  assign converged_now = count_new >= needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 8; l++) begin
        count[l] <= 4'd0;
      end
    end else if (step_valid) begin
      count[step_lane] <= count_new;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_converged[l] = count[l] >= needed;
      converge_count[4*l +: 4] = count[l];
    end
  end

  // tap bank load and completion
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_load <= 8'd0;
      clamp_valid <= 1'b0;
      clamp_lane <= 3'd0;
      clamp_strobed <= 1'b0;
      done_delay <= 2'd0;
      update_done <= 1'b0;
      update_lane <= 3'd0;
      update_strobed <= 1'b0;
    end else begin
      tap_load <= step_valid && !converged_now ? 8'd1 << step_lane : 8'd0;
      clamp_valid <= step_valid;
      if (step_valid) begin
        clamp_lane <= step_lane;
        clamp_strobed <= !converged_now;
      end
      done_delay <= {done_delay[0], clamp_valid};
      update_done <= done_delay[1];
      if (done_delay[1]) begin
        update_lane <= clamp_lane;
        update_strobed <= clamp_strobed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int i = 0; i < 8; i++) begin
        new_taps[10*i +: 10] <= clamped_tap[i];
      end
    end
  end

endmodule
