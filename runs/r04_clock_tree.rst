Run 4: first clock tree
=======================

The tree was built on the placed database of run 3 (rebuilt from the same
commit, WNS -2.4 ps at placement). The flow places the clock muxes at their
pins and each regional gate at the centre of the clock pins that it drives,
detaches the SRAM clock pins before the tree and hangs each of them on the
nearest leaf net of its own region afterwards. The tree builder then builds
the trunk over the gates and the local trees below them. The figures below
come from ``checks/clock_report.tcl`` and ``checks/clock_targets.py`` on the
database after the tree and before post-tree repair, at SS with OCV and
placement parasitics.

First tree
----------

With the RTL's cells (``AO22x2`` RVT mux, ``ICGx1`` RVT gates), 16 gates and
leaf clusters of 24 sinks, the ungated leaves came last::

    u_gate_array_west.u_cell       3595        205.5     202.7     270.6    67.8   -133.6
    u_gate_replica_2.u_cell         793        225.7     188.0     278.8    90.8    -86.4
    ungated                         839          0.0     439.3     562.7   123.4        -
    FAIL  insertion 562.7 ps, at most 350 ps
    FAIL  skew over the domain 157.2 ps, at most 80 ps

The tree builder balances the ungated branch against the latest gated leaf. It
put six delay buffers (145 ps) ahead of the ungated tree, to match the 3,595
sinks of the west array gate and the spread of the replica regions, whose
flip-flops sit both beside the SRAM stacks and in the hold queues near the
centre. The mux alone took 70 ps at a 98 ps slew.

Changes tried
-------------

The flow now swaps the muxes to LVT and the gates to ``ICGx4`` LVT, and clones
a gate whose region exceeds a sink count or a span, each clone at the centre of
its part. Leaf clusters went to 16 sinks within 30 um.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gates with clones
     - Insertion (ps)
     - Skew (ps)
     - Worst enable slack (ps)
   * - first tree (RVT mux, ``ICGx1``, clusters of 24)
     - 16
     - 562.7
     - 157.2
     - -133.6
   * - LVT mux, ``ICGx4``, at most 1,000 sinks a gate
     - 20
     - 481.7
     - 169.7
     - -122.2
   * - at most 500 sinks and 50 um a gate
     - 99
     - 500.7
     - 194.2
     - -262.8
   * - at most 300 sinks and 40 um a gate
     - 132
     - 504.7
     - 205.8
     - -327.2

Smaller regions shortened the local trees (gate to leaf 84 to 124 ps at 300
sinks), but the trunk to the extra gates grew and the ungated tree kept its
130 ps of internal spread, so insertion and skew did not improve. The enable
slack fell with the number of gates on each enable. The second variant is
kept (``CTS_GATE_SINKS`` 1000).

Open
----

The ungated tree is the cause of both misses: its 839 flip-flops (register
file synchronizers, sequencer, dispatcher, jump-ahead pipeline) are spread over
the whole die, and its leaves arrive from 351 to 482 ps. Neither a trunk built
by the flow's own buffers nor the ungated units' placement next to the trunk
was tried. The insertion and skew targets stand in the pending list.

After the tree
--------------

Post-tree repair with the SDC read again (port budgets from the built tree)
left SS setup at 0.0 ps and FF hold at +1.9 ps. Hold repair inserted 8,193
buffers, most of them on scan paths (``SI`` pins) between regions whose clocks
differ by up to 170 ps. The cells grew to 14,510.6 um2 of logic and 114.2 um2
of taps, 53.6% of the free core.

Routing
-------

Global routing first showed a net of 12,315 pins: ``scan_en`` reached every
scan flip-flop unbuffered, because the SDC holds it constant in both modes and
repair skips constant nets. The routing stage now lifts the case for one
``repair_design``, which put 597 buffers on it. Global routing then had no
overflow (33% of the M2 to M7 capacity used) and setup at SS was -50.4 ps on
its parasitics, -19.1 ps after repair (TNS -626.6 ps), hold at FF -1.5 ps.

The first filler step stopped with ``DPL-0050 No fillers found for RVTN``:
every threshold voltage needs its own fillers, so the list now holds the L, R
and SL fillers and decaps.

Detailed routing's first pass took 58 minutes on 8 threads and left 48,579
markers, two thirds of them on M2 (``eolKeepOut`` 15,351, shorts 4,349). The
second pass had done 10% after 11 minutes, and the run was stopped to give the
machine to run 5.
