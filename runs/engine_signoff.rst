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

Second whole run: SIGNOFF PASS
------------------------------

After the chains were stitched (f6d3164), the reset synchronizer got its
crossing entry, the bench cleared the set table before its AXI run and
drove an engine at its own ports, the same command passed every check:

.. code-block:: text

   SIGNOFF PASS srch_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.94931 hold_slack_ns=0.041765 power_mw=18.914 synth_cells=19238

The run was made with ``--record``, so its figures are the rows of
runs/signoff.csv.

+--------------------------------+---------------------------------------------------+
| figure                         | second run                                        |
+================================+===================================================+
| setup slack, func slow / fast  | +1.608 / +2.273 ns                                |
+--------------------------------+---------------------------------------------------+
| hold slack, func slow / fast   | +0.269 / +0.042 ns (energy bank data input)       |
+--------------------------------+---------------------------------------------------+
| worst slack in shift           | recovery +0.949 ns at slow, rst_n to the energy   |
|                                | stage (test_mode takes rst_n past the             |
|                                | synchronizer); hold +0.042 ns at fast             |
+--------------------------------+---------------------------------------------------+
| power (workload run)           | 18.91 mW                                          |
+--------------------------------+---------------------------------------------------+
| static IR drop                 | 0.037% on VDD, 0.039% on VSS (the partition's     |
|                                | share is 2.0%)                                    |
+--------------------------------+---------------------------------------------------+
| coverage                       | lines 99.3%, branches 98.9% (the drain state      |
|                                | machine's default is the only branch left)        |
+--------------------------------+---------------------------------------------------+
| mutants                        | 30 of 30, control 18 of 20                        |
+--------------------------------+---------------------------------------------------+

Not checked: the kit's extra DRC rules and the density rules, as before.
The equivalence rests for 19 of 12,754 compare points on 20,000 random
cycles (energy accumulator bits), and power leaves out glitches.

Fourth whole run
----------------

The engine's route stage now repairs hold on the global routes with 0.1 ns
in hand, and its final stage extracts per corner as sign-off does. The
whole run on that layout (512924e) passed, within the recorded figures:

.. code-block:: text

   SIGNOFF PASS srch_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns=0.96737 hold_slack_ns=0.057271 power_mw=18.906

The flow's own final report and sign-off, side by side (functional mode
unless noted):

+--------------------------------+-------------------+-------------------+
| figure                         | flow, final stage | sign-off          |
+================================+===================+===================+
| setup, slow                    | +1.403 ns         | +1.570 ns         |
+--------------------------------+-------------------+-------------------+
| hold, slow                     | +0.288 ns         | +0.320 ns         |
+--------------------------------+-------------------+-------------------+
| hold, fast                     | +0.035 ns         | +0.057 ns         |
+--------------------------------+-------------------+-------------------+
| worst of all (shift recovery)  | not reported      | +0.967 ns         |
+--------------------------------+-------------------+-------------------+

The flow reads 20 to 170 ps pessimistic at the engine. Its final report
times the functional mode only.

Fifth whole run: the record brought up to the final engine
----------------------------------------------------------

The recorded figures still came from the third run, on an earlier engine
layout. A fifth run on the same layout as the fourth (built at 6a7ed37,
whose engine flow is that of 512924e) was made with ``--record``, so that
runs/signoff.csv holds the final engine:

.. code-block:: text

   SIGNOFF PASS srch_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.96737 hold_slack_ns=0.057271 power_mw=18.906
