# lto

`lto` is the link-training TX equalizer optimizer for one octal of 106.25 Gb/s
PAM4 lanes. Far-end training reports refine a replica of each lane's pulse
response, a 16-column MAC array convolves the replica with the lane's taps to
predict the eye and the residual ISI, and a sign-sign tap update drives eight
10-bit taps per lane to the DACs on the south edge. Slicer-error histograms
and all control registers are reached over the register ring. The block is one
flat level in ASAP7 with 12 SRAMs, clocked at 1.1068 GHz (903.5 ps) on a
regionally gated clock.

![placed lto](doc/lto_placed.png)

The placed block of run 3. Replica SRAMs stand in stacks on the west and east
edges and the histogram SRAMs in a row along the north edge (grey). Cells are
coloured by unit: convolution array (blue), replica ports (orange), replica
update (red), histogram lanes (green), tap banks (purple, along the south
edge), tap update (brown), eye estimator (pink), register file (olive), report
receiver (cyan, south-west), ring node (salmon, south-east).

## Status

The design is not signed off, and the RTL is not frozen. The full RTL, its
testbench and the flow through detailed placement exist and run in CI. The
clock tree, routing, GDS, hand-off views and the full sign-off run do not
exist yet. Open items stand in `signoff/pending`. The figures below come from
commit 8b03084 (run 3, see `runs/`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, with OCV | 903.5 ps, slack >= 0 | WNS -3.7 ps, TNS -7.3 ps at placement, ideal clocks | run 3 |
| hold at FF | slack >= 0 | not run | |
| core_clk insertion delay | <= 350 ps | no clock tree yet | |
| core_clk skew, whole domain | <= 80 ps | no clock tree yet | |
| core_clk flip-flops behind regional gates | >= 85% | 92.7% of the synthesized netlist (count by a scratch script, no project report yet) | run 3 |
| gate enable slack at trunk positions | >= 0 | not measured | |
| utilization | 56% | 50.0% at placement, 57.0% planned at the final database | run 3 |
| outline | 1.6:1, long side south | core 241.056 x 150.660 um, die 245.376 x 154.980 um | run 3 |
| SLVT share | <= 28% of cells | 0% | run 3 |
| routing layers | signals M1 to M7, power M8 and M9 | signals set to M7; M9 straps over the core, M8 only over the SRAMs | run 3 |
| static IR drop | <= 3% per rail | not run | |
| throughput, sweep_cycles x columns | <= 33,600 | 2,048 x 16 = 32,768 | bench workload run |
| tap loop | <= 11 edges | 10 edges at 16 columns, asserted in every bench run | bench |
| instances | about 50,000 | 106,971 placed standard cells | run 3, open |
| sign-off | SIGNOFF PASS | not run in full | |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module and Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`.

    make test          # the CI run: model tests, bench and mutants under signoff,
                       # four-state check, flow through placement, early
                       # sign-off and the floorplan check
    make place         # synthesis to detailed placement under build/lto/
    make check-floorplan

`build/` may be a link to a cache folder. Each stage reruns only when the
content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking top-level testbench and its reference |
| `model/`, `tests/` | bit-exact Python model and its tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts, settings by stage |
| `checks/` | four-state Icarus check and its cell models |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each |

The project's own checks are the stage checks in the flow (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `flow/check_floorplan.py` (utilization, keep-outs, pin sides,
macro orientation, chains, routing layers) and `checks/xcheck.py` (no output
unknown after reset). The block is one flat level, so flat timing across a
hierarchy does not apply. The scan shift simulation, the trunk report and the
IR check are not written yet.
