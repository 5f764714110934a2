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

ECO stage and after
-------------------

The ECO stage (slew, capacitance and shift hold at the new 10 ps margin, then
incremental routing) started at 19:18 on the new threshold-voltage database.
Its repair step, on extracted parasitics in shift mode (``2_repair.log``,
``timing_repaired.txt``):

* ``repair_design`` at 10% margins: 19 buffers in 21 nets and two resizes
  (run 14: 10 buffers and one resize);
* ``repair_timing -hold`` at 10 ps: 83 hold buffers (run 14: 5 at 5 ps),
  which take shift hold at FF from -4.7 ps to +10.0 ps and at SS from
  +22.4 ps to +22.7 ps, as estimated;
* 311 cells new or changed, and the wires of 471 nets removed for routing
  (run 14: 81 and 152).

Its routing step started at 19:29. It was stopped four minutes later, in the
router's track assignment, since at run 14's pace times 1.6 it could not end
before the session had to land, and the machine was wanted for a run of the
CI test on a clean clone. The stage has no stamp, so the next ``make`` runs
it again from its start on the threshold-voltage stage's database, which is
kept. Its figures, the final
stage, the hand-off views, the trunk report, the whole sign-off run with
``--record`` and the own checks on the final database are still to come, as
is the before-and-after table against run 14 that needs them.
