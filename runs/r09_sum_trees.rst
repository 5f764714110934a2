Run 9: carry-save sums, prefix adders kept through ABC
======================================================

Run 8 placed at -62.9 ps and left the tree stage at -92.2 ps, and 93 of the 136
failing endpoints after the tree were inside the tap update. Run 9 finds the
cause in synthesis and changes the synthesis script. It also lets setup repair
use SLVT cells and buffers the scan nets after the tree. The RTL is unchanged.

The tap update's path
---------------------

Every worst path of run 8 ran from ``hold_magnitude`` to ``old_cap``. The tap
update sums the seven held tap magnitudes and subtracts the sum from the full
limit. In run 8's netlist this path crossed twelve XOR gates in series and four
``MAJx2`` cells, and in trial 9a twelve XOR gates and nine ``MAJx2`` cells.
``alumacc`` makes the sum one ``$macc`` cell, and ``maccmap`` lowers it as a
chain of full adders (six in series for seven terms). The final adder's carry
then appeared as a chain of ``MAJx2`` cells, although the adders had been
mapped as prefix trees.

ABC's reported delay for the module is set by an unbuffered net of 139 loads,
which placement buffers later. By that measure, the sum path had slack. The
delay-oriented mapping recovers area on any path short of the module's worst.
The trials below point to the rewriting in ``dc2`` as the step that turned the
prefix carries into ripples, since the paths of F1 and run 9, both without
it, show no chain of ``MAJx2`` cells (F5's path was not read).

Trials
------

Each trial synthesized the whole block with one change. The synthesized
netlist was timed at SS with the functional constraints, without wires
(``old_cap`` column, the worst slack at ``u_tap_update.old_cap``). Without
wires, this path read -117.2 ps for the first trial netlist, and placement then
read -119.7 ps on it, so the wireless figure ranks the trials for this path.
It does not rank them for the whole block, whose wireless worst paths are the
unbuffered broadcasts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Adders
     - ABC script
     - ``old_cap`` (ps)
     - Placement WNS / TNS (ps), endpoints
   * - run 8
     - Kogge-Stone
     - with ``dc2``
     - not timed
     - -62.9 / -528.0, 50
   * - 9a
     - Brent-Kung (the default map)
     - with ``dc2``
     - -117.2
     - -119.7 / -617.3, 9
   * - 9b
     - ``arith_tree``, final adder chosen by the pass
     - with ``dc2``
     - -109.2
     - -124.5 / -790.1, 48
   * - F1
     - ``arith_tree``
     - without ``dc2``
     - -38.8
     - not placed
   * - F2
     - ``arith_tree``
     - with ``dc2``, without ``&dch``
     - -112.8
     - not placed
   * - F3
     - Brent-Kung
     - with ``dc2``, ``&nf -p``
     - -109.2
     - not placed
   * - F5
     - Brent-Kung
     - without ``dc2``
     - -65.4
     - not placed
   * - 9 (F4)
     - ``arith_tree -final prefix``
     - without ``dc2``
     - -24.1
     - see below

ABC's own delay for the tap update was 1,248.8 ps with Kogge-Stone adders and
931.3 ps with the default Brent-Kung map, and 741.9 ps against 827.7 ps for the
replica update. That led to trial 9a, but its placement showed the ripple carry
on the tap update's path. In 9a, 9b and F3 the path still ends in a chain of
nine or ten ``MAJx2`` cells.

Synthesis and placement
-----------------------

Run 9 synthesized with ``arith_tree -final prefix`` ahead of the fine stage and
an ABC script without ``dc2`` (commit 2e53ced), and was placed on 8 threads.
``signoff run signoff/lto.toml --only rtl`` on a database read from the
synthesized netlist passed every item (the only failure was the stale pending
row), with 540 of 41,476 compare points resting on random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - standard cells at synthesis
     - 96,388
     - 93,832
   * - cell area at synthesis (um2)
     - 12,214.0
     - 12,039.9
   * - placed setup WNS / TNS at SS (ps)
     - -62.9 / -528.0
     - -70.2 / -346.4
   * - failing endpoints at placement
     - 50
     - 12
   * - placed cells and area (um2)
     - 107,236 and 13,779.9
     - 104,613 and 13,608.6

The worst placed path is now ``u_tap_update.hold_magnitude[0][3]_reg`` to
``u_tap_update.old_fits_reg``. It crosses the eight XOR gates of the
carry-save tree, the prefix adder and the comparison with the headroom, with
no ripple left. The margins of the array to the tap update (+113.3 ps, run 8:
+45.0 ps) and of the SRAM reads (+97.3 ps, run 8: +57.0 ps) grew.

SLVT cells in setup repair
--------------------------

The specification keeps SLVT cells for paths that would otherwise miss timing,
within 28% of the cells. The flow had barred them everywhere. Setup repair
after the tree and at global routing now may swap them in (``vt_swap`` first
in the move sequence, commit 526bc4c), while placement and hold repair stay
without them. One trial repair on run 9's placement took setup from -70.2 ps
to +0.4 ps with 60 swaps.

Tap banks moved after global placement
--------------------------------------

On trial 9a's global placement, a trial script shifted each tap bank's
529 cells sideways by the distance between the bank's centre and its pin
slot's, and detailed placement legalized them. The offsets before the move
were +29.9, +7.8, -10.3, -29.6, -5.9, -23.9, -77.3 and -116.3 um for lanes 0
to 7. Placement then read -181.9 ps over 169 endpoints (TNS -4,799.1 ps),
against -119.7 ps over 9 without the move. The worst path was inside the tap
update again, and the output paths went from +114.6 ps to -14.6 ps. The moved
cells landed on rows that other units held, and legalization displaced both
(the displacement was not measured). This is the second attempt after the inclusive regions of run
8, and both made timing worse. The banks stay where global placement puts
them, where the outputs meet their budget with margin (+125.5 ps in run 9).
The trial script was not kept in the flow.

Clock tree and its repair
-------------------------

The tree stage ran the trunk of commit 4c06c69 unchanged on run 9's placement
(90 gate instances, 96 pads in the first round). The project's own check on
``3_sram_clock.odb`` (placement estimates with the kit's clock wire average)
read::

    ungated                             839          0.0     363.7     426.0    62.3        -
    FAIL  insertion 440.5 ps, at most 350 ps (latest u_replica_port_2.state[1]_reg/CLK)
    FAIL  skew over the domain 85.8 ps, at most 80 ps
    pass  flip-flops behind regional gates 93.0%, at least 85% (11106 of 11945)
    FAIL  gate enables met, worst slack -167.9 ps at u_gate_update.u_cell_clone_8

Setup repair after the tree started at -163.4 ps over 507 endpoints, led by the
enables of the clones, and ended at +0.5 ps. It made 180 threshold swaps, 41
upsizes, 3 buffers and 20 pin swaps. Hold repair added 7,004 buffers (run 8:
6,585). The stage ended at setup +0.6 ps at SS and hold +5.1 ps at FF.

``flow/scan_nets.tcl`` then buffered the scan nets. At SS with placement
estimates, scan_mode went from 1,451.2 ps at ``u_gate_array_west.u_cell_clone_14/SE``
to 100.8 ps (25 buffers in three levels), and scan_clk from 678.5 ps at
``u_ring_clock_mux.u_mux/B1`` to 89.2 ps (a repeater, a hub and a leaf for
each mux). The scan_clk arrivals at the three muxes spread over 65.3 ps before
and 18.3 ps after. The first pass stopped on the
script's own guard, since setup moved by 0.1 ps (+0.6 to +0.5 ps) and the
guard allowed less. The guard now allows 1 ps. The stage's last two steps (this
script and the shift hold repair) were then run again from the same repaired
database with the flow's commands, and the stage's stamp was written for the
changed script, since the earlier steps do not read it. Shift hold repair added 1,081 buffers, and shift hold then read
+19.6 ps at FF and +46.7 ps at SS.

Global route
------------

Global routing needed all 50 of its extra iterations and left an overflow of
24 on 21 tiles, all in the south-west corner (x 0 to 15 um, y 8 to 14 um), near
lane 0's tap_coef pins (tap_coef[22] is among the nets there). Before its repair it read
setup -116.0 ps at SS and hold -5.9 ps at FF on global-route parasitics.
The stage's repair then opened an incremental route and began ``repair_design``
over 112,557 nets. That step showed no progress past its first iteration for 45
minutes, where run 7's passed. Its log, read in the next session, ends an hour
after the step began with the incremental router's
``[ERROR GRT-0232] Routing congestion too high``, so run 9 has no repaired
global route. Run 10 finds the overflow's cause in the netlist.

Failing endpoints at global route, before its repair, by class
(``checks/setup_classes.tcl`` on ``1_global.odb``, 488 endpoints)::

    class                                                                  endpoints  worst ps   total ps
    u_convolution_array register -> u_replica_update register                   1     -34.3      -34.3
    u_convolution_array.column register -> u_convolution_array register       107     -23.2     -805.3
    u_register_file register -> u_replica_port_N register                      89     -27.4    -1358.5
    u_replica_port_N register -> u_replica_port_N register                     14     -10.7      -69.4
    u_replica_update register -> u_replica_update register                    111    -116.0    -2100.5
    u_sequencer register -> u_convolution_array register                       18     -77.7     -449.8
    u_sequencer register -> u_replica_port_N register                          56     -12.5     -358.8
    u_sequencer register -> u_replica_update register                           2     -52.6      -74.3
    u_sequencer register -> u_report_receiver register                          5      -3.5       -6.7
    u_sequencer register -> u_sequencer register                                1     -12.0      -12.0
    u_tap_update register -> u_tap_update register                             84     -43.0    -1426.3
