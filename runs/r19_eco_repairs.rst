Run 19: the ECO stage again, with func hold and slew repairs
=============================================================

Run 19 takes run 18's build folder (``build/lto``, RTL of 5a957eb,
constraints of 41e2cdd) and runs ``make signoff`` with the ECO stage of
commit 08f2e8b. Every stage up to the threshold-voltage stage was up to date
by content and was not run again; the ECO stage, the final stage and every
part of the sign-off ran again, at the flow's thread counts (8, and 12 for the
router). It started at 00:42 UTC.

What the ECO stage does now
---------------------------

Run 18 left two misses in the ECO stage (``runs/r18_repairs.rst``, ECO
stage). Commit 08f2e8b mends both in ``flow/eco.tcl``:

* **Func hold.** The stage's before step, which times func mode on the
  threshold-voltage database's extraction, lists the func FF hold endpoints
  under ``ECO_HOLD_MARGIN`` (10 ps) with the net and master at each pin of
  their worst path and their SS setup slack. The repair step, which times
  shift mode, puts a hold buffer (``ECO_HOLD_CELL``) at each of them whose
  path shift repair left as it was, if the endpoint keeps ``ECO_HOLD_SETUP``
  (50 ps) of setup; an endpoint without that setup stops the stage.
* **Slew.** ``repair_design`` judges a load pin's slew by its own wire
  estimate. A scratch session on the threshold-voltage database read the two
  pins that failed run 18's sign-off at 152.0 and 148.4 ps on placement
  estimates, against 327.2 and 322.1 ps on the extraction: the nets run about
  127 um from a BUFx5 to AO22 inputs of the register file. After
  ``repair_design``, every net that it left alone with a pin over the limit
  less ``ECO_SLEW_MARGIN`` (10%, so 288 ps) on the extracted parasitics gets
  a buffer halfway from the driver to its farthest such load, driving the
  loads beyond that point: a copy of the driver if that is a buffer,
  ``ECO_SLEW_CELL`` (BUFx4f RVT) otherwise. ``repair_design`` then looks at
  the new nets again.

ECO stage
---------

6,483 s. The repair step (``eco/2_repair.log``):

* ``repair_design``: 33 slew violations, 27 buffers in 33 nets and one
  resize, as in run 18;
* 2 pins over 320 ps and 30 over 288 ps on the extraction afterwards, on 7
  nets that ``repair_design`` had left alone; each got a buffer: five BUFx5
  nets of the register file and tap bank 0 (the buffer 57 to 65 um from the
  driver, driving 2 of 2 to 4 loads, among them the two pins of run 18), the
  scan enable net of replica port 2 (a BUFx24 copy driving 49 of 75 loads)
  and the output of a NOR2x1 in the register file (a BUFx4f driving its 4
  loads); the second ``repair_design`` changed nothing;
* shift hold: 97 FF endpoints under 10 ps (and one path that could not be
  read, ``STA-2204``), 96 hold buffers by ``repair_timing -hold``, none of
  the stage's own for untouched paths;
* func hold: 98 FF endpoints under 10 ps in the before step; shift repair had
  changed the path of 97, and the one left, the chip enable of histogram lane
  5's SRAM (``u_histogram_lane_5.u_sram.u_macro/ce_in``, +4.0 ps, 341.2 ps
  of setup at SS), got a hold buffer;
* 410 cells new or changed, 303 nets routed again.

Routing needed one attempt and ended with no marker after seven passes
(2,124 / 199 / 133 / 18 / 1 / 1 / 0, 79.0 minutes, peak 34.9 GB). Extracted
(``eco/timing_before.txt``, ``eco/timing_after.txt``,
``eco/*_electrical.txt``):

.. list-table::
   :header-rows: 1

   * - extracted
     - before the stage
     - after it
   * - func setup at SS
     - +5.0 ps
     - +2.9 ps
   * - func hold at SS / FF
     - +25.8 / +4.0 ps
     - +25.8 / +6.6 ps
   * - shift hold at SS / FF
     - +25.8 / +4.8 ps
     - +25.8 / +10.0 ps
   * - slew over 320 ps
     - 36 pins at SS in func mode (a scratch session with the stage's
       extraction), 2 after ``repair_design``
     - none, in either mode

The chip enable's hold buffer gave 2.6 ps of the 6.2 ps that the repair's
estimate promised (a scratch session on run 18's final database with the
buffer put in and placement estimates read +10.3 ps): the buffer sits at the
NOR3 that drives the pin, and the extracted wire behind it is 7.4 fF against
the estimate's 9.3 fF. The endpoint stays the worst func hold endpoint at FF,
above the specification's 6 ps and under the stage's 10 ps margin; the next
is at +10.0 ps.

Final stage
-----------

859 s. ``final/timing.txt`` repeats the ECO stage's func figures (setup
+2.9 ps at SS, hold +6.6 ps at FF), and ``final/electrical.txt`` lists no
pin.

Sign-off and own checks
-----------------------

``make signoff`` then ran the sign-off command beside the hand-off views, the
trunk report and the own checks on the final database (the command took
about 57 minutes beside them). With run 18's five rows still in
``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL lto (not signed off): 28 passed; failed: electrical; open: record;
   not applicable: frozen, antenna, rebuilt, levels
   fail pending/slew/func/SS: nothing fails under the pending row lto:electrical:slew/func/SS: remove the row
   fail pending/slew/shift/SS: nothing fails under the pending row lto:electrical:slew/shift/SS: remove the row
   fail excepted_endpoints: 3073, recorded as 3169 (within 0.02) [open]
   fail power_mw: 55.271, recorded as 58.786 (within 1.18) [open]

So electrical failed only on the two pending rows, which no pin fills any
more (worst slew 287.5 ps at SS, ``u_register_file.cell_933/B1``), and
record only on run 15's figures. The five rows were removed, and the command
ran again alone with ``--record`` (``signoff run signoff/lto.toml --record
--out build/signoff/lto_record``), which wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS lto: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, record
   N/A record: 20 figures were written to runs/signoff.csv, not compared

It took 49 minutes (03:31 to 04:20 UTC).

Among the passing checks of both runs: setup +2.9 ps at SS
(``u_tap_update.cost[82]`` to ``new_taps[22]``); hold at FF +6.6 ps in func
mode (``u_histogram_lane_5.write_pending_reg`` to the chip enable of its
SRAM) and +10.0 ps in shift mode (``u_replica_port_2.capture[47]`` to a scan
input of the replica update), +25.8 ps at SS and +15.5 ps at TT in both;
crossings 11 of 11 and structure 7 of 7 on the final database; gatesim 24 of
24; drc and lvs pass, no routing marker, no net above M7; clock slew 52.2 ps
at TT; IR drop 0.64% (VDD) and 0.69% (VSS); 55.27 mW on the workload at SS,
as run 18; goals 4 of 4 (die 36,058 um2, aspect 1.6); bench, coverage (99.2%
of lines, 98.1% of branches) and mutants (27 of 30, 19 of 20) as run 18.

The project's own checks on the final database (``make signoff``):

* ``check-targets``: TARGETS PASS, both parts: insertion 332.9 ps, skew
  69.7 ps, 94.7% of the flip-flops behind regional gates (11,402 of 12,045),
  worst gate enable +9.3 ps (``u_gate_array_west.u_cell_clone_32``),
  utilization 56.1% (14,120.7 um2 of logic and 110.4 um2 of taps in 34,390.1
  um2), SLVT 0.3% (305 of 102,323 logic cells).
* ``trunk-report``: written, its excerpt is ``doc/trunk_report.txt``.
* ``scan-flush-final``: SCAN PASS, 16 chains, 12,769 flops, 2,141 shifts; the
  fault copy (two scan inputs exchanged) fails chains 1 and 2 and no other.
* ``xcheck-final``: XCHECK PASS, 401 samples.
* ``handoff``: HANDOFF PASS for all 13 views, with the check of commit
  db7a786 (1,257 s beside the sign-off command).

Stages
------

Stage times in seconds, from each stage's walltime file; the stages before
the ECO stage are run 18's (``runs/r18_repairs.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Commit of its inputs
   * - ECO stage
     - 6,483
     - 08f2e8b
   * - final
     - 859
     - 08f2e8b
   * - hand-off views
     - 1,257
     - 08f2e8b
