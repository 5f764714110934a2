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
    tap_write_near_update();
  endtask

  // One evaluation of a stopped lane that is disabled while it is evaluated, with a TAP write that lands at an
  // offset from the update's load. The update steps from the start taps, so a write whose strobe comes first is
  // overwritten, and one that lands with the load or later stays on top.
  task automatic tap_write_trial(int lane, int index, int targets [$], inout bit covered [int]);
    lane_state_t state;
    lane_state_t expected;
    bit strobed;
    int value;
    int written [TAPS];
    int on_top [TAPS];
    int first [TAPS];
    int second [TAPS];
    realtime header;
    longint update;
    int target;
    int offset;
    int mark;
    int count;
    ring_packet packet;

    state = model_state[lane];
    for (int i = 0; i < TAPS; i++)
      state.taps[i] = pin_tap(lane, i);
    expected = state;
    step_lane(expected, model_replica[lane], lane_cursor[lane], settings_now, strobed);
    if (!strobed) begin
      fail($sformatf("lane %0d converges in the reference", lane));
      return;
    end
    value = -35;
    while (value == state.taps[index] || value == expected.taps[index])
      value++;
    written = state.taps;
    written[index] = value;
    on_top = expected.taps;
    on_top[index] = value;

    mark = strobe_history[lane].size();
    evaluate_behind(lane, targets, covered, update);
    if (behind_delay > 0) begin
      target = reachable_target(update, targets, covered);
      header = header_for(update + target, $realtime + 2.0 * ring_period);
      before_write(lane_address(lane, index), value & 'h3ff);
      post_at(header, 1, lane_address(lane, index), value & 'h3ff, packet);
      after_write(lane_address(lane, index), value & 'h3ff);
      if (packet.status != STATUS_ACCEPTED)
        fail($sformatf("TAP[%0d][%0d] write answered %0d", lane, index, packet.status));
    end
    while (strobe_history[lane].size() == mark && (behind_delay == 0 || core_cycle < update + 20))
      @(posedge core_clk);
    behind_done(lane, update, mark);

    // outcome
    count = strobe_history[lane].size() - mark;
    for (int i = 0; i < TAPS; i++) begin
      first[i] = count >= 1 ? tap_value(strobe_taps[lane][mark], i) : 0;
      second[i] = count >= 2 ? tap_value(strobe_taps[lane][mark + 1], i) : 0;
    end
    model_state[lane] = expected;
    for (int i = 0; i < TAPS; i++)
      model_state[lane].taps[i] = pin_tap(lane, i);
    if (header == 0.0) begin
      if (count != 1 || !same_taps(first, expected.taps))
        fail($sformatf("lane %0d: %0d strobes, %s, from an evaluation without a write, expected %s", lane, count,
                       taps_text(first), taps_text(expected.taps)));
      return;
    end
    if (count == 2 && same_taps(first, written) && same_taps(second, expected.taps)) begin
      offset = int'(strobe_history[lane][mark] - strobe_history[lane][mark + 1]);
    end else if (count == 2 && same_taps(first, expected.taps) && same_taps(second, on_top)) begin
      offset = int'(strobe_history[lane][mark + 1] - strobe_history[lane][mark]);
    end else if (count == 1 && same_taps(first, on_top)) begin
      offset = 0;
    end else begin
      offset = 1 << 30;
      fail($sformatf("lane %0d: TAP[%0d][%0d] write of %0d planned %0d edges from the update: %0d strobes, %s then %s; expected the write %s then the update %s, or the update then %s",
                     lane, lane, index, value, int'(landing_cycle(header) - update), count,
                     count >= 1 ? taps_text(first) : "none", count >= 2 ? taps_text(second) : "none",
                     taps_text(written), taps_text(expected.taps), taps_text(on_top)));
    end
    if (covered.exists(offset))
      covered[offset] = 1;
  endtask

  // TAP writes to a lane disabled while it is evaluated, from well before its update's load to just after it,
  // with lane 2 running beside
  task automatic tap_write_near_update();
    int lane;
    bit covered [int];
    int targets [$];
    int trials;
    bit left;
    string missed;
    lane = 4;
    targets = '{-60, -30, -12, -11, -10, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2};
    foreach (targets[i])
      covered[targets[i]] = 0;
    lane_mode[lane] = LANE_FREE;
    lane_mode[2] = LANE_FREE;
    calibrate_landing(7);
    companion = 2;
    companion_period = 0;
    behind_delay = 0;
    companion_next = 0;
    register_write(ADDRESS_STEP, 2);
    register_write(ADDRESS_CONVERGE_THRESHOLD, 0);
    register_write(ADDRESS_CONVERGE_CONFIG, 'h13);
    set_taps(lane, '{51, 59, 45, 68, 49, -67, -21, -58});
    register_write(ADDRESS_CONTROL, (1 << companion) | 'h100);
    tap_write_trial(lane, 1, targets, covered);
    for (trials = 0; trials < 3 * targets.size(); trials++) begin
      left = 0;
      foreach (targets[i])
        if (!covered[targets[i]])
          left = 1;
      if (!left)
        break;
      tap_write_trial(lane, 1, targets, covered);
    end
    stop_lanes();
    missed = "";
    foreach (targets[i])
      if (!covered[targets[i]])
        missed = {missed, $sformatf(" %0d", targets[i])};
    if (missed != "")
      fail($sformatf("TAP write beside an update: landing offsets%s never reached", missed));
    note($sformatf("TAP write beside an update: %0d offsets in %0d evaluations", targets.size(), trials));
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

  // One evaluation of a stopped lane queued behind a companion lane that runs throughout, so that its update
  // follows the companion's timing and not the ring's. The lane is enabled to land before a start of the
  // companion, the first whose timing lets a write land exactly at an open target offset from the update, and it
  // is disabled with run kept once its own evaluation has started. Without a known delay the first call
  // measures the delays from the companion's strobe to the update and from the update to the companion's next
  // strobe.
  task automatic evaluate_behind(int lane, int targets [$], bit covered [int], output longint update);
    longint next;
    int mark;
    int control;
    realtime header;
    ring_packet packet;
    next = companion_next;
    if (companion_period == 0 || next < core_cycle + 100) begin
      mark = strobe_history[companion].size();
      while (strobe_history[companion].size() < mark + (companion_period == 0 ? 2 : 1))
        @(posedge core_clk);
      if (companion_period == 0)
        companion_period = strobe_history[companion][mark + 1] - strobe_history[companion][mark];
      next = strobe_history[companion][$] + companion_period;
    end
    for (int k = 0; k < 8 && behind_delay > 0; k++) begin
      update = next + behind_delay;
      if (reachable_target(update, targets, covered, 1) != 1 << 30)
        break;
      next += companion_period;
    end
    update = next + behind_delay;
    control = (1 << companion) | (1 << lane) | 'h100;
    header = header_for(next - 40, $realtime + 2.0 * ring_period);
    before_write(ADDRESS_CONTROL, control);
    post_at(header, 1, ADDRESS_CONTROL, control, packet);
    after_write(ADDRESS_CONTROL, control);
    if (packet.status != STATUS_ACCEPTED || landing_cycle(header) > next - 12)
      fail($sformatf("lane %0d enable landed at cycle %0d, answered %0d, planned before %0d", lane,
                     landing_cycle(header), packet.status, next - 12));
    control = (1 << companion) | 'h100;
    header = header_for(next + 300, $realtime + 2.0 * ring_period);
    before_write(ADDRESS_CONTROL, control);
    post_at(header, 1, ADDRESS_CONTROL, control, packet);
    after_write(ADDRESS_CONTROL, control);
  endtask

  // the companion's strobes continue after the lane's update at a fixed delay, which the next evaluation uses
  task automatic behind_done(int lane, inout longint update, input int mark);
    int companion_mark;
    if (behind_delay == 0) begin
      if (strobe_history[lane].size() == mark) begin
        fail($sformatf("lane %0d not evaluated behind lane %0d", lane, companion));
        return;
      end
      behind_delay = strobe_history[lane][mark] - (update - behind_delay);
      update = strobe_history[lane][mark];
      companion_mark = strobe_history[companion].size();
      while (strobe_history[companion].size() == companion_mark || strobe_history[companion][$] < update)
        @(posedge core_clk);
      behind_after = strobe_history[companion][$] - update;
      note($sformatf("lane %0d updates %0d cycles after a strobe of lane %0d, which strobes again %0d cycles later",
                     lane, behind_delay, companion, behind_after));
    end
    companion_next = update + behind_after;
    while (core_cycle < update + 20)
      @(posedge core_clk);
  endtask

  // the first open target that a write can reach exactly, else the first open one, or none if exact is asked
  function automatic int reachable_target(longint update, int targets [$], bit covered [int], bit exact = 0);
    int chosen;
    chosen = 1 << 30;
    foreach (targets[i])
      if (!covered[targets[i]]) begin
        if (chosen == 1 << 30 && !exact)
          chosen = targets[i];
        if (landing_cycle(header_for(update + targets[i], $realtime + 2.0 * ring_period)) == update + targets[i])
          return targets[i];
      end
    return chosen;
  endfunction

  // One evaluation with a setting written to land at an offset from the update's load and written back after
  // it. Steps 1 to 5 must hold with the old settings or with the new ones, the old when the write lands with the
  // load or later, the new when it lands more than 11 edges before. A negative address writes nothing.
  task automatic setting_trial(int lane, int taps [TAPS], int address, int old_value, int new_value,
                               int targets [$], inout bit covered [int]);
    lane_state_t state;
    lane_state_t with_old;
    lane_state_t with_new;
    settings_t new_settings;
    bit strobed_old;
    bit strobed_new;
    bit matched_old;
    bit matched_new;
    bit use_new;
    realtime header;
    longint update;
    longint landing;
    int target;
    int offset;
    int mark;
    int value;
    int observed [TAPS];
    ring_packet packet;

    set_taps(lane, taps);
    state = model_state[lane];
    state.taps = taps;
    new_settings = settings_now;
    settings_from_write(new_settings, address, new_value);
    with_old = state;
    step_lane(with_old, model_replica[lane], lane_cursor[lane], settings_now, strobed_old);
    with_new = state;
    step_lane(with_new, model_replica[lane], lane_cursor[lane], new_settings, strobed_new);

    mark = strobe_history[lane].size();
    evaluate_behind(lane, targets, covered, update);
    landing = update;
    if (address >= 0) begin
      target = reachable_target(update, targets, covered);
      header = header_for(update + target, $realtime + 2.0 * ring_period);
      before_write(address, new_value);
      post_at(header, 1, address, new_value, packet);
      after_write(address, new_value);
      landing = landing_cycle(header);
      if (packet.status != STATUS_ACCEPTED)
        fail($sformatf("write of %0d to %h answered %0d", new_value, address, packet.status));
      register_write(address, old_value);
    end
    while (strobe_history[lane].size() == mark && (behind_delay == 0 || core_cycle < update + 20))
      @(posedge core_clk);
    behind_done(lane, update, mark);

    // outcome
    if (strobe_history[lane].size() > mark + 1)
      fail($sformatf("lane %0d: %0d strobes from one evaluation", lane, strobe_history[lane].size() - mark));
    for (int i = 0; i < TAPS; i++)
      observed[i] = pin_tap(lane, i);
    if (strobe_history[lane].size() > mark) begin
      if (strobe_history[lane][mark] != update)
        note($sformatf("lane %0d updated at cycle %0d, expected at %0d", lane, strobe_history[lane][mark], update));
      update = strobe_history[lane][mark];
      matched_old = strobed_old && same_taps(observed, with_old.taps);
      matched_new = strobed_new && same_taps(observed, with_new.taps);
    end else begin
      register_read(lane_address(lane, OFFSET_CONVERGE_STATE), value);
      matched_old = !strobed_old && value == (with_old.count | (with_old.converged ? 16 : 0));
      matched_new = !strobed_new && value == (with_new.count | (with_new.converged ? 16 : 0));
    end
    offset = int'(landing - update);
    if (address >= 0 && covered.exists(offset))
      covered[offset] = 1;
    if (!matched_old && !matched_new)
      fail($sformatf("lane %0d, write of %0d to %h landing %0d edges from the load: taps %s, expected %s with the old settings or %s with the new",
                     lane, new_value, address, offset, taps_text(observed), strobed_old ? taps_text(with_old.taps) : "none",
                     strobed_new ? taps_text(with_new.taps) : "none"));
    else if (address >= 0 && offset >= 0 && !matched_old)
      fail($sformatf("lane %0d: write of %0d to %h landing %0d edges after the load was used", lane, new_value, address,
                     offset));
    else if (address >= 0 && offset <= -11 && !matched_new)
      fail($sformatf("lane %0d: write of %0d to %h landing %0d edges before the load was not used", lane, new_value,
                     address, -offset));
    use_new = matched_new && (offset < 0 || !matched_old);
    if ((matched_old || matched_new) && strobe_history[lane].size() > mark)
      check_limits(lane, observed, use_new ? new_settings : settings_now);
    model_state[lane] = use_new ? with_new : with_old;
    model_state[lane].taps = observed;
  endtask

  task automatic setting_sweep(string name, int lane, int taps [TAPS], int address, int old_value, int new_value,
                               int targets [$]);
    bit covered [int];
    int trials;
    bit left;
    string missed;
    if ((register_shadow[address] & writable_mask(address)) != old_value)
      register_write(address, old_value);
    foreach (targets[i])
      covered[targets[i]] = 0;
    for (trials = 0; trials < 3 * targets.size(); trials++) begin
      left = 0;
      foreach (targets[i])
        if (!covered[targets[i]])
          left = 1;
      if (!left)
        break;
      setting_trial(lane, taps, address, old_value, new_value, targets, covered);
    end
    missed = "";
    foreach (targets[i])
      if (!covered[targets[i]])
        missed = {missed, $sformatf(" %0d", targets[i])};
    if (missed != "")
      fail($sformatf("%s: landing offsets%s never reached", name, missed));
    note($sformatf("%s: %0d offsets from the load in %0d evaluations", name, targets.size(), trials));
  endtask

  // settings written in the last edges before an update's load, and just after it, with lane 1 running beside
  task automatic settings_near_update();
    int lane;
    int far [$];
    int near [$];
    bit none [int];
    lane = 3;
    far = '{-12, -6, -5, -4, -3, -2, -1, 0, 1, 2};
    near = '{-5, -4, -3, -2, -1, 0};
    lane_mode[lane] = LANE_FREE;
    lane_mode[1] = LANE_FREE;
    calibrate_landing(7);
    companion = 1;
    companion_period = 0;
    behind_delay = 0;
    companion_next = 0;

    write_settings(0, 0, 0, 'h84);
    register_write(ADDRESS_MAIN_FLOOR, 56);
    register_write(ADDRESS_FULL_SCALE, 510);
    register_write(ADDRESS_CONTROL, (1 << companion) | 'h100);
    setting_trial(lane, '{-6, 1, 4, 138, -8, -16, 6, -17}, -1, 0, 0, far, none);
    setting_sweep("FULL_SCALE 510 to 106", lane, '{-6, 1, 4, 138, -8, -16, 6, -17}, ADDRESS_FULL_SCALE, 510, 106, far);
    register_write(ADDRESS_MAIN_FLOOR, 34);
    setting_sweep("FULL_SCALE 435 to 70", lane, '{-4, 0, 10, 121, 0, -9, 18, 14}, ADDRESS_FULL_SCALE, 435, 70, far);
    register_write(ADDRESS_STEP, 4);
    register_write(ADDRESS_FULL_SCALE, 126);
    setting_sweep("MAIN_FLOOR 87 to 56", lane, '{46, 57, 37, 90, 23, 45, 38, 60}, ADDRESS_MAIN_FLOOR, 87, 56, far);
    register_write(ADDRESS_STEP, 0);
    register_write(ADDRESS_FULL_SCALE, 259);
    setting_sweep("MAIN_FLOOR 324 to 75", lane, '{5, -10, 8, 119, -12, 6, -9, 5}, ADDRESS_MAIN_FLOOR, 324, 75, far);

    register_write(ADDRESS_FULL_SCALE, 1023);
    register_write(ADDRESS_MAIN_FLOOR, 40);
    setting_sweep("STEP 1 to 7", lane, '{12, -30, 25, 160, -40, 18, -9, 6}, ADDRESS_STEP, 1, 7, near);
    register_write(ADDRESS_STEP, 3);
    setting_sweep("CURSOR_TARGET 0 to 0xffff", lane, '{12, -30, 25, 160, -40, 18, -9, 6}, ADDRESS_CURSOR_TARGET, 0,
                  'hffff, near);
    register_write(ADDRESS_CONVERGE_CONFIG, 'h11);
    setting_sweep("CONVERGE_THRESHOLD 0 to 0xffff", lane, '{12, -30, 25, 160, -40, 18, -9, 6},
                  ADDRESS_CONVERGE_THRESHOLD, 0, 'hffff, near);
    stop_lanes();
    register_write(ADDRESS_CONVERGE_CONFIG, 'h84);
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
    settings_near_update();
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

  // ring_rst_n falls with an answer's status flit at each stage of the node
  task automatic ring_reset_across_answers();
    ring_packet packet;
    for (int delay = 0; delay < 8; delay++) begin
      packet = post(0, ADDRESS_ID, 0);
      while (packet.header_edge == 0 || ring_edge < packet.header_edge + delay)
        @(posedge ring_clk);
      set_resets(0, 0, 1, 1'b0);
      repeat (6) @(posedge ring_clk);
      set_resets(0, 0, 1, 1'b1);
      wait_packet(packet);
      repeat (12) @(posedge ring_clk);
    end
  endtask

  // core_rst_n falls while a refinement of lane 6 holds entries of its SRAM's queue. The reset empties the queue,
  // so lane 6 must go on refining and evaluating afterwards. Only the first evaluation after the lane is enabled
  // refines, with the report that waited while the lane was stopped. Each later one loads its context within the
  // hold-off of the strobe before it and finds no report waiting, so the reset follows the first strobe.
  task automatic reset_during_refinement();
    int base;
    lane_mode[6] = LANE_FREE;
    stream_start(STREAM_ROUND_ROBIN, '{6});
    for (int trial = 0; trial < 3; trial++) begin
      write_settings(1, 1, 0, 'h84);
      register_write(ADDRESS_CONTROL, 'h140);
      base = strobe_count[6];
      wait_strobes(6, base + 1, 3000);
      repeat (REFINEMENT_LEAD + trial) @(posedge core_clk);
      set_resets(1, 0, 0, 1'b0);
      #(20.0);
      set_resets(1, 0, 0, 1'b1);
      reset_shadows();
      lane_mode[6] = LANE_FREE;
      repeat (20) @(posedge core_clk);
    end
    write_settings(1, 1, 0, 'h84);
    register_write(ADDRESS_CONTROL, 'h140);
    base = strobe_count[6];
    wait_strobes(6, base + 3, 3000);
    stream_stop();
    register_write(ADDRESS_CONTROL, 0);
    wait_evaluations_idle();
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
    ring_reset_in_traffic();
    stop_lanes();
    ring_reset_across_answers();
    reset_during_refinement();
  endtask

  // gap-free packets for the ring, each body flit shaped like a request for this node
  bit ring_feed_on = 0;
  ring_packet ring_stream [$];

  function automatic ring_packet stream_packet(int index);
    ring_packet packet;
    int address;
    if (index % 3 == 2) begin
      address = ADDRESS_STAGING + 13 + index % 9 / 3;
      packet = index % 2 ? make_request(1, address, $urandom & 'hffff, 0) : make_request(0, ADDRESS_ID, 0, 0);
    end else begin
      packet = new;
      if (index % 3 == 0)
        packet.flit[0] = {1'b1, 1'($urandom), 6'($urandom_range(63, 1)), 8'($urandom)};
      else
        packet.flit[0] = {1'b0, 15'($urandom)};
      for (int i = 1; i < 4; i++)
        packet.flit[i] = {1'b1, 1'($urandom), 6'd0, 8'($urandom)};
      packet.gap = 0;
    end
    return packet;
  endfunction

  task automatic ring_feed();
    int index;
    index = 0;
    while (ring_feed_on) begin
      while (ring_waiting.size() < 3) begin
        ring_stream.push_back(stream_packet(index));
        ring_waiting.push_back(ring_stream[ring_stream.size() - 1]);
        index++;
      end
      @(posedge ring_clk);
    end
  endtask

  // ring_rst_n alone, released at each flit of gap-free traffic. The node takes nothing until a gap, and then
  // the packet after it.
  task automatic ring_reset_in_traffic();
    longint header_edge;
    longint free_edge;
    int wait_edges;
    int address;
    int taken [4];
    int dropped [4];
    ring_packet after_gap;
    ring_packet packet;
    for (int target = 0; target < 4; target++) begin
      taken[target] = 0;
      dropped[target] = 0;
    end
    for (int trial = 0; trial < 8; trial++) begin
      repeat (14) @(posedge ring_clk);
      ring_stream.delete();
      ring_through_reset = 1;
      ring_feed_on = 1;
      fork
        ring_feed();
      join_none
      repeat (12 + trial) @(posedge ring_clk);
      set_resets(0, 0, 1, 1'b0);
      #(64.0);

      // the third edge after the rise is the node's first out of reset, here on flit trial % 4 of a packet
      @(posedge ring_clk);
      #(ring_period / 2.0);
      header_edge = 0;
      foreach (ring_stream[i])
        if (ring_stream[i].header_edge > header_edge)
          header_edge = ring_stream[i].header_edge;
      wait_edges = (trial % 4 - (ring_edge + 3 - header_edge) % 4 + 4) % 4;
      #(wait_edges * ring_period);
      set_resets(0, 0, 1, 1'b1);
      free_edge = ring_edge + 3;

      repeat (24) @(posedge ring_clk);
      ring_feed_on = 0;
      address = ADDRESS_STAGING + 12;
      after_gap = post(1, address, $urandom & 'hffff, 1);
      wait_packet(after_gap);
      foreach (ring_stream[i])
        wait_packet(ring_stream[i]);
      ring_through_reset = 0;

      if (after_gap.status == STATUS_ACCEPTED) begin
        after_write(address, after_gap.flit[2]);
        register_known[address] = 1;
      end else
        fail($sformatf("first request after the gap answered with status %0d, ring_rst_n released on flit %0d",
                       after_gap.status, trial % 4));
      foreach (ring_stream[i]) begin
        packet = ring_stream[i];
        if (packet.header_edge >= free_edge) begin
          if (packet.dropped > 0)
            dropped[trial % 4]++;
          else
            taken[trial % 4]++;
        end
        if (packet.dropped > 0 || !packet.flit[0][15] || packet.flit[0][13:8] != 0)
          continue;
        if (!packet.flit[0][14]) begin
          if (packet.status == STATUS_ACCEPTED && packet.answer[2] != 'h4c54)
            fail($sformatf("ID read in gap-free traffic returned %h", packet.answer[2]));
        end else if (packet.lost) begin
          register_known[packet.flit[1]] = 0;
        end else if (packet.status == STATUS_ACCEPTED) begin
          after_write(packet.flit[1], packet.flit[2]);
          register_known[packet.flit[1]] = 1;
        end
      end
      for (int j = 12; j < 16; j++)
        if (register_known[ADDRESS_STAGING + j])
          expect_register(ADDRESS_STAGING + j, register_shadow[ADDRESS_STAGING + j],
                          $sformatf("STAGING[%0d] after ring_rst_n in gap-free traffic", j));
    end
    for (int target = 0; target < 4; target++)
      note($sformatf("ring_rst_n released on flit %0d of gap-free traffic: %0d packets taken before the gap, %0d not",
                     target, taken[target], dropped[target]));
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

  // core_rst_n swept across ring accesses. One answered in reset must have done nothing, and one answered
  // accepted must have been done in full when the reset fell seven ring edges or more after its header.
  task automatic core_reset_across_accesses();
    ring_packet packet;
    realtime fall;
    bit late;
    int kind;
    int status;
    int value;
    int word_value;
    int staged;
    int strobes_before;
    int strobes;
    int taken_before;
    longint count;
    longint bin_count;
    int outcome [4][2];
    int abandoned [4];
    string names [4];
    names = '{"FULL_SCALE read", "TAP write", "histogram read and clear", "replica write"};
    for (int k = 0; k < 4; k++) begin
      outcome[k] = '{0, 0};
      abandoned[k] = 0;
    end

    histogram_read(1, 'h4f, 0, bin_count);
    memory_command(OPERATION_REPLICA_READ, 5, 9);
    register_read(ADDRESS_STAGING, word_value);
    for (int step = 0; step < 4 * 81; step++) begin
      kind = step % 4;

      // the register, bin or word before the request
      case (kind)
        0: register_write(ADDRESS_FULL_SCALE, 'h0588);
        1: begin
          strobes_before = strobe_count[0];
          lane_mode[0] = LANE_FREE;
        end
        2: if (bin_count == 0) begin
          for (int i = 0; i < 3; i++) begin
            taken_before = reports_all.size();
            report_waiting.push_back(make_report(1, $urandom_range(3), $urandom_range(8190), 'h4f - 128,
                                                 1'($urandom_range(1)), '0));
            wait_report_taken(taken_before);
          end
          #(100.0);
          bin_count = 3;
        end
        default: begin
          staged = (word_value + 1 + $urandom_range(100)) & 'hffff;
          if (staged == 0)
            staged = 1;
          register_write(ADDRESS_STAGING, staged);
        end
      endcase

      case (kind)
        0: packet = post(0, ADDRESS_FULL_SCALE, 0);
        1: packet = post(1, lane_address(0, 2), 77);
        2: packet = post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_HISTOGRAM_CLEAR << 14) | (1 << 11) | 'h4f);
        default: packet = post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_REPLICA_WRITE << 14) | (5 << 11) | 9);
      endcase
      while (ring_flight.size() == 0 || ring_flight[ring_flight.size() - 1] != packet)
        @(posedge ring_clk);
      wait_until(packet.header_time + (step / 4) * 0.5 + 0.01);
      pulse_resets(1, 0, 0, 64.0);
      fall = core_fall_time - packet.header_time;
      late = fall >= 7.0 * ring_period;
      wait_packet(packet);
      #(60.0);
      drain_checkers();
      reset_shadows();
      status = packet.status;
      if (status != STATUS_ACCEPTED && status != STATUS_IN_RESET) begin
        fail($sformatf("%s with core_rst_n %0.3f ns after its header answered with status %0d", names[kind], fall,
                       status));
        continue;
      end
      outcome[kind][status == STATUS_ACCEPTED]++;

      // what the access left
      case (kind)
        0: if (status == STATUS_ACCEPTED && packet.answer[2] != 'h0588)
          fail($sformatf("FULL_SCALE read accepted with %h, core_rst_n %0.3f ns after its header", packet.answer[2],
                         fall));
        1: begin
          strobes = strobe_count[0] - strobes_before;
          if (status == STATUS_IN_RESET && strobes != 0 || strobes > 1 || late && status == STATUS_ACCEPTED && strobes != 1)
            fail($sformatf("TAP write answered with status %0d gave %0d strobes, core_rst_n %0.3f ns after its header",
                           status, strobes, fall));
          if (status == STATUS_ACCEPTED && strobes == 0)
            abandoned[kind]++;
        end
        2: begin
          histogram_read(1, 'h4f, 0, count);
          if (status == STATUS_IN_RESET && count != bin_count || count != bin_count && count != 0 ||
              late && status == STATUS_ACCEPTED && count != 0)
            fail($sformatf("bin of %0d counts reads %0d after a read and clear answered with status %0d, core_rst_n %0.3f ns after its header",
                           bin_count, count, status, fall));
          if (status == STATUS_ACCEPTED && count != 0)
            abandoned[kind]++;
          bin_count = count;
        end
        default: begin
          memory_command(OPERATION_REPLICA_READ, 5, 9);
          register_read(ADDRESS_STAGING, value);
          if (status == STATUS_IN_RESET && value != word_value || value != word_value && value != staged ||
              late && status == STATUS_ACCEPTED && value != staged)
            fail($sformatf("replica word reads %h after a write of %h over %h answered with status %0d, core_rst_n %0.3f ns after its header",
                           value, staged, word_value, status, fall));
          if (status == STATUS_ACCEPTED && value != staged)
            abandoned[kind]++;
          word_value = value;
        end
      endcase
    end
    for (int k = 0; k < 4; k++)
      note($sformatf("core_rst_n across a %s: %0d in reset, %0d accepted, %0d of them cut short by the reset", names[k],
                     outcome[k][0], outcome[k][1], abandoned[k]));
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
    core_reset_across_accesses();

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

    reset_near_edge();
  endtask

  // core_rst_n falling shortly before a core_clk edge while reports keep the SRAMs busy
  task automatic reset_near_edge();
    real lead [3];
    int lanes [$];
    int applied_before [LANES];
    bit [79:0] taps_before [LANES];
    bit [79:0] taps_now;
    int start;
    int value;
    lead = '{0.020, 0.300, 0.880};
    lanes = '{6, 7};
    lane_bins[6] = '{10, 200, 255};
    lane_bins[7] = '{50, 131};
    foreach (lead[n]) begin
      for (int lane = 0; lane < LANES; lane++)
        write_tap(lane, (lane + n) % TAPS, 40 + 10 * lane + n);
      clear_lane_bins(lanes);
      foreach (lanes[i]) begin
        register_read(lane_address(lanes[i], OFFSET_APPLIED), value);
        applied_before[lanes[i]] = value;
      end
      start = reports_all.size();
      stream_start(STREAM_ROUND_ROBIN, lanes);
      repeat (200) @(posedge core_clk);

      #(core_period - lead[n]);
      for (int lane = 0; lane < LANES; lane++)
        taps_before[lane] = tap_coef[80*lane +: 80];
      core_rst_level = 1'b0;
      core_fall_time = $realtime;
      for (int edge_count = 1; edge_count <= CORE_RESET_EDGES; edge_count++) begin
        @(posedge core_clk);
        #(0.1);
        for (int lane = 0; lane < LANES; lane++) begin
          taps_now = tap_coef[80*lane +: 80];
          if (edge_count < CORE_RESET_EDGES && taps_now != taps_before[lane])
            fail($sformatf("core_rst_n fell %0.0f ps before a core_clk edge: lane %0d taps %h after edge %0d, expected %h",
                           lead[n] * 1000.0, lane, taps_now, edge_count, taps_before[lane]));
          if (edge_count == CORE_RESET_EDGES && taps_now != '0)
            fail($sformatf("core_rst_n fell %0.0f ps before a core_clk edge: lane %0d taps %h after edge %0d, expected zero",
                           lead[n] * 1000.0, lane, taps_now, edge_count));
        end
      end
      wait_until(core_fall_time + 64.0);
      set_resets(1, 0, 0, 1'b1);
      #(300.0);
      stream_stop();
      #(200.0);
      drain_checkers();
      reset_shadows();
      check_prefix(lanes, start, core_fall_time, 1, 1, applied_before);
    end
  endtask

  // rpt_clk off its nominal rate, refinements on; lanes 4 and 5 share SRAM 2, so each one's refinement meets the
  // other's evaluation reads
  task automatic test_ppm();
    int lanes [$];
    int stream [$];
    int all [$];
    int base;
    int readback [SAMPLES];
    int mismatches;
    lanes = '{1, 4, 5};
    stream = '{1, 4, 5, 1, 4, 5, 2, 7};
    for (int lane = 0; lane < LANES; lane++)
      all.push_back(lane);

    write_settings(1, 1, 0, 'h84);
    load_lane(1, 10, 1.0, 0.05, 700.0, 1.6, 350.0);
    load_lane(4, 40, 0.85, -0.1, 900.0, 1.3, 250.0);
    load_lane(5, 90, 1.1, 0.2, 600.0, 2.0, 400.0);
    foreach (lanes[i])
      write_tap(lanes[i], MAIN, 180);
    model_reads_eye[4] = 1;

    stream_start(STREAM_RANDOM, stream);
    repeat (200) @(posedge core_clk);
    base = strobe_count[5];
    start_lanes(lanes, 1);
    wait_strobes(5, base + 16, 50000);
    stream_stop();
    stop_lanes();
    check_counters(all);
    note($sformatf("%0d reports, rpt_ready high in %0d of %0d valid cycles, %0d eye checks, %0d refinements that stepped",
                   reports_all.size(), ready_cycles, valid_cycles, eye_checks, model_steps));

    // each followed replica as the reference refined it
    repeat (REFINEMENT_CYCLES) @(posedge core_clk);
    foreach (lanes[i]) begin
      read_replica(lanes[i], readback);
      mismatches = 0;
      for (int n = 0; n < SAMPLES; n++)
        if (readback[n] != model_replica[lanes[i]][n]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("lane %0d sample %0d (UI %0d, phase %0d) reads %0d, expected %0d", lanes[i], n, n / 4,
                           n % 4, readback[n], model_replica[lanes[i]][n]));
        end
      if (mismatches > 0)
        fail($sformatf("%0d of 512 samples of lane %0d differ from the reference", mismatches, lanes[i]));
    end
    if (model_steps == 0)
      fail("no refinement stepped");
  endtask

  // A ring replica write of the word that a refinement is changing. The lane's taps are zero, so its evaluation
  // predicts no error and the waiting report steps the whole phase by the sign of its error.
  localparam int COLLISION_WORD = 24;

  task automatic collision_trial(real delay, bit other_word, output int outcome);
    int phase;
    int word;
    int target;
    int error;
    int position;
    int base;
    int zero_taps [TAPS];
    int old_word [16];
    int new_word [16];
    int stepped [16];
    int samples [16];
    logic [63:0] report;
    ring_packet command;
    realtime strobe_time;
    bit old_ok;
    bit new_ok;
    bit stepped_ok;
    int value;

    phase = $urandom_range(3);
    word = COLLISION_WORD;
    target = other_word ? word ^ 1 : word;
    for (int i = 0; i < TAPS; i++)
      zero_taps[i] = 0;
    set_taps(2, zero_taps);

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

    // the report waits in the lane's free slot, and one evaluation takes it
    error = $urandom_range(1) ? $urandom_range(127, 1) : -$urandom_range(128, 1);
    position = $urandom_range(8191);
    report = make_report(2, phase, position, error, error < 0, '0);
    send_reports('{report});
    base = strobe_count[2];
    register_write(ADDRESS_CONTROL, 'h104);
    wait_strobes(2, base + 1, 3000);
    strobe_time = $realtime;
    wait_until(strobe_time + delay);
    command = post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_REPLICA_WRITE << 14) | (2 << 11) | target);
    wait_packet(command);
    register_write(ADDRESS_CONTROL, 0);
    wait_evaluations_idle();
    repeat (REFINEMENT_CYCLES) @(posedge core_clk);
    wait_memory_idle();

    // read back the refined word
    memory_command(OPERATION_REPLICA_READ, 2, word);
    for (int j = 0; j < 16; j++) begin
      register_read(ADDRESS_STAGING + j, value);
      samples[j] = int'($signed(value[15:0]));
      staging_shadow[j] = samples[j];
      register_shadow[ADDRESS_STAGING + j] = value;
    end
    memory_locked = 0;

    for (int j = 0; j < 16; j++) begin
      stepped[j] = other_word ? old_word[j] : new_word[j];
      if (j % 4 == phase)
        stepped[j] = saturate16(longint'(stepped[j]) + settings_now.replica_step * sign_of(error) *
                                symbol_sign(modulo(report_position(report) + lane_cursor[2] - (4 * word + j / 4),
                                                   PRBS_PERIOD)));
    end
    old_ok = 1;
    new_ok = 1;
    stepped_ok = 1;
    for (int j = 0; j < 16; j++) begin
      if (samples[j] != new_word[j])
        new_ok = 0;
      if (samples[j] != stepped[j])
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
      fail($sformatf("word %0d after a ring write %0.2f ns after the strobe holds neither the ring data nor the ring data with the step (sample %0d: %0d, ring %0d, old %0d)",
                     word, delay, phase, samples[phase], new_word[phase], old_word[phase]));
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

    // a threshold of 0 keeps the lane from converging, so every evaluation strobes
    write_settings(1, 5, 0, 'h84);
    register_write(lane_address(2, OFFSET_CURSOR_UI), 20);
    for (int j = 0; j < 16; j++)
      register_write(ADDRESS_STAGING + j, ($urandom_range(8000) - 4000) & 'hffff);
    lane_mode[2] = LANE_FREE;

    // find where the order flips, then step through every cycle around it
    low = 0.0;
    high = 160.0;
    collision_trial(low, 0, outcome);
    if (outcome != 1)
      note($sformatf("ring write at the strobe gave outcome %0d", outcome));
    collision_trial(high, 0, outcome);
    if (outcome != 0)
      note($sformatf("ring write 160 ns after the strobe gave outcome %0d", outcome));
    for (int i = 0; i < 7; i++) begin
      middle = (low + high) / 2.0;
      collision_trial(middle, 0, outcome);
      if (outcome == 1)
        low = middle;
      else
        high = middle;
    end
    middle = (low + high) / 2.0;
    note($sformatf("ring write and refinement change order near %0.2f ns after the strobe", middle));
    for (int i = 0; i < 24; i++) begin
      collision_trial(middle - 4.8 + 0.4 * i, 0, outcome);
      if (outcome >= 0)
        outcomes[outcome]++;
      if (i % 4 == 1)
        collision_trial(middle - 4.8 + 0.4 * i, 1, outcome);
    end
    note($sformatf("around the flip: %0d ring data, %0d ring data with the step", outcomes[0], outcomes[1]));
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the ring write never fell on both sides of the refinement's write");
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

    shift_with_reports();
  endtask

  // Shift mode with the functional clocks stopped and reports arriving. The
  // bench has no chains to drive, so the RTL runs on scan_clk and takes the
  // reports, and only the chip enables keep the SRAMs unchanged.
  task automatic shift_with_reports();
    int lanes [$];
    int watched [$];
    int lane_list [$];
    int bin_list [$];
    longint counts_before [$];
    longint counts_after [$];
    int replica_before [2][SAMPLES];
    int replica_after [SAMPLES];
    logic [63:0] reports [$];
    int mismatches;
    lanes = '{6, 7};
    watched = '{255, 10, 200, 131};
    foreach (lanes[i])
      foreach (watched[j]) begin
        lane_list.push_back(lanes[i]);
        bin_list.push_back(watched[j]);
      end

    // known counts, then known words
    histogram_clear_bins(lane_list, bin_list);
    for (int i = 0; i < 10; i++)
      reports.push_back(make_report(6, i % 4, $urandom_range(8190), 255 - 128, 1'(i % 2), '0));
    for (int i = 0; i < 3; i++)
      reports.push_back(make_report(7, i % 4, $urandom_range(8190), 10 - 128, 1'(i % 2), '0));
    send_reports(reports);
    repeat (100) @(posedge core_clk);
    histogram_read_bins(lane_list, bin_list, counts_before);
    if (counts_before[0] != 10)
      fail($sformatf("lane 6 bin 255 holds %0d after 10 reports", counts_before[0]));
    foreach (lanes[i]) begin
      for (int n = 0; n < SAMPLES; n++)
        replica_before[i][n] = ((n * 37 + lanes[i] * 1009) % 4001) - 2000;
      load_replica(lanes[i], replica_before[i]);
    end
    register_write(ADDRESS_STEP, 'h0302);
    while (ring_waiting.size() > 0 || ring_sending != null || ring_flight.size() > 0)
      @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);

    // functional clocks stopped low, then shift mode
    clocks_held = 1;
    #(2.0 * ring_period);
    if (core_clk !== 1'b0 || rpt_clk !== 1'b0 || ring_clk !== 1'b0)
      fail("functional clocks not stopped low");
    scan_mode = 1'b1;
    #(5.0);
    scan_en = 1'b1;
    #(5.0);
    scan_clock_on = 1;
    for (int i = 0; i < 400; i++) begin
      @(posedge scan_clk);
      #(2.5);
      rpt_valid <= 1'($urandom_range(1));
      rpt_data <= make_report(lanes[$urandom_range(1)], $urandom_range(3), $urandom_range(8190),
                              watched[$urandom_range(3)] - 128, 1'($urandom_range(1)), 37'({$urandom, $urandom}));
    end
    #(2.5);
    rpt_valid <= 1'b0;
    scan_en = 1'b0;
    #(5.0);

    // The resets are asserted before scan_mode falls, and scan_clk gives the
    // synchronizers their edges, so the core is in reset with its chip
    // enables low before the functional clocks start.
    set_resets(1, 1, 1, 1'b0);
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_clock_on = 0;
    #(5.0);
    scan_mode = 1'b0;
    #(5.0);
    // the tap monitor covers functional mode only
    for (int lane = 0; lane < LANES; lane++)
      taps_previous[lane] = tap_coef[80*lane +: 80];
    clocks_held = 0;
    #(64.0);
    set_resets(1, 1, 1, 1'b1);
    repeat (20) @(posedge ring_clk);
    reset_shadows();

    // every bin and word that the reports could reach
    histogram_read_bins(lane_list, bin_list, counts_after);
    foreach (lane_list[i])
      if (counts_after[i] != counts_before[i])
        fail($sformatf("shift mode changed lane %0d bin %0d from %0d to %0d", lane_list[i], bin_list[i],
                       counts_before[i], counts_after[i]));
    foreach (lanes[i]) begin
      read_replica(lanes[i], replica_after);
      mismatches = 0;
      for (int n = 0; n < SAMPLES; n++)
        if (replica_after[n] != replica_before[i][n]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("shift mode changed lane %0d sample %0d (word %0d, phase %0d) from %0d to %0d", lanes[i], n,
                           n / 16, n % 4, replica_before[i][n], replica_after[n]));
        end
      if (mismatches > 0)
        fail($sformatf("shift mode changed %0d of the 512 replica samples of lane %0d", mismatches, lanes[i]));
    end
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

  // every report goes to the lane under evaluation, which takes one of them into each evaluation
  task automatic test_hot_lane();
    write_settings(2, 0, 0, 'h84);
    hot_lane(3, 12, '{40, 90, 140, 230}, 8000);
    hot_lane(1, 40, '{20, 70, 160, 250}, 4000);
    shared_port_rate(4, 10000);
    refinement_beside_reads(2);
  endtask

  // Every report goes to the other lane of the evaluated lane's SRAM. That lane is never evaluated, so its reports
  // only wait and count, and the dispatcher takes one in every rpt_clk cycle beside the evaluation reads.
  task automatic shared_port_rate(int evaluated, int cycles);
    int other;
    int base;
    int taken_first;
    int strobes_first;
    int taken;
    int evaluations;
    int least;
    other = evaluated ^ 1;
    load_lane(evaluated, 40, 1.0, 0.1, 700.0, 1.6, 350.0);
    write_tap(evaluated, MAIN, 220);
    stream_start(STREAM_ROUND_ROBIN, '{other});
    repeat (100) @(posedge core_clk);
    base = strobe_count[evaluated];
    start_lanes('{evaluated}, 0);
    wait_strobes(evaluated, base + 1, 4000);
    taken_first = lane_taken[other];
    strobes_first = strobe_count[evaluated];
    repeat (cycles) @(posedge core_clk);
    taken = lane_taken[other] - taken_first;
    evaluations = strobe_count[evaluated] - strobes_first + 2;
    stream_stop();
    stop_lanes();
    least = cycles / 2 - REPORTS_IN_FLIGHT;
    note($sformatf("lane %0d beside %0d evaluations of lane %0d: %0d reports in %0d cycles, at least %0d expected",
                   other, evaluations, evaluated, taken, cycles, least));
    if (taken < least)
      fail($sformatf("lane %0d took %0d reports in %0d cycles beside lane %0d, below %0d", other, taken, cycles,
                     evaluated, least));
    check_counters('{other});
  endtask

  // Lanes 4 and 5 share SRAM 2 and take turns, and only lane 4 takes reports, so lane 4's refinement runs beside
  // lane 5's evaluation reads. A replica write of word 31 that lands once the refinement has written that word
  // must stand unrefined.
  task automatic refinement_beside_reads(int trials);
    int samples [16];
    longint period;
    longint next;
    realtime header;
    ring_packet packet;
    int mark;
    int value;
    bit found;
    write_settings(2, 1, 0, 'h84);
    lane_mode[4] = LANE_FREE;
    lane_mode[5] = LANE_FREE;
    calibrate_landing(2);
    lock_memory();
    for (int j = 0; j < 16; j++) begin
      samples[j] = 1000 + 37 * j;
      register_write(ADDRESS_STAGING + j, samples[j]);
    end
    for (int trial = 0; trial < trials; trial++) begin
      stream_start(STREAM_ROUND_ROBIN, '{4});
      register_write(ADDRESS_CONTROL, 'h130);
      mark = strobe_history[4].size();
      while (strobe_history[4].size() < mark + 2)
        @(posedge core_clk);
      period = strobe_history[4][mark + 1] - strobe_history[4][mark];
      next = strobe_history[4][mark + 1] + period;

      // the evaluation before the planned strobe takes the last report
      while (core_cycle < next - period / 2)
        @(posedge core_clk);
      stream_stop();
      header = header_for(next + REFINEMENT_SPAN, $realtime + 2.0 * ring_period);
      post_at(header, 1, ADDRESS_MEMORY_COMMAND, (OPERATION_REPLICA_WRITE << 14) | (4 << 11) | 31, packet);
      if (packet.status != STATUS_ACCEPTED || landing_cycle(header) < next + REFINEMENT_SPAN - 3 ||
          landing_cycle(header) > next + REFINEMENT_SPAN + 3)
        fail($sformatf("replica write landed at cycle %0d, answered %0d, planned for %0d", landing_cycle(header),
                       packet.status, next + REFINEMENT_SPAN));
      wait_memory_idle();
      found = 0;
      foreach (strobe_history[4][k])
        if (strobe_history[4][k] == next)
          found = 1;
      if (!found)
        fail($sformatf("lane 4 did not strobe at cycle %0d", next));
      register_write(ADDRESS_CONTROL, 0);
      wait_evaluations_idle();
      memory_command(OPERATION_REPLICA_READ, 4, 31);
      for (int j = 0; j < 16; j++) begin
        register_read(ADDRESS_STAGING + j, value);
        if (value != samples[j])
          fail($sformatf("word 31 of lane 4 written %0d cycles after the strobe: sample %0d reads %0d, written %0d",
                         landing_cycle(header) - next, j, value, samples[j]));
      end
    end
    memory_locked = 0;
  endtask

  // The replica of a lane loaded exactly, its taps fixed by convergence, and reports that carry the slicer error of
  // that channel and those taps. Every evaluation takes one of them, predicts that error exactly and leaves the
  // samples where they were, UI u0 + 20 included.
  task automatic fixed_channel(int lane, int reports_count);
    int cursor_ui;
    int replica [SAMPLES];
    int readback [SAMPLES];
    int taps [TAPS];
    longint y [SAMPLES];
    logic [63:0] reports [$];
    int position;
    int phase;
    int error;
    int evaluations_before;
    int evaluations;
    int moved;
    cursor_ui = 67;
    taps = '{0, 0, -40, 400, -100, 0, 0, 0};
    for (int n = 0; n < SAMPLES; n++)
      replica[n] = 0;
    for (int p = 0; p < 4; p++) begin
      replica[4*(cursor_ui-1)+p] = 150;
      replica[4*cursor_ui+p] = 2000;
      replica[4*(cursor_ui+1)+p] = 500;
      replica[4*(cursor_ui+20)+p] = 100;
    end
    register_write(lane_address(lane, OFFSET_CURSOR_UI), cursor_ui);
    load_replica(lane, replica);
    model_load(lane, replica);
    set_taps(lane, taps);
    equalize(replica, taps, y);

    // every evaluation is under threshold, so the taps never change, and the lane is revisited on every sweep
    write_settings(1, 1, 'hffff, 'h11);
    lane_mode[lane] = LANE_FREE;
    register_read(lane_address(lane, OFFSET_EVALUATIONS), evaluations_before);
    register_write(ADDRESS_CONTROL, (1 << lane) | 'h100);
    for (int i = 0; i < reports_count; i++) begin
      phase = i % 4;
      position = $urandom_range(8190);
      error = error_byte(predicted_error(y, phase, position, cursor_ui));
      reports.push_back(make_report(lane, phase, position, error, error < 0, 37'({$urandom, $urandom})));
    end
    send_reports(reports);
    register_write(ADDRESS_CONTROL, 0);
    wait_evaluations_idle();
    repeat (REFINEMENT_CYCLES) @(posedge core_clk);
    register_read(lane_address(lane, OFFSET_EVALUATIONS), evaluations);
    evaluations = (evaluations - evaluations_before) & 'hffff;
    note($sformatf("fixed channel on lane %0d: %0d reports, %0d evaluations", lane, reports_count, evaluations));
    if (evaluations < reports_count / 300)
      fail($sformatf("lane %0d: only %0d evaluations under %0d reports", lane, evaluations, reports_count));

    read_replica(lane, readback);
    note($sformatf("lane %0d UI %0d reads %0d %0d %0d %0d", lane, cursor_ui + 20, readback[4*(cursor_ui+20)],
                   readback[4*(cursor_ui+20)+1], readback[4*(cursor_ui+20)+2], readback[4*(cursor_ui+20)+3]));
    moved = 0;
    for (int n = 0; n < SAMPLES; n++)
      if (readback[n] > replica[n] + 4 || readback[n] < replica[n] - 4) begin
        moved++;
        if (moved <= 8)
          fail($sformatf("lane %0d sample %0d (UI %0d, phase %0d) of a fixed channel moved from %0d to %0d", lane, n,
                         n / 4, n % 4, replica[n], readback[n]));
      end
    if (moved > 0)
      fail($sformatf("%0d samples of lane %0d moved under a fixed channel", moved, lane));
  endtask

  // Reports measured with old taps refine nothing. One waits in lane 6's slot when a TAP write empties it, and one
  // arrives in the hold-off after an update's strobe; neither lane 6 evaluation that follows may move the replica.
  task automatic stale_report(int replica [SAMPLES], int taps [TAPS], output logic [63:0] report);
    longint y [SAMPLES];
    int phase;
    int position;
    int expected;
    phase = $urandom_range(3);
    position = $urandom_range(8190);
    equalize(replica, taps, y);
    expected = error_byte(predicted_error(y, phase, position, 50));
    report = expected > 0 ? make_report(6, phase, position, -128, 1, '0) : make_report(6, phase, position, 127, 0, '0);
  endtask

  task automatic stale_reports(int zero_taps [TAPS]);
    logic [63:0] report;
    int later_taps [TAPS];
    int base;
    int value;

    // waiting when TAP is written
    stale_report(model_replica[6], zero_taps, report);
    send_reports('{report});
    repeat (20) @(posedge core_clk);
    set_taps(6, zero_taps);
    repeat (140) @(posedge core_clk);
    base = strobe_count[6];
    register_write(ADDRESS_CONTROL, 'h140);
    wait_strobes(6, base + 1, 3000);

    // taken in the hold-off of the update's strobe
    for (int i = 0; i < TAPS; i++)
      later_taps[i] = pin_tap(6, i);
    stale_report(model_replica[6], later_taps, report);
    send_reports('{report});
    register_write(ADDRESS_CONTROL, 0);
    wait_evaluations_idle();
    repeat (REFINEMENT_CYCLES) @(posedge core_clk);
    base = strobe_count[6];
    register_write(ADDRESS_CONTROL, 'h140);
    wait_strobes(6, base + 1, 3000);
    register_write(ADDRESS_CONTROL, 0);
    wait_evaluations_idle();
    repeat (REFINEMENT_CYCLES) @(posedge core_clk);
    register_read(lane_address(6, OFFSET_APPLIED_AT_UPDATE), value);
    if (value != (lane_taken[6] & 'hffff))
      fail($sformatf("APPLIED_AT_UPDATE[6] reads %0d after %0d reports, with one in the hold-off", value,
                     lane_taken[6]));
  endtask

  // One report of lane 6 waits for each evaluation, against zero taps, so each one steps the whole of its phase but
  // the cursor by the sign of its error, unless the error lies within the dead band. The rounds cover every phase in
  // both directions, step word 5 into saturation and leave the disturbed cursor samples as loaded.
  localparam int PHASES_DEAD_BAND = 24;

  task automatic test_phases();
    int replica [SAMPLES];
    int loaded [SAMPLES];
    int readback [SAMPLES];
    int blank [SAMPLES];
    int zero_taps [TAPS];
    longint y [SAMPLES];
    logic [63:0] reports [$];
    logic [63:0] joined;
    int value;
    int base;
    int mismatches;
    int position;
    int phase;
    int error;
    bit in_band;
    int neighbours [2];
    neighbours = '{0, 1};
    fixed_channel(3, 8192);

    write_settings(1, 9, 0, (PHASES_DEAD_BAND << 8) | 'h84);
    register_write(lane_address(6, OFFSET_CURSOR_UI), 50);
    make_pulse(replica, 50, 1.0, 0.0, 700.0, 1.6, 350.0);
    replica[16*3+1] = 32760;
    replica[16*3+6] = -32762;
    replica[16*20+11] = 32767;
    replica[16*31+15] = -32768;
    replica[16*9+2] = 32766;
    for (int j = 0; j < 16; j++)
      replica[16*5+j] = 32760;
    for (int p = 0; p < 4; p++)
      replica[4*50+p] += 300 - 100 * p;
    load_replica(6, replica);
    model_load(6, replica);
    loaded = replica;

    // lanes 0 and 1 share no SRAM with lane 6 and are never evaluated, so their reports refine nothing
    for (int n = 0; n < SAMPLES; n++)
      blank[n] = 0;
    foreach (neighbours[i]) begin
      load_replica(neighbours[i], blank);
      model_load(neighbours[i], blank);
    end
    for (int i = 0; i < TAPS; i++)
      zero_taps[i] = 0;
    equalize(blank, zero_taps, y);
    lane_mode[6] = LANE_FREE;

    for (int round = 0; round < 8; round++) begin
      phase = round % 4;
      position = round == 1 ? 8191 : round == 2 ? 0 : $urandom_range(8190);

      // four rounds within the dead band, one on its edge, and one round just outside it
      in_band = round == 0 || round == 3 || round == 5 || round == 6;
      if (in_band)
        error = round == 3 ? PHASES_DEAD_BAND : $urandom_range(PHASES_DEAD_BAND);
      else
        error = round == 4 ? PHASES_DEAD_BAND + 1 : $urandom_range(127, PHASES_DEAD_BAND + 1);

      // UI 20 in word 5 steps up, into saturation, and the direction follows its symbol
      if (symbol_sign(modulo(report_position(make_report(6, phase, position, 0, 0, '0)) + 50 - 20, PRBS_PERIOD)) < 0)
        error = -error;
      joined = make_report(6, phase, position, error, error < 0, 37'({$urandom, $urandom}));

      // the TAP writes start a hold-off, after which the later reports of lane 6 find its slot taken
      set_taps(6, zero_taps);
      repeat (140) @(posedge core_clk);
      reports.delete();
      reports.push_back(joined);
      for (int i = 0; i < 3; i++)
        reports.push_back(random_report(6));
      reports.push_back(random_report(7));
      reports.push_back(random_report(neighbours[round % 2]));
      send_reports(reports);

      base = strobe_count[6];
      register_write(ADDRESS_CONTROL, 'h140);
      wait_strobes(6, base + 1, 3000);
      register_write(ADDRESS_CONTROL, 0);
      wait_evaluations_idle();
      repeat (REFINEMENT_CYCLES) @(posedge core_clk);
      replica = model_replica[6];
      if (refine(replica, joined, y, 50, 9, PHASES_DEAD_BAND) != 0 && in_band)
        fail($sformatf("round %0d: reference stepped on error %0d within the dead band", round, error));
      model_replica[6] = replica;
      register_read(lane_address(6, OFFSET_APPLIED_AT_UPDATE), value);
      if (value != (lane_taken[6] & 'hffff))
        fail($sformatf("APPLIED_AT_UPDATE[6] reads %0d after %0d reports", value, lane_taken[6]));
    end
    stale_reports(zero_taps);

    for (int p = 0; p < 4; p++)
      if (model_replica[6][4*50+p] != loaded[4*50+p])
        fail($sformatf("reference moved the cursor sample of phase %0d", p));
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
    for (int p = 0; p < 4; p++)
      if (readback[4*50+p] != loaded[4*50+p])
        fail($sformatf("lane 6 cursor sample of phase %0d reads %0d, loaded %0d", p, readback[4*50+p], loaded[4*50+p]));

    foreach (neighbours[i]) begin
      read_replica(neighbours[i], readback, 12);
      for (int n = 0; n < 16 * 12; n++)
        if (readback[n] != model_replica[neighbours[i]][n])
          fail($sformatf("lane %0d sample %0d (word %0d, phase %0d) reads %0d, expected %0d", neighbours[i], n, n / 16,
                         n % 4, readback[n], model_replica[neighbours[i]][n]));
    end
    check_counters('{0, 1, 3, 6, 7});
  endtask
