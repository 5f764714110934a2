Surviving mutants
=================

The sign-off run on the RTL with the refinement by error prediction caught 26
of the 30 mutants drawn over all modules and 16 of the 20 drawn in control
logic. Of its eight survivors, mutants 4, 91 and 105 are now caught by new
checks in the ``resets`` and ``hot_lane`` runs. The other five change no output
of ``lto``, which is shown below from the RTL and, for four of them, by a proof
run on the unit. With the new checks, ``signoff run signoff/lto.toml --only
design,bench,coverage,mutants`` catches 27 of 30 and 18 of 20, with 99.1% of
lines and 98.3% of branches covered. It draws the same mutants, and its
``mutants.csv`` has::

    4,all,caught,test=resets,"rtl/ring_node.sv:219: ..."
    91,control,caught,test=hot_lane,"rtl/convolution_array.sv:349: ..."
    105,control,caught,test=resets,"rtl/replica_update.sv:311: ..."

The new checks lengthen the ``resets`` run from 63 to 68 us of simulated time
and the ``hot_lane`` run from 33 to 40 us. The twelve runs took 21 to 26 s
together in repeated measurements on the shared machine, both before and after
the change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 3
     - ``tap_update``, line 210
     - bit 10 of the post-1 residual inverted in its test for a negative value
     - equivalent
   * - 4
     - ``ring_node``, line 219
     - answer status of stage 5 kept through the ring's clocked reset
     - caught by ``resets``
   * - 20
     - ``clock_gate`` of ``u_gate_registers``
     - test enable stuck at 1, so the register file's clock runs in every cycle
     - equivalent, given the update order shown below
   * - 23
     - ``mac_column``, line 80
     - Booth digit 2 negative whenever tap bit 5 is set
     - equivalent
   * - 91
     - ``convolution_array``, line 349
     - no window word copied into prefetch slot 0
     - caught by ``hot_lane``
   * - 94
     - ``lto``, line 308
     - enable of ``u_gate_lane_6`` is ``gate_enable_lane[6] || !core_reset_clocked``
     - equivalent, given the request timing shown below
   * - 105
     - ``replica_update``, line 311
     - ``queue_reserved[3]`` kept through the core's clocked reset
     - caught by ``resets``
   * - 110
     - ``convolution_array``, line 212
     - ``pending_lane`` loaded in every cycle except the one that takes a start
     - equivalent, given the start rule shown below

Mutant 4
--------

The reset branch of the answer stages leaves stage 5 alone, so a status that
stands there when the ring's clocked reset acts stays there through the reset.
After the release it moves on and is written into bits 2:0 of the word that
leaves three edges later. That word was taken during the reset, so
``ring_out_valid`` is low, but ``ring_out_data`` differs. In the RTL every
answer stage is cleared at the reset edge, and a word that leaves without
valid after that edge carries the bits it was taken with, apart from the
request and hops bits of a header that was inside at the reset.

The bench now keeps the last 16 words it drove on ``ring_in_data`` and checks
this in every run from the first ring edge after the node's clocked reset on.
It skips the first reset, which meets words of unknown origin, and a reset
after shift mode, where ``scan_clk`` clocked the node. The ``resets`` run adds
eight ring resets whose status flit is at each stage of the node when the reset
acts. A scratch copy of the RTL with the mutation fails the run::

    BENCH FAIL 63605.285 ns resets: word left without valid as fef1 8 ring_clk edges after a ring reset, taken as fef6

Mutant 91
---------

Slot 0 of the upcoming group is never copied from the window, so it is read
from the SRAM in almost every group. A lane then takes about 66 reads instead
of 34, and the refinement of the SRAM's other lane loses port cycles. The
``hot_lane`` run now evaluates lanes 4 and 5 in turn with reports for lane 4
only, so lane 4's refinement runs beside lane 5's reads. It plans a replica
write of word 31 of lane 4 to land 118 cycles (within three) after the strobe
of lane 4, with the report stream stopped so that no later refinement follows,
and reads the word back. The written word must stand unrefined. A scratch copy
that prints the start of each refinement and each word written showed the
refinement starting two cycles before the strobe and word 31 written 107 to
109 cycles after it, and with the mutation 131 to 133 cycles after it. The
ring's write then comes first and is refined::

    BENCH FAIL 36561.285 ns hot_lane: word 31 of lane 4 written 116 cycles after the strobe: sample 1 reads 1038, written 1037

The figure 118 follows from the specification (section Replica refinement):
5 + 3 x 32 cycles for the writes, one more for each of about 14 evaluation
reads of lane 5 in that span, and at most the word in progress for the ring
command.

Mutant 105
----------

``queue_reserved[3]`` counts the entries of queue 3 from the issue to the
write. With the mutation it keeps its count through a core reset while the
queue itself is emptied. A reset that hits a refinement of lane 6 or 7 with
eight entries reserved leaves the count at 8, so no later job on SRAM 3 issues
a word, the lane stays busy, and it is never started again. The ``resets`` run
now evaluates lane 6 alone with its reports, resets the core 40, 41 and 42
cycles after a strobe of lane 6, and restarts the lane after each reset. A
scratch copy that prints the count showed seven or eight entries reserved at
each of these resets. The lane must strobe again within 3,000 cycles::

    BENCH FAIL 67640.366 ns resets: lane 6: 3 strobes after 3000 cycles, waiting for 4

Mutant 3
--------

This is the mutant of the same bit that the earlier run drew at line 206.
``residual_value[4]``, the 33-bit sign extension of the post-1 residual, is
bit 109 of the flattened array, and its test ``< 0`` depends on the sign bit
alone, so inverting bit 10 leaves ``negative[4]`` unchanged for every input.
The scratch copy replaces line 210 with::

    negative[i] = (i == 4 ? residual_value[i] ^ 33'sd1024 : residual_value[i]) < 33'sd0;

Mutant 23
---------

This is the earlier mutant 22 again, on digit 2 (tap bits 5 to 3), and
``mac_column`` has not changed since its proof. For ``111`` the digit is zero
with no negate bit. The mutant marks it negative, so its partial product is
the inverted zero magnitude, -16 modulo ``2^32``, and its negate bit adds 16 at
bit 4. The product modulo ``2^32`` is unchanged. The carry-save pair
``product_sum`` and ``product_carry`` differs, but only its sum reaches
``sum`` and ``accumulator``, which is why the proof needs ``pdr``. The scratch
copy replaces line 80 with::

    digit_negative[k] = high && (k == 2 ? 1'b1 : !(middle && low));

Mutant 20
---------

With the test enable stuck at 1, ``registers_clock`` runs in every cycle. The
registers behind it change only under the clocked reset, on a write access, in
the ``MEMORY_ARM`` and ``MEMORY_ISSUE`` states, and when an evaluation is
pending. The gate is open at each such edge. The reset opens it, and
``register_request`` asks for it from the cycle that the access waits in and
throughout a memory command.

``evaluations_pending`` now sits in the ungated domain and is cleared only at
an edge that the gate passes, where ``EVALUATIONS`` counts it. An ungated clock
would count an evaluation once more at every edge before that one, so the gate
must be open at the first edge after ``update_done``. It is, because
``update_active`` holds from the lane's last read to its ``update_done`` and
keeps ``registers_open`` set in the next cycle. The last reads of two lanes are
at least 256 cycles apart and an update ends 11 edges after its read, so no
other lane's update clears ``update_active`` early.

The proof uses the scratch copy of the register file with the gated
``always_ff`` blocks written as ``always_ff @(posedge clk) if
(registers_clock_on)``, since the gate's latch passes the enable of the cycle
before the edge as a flip-flop enable does, and the mutant's copy with
``always_ff @(posedge clk)``. Each copy sits in a harness that stands for the
sequencer's enable register, with ``other_open`` free in place of its other
terms::

    always_ff @(posedge clk) begin
      registers_open <= reset_clocked || register_request || other_open || update_done;
    end

    assign registers_clock_on = registers_open || reset_clocked;

The ``update_done`` term is the update order argued above and the only
assumption of the proof.

Mutant 94
---------

``gate_enable_lane[6]`` already contains the clocked core reset, so the
mutated enable is 1 in every cycle, in reset and out of it, and the mutant
makes lane 6's clock run in every cycle. The registers of ``tap_bank`` and
``histogram_lane`` of lane 6 change only at edges that the gate passes, given
the request timing below, and at every other edge they take their own value.

* A tap load comes after the lane's last read, and ``update_done`` three
  edges after the load, so the last read and then ``update_active`` with
  ``update_target`` 6 open the gate for the load and for the next edge, which
  clears ``tap_update[6]``.
* A ``TAP`` write lands at the edge after ``access_go``, and the register file
  asks for the lane from ``access_pending`` on, so the gate passes the write
  and the edge after it.
* A report's histogram update is asked for with the pop, a cycle before
  ``histogram_valid[6]``, and again with ``histogram_valid[6]``, which covers
  the read and the write of the next edge.
* A histogram command is asked for throughout ``memory_busy``, which holds
  until the edge that sees ``command_done``.

At a closed edge the tap bank has neither load nor write and ``strobe`` is
already 0, ``write_pending`` and the command state are idle, and the SRAM's
chip enable is low. No proof run was made, since the request timing spans the
register file, the dispatcher, the sequencer and the tap update.

Mutant 110
----------

The mutated ``pending_lane`` follows ``start_lane`` one cycle late except at an
edge that takes a start, where it holds. The sequencer raises ``start`` for
exactly one cycle, only when the array is ready (``array_ready`` in
``launch``), and changes ``start_lane`` only at that edge, so every start is
taken. ``pending_lane`` thus holds the old lane for the one cycle after the
start edge and the new lane from the next edge on. It is read only through
``upcoming_lane``, ``lane_id`` and ``result_lane``, which take it with
``upcoming_pending`` and a valid upcoming group, and those need
``pending_prepared``, which rises two edges after the start. The harness of
the proof generates the start as the sequencer does, from a free ``launch``
and ``select_lane``::

    always_ff @(posedge clk) begin
      if (reset) begin
        start <= 1'b0;
        start_lane <= 3'd0;
      end else begin
        start <= launch && ready && !start;
        if (launch && ready && !start) begin
          start_lane <= select_lane;
        end
      end
    end

Both array clocks are the ungated clock in the proof. The west gate is open
from a lane's selection to its comparison and so at the start edge and the
edge after it.

Proof runs
----------

Each proof applies the mutation to a scratch copy of the unit outside the
repository, with the module renamed, and builds a miter of the two copies. Both
copies start from all zeros, and every input, the reset included, is free in
each cycle. Yosys writes the miter as an AIGER file::

    read_slang GOLD.sv MUTANT.sv --top GOLD --top MUTANT
    proc
    memory
    opt_clean
    miter -equiv -flatten GOLD MUTANT miter
    hierarchy -top miter
    opt -fast
    techmap
    opt -fast
    dffunmap
    zinit -all
    setundef -zero
    aigmap
    opt_clean
    write_aiger miter.aig

ABC then proves that the miter's output never rises, with
``yosys-abc -c 'read_aiger miter.aig; strash; dprove'`` or with ``pdr`` in
place of ``dprove``. Each run was repeated with a change that does alter the
outputs, and that run failed. The miter thus sees a difference where one exists.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Miter
     - Engine
     - Result
     - Wrong change and its result
   * - 3
     - 1,400 latches, 18,805 AND gates
     - ``dprove``
     - equivalent, 34 s
     - sign bit inverted, fails in frame 4
   * - 20
     - 1,374 latches, 45,691 AND gates
     - ``dprove``
     - equivalent, 47 s
     - harness without the update term, fails in frame 5
   * - 23
     - 228 latches, 5,008 AND gates
     - ``pdr``
     - proved, 44 s
     - digit 2 never negative, fails in frame 2
   * - 110
     - 9,748 latches, 147,395 AND gates
     - ``dprove``
     - equivalent, 49 s
     - harness without the ``ready`` term, fails in frame 5

Open points
-----------

The proofs of mutants 20 and 110 rest on facts of the whole block (the update
order, and starts that are always taken), and mutant 94 on the request timing
of four units. These are argued above and not proved by a run. The bench passes
with all three mutants, but no run checks these facts directly.
