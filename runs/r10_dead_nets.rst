Run 10: dead kept nets removed after mapping
============================================

Run 9's global route overflowed by 24 in the south-west corner, and the
incremental route of its repair then stopped with GRT-0232. Run 10 finds the
cause in the synthesized netlist and changes the synthesis script. The RTL is
unchanged.

The south-west overflow
-----------------------

The congestion report of run 9 lists 21 tiles between x 0 and 15 um and y 0
and 14 um. Their nets are mostly of one kind. Each runs from a
``TIELOx1`` cell to the input of a ``BUFx2`` whose output net has no load,
for example ``net13746`` from a tie at (26.0, 2.2) um to the buffer that drives
``u_convolution_array.u_reduction.propagate_bits[282]``. Read from run 9's
``1_global.odb``:

.. list-table::
   :header-rows: 1

   * - Tie cell load
     - Tie cells
   * - ``BUFx2`` with an unloaded output
     - 1,669
   * - other cells (flip-flop data and reset pins, logic)
     - 79

Of the 1,748 tie cells, 1,579 stood within 40 x 30 um of the south-west
corner, and the buffers with them. Until the tie fanout repair after global
placement, the netlist has one tie cell for each module, so global placement
saw hundreds of buffers on one net and nothing else pulling them, and heaped
them in one corner. The repair then gave each buffer a tie of its own there.

The buffers come from the keep attribute in the RTL. It holds the compressor
and prefix nets of the MAC columns, the eye estimator, the replica ports and
the histogram lanes until ABC has mapped them, and the flow relies on it for
the adder structure. Kept past ABC, every kept bit that ABC left constant or
unread stays in the netlist, and ``insbuf`` gives it a buffer from a tie cell.

Synthesis now unsets the attribute on every wire after ABC and cleans the
netlist again. The adder structure is already mapped by then, and the
flip-flop count is unchanged.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Area (um2)
     - Tie cells
   * - run 9
     - 93,832
     - 12,688
     - 12,039.9
     - 32 in the netlist, 1,748 after the tie fanout repair
   * - run 10
     - 88,438
     - 12,688
     - 11,659.2
     - 13 in the netlist

The top level lost 3,579 cells (buffers from ``insbuf``), the array 1,381,
the eye estimator 132 and each replica port 9.

Placement and the tree
----------------------

The flow is that of run 9 with the new synthesis script (commit 437e619), at 8
threads. Placed, run 10 read -83.7 ps over 33 endpoints (TNS -460.7 ps), all in
the tap update's sum (``hold_magnitude`` to ``old_fits``), at 50.1%
utilization. Run 9 read -70.2 ps over 12 endpoints at 51.8%.

After the tree, setup repair went from -117.1 ps to +0.1 ps at SS with 136 VT
swaps, 28 upsizes and 5 buffers, and hold repair added 7,063 buffers (FF hold
+5.7 ps). The own check on the stage's database read an insertion of 449.0 ps
and a skew of 106.8 ps (run 9: 432.2 and 87.2 on the same database stage), and
the worst gate enable -0.2 ps at ``u_gate_array_west.u_cell_clone_9``.

Shift hold
----------

Shift hold repair now reads the flop views without the clock gates' arc
condition (commit 437e619), so the gated registers are timed in shift mode for
the first time in the flow. Before repair, shift hold read -68.8 ps at FF, and
9,412 endpoints lay under the 20 ps margin (run 9, with the gated registers
untimed: -39.5 ps). Repair added 8,847 buffers where run 9's added 1,081. Shift
hold then read +17.2 ps at FF and +35.8 ps at SS.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Cell area (um2)
     - Utilization
   * - after the tree's repair and the scan nets
     - 102,927
     - 14,144.4
     - 54.3%
   * - after shift hold repair
     - 111,774
     - 14,789.3
     - 56.8%

The shift hold buffers took 644.9 um2, 2.5 points of utilization. Read again
on the database before the repair, at FF, 9,242 of the 9,412 endpoints under
the margin had between 10 and 20 ps of slack (8,250 of the 9,412 are SI pins),
150 had between 5 and 10 ps and 20 were negative. At SS, 18 endpoints lay under
the margin, all of them negative. A scan hop of one chain thus has 10 to 20 ps
of hold slack at FF before any repair, and the 20 ps margin put a buffer on
nearly every hop. Run 11 keeps a margin of 10 ps, as func hold does, and its
shift hold repair added 128 buffers for 85 endpoints, leaving +10.0 ps at FF
and +27.1 ps at SS.

Global route
------------

Global routing ended with no overflow in 2 min 6 s (run 9: 24 after all 50
extra iterations, 23 min). Before its repair it read -36.7 ps at SS and -4.2 ps
at FF. The repair brought it to -3.3 ps (TNS -9.6 ps) and +10.3 ps, and the
whole stage took 8.5 minutes.

Detailed routing
----------------

Detailed routing started at 8 threads from the repaired global route. It ran
beside the ECO trial's router for its first minutes, then beside a CI
rehearsal and run 11's tree stage. Its passes, against run 7's:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 10 markers
     - Run 10 CPU time, elapsed
     - Run 7 markers
     - Run 7 CPU time, elapsed
   * - 1
     - 46,633
     - 8 h 12 min, 70 min
     - 47,070
     - 5 h 17 min, 42 min
   * - 2
     - 10,688
     - 10 h 29 min, 82 min
     - 10,818
     - 6 h 50 min, 54 min
   * - 3
     - 8,135
     - 9 h 10 min, 72 min
     - 8,033
     - 5 h 15 min, 41 min

The markers fell as in run 7, but every pass took 53 to 75% more CPU time
for about the same count, and the first two passes shared the machine. The
fourth pass was still running when the session ended, so run 10 has no routed
database. Run 11, which has the same netlist and placement and the better tree,
is routed next, and the router now takes 12 threads.
