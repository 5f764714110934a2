Runs
====

Every run is at 16 MAC columns and 903.5 ps, SS corner, 5% derates and 10% on
the SRAMs, with clocks ideal until a tree exists. Timing after the tree is at
SS for setup and at FF for hold, on placement or global-route estimates unless
the stage says extracted. Each run has a record of its own under its number.
``runs/signoff.csv`` holds the figures of the last whole sign-off run with
``--record``, written by ``signoff run signoff/lto.toml --record`` on run 19's
final database. Run 14, release 1.0's release run, is ``make
signoff`` from a clean checkout, which does not record; its figures are read
from its own report (``runs/r14_release.rst``) and equal those that the CSV
held from run 13 after its ECO stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - detailed placement
     - -1615.3
     - -2,620,673
     - +8.6
     -
     -
     - 12,186.9
   * - 2
     - detailed placement
     - -1115.3
     - -1,300,785
     - +9.5
     -
     -
     - 13,171.9
   * - 3
     - detailed placement with repair
     - -3.7
     - -7.3
     - +9.0
     -
     -
     - 13,649.5
   * - 4
     - global route; detailed routing stopped in its second pass
     - -19.1
     - -626.6
     - -1.5
     - 0
     - 48,579 after the first pass
     - 14,624.8 at the tree
   * - 5
     - detailed routing, two passes, GDS
     - -53.3
     - -1,748.2
     - -1.7
     - 0
     - 10,891 router markers
     - 14,868.7
   * - 6
     - global route; detailed routing stopped in its second pass
     - -50.2
     - -1,937.8
     - +3.9
     - 0
     - 47,234 after the first pass
     -
   * - 7
     - detailed routing to the router's end, GDS, whole sign-off
     - -48.5
     - -1,374.9
     - -5.8
     - 0
     - 0 router markers; drc passes
     - 14,889.5
   * - 8
     - clock tree with the designed trunk, and repair (new synthesis)
     - -92.2
     - -2,604.0
     - +1.6
     -
     -
     - 13,779.9 at placement
   * - 9
     - global route, its repair unfinished (new sums, SLVT in setup repair, scan nets buffered)
     - +0.6 after the tree; -116.0 at global route before its repair
     - 0.0 after the tree
     - +5.1
     - 24
     -
     - 13,608.6 at placement
   * - 10
     - detailed routing, in its fourth pass at the session's end (dead kept nets removed in synthesis)
     - -3.3 at global route after its repair
     - -9.6
     - +10.3
     - 0
     - 8,135 router markers after three passes
     - 14,789.3 at the tree
   * - 11
     - final, extracted, with 27 router markers, own checks and whole sign-off run (run 10's placement; trunk with one leaf level, sized buffers, no pads; shift hold margin 10 ps); clock targets met
     - -23.0 extracted (-2.5 at global route)
     - -525.2
     - -2.4
     - 0
     - 27 router markers at the end, Rect Only on M5 on trunk nets; 104 deck markers on the same wires
     - 14,198.2 final
   * - 12
     - global route (run 11's synthesis and trunk; tap banks placed under their pin slots before global placement)
     - +0.4 at global route after its repair
     - 0.0
     - +10.0
     - 0
     -
     - 13,930.4 at the tree
   * - 13
     - final, extracted, own checks and whole sign-off run (run 12's placement; trunk rule at default width with double spacing; repair after global routing with slew and capacitance margins)
     - -15.2 extracted (+0.2 at global route)
     - -164.2
     - +1.7
     - 0
     - 0 router markers after 6 passes; drc passes
     - 14,189.5 final
   * - 13 ECO
     - threshold-voltage swaps, then slew and shift hold repair with incremental routing, on run 13's routed database; final, own checks and whole sign-off run
     - +6.3 extracted
     - 0
     - +4.2
     - 0
     - 0 router markers after 5 passes; drc passes
     - 14,192.6 final
   * - 14 (release)
     - ``make signoff`` from a clean checkout of cabc9b3 with an empty build cache: synthesis to GDS, ECO stages, hand-off views, whole sign-off run and own checks in one run
     - +6.3 extracted (+0.2 at global route)
     - 0
     - +4.2
     - 0
     - 0 router markers after 6 passes and, in the ECO stage, 5; drc passes
     - 14,192.6 final
   * - 15, first ECO pass
     - release 1.1's outline (540 rows, die 240.192 x 150.120 um at 1.6:1), frozen RTL and release 1.0's flow to GDS; final, hand-off views, own checks and whole sign-off run with ``--record``
     - +2.2 extracted (+6.0 after the swaps, -18.3 routed, -3.1 at global route)
     - 0
     - +4.4 at FF in both modes, under the 6 ps margin (two SRAM data pins that hold repair did not touch)
     - 0
     - 0 router markers after 7 passes and, in the ECO stage, 7; drc passes
     - 14,189.8 final (56.0%)
   * - 15
     - the ECO stage again on the same threshold-voltage database, with hold buffers at the endpoints whose paths hold repair left untouched and a narrower selection of nets to route again; final, hand-off views, own checks and whole sign-off run with ``--record``
     - +6.3 extracted (+6.0 after the swaps, -18.3 routed, -3.1 at global route)
     - 0
     - +6.9 at FF in func mode, +9.9 in shift mode
     - 0
     - 0 router markers after 7 passes and, in the ECO stage, 7; drc passes
     - 14,189.9 final (56.0%)
   * - 16
     - the repaired RTL (d140cb1) to placement, stopped in the tree stage's repair
     - -120.7 at placement, ideal clocks (error predictor's group sum); -212.6 at the start of the tree's repair (a gate enable)
     - -5,195.5 at placement
     - +8.6 at placement
     - -
     - -
     - 13,165.4 at placement (51.9%)
   * - 17
     - the reviewed repairs (b13686e) to placement, stopped to take the parallel dead-band compare
     - -44.9 at placement, ideal clocks (dead-band compare into the job register)
     - -1,491.6 at placement
     - +9.1 at placement
     - -
     - -
     - 13,209.3 at placement (52.1%)
   * - 18
     - the repaired RTL (5a957eb; constraints of 41e2cdd, flow of ef1e0b4) to sign-off: SIGNOFF FAIL on two slew pins at SS; FF hold margin missed
     - +3.2 extracted (+5.0 after the swaps, -72.4 routed, -11.3 at global route)
     - 0
     - +4.2 at FF in func mode (under the 6 ps margin), +10.0 in shift mode
     - 0
     - 0 router markers after 8 passes and, in the ECO stage, 7; drc passes
     - 14,229.9 final (56.1%)
   * - 19
     - run 18's build folder with the ECO stage of 08f2e8b (func hold where shift mode has no path, slew on nets that repair_design misjudges) to sign-off: SIGNOFF PASS with ``--record``
     - +2.9 extracted (+5.0 after the swaps)
     - 0
     - +6.6 at FF in func mode, +10.0 in shift mode
     - 0
     - 0 router markers after the ECO stage's 7 passes; drc passes
     - 14,231.1 final (56.1%)
