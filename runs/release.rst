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
