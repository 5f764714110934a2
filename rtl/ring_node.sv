module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_clocked,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_data,
  input  logic        access_acknowledge,
  input  logic [15:0] access_read_data,
  output logic        ring_block_request,
  output logic        ring_block_acknowledge,
  input  logic        core_block_request,
  input  logic        core_block_complete,
  input  logic        core_block_acknowledge
);

  // stage 0 takes the flit from the pins and stage 8 drives them, 8 edges later
  localparam int LAST = 8;

  typedef enum logic [2:0] {
    STATUS_NONE,
    STATUS_LAUNCHED,
    STATUS_ACCEPTED,
    STATUS_BUSY,
    STATUS_IN_RESET
  } status_t;

  typedef enum logic [1:0] {
    DATA_NONE,
    DATA_WAITING,
    DATA_READY
  } data_mark_t;

  logic [15:0] stage_data [LAST+1];
  logic        stage_valid [LAST+1];
  data_mark_t  stage_answer_data [1:LAST-1];
  status_t     stage_answer_status [1:LAST-1];
  logic [1:0]  input_index;
  logic        framed;
  logic [15:0] header;
  logic        header_taken;
  logic        for_this_node;
  logic [1:0]  answer_step;
  logic        answer_write;
  status_t     answer_status;
  status_t     decision;
  logic        decide;
  logic        launch;
  data_mark_t  mark_data;
  status_t     mark_status;
  logic        launch_read;
  logic        acknowledge_arrives;
  logic        read_data_waiting;
  logic [15:0] read_value;
  logic [15:0] output_data;
  logic        acknowledge_seen;
  logic        handshake_busy;
  logic        core_request_seen;
  logic        core_complete_seen;
  logic        core_acknowledge_seen;
  logic        ring_clear;
  logic        ring_blocked;
  logic        ring_block_register;

  // reset handshake
  synchronizer u_core_request_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (core_block_request),
    .data_out (core_request_seen)
  );

  synchronizer u_core_complete_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (core_block_complete),
    .data_out (core_complete_seen)
  );

  synchronizer u_core_acknowledge_sync (
    .clk      (clk),
    .clear    (reset_clocked),
    .data_in  (core_block_acknowledge),
    .data_out (core_acknowledge_seen)
  );

  // The core's block request stops new accesses at once, but the core can
  // still acknowledge for two of its edges. The handshake is cleared only when
  // the core marks its block complete, which it does after its last
  // acknowledge, so the mark is never seen ahead of it. Both can be seen at
  // the same edge, and the acknowledge is then still taken, since the clear
  // acts one edge later.
  assign ring_clear = core_complete_seen || (ring_block_register && core_acknowledge_seen);
  assign ring_blocked = reset_clocked || ring_block_register || core_request_seen || core_complete_seen;

  always_ff @(posedge clk) begin
    ring_block_register <= reset_clocked || (ring_block_register && !core_acknowledge_seen);
    ring_block_acknowledge <= core_complete_seen;
  end

  // the core sees a ring reset from its first edge
  assign ring_block_request = reset || ring_block_register;

  // Out of reset the node takes no flit until it has seen ring_in_valid low,
  // so that it starts on a header. The last edge of the reset counts.
  always_ff @(posedge clk) begin
    framed <= !ring_in_valid || (framed && !reset_clocked);
  end

  // flit pipeline
  always_ff @(posedge clk) begin
    if (reset_clocked) begin
      for (int s = 0; s <= LAST; s++) begin
        stage_valid[s] <= 1'b0;
      end
      input_index <= 2'd0;
    end else begin
      stage_valid[0] <= ring_in_valid && framed;
      for (int s = 1; s <= LAST; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
      input_index <= stage_valid[0] ? input_index + 2'd1 : 2'd0;
    end
  end

  // a cycle without a flit restarts the count
  assign header_taken = stage_valid[0] && input_index == 2'd0;
  assign for_this_node = header_taken && stage_data[0][15] && stage_data[0][13:8] == 6'd0;

  always_comb begin
    header = stage_data[0];
    if (header_taken && stage_data[0][15]) begin
      if (stage_data[0][13:8] == 6'd0) begin
        header[15] = 1'b0;
      end else begin
        header[13:8] = stage_data[0][13:8] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= ring_in_data;
    stage_data[1] <= header;
    for (int s = 2; s < LAST; s++) begin
      stage_data[s] <= stage_data[s-1];
    end
    stage_data[LAST] <= output_data;
  end

  // answer: header, address, then the data flit decides, and the status flit is marked
  assign handshake_busy = access_request || acknowledge_seen;
  assign decide = answer_step == 2'd2 && stage_valid[0] && input_index == 2'd2;

  always_comb begin
    if (ring_blocked) begin
      decision = STATUS_IN_RESET;
    end else if (handshake_busy) begin
      decision = STATUS_BUSY;
    end else begin
      decision = STATUS_LAUNCHED;
    end
  end

  assign launch = decide && decision == STATUS_LAUNCHED;
  always_comb begin
    mark_data = DATA_NONE;
    mark_status = STATUS_NONE;
    if (launch && !answer_write) begin
      mark_data = DATA_WAITING;
    end
    if (answer_step == 2'd3 && stage_valid[0] && input_index == 2'd3) begin
      mark_status = answer_status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_clocked) begin
      answer_step <= 2'd0;
    end else if (for_this_node) begin
      answer_step <= 2'd1;
    end else if (stage_valid[0] && answer_step != 2'd0 && answer_step != 2'd3 && input_index == answer_step) begin
      answer_step <= answer_step + 2'd1;
    end else begin
      answer_step <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (for_this_node) begin
      answer_write <= stage_data[0][14];
    end
    if (decide) begin
      answer_status <= decision;
    end
  end

  // The outcome of an answer travels with its flits. A launched access turns
  // accepted when the acknowledge arrives, a read only while its data flit is
  // still inside. A launched access that leaves without it is answered in
  // reset, since the core then blocked its side before acknowledging.
  always_comb begin
    read_data_waiting = 1'b0;
    for (int s = 1; s < LAST; s++) begin
      if (stage_answer_data[s] == DATA_WAITING) begin
        read_data_waiting = 1'b1;
      end
    end
  end

  assign acknowledge_arrives = access_request && acknowledge_seen && (!launch_read || read_data_waiting);

  function automatic status_t progress(input status_t status, input logic acknowledged);
    progress = status;
    if (status == STATUS_LAUNCHED && acknowledged) begin
      progress = STATUS_ACCEPTED;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset_clocked) begin
      for (int s = 1; s < LAST; s++) begin
        stage_answer_data[s] <= DATA_NONE;
        stage_answer_status[s] <= STATUS_NONE;
      end
    end else begin
      stage_answer_data[1] <= mark_data;
      stage_answer_status[1] <= progress(mark_status, acknowledge_arrives);
      for (int s = 2; s < LAST; s++) begin
        if (stage_answer_data[s-1] == DATA_WAITING && acknowledge_arrives) begin
          stage_answer_data[s] <= DATA_READY;
        end else begin
          stage_answer_data[s] <= stage_answer_data[s-1];
        end
        stage_answer_status[s] <= progress(stage_answer_status[s-1], acknowledge_arrives);
      end
    end
  end

  // four-phase request to the register file, address and data held while it is high
  synchronizer u_acknowledge_sync (
    .clk      (clk),
    .clear    (ring_clear),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    if (ring_clear) begin
      access_request <= 1'b0;
    end else if (launch) begin
      access_request <= 1'b1;
    end else if (acknowledge_seen) begin
      access_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      access_write <= answer_write;
      access_address <= stage_data[1];
      access_data <= stage_data[0];
    end
  end

  // the read data stays stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (launch) begin
      launch_read <= !answer_write;
    end
    if (access_request && acknowledge_seen) begin
      read_value <= access_read_data;
    end
  end

  always_comb begin
    output_data = stage_data[LAST-1];
    if (stage_answer_data[LAST-1] == DATA_READY) begin
      output_data = read_value;
    end
    if (stage_answer_data[LAST-1] == DATA_WAITING && acknowledge_arrives) begin
      output_data = access_read_data;
    end
    case (stage_answer_status[LAST-1])
      STATUS_ACCEPTED: output_data[2:0] = 3'b001;
      STATUS_BUSY: output_data[2:0] = 3'b010;
      STATUS_LAUNCHED, STATUS_IN_RESET: output_data[2:0] = 3'b100;
      default: ;
    endcase
  end

  assign ring_out_data = stage_data[LAST];
  assign ring_out_valid = stage_valid[LAST];

endmodule
