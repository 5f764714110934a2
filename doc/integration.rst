Integration manual
==================

``lto`` is one flat block in ASAP7 with 12 SRAMs and no hardened partitions.
It stands beside its TX octal with its south edge against the DACs. Its ports
and registers are given in the interface document.

This manual describes release 1.1, which puts the frozen design of release
1.0 on a smaller outline with the die at 1.6:1. Its figures come from run
15, release 1.1's closure run (``runs/r15_outline_1_1.rst``), on its final
database, unless another run is named. Release 1.1 has no release run yet
(``make signoff`` from a clean checkout with an empty build cache), so these
figures are to be confirmed by it. The sign-off command passes run 15; what
stays open is listed under Known limitations.

Outline and pins
----------------

The die is 240.192 x 150.120 um (36,057.6 um2) at 1.600:1 with its long side
south. The core lies 2.16 um inside each edge: 235.872 x 145.800 um, 540 rows.
Every signal pin is a 0.024 x 0.240 um rectangle on the edge, on M5 on the
south and north edges and on M4 on the west and east edges. Positions are
measured from the south-west corner of the die and give each pin's centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place
   * - south
     - ``tap_coef``, ``tap_update`` (648)
     - M5
     - lane ``L`` in slot ``L`` (``x = 30.024 L`` to ``30.024 (L + 1)``), its
       80 tap bits in bit order from west to east on the M5 tracks from
       ``x = 30.024 L + 1.236`` or ``1.260`` (about 0.344 um apart), and its
       strobe east of bit 79
   * - south
     - ``core_clk``, ``core_rst_n``
     - M5
     - x = 119.820 and 120.396, at the boundary of the slots of lanes 3 and 4
   * - west
     - ``rpt_*`` (68)
     - M4
     - y = 3.612 to 50.412, ``rpt_data`` in bit order from the south, with
       ``rpt_valid``, ``rpt_clk``, ``rpt_rst_n`` and ``rpt_ready`` at
       y = 25.980 to 28.044
   * - east
     - ``ring_*`` (36)
     - M4
     - y = 3.900 to 50.124, ``ring_in_data`` from the south, then
       ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``, ``ring_out_valid`` at
       y = 25.020 to 29.004, then ``ring_out_data``
   * - north
     - ``scan_*`` (35)
     - M5
     - x = 38.316 to 201.852, ``scan_clk``, ``scan_mode`` and ``scan_en``
       first, then ``scan_in[k]`` and ``scan_out[k]`` in pairs

Pin moves from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's die was 241.920 x 152.820 um (1.583:1). Every pin keeps its
edge, layer and order, but most move: the south pins follow their lane slots
west, the west and east pins close up towards the south, and the east and
north pins follow their edges in by 1.728 and 2.700 um. The table gives each
pin group's first and last pin and every single pin, the clocks and resets
among them, from the two releases' pin lists (``doc/pins/``, written by
``flow/pin_list.py`` from each release's database). A top that cannot follow
these moves keeps release 1.0, built from its own commit (README, Releases).

.. include:: pin_moves.rst

Clocks
------

The three functional clocks are asynchronous to each other. Every path between
them passes a two-stage synchronizer and is bounded inside the block by a
maximum delay of 0.9 ns, so the top level adds no constraint between them. A
clock mux at each functional root selects ``scan_clk`` while ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Constrained period
     - Setup uncertainty
   * - ``core_clk``
     - octal TX PLL divider, 53.125 GBd / 48 (1.1068 GHz)
     - 903.5 ps
     - 27.1 ps
   * - ``rpt_clk``
     - RX training-frame decoder, 553.4 MHz within 100 ppm
     - 1,806.8 ps
     - 54.2 ps
   * - ``ring_clk``
     - register ring, 250 MHz
     - 4,000 ps
     - 120 ps
   * - ``scan_clk``
     - tester, 100 MHz, shift mode only
     - 10,000 ps
     - 300 ps

``rpt_clk`` is timed at the fast end of its partner's tolerance, 100 ppm above
553.4 MHz. A source outside 100 ppm needs the report constraints and the FIFO
margins to be checked again. Hold uncertainty is 8 ps on every clock. The
tester keeps ``scan_clk`` low in functional mode, and the functional clocks are
held low in shift mode.

The Liberty models count every arc from the block's clock pins, so a top that
times ``lto`` through a model needs no latency of its own for the block. Each
model carries the block's clock latency as its minimum and maximum clock tree
path. These figures count from an ideal edge at the pin, without the 5% OCV
derate, over every flip-flop and SRAM clock pin of the clock. The top's tree
balances its own sinks against them. The figures with the derate, which the
block's own timing uses, are in each view's ``clock_latency_*.tsv``.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS earliest
     - SS latest
     - SS mean
     - FF earliest
     - FF latest
     - FF mean
   * - ``core_clk`` (11,957 sinks)
     - 224.2 ps
     - 306.8 ps
     - 278.3 ps
     - 140.5 ps
     - 194.9 ps
     - 174.8 ps
   * - ``rpt_clk`` (488 sinks)
     - 103.8 ps
     - 120.4 ps
     - 116.4 ps
     - 63.3 ps
     - 75.1 ps
     - 70.9 ps
   * - ``ring_clk`` (255 sinks)
     - 110.7 ps
     - 132.3 ps
     - 126.2 ps
     - 68.7 ps
     - 85.7 ps
     - 79.1 ps

With the BUFx8 driver of the constraints and the OCV derate, the latest
``core_clk`` arrival at SS is 325.4 ps, at ``u_convolution_array.u_reduction.residual[55]_reg/CLK``
(``make trunk-report``), 3.3 ps above the 322.1 ps that the same derate gives
from an ideal edge. The trunk report gives the arrival at
each regional gate and its leaves; the skew over the domain is 69.6 ps
(release 1.0: 333.7 ps and 66.8 ps).

Resets
------

Each domain has its own active-low reset pin, sampled by a two-stage
synchronizer in its domain. The domain's registers take the reset at the third
rising edge of its clock after the pin falls, and the domain leaves reset on the
second rising edge after the pin rises. The resets may be asserted at any time
and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Rule at the top level
   * - ``core_rst_n``
     - ``core_clk``
     - 64 ns
     - from the third ``core_clk`` edge after the fall until the core leaves
       reset, every regional clock gate is open and every SRAM chip enable is
       low
   * - ``rpt_rst_n``
     - ``rpt_clk``
     - 64 ns
     - ``rpt_ready`` falls at once
   * - ``ring_rst_n``
     - ``ring_clk``
     - 64 ns
     - ``ring_out_valid`` falls at the third ``ring_clk`` edge; after the
       release the node takes flits only once ``ring_in_valid`` has been low,
       so the ring must give it an idle cycle

The 64 ns are 16 periods of ``ring_clk``, the slowest functional clock. Inside
the block each reset pin reaches the first stage of its own synchronizer and,
through the synchronizer's asynchronous output, the block requests of the
crossings, and ``rpt_rst_n`` also gates ``rpt_ready``. These paths are bounded to 0.9 ns with no hold
check, and every register takes the synchronizer's clocked output, so a reset
needs no timing at the top level beyond its low time. In shift mode the tester
holds every reset high. The outcome of each reset at the ports is given in the
interface document (section Resets).

Port budgets
------------

A budget counts from the mean clock arrival at the registers behind the ports,
which stand next to their pins. The outside figure is what the top level may
use, and the inside figure is what the block takes of the same cycle, which is
the period less the setup uncertainty and the outside figure. Every minimum
delay is 0 ps, so an input must not change before the mean clock arrival at
the block's port registers, and an output may change as early as the block's
minimum clock-to-output after it. The SDC written from the final database
carries these budgets (``lto_func.sdc`` and ``lto_shift.sdc`` in the hand-off
folder), and the models give the block's side of each.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Direction
     - Clock
     - Outside
     - Inside
   * - func
     - ``tap_coef``, ``tap_update``
     - out
     - ``core_clk``
     - 450 ps
     - 426.4 ps
   * - func
     - ``rpt_data``, ``rpt_valid``
     - in
     - ``rpt_clk``
     - 810 ps
     - 942.6 ps
   * - func
     - ``rpt_ready``
     - out
     - ``rpt_clk``
     - 810 ps
     - 942.6 ps
   * - func
     - ``ring_in_data``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - 1,600 ps
     - 2,280 ps
   * - func
     - ``ring_out_data``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - 1,600 ps
     - 2,280 ps
   * - func
     - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - ``rpt_clk``
     - 200 ps
     - 1,552.6 ps
   * - func
     - ``scan_in[1]`` to ``[14]``, ``scan_out[1]`` to ``[14]``
     - in, out
     - ``core_clk``
     - 200 ps
     - 676.4 ps
   * - func
     - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``ring_clk``
     - 200 ps
     - 3,680 ps
   * - shift
     - ``scan_in``, ``rpt_data``, ``rpt_valid``, ``ring_in_data``,
       ``ring_in_valid``
     - in
     - ``scan_clk``
     - 3,000 ps
     - 6,700 ps
   * - shift
     - every output
     - out
     - ``scan_clk``
     - 3,000 ps
     - 6,700 ps

The budgets assume that a BUFx4_ASAP7_75t_R drives every input, a
BUFx8_ASAP7_75t_R drives ``core_clk`` and ``scan_clk``, and every output sees
4 fF. A top that drives harder or loads more must time the ports again with
the models. ``scan_mode`` and ``scan_en`` are static in each mode and are not
timed. ``rpt_data[63:27]`` are not read. ``rpt_ready`` is the only output that
is not driven by a register, since it falls at once when the report domain
enters reset.

Scan
----

Sixteen chains are stitched by location after global placement. Each chain
holds the flip-flops of one clock, so no chain crosses a domain and none needs
a lockup latch. The reset synchronizers are off the chains. ASAP7's scan
flip-flop has only a QN output, so each flip-flop inverts, and a chain with an
odd number of flip-flops returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock in func mode
     - Flip-flops
     - At ``scan_out``
   * - 0
     - ``rpt_clk``
     - 486
     - true
   * - 1
     - ``core_clk``
     - 854
     - true
   * - 2 to 14
     - ``core_clk``
     - 853 each
     - inverted
   * - 15
     - ``ring_clk``
     - 253
     - inverted

The chains hold 12,682 flip-flops. To shift, the tester holds ``scan_mode`` and
``scan_en`` at 1, the three functional clocks low and the three resets high,
and clocks ``scan_clk`` at 100 MHz or slower. ``scan_mode`` selects
``scan_clk`` at every clock root and opens every regional gate, and the SRAM
wrappers hold their chip enables low, so shifting writes no SRAM. To return to
functional mode with the SRAM contents kept, the tester sets ``scan_en`` to 0,
asserts the three resets, gives at least two ``scan_clk`` edges, and then sets
``scan_mode`` to 0 with all clocks low. The chip enables are then held low by
the clocked core reset when the functional clocks start, and the resets are
released once the functional clocks have run for the minimum low time. A load
takes 854 edges (8.54 us at 100 MHz). The scan-in ports feed the first SI pin
of each chain through a buffer, and the flow adds hold buffers where shift hold
needs them. Run 15's final netlist shifts through every chain
(``make scan-flush-final``).

Power and IR drop
-----------------

The block is fed over its M9 straps, which are its supply pins. VDD and VSS
each have 44 straps of 0.8 um at a pitch of 5.4 um, running north to south
over the whole core (y = 2.12 to 148.00 in release 1.1), with VSS 2.7 um
west of each VDD strap. In release 1.1 the pattern is centred on the core:
the first VSS strap starts at x = 2.246 um and the last VDD strap ends at
x = 237.946 um (release 1.0: 3.110 and 238.810 um), so every strap of the
top's grid that meets them moves with them. M8 holds the via stacks under the straps and the straps of the SRAM
grids.

On the workload run, the block takes 58.8 mW at SS, of which 46.0 mW is in the
SRAMs (release 1.0: 58.6 mW). The SRAM share is an estimate, since the kit gives the SRAMs no
power model and the block assumes 6 mW for each 64x256 SRAM and 2 mW for each
256x32 SRAM.

The static drop limit is 3% of the supply on each rail (18.9 mV at 0.63 V).
The block was judged as one level and took the whole 3%, fed at every M9 strap
along its length. It dropped 0.57% on VDD and 1.07% on VSS (release 1.0: 0.75% and
0.66%); the worst VSS point is 6.72 mV at ``clock_trunk_top_1_3_3`` (x = 86.8, y = 129.1 um). In a chip
the 3% is shared between the top's grid from the bumps to the block's M9 pins
and the block's own drop. The top must show that the two together stay within
3%, which leaves it 2.43% on VDD and 1.93% on VSS. The block's figure holds
only if the top connects to every M9 strap along its length. Fewer feed points
raise it, since M9 is thin, so a top that feeds the straps at a few points must
run the block's analysis again with those points as sources.

Layers of the abstract
----------------------

The abstract reserves M1 to M7 over the whole die. On M8 it blocks the shapes
of the block's grid, 310 rectangles: a column about 0.19 um wide
under each M9 strap outside the SRAMs, and the horizontal M8 straps over the
SRAMs. M8 is free between the columns, but a horizontal M8 wire cannot cross
them. M9 holds only the supply pins, and the top may route M9 between them.

Estimates
---------

The kit gives the SRAMs only a typical Liberty view and no layout. Read data
leaves 218 ps after the clock in that view, which the block takes as 240 ps
under a 10% derate, with 50 ps of setup and hold at the SRAM pins. These
figures rest on that view and are estimates: setup and hold slack on every
path that starts or ends at an SRAM, the SRAMs' share of the power above, and
the drop that their current causes. The SRAMs are
empty cells in the GDS and must be replaced by the memory views at the top.
The models' port arcs start and end at the registers next to the pins, so they
do not rest on the SRAM view.

Known limitations
-----------------

Run 15 gives SIGNOFF PASS, and every target of the project's own checks
passes on its final database, utilization among them (56.0%). The layout
figures in this manual are run 15's, on the RTL of release 1.1 (commit
51f8bce), unless run 19 is named. The RTL has since been repaired (resets,
shift mode, ring answers, tap update, replica refinement). Run 19, the
repaired RTL's layout run (``runs/r19_eco_repairs.rst``), gives SIGNOFF PASS,
and the project's targets, the scan flush and the hand-off views pass on its
final database (utilization 56.1%, setup +2.9 ps at SS, hold at FF +6.6 ps
in func mode and +10.0 ps in shift mode).

Hold at FF has +6.9 ps of slack in func mode and +9.9 ps in shift mode in
the block alone (run 15), at least the 6 ps that the specification keeps in
the block (Timing budgets), since the sign-off command's notes on closing in
this kit report hold inside a block 4 to 6 ps worse in flat timing at a top
than in the block alone. Release 1.0 kept only 4.2 ps in both modes, so a top
that keeps release 1.0 must time the block's hold flat at FF, with ``lto.v``
and ``lto.spef``, rather than through the FF model alone. These figures are
run 15's; release 1.1's release run has not been made. Run 19 keeps +6.6 ps
in func mode (the chip enable of histogram lane 5's SRAM) and +10.0 ps in
shift mode.
* The SRAMs' Liberty has no supply pins, so a top that reads the LVS netlist
  with it sees the SRAMs' VDD and VSS as unknown pins.
* The models cover func mode at SS and FF only. Shift mode and the typical
  corner must be timed flat at the top, with ``lto.v``, ``lto.spef`` and
  ``lto_shift.sdc``.

Hand-off views
--------------

``make handoff`` writes the views from the final database
(``$(BUILD)/final/lto.odb``) into ``$(BUILD)/handoff``, or into
``HANDOFF_OUT``, and ``make signoff`` builds them first.
``checks/handoff_check.py`` then reads every view back in a fresh session,
writes ``manifest.txt`` with each view, the command that built it, what was
read back and the result, and fails on a missing view or a failed read-back.
``make handoff-cases`` shows the check failing on bad read-back tables.
``make trunk-report`` adds ``trunk_report.txt``, the per-region ``core_clk``
trunk at SS from the final database and its SPEF.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Read back
     - Not checked
   * - ``lto.gds``
     - def2stream in ``make final``, from ``lto.def``, SRAMs as empty cells
     - KLayout's Python module: one top cell ``lto``, bounding box equal to
       the die, 12 empty SRAM cells
     - DRC and LVS, which the sign-off run judges (both pass)
   * - ``lto.v``
     - ``write_verilog -remove_cells`` with the taps, fillers and decaps of
       ``FINAL_PHYSICAL_CELLS``
     - ``read_verilog`` and ``link_design`` with the SS libraries: ports,
       instance count against the database, no physical-only cell
     - equivalence with the RTL, which the sign-off run judges (passes)
   * - ``lto_lvs.v``
     - ``write_verilog -include_pwr_gnd``, every instance
     - ``read_verilog`` and ``link_design``: ports with VDD and VSS, every
       instance of the database
     - LVS against the GDS
   * - ``lto.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with its obstructions
       replaced by M1 to M7 over the die and the grid's M8 shapes
     - ``read_lef`` after the kit's technology LEF: size against the die,
       pins against the ports of ``lto.v`` with their edges, layers and lane
       slots, VDD and VSS on the 44 M9 straps each, obstructions by layer
     - the bit order within a lane slot, and whether the M8 obstructions
       cover every M8 shape of the GDS
   * - ``lto_SS.lib``, ``lto_FF.lib``
     - ``write_timing_model`` in one session for each corner, from
       ``lto_func.sdc`` without ``set_driving_cell`` and with ``lto.spef``,
       the supply ports then made pg pins
     - ``read_liberty``: pins against the ports of ``lto.v``, arcs by role on
       every port, VDD and VSS as pg pins, the clock tree arcs against the
       latency measured in the same session
     - the values of the data arcs against flat timing of the netlist
   * - ``clock_latency_SS.tsv``, ``clock_latency_FF.tsv``
     - register clock pin arrivals in the session of each model, with and
       without the OCV derate
     - compared with the models' clock tree arcs
     -
   * - ``lto.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` in
       ``make final``; the kit has one rule set, so one file serves SS, FF
       and TT, as in the sign-off run
     - ``read_spef`` on ``lto.v``: every driver with a load is annotated
       (46 drivers without a load have none)
     - the extracted values against another extractor
   * - ``lto_func.sdc``, ``lto_shift.sdc``
     - ``write_sdc`` from the final database after the block's constraints
     - ``read_sdc`` on ``lto.v`` and ``lto_lvs.v`` without a warning, an
       input or output delay on every timed port
     - the budget values, which the sign-off run judges in the block's own
       constraints
   * - ``constraints/lto_func.sdc``, ``constraints/lto_shift.sdc``
     - copies of the block's constraints
     - compared byte for byte with the checkout
     - they source the sign-off command's procedure for the mean clock arrival
       and need it to be read

All thirteen views of run 15 were read back without a failure
(``make handoff``, HANDOFF PASS), and so were run 19's, with the repaired
constraints' arcs at the reset pins and their ``reset_pins`` clock (HANDOFF
PASS).
