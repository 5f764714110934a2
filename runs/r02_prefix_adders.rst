Run 2: parallel-prefix adders
=============================

Run 1 showed 32-bit increments and sums built as ripple chains of the kit's
half-adder cells. Synthesis now maps carry chains with Yosys's Kogge-Stone
lookahead in place of the kit's adder cells, and ABC then maps for delay at
903.5 ps. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS (ps)
     - -1615.3
     - -1115.3
   * - TNS (ps)
     - -2,620,673
     - -1,300,785
   * - failing endpoints
     - 4,361
     - 3,208
   * - histogram read-modify-write (ps)
     - -603.1
     - -5.3
   * - placed cells
     - 100,450
     - 105,865
   * - standard-cell area (um2)
     - 12,186.9
     - 13,171.9

The remaining misses are logic depth in the RTL. The worst groups of endpoints
were these:

::

    -1115.3   27 u_report_dispatch.refine_lane -> u_report_receiver.head_data
     -905.9  512 u_report_dispatch.refine_lane -> u_replica_update.sram[].entries
     -737.3   99 u_reduction.ui_mask -> u_reduction.group_sum
     -688.5   86 u_reduction.plan_first -> u_reduction.isi
     -568.1  125 column[].u_mac.accumulator -> u_reduction.residual
     -424.3   90 column[].u_mac.sample -> column[].u_mac.product
     -419.8  216 u_replica_update -> u_replica_port_2.u_sram.u_macro
     -215.1   80 u_tap_update.stepped_magnitude -> u_tap_update.new_taps

The dispatcher decides a report's destination, reserves queue space and pops
the FIFO in one combinational chain, and the group reduction sums magnitudes
and accumulates them in the same cycle. A trial of repair_timing on this
database (not part of the flow) took WNS only to -682.6 ps, with 1,269 SLVT
cells, so these paths are being fixed in the RTL.
