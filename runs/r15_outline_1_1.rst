Run 15: release 1.1's outline
=============================

Run 15 takes the frozen RTL (51f8bce) and release 1.0's flow and ECO stages
to the outline of release 1.1 (specification, section Outline): 540 rows,
core 235.872 x 145.800 um, die 240.192 x 150.120 um at 1.600:1. The settings
that differ from run 14 are the row count, the die aspect in
``flow/floorplan.tcl``, the M9 strap offset in ``flow/pdn.tcl`` and the ECO
stage's hold margin (10 ps, from 5), all in commit 7f2663f. It ran in
``build/lto`` on the machine of run 14, at the flow's thread counts (8, and 12
for the router), stage by stage under make, with the synthesized netlist of
the release run (the synthesis stage's inputs are unchanged, so make took it
as up to date). The early sign-off run, the floorplan checks and two
clock-report sessions of two threads each ran beside the tree and
global-route stages, which took 19% and 47% longer than in run 14.

Outline and grid
----------------

``build/lto/floorplan/outline.txt``: core 235.872 x 145.800 um
(34,390.1 um2), die 240.192 x 150.120 um (36,057.6 um2, aspect 1.6000),
planned utilization 56.3% at the flow's growth estimate. The M9 straps come
in 44 VDD and 44 VSS at a first centre offset of 0.486 um (``pdn.log``):
VSS from x = 2.246 um, the last VDD ending at x = 237.946 um, inside the core
(2.160 to 238.032 um). At run 14's quarter-pitch offset the 44th VDD strap
would have ended at 238.81 um, outside it (design review, D1). The upper
replica SRAMs stand at y = 99.36 um and the lower at y = 51.84 um
(``2_macros.log``), as the design review's D3 gives.

``make check-floorplan`` on the placement database passes every item, among
them ``die 240.192 x 150.120 um, aspect 1.6000, 36057.6 um2`` and ``M9
straps inside the core, 44 VDD and 44 VSS``. The same check on run 14's
placement database fails on the outline alone: ``die aspect 1.5830 outside
1.599 to 1.601; die area 36970.2 um2 over 36057.7 um2``.

At placement
------------

.. list-table::
   :header-rows: 1

   * -
     - run 14
     - run 15
   * - utilization at placement
     - 50.2%
     - 51.9%
   * - standard cells
     - 97,686, 13,167.0 um2
     - 97,658, 13,170.3 um2
   * - worst setup at SS, ideal clocks
     - -76.3 ps
     - -78.8 ps (the same tap-update path)

Density of the two corners under the stacks (design review, D3), as cell
area over the free area of each box, macros and their halos taken out,
measured with a scratch OpenDB script on each placement database:

.. list-table::
   :header-rows: 1

   * - Box
     - run 14
     - run 15
   * - south-west corner, under the west stack (report receiver)
     - 196 rows, 56.2%
     - 180 rows, 59.3%
   * - south-east corner, under the east stack (register file and ring
       node)
     - 196 rows, 58.5%
     - 180 rows, 61.3%
   * - whole core
     - 54.9%
     - 57.1%

Both corners rise by about 3 points, as the core does by 2.2, and stay
within 4.2 points of it, as in run 14. The picture
(``build/lto/place/lto.png``) shows the report receiver and the ring node
against their pins in the corners, and the tap banks in a band along the
south edge. Of the 4,232 tap-bank cells, 4,220 lie inside their lane's slot
(an eighth of the die width), and the largest spill is 1.24 um (run 14:
4,228, 1.08 um). Placement was judged good enough to go on.

At the tree
-----------

.. list-table::
   :header-rows: 1

   * -
     - run 14
     - run 15
   * - hold buffers after the tree (func)
     - 5,783
     - 5,777
   * - hold buffers for shift mode
     - 153
     - 149
   * - setup at SS after repair
     - +1.3 ps
     - -1.1 ps
   * - hold at FF after repair
     - +4.5 ps
     - +7.4 ps

The trunk report was made on the tree stage's database of each run with the
platform's placement estimate (``checks/clock_report.tcl`` without a SPEF,
then ``checks/clock_targets.py``), so both read the platform's clock wire
resistance and not the flow's M5 figure; the targets are judged on extracted
parasitics at the final stage. Insertion 384.2 ps against run 14's 395.6
ps, whole-domain skew 86.2 ps against 87.7 ps, gated share 93.0% in both.
The worst gate enable reads -24.9 ps at ``u_gate_lane_7.u_cell_clone_3``
(clones 3 to 5 of lane 7's gate sit on earlier taps, 277 to 284 ps against
310 ps), where run 14 read +7.4 ps. The flow's own repair after the tree
times those enables on its M5 clock estimate and met them.

At global route
---------------

No overflow on any layer after three extra iterations; wire length
1,092,089 um (run 14: 1,089,219 um). The smaller core has 3% fewer routing
resources for the same demand, and every layer's use rose:

.. list-table::
   :header-rows: 1

   * - Layer
     - run 14 use
     - run 15 use
   * - M2
     - 59.9%
     - 60.1%
   * - M3
     - 46.8%
     - 47.5%
   * - M4
     - 54.8%
     - 55.9%
   * - M5
     - 20.4%
     - 21.2%
   * - M6
     - 32.4%
     - 36.5%
   * - M7
     - 1.4%
     - 1.5%

After repair on global-route estimates: setup -3.1 ps at SS (TNS -6.3 ps),
hold +7.7 ps at FF, 181 hold buffers (run 14: +0.2 ps, +6.9 ps, 408). Setup was within 10 ps of zero,
so detailed routing was started.

Detailed routing
----------------

Detailed routing (12 threads, peak about 35 GB) ended with no marker after
seven passes, 49,186 / 11,330 / 8,654 / 356 / 6 / 6 / 0, in 11,190 s against
run 14's 7,584 s and six passes (44,734 / 9,696 / 7,615 / 285 / 3 / 0). Each
of the first three passes took about 1.6 times as long as in run 14, and
nothing else of the project ran meanwhile; the denser core (above) is the
likely cause, and was not measured apart from it.

.. list-table::
   :header-rows: 1

   * - routed database
     - run 14
     - run 15
   * - logic cells
     - 101,782, 14,076.8 um2
     - 101,621, 14,069.1 um2
   * - taps
     - 112.7 um2
     - 110.4 um2
   * - utilization
     - 54.05%
     - 55.92%

Extracted (the threshold-voltage stage's plan step, func mode): setup
-18.3 ps at SS (TNS -436.7 ps), hold +14.3 ps at SS and -4.7 ps at FF (run
14: -15.2 ps, +15.0 ps, +1.7 ps). The hold miss at FF is one endpoint, the
address pin ``addr_in[3]`` of histogram lane 1's SRAM, from
``u_histogram_lane_1.pending_bin[3]_reg``: shift mode times the same pin,
so the ECO stage's shift hold repair takes it, as it took run 14's worst
func path (an SRAM data pin) from +1.7 to +4.2 ps.

Threshold-voltage stage
-----------------------

The stage's first attempt stopped at its check step with ``FLW-0024 the
swaps took FF hold from -4.7 to -4.7 ps``: the guard compared the unrounded
slack after the swaps (-4.72 ps) with the slack before them as its report
gives it, to 0.1 ps. The swaps had not moved the FF hold. The guard now
rounds both alike (commit 5b694bc, ``flow/eco_vt.tcl``), and the stage
ran again from its start (558 s): the script chose 14 swaps on run 15's own
parasitics (ten LVT and four RVT cells to SLVT, three of them scan
flip-flops), and ``flow/compare_def.py`` passed (``14 masters swapped as
listed; placement, pins, special nets and all 103001 nets unchanged``).

.. list-table::
   :header-rows: 1

   * - func mode, extracted
     - routed
     - after the swaps
     - run 14 after its swaps
   * - setup at SS
     - -18.3 ps, TNS -436.7 ps
     - +6.0 ps
     - +6.0 ps
   * - hold at SS
     - +14.3 ps
     - +14.3 ps
     - +15.0 ps
   * - hold at FF
     - -4.7 ps
     - -4.7 ps
     - +1.7 ps

ECO stage, first pass
---------------------

The ECO stage (slew, capacitance and shift hold at the new 10 ps margin, then
incremental routing) first started at 19:18 on the new threshold-voltage
database; its routing was stopped in the router's track assignment so that
the CI test could run on a clean clone before landing, and it ran again from
its start at 20:27, in a session of its own with nothing else of the project
beside it. Its repair step, on extracted parasitics in shift mode
(``2_repair.log``, ``timing_repaired.txt``):

* ``repair_design`` at 10% margins: 19 buffers in 21 nets and two resizes
  (run 14: 10 buffers and one resize);
* ``repair_timing -hold`` at 10 ps: 83 hold buffers (run 14: 5 at 5 ps),
  which take shift hold at FF from -4.7 ps to +10.0 ps and at SS from
  +22.4 ps to +22.7 ps, as estimated;
* 311 cells new or changed, and the wires of 471 nets removed for routing
  (run 14: 81 and 152).

Routing needed no second attempt (no DRT-1231) and ended with no marker after
seven passes (4,772 / 412 / 290 / 21 / 4 / 4 / 0, 56.6 minutes, peak 35.7 GB);
the stage took 4,504.5 s (run 14: 4,620.4 s with its two attempts).
Extracted (``timing_after.txt``):

.. list-table::
   :header-rows: 1

   * - extracted
     - before the stage
     - after it
   * - func setup at SS
     - +6.0 ps
     - +2.2 ps
   * - func hold at SS / FF
     - +14.3 / -4.7 ps
     - +14.2 / +4.4 ps
   * - shift hold at SS / FF
     - +22.4 / -4.7 ps
     - +22.6 / +4.4 ps

The final stage (449 s), the hand-off views (885 s, HANDOFF PASS, 13 views),
the trunk report and the own checks followed, and the whole sign-off run with
``--record`` (signoff 1.6d, with the two outline rows taken out of
``signoff/pending``) gave ``SIGNOFF PASS lto: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``, among them ``goals 4 of 4 items
passed`` (die 36,057.6 um2, aspect 1.600). Setup +2.2 ps and hold +4.4 ps
are sign-off's figures too. Every target passed except the hold margin:
FF hold stayed at +4.4 ps in both modes, under the 6 ps that the
specification keeps (Timing budgets).

Why FF hold stayed at 4.4 ps
----------------------------

The worst FF hold endpoints after the stage are two SRAM write-data pins,
``u_replica_port_2.u_sram.u_macro/wd_in[135]`` (+4.4 ps) and
``u_replica_port_0.u_sram.u_macro/wd_in[170]`` (+5.9 ps), in both modes;
the next is +6.7 ps in func mode and +9.0 ps in shift mode. Timed on the
threshold-voltage database with its extraction, the same paths read +4.5 and
+6.0 ps, with the same cells and nets: the stage did not touch them, though
both were under its 10 ps margin. Each starts at a flip-flop that ends a scan
chain (``planned_data[135]_reg`` of replica port 2 on chain 12,
``planned_data[170]_reg`` of replica port 0 on chain 3), whose QN also runs
45 um north to the chain's ``scan_out`` buffer.

A scratch session replayed the repair step on the same database
(``read_db``, ``read_spef`` for SS and FF, shift constraints, the flow's
wire settings, ``repair_design``, the incremental global route, then
``repair_timing -hold -hold_margin 10``), and timed ``wd_in[135]`` after each
step. It read +4.5 ps up to the hold repair, which reported the same 88
endpoints and 83 buffers as the stage, and +21.9 ps after it, with the QN
delay of the chain-end flip-flop up from 38.9 to 50.2 ps and no cell or net
of the path changed; ``wd_in[170]`` read +20.8 ps. Hold repair times the nets
that it changes from their placement, and these chain-end nets, which keep
their wires, got placement estimates too, so their paths looked repaired.
Routed and extracted they are as before.

A second scratch session tried to time the repaired database with the
extraction on every net that kept its wires and placement estimates on the
rest (``estimate_parasitics -placement``, then ``read_spef`` of the
extraction without the nets to be routed): ``wd_in[135]`` then read -13.2
ps, neither the extracted +4.5 nor the estimated +28.1, so OpenSTA does not
give a clean mixed view that way, and the idea was dropped.

The fix, in ``flow/eco.tcl``: before hold repair the stage lists every FF
hold endpoint under the margin with the net and master at each pin of its
worst path; after repair, an endpoint whose path keeps every net and master
gets a hold buffer (``ECO_HOLD_CELL``, BUFx2_ASAP7_75t_R, the cell that
repair chose for every hold buffer of the run) at its pin, placed at the
driver of its net. A scratch session with the margin set to -15 ps, where the
same two pins were the only endpoints, showed the buffer adding 17.2 ps to
the ``wd_in[135]`` path on unrouted estimates.

While that was written, the selection of nets to route again was also found
too wide: every net of a cell that repair changed was routed again, and an
SRAM with one new buffer at a data pin counts as changed, which took the
wires of its 500-odd other nets (1,511 nets in the first try of the fixed
stage, against 471). A cell that keeps its master, place and orientation now
gives only the nets that changed on it; every net of a new, resized or moved
cell is still routed again.

ECO stage, second pass
----------------------

With both changes (commit 84b149a) the ECO stage ran again from its start on
the same threshold-voltage database, at 23:41, with nothing else of the
project beside it. Three earlier starts of it ended in their repair or
routing steps: the first on a Tcl error in the new path listing
(``STA-2204``), fixed by leaving a path that cannot be read to repair alone;
the second was stopped to narrow the net selection above; the third was
stopped when its repair step reported no wires removed, which a scratch
OpenDB count on its database then showed to be right (every selected net had
already lost its wires), and the stage's message now says so. Its repair step
(``2_repair.log``):

* ``repair_design``: 19 buffers in 21 nets and two resizes, as in the first
  pass;
* 87 FF hold endpoints under 10 ps listed before hold repair, and one more
  whose path could not be read (``STA-2204``), left to repair alone;
* ``repair_timing -hold``: 88 endpoints, 83 hold buffers, as in the first
  pass;
* two hold buffers at endpoints whose paths repair left as they were:
  ``u_replica_port_2.u_sram.u_macro/wd_in[135]`` (+4.5 ps before repair) and
  ``u_replica_port_0.u_sram.u_macro/wd_in[170]`` (+6.0 ps), the two pins
  that the first pass left under 6 ps;
* 315 cells new or changed and 258 nets to route again (first pass: 311 and
  471); the incremental global route had already removed the wires of all
  of them.

Routing needed one attempt and ended with no marker after seven passes
(1,203 / 105 / 78 / 3 / 2 / 2 / 0, 51.3 minutes, peak 35.4 GB); the stage
took 4,292.9 s. Extracted (``timing_after.txt``):

.. list-table::
   :header-rows: 1

   * - extracted
     - before the stage
     - first pass
     - second pass
   * - func setup at SS
     - +6.0 ps
     - +2.2 ps
     - +6.3 ps
   * - func hold at SS / FF
     - +14.3 / -4.7 ps
     - +14.2 / +4.4 ps
     - +14.4 / +6.9 ps
   * - shift hold at SS / FF
     - +22.4 / -4.7 ps
     - +22.6 / +4.4 ps
     - +22.6 / +9.9 ps

FF hold now meets the 6 ps margin in both modes. The worst func endpoint at
FF is ``u_ring_node.access_data[9]_reg`` from the input ``scan_in[15]``
(+6.9 ps; it read +6.7 ps in the first pass), and the worst shift endpoint
``u_replica_update.stage_phase[1][0]_reg`` (+9.9 ps). Setup came back to
+6.3 ps, since fewer nets were routed again. The final stage took 446.8 s.

Final stage, hand-off views and sign-off
----------------------------------------

After ``make final``, ``make -k -O -j6 handoff trunk-report check-targets
scan-flush-final scan-flush-fault-final xcheck-final`` ran beside the whole
sign-off run, ``signoff run signoff/lto.toml --record`` (signoff 1.6d, 1,351
s by its slowest check), as ``make signoff`` now does:

* sign-off: ``SIGNOFF PASS lto: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record``, with ``goals 4 of 4 items passed`` and lock
  among the passes; ``runs/signoff.csv`` holds its figures;
* ``make check-targets``: TARGETS PASS for the clock (insertion 325.4 ps,
  skew 69.6 ps, gated share 93.0%, worst gate enable +19.4 ps at
  ``u_gate_lane_7.u_cell_clone_3``, which read -24.9 ps on the tree stage's
  placement estimate) and for the cells (utilization 56.0%, 14,079.5 um2 of
  logic and 110.4 um2 of taps; SLVT 0.4%, 402 of 101,732);
* ``make scan-flush-final``: SCAN PASS, 16 chains, 12,682 flip-flops;
  ``scan-flush-fault-final``: chains 1 and 2 fail and no other (FAULT
  DETECTED), as they should; ``checks/xcheck.py`` on ``final/lto.v``: XCHECK
  PASS;
* ``make handoff``: HANDOFF PASS, 13 views read back; the trunk report's
  excerpt is ``doc/trunk_report.txt``, and ``make pin-moves`` on the final
  database gave the same pin list as the placement database (only its source
  line changed).

``doc/lto_routed.png`` is ``build/lto/final/lto.png`` of this run.

Before and after
----------------

Run 14 is release 1.0's release run; run 15 is after its second ECO pass.
Figures are the sign-off run's unless the row names an own check or a stage
log.

.. list-table::
   :header-rows: 1

   * -
     - run 14 (release 1.0)
     - run 15 (release 1.1)
   * - die
     - 241.920 x 152.820 um, 36,970.2 um2, 1.583:1
     - 240.192 x 150.120 um, 36,057.6 um2, 1.600:1
   * - core
     - 237.600 x 148.500 um (550 rows), 35,283.6 um2
     - 235.872 x 145.800 um (540 rows), 34,390.1 um2
   * - utilization (``check-targets``)
     - 54.1%
     - 56.0%
   * - cell area, logic and taps
     - 14,079.9 + 112.7 um2
     - 14,079.5 + 110.4 um2
   * - hold buffers: tree, shift, global route, ECO
     - 5,783, 153, 408, 5
     - 5,777, 149, 181, 83 + 2
   * - setup at SS: global route, routed, final
     - +0.2, -15.2, +6.3 ps
     - -3.1, -18.3, +6.3 ps
   * - hold at FF, func / shift
     - +4.2 / +4.2 ps
     - +6.9 / +9.9 ps
   * - insertion, skew (``check-targets``, extracted at SS)
     - 333.7, 66.8 ps
     - 325.4, 69.6 ps
   * - worst gate enable (``check-targets``)
     - +12.3 ps
     - +19.4 ps
   * - router: detailed routing; ECO stage
     - 6 passes, 44,734 to 0 markers; 5 passes, 1,670 to 0 (second attempt)
     - 7 passes, 49,186 to 0; 7 passes, 1,203 to 0
   * - static IR drop, VDD / VSS
     - 0.75% / 0.66%
     - 0.57% / 1.07%
   * - power on the workload, SS
     - 58.6 mW
     - 58.8 mW
   * - wire length
     - 897,744 um
     - 901,541 um

The VSS drop rose from 4.2 to 6.7 mV, its worst point at the trunk buffer
``clock_trunk_top_1_3_3`` (x = 86.8, y = 129.1 um), where run 14's was at a
gate clone's leaf; the cause was not analysed further. It stays far under the
3% limit.

Stage times
-----------

Synthesis 142 s (run 14's netlist, up to date), floorplan 19 s, grid 81 s,
global placement 452 s, placement 139 s, tree 1,488 s, global route 1,277
s, detailed routing 11,190 s, threshold-voltage stage 558 s, ECO stage 4,293
s (second pass), final 447 s, and about 24 minutes for the sign-off run beside
the hand-off views and own checks: about 6 hours from synthesis to sign-off,
against run 14's 5 h 7 min, most of it in the longer detailed routing.

Open
----

* Release 1.1's release run, ``make signoff`` from a clean checkout with an
  empty build cache. At run 15's stage times it takes about 6 hours.
* The replica drift (``refinement_drift``), the next job.
