module report_dispatch (
  input  logic        clk,
  input  logic        reset,
  input  logic        head_valid,
  input  logic [25:0] head_data,
  input  logic [7:0]  head_lane,
  output logic        pop,
  output logic [2:0]  pop_lane,
  input  logic [7:0]  histogram_busy,
  output logic [7:0]  histogram_valid,
  output logic [7:0]  histogram_bin,
  output logic        refine_valid,
  output logic [2:0]  refine_lane,
  output logic [1:0]  refine_phase,
  output logic [12:0] refine_position,
  output logic [7:0]  refine_error,
  output logic [7:0]  lane_request
);

  assign pop_lane = head_data[2:0];
  assign pop = head_valid && (head_lane & ~histogram_busy) != 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      histogram_valid <= 8'd0;
      refine_valid <= 1'b0;
    end else begin
      histogram_valid <= pop ? 8'd1 << pop_lane : 8'd0;
      refine_valid <= pop;
    end
  end

  // The fields follow the head in every cycle and are used only in the cycle
  // after a pop, which keeps the pop off their enables. The bin is the signed
  // error plus 128.
  always_ff @(posedge clk) begin
    histogram_bin <= {~head_data[25], head_data[24:18]};
    refine_lane <= head_data[2:0];
    refine_phase <= head_data[4:3];
    refine_position <= head_data[17:5];
    refine_error <= head_data[25:18];
  end

  // the lane's histogram reads in the cycle after the pop and writes in the next
  assign lane_request = (pop ? 8'd1 << pop_lane : 8'd0) | histogram_valid;

endmodule
