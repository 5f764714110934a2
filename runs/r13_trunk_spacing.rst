Run 13: trunk at default width, repair with margins after global routing
========================================================================

Run 13 takes run 12's synthesis, floorplan, power grid and placement (tap
banks under their pin slots) and runs the flow of commit 430736b from the
clock tree stage on. It changes two things, each from a finding of run 11's
whole sign-off run:

* The trunk's non-default rule keeps double spacing on M4 to M7 and drops
  the double width. Run 11's router ended with 27 Rect Only markers on M5 and
  the deck found 104 width and bend markers (M4.W.3, M5.W.3, M6.W.3,
  M5.AUX.3), all on the trunk's double-width wires. The deck allows no even
  multiple of a layer's minimum width, and the width tables of M4 to M7 list
  24 or 32 nm and then 120 or 160 nm, so a doubled width is not a listed one.
* The repair after global routing keeps 25% slew and 20% capacitance margins
  (``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``). Run 11's global-route
  estimate showed no slew violator, and extraction found 92 at SS, 82 of them
  on one 83-load net in ``u_replica_port_3`` at up to 401 ps (limit 320 ps).

Tree stage
----------

The rule does not enter the placement estimates, and the tree stage's report
and timing are run 12's to the digit: setup +1.3 ps at SS, hold +4.5 ps at FF
with 5,783 hold buffers, shift hold +8.7 ps.

Global route
------------

The global router needed 5 extra iterations and left no overflow (1,089,219
um of wire, run 12: 1,089,312 um). Before its repair the route read setup
-66.8 ps and hold -2.0 ps. With the margins the repair found 84 slew
violations (run 12: 4) and mended them with 142 buffers in 76 nets and 11
resized cells; setup repair then resized 214 cells (159 of them by threshold
voltage), and hold repair added 408 buffers (run 12: 206).

.. list-table::
   :header-rows: 1

   * - After the repair, global-route estimate
     - Run 12
     - Run 13
   * - setup at SS (ps)
     - +0.4
     - +0.2
   * - hold at FF (ps)
     - +10.0
     - +6.9
   * - overflow
     - 0
     - 0

Utilization: a tighter delay target in synthesis
------------------------------------------------

Run 11's final database reads 54.1% against the 56% target, below its half
point; the outline was fixed for a bigger netlist, and neither filler nor a
smaller outline may close it. One trial asked whether synthesis leaves area
unused that it could spend on speed: ``make place`` with ``SYNTH_PERIOD_PS``
at 700 ps instead of the period (903.5 ps), at 3 threads, in a scratch
build. abc wrote the same netlist to the byte (88,438 cells, 11,659.2 um2),
since its own estimate of the longest paths misses 903.5 ps already, so both
targets map for delay alone. The delay target is therefore no lever on the
area, and the trial was not taken further.

Detailed routing
----------------

The router ran at 12 threads (``make route``), beside the final stage and
sign-off run of run 11 and a CI rehearsal at 3 threads, and wrote a marker
report after every pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, run 13
     - Run 11
     - Run 7
   * - 0
     - 44,734
     - 46,528
     - 47,070
   * - 1
     - 9,696
     - 10,995
     - 10,818
   * - 2
     - 7,615
     - 8,319
     - 8,033
   * - 3
     - 285
     - 1,054
     - 376
   * - 4
     - 3
     - 572
     - 6
   * - 5
     - 0
     - 434
     - 3

It ended after six passes with no marker, in 2 h 9 min (7,757 s; peak 35.7
GB), where run 11 ended its 64 iterations after 5 h 35 min with 27. After
pass 3 the 285 markers were spacing (152), end-of-line keep-out (92), shorts
(22) and end-of-line spacing (18), on M6 (121), M2 (111), M1 (19) and M4
(11); the three after pass 4 were two shorts on M2 and one spacing marker on
M6. None were Rect Only. So the trunk's double width was the whole cause of
run 11's slow tail.

Final stage, own checks and the sign-off run
--------------------------------------------

``make final`` (8 min) extracted the routed database and gave setup -15.2 ps
at SS (TNS -164.2 ps) and hold +1.7 ps at FF in func mode. ``make
check-targets`` on the final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - core_clk at SS with OCV, extracted
     - Run 11
     - Run 13
     - Limit
   * - insertion delay (ps)
     - 332.6
     - 333.6
     - 350
   * - skew over the domain (ps)
     - 66.5
     - 66.8
     - 80
   * - worst gate enable (ps)
     - +1.5
     - +12.3
     - 0
   * - flip-flops behind regional gates
     - 93.0%
     - 93.0%
     - 85%

The gates' clock pins see 230 to 263 ps from the pin and their leaves 37 to
87 ps more; the 839 ungated leaves see 279 to 306 ps. So the single-width
trunk cost 1 ps of insertion. Utilization reads 54.1%, the SLVT share 0.4%.

A whole sign-off run (``signoff run signoff/lto.toml -D run=run13 --record``,
files of commit 1bde306, 30 min) gave SIGNOFF FAIL with 25 checks passed:

* routing (0 router markers, no open or short over 103,162 signal nets) and
  drc (258 rules) pass every item and fail only on their pending rows, which
  had nothing left to excuse. lvs, rtl and clocks pass; clock slew is 53.9
  ps at TT.
* slack: setup -15.2 ps at SS over 47 endpoints (TNS -0.164 ns), every one of
  the worst ten from ``u_sequencer.start_lane[0]_reg``, to the convolution
  array's ``pending_taps`` and replica port 3's ``planned_data``. The worst
  path runs through four placement buffers in a chain (BUFx2, BUFx3, BUFx2,
  BUFx3, 79 to 140 ps each at 140 to 161 ps slew) and an AO221x1 that drives
  16 fF at 210 ps slew; it launches at 296.6 ps (an ungated leaf) and is
  captured at 248.5 ps. Shift hold misses by 12.8 ps at SS (scan_in[1] to
  ``u_replica_update.hold_parked[10]_reg/SI``), 8.2 ps at TT and FF.
* electrical: 10 slew violators at SS, up to 379 ps at ``place11449/A``, one
  at TT (321 ps).

Power on the workload at SS read 58.6 mW, static IR drop 0.75%; bench,
coverage, mutants (27 of 30, 19 of 20 in control), gate-level runs and the
crossing checks pass.

ECO stage on the routed database
--------------------------------

``make eco`` on run 13 ran its before and shift steps (shift hold at FF -8.1
ps to +5.0 ps on estimates), and its func step stopped at its first setup
move with ``GRT-0703`` (no segment of the routing connects to the pin
position): the incremental global route that the step keeps open for the
later routing could not follow a changed cell on this database. Run 11's
copy had passed the same step.

Threshold-voltage ECO
---------------------

The L, R and SL variants of an ASAP7 cell have the same outline and pin
shapes and differ only in their implant layers (all 212 cells of the three
LEFs compare equal once the implant layer names are set aside), so a swap keeps every wire and needs no routing. A stage of
its own (``make eco_vt``, ``flow/eco_vt.tcl``, commit d92fb83) extracts the
routed database, reads the SPEF before the constraints, and runs
``repair_timing -setup`` with threshold-voltage swaps alone, SLVT allowed,
the changed nets estimated from placement. It stops if the instance count
changes or a master changes to anything but a variant of the same cell.

Two tries failed before it ran: with the extracted parasitics as source, and
with placement as source, the session ended in a segmentation fault in
``GRouteDbCbk::instItermsDirty`` at the first swap, a call back into a global
router that had not been started. The stage therefore starts the global
router incrementally around the repair.

It swapped 8 cells in 5 min (8 threads). The final stage then read it
(``make final FINAL_FROM=eco_vt``), extracted again and gave setup +0.6 ps at
SS (TNS 0) and hold +1.7 ps at FF in func mode, against -15.2 ps and +1.7 ps
before the swaps. The slew violators (10 at SS) are unchanged, since the
stage does not repair slew, and shift hold is not repaired by swaps.

The stage damaged the routing, and its result must not be used. A whole
sign-off run on it (files of commit d92fb83, stopped at the session's end
before its routing check had finished, so it recorded no figures) failed
lvs, drc and parasitics:
22 of 103,164 nets open (for example ``net19659``, where the wire from
``wire19660/Y`` on M1 no longer reaches ``load_slew19659/A``), 12 wires, vias
or pins of the database missing from the GDS, and 2 M2.S.2, 349 M2.S.6 and
2,317 M3.S.6 markers, where run 13's routed database had none. The 22 nets
then lack parasitics, so the +0.6 ps is not a true figure either. The likely
cause, not yet shown, is ``global_route -end_incremental``, which treats the
nets on the swapped cells as changed and replaces their detailed wires. The
next attempt applies the swaps without ending an incremental global route
and compares every net's wires with the routed database before the final
stage. The README and ``runs/signoff.csv`` keep the figures of the sign-off
run before the swaps. Its slack check, on the damaged database, read the same
shift hold misses as before (-12.9 ps at SS) and no func miss.

The run 13 ECO record (runs/r13_eco.rst) found the cause later: the stage
wrote its database in the session that had extracted it, and extraction
re-encodes every net's wires and drops the router's patches. The guess above
about the incremental global route was wrong.
