Run 3: RTL pipelining and placement repair
==========================================

Run 2 left 3,208 failing endpoints in a few groups of paths, all set by logic
depth in the RTL. This run took the RTL changes below and added repair_timing
to the placement stage, with LVT cells only.

Causes and fixes
----------------

The dispatcher decided a report's destination, reserved queue space and popped
the FIFO through one combinational chain. Destination room now comes from
registered counters, the FIFO keeps a head register with a one-hot lane, and
the field registers load every cycle. Refinement and ring accesses to the
replica SRAMs are planned a cycle ahead into registers that drive the pins,
while the evaluation read keeps its single 2:1 mux to the address pins.
Ring address and data are registered in the core domain before they fan out,
so both crossings are register to register.

In the datapath the MAC product is formed as radix-4 Booth partial products
compressed into sum and carry registers, and the accumulate stage resolves
them with one 3:2 compressor and one 32-bit prefix adder. The group reduction
registers its residual and cursor selects from the plan, and sums magnitudes
in carry-save form ahead of a 40-bit prefix adder. The eye height and the
clamp use the same forms. The tap loop keeps its edges (10 at 16 columns).

The synthesis script maps carry chains to Kogge-Stone trees only after the
generic ``synth`` stage, whose own ``abc -fast`` has by then built most adders
as ripple chains. The datapath marks its prefix nets ``(* keep *)`` to avoid
this. The script itself is not changed yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS at placement (ps)
     - -1115.3
     - -3.7
   * - TNS (ps)
     - -1,300,785
     - -7.3
   * - failing endpoints
     - 3,208
     - 2
   * - worst hold (ps)
     - +9.5
     - +9.0
   * - synthesized cells / flip-flops
     - 84,536 / 10,365
     - 96,151 / 12,320
   * - placed cells
     - 105,865
     - 106,971
   * - standard-cell area (um2)
     - 13,171.9
     - 13,649.5
   * - core (um)
     - 231.714 x 146.340
     - 241.056 x 150.660
   * - utilization at placement
     - 53.0%
     - 50.0%
   * - SLVT share
     - 0%
     - 0%

Without repair_timing the same database had WNS -49.6 ps and TNS -1,408.5 ps
over 84 endpoints, so the repair gained 46 ps with sizing and buffering alone.
The two failing endpoints after it are these:

::

    core_clk paths   -3.7 ps  u_replica_update.release_room[3]_reg/QN -> u_replica_update.sram[2].entries[5][5]_reg/D
    tap loop, update  4.0 ps  u_tap_update.stepped_cost[1][27]_reg/QN -> u_tap_update.new_taps[35]_reg/D

The core grew with the added pipeline registers, because the outline follows
the synthesized area with a growth factor of 1.18 to routing. Utilization at
placement is therefore 50.0%, and the floorplan plans 57.0% at the final
database. Whether the growth factor holds can only be seen after the tree and
routing, which are not built yet.

Checked and not checked
-----------------------

All twelve runs of the testbench pass under ``signoff run --only
lock,design,bench``, and gatesim passed every run on the synthesized netlist
(the final netlist does not exist yet). The four-state Icarus check passes.
The mutant check does not reach its draw: with no mutant on, the workload run
fails on the RTL as the mutant flow reads it, and the cause is open.
Timing here is at placement with estimated wires; no clock tree exists, so
clocks are ideal.
