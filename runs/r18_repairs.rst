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

Detailed routing
----------------

The session was cut by a stop during detailed routing, and the next one ran
``make signoff`` in the same build folder from 15:52 UTC: every stage up to
global route was up to date by its inputs' content, and detailed routing
started again from the global-route database. It ended with no marker after
eight passes, 49,047 / 11,404 / 8,686 / 519 / 19 / 10 / 10 / 0, in 10,216 s
(12 threads, peak 35.4 GB), against run 15's 11,190 s and seven passes.

Threshold-voltage stage
-----------------------

Extracted (the stage's plan step, func mode, ``eco_vt/timing_before.txt``):
setup -72.4 ps at SS (TNS -2,915.8 ps, 305 endpoints), hold +25.8 ps at SS
and +4.0 ps at FF. Global route had estimated -11.3 ps. The worst paths are
now in the register file's read mux, from the lane select into
``access_read_data``:

.. code-block:: text

   u_register_file.lane_select[0]_reg/QN (SDFHx1_ASAP7_75t_L)  fanout 9, 18.5 fF, slew 237.0 ps, 157.4 ps
   place12900/Y (BUFx5_ASAP7_75t_R)                              112.2 ps
   u_register_file.cell_1023/Y (NOR2x1_ASAP7_75t_L)             23.0 fF, slew 226.9 ps, 109.1 ps
   ... AO22, AO221, OR4, OR4, OA31
   u_register_file.access_read_data[2]_reg/D                     slack -72.4 ps

followed by ``access_read_data[0]`` (-56.1 ps), the convolution array's
``pending_taps`` (-45.9 ps) and the tap update's ``new_taps`` (-34.8 ps),
read from a scratch session on the routed database and the stage's own
extraction. The weak drivers at the head of the read mux carry wires that the
global route's estimate made shorter; this was not analysed further.

The stage's first attempt stopped at its apply step: repair_timing's last
phase had resized four cells of the register file (``cell_1023`` NOR2x1 to
NOR2x2, ``cell_1881`` and ``cell_1882`` OR4x1 to OR4x2, ``lane_select[0]_reg``
SDFHx1 to SDFHx2), and the apply step rejects anything but a threshold-voltage
variant (``FLW-0021``). The plan step now keeps each resized cell at its size
with the new threshold voltage and runs a second swap-only repair without
that phase (commit ef1e0b4). Run again (639 s), it planned 103 swaps, the
apply step made them, and ``flow/compare_def.py`` passed (``103 masters
swapped as listed; placement, pins, special nets and all 103571 nets
unchanged``). Extracted after the swaps (``eco_vt/timing_after.txt``):

.. code-block:: text

   func SS worst setup slack 5.0 ps
   func SS total negative slack 0.0 ps
   func SS worst hold slack 25.8 ps
   func FF worst setup slack 54.7 ps
   func FF worst hold slack 4.0 ps

The worst setup paths are then the tap update's (``cost[82]`` to
``new_taps[0]``, +5.0 ps) and the error predictor into the replica update's
job (+5.4 ps).

ECO stage
---------

The ECO stage (slew and capacitance at 10% margins, then shift hold at
10 ps, both on the threshold-voltage stage's extraction, then incremental
routing) took 4,352 s. Its repair step (``eco/2_repair.log``):

* ``repair_design``: 33 slew violations, 27 buffers in 33 nets and one
  resize;
* 97 FF hold endpoints under 10 ps in shift mode before hold repair, and one
  more whose path could not be read (``STA-2204``), left to the repair;
  ``repair_timing -hold`` put in 96 hold buffers and took shift hold at FF
  from +4.8 ps to +10.0 ps on its estimates; no endpoint needed the stage's
  own buffer for paths that repair leaves untouched;
* 338 cells new or changed, 259 nets routed again.

Routing needed one attempt and ended with no marker after seven passes
(1,477 / 143 / 90 / 4 / 2 / 2 / 0, 52.4 minutes, peak 35.7 GB). Extracted
(``eco/timing_after.txt``, ``eco/*_electrical.txt``):

.. list-table::
   :header-rows: 1

   * - extracted
     - before the stage
     - after it
   * - func setup at SS
     - +5.0 ps
     - +3.2 ps
   * - func hold at SS / FF
     - +25.8 / +4.0 ps
     - +25.8 / +4.2 ps
   * - shift hold at SS / FF
     - +25.8 / +4.8 ps
     - +25.8 / +10.0 ps
   * - slew over 320 ps
     - 33 nets (repaired by the stage)
     - 2 pins, both modes: ``u_register_file.cell_1313/B2`` 326.1 ps,
       ``u_register_file.cell_1072/B2`` 321.9 ps

Two misses come out of the stage, both in the register file and the
histogram SRAMs that the repairs changed:

* **Func hold at FF, +4.2 ps**, under the 6 ps that the specification keeps
  in the block (Timing budgets). The endpoint is the chip enable of histogram
  lane 5's SRAM, ``u_histogram_lane_5.u_sram.u_macro/ce_in``, from
  ``write_pending_reg`` through an AND4 and a NOR3; the next func endpoint is
  at +10.0 ps. The chip enables are now held low by ``scan_mode``, so shift
  mode, the only mode in which the ECO stage repairs hold, has no path to
  them; before the repairs it had. The stage needs a func-mode hold repair
  (or a hold buffer at each func endpoint under the margin that shift mode
  cannot time).
* **Slew over the 320 ps limit at two pins** (326.1 and 321.9 ps), in the
  register file's read mux (AO22 inputs driven by the placement buffers
  ``place9828`` and ``place9765``, BUFx5 RVT). They were over before the
  stage: a scratch session on the threshold-voltage database with the
  stage's own extraction (``eco/0_from.spef``, func constraints) read 15 pins
  over at SS, these two at 327.2 and 322.1 ps with 150.7 and 152.9 ps at
  their drivers, the slew growing along nets of about 42 fF, whose
  capacitance the stage left as it was (42.2 and 42.9 fF in both
  extractions). The stage's ``repair_design`` mended the other 13 and not
  these two; why was not found.

Final stage
-----------

567 s: fill, the final database, netlist, SPEF and GDS, the timing views of
the block (one corner a session) and the routed picture. ``final/timing.txt``
repeats the ECO stage's func figures (setup +3.2 ps at SS, hold +4.2 ps at
FF).

Sign-off and own checks
-----------------------

``make signoff`` then ran the sign-off command beside the hand-off views, the
trunk report and the own checks on the final database (the command took
about 35 minutes). The sign-off command:

.. code-block:: text

   SIGNOFF FAIL lto (not signed off): 28 passed; failed: electrical, record;
   not applicable: frozen, antenna, rebuilt, levels
   fail slew/func/SS: 2 pins over; worst u_register_file.cell_1313/B2 0.3261 ns (at most 0.32),
        u_register_file.cell_1072/B2 0.3219 ns (at most 0.32)
   fail slew/shift/SS: the same 2 pins
   fail excepted_endpoints: 3073, recorded as 3169 (within 0.02)
   fail power_mw: 55.271, recorded as 58.786 (within 1.18)

The record check compares with run 15's figures, which the repairs moved
(the reset pins' exceptions, and the power, whose fall was not analysed); a second run of the command with ``--record``, started to renew ``runs/signoff.csv`` from run 18, was stopped before it ended (at its IR check), so the two record items are listed in ``signoff/pending``.
Among the passing checks: setup +3.2 ps at SS (``u_tap_update.cost[82]`` to
``new_taps[22]``), hold +4.2 ps at FF in func mode and +10.0 ps in shift mode,
+15.5 ps at TT in both; crossings 11 of 11 and structure 7 of 7 on the final
database; gatesim 24 of 24 (12 runs on each netlist, seeds 1 to 3 and all
ones); drc (80 windows) and lvs pass, no routing marker, no net above M7;
clock slew 52.2 ps at TT; IR drop 0.64% (VDD) and 0.69% (VSS); 55.27 mW on
the workload at SS; goals 4 of 4 (die 36,058 um2, aspect 1.6); bench 18 of
18, coverage 99.2% of lines and 98.1% of branches, mutants 27 of 30 and 19
of 20.

The project's own checks on the final database:

* ``check-targets``: TARGETS PASS, both parts: insertion 333.0 ps, skew
  69.7 ps, 94.7% of the flip-flops behind regional gates (11,402 of 12,045),
  worst gate enable +9.2 ps (``u_gate_array_west.u_cell_clone_32``),
  utilization 56.1% (14,119.5 um2 of logic and 110.4 um2 of taps in 34,390.1
  um2), SLVT 0.3% (305 of 102,315 logic cells).
* ``trunk-report``: written, its excerpt is ``doc/trunk_report.txt``.
* ``scan-flush-final``: SCAN PASS, 16 chains, 12,769 flops, 2,141 shifts; the
  fault copy (two scan inputs exchanged) fails chains 1 and 2 and no other.
* ``xcheck-final``: XCHECK PASS, 401 samples.
* ``handoff``: HANDOFF FAIL on the reset pins' arcs in both models and on the
  func constraints' clocks: the check still expected one setup arc for each
  reset pin, no arc from ``rpt_rst_n`` to ``rpt_ready`` and no ``reset_pins``
  clock, while the repaired constraints give each reset pin an arc from every
  clock whose crossing block request it reaches. The check now expects
  exactly those (commit db7a786, with a bad case of the old arcs that fails),
  and judged on run 18's read-back tables (``handoff_check.py --judge-only
  build/lto/handoff``) it gives HANDOFF PASS for all 13 views. The handoff
  stage was not run again with the new check.

Open
----

* The two slew pins (``signoff/pending``): find why the ECO stage's
  ``repair_design`` leaves them, and repair them there (a buffer near the
  far loads, or a stronger driver).
* Func hold at FF, +4.2 ps against 6 ps (``signoff/pending``, hold_margin):
  the ECO stage repairs hold in shift mode only, and the SRAM chip enables are
  constant there since the repairs. The ECO stage needs a func-mode hold
  repair, or a hold buffer at each func endpoint under the margin that shift
  mode cannot time.
* With both mended, the ECO stage, the final stage and ``make signoff`` run
  again from the threshold-voltage database (about 2 hours at this run's
  stage times).

Stages
------

Stage times in seconds, from each stage's walltime file.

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
   * - detailed routing
     - 10,216
     - 5862a79
   * - threshold-voltage stage
     - 639 (the second attempt)
     - ef1e0b4
   * - ECO stage
     - 4,352
     - ef1e0b4
   * - final
     - 567
     - ef1e0b4
   * - hand-off views
     - 873
     - ef1e0b4
