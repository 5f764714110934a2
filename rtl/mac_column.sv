module mac_column (
  input  logic         clk,
  input  logic [3:0]   select,
  input  logic [175:0] candidates,
  input  logic [9:0]   tap,
  input  logic         first,
  output logic [31:0]  sum,
  output logic [31:0]  accumulator
);

  logic [3:0]  select_copy;
  logic [15:0] picked;
  logic [15:0] sample;
  logic [9:0]  tap_copy;
  logic        first_sample;
  logic        first_product;

  logic [4:0]  digit_negative;
  logic [4:0]  digit_one;
  logic [4:0]  digit_two;
  logic [31:0] partial [5];
  logic [31:0] negate_bits;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [31:0] accumulator_base;

  // The keep attribute on the compressor and prefix nets holds the tree
  // structure. Without it synthesis folds the adders into ripple chains of
  // about twice the delay.
  (* keep *) logic [31:0] level_sum [3];
  (* keep *) logic [31:0] level_carry [3];
  (* keep *) logic [31:0] merge_sum;
  (* keep *) logic [31:0] merge_carry;
  (* keep *) logic [31:0] generate_bits [6];
  (* keep *) logic [31:0] propagate_bits [5];

  // sample select
  function automatic logic [15:0] pick(input logic [175:0] choices, input logic [3:0] index);
    case (index)
      4'd0:    pick = choices[15:0];
      4'd1:    pick = choices[31:16];
      4'd2:    pick = choices[47:32];
      4'd3:    pick = choices[63:48];
      4'd4:    pick = choices[79:64];
      4'd5:    pick = choices[95:80];
      4'd6:    pick = choices[111:96];
      4'd7:    pick = choices[127:112];
      4'd8:    pick = choices[143:128];
      4'd9:    pick = choices[159:144];
      4'd10:   pick = choices[175:160];
      default: pick = 16'd0;
    endcase
  endfunction

  assign picked = pick(candidates, select_copy);

  // Every column keeps its own copy of the shared controls so that no control
  // register drives all columns. The keep attribute stops synthesis from
  // merging the copies back into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    select_copy <= select;
    tap_copy <= tap;
    first_sample <= first;
  end

  always_ff @(posedge clk) begin
    sample <= picked;
  end

  // radix-4 booth digits of the tap
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic high;
      logic middle;
      logic low;
      high = tap_copy[2*k+1];
      middle = tap_copy[2*k];
      low = k == 0 ? 1'b0 : tap_copy[2*k-1];
      digit_negative[k] = high && !(middle && low);
      digit_one[k] = middle ^ low;
      digit_two[k] = (high && !middle && !low) || (!high && middle && low);
    end
  end

  // partial products, modulo 2^32
  always_comb begin
    negate_bits = 32'd0;
    for (int k = 0; k < 5; k++) begin
      logic [16:0] magnitude;
      magnitude = ({17{digit_one[k]}} & {sample[15], sample}) | ({17{digit_two[k]}} & {sample, 1'b0});
      partial[k] = 32'(signed'(magnitude ^ {17{digit_negative[k]}})) << (2 * k);
      negate_bits[2*k] = digit_negative[k];
    end
  end

  // carry-save product
  assign level_sum[0] = partial[0] ^ partial[1] ^ partial[2];
  assign level_carry[0] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign level_sum[1] = partial[3] ^ partial[4] ^ negate_bits;
  assign level_carry[1] = ((partial[3] & partial[4]) | (partial[3] & negate_bits) | (partial[4] & negate_bits)) << 1;
  assign level_sum[2] = level_sum[0] ^ level_carry[0] ^ level_sum[1];
  assign level_carry[2] = ((level_sum[0] & level_carry[0]) | (level_sum[0] & level_sum[1]) | (level_carry[0] & level_sum[1])) << 1;

  always_ff @(posedge clk) begin
    product_sum <= level_sum[2] ^ level_carry[2] ^ level_carry[1];
    product_carry <= ((level_sum[2] & level_carry[2]) | (level_sum[2] & level_carry[1]) | (level_carry[2] & level_carry[1])) << 1;
    first_product <= first_sample;
  end

  // accumulate
  assign accumulator_base = first_product ? 32'd0 : accumulator;
  assign merge_sum = accumulator_base ^ product_sum ^ product_carry;
  assign merge_carry = ((accumulator_base & product_sum) | (accumulator_base & product_carry) | (product_sum & product_carry)) << 1;

  always_comb begin
    generate_bits[0] = merge_sum & merge_carry;
    propagate_bits[0] = merge_sum ^ merge_carry;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
        end else begin
          generate_bits[level+1][i] = generate_bits[level][i];
        end
        if (level < 4) begin
          propagate_bits[level+1][i] = i >= (2 << level) ? propagate_bits[level][i] & propagate_bits[level][i-(1<<level)] : 1'b0;
        end
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[5][30:0], 1'b0};

  always_ff @(posedge clk) begin
    accumulator <= sum;
  end

endmodule
