Release 1.5
===========

Release 1.5 adds the 137.5 MHz speed grade, release 1.4's function laid out
again at both levels in the kit as updated, with the outline, pins and pin
order of the kit-updated 125 MHz levels (specification, Speed grades; run
record of the 137.5 MHz grade). The 125 MHz grade's flow scripts,
constraints, settings and cases are release 1.4's (the make files gained
variables whose defaults are those files, and the clock tree and power
breakdown checks gained what the grade needs). It is one ``make signoff`` from a
clean clone of commit 2deca67 with an empty ``build/``, on this machine at
four threads a tool, with a CI run of the same tree beside it. It started
at 21:06:54 UTC, took 4,975 s and ended ``make signoff: every level and every script
passed``. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS srch_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS srch_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS srch_top_survivor_count: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS srch_engine_137p5mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_top_137p5mhz: 32 passed; not applicable: rebuilt, faults
   pass  workload ... pass  misc                          (grade bench, 12 runs at 7.272 ns)
   ROUTE CHECKS PASS: engine, 0 failed, 0 of them listed in signoff/pending   (grade)
   ROUTE CHECKS PASS: top, 0 failed, 0 of them listed in signoff/pending      (grade)
   EQUIV PASS: srch_engine, 6_final.v equals the RTL      (grade)
   EQUIV PASS: srch_top, 6_final.v equals the RTL         (grade, patched RTL)
   banned cells: PASS, no banned instance in any file     (grade, synthesized and final)
   frozen placement: PASS, die area, every macro and every pin as frozen   (grade engine and top)
   PASS  checks-engine-137p5mhz: every check
   SCAN HOPS PASS: worst hold slack 0.175 ns              (grade)
   PASS  checks-top-137p5mhz: every check
   PASS  scan shift engine_final: all 4 chains shift, 5 s                  (grade)
   PASS  scan shift engine_final_broken: chain 1 alone fails, the other 3 shift, 2 s
   PASS  scan shift top_final: all 20 chains shift, 47 s                   (grade)
   PASS  scan shift top_final_broken: chain 9 alone fails, the other 19 shift, 49 s
   PASS  power breakdown srch_top_137p5mhz: sign-off power_mw 191.711, instances listed 60.079, hardened blocks 131.633
   make signoff: every level and every script passed

with every line of release 1.4's list above it as before. The five levels
of release 1.4 came out as that release's files: the final DEFs of the
engine, the top, both kit-update levels and the survivor count top are byte
for byte those of release 1.4's run, and their figures are the same. The
grade's two final DEFs are byte for byte those of the main build whose
sign-off runs were recorded.

+-----------------------------+--------------+--------------+-----------+---------+--------------+
| configuration               | setup slack  | hold slack   | power     | IR drop | mutants      |
+=============================+==============+==============+===========+=========+==============+
| ``srch_engine``             | +0.994 ns    | +0.070 ns    | 27.91 mW  | 0.058%  | 28/30, 19/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top``                | +0.594 ns    | +0.063 ns    | 165.30 mW | 0.110%  | 26/30, 15/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_engine_eco``         | +0.887 ns    | +0.077 ns    | 28.85 mW  | 0.061%  | 28/30, 19/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_eco``            | +0.300 ns    | +0.134 ns    | 169.99 mW | 0.114%  | 26/30, 15/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_survivor_count`` | +0.296 ns    | +0.134 ns    | 170.00 mW | 0.114%  | 27/30, 15/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_engine_137p5mhz``    | +0.495 ns    | +0.081 ns    | 32.91 mW  | 0.065%  | 28/30, 19/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_137p5mhz``       | +0.383 ns    | +0.074 ns    | 191.71 mW | 0.127%  | 27/30, 15/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+

The grade's own figures: capture +0.859 / +0.081 ns (engine) and +5.160 /
+0.074 ns (top), skew 0.146 ns in the engine, 0.252 ns on ``core_clk`` and
0.133 ns on the link, read clock advances of 0.630 to 1.547 ns, the longest
``core_clk`` chain 1,170 against a balance of 1,169.9, hops at +0.175 ns,
and the flow's antenna check clean. The misses that stand in signoff/pending
are the two tops' global routes (1,132 and 1,173 tracks, cleared by
detailed routing) and the mutant draw held to ``peak_sort``. CI passed on
the same tree in 1,313 s. An earlier start of this release from a69d39c was
stopped in its first sign-off run, because the tree stage's check of the
applied advance (review GR-2) came after it. The layouts of both commits
are the same.

Release 1.4
===========

Release 1.4 adds each window's survivor count to the result stream's
header as a functional ECO on the kit-updated top (specification, Survivor
count ECO; survivor count ECO record). rtl/, the frozen and kit-update
scripts and the cases are release 1.3's. It is one ``make signoff`` from a
clean clone of commit 61cd126 with an empty ``build/``, on this machine at
four threads a tool, with a CI run of the same tree beside it. It started at
16:38:00 UTC, took 3,589 s and ended ``make signoff: every level and every
script passed``. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS srch_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS srch_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS srch_top_survivor_count: 32 passed; not applicable: rebuilt, faults
   ROUTE CHECKS PASS: top, 0 failed, 0 of them listed in signoff/pending   (survivor count ECO)
   EQUIV PASS: srch_top, 6_final.v equals the RTL          (survivor count ECO, patched RTL)
   PASS  scan shift top_survivor_count: all 20 chains shift, 41 s
   PASS  scan shift top_survivor_count_broken: chain 9 alone fails, the other 19 shift, 45 s
   balance core_clk: 18 chains, 21058 flip-flops, balance 1169.9, longest chain 6 with 1175 (+0.4%)
   SCAN HOPS PASS: worst hold slack 0.226 ns               (survivor count ECO)
   PASS  checks-top-survivor-count: every check
   banned cells: PASS, no banned instance in any file     (three ECO levels)
   frozen placement: PASS, die area, every macro and every pin as frozen
   OPEN  mutants of the changed module: below the bars, listed in signoff/pending
   make signoff: every level and every script passed

with every line of release 1.3's list above it as before. The four
levels of release 1.3 came out as that release's files: the final DEFs of
the engine, the top and both kit-update levels are byte for byte those of
release 1.3's first run, and their figures are the same.

+-----------------------------+--------------+--------------+-----------+---------+--------------+
| configuration               | setup slack  | hold slack   | power     | IR drop | mutants      |
+=============================+==============+==============+===========+=========+==============+
| ``srch_engine``             | +0.994 ns    | +0.070 ns    | 27.91 mW  | 0.058%  | 28/30, 19/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top``                | +0.594 ns    | +0.063 ns    | 165.30 mW | 0.110%  | 26/30, 15/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_engine_eco``         | +0.887 ns    | +0.077 ns    | 28.85 mW  | 0.061%  | 28/30, 19/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_eco``            | +0.300 ns    | +0.134 ns    | 169.99 mW | 0.114%  | 26/30, 15/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_survivor_count`` | +0.296 ns    | +0.134 ns    | 170.00 mW | 0.114%  | 27/30, 15/20 |
+-----------------------------+--------------+--------------+-----------+---------+--------------+

The survivor count ECO's own figures: 241 cells added, 50 removed, none
resized and 8 moved against the kit-updated top, 754 nets routed again,
capture +5.950 ns of setup and +0.134 ns of hold, ``core_clk`` skew
0.250 ns and the link 0.129 ns, power 0.003% over the kit-updated top's.
The one miss is the mutant draw held to ``peak_sort`` (24 of 30, 13 of 20),
which stands in signoff/pending with its reasons; ``make survivor-mutants``
passes on that listed miss. CI passed on the same tree in 1,416 s.
The commits after 61cd126 change documents and records only.

Release 1.3
===========

Release 1.3 balances the scan chains, adds the capture mode at both
levels, frozen and ECO, and fixes the top's core reset distribution (Scan
and Scan capture in the specification, release 1.3 run record). The RTL
is freeze 1.2's. It is one ``make signoff`` from a clean clone of commit
321a56b with an empty ``build/``, on this machine at four threads a
tool, with a CI run of the same tree beside it. It started at 13:29:48
UTC, took 2,660 s and ended ``make signoff: every level and every script
passed``. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS srch_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS srch_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_top_eco: 32 passed; not applicable: rebuilt, faults
   ROUTE CHECKS PASS: engine, 0 failed, 0 of them listed in signoff/pending
   ROUTE CHECKS PASS: top, 0 failed, 0 of them listed in signoff/pending
   EQUIV PASS: srch_engine, 6_final.v equals the RTL      (frozen and ECO)
   EQUIV PASS: srch_top, 6_final.v equals the RTL         (frozen and ECO)
   SCAN CHECK PASS                                        (both placed levels)
   PASS  scan shift top_final: all 20 chains shift, 45 s
   PASS  scan shift top_final_broken: chain 9 alone fails, the other 19 shift, 44 s
   PASS  scan shift top_eco: all 20 chains shift, 45 s
   PASS  scan shift top_eco_broken: chain 9 alone fails, the other 19 shift, 47 s
         (and the same for both engines, chain 1 cut)
   SCAN HOPS PASS: worst hold slack 0.208 ns              (frozen)
   SCAN HOPS PASS: worst hold slack 0.226 ns              (ECO)
   PASS  checks-engine: every check
   PASS  checks-top: every check
   PASS  checks-engine-eco: every check
   PASS  checks-top-eco: every check
   banned cells: PASS, no banned instance in any file     (both ECO levels)
   frozen placement: PASS, die area, every macro and every pin as frozen
   make signoff: every level and every script passed

+---------------------+--------------+--------------+-----------+---------+--------------+
| configuration       | setup slack  | hold slack   | power     | IR drop | mutants      |
+=====================+==============+==============+===========+=========+==============+
| ``srch_engine``     | +0.994 ns    | +0.070 ns    | 27.91 mW  | 0.058%  | 28/30, 19/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top``        | +0.594 ns    | +0.063 ns    | 165.30 mW | 0.110%  | 26/30, 15/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_engine_eco`` | +0.887 ns    | +0.077 ns    | 28.85 mW  | 0.061%  | 28/30, 19/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_eco``    | +0.300 ns    | +0.134 ns    | 169.99 mW | 0.114%  | 26/30, 15/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+

The slacks are the worst of the three modes and three corners. Capture
gives +6.032 ns of setup and +0.063 ns of hold at the top (+5.950 and
+0.134 ns after the ECO), and the engine's capture figures are those of
shift (+0.994 and +0.070 ns, +0.887 and +0.077 ns). The top's worst path is
now bank 7's read into its output register. After the ECO it is the core
reset into a scheduler clock gate's enable, +0.300 ns against +0.651 ns
frozen. Power is within 2% of release 1.2's on the walk: the top 0.5% and
0.6% over 164.4 and 169.0 mW, the goals (189.1 and 193.4 mW) passing.

Own checks: the longest core_clk chain holds 1,169 flip-flops against a
balance of 1,168.8, every chain of the four final netlists shifts and chain
9 is caught alone when cut, the hops from the engines into the top's chains
hold by +0.208 ns frozen and +0.226 ns after the ECO (sign-off's shift
timing at the fast corner), ``core_clk`` skew is 0.252 and 0.250 ns (bound
0.30 ns), the link 0.138 and 0.128 ns (bound 0.15 ns) and the engine 0.145
and 0.127 ns (bound 0.15 ns), each at the slow corner in every mode. The
global-route overflow, 1,132 tracks in the route log, stays in the pending
list, the only row there. CI (``bash .ci/run`` with an empty home and
build) passed in 1,336 s on the same tree.

Release 1.3's first run, from a clean clone of eff8530 at 12:34:19 UTC,
took 3,194 s and ended ``make signoff: FAIL``. Every check passed but one:
the engine's capture constraints were changed after the engine's figures
were recorded (``test_mode``'s value became a setting of the shared file
instead of a second case analysis in the capture file), so the engine's
runs counted 4 exceptions against the 5 recorded, and the record
check failed at both engine levels (and the level check of both tops,
which reads the engine's verdict). The two engine levels were recorded
again from whole runs (321a56b) and the release run again. The first run's
final layouts are the same files as the second's, every other figure is the
same, and CI passed on eff8530 in 1,363 s.

Release 1.2, second run
=======================

Release 1.2's second run takes the same RTL (freeze 1.2, d57dc80) through
the clock and routing fixes of the misses that its first run left (clock
trees record, Release 1.2: tree sizing and a measured trim; routing record,
Release 1.2's figures; kit update ECO record, How the ECO runs). It is one
``make signoff`` from a clean clone of commit 5fd0643 with an empty
``build/``, on this machine at four threads a tool, with a CI run of the
same tree beside it for most of its length. It started at 08:23:08 UTC,
took 4,275 s and ended ``make signoff: every level and every script passed``. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS srch_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS srch_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_top_eco: 32 passed; not applicable: rebuilt, faults
   ROUTE CHECKS PASS: engine, 0 failed, 0 of them listed in signoff/pending
   ROUTE CHECKS PASS: top, 0 failed, 0 of them listed in signoff/pending
   EQUIV PASS: srch_engine, 6_final.v equals the RTL      (frozen and ECO)
   EQUIV PASS: srch_top, 6_final.v equals the RTL         (frozen and ECO)
   SCAN CHECK PASS                                        (both placed levels)
   PASS  scan shift, all eight cases (each chain of the four final netlists,
         and each cut chain caught alone)
   PASS  checks-engine: every check
   PASS  checks-top: every check
   PASS  checks-engine-eco: every check
   PASS  checks-top-eco: every check
   banned cells: PASS, no banned instance in any file     (both ECO levels)
   frozen placement: PASS, die area, every macro and every pin as frozen

+---------------------+--------------+--------------+-----------+---------+--------------+
| configuration       | setup slack  | hold slack   | power     | IR drop | mutants      |
+=====================+==============+==============+===========+=========+==============+
| ``srch_engine``     | +0.994 ns    | +0.070 ns    | 27.91 mW  | 0.058%  | 28/30, 19/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top``        | +0.154 ns    | +0.069 ns    | 164.41 mW | 0.103%  | 26/30, 15/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_engine_eco`` | +0.887 ns    | +0.077 ns    | 28.85 mW  | 0.061%  | 28/30, 19/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_eco``    | +0.149 ns    | +0.131 ns    | 169.00 mW | 0.111%  | 26/30, 15/20 |
+---------------------+--------------+--------------+-----------+---------+--------------+

Every check of the four runs passes, the record among them: the figures
of the top, the ECO engine and the ECO top were recorded by the sign-off
command's ``--record`` from whole runs of the same layouts on the main
build before this run (commit f635fc4), and this run's figures lie within
its 2%. The frozen engine's flow did not change, and it gives release 1.2's
first run's figures again. The power goals (189.1 mW frozen, 193.4 mW ECO)
pass with 164.4 and 169.0 mW, 21.7% and 21.4% under release 1.1 on the
walk. The top's setup slack is +0.154 ns, against +0.371 ns in the first
run; its worst path in this run is the core reset's recovery into the
sample writer through its long buffer chain (the first run's worst path
was not read for this record).

Own checks: core_clk skew 0.258 ns frozen and 0.168 ns after the ECO
(bound 0.30 ns), the link 0.111 and 0.115 ns (bound 0.15 ns), and the ECO
engine 0.127 ns (bound 0.15 ns), each at the slow corner, from this run's
``checks-*`` logs. The global-route overflow (1,126 tracks) stays in the
pending list, the only row left there. CI (``bash .ci/run`` on a clean
clone of 5fd0643, with an empty home and build) passed in 2,567 s beside
the release.

Release 1.2, first run
======================

Release 1.2 is the power recovery (power record). It is one ``make
signoff`` from a clean clone of commit bd9cca9 with an empty ``build/``, on
this machine at four threads a tool, with a CI run of the same tree beside
it for most of its length. It started at 02:33:57 UTC, took 4,872 s and
ended ``make signoff: FAIL``. The sign-off lines:

.. code-block:: text

   SIGNOFF OPEN srch_engine (not signed off): 29 passed; open: record
   SIGNOFF FAIL srch_top (not signed off): 27 passed; failed: parasitics, electrical; open: levels, record
   SIGNOFF OPEN srch_engine_eco (not signed off): 30 passed; open: record
   SIGNOFF FAIL srch_top_eco (not signed off): 28 passed; failed: parasitics, electrical; open: levels, record
   ROUTE CHECKS PASS: engine, 0 failed
   ROUTE CHECKS PASS: top, 0 failed
   EQUIV PASS: srch_engine, 6_final.v equals the RTL      (frozen and ECO)
   EQUIV PASS: srch_top, 6_final.v equals the RTL         (frozen and ECO)
   SCAN CHECK PASS                                        (both placed levels)
   PASS  scan shift, all eight cases (each chain of the four final netlists,
         and each cut chain caught alone)
   PASS  checks-engine: every check
   FAIL  checks-top: check-top-clocks (core_clk 0.483 ns, link 0.277 ns)
   FAIL  checks-engine-eco: check-engine-clocks (clk 0.156 ns)
   FAIL  checks-top-eco: check-top-clocks (core_clk 0.394 ns, link 0.198 ns)
   PASS  power breakdown of the four runs
   banned cells: PASS, no banned instance in any file     (both ECO levels)
   frozen placement: PASS, die area, every macro and every pin as frozen

+---------------------+--------------+--------------+----------+---------+--------------+
| configuration       | setup slack  | hold slack   | power    | IR drop | mutants      |
+=====================+==============+==============+==========+=========+==============+
| ``srch_engine``     | +0.994 ns    | +0.070 ns    | 27.91 mW | 0.058%  | 28/30, 19/20 |
+---------------------+--------------+--------------+----------+---------+--------------+
| ``srch_top``        | +0.371 ns    | +0.075 ns    | 165.3 mW | 0.109%  | 26/30, 15/20 |
+---------------------+--------------+--------------+----------+---------+--------------+
| ``srch_engine_eco`` | +0.887 ns    | +0.078 ns    | 28.83 mW | 0.061%  | 28/30, 19/20 |
+---------------------+--------------+--------------+----------+---------+--------------+
| ``srch_top_eco``    | +0.107 ns    | +0.128 ns    | 170.6 mW | 0.116%  | 26/30, 15/20 |
+---------------------+--------------+--------------+----------+---------+--------------+

The power goals (189.1 mW frozen, 193.4 mW ECO) pass. The record check was
listed as open, because the recorded figures predated this run; they were
recorded from it afterwards and the row removed. The items that fail are in
the pending list: one repair net of the top without full parasitics and
bank 6's read clock slew (0.635 ns, 0.696 ns after the ECO, against 0.595
ns), both found by this run and not yet worked on; the top's skew in the
own check, which a trial build one RTL commit earlier had met (0.250 ns
and 0.145 ns); and the ECO engine's skew. The design is not signed off.

A first pass of this release on an earlier commit stopped after the
engine's run, because a failing run ended ``make signoff`` under pipefail
(fixed in d12d2dd), and its top's gate-level runs failed from one random
start: gated registers with an asynchronous reset were never reset in a
simulation that starts with the reset low (fixed in d57dc80). CI (``bash
.ci/run`` on a clean clone of bd9cca9, with an empty home and build)
passed in 2,998 s beside the release; the top's ECO, whose clock trim
routes more nets again, takes most of the growth over release 1.1's 1,213
s, and the machine was shared with the release throughout.

Release 1.1
===========

Release 1.1 holds both ECO levels to every own check of the frozen levels,
and shifts the chains of the four final netlists. It is one ``make
signoff`` from a clean clone of commit d0f6878 with an empty ``build/``, on
this machine at four threads a tool, with a CI run of the same tree
alongside it for most of its length. It rebuilt both levels from RTL to
GDS, ran the kit update's ECO on both, ran the sign-off command on all four
configurations and then every own script on the frozen and the ECO levels.
It started at 20:31:29 UTC, took 3,042 s and ended:

.. code-block:: text

   SIGNOFF PASS srch_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS srch_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_top_eco: 32 passed; not applicable: rebuilt, faults
   ROUTE CHECKS PASS: engine, 0 failed, 0 of them listed in signoff/pending
   ROUTE CHECKS PASS: top, 0 failed, 0 of them listed in signoff/pending
   EQUIV PASS: srch_engine, 6_final.v equals the RTL      (frozen and ECO)
   EQUIV PASS: srch_top, 6_final.v equals the RTL         (frozen and ECO)
   SCAN CHECK PASS                                        (both placed levels)
   PASS  scan shift engine_final: all 4 chains shift, 6 s
   PASS  scan shift engine_final_broken: chain 1 alone fails, the other 3 shift, 4 s
   PASS  scan shift top_final: all 20 chains shift, 129 s
   PASS  scan shift top_final_broken: chain 18 alone fails, the other 19 shift, 139 s
   PASS  scan shift engine_eco: all 4 chains shift, 9 s
   PASS  scan shift engine_eco_broken: chain 1 alone fails, the other 3 shift, 4 s
   PASS  scan shift top_eco: all 20 chains shift, 156 s
   PASS  scan shift top_eco_broken: chain 18 alone fails, the other 19 shift, 146 s
   PASS  checks-engine: every check
   PASS  checks-top: every check
   PASS  checks-engine-eco: every check
   PASS  checks-top-eco: every check
   banned cells: PASS, no banned instance in any file     (both ECO levels)
   frozen placement: PASS, die area, every macro and every pin as frozen
   make signoff: every level and every script passed

The four final DEFs had the same SHA-256 as those of the working build that
the recorded runs read (engine 57174e89, top e5756c99, engine ECO 2c9d7cdc,
top ECO b72f4213, first eight digits), and each run's record check passed.

+---------------------+--------------+--------------+----------+---------+--------------+
| configuration       | setup slack  | hold slack   | power    | IR drop | mutants      |
+=====================+==============+==============+==========+=========+==============+
| ``srch_engine``     | +0.967 ns    | +0.057 ns    | 18.91 mW | 0.039%  | 30/30, 18/20 |
+---------------------+--------------+--------------+----------+---------+--------------+
| ``srch_top``        | +0.525 ns    | +0.062 ns    | 154.8 mW | 0.144%  | 27/30, 16/20 |
+---------------------+--------------+--------------+----------+---------+--------------+
| ``srch_engine_eco`` | +0.825 ns    | +0.102 ns    | 19.38 mW | 0.040%  | 30/30, 18/20 |
+---------------------+--------------+--------------+----------+---------+--------------+
| ``srch_top_eco``    | +0.282 ns    | +0.127 ns    | 157.7 mW | 0.126%  | 27/30, 16/20 |
+---------------------+--------------+--------------+----------+---------+--------------+

Own checks in the same run, frozen and ECO:

+------------------------------------+---------------------------+---------------------------+
| own check                          | frozen                    | ECO                       |
+====================================+===========================+===========================+
| flat timing, setup at slow / hold  | +0.514 / +0.035 ns        | +0.265 / +0.093 ns        |
| at fast (functional mode)          |                           |                           |
+------------------------------------+---------------------------+---------------------------+
| engine skew, slow / fast           | 0.114 / 0.052 ns          | 0.118 / 0.049 ns          |
+------------------------------------+---------------------------+---------------------------+
| top ``core_clk`` skew, slow / fast | 0.250 / 0.101 ns          | 0.270 / 0.106 ns          |
+------------------------------------+---------------------------+---------------------------+
| link skew, slow / fast             | 0.084 / 0.130 ns          | 0.096 / 0.100 ns          |
+------------------------------------+---------------------------+---------------------------+
| EM, worst Metal1, engine / top     | 9.3% / 13.8%              | 9.8% / 14.9%              |
+------------------------------------+---------------------------+---------------------------+
| engine utilization                 | 65.8%                     | 66.6%                     |
+------------------------------------+---------------------------+---------------------------+
| bank read to delay line            | 5 cycles                  | 5 cycles                  |
+------------------------------------+---------------------------+---------------------------+

Clock-path slew is N/A at every level, because no SDC sets a clock-path
limit (sign-off holds the general slew limits). The own checks read the
SRAMs' fast views at -55 C beside the cells' -40 C, as sign-off does.

CI (``bash .ci/run`` on a clean clone of 5079d29, with an empty home and
build) passed in 1,270 s, the four final netlists' scan shift included
(about 520 s of it); it ran beside this release for most of its length.
CI passed again on a clean clone of 458943c, which holds the bench changes
and this record, in 1,213 s with the machine otherwise idle. The commits
after d0f6878 change documents only.

What stays open
---------------

The top's global route still ends with 846 tracks of overflow (signoff/
pending, DR-7), which detailed routing clears; no check of this run
measures it, so the run passes while that target is missed, and the design
is therefore not signed off. The scan shift is a zero-wire-delay
simulation; shift timing rests on sign-off's shift mode. Nine mutant
survivors are explained in the bench document rather than killed (one, the
sample FIFO's write-side synchronizer stage, is now caught).

Release 1.0
===========

Release 1.0 is one ``make signoff`` from a clean clone of commit 13b1fcc,
with an empty ``build/``, on eight cores of this machine at four threads a
tool. It rebuilt both levels from RTL to GDS, ran the kit update's ECO on
both, ran the sign-off command on all four configurations and then every
own script. It took 2,515 s and ended:

.. code-block:: text

   SIGNOFF PASS srch_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS srch_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_top_eco: 32 passed; not applicable: rebuilt, faults
   ROUTE CHECKS PASS: engine, 0 failed, 0 of them listed in signoff/pending
   ROUTE CHECKS PASS: top, 0 failed, 0 of them listed in signoff/pending
   EQUIV PASS: srch_engine, 6_final.v equals the RTL      (frozen and ECO)
   EQUIV PASS: srch_top, 6_final.v equals the RTL         (frozen and ECO)
   SCAN CHECK PASS                                        (both levels)
   PASS  checks-engine: every check
   PASS  checks-top: every check
   banned cells: PASS, no banned instance in any file     (both ECO levels)
   frozen placement: PASS, die area, every macro and every pin as frozen
   make signoff: every level and every script passed

Each sign-off run's record check compared its figures with runs/signoff.csv
and passed; the runs' figures equal the recorded ones:

+---------------------+--------------+--------------+
| configuration       | setup slack  | hold slack   |
+=====================+==============+==============+
| ``srch_engine``     | +0.967 ns    | +0.057 ns    |
+---------------------+--------------+--------------+
| ``srch_top``        | +0.525 ns    | +0.062 ns    |
+---------------------+--------------+--------------+
| ``srch_engine_eco`` | +0.828 ns    | +0.103 ns    |
+---------------------+--------------+--------------+
| ``srch_top_eco``    | +0.281 ns    | +0.127 ns    |
+---------------------+--------------+--------------+

The final DEFs of the engine, the top and the top's ECO had the same
SHA-256 as those of the working build that the recorded runs read, so the
flow rebuilt the recorded layouts exactly.

Own checks in the same run: the engine's skew 0.114 ns (slow) and
0.052 ns (fast) against 0.15; the top's ``core_clk`` 0.250 / 0.101 ns
against 0.30 and the link 0.084 / 0.130 ns against 0.15; EM at most 9.3%
of the Metal1 limit in the engine and 13.8% at the top; the engine's
utilization 65.8%; channels between engines 39.84 um; die 6.984 mm2 at
1.399:1. The ECO checks' self-tests and the kit update's self-tests were
seen to fail on their bad inputs, as they should.

What stays open
---------------

One item stands in signoff/pending: the top's global route ends with 846
tracks of overflow (Metal2 357, Metal3 201, Metal4 203, Metal5 85), where
the review's DR-7 asks for none before detailed routing. Detailed routing
clears it (0 violations) and no check of this run measures it, so the run
passes while the target is missed; the design is therefore not signed off.
Three attempts and the causes are in the top routing record.

Not run: the EM check and the top's skew check on the ECO levels (the ECO
keeps the frozen clock trees and power grids, and only the frozen levels
are measured), and scan shift through the ECO netlists (their equivalence
to the RTL is proved with scan off only).
