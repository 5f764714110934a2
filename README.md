# lto

`lto` is the link-training TX equalizer optimizer for one octal of 106.25 Gb/s
PAM4 lanes. Far-end training reports refine a replica of each lane's pulse
response, a 16-column MAC array convolves the replica with the lane's taps to
predict the eye and the residual ISI, and a sign-sign tap update drives eight
10-bit taps per lane to the DACs on the south edge. Slicer-error histograms
and all control registers are reached over the register ring. The block is one
flat level in ASAP7 with 12 SRAMs, clocked at 1.1068 GHz (903.5 ps) on a
regionally gated clock.

![routed lto](doc/lto_routed.png)

The routed block of run 7 on the frozen outline, drawn from its GDS by
`flow/routed_image.py`: SRAM outlines in grey (replica stacks on the west and
east edges, histogram SRAMs along the north edge) and the wiring on M5
(purple), M6 (ochre) and M7 (blue), power straps on those layers included.
The layers below M5 are left out, since at this size they cover the core.

## Status

The design is not signed off. The RTL is frozen at commit 51f8bce, and the
outline is fixed (die 241.920 x 152.820 um). The flow runs from synthesis to
GDS under make. Run 7 (the flow of commit 81a8d43, synthesis of run 5) is the
latest layout with a GDS, and its router ran to its end with no marker left. A
whole sign-off run judged it with the files of commit aff8707 and wrote
`runs/signoff.csv`. It passed 21 checks, routing, drc and lvs among them, and
left rtl, slack, clocks and electrical open. The table gives run 7's figures
unless the source says otherwise.

Runs 10 to 12 are the newest layouts, and none of them is yet extracted. Run
10 (the flow of commit 437e619) drops dead kept nets after synthesis, which
cured run 9's global-route overflow. Run 11 (the flow of commit 6c5b832, on
run 10's placement) builds the trunk with one leaf level below each tap,
buffers sized by load and no pads, and keeps a 10 ps shift hold margin. Its
tree read insertion 339.9 ps and skew 67.4 ps on global-route estimates, with
6,307 hold buffers in both modes against run 10's 15,910, and it reached global
routing at setup -2.5 ps and hold +10.0 ps. Its detailed routing went as fast
as run 7's for four passes, then kept between 27 and about 300 markers from
the twelfth pass on. It ended its iterations with 27, all Rect Only on M5 on
the trunk's nets, whose non-default rule doubles their width. The final
stage's own report on it read setup -23.0 ps at SS and hold -2.4 ps at FF,
extracted. Run 12 (the flow
of commit c80219e) places each tap bank under its pin slot before global
placement, which meets the floorplan's plan for the south strip with no loss
of placement timing (-76.3 ps against run 11's -83.7 ps), and it is the first
run to meet setup (+0.4 ps at SS) and hold (+10.0 ps at FF) at global route,
with no overflow. It is not yet detail-routed. Open items stand in
`signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, with OCV | slack >= 0 | WNS -48.5 ps, TNS -1,375 ps on 126 endpoints; run 12 +0.4 ps at global route | run 7, signoff; run 12 global-route estimate |
| hold at FF | slack >= 0 | WNS -5.8 ps (23 endpoints); run 12 +10.0 ps at global route | run 7, signoff; run 12 global-route estimate |
| hold in shift | slack >= 0 | -7.8 ps at FF at 28 SI pins fed from scan_in ports | run 7, signoff |
| core_clk insertion delay | <= 350 ps | 469.3 ps, latest at an ungated flip-flop; run 11's trunk 388.1 ps at the tree stage | run 7, `check-targets`; run 11 placement estimate |
| core_clk skew, whole domain | <= 80 ps | 183.0 ps; run 11 79.3 ps at the tree stage | run 7, `check-targets`; run 11 placement estimate |
| core_clk flip-flops behind regional gates | >= 85% | 92.8% (10,738 of 11,577) | run 7, `check-targets` |
| gate enable slack at trunk positions | >= 0 | -22.2 ps worst (u_gate_array_west clone 3); run 11 +5.2 ps at the tree stage | run 7, `check-targets`; run 11 placement estimate |
| utilization | 56% | 56.7% (14,889.5 um2 of cells and taps in 26,250.2 um2); run 11 53.7% at the tree stage | run 7, `check-targets`; run 11 tree stage |
| outline | 1.6:1, long side south | die 241.920 x 152.820 um (36,970.2 um2), fixed | run 7, signoff goals |
| SLVT share | <= 28% of cells | 0.1% (62 of 114,735) | run 7, `check-targets` |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; M9 straps over the core, M8 only over the SRAMs | run 7 |
| router markers, DRC, LVS | none | 0 after the router's 8 passes; drc and lvs pass | run 7, signoff |
| clock slew | <= 60 ps at TT | 95.5 ps at 25 clock pins; run 11 45.0 ps on its global-route database | run 7, signoff; run 11 placement estimate |
| slew on scan nets | <= 320 ps | 817 ps at 86 pins (scan_mode at the muxes' select pins and the gates, scan_clk 372 ps at a mux); run 9 100.8 ps on scan_mode and 89.2 ps on scan_clk | run 7, signoff; run 9 tree stage, placement estimate |
| static IR drop | <= 3% per rail | passes | run 7, signoff |
| power on the workload, SS | - | 58.1 mW | run 7, signoff |
| gate-level bench | passes on both netlists | 24 of 24 | run 7, signoff |
| throughput, sweep_cycles x columns | <= 33,600 | 2,048 x 16 = 32,768 | bench workload run |
| tap loop | <= 11 edges | 10 edges at 16 columns, asserted in every bench run | bench |
| coverage | 90% of lines and branches | passes | run 7, signoff |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; survivors 2 and 22 proved equivalent at the outputs, 20 and 92 only under stated assumptions (`runs/mutants.rst`) | signoff bench, coverage and mutants on the bench of 3771b91; run 7 read 27 and 18 |
| cells | at most 200,000; the requirements estimate about 50,000 instances, and the plan is corrected to about 100,000 at synthesis (specification, Area by unit) | 88,438 at synthesis (runs 10 and 11); 114,735 in run 7's final database | run 7, signoff; run 10 synthesis |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; rtl, slack, clocks and electrical open | run 7, signoff at aff8707 |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module and Python 3 with pytest, and the ASAP7 platform under
`$FLOW_HOME`.

    make test          # the CI run: model tests, bench, coverage and mutants
                       # under signoff, the target scripts on their test cases,
                       # four-state check, flow through placement, early
                       # sign-off, floorplan check and scan shift simulation
    make final         # synthesis to GDS, build/lto/final/
    make eco           # repair on extracted parasitics and incremental routing
                       # of the routed database; make final FINAL_FROM=eco
                       # builds the final views from it
    make handoff       # hand-off views read back, build/lto/handoff/
    make trunk-report  # per-region core_clk trunk report at SS, build/lto/handoff/
    make signoff       # the above, the full sign-off run and the own checks
    make check-targets TARGETS_DB=... TARGETS_SPEF=...   # clock, utilization, SLVT

`build/` may be a link to a cache folder. Each stage reruns only when the
content of its inputs or its settings change. `signoff run signoff/lto.toml -D
run=NAME` judges the build folder `build/NAME`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking top-level testbench and its reference |
| `model/`, `tests/` | bit-exact Python model and its tests, and test cases of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts, settings by stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each |

The project's own checks cover what `signoff` does not measure:

| Check | Script | Seen to fail on |
|---|---|---|
| insertion, skew, gated share, gate enables, per-region trunk report | `checks/clock_report.tcl`, `checks/clock_targets.py` | the cases under `tests/cases/clock_targets` (`make check-targets-cases`, in CI) |
| utilization and SLVT share | `checks/cell_report.py`, `checks/cell_targets.py` | the cases under `tests/cases/cell_targets` |
| scan shift through all 16 chains | `checks/scan_flush.py` | a netlist with two scan inputs exchanged (`make scan-flush-fault`) |
| no functional output unknown after reset | `checks/xcheck.py` | the `[[fault]]` patch in `signoff/lto.toml` |
| floorplan and scan targets of the placed design | `flow/check_floorplan.py` | earlier bad inputs (run 3 record) |

The block is one flat level, so flat timing across a hierarchy does not apply.

## Known tool faults

The kit's clock gate views put the condition `(ENA) + (!ENA * SE)` on the
clock arc, and OpenSTA then passes no rising edge through a gate whose SE is
held at 1, so in shift mode the gated registers were untimed in the flow while
signoff times them. Shift hold repair and the ECO stage read a run-time copy of
the flop views without that condition (`gate_arc_libs` in the Makefile), which
fails when a view lacks the line.

The mutant flow of `signoff` reads the RTL through Yosys and simulates it in
Verilator 5.046, which evaluates the negative-base part-select that Yosys
writes for a variable-index register write wrongly. Every run then failed with
no mutant on. The three such writes (tap bank, register file staging, eye
results) are written as constant-index loops, proved equal to the originals
with Yosys's `equiv_simple` and `equiv_induct`. The mutants check now runs and
passes.

Verilator 5.046 with `--timing` lands a nonblocking assignment made inside a
class method after the netlist's gates have been evaluated for that edge. The
bench drove `ring_in_valid` and `ring_in_data` that way, and in the final
netlist a gate between `ring_in_valid` and `stage_valid[0]` kept the old pin
value for one `ring_clk` edge, so every gate-level run failed the ring's
eight-edge answer. The synthesized netlist passed only because Verilator
folded that gate into its flop. The bench now drives the ring pins from its
module-level `ring_clk` process, with the same cycle timing.
