module convolution_array #(
  parameter int COLUMNS = 16
) (
  input  logic         clk_west,
  input  logic         clk_east,
  input  logic         reset,
  input  logic         start,
  input  logic [2:0]   start_lane,
  input  logic [6:0]   cursor_ui,
  input  logic [1:0]   phase,
  input  logic [79:0]  taps,
  output logic [79:0]  start_taps,
  output logic         ready,
  output logic         busy,
  output logic         read_valid,
  output logic [1:0]   read_sram,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data,
  output logic         last_read,
  output logic [2:0]   last_read_lane,
  output logic         residual_valid,
  output logic [2:0]   residual_lane,
  output logic [255:0] residual,
  output logic         eye_valid,
  output logic [2:0]   eye_lane,
  output logic [127:0] cursor,
  output logic [159:0] isi,
  output logic         context_load,
  output logic [2:0]   context_lane,
  input  logic         slot_valid,
  input  logic [1:0]   slot_phase,
  input  logic [12:0]  slot_position,
  input  logic [7:0]   slot_error,
  output logic [7:0]   context_busy,
  output logic         level_request,
  output logic [12:0]  level_position,
  output logic [6:0]   level_cursor,
  output logic [7:0]   level_offset,
  input  logic [9:0]   level_state,
  input  logic [7:0]   dead_band,
  output logic         finish,
  output logic [2:0]   finish_lane,
  output logic [1:0]   finish_phase,
  output logic [12:0]  finish_position,
  output logic [6:0]   finish_cursor,
  output logic         finish_step,
  output logic         finish_down
);

  localparam int QUADS = COLUMNS / 4;
  localparam int GROUPS = (512 + COLUMNS - 1) / COLUMNS;
  localparam int LAST_BASE = QUADS * (GROUPS - 1);
  localparam int READY_LEAD = 4;

  // Groups are named by their UI base (the first UI of the group). Slot s of
  // the window holds replica word (base >> 2) - 1 + s, so a group reads its
  // samples at window positions j + 4 * ((base & 3) + step).

  // Bases are multiples of QUADS, so the offset bits that are always zero
  // are tied off here.
  function automatic logic [1:0] base_offset(input logic [1:0] low);
    if (QUADS % 4 == 0) begin
      base_offset = 2'd0;
    end else if (QUADS % 2 == 0) begin
      base_offset = {low[1], 1'b0};
    end else begin
      base_offset = low;
    end
  endfunction

  function automatic logic [1:0] top_slot(input logic [1:0] low);
    top_slot = 2'((4 * int'(base_offset(low)) + COLUMNS + 27) / 16);
  endfunction

  function automatic logic [1:0] late_slot(input logic [6:0] base);
    if (base[6:2] == 5'd31) begin
      late_slot = 2'd1;
    end else if (base[6:2] == 5'd30 && top_slot(base[1:0]) == 2'd3) begin
      late_slot = 2'd2;
    end else begin
      late_slot = top_slot(base[1:0]);
    end
  endfunction

  function automatic int late_margin(input logic [6:0] base);
    late_margin = 4 * int'(late_slot(base)) - int'(base_offset(base[1:0])) - QUADS;
  endfunction

  // pending lane
  logic        pending_valid;
  logic        pending_prepared;
  logic [2:0]  pending_lane;
  logic [6:0]  pending_cursor;
  logic [1:0]  pending_phase;
  logic [79:0] pending_taps;
  logic [6:0]  pending_first_base;
  logic [6:0]  pending_last_base;
  logic        start_taken;
  logic        consume_pending;
  logic [6:0]  cursor_reach;
  logic [6:0]  reach_base;
  logic [6:0]  reach_next_base;

  // group control
  logic        group_valid;
  logic        group_pseudo;
  logic        group_first;
  logic        group_last;
  logic [6:0]  group_base;
  logic [2:0]  step;
  logic        advance;
  logic        upcoming_valid;
  logic        upcoming_pending;
  logic        upcoming_first;
  logic        upcoming_last;
  logic [6:0]  upcoming_base;
  logic [6:0]  upcoming_next_base;
  logic [6:0]  successor_last_base;

  // lane under evaluation
  logic [2:0]  lane_id;
  logic [6:0]  lane_cursor;
  logic [1:0]  lane_phase;
  logic [79:0] lane_taps;
  logic [6:0]  lane_last_base;
  logic [5:0]  lane_remaining;
  logic [2:0]  result_lane;

  // reads
  logic [1:0]  group_late_slot;
  logic [4:0]  group_late_word;
  logic        late_request;
  logic [2:0]  upcoming_lane;
  logic [1:0]  upcoming_late_slot;
  logic        upcoming_reused;
  logic [1:0]  upcoming_shift;
  logic        contiguous;
  logic [2:0]  early;
  logic [2:0]  zero;
  logic [2:0]  copy;
  logic [2:0]  fetch;
  logic        prefetch_request;
  logic [1:0]  prefetch_slot;
  logic [4:0]  request_word;
  logic [2:0]  request_lane;
  logic [3:0]  tag_window [3];
  logic [2:0]  tag_prefetch [3];
  logic [3:0]  late_onehot;
  logic [2:0]  prefetch_onehot;
  logic [2:0]  window_load;
  logic [2:0]  fill_zero;
  logic [2:0]  fill_copy;
  logic [1:0]  fill_shift;

  // window
  logic [255:0]  window [4];
  logic [255:0]  prefetch [3];

  // columns
  logic [3:0]            column_select;
  logic [9:0]            tap_feed;
  logic                  first_feed;
  logic [COLUMNS*32-1:0] column_sum;
  logic [COLUMNS*32-1:0] column_accumulator;
  logic                  final_select;
  logic                  final_sample;
  logic                  final_product;
  logic                  draining;

  // start and lane preparation
  // Ready rises a few groups before the lane's last group, which leaves the
  // sequencer time to select and drain the next lane before its first words
  // must be fetched in that last group.
  assign ready = !pending_valid && (!group_valid || lane_remaining <= 6'(READY_LEAD));
  assign start_taken = start && ready;
  assign cursor_reach = pending_cursor + 7'd4;

  // The cursor lies from 3 to 123, so the reach is below 128 and the
  // reciprocal products below are exact quotients.
  generate
    if (QUADS == 3) begin : divide_three
      logic [5:0] quotient;
      assign quotient = 6'((13'(cursor_reach) * 13'd43) >> 7);
      assign reach_base = 7'({quotient, 1'b0} + {1'b0, quotient});
    end else if (QUADS == 5) begin : divide_five
      logic [4:0] quotient;
      assign quotient = 5'((15'(cursor_reach) * 15'd205) >> 10);
      assign reach_base = {quotient, 2'd0} + {2'd0, quotient};
    end else if (QUADS == 2) begin : divide_two
      assign reach_base = cursor_reach & 7'b1111110;
    end else begin : divide_four
      assign reach_base = cursor_reach & 7'b1111100;
    end
  endgenerate
  assign reach_next_base = reach_base == 7'(LAST_BASE) ? 7'd0 : reach_base + 7'(QUADS);

  always_ff @(posedge clk_west) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_prepared <= 1'b0;
    end else if (start_taken) begin
      pending_valid <= 1'b1;
      pending_prepared <= 1'b0;
    end else if (consume_pending) begin
      pending_valid <= 1'b0;
      pending_prepared <= 1'b0;
    end else if (pending_valid) begin
      pending_prepared <= 1'b1;
    end
  end

  always_ff @(posedge clk_west) begin
    if (start_taken) begin
      pending_lane <= start_lane;
      pending_cursor <= cursor_ui;
      pending_phase <= phase;
      pending_taps <= taps;
    end
    if (pending_valid && !pending_prepared) begin
      pending_last_base <= reach_base;
      pending_first_base <= reach_next_base;
    end
  end

  // group sequence
  // A lane that finds the array idle, or that was not prepared when the
  // previous lane entered its last group, is primed by an eight-step pass
  // that only fetches its first group's words (group_pseudo).
  assign advance = group_valid ? step == 3'd7 : pending_prepared;
  assign consume_pending = advance && upcoming_valid && upcoming_pending;
  assign upcoming_next_base = upcoming_base == 7'(LAST_BASE) ? 7'd0 : upcoming_base + 7'(QUADS);
  assign successor_last_base = upcoming_pending ? pending_last_base : lane_last_base;

  always_ff @(posedge clk_west) begin
    if (reset) begin
      group_valid <= 1'b0;
      upcoming_valid <= 1'b0;
      step <= 3'd0;
    end else if (advance) begin
      step <= 3'd0;
      if (upcoming_valid) begin
        group_valid <= 1'b1;
        if (!upcoming_last) begin
          upcoming_valid <= 1'b1;
        end else begin
          upcoming_valid <= pending_prepared && !upcoming_pending;
        end
      end else begin
        group_valid <= pending_prepared;
        upcoming_valid <= pending_prepared;
      end
    end else if (group_valid) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk_west) begin
    if (advance) begin
      if (upcoming_valid) begin
        group_pseudo <= 1'b0;
        group_first <= upcoming_first;
        group_last <= upcoming_last;
        group_base <= upcoming_base;
        if (!upcoming_last) begin
          upcoming_pending <= 1'b0;
          upcoming_first <= 1'b0;
          upcoming_last <= upcoming_next_base == successor_last_base;
          upcoming_base <= upcoming_next_base;
        end else begin
          upcoming_pending <= 1'b1;
          upcoming_first <= 1'b1;
          upcoming_last <= 1'b0;
          upcoming_base <= pending_first_base;
        end
      end else begin
        group_pseudo <= 1'b1;
        group_first <= 1'b0;
        group_last <= 1'b0;
        upcoming_pending <= 1'b1;
        upcoming_first <= 1'b1;
        upcoming_last <= 1'b0;
        upcoming_base <= pending_first_base;
      end
    end
  end

  // lane registers, taps latched as the lane's first group begins
  always_ff @(posedge clk_west) begin
    if (consume_pending) begin
      lane_id <= pending_lane;
      lane_cursor <= pending_cursor;
      lane_phase <= pending_phase;
      lane_taps <= pending_taps;
      lane_last_base <= pending_last_base;
    end
  end

  always_ff @(posedge clk_west) begin
    if (reset) begin
      lane_remaining <= 6'd0;
      result_lane <= 3'd0;
    end else begin
      if (consume_pending) begin
        lane_remaining <= 6'(GROUPS - 1);
      end else if (advance && upcoming_valid) begin
        lane_remaining <= lane_remaining - 6'd1;
      end
      if (advance && upcoming_valid && upcoming_last) begin
        result_lane <= upcoming_pending ? pending_lane : lane_id;
      end
    end
  end

  // The result lane changes as the lane's last group begins, before its last
  // read.
  assign residual_lane = result_lane;
  assign eye_lane = result_lane;

  // The start taps hold the evaluated lane's taps until its last group ends,
  // at least three edges after its last read, and the tap update takes them
  // one edge after that read.
  assign start_taps = lane_taps;

  // read schedule
  // Each group reads its highest real word late, at step 2, straight into
  // the window, which is first needed by the pre-1 tap. Where the main tap
  // already needs it, the read moves to step 1. Where even earlier taps need
  // it (the group next to word 32), the word is prefetched as well and the
  // late read only reloads the same data, so the lane's last read is always
  // in its last group. The upcoming group's other words are copied from the
  // window at step 6 or read into the prefetch register at steps 0, 3 and 4.
  assign group_late_slot = late_slot(group_base);
  assign group_late_word = group_base[6:2] - 5'd1 + 5'(group_late_slot);
  assign late_request = group_valid && !group_pseudo && step == (late_margin(group_base) == 3 ? 3'd1 : 3'd2);

  assign upcoming_lane = upcoming_pending ? pending_lane : lane_id;
  assign upcoming_late_slot = late_slot(upcoming_base);
  assign upcoming_reused = late_margin(upcoming_base) <= 2;
  assign upcoming_shift = 2'(upcoming_base[6:2] - group_base[6:2]);
  assign contiguous = group_valid && !group_pseudo && !upcoming_pending && upcoming_base != 7'd0;

  generate
    for (genvar s = 0; s < 3; s++) begin : slot
      assign early[s] = (s != 0 || upcoming_base[6:2] != 5'd0) && (2'(s) < upcoming_late_slot || (2'(s) == upcoming_late_slot && upcoming_reused));
      if (s == 0) begin : lowest
        assign zero[s] = upcoming_base[6:2] == 5'd0;
      end else begin : higher
        assign zero[s] = 2'(s) > upcoming_late_slot;
      end
      assign copy[s] = contiguous && early[s] && 3'(s) + 3'(upcoming_shift) <= 3'(group_late_slot);
      assign fetch[s] = upcoming_valid && early[s] && !copy[s];
    end
  endgenerate

  assign prefetch_request = (step == 3'd0 && fetch[0]) || (step == 3'd3 && fetch[1]) || (step == 3'd4 && fetch[2]);
  assign prefetch_slot = step == 3'd0 ? 2'd0 : (step == 3'd3 ? 2'd1 : 2'd2);

  assign request_word = late_request ? group_late_word : upcoming_base[6:2] - 5'd1 + 5'(prefetch_slot);
  assign request_lane = late_request ? lane_id : upcoming_lane;

  always_ff @(posedge clk_west) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_sram <= 2'd0;
      read_address <= 6'd0;
      last_read <= 1'b0;
      last_read_lane <= 3'd0;
    end else begin
      read_valid <= late_request || prefetch_request;
      if (late_request || prefetch_request) begin
        read_sram <= request_lane[2:1];
        read_address <= {request_lane[0], request_word};
      end
      last_read <= late_request && group_last;
      if (late_request && group_last) begin
        last_read_lane <= lane_id;
      end
    end
  end

  // Read data lands three edges after its address is registered. The
  // landing slot is decoded before the pipeline, so each wide load enable
  // comes straight from a register.
  assign late_onehot = late_request ? 4'd1 << group_late_slot : 4'd0;
  assign prefetch_onehot = prefetch_request ? 3'd1 << prefetch_slot : 3'd0;

  always_ff @(posedge clk_west) begin
    tag_window[0] <= late_onehot;
    tag_prefetch[0] <= prefetch_onehot;
    tag_window[1] <= tag_window[0];
    tag_prefetch[1] <= tag_prefetch[0];
    tag_window[2] <= tag_window[1];
    tag_prefetch[2] <= tag_prefetch[1];
  end

  // window loads in step 0, prefetch fills in step 6
  (* keep *)
  always_ff @(posedge clk_west) begin
    if (reset) begin
      window_load <= 3'd0;
    end else begin
      window_load <= {3{advance && (upcoming_valid || pending_prepared)}};
    end
  end

  always_ff @(posedge clk_west) begin
    if (reset) begin
      fill_zero <= 3'd0;
      fill_copy <= 3'd0;
    end else if (step == 3'd5 && upcoming_valid) begin
      fill_zero <= zero;
      fill_copy <= copy;
    end else begin
      fill_zero <= 3'd0;
      fill_copy <= 3'd0;
    end
  end

  always_ff @(posedge clk_west) begin
    fill_shift <= upcoming_shift;
  end

  // window and prefetch registers
  always_ff @(posedge clk_west) begin
    for (int s = 0; s < 3; s++) begin
      if (window_load[s]) begin
        window[s] <= prefetch[s];
      end
    end
    if (window_load[0]) begin
      window[3] <= 256'd0;
    end
    for (int s = 1; s < 4; s++) begin
      if (tag_window[2][s]) begin
        window[s] <= read_data;
      end
    end
  end

  always_ff @(posedge clk_west) begin
    for (int s = 0; s < 3; s++) begin
      if (fill_zero[s]) begin
        prefetch[s] <= 256'd0;
      end else if (fill_copy[s]) begin
        prefetch[s] <= window[2'(s + int'(fill_shift))];
      end
      if (tag_prefetch[2][s]) begin
        prefetch[s] <= read_data;
      end
    end
  end

  // column feed
  assign column_select = {2'd0, base_offset(group_base[1:0])} + {1'b0, step};

  always_ff @(posedge clk_west) begin
    tap_feed <= lane_taps[10*(7-int'(step)) +: 10];
    first_feed <= step == 3'd0;
  end

  generate
    for (genvar j = 0; j < COLUMNS; j++) begin : column
      logic [175:0] candidates;
      for (genvar a = 0; a < 11; a++) begin : candidate
        assign candidates[16*a +: 16] = window[(j+4*a)/16][16*((j+4*a)%16) +: 16];
      end
      if (j < COLUMNS / 2) begin : west
        mac_column u_mac (
          .clk         (clk_west),
          .select      (column_select),
          .candidates  (candidates),
          .tap         (tap_feed),
          .first       (first_feed),
          .sum         (column_sum[32*j +: 32]),
          .accumulator (column_accumulator[32*j +: 32])
        );
      end else begin : east
        mac_column u_mac (
          .clk         (clk_east),
          .select      (column_select),
          .candidates  (candidates),
          .tap         (tap_feed),
          .first       (first_feed),
          .sum         (column_sum[32*j +: 32]),
          .accumulator (column_accumulator[32*j +: 32])
        );
      end
    end
  endgenerate

  // group results
  always_ff @(posedge clk_west) begin
    if (reset) begin
      final_select <= 1'b0;
      final_sample <= 1'b0;
      final_product <= 1'b0;
    end else begin
      final_select <= group_valid && !group_pseudo && step == 3'd7;
      final_sample <= final_select;
      final_product <= final_sample;
    end
  end

  group_reduction #(
    .COLUMNS (COLUMNS)
  ) u_reduction (
    .clk                (clk_west),
    .reset              (reset),
    .plan_load          (group_valid && !group_pseudo && step == 3'd7),
    .group_base         (group_base),
    .group_first        (group_first),
    .group_last         (group_last),
    .lane_cursor        (lane_cursor),
    .lane_phase         (lane_phase),
    .capture            (final_product),
    .column_sum         (column_sum),
    .column_accumulator (column_accumulator),
    .draining           (draining),
    .residual_valid     (residual_valid),
    .residual           (residual),
    .eye_valid          (eye_valid),
    .cursor             (cursor),
    .isi                (isi)
  );

  // prediction of each waiting report's error from the same outputs
  error_predictor #(
    .COLUMNS (COLUMNS)
  ) u_predictor (
    .clk                (clk_west),
    .reset              (reset),
    .group_active       (group_valid && !group_pseudo),
    .step               (step),
    .group_base         (group_base),
    .group_first        (group_first),
    .group_last         (group_last),
    .lane_id            (lane_id),
    .lane_cursor        (lane_cursor),
    .capture            (final_product),
    .column_accumulator (column_accumulator),
    .slot_valid         (slot_valid),
    .slot_phase         (slot_phase),
    .slot_position      (slot_position),
    .slot_error         (slot_error),
    .level_state        (level_state),
    .dead_band          (dead_band),
    .context_load       (context_load),
    .context_busy       (context_busy),
    .level_request      (level_request),
    .level_position     (level_position),
    .level_cursor       (level_cursor),
    .level_offset       (level_offset),
    .finish             (finish),
    .finish_lane        (finish_lane),
    .finish_phase       (finish_phase),
    .finish_position    (finish_position),
    .finish_cursor      (finish_cursor),
    .finish_step        (finish_step),
    .finish_down        (finish_down)
  );

  assign context_lane = lane_id;

  always_ff @(posedge clk_west) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= start_taken || pending_valid || group_valid || final_select || final_sample || final_product || draining;
    end
  end

endmodule
