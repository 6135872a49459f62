# Plainsong-SRCH

Plainsong-SRCH is the pilot searcher of a cdma2000 1x modem for 450 MHz
utility-telemetry terminals. It keeps the last 4,096 chips of dual-antenna
samples in a circular buffer of eight two-port SRAMs, deals search windows
from the active and neighbour set table to four correlator engines, and
reports the four strongest peaks of each window on a 64-bit valid/ready
stream. Tables and thresholds are loaded over a 32-bit AXI4-Lite port. It is
built in IHP SG13G2 at 125 MHz as the top level `srch_top`, which holds four
copies of the hardened partition `srch_engine`, each with 24 correlator
lanes at half-chip spacing. After closure, the kit's late update (four
banned cells, 12% more wire capacitance on Metal1 to Metal5) was taken on
both levels by ECO. Release 1.4 adds each window's survivor count to the
result stream's header, as a functional ECO on the kit-updated top, and
release 1.5 adds a 137.5 MHz speed grade of that function, laid out again
at both levels in the updated kit with the same outline and pins.

![srch_top, final layout](runs/top_final.png)

## Status: release 1.5, signed off

Release 1.5 adds a second speed grade at 137.5 MHz (`core_clk` 7.272 ns,
`axi_clk` 14.544 ns), for terminals that search more neighbours in each
wake-up: a pass of 256 cycles takes 1.862 us instead of 2.048 us
(doc/spec.rst, Speed grades). The grade is release 1.4's function,
laid out again at both levels from synthesis on in the kit as updated (the
four banned cells kept out of every stage, the update's LEF and RC rules in
extraction and sign-off), with the outline, pins and pin order of the
kit-updated 125 MHz levels, so that the chip can take either. Each sample
bank's read clock is advanced by what its read needs, 0.630 to 1.547 ns
(runs/grade_137p5mhz.rst). The 125 MHz grade's five levels are built as
in release 1.4.

Release 1.5 is one `make signoff` from a clean clone of 2deca67
(runs/release.rst, Release 1.5): **SIGNOFF PASS** for all seven levels (the
engine, the top, the ECO engine, the ECO top, the survivor count ECO's top,
and the grade's engine and top), and every own script passes. The five
levels of release 1.4 came out byte for byte as in that release. Three
items stay in signoff/pending:

- the 125 MHz top's global route, 1,132 tracks of overflow before detailed
  routing (route log of this flow), where DR-7 asks for none. Detailed
  routing clears it.
- the 137.5 MHz top's global route on the same floorplan, 1,173 tracks,
  also cleared by detailed routing.
- the mutants drawn over the survivor count ECO's changed module alone,
  24 of 30 and 13 of 20 against 26 and 14. Both mutants on the count's own
  lines are caught, and 12 of the 13 survivors lie in logic that the ports
  cannot reach with this scheduler (tb/README.rst). The draw over the whole
  patched top passes.

The locked testbench releases `axi_rst_n` after a fixed 64 ns in its
minimum-length run, which is five `axi_clk` edges at 137.5 MHz, so that
grade's minimum of four (58.2 ns) is not run (tb/README.rst).

Release 1.4 can be built from 61cd126, release 1.3 from 321a56b, release
1.2 from 5fd0643 and release 1.1 from d0f6878. The RTL is frozen at d57dc80
(doc/spec.rst, RTL freeze); release 1.4's RTL and testbench changes are
patches in `eco/survivor_count/`, applied by make to copies in the build
folder, and the 137.5 MHz grade builds from the same copies.
The specification is in doc/ (`spec.rst`, `interface.rst`,
`design_review.rst`), the notes for the chip team in `doc/integration.rst`,
the tool versions and which tool runs each step in `tools/README.rst`, and
the records of the runs in runs/ (`runs.rst` lists them;
`grade_137p5mhz.rst` is release 1.5's, `survivor_count.rst` release 1.4's,
`scan.rst` release 1.3's, `power.rst` the power recovery, `eco.rst` the
kit update).

## Targets

### The 137.5 MHz grade against the 125 MHz grade

The 137.5 MHz figures are from the sign-off runs of the grade's final
layouts in the main build, recorded in runs/signoff.csv (SIGNOFF PASS at
both levels), and from the own scripts on them; the release run (2deca67)
gave the same layouts. The 125 MHz figures are release 1.4's run (61cd126)
of the kit-updated engine and the survivor count top. Every target of the
tables below holds for both grades unless a row here says otherwise.

| target | specification | 125 MHz grade (release 1.4) | 137.5 MHz grade (release 1.5) | status |
|---|---|---|---|---|
| core clock, slow with OCV, hold at fast as well | 125 MHz / 137.5 MHz | 8.0 ns, `axi_clk` 16.0 ns | 7.272 ns, `axi_clk` 14.544 ns | closed |
| setup slack, engine (worst mode) | no violation | +0.887 ns (capture; func +1.217) | +0.495 ns (func, `cmd_valid` into the command registers) | closed |
| setup slack, top | no violation | +0.296 ns | +0.383 ns (bank 7's read) | closed |
| hold slack, engine / top | no violation at any corner | +0.077 / +0.134 ns | +0.081 / +0.074 ns | closed |
| capture, slow setup / fast hold, engine and top | no violation | +0.887 / +0.077, +5.950 / +0.134 ns | +0.859 / +0.081, +5.160 / +0.074 ns | closed |
| bank read, clock to DOUT into a register at the pins | no violation, read clocks ahead of their registers | advanced 0.31 to 0.38 ns | advanced 0.630 to 1.547 ns by bank; read +0.373 to +0.880 ns, read-data hold at fast +1.619 ns or more, read port +4.661 ns or more (runs/grade_137p5mhz.rst) | closed |
| I/O budgets (AXI 7.2 ns, results 3.2 / 3.6 ns, samples 45 ns) | met in absolute ns | met | met (3.422 ns inside on `res_ready`) | closed |
| outline, pins, pin order | as the kit-updated levels | (reference) | as the kit-updated levels, and every macro in its place | closed |
| banned cells | none | 0 (by ECO) | 0 from synthesis on | closed |
| equivalence with the RTL | proved | patched RTL | engine with `rtl/`, top with the patched RTL | closed |
| bench at the grade's period | 12 runs pass | 12 at 8 ns | 12 at 7.272 ns, four-state and sign-off | closed |
| pass, sustained | 256 cycles a pass | 256, 264 | 256, 264 (1.862 us a pass) | closed |
| coverage, lines / branches | 90% | engine 99.3 / 98.9%, top 98.9 / 98.3% | same | closed |
| mutants, whole level | 26 of 30, 14 of 20 in control | engine 28 / 19, top 27 / 15 | engine 28 / 19, top 27 / 15 | closed |
| static IR drop, engine / top | 2.0% / 1.0% | 0.061% / 0.114% | 0.065% / 0.127% | closed |
| EM, DC limits of the LEF | every shape | pass | pass, worst 21.4% (Metal1) | closed |
| clock skew, engine / `core_clk` / link | 0.15 / 0.30 / 0.15 ns | 0.127 / 0.250 / 0.129 ns | 0.146 / 0.252 / 0.133 ns | closed |
| engine utilization | 62%, band 61.5 to 67.0% | 65.8% | 65.9% | closed |
| five-cycle bound, bank read to lane input | at most 5 | 5 | 5 | closed |
| longest `core_clk` chain | within 3% of the balance | 1,175 (balance 1,169.9) | 1,170 (balance 1,169.9), 46.8 us a load | closed |
| hold at the engine-to-top scan hops | no violation | +0.226 ns | +0.175 ns | closed |
| scan shift of the final netlists | every chain, a cut chain caught alone | pass | pass (4 and 20 chains, chains 1 and 9 cut) | closed |
| flat timing in the hierarchy | no violation | pass | setup +0.376 ns, hold +0.046 ns | closed |
| flow antenna check (own, stricter than sign-off's) | ratio 200 | `u_xbar.eng_smp_data[195]` at 239 | no net | closed |
| power on the walk, engine / top | reported, cause of a rise over 15% found | 28.85 / 170.00 mW | 32.91 / 191.71 mW (+14.1% / +12.8%: 10.0% the frequency, 1.7% the engines' tighter trees, 1.1% their logic and flip-flops) | reported |
| global route (DR-7) | no overflow before detailed routing | 1,132 tracks | 1,173 tracks, cleared by detailed routing | **open** (signoff/pending) |
| CI | near 30 minutes | 1,416 s | 1,313 s on the release tree (2deca67), beside the release run; the grade's engine through routing and its top through placement | closed |
| `make signoff` | one run, every level PASS | 3,589 s (five levels) | 4,975 s, seven SIGNOFF PASS and every own script | closed |

### Release 1.4 against release 1.3

Release 1.4's figures are from its `make signoff` on a clean clone of
61cd126 (runs/release.rst, Release 1.4), release 1.3's from its own
(321a56b). The four levels of release 1.3 gave the same figures in both
runs, so only the new level and the figures that moved are here.

| target | specification | release 1.3 (kit-updated top) | release 1.4 (survivor count ECO) | status |
|---|---|---|---|---|
| survivor count in the header | bits 9:0, 0 to n x LANES, every header checked | (0) | every header of all 12 runs checked against the model, on the patched RTL and the final netlist | closed |
| sign-off verdicts | SIGNOFF PASS at every level | four PASS | five PASS (the new level `srch_top_survivor_count` in all three modes) | closed |
| frozen against the kit-updated top | outline, pins, macros, engines as they were | (start) | pass; 241 cells added, 50 removed, 0 resized, 8 moved, 754 nets routed again | closed |
| banned cells | none | 0 | 0 | closed |
| setup slack, slow with OCV | no violation | +0.300 ns | +0.296 ns (new registers +1.514 ns) | closed |
| hold slack | no violation at any corner | +0.134 ns | +0.134 ns (new registers +0.173 ns) | closed |
| capture, slow setup / fast hold | no violation | +5.950 / +0.134 ns | +5.950 / +0.134 ns | closed |
| power on the walk | within 1% of release 1.3's kit-updated top | 169.99 mW | 170.00 mW (+0.003%) | closed |
| static IR drop | 1.0% at the top | 0.114% | 0.114% | closed |
| clock skew | `core_clk` 0.30 ns, link 0.15 ns | 0.250 / 0.128 ns | 0.250 / 0.129 ns | closed |
| longest core_clk chain | within 3% of the balance | 1,169 (balance 1,168.8) | 1,175 (balance 1,169.9, +0.4%), 47.0 us a load | closed |
| hold at the engine-to-top hops | no violation | +0.226 ns | +0.226 ns | closed |
| coverage | 90% of lines and branches | 98.9% / 98.4% | 98.9% / 98.3% | closed |
| mutants, whole top | 26 of 30, 14 of 20 in control | 26 / 15 | 27 / 15 | closed |
| mutants, changed module alone | 26 of 30, 14 of 20 in control | (no such draw) | 24 / 13 | **open** (signoff/pending) |
| equivalence with the RTL | proved | kit-updated top with rtl/ | survivor count top with the patched RTL (and it fails against rtl/, as it must) | closed |
| flow antenna check (own, stricter than sign-off's) | ratio 200 | `u_xbar.eng_smp_data[195]` at 239 | the same net at 239; sign-off passes it | reported |
| CI | near 30 minutes | 1,336 s | 1,416 s on the release tree (61cd126), beside the release run | closed |
| `make signoff` | one run | 2,660 s | 3,589 s | reported |

### Release 1.3 against release 1.2

Release 1.3's figures are from its `make signoff` on a clean clone of
321a56b (runs/release.rst, Release 1.3), with the own checks'
figures from that run's logs; release 1.2's from its second run (5fd0643).
Only figures that moved are here, and every other target keeps its row in
the tables below.

| target | specification | release 1.2, frozen / ECO | release 1.3, frozen / ECO | status |
|---|---|---|---|---|
| longest core_clk chain | within 3% of the balance (1,168.8) | 2,393 (104.7% over) | 1,169 (+0.0%) | closed |
| pattern load at 25 MHz | reported | 95.7 us | 46.8 us | reported |
| scan wire, pin to pin | reported | 144,942 um | 163,208 um | reported |
| hold at the engine-to-top hops, shift, fast | no violation | (no such hop) | +0.208 / +0.226 ns, 16 hops (own check on sign-off's shift timing) | closed |
| capture mode, slow setup / fast hold | no violation | not timed | top +6.032 / +0.063 ns, ECO top +5.950 / +0.134 ns; engine +0.994 / +0.070 ns, ECO engine +0.887 / +0.077 ns | closed |
| setup slack, slow with OCV | no violation | top +0.154 / +0.149 ns | top +0.594 / +0.300 ns (engine unchanged, +0.994 / +0.887 ns) | closed |
| hold slack | no violation at any corner | top +0.069 / +0.131 ns | top +0.063 / +0.134 ns (engine unchanged) | closed |
| power, top | within 2% of release 1.2 on the walk; goals 189.1 / 193.4 mW | 164.4 / 169.0 mW | 165.3 / 170.0 mW (+0.5% / +0.6%) | closed |
| global route (DR-7) | no overflow before detailed routing | 1,126 tracks | 1,132 tracks, cleared by detailed routing | **open** (signoff/pending) |
| clock skew, top | `core_clk` 0.30 ns, link 0.15 ns | 0.258 / 0.168 ns, link 0.111 / 0.115 ns | 0.252 / 0.250 ns, link 0.138 / 0.128 ns | closed |
| CI | near 30 minutes | 2,567 s | 1,336 s on the release tree (321a56b), beside the release run; 1,363 s on its first run's tree | closed |

### Release 1.2 against release 1.1

Release 1.2's figures are from its second `make signoff`, on a clean clone
of 5fd0643 (runs/release.rst, Release 1.2, second run), with the own
checks' figures from that run's logs; release 1.1's from its own
(d0f6878) and the runs named in the next table. Only figures that moved
are here; every other target keeps release 1.1's row below, since release
1.2 left it as it was or measured it again to the same result. "On the walk"
counts each engine over the workload walk at the rated sample period, as
both levels' sign-off runs now do.

| target | specification | release 1.1, frozen / ECO | release 1.2, frozen / ECO | status |
|---|---|---|---|---|
| power, top (goal) | 10% under release 1.1 on the walk: 189.1 / 193.4 mW | 210.1 / 214.9 mW on the walk (154.8 / 157.7 mW as recorded, engines over the whole bench) | 164.4 / 169.0 mW (goals pass; first run 165.3 / 170.6 mW) | closed |
| power, engine | reported beside the top | 32.74 / 33.70 mW on the walk (18.91 / 19.38 mW over the whole bench) | 27.91 / 28.85 mW | reported |
| sign-off verdicts | SIGNOFF PASS at both levels | four PASS | four PASS (first run: engines OPEN, tops FAIL) | closed |
| setup slack, slow with OCV | no violation | engine +0.967 / +0.825 ns, top +0.525 / +0.282 ns | engine +0.994 / +0.887 ns, top +0.154 / +0.149 ns | closed |
| hold slack | no violation at any corner | engine +0.057 / +0.102 ns, top +0.062 / +0.127 ns | engine +0.070 / +0.077 ns, top +0.069 / +0.131 ns | closed |
| slew and capacitance | Liberty's and the SDC's limits | pass | pass (first run: bank 6's read clock 0.635 / 0.696 ns against 0.595 ns) | closed |
| parasitics of every net | every loaded net extracted | pass | pass (first run: one repair net partial at the top) | closed |
| static IR drop | 2.0% engine, 1.0% top | engine 0.039% / 0.040%, top 0.144% / 0.126% | engine 0.058% / 0.061%, top 0.103% / 0.111% | closed |
| cells as synthesized | engine about 25,000, top about 22,000 | engine 19,238, top 23,207 | engine 18,978, top 17,844 (88 clock gates at the top, 27 in the engine) | closed |
| coverage | 90% of lines and branches | engine 99.3% / 98.9%, top 98.8% / 98.3% | engine 99.3% / 98.9%, top 98.9% / 98.4% | closed |
| mutants | 26 of 30, 14 of 20 in control | engine 30 / 18, top 27 / 16 | engine 28 / 19, top 26 / 15 (survivors in tb/README.rst) | closed |
| global route (DR-7) | no overflow before detailed routing | 846 tracks at the top | 1,126 tracks (first run 1,014; the 686 recorded before is withdrawn), cleared by detailed routing | **open** (signoff/pending) |
| clock skew, engine | 0.15 ns (tree's bound) | 0.114 / 0.118 ns | 0.145 / 0.127 ns (first run's ECO 0.156 ns) | closed |
| clock skew, top | ``core_clk`` 0.30 ns, link 0.15 ns | 0.250 / 0.270 ns, link 0.084 / 0.096 ns | 0.258 / 0.168 ns, link 0.111 / 0.115 ns (first run 0.483 / 0.394, link 0.277 / 0.198) | closed |
| flat timing (own check) | no violation | +0.514 / +0.035 ns (setup slow / hold fast, frozen) | every mode and corner passes, frozen and ECO (figures in the release log, not transcribed) | closed |
| utilization in the partition | band 61.5% to 67.0% | 65.8% / 66.6% | 65.0% / 65.8% | closed |
| engine core | outline and pins as frozen | 1,156.32 x 733.32 um | same outline, core frozen with the RTL and filled to 61.1% at the floorplan | closed |

### Release 1.1

The rows below are release 1.1's, as recorded then.


Sign-off figures are the worst over both modes and the three corners, on
per-corner extraction. "Frozen" is the closed design in the kit as first
released; "ECO" is the same design after the kit update. Runs: engine
frozen, sign-off runs 4 and 5 (recorded) on the layout of 512924e
(runs/engine_signoff.rst);
top frozen, sign-off run 8 on the layout of 7fce7a9, recorded
(runs/top_signoff.rst); both ECO levels, ECO sign-off runs, recorded
(engine run 2 and top run 3, both on the ECO of 6c5d06c; runs/eco.rst).
Own checks are from `make checks-engine`, `make checks-top` and
`make check-floorplan` on 7fce7a9 for the frozen levels, and from
`make checks-engine-eco`, `make checks-top-eco` and `make scan-shift-eco`
on 6c5d06c for the ECO levels (runs/eco.rst, Own checks on the ECO
levels). Release 1.1 (d0f6878) gave the same figures at every level. At the fast corner the SRAMs are read from the kit's -55 C views
beside the cells' -40 C, in the own checks as in sign-off, because the kit
has no -40 C view of them.

| target | specification | frozen | ECO | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | engine PASS (30 checks), top PASS (30) | engine PASS (30), top PASS (31) | closed |
| core clock, slow corner with OCV | 8.0 ns | setup slack engine +0.967 ns, top +0.525 ns | engine +0.825 ns, top +0.282 ns | closed |
| hold | no violation at any corner | engine +0.057 ns, top +0.062 ns | engine +0.102 ns, top +0.127 ns | closed |
| flat timing across the hierarchy (own check) | no violation, both modes, slow and fast | setup +0.514 ns (slow), hold +0.035 ns (fast) | setup +0.265 ns, hold +0.093 ns | closed |
| uncertainty | 0.25 ns setup, 50 ps hold | in both levels' constraints; sdc checks pass | same constraints | closed |
| core to AXI pin skew | 150 ps (specification, Clocks) | added to the inter-clock uncertainty (0.40 / 0.20 ns) | same | closed |
| I/O budgets | AXI 7.2 ns, results 3.2 / 3.6 ns, samples 45 ns | timing and port checks pass | pass | closed |
| outline (locked goal) | 1.4:1, at most 7 mm2; top 6,984,000 um2, engine 848,000 um2 | top 3,126.24 x 2,233.98 um (6.984 mm2, 1.399:1), engine 1,156.32 x 733.32 um | frozen outlines kept (0 changes) | closed |
| utilization in the partition | 62% (own check's band 61.5% to 67.0% with repairs) | 65.8% of the engine's core in the final engine | 66.6% on the ECO DEF | closed |
| channels between partitions | at most 40 um | 39.84 um | 39.84 um on the ECO DEF | closed |
| keep-out | a fifth of the short side, north-east | 446.80 um square, no cells, no wires below TopMetal1 | same on the ECO DEF | closed |
| pin sides | samples west, AXI and results south | 20 of 20 west, 172 of 172 south | same on the ECO DEF | closed |
| bank read to lane input | at most 5 cycles | 5 register stages on each of the 32 paths | 5 cycles over 8 banks in the ECO netlists | closed |
| four-state reset (own check) | every control output known after reset | engine 3 of 3, top 8 of 8 | engine 3 of 3, top 8 of 8 | closed |
| SRAM input hold (DR-12) | no violation at slow or fast | engine banks +0.320 / +0.057 ns (slow / fast, sign-off run 4); sample banks within the top's worst hold of +0.062 ns | within sign-off hold | closed |
| routing layers | engine Metal1-Metal4, top to Metal5 | engine Metal2-Metal4, top Metal2-Metal5 | same | closed |
| global route (DR-7) | no overflow before detailed routing | engine 17 tracks; top 846 tracks (Metal2 357, Metal3 201, Metal4 203, Metal5 85), both cleared by detailed routing | incremental routes only | **open**, in signoff/pending |
| clock skew, engine | 0.15 ns (tree's bound) | 0.114 ns slow, 0.052 ns fast | 0.118 ns slow, 0.049 ns fast | closed |
| clock skew, top | flip-flops 0.30 ns, engines 0.30 ns, link 0.15 ns, banks not later than their registers | core_clk 0.250 / 0.101 ns (slow / fast), engines 0.244 ns, link 0.084 / 0.130 ns, banks 0.232 ns early | core_clk 0.270 / 0.106 ns, engines 0.275 ns, link 0.096 / 0.100 ns, banks 0.224 ns early | closed (runs/top_clocks.rst, runs/eco.rst) |
| clock-path slew (own check) | a clock-path limit where an SDC sets one | N/A at both levels: no SDC sets one (sign-off holds the general limits) | N/A, same | closed |
| cells | engine about 25,000 (limit 50,000), top about 22,000 (limit 44,000) | engine 19,238, top 23,207 as synthesized | same netlists, cells swapped | closed |
| banned cells (kit update) | none of mux4_1, a221oi_1, xnor2_1, dlygate4sd3_1 | engine 2,094, top 1,385 | 0 at both levels | closed (runs/eco.rst) |
| LANES | 48 planned, 16 to 56 | 24, set by the outline (DR-6) | same | closed (runs/lanes.rst) |
| pass time | at most 256 cycles | 256, 264 sustained over the whole walk | same | closed |
| bench, coverage | every run passes; 90% of lines and branches | 12 runs at both levels; engine 99.3% / 98.9%, top 98.8% / 98.3% | same | closed |
| mutants | 26 of 30, 14 of 20 in control | engine 30 of 30 and 18 of 20; top 27 of 30 and 16 of 20; every survivor explained case by case in tb/README.rst | same RTL and bench | closed |
| static IR drop | 3% a rail (2.0% engine, 1.0% top) | engine 0.039%, top 0.144% | engine 0.040%, top 0.126% | closed |
| EM | the LEF's DC limits | engine worst 9.3% (Metal1), top 13.8% (Metal1) | engine 9.8% (Metal1), top 14.9% (Metal1), on the ECO sign-off runs' currents | closed |
| power | reported by sign-off | engine 18.91 mW over the whole bench, 32.74 mW on the workload walk; top 154.8 mW as recorded, 210.1 mW with the engines on the walk (runs/power.rst) | engine 19.38 mW, 33.70 mW on the walk; top 157.7 mW, 214.9 mW | reported |
| scan | full scan, every chain shifts | 4 chains in each engine and 4 of the top's own, 20 at the top's ports; every chain of the placed and the final netlists gives its pattern back, and a cut chain is caught alone | every chain of both ECO netlists shifts, the top with its ECO engines, and a cut chain is caught alone | closed |
| equivalence | final netlists equal the RTL | both levels proved | both ECO netlists proved | closed |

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
| `make engine-gds`, `make top-gds` | each level on to its clock tree, routing, final database and GDS (the top with its clock trim on the routed layout) |
| `make engine-views`, `make top-views` | each level's views from its final database: abstract, Liberty for each corner, netlist, SPEF, SDC and GDS |
| `make kit-update` | the kit update's technology view, extraction rules and wire values, written into `build/kit_eco` from the installed kit |
| `make engine-eco`, `make top-eco` | the kit update's ECO on each level's frozen final database, into `build/engine_eco` and `build/top_eco` |
| `make survivor-source`, `make survivor-bench` | the survivor count ECO's sources: copies of `rtl/` and `tb/` with the patches of `eco/survivor_count/` applied, the ECO's cases from the model, and every bench run on them in the four-state simulator |
| `make top-survivor-count`, `make top-survivor-count-views` | the survivor count ECO on the kit-updated top's final database, into `build/top_survivor_count`, and its views |
| `make route-checks-top-survivor-count`, `make check-top-survivor-count`, `make checks-top-survivor-count`, `make scan-shift-survivor-count`, `make equiv-top-survivor-count`, `make survivor-mutants` | that level's route checks, banned cells and frozen places against the kit-updated top, the own scripts with the ECO engines, the scan shift of all 20 chains with a cut chain, the proof against the patched RTL, and the mutants drawn over the changed module |
| `make grade-engine`, `make grade-top` | the 137.5 MHz grade: both levels' own flows in `build/grade_137p5mhz`, on the kit as updated (`make grade-kit`: the update's LEF, RC rules and wire values, and Liberty copies with the banned cells `dont_use`), the grade's constraints and the patched RTL; `make grade-flow-TARGET` runs any level target on the grade |
| `make grade-bench`, `make grade-route-checks`, `make grade-equiv`, `make grade-banned`, `make grade-checks`, `make grade-scan-shift`, `make grade-power-breakdown` | the grade's patched bench at 7.272 ns in the four-state simulator, its route checks, the proofs (engine with `rtl/`, top with the patched RTL), no banned cell with the macros and pins where the kit-updated levels have them, the own scripts on its sign-off runs, the scan shift of both final netlists with a cut chain, and the power by kind and unit |
| `make handoff` | the hand-off views of both levels, frozen and ECO, of the survivor count ECO's top and of both levels of the 137.5 MHz grade, in `build/handoff/<level>/<frozen\|eco\|survivor_count\|137p5mhz>/`, with a list of the files (doc/integration.rst, Views) |
| `make route-checks-engine`, `make route-checks-top` | each routed level against the CI rules (unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets, router violations, slack) |
| `make equiv-engine`, `make equiv-top`, `make equiv-engine-eco`, `make equiv-top-eco` | each final netlist proved equal to its RTL |
| `make scan-shift` | a pattern shifted through every chain of both placed levels in the simulator, and a cut chain caught |
| `make scan-shift-final`, `make scan-shift-eco` | the same on the final netlists, frozen and ECO, each top with its engines |
| `make checks-engine`, `make checks-top` | the own sign-off scripts: four-state reset check, flat timing, utilization, skew and insertion, EM, clock-path slew, floorplan and the five-cycle bound |
| `make checks-engine-eco`, `make checks-top-eco` | the same scripts on the ECO levels, into `build/checks_eco` |
| `make check-engine-eco`, `make check-top-eco`, `make eco-checks-selftest` | the ECO's own targets (no banned cell; macros, pins and outline as frozen) and both seen failing on bad inputs |
| `make signoff` | every level rebuilt to GDS, the three ECOs and the 137.5 MHz grade, `signoff run` on the seven configurations (engine, top, engine ECO, top ECO, survivor count ECO, and the grade's engine and top), and every script above on every level; fails unless each says SIGNOFF PASS and every script passes (the mutants of the changed module pass as a miss listed in signoff/pending) |
| `make check-floorplan` | the placed layouts against the floorplan and scan targets |
| `make cases` | the bench's cases from the reference model |
| `make bench` | every bench run in the four-state simulator |
| `make ci` | the test command: model self-tests, the bench in the four-state simulator, the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), both levels through detailed routing and their final stage, the floorplan targets, `signoff run --early` on both placed layouts, the route checks and the equivalence of both levels, then the ECO of both levels with the banned-cell and place checks and the equivalence of both ECO netlists, the scan shift of the four final netlists, then the survivor count ECO: its bench on the patched sources (`signoff run --only lock,design,bench`), its stage, route, banned-cell and frozen-placement checks, its equivalence with the patched RTL and its scan shift, then the 137.5 MHz grade: its bench at 7.272 ns (`signoff run --only lock,design,bench`), the engine through routing and the top through placement without the banned cells, the placed floorplan, `signoff run --early` on both placed layouts, the engine's route checks, banned cells, and the equivalence of the final engine and the placed top. CI leaves the grade top's tree, routing, trim and final stage, and both of the grade's sign-off runs and own scripts, to `make signoff` |

`build/` is a link to a folder under `/var/cache` that the user makes; the
Makefile creates a plain folder when it is missing. CI runs `bash .ci/run`,
which checks the tools and runs `make ci`; on a clean clone of 61cd126
it passed in 1,313 s beside release 1.5's run (runs/release.rst). The
whole sign-off runs only in `make signoff` (4,975 s in that release run).
