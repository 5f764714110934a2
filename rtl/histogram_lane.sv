module histogram_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        update_valid,
  input  logic [7:0]  update_bin,
  output logic        busy,
  input  logic        command_valid,
  input  logic        command_clear,
  input  logic [7:0]  command_bin,
  output logic        command_done,
  output logic [31:0] command_data
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_DONE
  } command_state_t;

  command_state_t command_state;
  logic           write_pending;
  logic [7:0]     pending_bin;
  logic           command_start;
  logic           chip_enable;
  logic           write_enable;
  logic [7:0]     address;
  logic [31:0]    write_data;
  logic [31:0]    read_data;
  logic [31:0]    incremented;
  (* keep *) logic [31:0] byte_incremented;
  (* keep *) logic [3:0]  byte_full;
  logic [3:0]     byte_carry;

  // A ring command waits for the update in progress and then holds the port,
  // so the dispatcher sends no further report to this lane meanwhile.
  assign busy = update_valid || command_valid || command_state != COMMAND_IDLE;
  assign command_start = command_valid && command_state == COMMAND_IDLE && !write_pending && !update_valid;

  // The read data goes through the increment straight back to the write port.
  // Each byte is incremented on its own and kept, so that synthesis does not
  // ripple the carry through all 32 bits after the SRAM's read time.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_incremented[8*b +: 8] = read_data[8*b +: 8] + 8'd1;
      byte_full[b] = read_data[8*b +: 8] == 8'hff;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_carry[b] = byte_full != 4'hf;
      for (int c = 0; c < b; c++) begin
        byte_carry[b] = byte_carry[b] && byte_full[c];
      end
      incremented[8*b +: 8] = byte_carry[b] ? byte_incremented[8*b +: 8] : read_data[8*b +: 8];
    end
  end

  always_comb begin
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = update_bin;
    write_data = incremented;
    if (write_pending) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = pending_bin;
    end else if (update_valid) begin
      chip_enable = 1'b1;
    end else if (command_start) begin
      chip_enable = 1'b1;
      address = command_bin;
    end else if (command_state == COMMAND_READ && command_clear) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = command_bin;
      write_data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      command_state <= COMMAND_IDLE;
    end else begin
      write_pending <= update_valid;
      case (command_state)
        COMMAND_IDLE: begin
          if (command_start) begin
            command_state <= COMMAND_READ;
          end
        end
        COMMAND_READ: begin
          command_state <= COMMAND_DONE;
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      pending_bin <= update_bin;
    end
    if (command_state == COMMAND_READ) begin
      command_data <= read_data;
    end
  end

  assign command_done = command_state == COMMAND_DONE;

  // no access in reset or while the chains shift
  sram_256x32 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable && !reset && !scan_mode),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
