module sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  lane_enable,
  input  logic        run,
  input  logic [3:0]  revisit_period,
  input  logic [7:0]  lane_converged,
  input  logic        lane_idle,
  input  logic        array_ready,
  input  logic        array_busy,
  input  logic        last_read,
  input  logic [2:0]  last_read_lane,
  input  logic        update_done,
  input  logic [2:0]  update_lane,
  input  logic [7:0]  lane_request,
  input  logic [3:0]  replica_request,
  input  logic        register_request,
  output logic        select_valid,
  output logic [2:0]  select_lane,
  output logic        start,
  output logic [2:0]  start_lane,
  output logic        evaluating,
  output logic [15:0] sweep_count,
  output logic        gate_enable_array_west,
  output logic        gate_enable_array_east,
  output logic        gate_enable_update,
  output logic [7:0]  gate_enable_lane,
  output logic [3:0]  gate_enable_replica,
  output logic        gate_enable_registers
);

  logic       run_seen;
  logic       run_rise;
  logic [2:0] pointer;
  logic       revisit_sweep;
  logic [3:0] revisit_index;
  logic [3:0] index_now;
  logic [4:0] index_next;
  logic       new_sweep;
  logic [7:0] pending;
  logic [1:0] settle;
  logic       skip;
  logic       choose;
  logic       launch;
  logic       withdraw;
  logic       step_pointer;

  logic [7:0] reading;
  logic [3:0] read_tail;
  logic       update_active;
  logic [2:0] update_target;
  logic       register_request_seen;

  logic       array_west_open;
  logic       array_east_open;
  logic       update_open;
  logic [7:0] lane_open;
  logic [3:0] replica_open;
  logic       registers_open;
  logic [7:0] lane_open_next;
  logic [3:0] replica_open_next;

  // lane choice
  // A selected lane is withdrawn when run falls or the lane is disabled
  // before its start, so replica_update must release what it parked for it.
  assign run_rise = run && !run_seen;
  assign skip = !lane_enable[pointer] || (!pending[pointer] && lane_converged[pointer] && !revisit_sweep);
  assign choose = run && !run_rise && !select_valid && lane_enable[pointer] && !pending[pointer] && (!lane_converged[pointer] || revisit_sweep) && array_ready;
  assign launch = run && select_valid && !start && settle == 2'd2 && lane_idle && array_ready && lane_enable[select_lane] && !pending[select_lane];
  assign withdraw = select_valid && !start && (!run || !lane_enable[select_lane]);
  assign step_pointer = run && !run_rise && ((!select_valid && skip) || launch || withdraw);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_seen <= 1'b0;
      select_valid <= 1'b0;
      select_lane <= 3'd0;
      settle <= 2'd0;
      start <= 1'b0;
      start_lane <= 3'd0;
    end else begin
      run_seen <= run;
      start <= launch;
      if (launch) begin
        start_lane <= select_lane;
      end
      if (start || withdraw) begin
        select_valid <= 1'b0;
      end else if (choose) begin
        select_valid <= 1'b1;
        select_lane <= pointer;
        settle <= 2'd0;
      end else if (select_valid && settle != 2'd2) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // sweeps
  assign new_sweep = run_rise || (step_pointer && pointer == 3'd7);
  assign index_now = run_rise ? 4'd0 : revisit_index;
  assign index_next = {1'b0, index_now} + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 3'd0;
      revisit_sweep <= 1'b0;
      revisit_index <= 4'd0;
      sweep_count <= 16'd0;
    end else begin
      if (run_rise) begin
        pointer <= 3'd0;
      end else if (step_pointer) begin
        pointer <= pointer + 3'd1;
      end
      if (new_sweep) begin
        sweep_count <= run_rise ? 16'd1 : sweep_count + 16'd1;
        revisit_sweep <= revisit_period != 4'd0 && index_now == 4'd0;
        revisit_index <= index_next >= {1'b0, revisit_period} ? 4'd0 : index_next[3:0];
      end
    end
  end

  // lanes in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 8'd0;
      reading <= 8'd0;
      read_tail <= 4'd0;
      update_active <= 1'b0;
      update_target <= 3'd0;
      register_request_seen <= 1'b0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (launch && select_lane == 3'(l)) begin
          pending[l] <= 1'b1;
          reading[l] <= 1'b1;
        end else begin
          if (update_done && update_lane == 3'(l)) begin
            pending[l] <= 1'b0;
          end
          if (last_read && last_read_lane == 3'(l)) begin
            reading[l] <= 1'b0;
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        read_tail[k] <= last_read && last_read_lane[2:1] == 2'(k);
      end
      if (last_read) begin
        update_active <= 1'b1;
        update_target <= last_read_lane;
      end else if (update_done) begin
        update_active <= 1'b0;
      end
      register_request_seen <= register_request;
    end
  end

  assign evaluating = |pending;

  // regional clock gate enables
  generate
    for (genvar l = 0; l < 8; l++) begin : lane_gate
      assign lane_open_next[l] = lane_request[l] || (update_active && update_target == 3'(l)) || (last_read && last_read_lane == 3'(l));
    end
    for (genvar k = 0; k < 4; k++) begin : replica_gate
      assign replica_open_next[k] = replica_request[k] || reading[2*k] || reading[2*k+1] || read_tail[k] || (update_active && update_target[2:1] == 2'(k)) || (launch && select_lane[2:1] == 2'(k));
    end
  endgenerate

  // one enable register per gate, kept apart for placement at each gate
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      array_west_open <= 1'b1;
      array_east_open <= 1'b1;
      update_open <= 1'b1;
      lane_open <= 8'hff;
      replica_open <= 4'hf;
      registers_open <= 1'b1;
    end else begin
      array_west_open <= select_valid || start || array_busy;
      array_east_open <= select_valid || start || array_busy;
      update_open <= last_read || update_active || register_request || register_request_seen;
      lane_open <= lane_open_next;
      replica_open <= replica_open_next;
      registers_open <= register_request || update_active || launch || start;
    end
  end

  assign gate_enable_array_west = array_west_open || reset;
  assign gate_enable_array_east = array_east_open || reset;
  assign gate_enable_update = update_open || reset;
  assign gate_enable_lane = lane_open | {8{reset}};
  assign gate_enable_replica = replica_open | {4{reset}};
  assign gate_enable_registers = registers_open || reset;

endmodule
