module replica_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  output logic [255:0] capture,
  input  logic         entry_valid,
  input  logic         entry_lane,
  input  logic [4:0]   entry_word,
  input  logic [1:0]   entry_phase,
  input  logic [3:0]   entry_down,
  input  logic [3:0]   entry_step,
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
    REFINE_CAPTURE,
    REFINE_WRITE,
    COMMAND_CAPTURE,
    COMMAND_DONE
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         read_issued;
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic [255:0] merged;
  logic         command_allowed;

  // a ring write to a lane under evaluation waits for the lane's last read
  assign command_allowed = command_valid && (!command_write || !lane_locked[command_address[5]]);

  // Evaluation reads always take the port. A refinement whose write cycle is
  // taken reads its word again, since the read has overwritten the capture.
  always_comb begin
    state_next = state;
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = read_address;
    write_data = merged;
    entry_applied = 1'b0;
    command_done = 1'b0;
    if (read_valid) begin
      chip_enable = 1'b1;
    end
    case (state)
      IDLE: begin
        if (!read_valid && command_allowed) begin
          chip_enable = 1'b1;
          address = command_address;
          if (command_write) begin
            write_enable = 1'b1;
            write_data = command_data;
            command_done = 1'b1;
          end else begin
            state_next = COMMAND_CAPTURE;
          end
        end else if (!read_valid && entry_valid) begin
          chip_enable = 1'b1;
          address = {entry_lane, entry_word};
          state_next = REFINE_CAPTURE;
        end
      end
      REFINE_CAPTURE: begin
        state_next = REFINE_WRITE;
      end
      REFINE_WRITE: begin
        state_next = IDLE;
        if (!read_valid) begin
          chip_enable = 1'b1;
          write_enable = 1'b1;
          address = {entry_lane, entry_word};
          entry_applied = 1'b1;
        end
      end
      COMMAND_CAPTURE: begin
        state_next = COMMAND_DONE;
      end
      COMMAND_DONE: begin
        state_next = IDLE;
        command_done = 1'b1;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      read_issued <= 1'b0;
    end else begin
      state <= state_next;
      read_issued <= chip_enable && !write_enable;
    end
  end

  // read data is captured beside the pins at the edge after the read
  always_ff @(posedge clk) begin
    if (read_issued) begin
      capture <= read_data;
    end
  end

  // step the four samples of the phase, saturating to 16 bits
  always_comb begin
    merged = capture;
    for (int i = 0; i < 4; i++) begin
      logic [16:0] sum;
      logic [4:0]  delta;
      delta = entry_down[i] ? -{1'b0, entry_step} : {1'b0, entry_step};
      sum = {capture[64*i + 16*entry_phase + 15], capture[64*i + 16*entry_phase +: 16]} + {{12{delta[4]}}, delta};
      if (sum[16] != sum[15]) begin
        merged[64*i + 16*entry_phase +: 16] = sum[16] ? 16'h8000 : 16'h7fff;
      end else begin
        merged[64*i + 16*entry_phase +: 16] = sum[15:0];
      end
    end
  end

  // no access while the core reset is asserted
  sram_64x256 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable && !reset),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
