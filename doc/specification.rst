Specification of lto
====================

``lto`` sets the transmit FIR taps of an octal of 106.25 Gb/s PAM4 lanes during
link training. Far-end training reports refine a replica of each lane's pulse
response. A MAC array convolves that replica with the lane's current taps to
predict the far-end eye and the residual inter-symbol interference, and the tap
update takes a sign-sign step, clamps it to the DAC full-scale limit and drives
the new taps to the DACs on the south edge. Each lane also counts its slicer
errors in a histogram that is read over the register ring. The block is one flat
level in ASAP7 with about 50,000 instances and 12 SRAMs, and its main clock
``core_clk`` runs at 1.1068 GHz (903.5 ps).

Ports, registers and the rules that can be seen at them are given in the
interface document. Figures below are for the planned 16 MAC columns unless a
column count is named.

Evaluation
----------

Equalized pulse
~~~~~~~~~~~~~~~

Lane ``L`` holds 512 signed 16-bit samples ``h[n]``, ``n = 4u + p`` for UI
``u`` from 0 to 127 and phase ``p`` from 0 to 3, and eight signed 10-bit taps
``c[k]`` for ``k`` from -3 (pre-3) to 4 (post-4). An evaluation computes

    ``y[n] = sum over k of c[k] * h[n - 4k]``, with ``h`` outside 0 to 511
    taken as 0,

for ``n`` from 0 to 511, which is 4,096 multiply-accumulates a lane. The cursor
``A(p)``, the summed ISI ``ISI(p)`` and the residuals ``r[k]`` are taken from
``y`` as the interface document defines them (section Evaluation and tap
update).

Columns and groups
~~~~~~~~~~~~~~~~~~

The array has ``C`` MAC columns (parameter ``COLUMNS``), a multiple of 4 from 8
to 20. Outputs are computed in groups of ``C``. Column ``j`` owns output
``n = gC + j`` of group ``g`` for eight cycles, takes one tap a cycle and
accumulates in 32 bits. Because ``gC`` is a multiple of 4, column ``j`` always
carries phase ``j mod 4``, and the per-phase sums need no steering. A lane has
``G = ceil(512 / C)`` groups and takes ``8G`` cycles. At ``C = 12`` the last
group reaches outputs 512 to 515, which are discarded.

Twenty-four columns are excluded. A lane would take 22 groups, the last of which
uses 8 of its 24 columns, and a sweep of 1,408 cycles gives
``1,408 x 24 = 33,792``, above the throughput goal of 33,600.

Replica words and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-bit replica word holds 16 samples, which are four UIs at all four phases.
Group ``g`` needs samples ``gC - 16`` to ``gC + C + 11``. That span of
``C + 28`` samples starts on a multiple of four samples, so it touches three
words at ``C = 16`` and at most four words at the other counts. The window
register holds four words (1,024 bits), and each column selects its sample in
steps of four samples from 11 positions (eight taps and up to three steps of the
group's offset within a word). Words -1 and 32 lie outside the lane and are
forced to zero without a read. A group's newest word is read late, straight into
the window, in time for pre-1. Its other words, at most three, are copied from
the window when the previous group holds them, or read ahead into a prefetch
register of three words. Groups and lanes therefore follow each other with no
idle cycle.

Group order
~~~~~~~~~~~

Within a group the taps run from post-4 down to pre-3. At ``C = 16`` only the
pre-cursor taps reach the group's newest word, which is first used by pre-1 in
the sixth tap cycle. Pre-1 of output ``16g + 12``, for example, reads sample
``16g + 16``, the first sample of word ``g + 1``. At the other counts the main
tap can also reach it.

The groups of a lane run in rotated order. The first is the group after the one
that holds ``r[+4]`` (output ``4u0 + 16 + P``), the order wraps from the lane's
last group to group 0, and the lane ends on the group that holds ``r[+4]``.
The residuals are then the last results of the lane, and the tap step follows
its last accumulate directly. The last group's newest word is also a fresh read
for almost every cursor position, and the lane ends three tap cycles after its
last read. In ascending order the lane would end on group 31, whose newest word
lies outside the lane, eight tap cycles after its last read.

The last group of a lane takes a read in a fixed slot, three edges before its
pre-1 select, and this read is the lane's last read. At ``C = 16`` the slot
reads the group's newest word for a cursor UI up to 119. For ``u0`` from 120 to
123 the group that holds ``r[+4]`` is group 31, whose newest word lies outside
the lane, and the slot reads word 31 again. At the other column counts the last
group's newest word can be needed before pre-1, and the slot then repeats the
newest word of the lane that the group uses. A repeated read returns the data
already in the window, because neither a refinement nor a ring write reaches the
lane's words during its evaluation. A lane at ``C = 16`` takes 33 or 34 reads,
about one every eight cycles.

Widths
~~~~~~

The accumulator cannot overflow. A product is at most
``2^15 x 2^9 = 2^24`` in magnitude, and a partial sum of ``y`` has at most
eight products, so ``|y| <= 2^27`` for any taps, including taps written over the
ring. That is a sixteenth of the 32-bit range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Held in
   * - sample ``h``
     - -32,768 to 32,767
     - 16 bits signed, saturating on refinement
   * - tap ``c``
     - -512 to 511
     - 10 bits signed
   * - product
     - magnitude at most ``2^24``
     - 26 bits signed
   * - ``y``, ``A(p)``
     - magnitude at most ``2^27``
     - 32 bits signed
   * - ``ISI(p)``
     - at most ``127 x 2^27 < 2^34``
     - 40 bits unsigned
   * - ``H(p) = A(p) - 3 ISI(p)``
     - from ``-382 x 2^27 > -2^36`` to ``2^27``
     - 37 bits signed
   * - ``r[0] = A(P) - 256 x CURSOR_TARGET``
     - magnitude below ``2^27 + 2^24 < 2^28``
     - 32 bits signed
   * - stepped tap ``c[k] - S x sign(r[k])``
     - -527 to 526 before limiting
     - 11 bits signed
   * - sum of tap magnitudes
     - at most ``8 x 512 = 4,096``
     - 13 bits unsigned
   * - predicted error ``P``
     - at most ``127 x 3 x 2^27 = 381 x 2^27 < 2^36``
     - 37 bits signed
   * - ``P`` in error bytes, ``floor(P / 1024)``
     - below ``2^26`` in magnitude
     - bits 36 to 10 of ``P``
   * - histogram bin
     - saturates at ``2^32 - 1``
     - 32 bits, which take ``2^33 x 903.5 ps = 7.8 s`` to saturate at one
       update every two cycles

Units
-----

The core units are clocked by ``core_clk``, either from the ungated root or
through one of the regional gates listed under Clocks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock and region
     - Function
   * - ``report_receiver``
     - ``rpt_clk`` (write side), ``core_clk`` ungated (read side)
     - input register, 16-entry asynchronous FIFO, Gray pointers, reset
       handshake of the crossing
   * - ``report_dispatch``
     - ungated
     - decodes a report, sends it to its histogram and to ``replica_update``,
       holds it while its lane's histogram is busy
   * - ``replica_update``
     - ungated (jump-ahead, job, slot flags, hold-off counters), replica ``k``
       (slot contents, queue ``k``, ``APPLIED`` counters)
     - one waiting report per lane, hold-off after each tap pulse, PRBS13
       jump-ahead for symbol levels and step signs, refinement job, four
       refinement queues of 8 entries
   * - ``error_predictor``
     - array west
     - report of the lane under evaluation, its predicted error, the dead band
       and the direction of its refinement
   * - ``replica_port`` (4)
     - replica ``k``
     - wrapper of a 64x256 SRAM, port priority, capture register, write merge
       and write register
   * - ``convolution_array``
     - array west (columns 0 to ``C/2 - 1``, window, prefetch, control), array
       east (columns ``C/2`` to ``C - 1``)
     - read addresses, group order, window and prefetch, tap vector latch
   * - ``mac_column`` (``C``)
     - array west or east
     - sample and tap select, 16 x 10 multiply, 32-bit accumulate
   * - ``group_reduction``
     - array west and east
     - magnitudes, per-phase sums, cursor and residual capture
   * - ``eye_estimator``
     - update
     - ``H(p)``, eye width, best phase, decision phase per lane
   * - ``tap_update``
     - update
     - step, clamp, convergence counters
   * - ``sequencer``
     - ungated
     - lane schedule, selection and start, gate enables
   * - ``histogram_lane`` (8)
     - lane ``L``
     - wrapper of a 256x32 SRAM, read-modify-write, ring access
   * - ``tap_bank`` (8)
     - lane ``L``
     - 80 tap bits and the strobe of one lane, at its pins
   * - ``register_file``
     - registers
     - registers, memory commands, staging word, core side of the ring
       handshake
   * - ``ring_node``
     - ``ring_clk``
     - fixed-latency forwarding, packet decode, ring side of the handshake

The SRAMs, clock gates (``ICGx1_ASAP7_75t_R``), clock muxes, two-stage
synchronizers and two-stage reset synchronizers stand behind wrappers of their
own (``sram_64x256``, ``sram_256x32``, ``clock_gate``, ``clock_mux``,
``synchronizer``, ``reset_synchronizer``). The kit has no behavioural model of
the 64x256 macro, so the project models both macros, with a write that replaces
the whole word.

A report travels from the receiver's FIFO to the dispatcher, which sends it to
its lane's histogram and to ``replica_update``. There it waits in its lane's
slot if the slot is empty and no hold-off runs, and it is otherwise only
counted. Each tap pulse of the lane empties the slot and starts the hold-off, so
the report that waits is the first one taken once the far end has measured with
the taps of the lane's next evaluation. The array takes that report
into the error predictor when it begins the lane, and the predictor adds up, as
each group of outputs settles, the error that the outputs predict for the
report's phase and position. At the lane's end the predictor compares the sum
with the report's error. A difference starts a job that refines the 32 words of
the report's phase, one word a cycle, through the jump-ahead pipeline and the
SRAM's queue, and the word that holds the cursor UI keeps its cursor sample.
Word ``w`` takes the four symbol signs ``s(q)`` for
``q = (m + u0 - 4w - i) mod 8191``, ``i`` from 0 to 3, whose bits ``b[2q]`` lie
within the 13 bits of PRBS13 state at index ``2(m + u0 - 4w - 3) mod 8191``, so
one jump serves the whole word.

Refinement
----------

The interface document gives the rule (section Replica and refinement). A
report's sign comes from its error less the error that the replica and the
current taps predict for its phase and position, which is a sum of 127 products
of ``y`` with the PAM4 levels of the report's symbols. ``y`` exists only while
the array evaluates the lane, one group at a time, so the prediction is made
then, and the report waits for its lane's next evaluation. Holding ``y`` for a
prediction at the report's arrival would take 512 x 32 bits for each lane, a
memory the floorplan does not have, and a pass over the replica for each report
would take 32 reads of the port for every report.

One report waits for each lane, and the lane's other reports are only counted.
A second slot for every lane would add 8 x 24 flip-flops and a second predictor
of about 300 um2 (see Area by unit), together about 2.6% of the 14,080 um2 of
logic, to double the rate at which a lane's samples are stepped. The refinement
of a report steps the whole of its phase, 32 words, instead of one word from a
counter. At one evaluation of each lane per sweep (1.85 us at ``C = 16``), a
lane takes one report in 1.85 us, and a sample is stepped about once in four
evaluations when the reports' phases are spread, against once in 128 with one
word per report. The 32 writes share the port with the evaluation reads, which
keep their priority.

The evaluation reads, the group order and the sweep are unchanged, so a sweep
still takes 2,048 cycles at ``C = 16`` (32,768 against the goal of 33,600), and
a lane evaluated twice in a row waits about 100 more cycles when its report
stepped. The predictor sits beside the group reduction and takes the outputs
one cycle after the residuals, and neither the tap step nor its clamp waits for
it, so the tap loop keeps its 10 edges.

Cursor
~~~~~~

The far end decides against a slicer reference that follows the cursor, so its
error holds no term of the cursor UI, and ``P`` leaves that UI out. The cursor
sample reaches ``P`` only through the other taps at the neighbouring UIs, with
the levels of other symbols, so its own error has no restoring term, and with
a main tap alone it does not reach ``P`` at all. Stepped with the rest of its
phase it would drift without limit, and ``A(p)`` with it. The refinement
therefore never steps ``h[4u0 + p]``, which keeps the value written over the
ring. The job marks the cursor's position in the queue entry of the word that
holds it (three bits an entry), and the port merges a step of 0 there.

Dead band
~~~~~~~~~

A step moves 127 samples of the phase by ``+-R``, including the samples that
were right. The prediction of a later report then moves by the sum of the
stepped samples, weighted by the taps and the report's levels, whose rms is
``R sqrt(E[a^2] x 127 x Q)`` with ``E[a^2] = 5`` and ``Q`` the sum of the
squared taps. With the taps 0, 2, -30, 400, -100, 25, -6 and 1 (``Q`` =
171,566) that is ``10,400 R``, or ``10.2 R`` error bytes, against a resolution
of one byte. Without a dead band a difference of 0 is almost never seen again,
and the replica settles at about ``8 R`` LSB rms, which at ``R = 4`` lets
``r[k]`` wander by more than ``256 x CONVERGE_THRESHOLD``.

A report steps only when ``|d|`` exceeds the dead band ``D``. At four times the
rms of one step (``D = 40 R`` at these taps) the noise of a step sets off no
further step, so a replica that came within one step of the channel stays
there. At three times the rms, steps still set each other off now and then and
the replica drifts back to the noisy state. The reset value is ``D = 40`` for
the reset ``R = 1``. ``D`` is 8 bits, so ``R`` up to 6 has a dead band that
holds at a main tap of 400. The price is resolution: a lone sample off by
``x`` is corrected while ``3 c[0] |x| / 1024 > D``, that is down to about
34 LSB at ``c[0] = 400`` and ``D = 40``, and further only by the noise of other
steps. On the channel above at ``R = 1`` and ``D = 40`` a sample 100 off comes
back to within 15 in about 250 reports, and the replica then keeps about
4.5 LSB rms with ``r[k]`` within 8,000 of the channel's, below the 16,384 of
the reset threshold.

The comparison takes the clamped prediction's byte, a 9-bit difference with the
error byte, its magnitude and an 8-bit compare against ``D``, all from
registers in one cycle.

Hold-off
~~~~~~~~

A report measured with the taps before a strobe and compared against ``y`` of
the taps after it steps the replica in a fixed wrong direction. One tap step
at a cursor sample of 2,000 moves the error by 2 to 6 bytes. The far end's
report latency (its measurement, training frame and return path, then the
report FIFO and the dispatcher here) is far longer than the 16 cycles or so
between reports of one lane, so the first report after a strobe is almost always
an old-tap report. Every ``tap_update`` pulse, whether from an update or from a
``TAP`` write, therefore empties the lane's slot and starts a hold-off of
``128 (H + 1)`` cycles, in which the lane's reports are only counted.

``H`` is 4 bits, so the hold-off runs from 128 cycles (116 ns) to 2,048 cycles
(1.85 us). The far end's report latency must fit in it. The array takes a
lane's waiting report ``8G + 1`` cycles before the strobe of that evaluation
(257 at ``C = 16``), so a lane whose taps are being stepped is refined only if
its hold-off has ended by then (interface, Replica and refinement); otherwise
only updates that do not strobe (a converged lane on its revisits) let it
refine. With eight lanes at ``C = 16`` a lane strobes every 2,048 cycles and
takes its report 1,791 cycles after its strobe, so ``H`` up to 12 lets it be
refined and 13 to 15 do not. A lane evaluated alone back to back takes its next
report 23 cycles after its strobe (at ``C = 16``), within any hold-off, so it
is refined only on updates that do not strobe. The reset value ``H = 1`` (256 cycles, 231 ns) covers a far-end report
latency of up to about 220 ns, since the report FIFO and the dispatcher add
about 10 cycles.

``APPLIED_AT_UPDATE`` takes the report count in the first cycle after the
hold-off, so it places the report that waits exactly, and a report dispatched
in the cycle of the pulse belongs to the hold-off and to that count. An update
that does not strobe leaves the slot and the count alone, because the taps the
far end measures with have not changed. Each lane has an 11-bit down-counter on
the ungated clock, and the slot flags moved to the ungated clock, so that a
pulse from a ``TAP`` write empties a slot while the replica regions are shut.
The region of the lane's SRAM is requested from three cycles before the end of
the hold-off, for the count.

Compare without a following lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last group of a lane starts a fixed chain of strobes in the array (final
select, sample and product), and the predictor's settle, sum and close follow it
whether or not another lane starts. The compare and the job's start come at the
10th edge after the lane's last read, the edge at which the new taps are
loaded, for a single lane and for the last lane after ``run`` is cleared as
well. The
array's regional gates stay open for them, because the group reduction's drain
(settle, sum, residual and eye results) keeps the array busy past that edge.
The job register takes ``R`` at that edge, and the compare uses ``D`` from the
same cycle.

Pipeline and loops
------------------

Tap loop
~~~~~~~~

The tap loop runs from the edge at which the replica SRAM takes the lane's last
read address (edge 0) to the edge at which the new taps and the strobe are
loaded into the tap bank (edge 10). The limit is 11 edges, which leaves one edge
spare. An assertion in ``lto`` checks the loop of each lane in each testbench
run.

The budget of a stage is the period less the setup uncertainty, a scan
flip-flop's clock-to-output (about 99 ps) and its setup (about 36 ps), which
leaves 741 ps of logic and wire at SS before the 5% derate. The SRAM stages use
the SRAM's figures.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Unit and place
     - Logic and wire before the edge
   * - 0
     - replica SRAM takes the address of the lane's last read
     - replica SRAM, in its stack
     - 727 ps from the array's address register through the port mux to the
       SRAM pins (50 ps SRAM setup)
   * - 1
     - capture register
     - ``replica_port``, beside the SRAM's pin edge
     - 600 ps after the 240 ps SRAM read
   * - 2
     - newest window slot
     - ``convolution_array``, centre
     - 741 ps, about 95 um of wire from the stack
   * - 3 to 5
     - sample and tap select for pre-1, pre-2, pre-3
     - ``mac_column``
     - 741 ps, 11-position select fed by a 256-bit word fanned out to all
       columns
   * - 4 to 6
     - 16 x 10 products
     - ``mac_column``
     - 741 ps
   * - 5 to 7
     - accumulate, the last at edge 7, with the residuals captured from it
     - ``mac_column``, ``group_reduction``
     - 741 ps
   * - 8
     - tap step and convergence count
     - ``tap_update``
     - 741 ps
   * - 9
     - range, floor and full-scale clamp
     - ``tap_update``
     - 741 ps
   * - 10
     - tap bank and strobe
     - ``tap_bank``, south strip at the lane's pins
     - 741 ps, up to about 100 um from the centre

The residual signs are taken from the last accumulate, and the decision phase
``P`` comes from the lane's previous evaluation, so the step does not wait for
the eye estimate. The array latches the lane's 80-bit tap vector at the start,
and the tap broadcast is not part of the loop. At edge 1 the tap update takes
these start taps from the array, which holds them until the lane's last group
ends at edge 4 or later, and the settings from the registers. It holds both
until the next update, so its candidates and clamp limits come from one value
of each, and a ring write during the update cannot reach them.

Histogram read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A histogram reads a bin at one edge and writes the incremented count at the
next. The SRAM's read data passes through a 32-bit saturating increment straight
to its write data, with 586 ps for the increment and wire (903.5 ps less 27.1 ps
of uncertainty, the 240 ps read and the 50 ps setup). The read and the write use
the clock pin of one SRAM, and no skew enters. The next update of the same lane
reads two edges after the first read and sees the written count without
forwarding, so a lane takes one report every two cycles.

The dispatcher holds a report while its lane's histogram is busy, either with
the previous report's read-modify-write or with a ring access. A ring access
waits for the read-modify-write in progress and then takes the port ahead of
further reports. A read-and-clear uses the same two edges and writes 0.

Replica refinement
~~~~~~~~~~~~~~~~~~

A refinement writes each word of the report's phase in its own read, merge and
write. It reads the word at edge 0 and captures it at edge 1. The capture
register then feeds a merge that moves each of the four samples of the report's
phase by plus or minus ``R``, as its step sign gives, with 16-bit saturation.
The SRAM writes the merged word at edge 2, with 727 ps for the merge and wire.
The port is free at edge 1, where an evaluation read may take it. An evaluation
read that falls on the refinement's read or write edge takes the port, and that
access moves to the next cycle without an evaluation read. The merge uses the
read data only in the cycle after the refinement's own read, and the merged word
is held in the port's write register (256 bits, beside the capture register)
until it is written. Evaluation reads that follow each other, in any number,
move the write but can neither change the held word nor make the merge use
their data, so no minimum read spacing is needed. Two assertions in
``replica_port`` check in every testbench run that the merge follows the
refinement's own read of its word and that the held word and address do not
change while a write is moved. No other access writes the word meanwhile,
because a ring command waits for the refinement in progress. Each evaluation
read thus delays a refinement by one cycle at most.
The queue entry leaves the queue when its word is written. The next word of the
same SRAM is read at the edge after the write at the earliest, so a port writes
at most one refined word every three cycles. With words always waiting, it
writes at least ``(T - E) / 3 - 1`` in ``T`` cycles that hold ``E`` evaluation
reads.

The port serves an evaluation read first, then the word in progress, then a
waiting ring command, then the next word. A ring command thus cannot split a
word's read and write and is not held back by a job. It waits at most for the
word in progress and, for a replica write to the lane under
evaluation, for that lane's last read, at most 276 cycles after the lane's start
at ``C = 16``. That keeps a memory command within the 300 cycles of the
interface document (section Registers). At ``C = 8`` and 12 the last read comes
up to 532 and 364 cycles after the start, beyond that bound.

Error prediction
~~~~~~~~~~~~~~~~

A group's outputs stand in the column accumulators for one cycle, the fourth of
the next group (step 3), which is where the group reduction takes the cursor and
the magnitudes. The predictor sums there, for ``q`` from 0 to ``C/4 - 1`` and
UI ``u = base + q`` other than ``u0`` and below 128, the output ``y[4u + p]``
of the report's phase times the PAM4 level of symbol ``m + u0 - u``. A level is
``2 s_high + s_low``, with ``s_high`` from the symbol's first bit and ``s_low``
from the exclusive or of its two bits, so each UI adds ``+-2y`` and ``+-y``.
The terms are sign-extended to the prediction's 37 bits and enter as ones'
complements, and each missing one takes a free low bit of a carry vector or
the carry-in, as in the group reduction. The ``+-2y`` terms and the ``+-y``
terms each pass a carry-save chain, and two compressors join the chains, so
the group leaves step 3 in carry-save form after ``C/4`` compressor levels. In
step 4 one compressor and a 37-bit prefix adder add it to the prediction, so
no carry runs through a whole word in step 3. ``y`` is taken as 29 bits since
``|y| <= 2^27``, and a lane's prediction stays within 37 bits.

The levels come from the jump-ahead pipeline. In step 6 of each group the
predictor asks for the ``C/4`` symbols from ``m + u0 - base - C/4 + 1`` on,
whose bit pairs are bits 0 to ``C/2 - 1`` of one jumped state. The fifth stage
writes them into a 10-bit level register four edges later, in step 2 of the
next group, one cycle before that group settles and before the following
request overwrites it. A level request takes the pipeline's input, and the job
waits for that cycle.

The lane's first group takes the waiting report in step 5, after the previous
lane's last group has settled in step 3 and been added in step 4. The previous
lane is compared in the same step 5: ``floor(P / 1024)`` is bits 36 to 10 of
``P``, clamped to the error byte and compared within the dead band, and the job
register takes the report's lane, phase, position, cursor UI, direction and
``R`` at that edge. The compare forms ``e - x - D - 1`` and ``x - e - D - 1``
in 10 bits for the byte as it stands (bits 17 to 10) and for both clamped ends,
and the clamp, found from bits 36 to 17, only selects among them, so the
compare is one short adder deep behind the prediction register.

A job issues one word a cycle while its SRAM's queue has fewer than eight
entries reserved (from the issue to the write). The port writes one word every
three cycles, and an evaluation read of the other lane of the SRAM delays it by
one cycle at most, so the 32 writes take at most about
``5 + 32 x 3 + 33 = 134`` cycles beside a lane at ``C = 16`` (about 34 reads),
well within the next lane's 256 cycles. The job register is therefore free when
the next lane is compared, which an assertion in ``replica_update`` checks in
every testbench run. At ``C = 20`` a lane takes 208 cycles and the bound holds
with ring commands on the port as well.

Lane schedule
-------------

Selection and start
~~~~~~~~~~~~~~~~~~~

The sequencer visits the lanes as the interface document describes (section Lane
schedule). The array takes the next lane's start once the current lane has at
most four groups left, and holds it until the current lane's last group ends. A
start taken at least two cycles before the current lane's last group begins lets
the next lane follow with no idle cycle. A later start, or a start into an idle
array, costs one group of 8 cycles in which the array reads the first group's
words.

The sequencer selects the next lane when the current lane has three groups left,
24 cycles before it ends, or at once when the array is idle. A lane that is
still under evaluation is selected again only after its last read.

The sequencer starts the selected lane ``L`` in the first cycle in which all of
these hold:

* ``run`` is set and ``L`` is enabled
* the update of ``L``'s previous evaluation (strobe or no-strobe decision,
  convergence and eye estimate) is complete
* no refinement of ``L`` is in the error predictor, in the job, in the jump-ahead
  pipeline, in its queue or at the port
* the array can take a start

At the start the array takes the lane's taps, cursor UI and decision phase.
When ``run`` is cleared or the selected lane is disabled before its start, the
selection is withdrawn.

A lane evaluated back to back with itself waits for its own update, done at edge
11 after its last read, and for its own refinement, whose 32 writes take about
100 cycles when the predicted error differed from the report's. The array then
spends one group reading the first group's words.

Sweep length
~~~~~~~~~~~~

Lanes that follow each other with their older refinements drained have no idle
cycle between them, so a sweep takes ``64 x ceil(512 / C)`` cycles. The last
column gives the cycles per sweep that remain for waiting before
``sweep_cycles x C`` reaches 33,600.

.. list-table::
   :header-rows: 1

   * - ``C``
     - Groups per lane
     - Cycles per lane
     - Cycles per sweep
     - Sweep x ``C``
     - Cycles to spare
   * - 8
     - 64
     - 512
     - 4,096
     - 32,768
     - 104
   * - 12
     - 43
     - 344
     - 2,752
     - 33,024
     - 48
   * - 16
     - 32
     - 256
     - 2,048
     - 32,768
     - 52
   * - 20
     - 26
     - 208
     - 1,664
     - 33,280
     - 16

At ``C = 16`` a sweep takes 1.85 us and a lane 231 ns.

Queue and FIFO margins
~~~~~~~~~~~~~~~~~~~~~~

``rpt_clk`` runs at half the rate of ``core_clk``. The full report rate is one
report every two core cycles, which is also the rate at which one histogram
takes updates. The dispatcher waits only for a histogram that is busy with the
previous report of the same lane or with a ring access. The FIFO therefore fills
only when one lane's reports come faster than one every two core cycles, or
behind ring accesses to the histograms, and ``rpt_ready`` stays high at the
full rate even with all reports on one lane. The ``workload``, ``histogram`` and
``hot_lane`` runs report the ``rpt_ready`` duty. In the ``workload`` run, with
reports offered at the full rate, spread evenly over the lanes, and every lane
evaluated, ``rpt_ready`` is high at every ``rpt_clk`` edge with a report
offered, at ``C = 16`` (7,387 edges) and at ``C = 8`` (14,684 edges, with ``C``
set in a copy of the sources), and the sweeps keep their length of 2,048 and
4,096 cycles.

A lane refines once for each evaluation that takes a report, one phase at a
time. In a sweep of eight lanes that is eight refinements of 32 words, 256 word
writes shared by four ports, or about 192 of the 2,048 cycles of one port. A
lane's other reports are only counted. The SRAM queue takes the words of one job,
which reserves an entry from the issue to the write and stops at eight, so the
queue cannot overflow, and an assertion in ``replica_update`` checks the count
in every testbench run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Constrained period
     - Setup uncertainty
     - Reaches
   * - ``core_clk``
     - octal TX PLL divider, 53.125 GBd / 48
     - 903.5 ps
     - 27.1 ps
     - all core logic and the 12 SRAMs
   * - ``rpt_clk``
     - RX training-frame decoder, 553.4 MHz within 100 ppm
     - 1,806.8 ps (the partner at +100 ppm)
     - 54.2 ps
     - write side of the report FIFO
   * - ``ring_clk``
     - register ring, 250 MHz
     - 4,000 ps
     - 120 ps
     - ``ring_node``
   * - ``scan_clk``
     - tester, 100 MHz
     - 10,000 ps
     - 300 ps
     - all scan flip-flops in shift mode

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps on each
clock. The three functional clocks are asynchronous to each other. A clock mux
at each functional clock's root (``u_core_clock_mux``, ``u_rpt_clock_mux``,
``u_ring_clock_mux``) selects ``scan_clk`` when ``scan_mode`` is 1.

Regional gates
~~~~~~~~~~~~~~

Sixteen clock gates stand on the ``core_clk`` trunk, one for each region. The
test enable of each gate is ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Open for
   * - ``u_gate_array_west``
     - columns 0 to ``C/2 - 1``, window, prefetch, array control, west half of
       the group reduction, error predictor
     - an evaluation from the selection of its lane to its comparison
   * - ``u_gate_array_east``
     - columns ``C/2`` to ``C - 1``, east half of the group reduction
     - an evaluation from its start to its last accumulate
   * - ``u_gate_update``
     - ``eye_estimator``, ``tap_update``
     - the end of each lane, from the residuals to the completed update, and a
       ``PHASE`` write
   * - ``u_gate_lane_0`` to ``u_gate_lane_7``
     - ``tap_bank`` and ``histogram_lane`` of lane ``L``
     - a report of lane ``L``, a tap load, a ``TAP`` write or a histogram
       command of the lane
   * - ``u_gate_replica_0`` to ``u_gate_replica_3``
     - ``replica_port`` ``k``, refinement queue ``k``, slots and ``APPLIED``
       counters of lanes ``2k`` and ``2k + 1``
     - an evaluation of either lane from its start to its update, a report,
       refinement or ring command on SRAM ``k``, and while queue ``k`` holds an
       entry
   * - ``u_gate_registers``
     - ``register_file``
     - a ring request, a memory command in progress, or an evaluation to count

The sequencer, the dispatcher, the FIFO's read side, the jump-ahead pipeline
with the refinement job, the synchronizers and the gate enable registers stay
ungated. A unit that needs its region computes the request in cycle ``t - 1``.
The sequencer registers the enable at edge ``t``, one flip-flop per gate, and
the gate passes edge ``t + 1``. Each enable is OR-ed with the clocked core
reset, so all gates are open while the core is in reset, and an enable never
changes between clock edges.

Gate enable budget
~~~~~~~~~~~~~~~~~~

A gate on the trunk sees its clock about 170 ps before the leaves, where the
enable register is clocked, and that lead comes out of the enable's cycle. With
the domain's skew the worst lead is about 200 ps, the latest enable register
against the earliest gate. The figures are for RVT cells at SS (``ICGx1`` as the
RTL instantiates it), which the tree's LVT ``ICGx8DC`` improves on.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 903.5
   * - setup uncertainty
     - -27.1
   * - gate's lead on the enable register, worst case
     - -200
   * - clock-to-output of the enable register (``SDFHx1``)
     - -99
   * - one level of decode, the OR with the clocked core reset (``OR2x2``)
     - -53
   * - enable setup of the gate (``ICGx1``)
     - -64
   * - left for the wire and the 5% derate
     - 460

The sequencer stands at the trunk's split. The farthest gate is about 160 um
away along the rows, which takes about 70 ps of repeated wire out of the 460 ps
left.

Crossings
---------

Report FIFO
~~~~~~~~~~~

The FIFO has 16 entries with 5-bit pointers, Gray coded across the crossing,
each passed through a two-stage synchronizer. It stores report bits 25:0,
since bit 26, the error sign, repeats the sign of the error and bits 63:27 are
ignored. ``rpt_ready`` is the only output that is not driven by a register,
because it must fall at once when the report domain enters reset. It is the FIFO's registered full flag gated by the reset
block of the crossing.

Ring handshake
~~~~~~~~~~~~~~

The ring node crosses an access for this node to the core with a four-phase
request and acknowledge, both idle at 0. The address and data stay stable while
the request is high and the read data while the acknowledge is high. Counting
ring edges from the one that takes a packet's header (edge 0):

.. list-table::
   :header-rows: 1

   * - Step
     - Bound
   * - data flit taken at edge 2, request raised at the next edge
     - edge 3
   * - request through two core stages, request captured, address decoded,
       acknowledge raised with the read data
     - at most 5 core cycles (4.5 ns), before edge 5
   * - acknowledge through two ring stages, read data taken into the passing
       packet, request dropped
     - edge 6 or 7
   * - drop through two core stages, acknowledge dropped
     - at most 3 core cycles (2.7 ns), before edge 8
   * - acknowledge drop through two ring stages, handshake idle
     - after edge 8, 9 or 10

Each crossing path adds up to 0.9 ns (section Constraints). The handshake can
stay busy until edge 10 only when the request drops at edge 7 and the paths of
the drop and of the acknowledge's return together take more than about 1.2 ns,
so that the acknowledge's drop reaches the ring node after edge 8. In
simulation of the RTL, without wire delay, it is idle after edge 8 or 9.

A write lands in the gated registers at the core edge after the acknowledge.
Flit 2 leaves at edge 10, three or four edges after its read data is taken, and
the status flit leaves at edge 11. A later request is decided in the cycle after
its data flit is taken, and it is answered busy while the handshake is not idle,
unless the node answers it *in reset*, which takes precedence. A request whose
header follows the previous header by 8 edges or more (a packet between them)
is therefore never busy, with the acknowledge's drop reaching the node about
3.4 ns ahead of the edge that would make it busy. At 4 or 5 edges (no idle flit
or one) it is always busy, and at 6 edges the answer depends on the phase of
``core_clk`` against ``ring_clk``. At 7 edges it can be busy only through the
crossing delays above, so simulation of the RTL never shows it.

Constraints
~~~~~~~~~~~

Each crossing path (Gray pointer bits, request and acknowledge, handshake data,
and the reset and block signals of each crossing) is bounded by a maximum delay
of 0.9 ns without clock latency, with no hold check. The bound is below the
903.5 ps period of the fastest clock on either side. A Gray pointer then changes
at most one bit within any sampling window, and held data settles before the
first synchronizer stage can pass the request.

Resets
------

Synchronizers
~~~~~~~~~~~~~

Each domain has its own active-low reset (``core_rst_n``, ``rpt_rst_n``,
``ring_rst_n``), sampled by a two-stage reset synchronizer in the domain. The
synchronizer has two outputs. The clocked reset rises at the second rising edge
of its clock after the pin falls and falls at the second rising edge after the
pin rises. Every register of the domain resets synchronously from it, apart
from the handshake registers of the crossings and the read data of a ring
access, which follow the reset handshake below. The chip enables of the SRAM
wrappers and the regional gate enables take the clocked reset too, so that
none of them changes between clock edges. An asynchronous assertion could cut
an SRAM write inside the macro's 50 ps setup window, or leave a runt pulse on a
gated clock.

The asynchronous reset is the pin OR-ed with the clocked reset, so it rises at
once and falls at the same edge as the clocked reset. It reaches only the
block requests of the two crossings, which must act at once. ``rpt_rst_n``
itself gates ``rpt_ready``, so that its path to the port is one gate between
the port buffers. While the clocked core reset is high, all regional gates are open and
each SRAM wrapper holds its chip enable low.

Each crossing also carries the reset state of each side into the other domain
through a two-stage synchronizer that passes both the assertion and the release.
A side's reset therefore does not reach the other domain's registers
asynchronously.

Reset handshake
~~~~~~~~~~~~~~~

When side ``A`` of a crossing enters reset, the crossing is reset in this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``A`` blocks its side (``rpt_ready`` low, or no new request or
       acknowledge)
     - at once when ``A``'s reset is asserted
   * - ``B`` samples ``A``'s reset through two stages and blocks its side
     - at most 3 periods of ``B``
   * - ``B`` sees both sides blocked and clears its pointer or handshake state
     - one period of ``B`` later
   * - ``A`` samples ``B``'s block through two stages and clears its side
     - at most 3 periods of ``A`` after ``B`` blocks, or after ``A`` leaves
       reset if that is later, since ``A``'s reset holds the synchronizer clear

No pointer or handshake signal changes while the other side can still act on it.
After both domains leave reset, each side unblocks once it sees the other side
out of reset through its synchronizer. Both pointers and both handshake halves
are then at 0.

In the ring crossing with the core as side ``A`` the first step is split. The
core's block request rises at once and stops new accesses at the ring node, but
the core's logic runs until its clocked reset acts and can still acknowledge the
access in progress at the first two core edges. Two core edges after the last of
them the core marks its block complete (``core_block_complete``), and the ring
node clears its handshake and returns its acknowledge only on that mark. The
acknowledge leaves 1.8 ns ahead of the mark and a crossing path takes at most
0.9 ns, so the ring node's synchronizer passes the acknowledge no later than
the mark, and at the same ring edge in some phases of the two clocks. The
request is still high in the cycle after that edge, so the node takes the read
data and marks the answer accepted there, and the mark clears the handshake at
the next edge. The node answers accepted every access that the core
acknowledged and *in reset* every other. The core writes nothing without its
acknowledge. Its acknowledge and read data registers take no reset, and a
raised acknowledge stays with its read data through the core's reset until the
request falls or the handshake is cleared. An accepted read therefore returns
the register's value from before the reset.

With the ring as side ``A``, the ring node can still launch an access at the
first two ring edges after ``ring_rst_n`` falls. The core sees the ring's block
request before such an access could be acknowledged, so it is never carried out.

Each reset alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome at the ports of each reset alone is given in the interface document
(section Resets).

A core reset alone resets all core registers through the open gates, keeps the
SRAM contents, discards the reports in the FIFO and in the dispatcher, and
blocks both crossings. The report domain sees the block within three ``rpt_clk``
edges and lowers ``rpt_ready``. The ring node answers requests for this node *in
reset* from the first ring edge that sees the block, and the access in progress
as the core acknowledged it.

A report reset alone blocks the FIFO at once on its side. The dispatcher
completes the reports that it has already taken, and the core keeps running.

A ring reset alone discards the flits in the node's pipeline at the third ring
edge, when the clocked reset acts. A request that the core has acknowledged is
carried out there once, and both halves of its handshake return to 0 in the
reset handshake. After the release the node keeps dropping flits until it
samples ``ring_in_valid`` low, the last edge of its reset included, so that it
takes its first flit at a packet boundary. One register holds that state, and
the input valid bit takes the flit only while it is set.

With several resets asserted together, both sides of a crossing block at once,
and each clears when it sees the other blocked, within three periods of its
clock. Resets may be released in any order.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 64 ns, 16 periods of ``ring_clk``, the
slowest functional clock. The longest sequence that a reset must complete is the
reset handshake of the ring crossing with ``ring_clk`` as side ``B``, which
takes four core periods to the core's block complete and four ring periods more
(19.6 ns) to the ring side's clear, while the core side clears within three core
periods after the ring side blocks. The synchronous resets (three edges of each
clock from the fall, 12 ns of ``ring_clk``) and two edges of each gated clock
after them (1.8 ns of ``core_clk``) fall within that time. A pulse of 64 ns is
more than three times the longest sequence and is sampled by each synchronizer
on all three clocks.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Timed
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``rpt_clk``, ``ring_clk`` at their roots
     - all functional paths and ports
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at all three roots, all gates open
     - the chains, ``scan_in`` and ``scan_out``

In shift mode the SRAM wrappers hold their chip enables low, so shifting cannot
write an SRAM. ``scan_mode`` and ``scan_en`` are constant in each mode and are
not timed as data. The registers hold arbitrary values after a shift, and the
chip enables follow the clocked reset once ``scan_mode`` falls, so the resets
are asserted and clocked by ``scan_clk`` before it falls (integration manual,
Scan).

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Port
budgets count from the mean clock arrival at the port registers, which stand
next to their pins. The inside budget is the period less the setup uncertainty
and the outside budget.

Hold at FF keeps at least 6 ps of slack in the block alone, in func and in
shift mode, on top of the 8 ps hold uncertainty. The sign-off command's notes
on closing in this kit report hold inside a block 4 to 6 ps worse in flat
timing at a top level than in the block alone, and this margin covers that.
Setup slack at SS stays positive; where the two conflict, setup comes first
and the hold shortfall is recorded.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
     - Path inside
   * - ``tap_coef``, ``tap_update``
     - ``core_clk``
     - 450 ps output
     - 426.4 ps
     - tap bank register to pin
   * - ``rpt_data``, ``rpt_valid``
     - ``rpt_clk``
     - 810 ps input
     - 942.6 ps
     - pin to input register
   * - ``rpt_ready``
     - ``rpt_clk``
     - 810 ps output
     - 942.6 ps
     - full flag and reset block to pin
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1,600 ps input
     - 2,280 ps
     - pin to input register
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1,600 ps output
     - 2,280 ps
     - output register to pin
   * - ``scan_in``
     - ``scan_clk``, shift mode
     - 3,000 ps input
     - 6,700 ps
     - pin to the first flip-flop of a chain
   * - ``scan_out``
     - ``scan_clk``, shift mode
     - 3,000 ps output
     - 6,700 ps
     - last flip-flop of a chain to pin

The scan budget leaves 70% of the shift period to the tester and the top level,
since a chain's first and last flip-flops can stand anywhere in the core.

The SRAMs have only a typical Liberty view. Read data leaves 218 ps after the
clock edge, which is taken as 240 ps under a 10% derate, and setup and hold at
the pins are 50 ps. Figures that rest on these values are estimates.

Synthesis maps to RVT and LVT cells. SLVT cells are kept for paths that would
otherwise miss timing, within 28% of the cells.

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area, tap cells included and filler and decap
excluded, over the core area less the macro area. It is 56% at the final
database, within half a point. The die is a rectangle at 1.6 to 1 (1.599 to
1.601) with its long side south, and the core lies 2.16 um inside each of its
edges. The aspect is taken at the die, which is what the top level places.

The first estimate, before any synthesis, was for a much smaller block.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
     - Derivation
   * - standard cells
     - about 7,800 um2
     - estimate from the kit's cell sizes after the tree and repair at
       ``C = 16``
   * - replica SRAMs
     - 6,224.4 um2
     - 4 x 33.25 x 46.8 um
   * - histogram SRAMs
     - 2,809.0 um2
     - 8 x 8.36 x 42.0 um
   * - cell rows at 56%
     - 13,928.6 um2
     - 7,800 / 0.56
   * - core
     - 22,962 um2
     - cell rows and macros
   * - core size
     - about 191 x 120 um
     - ``sqrt(1.6 x 22,962) = 191.7`` by 119.8

Release 1.0
^^^^^^^^^^^

Release 1.0's outline followed from the synthesis figures and the growth
measured to routing, and it was fixed at RTL freeze. Run 4 grew the
standard-cell area by 1.12 from the scan netlist to global routing, with the
tree, its hold buffers and the repairs, and the outline used that growth.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized standard cells, frozen RTL
     - 12,120.4 um2
   * - scan flip-flops over plain ones
     - 897.7 um2
   * - expected at the final database, growth 1.12
     - 14,580.3 um2, and 185.1 um2 of taps
   * - macros
     - 9,033.4 um2
   * - core
     - 237.600 x 148.500 um (550 rows), 35,283.6 um2
   * - die, with a 2.16 um margin
     - 241.920 x 152.820 um, 36,970.2 um2
   * - planned utilization
     - 56.2%

The row count was the one nearest the target that leaves the least gap above
each replica stack on the SRAMs' 2.16 um pin grid, and the core width held
1.6:1 at the core, so the die came out at 1.583:1. The netlist then lost about
700 um2 of cells after the freeze without any change to the function: arrays
mapped word by word, dead kept nets removed and carry-save sums. Release 1.0's
final database reached 54.1% (release run, run 14), outside the half point.

Release 1.1
^^^^^^^^^^^

Release 1.1's outline was fixed from release 1.0's measured area, on the same
frozen RTL, with the same flow. The cell area is release 1.0's at its final
database (release run, run 14).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - logic at the final database, release 1.0
     - 14,079.9 um2
   * - taps, release 1.0
     - 112.7 um2
   * - macros
     - 9,033.4 um2
   * - rows
     - 540
   * - core
     - 235.872 x 145.800 um (540 rows of 0.27 um, 4,368 sites of 0.054 um),
       34,390.1 um2
   * - die, with a 2.16 um margin
     - 240.192 x 150.120 um, 36,057.6 um2, 1.600:1
   * - utilization at release 1.0's cell area
     - 14,192.6 / (34,390.1 - 9,033.4) = 55.97%

The die height is ``0.27 R + 4.32`` um for ``R`` rows, and the core width is
``1.6 (0.27 R + 4.32) - 4.32`` um, snapped to whole sites. The row count is
even, so that the core's south and north edges both carry a VSS rail. At 538
rows the same cell area gives 56.54% and at 542 rows 55.42%, so 540 is the
only even row count inside the half point. The taps follow the rows and come
to about 111 um2 at 540.

The upper replica SRAMs stand on the SRAMs' 2.16 um pin grid at y = 99.36 um,
1.80 um under the core's north edge. The strip under the stacks is then
49.68 um tall (180 rows under the halo), against 196 rows in release 1.0.

Run 15, release 1.1's closure run, reached 56.0% at its final database
(14,079.5 um2 of logic and 110.4 um2 of taps), and run 19, on the repaired
RTL, 56.1% (14,120.7 um2 and 110.4 um2).

Macros
~~~~~~

The macros' signal pins lie on their west edge in R0. Each macro keeps a halo
of 2.16 um (eight rows) on each side, and macros use only R0, MY, MX or R180.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Place
   * - replica SRAMs 0 and 1
     - MY
     - west stack, against the west edge from the north edge down, pins facing
       the centre
   * - replica SRAMs 2 and 3
     - R0
     - east stack, against the east edge from the north edge down, pins facing
       the centre
   * - histogram SRAMs of even lanes
     - MY
     - north row between the stacks, in lane order west to east
   * - histogram SRAMs of odd lanes
     - R0
     - north row, each east of the even lane before it, the two pin edges
       facing each other across a channel of 8.64 um

The stacks are 95.8 um tall with the halo between their two macros and stand
against the north edge, which leaves a strip of about 50 um for cells below them
along the south edge (Outline). The read data
of each lane pair crosses less than half the core width to the window. The four
histogram pairs are spread evenly over the 125 um between the stacks, and each
pair's channel holds its two ``histogram_lane`` wrappers.

Units and pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
   * - ``convolution_array``, ``mac_column``, ``group_reduction``
     - centre, under the histogram row, window in the middle with the west
       columns on its west and the east columns on its east
   * - ``sequencer``, ``eye_estimator``, ``tap_update``
     - south of the window, at the trunk's split
   * - ``replica_port`` ``k``
     - beside the pin edge of SRAM ``k``
   * - ``replica_update``
     - between the report receiver and the array, with each refinement queue
       beside its port
   * - ``histogram_lane`` ``L``
     - in its pair's channel in the north row
   * - ``tap_bank`` ``L``
     - south strip, in lane ``L``'s slot against its pins
   * - ``report_receiver``, ``report_dispatch``
     - south-west corner, at the report pins
   * - ``ring_node``, ``register_file``
     - south-east corner, at the ring pins

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - south
     - ``tap_coef``, ``tap_update``
     - M5
     - 81 pins of lane ``L`` in slot ``L``, one eighth of the die width
       (30.024 um in release 1.1), lanes 0 to 7 west to east
   * - south, middle
     - ``core_clk``, ``core_rst_n``
     - M5
     - between the slots of lanes 3 and 4
   * - west, lower part
     - ``rpt_*`` (68 pins)
     - M4
     - below the west stack
   * - east, lower part
     - ``ring_*`` (36 pins)
     - M4
     - below the east stack
   * - north
     - ``scan_*`` (35 pins)
     - M5
     - between the histogram pairs

Signals route on M1 to M7.

Clock tree
----------

``core_clk`` enters at the middle of the south edge and passes its clock mux
beside the pin. A root buffer beside the mux drives one wire north to the top
buffer of the trunk, and three trunk levels below it each split their taps four
ways by count, so that every tap sits at the same depth. Each regional gate
stands at its tap, the centre of the flip-flops and SRAM clock pins that it
drives. A region is split into parts of at most 128 sinks and 30 um, each served
by a copy of its gate (``ICGx8DC``) at the part's centre, and a part that is
small but spread wide is split down to 8 sinks (278 gate instances on run 10's
placement). The copies share the enable.

The ungated leaves (the sequencer, the dispatcher, the FIFO's read side, the
jump-ahead pipeline and the synchronizers, 839 in run 5)
are gathered by location into groups of the same size limits, and each group
hangs from a trunk tap of its own through a buffer that stands where a gate
would. Below every tap one level of leaf buffers serves clusters of at most 32
sinks within 15 um. The SRAM clock pins are clustered with the flip-flops of
their region, so an SRAM is clocked with its region and not on a macro tree.
No clock cell stands on a macro or its halo.

Every clock buffer takes its size from its load, pins and wire: ``BUFx12f``
below 30 fF, ``BUFx16f`` below 60 fF and ``BUFx24`` above, so that the buffers
of one level have about the same delay. Skew then follows from the structure,
and no tap is padded. The trunk's wires, from the clock mux to the taps, have a
non-default rule of twice the spacing at the default width. Clock wires are
estimated on M5, where they are routed. The tree builder builds only the
``rpt_clk`` and ``ring_clk`` trees.

Insertion and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion and skew are the late arrivals at SS with the 5% derate applied,
taken from the clock pin to each flip-flop and SRAM clock pin. The segments below
were measured on run 9's tree of the earlier structure (two trunk levels, local
trees from the tree builder and pads), with clock wires at the kit's default
resistance. They show where the present structure takes its time from.

.. list-table::
   :header-rows: 1

   * - Segment, run 9 tree
     - Insertion (ps), median
   * - pin, port wire and clock mux
     - 30.8
   * - root buffer and its wire to the first trunk level
     - 32.8 and 86.0
   * - first trunk level and its wire
     - 55.1 and 16.3
   * - second trunk level and its wire
     - 34.6 and 4.7
   * - pads
     - 33.8
   * - regional gate (``ICGx4``)
     - 23.6
   * - local tree, gate to latest leaf
     - 107.7

The root wire, the two-level local trees and the pads took most of it. The
present structure gives the long wire a buffer of its own at its far end, puts
one level of leaf buffers in place of the local trees and needs no pads. On run
10's placement, after the tree's repair and with the kit's default wire
resistance, it measured 397.4 ps of insertion and 79.3 ps of skew (the earlier
structure on run 9: 440.5 ps and 85.8 ps). With clock wires on M5, as they are
routed, insertion read 351.9 ps at the tree stage. The 350 ps limit is
therefore not met by the structure alone, and the routed and extracted trunk
decides the remainder.

.. list-table::
   :header-rows: 1

   * - Target at SS
     - Limit
     - Measured
   * - insertion, pin to each flip-flop and SRAM clock pin, gates included
     - 350 ps
     - 397.4 ps at the tree stage, as measured above
   * - skew over the whole ``core_clk`` domain
     - 80 ps
     - 79.3 ps at the tree stage, from one balanced trunk and one leaf level
   * - ``core_clk`` flip-flops behind a regional gate
     - at least 85%
     - about 93% in run 5 (10,738 of 11,577)

The ``rpt_clk`` and ``ring_clk`` trees are small local trees in the south-west
and south-east corners. A per-region report at SS gives pin to gate, gate to
leaf and skew.

Power grid
----------

The grid has M1 and M2 rails along the rows and vertical M9 straps over the
core, with single-cut via stacks from M2 to M9 where the straps cross the rails.
Over each SRAM a macro grid of M5 straps ties the macro's horizontal M4 supply
stripes and is stacked up to horizontal M8 straps and the M9 straps. M8 has
straps only over the SRAMs. M2 to M7 carry signals outside the rails, the via
stacks and the macro grids. The block is fed through its M9 straps.

The M9 straps are 0.8 um wide and come in VDD and VSS pairs at a pitch of
5.4 um, VSS 2.7 um west of each VDD strap. The pattern is centred on the
core, so that both supplies have the same number of straps over the whole
core width: 44 each in release 1.1 (design review, D1).

Static drop is judged at SS. The block is one level and takes the whole 3%
limit on each rail.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - supply at SS
     - 0.63 V
   * - static drop limit per rail
     - 3%, 18.9 mV
   * - 64x256 SRAM
     - 6 mW, 9.5 mA each, 38.1 mA for four
   * - 256x32 SRAM
     - 2 mW, 3.2 mA each, 25.4 mA for eight
   * - standard cells
     - from the activity of the ``workload`` run

Test
----

Sixteen scan chains are stitched by location after global placement. Fourteen
balanced chains hold the ``core_clk`` flip-flops, one the ``rpt_clk`` flip-flops
and one the ``ring_clk`` flip-flops, so no chain crosses a domain and no lockup
latch is needed. From the counts under Area by unit, a core chain holds about
770 flip-flops, the report chain about 464 and the ring chain about 200, and a
load takes about 7.7 us of ``scan_clk``. ASAP7's scan flip-flop has only a QN
output, so the chains invert. The six reset synchronizer flip-flops stay off the
chains, and no chain ends on the first stage of a synchronizer.

Area by unit
------------

The expected flip-flop counts at ``C = 16`` follow from the registers that each
unit needs. The synthesized cell counts and areas by unit are recorded in the
run records.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Flip-flops
   * - ``convolution_array``
     - window 4 x 256, prefetch 3 x 256, taps of the current and the pending
       lane 2 x 80, group control and read tags about 110
     - 2,060
   * - ``mac_column`` (16)
     - sample 16, product 26, accumulator 32 each, select and tap copies about
       40 in all
     - 1,224
   * - ``group_reduction``
     - ``r[k]`` 8 x 32, ``A(p)`` 4 x 32, ``ISI`` 4 x 40, group sums 4 x 35,
       capture plan about 48
     - 732
   * - ``replica_port`` (4)
     - capture 256, write word 256, merge phase and steps 24, control about 16,
       each
     - 2,208
   * - ``replica_update``
     - slots 8 x 24, jump-ahead about 4 x 40 and levels 10, job 36,
       refinement queues 4 x 8 x 19 with pointers and reservations 48,
       ``APPLIED`` and ``APPLIED_AT_UPDATE`` 16 x 16, hold-off counters
       8 x 11 and their ends 8, lane flags 16
     - 1,430
   * - ``error_predictor``
     - report 34 and its phase select 4, group sum 32, prediction 37, group
       plan and strobes 8
     - 115
   * - ``report_dispatch``
     - report fields and state
     - 36
   * - ``report_receiver``, ``rpt_clk`` side
     - input 26, FIFO 16 x 26, pointers 10, synchronizers and reset handshake
       about 12
     - 464
   * - ``report_receiver``, ``core_clk`` side
     - output 26, pointers 10, synchronizers and reset handshake about 23
     - 59
   * - ``sequencer``
     - sweep count 16, gate enables 16, lane state about 38
     - 70
   * - ``eye_estimator``
     - ``H(p)`` 4 x 44, eye height 8 x 16, width 8 x 3, phase 8 x 2, control
       about 17
     - 361
   * - ``tap_update``
     - old taps 80, stepped taps and magnitudes 160, lowered, raised and held
       candidates with magnitudes 480, limited taps and magnitudes 160, new taps
       80, configuration 73, convergence counts 8 x 4, sums and control about 62
     - 1,127
   * - ``histogram_lane`` (8)
     - bin address 8 and control about 5, each
     - 104
   * - ``tap_bank`` (8)
     - 640 tap bits and 8 strobes
     - 648
   * - ``register_file``
     - configuration 78, memory command 14, histogram 32, staging 256, cursor
       UI 8 x 7, evaluation counts 8 x 16, handshake about 52
     - 616
   * - ``ring_node``
     - forwarding 8 x 17, address 16, data 16, read data 16, decode,
       handshake and synchronizers about 16
     - 200
   * - reset synchronizers (3)
     - two stages each
     - 6

The total is about 11,460 flip-flops, of which 10,790 are on ``core_clk``, 466
on ``rpt_clk`` and 202 on ``ring_clk``. That is about 19% above the 9,600
behind the cell estimate, mostly for the write registers of the replica ports
and for the clamp candidates that the tap update registers so that its clamp
stage only selects. At 0.3645 um2 for ``SDFHx1`` the flip-flops take about
4,180 um2, more than half of the 7,800 um2. The ungated ``core_clk``
flip-flops are the sequencer, the dispatcher, the FIFO's read side, the
jump-ahead pipeline with the refinement job, the slot flags and hold-off
counters, the synchronizers and the flag that starts the tap update, about 550
in all. The 12 SRAMs take 9,033.4 um2.

Refinement by error prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at ``C = 16`` (``make synth``) before and after the refinement against
the predicted error gives the units below; the other units moved by less than
5 um2. The predictor takes 336.1 um2, of which 115 flip-flops, and the slots
and the job take less than the hold queue, its parking and the word counters
that they replace.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flip-flops before
     - Flip-flops after
     - Area before (um2)
     - Area after (um2)
   * - ``convolution_array`` with ``error_predictor``
     - 35,111
     - 37,792
     - 4,775
     - 4,890
     - 4,839.8
     - 5,138.2
   * - ``replica_update``
     - 8,761
     - 6,169
     - 1,504
     - 1,229
     - 1,188.1
     - 875.2
   * - ``report_dispatch``
     - 183
     - 115
     - 45
     - 36
     - 25.4
     - 15.7
   * - ``report_receiver``
     - 2,349
     - 2,273
     - 547
     - 529
     - 333.4
     - 322.4
   * - block
     - 88,438
     - 88,486
     - 12,688
     - 12,501
     - 11,659.0
     - 11,624.9

Cursor, dead band and hold-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at ``C = 16`` (``make synth``) before and after the cursor mark, the
dead band and the hold-off gives the units below; the other units moved by less
than 5 um2. Of the 207 flip-flops added to ``replica_update``, 96 hold the
cursor mark in the queue entries, 96 the hold-off counters and their ends, and
15 the mark in the jump-ahead stages.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flip-flops before
     - Flip-flops after
     - Area before (um2)
     - Area after (um2)
   * - ``replica_update``
     - 6,170
     - 7,014
     - 1,229
     - 1,436
     - 873.7
     - 1,003.7
   * - ``register_file``
     - 5,049
     - 5,205
     - 689
     - 701
     - 665.8
     - 681.0
   * - ``convolution_array`` with ``error_predictor``
     - 37,852
     - 37,933
     - 4,890
     - 4,890
     - 5,139.2
     - 5,145.9
   * - block
     - 87,982
     - 89,080
     - 12,506
     - 12,737
     - 11,565.2
     - 11,720.0

Planned size
~~~~~~~~~~~~

The requirements estimate about 50,000 instances. At 16 columns synthesis gives
about 100,000 cells (96,025 in run 5 and 96,388 in run 8), so the plan is
corrected to about 100,000 cells at synthesis, with a ceiling of 200,000 cells
in the final database. Three causes account for the difference.

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells at synthesis (run 8)
   * - window select and sample broadcast: each column picks its 16-bit sample
       from 11 positions of the 1,024-bit window, and the 256-bit word reaches
       every column
     - 22,608 in the 16 columns and 8,402 more in the array outside the
       columns and the reduction
   * - an inverter behind every flip-flop, since the kit's flip-flops without
       a scan input have only a QN output
     - about 12,700 (13,050 inverters for 12,682 flip-flops)
   * - hold buffers, added at the tree and at routing
     - none at synthesis, 8,155 at the tree in run 5

The array stays at 16 columns, which is the requirements' plan. At 8 columns a
sweep takes about twice as long, the design projects about 86,000 cells, and
each lane is refined half as often.
