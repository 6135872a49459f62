# Plainsong-SRCH

Plainsong-SRCH is the pilot searcher of a cdma2000 1x modem for 450 MHz
utility-telemetry terminals. It keeps the last 4,096 chips of dual-antenna
samples in a circular buffer of eight two-port SRAMs, deals search windows
from the active and neighbour set table to four correlator engines, and
reports the four strongest peaks of each window on a 64-bit valid/ready
stream. Tables and thresholds are loaded over a 32-bit AXI4-Lite port. It is
built in IHP SG13G2 as the top level `srch_top`, which holds four copies of
the hardened partition `srch_engine`, each with 24 correlator lanes at
half-chip spacing.

The chip takes either of two speed grades of one function, with the same
outline and pins. At 125 MHz it is `srch_top_survivor_count` with four
`srch_engine_eco`, the closed design moved to the kit's late update by ECO,
with each window's survivor count added to the result header. At
137.5 MHz it is `srch_top_137p5mhz` with four `srch_engine_137p5mhz`, laid
out again in the updated kit.

![srch_top, final layout](runs/top_final.png)

## Status: release 1.5, signed off

Release 1.5 adds the 137.5 MHz grade, where a pass of 256 cycles takes
1.862 us instead of 2.048 us (specification, Speed grades). Its
`make signoff` from a clean clone of 2deca67 (release record, Release 1.5)
gave SIGNOFF PASS at all seven levels (release 1.4's five and the grade's
two), every own script passed, and release 1.4's five came out byte for
byte as before. Three misses stay in signoff/pending:

- the global routes of the 125 MHz and 137.5 MHz tops, 1,132 and 1,173
  tracks of overflow where DR-7 asks for none before detailed routing,
  which clears both;
- the mutants drawn over the survivor count ECO's changed module alone, 24
  of 30 and 13 of 20 against 26 and 14 (12 of the 13 survivors lie in logic
  that the ports cannot reach).

Release 1.6, the area ECO (two energy slots an engine instead of eight,
specification, Area ECO), is under way and not signed off (runs/area.rst).
`srch_engine_area` and the rebuilt 137.5 MHz grade reach SIGNOFF PASS in
their own runs; the ECO stage of `srch_top_area` does not close its
incremental route yet; the grade's own clock checks miss on the flow's
extraction, now at the LEF's via resistance (listed in signoff/pending);
and 152 flip-flops that only hold 0 remain (design review, AR-2).

Release 1.5 can be built from 2deca67, release 1.4 from 61cd126, release
1.3 from 321a56b, release 1.2 from 5fd0643 and release 1.1 from d0f6878.
The RTL is frozen at d57dc80 (specification, RTL freeze). Release 1.4's
changes to it and to the testbench are patches in `eco/survivor_count/`,
applied by make to copies in the build folder, and the 137.5 MHz grade
builds from the same copies. The specification and integration notes are
in doc/, the run records in runs/ (`runs.rst` lists them, `release.rst`
holds each release's run and targets).

## Targets

The 125 MHz figures are release 1.4's run on 61cd126. The 137.5 MHz
figures are the grade's recorded sign-off runs and own scripts, on the
final layouts that release 1.5's run on 2deca67 rebuilt byte for byte.
Others name their run: (1.1) release 1.1's on d0f6878, (1.3) release 1.3's
on 321a56b, (grade) the grade's run record.

| target | specification | 125 MHz: `srch_engine_eco`, `srch_top_survivor_count`, release 1.4 | 137.5 MHz: `srch_engine_137p5mhz`, `srch_top_137p5mhz`, release 1.5 | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS, 31 and 32 checks | the same | closed |
| clocks, uncertainty | 125 / 137.5 MHz; 0.25 / 0.05 ns, with 150 ps of pin skew between clocks | 8.0 / 16.0 ns; 0.40 / 0.20 ns between clocks | 7.272 / 14.544 ns; the same | closed |
| setup slack, engine / top | no violation, slow with OCV | +0.887 ns (capture; func +1.217) / +0.296 ns (new registers +1.514) | +0.495 ns (`cmd_valid`) / +0.383 ns (bank 7's read) | closed |
| hold slack, engine / top | none at any corner, SRAM inputs included (DR-12) | +0.077 / +0.134 ns (new registers +0.173) | +0.081 / +0.074 ns, at SRAM inputs | closed |
| capture, slow setup / fast hold | no violation | engine +0.887 / +0.077, top +5.950 / +0.134 ns | engine +0.859 / +0.081, top +5.160 / +0.074 ns | closed |
| flat timing (own) | no violation, both modes, slow and fast | pass | setup +0.376, hold +0.046 ns | closed |
| bank read into its register | no violation, read clocks ahead of their registers | advanced 0.31 to 0.38 ns | advanced 0.630 to 1.547 ns; read +0.373, read-data hold +1.619, read port +4.661 ns at least (grade) | closed |
| I/O budgets | AXI 7.2 ns, results 3.2 / 3.6 ns, samples 45 ns | met | met, 3.422 ns inside on `res_ready` | closed |
| outline, pin sides | 1.4:1, at most 7 mm2 (top 6,984,000, engine 848,000 um2); samples west, AXI and results south | top 3,126.24 x 2,233.98 um (1.399:1), engine 1,156.32 x 733.32 um; 20 pins west, 172 south (1.1) | as at 125 MHz, pin order too | closed |
| frozen places | ECO: outline, pins, macros, engines kept; grade: as the kit-updated levels | macros and pins kept; 241 cells added, 50 removed, 8 moved, none resized, 754 nets rerouted | 2 and 14 macros, 198 and 240 pins in place | closed |
| utilization, channels, keep-out | 62% (band 61.5 to 67.0%); channels at most 40 um; keep-out north-east, a fifth of the short side, clear below TopMetal1 | 65.8%; 39.84 um, 446.80 um square (1.1) | 65.9%; channels and keep-out pass (own) | closed |
| routing layers | engine Metal1 to Metal4, top to Metal5 | Metal2 to Metal4, Metal2 to Metal5 | same | closed |
| banned cells | none of mux4_1, a221oi_1, xnor2_1, dlygate4sd3_1 | 0, by ECO | 0 from synthesis on | closed |
| cells as synthesized, engine / top | about 25,000 (limit 50,000) / 22,000 (limit 44,000) | 18,978 / 17,986 | 19,287 / 18,414 | closed |
| LANES | 48 planned, 16 to 56 | 24, set by the outline (DR-6) | 24 | closed |
| equivalence | final netlists equal the RTL | engine with `rtl/`, top with the patched RTL | same | closed |
| four-state reset (own) | every control output known after reset | pass | pass | closed |
| survivor count in the header | bits 9:0, 0 to n x LANES, every header checked | all 12 runs, patched RTL and final netlist | all 12 runs at 7.272 ns | closed |
| bench, coverage | 12 runs pass; 90% of lines and branches | 12 at 8 ns; engine 99.3 / 98.9%, top 98.9 / 98.3% | 12 at 7.272 ns, four-state and sign-off (its 58.2 ns minimum reset not run, testbench README); same | closed |
| pass time | at most 256 cycles | 256, sustained 264 | 256, 264 (1.862 us) | closed |
| mutants, whole level | 26 of 30, 14 of 20 in control | engine 28 / 19, top 27 / 15 | same | closed |
| mutants, changed module | the same bars | 24 / 13 | not drawn (same RTL) | **open** |
| static IR drop, engine / top | 3% a rail: 2.0% / 1.0% | 0.061% / 0.114% | 0.065% / 0.127% | closed |
| EM | the LEF's DC limits | pass | pass, worst 21.4% (Metal1) | closed |
| clock skew, engine / `core_clk` / link | 0.15 / 0.30 / 0.15 ns, engines within 0.30 ns | 0.127 / 0.250 / 0.129 ns | 0.146 / 0.252 / 0.133 ns | closed |
| clock-path slew (own) | a limit where an SDC sets one | N/A, none sets one | N/A | closed |
| bank read to lane input | at most 5 cycles | 5 | 5 | closed |
| scan | full scan, every chain shifts, a cut chain caught alone | 4 chains an engine, 20 at the top's ports; pass (chains 1 and 9 cut) | the same | closed |
| longest `core_clk` chain | within 3% of the balance; load at 25 MHz and scan wire reported | 1,175 (balance 1,169.9), 47.0 us; wire 163,208 um (1.3, kit-updated top) | 1,170 (balance 1,169.9), 46.8 us; wire not recorded | closed |
| hold at the engine-to-top scan hops | no violation, shift, fast | +0.226 ns | +0.175 ns | closed |
| flow antenna check (own) | ratio 200, stricter than sign-off | `u_xbar.eng_smp_data[195]` at 239, sign-off passes it | no net | reported |
| slew, capacitance, parasitics | Liberty's and the SDC's limits; every loaded net extracted | pass | pass | closed |
| power on the walk, engine / top | reported; at 125 MHz under the 193.4 mW goal and within 1% of the kit-updated top (169.99 mW); a rise over 15% explained | 28.85 / 170.00 mW (+0.003%) | 32.91 / 191.71 mW (+14.1% / +12.8%, 10.0% of it the frequency; grade) | closed / reported |
| global route (DR-7) | no overflow before detailed routing | 1,132 tracks | 1,173 tracks | **open** |
| CI | near 30 minutes | 1,416 s on 61cd126 | 1,313 s on 2deca67 | closed |
| `make signoff` | one run, every level PASS | 3,589 s on 61cd126 (five levels) | 4,975 s on 2deca67 (seven levels) | closed |

## Tools

The project needs these installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with their versions and the steps each runs; OpenROAD, Verilator, KLayout
and Python 3.11 with NumPy; the IHP SG13G2 PDK in `$PDK_ROOT`; and the
`signoff` command, which is the project's sign-off.

## Use

| command | what it does |
|---|---|
| `make engine`, `top`, `engine-gds`, `top-gds`, `engine-views`, `top-views` | each level to placement, GDS and views, a stage redone when its inputs change |
| `make kit-update`, `engine-eco`, `top-eco`, `check-engine-eco`, `check-top-eco`, `eco-checks-selftest` | the kit update, its ECO on both frozen levels, and the ECO's checks and self-test |
| `make survivor-source`, `survivor-bench`, `top-survivor-count`, `top-survivor-count-views`, `survivor-mutants` | the survivor count ECO from patched copies of `rtl/` and `tb/`, its bench, views and mutants |
| `make area-source`, `area-bench`, `area-plan`, `engine-area-all`, `top-area`, `top-area-views`, `area-mutants`, `equiv-engine-area`, `equiv-top-area`, `check-engine-area`, `check-top-area`, `checks-engine-area`, `checks-top-area`, `scan-shift-area` | the area ECO (two energy slots) from patched copies, its counts and plans, both stages, views, mutants and checks |
| `make grade-engine`, `grade-top`, `grade-kit`, `grade-flow-TARGET`, `grade-bench`, `grade-route-checks`, `grade-equiv`, `grade-banned`, `grade-checks`, `grade-scan-shift`, `grade-power-breakdown` | the 137.5 MHz grade, any level target on it, its bench at 7.272 ns and its checks |
| `make route-checks-engine`, `route-checks-top`, `route-checks-top-survivor-count`, `equiv-engine`, `equiv-top`, `equiv-engine-eco`, `equiv-top-eco`, `equiv-top-survivor-count`, `check-top-survivor-count`, `check-floorplan` | route checks, proofs against the RTL, banned cells and frozen places, floorplan targets |
| `make scan-shift`, `scan-shift-final`, `scan-shift-eco`, `scan-shift-survivor-count` | every chain of the placed, final and ECO netlists shifted, a cut chain caught |
| `make checks-engine`, `checks-top`, `checks-engine-eco`, `checks-top-eco`, `checks-top-survivor-count` | the own sign-off scripts (reset, flat timing, utilization, skew, EM, clock-path slew, floorplan, five-cycle bound) |
| `make cases`, `bench`, `handoff` | the model's cases, every bench run in the four-state simulator, and the hand-off views |
| `make signoff` | every level rebuilt, `signoff run` on the nine configurations and every script above; fails unless each gives SIGNOFF PASS and every script passes (the changed module's mutants as the listed miss) |
| `make ci` | the test command: the model's self-tests; the bench and function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`); both levels through routing and their final stage, the floorplan targets, `signoff run --early` on both placed layouts, route checks and equivalence; the kit update's ECO with its checks and proofs; the scan shift of the four final netlists; the survivor count ECO's bench, stage, checks, proof and scan shift; the area ECO's bench, plans and engine stage with its checks, proof and scan shift; the 137.5 MHz grade's bench at 7.272 ns, its engine through routing and top through placement, their early sign-off, route checks, banned cells and proofs. CI leaves the area top's stage, the grade top's tree, routing, trim and final stage, and every whole sign-off run and own script, to `make signoff` |

`build/` is a link into `/var/cache` that the user makes (the Makefile
makes a plain folder when it is missing). CI runs `bash .ci/run`, which
checks the tools and runs `make ci`. On a clean clone of 49be20c, with the
area ECO's engine stage, it passed in 1,438 s; on 2deca67 it passed in
1,313 s beside release 1.5's run (release record, Release 1.5), and
`make signoff`, which alone runs the whole sign-off, took 4,975 s on that
commit.
