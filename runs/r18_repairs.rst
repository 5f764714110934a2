Run 18: the repaired RTL's layout run
=====================================

Run 18 takes commit 5a957eb, the repaired RTL with the review's fixes and the
three timing changes of runs 16 and 17, through the whole flow (``make
final``) in ``build/lto`` at the flow's thread counts (8, and 12 for the
router). It started at 12:51 UTC from an empty build folder. After its tree
stage, the CI rehearsal of the same RTL failed the early sign-off run on two
exceptions of ``constraints/lto_func.sdc`` whose reasons did not stand right
above them. Commit 41e2cdd moved the reasons there and changed nothing else, so
the run was started again at global placement (13:34 UTC), the first stage
that reads the constraints. Its placement repeated the first pass exactly.
The figures below from the tree stage are the first pass's.

Synthesis: 89,022 cells, 12,775 flip-flops, 11,715.8 um2 of standard cells
(run 15's RTL: 88,438 cells and 11,659.0 um2), and the 12 SRAMs at 9,033.4
um2.

At placement
------------

``build/lto/place/timing.txt``, ideal clocks at SS:

.. code-block:: text

   worst setup slack -3.6 ps
   total negative slack -5.6 ps
   failing endpoints 3
   worst hold slack 8.5 ps
   tap loop, update                  -3.6 ps  u_tap_update.step_size[1]_reg/QN -> u_tap_update.down_cost[1][8]_reg/D
   inputs                             2.8 ps  rpt_rst_n -> rpt_ready
   standard cells 98127, 13220.1 um2; macros 9033.4 um2; core 34390.1 um2
   utilization 52.1%

Neither the error predictor nor the dead-band compare is among the worst
paths any more, and the tap update's path is the worst, as in run 15, where
the same point gave -78.8 ps. Utilization at placement is 52.1% against run
15's 51.9%, which ended at 56.0% on the final database.

The sign-off command's logic checks that need a database were run on the
placement database in place of the final one (``signoff run signoff/lto.toml
--only crossings,structure,size -D run=r18p``, with the placement database as
``final/lto.odb``): crossings 11 of 11, structure 7 of 7 (38 listed unread
inputs), size 2 of 2 (88,989 cells). The crossings check passes with the
reset entries of ``signoff/lto.toml`` as they now stand, so no reset pin
reaches an SRAM pin, a gate enable or a register's synchronous reset without
a synchronizer. The final netlist adds the tree and hold buffers, so these
checks are run again on the final database.

At the tree
-----------

The tree stage's setup repair started from -173.2 ps at a gate enable
(``u_gate_array_west.u_cell_clone_37/ENA``, the path from the clocked core
reset that run 16 stopped on) and ended at +0.8 ps with 56 resized cells and
no failing endpoint. Hold repair put in 5,768 buffers (+1.9% area). After the
stage, on placement estimates (``cts/4_repair.log``):

.. code-block:: text

   SS worst setup slack 1.7 ps
   SS worst hold slack 23.3 ps
   FF worst setup slack 47.7 ps
   FF worst hold slack 7.8 ps

Run 15 gave -1.1 ps of setup and +7.4 ps of hold at FF at the same point.

The stage then stopped in ``flow/scan_nets.tcl``::

   func scan_mode: 26 buffers, fanout at most 16, worst SS slew 219.7 ps at scan_mode_tree_3_18952/A, worst SS load 49.4 fF on scan_mode_tree_3_18952/Y
   [ERROR FLW-0053] scan nets: worst slew 219.7 ps is over 160 ps

``scan_mode`` now also reaches the chip enables of the 12 SRAM wrappers, and
its tree took a third level whose root stands at the centre of the loads, far
from the pin, with only the port buffer to drive the wire to it. The script
now puts repeaters every 100 um from the port buffer to the root, as it does
for ``scan_clk`` (commit 5862a79). Run on the stage's repaired database, it
gives one repeater and 116.8 ps, with the ``scan_clk`` tree and the slack
unchanged. The tree stage was started again on that commit (14:32 UTC),
repeated the figures above exactly, and passed its scan-net checks with one
repeater and 116.8 ps of slew on ``scan_mode`` (1,271 s).

At global route
---------------

No overflow on any layer (``route/1_global.log``: total usage 35.0%, M2 60.2%,
M4 55.7%), 1,112,551 um of global-route wire. The stage's repair then took
setup at SS to +0.2 ps on its own estimate with 231 resized cells, and put in
293 hold buffers. ``route/global_timing.txt``:

.. code-block:: text

   SS worst setup slack -11.3 ps
   SS total negative slack -239.8 ps
   SS worst hold slack 25.8 ps
   FF worst setup slack 53.0 ps
   FF worst hold slack 9.3 ps

The worst paths are the tap update's (``u_tap_update.cost[59]_reg`` to
``new_taps[58]_reg``), as in run 15, which gave -3.1 ps and +7.7 ps at FF
here and reached +6.3 ps after its threshold-voltage and ECO stages.
``rpt_rst_n`` to ``rpt_ready`` has +22.1 ps. Detailed routing was judged worth
starting and started at 15:12 UTC.

Stages
------

The run was still in detailed routing when this record was written; the
table gives the stages that it had finished, in seconds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Commit of its inputs
   * - synthesis
     - 226
     - 5a957eb
   * - floorplan, power grid
     - 26, 133
     - 5a957eb
   * - global placement
     - 682 (528 in the first pass, which ran without the CI rehearsal beside it)
     - 41e2cdd
   * - placement
     - 167
     - 41e2cdd
   * - tree
     - 1,271
     - 5862a79
   * - global route
     - 868
     - 5862a79
