module tap_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [79:0] new_taps,
  input  logic        write,
  input  logic [2:0]  write_index,
  input  logic [9:0]  write_value,
  output logic [79:0] taps,
  output logic        strobe
);

  logic [79:0] taps_next;

  // a ring write that meets an update lands on top of it
  always_comb begin
    taps_next = load ? new_taps : taps;
    // one constant slice per index: Verilator mis-evaluates the negative-base
    // part-select that Yosys writes for a variable-index write
    for (int i = 0; i < 8; i++) begin
      if (write && write_index == 3'(i)) begin
        taps_next[10*i +: 10] = write_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taps <= 80'd0;
      strobe <= 1'b0;
    end else begin
      taps <= taps_next;
      strobe <= load || write;
    end
  end

endmodule
