module lto_tb;
  import lto_reference::*;

  // a flit driven after edge k is taken by the node at k + 1, leaves at k + 9 and is sampled back at k + 10
  localparam int RING_DELAY = 10;

  // the core registers take a reset at the third core_clk edge after core_rst_n falls
  localparam int CORE_RESET_EDGES = 3;

  // reports on their way to the dispatcher: the input register, the FIFO and its head
  localparam int REPORTS_IN_FLIGHT = 18;

  // a refinement writes its 32 words within this many cycles after the evaluation ends
  localparam int REFINEMENT_CYCLES = 300;

  // from a lane's strobe to a cycle in which its refinement, with no evaluation beside it, holds a full queue
  localparam int REFINEMENT_LEAD = 40;

  // A refinement starts at its lane's strobe, and its 32 writes take 5 + 3 x 32 cycles and one more for each
  // evaluation read that meets them (specification, Replica refinement). Beside the other lane of the SRAM, which
  // reads once a group, about 14 reads fall in that span, and a ring command waits at most for the word in
  // progress, so a replica write landing this long after the strobe follows the refinement's last word.
  localparam int REFINEMENT_SPAN = 118;

  localparam int STATUS_ACCEPTED = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_IN_RESET = 4;
  localparam int STATUS_LOST = 8;

  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_STATUS = 'h02;
  localparam int ADDRESS_FULL_SCALE = 'h03;
  localparam int ADDRESS_MAIN_FLOOR = 'h04;
  localparam int ADDRESS_CURSOR_TARGET = 'h05;
  localparam int ADDRESS_CONVERGE_THRESHOLD = 'h06;
  localparam int ADDRESS_CONVERGE_CONFIG = 'h07;
  localparam int ADDRESS_STEP = 'h08;
  localparam int ADDRESS_MEMORY_COMMAND = 'h09;
  localparam int ADDRESS_HISTOGRAM_LOW = 'h0a;
  localparam int ADDRESS_HISTOGRAM_HIGH = 'h0b;
  localparam int ADDRESS_SWEEP_COUNT = 'h0c;
  localparam int ADDRESS_STAGING = 'h10;
  localparam int ADDRESS_LANE = 'h40;

  localparam int OFFSET_CURSOR_UI = 8;
  localparam int OFFSET_PHASE = 9;
  localparam int OFFSET_EYE_HEIGHT = 10;
  localparam int OFFSET_EYE_WIDTH = 11;
  localparam int OFFSET_APPLIED_AT_UPDATE = 12;
  localparam int OFFSET_APPLIED = 13;
  localparam int OFFSET_EVALUATIONS = 14;
  localparam int OFFSET_CONVERGE_STATE = 15;

  localparam int OPERATION_REPLICA_READ = 0;
  localparam int OPERATION_REPLICA_WRITE = 1;
  localparam int OPERATION_HISTOGRAM_READ = 2;
  localparam int OPERATION_HISTOGRAM_CLEAR = 3;

  localparam int STREAM_ROUND_ROBIN = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_BURSTS = 2;

  typedef enum int {LANE_FREE, LANE_WRITES, LANE_MODEL} lane_mode_t;

  typedef struct {
    longint cycle;
    realtime seen;
    bit [79:0] taps;
  } strobe_t;

  typedef struct {
    logic [63:0] data;
    int index;
    realtime taken;
    int lane;
    int bin;
    bit discarded;
  } report_t;

  class ring_packet;
    bit [15:0] flit [4];
    bit [15:0] answer [4];
    int length = 4;
    int gap = 4;
    bit own;
    longint header_edge;
    longint previous_request_edge;
    realtime header_time;
    bit done;
    bit lost;
    int dropped;
    int status;
    realtime done_time;
  endclass

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire [639:0] tap_coef;
  wire [7:0] tap_update;
  logic rpt_clk = 1'b0;
  logic rpt_rst_n = 1'b0;
  logic [63:0] rpt_data = '0;
  logic rpt_valid = 1'b0;
  wire rpt_ready;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_next_data = '0;
  logic ring_next_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lto dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tap_coef(tap_coef),
    .tap_update(tap_update),
    .rpt_clk(rpt_clk),
    .rpt_rst_n(rpt_rst_n),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  real core_period = 0.9035;
  real rpt_period = 1.8068;
  real ring_period = 4.0;
  real watchdog_ns = 200000.0;
  int errors = 0;
  int notes = 0;

  // clocks
  realtime core_start = 0.0;
  realtime rpt_start = 0.0;
  realtime ring_start = 0.0;
  realtime core_rise_seen = 0.0;
  bit clocks_held = 0;

  // resets
  logic core_rst_level = 1'b0;
  logic rpt_rst_level = 1'b0;
  logic ring_rst_level = 1'b0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;
  realtime rpt_fall_time = 0.0;
  realtime rpt_rise_time = -1.0;
  realtime ring_fall_time = 0.0;
  realtime ring_rise_time = -1.0;
  int core_epoch = 0;

  // shadows of the registers and the reference state of each lane
  settings_t settings_now;
  settings_t settings_before;
  longint settings_window_end = 0;
  bit [8:0] control_shadow = '0;
  int lane_cursor [LANES];
  int staging_shadow [16];
  int register_shadow [256];
  bit register_known [256];
  lane_mode_t lane_mode [LANES];
  int expected_write_strobes [LANES];
  lane_state_t model_state [LANES];
  int model_replica [LANES][SAMPLES];
  int model_cut [LANES];
  bit model_follows_reports [LANES];
  bit model_reads_eye [LANES];
  int rule_hits [6];
  int model_steps = 0;
  int eye_checks = 0;

  // tap monitor
  longint core_cycle = 0;
  int core_assert_edges = 0;
  int core_release_edges = 0;
  bit core_armed = 0;
  bit [79:0] taps_previous [LANES];
  int strobe_count [LANES];
  longint strobe_history [LANES][$];
  bit [79:0] strobe_taps [LANES][$];
  strobe_t strobe_queue [LANES][$];
  bit checker_busy [LANES];

  // report port
  logic [63:0] report_waiting [$];
  report_t reports_all [$];
  report_t lane_reports [LANES][$];
  longint histogram_expected [LANES][256];
  int lane_taken [LANES];
  int lane_bins [LANES][$];
  int report_idle_percent = 0;
  longint rpt_edge = 0;
  int rpt_assert_edges = 0;
  int rpt_release_edges = 0;
  int core_fall_rpt_edges = 0;
  int core_release_rpt_edges = 0;
  bit rpt_armed = 0;
  longint valid_cycles = 0;
  longint ready_cycles = 0;

  // report streams
  bit stream_on = 0;
  int stream_kind = STREAM_ROUND_ROBIN;
  int stream_lanes [$];
  int stream_index = 0;
  int stream_burst_left = 0;
  int stream_burst_lane = 0;

  // ring: the bench is the rest of the ring
  ring_packet ring_waiting [$];
  ring_packet ring_flight [$];
  ring_packet ring_sending = null;
  ring_packet due_packet [$];
  int due_flit [$];
  longint due_edge [$];
  int ring_next_flit = 0;
  int ring_idle = 100;
  longint ring_edge = 0;
  int ring_assert_edges = 0;
  int ring_release_edges = 0;
  bit ring_armed = 0;
  longint last_request_edge = -1000;
  int ring_tag = 0;
  bit random_status_bits = 0;
  int ring_busy_answers = 0;

  // the driver keeps sending through ring_rst_n, and the node's framing as the bench expects it
  bit ring_through_reset = 0;
  bit ring_framed = 0;

  // words driven on ring_in_data, and ring edges since the node's clocked reset
  logic [15:0] ring_driven [16];
  int ring_reset_age = 1000;
  bit ring_reset_watched = 0;
  bit ring_shifted = 0;

  // memory commands
  bit memory_locked = 0;

  // time from a ring header to the strobe cycle of the write it carries, less up to one core period
  real landing_delay = 0.0;

  // a lane evaluated behind a companion lane: the companion's period alone, the delays from the companion's
  // strobe to the lane's update and from that update to the companion's next strobe, and that strobe's cycle
  int companion = 0;
  longint companion_period = 0;
  longint behind_delay = 0;
  longint behind_after = 0;
  longint companion_next = 0;

  // the procedures sit in a class so that Verilator builds each one once instead of inlining it at every call
  class procedures;

    function automatic void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    endfunction

    function automatic void note(string message);
      $display("%0.3f ns %s: %s", $realtime, test_name, message);
    endfunction

    function automatic bit near_edge(realtime start, real period);
      real half;
      real phase;
      half = period / 2.0;
      phase = ($realtime - start) - half * $floor(($realtime - start) / half);
      return phase < 0.004 || phase > half - 0.004;
    endfunction

    task automatic avoid_edges();
      while (near_edge(core_start, core_period) || near_edge(rpt_start, rpt_period) || near_edge(ring_start, ring_period))
        #0.007;
    endtask

    task automatic set_resets(bit core, bit rpt, bit ring, bit level);
      avoid_edges();
      if (core) begin
        core_rst_level = level;
        if (level)
          core_rise_time = $realtime;
        else
          core_fall_time = $realtime;
      end
      if (rpt) begin
        rpt_rst_level = level;
        if (level)
          rpt_rise_time = $realtime;
        else
          rpt_fall_time = $realtime;
      end
      if (ring) begin
        ring_rst_level = level;
        if (level)
          ring_rise_time = $realtime;
        else
          ring_fall_time = $realtime;
      end
      if (rpt && !level) begin
        #0.01;
        if (rpt_ready !== 1'b0)
          fail("rpt_ready did not fall at once with rpt_rst_n");
      end
    endtask

    task automatic wait_until(realtime moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    task automatic pulse_resets(bit core, bit rpt, bit ring, real length);
      set_resets(core, rpt, ring, 1'b0);
      #(length);
      set_resets(core, rpt, ring, 1'b1);
    endtask

    function automatic bit core_low_at(realtime moment);
      return moment >= core_fall_time && (core_rise_time < core_fall_time || moment < core_rise_time);
    endfunction

    function automatic settings_t reset_settings();
      settings_t settings;
      settings.full_scale = 1023;
      settings.main_floor = 64;
      settings.cursor_target = 'h1000;
      settings.converge_threshold = 'h40;
      settings.converge_needed = 4;
      settings.revisit_period = 8;
      settings.tap_step = 1;
      settings.replica_step = 1;
      settings.dead_band = 40;
      settings.hold_off = 1;
      return settings;
    endfunction

    function automatic int lane_address(int lane, int offset);
      return ADDRESS_LANE + 16 * lane + offset;
    endfunction

    function automatic int reset_value(int address);
      case (address)
        ADDRESS_ID: return 'h4c54;
        ADDRESS_FULL_SCALE: return 1023;
        ADDRESS_MAIN_FLOOR: return 64;
        ADDRESS_CURSOR_TARGET: return 'h1000;
        ADDRESS_CONVERGE_THRESHOLD: return 'h40;
        ADDRESS_CONVERGE_CONFIG: return 'h2884;
        ADDRESS_STEP: return 'h1101;
        default: begin
          if (address >= ADDRESS_LANE && address < ADDRESS_LANE + 128 && (address & 15) == OFFSET_CURSOR_UI)
            return 8;
          return 0;
        end
      endcase
    endfunction

    function automatic int writable_mask(int address);
      case (address)
        ADDRESS_CONTROL: return 'h1ff;
        ADDRESS_FULL_SCALE: return 'hfff;
        ADDRESS_MAIN_FLOOR: return 'h1ff;
        ADDRESS_CURSOR_TARGET: return 'hffff;
        ADDRESS_CONVERGE_THRESHOLD: return 'hffff;
        ADDRESS_CONVERGE_CONFIG: return 'hffff;
        ADDRESS_STEP: return 'hff0f;
        ADDRESS_MEMORY_COMMAND: return 'hf8ff;
        default: begin
          if (address >= ADDRESS_STAGING && address < ADDRESS_STAGING + 16)
            return 'hffff;
          if (address >= ADDRESS_LANE && address < ADDRESS_LANE + 128) begin
            if ((address & 15) < 8)
              return 'h3ff;
            if ((address & 15) == OFFSET_CURSOR_UI)
              return 'h7f;
            if ((address & 15) == OFFSET_PHASE)
              return 'h3;
          end
          return 0;
        end
      endcase
    endfunction

    function automatic void settings_from_write(inout settings_t settings, input int address, input int data);
      case (address)
        ADDRESS_FULL_SCALE: settings.full_scale = data & 'hfff;
        ADDRESS_MAIN_FLOOR: settings.main_floor = data & 'h1ff;
        ADDRESS_CURSOR_TARGET: settings.cursor_target = data & 'hffff;
        ADDRESS_CONVERGE_THRESHOLD: settings.converge_threshold = data & 'hffff;
        ADDRESS_CONVERGE_CONFIG: begin
          settings.converge_needed = data & 'hf;
          settings.revisit_period = (data >> 4) & 'hf;
          settings.dead_band = (data >> 8) & 'hff;
        end
        ADDRESS_STEP: begin
          settings.tap_step = data & 'hf;
          settings.replica_step = (data >> 8) & 'hf;
          settings.hold_off = (data >> 12) & 'hf;
        end
        default: ;
      endcase
    endfunction

    function automatic void reset_shadows();
      settings_now = reset_settings();
      settings_before = settings_now;
      settings_window_end = 0;
      control_shadow = '0;
      for (int j = 0; j < 16; j++)
        staging_shadow[j] = 0;
      for (int address = 0; address < 256; address++) begin
        register_shadow[address] = reset_value(address);
        register_known[address] = 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cursor[lane] = 8;
        lane_mode[lane] = LANE_WRITES;
        expected_write_strobes[lane] = 0;
        model_state[lane] = reset_lane_state();
        model_follows_reports[lane] = 0;
        model_reads_eye[lane] = 0;
      end
    endfunction

    function automatic bit lane_enabled(int lane);
      return control_shadow[lane];
    endfunction

    function automatic void before_write(int address, int data);
      if (address >= ADDRESS_FULL_SCALE && address <= ADDRESS_STEP) begin
        settings_before = settings_now;
        settings_from_write(settings_now, address, data);
        settings_window_end = 64'h7fff_ffff_ffff_ffff;
      end
    endfunction

    function automatic void after_write(int address, int data);
      int lane;
      int offset;
      int value;
      if (address >= ADDRESS_FULL_SCALE && address <= ADDRESS_STEP)
        settings_window_end = core_cycle + 40;
      if (address == ADDRESS_CONTROL)
        control_shadow = data[8:0];
      if (address >= ADDRESS_STAGING && address < ADDRESS_STAGING + 16)
        staging_shadow[address - ADDRESS_STAGING] = int'($signed(data[15:0]));
      if (address >= ADDRESS_LANE && address < ADDRESS_LANE + 128) begin
        lane = (address - ADDRESS_LANE) / 16;
        offset = address & 15;
        if (lane_enabled(lane))
          return;
        if (offset == OFFSET_CURSOR_UI) begin
          value = limit(data & 'h7f, 3, 123);
          lane_cursor[lane] = value;
          register_shadow[address] = value;
          return;
        end
        if (offset == OFFSET_PHASE)
          model_state[lane].phase = data & 3;
      end
      if (address < 256 && writable_mask(address) != 0)
        register_shadow[address] = data & writable_mask(address);
    endfunction

    function automatic int tap_value(bit [79:0] taps, int index);
      return int'($signed(taps[10*index +: 10]));
    endfunction

    function automatic int pin_tap(int lane, int index);
      return int'($signed(tap_coef[80*lane + 10*index +: 10]));
    endfunction

    function automatic void watch_taps();
      bit [79:0] lane_taps;
      strobe_t strobe;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_taps = tap_coef[80*lane +: 80];
        if (core_assert_edges > CORE_RESET_EDGES) begin
          if (tap_update[lane] !== 1'b0)
            fail($sformatf("tap_update[%0d] high during core reset", lane));
          if (lane_taps !== '0)
            fail($sformatf("tap_coef of lane %0d is %h during core reset, expected zero", lane, lane_taps));
        end else if (tap_update[lane] === 1'b1) begin
          strobe.cycle = core_cycle;
          strobe.seen = $realtime;
          strobe.taps = lane_taps;
          strobe_queue[lane].push_back(strobe);
          strobe_history[lane].push_back(core_cycle);
          strobe_taps[lane].push_back(lane_taps);
          strobe_count[lane]++;
        end else if (lane_taps !== taps_previous[lane]) begin
          fail($sformatf("tap_coef of lane %0d changed from %h to %h without tap_update", lane, taps_previous[lane],
                         lane_taps));
        end
        taps_previous[lane] = lane_taps;
      end
    endfunction

    function automatic void take_report(logic [63:0] data);
      report_t report;
      int lane;
      int phase;
      lane = report_lane(data);
      phase = report_phase(data);
      report.data = data;
      report.index = reports_all.size();
      report.taken = $realtime;
      report.lane = lane;
      report.bin = report_bin(data);
      report.discarded = !core_rst_n;
      if (!report.discarded) begin
        lane_reports[lane].push_back(report);
        lane_taken[lane]++;
        if (histogram_expected[lane][report.bin] < 64'hffff_ffff)
          histogram_expected[lane][report.bin]++;
      end
      reports_all.push_back(report);
    endfunction

    function automatic logic [63:0] random_report(int lane);
      int error;
      if (lane_bins[lane].size() > 0)
        error = lane_bins[lane][$urandom_range(lane_bins[lane].size() - 1)] - 128;
      else
        error = $urandom_range(255) - 128;
      return make_report(lane, $urandom_range(3), $urandom_range(8191), error, 1'($urandom_range(1)),
                         37'({$urandom, $urandom}));
    endfunction

    function automatic logic [63:0] next_stream_report();
      int lane;
      case (stream_kind)
        STREAM_ROUND_ROBIN: begin
          lane = stream_lanes[stream_index % stream_lanes.size()];
          stream_index++;
        end
        STREAM_BURSTS: begin
          if (stream_burst_left == 0) begin
            stream_burst_lane = stream_lanes[$urandom_range(stream_lanes.size() - 1)];
            stream_burst_left = $urandom_range(3) == 0 ? $urandom_range(40, 8) : 1;
          end
          stream_burst_left--;
          lane = stream_burst_lane;
        end
        default: lane = stream_lanes[$urandom_range(stream_lanes.size() - 1)];
      endcase
      return random_report(lane);
    endfunction

    task automatic stream_start(int kind, int lanes [$]);
      stream_kind = kind;
      stream_lanes = lanes;
      stream_index = 0;
      stream_burst_left = 0;
      stream_on = 1;
    endtask

    task automatic stream_stop();
      int guard;
      stream_on = 0;
      guard = 0;
      while (report_waiting.size() > 0 && guard < 20000) begin
        @(posedge rpt_clk);
        guard++;
      end
      if (report_waiting.size() > 0)
        fail($sformatf("%0d reports never taken", report_waiting.size()));
    endtask

    task automatic send_reports(logic [63:0] reports [$]);
      int guard;
      foreach (reports[i])
        report_waiting.push_back(reports[i]);
      guard = 0;
      while (report_waiting.size() > 0 && guard < 50000) begin
        @(posedge rpt_clk);
        guard++;
      end
      if (report_waiting.size() > 0)
        fail($sformatf("%0d reports never taken", report_waiting.size()));
    endtask

    function automatic void ring_complete(ring_packet packet);
      bit [15:0] header;
      bit [15:0] answer_header;
      realtime later_release;
      int status;
      header = packet.flit[0];
      answer_header = packet.answer[0];
      if (ring_flight.size() == 0 || ring_flight[0] != packet)
        fail("ring answers out of order");
      else
        void'(ring_flight.pop_front());
      packet.done = 1;
      packet.done_time = $realtime;
      if (packet.dropped > 0)
        fail($sformatf("packet sent at %0.3f ns left in part, %0d of its flits not taken", packet.header_time,
                       packet.dropped));
      if (packet.length < 4 || !header[15]) begin
        for (int i = 0; i < packet.length; i++)
          if (packet.answer[i] !== packet.flit[i])
            fail($sformatf("passing flit %0d changed from %h to %h", i, packet.flit[i], packet.answer[i]));
        packet.status = 0;
        return;
      end
      if (header[13:8] != 0) begin
        if (answer_header !== {header[15:14], header[13:8] - 6'd1, header[7:0]})
          fail($sformatf("request for another node left with header %h, sent %h", answer_header, header));
        for (int i = 1; i < 4; i++)
          if (packet.answer[i] !== packet.flit[i])
            fail($sformatf("request for another node changed flit %0d from %h to %h", i, packet.flit[i],
                           packet.answer[i]));
        packet.status = 0;
        return;
      end

      // answer of this node
      if (answer_header !== {1'b0, header[14:0]})
        fail($sformatf("answer header %h for request header %h", answer_header, header));
      if (packet.answer[1] !== packet.flit[1])
        fail($sformatf("answer address %h for request address %h", packet.answer[1], packet.flit[1]));
      if (packet.answer[3][15:3] !== packet.flit[3][15:3])
        fail($sformatf("status bits 15:3 changed from %h to %h", packet.flit[3], packet.answer[3]));
      status = packet.answer[3][2:0];
      if (status != STATUS_ACCEPTED && status != STATUS_BUSY && status != STATUS_IN_RESET) begin
        fail($sformatf("status %b is not one of accepted, busy, in reset (address %h)", status[2:0], packet.flit[1]));
        status = STATUS_BUSY;
      end
      if ((header[14] || status != STATUS_ACCEPTED) && packet.answer[2] !== packet.flit[2])
        fail($sformatf("data flit changed from %h to %h by a request with write bit %b answered with status %0d (header %0.3f ns, core reset %0.3f to %0.3f ns)",
                       packet.flit[2], packet.answer[2], header[14], status, packet.header_time,
                       core_fall_time, core_rise_time));
      packet.status = status;
      if (status == STATUS_BUSY)
        ring_busy_answers++;

      // status against the resets and the spacing
      later_release = core_rise_time > ring_rise_time ? core_rise_time : ring_rise_time;
      if (core_low_at(packet.header_time) && core_low_at(packet.header_time + 3.0 * ring_period)) begin
        if (status != STATUS_IN_RESET)
          fail($sformatf("request at %0.3f ns during core reset (%0.3f to %0.3f ns) answered with status %0d, write %b address %h",
                         packet.header_time, core_fall_time, core_rise_time, status, header[14], packet.flit[1]));
      end else if (core_fall_time > packet.header_time || core_low_at(packet.header_time)) begin
        // a core reset edge inside the request: any answer, and an accepted write is undone by the reset
      end else if (packet.header_time < later_release + 8.0 * ring_period) begin
        // the node may still be passing the release across
      end else if (status == STATUS_IN_RESET) begin
        fail($sformatf("request at %0.3f ns answered in reset, long after the releases", packet.header_time));
      end else if (status == STATUS_BUSY && packet.header_edge - packet.previous_request_edge >= 8) begin
        fail($sformatf("request %0d edges after the previous one answered busy",
                       packet.header_edge - packet.previous_request_edge));
      end
    endfunction

    function automatic void ring_receive();
      bit due;
      ring_packet packet;
      int index;
      due = due_edge.size() > 0 && due_edge[0] == ring_edge;
      if (due_edge.size() > 0 && due_edge[0] < ring_edge) begin
        fail("ring bookkeeping lost a flit");
        due_edge.delete();
        due_flit.delete();
        due_packet.delete();
        due = 0;
      end
      if (ring_out_valid !== due) begin
        fail($sformatf("ring_out_valid is %b where %0d ring_clk edges after the input it should be %b", ring_out_valid,
                       RING_DELAY - 2, due));
      end
      if (due) begin
        packet = due_packet.pop_front();
        index = due_flit.pop_front();
        void'(due_edge.pop_front());
        packet.answer[index] = ring_out_data;
        if (index == packet.length - 1)
          ring_complete(packet);
      end
    endfunction

    function automatic void ring_discard();
      foreach (ring_flight[i]) begin
        ring_flight[i].done = 1;
        ring_flight[i].lost = 1;
        ring_flight[i].status = STATUS_LOST;
        ring_flight[i].done_time = $realtime;
      end
      ring_flight.delete();
      due_edge.delete();
      due_flit.delete();
      due_packet.delete();
      ring_sending = null;
    endfunction

    // A flit that the node does not take must not come out, and a packet whose last flit was not taken never
    // completes.
    function automatic void ring_drop();
      ring_packet packet;
      int index;
      if (due_edge.size() == 0 || due_edge[due_edge.size() - 1] != ring_edge + RING_DELAY - 1) begin
        fail("ring bookkeeping lost a flit");
        return;
      end
      packet = due_packet.pop_back();
      index = due_flit.pop_back();
      void'(due_edge.pop_back());
      packet.dropped++;
      if (index == packet.length - 1) begin
        packet.done = 1;
        packet.lost = 1;
        packet.status = STATUS_LOST;
        packet.done_time = $realtime;
        foreach (ring_flight[i])
          if (ring_flight[i] == packet) begin
            ring_flight.delete(i);
            break;
          end
      end
    endfunction

    // Out of reset the node takes flits only once it has seen ring_in_valid low at an edge, the last edge of its
    // reset included.
    function automatic void ring_take();
      bit in_reset;
      in_reset = ring_rst_n ? ring_release_edges <= 2 : ring_assert_edges >= 3;
      if (ring_in_valid && (in_reset || !ring_framed))
        ring_drop();
      ring_framed = !ring_in_valid || ring_framed && !in_reset;
    endfunction

    function automatic void ring_send();
      if (!ring_armed || !ring_through_reset && (!ring_rst_n || ring_release_edges < 2)) begin
        ring_next_valid = 1'b0;
        ring_next_data = 16'($urandom);
        ring_idle++;
        return;
      end
      if (ring_sending == null && ring_waiting.size() > 0 && ring_idle >= ring_waiting[0].gap) begin
        ring_sending = ring_waiting.pop_front();
        ring_sending.header_edge = ring_edge + 1;
        ring_sending.header_time = $realtime + ring_period;
        ring_sending.own = ring_sending.length == 4 && ring_sending.flit[0][15] && ring_sending.flit[0][13:8] == 0;
        if (ring_sending.own) begin
          ring_sending.previous_request_edge = last_request_edge;
          last_request_edge = ring_sending.header_edge;
        end
        ring_next_flit = 0;
        ring_flight.push_back(ring_sending);
      end
      if (ring_sending != null) begin
        ring_next_valid = 1'b1;
        ring_next_data = ring_sending.flit[ring_next_flit];
        due_packet.push_back(ring_sending);
        due_flit.push_back(ring_next_flit);
        due_edge.push_back(ring_edge + RING_DELAY);
        ring_next_flit++;
        if (ring_next_flit == ring_sending.length)
          ring_sending = null;
        ring_idle = 0;
      end else begin
        ring_next_valid = 1'b0;
        ring_next_data = 16'($urandom);
        ring_idle++;
      end
    endfunction

    function automatic ring_packet make_request(bit write, int address, int data, int gap);
      ring_packet packet;
      packet = new;
      packet.flit[0] = {1'b1, write, 6'd0, 8'(ring_tag)};
      ring_tag++;
      packet.flit[1] = 16'(address);
      packet.flit[2] = write ? 16'(data) : 16'($urandom);
      packet.flit[3] = random_status_bits ? {13'($urandom), 3'b000} : 16'h0000;
      packet.gap = gap;
      return packet;
    endfunction

    function automatic ring_packet post(bit write, int address, int data, int gap = 4);
      ring_packet packet;
      packet = make_request(write, address, data, gap);
      ring_waiting.push_back(packet);
      return packet;
    endfunction

    task automatic wait_packet(ring_packet packet);
      int guard;
      guard = 0;
      while (!packet.done) begin
        @(posedge ring_clk);
        guard++;
        if (guard == 30000) begin
          fail($sformatf("ring packet to address %h never returned", packet.flit[1]));
          packet.done = 1;
          packet.lost = 1;
          packet.status = STATUS_LOST;
        end
      end
    endtask

    task automatic access(bit write, int address, int data, output int status, output int value);
      ring_packet packet;
      packet = post(write, address, data);
      wait_packet(packet);
      status = packet.status;
      value = packet.answer[2];
    endtask

    task automatic register_write(int address, int data);
      int status;
      int value;
      int attempts;
      before_write(address, data);
      attempts = 0;
      do begin
        access(1, address, data, status, value);
        attempts++;
        if (status != STATUS_ACCEPTED)
          repeat (2) @(posedge ring_clk);
      end while (status != STATUS_ACCEPTED && attempts < 200);
      if (status != STATUS_ACCEPTED)
        fail($sformatf("write of %h to %h never accepted", data, address));
      after_write(address, data);
    endtask

    task automatic register_read(int address, output int value);
      int status;
      int attempts;
      attempts = 0;
      do begin
        access(0, address, 0, status, value);
        attempts++;
        if (status != STATUS_ACCEPTED)
          repeat (2) @(posedge ring_clk);
      end while (status != STATUS_ACCEPTED && attempts < 200);
      if (status != STATUS_ACCEPTED)
        fail($sformatf("read of %h never accepted", address));
      value = value & 'hffff;
    endtask

    task automatic expect_register(int address, int expected, string what);
      int value;
      register_read(address, value);
      if (value != (expected & 'hffff))
        fail($sformatf("%s (address %h) reads %h, expected %h", what, address, value, expected & 'hffff));
    endtask

    // write landing
    function automatic realtime cycle_time(longint cycle);
      return core_start + (real'(cycle) - 0.5) * core_period;
    endfunction

    // the cycle in which the strobe of a write sent with this header is seen; other registers take the write at
    // the same edge
    function automatic longint landing_cycle(realtime header);
      return longint'($floor((header + landing_delay - core_start) / core_period + 0.5)) + 1;
    endfunction

    // TAP writes to a disabled lane at ring edges of varied phase bound the delay from header to strobe
    task automatic calibrate_landing(int lane);
      ring_packet packets [8];
      longint cycles [8];
      real delta;
      real low;
      real high;
      int seen;
      lane_mode_t mode;
      mode = lane_mode[lane];
      lane_mode[lane] = LANE_FREE;
      low = 1.0e9;
      high = -1.0e9;
      for (int n = 0; n < 8; n++) begin
        repeat ($urandom_range(7)) @(posedge ring_clk);
        seen = strobe_count[lane];
        before_write(lane_address(lane, 0), n);
        packets[n] = post(1, lane_address(lane, 0), n);
        wait_packet(packets[n]);
        after_write(lane_address(lane, 0), n);
        repeat (4) @(posedge core_clk);
        if (packets[n].status != STATUS_ACCEPTED || strobe_count[lane] != seen + 1) begin
          fail($sformatf("calibration write %0d to TAP[%0d][0] answered %0d with %0d strobes", n, lane,
                         packets[n].status, strobe_count[lane] - seen));
          return;
        end
        cycles[n] = strobe_history[lane][$];
        delta = cycle_time(cycles[n]) - packets[n].header_time;
        low = delta < low ? delta : low;
        high = delta > high ? delta : high;
      end
      lane_mode[lane] = mode;
      if (high - low > core_period)
        fail($sformatf("write landing spreads over %0.3f ns, more than a core period", high - low));
      landing_delay = (low + high - core_period) / 2.0;
      for (int n = 0; n < 8; n++)
        if (landing_cycle(packets[n].header_time) != cycles[n])
          fail($sformatf("write landing at cycle %0d, predicted %0d", cycles[n], landing_cycle(packets[n].header_time)));
    endtask

    // the header time, at or after the earliest, whose write lands nearest the target cycle
    function automatic realtime header_for(longint target, realtime earliest);
      realtime header;
      realtime best;
      longint distance;
      longint best_distance;
      header = ring_start + 0.5 * ring_period + ring_period * $ceil((earliest - ring_start - 0.5 * ring_period) / ring_period);
      best = header;
      best_distance = 1 << 30;
      while (landing_cycle(header) <= target + 8) begin
        distance = landing_cycle(header) - target;
        if (distance < 0)
          distance = -distance;
        if (distance < best_distance) begin
          best = header;
          best_distance = distance;
        end
        header += ring_period;
      end
      return best;
    endfunction

    // sends a request so that its header leaves at the given ring edge
    task automatic post_at(realtime header, bit write, int address, int data, output ring_packet packet);
      wait_until(header - 1.5 * ring_period);
      packet = post(write, address, data, 0);
      wait_packet(packet);
      if (packet.header_time < header - 0.01 || packet.header_time > header + 0.01)
        fail($sformatf("request header left at %0.3f ns, planned for %0.3f ns", packet.header_time, header));
    endtask

    task automatic wait_packets(ring_packet packets [$]);
      foreach (packets[i])
        wait_packet(packets[i]);
    endtask

    task automatic lock_memory();
      while (memory_locked)
        @(posedge ring_clk);
      memory_locked = 1;
    endtask

    task automatic wait_memory_idle();
      int value;
      int tries;
      tries = 0;
      do begin
        register_read(ADDRESS_STATUS, value);
        tries++;
      end while (value[8] && tries < 200);
      if (value[8])
        fail("memory command still busy after 200 STATUS reads");
    endtask

    task automatic memory_command(int operation, int lane, int index);
      register_write(ADDRESS_MEMORY_COMMAND, (operation << 14) | (lane << 11) | (index & 'hff));
      wait_memory_idle();
    endtask

    task automatic histogram_read(int lane, int bin, bit clear, output longint count);
      int low;
      int high;
      lock_memory();
      memory_command(clear ? OPERATION_HISTOGRAM_CLEAR : OPERATION_HISTOGRAM_READ, lane, bin);
      register_read(ADDRESS_HISTOGRAM_LOW, low);
      register_read(ADDRESS_HISTOGRAM_HIGH, high);
      memory_locked = 0;
      count = (longint'(high) << 16) | longint'(low);
    endtask

    // clears bins with posted commands, each followed by a STATUS read that shows it done
    task automatic histogram_clear_bins(int lanes [$], int bin_numbers [$]);
      ring_packet commands [$];
      ring_packet polls [$];
      longint count;
      lock_memory();
      foreach (lanes[i]) begin
        commands.push_back(post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_HISTOGRAM_CLEAR << 14) | (lanes[i] << 11) | bin_numbers[i]));
        polls.push_back(post(0, ADDRESS_STATUS, 0));
      end
      wait_packets(polls);
      memory_locked = 0;
      foreach (lanes[i])
        if (commands[i].status != STATUS_ACCEPTED || polls[i].status != STATUS_ACCEPTED || polls[i].answer[2][8]) begin
          histogram_read(lanes[i], bin_numbers[i], 1, count);
          if (i + 1 < lanes.size())
            histogram_read(lanes[i+1], bin_numbers[i+1], 1, count);
        end
    endtask

    task automatic histogram_read_bins(int lanes [$], int bin_numbers [$], output longint counts [$]);
      ring_packet commands [$];
      ring_packet polls [$];
      ring_packet lows [$];
      ring_packet highs [$];
      longint count;
      counts.delete();
      lock_memory();
      foreach (lanes[i]) begin
        commands.push_back(post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_HISTOGRAM_READ << 14) | (lanes[i] << 11) | bin_numbers[i]));
        polls.push_back(post(0, ADDRESS_STATUS, 0));
        lows.push_back(post(0, ADDRESS_HISTOGRAM_LOW, 0));
        highs.push_back(post(0, ADDRESS_HISTOGRAM_HIGH, 0));
      end
      wait_packets(highs);
      memory_locked = 0;
      foreach (lanes[i]) begin
        if (commands[i].status != STATUS_ACCEPTED || polls[i].status != STATUS_ACCEPTED || polls[i].answer[2][8] ||
            lows[i].status != STATUS_ACCEPTED || highs[i].status != STATUS_ACCEPTED) begin
          histogram_read(lanes[i], bin_numbers[i], 0, count);
          counts.push_back(count);
        end else begin
          counts.push_back((longint'(highs[i].answer[2]) << 16) | longint'(lows[i].answer[2]));
        end
      end
    endtask

    // replica loads: posted staging writes, a replica write and a STATUS read for each word
    task automatic write_replica_word(int lane, int word, int samples [16]);
      for (int j = 0; j < 16; j++)
        register_write(ADDRESS_STAGING + j, samples[j] & 'hffff);
      memory_command(OPERATION_REPLICA_WRITE, lane, word);
    endtask

    task automatic load_replica(int lane, int replica [SAMPLES]);
      int order [$];
      bit placed [WORDS];
      int staging [16];
      int best;
      int best_cost;
      int cost;
      int word;
      int samples [16];
      int bad;
      ring_packet writes [$];
      ring_packet commands [WORDS];
      ring_packet polls [WORDS];
      int first_write [WORDS];
      int last_write [WORDS];

      // order the words to change few staging registers
      staging = staging_shadow;
      for (int w = 0; w < WORDS; w++)
        placed[w] = 0;
      for (int n = 0; n < WORDS; n++) begin
        best = -1;
        best_cost = 100;
        for (int w = 0; w < WORDS; w++)
          if (!placed[w]) begin
            cost = 0;
            for (int j = 0; j < 16; j++)
              if (replica[16*w+j] != staging[j])
                cost++;
            if (cost < best_cost) begin
              best = w;
              best_cost = cost;
            end
          end
        placed[best] = 1;
        order.push_back(best);
        for (int j = 0; j < 16; j++)
          staging[j] = replica[16*best+j];
      end

      lock_memory();
      staging = staging_shadow;
      foreach (order[n]) begin
        word = order[n];
        first_write[n] = writes.size();
        for (int j = 0; j < 16; j++)
          if (replica[16*word+j] != staging[j]) begin
            writes.push_back(post(1, ADDRESS_STAGING + j, replica[16*word+j] & 'hffff));
            staging[j] = replica[16*word+j];
          end
        last_write[n] = writes.size();
        commands[n] = post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_REPLICA_WRITE << 14) | (lane << 11) | word);
        polls[n] = post(0, ADDRESS_STATUS, 0);
      end
      wait_packet(polls[WORDS-1]);
      memory_locked = 0;
      staging_shadow = staging;
      for (int j = 0; j < 16; j++)
        register_shadow[ADDRESS_STAGING + j] = staging[j] & 'hffff;

      // a refused access or a command still busy at its STATUS read redoes the rest one word at a time
      bad = -1;
      foreach (order[n]) begin
        for (int i = first_write[n]; i < last_write[n]; i++)
          if (writes[i].status != STATUS_ACCEPTED && bad < 0)
            bad = n;
        if ((commands[n].status != STATUS_ACCEPTED || polls[n].status != STATUS_ACCEPTED || polls[n].answer[2][8]) &&
            bad < 0)
          bad = n;
      end
      if (bad >= 0) begin
        note($sformatf("replica load of lane %0d redone from word position %0d", lane, bad));
        lock_memory();
        for (int n = bad; n < WORDS; n++) begin
          for (int j = 0; j < 16; j++)
            samples[j] = replica[16*order[n]+j];
          write_replica_word(lane, order[n], samples);
        end
        memory_locked = 0;
      end
    endtask

    task automatic read_replica(int lane, output int replica [SAMPLES], input int word_count = WORDS);
      ring_packet commands [WORDS];
      ring_packet polls [WORDS];
      ring_packet reads [WORDS][16];
      int value;
      bit redo;
      lock_memory();
      for (int w = 0; w < word_count; w++) begin
        commands[w] = post(1, ADDRESS_MEMORY_COMMAND, (OPERATION_REPLICA_READ << 14) | (lane << 11) | w);
        polls[w] = post(0, ADDRESS_STATUS, 0);
        for (int j = 0; j < 16; j++)
          reads[w][j] = post(0, ADDRESS_STAGING + j, 0);
      end
      wait_packet(reads[word_count-1][15]);
      for (int w = 0; w < word_count; w++) begin
        redo = commands[w].status != STATUS_ACCEPTED || polls[w].status != STATUS_ACCEPTED || polls[w].answer[2][8];
        for (int j = 0; j < 16; j++)
          if (reads[w][j].status != STATUS_ACCEPTED)
            redo = 1;
        if (redo) begin
          memory_command(OPERATION_REPLICA_READ, lane, w);
          for (int j = 0; j < 16; j++) begin
            register_read(ADDRESS_STAGING + j, value);
            replica[16*w+j] = int'($signed(value[15:0]));
          end
        end else begin
          for (int j = 0; j < 16; j++)
            replica[16*w+j] = int'($signed(reads[w][j].answer[2]));
        end
      end
      memory_locked = 0;
      for (int j = 0; j < 16; j++) begin
        staging_shadow[j] = replica[16*(word_count-1)+j];
        register_shadow[ADDRESS_STAGING + j] = staging_shadow[j] & 'hffff;
      end
    endtask

    // pulse responses
    function automatic void make_pulse(output int replica [SAMPLES], input int cursor_ui, input real scale, input real skew,
                                       input real post_amplitude, input real post_decay, input real pre_amplitude);
      real t;
      real value;
      int sample;
      for (int n = 0; n < SAMPLES; n++)
        replica[n] = 0;
      for (int u = cursor_ui - 3; u <= cursor_ui + 6; u++) begin
        if (u < 0 || u > 127)
          continue;
        for (int p = 0; p < 4; p++) begin
          t = u + p / 4.0 - cursor_ui - 0.375 + skew;
          value = 3600.0 * $exp(-(t / 0.75) * (t / 0.75));
          if (t > 0.0)
            value += post_amplitude * $exp(-t / post_decay);
          value -= pre_amplitude * $exp(-((t + 1.0) / 0.5) * ((t + 1.0) / 0.5));
          sample = int'(value * scale);
          replica[4*u+p] = (sample > -24 && sample < 24) ? 0 : sample;
        end
      end
    endfunction

    // lane checking
    task automatic check_eye(int lane, strobe_t strobe);
      ring_packet reads [4];
      int expected [4];
      string names [4];
      lane_state_t state;
      state = model_state[lane];
      reads[0] = post(0, lane_address(lane, OFFSET_EYE_HEIGHT), 0);
      reads[1] = post(0, lane_address(lane, OFFSET_EYE_WIDTH), 0);
      reads[2] = post(0, lane_address(lane, OFFSET_PHASE), 0);
      reads[3] = post(0, lane_address(lane, OFFSET_CONVERGE_STATE), 0);
      expected[0] = state.result.eye_height & 'hffff;
      expected[1] = state.result.width;
      expected[2] = state.phase;
      expected[3] = state.count | (state.converged ? 16 : 0);
      names[0] = "EYE_HEIGHT";
      names[1] = "EYE_WIDTH";
      names[2] = "PHASE";
      names[3] = "CONVERGE_STATE";
      wait_packet(reads[3]);
      if (reads[3].header_time - strobe.seen > (control_shadow[7:0] == 8'(1 << lane) ? 170.0 : 400.0) * core_period)
        return;
      for (int i = 0; i < 4; i++) begin
        if (reads[i].status != STATUS_ACCEPTED)
          return;
      end
      eye_checks++;
      for (int i = 0; i < 4; i++)
        if (reads[i].answer[2] != expected[i])
          fail($sformatf("lane %0d evaluation %0d: %s reads %h, expected %h", lane, state.evaluations, names[i],
                         reads[i].answer[2], expected[i]));
    endtask

    // The report that refines against an evaluation is the lane's first one after the hold-off of the previous
    // update, if the array took it from the slot about 256 cycles before the strobe. A report on its way into the
    // core near that moment cannot be placed.
    function automatic void model_refine(int lane, strobe_t strobe, int cut, int taps [TAPS], int replica_step,
                                         int dead_band);
      int replica [SAMPLES];
      longint y [SAMPLES];
      realtime taken;
      if (model_cut[lane] < lane_reports[lane].size()) begin
        taken = lane_reports[lane][model_cut[lane]].taken;
        if (taken < strobe.seen - 280.0 * core_period) begin
          replica = model_replica[lane];
          equalize(replica, taps, y);
          if (refine(replica, lane_reports[lane][model_cut[lane]].data, y, lane_cursor[lane], replica_step,
                     dead_band) != 0)
            model_steps++;
          model_replica[lane] = replica;
        end else if (taken < strobe.seen - 230.0 * core_period) begin
          fail($sformatf("lane %0d: report %0d taken %0.1f ns before the strobe, too near the evaluation's start to place",
                         lane, model_cut[lane], strobe.seen - taken));
        end
      end
      model_cut[lane] = cut;
    endfunction

    function automatic void check_limits(int lane, int taps [TAPS], settings_t settings);
      int sum;
      int full;
      sum = 0;
      for (int i = 0; i < TAPS; i++)
        sum += magnitude(taps[i]);
      full = maximum(settings.full_scale, settings.main_floor);
      if (sum > full)
        fail($sformatf("lane %0d strobe: sum of tap magnitudes %0d above %0d", lane, sum, full));
      if (taps[MAIN] < settings.main_floor)
        fail($sformatf("lane %0d strobe: main tap %0d below the floor %0d", lane, taps[MAIN], settings.main_floor));
    endfunction

    task automatic check_strobe(int lane, strobe_t strobe);
      int observed [TAPS];
      settings_t candidates [2];
      int candidate_count;
      lane_state_t trial;
      bit strobed;
      bit matched;
      int value;
      int status;
      int cut;
      int attempts;
      int taps_before [TAPS];
      int replica_step;
      int dead_band;
      realtime hold_end;
      ring_packet packet;

      for (int i = 0; i < TAPS; i++)
        observed[i] = tap_value(strobe.taps, i);

      // the report count at the end of this update's hold-off
      cut = -1;
      if (model_follows_reports[lane]) begin
        hold_end = strobe.seen + 128.0 * (settings_now.hold_off + 1) * core_period;
        wait_until(hold_end + 4.0 * core_period);
        attempts = 0;
        do begin
          packet = post(0, lane_address(lane, OFFSET_APPLIED_AT_UPDATE), 0);
          wait_packet(packet);
          attempts++;
        end while (packet.status != STATUS_ACCEPTED && attempts < 20);
        value = packet.answer[2];
        if (packet.header_time - hold_end > 300.0 * core_period)
          fail($sformatf("lane %0d: APPLIED_AT_UPDATE read %0.1f ns after the hold-off, too late to belong to it", lane,
                         packet.header_time - hold_end));
        cut = model_cut[lane] + ((value - model_cut[lane]) & 'hffff);
        if (cut > lane_reports[lane].size()) begin
          fail($sformatf("lane %0d: APPLIED_AT_UPDATE %0d but only %0d reports taken", lane, value,
                         lane_reports[lane].size()));
          cut = lane_reports[lane].size();
        end
      end
      taps_before = model_state[lane].taps;

      candidates[0] = settings_now;
      candidate_count = 1;
      if (strobe.cycle <= settings_window_end) begin
        candidates[1] = settings_before;
        candidate_count = 2;
      end

      matched = 0;
      replica_step = settings_now.replica_step;
      dead_band = settings_now.dead_band;
      for (int attempt = 0; attempt < 24 && !matched; attempt++) begin
        for (int c = 0; c < candidate_count && !matched; c++) begin
          trial = model_state[lane];
          step_lane(trial, model_replica[lane], lane_cursor[lane], candidates[c], strobed);
          if (strobed && same_taps(trial.taps, observed)) begin
            model_state[lane] = trial;
            rule_hits[trial.rule]++;
            check_limits(lane, observed, candidates[c]);
            replica_step = candidates[c].replica_step;
            dead_band = candidates[c].dead_band;
            matched = 1;
          end
        end
        if (!matched) begin
          trial = model_state[lane];
          step_lane(trial, model_replica[lane], lane_cursor[lane], candidates[0], strobed);
          if (strobed) begin
            fail($sformatf("lane %0d evaluation %0d (P %0d, N %0d): taps %s, expected %s (rule %0d, r/256 %0d %0d %0d %0d %0d %0d %0d %0d)",
                           lane, trial.evaluations, model_state[lane].phase, model_cut[lane], taps_text(observed),
                           taps_text(trial.taps), trial.rule, trial.result.residual[0] / 256,
                           trial.result.residual[1] / 256, trial.result.residual[2] / 256, trial.result.residual[3] / 256,
                           trial.result.residual[4] / 256, trial.result.residual[5] / 256,
                           trial.result.residual[6] / 256, trial.result.residual[7] / 256));
            trial.taps = observed;
            model_state[lane] = trial;
            matched = 1;
          end else begin
            model_state[lane] = trial;
          end
        end
      end
      if (!matched)
        fail($sformatf("lane %0d strobe %s after the reference converged", lane, taps_text(observed)));
      if (cut >= 0)
        model_refine(lane, strobe, cut, taps_before, replica_step, dead_band);
      if (model_reads_eye[lane])
        check_eye(lane, strobe);
    endtask

    task automatic lane_checker(int lane);
      strobe_t strobe;
      forever begin
        while (strobe_queue[lane].size() == 0)
          @(posedge core_clk);
        checker_busy[lane] = 1;
        strobe = strobe_queue[lane].pop_front();
        case (lane_mode[lane])
          LANE_WRITES: begin
            if (expected_write_strobes[lane] > 0)
              expected_write_strobes[lane]--;
            else
              fail($sformatf("tap_update[%0d] with taps %h without a TAP write or an evaluation", lane, strobe.taps));
          end
          LANE_MODEL: check_strobe(lane, strobe);
          default: ;
        endcase
        checker_busy[lane] = 0;
      end
    endtask

    task automatic drain_checkers();
      bit busy;
      int guard;
      guard = 0;
      do begin
        @(posedge core_clk);
        busy = 0;
        for (int lane = 0; lane < LANES; lane++)
          if (strobe_queue[lane].size() > 0 || checker_busy[lane])
            busy = 1;
        guard++;
      end while (busy && guard < 200000);
    endtask

    // lane control
    task automatic write_tap(int lane, int index, int value);
      int strobes_seen;
      bit enabled;
      enabled = lane_enabled(lane);
      strobes_seen = strobe_count[lane];
      if (!enabled)
        expected_write_strobes[lane]++;
      register_write(lane_address(lane, index), value & 'h3ff);
      repeat (6) @(posedge core_clk);
      if (!enabled) begin
        if (strobe_count[lane] != strobes_seen + 1)
          fail($sformatf("TAP[%0d][%0d] write gave %0d strobes", lane, index, strobe_count[lane] - strobes_seen));
        if (pin_tap(lane, index) != int'($signed(10'(value))))
          fail($sformatf("TAP[%0d][%0d] write of %0d shows %0d on tap_coef", lane, index, int'($signed(10'(value))),
                         pin_tap(lane, index)));
      end else if (strobe_count[lane] != strobes_seen) begin
        fail($sformatf("TAP[%0d][%0d] write to an enabled lane gave a strobe", lane, index));
      end
    endtask

    task automatic set_taps(int lane, int taps [TAPS]);
      for (int i = 0; i < TAPS; i++)
        if (pin_tap(lane, i) != taps[i])
          write_tap(lane, i, taps[i]);
    endtask

    function automatic void model_attach(int lane, bit follows_reports);
      for (int i = 0; i < TAPS; i++)
        model_state[lane].taps[i] = pin_tap(lane, i);
      model_follows_reports[lane] = follows_reports;
      lane_mode[lane] = LANE_MODEL;
    endfunction

    task automatic model_load(int lane, int replica [SAMPLES]);
      model_replica[lane] = replica;
    endtask

    task automatic wait_evaluations_idle();
      int value;
      int tries;
      tries = 0;
      do begin
        register_read(ADDRESS_STATUS, value);
        tries++;
      end while (value[9] && tries < 400);
      if (value[9])
        fail("evaluation still in progress long after run was cleared");
      repeat (40) @(posedge core_clk);
      drain_checkers();
    endtask

    task automatic stop_lanes();
      register_write(ADDRESS_CONTROL, 0);
      wait_evaluations_idle();
      for (int lane = 0; lane < LANES; lane++)
        if (lane_mode[lane] == LANE_MODEL)
          lane_mode[lane] = LANE_WRITES;
    endtask

    task automatic wait_strobes(int lane, int count, int limit_cycles);
      longint start;
      start = core_cycle;
      while (strobe_count[lane] < count && core_cycle - start < limit_cycles)
        @(posedge core_clk);
      if (strobe_count[lane] < count)
        fail($sformatf("lane %0d: %0d strobes after %0d cycles, waiting for %0d", lane, strobe_count[lane], limit_cycles,
                       count));
    endtask

    task automatic write_settings(int tap_step, int replica_step, int threshold, int config_value);
      register_write(ADDRESS_STEP, (replica_step << 8) | tap_step);
      register_write(ADDRESS_CONVERGE_THRESHOLD, threshold);
      register_write(ADDRESS_CONVERGE_CONFIG, config_value);
    endtask

    task automatic load_lane(int lane, int cursor_ui, real scale, real skew, real post_amplitude, real post_decay,
                             real pre_amplitude);
      int replica [SAMPLES];
      if (lane_cursor[lane] != cursor_ui)
        register_write(lane_address(lane, OFFSET_CURSOR_UI), cursor_ui);
      make_pulse(replica, cursor_ui, scale, skew, post_amplitude, post_decay, pre_amplitude);
      load_replica(lane, replica);
      model_load(lane, replica);
    endtask

    task automatic check_counters(int lanes [$]);
      int value;
      foreach (lanes[i]) begin
        register_read(lane_address(lanes[i], OFFSET_APPLIED), value);
        if (value != (lane_taken[lanes[i]] & 'hffff))
          fail($sformatf("APPLIED[%0d] reads %0d after %0d reports", lanes[i], value, lane_taken[lanes[i]]));
        if (lane_mode[lanes[i]] == LANE_MODEL || model_state[lanes[i]].evaluations > 0) begin
          register_read(lane_address(lanes[i], OFFSET_EVALUATIONS), value);
          if (value != (model_state[lanes[i]].evaluations & 'hffff))
            fail($sformatf("EVALUATIONS[%0d] reads %0d, expected %0d", lanes[i], value, model_state[lanes[i]].evaluations));
        end
      end
    endtask

    task automatic clear_histogram_model(int lanes [$]);
      foreach (lanes[i])
        for (int bin = 0; bin < 256; bin++)
          histogram_expected[lanes[i]][bin] = 0;
    endtask

    task automatic clear_lane_bins(int lanes [$]);
      int lane_list [$];
      int bin_list [$];
      foreach (lanes[i])
        foreach (lane_bins[lanes[i]][j]) begin
          lane_list.push_back(lanes[i]);
          bin_list.push_back(lane_bins[lanes[i]][j]);
        end
      histogram_clear_bins(lane_list, bin_list);
      clear_histogram_model(lanes);
    endtask

    task automatic check_lane_bins(int lanes [$], longint already_read [LANES][256]);
      int lane_list [$];
      int bin_list [$];
      longint counts [$];
      foreach (lanes[i])
        foreach (lane_bins[lanes[i]][j]) begin
          lane_list.push_back(lanes[i]);
          bin_list.push_back(lane_bins[lanes[i]][j]);
        end
      histogram_read_bins(lane_list, bin_list, counts);
      foreach (lane_list[i])
        if (counts[i] + already_read[lane_list[i]][bin_list[i]] != histogram_expected[lane_list[i]][bin_list[i]])
          fail($sformatf("histogram lane %0d bin %0d: %0d read before, %0d now, %0d reports", lane_list[i], bin_list[i],
                         already_read[lane_list[i]][bin_list[i]], counts[i],
                         histogram_expected[lane_list[i]][bin_list[i]]));
    endtask

    task automatic start_lanes(int lanes [$], bit follows_reports);
      int mask;
      int value;
      mask = 0;
      foreach (lanes[i]) begin
        model_attach(lanes[i], follows_reports);
        if (follows_reports) begin
          register_read(lane_address(lanes[i], OFFSET_APPLIED_AT_UPDATE), value);
          model_cut[lanes[i]] = value;
        end
        mask |= 1 << lanes[i];
      end
      register_write(ADDRESS_CONTROL, mask | 'h100);
    endtask

    task automatic startup();
      #(100.0);
      set_resets(1, 0, 0, 1'b1);
      #(1.0 + ($urandom % 3000) / 1000.0);
      set_resets(0, 1, 0, 1'b1);
      #(1.0 + ($urandom % 3000) / 1000.0);
      set_resets(0, 0, 1, 1'b1);
      repeat (12) @(posedge ring_clk);
    endtask

    task automatic finish_test();
      drain_checkers();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    endtask

    `include "lto_tb_tests.svh"

  endclass

  procedures bench = new;

  initial begin : core_clock
    longint edges;
    #(0.05 + ($urandom % 800) / 1000.0);
    core_start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(core_start + edges * core_period / 2.0 - $realtime);
      if (!core_clk && clocks_held) begin
        wait (!clocks_held);
        #(core_period / 2.0);
        core_start = $realtime - edges * core_period / 2.0;
      end
      if (!core_clk)
        core_rise_seen = $realtime;
      core_clk = ~core_clk;
    end
  end

  // A gate that reads a variable written in a class method is left unevaluated
  // by the simulator until another event reaches it. The reset pins reach
  // rpt_ready through gates alone, so they are driven here.
  initial forever begin
    @(core_rst_level or rpt_rst_level or ring_rst_level);
    core_rst_n = core_rst_level;
    rpt_rst_n = rpt_rst_level;
    ring_rst_n = ring_rst_level;
  end

  // scan_clk at 100 MHz while a test asks for it
  bit scan_clock_on = 0;

  initial begin : scan_clock
    forever begin
      wait (scan_clock_on);
      #(5.0);
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
    end
  end

  initial begin : rpt_clock
    longint edges;
    #(0.05 + ($urandom % 1700) / 1000.0);
    rpt_start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(rpt_start + edges * rpt_period / 2.0 - $realtime);
      if (!rpt_clk && clocks_held) begin
        wait (!clocks_held);
        #(rpt_period / 2.0);
        rpt_start = $realtime - edges * rpt_period / 2.0;
      end
      rpt_clk = ~rpt_clk;
    end
  end

  initial begin : ring_clock
    longint edges;
    #(0.05 + ($urandom % 3900) / 1000.0);
    ring_start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(ring_start + edges * ring_period / 2.0 - $realtime);
      if (!ring_clk && clocks_held) begin
        wait (!clocks_held);
        #(ring_period / 2.0);
        ring_start = $realtime - edges * ring_period / 2.0;
      end
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_assert_edges++;
      core_release_edges = 0;
    end else begin
      core_assert_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges++;
    end
    if (!core_armed && core_assert_edges >= 4)
      core_armed = 1;
    if (core_armed)
      bench.watch_taps();
  end

  // in functional mode the tap outputs move only at a rising edge of core_clk
  always @(tap_coef or tap_update)
    if (core_armed && !scan_mode && $realtime != core_rise_seen)
      bench.fail($sformatf("tap outputs changed %0.3f ns after the last core_clk edge", $realtime - core_rise_seen));

  always @(negedge core_rst_n) begin
    core_epoch++;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reports[lane].delete();
      lane_taken[lane] = 0;
      model_cut[lane] = 0;
    end
  end

  always @(posedge rpt_clk) begin
    int later;
    bit taken;
    rpt_edge++;
    if (!rpt_rst_n) begin
      rpt_assert_edges++;
      rpt_release_edges = 0;
    end else begin
      rpt_assert_edges = 0;
      if (rpt_release_edges < 1000000)
        rpt_release_edges++;
    end
    if (!core_rst_n) begin
      core_fall_rpt_edges++;
      core_release_rpt_edges = 0;
    end else begin
      core_fall_rpt_edges = 0;
      if (core_release_rpt_edges < 1000000)
        core_release_rpt_edges++;
    end
    if (!rpt_armed && rpt_assert_edges >= 3)
      rpt_armed = 1;
    taken = 0;
    if (rpt_armed) begin
      if (!rpt_rst_n && rpt_ready !== 1'b0)
        bench.fail("rpt_ready high while rpt_rst_n is low");
      if (core_fall_rpt_edges >= 4 && rpt_ready !== 1'b0)
        bench.fail("rpt_ready still high three rpt_clk edges after core_rst_n fell");
      later = rpt_release_edges < core_release_rpt_edges ? rpt_release_edges : core_release_rpt_edges;
      if (rpt_rst_n && core_rst_n && later == 7 && rpt_ready !== 1'b1)
        bench.fail("rpt_ready still low six rpt_clk edges after the later reset release");
      if (rpt_valid) begin
        valid_cycles++;
        if (rpt_ready === 1'b1)
          ready_cycles++;
      end
      if (rpt_valid && rpt_ready === 1'b1) begin
        bench.take_report(rpt_data);
        void'(report_waiting.pop_front());
        taken = 1;
      end
    end
    if (report_waiting.size() > 0 && rpt_armed &&
        ((rpt_valid && !taken) || report_idle_percent == 0 || $urandom_range(99) >= report_idle_percent)) begin
      rpt_valid <= 1'b1;
      rpt_data <= report_waiting[0];
    end else begin
      rpt_valid <= 1'b0;
      rpt_data <= {$urandom, $urandom};
    end
  end

  initial begin : stream_feeder
    forever begin
      @(posedge rpt_clk);
      while (stream_on && report_waiting.size() < 4)
        report_waiting.push_back(bench.next_stream_report());
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      ring_assert_edges++;
      ring_release_edges = 0;
    end else begin
      ring_assert_edges = 0;
      if (ring_release_edges < 1000000)
        ring_release_edges++;
    end
    if (ring_armed) begin
      bench.ring_receive();
      bench.ring_take();
    end

    // Once the node's clocked reset has emptied it, a word that leaves without valid carries no answer. Only the
    // request and hops bits of a header inside at the reset may be changed, and the word leaving at the reset edge
    // may be answered.
    if (ring_reset_watched && ring_reset_age >= 1 && ring_out_valid === 1'b0 &&
        (ring_out_data & 16'h40ff) !== (ring_driven[(ring_edge - RING_DELAY) % 16] & 16'h40ff))
      bench.fail($sformatf("word left without valid as %h %0d ring_clk edges after a ring reset, taken as %h",
                           ring_out_data, ring_reset_age, ring_driven[(ring_edge - RING_DELAY) % 16]));
    if (ring_reset_age < 1000)
      ring_reset_age++;

    // the node's clocked reset empties it at the third edge
    if (ring_assert_edges == 3) begin
      bench.ring_discard();
      ring_reset_watched = ring_armed && !ring_shifted;
      ring_shifted = 0;
      ring_reset_age = 0;
    end
    if (!ring_armed && ring_assert_edges >= 3)
      ring_armed = 1;
    bench.ring_send();

    // the ring pins are driven here, since Verilator lands a nonblocking
    // assignment from a class method after the gates that read the pin
    ring_in_valid <= ring_next_valid;
    ring_in_data <= ring_next_data;
    ring_driven[ring_edge % 16] = ring_next_data;
  end

  // scan_clk clocks the node in shift mode, so the words inside are known again only after the next ring reset
  always @(posedge scan_mode) begin
    ring_shifted = 1;
    ring_reset_watched = 0;
  end

  initial begin : checkers
    for (int lane = 0; lane < LANES; lane++)
      fork
        automatic int l = lane;
        bench.lane_checker(l);
      join_none
  end

  initial begin : watchdog
    #(1.0);
    #(watchdog_ns);
    bench.fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog in %s", test_name);
    $finish;
  end

  initial begin : error_limit
    wait (errors >= 40);
    #(10.0);
    $display("BENCH FAIL %0d errors in %s, stopped", errors, test_name);
    $finish;
  end

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (test_name == "ppm_fast")
      rpt_period = 1.8068 / 1.0001;
    if (test_name == "ppm_slow")
      rpt_period = 1.8068 / 0.9999;
    bench.reset_shadows();
    for (int lane = 0; lane < LANES; lane++) begin
      strobe_count[lane] = 0;
      checker_busy[lane] = 0;
      lane_taken[lane] = 0;
      model_cut[lane] = 0;
      taps_previous[lane] = '0;
      for (int bin = 0; bin < 256; bin++)
        histogram_expected[lane][bin] = 0;
    end
    for (int rule = 0; rule < 6; rule++)
      rule_hits[rule] = 0;
    bench.note($sformatf("core %0.4f ns, rpt %0.6f ns, ring %0.1f ns", core_period, rpt_period, ring_period));
    bench.startup();
    case (test_name)
      "workload": bench.test_workload();
      "single": bench.test_single();
      "clamp": bench.test_clamp();
      "ring": bench.test_ring();
      "resets": bench.test_resets();
      "reset_cycles": bench.test_reset_cycles();
      "ppm_fast", "ppm_slow": bench.test_ppm();
      "collision": bench.test_collision();
      "histogram": bench.test_histogram();
      "hot_lane": bench.test_hot_lane();
      "phases": bench.test_phases();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_test();
  end

endmodule
