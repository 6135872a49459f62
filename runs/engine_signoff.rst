Engine: first whole sign-off run
================================

The engine went through its final stage (filler cells, no decap) and the
GDS stream, and ``signoff run signoff/srch_engine.toml`` ran in full once,
in about five minutes, with the kit's extra DRC rules left out as at a
release. The verdict was SIGNOFF FAIL: 24 checks passed, four failed and
one stayed open, each listed in signoff/pending.

+--------------------------------+---------------------------------------------------+
| figure                         | value                                             |
+================================+===================================================+
| setup slack, func slow / fast  | +1.846 / +2.449 ns                                |
+--------------------------------+---------------------------------------------------+
| hold slack, func slow / fast   | +0.289 / +0.066 ns                                |
+--------------------------------+---------------------------------------------------+
| setup and hold slack, shift    | +0.525 ns at slow, +0.037 ns of hold at fast      |
+--------------------------------+---------------------------------------------------+
| power (workload run)           | 18.84 mW, 3.77 mW of it in the clock              |
+--------------------------------+---------------------------------------------------+
| static IR drop                 | 0.035% (the partition's share is 2.0%)            |
+--------------------------------+---------------------------------------------------+
| wire length                    | 1.06 m on Metal2 to Metal4, none above            |
+--------------------------------+---------------------------------------------------+
| die                            | 847,952 um2                                       |
+--------------------------------+---------------------------------------------------+

Routing, antennas, the grid, DRC and LVS passed. What failed:

* structure: the RTL ties the four scan outputs low and leaves the four scan
  inputs unread until the chains are stitched, which the next stage does.
* crossings: the reset synchronizer needs its ``[[crossing]]`` entry with
  the reset scheme.
* gatesim: the ``axi`` run fails on the synthesized and the final netlist
  from one of the random start states (STATUS reads 4 after RUN clears),
  while the other starts and the RTL pass. The register behind it is not
  found yet.
* record: there is no runs/signoff.csv row yet; it is recorded once the
  rest passes.
* mutants: 25 of 30, as in CI.

Not checked: the kit's extra DRC rules and the density rules.
