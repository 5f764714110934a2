module report_receiver (
  input  logic        rpt_clk,
  input  logic        rpt_reset_n,
  input  logic        rpt_reset,
  input  logic        rpt_reset_clocked,
  input  logic [25:0] rpt_data,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_clocked,
  output logic        head_valid,
  output logic [25:0] head_data,
  output logic [7:0]  head_lane,
  input  logic        pop
);

  function automatic logic [4:0] gray(input logic [4:0] value);
    gray = value ^ (value >> 1);
  endfunction

  // report side
  logic [25:0] entries [16];
  logic        input_valid;
  logic [25:0] input_data;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_seen;
  logic        ready;
  logic        rpt_block_request;
  logic        rpt_block_signal;
  logic        rpt_block_acknowledge;
  logic        core_request_seen;
  logic        core_acknowledge_seen;
  logic        rpt_clear;
  logic        rpt_blocked;
  logic        rpt_block_request_next;
  logic        take;
  logic        transfer;
  logic        full;
  logic        full_next;
  logic [4:0]  write_pointer_next;
  logic        input_valid_next;

  // core side
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_seen;
  logic        head_loaded;
  logic        core_block_request;
  logic        core_block_signal;
  logic        core_block_acknowledge;
  logic        rpt_request_seen;
  logic        rpt_acknowledge_seen;
  logic        core_clear;
  logic        core_blocked;
  logic        head_load;

  // Reset handshake. A side clears its pointers only while it sees both sides
  // blocked, as the follower of the other side's request or as the requester
  // once the other side has acknowledged. The own reset clears the acknowledge
  // synchronizer, so an acknowledge left from an earlier reset is never used.
  // The request leaves as the reset or its register, so the other side sees a
  // reset from its first edge. The register is set while the reset is high,
  // which keeps the or free of glitches. Only the request and rpt_ready take
  // the reset at once; every register takes its clocked copy.
  synchronizer u_core_request_sync (
    .clk      (rpt_clk),
    .clear    (1'b0),
    .data_in  (core_block_signal),
    .data_out (core_request_seen)
  );

  synchronizer u_core_acknowledge_sync (
    .clk      (rpt_clk),
    .clear    (rpt_reset_clocked),
    .data_in  (core_block_acknowledge),
    .data_out (core_acknowledge_seen)
  );

  assign rpt_block_request_next = rpt_reset_clocked || (rpt_block_request && !core_acknowledge_seen);
  assign rpt_clear = core_request_seen || (rpt_block_request && core_acknowledge_seen);
  assign rpt_blocked = rpt_reset_clocked || rpt_block_request || core_request_seen;

  always_ff @(posedge rpt_clk) begin
    rpt_block_request <= rpt_block_request_next;
    rpt_block_acknowledge <= core_request_seen;
  end

  assign rpt_block_signal = rpt_reset || rpt_block_request;

  // write side
  synchronizer #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk      (rpt_clk),
    .clear    (rpt_clear),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};

  // Taking follows the clocked reset. A report offered after the pin falls,
  // while rpt_ready is already low, can still be taken here, and the FIFO is
  // emptied before the core can read it.
  assign take = rpt_valid && ready && !rpt_reset_clocked && !core_request_seen;
  assign transfer = input_valid && !full && !rpt_blocked;
  assign write_pointer_next = write_pointer + 5'(transfer);
  assign input_valid_next = take || (input_valid && !transfer);
  assign full_next = gray(write_pointer_next) == {~read_gray_seen[4:3], read_gray_seen[2:0]};

  always_ff @(posedge rpt_clk) begin
    if (rpt_clear) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (transfer) begin
      write_pointer <= write_pointer_next;
      write_gray <= gray(write_pointer_next);
    end
  end

  always_ff @(posedge rpt_clk) begin
    if (transfer) begin
      entries[write_pointer[3:0]] <= input_data;
    end
  end

  always_ff @(posedge rpt_clk) begin
    if (rpt_reset_clocked || rpt_clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge rpt_clk) begin
    if (take) begin
      input_data <= rpt_data;
    end
  end

  always_ff @(posedge rpt_clk) begin
    if (rpt_reset_clocked) begin
      ready <= 1'b0;
    end else begin
      ready <= !rpt_block_request_next && (rpt_clear || !(input_valid_next && full_next));
    end
  end

  // Falls at once with the report reset pin, and with the core request seen.
  // The pin gates it directly, since that path has 90 ps, and ready stays low
  // from the clocked reset until the handshake ends.
  assign rpt_ready = ready && rpt_reset_n && !core_request_seen;

  // reset handshake, core side
  synchronizer u_rpt_request_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (rpt_block_signal),
    .data_out (rpt_request_seen)
  );

  synchronizer u_rpt_acknowledge_sync (
    .clk      (clk),
    .clear    (reset_clocked),
    .data_in  (rpt_block_acknowledge),
    .data_out (rpt_acknowledge_seen)
  );

  assign core_clear = rpt_request_seen || (core_block_request && rpt_acknowledge_seen);
  assign core_blocked = reset_clocked || core_block_request || rpt_request_seen;

  always_ff @(posedge clk) begin
    core_block_request <= reset_clocked || (core_block_request && !rpt_acknowledge_seen);
    core_block_acknowledge <= rpt_request_seen;
  end

  assign core_block_signal = reset || core_block_request;

  // read side
  synchronizer #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk      (clk),
    .clear    (core_clear),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign head_load = read_gray != write_gray_seen && (!head_loaded || pop) && !core_blocked;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (head_load) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= gray(read_pointer + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_clocked || core_clear) begin
      head_loaded <= 1'b0;
    end else if (head_load) begin
      head_loaded <= 1'b1;
    end else if (pop) begin
      head_loaded <= 1'b0;
    end
  end

  // the entry is stable here, since the pointer that qualifies it came through its synchronizer
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= entries[read_pointer[3:0]];
      head_lane <= 8'd1 << entries[read_pointer[3:0]][2:0];
    end
  end

  assign head_valid = head_loaded && !core_blocked;

endmodule
