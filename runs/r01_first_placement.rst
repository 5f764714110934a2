Run 1: first synthesis and placement at 16 columns
==================================================

The whole RTL at 16 MAC columns went through synthesis, floorplan, power grid,
global placement with scan stitching, repair_design and detailed placement at
903.5 ps, SS corner, 5% derates and 10% on the SRAMs. It decided the column
count and the outline.

Cell count and column count
---------------------------

Synthesis gave 84,425 standard cells, 10,365 flip-flops and 10,278.7 um2,
against about 50,000 instances and 7,800 um2 in the plan. Placement with
repair_design gave 100,450 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - convolution_array
     - 35,633
     - 3,969
     - 4,261.3
   * - replica_update
     - 9,261
     - 1,477
     - 1,225.3
   * - replica_port (4)
     - 9,359
     - 1,048
     - 1,106.6
   * - register_file
     - 7,471
     - 599
     - 882.3
   * - tap_update
     - 5,764
     - 1,010
     - 765.4
   * - tap_bank (8)
     - 4,617
     - 648
     - 548.8
   * - eye_estimator
     - 3,212
     - 353
     - 377.2
   * - report_receiver
     - 2,390
     - 539
     - 332.3
   * - histogram_lane (8)
     - 2,448
     - 344
     - 289.5
   * - top level, ring_node, sequencer, report_dispatch, wrappers
     - 4,270
     - 378
     - 489.5

About 18,000 of the cells are single inverters, because the flip-flop that has
a scan twin (DFFHQN) has only an inverted output.

The array scales with the column count and the rest does not. Scaled from the
generic cell counts of the array at 8, 12, 16 and 20 columns (25,675, 34,560,
39,513 and 51,212), 8 columns would give about 72,000 cells at synthesis and
about 86,000 placed, so no legal column count comes near 50,000. At 8 columns
a lane takes 512 cycles, and a lane under evaluation would park about 34
refinements at the full report rate against the hold queue's 16 entries, which
brings back the report stall of finding R3. At 12 columns it would park about
23. The column count therefore stays at 16, the smallest that keeps the hold
queue within its budget. The cell count stands as an open item.

Outline
-------

The floorplan stage sizes the core from the synthesized area, the scan flip-flop
growth and a growth factor of 1.18 to the final database, at 56% utilization
and 1.6 to 1. This run gave a die of 233.766 x 146.340 um and a core of
229.446 x 142.020 um, and 51.7% utilization at placement.

Timing
------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Path
   * - array register to register
     - -1478.0
     - group reduction, ISI accumulate
   * - tap loop, inside tap update
     - -493.3
     - stepped magnitudes to new taps
   * - histogram read-modify-write
     - -603.1
     - SRAM read data to write data
   * - outputs
     - +166.9
     - tap bank to ``tap_coef``

WNS was -1615.3 ps and TNS -2,620,673 ps over 4,361 endpoints. Worst hold was
+8.6 ps. The histogram path showed the cause of a third of the loss. The
synthesis script had mapped every adder to the kit's ripple half-adder and
full-adder cells, so the 32-bit increment was a chain of 31 half adders:

::

    239.8  239.8 ^ u_histogram_lane_1.u_sram.u_macro/rd_out[1] (fakeram7_256x32)
     20.2  260.0 v u_histogram_lane_1.cell_259/CON (HAxp5_ASAP7_75t_L)
     ...
   1547.3  data arrival time
   -720.9  slack (VIOLATED)

The fix, in run 2, maps carry chains to parallel-prefix trees.
