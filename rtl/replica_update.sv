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
  input  logic         refine_error_sign,
  input  logic         refine_to_hold,
  input  logic         refine_parked,
  output logic [7:0]   refine_ready,
  output logic [7:0]   refine_hold,
  output logic [7:0]   refine_park,
  input  logic [6:0]   refine_cursor,
  input  logic [3:0]   replica_step,
  input  logic         select_valid,
  input  logic [2:0]   select_lane,
  input  logic         start,
  input  logic [2:0]   start_lane,
  input  logic         last_read,
  input  logic [2:0]   last_read_lane,
  output logic         lane_idle,
  output logic [7:0]   lane_evaluating,
  output logic [3:0]   entry_valid,
  output logic [3:0]   entry_lane,
  output logic [19:0]  entry_word,
  output logic [7:0]   entry_phase,
  output logic [15:0]  entry_down,
  output logic [15:0]  entry_step,
  output logic [3:0]   entry_next_valid,
  output logic [3:0]   entry_next_lane,
  output logic [19:0]  entry_next_word,
  input  logic [3:0]   entry_applied,
  output logic [127:0] applied,
  output logic [127:0] applied_at_start,
  output logic [3:0]   replica_request
);

  localparam int STAGES = 5;
  localparam int HOLD_DEPTH = 16;
  localparam int QUEUE_DEPTH = 8;

  // sums modulo 8191, in which 8191 stands for 0
  function automatic logic [12:0] add_mod8191(input logic [12:0] a, input logic [12:0] b);
    logic [13:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_mod8191 = sum[12:0] + 13'(sum[13]);
  endfunction

  // queue entry: lane within the SRAM, word, phase, step directions, step size
  function automatic logic [15:0] pack_entry(input logic lane, input logic [4:0] word,
                                             input logic [1:0] phase, input logic [3:0] down,
                                             input logic [3:0] step_size);
    pack_entry = {lane, word, phase, down, step_size};
  endfunction

  // pipeline
  logic        stage_valid [1:STAGES];
  logic [2:0]  stage_lane [1:STAGES];
  logic [1:0]  stage_phase [1:STAGES];
  logic [4:0]  stage_word [1:STAGES];
  logic        stage_error_sign [1:STAGES];
  logic        stage_hold [1:STAGES];
  logic        stage_parked [1:STAGES];
  logic [3:0]  stage_step [1:STAGES];
  logic [12:0] stage1_sum;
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

  // parking
  logic [7:0]  park_register;
  logic [7:0]  park_now;
  logic [7:0]  last_read_hit;
  logic [7:0]  park_end;
  logic [7:0]  lane_busy;
  logic [7:0]  lane_busy_now;

  // hold queue, oldest entry first
  logic        hold_valid [HOLD_DEPTH];
  logic        hold_parked [HOLD_DEPTH];
  logic [2:0]  hold_lane [HOLD_DEPTH];
  logic [4:0]  hold_word [HOLD_DEPTH];
  logic [1:0]  hold_phase [HOLD_DEPTH];
  logic [3:0]  hold_down [HOLD_DEPTH];
  logic [3:0]  hold_step [HOLD_DEPTH];
  logic        kept_valid [HOLD_DEPTH];
  logic        kept_parked [HOLD_DEPTH];
  logic [2:0]  kept_lane [HOLD_DEPTH];
  logic [4:0]  kept_word [HOLD_DEPTH];
  logic [1:0]  kept_phase [HOLD_DEPTH];
  logic [3:0]  kept_down [HOLD_DEPTH];
  logic [3:0]  kept_step [HOLD_DEPTH];
  logic [7:0]  hold_has_lane;
  logic [3:0]  hold_releasable;
  logic [3:0]  release_room;
  logic        release_eligible [HOLD_DEPTH];
  logic        release_first [HOLD_DEPTH];
  logic        release_shift [HOLD_DEPTH];
  (* keep *) logic [HOLD_DEPTH/4-1:0] release_group;
  logic        release_lane;
  logic [4:0]  release_word;
  logic [1:0]  release_phase;
  logic [3:0]  release_down;
  logic [3:0]  release_step;
  logic [3:0]  release_to;
  logic        hold_insert;
  logic        insert_here [HOLD_DEPTH];

  // reservations
  logic [7:0]  pipe_holds_lane;
  logic [4:0]  hold_reserved;
  logic [3:0]  queue_reserved [4];
  logic [3:0]  stage_enqueue;
  logic [3:0]  stage_enqueue_next;
  logic [7:0]  hold_route;
  logic [7:0]  hold_route_next;
  logic        hold_room;
  logic        hold_room_next;
  logic [3:0]  queue_room;
  logic [3:0]  queue_room_next;
  logic        pop_to_hold;
  logic [3:0]  pop_to_queue;
  logic [3:0]  enqueue;
  logic [15:0] enqueue_entry [4];

  // per SRAM state, under its regional clock
  logic [3:0]  queue_count [4];
  logic [1:0]  queue_lane_busy [4];
  logic [4:0]  word_count [8][4];
  logic [15:0] applied_count [8];
  logic [15:0] applied_snapshot [8];
  logic        start_seen;
  logic [2:0]  start_seen_lane;

  // Parking runs from the selection to the lane's last read. A selection
  // withdrawn before its start ends it too, and either end releases what was
  // parked for the lane.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      last_read_hit[l] = last_read && last_read_lane == 3'(l);
      park_now[l] = ((select_valid && select_lane == 3'(l)) || (start && start_lane == 3'(l)) || lane_evaluating[l]) && !last_read_hit[l];
      park_end[l] = park_register[l] && !park_now[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_register <= 8'd0;
      lane_evaluating <= 8'd0;
    end else begin
      park_register <= park_now;
      for (int l = 0; l < 8; l++) begin
        if (start && start_lane == 3'(l)) begin
          lane_evaluating[l] <= 1'b1;
        end else if (last_read_hit[l]) begin
          lane_evaluating[l] <= 1'b0;
        end
      end
    end
  end

  assign refine_park = park_now;

  // stage 1: word counter and cursor
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= refine_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane[1] <= refine_lane;
    stage_phase[1] <= refine_phase;
    stage_word[1] <= word_count[refine_lane][refine_phase];
    stage_error_sign[1] <= refine_error_sign;
    stage_hold[1] <= refine_to_hold;
    stage_parked[1] <= refine_parked && !park_end[refine_lane];
    stage_step[1] <= replica_step;
    stage1_sum <= add_mod8191(refine_position, {6'd0, refine_cursor});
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
      stage_lane[s] <= stage_lane[s-1];
      stage_phase[s] <= stage_phase[s-1];
      stage_word[s] <= stage_word[s-1];
      stage_hold[s] <= stage_hold[s-1];
      stage_parked[s] <= stage_parked[s-1] && !park_end[stage_lane[s-1]];
      stage_step[s] <= stage_step[s-1];
    end
    for (int s = 2; s <= STAGES; s++) begin
      stage_error_sign[s] <= stage_error_sign[s-1];
    end
  end

  // stage 2: the sign of UI 4w+3 is bit 2(m + u0 - 4w - 3) of the sequence, and doubling modulo 8191 is a rotation
  assign symbol = add_mod8191(stage1_sum, ~{6'd0, stage_word[1], 2'b11});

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

  // UI 4w+i takes b[j + 6 - 2i], and a sample steps down when the error sign
  // and the symbol sign differ. The error sign is applied after the register,
  // since the last jump fills its stage.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      symbol_sign[i] = jump_third[6 - 2*i];
    end
  end

  always_ff @(posedge clk) begin
    stage5_sign <= symbol_sign;
  end

  assign stage5_down = ~(stage5_sign ^ {4{stage_error_sign[STAGES]}});

  // lanes with entries on their way to the hold queue
  always_comb begin
    pipe_holds_lane = 8'd0;
    if (refine_valid && refine_to_hold) begin
      pipe_holds_lane[refine_lane] = 1'b1;
    end
    for (int s = 1; s <= STAGES; s++) begin
      if (stage_valid[s] && stage_hold[s]) begin
        pipe_holds_lane[stage_lane[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    hold_has_lane = 8'd0;
    hold_releasable = 4'd0;
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (hold_valid[i]) begin
        hold_has_lane[hold_lane[i]] = 1'b1;
        if (!hold_parked[i]) begin
          hold_releasable[hold_lane[i][2:1]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stage_enqueue[k] = stage_valid[STAGES] && !stage_hold[STAGES] && stage_lane[STAGES][2:1] == 2'(k);
      stage_enqueue_next[k] = stage_valid[STAGES-1] && !stage_hold[STAGES-1] && stage_lane[STAGES-1][2:1] == 2'(k);
    end
  end

  // A lane's refinements keep their order, so a lane with entries in the hold
  // queue or on their way to it sends its new ones there too.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      refine_hold[l] = hold_route[l] || park_now[l];
      refine_ready[l] = refine_hold[l] ? hold_room : queue_room[l/2];
    end
  end

  // Reserved entries count those queued and those on their way, from the pop
  // to the write. Room and routing are registered from the counts of the
  // cycle before and include that cycle's pop and release. A release in the
  // hold queue and a write from an SRAM queue are seen one cycle late, and
  // each SRAM queue keeps two entries spare for a pop and a release in the
  // same cycle.
  assign pop_to_hold = pop && refine_hold[pop_lane];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_reserved <= 5'd0;
      for (int k = 0; k < 4; k++) begin
        queue_reserved[k] <= 4'd0;
      end
    end else begin
      hold_reserved <= hold_reserved + 5'(pop_to_hold) - 5'(release_to != 4'd0);
      for (int k = 0; k < 4; k++) begin
        queue_reserved[k] <= queue_reserved[k] + 4'(pop_to_queue[k]) + 4'(release_to[k]) - 4'(entry_applied[k]);
      end
    end
  end

  // the reserved counts cover every queued entry and never pass the depths
  for (genvar k = 0; k < 4; k++) begin : reserved_check
    assert property (@(posedge clk) reset || (queue_count[k] <= queue_reserved[k] && queue_reserved[k] <= 4'(QUEUE_DEPTH)));
  end

  assert property (@(posedge clk) reset || hold_reserved <= 5'(HOLD_DEPTH));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pop_to_queue[k] = pop && !refine_hold[pop_lane] && pop_lane[2:1] == 2'(k);
      case ({pop_to_queue[k], release_to[k]})
        2'b00: queue_room_next[k] = queue_reserved[k] <= 4'(QUEUE_DEPTH - 2);
        2'b11: queue_room_next[k] = queue_reserved[k] <= 4'(QUEUE_DEPTH - 4);
        default: queue_room_next[k] = queue_reserved[k] <= 4'(QUEUE_DEPTH - 3);
      endcase
    end
    hold_room_next = pop_to_hold ? hold_reserved < 5'(HOLD_DEPTH - 1) : hold_reserved < 5'(HOLD_DEPTH);
    for (int l = 0; l < 8; l++) begin
      hold_route_next[l] = hold_has_lane[l] || pipe_holds_lane[l] || (pop_to_hold && pop_lane == 3'(l));
    end
  end

  // a release takes the queue's write port only when the pipeline does not
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_route <= 8'd0;
      hold_room <= 1'b1;
      queue_room <= 4'hf;
      release_room <= 4'hf;
    end else begin
      hold_route <= hold_route_next;
      hold_room <= hold_room_next;
      queue_room <= queue_room_next;
      release_room <= queue_room_next & ~stage_enqueue_next;
    end
  end

  // release the oldest entry that is no longer parked and whose queue has room
  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      release_eligible[i] = hold_valid[i] && !hold_parked[i] && release_room[hold_lane[i][2:1]];
    end
  end

  // The eligible entries are combined in groups of four, which are kept so
  // that synthesis builds a two-level prefix rather than a chain of sixteen.
  always_comb begin
    for (int g = 0; g < HOLD_DEPTH / 4; g++) begin
      release_group[g] = release_eligible[4*g] || release_eligible[4*g+1] || release_eligible[4*g+2] || release_eligible[4*g+3];
    end
  end

  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      release_shift[i] = 1'b0;
      for (int g = 0; g < i / 4; g++) begin
        release_shift[i] = release_shift[i] || release_group[g];
      end
      for (int j = 4 * (i / 4); j <= i; j++) begin
        release_shift[i] = release_shift[i] || release_eligible[j];
      end
    end
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      release_first[i] = release_eligible[i];
      if (i > 0) begin
        release_first[i] = release_eligible[i] && !release_shift[i-1];
      end
    end
  end

  always_comb begin
    release_to = 4'd0;
    release_lane = 1'b0;
    release_word = 5'd0;
    release_phase = 2'd0;
    release_down = 4'd0;
    release_step = 4'd0;
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (release_first[i]) begin
        release_to = release_to | 4'd1 << hold_lane[i][2:1];
        release_lane = release_lane | hold_lane[i][0];
        release_word = release_word | hold_word[i];
        release_phase = release_phase | hold_phase[i];
        release_down = release_down | hold_down[i];
        release_step = release_step | hold_step[i];
      end
    end
  end

  // hold queue: remove the released entry, close the gap, append at the tail
  assign hold_insert = stage_valid[STAGES] && stage_hold[STAGES];

  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (release_shift[i]) begin
        if (i < HOLD_DEPTH - 1) begin
          kept_valid[i] = hold_valid[i+1];
          kept_parked[i] = hold_parked[i+1];
          kept_lane[i] = hold_lane[i+1];
          kept_word[i] = hold_word[i+1];
          kept_phase[i] = hold_phase[i+1];
          kept_down[i] = hold_down[i+1];
          kept_step[i] = hold_step[i+1];
        end else begin
          kept_valid[i] = 1'b0;
          kept_parked[i] = 1'b0;
          kept_lane[i] = 3'd0;
          kept_word[i] = 5'd0;
          kept_phase[i] = 2'd0;
          kept_down[i] = 4'd0;
          kept_step[i] = 4'd0;
        end
      end else begin
        kept_valid[i] = hold_valid[i];
        kept_parked[i] = hold_parked[i];
        kept_lane[i] = hold_lane[i];
        kept_word[i] = hold_word[i];
        kept_phase[i] = hold_phase[i];
        kept_down[i] = hold_down[i];
        kept_step[i] = hold_step[i];
      end
    end
  end

  // valid entries are contiguous from the head, so the tail is the first free slot
  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      insert_here[i] = hold_insert && !kept_valid[i];
      if (i > 0) begin
        insert_here[i] = hold_insert && !kept_valid[i] && kept_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (reset) begin
        hold_valid[i] <= 1'b0;
      end else if (insert_here[i]) begin
        hold_valid[i] <= 1'b1;
      end else begin
        hold_valid[i] <= kept_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (insert_here[i]) begin
        hold_parked[i] <= stage_parked[STAGES] && !park_end[stage_lane[STAGES]];
        hold_lane[i] <= stage_lane[STAGES];
        hold_word[i] <= stage_word[STAGES];
        hold_phase[i] <= stage_phase[STAGES];
        hold_down[i] <= stage5_down;
        hold_step[i] <= stage_step[STAGES];
      end else begin
        hold_parked[i] <= kept_parked[i] && !park_end[kept_lane[i]];
        hold_lane[i] <= kept_lane[i];
        hold_word[i] <= kept_word[i];
        hold_phase[i] <= kept_phase[i];
        hold_down[i] <= kept_down[i];
        hold_step[i] <= kept_step[i];
      end
    end
  end

  // entries into the SRAM queues
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      enqueue[k] = stage_enqueue[k] || release_to[k];
      if (stage_enqueue[k]) begin
        enqueue_entry[k] = pack_entry(stage_lane[STAGES][0], stage_word[STAGES], stage_phase[STAGES], stage5_down, stage_step[STAGES]);
      end else begin
        enqueue_entry[k] = pack_entry(release_lane, release_word, release_phase, release_down, release_step);
      end
    end
  end

  // snapshot of the applied count, taken the cycle after the start
  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      start_seen_lane <= start_lane;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : sram
    logic [15:0] entries [QUEUE_DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  words [2][4];
    logic [15:0] count [2];
    logic [15:0] snapshot [2];
    logic [15:0] head;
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
        entries[write_pointer[2:0]] <= enqueue_entry[k];
      end
    end

    assign head = entries[read_pointer[2:0]];
    assign second = entries[read_pointer[2:0] + 3'd1][15:10];
    assign queue_count[k] = write_pointer - read_pointer;
    assign entry_valid[k] = write_pointer != read_pointer;
    assign entry_lane[k] = head[15];
    assign entry_word[5*k +: 5] = head[14:10];
    assign entry_phase[2*k +: 2] = head[9:8];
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
          queue_lane_busy[k][entries[i][15]] = 1'b1;
        end
      end
    end

    // word counters of the SRAM's two lanes
    always_ff @(posedge replica_clk[k]) begin
      for (int l = 0; l < 2; l++) begin
        for (int p = 0; p < 4; p++) begin
          if (reset) begin
            words[l][p] <= 5'd0;
          end else if (refine_valid && refine_lane == 3'(2*k + l) && refine_phase == 2'(p)) begin
            words[l][p] <= words[l][p] + 5'd1;
          end
        end
      end
    end

    // applied counts and their snapshot at the start
    always_ff @(posedge replica_clk[k]) begin
      for (int l = 0; l < 2; l++) begin
        if (reset) begin
          count[l] <= 16'd0;
          snapshot[l] <= 16'd0;
        end else begin
          if (entry_applied[k] && head[15] == 1'(l)) begin
            count[l] <= count[l] + 16'd1;
          end
          if (start_seen && start_seen_lane == 3'(2*k + l)) begin
            snapshot[l] <= count[l];
          end
        end
      end
    end

    for (genvar l = 0; l < 2; l++) begin : lane
      for (genvar p = 0; p < 4; p++) begin : phase
        assign word_count[2*k + l][p] = words[l][p];
      end
      assign applied_count[2*k + l] = count[l];
      assign applied_snapshot[2*k + l] = snapshot[l];
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      applied[16*l +: 16] = applied_count[l];
      applied_at_start[16*l +: 16] = applied_snapshot[l];
    end
  end

  // A lane is idle when none of its refinements but the parked ones is on its
  // way. The flags are registered, and take in the pop of this cycle so that
  // a lane selected in the next cycle still counts it.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_busy_now[l] = (pop && pop_lane == 3'(l) && !park_now[l]) || (refine_valid && refine_lane == 3'(l) && !refine_parked) || queue_lane_busy[l/2][l%2];
      for (int s = 1; s <= STAGES; s++) begin
        if (stage_valid[s] && stage_lane[s] == 3'(l) && !stage_parked[s]) begin
          lane_busy_now[l] = 1'b1;
        end
      end
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        if (hold_valid[i] && hold_lane[i] == 3'(l) && !hold_parked[i]) begin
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
  // word counters after a pop, queue writes from the pipeline's middle stages,
  // releases when parking ends, the snapshot after a start.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      replica_request[k] = (pop && pop_lane[2:1] == 2'(k)) || (refine_valid && refine_lane[2:1] == 2'(k)) || queue_count[k] != 4'd0 || hold_releasable[k] || (start && start_lane[2:1] == 2'(k)) || (start_seen && start_seen_lane[2:1] == 2'(k)) || park_end[2*k] || park_end[2*k+1] || (last_read && last_read_lane[2:1] == 2'(k));
      for (int s = 1; s <= STAGES; s++) begin
        if (stage_valid[s] && stage_lane[s][2:1] == 2'(k)) begin
          replica_request[k] = 1'b1;
        end
      end
    end
  end

endmodule
