  // register dumps
  function automatic void listed_addresses(output int addresses [$]);
    addresses.delete();
    for (int address = ADDRESS_ID; address <= ADDRESS_SWEEP_COUNT; address++)
      addresses.push_back(address);
    for (int address = ADDRESS_STAGING; address < ADDRESS_STAGING + 16; address++)
      addresses.push_back(address);
    for (int address = ADDRESS_LANE; address < ADDRESS_LANE + 128; address++)
      addresses.push_back(address);
  endfunction

  function automatic void forget_lane(int lane);
    for (int offset = OFFSET_PHASE; offset <= OFFSET_CONVERGE_STATE; offset++)
      register_known[lane_address(lane, offset)] = 0;
  endfunction

  task automatic check_registers(int addresses [$], string when);
    ring_packet reads [$];
    int value;
    int expected;
    foreach (addresses[i])
      reads.push_back(post(0, addresses[i], 0));
    wait_packets(reads);
    foreach (addresses[i]) begin
      if (reads[i].status == STATUS_ACCEPTED)
        value = reads[i].answer[2];
      else
        register_read(addresses[i], value);
      if (addresses[i] >= ADDRESS_LANE && addresses[i] < ADDRESS_LANE + 128 && (addresses[i] & 15) < 8)
        expected = pin_tap((addresses[i] - ADDRESS_LANE) / 16, addresses[i] & 15) & 'h3ff;
      else if (addresses[i] < 256 && register_known[addresses[i]])
        expected = register_shadow[addresses[i]];
      else if (addresses[i] >= 256)
        expected = 0;
      else
        continue;
      if (value != expected)
        fail($sformatf("%s: register %h reads %h, expected %h", when, addresses[i], value, expected));
    end
  endtask

  // sustained eight-lane sweeps under full-rate reports
  task automatic test_workload();
    int lanes [$];
    int cursors [LANES];
    int first;
    int sweeps_first;
    int sweeps_last;
    longint interval;
    longint worst;
    longint total;
    int count;
    realtime from_time;
    realtime to_time;
    cursors = '{8, 21, 35, 48, 62, 77, 91, 104};
    for (int lane = 0; lane < LANES; lane++)
      lanes.push_back(lane);

    // replica step 0 keeps every replica as loaded, so each tap update is exactly predictable
    write_settings(2, 0, 0, 'h84);
    for (int lane = 0; lane < LANES; lane++)
      load_lane(lane, cursors[lane], 1.0 - 0.04 * lane, 0.03 * lane, 700.0 + 40.0 * lane, 1.6, 350.0);
    for (int lane = 0; lane < LANES; lane++)
      write_tap(lane, MAIN, 150 + 12 * lane);

    stream_start(STREAM_ROUND_ROBIN, lanes);
    repeat (64) @(posedge core_clk);
    first = strobe_count[0];
    start_lanes(lanes, 0);

    // sweep starts are measured between consecutive strobes of lane 0, the first lane of every sweep
    wait_strobes(0, first + 2, 40000);
    from_time = $realtime;
    register_read(ADDRESS_SWEEP_COUNT, sweeps_first);
    wait_strobes(0, first + 8, 80000);
    to_time = $realtime;
    register_read(ADDRESS_SWEEP_COUNT, sweeps_last);
    if (((sweeps_last - sweeps_first) & 'hffff) != 6)
      fail($sformatf("SWEEP_COUNT went from %0d to %0d over six sweeps", sweeps_first, sweeps_last));
    stream_stop();
    stop_lanes();

    worst = 0;
    total = 0;
    count = 0;
    for (int k = first + 1; k < first + 7; k++) begin
      interval = strobe_history[0][k+1] - strobe_history[0][k];
      total += interval;
      count++;
      if (interval > worst)
        worst = interval;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (strobe_count[lane] - (lane == 0 ? first : 0) < 6)
        fail($sformatf("lane %0d had only %0d strobes", lane, strobe_count[lane]));
    check_counters(lanes);
    note($sformatf("sweep intervals: worst %0d, mean %0d core cycles; rpt_ready high in %0d of %0d valid cycles", worst,
                   total / count, ready_cycles, valid_cycles));
    $display("FIGURE sweep_cycles %0d", worst);
    $display("FIGURE columns 16");
    $display("FIGURE sweep_from_ns %0d", longint'(from_time));
    $display("FIGURE sweep_to_ns %0d", longint'(to_time));
  endtask

  // one lane at a time, every evaluation against the reference, then no strobe once converged
  task automatic test_single();
    int lanes [2];
    int cursors [2];
    lane_state_t trial;
    lane_state_t state;
    bit strobed;
    int predicted;
    int first;
    int lane;
    int value;
    int evaluations_at_convergence;
    ring_packet reads [4];
    bit compared;
    int converged_lanes;
    converged_lanes = 0;
    lanes = '{2, 5};
    cursors = '{8, 100};

    write_settings(2, 0, 48, 'h03);
    load_lane(2, 8, 1.0, 0.0, 700.0, 1.6, 350.0);
    load_lane(5, 100, 0.92, 0.1, 800.0, 1.4, 300.0);

    for (int n = 0; n < 2; n++) begin
      lane = lanes[n];
      write_tap(lane, MAIN, 200);
      model_attach(lane, 0);
      model_reads_eye[lane] = 1;
      trial = model_state[lane];
      predicted = 0;
      for (int e = 0; e < 100; e++) begin
        step_lane(trial, model_replica[lane], lane_cursor[lane], settings_now, strobed);
        if (!strobed)
          break;
        predicted++;
      end
      if (!trial.converged)
        fail($sformatf("lane %0d scenario does not converge in the reference", lane));
      note($sformatf("lane %0d, cursor UI %0d: %0d strobes before convergence", lane, lane_cursor[lane], predicted));

      first = strobe_count[lane];
      register_write(ADDRESS_CONTROL, (1 << lane) | 'h100);
      wait_strobes(lane, first + predicted, predicted * 700 + 3000);
      repeat (3000) @(posedge core_clk);
      if (strobe_count[lane] != first + predicted)
        fail($sformatf("lane %0d: %0d strobes, %0d expected before convergence and none after", lane,
                       strobe_count[lane] - first, predicted));
      drain_checkers();

      // the converging evaluation loads nothing
      state = model_state[lane];
      step_lane(state, model_replica[lane], lane_cursor[lane], settings_now, strobed);
      model_state[lane] = state;
      evaluations_at_convergence = state.evaluations;
      expect_register(lane_address(lane, OFFSET_CONVERGE_STATE), state.count | 16, "CONVERGE_STATE at convergence");
      expect_register(lane_address(lane, OFFSET_EVALUATIONS), state.evaluations, "EVALUATIONS at convergence");
      expect_register(lane_address(lane, OFFSET_EYE_HEIGHT), state.result.eye_height, "EYE_HEIGHT at convergence");
      expect_register(lane_address(lane, OFFSET_EYE_WIDTH), state.result.width, "EYE_WIDTH at convergence");
      expect_register(lane_address(lane, OFFSET_PHASE), state.phase, "PHASE at convergence");
      converged_lanes |= 1 << lane;
      register_read(ADDRESS_STATUS, value);
      if (value[7:0] != converged_lanes)
        fail($sformatf("STATUS converged bits %b, expected %b", value[7:0], converged_lanes[7:0]));

      // revisits of a converged lane on every sweep, long enough for its count to stop at 15
      register_write(ADDRESS_CONVERGE_CONFIG, 'h13);
      repeat (5000) @(posedge core_clk);
      compared = 0;
      for (int attempt = 0; attempt < 4 && !compared; attempt++) begin
        reads[0] = post(0, lane_address(lane, OFFSET_EVALUATIONS), 0);
        reads[1] = post(0, lane_address(lane, OFFSET_CONVERGE_STATE), 0);
        reads[2] = post(0, lane_address(lane, OFFSET_PHASE), 0);
        reads[3] = post(0, lane_address(lane, OFFSET_EVALUATIONS), 0);
        wait_packet(reads[3]);
        if (reads[0].status != STATUS_ACCEPTED || reads[3].status != STATUS_ACCEPTED ||
            reads[0].answer[2] != reads[3].answer[2])
          continue;
        compared = 1;
        if (reads[0].answer[2] <= evaluations_at_convergence)
          fail($sformatf("lane %0d: no revisit evaluations with a revisit period of 1 (EVALUATIONS %0d)", lane,
                         reads[0].answer[2]));
        state = model_state[lane];
        while (state.evaluations < reads[0].answer[2]) begin
          step_lane(state, model_replica[lane], lane_cursor[lane], settings_now, strobed);
          if (strobed)
            fail("bench reference strobes on a revisit");
        end
        if (reads[1].answer[2] != (state.count | (state.converged ? 16 : 0)))
          fail($sformatf("lane %0d after %0d evaluations: CONVERGE_STATE %h, expected %h", lane, state.evaluations,
                         reads[1].answer[2], state.count | (state.converged ? 16 : 0)));
        if (reads[2].answer[2] != state.phase)
          fail($sformatf("lane %0d after revisits: PHASE %0d, expected %0d", lane, reads[2].answer[2], state.phase));
        if (state.count != 15 || reads[0].answer[2] - evaluations_at_convergence < 13)
          fail($sformatf("lane %0d: only %0d revisits, count %0d, not enough to hold the count at 15", lane,
                         reads[0].answer[2] - evaluations_at_convergence, state.count));
      end
      if (!compared)
        fail("revisit registers could not be read between two evaluations");
      if (strobe_count[lane] != first + predicted)
        fail($sformatf("lane %0d strobed on a revisit after convergence", lane));
      register_write(ADDRESS_CONVERGE_CONFIG, 'h03);
      model_reads_eye[lane] = 0;
      stop_lanes();
      lane_mode[lane] = LANE_FREE;
    end
    note($sformatf("%0d eye register checks", eye_checks));
    if (eye_checks < 20)
      fail($sformatf("only %0d evaluations had their eye registers read in time", eye_checks));
    eye_carries();
  endtask

  // each phase's ISI is 0xff04 + 0x00fc, whose carry runs from bit 3 through bits 4 to 15 into bit 16
  // the four phases tie, so a wrong sum at any one of them moves the best phase or the height
  // the cursor meets its target and the floor is 0, so each evaluation keeps the taps and repeats the sums
  task automatic eye_carries();
    int replica [SAMPLES];
    int taps [TAPS];
    int lane;
    int base;
    lane = 4;
    register_write(ADDRESS_CONVERGE_THRESHOLD, 0);
    register_write(ADDRESS_CURSOR_TARGET, 'h10000 / 256);
    register_write(ADDRESS_MAIN_FLOOR, 0);
    register_write(lane_address(lane, OFFSET_CURSOR_UI), 8);
    for (int n = 0; n < SAMPLES; n++)
      replica[n] = 0;
    for (int p = 0; p < 4; p++) begin
      replica[4*8+p] = 16384;
      replica[4*30+p] = 'hff04 / 4;
      replica[4*71+p] = 'h00fc / 4;
    end
    load_replica(lane, replica);
    model_load(lane, replica);
    taps = '{0, 0, 0, 4, 0, 0, 0, 0};
    set_taps(lane, taps);
    base = strobe_count[lane];
    start_lanes('{lane}, 0);
    wait_strobes(lane, base + 2, 4000);
    stop_lanes();
    if (!same_taps(model_state[lane].taps, taps))
      fail($sformatf("lane %0d taps %s after ISI carries, expected them kept", lane, taps_text(model_state[lane].taps)));
    for (int p = 0; p < 4; p++)
      if (model_state[lane].result.isi[p] != 'h10000 || model_state[lane].result.cursor[p] != 'h10000)
        fail($sformatf("reference ISI %0d and cursor %0d at phase %0d, expected 65536 for both", model_state[lane].result.isi[p],
                       model_state[lane].result.cursor[p], p));
    expect_register(lane_address(lane, OFFSET_EYE_HEIGHT), model_state[lane].result.eye_height, "EYE_HEIGHT after ISI carries");
    expect_register(lane_address(lane, OFFSET_EYE_WIDTH), model_state[lane].result.width, "EYE_WIDTH after ISI carries");
    expect_register(lane_address(lane, OFFSET_PHASE), model_state[lane].phase, "PHASE after ISI carries");
    lane_mode[lane] = LANE_FREE;
  endtask

  // finds taps and a full scale that put the next update of a stopped lane exactly on the limit of rule 3 or 4
  task automatic clamp_boundary(int lane, int rule);
    lane_state_t trial;
    bit strobed;
    int taps [TAPS];
    int stepped_sum;
    int old_sum;
    int full;
    int base;
    settings_t settings;
    bit found;
    int used;
    found = 0;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      for (int i = 0; i < TAPS; i++)
        taps[i] = $urandom_range(2) == 0 ? 0 : $urandom_range(160) - 80;
      taps[MAIN] = $urandom_range(400, 100);
      trial = model_state[lane];
      trial.taps = taps;
      step_lane(trial, model_replica[lane], lane_cursor[lane], settings_now, strobed);
      stepped_sum = 0;
      old_sum = 0;
      for (int i = 0; i < TAPS; i++)
        if (i != MAIN) begin
          stepped_sum += magnitude(limit(taps[i] - settings_now.tap_step * sign_of(trial.result.residual[i]), -512, 511));
          old_sum += magnitude(taps[i]);
        end
      full = settings_now.main_floor + (rule == 3 ? stepped_sum : old_sum);
      settings = settings_now;
      settings.full_scale = full;
      trial = model_state[lane];
      trial.taps = taps;
      step_lane(trial, model_replica[lane], lane_cursor[lane], settings, strobed);
      found = strobed && trial.rule == rule && full < 4096;
    end
    if (!found) begin
      fail($sformatf("no boundary case found for rule %0d", rule));
      return;
    end
    set_taps(lane, taps);
    register_write(ADDRESS_FULL_SCALE, full);
    base = strobe_count[lane];
    start_lanes('{lane}, 0);
    wait_strobes(lane, base + 1, 4000);
    drain_checkers();
    used = model_state[lane].rule;
    stop_lanes();
    if (used != rule)
      fail($sformatf("boundary case for rule %0d used rule %0d", rule, used));
  endtask

  // full-scale clamp
  task automatic test_clamp();
    int lanes [$];
    int taps [TAPS];
    int first;
    int base;
    int floor_value;
    int full_scale;
    int replica [SAMPLES];
    int pinned;
    lanes = '{0, 1, 2, 3};

    // the non-main sum is above the new full scale
    register_write(ADDRESS_FULL_SCALE, 730);
    write_settings(2, 0, 0, 'h84);
    load_lane(0, 8, 1.0, 0.0, 3000.0, 2.5, 900.0);
    taps = '{0, 0, -100, 380, -250, 0, 0, 0};
    set_taps(0, taps);
    first = strobe_count[0];
    start_lanes('{0}, 0);
    wait_strobes(0, first + 2, 4000);
    register_write(ADDRESS_FULL_SCALE, 300);
    wait_strobes(0, first + 6, 6000);
    register_write(ADDRESS_MAIN_FLOOR, 200);
    wait_strobes(0, first + 26, 16000);
    stop_lanes();

    // exactly on the limits of rules 3 and 4
    register_write(ADDRESS_MAIN_FLOOR, 40);
    for (int i = 0; i < 3; i++) begin
      clamp_boundary(0, 3);
      clamp_boundary(0, 4);
    end
    note($sformatf("directed clamp rules: 2:%0d 3:%0d 4:%0d 5:%0d", rule_hits[2], rule_hits[3], rule_hits[4],
                   rule_hits[5]));

    // taps at the ends of their range under a flat replica, whose eye is closed far beyond the height's range
    register_write(ADDRESS_FULL_SCALE, 4095);
    for (int direction = 0; direction < 2; direction++) begin
      for (int n = 0; n < SAMPLES; n++)
        replica[n] = direction == 0 ? 20000 : -20000;
      load_replica(0, replica);
      model_load(0, replica);
      taps = '{0, 0, 511, 100, -512, 0, 0, 0};
      set_taps(0, taps);
      base = strobe_count[0];
      start_lanes('{0}, 0);
      wait_strobes(0, base + 1, 4000);
      stop_lanes();
      pinned = direction == 0 ? pin_tap(0, 4) : pin_tap(0, 2);
      if (pinned != (direction == 0 ? -512 : 511))
        fail($sformatf("tap stepped beyond its range reads %0d", pinned));
      if (model_state[0].result.eye_height != -32768 || model_state[0].result.width != 0)
        fail("flat replica does not close the eye in the reference");
      expect_register(lane_address(0, OFFSET_EYE_HEIGHT), model_state[0].result.eye_height, "EYE_HEIGHT of a closed eye");
      expect_register(lane_address(0, OFFSET_EYE_WIDTH), model_state[0].result.width, "EYE_WIDTH of a closed eye");
    end

    // random limits, steps and taps on four lanes
    load_lane(1, 30, 0.8, 0.2, 1500.0, 1.2, 600.0);
    load_lane(2, 60, 1.1, -0.1, 500.0, 2.5, 200.0);
    load_lane(3, 120, 0.7, 0.3, 2000.0, 1.0, 1200.0);
    for (int round = 0; round < 6; round++) begin
      floor_value = $urandom_range(300);
      full_scale = $urandom_range(3) == 0 ? $urandom_range(floor_value) : $urandom_range(1200, floor_value);
      register_write(ADDRESS_MAIN_FLOOR, floor_value);
      register_write(ADDRESS_FULL_SCALE, full_scale);
      register_write(ADDRESS_STEP, $urandom_range(15, 1));
      foreach (lanes[i]) begin
        for (int t = 0; t < TAPS; t++)
          taps[t] = $urandom_range(1) ? 0 : $urandom_range(500) - 250;
        taps[MAIN] = $urandom_range(511);
        set_taps(lanes[i], taps);
      end
      base = strobe_count[3];
      start_lanes(lanes, 0);
      wait_strobes(3, base + 2, 8000);
      if ($urandom_range(1))
        register_write(ADDRESS_FULL_SCALE, $urandom_range(1100));
      else
        register_write(ADDRESS_MAIN_FLOOR, $urandom_range(400));
      wait_strobes(3, base + 5, 8000);
      stop_lanes();
    end
    note($sformatf("clamp rules over the run: 2:%0d 3:%0d 4:%0d 5:%0d", rule_hits[2], rule_hits[3], rule_hits[4],
                   rule_hits[5]));
    for (int rule = 2; rule <= 5; rule++)
      if (rule_hits[rule] == 0)
        fail($sformatf("clamp rule %0d never used", rule));
  endtask

  // replica writes and reads of the other lane of an SRAM while the evaluated lane's reads take its port
  task automatic shared_port_accesses(int evaluated);
    int other;
    int word;
    int command;
    int shared_words [4][16];
    int samples [16];
    ring_packet writes [$];
    ring_packet first;
    ring_packet poll;
    ring_packet staging_reads [16];
    bit redo;
    other = evaluated ^ 1;
    lock_memory();
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 16; j++)
        shared_words[w][j] = $urandom_range(65535) - 32768;
      write_replica_word(other, w, shared_words[w]);
    end

    // even trials write a word, odd trials read it back
    for (int trial = 0; trial < 32; trial++) begin
      repeat ($urandom_range(40)) @(posedge core_clk);
      word = (trial / 2) % 4;
      writes.delete();
      if (trial % 2 == 0) begin
        for (int j = 0; j < 16; j++) begin
          samples[j] = $urandom_range(65535) - 32768;
          writes.push_back(post(1, ADDRESS_STAGING + j, samples[j] & 'hffff));
        end
      end
      command = ((trial % 2 == 0 ? OPERATION_REPLICA_WRITE : OPERATION_REPLICA_READ) << 14) | (other << 11) | word;
      first = post(1, ADDRESS_MEMORY_COMMAND, command);
      poll = post(0, ADDRESS_STATUS, 0);
      if (trial % 2 == 1)
        for (int j = 0; j < 16; j++)
          staging_reads[j] = post(0, ADDRESS_STAGING + j, 0);
      wait_packet(trial % 2 == 1 ? staging_reads[15] : poll);
      redo = first.status != STATUS_ACCEPTED || poll.status != STATUS_ACCEPTED || poll.answer[2][8];
      foreach (writes[j])
        if (writes[j].status != STATUS_ACCEPTED)
          redo = 1;
      if (trial % 2 == 1)
        for (int j = 0; j < 16; j++)
          if (staging_reads[j].status != STATUS_ACCEPTED)
            redo = 1;
      if (trial % 2 == 0) begin
        if (redo)
          write_replica_word(other, word, samples);
        for (int j = 0; j < 16; j++) begin
          shared_words[word][j] = samples[j];
          staging_shadow[j] = samples[j];
          register_shadow[ADDRESS_STAGING + j] = samples[j] & 'hffff;
        end
      end else if (redo) begin
        memory_command(OPERATION_REPLICA_READ, other, word);
        for (int j = 0; j < 16; j++)
          expect_register(ADDRESS_STAGING + j, shared_words[word][j], "replica read beside an evaluation");
      end else begin
        for (int j = 0; j < 16; j++)
          if (staging_reads[j].answer[2] != (shared_words[word][j] & 'hffff))
            fail($sformatf("replica word %0d of lane %0d beside an evaluation of lane %0d: sample %0d reads %h, expected %h",
                           word, other, evaluated, j, staging_reads[j].answer[2], shared_words[word][j] & 'hffff));
      end
      if (trial % 2 == 1)
        for (int j = 0; j < 16; j++) begin
          staging_shadow[j] = shared_words[word][j];
          register_shadow[ADDRESS_STAGING + j] = shared_words[word][j] & 'hffff;
        end
    end
    memory_locked = 0;
    register_shadow[ADDRESS_MEMORY_COMMAND] = command & 'hf8ff;
  endtask

  // ring protocol and register map
  task automatic test_ring();
    int addresses [$];
    int others [$];
    int value;
    int data;
    int address;
    int busy_by_gap [9];
    int pairs_by_gap [9];
    int write_value [2];
    ring_packet first;
    ring_packet second;
    ring_packet third;
    ring_packet packets [$];
    ring_packet packet;
    int replica [SAMPLES];
    int samples [16];
    bit conclusive;
    int command;
    random_status_bits = 1;

    // reset values of every register
    listed_addresses(addresses);
    check_registers(addresses, "after reset");
    others = '{'h0d, 'h0e, 'h0f, 'h20, 'h3f, 'hc0, 'hff, 'h100, 'h1000, 'h8000, 'hffff};
    check_registers(others, "unlisted after reset");

    // read-only and unlisted addresses ignore writes
    foreach (others[i])
      register_write(others[i], $urandom);
    for (address = ADDRESS_ID; address <= ADDRESS_SWEEP_COUNT; address++)
      if (writable_mask(address) == 0)
        register_write(address, $urandom);
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = OFFSET_EYE_HEIGHT; offset <= OFFSET_CONVERGE_STATE; offset++)
        register_write(lane_address(lane, offset), $urandom);
    check_registers(addresses, "after writes to read-only registers");
    check_registers(others, "unlisted after writes");

    // runs of one to four writes to one register, then a read
    for (int run = 1; run <= 4; run++) begin
      address = run % 2 ? ADDRESS_CURSOR_TARGET : ADDRESS_STAGING + run;
      for (int i = 0; i < run; i++)
        register_write(address, $urandom);
      expect_register(address, register_shadow[address], $sformatf("after %0d writes", run));
    end

    // every writable register
    register_write(ADDRESS_FULL_SCALE, $urandom);
    register_write(ADDRESS_MAIN_FLOOR, $urandom);
    register_write(ADDRESS_CURSOR_TARGET, $urandom);
    register_write(ADDRESS_CONVERGE_THRESHOLD, $urandom);
    register_write(ADDRESS_CONVERGE_CONFIG, $urandom);
    register_write(ADDRESS_STEP, $urandom);
    for (int j = 0; j < 16; j++)
      register_write(ADDRESS_STAGING + j, $urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < TAPS; i++)
        write_tap(lane, i, $urandom);
      register_write(lane_address(lane, OFFSET_CURSOR_UI), lane == 0 ? 0 : lane == 1 ? 2 : lane == 2 ? 124 :
                     lane == 3 ? 'hffff : lane == 4 ? 3 : lane == 5 ? 123 : $urandom_range(123, 3));
      register_write(lane_address(lane, OFFSET_PHASE), $urandom);
    end
    check_registers(addresses, "after writes");

    // an enabled lane ignores TAP, CURSOR_UI and PHASE writes
    register_write(ADDRESS_CONTROL, 'h0a4);
    write_tap(2, 1, pin_tap(2, 1) + 5);
    write_tap(5, 6, pin_tap(5, 6) - 3);
    register_write(lane_address(7, OFFSET_CURSOR_UI), lane_cursor[7] == 40 ? 41 : 40);
    register_write(lane_address(2, OFFSET_PHASE), register_shadow[lane_address(2, OFFSET_PHASE)] ^ 1);
    check_registers(addresses, "writes to enabled lanes");
    register_write(ADDRESS_CONTROL, 0);

    // histogram clear and read
    histogram_read(1, 5, 1, value);
    histogram_read(1, 5, 0, value);
    if (value != 0)
      fail($sformatf("histogram bin read %0d after read and clear", value));
    register_shadow[ADDRESS_HISTOGRAM_LOW] = 0;
    register_shadow[ADDRESS_HISTOGRAM_HIGH] = 0;
    register_shadow[ADDRESS_MEMORY_COMMAND] = (OPERATION_HISTOGRAM_READ << 14) | (1 << 11) | 5;

    // replica write and read back through the staging registers
    for (int j = 0; j < 16; j++)
      samples[j] = $urandom_range(65535) - 32768;
    lock_memory();
    write_replica_word(4, 7, samples);
    for (int j = 0; j < 16; j++)
      register_write(ADDRESS_STAGING + j, $urandom);
    memory_command(OPERATION_REPLICA_READ, 4, 7);
    memory_locked = 0;
    for (int j = 0; j < 16; j++) begin
      expect_register(ADDRESS_STAGING + j, samples[j], $sformatf("replica read back sample %0d", j));
      staging_shadow[j] = samples[j];
      register_shadow[ADDRESS_STAGING + j] = samples[j] & 'hffff;
    end
    register_shadow[ADDRESS_MEMORY_COMMAND] = (OPERATION_REPLICA_READ << 14) | (4 << 11) | 7;
    check_registers(addresses, "after memory commands");

    // a memory command write while a replica write waits for an evaluation of its lane is ignored
    for (int i = 0; i < SAMPLES; i++)
      replica[i] = 0;
    write_settings(1, 1, 0, 'h84);
    load_replica(2, replica);
    model_load(2, replica);
    write_tap(2, MAIN, 100);
    start_lanes('{2}, 0);
    conclusive = 0;
    for (int attempt = 0; attempt < 8 && !conclusive; attempt++) begin
      wait_strobes(2, strobe_count[2] + 1, 3000);
      repeat (20) @(posedge core_clk);
      lock_memory();
      command = (OPERATION_REPLICA_WRITE << 14) | (2 << 11) | 3;
      first = post(1, ADDRESS_MEMORY_COMMAND, command);
      second = post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_HISTOGRAM_READ << 14) | (6 << 11) | 9);
      third = post(0, ADDRESS_STATUS, 0);
      wait_packet(third);
      if (first.status == STATUS_ACCEPTED && second.status == STATUS_ACCEPTED && third.status == STATUS_ACCEPTED &&
          third.answer[2][8]) begin
        conclusive = 1;
        expect_register(ADDRESS_MEMORY_COMMAND, command & 'hf8ff, "MEMORY_COMMAND written while busy");
        expect_register(ADDRESS_HISTOGRAM_LOW, register_shadow[ADDRESS_HISTOGRAM_LOW],
                        "HISTOGRAM_LOW after an ignored command");
        wait_memory_idle();
      end else begin
        wait_memory_idle();
        register_read(ADDRESS_HISTOGRAM_LOW, value);
        register_shadow[ADDRESS_HISTOGRAM_LOW] = value;
        register_known[ADDRESS_HISTOGRAM_HIGH] = 0;
        if (second.status == STATUS_ACCEPTED)
          command = (OPERATION_HISTOGRAM_READ << 14) | (6 << 11) | 9;
      end
      memory_locked = 0;
    end
    if (!conclusive)
      fail("no memory command write reached the register while a replica write was waiting");

    shared_port_accesses(2);
    stop_lanes();
    load_replica(6, replica);
    model_load(6, replica);
    write_tap(6, MAIN, 100);
    start_lanes('{6}, 0);
    shared_port_accesses(6);
    stop_lanes();
    forget_lane(2);
    forget_lane(6);
    register_known[ADDRESS_SWEEP_COUNT] = 0;
    check_registers(addresses, "after the busy memory command");

    // request spacing: the second request of a pair completes once with its own data or is refused
    for (int gap = 0; gap <= 8; gap++) begin
      busy_by_gap[gap] = 0;
      pairs_by_gap[gap] = 0;
      for (int kind = 0; kind < 4; kind++)
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          repeat (14) @(posedge ring_clk);
          write_value[0] = $urandom & 'hffff;
          write_value[1] = $urandom & 'hffff;
          first = post(kind < 2, ADDRESS_STAGING + 2 * kind, write_value[0]);
          second = post(kind % 2 == 0, ADDRESS_STAGING + 2 * kind + 1, write_value[1], gap);
          wait_packet(second);
          pairs_by_gap[gap]++;
          if (first.status == STATUS_ACCEPTED) begin
            if (kind < 2)
              after_write(ADDRESS_STAGING + 2 * kind, write_value[0]);
            else if (first.answer[2] != register_shadow[ADDRESS_STAGING + 2 * kind])
              fail($sformatf("read at gap %0d returned %h, expected %h", gap, first.answer[2],
                             register_shadow[ADDRESS_STAGING + 2 * kind]));
          end else begin
            fail($sformatf("first request of a pair refused with status %0d", first.status));
          end
          if (second.status == STATUS_ACCEPTED) begin
            if (kind % 2 == 0)
              after_write(ADDRESS_STAGING + 2 * kind + 1, write_value[1]);
            else if (second.answer[2] != register_shadow[ADDRESS_STAGING + 2 * kind + 1])
              fail($sformatf("second read at gap %0d returned %h, expected %h", gap, second.answer[2],
                             register_shadow[ADDRESS_STAGING + 2 * kind + 1]));
          end else if (second.status == STATUS_BUSY) begin
            busy_by_gap[gap]++;
          end else begin
            fail($sformatf("second request at gap %0d answered with status %0d", gap, second.status));
          end
          expect_register(ADDRESS_STAGING + 2 * kind, register_shadow[ADDRESS_STAGING + 2 * kind],
                          $sformatf("first register of a pair at gap %0d", gap));
          expect_register(ADDRESS_STAGING + 2 * kind + 1, register_shadow[ADDRESS_STAGING + 2 * kind + 1],
                          $sformatf("second register of a pair at gap %0d", gap));
        end
    end
    for (int gap = 0; gap <= 8; gap++)
      note($sformatf("gap of %0d idle flits: %0d of %0d second requests busy", gap, busy_by_gap[gap],
                     pairs_by_gap[gap]));

    // three requests back to back
    for (int i = 0; i < 4; i++) begin
      repeat (14) @(posedge ring_clk);
      packets.delete();
      for (int j = 0; j < 3; j++)
        packets.push_back(post(1, ADDRESS_STAGING + 8 + j, $urandom & 'hffff, j == 0 ? 4 : i));
      wait_packets(packets);
      for (int j = 0; j < 3; j++)
        if (packets[j].status == STATUS_ACCEPTED)
          after_write(ADDRESS_STAGING + 8 + j, packets[j].flit[2]);
      for (int j = 0; j < 3; j++)
        expect_register(ADDRESS_STAGING + 8 + j, register_shadow[ADDRESS_STAGING + 8 + j], "back-to-back writes");
    end

    // packets for other nodes, answers of other nodes, and requests to this node, with no idle flits between
    packets.delete();
    for (int i = 0; i < 24; i++) begin
      packet = new;
      case (i % 3)
        0: packet.flit[0] = {1'b1, 1'($urandom), 6'($urandom_range(63, 1)), 8'($urandom)};
        1: packet.flit[0] = {1'b0, 15'($urandom)};
        default: packet = make_request(0, ADDRESS_ID, 0, 0);
      endcase
      if (i % 3 != 2) begin
        packet.flit[1] = 16'($urandom);
        packet.flit[2] = 16'($urandom);
        packet.flit[3] = 16'($urandom);
        packet.gap = $urandom_range(1);
      end else begin
        packet.gap = 8;
      end
      ring_waiting.push_back(packet);
      packets.push_back(packet);
    end
    wait_packets(packets);
    foreach (packets[i])
      if (i % 3 == 2 && packets[i].status == STATUS_ACCEPTED && packets[i].answer[2] != 'h4c54)
        fail($sformatf("ID read between passing packets returned %h", packets[i].answer[2]));

    // a cycle without ring_in_valid restarts the flit count
    for (int length = 1; length <= 3; length++) begin
      repeat (14) @(posedge ring_clk);
      packet = new;
      packet.length = length;
      packet.flit[0] = {1'b0, 15'($urandom)};
      packet.flit[1] = {1'b1, 1'b1, 6'd0, 8'($urandom)};
      packet.flit[2] = 16'(ADDRESS_STAGING + 3);
      packet.flit[3] = 16'h0;
      packet.gap = 4;
      ring_waiting.push_back(packet);
      data = $urandom & 'hffff;
      first = post(1, ADDRESS_STAGING + 4, data, 1);
      wait_packet(first);
      if (first.status == STATUS_ACCEPTED)
        after_write(ADDRESS_STAGING + 4, data);
      else
        fail($sformatf("request after a fragment of %0d flits refused with status %0d", length, first.status));
      expect_register(ADDRESS_STAGING + 3, register_shadow[ADDRESS_STAGING + 3], "register named in a fragment");
      expect_register(ADDRESS_STAGING + 4, register_shadow[ADDRESS_STAGING + 4], "write after a fragment");
    end

    check_registers(addresses, "at the end");
    random_status_bits = 0;
  endtask

  // resets
  bit background_on = 0;
  bit background_running = 0;

  task automatic background_traffic();
    ring_packet write;
    ring_packet read;
    int address;
    int data;
    background_running = 1;
    while (background_on) begin
      address = ADDRESS_STAGING + 12 + $urandom_range(3);
      data = $urandom & 'hffff;
      write = post(1, address, data);
      wait_packet(write);
      if (write.status == STATUS_ACCEPTED) begin
        read = post(0, address, 0);
        wait_packet(read);
        if (read.status == STATUS_ACCEPTED && read.answer[2] != data && core_fall_time < write.header_time)
          fail($sformatf("STAGING[%0d] reads %h after a write of %h accepted at %0.3f ns (read at %0.3f ns, core reset %0.3f to %0.3f ns)",
                         address - ADDRESS_STAGING, read.answer[2], data, write.header_time, read.header_time,
                         core_fall_time, core_rise_time));
      end
    end
    background_running = 0;
  endtask

  task automatic background_start();
    background_on = 1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic background_stop();
    background_on = 0;
    while (background_running)
      @(posedge ring_clk);
  endtask

  // checks that each lane counted a prefix of its reports taken before the cut and all those after
  task automatic check_prefix(int lanes [$], int start, realtime cut, bit cut_reports, bit core_cut,
                              int applied_before [LANES]);
    int pre [$];
    int post_reports [$];
    longint counts [$];
    int lane_list [$];
    int bin_list [$];
    longint observed [256];
    longint expected [256];
    int value;
    int found;
    int lower;
    bit match;
    foreach (lanes[i])
      foreach (lane_bins[lanes[i]][j]) begin
        lane_list.push_back(lanes[i]);
        bin_list.push_back(lane_bins[lanes[i]][j]);
      end
    histogram_read_bins(lane_list, bin_list, counts);
    foreach (lanes[i]) begin
      pre.delete();
      post_reports.delete();
      for (int n = start; n < reports_all.size(); n++)
        if (reports_all[n].lane == lanes[i] && !reports_all[n].discarded) begin
          if (reports_all[n].taken < cut)
            pre.push_back(n);
          else
            post_reports.push_back(n);
        end
      for (int bin = 0; bin < 256; bin++)
        observed[bin] = -1;
      foreach (lane_list[k])
        if (lane_list[k] == lanes[i])
          observed[bin_list[k]] = counts[k];
      lower = 0;
      foreach (pre[k])
        if (!cut_reports || reports_all[pre[k]].taken < cut - 200.0)
          lower = k + 1;
      found = -1;
      for (int prefix = pre.size(); prefix >= lower && found < 0; prefix--) begin
        for (int bin = 0; bin < 256; bin++)
          expected[bin] = 0;
        for (int k = 0; k < prefix; k++)
          expected[reports_all[pre[k]].bin]++;
        foreach (post_reports[k])
          expected[reports_all[post_reports[k]].bin]++;
        match = 1;
        for (int bin = 0; bin < 256; bin++)
          if (observed[bin] >= 0 && observed[bin] != expected[bin])
            match = 0;
        if (match)
          found = prefix;
      end
      if (found < 0) begin
        fail($sformatf("lane %0d histogram is no prefix of its %0d reports before the reset and %0d after", lanes[i],
                       pre.size(), post_reports.size()));
        continue;
      end
      register_read(lane_address(lanes[i], OFFSET_APPLIED), value);
      if (core_cut) begin
        if (value != post_reports.size())
          fail($sformatf("APPLIED[%0d] reads %0d after a core reset, %0d reports taken since (first at %0.3f ns, core_rst_n rose at %0.3f ns; histogram prefix %0d of %0d)",
                         lanes[i], value, post_reports.size(), post_reports.size() > 0 ? reports_all[post_reports[0]].taken : 0.0,
                         core_rise_time, found, pre.size()));
      end else if (value != ((applied_before[lanes[i]] + found + post_reports.size()) & 'hffff)) begin
        fail($sformatf("APPLIED[%0d] reads %0d, histogram counted %0d of %0d reports before the reset and %0d after",
                       lanes[i], value - applied_before[lanes[i]], found, pre.size(), post_reports.size()));
      end
    end
  endtask

  task automatic restart_lane_one();
    start_lanes('{1}, 0);
  endtask

  task automatic reset_scenario(string name, bit core, bit rpt, bit ring, int writes_before, real delay, real stagger [3]);
    int report_lanes [$];
    int applied_before [LANES];
    int start;
    realtime cut;
    int value;
    int addresses [$];
    int tap_before;
    int strobes_before;
    ring_packet first_access;
    real longest;
    report_lanes = '{6, 7};
    note($sformatf("reset scenario: %s", name));

    clear_lane_bins(report_lanes);
    foreach (report_lanes[i]) begin
      register_read(lane_address(report_lanes[i], OFFSET_APPLIED), value);
      applied_before[report_lanes[i]] = value;
    end
    start = reports_all.size();
    stream_start(STREAM_RANDOM, report_lanes);
    background_start();
    #(delay);

    // an odd or even number of writes, the last one a TAP write that a replayed request would repeat
    if (writes_before > 0) begin
      background_stop();
      for (int i = 0; i < writes_before; i++)
        write_tap(0, i, $urandom);
      #(60.0);
    end
    tap_before = pin_tap(0, writes_before > 0 ? writes_before - 1 : 0);
    strobes_before = strobe_count[0];

    set_resets(core, rpt, ring, 1'b0);
    cut = core ? core_fall_time : rpt ? rpt_fall_time : ring_fall_time;
    longest = 0.0;
    for (int i = 0; i < 3; i++)
      if (stagger[i] > longest)
        longest = stagger[i];
    fork
      begin
        #(64.0 + stagger[0]);
        if (core)
          set_resets(1, 0, 0, 1'b1);
      end
      begin
        #(64.0 + stagger[1]);
        if (rpt)
          set_resets(0, 1, 0, 1'b1);
      end
      begin
        #(64.0 + stagger[2]);
        if (ring)
          set_resets(0, 0, 1, 1'b1);
        first_access = post(0, ADDRESS_ID, 0, 0);
      end
    join
    if (writes_before > 0)
      background_start();
    #(300.0);
    stream_stop();
    background_stop();
    wait_packet(first_access);
    if (first_access.status == STATUS_ACCEPTED && first_access.answer[2] != 'h4c54)
      fail($sformatf("first access after the reset read ID as %h", first_access.answer[2]));
    #(200.0);
    drain_checkers();

    if (core) begin
      if (strobe_count[0] != strobes_before)
        fail("tap_update of lane 0 after the core reset: a request was replayed");
      reset_shadows();
      for (int j = 12; j < 16; j++)
        register_known[ADDRESS_STAGING + j] = 0;
      addresses = '{ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_FULL_SCALE, ADDRESS_MAIN_FLOOR, ADDRESS_CURSOR_TARGET,
                    ADDRESS_CONVERGE_THRESHOLD, ADDRESS_CONVERGE_CONFIG, ADDRESS_STEP, ADDRESS_MEMORY_COMMAND,
                    ADDRESS_HISTOGRAM_LOW, ADDRESS_HISTOGRAM_HIGH, ADDRESS_SWEEP_COUNT, ADDRESS_STAGING,
                    ADDRESS_STAGING + 11};
      for (int offset = 0; offset < 16; offset++) begin
        addresses.push_back(lane_address(0, offset));
        addresses.push_back(lane_address(1, offset));
      end
      if (core && rpt && ring) begin
        listed_addresses(addresses);
        forget_lane(6);
        forget_lane(7);
      end
      check_registers(addresses, $sformatf("after %s", name));
    end else begin
      if (strobe_count[0] != strobes_before)
        fail($sformatf("tap_update of lane 0 after %s: a request was replayed", name));
      if (writes_before > 0 && pin_tap(0, writes_before - 1) != tap_before)
        fail("TAP changed after a ring reset alone");
    end
    check_prefix(report_lanes, start, cut, core || rpt, core, applied_before);
    if (core)
      restart_lane_one();
  endtask

  task automatic test_resets();
    real stagger [3];
    bit core;
    bit rpt;
    bit ring;
    int pick;
    lane_bins[6] = '{10, 200};
    lane_bins[7] = '{50, 131};
    stagger = '{0.0, 0.0, 0.0};

    // lane 1 evaluates through the resets that leave the core running
    load_lane(1, 8, 1.0, 0.0, 700.0, 1.6, 350.0);
    write_tap(1, MAIN, 150);
    restart_lane_one();

    reset_scenario("rpt_rst_n alone", 0, 1, 0, 0, 300.0, stagger);
    reset_scenario("ring_rst_n alone after one write", 0, 0, 1, 1, 250.0, stagger);
    reset_scenario("ring_rst_n alone after two writes", 0, 0, 1, 2, 250.0, stagger);
    register_write(ADDRESS_CONTROL, 'h102);
    reset_scenario("core_rst_n alone after one write", 1, 0, 0, 1, 250.0, stagger);
    register_write(ADDRESS_CONTROL, 'h102);
    reset_scenario("core_rst_n alone after two writes", 1, 0, 0, 2, 250.0, stagger);
    reset_scenario("all resets together", 1, 1, 1, 0, 350.0, stagger);

    // random subsets from random starts, released in random order
    for (int i = 0; i < 10; i++) begin
      pick = $urandom_range(7, 1);
      core = pick[0];
      rpt = pick[1];
      ring = pick[2];
      for (int j = 0; j < 3; j++)
        stagger[j] = $urandom_range(2) == 0 ? 0.0 : $urandom_range(40) * 0.73;
      reset_scenario($sformatf("random resets core %0d rpt %0d ring %0d", core, rpt, ring), core, rpt, ring, 0,
                     100.0 + $urandom_range(400), stagger);
    end
    stop_lanes();
  endtask

  // resets in each cycle of a transfer between clocks
  task automatic wait_report_taken(int count_before);
    int guard;
    guard = 0;
    while (reports_all.size() <= count_before && guard < 2000) begin
      @(posedge rpt_clk);
      guard++;
    end
    if (reports_all.size() <= count_before)
      fail("report never taken");
  endtask

  task automatic test_reset_cycles();
    longint count;
    int value;
    int applied;
    int outcome [2];
    int taken_before;
    realtime taken;
    logic [63:0] report;
    ring_packet packet;
    int old_tap;
    int new_tap;
    int strobes_before;
    int strobes;
    realtime reference;
    real delay;
    real calibration;
    int staged;

    // rpt_rst_n across a report crossing into the core
    outcome = '{0, 0};
    for (int step = 0; step < 16; step++) begin
      histogram_read(6, 77, 1, count);
      register_read(lane_address(6, OFFSET_APPLIED), applied);
      taken_before = reports_all.size();
      report = make_report(6, $urandom_range(3), $urandom_range(8190), 77 - 128, 1'($urandom_range(1)), '0);
      report_waiting.push_back(report);
      wait_report_taken(taken_before);
      taken = reports_all[taken_before].taken;
      wait_until(taken + step * 0.75 * core_period + 0.2);
      pulse_resets(0, 1, 0, 64.0);
      #(150.0);
      histogram_read(6, 77, 0, count);
      register_read(lane_address(6, OFFSET_APPLIED), value);
      if (count > 1)
        fail($sformatf("report counted %0d times across rpt_rst_n", count));
      else
        outcome[count]++;
      if (((value - applied) & 'hffff) != count)
        fail($sformatf("report counted %0d times in the histogram and applied %0d times", count, value - applied));
    end
    note($sformatf("rpt_rst_n across a report: %0d discarded, %0d completed", outcome[0], outcome[1]));

    // core_rst_n in each cycle of the crossing and the histogram read-modify-write
    outcome = '{0, 0};
    for (int step = 0; step < 28; step++) begin
      histogram_read(6, 77, 1, count);
      taken_before = reports_all.size();
      report = make_report(6, $urandom_range(3), $urandom_range(8190), 77 - 128, 1'($urandom_range(1)), '0);
      report_waiting.push_back(report);
      wait_report_taken(taken_before);
      taken = reports_all[taken_before].taken;
      wait_until(taken + step * 0.75 * core_period + 0.2);
      pulse_resets(1, 0, 0, 64.0);
      #(100.0);
      drain_checkers();
      reset_shadows();
      histogram_read(6, 77, 0, count);
      if (count > 1)
        fail($sformatf("report counted %0d times across core_rst_n", count));
      else
        outcome[count]++;
    end
    note($sformatf("core_rst_n across a report: %0d lost, %0d counted", outcome[0], outcome[1]));

    // ring_rst_n across a TAP write crossing to the core
    outcome = '{0, 0};
    for (int step = 0; step < 12; step++) begin
      for (int i = 0; i <= step % 2; i++)
        register_write(ADDRESS_STAGING + 5, $urandom);
      old_tap = pin_tap(0, 2);
      new_tap = old_tap == 77 ? -78 : 77;
      strobes_before = strobe_count[0];
      lane_mode[0] = LANE_FREE;
      packet = post(1, lane_address(0, 2), new_tap & 'h3ff);
      while (ring_flight.size() == 0 || ring_flight[ring_flight.size() - 1] != packet)
        @(posedge ring_clk);
      wait_until(packet.header_time + step * ring_period + 0.6);
      pulse_resets(0, 0, 1, 64.0);
      wait_packet(packet);
      #(100.0);
      strobes = strobe_count[0] - strobes_before;
      if (strobes > 1)
        fail($sformatf("TAP write across ring_rst_n gave %0d strobes", strobes));
      else
        outcome[strobes]++;
      if (strobes == 1 && pin_tap(0, 2) != new_tap || strobes == 0 && pin_tap(0, 2) != old_tap)
        fail($sformatf("TAP write across ring_rst_n: %0d strobes and tap %0d", strobes, pin_tap(0, 2)));
      if (packet.status == STATUS_ACCEPTED && strobes != 1)
        fail("TAP write answered accepted but not done");
      drain_checkers();
      lane_mode[0] = LANE_WRITES;
      expect_register(lane_address(0, 2), pin_tap(0, 2) & 'h3ff, "TAP after ring_rst_n");
      expect_register(ADDRESS_STAGING + 5, register_shadow[ADDRESS_STAGING + 5], "register written before ring_rst_n");
      #(100.0);
      if (strobe_count[0] != strobes_before + strobes)
        fail("TAP write replayed after ring_rst_n");
    end
    note($sformatf("ring_rst_n across a TAP write: %0d not done, %0d done", outcome[0], outcome[1]));

    // core_rst_n across a TAP write crossing to the core
    outcome = '{0, 0};
    for (int step = 0; step < 12; step++) begin
      for (int i = 0; i <= step % 2; i++)
        register_write(ADDRESS_STAGING + 5, $urandom);
      strobes_before = strobe_count[0];
      lane_mode[0] = LANE_FREE;
      packet = post(1, lane_address(0, 2), 77);
      while (ring_flight.size() == 0 || ring_flight[ring_flight.size() - 1] != packet)
        @(posedge ring_clk);
      wait_until(packet.header_time + step * 2.1 + 0.3);
      pulse_resets(1, 0, 0, 64.0);
      wait_packet(packet);
      #(100.0);
      strobes = strobe_count[0] - strobes_before;
      if (strobes > 1)
        fail($sformatf("TAP write across core_rst_n gave %0d strobes", strobes));
      else
        outcome[strobes]++;
      drain_checkers();
      reset_shadows();
      expect_register(lane_address(0, 2), 0, "TAP after core_rst_n");
      expect_register(ADDRESS_STAGING + 5, 0, "register written before core_rst_n");
      #(100.0);
      if (strobe_count[0] != strobes_before + strobes)
        fail("TAP write replayed after core_rst_n");
    end
    note($sformatf("core_rst_n across a TAP write: %0d strobes before the reset in %0d writes", outcome[1], 12));

    // core_rst_n in each cycle of a tap update
    load_lane(1, 8, 1.0, 0.0, 700.0, 1.6, 350.0);
    calibration = -1.0;
    outcome = '{0, 0};
    for (int step = -1; step < 24; step++) begin
      strobes_before = strobe_count[1];
      model_attach(1, 0);
      staged = 0;
      do begin
        packet = post(1, ADDRESS_CONTROL, 'h102);
        wait_packet(packet);
        staged++;
      end while (packet.status != STATUS_ACCEPTED && staged < 50);
      after_write(ADDRESS_CONTROL, 'h102);
      reference = packet.header_time;
      if (step < 0) begin
        wait_strobes(1, strobes_before + 1, 3000);
        calibration = $realtime - reference;
        #(50.0);
      end else begin
        delay = calibration + (-14.0 + step * 2.0 / 3.0) * core_period;
        wait_until(reference + delay);
      end
      pulse_resets(1, 0, 0, 64.0);
      #(60.0);
      drain_checkers();
      strobes = strobe_count[1] - strobes_before;
      if (step >= 0)
        outcome[strobes > 0 ? 1 : 0]++;
      reset_shadows();
      #(40.0);
      if (strobe_count[1] != strobes_before + strobes)
        fail("tap_update after the core reset released");
    end
    note($sformatf("core_rst_n around a tap update: %0d before the strobe, %0d after", outcome[0], outcome[1]));
  endtask

  // rpt_clk off its nominal rate, refinements on
  task automatic test_ppm();
    int lanes [$];
    int stream [$];
    int all [$];
    int base;
    lanes = '{1, 4, 6};
    stream = '{1, 4, 6, 1, 4, 6, 2, 7};
    for (int lane = 0; lane < LANES; lane++)
      all.push_back(lane);

    write_settings(1, 1, 0, 'h84);
    load_lane(1, 10, 1.0, 0.05, 700.0, 1.6, 350.0);
    load_lane(4, 40, 0.85, -0.1, 900.0, 1.3, 250.0);
    load_lane(6, 90, 1.1, 0.2, 600.0, 2.0, 400.0);
    foreach (lanes[i])
      write_tap(lanes[i], MAIN, 180);
    model_reads_eye[4] = 1;

    stream_start(STREAM_RANDOM, stream);
    repeat (200) @(posedge core_clk);
    base = strobe_count[6];
    start_lanes(lanes, 1);
    wait_strobes(6, base + 16, 50000);
    stream_stop();
    stop_lanes();
    check_counters(all);
    note($sformatf("%0d reports, rpt_ready high in %0d of %0d valid cycles, %0d eye checks", reports_all.size(),
                   ready_cycles, valid_cycles, eye_checks));
  endtask

  // a ring replica write of the word that a refinement is changing
  task automatic collision_trial(real delay, bit other_word, output int outcome);
    int phase;
    int word;
    int target;
    int old_word [16];
    int new_word [16];
    int stepped [SAMPLES];
    int samples [16];
    int replica [SAMPLES];
    logic [63:0] report;
    ring_packet command;
    realtime start;
    int taken_before;
    report_t taken;
    bit old_ok;
    bit new_ok;
    bit stepped_ok;
    int value;

    phase = $urandom_range(3);
    word = word_counter[2][phase];
    target = other_word ? word ^ 1 : word;

    // word holds old data, staging then holds new data
    lock_memory();
    for (int j = 0; j < 16; j++) begin
      if (j % 4 == phase) begin
        old_word[j] = $urandom_range(20000) - 10000;
        register_write(ADDRESS_STAGING + j, old_word[j] & 'hffff);
      end else begin
        old_word[j] = staging_shadow[j];
      end
    end
    memory_command(OPERATION_REPLICA_WRITE, 2, word);
    if (other_word)
      memory_command(OPERATION_REPLICA_WRITE, 2, target);
    for (int j = 0; j < 16; j++) begin
      new_word[j] = old_word[j];
      if (j % 4 == phase) begin
        new_word[j] = $urandom_range(20000) - 10000;
        register_write(ADDRESS_STAGING + j, new_word[j] & 'hffff);
      end
    end

    report = make_report(2, phase, $urandom_range(8191), $urandom_range(255) - 128, 1'($urandom_range(1)), '0);
    taken_before = reports_all.size();
    start = $realtime + 80.0;
    fork
      begin
        wait_until(start);
        command = post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_REPLICA_WRITE << 14) | (2 << 11) | target);
      end
      begin
        wait_until(start + delay);
        report_waiting.push_back(report);
      end
    join
    wait_packet(command);
    wait_report_taken(taken_before);
    wait_memory_idle();
    for (int tries = 0; tries < 50; tries++) begin
      register_read(lane_address(2, OFFSET_APPLIED), value);
      if (value == (lane_taken[2] & 'hffff))
        break;
    end
    taken = reports_all[taken_before];
    if (taken.word != word)
      fail("bench word counter disagrees with its own plan");

    // read back the refined word
    memory_command(OPERATION_REPLICA_READ, 2, word);
    for (int j = 0; j < 16; j++) begin
      register_read(ADDRESS_STAGING + j, value);
      samples[j] = int'($signed(value[15:0]));
      staging_shadow[j] = samples[j];
      register_shadow[ADDRESS_STAGING + j] = value;
    end
    memory_locked = 0;

    for (int i = 0; i < SAMPLES; i++)
      stepped[i] = 0;
    for (int j = 0; j < 16; j++)
      stepped[16*word+j] = other_word ? old_word[j] : new_word[j];
    refine(stepped, word, report, taken.cursor_ui, taken.replica_step);
    old_ok = 1;
    new_ok = 1;
    stepped_ok = 1;
    for (int j = 0; j < 16; j++) begin
      if (samples[j] != new_word[j])
        new_ok = 0;
      if (samples[j] != stepped[16*word+j])
        stepped_ok = 0;
    end
    if (command.status != STATUS_ACCEPTED) begin
      note("collision trial skipped, replica write refused");
      outcome = -1;
      return;
    end
    if (other_word) begin
      if (!stepped_ok)
        fail($sformatf("refinement of word %0d lost beside a ring write of word %0d", word, target));
      outcome = 1;
    end else if (stepped_ok) begin
      outcome = 1;
    end else if (new_ok) begin
      outcome = 0;
    end else begin
      outcome = -1;
      fail($sformatf("word %0d after a ring write and a refinement %0.2f ns apart holds neither the ring data nor the ring data with the step (sample %0d: %0d, ring %0d, old %0d)",
                     word, taken.taken - command.header_time, phase, samples[phase], new_word[phase], old_word[phase]));
    end
  endtask

  task automatic test_collision();
    real low;
    real high;
    real middle;
    int outcome;
    int outcomes [2];
    int value;
    outcomes = '{0, 0};

    write_settings(1, 5, 'h40, 'h84);
    register_write(lane_address(2, OFFSET_CURSOR_UI), 20);
    for (int j = 0; j < 16; j++)
      register_write(ADDRESS_STAGING + j, ($urandom_range(8000) - 4000) & 'hffff);

    // find where the order flips, then step through every cycle around it
    low = -60.0;
    high = 60.0;
    collision_trial(low, 0, outcome);
    if (outcome != 0)
      note($sformatf("refinement 60 ns ahead of the ring write gave outcome %0d", outcome));
    collision_trial(high, 0, outcome);
    if (outcome != 1)
      note($sformatf("refinement 60 ns behind the ring write gave outcome %0d", outcome));
    for (int i = 0; i < 7; i++) begin
      middle = (low + high) / 2.0;
      collision_trial(middle, 0, outcome);
      if (outcome == 1)
        high = middle;
      else
        low = middle;
    end
    middle = (low + high) / 2.0;
    note($sformatf("ring write and refinement change order near %0.2f ns", middle));
    for (int i = 0; i < 24; i++) begin
      collision_trial(middle - 4.8 + 0.4 * i, 0, outcome);
      if (outcome >= 0)
        outcomes[outcome]++;
      if (i % 4 == 1)
        collision_trial(middle - 4.8 + 0.4 * i, 1, outcome);
    end
    note($sformatf("around the flip: %0d ring data, %0d ring data with the step", outcomes[0], outcomes[1]));
    register_read(lane_address(2, OFFSET_APPLIED), value);
    if (value != (lane_taken[2] & 'hffff))
      fail($sformatf("APPLIED[2] reads %0d after %0d reports", value, lane_taken[2]));
  endtask

  // random lanes at full rate with bursts, histograms read back exactly
  task automatic test_histogram();
    int all [$];
    longint already_read [LANES][256];
    longint count;
    int lane;
    int bin;
    longint start_cycle;
    for (int l = 0; l < LANES; l++) begin
      all.push_back(l);
      lane_bins[l] = '{(l * 30 + 3) % 256, (l * 30 + 17) % 256, 255 - l, 128 + l};
      for (int b = 0; b < 256; b++)
        already_read[l][b] = 0;
    end

    write_settings(2, 0, 0, 'h84);
    load_lane(0, 8, 1.0, 0.0, 700.0, 1.6, 350.0);
    load_lane(5, 30, 0.9, 0.15, 800.0, 1.4, 300.0);
    write_tap(0, MAIN, 200);
    write_tap(5, MAIN, 170);
    clear_lane_bins(all);
    start_lanes('{0, 5}, 0);

    valid_cycles = 0;
    ready_cycles = 0;
    stream_start(STREAM_BURSTS, all);
    start_cycle = core_cycle;
    while (core_cycle - start_cycle < 7000) begin
      repeat (700) @(posedge core_clk);
      lane = $urandom_range(7);
      bin = lane_bins[lane][$urandom_range(3)];
      histogram_read(lane, bin, 1, count);
      already_read[lane][bin] += count;
    end
    stream_stop();
    stop_lanes();
    note($sformatf("rpt_ready duty %0d%% (%0d of %0d valid cycles), %0d reports", ready_cycles * 100 / valid_cycles,
                   ready_cycles, valid_cycles, reports_all.size()));
    check_lane_bins(all, already_read);
    check_counters(all);
  endtask

  // every report for the one enabled lane
  task automatic hot_lane(int lane, int cursor_ui, int watched_bins [$], int cycles);
    longint already_read [LANES][256];
    longint stop_cycle;
    longint gap;
    longint worst;
    int base;
    int strobes;
    for (int b = 0; b < 256; b++)
      already_read[lane][b] = 0;
    lane_bins[lane] = watched_bins;

    load_lane(lane, cursor_ui, 1.0, 0.1, 700.0, 1.6, 350.0);
    write_tap(lane, MAIN, 220);
    clear_lane_bins('{lane});
    valid_cycles = 0;
    ready_cycles = 0;
    stream_start(STREAM_ROUND_ROBIN, '{lane});
    repeat (100) @(posedge core_clk);
    base = strobe_count[lane];
    start_lanes('{lane}, 0);
    repeat (cycles) @(posedge core_clk);
    stop_cycle = core_cycle;
    stream_stop();
    stop_lanes();

    // the gap after the last strobe counts too, so a lane that never starts again is seen
    strobes = strobe_count[lane] - base;
    worst = 0;
    for (int k = base; k + 1 < strobe_count[lane]; k++) begin
      gap = strobe_history[lane][k+1] - strobe_history[lane][k];
      if (gap > worst)
        worst = gap;
    end
    if (strobes > 0 && stop_cycle - strobe_history[lane][strobe_count[lane] - 1] > worst)
      worst = stop_cycle - strobe_history[lane][strobe_count[lane] - 1];
    note($sformatf("hot lane %0d: %0d strobes, longest gap %0d cycles, rpt_ready duty %0d%%", lane, strobes, worst,
                   ready_cycles * 100 / valid_cycles));
    if (strobes < cycles / 700)
      fail($sformatf("only %0d strobes of hot lane %0d in %0d cycles", strobes, lane, cycles));
    if (worst > 2048)
      fail($sformatf("hot lane %0d waited %0d cycles for a strobe", lane, worst));
    check_lane_bins('{lane}, already_read);
    check_counters('{lane});
  endtask

  // the hold queue fills with parked refinements of the lane while its released ones drain
  task automatic test_hot_lane();
    write_settings(2, 0, 0, 'h84);
    hot_lane(3, 12, '{40, 90, 140, 230}, 8000);
    hot_lane(1, 40, '{20, 70, 160, 250}, 4000);
  endtask

  // one lane's reports with phases 0, 1, 2, 3, ... so every word and phase is refined
  task automatic test_phases();
    int replica [SAMPLES];
    int readback [SAMPLES];
    int blank [SAMPLES];
    logic [63:0] reports [$];
    int value;
    int guard;
    int mismatches;
    int position;
    int phase;
    bit negative;
    int neighbours [2];
    neighbours = '{0, 1};

    write_settings(1, 9, 'h40, 'h84);
    register_write(lane_address(6, OFFSET_CURSOR_UI), 50);
    make_pulse(replica, 50, 1.0, 0.0, 700.0, 1.6, 350.0);
    replica[16*3+1] = 32760;
    replica[16*3+6] = -32762;
    replica[16*20+11] = 32767;
    replica[16*31+15] = -32768;
    replica[16*9+2] = 32766;
    for (int j = 0; j < 16; j++)
      replica[16*5+j] = 32760;
    load_replica(6, replica);
    model_load(6, replica);

    // lanes 0 and 1 share no SRAM with lane 6, so their word counters must ignore its reports
    for (int n = 0; n < SAMPLES; n++)
      blank[n] = 0;
    foreach (neighbours[i]) begin
      load_replica(neighbours[i], blank);
      model_load(neighbours[i], blank);
    end

    // both refinements of word 5 at each phase step its first UI up, into saturation
    for (int i = 0; i < 256; i++) begin
      position = i % 37 == 5 ? 8191 : i % 41 == 7 ? 0 : $urandom_range(8190);
      negative = 1'($urandom_range(1));
      if (i % 128 >= 20 && i % 128 < 24)
        negative = symbol_sign(modulo(report_position(make_report(6, 0, position, 0, 0, '0)) + 50 - 20, PRBS_PERIOD)) < 0;
      reports.push_back(make_report(6, i % 4, position, $urandom_range(255) - 128, negative, 37'({$urandom, $urandom})));
      if (i % 5 == 2)
        reports.push_back(random_report(7));
      if (i % 4 == 1) begin
        phase = $urandom_range(3);
        reports.push_back(make_report(neighbours[(i / 4) % 2], phase, $urandom_range(8190), $urandom_range(255) - 128,
                                      1'($urandom_range(1)), 37'({$urandom, $urandom})));
      end
    end
    send_reports(reports);

    guard = 0;
    do begin
      register_read(lane_address(6, OFFSET_APPLIED), value);
      guard++;
    end while (value != lane_taken[6] && guard < 100);
    if (value != lane_taken[6])
      fail($sformatf("APPLIED[6] reads %0d after %0d reports", value, lane_taken[6]));
    model_advance(6, lane_taken[6]);
    for (int j = 0; j < 4; j++)
      if (model_replica[6][16*5+j] != 32767)
        fail($sformatf("reference did not saturate sample %0d of word 5", j));
    read_replica(6, readback);
    mismatches = 0;
    for (int n = 0; n < SAMPLES; n++)
      if (readback[n] != model_replica[6][n]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("lane 6 sample %0d (word %0d, phase %0d) reads %0d, expected %0d", n, n / 16, n % 4,
                         readback[n], model_replica[6][n]));
      end
    if (mismatches > 0)
      fail($sformatf("%0d of 512 replica samples differ", mismatches));

    // the words that lanes 0 and 1 refined
    foreach (neighbours[i]) begin
      model_advance(neighbours[i], lane_taken[neighbours[i]]);
      read_replica(neighbours[i], readback, 12);
      for (int n = 0; n < 16 * 12; n++)
        if (readback[n] != model_replica[neighbours[i]][n])
          fail($sformatf("lane %0d sample %0d (word %0d, phase %0d) reads %0d, expected %0d", neighbours[i], n, n / 16,
                         n % 4, readback[n], model_replica[neighbours[i]][n]));
    end
    check_counters('{0, 1, 6, 7});
  endtask
