Run 12: tap banks placed under their pin slots
==============================================

Run 12 takes run 11's synthesis, floorplan and power grid and places each
lane's tap bank under its pin slot before global placement (commit c80219e).
The clock tree stage is run 11's. This is the third attempt at the tap banks,
after the inclusive regions of run 8, which made global placement diverge, and
the move after global placement of run 9, which cost 62 ps of placement
timing.

The method
----------

``flow/tap_banks.py`` runs after port buffering. Each flip-flop of a bank
takes the x of its ``tap_coef`` pin (the strobe flop that of its
``tap_update`` pin), and every gate in a flop's input cone or driven by the
flop takes the mean x of the bits that it serves. The slot is cut into ten
columns of equal cell width in pin order, and each column is packed from the
south row up: the slot's port buffers, then the output gates, the flip-flops
and the input gates, with a gap after each cell for repair. The 529 cells and
81 port buffers of each lane then hold 18 to 20 rows at a density of 0.51 to
0.53. They stay ``FIRM`` through global placement, so that the rest of the
design is placed around them, and are released to ``PLACED`` before
legalization. The script checks that every cell it placed is on a row and a
site and overlaps no other cell. That check was seen to fail on a trial copy
that put one bank cell on the spot of another (exit 1, ``overlap at y 2160``).

Trials
------

Three trials on run 11's databases at 2 threads chose the form. A placed the
port buffers at their pins with the banks, B left them to global placement,
and C packed the banks tighter (12 to 18 rows). Global placement converged in
all three at 419 or 420 iterations (run 11: 418), without ``GPL-0305``.

.. list-table::
   :header-rows: 1

   * - Placement, SS
     - Run 11
     - A
     - B
     - C
   * - worst setup slack (ps)
     - -83.7
     - -78.7
     - -79.3
     - -80.8
   * - total negative slack (ps)
     - -460.7
     - -373.0
     - -426.1
     - -434.3
   * - failing endpoints
     - 33
     - 17
     - 9
     - 11
   * - worst ``tap_coef`` output (ps)
     - +120.8
     - +166.7
     - +163.7
     - +167.9
   * - global route without a tree: wire length (um)
     - 1,005,662
     - 1,024,417
     - 1,027,157
     - 1,023,849

The worst path stays inside the tap update in every trial
(``hold_magnitude`` to ``old_fits_reg``), so the banks do not decide it, and
the spread between the trials (2.1 ps) is of the order of their gain over run
11. The trials show no loss rather than a gain. None of the global routes
overflowed. The tap values also feed the array and the register file, and
those wires grow by about 2% with the banks at the edge. A was taken into the
flow.

Placement
---------

The flow's placement of run 12 (3 threads) read -76.3 ps over 9 endpoints
(TNS -353.5 ps) at SS, all inside the tap update, with hold +9.4 ps and
utilization 50.2%. Run 11 read -83.7 ps over 33 (TNS -460.7 ps). Each bank's
centre against its slot after detailed placement (x in um):

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - run 11
     - +8.0
     - -4.4
     - -1.2
     - -23.9
     - -4.7
     - -30.8
     - -64.6
     - -88.8
   * - run 12
     - +0.2
     - -0.6
     - -0.5
     - -0.5
     - -0.3
     - -0.2
     - -0.1
     - -0.7

A flip-flop stands 0.9 to 1.6 um from its pin on average by lane, and at
most 6.1 um. No bank cell's centre lies above y 9.3 um, and the worst output
path has +140.1 ps (``u_tap_bank_7.taps[2]_reg`` to ``tap_coef[562]``).

Tree stage and global route
---------------------------

The tree stage ran run 11's trunk on this placement at 3 threads, beside run
11's detailed routing. It built 276 taps (257 gate instances) and 769 leaf
buffers. Setup repair went from -106.7 ps to +1.3 ps at SS (run 11: -164.3 ps
to -0.3 ps). Hold repair added 5,783 buffers for +4.5 ps at FF, and shift hold
repair 153 buffers for +8.7 ps at FF. The own check on the stage's database,
and on a global route of the repaired global-route database with the scratch
copy of the report described in run 11's record:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 11, tree
     - Run 12, tree
     - Run 11, global route
     - Run 12, global route
   * - insertion
     - 350 ps
     - 388.1 ps
     - 395.6 ps
     - 339.9 ps
     - 343.4 ps
   * - skew over the domain
     - 80 ps
     - 79.3 ps
     - 87.7 ps
     - 67.4 ps
     - 67.5 ps
   * - worst gate enable
     - met
     - +5.2 ps
     - +7.4 ps
     - +2.2 ps
     - +14.8 ps
   * - utilization
     - 56%
     - 53.7%
     - 53.5%
     -
     -

Global routing needed five extra iterations and left no overflow (1,089,312
um of wire). Setup on its parasitics started at -67.2 ps, and the repair
after it ended at +0.4 ps at SS (TNS 0), with 206 more hold buffers for
+10.0 ps at FF. Its design repair gave one net with a slew and a capacitance
miss 203 buffers. This is the first run that meets setup and hold at global
route. Detailed routing is the next step.
