Surviving mutants
=================

The sign-off run ``signoff run signoff/lto.toml --only
design,bench,coverage,mutants`` on commit 4f92233 catches 27 of the 30 mutants
drawn over all modules and 19 of the 20 drawn in control logic, with 99.2% of
lines and 98.2% of branches covered. Its four survivors (3, 20, 23 and 95)
change no output of ``lto``, which is shown below from the RTL and, for three
of them, by a proof run on the unit. The tool sets aside mutants 21 and 97 by
its rule for RAM pins (an address bit of histogram SRAM 5 inverted at every
access, and the chip enable of histogram 1 held by ``write_pending``) and
proves mutant 93 equivalent itself.

The same run on the RTL and bench of commit 752204d, with the same draw,
missed mutant 107 as well. Its ``resets`` run reset the core while lane 6 held
no refinement, and it now resets the core during one. The run's ``mutants.csv`` has::

    95,control,survived,,"rtl/lto.sv:311: core_reset_clocked inverted in ..."
    107,control,caught,test=resets,"rtl/replica_update.sv:324: ..."

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
     - Survivors
   * - 752204d
     - 27 of 30
     - 18 of 20
     - 3, 20, 23, 95, 107
   * - 4f92233
     - 27 of 30
     - 19 of 20
     - 3, 20, 23, 95

The same check in a rehearsal of CI on a clean clone of commit a7454df (the
parallel dead-band compare merged, the bench of 4f92233) caught 27 of 30 and
19 of 20, with 99.2% of lines and 98.1% of branches. Its survivors are the
same four; the lane 6 gate mutant is number 94 in that draw.

The twelve runs took 25.5 s together before the retuned check and 25.7 s with
it, run one after another on the shared machine. The ``resets`` run ends at
70 us of simulated time instead of 71 us.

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
   * - 20
     - ``clock_gate`` of ``u_gate_registers``
     - test enable stuck at 1, so the register file's clock runs in every cycle
     - equivalent, given the update order shown below
   * - 23
     - ``mac_column``, line 80
     - Booth digit 2 negative whenever tap bit 5 is set
     - equivalent
   * - 95
     - ``lto``, line 311
     - enable of ``u_gate_lane_6`` is ``gate_enable_lane[6] || !core_reset_clocked``
     - equivalent, given the request timing shown below
   * - 107
     - ``replica_update``, line 324
     - ``queue_reserved[3]`` kept through the core's clocked reset
     - caught by ``resets``

Mutant 107
----------

``queue_reserved[3]`` counts the entries of queue 3 from the issue to the
write. The mutant takes its clear when the clocked reset is low instead of
high. The count's own update comes after the clear and wins in every cycle out
of reset, and in reset the count holds, so it keeps its value through a core
reset while the queue itself is emptied. A reset that meets a refinement of
lane 6 or 7 with eight entries reserved leaves the count at 8. The next job on
SRAM 3 then issues no word, and the lane stays busy after its next strobe and
is never started again.

Each tap pulse starts a hold-off, and a lane that evaluates back to back loads
its context within the hold-off of its last strobe and finds no report waiting.
Of the evaluations after a lane is enabled, only the first refines, with the
report that waited while the lane was stopped. The ``resets`` run evaluates
lane 6 alone with its reports, resets the core 40, 41 and 42 cycles after a
strobe of lane 6, and restarts the lane after each reset. After the last reset,
lane 6 must strobe three times within 3,000 cycles. The resets followed the
second strobe after the enable, and a scratch copy that prints the count showed
0 entries reserved at each of them. They now follow the first strobe. The
refinement reserves 7 or 8 entries from 8 to 82 cycles after that strobe, and
the scratch copy shows 8, 8 and 7 at the three resets.

A scratch copy of the RTL with the mutation written by hand, the clear of
``queue_reserved[3]`` taken when ``reset`` is low as in the tool's
``mutated.v``, fails the run, and the RTL passes it. The sign-off run's own
mutant gives the same line::

    BENCH FAIL 71900.368 ns resets: lane 6: 4 strobes after 3000 cycles, waiting for 6

Mutant 3
--------

``residual_value[4]``, the 33-bit sign extension of the post-1 residual, is
bit 109 of the flattened array, and its test ``< 0`` depends on the sign bit
alone, so inverting bit 10 leaves ``negative[4]`` unchanged for every input.
The scratch copy replaces line 210 with::

    negative[i] = (i == 4 ? residual_value[i] ^ 33'sd1024 : residual_value[i]) < 33'sd0;

Mutant 23
---------

The mutant acts on digit 2 (tap bits 5 to 3). For ``111`` the digit is zero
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

``evaluations_pending`` sits in the ungated domain and is cleared only at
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
assumption of the proof. The dead band and hold-off fields are written like
the other fields, only under the clocked reset and on a write access.

Mutant 95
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

The argument was checked against the RTL of 4f92233. The sequencer, the tap
update, ``tap_bank`` and ``histogram_lane`` are as they were when it was made,
and the register file has gained only the dead band and hold-off fields. The
hold-off of ``replica_update`` also reads ``tap_update[6]``, and it sees the
same pulses, since ``strobe`` is the same in every cycle.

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

The proofs were recorded with commit 3093d85. ``tap_update`` and
``mac_column`` are the same at 4f92233. The register file has since gained
the dead band and hold-off fields, and the proof of mutant 20 was not repeated
on it.

Open points
-----------

The proof of mutant 20 rests on the update order and mutant 95 on the request
timing of four units. Both are argued above and not proved by a run. The bench
passes with both mutants, but no run checks these facts directly.
