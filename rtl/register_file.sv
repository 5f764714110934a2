module register_file (
  input  logic          clk,
  input  logic          registers_clk,
  input  logic          reset,
  input  logic          reset_clocked,
  input  logic          registers_clock_on,
  input  logic          access_request,
  input  logic          access_write,
  input  logic [15:0]   access_address,
  input  logic [15:0]   access_data,
  output logic          access_acknowledge,
  output logic [15:0]   access_read_data,
  input  logic          ring_block_request,
  input  logic          ring_block_acknowledge,
  output logic          core_block_request,
  output logic          core_block_complete,
  output logic          core_block_acknowledge,
  output logic [7:0]    lane_enable,
  output logic          run,
  output logic [3:0]    revisit_period,
  output logic [11:0]   full_scale,
  output logic [8:0]    main_floor,
  output logic [15:0]   cursor_target,
  output logic [15:0]   converge_threshold,
  output logic [3:0]    converge_needed,
  output logic [3:0]    tap_step,
  output logic [3:0]    replica_step,
  output logic [7:0]    dead_band,
  output logic [3:0]    hold_off,
  output logic [55:0]   cursor_ui,
  input  logic [7:0]    lane_converged,
  input  logic [31:0]   converge_count,
  input  logic          evaluating,
  input  logic [15:0]   sweep_count,
  input  logic [127:0]  eye_height,
  input  logic [23:0]   eye_width,
  input  logic [15:0]   lane_phase,
  input  logic [127:0]  applied,
  input  logic [127:0]  applied_at_start,
  input  logic [639:0]  taps,
  input  logic          update_done,
  input  logic [2:0]    update_lane,
  output logic [7:0]    tap_write,
  output logic [2:0]    tap_write_index,
  output logic [9:0]    tap_write_value,
  output logic [7:0]    phase_write,
  output logic [1:0]    phase_write_data,
  output logic [3:0]    replica_command_valid,
  output logic          replica_command_write,
  output logic [5:0]    replica_command_address,
  output logic [255:0]  staging,
  input  logic [3:0]    replica_command_done,
  input  logic [1023:0] replica_capture,
  output logic [7:0]    histogram_command_valid,
  output logic          histogram_command_clear,
  output logic [7:0]    histogram_command_bin,
  input  logic [7:0]    histogram_command_done,
  input  logic [255:0]  histogram_command_data,
  output logic [7:0]    lane_request,
  output logic [3:0]    replica_request,
  output logic          register_request
);

  localparam logic [15:0] ID = 16'h4c54;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_FULL_SCALE = 16'h0003;
  localparam logic [15:0] ADDRESS_MAIN_FLOOR = 16'h0004;
  localparam logic [15:0] ADDRESS_CURSOR_TARGET = 16'h0005;
  localparam logic [15:0] ADDRESS_CONVERGE_THRESHOLD = 16'h0006;
  localparam logic [15:0] ADDRESS_CONVERGE_CONFIG = 16'h0007;
  localparam logic [15:0] ADDRESS_STEP = 16'h0008;
  localparam logic [15:0] ADDRESS_MEMORY_COMMAND = 16'h0009;
  localparam logic [15:0] ADDRESS_HISTOGRAM_LOW = 16'h000a;
  localparam logic [15:0] ADDRESS_HISTOGRAM_HIGH = 16'h000b;
  localparam logic [15:0] ADDRESS_SWEEP_COUNT = 16'h000c;

  localparam logic [1:0] OPERATION_REPLICA_READ = 2'd0;
  localparam logic [1:0] OPERATION_REPLICA_WRITE = 2'd1;

  typedef enum logic [1:0] {
    MEMORY_IDLE,
    MEMORY_ARM,
    MEMORY_ISSUE
  } memory_state_t;

  // ring handshake, ungated
  logic          request_seen;
  logic          ring_request_seen;
  logic          ring_acknowledge_seen;
  logic          core_clear;
  logic          core_blocked;
  logic          core_block_register;
  logic          access_go;
  logic          access_pending;
  logic          request_capture;
  logic          request_captured;
  logic          request_decoded;
  logic [7:0]    lane_select;
  logic [15:0]   offset_select;
  logic [12:0]   global_select;
  logic          staging_select;
  logic          request_write;
  logic [15:0]   request_address;
  logic [15:0]   request_data;
  logic [7:0]    evaluations_pending;

  // registers, gated
  logic [7:0]    control_lane_enable;
  logic          control_run;
  logic [7:0]    converge_config;
  logic [1:0]    memory_operation;
  logic [2:0]    memory_lane;
  logic [3:0]    memory_sram;
  logic [7:0]    memory_index;
  memory_state_t memory_state;
  logic [31:0]   histogram_value;
  logic [6:0]    lane_cursor_ui [8];
  logic [15:0]   evaluations [8];

  // address decode
  logic          write_access;
  logic          lane_block;
  logic [2:0]    block_lane;
  logic [3:0]    block_offset;
  logic          staging_block;
  logic [15:0]   read_value;
  logic [6:0]    cursor_ui_written;
  logic          memory_busy;
  logic          memory_replica;
  logic [255:0]  replica_read_data;

  // reset handshake, core side
  synchronizer u_ring_request_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (ring_block_request),
    .data_out (ring_request_seen)
  );

  synchronizer u_ring_acknowledge_sync (
    .clk      (clk),
    .clear    (reset_clocked),
    .data_in  (ring_block_acknowledge),
    .data_out (ring_acknowledge_seen)
  );

  assign core_clear = ring_request_seen || (core_block_register && ring_acknowledge_seen);
  assign core_blocked = reset_clocked || core_block_register || ring_request_seen;

  // The last acknowledge can rise at the edge before the clocked reset acts.
  // The block is marked complete two edges later, so that the ring node,
  // which clears its handshake on that mark, sees the acknowledge at the same
  // ring edge or earlier.
  always_ff @(posedge clk) begin
    core_block_register <= reset_clocked || (core_block_register && !ring_acknowledge_seen);
    core_block_complete <= core_block_register;
    core_block_acknowledge <= ring_request_seen;
  end

  // the ring node sees a core reset from its first edge
  assign core_block_request = reset || core_block_register;

  // Access handshake. Address, data and direction are captured in the core
  // domain at the edge after the request is seen, so that only register to
  // register paths cross. The acknowledge and the read data leave at the next
  // edge, and a write lands in the gated registers one edge later, long
  // before the ring node can see the acknowledge. Nothing is written without
  // the acknowledge, and a core reset leaves a raised acknowledge in place
  // until the request falls, so the ring node answers it accepted. An access
  // that has started completes even if the ring side blocks meanwhile, and
  // its answer is then lost with the packet.
  synchronizer u_access_request_sync (
    .clk      (clk),
    .clear    (core_clear),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  assign request_capture = request_seen && !request_captured && !core_blocked;

  always_ff @(posedge clk) begin
    if (core_clear || !request_seen) begin
      request_captured <= 1'b0;
    end else if (request_capture) begin
      request_captured <= 1'b1;
    end
  end

  // the ring side holds these stable while its request is high
  always_ff @(posedge clk) begin
    if (request_capture) begin
      request_write <= access_write;
      request_address <= access_address;
      request_data <= access_data;
    end
  end

  // The address is decoded into one-hot selects at the next edge, and the
  // access starts from them one edge later.
  always_ff @(posedge clk) begin
    if (core_clear || !request_seen) begin
      request_decoded <= 1'b0;
    end else begin
      request_decoded <= request_captured;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      lane_select[l] <= lane_block && block_lane == 3'(l);
    end
    for (int j = 0; j < 16; j++) begin
      offset_select[j] <= block_offset == 4'(j);
    end
    for (int g = 0; g < 13; g++) begin
      global_select[g] <= request_address == 16'(g);
    end
    staging_select <= staging_block;
  end

  assign access_pending = request_decoded && !access_acknowledge;

  always_ff @(posedge clk) begin
    if (reset_clocked) begin
      access_go <= 1'b0;
    end else begin
      access_go <= access_pending && !core_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      access_acknowledge <= 1'b0;
    end else if (access_pending && !core_blocked) begin
      access_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      access_acknowledge <= 1'b0;
    end
  end

  // no reset, so the read data stays with a raised acknowledge through a core reset
  always_ff @(posedge clk) begin
    if (access_pending && !core_blocked) begin
      access_read_data <= read_value;
    end
  end

  assign write_access = access_go && request_write;
  assign lane_block = request_address[15:8] == 8'd0 && request_address[7:4] >= 4'd4 && request_address[7:4] <= 4'd11;
  assign block_lane = 3'(request_address[7:4] - 4'd4);
  assign block_offset = request_address[3:0];
  assign staging_block = request_address[15:4] == 12'h001;
  assign memory_busy = memory_state != MEMORY_IDLE;
  assign memory_replica = memory_operation == OPERATION_REPLICA_READ || memory_operation == OPERATION_REPLICA_WRITE;

  // lane registers can be written only while the lane is disabled
  always_comb begin
    tap_write = 8'd0;
    phase_write = 8'd0;
    for (int l = 0; l < 8; l++) begin
      if (write_access && lane_select[l] && !control_lane_enable[l]) begin
        tap_write[l] = !block_offset[3];
        phase_write[l] = offset_select[9];
      end
    end
  end

  assign tap_write_index = block_offset[2:0];
  assign tap_write_value = request_data[9:0];
  assign phase_write_data = request_data[1:0];

  // cursor UI writes outside 3 to 123 store the nearer end
  always_comb begin
    if (request_data[6:0] < 7'd3) begin
      cursor_ui_written = 7'd3;
    end else if (request_data[6:0] > 7'd123) begin
      cursor_ui_written = 7'd123;
    end else begin
      cursor_ui_written = request_data[6:0];
    end
  end

  // register writes and memory commands
  always_ff @(posedge registers_clk) begin
    if (reset_clocked) begin
      control_lane_enable <= 8'd0;
      control_run <= 1'b0;
      full_scale <= 12'd1023;
      main_floor <= 9'd64;
      cursor_target <= 16'h1000;
      converge_threshold <= 16'h0040;
      converge_config <= 8'h84;
      dead_band <= 8'd40;
      tap_step <= 4'd1;
      replica_step <= 4'd1;
      hold_off <= 4'd1;
      memory_operation <= 2'd0;
      memory_lane <= 3'd0;
      memory_sram <= 4'd1;
      memory_index <= 8'd0;
      memory_state <= MEMORY_IDLE;
      replica_command_valid <= 4'd0;
      histogram_command_valid <= 8'd0;
      histogram_value <= 32'd0;
      staging <= 256'd0;
      for (int l = 0; l < 8; l++) begin
        lane_cursor_ui[l] <= 7'd8;
      end
    end else begin
      if (write_access) begin
        if (global_select[ADDRESS_CONTROL[3:0]]) begin
          control_lane_enable <= request_data[7:0];
          control_run <= request_data[8];
        end
        if (global_select[ADDRESS_FULL_SCALE[3:0]]) begin
          full_scale <= request_data[11:0];
        end
        if (global_select[ADDRESS_MAIN_FLOOR[3:0]]) begin
          main_floor <= request_data[8:0];
        end
        if (global_select[ADDRESS_CURSOR_TARGET[3:0]]) begin
          cursor_target <= request_data;
        end
        if (global_select[ADDRESS_CONVERGE_THRESHOLD[3:0]]) begin
          converge_threshold <= request_data;
        end
        if (global_select[ADDRESS_CONVERGE_CONFIG[3:0]]) begin
          converge_config <= request_data[7:0];
          dead_band <= request_data[15:8];
        end
        if (global_select[ADDRESS_STEP[3:0]]) begin
          tap_step <= request_data[3:0];
          replica_step <= request_data[11:8];
          hold_off <= request_data[15:12];
        end
        if (global_select[ADDRESS_MEMORY_COMMAND[3:0]] && !memory_busy) begin
          memory_operation <= request_data[15:14];
          memory_lane <= request_data[13:11];
          memory_sram <= 4'd1 << request_data[13:12];
          memory_index <= request_data[7:0];
          memory_state <= MEMORY_ARM;
        end
        // one constant slice per index: Verilator mis-evaluates the negative-base
        // part-select that Yosys writes for a variable-index write
        for (int j = 0; j < 16; j++) begin
          if (staging_select && block_offset == 4'(j)) begin
            staging[16*j +: 16] <= request_data;
          end
        end
        for (int l = 0; l < 8; l++) begin
          if (lane_select[l] && offset_select[8] && !control_lane_enable[l]) begin
            lane_cursor_ui[l] <= cursor_ui_written;
          end
        end
      end

      // the unit's region is asked for in the cycle before the command reaches it
      if (memory_state == MEMORY_ARM) begin
        memory_state <= MEMORY_ISSUE;
        replica_command_valid <= memory_replica ? memory_sram : 4'd0;
        histogram_command_valid <= memory_replica ? 8'd0 : 8'd1 << memory_lane;
      end
      if (memory_state == MEMORY_ISSUE) begin
        if (memory_replica && (replica_command_done & memory_sram) != 4'd0) begin
          memory_state <= MEMORY_IDLE;
          replica_command_valid <= 4'd0;
          if (memory_operation == OPERATION_REPLICA_READ) begin
            staging <= replica_read_data;
          end
        end
        if (!memory_replica && histogram_command_done[memory_lane]) begin
          memory_state <= MEMORY_IDLE;
          histogram_command_valid <= 8'd0;
          histogram_value <= histogram_command_data[32*memory_lane +: 32];
        end
      end
    end
  end

  assign lane_enable = control_lane_enable;
  assign run = control_run;
  assign revisit_period = converge_config[7:4];
  assign converge_needed = converge_config[3:0];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      cursor_ui[7*l +: 7] = lane_cursor_ui[l];
    end
  end

  assign replica_command_write = memory_operation == OPERATION_REPLICA_WRITE;
  assign replica_command_address = {memory_lane[0], memory_index[4:0]};
  assign histogram_command_clear = memory_operation[0];
  assign histogram_command_bin = memory_index;

  // the command's SRAM is kept one-hot so that its capture register is selected in one level
  always_comb begin
    replica_read_data = 256'd0;
    for (int k = 0; k < 4; k++) begin
      if (memory_sram[k]) begin
        replica_read_data = replica_read_data | replica_capture[256*k +: 256];
      end
    end
  end

  // evaluations are counted at the next edge that the registers' gate passes
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (reset_clocked) begin
        evaluations_pending[l] <= 1'b0;
      end else if (update_done && update_lane == 3'(l)) begin
        evaluations_pending[l] <= 1'b1;
      end else if (registers_clock_on) begin
        evaluations_pending[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge registers_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (reset_clocked) begin
        evaluations[l] <= 16'd0;
      end else if (evaluations_pending[l]) begin
        evaluations[l] <= evaluations[l] + 16'd1;
      end
    end
  end

  // read data, an and-or of the one-hot selects
  always_comb begin
    logic [15:0] global_value [13];
    logic [15:0] lane_value [8][16];
    global_value[ADDRESS_ID[3:0]] = ID;
    global_value[ADDRESS_CONTROL[3:0]] = {7'd0, control_run, control_lane_enable};
    global_value[ADDRESS_STATUS[3:0]] = {6'd0, evaluating, memory_busy, lane_converged};
    global_value[ADDRESS_FULL_SCALE[3:0]] = {4'd0, full_scale};
    global_value[ADDRESS_MAIN_FLOOR[3:0]] = {7'd0, main_floor};
    global_value[ADDRESS_CURSOR_TARGET[3:0]] = cursor_target;
    global_value[ADDRESS_CONVERGE_THRESHOLD[3:0]] = converge_threshold;
    global_value[ADDRESS_CONVERGE_CONFIG[3:0]] = {dead_band, converge_config};
    global_value[ADDRESS_STEP[3:0]] = {hold_off, replica_step, 4'd0, tap_step};
    global_value[ADDRESS_MEMORY_COMMAND[3:0]] = {memory_operation, memory_lane, 3'd0, memory_index};
    global_value[ADDRESS_HISTOGRAM_LOW[3:0]] = histogram_value[15:0];
    global_value[ADDRESS_HISTOGRAM_HIGH[3:0]] = histogram_value[31:16];
    global_value[ADDRESS_SWEEP_COUNT[3:0]] = sweep_count;
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 8; i++) begin
        lane_value[l][i] = {6'd0, taps[80*l + 10*i +: 10]};
      end
      lane_value[l][8] = {9'd0, lane_cursor_ui[l]};
      lane_value[l][9] = {14'd0, lane_phase[2*l +: 2]};
      lane_value[l][10] = eye_height[16*l +: 16];
      lane_value[l][11] = {13'd0, eye_width[3*l +: 3]};
      lane_value[l][12] = applied_at_start[16*l +: 16];
      lane_value[l][13] = applied[16*l +: 16];
      lane_value[l][14] = evaluations[l];
      lane_value[l][15] = {11'd0, lane_converged[l], converge_count[4*l +: 4]};
    end
    read_value = 16'd0;
    for (int g = 0; g < 13; g++) begin
      if (global_select[g]) begin
        read_value = read_value | global_value[g];
      end
    end
    for (int j = 0; j < 16; j++) begin
      if (staging_select && offset_select[j]) begin
        read_value = read_value | staging[16*j +: 16];
      end
      for (int l = 0; l < 8; l++) begin
        if (lane_select[l] && offset_select[j]) begin
          read_value = read_value | lane_value[l][j];
        end
      end
    end
  end

  // Gate requests, two cycles ahead of the edge that needs them: an access
  // is asked for while it waits, a memory command from its arm cycle on, an
  // evaluation count while it is pending.
  assign register_request = access_pending || access_go || memory_busy || evaluations_pending != 8'd0;

  always_comb begin
    lane_request = 8'd0;
    replica_request = 4'd0;
    if (memory_busy && memory_replica) begin
      replica_request = memory_sram;
    end
    if (memory_busy && !memory_replica) begin
      lane_request[memory_lane] = 1'b1;
    end
    if ((access_pending || access_go) && request_write && !block_offset[3]) begin
      lane_request = lane_request | lane_select;
    end
  end

endmodule
