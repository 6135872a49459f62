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

![srch_top as placed](runs/top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size, and the testbench passes at both levels; clock trees, routing,
GDS and the full sign-off run come next. Open items stand in signoff/pending.
The specification is in doc/ (`spec.rst`, `interface.rst`,
`design_review.rst`), and the records of the runs are in runs/.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns | engine placed WNS +1.933 ns, top placed WNS +0.40 ns (ideal clocks); engine routed +1.682 ns setup, hold +0.251 / +0.083 ns at slow / fast (flow's own figures) | `make ci` in a clean clone, 88fc286; runs/engine_route.rst |
| uncertainty | 0.25 ns setup, 50 ps hold | in both levels' constraints, early sign-off PASS | CI early runs, 88fc286 |
| core to AXI pin skew | 150 ps (doc/spec.rst) | added to the inter-clock uncertainty (0.40 / 0.20 ns) | constraints/top/func.sdc |
| I/O budgets | AXI 7.2 ns, results 3.2 / 3.6 ns, samples 45 ns | early sign-off sdc PASS, 22 of 22 items | CI early run, 88fc286 |
| outline | 1.4:1, at most 7 mm2 | 3,126.24 x 2,233.98 um, 6.984 mm2, 1.399 | floorplan check, 88fc286 |
| utilization in the partition | 62% | 61.7% at the floorplan, 63.7% placed | floorplan check, 88fc286 |
| channels between partitions | at most 40 um | 39.84 um | floorplan check, 88fc286 |
| keep-out | a fifth of the short side, north-east | 446.80 um square, no cells, no wires below TopMetal1 | floorplan check, 88fc286 |
| pin sides | samples west, AXI and results south | 20 of 20 west, 172 of 172 south | floorplan check, 88fc286 |
| routing layers | engine Metal1-Metal4, top to Metal5 | settings and check PASS; routing not run yet | floorplan check |
| global route | no overflow (DR-7) | top 29,987 tracks of overflow: **open**; engine 13 tracks, detailed route with 0 violations | runs/top_place.rst, runs/engine_route.rst |
| cells | engine about 25,000 (limit 50,000), top about 22,000 (limit 44,000) | engine 19,240 at LANES = 24, top 32,000 as synthesized | `make ci`, 88fc286 |
| LANES | 48 planned, 16 to 56 | 24, set by the outline (DR-6) | runs/lanes.rst |
| pass time | at most 256 cycles | 256 (`FIGURE pass_cycles`, workload run); 263.2 sustained over the whole walk | sign-off bench check, 88fc286 |
| bench | every run passes | 12 of 12 runs, 18 s in Verilator, at both levels | sign-off bench check |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 16 of 20; engine 25 of 30: **open** (signoff/pending) | sign-off mutants check |
| engine sign-off | SIGNOFF PASS | first whole run: 24 checks pass (timing, layout, DRC and LVS among them; setup +0.525 ns, hold +0.037 ns), 4 fail and 1 open, each in signoff/pending | `signoff run`, engine only |
| static IR drop, EM | 3% per rail, LEF DC limits | engine 0.035% (limit 2.0%) in its sign-off run; top not run yet; EM not checked | `signoff run`, engine only |
| hold at fast | no violation | not run yet | |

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
| `make engine-views` | the engine's abstract and timing views for the top |
| `make check-floorplan` | the placed layouts against the floorplan and scan targets |
| `make cases` | the bench's cases from the reference model |
| `make bench` | every bench run in the four-state simulator |
| `make ci` | the test command: model self-tests, the bench in the four-state simulator, the function checks of both levels (`signoff run --only lock,design,bench`), placement of both levels, the floorplan targets and `signoff run --early` on both placed layouts |

`build/` is a link to a folder under `/var/cache` that the user makes; the
Makefile creates a plain folder when it is missing. CI runs `bash .ci/run`,
which checks the tools and runs `make ci`.
