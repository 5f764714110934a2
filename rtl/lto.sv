module lto #(
  parameter int COLUMNS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [639:0] tap_coef,
  output logic [7:0]   tap_update,
  input  logic         rpt_clk,
  input  logic         rpt_rst_n,
  input  logic [63:0]  rpt_data,
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic          core_clock;
  logic          rpt_clock;
  logic          ring_clock;
  logic          core_reset;
  logic          rpt_reset;
  logic          ring_reset;
  logic          core_reset_clocked;
  logic          rpt_reset_clocked;
  logic          ring_reset_clocked;
  logic          array_west_clock;
  logic          array_east_clock;
  logic          update_clock;
  logic [7:0]    lane_clock;
  logic [3:0]    replica_clock;
  logic          registers_clock;

  // gate enables
  logic          gate_enable_array_west;
  logic          gate_enable_array_east;
  logic          gate_enable_update;
  logic [7:0]    gate_enable_lane;
  logic [3:0]    gate_enable_replica;
  logic          gate_enable_registers;
  logic [7:0]    lane_request;
  logic [3:0]    replica_request;
  logic          register_request;

  // reports
  logic          head_valid;
  logic [25:0]   head_data;
  logic [7:0]    head_lane;
  logic          pop;
  logic [2:0]    pop_lane;
  logic [7:0]    histogram_busy;
  logic [7:0]    histogram_port_busy;
  logic [7:0]    histogram_valid;
  logic [7:0]    histogram_bin;
  logic [7:0]    dispatch_lane_request;
  logic          refine_valid;
  logic [2:0]    refine_lane;
  logic [1:0]    refine_phase;
  logic [12:0]   refine_position;
  logic [7:0]    refine_error;

  // replica
  logic          lane_idle;
  logic [7:0]    lane_evaluating;
  logic [3:0]    entry_valid;
  logic [3:0]    entry_lane;
  logic [19:0]   entry_word;
  logic [7:0]    entry_phase;
  logic [15:0]   entry_down;
  logic [15:0]   entry_step;
  logic [15:0]   entry_hold;
  logic [3:0]    entry_next_valid;
  logic [3:0]    entry_next_lane;
  logic [19:0]   entry_next_word;
  logic [3:0]    entry_applied;
  logic [127:0]  applied;
  logic [127:0]  applied_at_update;
  logic [3:0]    update_replica_request;
  logic          context_load;
  logic [2:0]    context_lane;
  logic          slot_valid;
  logic [1:0]    slot_phase;
  logic [12:0]   slot_position;
  logic [7:0]    slot_error;
  logic [7:0]    context_busy;
  logic          level_request;
  logic [12:0]   level_position;
  logic [6:0]    level_cursor;
  logic [7:0]    level_offset;
  logic [9:0]    level_state;
  logic          finish;
  logic [2:0]    finish_lane;
  logic [1:0]    finish_phase;
  logic [12:0]   finish_position;
  logic [6:0]    finish_cursor;
  logic          finish_step;
  logic          finish_down;
  logic [1023:0] replica_capture;
  logic [3:0]    evaluation_read;
  logic [3:0]    replica_command_valid;
  logic          replica_command_write;
  logic [5:0]    replica_command_address;
  logic [255:0]  staging;
  logic [3:0]    replica_command_done;

  // schedule and evaluation
  logic          select_valid;
  logic [2:0]    select_lane;
  logic          start;
  logic [2:0]    start_lane;
  logic          evaluating;
  logic [15:0]   sweep_count;
  logic          array_ready;
  logic          array_busy;
  logic          read_valid;
  logic [1:0]    read_sram;
  logic [5:0]    read_address;
  logic [255:0]  read_data;
  logic          last_read;
  logic [2:0]    last_read_lane;
  logic [79:0]   start_taps;
  logic          update_begin;
  logic          residual_valid;
  logic [2:0]    residual_lane;
  logic [255:0]  residual;
  logic          eye_valid;
  logic [2:0]    eye_lane;
  logic [127:0]  cursor;
  logic [159:0]  isi;
  logic [7:0]    tap_load;
  logic [79:0]   new_taps;
  logic [7:0]    lane_converged;
  logic [31:0]   converge_count;
  logic          update_done;
  logic [2:0]    update_lane;
  logic          update_strobed;
  logic [15:0]   lane_phase;
  logic [127:0]  eye_height;
  logic [23:0]   eye_width;

  // registers
  logic [7:0]    lane_enable;
  logic          run;
  logic [3:0]    revisit_period;
  logic [11:0]   full_scale;
  logic [8:0]    main_floor;
  logic [15:0]   cursor_target;
  logic [15:0]   converge_threshold;
  logic [3:0]    converge_needed;
  logic [3:0]    tap_step;
  logic [3:0]    replica_step;
  logic [7:0]    dead_band;
  logic [3:0]    hold_off;
  logic [55:0]   cursor_ui;
  logic [7:0]    tap_write;
  logic [2:0]    tap_write_index;
  logic [9:0]    tap_write_value;
  logic [7:0]    phase_write;
  logic [1:0]    phase_write_data;
  logic [7:0]    histogram_command_valid;
  logic          histogram_command_clear;
  logic [7:0]    histogram_command_bin;
  logic [7:0]    histogram_command_done;
  logic [255:0]  histogram_command_data;
  logic [7:0]    register_lane_request;
  logic [3:0]    register_replica_request;

  // ring crossing
  logic          access_request;
  logic          access_write;
  logic [15:0]   access_address;
  logic [15:0]   access_data;
  logic          access_acknowledge;
  logic [15:0]   access_read_data;
  logic          ring_block_request;
  logic          ring_block_acknowledge;
  logic          core_block_request;
  logic          core_block_complete;
  logic          core_block_acknowledge;

  // evaluation reads
  logic [7:0]    lane_locked;
  logic [1:0]    read_sram_captured;
  logic [1:0]    read_sram_delivered;

  // tap loop check
  logic [7:0]    last_read_taken;
  logic [7:0]    loop_closed;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // clock roots and resets
  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_clock)
  );

  clock_mux u_rpt_clock_mux (
    .functional_clk (rpt_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (rpt_clock)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (ring_clock)
  );

  reset_synchronizer u_core_reset_synchronizer (
    .clk           (core_clock),
    .reset_n       (core_rst_n),
    .reset         (core_reset),
    .reset_clocked (core_reset_clocked)
  );

  reset_synchronizer u_rpt_reset_synchronizer (
    .clk           (rpt_clock),
    .reset_n       (rpt_rst_n),
    .reset         (rpt_reset),
    .reset_clocked (rpt_reset_clocked)
  );

  reset_synchronizer u_ring_reset_synchronizer (
    .clk           (ring_clock),
    .reset_n       (ring_rst_n),
    .reset         (ring_reset),
    .reset_clocked (ring_reset_clocked)
  );

  // regional gates, all open while the core reset is asserted
  clock_gate u_gate_array_west (
    .clk         (core_clock),
    .enable      (gate_enable_array_west || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (array_west_clock)
  );

  clock_gate u_gate_array_east (
    .clk         (core_clock),
    .enable      (gate_enable_array_east || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (array_east_clock)
  );

  clock_gate u_gate_update (
    .clk         (core_clock),
    .enable      (gate_enable_update || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (update_clock)
  );

  clock_gate u_gate_lane_0 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[0] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[0])
  );

  clock_gate u_gate_lane_1 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[1] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[1])
  );

  clock_gate u_gate_lane_2 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[2] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[2])
  );

  clock_gate u_gate_lane_3 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[3] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[3])
  );

  clock_gate u_gate_lane_4 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[4] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[4])
  );

  clock_gate u_gate_lane_5 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[5] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[5])
  );

  clock_gate u_gate_lane_6 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[6] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[6])
  );

  clock_gate u_gate_lane_7 (
    .clk         (core_clock),
    .enable      (gate_enable_lane[7] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (lane_clock[7])
  );

  clock_gate u_gate_replica_0 (
    .clk         (core_clock),
    .enable      (gate_enable_replica[0] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (replica_clock[0])
  );

  clock_gate u_gate_replica_1 (
    .clk         (core_clock),
    .enable      (gate_enable_replica[1] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (replica_clock[1])
  );

  clock_gate u_gate_replica_2 (
    .clk         (core_clock),
    .enable      (gate_enable_replica[2] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (replica_clock[2])
  );

  clock_gate u_gate_replica_3 (
    .clk         (core_clock),
    .enable      (gate_enable_replica[3] || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (replica_clock[3])
  );

  clock_gate u_gate_registers (
    .clk         (core_clock),
    .enable      (gate_enable_registers || core_reset_clocked),
    .test_enable (scan_mode),
    .gated_clk   (registers_clock)
  );

  // reports in
  report_receiver u_report_receiver (
    .rpt_clk           (rpt_clock),
    .rpt_reset_n       (rpt_rst_n),
    .rpt_reset         (rpt_reset),
    .rpt_reset_clocked (rpt_reset_clocked),
    .rpt_data          (rpt_data[25:0]),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready),
    .clk               (core_clock),
    .reset             (core_reset),
    .reset_clocked     (core_reset_clocked),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_lane         (head_lane),
    .pop               (pop)
  );

  report_dispatch u_report_dispatch (
    .clk               (core_clock),
    .reset             (core_reset_clocked),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_lane         (head_lane),
    .pop               (pop),
    .pop_lane          (pop_lane),
    .histogram_busy    (histogram_busy),
    .histogram_valid   (histogram_valid),
    .histogram_bin     (histogram_bin),
    .refine_valid      (refine_valid),
    .refine_lane       (refine_lane),
    .refine_phase      (refine_phase),
    .refine_position   (refine_position),
    .refine_error      (refine_error),
    .lane_request      (dispatch_lane_request)
  );

  replica_update u_replica_update (
    .clk               (core_clock),
    .replica_clk       (replica_clock),
    .reset             (core_reset_clocked),
    .pop               (pop),
    .pop_lane          (pop_lane),
    .refine_valid      (refine_valid),
    .refine_lane       (refine_lane),
    .refine_phase      (refine_phase),
    .refine_position   (refine_position),
    .refine_error      (refine_error),
    .replica_step      (replica_step),
    .hold_off          (hold_off),
    .tap_pulse         (tap_update),
    .select_lane       (select_lane),
    .start             (start),
    .start_lane        (start_lane),
    .last_read         (last_read),
    .last_read_lane    (last_read_lane),
    .context_load      (context_load),
    .context_lane      (context_lane),
    .slot_valid        (slot_valid),
    .slot_phase        (slot_phase),
    .slot_position     (slot_position),
    .slot_error        (slot_error),
    .context_busy      (context_busy),
    .level_request     (level_request),
    .level_position    (level_position),
    .level_cursor      (level_cursor),
    .level_offset      (level_offset),
    .level_state       (level_state),
    .finish            (finish),
    .finish_lane       (finish_lane),
    .finish_phase      (finish_phase),
    .finish_position   (finish_position),
    .finish_cursor     (finish_cursor),
    .finish_step       (finish_step),
    .finish_down       (finish_down),
    .lane_idle         (lane_idle),
    .lane_evaluating   (lane_evaluating),
    .entry_valid       (entry_valid),
    .entry_lane        (entry_lane),
    .entry_word        (entry_word),
    .entry_phase       (entry_phase),
    .entry_down        (entry_down),
    .entry_step        (entry_step),
    .entry_hold        (entry_hold),
    .entry_next_valid  (entry_next_valid),
    .entry_next_lane   (entry_next_lane),
    .entry_next_word   (entry_next_word),
    .entry_applied     (entry_applied),
    .applied           (applied),
    .applied_at_update (applied_at_update),
    .replica_request   (update_replica_request)
  );

  // replica SRAMs, lanes 2k and 2k+1 in SRAM k
  replica_port u_replica_port_0 (
    .clk             (replica_clock[0]),
    .reset           (core_reset_clocked),
    .scan_mode       (scan_mode),
    .read_valid      (evaluation_read[0]),
    .read_address    (read_address),
    .capture         (replica_capture[255:0]),
    .entry_valid     (entry_valid[0]),
    .entry_lane      (entry_lane[0]),
    .entry_word      (entry_word[4:0]),
    .entry_phase     (entry_phase[1:0]),
    .entry_down      (entry_down[3:0]),
    .entry_step      (entry_step[3:0]),
    .entry_hold      (entry_hold[3:0]),
    .entry_next_valid (entry_next_valid[0]),
    .entry_next_lane  (entry_next_lane[0]),
    .entry_next_word  (entry_next_word[4:0]),
    .entry_applied   (entry_applied[0]),
    .command_valid   (replica_command_valid[0]),
    .command_write   (replica_command_write),
    .command_address (replica_command_address),
    .command_data    (staging),
    .lane_locked     (lane_locked[1:0]),
    .command_done    (replica_command_done[0])
  );

  replica_port u_replica_port_1 (
    .clk             (replica_clock[1]),
    .reset           (core_reset_clocked),
    .scan_mode       (scan_mode),
    .read_valid      (evaluation_read[1]),
    .read_address    (read_address),
    .capture         (replica_capture[511:256]),
    .entry_valid     (entry_valid[1]),
    .entry_lane      (entry_lane[1]),
    .entry_word      (entry_word[9:5]),
    .entry_phase     (entry_phase[3:2]),
    .entry_down      (entry_down[7:4]),
    .entry_step      (entry_step[7:4]),
    .entry_hold      (entry_hold[7:4]),
    .entry_next_valid (entry_next_valid[1]),
    .entry_next_lane  (entry_next_lane[1]),
    .entry_next_word  (entry_next_word[9:5]),
    .entry_applied   (entry_applied[1]),
    .command_valid   (replica_command_valid[1]),
    .command_write   (replica_command_write),
    .command_address (replica_command_address),
    .command_data    (staging),
    .lane_locked     (lane_locked[3:2]),
    .command_done    (replica_command_done[1])
  );

  replica_port u_replica_port_2 (
    .clk             (replica_clock[2]),
    .reset           (core_reset_clocked),
    .scan_mode       (scan_mode),
    .read_valid      (evaluation_read[2]),
    .read_address    (read_address),
    .capture         (replica_capture[767:512]),
    .entry_valid     (entry_valid[2]),
    .entry_lane      (entry_lane[2]),
    .entry_word      (entry_word[14:10]),
    .entry_phase     (entry_phase[5:4]),
    .entry_down      (entry_down[11:8]),
    .entry_step      (entry_step[11:8]),
    .entry_hold      (entry_hold[11:8]),
    .entry_next_valid (entry_next_valid[2]),
    .entry_next_lane  (entry_next_lane[2]),
    .entry_next_word  (entry_next_word[14:10]),
    .entry_applied   (entry_applied[2]),
    .command_valid   (replica_command_valid[2]),
    .command_write   (replica_command_write),
    .command_address (replica_command_address),
    .command_data    (staging),
    .lane_locked     (lane_locked[5:4]),
    .command_done    (replica_command_done[2])
  );

  replica_port u_replica_port_3 (
    .clk             (replica_clock[3]),
    .reset           (core_reset_clocked),
    .scan_mode       (scan_mode),
    .read_valid      (evaluation_read[3]),
    .read_address    (read_address),
    .capture         (replica_capture[1023:768]),
    .entry_valid     (entry_valid[3]),
    .entry_lane      (entry_lane[3]),
    .entry_word      (entry_word[19:15]),
    .entry_phase     (entry_phase[7:6]),
    .entry_down      (entry_down[15:12]),
    .entry_step      (entry_step[15:12]),
    .entry_hold      (entry_hold[15:12]),
    .entry_next_valid (entry_next_valid[3]),
    .entry_next_lane  (entry_next_lane[3]),
    .entry_next_word  (entry_next_word[19:15]),
    .entry_applied   (entry_applied[3]),
    .command_valid   (replica_command_valid[3]),
    .command_write   (replica_command_write),
    .command_address (replica_command_address),
    .command_data    (staging),
    .lane_locked     (lane_locked[7:6]),
    .command_done    (replica_command_done[3])
  );

  // histograms and tap banks, one lane each
  histogram_lane u_histogram_lane_0 (
    .clk           (lane_clock[0]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[0]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[0]),
    .command_valid (histogram_command_valid[0]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[0]),
    .command_data  (histogram_command_data[31:0])
  );

  histogram_lane u_histogram_lane_1 (
    .clk           (lane_clock[1]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[1]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[1]),
    .command_valid (histogram_command_valid[1]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[1]),
    .command_data  (histogram_command_data[63:32])
  );

  histogram_lane u_histogram_lane_2 (
    .clk           (lane_clock[2]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[2]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[2]),
    .command_valid (histogram_command_valid[2]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[2]),
    .command_data  (histogram_command_data[95:64])
  );

  histogram_lane u_histogram_lane_3 (
    .clk           (lane_clock[3]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[3]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[3]),
    .command_valid (histogram_command_valid[3]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[3]),
    .command_data  (histogram_command_data[127:96])
  );

  histogram_lane u_histogram_lane_4 (
    .clk           (lane_clock[4]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[4]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[4]),
    .command_valid (histogram_command_valid[4]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[4]),
    .command_data  (histogram_command_data[159:128])
  );

  histogram_lane u_histogram_lane_5 (
    .clk           (lane_clock[5]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[5]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[5]),
    .command_valid (histogram_command_valid[5]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[5]),
    .command_data  (histogram_command_data[191:160])
  );

  histogram_lane u_histogram_lane_6 (
    .clk           (lane_clock[6]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[6]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[6]),
    .command_valid (histogram_command_valid[6]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[6]),
    .command_data  (histogram_command_data[223:192])
  );

  histogram_lane u_histogram_lane_7 (
    .clk           (lane_clock[7]),
    .reset         (core_reset_clocked),
    .scan_mode     (scan_mode),
    .update_valid  (histogram_valid[7]),
    .update_bin    (histogram_bin),
    .busy          (histogram_port_busy[7]),
    .command_valid (histogram_command_valid[7]),
    .command_clear (histogram_command_clear),
    .command_bin   (histogram_command_bin),
    .command_done  (histogram_command_done[7]),
    .command_data  (histogram_command_data[255:224])
  );

  tap_bank u_tap_bank_0 (
    .clk         (lane_clock[0]),
    .reset       (core_reset_clocked),
    .load        (tap_load[0]),
    .new_taps    (new_taps),
    .write       (tap_write[0]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[79:0]),
    .strobe      (tap_update[0])
  );

  tap_bank u_tap_bank_1 (
    .clk         (lane_clock[1]),
    .reset       (core_reset_clocked),
    .load        (tap_load[1]),
    .new_taps    (new_taps),
    .write       (tap_write[1]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[159:80]),
    .strobe      (tap_update[1])
  );

  tap_bank u_tap_bank_2 (
    .clk         (lane_clock[2]),
    .reset       (core_reset_clocked),
    .load        (tap_load[2]),
    .new_taps    (new_taps),
    .write       (tap_write[2]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[239:160]),
    .strobe      (tap_update[2])
  );

  tap_bank u_tap_bank_3 (
    .clk         (lane_clock[3]),
    .reset       (core_reset_clocked),
    .load        (tap_load[3]),
    .new_taps    (new_taps),
    .write       (tap_write[3]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[319:240]),
    .strobe      (tap_update[3])
  );

  tap_bank u_tap_bank_4 (
    .clk         (lane_clock[4]),
    .reset       (core_reset_clocked),
    .load        (tap_load[4]),
    .new_taps    (new_taps),
    .write       (tap_write[4]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[399:320]),
    .strobe      (tap_update[4])
  );

  tap_bank u_tap_bank_5 (
    .clk         (lane_clock[5]),
    .reset       (core_reset_clocked),
    .load        (tap_load[5]),
    .new_taps    (new_taps),
    .write       (tap_write[5]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[479:400]),
    .strobe      (tap_update[5])
  );

  tap_bank u_tap_bank_6 (
    .clk         (lane_clock[6]),
    .reset       (core_reset_clocked),
    .load        (tap_load[6]),
    .new_taps    (new_taps),
    .write       (tap_write[6]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[559:480]),
    .strobe      (tap_update[6])
  );

  tap_bank u_tap_bank_7 (
    .clk         (lane_clock[7]),
    .reset       (core_reset_clocked),
    .load        (tap_load[7]),
    .new_taps    (new_taps),
    .write       (tap_write[7]),
    .write_index (tap_write_index),
    .write_value (tap_write_value),
    .taps        (tap_coef[639:560]),
    .strobe      (tap_update[7])
  );

  // evaluation
  sequencer u_sequencer (
    .clk                    (core_clock),
    .reset                  (core_reset_clocked),
    .lane_enable            (lane_enable),
    .run                    (run),
    .revisit_period         (revisit_period),
    .lane_converged         (lane_converged),
    .lane_idle              (lane_idle),
    .array_ready            (array_ready),
    .array_busy             (array_busy),
    .last_read              (last_read),
    .last_read_lane         (last_read_lane),
    .update_done            (update_done),
    .update_lane            (update_lane),
    .lane_request           (lane_request),
    .replica_request        (replica_request),
    .register_request       (register_request),
    .select_valid           (select_valid),
    .select_lane            (select_lane),
    .start                  (start),
    .start_lane             (start_lane),
    .evaluating             (evaluating),
    .sweep_count            (sweep_count),
    .gate_enable_array_west (gate_enable_array_west),
    .gate_enable_array_east (gate_enable_array_east),
    .gate_enable_update     (gate_enable_update),
    .gate_enable_lane       (gate_enable_lane),
    .gate_enable_replica    (gate_enable_replica),
    .gate_enable_registers  (gate_enable_registers)
  );

  convolution_array #(
    .COLUMNS (COLUMNS)
  ) u_convolution_array (
    .clk_west       (array_west_clock),
    .clk_east       (array_east_clock),
    .reset          (core_reset_clocked),
    .start          (start),
    .start_lane     (start_lane),
    .cursor_ui      (cursor_ui[7*start_lane +: 7]),
    .phase          (lane_phase[2*start_lane +: 2]),
    .taps           (tap_coef[80*start_lane +: 80]),
    .start_taps     (start_taps),
    .ready          (array_ready),
    .busy           (array_busy),
    .read_valid     (read_valid),
    .read_sram      (read_sram),
    .read_address   (read_address),
    .read_data      (read_data),
    .last_read      (last_read),
    .last_read_lane (last_read_lane),
    .residual_valid (residual_valid),
    .residual_lane  (residual_lane),
    .residual       (residual),
    .eye_valid      (eye_valid),
    .eye_lane       (eye_lane),
    .cursor         (cursor),
    .isi            (isi),
    .context_load   (context_load),
    .context_lane   (context_lane),
    .slot_valid     (slot_valid),
    .slot_phase     (slot_phase),
    .slot_position  (slot_position),
    .slot_error     (slot_error),
    .context_busy   (context_busy),
    .level_request  (level_request),
    .level_position (level_position),
    .level_cursor   (level_cursor),
    .level_offset   (level_offset),
    .level_state    (level_state),
    .dead_band      (dead_band),
    .finish         (finish),
    .finish_lane    (finish_lane),
    .finish_phase   (finish_phase),
    .finish_position (finish_position),
    .finish_cursor  (finish_cursor),
    .finish_step    (finish_step),
    .finish_down    (finish_down)
  );

  eye_estimator u_eye_estimator (
    .clk              (update_clock),
    .reset            (core_reset_clocked),
    .eye_valid        (eye_valid),
    .eye_lane         (eye_lane),
    .cursor           (cursor),
    .isi              (isi),
    .phase_write      (phase_write),
    .phase_write_data (phase_write_data),
    .lane_phase       (lane_phase),
    .eye_height       (eye_height),
    .eye_width        (eye_width),
    .eye_done         (),
    .done_lane        ()
  );

  // The update clock passes no edge while last_read is high, so the pulse is
  // held one edge for the update to take its taps and settings.
  always_ff @(posedge core_clock) begin
    update_begin <= last_read;
  end

  tap_update u_tap_update (
    .clk                (update_clock),
    .reset              (core_reset_clocked),
    .update_begin       (update_begin),
    .residual_valid     (residual_valid),
    .residual_lane      (residual_lane),
    .residual           (residual),
    .taps               (start_taps),
    .full_scale         (full_scale),
    .main_floor         (main_floor),
    .cursor_target      (cursor_target),
    .converge_threshold (converge_threshold),
    .converge_needed    (converge_needed),
    .tap_step           (tap_step),
    .tap_load           (tap_load),
    .new_taps           (new_taps),
    .lane_converged     (lane_converged),
    .converge_count     (converge_count),
    .update_done        (update_done),
    .update_lane        (update_lane),
    .update_strobed     (update_strobed)
  );

  // ring
  ring_node u_ring_node (
    .clk                    (ring_clock),
    .reset                  (ring_reset),
    .reset_clocked          (ring_reset_clocked),
    .ring_in_data           (ring_in_data),
    .ring_in_valid          (ring_in_valid),
    .ring_out_data          (ring_out_data),
    .ring_out_valid         (ring_out_valid),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_data            (access_data),
    .access_acknowledge     (access_acknowledge),
    .access_read_data       (access_read_data),
    .ring_block_request     (ring_block_request),
    .ring_block_acknowledge (ring_block_acknowledge),
    .core_block_request     (core_block_request),
    .core_block_complete    (core_block_complete),
    .core_block_acknowledge (core_block_acknowledge)
  );

  register_file u_register_file (
    .clk                     (core_clock),
    .registers_clk           (registers_clock),
    .reset                   (core_reset),
    .reset_clocked           (core_reset_clocked),
    .registers_clock_on      (gate_enable_registers || core_reset_clocked),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_data             (access_data),
    .access_acknowledge      (access_acknowledge),
    .access_read_data        (access_read_data),
    .ring_block_request      (ring_block_request),
    .ring_block_acknowledge  (ring_block_acknowledge),
    .core_block_request      (core_block_request),
    .core_block_complete     (core_block_complete),
    .core_block_acknowledge  (core_block_acknowledge),
    .lane_enable             (lane_enable),
    .run                     (run),
    .revisit_period          (revisit_period),
    .full_scale              (full_scale),
    .main_floor              (main_floor),
    .cursor_target           (cursor_target),
    .converge_threshold      (converge_threshold),
    .converge_needed         (converge_needed),
    .tap_step                (tap_step),
    .replica_step            (replica_step),
    .dead_band               (dead_band),
    .hold_off                (hold_off),
    .cursor_ui               (cursor_ui),
    .lane_converged          (lane_converged),
    .converge_count          (converge_count),
    .evaluating              (evaluating),
    .sweep_count             (sweep_count),
    .eye_height              (eye_height),
    .eye_width               (eye_width),
    .lane_phase              (lane_phase),
    .applied                 (applied),
    .applied_at_start        (applied_at_update),
    .taps                    (tap_coef),
    .update_done             (update_done),
    .update_lane             (update_lane),
    .tap_write               (tap_write),
    .tap_write_index         (tap_write_index),
    .tap_write_value         (tap_write_value),
    .phase_write             (phase_write),
    .phase_write_data        (phase_write_data),
    .replica_command_valid   (replica_command_valid),
    .replica_command_write   (replica_command_write),
    .replica_command_address (replica_command_address),
    .staging                 (staging),
    .replica_command_done    (replica_command_done),
    .replica_capture         (replica_capture),
    .histogram_command_valid (histogram_command_valid),
    .histogram_command_clear (histogram_command_clear),
    .histogram_command_bin   (histogram_command_bin),
    .histogram_command_done  (histogram_command_done),
    .histogram_command_data  (histogram_command_data),
    .lane_request            (register_lane_request),
    .replica_request         (register_replica_request),
    .register_request        (register_request)
  );

  // ring writes wait while a lane is under evaluation, from its start to its last read
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_locked[l] = lane_evaluating[l] || (start && start_lane == 3'(l));
    end
  end

  // The array's read reaches the SRAM pins in the cycle it is issued and
  // comes back from the capture register two edges later.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      evaluation_read[k] = read_valid && read_sram == 2'(k);
    end
  end

  always_ff @(posedge core_clock) begin
    read_sram_captured <= read_sram;
    read_sram_delivered <= read_sram_captured;
  end

  assign read_data = replica_capture[256*read_sram_delivered +: 256];

  // A histogram is busy with the update that the dispatcher sent in the cycle
  // before, or with a ring command from its issue to its end. Both come from
  // registers here, which keeps the histograms' own busy flags off the pop.
  assign histogram_busy = histogram_valid | histogram_command_valid;

  assert property (@(posedge core_clock) core_reset_clocked || histogram_busy == histogram_port_busy);

  // region requests, to which the sequencer adds evaluation reads and tap updates
  assign lane_request = dispatch_lane_request | register_lane_request;
  assign replica_request = update_replica_request | register_replica_request;

  // Tap loop. The taps of the last read's lane reach the pins, or the update
  // decides not to load them, at most 11 edges after the SRAM takes the last
  // read's address. The window is written out because ranged delays are not
  // portable across the simulators in use.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      last_read_taken[l] = last_read && last_read_lane == 3'(l);
      loop_closed[l] = update_done && update_lane == 3'(l) && !update_strobed;
    end
  end

  // new taps reach the pins at most 11 edges after the last read takes its address; a lane that
  // converges has no strobe, and that decision is registered with the eye results one edge later
  for (genvar l = 0; l < 8; l++) begin : tap_loop
    assert property (@(posedge core_clock) core_reset_clocked || !$past(last_read_taken[l], 13) ||
      loop_closed[l] ||
      $past(loop_closed[l] || tap_update[l], 1) ||
      $past(loop_closed[l] || tap_update[l], 2) ||
      $past(loop_closed[l] || tap_update[l], 3) ||
      $past(loop_closed[l] || tap_update[l], 4) ||
      $past(loop_closed[l] || tap_update[l], 5) ||
      $past(loop_closed[l] || tap_update[l], 6) ||
      $past(loop_closed[l] || tap_update[l], 7) ||
      $past(loop_closed[l] || tap_update[l], 8) ||
      $past(loop_closed[l] || tap_update[l], 9) ||
      $past(loop_closed[l] || tap_update[l], 10) ||
      $past(loop_closed[l] || tap_update[l], 11) ||
      $past(loop_closed[l] || tap_update[l], 12));
  end

endmodule
