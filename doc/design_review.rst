Design review
=============

The plan was reviewed twice against the requirements by working concrete cases
through it: the data flow and pipeline, area against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, resets and
crossings, and the design's own hazards. Findings R1 to R10 come from the first
review and S1 to S6 from the second. The fixes are carried by the specification
and the interface document, and S1, S3 and S4 now rest on the refinement
against the predicted error (P1 to P5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With groups in ascending order the lane's last word is read by group 30,
       and group 31 then runs eight more tap cycles. New taps reached the pins
       25 edges after the last read instead of 11, and a lane evaluated twice in
       a row began on stale taps.
     - high
     - Groups run in rotated order and end on the group that holds ``r[+4]``,
       with taps from post-4 to pre-3 in each group. The last group reads in a
       fixed slot three edges before its pre-1 select, which puts the taps at
       the pins at edge 10. The decision phase comes from the previous
       evaluation, and a lane starts only after its previous update.
     - tap loop assertion in every testbench run, ``single_lane``, model test
       of the group order at each cursor UI
   * - R2
     - The reduction was clocked only for the last groups and the update, while
       the cursor, the residuals and the ISI sums leave the accumulators in
       other groups. Eye, residuals and steps were taken from data that was
       not registered.
     - high
     - Magnitudes, per-phase sums and residual capture sit beside the columns
       under the array gates, which stay open through the evaluation. The
       update gate covers only the eye estimator and the tap update.
     - ``single_lane`` with clock gating active and the cursor at UI 8 and 100,
       with ``A(p)``, ``r[k]``, eye height and taps checked against the model,
       and a cover point on the array gates at each group end
   * - R3
     - A report for the lane under evaluation held the in-order dispatcher until
       that lane's last read, about 230 cycles. A full-rate stream was accepted
       at 9 to 19%, and the histograms of idle lanes starved.
     - high
     - The dispatcher passes each report to its histogram and to its lane's
       slot, which never holds it. ``rpt_ready`` falls only when the FIFO is
       full.
     - ``workload`` (lanes in turn) and ``backpressure`` (random lanes) at the
       full ``rpt_clk`` rate, with accepted reports per sweep and ``rpt_ready``
       duty
   * - R4
     - The reports that an evaluation saw depended on the synchronizer phase and
       on refinements draining between its reads, and a refinement written back
       after a ring write of the same word lost the ring data. Taps could not
       be predicted.
     - medium
     - A lane starts only once its previous refinement is written, and the
       report count at its update is kept in ``APPLIED_AT_UPDATE``. A
       refinement's read and write are atomic against ring writes, and a ring
       write to the lane under evaluation waits for its last read.
     - ``ppm_fast`` and ``ppm_slow`` (taps and replicas checked exactly
       against the model from the report count), ``collision`` (a ring write
       of word ``w`` in each cycle around a refinement's write of ``w``)
   * - R5
     - At 24 columns a group needs four words and the sweep misses
       33,600 / 24. At a lane boundary a three-word window stalled, and words
       -1 and 32 read the neighbouring lane.
     - medium
     - ``C`` is a multiple of 4 from 8 to 20, the window holds four words with
       a prefetch register, and words outside the lane are forced to zero.
       ``sweep_cycles`` is measured between consecutive sweep starts.
     - model test of sweep cycles at ``C`` = 8, 12, 16 and 20, ``workload`` at
       each ``C``, model test of ``y`` across a boundary from lane 0 to lane 1
   * - R6
     - Gated flip-flops with synchronous reset saw no clock edge during reset.
       Taps, strobes and lane enables were unknown afterwards, and a histogram
       write could be left pending.
     - high
     - All regional gates are open and all SRAM chip enables low while the core
       reset is asserted, and the minimum reset length covers two edges of each
       gated clock.
     - four-state reset simulation from all X, ``resets`` (core reset at its
       minimum length in each cycle of a histogram update and of a tap update)
   * - R7
     - Toggle handshakes that reset on one side only let a ring reset alone run
       a write of 0 to address 0, and a core reset alone replay the last
       request.
     - high
     - A four-phase handshake idle at 0 on both sides, with each side's reset
       carried to the other. Requests are answered *in reset* until both sides
       are out of reset.
     - ``ring`` and ``resets`` (odd and even numbers of writes, each reset alone
       in each phase of a request, all registers read back)
   * - R8
     - Two writes two flits apart reached the node while the first was still
       crossing. With no queue and no back-pressure, the first landed with mixed
       data or the second was dropped and reported accepted.
     - high
     - A request that meets a busy handshake is answered busy and repeated by
       the sender. The forwarding latency of 8 ring edges covers the handshake,
       so packets two apart are not busy.
     - ``ring`` (requests at each spacing from 1 to 8 flits with the
       ``core_clk`` phase swept)
   * - R9
     - A clamp by the main tap alone fails when the non-main taps exceed the
       full-scale limit. The main tap inverts, or the sum at the pins exceeds
       the limit.
     - medium
     - A main-tap floor, and a rule that lowers the main tap first and then
       withholds or limits the non-main steps, keep the sum within the limit at
       each strobe.
     - ``clamp``, model test of the clamp rule with the non-main sum above the
       limit
   * - R10
     - About 9,650 flip-flops and 7,760 um2 of cells at 16 columns put the
       first outline at 66% utilization.
     - medium
     - The core is about 191 x 120 um, revised from the first synthesis and the
       growth measured to routing before it is fixed at RTL freeze.
     - first synthesis area report, placed-design check
   * - S1
     - The refinement step does not depend on the stored sample. A sample
       beyond the taps' reach, such as +100 at UI ``u0 + 20`` on an unchanged
       channel, keeps moving with the uncancelled error until it saturates.
     - high
     - The sign comes from the report's error less the error that the
       replica and the current taps predict (P1 below).
     - model test with an exact response and +100 at ``u0 + 20``, ``phases``
       (fixed channel)
   * - S2
     - Refinement correlated UI ``u`` with symbol ``m - u``, which puts the main
       cursor at UI 0 while evaluation reads it at ``u0``. Post-cursor ISI was
       learned ``u0`` UIs early and pre-cursor ISI was not learned.
     - high
     - UI ``u`` is correlated with symbol ``m + u0 - u`` modulo 8191.
     - model test at ``u0 = 10`` (``h[10]`` follows symbol ``m``, ``h[9]``
       symbol ``m + 1``), ``workload`` taps against the model
   * - S3
     - With one lane at the full report rate, new refinements kept entering its
       queue before its start, so the lane was never idle and was not evaluated
       again.
     - high
     - A lane's reports wait in its slot and refine only after its
       evaluation, so only its own previous refinement drains before it
       starts.
     - ``hot_lane`` (one lane at the full rate, evaluations continue)
   * - S4
     - With one word counter per lane and phases arriving in turn, each word was
       refined at one phase only, and 96 of the 128 pairs of word and phase
       were not refined.
     - medium
     - A refinement steps every word of its phase (P4 below).
     - ``phases``, model test of the refinement
   * - S5
     - After a stall the dispatcher issued reports of one lane in consecutive
       cycles, and the histogram, which takes one update every two cycles, lost
       the second. At the full rate a ring access could not get the port.
     - high
     - The dispatcher holds a report while its lane's histogram is busy, and a
       ring access takes the port after the read-modify-write in progress,
       ahead of further reports.
     - ``backpressure`` (a burst of one lane after a stall, each report
       counted), ``collision`` (histogram read and clear against updates of the
       same bin)
   * - S6
     - A peer reset asserted asynchronously into a running domain could reset
       one FIFO pointer an edge before the other, and the dispatcher took a
       stale entry as a new report. The ring handshake had the same hazard.
     - high
     - Each crossing blocks first and clears only when both sides are blocked,
       with synchronizers on both edges of the peer reset.
     - ``resets`` (each reset at its minimum length, alone and together, in
       each cycle of a FIFO transfer and of a ring handshake)

Refinement by error prediction
------------------------------

The refinement against the predicted error (specification, section Refinement)
was worked through the pipeline with the cases below while it was designed, and
findings P1 to P5 were recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Lane 3 with cursor UI 67, an exact response (150, 2000, 500 and 100 at
       UIs 66, 67, 68 and 87) and taps ``[0 0 -40 400 -100 0 0 0]``, with
       reports that carry the error of that channel. With the step sign from
       the error alone, 8,192 reports moved UI 87 to 130, 134, 138 and 120 and
       287 samples in all.
     - high
     - One report per lane waits for the lane's next evaluation, and the
       error predictor sums ``y`` times the report's PAM4 levels as the groups
       settle. The step takes the sign of the error less the prediction, and
       a difference within the dead band does not step (V2 below).
     - ``phases`` (fixed channel, every sample read back), model tests of the
       drift at cursor UI 8 and 67 and of a sample loaded 60 too high
   * - P2
     - Taking the waiting report as the lane's first group begins overwrote
       the previous lane's report, whose last group settles in the
       accumulators three cycles into the next lane.
     - high
     - The first group takes the report in its sixth cycle, after the
       previous lane's last group has settled, been added and been compared.
       Each group asks for its levels in its seventh cycle, and they arrive
       one cycle before the group settles.
     - ``ppm_fast`` and ``ppm_slow`` (three lanes back to back, every replica
       read back against the model)
   * - P3
     - A report taken during an evaluation was measured with the taps from
       before that evaluation's strobe, and the next evaluation predicts with
       the new taps. One tap step on a cursor sample of 2,000 moves the
       prediction by two to six error bytes, so the replica learned the tap
       steps.
     - medium
     - Every ``tap_update`` pulse of the lane empties its slot and starts a
       hold-off in which reports are only counted (V4 below), and
       ``APPLIED_AT_UPDATE`` records the report count at its end.
     - model test of the slot, ``ppm_fast`` and ``ppm_slow`` (each refining
       report placed from ``APPLIED_AT_UPDATE``)
   * - P4
     - With one waiting report per lane and one word from a counter per
       report, a sample was stepped once in 128 evaluations of its lane, about
       237 us at one evaluation per sweep.
     - medium
     - A refinement steps all 32 words of its phase, so a sample is stepped
       about once in four evaluations of its lane. The job writes one word
       every three cycles and ends within the next lane's evaluation.
     - ``phases`` (every phase of lane 6, into saturation, read back),
       assertion on the job register in every run
   * - P5
     - The error byte is ``floor(E / 1024)``. Compared with the unrounded
       prediction, an exact replica gave a difference between -1023 and 0 and
       a step on almost every report.
     - medium
     - Both sides are compared in error bytes, the prediction floored and
       clamped to -128 to 127 like the error, and an equal pair does not step.
     - model test of the comparison at the byte edges, ``phases`` (fixed
       channel)

Clock tree budget
-----------------

The Clock tree section of the specification, with its insertion and skew
budget, was read against the requirements alone by a reader who saw no other
document, and the findings T1 to T8 were recorded. The section was then
changed as listed. The tree stage of run 8 is the first to measure the designed
trunk against the corrected budget. The section was rewritten again for run
11's structure (one leaf level below each tap, buffers sized by load, no pads),
and that version has not been read against the requirements in this way.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
   * - T1
     - The skew budget added to 75 ps without the 5% derate, so the derated
       figure passed the 80 ps limit.
     - high
     - The budget is stated as derated late arrivals, as the project's own
       measurement takes them, and adds to 63 ps.
   * - T2
     - Three trunk levels of about 60 um reached 180 um, short of the farthest
       region centre, and the trunk row (110 ps) did not match three levels at
       30 ps.
     - high
     - Levels of about 70 um at about 35 ps, 105 ps in all, reaching about
       210 um. The insertion budget is 320 ps derated.
   * - T3
     - The SRAM clock pins joined their leaf nets after the tree was built, so
       their load was not in any budget, and the order against the padding was
       not given.
     - medium
     - The SRAM pins are in the local tree row, and they join their leaf nets
       before the tree is measured and padded.
   * - T4
     - The margin under the insertion limit was said to serve hold buffers,
       which do not lie on clock paths, while any clock buffer added later
       changes the skew.
     - medium
     - The margin covers routed against extracted wires and resized clock
       buffers. No clock buffer changes after padding without a new
       measurement.
   * - T5
     - The two skew rows after padding counted the same leftover error twice.
     - low
     - One row of 10 ps, half a padding step.
   * - T6
     - The gate enable budget used the mean lead of 170 ps, not the worst lead
       of the latest enable register against the earliest gate, and put the
       farthest gate 100 um from the split where it is about 160 um away.
     - low
     - A worst lead of 200 ps and 160 um of wire, leaving 460 ps, of which the
       wire takes about 70 ps.
   * - T7
     - Balance of the ungated groups against the gated leaves was set at SS
       only, and padding buffers scale differently from a gate and a tree at
       FF, where hold is judged.
     - medium
     - Not changed in the budget. Hold at FF is judged by sign-off with the
       tree as built, and the per-region report at SS gives the ungated row.
   * - T8
     - The per-region report's columns, its clone and group rows and its
       extraction were not defined.
     - low
     - The report gives a row for each gate, clone and the ungated leaves,
       with pin to gate, the earliest and latest gate to leaf, skew and sinks,
       from the final database and its extracted parasitics at SS.

Outline of release 1.1
----------------------

Release 1.1's outline (specification, section Outline) was reviewed against
the requirements before the flow was changed for it, and the findings D1 to D3
were recorded. Each fix below is in the flow or the documents; the last column
names the check or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The narrower and lower die moves published pins. The tap pins move west
       by up to 1.73 um in lane 7 (``tap_coef[560]`` from 212.940 to
       211.404 um), ``core_clk`` from 120.684 to 119.820 um, and the west and
       east pin ranges shrink from y = 3.24 to 55.08 um to y = 3.24 to
       50.76 um. The M9 grid would lose its 44th VDD strap
       (4.05 + 43 x 5.4 + 0.8 = 237.05 um against a 235.872 um core), so VDD
       would have one strap fewer than VSS.
     - high
     - The M9 strap pattern is centred on the core (``flow/pdn.tcl``), so
       that every VDD and VSS pair fits: 44 of each. A pin-move table, made
       by ``make pin-moves`` from release 1.0's and release 1.1's pin lists,
       is in the integration notes with each pin group's first and last pin
       and every clock and reset pin. A top that cannot follow the moves
       keeps release 1.0, built from its own commit (README, Releases).
     - ``flow/check_floorplan.py`` (M9 strap counts, in ``make test``); the
       move table in the integration manual, section Outline and pins
   * - D2
     - The aspect goal is on the die, but the flow and the floorplan check
       held the core at 1.6:1. At 540 rows that flow builds a die of
       237.600 x 150.120 um (1.583:1) at 56.82%.
     - high
     - The flow takes the aspect at the die: the core width is
       ``1.6 (0.27 R + 4.32) - 4.32`` um, snapped to whole sites
       (``flow/floorplan.tcl``). The floorplan check judges the die against
       the specification's area and aspect goals.
     - ``make check-floorplan-cases`` (release 1.0's outline fails on both
       goals, release 1.1's passes), ``make check-floorplan`` on the
       placement database, and the sign-off command's ``die_aspect`` goal
   * - D3
     - The SRAMs' pin grid puts the upper replica SRAMs at y = 99.36 um,
       1.80 um under the core's north edge. The south strip is then 49.68 um
       (180 rows under the halo, against 196 in release 1.0). The corners
       under the stacks (report receiver; register file and ring node) lose
       about 8% of their rows, while the core loses 3.4%.
     - medium
     - None in the outline: the stacks stay on the pin grid. The density of
       the two corners is judged at placement, with the picture, before
       detailed routing.
     - run 15 record, section At placement
