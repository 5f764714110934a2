module mac_column (
  input  logic         clk,
  input  logic [3:0]   select,
  input  logic [175:0] candidates,
  input  logic [9:0]   tap,
  input  logic         first,
  output logic [31:0]  sum,
  output logic [31:0]  accumulator
);

  logic [3:0]         select_copy;
  logic [15:0]        picked;
  logic signed [15:0] sample;
  logic signed [9:0]  tap_copy;
  logic               first_sample;
  logic signed [25:0] product;
  logic               first_product;
  logic [31:0]        product_wide;

  // sample select
  always_comb begin
    case (select_copy)
      4'd0:    picked = candidates[15:0];
      4'd1:    picked = candidates[31:16];
      4'd2:    picked = candidates[47:32];
      4'd3:    picked = candidates[63:48];
      4'd4:    picked = candidates[79:64];
      4'd5:    picked = candidates[95:80];
      4'd6:    picked = candidates[111:96];
      4'd7:    picked = candidates[127:112];
      4'd8:    picked = candidates[143:128];
      4'd9:    picked = candidates[159:144];
      4'd10:   picked = candidates[175:160];
      default: picked = 16'd0;
    endcase
  end

  // Every column keeps its own copy of the shared controls so that no control
  // register drives all columns. The keep attribute stops synthesis from
  // merging the copies back into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    select_copy <= select;
    tap_copy <= signed'(tap);
    first_sample <= first;
  end

  always_ff @(posedge clk) begin
    sample <= signed'(picked);
  end

  // multiply
  always_ff @(posedge clk) begin
    product <= sample * tap_copy;
    first_product <= first_sample;
  end

  // accumulate
  assign product_wide = {{6{product[25]}}, product};
  assign sum = first_product ? product_wide : accumulator + product_wide;

  always_ff @(posedge clk) begin
    accumulator <= sum;
  end

endmodule
