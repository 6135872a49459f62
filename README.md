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

The chip takes one layout at both speed grades, 125 MHz and 137.5 MHz:
`srch_top_137p5mhz` with four `srch_engine_137p5mhz`, laid out in the kit
as updated from synthesis on, closed at 137.5 MHz and signed off at each
grade against its own limits (configurations `srch_*_125mhz` and
`srch_*_137p5mhz`). Its function is release 1.4's, with each window's
survivor count in the result header, and release 1.7's mends at the ports.

![srch_top, final layout of release 1.7](runs/layout_1_7.png)

## Status: release 1.7

Release 1.7 mends four faults at the top's ports (release 1.7 run record):
write data taken before the AXI link was up, a walk left stopped when a
CTRL write won the ONCE clear, finished windows discarded by a resync while
their records waited for room, and STATUS reading idle while a record was
on its way into the list. Each has a test in the bench that fails without
the mend. The flow now extracts every level that it hands over with the
technology LEF's via resistance, as sign-off does. The RTL mends are a patch
in `eco/port_fixes/`; `rtl/` stays frozen at d57dc80 as the base of the
ECOs, so the hand-off sets built from it, `top/frozen` and `top/eco`, still
carry the four faults, as do release 1.5's survivor count top and grade
(the engines carry none).

Each of the eight configurations gives SIGNOFF PASS in its own run on the
levels that make builds: the layout at 137.5 MHz and at 125 MHz, and the
frozen and kit-updated levels again on their new hand-off views, with
release 1.5's figures (release record, Release 1.7). The
project's own scripts pass except the clock checks of the layout's top and
of the kit-updated engine, and release 1.7 is not signed off as one
`make signoff` run, which was not made. The
misses stand in signoff/pending:

- the layout's top clock trees, read at slow on the LEF-via extraction:
  `core_clk` 0.320 ns against 0.30, the engines' pairs 0.330 against 0.30
  and the link 0.168 against 0.15 ns (sign-off's timing passes);
- the kit-updated engine's clock skew, 0.151 ns against 0.15 on its new
  hand-off extraction;
- the global routes of the layout's top (861 tracks) and of the frozen top
  (1,132), where DR-7 asks for none before detailed routing, which clears
  both.

The frozen and kit-updated levels rebuild byte for byte as before, on
layout views of the engine at the platform's via values, and are handed
over with views and parasitics at the LEF's. The survivor count ECO's stage
and the area ECO (release 1.6, deferred) stay in `flow/eco` and `eco/`,
outside `make signoff` and CI, and run at 5a39145; release 1.5 builds from
2deca67, release 1.4 from 61cd126, release 1.3 from 321a56b, release 1.2
from 5fd0643 and release 1.1 from d0f6878. The specification and
integration notes are in doc/, the run records in runs/ (`runs.rst` lists
them, `release.rst` holds each release's run and targets).

## Targets

Both columns are the one layout of release 1.7, built at 0fbd337 and signed
off with the bench of bf2c6eb (release 1.7 run record); (flow) marks the
flow's own reports and (own) the project's scripts.

| target | specification | 125 MHz: `srch_engine_125mhz`, `srch_top_125mhz` | 137.5 MHz: `srch_engine_137p5mhz`, `srch_top_137p5mhz` | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS, 30 and 31 checks | PASS, 30 and 31 checks | closed |
| clocks, uncertainty | 125 / 137.5 MHz; 0.25 / 0.05 ns, with 150 ps of pin skew between clocks | 8.0 / 16.0 ns; 0.40 / 0.20 ns between clocks | 7.272 / 14.544 ns; the same | closed |
| setup slack, engine / top | no violation, slow with OCV | +0.859 / +1.091 ns (bank 7's read) | +0.495 ns (`cmd_valid`) / +0.363 ns | closed |
| hold slack, engine / top | none at any corner, SRAM inputs included (DR-12) | +0.081 / +0.080 ns | +0.081 / +0.080 ns | closed |
| flat timing (own) | no violation, both modes, slow and fast | setup +1.080, hold +0.067 ns | setup +0.352, hold +0.067 ns | closed |
| bank read into its register | no violation, read clocks ahead of their registers | as at 137.5 MHz, with 0.728 ns more period | advanced 0.582 to 0.960 ns; read +0.203 ns at least (flow) | closed |
| I/O budgets | AXI 7.2 ns, results 3.2 / 3.6 ns, samples 45 ns | met | met | closed |
| outline, pin sides | 1.4:1, at most 7 mm2 (top 6,984,000, engine 848,000 um2); samples west, AXI and results south | top 3,126.24 x 2,233.98 um (1.399:1), engine 1,156.32 x 733.32 um; 20 pins west, 172 south | the same | closed |
| frozen places | outline, pins and pin order of the kit-updated levels, macros where they stand | 2 and 14 macros, 198 and 240 pins in place (own) | the same | closed |
| utilization, channels, keep-out | 62% (band 61.5 to 67.0%); channels at most 40 um; keep-out north-east, a fifth of the short side, clear below TopMetal1 | 65.9% (own); channels 39.84 um, keep-out 446.80 um square (own) | the same | closed |
| routing layers | engine Metal1 to Metal4, top to Metal5 | Metal2 to Metal4, Metal2 to Metal5 | the same | closed |
| banned cells | none of mux4_1, a221oi_1, xnor2_1, dlygate4sd3_1 | 0 from synthesis on | the same | closed |
| cells as synthesized, engine / top | about 25,000 (limit 50,000) / 22,000 (limit 44,000) | 19,287 / 18,644 | the same | closed |
| LANES | 48 planned, 16 to 56 | 24, set by the outline (DR-6) | 24 | closed |
| equivalence | final netlists equal the RTL | engine with `rtl/`, top with the patched RTL | the same | closed |
| four-state reset (own) | every control output known after reset | pass | the same | closed |
| port faults at the top | each access and resync as the interface gives it | four tests in `axi_reset`, `smp_reset` and `misc`, each failing on the frozen RTL, pass | the same at 7.272 ns | closed |
| survivor count in the header | bits 9:0, 0 to n x LANES, every header checked | all 12 runs | the same | closed |
| bench, coverage | 12 runs pass; 90% of lines and branches | 12 at 8 ns; engine 99.3%, top 99.2% of lines | 12 at 7.272 ns; engine 99.3%, top 99.2% of lines | closed |
| pass time | at most 256 cycles | 256, sustained 264 | 256, 264 (1.862 us) | closed |
| mutants, whole level | 26 of 30, 14 of 20 in control | engine 30 / 19, top 26 / 15 | engine 28 / 19, top 26 / 15 | closed; survivor 31 of the top, in the port fixes' logic, listed in the testbench README |
| static IR drop, engine / top | 3% a rail: 2.0% / 1.0% | 0.059% / 0.110% | 0.065% / 0.121% | closed |
| EM (own) | the LEF's DC limits | pass, worst 20.6% (Metal1) | the same | closed |
| clock skew, engine / `core_clk` / link (own) | 0.15 / 0.30 / 0.15 ns, engines within 0.30 ns | 0.142 / **0.320** / **0.168** ns, engines **0.330** ns (slow) | the same layout | **open** |
| clock-path slew (own) | a limit where an SDC sets one | N/A, none sets one | N/A | closed |
| bank read to lane input | at most 5 cycles | 5 | 5 | closed |
| scan | full scan, every chain shifts, a cut chain caught alone | 4 chains an engine, 20 at the top's ports; pass (chains 1 and 9 cut) | the same | closed |
| longest `core_clk` chain | within 3% of the balance; load at 25 MHz reported | 1,172 (balance 1,169.9), 46.9 us | the same | closed |
| hold at the engine-to-top scan hops (own) | no violation, shift, fast | +0.256 ns | the same | closed |
| slew, capacitance, parasitics | Liberty's and the SDC's limits; every loaded net extracted | pass | pass | closed |
| power on the walk, engine / top | reported; at 125 MHz under the 193.4 mW goal; a rise over 15% explained | 29.91 / 174.72 mW (+2.8% over release 1.4's 170.00 mW, with the cells of a 137.5 MHz closure) | 32.91 / 192.19 mW (+13.1% over release 1.4's 170.00 mW, 10.0% of it the frequency) | closed / reported |
| global route (DR-7) | no overflow before detailed routing | 861 tracks (flow) | the same | **open** |
| CI | near 30 minutes | 2,731 s on bf2c6eb, beside the sign-off runs | | reported |
| `make signoff` | one run, every level PASS | not run for release 1.7 | | **open** |

## Tools

The project needs these installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with their versions and the steps each runs; OpenROAD, Verilator, KLayout
and Python 3.11 with NumPy; the IHP SG13G2 PDK in `$PDK_ROOT`; and the
`signoff` command, which is the project's sign-off.

## Use

| command | what it does |
|---|---|
| `make engine`, `top`, `engine-gds`, `top-gds`, `engine-views`, `top-views` | each frozen level to placement, GDS and views, a stage redone when its inputs change |
| `make kit-update`, `engine-eco`, `top-eco`, `check-engine-eco`, `check-top-eco`, `eco-checks-selftest` | the kit update, its ECO on both frozen levels, and the ECO's checks and self-test |
| `make grade-source`, `grade-engine`, `grade-top`, `grade-kit`, `grade-flow-TARGET`, `grade-bench`, `grade-route-checks`, `grade-equiv`, `grade-banned`, `grade-checks`, `grade-checks-125mhz`, `grade-scan-shift`, `grade-power-breakdown`, `grade-picture` | the layout that the chip takes, from patched copies of `rtl/` and `tb/`: any level target on it, its bench at 8 and 7.272 ns, and its checks on each grade's sign-off runs |
| `make route-checks-engine`, `route-checks-top`, `equiv-engine`, `equiv-top`, `equiv-engine-eco`, `equiv-top-eco`, `check-floorplan` | route checks, proofs against the RTL, floorplan targets |
| `make scan-shift`, `scan-shift-final`, `scan-shift-eco` | every chain of the placed, final and ECO netlists shifted, a cut chain caught |
| `make checks-engine`, `checks-top`, `checks-engine-eco`, `checks-top-eco` | the own sign-off scripts (reset, flat timing, utilization, skew, EM, clock-path slew, floorplan, five-cycle bound) |
| `make cases`, `bench`, `handoff` | the model's cases, every bench run of the frozen design in the four-state simulator, and the hand-off views |
| `make signoff` | every level rebuilt, `signoff run` on the eight configurations and every script above; fails unless each gives SIGNOFF PASS and every script passes |
| `make ci` | the test command: the model's self-tests; the bench and function checks of both frozen levels (`signoff run --only lock,design,bench,coverage,mutants`); both levels through routing and their final stage, the floorplan targets, `signoff run --early` on both placed layouts, route checks and equivalence; the kit update's ECO with its checks and proofs; the scan shift of the four final netlists; then the layout that the chip takes: its bench at both periods and its function checks at both grades, its engine through routing and top through placement, their early sign-off, route checks, banned cells and proofs. CI leaves the layout's top tree, routing, trim and final stage, and every whole sign-off run and own script, to `make signoff` |

`build/` is a link into `/var/cache` that the user makes (the Makefile
makes a plain folder when it is missing). CI runs `bash .ci/run`, which
checks the tools and runs `make ci`. On a clean clone of bf2c6eb it passed
in 2,731 s, run beside the sign-off runs of release 1.7. `make signoff`
last ran whole on 2deca67 (release 1.5, seven levels), in 4,975 s.
