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

The routed block of run 13 after its ECO stages, on the frozen outline, drawn
from its GDS by `flow/routed_image.py`: SRAM outlines in grey (replica stacks on the west and
east edges, histogram SRAMs along the north edge) and the wiring on M5
(purple), M6 (ochre) and M7 (blue), power straps on those layers included.
The layers below M5 are left out, since at this size they cover the core.

## Status

The RTL is frozen at commit 51f8bce, and the outline is fixed (die 241.920 x
152.820 um). The flow runs from synthesis to GDS under make, through two ECO
stages on the routed database. The latest whole sign-off run judged run 13
after those stages (the flow of commit b5834c5) with the files of commit
46bdbb3 and gave SIGNOFF PASS: 29 checks pass, and 5 have nothing to judge
(frozen, antenna, rebuilt, levels, record). Its figures are in `runs/signoff.csv`.
The block is not yet released:

* that run judged a build folder whose stages ran over several sessions, and
  the release run (`make signoff` from a clean checkout with an empty build
  cache) has not been made;
* the project's own cell check fails on utilization, 54.1% against 56%, a
  listed miss after three attempts (`signoff/pending`);
* the replica drift (`refinement_drift`) stays listed.

The table gives the figures of run 13 after the ECO stages unless the source
says otherwise.

Run 13 keeps run 11's trunk (one leaf level below each tap, buffers sized by
load, no pads) and run 12's placement, with each tap bank under its pin slot.
Its trunk rule keeps double spacing at the default width, and its router
ended with no marker after six passes (2 h 9 min). Routed and extracted, it
missed setup by 15.2 ps at SS, shift hold by 12.8 ps and the slew limit at 10
pins. Two ECO stages then close those (runs/r13_eco.rst):

* `make eco_vt` chooses threshold-voltage swaps on extracted parasitics in
  one session and makes them by odb in another, since the L, R and SL cells
  share outlines and pins. `flow/compare_def.py` then requires the DEF to
  differ from the routed one only in the listed masters. 14 swaps took setup
  at SS from -15.2 ps to +6.0 ps. The first version of the stage wrote its
  database in the session that had extracted it, which re-encodes every wire
  and drops the router's patches; it left 22 nets open (run 13 record).
* `make eco` repairs slew and capacitance (10 buffers and one resize), then
  shift hold (5 hold buffers), and routes the 152 nets touched: no marker
  after five passes, 65 min for the stage.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, with OCV | slack >= 0 | +6.3 ps; -15.2 ps before the ECO stages; run 11 -23.0 ps | run 13 ECO, signoff |
| hold at FF | slack >= 0 | +4.2 ps; +1.7 ps before the ECO stages | run 13 ECO, signoff |
| hold in shift | slack >= 0 | +12.1 ps at SS, +8.0 ps at TT, +4.2 ps at FF; -12.8 ps at SS before the ECO stages | run 13 ECO, signoff |
| core_clk insertion delay | <= 350 ps | 333.7 ps, latest at an SRAM clock pin; run 7 469.3 ps | run 13 ECO, `check-targets`, extracted |
| core_clk skew, whole domain | <= 80 ps | 66.8 ps; run 7 183.0 ps | run 13 ECO, `check-targets`, extracted |
| core_clk flip-flops behind regional gates | >= 85% | 93.0% (11,106 of 11,945) | run 13 ECO, `check-targets` |
| gate enable slack at trunk positions | >= 0 | +12.3 ps worst (u_gate_lane_4 clone 5); run 7 -22.2 ps | run 13 ECO, `check-targets`, extracted |
| utilization | 56% | 54.1% (14,079.9 um2 of logic and 112.7 um2 of taps in 26,250.2 um2), a listed miss; run 7 56.7% | run 13 ECO, `check-targets` |
| outline | 1.6:1, long side south | die 241.920 x 152.820 um (36,970.2 um2), fixed | run 13, signoff goals |
| SLVT share | <= 28% of cells | 0.4% (374 of 101,806) | run 13 ECO, `check-targets` |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; M9 straps over the core, M8 only over the SRAMs | run 13, signoff |
| router markers, DRC, LVS | none | 0 after the ECO stage's five passes (run 13: 0 after six); drc and lvs pass; run 11 left 27 router and 104 deck markers on its double-width trunk | run 13 ECO, signoff |
| clock slew | <= 60 ps at TT | 45.9 ps; run 7 95.5 ps | run 13 ECO, signoff |
| slew | <= 320 ps | no violator at SS, TT or FF; 379 ps at 10 pins at SS before the ECO stages | run 13 ECO, signoff |
| static IR drop | <= 3% per rail | 0.75% (VDD), 0.66% (VSS) | run 13 ECO, signoff |
| power on the workload, SS | - | 58.6 mW | run 13 ECO, signoff |
| gate-level bench | passes on both netlists | 24 of 24 | run 13 ECO, signoff |
| throughput, sweep_cycles x columns | <= 33,600 | 2,048 x 16 = 32,768 | bench workload run |
| tap loop | <= 11 edges | 10 edges at 16 columns, asserted in every bench run | bench |
| coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches | run 13 ECO, signoff |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; survivors 2 and 22 proved equivalent at the outputs, 20 and 92 only under stated assumptions (`runs/mutants.rst`) | signoff bench, coverage and mutants on the bench of 3771b91, read again in runs 11 and 13; run 7 read 27 and 18 |
| cells | at most 200,000; the requirements estimate about 50,000 instances, and the plan is corrected to about 100,000 at synthesis (specification, Area by unit) | 88,438 at synthesis (runs 10 to 13); 101,806 logic cells in run 13's final database after the ECO stages (run 7: 114,735) | run 13 ECO, signoff and `check-targets` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable; the run before it (files of b5834c5) failed slack and electrical only on their stale pending rows, since removed | run 13 ECO, signoff with the files of 46bdbb3 |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module and Python 3 with pytest, and the ASAP7 platform under
`$FLOW_HOME`.

    make test          # the CI run: model tests, bench, coverage and mutants
                       # under signoff, the target scripts and the DEF
                       # comparison on their test cases, four-state check,
                       # flow through placement, early sign-off, floorplan
                       # check and scan shift simulation
    make final         # synthesis to GDS, build/lto/final/: route, then
                       # eco_vt (threshold-voltage swaps, no routing, DEF
                       # compared), then eco (slew and shift hold repair,
                       # incremental routing); FINAL_FROM=route or eco_vt
                       # takes the final views from an earlier stage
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
| `doc/` | specification, interface, design review, integration notes, trunk report excerpt |
| `runs/` | table of runs and a record of each |

The project's own checks cover what `signoff` does not measure:

| Check | Script | Seen to fail on |
|---|---|---|
| insertion, skew, gated share, gate enables, per-region trunk report | `checks/clock_report.tcl`, `checks/clock_targets.py` | the cases under `tests/cases/clock_targets` (`make check-targets-cases`, in CI) |
| utilization and SLVT share | `checks/cell_report.py`, `checks/cell_targets.py` | the cases under `tests/cases/cell_targets` |
| scan shift through all 16 chains | `checks/scan_flush.py` | a netlist with two scan inputs exchanged (`make scan-flush-fault`) |
| no functional output unknown after reset | `checks/xcheck.py` | the `[[fault]]` patch in `signoff/lto.toml` |
| floorplan and scan targets of the placed design | `flow/check_floorplan.py` | earlier bad inputs (run 3 record) |
| threshold-voltage swaps change only the listed masters | `flow/compare_def.py` | the cases under `tests/cases/compare_def` (`make compare-def-cases`, in CI), and the first version's damaged database (run 13 ECO record) |

The block is one flat level, so flat timing across a hierarchy does not apply.

## Known tool faults

The kit's clock gate views put the condition `(ENA) + (!ENA * SE)` on the
clock arc, and OpenSTA then passes no rising edge through a gate whose SE is
held at 1, so in shift mode the gated registers were untimed in the flow while
signoff times them. Shift hold repair and the ECO stage read a run-time copy of
the flop views without that condition (`gate_arc_libs` in the Makefile), which
fails when a view lacks the line.

OpenROAD's extraction re-encodes every net's wires and drops the router's
patches in the database that it reads, so a session that extracts must not
write the database: the first threshold-voltage stage did, and left 22 nets
open. On the routed database, `repair_design` with the global router started
incrementally stops with RSZ-0074, since it asks the router for routes that
detailed-routed nets lack, and `repair_timing`'s swaps in a session that had
set the router's layers without starting it ended in a segmentation fault
(`GRouteDbCbk::instItermsDirty`). The ECO stages extract in sessions that
write nothing, swap masters by odb, run `repair_design` before the router is
started and hold repair after.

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
