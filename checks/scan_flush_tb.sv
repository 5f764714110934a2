`timescale 1ns/1ps

module scan_flush_tb;

  logic core_clk = 0;
  logic rpt_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic rpt_rst_n = 0;
  logic ring_rst_n = 0;

  logic [63:0] rpt_data = '0;
  logic rpt_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 0;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;

  wire [639:0] tap_coef;
  wire [7:0] tap_update;
  wire rpt_ready;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [15:0] scan_out;

  logic [15:0] stimulus [0:65535];
  int cycles;
  string stimulus_file;
  string response_file;
  integer response;

  lto dut (.*);

  // shift at 100 MHz with the functional clocks and resets held low
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN SIM ERROR: +cycles, +stimulus and +response are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN SIM ERROR: cannot write %s", response_file);
      $finish;
    end

    // scan_out is sampled before each rising edge, so sample k shows the
    // chain after k shifts
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #2.5 scan_clk = 1;
      #5 scan_clk = 0;
    end

    $fclose(response);
    $display("SCAN SIM DONE: %0d shifts", cycles);
    $finish;
  end

endmodule
