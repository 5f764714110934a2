module group_reduction #(
  parameter int COLUMNS = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   plan_load,
  input  logic [6:0]             group_base,
  input  logic                   group_first,
  input  logic                   group_last,
  input  logic [6:0]             lane_cursor,
  input  logic [1:0]             lane_phase,
  input  logic                   capture,
  input  logic [COLUMNS*32-1:0]  column_sum,
  input  logic [COLUMNS*32-1:0]  column_accumulator,
  output logic                   draining,
  output logic                   residual_valid,
  output logic [255:0]           residual,
  output logic                   eye_valid,
  output logic [127:0]           cursor,
  output logic [159:0]           isi
);

  localparam int QUADS = COLUMNS / 4;

  logic [1:0]       plan_phase;
  logic             plan_first;
  logic             plan_last;
  logic [7:0]       residual_hit;
  logic [2:0]       residual_position [8];
  logic             cursor_hit;
  logic [2:0]       cursor_position;
  logic [QUADS-1:0] ui_mask;

  logic [7:0]       window_low;
  logic [7:0]       window_ui [8];
  logic [7:0]       window_offset [8];
  logic [7:0]       cursor_offset;
  logic [7:0]       mask_ui [QUADS];

  logic             settled;
  logic             summed;
  logic [31:0]      phase_sum [QUADS];
  logic [31:0]      residual_pick [8];
  logic [34:0]      group_sum [4];
  logic [34:0]      group_sum_next [4];

  // capture plan of the group leaving the columns
  assign window_low = {1'b0, group_base} + 8'd3;
  assign cursor_offset = {1'b0, lane_cursor} - {1'b0, group_base};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window_ui[i] = {1'b0, lane_cursor} + 8'(i);
      window_offset[i] = window_ui[i] - window_low;
    end
    for (int i = 0; i < QUADS; i++) begin
      mask_ui[i] = {1'b0, group_base} + 8'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_phase <= lane_phase;
      plan_first <= group_first;
      plan_last <= group_last;
      for (int i = 0; i < 8; i++) begin
        residual_hit[i] <= window_ui[i] >= window_low && window_offset[i] < 8'(QUADS);
        residual_position[i] <= window_offset[i][2:0];
      end
      cursor_hit <= lane_cursor >= group_base && cursor_offset < 8'(QUADS);
      cursor_position <= cursor_offset[2:0];
      for (int i = 0; i < QUADS; i++) begin
        ui_mask[i] <= mask_ui[i] != {1'b0, lane_cursor} && !mask_ui[i][7];
      end
    end
  end

  // residuals straight from the last accumulate
  always_comb begin
    for (int i = 0; i < QUADS; i++) begin
      phase_sum[i] = column_sum[32*(4*i+int'(plan_phase)) +: 32];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      residual_pick[i] = phase_sum[0];
      for (int q = 1; q < QUADS; q++) begin
        if (residual_position[i] == 3'(q)) begin
          residual_pick[i] = phase_sum[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (capture && residual_hit[i]) begin
        residual[32*i +: 32] <= residual_pick[i];
      end
    end
  end

  // main cursor
  always_ff @(posedge clk) begin
    if (settled && cursor_hit) begin
      for (int p = 0; p < 4; p++) begin
        cursor[32*p +: 32] <= column_accumulator[32*(4*int'(cursor_position)+p) +: 32];
      end
    end
  end

  // magnitude sums per phase
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      group_sum_next[p] = 35'd0;
      for (int i = 0; i < QUADS; i++) begin
        if (ui_mask[i]) begin
          group_sum_next[p] = group_sum_next[p] + {3'd0, column_accumulator[32*(4*i+p) +: 32] ^ {32{column_accumulator[32*(4*i+p)+31]}}};
          group_sum_next[p] = group_sum_next[p] + {34'd0, column_accumulator[32*(4*i+p)+31]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settled) begin
      group_sum <= group_sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (summed) begin
      for (int p = 0; p < 4; p++) begin
        isi[40*p +: 40] <= (plan_first ? 40'd0 : isi[40*p +: 40]) + {5'd0, group_sum[p]};
      end
    end
  end

  // result strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b0;
      summed <= 1'b0;
      residual_valid <= 1'b0;
      eye_valid <= 1'b0;
    end else begin
      settled <= capture;
      summed <= settled;
      residual_valid <= capture && plan_last;
      eye_valid <= summed && plan_last;
    end
  end

  assign draining = settled || summed || residual_valid || eye_valid;

endmodule
