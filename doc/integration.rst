Integration notes
=================

``lto`` is one flat block with no hardened partitions. It is placed beside
its TX octal with its south edge against the DACs. The top level sees the
ports of the interface document, the outline, the pins and the supply straps
described here.

Outline and pins
----------------

The outline is a rectangle at 1.6 to 1 with its long side south, fixed at RTL
freeze: the die is 241.920 x 152.820 um (36,970.2 um2) with the core 2.16 um
inside each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - south
     - ``tap_coef``, ``tap_update``
     - lane ``L`` in the ``L``-th eighth of the width from the west, in bit
       order, its strobe beside its taps
   * - south
     - ``core_clk``, ``core_rst_n``
     - middle of the edge
   * - west
     - ``rpt_*``
     - lower part of the edge, next to the report receiver
   * - east
     - ``ring_*``
     - lower part of the edge, next to the ring node
   * - north
     - ``scan_*``
     - between the histogram SRAMs

Timing at the boundary
----------------------

Port budgets are counted from the mean clock arrival at the port registers, so
the top level times the same windows whatever the insertion delay inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``tap_coef``, ``tap_update``
     - ``core_clk``
     - output 450 ps
   * - ``rpt_data``, ``rpt_valid``, ``rpt_ready``
     - ``rpt_clk``
     - input and output 810 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - input and output 1,600 ps
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` in shift mode
     - input and output 3,000 ps

The three functional clocks are asynchronous to each other. The resets are
asynchronous inputs, each with its own synchronizer, and must be held low for
at least 64 ns. ``scan_mode`` is static in each mode and selects ``scan_clk``
at every clock root.

Power
-----

The block is fed over its M9 straps, with M8 straps below them. Signals use M1
to M7 only, so the top level may route over the block on M8 and M9 only
between the straps. The static drop inside the block is budgeted at 3% of the
supply at the slow corner, with 6 mW for each 64x256 SRAM and 2 mW for each
256x32 SRAM. A drop at the top level adds to it.

Hand-off views
--------------

``make final`` builds the views that the top level needs under
``build/lto/final``: the routed database (``lto.odb``), ``lto.def``,
``lto.gds``, the LEF abstract ``lto.lef``, a Liberty timing model for SS and
for FF (``lto_SS.lib``, ``lto_FF.lib``, each written in a session with that
corner alone and from the SDC without driving cells), the final netlist
``lto.v``, ``lto.spef`` and the SDC as the tree left it (``lto.sdc``). The
constraints of both modes are ``constraints/lto_func.sdc`` and
``constraints/lto_shift.sdc``. The SRAMs have no layout in the kit, so they are
empty cells in the GDS, to be replaced by the memory views at the top. SRAM timing rests on the kit's typical-only view under a 10% derate, so
every figure that includes an SRAM path is an estimate.
