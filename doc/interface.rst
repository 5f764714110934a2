Interface of lto
================

``lto`` drives the transmit FIR taps of eight PAM4 lanes from far-end training
reports. This document gives everything that is visible at the ports and in the
registers, and the outcome wherever two requests can meet on one address or
resource. Figures that a testbench needs are stated once, here. The evaluation
arithmetic and the pipeline are derived in the specification.

Ports
-----

Every output is driven by a register, except ``rpt_ready`` (see Report port)
and ``scan_out`` while the chains are not stitched (tied low).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south, middle
     - main clock, 903.5 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, middle
     - core domain reset, active low
   * - ``tap_coef``
     - out
     - 640
     - core_clk
     - south
     - tap ``i`` of lane ``L`` at bits ``80L + 10i + 9`` down to ``80L + 10i``,
       two's complement, ``i = k + 3`` for tap ``k`` from pre-3 (``i = 0``) to
       post-4 (``i = 7``); the main tap is ``i = 3``
   * - ``tap_update``
     - out
     - 8
     - core_clk
     - south
     - bit ``L`` is high for exactly one cycle, in the cycle in which lane
       ``L``'s new taps first appear on ``tap_coef``
   * - ``rpt_clk``
     - in
     - 1
     -
     - west
     - report clock, 553.4 MHz within 100 ppm
   * - ``rpt_rst_n``
     - in
     - 1
     - async
     - west
     - report domain reset, active low
   * - ``rpt_data``
     - in
     - 64
     - rpt_clk
     - west
     - one training report
   * - ``rpt_valid``
     - in
     - 1
     - rpt_clk
     - west
     - ``rpt_data`` holds a report
   * - ``rpt_ready``
     - out
     - 1
     - rpt_clk
     - west
     - a report is taken at a rising edge of ``rpt_clk`` where ``rpt_valid``
       and ``rpt_ready`` are both high
   * - ``ring_clk``
     - in
     - 1
     -
     - east
     - register ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - ring domain reset, active low
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - east
     - flit from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - east
     - ``ring_in_data`` holds a flit
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - east
     - flit to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - east
     - ``ring_out_data`` holds a flit
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 selects ``scan_clk`` at every clock root and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - north
     - chain outputs

In functional mode ``scan_mode`` and ``scan_en`` are held at 0.

Resets
------

Each domain has its own active-low reset, which a two-stage synchronizer in
the domain samples. The registers of the domain take the reset at the third
rising edge of its clock after the pin falls, and the domain leaves reset on the
second rising edge after the pin rises. A pin that changes within the setup
window of the synchronizer's first stage can add one edge to either figure.
Until then the domain runs on, and each SRAM access is made or not made as a
whole at a clock edge. A histogram increment or refinement still in progress at
the third edge is dropped, and its word keeps its old content. Only
``rpt_ready`` and the block requests of the crossings follow the pin at once.
The third rising edge after the pin rises is the first at which the ring node
can take a flit, and a report is taken only once ``rpt_ready`` has risen, as
given below.

Each reset must be held low for at least 64 ns, which is 16 periods of
``ring_clk``, the slowest functional clock. That length covers the reset
synchronizers, two edges of every gated clock, and the round trip of the reset
handshake across the slowest crossing below.

From the third rising edge of ``core_clk`` after ``core_rst_n`` falls until the
core leaves reset, every regional clock gate is held open and no SRAM is
accessed.

Each crossing (the report FIFO and the ring handshake) resets both of its sides
together, in this order. The domain that enters reset blocks its side at once.
The other domain learns of the reset through a two-stage synchronizer, blocks
its side, and returns that fact through another synchronizer. Only when a side
sees both sides blocked does it clear its pointers or handshake state. No
pointer or handshake signal therefore changes while the other side can still
act on it.

In the ring handshake the block of the core stops new accesses at once, but
the core can still acknowledge the access in progress at the first two
``core_clk`` edges after ``core_rst_n`` falls. The core marks its side blocked
two edges after the last of them. The ring node sees the acknowledge no later
than that mark, and in some phases of the clocks at the same ``ring_clk``
edge. In both cases it answers the access accepted and takes the read data
before it clears the handshake. The core holds a raised acknowledge and its
read data through its reset until the ring node has taken them, so an
accepted read returns the value that the register held before the reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``core_rst_n``
     - Every core register returns to its reset value: registers, taps (all
       zero), lane state, the histograms' increments and commands in progress,
       waiting reports and refinements. SRAM contents are kept, the histogram
       bins and the replica words among them. The acknowledge and read data of
       a ring access are held as given above. Reports in the FIFO and not yet
       dispatched are discarded. A ring request in progress is answered
       accepted if the core acknowledged it, and *in reset* otherwise, in which
       case nothing was done. The reset undoes an accepted write to a register,
       and abandons a memory command that has not finished, so its SRAM access
       is done in full or not at all. ``tap_coef`` and ``tap_update`` keep to
       their normal rules up to the second rising edge of ``core_clk`` after
       the fall. From the third edge ``tap_coef`` reads zero and ``tap_update``
       stays low.
   * - ``rpt_rst_n``
     - ``rpt_ready`` falls at once. The FIFO is emptied on both sides.
       Reports already dispatched are completed. The core keeps running.
   * - ``ring_rst_n``
     - ``ring_out_valid`` falls at the third ``ring_clk`` edge after
       ``ring_rst_n`` falls, and the flits then inside the node are discarded.
       A request that the core acknowledged is carried out there, and its
       answer is lost with the packet unless its status flit had left. A lost
       answer therefore does not show whether the access was done. The
       discarded flits leave with ``ring_out_valid`` low and carry no answer.
       After the release the node drops flits until ``ring_in_valid`` has
       been low, as given in Register ring, so packets that run on through the
       release without a gap are neither answered nor forwarded.

``rpt_ready`` is low while the report domain is in reset, and falls within
three ``rpt_clk`` edges after ``core_rst_n`` falls. A report taken in those
edges is discarded. After both domains leave reset, ``rpt_ready`` rises once the
synchronizers have passed the release, at most six ``rpt_clk`` edges after the
later reset pin rises. The ring node answers every request for this node with
status *in reset* (not accepted) from the assertion of either ring or core reset
until both have been released and synchronized. A request whose data flit is
taken four or more ``ring_clk`` edges after the later reset pin rises is not
answered in reset.

Report port
-----------

A report is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - lane
     - lane ``L`` of the report
   * - 4:3
     - phase
     - sampling phase ``p``, 0 to 3
   * - 17:5
     - position
     - ``m``, the PRBS13Q symbol index of the decided symbol, 0 to 8190; 8191
       is taken as 0
   * - 25:18
     - error
     - slicer error ``E`` of the far end as ``floor(E / 1024)``, saturated to
       -128 to 127, in units of the equalized pulse ``y``
   * - 26
     - error sign
     - 1 when the error is negative; not used
   * - 63:27
     -
     - ignored

Every report taken is counted in its lane's histogram and in its lane's
``APPLIED`` register, and a report that waits for its lane's next evaluation
refines the lane's replica (section Replica and refinement). ``rpt_ready``
falls only when the FIFO is full, and the FIFO fills only when the dispatcher
waits on a histogram that is busy with the previous report of the same lane or
with a ring access.

Histogram
---------

Each lane has 256 bins of 32 bits. A report increments bin ``error + 128``
(the error byte with its top bit inverted). A count saturates at
``2^32 - 1``. A histogram takes one report every two cycles. A ring access to
a histogram waits for the read-modify-write in progress and then takes the port
ahead of further reports. A read-and-clear and an update of the same bin are
ordered as they reach the port, so the update is counted either in the value
that is read, or in the cleared bin, never lost and never counted twice.

Replica and refinement
----------------------

The replica of lane ``L`` holds 512 signed 16-bit samples ``h[n]``,
``n = 4u + p`` for UI ``u`` from 0 to 127 and phase ``p``. Word ``w`` of the lane
(0 to 31) holds samples ``16w`` to ``16w + 15``, sample ``16w + j`` in bits
``16j + 15`` to ``16j``. Lanes ``2k`` and ``2k + 1`` share replica SRAM ``k``.

The local copy of the PRBS13 sequence is ``b[i] = b[i-1] xor b[i-2] xor b[i-12]
xor b[i-13]`` with ``b[0]`` to ``b[12]`` equal to 1, of period 8191. PRBS13Q
symbol ``q`` takes bits ``b[2q mod 8191]`` (most significant) and
``b[(2q + 1) mod 8191]``, Gray coded, so its sign ``s(q)`` is +1 when
``b[2q mod 8191]`` is 1 and -1 otherwise.

Each lane has one slot for a waiting report. A report taken while its lane's
slot is empty waits there, and any other report of the lane refines nothing. The
array takes the waiting report in the sixth cycle of an evaluation's first
group, and the slot is then empty again.

Every ``tap_update`` pulse of a lane, from an update or from a ``TAP`` write,
empties the lane's slot and starts a hold-off of ``128 (H + 1)`` cycles of
``core_clk``, counted from the cycle of the pulse, with ``H`` the hold-off
field as it stands at the pulse. A report of the lane dispatched in the
hold-off, including one in the cycle of the pulse, is counted and does not
wait. A pulse within a hold-off starts it again. ``APPLIED_AT_UPDATE`` takes
``APPLIED`` in the cycle after the hold-off, before any report of that cycle
is counted. The report that waits is therefore the one whose place among the
lane's reports is ``APPLIED_AT_UPDATE`` (counting from 0), and it refines at
the lane's next evaluation if it was taken before that evaluation's first
group. An update that does not strobe (a converged lane) changes neither the
slot nor ``APPLIED_AT_UPDATE``. The hold-off must cover the far end's report
latency, from the taps' arrival at the pins to the report's arrival at
``rpt_data``, so that the report that waits was measured with the lane's
current taps. A lane whose taps are being stepped is refined only if
``128 (H + 1)`` is less than the time from its strobe to its next strobe less
``8 * ceil(512 / C) + 1`` cycles, so not when it is evaluated alone, and at
``C = 16`` with the reset ``H`` only when at least three lanes are evaluated.

After the evaluation that took it, the report (phase ``p``, position ``m``,
error byte ``e``) refines the replica against that evaluation's equalized pulse
``y`` and the lane's cursor UI ``u0``. The predicted error is

    ``P = sum over u from 0 to 127, u not u0, of y[4u + p] * a((m + u0 - u) mod
    8191)``,

where ``a(q)`` is the PAM4 level of symbol ``q``: -3, -1, +1 and +3 for the
bit pairs 00, 01, 11 and 10. With the difference
``d = e - min(max(floor(P / 1024), -128), 127)``, a report with ``|d| <= D``
leaves the replica unchanged, where ``D`` is the dead band. Otherwise every
sample of the report's phase but the cursor's, ``h[4u + p]`` for ``u`` from 0
to 127 other than ``u0``, moves by ``R * sign(d) * s((m + u0 - u) mod 8191)``
and saturates to the 16-bit range, where ``R`` is the replica step. ``R`` and
``D`` are the values that the registers hold in the cycle before the 10th
``core_clk`` edge after the evaluation's last replica read takes its address,
the edge at which the new taps are loaded. A replica step of 0 refines
nothing.

The far end's slicer reference tracks the cursor, so its error holds no term of
the cursor UI, and the refinement never moves ``h[4u0 + p]``. The cursor
samples keep the values written over the ring, and ``A(p)`` is taken from them.

A step moves 127 samples by ``R`` with the signs of the report's symbols, which
changes the error that later reports predict by about
``R * sqrt(635 * Q) / 1024`` error bytes rms, where ``Q`` is the sum of the
squared taps. That is about ``10 R`` at a main tap of 400. A replica settles
only when ``D`` is at least four times that figure, about ``40 R`` at a main
tap of 400, and below it each step sets off more steps. ``D`` is at most 255,
so ``R`` above 6 settles only with a smaller sum of squared taps. A sample off
by ``x`` comes back until ``3 c[0] |x| / 1024`` falls within ``D``. The error
byte must be floored like the prediction. A far end that rounds to nearest
differs by one byte on about half of its reports, which only a ``D`` of at
least 1 absorbs.

The prediction covers ``y`` at UIs 0 to 127 only. The far end also sees ``y``
at UIs -3 to -1 (pre-taps acting on UIs 0 to 2) and 128 to 131 (post-taps
acting on UIs 124 to 127), and the response beyond the replica's 128 UIs
reaches neither side. An exact replica is left unchanged only when three times
the sum of ``|y[4u + p]|`` over those seven UIs, together with the far end's
error from any response outside UIs 0 to 127, stays within ``1024 D``. The
cursor UI must therefore be placed so that the response is negligible at UIs 0
to 2 and 124 to 127 and beyond. For example, ``u0 = 123`` with ``h`` of 2000,
500, 150, 60 and 20 at UIs 123 to 127 and post-taps -100, -30, -20 and -10
gives ``y`` of -11,800, -3,300, -1,000 and -200 at UIs 128 to 131, up to
48 error bytes, and such a placement steps an exact replica on about half of
its reports unless ``D`` is at least 48.

The 32 words of a refinement are written back in order from word 0, each as a
whole word, within 300 cycles after the evaluation's last replica read. A core
reset that cuts a refinement leaves the words written before it stepped and the
others unchanged. An evaluation sees every refinement of the lane's earlier
evaluations and none of its own, because a lane starts only once its previous
refinement is written. A refinement's read and write of a word are atomic
against a ring write of that SRAM. A ring write (replica write command) and a
refinement of the same word are ordered as they reach the port, and the word
then holds either the ring data, or the ring data with the refinement's step
applied. The refined old word is never left. A ring replica write to the lane
under evaluation waits for the evaluation's last read.

Evaluation and tap update
-------------------------

An evaluation of lane ``L`` computes the equalized pulse

    ``y[n] = sum over k from -3 to 4 of c[k] * h[n - 4k]``, with ``h`` outside
    0 to 511 taken as 0,

for ``n`` from 0 to 511, with the lane's taps ``c[k]`` as they stood when the
evaluation started. From ``y``, with the lane's cursor UI ``u0`` and its
decision phase ``P``:

* ``A(p) = y[4u0 + p]``, the main cursor at phase ``p``;
* ``ISI(p)``, the sum of ``|y[4u + p]|`` over every ``u`` other than ``u0``;
* ``r[k] = y[4(u0 + k) + P]`` for ``k`` other than 0, and
  ``r[0] = A(P) - 256 * CURSOR_TARGET``.

Convergence is decided first. The evaluation is *under threshold* when
``|r[k]| < 256 * CONVERGE_THRESHOLD`` for every ``k`` other than 0. The lane's
count of consecutive evaluations under threshold then becomes its old value
plus one (at most 15), or 0. The lane is converged while that count is at least
``E``, the evaluations needed (0 counts as 1). A converged lane's taps are not
changed and ``tap_update`` does not pulse.

Otherwise the taps are stepped and clamped, and ``tap_update`` pulses even when
they are unchanged. With ``S`` the tap step, ``G`` the main-tap floor and
``F' = max(FULL_SCALE, G)``:

1. ``s[k] = c[k] - S * sign(r[k])``, limited to -512 to 511, where
   ``sign(0) = 0``; then ``s[0]`` is raised to ``G`` if below it.
2. With ``Ns``, the sum of ``|s[k]|`` over ``k`` other than 0: if
   ``s[0] + Ns <= F'``, the new taps are ``s``.
3. Otherwise, if ``Ns <= F' - G``, the new taps are ``s`` with the main tap
   ``F' - Ns``.
4. Otherwise the non-main steps are withheld. With ``No``, the sum of
   ``|c[k]|`` over ``k`` other than 0: if ``No <= F' - G``, the new taps are
   the old non-main taps and the main tap ``min(s[0], F' - No)``.
5. Otherwise each old non-main tap is limited to ``-B`` to ``B`` with
   ``B = floor((F' - G) / 8)``, and the main tap is ``min(s[0], F' - Nb)``,
   with ``Nb`` the sum of the limited magnitudes.

So at every strobe the main tap is at least ``G`` and the sum of tap
magnitudes is at most ``F'``. The new taps reach ``tap_coef`` at most 11
``core_clk`` edges after the evaluation's last replica read takes its address.

An update uses the values that ``FULL_SCALE``, ``MAIN_FLOOR``,
``CURSOR_TARGET``, ``CONVERGE_THRESHOLD`` and ``S`` hold in the cycle after the
evaluation's last replica read takes its address, one value of each for the
whole update. A write to one of them therefore takes effect at the first update
of each lane whose last read comes after it. A write that lands with the load
of the new taps or later is not used by that update, and one that lands more
than 11 edges before the load is. A new ``E`` applies at once, and a new ``N``
within ``N + 1`` sweeps.

The eye estimator takes ``H(p) = A(p) - 3 * ISI(p)`` for each phase, the eye
width as the number of phases with ``H(p) > 0``, and the best phase as the
``p`` of the largest ``H(p)`` (the lowest on a tie). The best phase becomes the
lane's decision phase ``P`` for its next evaluation.

Lane schedule
-------------

While ``run`` is set, the sequencer runs sweeps. A sweep visits lanes 0 to 7 in
order and evaluates each enabled lane that is not converged, and on every sweep
whose index is a multiple of ``N`` (the revisit period, 0 for never) also each
enabled converged lane. Sweeps are numbered from 0 when ``run`` changes from 0
to 1. A lane is started only after its previous update (strobe, convergence
decision and eye estimate) is complete and the refinement of its previous
evaluation is written. One lane takes ``8 * ceil(512 / C)`` cycles with ``C``
MAC columns, and lanes follow each other with no idle cycle when their
refinements have drained, so a sweep of eight lanes takes ``64 * ceil(512 / C)``
cycles (2,048 at ``C = 16``) plus the lane overhead derived in the
specification.

A sweep passes a lane that it does not evaluate in one cycle, once any update
of that lane in progress is complete. A lane enabled while ``run`` is set counts
as enabled from the first sweep that reaches it after the write. A sweep that
evaluates no lane and meets no update in progress takes eight cycles and counts
in ``SWEEP_COUNT``.

Clearing ``run`` lets every evaluation already started finish, which can include
the next lane's, and starts no other.

Register ring
-------------

The ring carries packets of four consecutive valid flits. The node counts
valid flits modulo 4, and a cycle without ``ring_in_valid`` restarts the count.
Every flit leaves on ``ring_out_data`` exactly 8 ``ring_clk`` edges after it was
taken from ``ring_in_data``, with ``ring_out_valid`` high.

Out of reset the node starts at a packet boundary. It takes no flit until it
has sampled ``ring_in_valid`` low at a rising edge of ``ring_clk``, the second
edge after ``ring_rst_n`` rises being the earliest that counts, and it takes
the flits from the next edge on. A flit that arrives before that is dropped,
so it is neither answered nor forwarded, and ``ring_out_valid`` stays low 8
edges later. When the ring is idle across the release, the first flit is
taken at the third edge after ``ring_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Sent
     - Changed by this node, when it answers
   * - 0, header
     - 15 request, 14 write, 13:8 hops, 7:0 tag
     - request 1; hops is the number of nodes to pass
     - request cleared; a request with hops not 0 leaves with hops minus 1
   * - 1, address
     - 15:0 register address
     - address
     - never
   * - 2, data
     - 15:0
     - write data, or anything for a read
     - read data of an accepted read
   * - 3, status
     - 0 accepted, 1 busy, 2 in reset, 15:3 unchanged
     - 0
     - status bits 2:0 set as below

A packet whose header has request 1 and hops 0 is for this node, which answers
it. Exactly one of the status bits is set in an answer. *Accepted* means the
access was done. *Busy* means that the previous access of this node was still
crossing, and nothing was done. *In reset* means that a domain of the node was
in reset and nothing was done. The sender repeats an access that was not
accepted. A read leaves its data in flit 2, and a write takes effect before
its status flit leaves. An access crosses to the core through a four-phase
request and acknowledge, both idle at 0; its address and data stay stable while
the request is high, and the read data while the acknowledge is high. A request
arriving before the previous handshake has returned to idle is answered busy.
Requests two packets apart or more are never busy. *In reset* takes
precedence over busy. While the node answers in reset (section Resets), no
request is answered busy, also while the handshake of an earlier access waits
for the reset handshake to clear it.

Registers
---------

Registers are 16 bits wide. A field that is not listed reads 0, and writes to
it are ignored. An address that is not listed reads 0. A write to a read-only
register or to an unlisted address is accepted and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - R
     - 15:0 0x4C54
     - 0x4C54
   * - 0x0001
     - ``CONTROL``
     - RW
     - 7:0 lane enable, 8 ``run``
     - 0
   * - 0x0002
     - ``STATUS``
     - R
     - 7:0 lane converged, 8 memory command busy, 9 evaluation in progress
     - 0
   * - 0x0003
     - ``FULL_SCALE``
     - RW
     - 11:0 ``F``, the limit on the sum of tap magnitudes
     - 1023
   * - 0x0004
     - ``MAIN_FLOOR``
     - RW
     - 8:0 ``G``
     - 64
   * - 0x0005
     - ``CURSOR_TARGET``
     - RW
     - 15:0 target, unsigned
     - 0x1000
   * - 0x0006
     - ``CONVERGE_THRESHOLD``
     - RW
     - 15:0 threshold, unsigned
     - 0x0040
   * - 0x0007
     - ``CONVERGE_CONFIG``
     - RW
     - 3:0 evaluations needed ``E``, 7:4 revisit period ``N``, 15:8 dead band
       ``D`` in error bytes
     - 0x2884
   * - 0x0008
     - ``STEP``
     - RW
     - 3:0 tap step ``S``, 11:8 replica step ``R``, 15:12 hold-off ``H``
     - 0x1101
   * - 0x0009
     - ``MEMORY_COMMAND``
     - RW
     - 15:14 operation, 13:11 lane, 7:0 word or bin
     - 0
   * - 0x000A
     - ``HISTOGRAM_LOW``
     - R
     - 15:0 of the last histogram read
     - 0
   * - 0x000B
     - ``HISTOGRAM_HIGH``
     - R
     - 31:16 of the last histogram read
     - 0
   * - 0x000C
     - ``SWEEP_COUNT``
     - R
     - sweeps started since ``run`` changed from 0 to 1, modulo 65536
     - 0
   * - 0x0010 + j
     - ``STAGING[j]``
     - RW
     - sample ``j`` (0 to 15) of the replica staging word
     - 0
   * - 0x0040 + 16L + i
     - ``TAP[L][i]``
     - RW
     - 9:0 tap ``i`` of lane ``L``, as on ``tap_coef``
     - 0
   * - 0x0048 + 16L
     - ``CURSOR_UI[L]``
     - RW
     - 6:0 ``u0``, 3 to 123
     - 8
   * - 0x0049 + 16L
     - ``PHASE[L]``
     - RW
     - 1:0 decision phase ``P`` for the next evaluation
     - 0
   * - 0x004A + 16L
     - ``EYE_HEIGHT[L]``
     - R
     - ``H`` of the best phase shifted right arithmetically by 12 bits (rounded
       toward minus infinity), saturated to 16-bit two's complement
     - 0
   * - 0x004B + 16L
     - ``EYE_WIDTH[L]``
     - R
     - 2:0 eye width in phases
     - 0
   * - 0x004C + 16L
     - ``APPLIED_AT_UPDATE[L]``
     - R
     - ``APPLIED[L]`` at the end of the lane's last hold-off, modulo 65536
     - 0
   * - 0x004D + 16L
     - ``APPLIED[L]``
     - R
     - reports of the lane taken, modulo 65536
     - 0
   * - 0x004E + 16L
     - ``EVALUATIONS[L]``
     - R
     - evaluations completed, modulo 65536
     - 0
   * - 0x004F + 16L
     - ``CONVERGE_STATE[L]``
     - R
     - 3:0 evaluations under threshold in a row, 4 converged
     - 0

``TAP``, ``CURSOR_UI`` and ``PHASE`` of a lane can be written only while the
lane is disabled; a write to an enabled lane's register is accepted and has no
effect. A ``TAP`` write puts the value on ``tap_coef`` and pulses
``tap_update`` of that lane in the cycle after it. A ``CURSOR_UI`` write outside
3 to 123 stores the nearer end of that range. A ``TAP`` read returns the value
on ``tap_coef``; a read that meets an update of the same lane returns the
value either before or after it. A lane that is disabled while it is being
evaluated completes that evaluation. Its update is stepped from the taps that
the evaluation started with and loads all eight taps, so a ``TAP`` write that
lands before the update's load is overwritten by it, after a ``tap_update``
pulse of its own. A write that lands with the load or later stays on top of the
new taps, with one pulse if both come in the same cycle.

A write to ``MEMORY_COMMAND`` starts a memory command, unless one is still
busy (``STATUS`` bit 8), in which case the write is ignored. The operations are:

.. list-table::
   :header-rows: 1

   * - Operation
     - Action
   * - 0
     - replica read: word ``index`` (4:0) of the lane into ``STAGING``
   * - 1
     - replica write: ``STAGING`` into word ``index`` (4:0) of the lane
   * - 2
     - histogram read: bin ``index`` of the lane into ``HISTOGRAM_LOW`` and
       ``HISTOGRAM_HIGH``
   * - 3
     - histogram read and clear: as 2, and the bin is set to 0

A command finishes within 300 ``core_clk`` cycles at 16 or 20 columns and
within 550 at 8 or 12, because a replica write can wait for the last read of
an evaluation of its lane. Writing ``STAGING`` while a replica read
is busy leaves either value in each register.
