module prbs13_jump #(
  parameter int FIRST = 0,
  parameter int COUNT = 13
) (
  input  logic [12:0]      state,
  input  logic [COUNT-1:0] distance,
  output logic [12:0]      advanced
);

  // The state holds b[j] to b[j+12]. Row r of the matrix below selects the
  // state bits whose sum gives bit r of the state 2^power symbols on.
  function automatic logic [168:0] jump_matrix(input int power);
    logic [168:0] matrix;
    logic [168:0] square;
    for (int r = 0; r < 12; r++) begin
      matrix[13*r +: 13] = 13'd1 << (r + 1);
    end
    matrix[156 +: 13] = 13'b1_1000_0000_0011;
    for (int n = 0; n < power; n++) begin
      for (int r = 0; r < 13; r++) begin
        square[13*r +: 13] = 13'd0;
        for (int c = 0; c < 13; c++) begin
          if (matrix[13*r + c]) begin
            square[13*r +: 13] = square[13*r +: 13] ^ matrix[13*c +: 13];
          end
        end
      end
      matrix = square;
    end
    jump_matrix = matrix;
  endfunction

  logic [12:0] partial [COUNT+1];

  assign partial[0] = state;

  for (genvar s = 0; s < COUNT; s++) begin : step
    localparam logic [168:0] MATRIX = jump_matrix(FIRST + s);
    logic [12:0] jumped;
    for (genvar r = 0; r < 13; r++) begin : row
      assign jumped[r] = ^(MATRIX[13*r +: 13] & partial[s]);
    end
    assign partial[s+1] = distance[s] ? jumped : partial[s];
  end

  assign advanced = partial[COUNT];

endmodule
