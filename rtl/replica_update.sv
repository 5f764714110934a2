module replica_update (
  input  logic         clk,
  input  logic [3:0]   replica_clk,
  input  logic         reset,
  input  logic         pop,
  input  logic [2:0]   pop_lane,
  input  logic         refine_valid,
  input  logic [2:0]   refine_lane,
  input  logic [1:0]   refine_phase,
  input  logic [12:0]  refine_position,
  input  logic [7:0]   refine_error,
  input  logic [3:0]   replica_step,
  input  logic [3:0]   hold_off,
  input  logic [7:0]   tap_pulse,
  input  logic [2:0]   select_lane,
  input  logic         start,
  input  logic [2:0]   start_lane,
  input  logic         last_read,
  input  logic [2:0]   last_read_lane,
  input  logic         context_load,
  input  logic [2:0]   context_lane,
  output logic         slot_valid,
  output logic [1:0]   slot_phase,
  output logic [12:0]  slot_position,
  output logic [7:0]   slot_error,
  input  logic [7:0]   context_busy,
  input  logic         level_request,
  input  logic [12:0]  level_position,
  input  logic [6:0]   level_cursor,
  input  logic [7:0]   level_offset,
  output logic [9:0]   level_state,
  input  logic         finish,
  input  logic [2:0]   finish_lane,
  input  logic [1:0]   finish_phase,
  input  logic [12:0]  finish_position,
  input  logic [6:0]   finish_cursor,
  input  logic         finish_step,
  input  logic         finish_down,
  output logic         lane_idle,
  output logic [7:0]   lane_evaluating,
  output logic [3:0]   entry_valid,
  output logic [3:0]   entry_lane,
  output logic [19:0]  entry_word,
  output logic [7:0]   entry_phase,
  output logic [15:0]  entry_down,
  output logic [15:0]  entry_step,
  output logic [15:0]  entry_hold,
  output logic [3:0]   entry_next_valid,
  output logic [3:0]   entry_next_lane,
  output logic [19:0]  entry_next_word,
  input  logic [3:0]   entry_applied,
  output logic [127:0] applied,
  output logic [127:0] applied_at_update,
  output logic [3:0]   replica_request
);

  localparam int STAGES = 5;
  localparam int QUEUE_DEPTH = 8;

  // sums modulo 8191, in which 8191 stands for 0
  function automatic logic [12:0] add_mod8191(input logic [12:0] a, input logic [12:0] b);
    logic [13:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_mod8191 = sum[12:0] + 13'(sum[13]);
  endfunction

  // queue entry: lane within the SRAM, word, phase, cursor sample, step directions, step size
  function automatic logic [18:0] pack_entry(input logic lane, input logic [4:0] word,
                                             input logic [1:0] phase, input logic [2:0] cursor,
                                             input logic [3:0] down, input logic [3:0] step_size);
    pack_entry = {lane, word, phase, cursor, down, step_size};
  endfunction

  // word job of the last evaluation's report
  logic        job_valid;
  logic [2:0]  job_lane;
  logic [1:0]  job_phase;
  logic [12:0] job_position;
  logic [6:0]  job_cursor;
  logic        job_down;
  logic [3:0]  job_step;
  logic [4:0]  job_word;
  logic        job_start;
  logic        job_room;
  logic        job_issue;

  // pipeline, shared by level and word entries
  logic        stage_valid [1:STAGES];
  logic        stage_level [1:STAGES];
  logic [2:0]  stage_lane [1:STAGES];
  logic [1:0]  stage_phase [1:STAGES];
  logic [4:0]  stage_word [1:STAGES];
  logic        stage_down [1:STAGES];
  logic [3:0]  stage_step [1:STAGES];
  logic [2:0]  stage_cursor [1:STAGES];
  logic [12:0] input_position;
  logic [6:0]  input_cursor;
  logic [7:0]  input_offset;
  logic [12:0] stage1_sum;
  logic [7:0]  stage1_offset;
  logic [12:0] stage2_position;
  logic [12:0] stage3_state;
  logic [7:0]  stage3_position;
  logic [12:0] stage4_state;
  logic [3:0]  stage4_position;
  logic [3:0]  stage5_sign;
  logic [3:0]  stage5_down;
  logic [12:0] jump_first;
  logic [12:0] jump_second;
  logic [12:0] jump_third;
  logic [3:0]  symbol_sign;
  logic [12:0] symbol;

  // reservations and queue entries
  logic [3:0]  queue_reserved [4];
  logic [3:0]  issue_to_queue;
  logic [3:0]  enqueue;
  logic [18:0] enqueue_entry;

  // per SRAM state, under its regional clock
  logic [3:0]  queue_count [4];
  logic [1:0]  queue_lane_busy [4];
  logic [7:0]  waiting_valid;
  logic [1:0]  waiting_phase [8];
  logic [12:0] waiting_position [8];
  logic [7:0]  waiting_error [8];
  logic [15:0] applied_count [8];
  logic [15:0] applied_snapshot [8];
  logic [7:0]  lane_busy;
  logic [7:0]  lane_busy_now;

  // hold-off after each tap pulse, ungated
  logic [10:0] hold_count [8];
  logic [7:0]  holding;
  logic [7:0]  hold_end;
  logic [7:0]  hold_ending;
  logic [7:0]  slot_taken;
  logic [7:0]  slot_filled;
  logic [7:0]  hold_request;

  // ring writes wait for the lane's last read
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_evaluating <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (start && start_lane == 3'(l)) begin
          lane_evaluating[l] <= 1'b1;
        end else if (last_read && last_read_lane == 3'(l)) begin
          lane_evaluating[l] <= 1'b0;
        end
      end
    end
  end

  // the waiting report of the lane that the array takes
  assign slot_valid = waiting_valid[context_lane];
  assign slot_phase = waiting_phase[context_lane];
  assign slot_position = waiting_position[context_lane];
  assign slot_error = waiting_error[context_lane];

  // job: all 32 words of the report's phase, in order
  assign job_start = finish && finish_step && replica_step != 4'd0;
  assign job_room = queue_reserved[job_lane[2:1]] != 4'(QUEUE_DEPTH);
  assign job_issue = job_valid && !level_request && job_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else if (job_start) begin
      job_valid <= 1'b1;
    end else if (job_issue && job_word == 5'd31) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_lane <= finish_lane;
      job_phase <= finish_phase;
      job_position <= finish_position;
      job_cursor <= finish_cursor;
      job_down <= finish_down;
      job_step <= replica_step;
      job_word <= 5'd0;
    end else if (job_issue) begin
      job_word <= job_word + 5'd1;
    end
  end

  // a job lasts about 100 cycles, well inside the next lane's evaluation
  assert property (@(posedge clk) reset || !(job_start && job_valid));

  // stage 1: level requests of the array come first
  assign input_position = level_request ? level_position : job_position;
  assign input_cursor = level_request ? level_cursor : job_cursor;
  assign input_offset = level_request ? level_offset : {1'b0, job_word, 2'b11};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= level_request || job_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_level[1] <= level_request;
    stage_lane[1] <= job_lane;
    stage_phase[1] <= job_phase;
    stage_word[1] <= job_word;
    stage_down[1] <= job_down;
    stage_step[1] <= job_step;
    stage_cursor[1] <= {job_word == job_cursor[6:2], job_cursor[1:0]};
    stage1_sum <= add_mod8191(input_position, {6'd0, input_cursor});
    stage1_offset <= input_offset;
  end

  // stages 2 to 5 carry the entry along
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 2; s <= STAGES; s++) begin
      stage_level[s] <= stage_level[s-1];
      stage_lane[s] <= stage_lane[s-1];
      stage_phase[s] <= stage_phase[s-1];
      stage_word[s] <= stage_word[s-1];
      stage_down[s] <= stage_down[s-1];
      stage_step[s] <= stage_step[s-1];
      stage_cursor[s] <= stage_cursor[s-1];
    end
  end

  // Stage 2: the oldest symbol of an entry is m + u0 less its offset, whose
  // bit pair starts at twice that index, and doubling modulo 8191 is a
  // rotation.
  assign symbol = add_mod8191(stage1_sum, ~{5'd0, stage1_offset});

  always_ff @(posedge clk) begin
    stage2_position <= {symbol[11:0], symbol[12]};
  end

  // stages 3 to 5: jump ahead from b[0] to b[12], all ones
  prbs13_jump #(
    .FIRST (0),
    .COUNT (5)
  ) u_jump_first (
    .state    (13'h1fff),
    .distance (stage2_position[4:0]),
    .advanced (jump_first)
  );

  always_ff @(posedge clk) begin
    stage3_state <= jump_first;
    stage3_position <= stage2_position[12:5];
  end

  prbs13_jump #(
    .FIRST (5),
    .COUNT (4)
  ) u_jump_second (
    .state    (stage3_state),
    .distance (stage3_position[3:0]),
    .advanced (jump_second)
  );

  always_ff @(posedge clk) begin
    stage4_state <= jump_second;
    stage4_position <= stage3_position[7:4];
  end

  prbs13_jump #(
    .FIRST (9),
    .COUNT (4)
  ) u_jump_third (
    .state    (stage4_state),
    .distance (stage4_position),
    .advanced (jump_third)
  );

  // A level entry leaves the bit pairs of up to five symbols, the oldest in
  // bits 1:0. UI 4w+i of a word entry takes b[j + 6 - 2i], and its sample
  // steps down when the step direction and the symbol sign differ.
  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1] && stage_level[STAGES-1]) begin
      level_state <= jump_third[9:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      symbol_sign[i] = jump_third[6 - 2*i];
    end
  end

  always_ff @(posedge clk) begin
    stage5_sign <= symbol_sign;
  end

  assign stage5_down = stage5_sign ^ {4{!stage_down[STAGES]}};

  // Reserved entries count those queued and those on their way, from the
  // issue to the write, so a job stops at a full queue.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      issue_to_queue[k] = job_issue && job_lane[2:1] == 2'(k);
      enqueue[k] = stage_valid[STAGES] && !stage_level[STAGES] && stage_lane[STAGES][2:1] == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        queue_reserved[k] <= 4'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        queue_reserved[k] <= queue_reserved[k] + 4'(issue_to_queue[k]) - 4'(entry_applied[k]);
      end
    end
  end

  // the reserved counts cover every queued entry and never pass the depth
  for (genvar k = 0; k < 4; k++) begin : reserved_check
    assert property (@(posedge clk) reset || (queue_count[k] <= queue_reserved[k] && queue_reserved[k] <= 4'(QUEUE_DEPTH)));
  end

  assign enqueue_entry = pack_entry(stage_lane[STAGES][0], stage_word[STAGES], stage_phase[STAGES], stage_cursor[STAGES],
                                    stage5_down, stage_step[STAGES]);

  for (genvar k = 0; k < 4; k++) begin : sram
    logic [18:0] entries [QUEUE_DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [1:0]  phase [2];
    logic [12:0] position [2];
    logic [7:0]  error [2];
    logic [15:0] count [2];
    logic [15:0] snapshot [2];
    logic [18:0] head;
    logic [5:0]  second;
    logic [2:0]  offset [QUEUE_DEPTH];

    // refinement queue
    always_ff @(posedge replica_clk[k]) begin
      if (reset) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
      end else begin
        if (enqueue[k]) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (entry_applied[k]) begin
          read_pointer <= read_pointer + 4'd1;
        end
      end
    end

    // The free slot at the tail is written in every cycle, so the enqueue
    // decision reaches only the pointer.
    always_ff @(posedge replica_clk[k]) begin
      if (queue_count[k] != 4'(QUEUE_DEPTH)) begin
        entries[write_pointer[2:0]] <= enqueue_entry;
      end
    end

    assign head = entries[read_pointer[2:0]];
    assign second = entries[read_pointer[2:0] + 3'd1][18:13];
    assign queue_count[k] = write_pointer - read_pointer;
    assign entry_valid[k] = write_pointer != read_pointer;
    assign entry_lane[k] = head[18];
    assign entry_word[5*k +: 5] = head[17:13];
    assign entry_phase[2*k +: 2] = head[12:11];
    assign entry_hold[4*k +: 4] = {3'd0, head[10]} << head[9:8];
    assign entry_down[4*k +: 4] = head[7:4];
    assign entry_step[4*k +: 4] = head[3:0];
    assign entry_next_valid[k] = queue_count[k] >= 4'd2;
    assign entry_next_lane[k] = second[5];
    assign entry_next_word[5*k +: 5] = second[4:0];

    always_comb begin
      queue_lane_busy[k] = 2'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        offset[i] = 3'(i) - read_pointer[2:0];
        if ({1'b0, offset[i]} < queue_count[k]) begin
          queue_lane_busy[k][entries[i][18]] = 1'b1;
        end
      end
    end

    always_ff @(posedge replica_clk[k]) begin
      for (int l = 0; l < 2; l++) begin
        if (slot_filled[2*k + l]) begin
          phase[l] <= refine_phase;
          position[l] <= refine_position;
          error[l] <= refine_error;
        end
      end
    end

    // report counts and their value at the lane's update
    always_ff @(posedge replica_clk[k]) begin
      for (int l = 0; l < 2; l++) begin
        if (reset) begin
          count[l] <= 16'd0;
          snapshot[l] <= 16'd0;
        end else begin
          if (refine_valid && refine_lane == 3'(2*k + l)) begin
            count[l] <= count[l] + 16'd1;
          end
          if (hold_end[2*k + l]) begin
            snapshot[l] <= count[l];
          end
        end
      end
    end

    for (genvar l = 0; l < 2; l++) begin : lane
      assign waiting_phase[2*k + l] = phase[l];
      assign waiting_position[2*k + l] = position[l];
      assign waiting_error[2*k + l] = error[l];
      assign applied_count[2*k + l] = count[l];
      assign applied_snapshot[2*k + l] = snapshot[l];
    end
  end

  // Each tap pulse of a lane empties its slot and starts a hold-off of
  // 128 (H + 1) cycles, the pulse's own included, in which the lane's reports
  // are only counted. The report count is kept in the first cycle after it.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      holding[l] = tap_pulse[l] || hold_count[l] != 11'd0;
      hold_ending[l] = hold_count[l] == 11'd1;
      hold_request[l] = (hold_count[l] != 11'd0 && hold_count[l] <= 11'd3) || hold_end[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (reset) begin
        hold_count[l] <= 11'd0;
      end else if (tap_pulse[l]) begin
        hold_count[l] <= {hold_off, 7'h7f};
      end else if (hold_count[l] != 11'd0) begin
        hold_count[l] <= hold_count[l] - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_end <= 8'd0;
    end else begin
      hold_end <= hold_ending & ~tap_pulse;
    end
  end

  // A report waits when its lane's slot is free and no hold-off runs. The
  // array empties the slot when it takes the report, and a report of the lane
  // in that cycle fills it again.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      slot_taken[l] = context_load && context_lane == 3'(l);
      slot_filled[l] = refine_valid && refine_lane == 3'(l) && !holding[l] && (!waiting_valid[l] || slot_taken[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (reset) begin
        waiting_valid[l] <= 1'b0;
      end else if (slot_filled[l]) begin
        waiting_valid[l] <= 1'b1;
      end else if (slot_taken[l] || tap_pulse[l]) begin
        waiting_valid[l] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      applied[16*l +: 16] = applied_count[l];
      applied_at_update[16*l +: 16] = applied_snapshot[l];
    end
  end

  // A lane is busy from the array's taking of its report until the last word
  // of the job is written. The flags are registered, and each step hands the
  // lane to the next in the same cycle, so no gap opens between them.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_busy_now[l] = context_busy[l] || (job_valid && job_lane == 3'(l)) || queue_lane_busy[l/2][l%2];
      for (int s = 1; s <= STAGES; s++) begin
        if (stage_valid[s] && !stage_level[s] && stage_lane[s] == 3'(l)) begin
          lane_busy_now[l] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_busy <= 8'd0;
    end else begin
      lane_busy <= lane_busy_now;
    end
  end

  assign lane_idle = !lane_busy[select_lane];

  // An SRAM's region is asked for two cycles before its registers change:
  // slot data and counts after a pop, queue writes from the job and the
  // pipeline, and the count kept at the end of a hold-off.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      replica_request[k] = (pop && pop_lane[2:1] == 2'(k)) || (refine_valid && refine_lane[2:1] == 2'(k)) || queue_count[k] != 4'd0 || (job_valid && job_lane[2:1] == 2'(k)) ||
                           hold_request[2*k] || hold_request[2*k + 1];
      for (int s = 1; s <= STAGES; s++) begin
        if (stage_valid[s] && !stage_level[s] && stage_lane[s][2:1] == 2'(k)) begin
          replica_request[k] = 1'b1;
        end
      end
    end
  end

endmodule
