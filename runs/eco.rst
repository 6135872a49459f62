Kit update ECO
==============

The kit update bans four cells (``sg13g2_mux4_1``, ``sg13g2_a221oi_1``,
``sg13g2_xnor2_1``, ``sg13g2_dlygate4sd3_1``) and raises the capacitance of
Metal1 to Metal5 by 12%. We take it as an ECO on each level's frozen final
database, so the frozen RTL and scripts still rebuild the frozen layouts.
``make engine-eco`` writes the ECO engine into ``BUILD/engine_eco`` with its
views, and ``make top-eco`` runs the top's ECO on the frozen top with the
ECO engine's timing views and merges the ECO engine's GDS. Both folders hold
the same file names as the frozen levels (``6_final.odb``, ``.v``, ``.def``,
``6_final*.spef``, ``.sdc``, ``.gds``). The updated technology LEF,
extraction rules and wire values come from ``make kit-update``.

How the ECO runs
----------------

Each level's script reads the frozen database, extracts it with the updated
rules and reports that timing first, so the cost of the kit update alone
can be seen. It then replaces every banned instance, with the choices timed
on the updated wire values, and routes only what changed: the fillers are
removed, unchanged cells are locked while the new cells are legalized, and
every net whose pins changed or moved loses its wires before the
incremental global route and detailed route. The routed level is extracted
with the updated rules, and the repairs run on that extraction only where
setup or hold misses its margin (0.05 ns of hold at both levels; 0.05 ns
of setup at the top since release 1.2's clock work, whose top ECO ended at
-0.004 ns with the repair held to 0). The four cells stay on the don't-use
list through every step, so no repair brings one back.

Between the replacement and the repairs each level trims its clock tree
again on the updated extraction: the top with the same trim as its route
stage (runs/top_clocks.rst), the engine with a measured trim of its own
(late branches' drivers a step larger, its earliest leaves lifted, each
step kept only where the skew at the slow corner falls). A route that does
not close after the router's own passes is taken up again with the nets at
its markers, each try on a new seed of the router (runs/top_route.rst).

+------------------------+--------------------------------------------------------------+
| banned cell            | replacement                                                  |
+========================+==============================================================+
| ``xnor2_1``            | ``xor2_1`` with the inverter taken into a lone inverter at   |
|                        | its output or input; else ``nand2_1`` and ``o21ai_1``        |
|                        | (!((A + B) & !(A B))) where both inputs stay under the       |
|                        | fanout limit of 8; else ``xor2_1`` and an ``inv_1`` in front |
|                        | of the input with more setup slack                           |
+------------------------+--------------------------------------------------------------+
| ``a221oi_1``           | ``a22oi_1`` and ``nor2b_1`` when C1 is the latest input,     |
|                        | else ``a21o_1`` and ``a21oi_1`` with the latest AND pair on  |
|                        | the second stage                                             |
+------------------------+--------------------------------------------------------------+
| ``mux4_1``             | three ``mux2_1``, with the later select on the output stage  |
+------------------------+--------------------------------------------------------------+
| ``dlygate4sd3_1``      | two ``dlygate4sd2_1``, and an ``dlygate4sd1_1`` behind them  |
|                        | where the pair is faster than the sd3 at the fast corner and |
|                        | the cell's hold slack does not cover the shortfall and the   |
|                        | margin                                                       |
+------------------------+--------------------------------------------------------------+

Two ``sd2`` cells come out up to 24 ps faster than one ``sd3`` at the fast
corner. Where the sd3 pads hold, the chain gets the third cell and is then
at least as slow as the sd3 was. The hold slack that decides it is read on
placement estimates, which read hold about 0.025 ns better than extraction
at the top, and the hold repair after routing takes up the rest.

Results
-------

The figures are from the build of the signed-off frozen databases (engine
512924e, top 7fce7a9 with the clock trim, whose final DEF is the one the
top's recorded sign-off run read), with the updated rules and sign-off's
spread of 12% at each corner. The flow's figures are the functional mode
with the constraints' 5% derates. Both ECOs were run again at 6c5d06c, with
the NAND and OAI form of the XNOR (see Utilization of the ECO engine below):
1,442 of the engine's 1,760 XNORs and 273 of the top's 284 took it, and the
rest an inverter, except one at the top whose output inverter was absorbed.

+------------------------------+-----------------+-----------------+
| banned instances             | engine          | top             |
|                              | (before, after) | (before, after) |
+==============================+=================+=================+
| ``sg13g2_mux4_1``            | 0, 0            | 0, 0            |
+------------------------------+-----------------+-----------------+
| ``sg13g2_a221oi_1``          | 234, 0          | 470, 0          |
+------------------------------+-----------------+-----------------+
| ``sg13g2_xnor2_1``           | 1,760, 0        | 284, 0          |
+------------------------------+-----------------+-----------------+
| ``sg13g2_dlygate4sd3_1``     | 100, 0          | 631, 0          |
+------------------------------+-----------------+-----------------+

+------------------------------------------+----------------------+----------------------+
| worst slack (ns), setup at slow / hold   | engine               | top                  |
| at fast                                  |                      |                      |
+==========================================+======================+======================+
| frozen, kit's rules (flow's final report)| +1.403 / +0.035      | +0.514 / +0.055      |
+------------------------------------------+----------------------+----------------------+
| frozen, updated rules                    | +1.234 / +0.059      | +0.259 / +0.060      |
+------------------------------------------+----------------------+----------------------+
| cells replaced and routed, updated rules | +1.006 / +0.093      | +0.265 / +0.060      |
+------------------------------------------+----------------------+----------------------+
| ECO final, updated rules                 | +0.997 / +0.093      | +0.265 / +0.122      |
+------------------------------------------+----------------------+----------------------+

+--------------------------------+-----------------------------+-------------------------------+
| change                         | engine                      | top                           |
+================================+=============================+===============================+
| cells removed                  | 2,094                       | 1,386                         |
+--------------------------------+-----------------------------+-------------------------------+
| cells added                    | 4,188                       | 2,810, and 703 in the hold    |
|                                |                             | repair (702 hold buffers)     |
+--------------------------------+-----------------------------+-------------------------------+
| cells resized, cells moved     | 0, 0                        | 54, 0                         |
+--------------------------------+-----------------------------+-------------------------------+
| nets routed again              | 7,853                       | 6,229                         |
+--------------------------------+-----------------------------+-------------------------------+
| router violations, antenna     | 0, 0                        | 0, 0                          |
| nets                           |                             |                               |
+--------------------------------+-----------------------------+-------------------------------+
| design area, macros included   | 541,507 to 548,535 um2      | 5,276,771 to 5,294,076 um2    |
+--------------------------------+-----------------------------+-------------------------------+
| script run time, four threads  | 11 s                        | 17 s                          |
+--------------------------------+-----------------------------+-------------------------------+

The engine needed no repair after routing. At the top the frozen hold at
the fast corner read 0.060 ns with the updated rules, under the margin of
0.1 ns, so the hold repair ran on the extraction and added 702 buffers at
73 endpoints.
The ECO engine's abstract has the frozen outline and pins; only the antenna
areas of its pins differ, because nets at the pins were routed again. The
top's ECO keeps the frozen abstract inside its database.

Both ECO netlists were proved equal to the unchanged RTL (``make
equiv-engine-eco``, ``make equiv-top-eco``), and ``make check-engine-eco``
and ``make check-top-eco`` passed: no banned instance, and the die, every
macro and every pin as frozen. An ECO netlist with one new XOR turned into
an OR failed the proof, as it should.

What failed on the way
----------------------

**Utilization of the ECO engine.** With every XNOR replaced by an XOR and
an inverter, the engine's own floorplan check read 67.2% on the ECO DEF
(cells and banks over the core) against its band of 61.5% to 67.0%. The
1,760 inverters added 9,580 um2, and the outline is frozen. Area recovery on
the routed ECO engine (``repair_timing -recover_power`` in a scratch
session) took back only 1,574 um2 at a setup margin of 0.3 ns, and 1,066 um2
with the delay cells held, for 1.07 ns of setup, so it was not used. The
NAND and OAI pair costs 16.3 um2 against 20.0 for an XOR and an inverter,
and the ECO engine now reads 66.6%. Its first run named the NAND's output
net as its cell, which stopped sign-off's netlist reader (ten checks
errored on ``_15386__eco_nand``); the net is now named ``_eco_nand_y``.

**Repair on placement estimates.** The first script repaired setup and hold
on placement estimates before routing. At the top those read the frozen
design at -1.603 ns against -0.114 ns extracted (that day's frozen top), and
the setup repair removed 815 buffers, added 749 and resized 2,522 cells.
The incremental global route then stopped on congestion. Even at the engine,
which met by 1.2 ns, the same repair resized 689 cells and removed 444
buffers. The repairs now wait for the routed, extracted level, and setup
repair runs only on a miss.

**Three-cell delay chains.** With an ``sd1`` behind every pair, the top got
2,508 delay cells for 836 sd3 cells. Detailed routing stopped with 160
violations (125 shorts), 157 of them in one 50 um square among the
scheduler's nets. The third cell now
goes only where the hold slack needs it (46 of 631), and a route that does
not close is taken up twice more with the wires of the nets at its markers
removed. The last run closed at the first call, so those further calls
have not yet been exercised.

Sign-off
--------

Each ECO level has its own configuration (``signoff/srch_engine_eco.toml``,
``signoff/srch_top_eco.toml``) on the same locked limits as its frozen
level, with the updated technology LEF and extraction rules and a
``[frozen]`` table started from the frozen final DEF. Both runs were made
again with ``--record`` (runs/signoff.csv) on the ECO of 6c5d06c, with the
NAND and OAI form of the XNOR (engine ECO run 2, top ECO run 3):

.. code-block:: text

   SIGNOFF PASS srch_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_top_eco: 31 passed; not applicable: rebuilt, faults, record

+--------------------------------+---------------------+---------------------+---------------------+---------------------+
| sign-off figure                | engine, frozen      | engine, ECO         | top, frozen         | top, ECO            |
+================================+=====================+=====================+=====================+=====================+
| setup slack, worst of modes    | +0.967 ns           | +0.825 ns           | +0.525 ns           | +0.282 ns           |
| and corners                    |                     |                     |                     |                     |
+--------------------------------+---------------------+---------------------+---------------------+---------------------+
| hold slack                     | +0.057 ns           | +0.102 ns           | +0.062 ns           | +0.127 ns           |
+--------------------------------+---------------------+---------------------+---------------------+---------------------+
| power (workload walk)          | 18.91 mW            | 19.38 mW            | 154.8 mW            | 157.7 mW            |
+--------------------------------+---------------------+---------------------+---------------------+---------------------+
| static IR drop, worst rail     | 0.039%              | 0.040%              | 0.144%              | 0.126%              |
+--------------------------------+---------------------+---------------------+---------------------+---------------------+
| cell area                      | 442,530 um2         | 449,558 um2         | 580,782 um2         | 598,088 um2         |
+--------------------------------+---------------------+---------------------+---------------------+---------------------+
| frozen ports, pins, pin order, | n/a                 | 0 changes           | n/a                 | 0 changes           |
| outline                        |                     |                     |                     |                     |
+--------------------------------+---------------------+---------------------+---------------------+---------------------+

Cell area is sign-off's figure for each level, and the top's power counts
each engine with its own run's figure. DRC,
LVS, antenna and the electrical checks pass at both ECO levels.

The slow corner took the update and the spread together. The ECO engine's
sign-off extracted with ``build/kit_eco/IHP_rcx_patterns.rules`` and wrote
its slow parasitics with a capacitance unit of 1.12 pF, as the frozen run
did with the kit's rules, and the total capacitance of unchanged clock nets
rose by 1.119 to 1.143 times against the frozen run's slow file.

``make check-engine-eco`` and ``make check-top-eco`` pass on the ECO
netlists and DEFs, and ``make eco-checks-selftest`` shows both checks
failing on their bad inputs (the frozen netlists, and the frozen top with
one bank moved by a site).

Own checks on the ECO levels
----------------------------

``make checks-engine-eco`` and ``make checks-top-eco`` run the frozen
levels' own checks, with the same bounds, on the ECO folders: the ECO
netlists and DEFs, their per-corner extraction with the updated rules and
sign-off's spread, the ECO engine's netlist, parasitics and timing views
inside the ECO top, the ECO sign-off runs' currents for EM, and the updated
technology LEF's current limits. The outputs go to ``build/checks_eco``.
``make scan-shift-eco`` shifts every chain of the ECO netlists, the top with
its ECO engines, and breaks one chain of each. Figures from the runs on
6c5d06c, against the frozen levels' on the same build:

+----------------------------------+-----------------------------+-----------------------------+
| own check                        | engine, frozen / ECO        | top, frozen / ECO           |
+==================================+=============================+=============================+
| flat timing, worst of modes:     | n/a                         | +0.514 / +0.265 ns setup    |
| setup at slow, hold at fast      |                             | (func), +0.035 / +0.093 ns  |
|                                  |                             | hold                        |
+----------------------------------+-----------------------------+-----------------------------+
| skew, slow / fast                | 0.114 / 0.052 ns, ECO 0.118 | ``core_clk`` 0.250 / 0.101, |
|                                  | / 0.049 (bound 0.15)        | ECO 0.270 / 0.106 ns (0.30) |
+----------------------------------+-----------------------------+-----------------------------+
| engines, link, banks (ECO, slow  | n/a                         | 0.275 / 0.063, 0.096 /      |
| / fast)                          |                             | 0.100, -0.224 / -0.095 ns   |
+----------------------------------+-----------------------------+-----------------------------+
| insertion at slow, late (ECO)    | 1.280 to 1.398 ns           | ``core_clk`` 3.068 to 3.339 |
|                                  |                             | ns                          |
+----------------------------------+-----------------------------+-----------------------------+
| EM, worst rail segment (ECO)     | 9.8% of Metal1's limit      | 14.9% of Metal1's limit     |
+----------------------------------+-----------------------------+-----------------------------+
| clock-path slew                  | N/A: no SDC sets a          | same                        |
|                                  | clock-path limit            |                             |
+----------------------------------+-----------------------------+-----------------------------+
| four-state reset, control        | 3 of 3 known                | 8 of 8 known                |
| outputs known (ECO)              |                             |                             |
+----------------------------------+-----------------------------+-----------------------------+
| utilization (ECO)                | 66.6% (band 61.5 to 67.0%)  | 71.9% outside macros and    |
|                                  |                             | keep-out (reported)         |
+----------------------------------+-----------------------------+-----------------------------+
| floorplan targets, five-cycle    | pass                        | pass, 5 cycles over 8 banks |
| bound (ECO)                      |                             |                             |
+----------------------------------+-----------------------------+-----------------------------+
| scan shift (ECO)                 | 4 chains; chain 1 broken    | 20 chains with the engines; |
|                                  | fails alone                 | chain 18 broken fails alone |
+----------------------------------+-----------------------------+-----------------------------+

The own checks read the SRAMs' fast view at -55 C (``fast_1p32V_m55C``)
beside the standard cells' -40 C fast corner, as sign-off does, because the
kit has no -40 C view of the SRAMs. Note that the own checks and the flow
read the standard cells' Liberty from the kit (revision 0.1.4), while
sign-off reads the platform's copy (revision 0.1.3), whose pin capacitance
ranges and SDF conditions differ; the figures above are the own checks'.
The ECO top's flat hold is better than
the frozen top's because the ECO's hold repair (702 buffers) worked on the
extraction.

Not checked
-----------

The ``mux4_1`` replacement had no instance to work on in either level; it
was checked only on a single instance in a scratch session (all 64 rows of
its truth table). The replacement that takes an inverter at an ``xnor2_1``
input into the XOR found no such case. The typical corner was not reported
by the flow (sign-off times it). The retry of a detailed route that does not
close has not been exercised. The scan shift runs in the four-state
simulator with one clock-to-output delay on every flip-flop and no wire
delays, so the shift paths' timing rests on sign-off's shift mode.
