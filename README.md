# Plainsong-SRCH

Plainsong-SRCH is the pilot searcher of a cdma2000 1x modem for 450 MHz
utility-telemetry terminals. It keeps the last 4,096 chips of dual-antenna
samples in a circular buffer of eight two-port SRAMs, deals search windows
from the active and neighbour set table to four correlator engines, and
reports the four strongest peaks of each window on a 64-bit valid/ready
stream. Tables and thresholds are loaded over a 32-bit AXI4-Lite port. It is
built in IHP SG13G2 at 125 MHz as the top level `srch_top`, which holds four
copies of the hardened partition `srch_engine`, each with 24 correlator
lanes at half-chip spacing.

![srch_top, final layout](runs/top_final.png)

The design is **not signed off** while any item stands in signoff/pending.
Both levels go from RTL to GDS with `make`. The engine passes its whole
sign-off run; the top passes 29 of its 30 checks, and one port without a
buffer stands open. Three own checks are open at the top and listed too:
its global route still ends with overflow that detailed routing then
clears, and its skew and EM checks could not judge it.
The RTL is frozen at 29e9fd8 (doc/spec.rst, RTL freeze). The specification
is in doc/ (`spec.rst`, `interface.rst`, `design_review.rst`), and the
records of the runs are in runs/.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns | engine sign-off setup slack +0.949 ns, top +0.963 ns (worst over both modes and three corners, extracted) | engine run 3 (build/signoff_engine), 20ef3f8; top run 4, runs/top_signoff.rst |
| hold at fast | no violation | engine +0.042 ns, top +0.047 ns (sign-off) | same runs |
| uncertainty | 0.25 ns setup, 50 ps hold | in both levels' constraints; sdc checks PASS at both levels | same runs |
| core to AXI pin skew | 150 ps (doc/spec.rst) | added to the inter-clock uncertainty (0.40 / 0.20 ns); axi_clk's insertion matched to core_clk's at the link | constraints/top/func.sdc; runs/top_route.rst |
| I/O budgets | AXI 7.2 ns, results 3.2 / 3.6 ns, samples 45 ns | timing and port checks PASS | top run 4 |
| outline | 1.4:1, at most 7 mm2 | 3,126.24 x 2,233.98 um, 6.984 mm2, 1.399 | floorplan check |
| utilization in the partition | 62% | 61.7% at the floorplan, 65.2% in the final engine | floorplan check and `make checks-engine` |
| channels between partitions | at most 40 um | 39.84 um | floorplan check |
| keep-out | a fifth of the short side, north-east | 446.80 um square, no cells, no wires below TopMetal1 | floorplan check |
| pin sides | samples west, AXI and results south | 20 of 20 west, 172 of 172 south | floorplan check |
| bank read to lane input | at most 5 cycles, registered read and partition ports included | 5 register stages (the bank's read, its output register, the crossbar register, the engine's pin register, the delay line's head) on each of the 32 paths | five-cycle count of `make checks-top` on the placed top, 037cd59 |
| SRAM input hold (DR-12) | no violation at slow or fast | engine banks +0.269 / +0.042 ns; sample banks +0.065 / +0.034 ns (flow's own figures) | engine run 3; top route stage |
| routing layers | engine Metal1-Metal4, top to Metal5 | engine routed on Metal2-Metal4, top on Metal2-Metal5 | route stages |
| global route | no overflow (DR-7) | engine 17 tracks, top 5,497 tracks after the global router's iterations, both cleared by detailed routing (0 violations): **missed**, in signoff/pending | runs/top_route.rst |
| cells | engine about 25,000 (limit 50,000), top about 22,000 (limit 44,000) | engine 19,238, top 23,207 as synthesized | sign-off size checks |
| LANES | 48 planned, 16 to 56 | 24, set by the outline (DR-6) | runs/lanes.rst |
| pass time | at most 256 cycles | 256 (`FIGURE pass_cycles`, workload run); 264 sustained over the whole walk | bench checks |
| bench, coverage | every run passes; 90% of lines and branches | 12 runs pass at both levels, on RTL and netlists; engine 99.3% / 98.9%, top 98.8% / 98.3% | both levels' whole runs |
| mutants | 26 of 30, 14 of 20 in control | engine 30 of 30 and 18 of 20; top 26 of 30 and 16 of 20 | both levels' whole runs |
| static IR drop | 3% per rail (2.0% engine, 1.0% top) | engine 0.039%, top 0.144% worst rail | both levels' whole runs |
| EM | the LEF's DC limits | engine worst 11.2% of the Metal1 limit; top unchecked, the own check cannot read the top grid's vias: **open**, in signoff/pending | `make checks-engine`, `make checks-top` |
| power | no target; reported by the sign-off | engine 18.91 mW, top 153.7 mW on the workload walk | both levels' whole runs |
| scan | full scan, every chain shifts | 4 chains in each engine, 4 at the top; every chain gives its pattern back, and a cut chain is caught | `make scan-shift` |
| engine sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | engine run 3, 20ef3f8 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass; port_buffers fails on one port (axi_rst_n), in signoff/pending | top runs 4 and 6, runs/top_signoff.rst |
| clock skew and insertion | (own check) | engine 0.147 ns slow, 0.071 ns fast, insertion 1.20 to 1.35 ns; top unchecked for want of a skew bound in its settings: **open**, in signoff/pending | `make checks-engine`, `make checks-top` |

## Tools

The project needs these installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with their versions and the steps each runs; OpenROAD, Verilator, KLayout
and Python 3.11 with NumPy; the IHP SG13G2 PDK in `$PDK_ROOT`; and the
`signoff` command, which is the project's sign-off.

## Use

| command | what it does |
|---|---|
| `make engine`, `make top` | each level from RTL to placement, stage by stage, redone when an input's content changes |
| `make engine-gds`, `make top-gds` | each level on to its clock tree, routing, final database and GDS |
| `make engine-views` | the engine's hand-off views from its final database: abstract, Liberty for each corner, netlist, SPEF, SDC and GDS |
| `make route-checks-engine`, `make route-checks-top` | each routed level against the CI rules (unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets, router violations, slack) |
| `make equiv-engine`, `make equiv-top` | the final netlist of each level proved equal to its RTL |
| `make scan-shift` | a pattern shifted through every chain of both levels in the simulator |
| `make checks-engine`, `make checks-top` | the own sign-off scripts: four-state reset check, flat timing, utilization, skew and insertion, EM, clock-path slew, floorplan and the five-cycle bound |
| `make signoff` | every level rebuilt to GDS, `signoff run` on the engine and then the top, and every script above; fails unless each level says SIGNOFF PASS |
| `make check-floorplan` | the placed layouts against the floorplan and scan targets |
| `make cases` | the bench's cases from the reference model |
| `make bench` | every bench run in the four-state simulator |
| `make ci` | the test command: model self-tests, the bench in the four-state simulator, the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), both levels through detailed routing and their final stage, the floorplan targets, `signoff run --early` on both placed layouts, the route checks and the equivalence of both levels |

`build/` is a link to a folder under `/var/cache` that the user makes; the
Makefile creates a plain folder when it is missing. CI runs `bash .ci/run`,
which checks the tools and runs `make ci`.
