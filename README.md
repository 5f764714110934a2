# lto

`lto` is the link-training TX equalizer optimizer for one octal of 106.25 Gb/s
PAM4 lanes. Far-end training reports refine a replica of each lane's pulse
response against the error that the replica predicts, a 16-column MAC array convolves the replica with the lane's taps to
predict the eye and the residual ISI, and a sign-sign tap update drives eight
10-bit taps per lane to the DACs on the south edge. Slicer-error histograms
and all control registers are reached over the register ring. The block is one
flat level in ASAP7 with 12 SRAMs, clocked at 1.1068 GHz (903.5 ps) on a
regionally gated clock.

![routed lto](doc/lto_routed.png)

The routed block of run 19, the repaired RTL's layout run, drawn from its GDS by
`flow/routed_image.py`: SRAM outlines in grey (replica stacks on the west and
east edges, histogram SRAMs along the north edge) and the wiring on M5
(purple), M6 (ochre) and M7 (blue), power straps on those layers included.
The layers below M5 are left out, since at this size they cover the core.

## Targets

The figures come from run 19, the layout run of the repaired RTL (section
Repairs after release 1.1): RTL of commit 5a957eb, constraints of 41e2cdd,
flow of 08f2e8b. Run 19 is run 18 (`runs/r18_repairs.rst`) with the ECO
stage of 08f2e8b, which repairs func hold and slew that run 18 left: `make
signoff` in run 18's build folder, from the threshold-voltage database on
(`runs/r19_eco_repairs.rst`). `signoff` marks the sign-off command's run
with `--record` on run 19's final database, which wrote `runs/signoff.csv`;
`check-targets` and `trunk-report` are the project's own checks on that
database. Run 15's figures, on the RTL before the repairs, stand in brackets
where they differ.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, with OCV | slack >= 0 | +2.9 ps (run 15: +6.3 ps); -72.4 ps routed, before the threshold-voltage and ECO stages | run 19, signoff |
| hold at FF | slack >= 0, and 6 ps kept in the block alone (specification, Timing budgets) | +6.6 ps in func mode (SRAM chip enable of histogram lane 5; run 15: +6.9 ps) | run 19, signoff |
| hold in shift | slack >= 0, 6 ps at FF as above | +25.8 ps at SS, +15.5 ps at TT, +10.0 ps at FF (run 15: +22.6, +15.3, +9.9 ps) | run 19, signoff |
| core_clk insertion delay | <= 350 ps | 332.9 ps, latest at `u_replica_update.applied_at_update[80]_reg/CLK` (run 15: 325.4 ps) | run 19, `check-targets` and `trunk-report`, extracted at SS |
| core_clk skew, whole domain | <= 80 ps | 69.7 ps (run 15: 69.6 ps) | run 19, `check-targets` and `trunk-report`, extracted at SS |
| core_clk flip-flops behind regional gates | >= 85% | 94.7% (11,402 of 12,045; run 15: 93.0%) | run 19, `check-targets` |
| gate enable slack at trunk positions | >= 0 | +9.3 ps worst (`u_gate_array_west.u_cell_clone_32`; run 15: +19.4 ps) | run 19, `check-targets`, extracted |
| utilization | 56% within half a point | 56.1% (14,120.7 um2 of logic and 110.4 um2 of taps; run 15: 56.0%) | run 19, `check-targets` |
| outline | die at 1.599 to 1.601:1 and at most 36,057.7 um2, long side south | die 240.192 x 150.120 um (36,057.6 um2, 1.600:1), as run 15 | run 19, signoff goals |
| SLVT share | <= 28% of cells | 0.3% (305 of 102,323) | run 19, `check-targets` |
| routing layers | signals M1 to M7, power M8 and M9 | no net above M7, no supply above M9 | run 19, signoff |
| router markers, DRC, LVS | none | 0 after detailed routing (8 passes, run 18) and after the ECO stage's routing (7 passes); drc and lvs pass | run 19, signoff |
| clock slew | <= 60 ps at TT | 52.2 ps (run 15: 42.4 ps) | run 19, signoff |
| slew | <= 320 ps | none over; worst 287.5 ps at SS (`u_register_file.cell_933/B1`), both modes | run 19, signoff |
| static IR drop | <= 3% per rail | 0.64% (VDD), 0.69% (VSS) (run 15: 0.57%, 1.07%) | run 19, signoff |
| power on the workload, SS | - | 55.3 mW (run 15: 58.8 mW) | run 19, signoff |
| gate-level bench | passes on both netlists | 24 of 24 (12 runs on the synthesized and 12 on the final netlist, 4 seeds each) | run 19, signoff |
| throughput, sweep_cycles x columns | <= 33,600 | 2,048 x 16 = 32,768 | run 19, signoff bench workload run |
| tap loop | <= 11 edges | 10 edges at 16 columns, asserted in every bench run | bench |
| coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | run 19, signoff |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; survivors 3 and 23 proved equivalent, 20 only under stated assumptions, the lane 6 gate mutant (94 in this draw, 95 in that of `runs/mutants.rst`) argued without a proof | run 19, signoff; the whole mutant check of `runs/mutants.rst` |
| cells | at most 200,000; the requirements estimate about 50,000 instances, and the plan is corrected to about 100,000 at synthesis (specification, Area by unit) | 89,022 at synthesis (11,715.8 um2); 102,323 logic cells in the final database | run 19, signoff and `check-targets` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, lock among them; 5 not applicable (frozen, antenna, rebuilt, levels, and record, which this run wrote); nothing pending | run 19, signoff with `--record` |

## Releases

| Release | Commit | Release run | Verdict | Open items |
|---|---|---|---|---|
| 1.0 | cabc9b3 (figures); 86bdef3 holds its record | run 14: `make signoff` from a clean checkout with an empty build cache, 5 h 7 min (`runs/r14_release.rst`) | SIGNOFF PASS; not signed off, since the project's cell check fails on utilization (54.1% against 56%) | utilization, refinement_drift |
| 1.1 | not released; its closure run, run 15, used the flow of 84b149a | not run; run 15 gives SIGNOFF PASS with the new goals met, and every own check passes (`runs/r15_outline_1_1.rst`) | - | refinement_drift; the release run itself; its RTL is replaced by the repairs below |
| repaired RTL | this commit (RTL of 5a957eb, constraints of 41e2cdd, flow of 08f2e8b) | not a release run: run 19, its layout run, `make signoff` in run 18's build folder from the threshold-voltage database on, then the sign-off command with `--record` (`runs/r19_eco_repairs.rst`) | SIGNOFF PASS; the own checks pass (targets, scan flush, four-state, hand-off views) | the release run |

Release 1.1 is a derivative of 1.0: the same frozen RTL (51f8bce), flow and
ECO stages on the outline that 56% utilization gives at 1.0's measured cell
area, with the die at 1.6:1 (240.192 x 150.120 um against 1.0's 241.920 x
152.820 um; specification, section Outline). Its pins move (integration
manual, Pin moves from release 1.0). Run 15 is its closure run
(`runs/r15_outline_1_1.rst`); its ECO stage also puts a hold buffer at each
endpoint whose path hold repair left untouched, which takes FF hold from
+4.4 ps (1.0's stage on 1.1's outline) to +6.9 ps.

### Repairs after release 1.1

The RTL of releases 1.0 and 1.1 (51f8bce) has since been repaired, with a
test in the bench or the model for each defect, each seen to fail on the
earlier RTL:

* In shift mode both SRAM wrappers hold their chip enables low, so shifting
  writes no SRAM.
* Each reset synchronizer gives a clocked reset, which every register, SRAM
  pin and regional gate enable takes, so none of them changes between clock
  edges. Only the block requests of the crossings follow a reset pin at once,
  and `rpt_rst_n` also gates `rpt_ready`. The constraints give the reset pins
  a virtual clock and a bound, and the sign-off crossing entry states what the
  pins reach.
* The ring node answers an access accepted exactly when the core acknowledged
  it. The core acknowledges only while its clocked reset is low, holds the
  acknowledge and the read data through its reset, and marks its block
  complete two edges after its last possible acknowledge. An access answered
  in reset has changed nothing. Out of its own reset the node starts at a
  packet boundary.
* A tap update steps from the taps that the array latched at the start of
  the evaluation, and takes every setting once, in the cycle after the last
  replica read.
* The replica is refined against the error that the replica and the current
  taps predict: one report per lane waits for the lane's next evaluation, an
  error predictor sums its prediction from the array's output, and the job
  steps the report's phase by the sign of the difference, outside a dead
  band, leaving the cursor sample as loaded. A hold-off after every tap pulse
  keeps reports measured with earlier taps out. The architecture change was
  reviewed like the plan (design review, Review of the repairs).

In the flow, the `scan_mode` net, which now also reaches the SRAM wrappers'
chip enables, gets repeaters from its port buffer to the root of its tree
(`flow/scan_nets.tcl`), and the reset pins' exceptions carry their reasons
(`constraints/lto_func.sdc`).

Runs 18 and 19 lay out and sign off the repaired RTL (section Targets). Scripts and ECO stages of
releases 1.0 and 1.1 stay as they are and run on the repaired RTL as stages
of the flow; none is left that only an earlier layout needs.

A top that keeps release 1.0 builds it from its own commit, in a working
tree of its own beside this one, with its own empty build folder:

    git worktree add ../lto-1.0 cabc9b3
    cd ../lto-1.0 && make signoff     # as release 1.0's release run did

That commit carries 1.0's own flow, outline and limits (die area at most
36,970.3 um2, no aspect goal).

### Release 1.0

Release 1.0's figures come from the release run, run 14: `make signoff` from a
clean checkout of commit cabc9b3 with an empty build cache, which ran every
stage from synthesis to the hand-off views and the sign-off run in one go
(5 h 7 min; `runs/r14_release.rst`). Later commits up to 86bdef3 change only
records and documents. No tag marks it: tags do not travel with the
repository, so the commit is the reference.

**Release 1.0 is not signed off.** The sign-off command gives SIGNOFF PASS on
the release run (29 checks pass; lock, frozen, antenna, rebuilt and levels
have nothing to judge there, and lock passed in a run of its own on the same
locked files), and the project's clock targets pass on its database, but the
project's own cell check fails on one target, and one behaviour of the design
stays listed:

* Utilization is 54.1% against the specification's 56%, outside the half
  point that `checks/cell_targets.py` allows (14,079.9 um2 of logic and 112.7
  um2 of taps in 26,250.2 um2 of core). The outline was fixed at RTL freeze
  for a netlist that still carried dead logic and a buffer on every scan hop.
  Release 1.1 changes the outline for it.
* The replica drift (`refinement_drift`): a replica sample beyond the taps'
  reach drifts from 100 to 146 under release 1.0's refinement rule. The
  repairs after release 1.1 replace that rule.

Since items stayed pending, `signoff run signoff/lto.toml --release` was not
run. Hold at FF has 4.2 ps of slack in the block alone; the top should time
the block's hold flat at FF (`doc/integration.rst`, Known limitations).

## Closed and open

Closed in release 1.0, each shown passing by its release run unless another
run is named:

* Logic equivalence of the synthesized netlist with the RTL (`rtl`), with the
  8-entry arrays mapped word by word so that every flip-flop keeps its RTL
  name (run 8).
* The clock trunk of the specification's Clock tree section: buffers placed
  by script from the pin at mid-south to taps at equal depth, each regional
  gate and clone at a tap, the 839 ungated leaves on taps of their own, one
  leaf level below each tap, and trunk wires on upper layers at double
  spacing (runs 8, 11 and 13). Insertion, whole-domain skew, clock slew,
  gated share and gate enables are met (`make trunk-report`).
* Setup at SS and hold at FF in func mode, hold in shift mode, slew,
  capacitance and fanout at every corner: run 13 routed and extracted missed
  setup by 15.2 ps, shift hold by 12.8 ps and the slew limit at 10 pins; two
  scripted ECO stages on the routed database close them (`runs/r13_eco.rst`):
  * `make eco_vt` chooses threshold-voltage swaps on extracted parasitics in
    one session and makes them by odb in another, since the L, R and SL cells
    share outlines and pins. `flow/compare_def.py` then requires the DEF to
    differ from the routed one only in the listed masters. 14 swaps took
    setup at SS from -15.2 ps to +6.0 ps.
  * `make eco` repairs slew and capacitance (10 buffers and one resize), then
    shift hold (5 hold buffers), and routes the 152 nets touched.
* Routing with no router marker, DRC and LVS by the sign-off command, and the
  power grid as the specification describes it (run 13, with each tap bank
  under its pin slot from run 12).
* The hand-off views (`make handoff`), read back without a failure, and the
  per-region trunk report at SS (`doc/trunk_report.txt` is its excerpt).

Closed in release 1.1's closure run, run 15 (not yet by a release run):

* The outline goals: die 240.192 x 150.120 um (36,057.6 um2, 1.600:1), the
  aspect taken at the die by `flow/floorplan.tcl`, and the M9 straps centred
  on the core, 44 VDD and 44 VSS (sign-off goals and `make check-floorplan`).
* Utilization 56.0% on the final database (14,079.5 um2 of logic and 110.4
  um2 of taps), from an outline fixed on release 1.0's measured area.
* At least 6 ps of hold at FF in the block alone in both modes (+6.9 ps in
  func, +9.9 ps in shift), with setup at +6.3 ps: the ECO stage now puts a
  hold buffer at each endpoint under its margin whose path hold repair left
  untouched (Known tool faults).
* The pin-move table against release 1.0 (`doc/pin_moves.rst`, in the
  integration manual) and the hand-off views and trunk report rebuilt from
  run 15's final database.

Closed by the repairs after release 1.1, shown by the bench and model tests
of the repaired RTL (commit 5a957eb): the replica drift (`refinement_drift`
is no longer listed), shift-mode writes to the SRAMs, the asynchronous reset
into SRAM pins, gate enables and synchronous resets, answers in reset after
an SRAM change, read data in an answer in reset, mixed settings and moved base
taps in a tap update, and ring framing after a ring reset.

Closed by run 19, the repaired RTL's layout run with the ECO stage of
08f2e8b (`runs/r19_eco_repairs.rst`):

* Slew: run 18 left two pins of the register file's read mux at 326.1 and
  321.9 ps against 320 ps, on nets that `repair_design` judged by its own
  wire estimate (about half the extracted slew). The ECO stage now buffers
  every net that `repair_design` left with a pin over 288 ps on the
  extraction (7 nets); no pin is over in run 19.
* Func hold at FF: run 18 kept +4.2 ps at the chip enable of histogram lane
  5's SRAM, which shift mode, where the ECO stage repairs hold, cannot time.
  The stage now buffers the func endpoints under its margin whose paths
  shift repair left alone; run 19 keeps +6.6 ps there, above the
  specification's 6 ps and under the stage's own 10 ps margin.

Open: release 1.1's release run was not made, and its RTL is replaced by the
repaired one; the repaired RTL has had no release run from a clean checkout.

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
    make signoff       # make final, then side by side the full sign-off run,
                       # the hand-off views, the trunk report and the own checks
    make check-targets TARGETS_DB=... TARGETS_SPEF=...   # clock, utilization, SLVT
    make pin-moves     # pin list of the final database and the move table
                       # against release 1.0 (doc/pins/, doc/pin_moves.rst)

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
| outline, floorplan and scan targets of the placed design | `flow/check_floorplan.py` | release 1.0's outline, on both outline goals (`make check-floorplan-cases`, in CI, and release 1.0's placement database in the run 15 record), and earlier bad inputs (run 3 record) |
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

OpenROAD's hold repair on the routed database times the nets that it changes
from their placement, and nets next to its edits that keep their wires can get
placement estimates too. On run 15 two SRAM data pins at the ends of scan
chains read +21.9 and +20.8 ps of FF hold after repair, whose paths it had not
touched, and +4.4 and +5.9 ps once routed and extracted. The ECO stage now
lists the endpoints under its margin before repair, with the nets and masters
of their worst paths, and puts a hold buffer at each one whose path repair
left as it was (`flow/eco.tcl`).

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
