Run 13 ECO: threshold-voltage swaps, then slew and shift hold, routed
=====================================================================

The ECO stages take run 13's routed database (no router marker, setup -15.2
ps at SS, shift hold -12.8 ps at SS, 10 slew violators) to the final stage.
Both stages run under make: ``make final`` now reads ``eco``, which reads
``eco_vt``, which reads ``route`` (commits e47d8a2 and b5834c5). Figures
below are from ``build/run13`` at 8 threads (12 for the router), on the
machine of the earlier runs.

Threshold-voltage stage, second version
---------------------------------------

The first version (run 13 record, Threshold-voltage ECO) damaged 22 nets. Its
database had been written in the session that had extracted it. A DEF of
that database against a DEF of the routed one showed 103,125 of 103,162 nets
changed: every wire was re-encoded, and the router's patches were gone.
Extraction reorders the wires of every net and drops the patches, which the
ECO stage had recorded before (``flow/eco.tcl`` extracts only after writing).
So the cause was the extraction, not ``global_route -end_incremental`` as the
run 13 record guessed.

The stage now runs three sessions (``flow/eco_vt.tcl``):

* plan: writes the routed database's DEF, extracts, reads the SPEF before
  the func SDC, and runs ``repair_timing -setup -sequence vt_swap`` with a 5
  ps margin (``ECO_VT_SETUP_MARGIN``), the global router started
  incrementally. It writes the swaps to ``swaps.txt`` and no database.
* apply: reads the routed database again and swaps the listed masters with
  odb's ``swapMaster`` alone. A scratch test had first swapped three buffers
  this way in a session with no router: no crash, and the DEF differed in
  those three component lines only.
* check: extracts the new database and times it; it fails if a swap makes a
  hold miss at SS or FF.

Between apply and check, ``flow/compare_def.py`` compares the two DEFs: every
section must be equal, except that each listed instance's master may change
to a variant of the same cell and must. On the first version's database it
fails (``NETS: 103125 differ``); ``make compare-def-cases`` shows it failing
on six small cases (a wire moved, a cell moved, an unlisted swap, a swap to
another cell, a listed swap missing, a file cut short). The apply step's own
guard failed once on the real list: the first try read the swap list as Tcl
lists, which dropped the escapes from names such as
``u_replica_port_0.merge_phase\[2\]_reg`` (FLW-0022, instance not found).

Result (518 s):

.. list-table::
   :header-rows: 1

   * - func mode
     - routed
     - planned
     - extracted after the swaps
   * - setup at SS
     - -15.2 ps, TNS -164.2 ps
     - +6.0 ps
     - +6.0 ps
   * - hold at SS
     - +15.0 ps
     - +15.0 ps
     - +15.0 ps
   * - hold at FF
     - +1.7 ps
     - +1.7 ps
     - +1.7 ps

14 cells were swapped to SLVT: six placement buffers from RVT (place8945,
place9352, place12310, place12314, place12906, place12920), and from LVT
three flip-flops (``merge_phase[2]`` in replica port 0, ``hold_lane[3][1]``
in the replica update, ``full_limit[1]`` in the tap update) and five gates
(three in the tap update, one each in the eye estimator and replica port 2).
compare_def: ``14 masters swapped as listed;
placement, pins, special nets and all 103162 nets unchanged``.

ECO stage: slew, capacitance and shift hold, routed
----------------------------------------------------

The stage (``flow/eco.tcl``) reads the threshold-voltage stage's database and
its own extraction of it. The func step of the earlier version is gone, since
the swaps meet func setup without routing; that step had stopped on run 13
with GRT-0703 at its first sizing move.

Repair, in one session, shift SDC:

* ``repair_design`` (10% slew and capacitance margins) first, before the
  global router is started. With the router started it stopped with
  RSZ-0074 (``found route to 1 pins, expected 2`` on ``_64672_``): it asks the
  router for the routes of the nets it buffers, and the detailed-routed nets
  have none. It found the 11 slew violations that signoff reported at SS and
  mended them with 10 buffers and one resize. A scratch session had shown the
  same repair with no router started, and no crash.
* ``repair_timing -hold`` (5 ps margin) with the router started
  incrementally: 5 hold buffers for 14 endpoints, shift hold -12.5 ps to
  +13.4 ps at SS and -8.1 ps to +5.0 ps at FF, estimated.
* legalization of the 81 new or changed cells only (the others locked; 61.8
  um moved in all, 7.0 um at most), the incremental global route ended, and
  the wires of the 152 nets on those cells removed.

Routing (12 threads, peak 35.4 GB): the first attempt stopped after 7 min
with DRT-1231 at ``u_convolution_array.column[14].east.u_mac.sample[13]_reg/SE``,
a pin of a net that repair did not touch; the stage removed that net's wires
and routed again. The second attempt ended with no marker after five passes
(1,670 / 164 / 85 / 1 / 0, 39 min). The moved cells' pins met the wires of
their neighbours, which the first pass counts. The stage took 65 min in all.

Extracted, after routing (the stage's check step, one mode a session):

.. list-table::
   :header-rows: 1

   * -
     - before the stage
     - after
   * - func setup at SS
     - +6.0 ps
     - +6.3 ps
   * - func hold at FF
     - +1.7 ps
     - +4.2 ps
   * - shift hold at SS
     - -12.5 ps
     - +12.6 ps
   * - shift hold at FF
     - -8.1 ps
     - +4.2 ps
   * - slew, capacitance and fanout violators at SS and FF
     - 10 slew
     - none

Final stage and own checks
--------------------------

``make final FINAL_FROM=eco`` (404 s) read setup +6.3 ps and hold +14.9 ps
at SS, hold +4.2 ps at FF, and no electrical violator. ``make check-targets``
on it: insertion 333.7 ps, skew 66.8 ps, gated share 93.0%, worst gate enable
+12.3 ps, all pass; utilization 54.1% fails as before (14,079.9 um2 of logic
and 112.7 um2 of taps in 26,250.2 um2), SLVT share 0.4% (374 of 101,806).

Whole sign-off run
------------------

``signoff run signoff/lto.toml -D run=run13 --record`` on the final stage's
database, with the files of commit b5834c5 (25 min), gave SIGNOFF FAIL with
27 checks passed. slack and electrical failed only on their pending rows
(``nothing fails under the pending row``), and every other item of both
passed:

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
   * - shift output hold
     - +63.6 ps
     - +28.4 ps
     - +8.0 ps

The worst setup path runs from ``u_tap_update.held_tap[21]_reg`` to
``u_tap_update.limited_tap[5][7]_reg``; the sequencer's start broadcast, the
worst before the swaps, no longer leads. No pin is over the slew,
capacitance or fanout limit at any corner. Clock slew is 45.9 ps at TT, IR
drop 0.75% on VDD and 0.66% on VSS, power on the workload 58.6 mW at SS.
routing, drc and lvs pass on the ECO's wires (0 of 103,186 nets open, no
deck marker). The two rows are removed from ``signoff/pending``, and
``runs/signoff.csv`` holds this run's figures.
``signoff run signoff/lto.toml -D run=run13 --only slack,electrical`` without
the two rows (10 min) then passed both: slack 39 of 39 items, electrical 13
of 13. A second whole run with ``--record`` and the files of commit
46bdbb3 (31 min) gave SIGNOFF PASS: 29 checks passed and 5 had nothing to
judge (frozen, antenna, rebuilt, levels, record), with the same figures in
``runs/signoff.csv``. The pending rows utilization and refinement_drift name
no check of the command, and it did not judge them.

Hand-off views
--------------

``make handoff trunk-report`` on the final database first stopped in
``flow/handoff.tcl`` with FLW-0020: the grid's single cuts from M2 to M5,
16,726 on each layer since the single-cut stacks of commit 9b3941b, are
technology vias, and the script took every grid via for a block via. It now
reads either kind. All thirteen views were then read back (HANDOFF PASS):
789 signal pins on their edges, layers and lane slots; 101,818 instances in
``lto.v`` and 262,972 in ``lto_lvs.v``; the models' ``core_clk`` tree arcs
233.2 to 314.7 ps at SS and 150.1 to 204.0 ps at FF, equal to the latencies
measured in the same sessions; 44 drivers without a load unannotated in the
SPEF. The trunk report gives insertion 333.7 ps and skew 66.8 ps, as
``check-targets`` did; its excerpt is ``doc/trunk_report.txt``.

Utilization: three attempts
---------------------------

Utilization stays at 54.1% (14,192.6 um2 of logic and taps in 26,250.2
um2). The outline was fixed at RTL freeze for a netlist that still carried
dead kept logic and a buffer on every scan hop (run 7: 56.7%), and neither
filler nor a smaller outline may close the gap. The area that would close it
(about 380 um2 more to reach 55.5%) would have to buy something, such as
speed. Three attempts looked for area that the flow would spend on speed:

1. A 700 ps delay target for abc instead of 903.5 ps (run 13 record): the
   same netlist to the byte.
2. abc's script without ``dnsize``, so that the gates that ``upsize`` grows
   stay large (``make synth`` in a scratch checkout, 199 s): 88,438 cells and
   11,703.1 um2 against 11,659.2 um2, 0.4% more, about 0.2 points at the final
   database.
3. Placement repair at a 40 ps setup margin instead of 0 (run 13's stitched
   placement, ``flow/detail_place.tcl`` with the margin changed, in a scratch
   build): 13,172.6 um2 against 13,167.0, 50.2% at placement either way. The
   repair gives up on the tap update's ``old_fits`` path (-76.4 ps) and so
   has nothing to spend elsewhere.

None of the three was taken into the flow, and the miss stays listed with
its cause.

The other own checks of ``make signoff`` ran on the same final database:
``make scan-flush-final`` shifted through all 16 chains (12,682 flip-flops,
2,134 shifts in Verilator, SCAN PASS), ``make scan-flush-fault`` on a
netlist written from it failed on exactly the two chains whose scan inputs
it exchanges, and ``checks/xcheck.py`` on ``final/lto.v`` found no unknown
functional output after reset in 401 samples.

Replay at a fixed thread count
------------------------------

The release run starts from an empty build cache, so it replays run 13 only
if each stage gives the same database at its thread count. Three stages were
run again at 8 threads in scratch builds from run 13's inputs, and each
database was written to DEF and compared with run 13's by
``flow/compare_def.py`` with an empty swap list: global placement with scan
stitching (512 s), placement repair (about 3.5 min) and the clock tree stage
(1,354 s) gave the same placement, pins, special nets and nets. Global
routing, detailed routing (12 threads) and the ECO stages were not replayed.
