module replica_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  output logic [255:0] capture,
  input  logic         entry_valid,
  input  logic         entry_lane,
  input  logic [4:0]   entry_word,
  input  logic [1:0]   entry_phase,
  input  logic [3:0]   entry_down,
  input  logic [3:0]   entry_step,
  input  logic [3:0]   entry_hold,
  input  logic         entry_next_valid,
  input  logic         entry_next_lane,
  input  logic [4:0]   entry_next_word,
  output logic         entry_applied,
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [5:0]   command_address,
  input  logic [255:0] command_data,
  input  logic [1:0]   lane_locked,
  output logic         command_done
);

  typedef enum logic [2:0] {
    IDLE,
    REFINE_READ,
    REFINE_CAPTURE,
    REFINE_WRITE,
    COMMAND_ACCESS,
    COMMAND_CAPTURE,
    COMMAND_DONE
  } state_t;

  state_t       state;
  logic         planned;
  logic         planned_write;
  logic [5:0]   planned_address;
  logic [255:0] planned_data;
  logic         performed;
  logic         command_blocked;
  logic         command_allowed;
  logic         decide;
  logic         take_command;
  logic         next_refine;
  logic         next_lane;
  logic [4:0]   next_word;
  logic         read_issued;
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [255:0] read_data;
  logic [255:0] merged;
  logic [3:0]   merge_phase;
  logic [19:0]  merge_delta;
  logic [63:0]  sample;
  logic [19:0]  sample_low;
  (* keep *) logic [47:0] sample_up;
  (* keep *) logic [47:0] sample_down;
  logic [63:0]  stepped;

  // a ring write to a lane under evaluation waits for the lane's last read
  assign command_allowed = command_valid && (!command_write || !lane_locked[command_address[5]]);
  assign command_blocked = state == COMMAND_ACCESS && planned_write && lane_locked[planned_address[5]];

  // The access other than an evaluation read is planned a cycle ahead and
  // drives the pins from registers. An evaluation read arrives in its own
  // cycle and always takes the port, and the planned access then waits.
  assign chip_enable = read_valid || (planned && !command_blocked);
  assign write_enable = !read_valid && planned_write && !command_blocked;
  assign address = read_valid ? read_address : planned_address;
  assign performed = planned && !read_valid;

  assign entry_applied = state == REFINE_WRITE && performed;
  assign command_done = state == COMMAND_DONE;

  // Port order after the evaluation reads: the refinement in progress, a
  // waiting ring command, the next refinement. A refinement whose write is
  // taken by an evaluation read writes its merged word at the next free cycle.
  // A ring write whose lane has been locked since it was planned is dropped
  // and planned again.
  assign decide = state == IDLE || state == COMMAND_DONE || entry_applied;
  assign take_command = command_allowed && state != COMMAND_ACCESS && state != COMMAND_DONE;

  // the next refinement after a write is the queue's second entry
  assign next_refine = entry_applied ? entry_next_valid : entry_valid;
  assign next_lane = entry_applied ? entry_next_lane : entry_lane;
  assign next_word = entry_applied ? entry_next_word : entry_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      planned <= 1'b0;
      planned_write <= 1'b0;
    end else if (decide) begin
      if (take_command) begin
        state <= COMMAND_ACCESS;
        planned <= 1'b1;
        planned_write <= command_write;
      end else if (next_refine) begin
        state <= REFINE_READ;
        planned <= 1'b1;
        planned_write <= 1'b0;
      end else begin
        state <= IDLE;
        planned <= 1'b0;
        planned_write <= 1'b0;
      end
    end else begin
      case (state)
        REFINE_READ: begin
          if (performed) begin
            state <= REFINE_CAPTURE;
            planned <= 1'b0;
          end
        end
        REFINE_CAPTURE: begin
          state <= REFINE_WRITE;
          planned <= 1'b1;
          planned_write <= 1'b1;
        end
        COMMAND_ACCESS: begin
          if (command_blocked) begin
            state <= IDLE;
            planned <= 1'b0;
            planned_write <= 1'b0;
          end else if (performed && planned_write) begin
            state <= COMMAND_DONE;
            planned <= 1'b0;
            planned_write <= 1'b0;
          end else if (performed) begin
            state <= COMMAND_CAPTURE;
            planned <= 1'b0;
            planned_write <= 1'b0;
          end
        end
        COMMAND_CAPTURE: begin
          state <= COMMAND_DONE;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      planned_address <= take_command ? command_address : {next_lane, next_word};
    end
  end

  // the merged word is taken from the read data and held until it is written
  always_ff @(posedge clk) begin
    if (state == REFINE_CAPTURE) begin
      planned_data <= merged;
    end else if (decide && take_command && command_write) begin
      planned_data <= command_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= chip_enable && !write_enable;
    end
  end

  // read data is captured beside the pins at the edge after the read
  always_ff @(posedge clk) begin
    if (read_issued) begin
      capture <= read_data;
    end
  end

  // the phase and the four signed steps are taken from the queue while the word is read, the cursor's step as 0
  always_ff @(posedge clk) begin
    if (state == REFINE_READ) begin
      merge_phase <= 4'd1 << entry_phase;
      for (int i = 0; i < 4; i++) begin
        if (entry_hold[i]) begin
          merge_delta[5*i +: 5] <= 5'd0;
        end else begin
          merge_delta[5*i +: 5] <= entry_down[i] ? -{1'b0, entry_step} : {1'b0, entry_step};
        end
      end
    end
  end

  // Step the four samples of the phase, saturating to 16 bits. The low four
  // bits are added and the upper twelve only move by one, so both moves are
  // formed beside the read data and kept apart, which stops synthesis from
  // rippling a carry through the whole sum after the SRAM's read time.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[16*i +: 16] = 16'd0;
      for (int p = 0; p < 4; p++) begin
        if (merge_phase[p]) begin
          sample[16*i +: 16] = sample[16*i +: 16] | read_data[64*i + 16*p +: 16];
        end
      end
      sample_low[5*i +: 5] = {1'b0, sample[16*i +: 4]} + {1'b0, merge_delta[5*i +: 4]};
      sample_up[12*i +: 12] = sample[16*i + 4 +: 12] + 12'd1;
      sample_down[12*i +: 12] = sample[16*i + 4 +: 12] - 12'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic negative;
      logic carry;
      negative = merge_delta[5*i + 4];
      carry = sample_low[5*i + 4];
      stepped[16*i +: 16] = {sample[16*i + 4 +: 12], sample_low[5*i +: 4]};
      if (!negative && carry) begin
        stepped[16*i +: 16] = sample[16*i + 4 +: 12] == 12'h7ff ? 16'h7fff : {sample_up[12*i +: 12], sample_low[5*i +: 4]};
      end
      if (negative && !carry) begin
        stepped[16*i +: 16] = sample[16*i + 4 +: 12] == 12'h800 ? 16'h8000 : {sample_down[12*i +: 12], sample_low[5*i +: 4]};
      end
    end
  end

  always_comb begin
    merged = read_data;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 4; p++) begin
        if (merge_phase[p]) begin
          merged[64*i + 16*p +: 16] = stepped[16*i +: 16];
        end
      end
    end
  end

  // The merge takes the read data of the refinement's own read, and the
  // merged word stays in the write register however often evaluation reads
  // move the write.
  assert property (@(posedge clk) reset || state != REFINE_CAPTURE ||
                   $past(chip_enable && !write_enable && address == planned_address));
  assert property (@(posedge clk) reset || state != REFINE_WRITE || $past(state) != REFINE_WRITE ||
                   ($stable(planned_data) && $stable(planned_address)));

  // no access in reset or while the chains shift
  sram_64x256 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable && !reset && !scan_mode),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (planned_data),
    .read_data    (read_data)
  );

endmodule
