module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_clocked
);

  logic first_stage;

  // both outputs leave reset at the same edge, since both take the one first stage
  always_ff @(posedge clk) begin
    first_stage <= !reset_n;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset <= 1'b1;
    end else begin
      reset <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    reset_clocked <= first_stage;
  end

endmodule
