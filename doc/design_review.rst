Design review
=============

The plan was reviewed twice against the requirements by working concrete cases
through it: the data flow and pipeline, area against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, resets and
crossings, and the design's own hazards. Findings R1 to R10 come from the first
review and S1 to S6 from the second, and V1 to V11 from the review of the
repairs below. The fixes are carried by the specification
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

Review of the repairs
---------------------

The refinement against the predicted error, the clocked resets and the ring
answer rule were then reviewed against the requirements, the specification and
the interface alone, with a one-phase model of the refinement for the cases
below. Findings V1 to V11 are that review's. It also worked through and found
sound the prediction's widths, the level timing, the job length and queue
depth, the port load, the sweep and tap loop figures, the reset edge counts,
the gate enables at the clocked reset, the minimum reset length, shift mode
and its exit, and the status flit against the 8-edge latency.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The prediction leaves out the cursor UI, but the step moved the cursor
       sample too, with no restoring term. A replica exact but for a cursor of
       1,500 against 2,000 never stepped, the update drove the main tap to
       511 and the true cursor overshot ``CURSOR_TARGET`` by about 28%, and
       an exact replica disturbed by 1 LSB at UI 100 lost 27% of its cursor
       over about 160,000 evaluations.
     - high
     - The cursor sample is never stepped and keeps the value written over the
       ring. The far end's slicer reference tracks the cursor, so its error
       has no cursor term.
     - model test of the cursor, ``phases`` (disturbed cursor samples read
       back as loaded)
   * - V2
     - A whole-phase step moves all 128 samples, so the next prediction
       carries about ``10 R`` error bytes of noise and the difference is
       almost never 0 again. At ``R = 4`` on a fixed channel the replica
       wandered by 29 to 47 LSB rms, ``r[k]`` crossed the convergence
       threshold and ``tap_update`` kept strobing.
     - high
     - A dead band ``D`` (``CONVERGE_CONFIG[15:8]``, reset value 40): a
       report whose difference is at most ``D`` error bytes does not step.
       About ``40 R`` holds a replica that is within the noise of one step.
     - model tests of the dead band at ``R = 1`` and ``R = 4`` (replica error
       and ``r[k]`` noise against the threshold, a far sample brought back),
       ``phases`` (differences at and just past ``D``)
   * - V3
     - The far end also sees ``y`` at UIs -3 to -1 and 128 to 131, which the
       prediction leaves out. At cursor UI 123 those terms reach 48 error
       bytes, and an exact replica stepped on half of the reports.
     - medium
     - None in the design. The interface states the condition: the response
       must be negligible at UIs 0 to 2 and 124 to 127, so that the edge
       terms stay inside the dead band, and the cursor UI must be placed
       accordingly.
     - interface, Replica and refinement
   * - V4
     - The first report after an update was measured with the old taps (the
       block's own latency is 4 to 6 edges, the far end's much more), and a
       report left waiting across a ``TAP`` write likewise. One tap step moves
       the prediction by 2 to 6 error bytes, so the replica learned the step.
     - medium
     - Every ``tap_update`` pulse of a lane empties its slot and starts a
       hold-off of ``128 (H + 1)`` cycles (``STEP[15:12]``, reset value 1) in
       which reports are only counted. ``APPLIED_AT_UPDATE`` is taken at its
       end.
     - model test of the hold-off, ``phases`` (a report across a ``TAP``
       write and one inside the hold-off move nothing), ``ppm_fast`` and
       ``ppm_slow``
   * - V5
     - A refinement write moved twice by evaluation reads could merge the
       evaluation's word instead of its own.
     - medium
     - None needed. The merged word is registered at the edge after the
       refinement's own read and held with its address until written, so a
       moved write keeps it. The specification's area table now lists that
       register.
     - two assertions in ``replica_port``, in every run
   * - V6
     - An acknowledge given at the second core edge of a reset, with the read
       data reset at the third edge before the ring node takes it, would
       answer accepted with the reset value.
     - medium
     - None needed. The read data register has no reset and loads only when
       the acknowledge rises, so it stays with a raised acknowledge. The
       interface now says that an accepted read returns the register's value
       from before the reset.
     - ``reset_cycles`` (reads of 0x0588 across a core reset, every accepted
       answer carries it)
   * - V7
     - After its reset ends in gap-free traffic, the node counted a body flit
       as a header, answered or changed later packets and passed the wrong
       framing downstream, in three releases out of four.
     - medium
     - Out of reset the node takes no flit until it has seen
       ``ring_in_valid`` low, so it starts at a packet boundary.
     - ``resets`` (``ring_rst_n`` released on each flit of gap-free traffic)
   * - V8
     - ``rpt_ready`` falls up to two ``rpt_clk`` edges after the core's
       registers take the core reset, so reports are taken while the core is
       in reset.
     - medium
     - None. The reports go to the FIFO's write side, which is in the report
       domain and not in reset, and are discarded as the interface states.
       Gating ``rpt_ready`` from ``core_rst_n`` would add a path of about
       150 um from the south edge into a port with 90 ps for it.
     - ``resets`` and ``reset_cycles`` (``rpt_ready`` low within three edges,
       reports across a core reset)
   * - V9
     - A request dropped at ring edge 7 leaves the handshake busy until edge
       10, so a request 7 edges behind can be busy, which the specification's
       table denied.
     - low
     - The specification's table gives idle after edge 8, 9 or 10. Requests
       two packets apart (8 edges) are never busy, as the interface says.
     - ``ring`` (busy counted at each spacing from 4 to 12 edges)
   * - V10
     - The acknowledge and block complete leave 1.8 ns apart and can be seen
       at the same ring edge, so "the ring node has always seen the
       acknowledge first" was false.
     - low
     - The documents say no later than, and the ring node answers accepted
       when both arrive at one edge.
     - ``reset_cycles`` (``core_rst_n`` swept across accesses in 0.5 ns
       steps)
   * - V11
     - Outcomes left unstated: the error byte's rounding, a report taken in
       the cycle that completes an update, the edge at which ``R`` and ``D``
       are taken, a refinement cut by a core reset, busy against in reset
       while the handshake waits, the histogram's bins at a core reset, and
       the compare when no lane follows.
     - low
     - Each is now stated: floor, counted and not waiting, the edge that
       loads the new taps, the phase left part stepped with each word whole,
       in reset ahead of busy, bins kept, and the compare made by the last
       group's drain with no lane following.
     - interface and specification; ``phases`` (single-lane rounds)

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
