Run 14: the release run
=======================

Run 14 is the release run of release 1.0: ``make signoff`` from a clean clone
of commit cabc9b3 with an empty build cache (``build/`` a link to an empty
folder), on a newly laid machine of the same kind as the earlier runs (15
cores, 47 GB), at the flow's fixed thread counts (8, and 12 for the router).
It ran every stage from synthesis to the hand-off views and the trunk report,
then the whole sign-off run and the own checks, in one go from 06:00:04 to
11:06:47 (5 h 7 min, 18,403 s). The machine ran nothing else of the project meanwhile.

An earlier release run from the same commit, on the machine before, was cut
off by a restart during its sign-off run, after its hand-off views had
passed. Its build folder was lost with that machine, and none of its figures
is used here. Before the restart its databases had been written to DEF and
compared with run 13's: the synthesized netlist and the placement up to scan
stitching were equal, the placement stage's database and the tree stage's
differed only in the orientation of two cells (``u_tap_update.cell_1223``, FS
against S, and ``u_tap_update.cell_2079``, FN against N), and global
routing, detailed routing, both ECO stages and the final stage were equal
again. So the placement stage, whose detailed placement is followed by
mirroring, does not replay exactly at 8 threads, against what the scratch
replays of the run 13 record showed; here it changed nothing after the tree.

Stage times
-----------

From ``make times`` (wall time of each stage, seconds):

.. list-table::
   :header-rows: 1

   * - stage
     - run 14
     - notes
   * - synth
     - 141.9
     - 88,438 cells, the netlist of runs 10 to 13
   * - floorplan
     - 18.8
     -
   * - pdn
     - 81.4
     -
   * - global_place
     - 393.3
     - with tap banks and scan stitching
   * - place
     - 119.7
     -
   * - cts
     - 1,245.7
     - 5,783 hold buffers, as in run 13
   * - global_route
     - 869.0
     - setup +0.2 ps at SS, hold +6.9 ps at FF, no overflow, as in run 13
   * - detail_route
     - 7,583.9
     - six passes, 44,734 / 9,696 / 7,615 / 285 / 3 / 0 markers
   * - eco_vt
     - 467.0
     - 14 swaps; ``compare_def: PASS  14 masters swapped as listed;
       placement, pins, special nets and all 103162 nets unchanged``
   * - eco
     - 4,620.4
     - first routing attempt stopped with DRT-1231 at
       ``u_convolution_array.column[14].east.u_mac.sample[13]_reg/SE``, as in
       run 13; the second ended with no marker after five passes (1,670 /
       164 / 85 / 1 / 0)
   * - final
     - 435.1
     -
   * - handoff
     - 422.7
     - HANDOFF PASS, 13 views read back

Against the cut-off release run on the machine before, the routing stages
took longer (global route 869 s against 640 s, detailed routing 7,584 s
against 5,793 s, the ECO stage 4,620 s against 4,110 s), and the others as
long or less (synthesis 142 s against 173 s).

Replay of run 13
----------------

Every figure of the stages equals run 13's after its ECO stages: the tree
stage's 5,783 hold buffers, setup +0.2 ps at global route, the same marker
counts in every router pass, the same 14 swaps, the same ECO repair, and the
final stage's timing (setup +6.3 ps and hold +14.9 ps at SS, hold +4.2 ps at
FF). The picture that ``flow/routed_image.py`` drew from the final GDS is
byte-equal to ``doc/lto_routed.png``, drawn from run 13's final GDS. The
databases of run 13 were lost with the machine before, so they were not
compared.

Sign-off run
------------

``signoff run signoff/lto.toml`` (signoff 1.6d, 23 min by its slowest check, inside ``make
signoff``) gave ``SIGNOFF PASS lto: 29 passed; not applicable: lock, frozen,
antenna, rebuilt, levels``. lock had nothing to compare in the clean clone,
whose folder has no reference copy of the locked limits beside it; ``signoff
run signoff/lto.toml --only lock`` on the working checkout, whose locked
files equal those of cabc9b3, passed it (2 of 2 items). The run's report
gives the figures that ``runs/signoff.csv`` holds from run 13 after its ECO
stages, to the digit, and its record check passed 21 of 21 items:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - func setup
     - +6.3 ps
     - +182.4 ps
     - +272.2 ps
   * - func hold
     - +14.9 ps
     - +11.3 ps
     - +4.2 ps
   * - shift hold
     - +12.1 ps
     - +8.0 ps
     - +4.2 ps

Clock slew 45.9 ps at TT, IR drop 0.75% (4.7 mV), power on the workload
58.6 mW at SS, 0 router markers, 0 deck markers, coverage 99.2% of lines and
98.3% of branches, mutants 90% (95% in control), 88,438 cells at
synthesis, 101,806 placed.

Own checks
----------

``make signoff`` ran them after the sign-off run, on the final database, and
exited with status 2 (make's code for a failed recipe), since one failed:

* ``make check-targets``: clock targets pass (insertion 333.7 ps, skew 66.8
  ps, gated share 93.0%, worst gate enable +12.3 ps at
  ``u_gate_lane_4.u_cell_clone_5``, TARGETS PASS); the cell check fails on
  utilization, 54.1% against 56% within half a point (14,079.9 um2 of logic,
  112.7 um2 of taps, 26,250.2 um2 of core outside the SRAMs), and passes the
  SLVT share, 0.4% (374 of 101,806). This is the listed miss of
  ``signoff/pending``.
* ``make scan-flush-final``: SCAN PASS, 16 chains, 12,682 flip-flops, 2,134
  shifts in Verilator.
* ``make scan-flush-fault``: with the scan inputs of two flip-flops
  exchanged, chains 1 and 2 fail and no other (FAULT DETECTED), as they
  should.
* ``checks/xcheck.py`` on ``final/lto.v``: XCHECK PASS, 401 samples, no
  unknown functional output after reset.

The trunk report of the run (``build/lto/handoff/trunk_report.txt``) has the
same rows as run 13's; ``doc/trunk_report.txt`` is its excerpt.

Not run
-------

* ``signoff run signoff/lto.toml --release``: two items stay pending
  (utilization and refinement_drift), and a release run of the command
  allows none.
* ``--record``: ``make signoff`` does not record, so ``runs/signoff.csv``
  still holds the figures of run 13 after its ECO stages, equal to these.
* No database of this run was compared with run 13's, since those were lost
  with the machine before; the replay rests on the figures and the picture.
