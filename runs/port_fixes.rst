Release 1.7: the port fixes and the via resistance, in one layout
=================================================================

Cause
-----

Simulation at the ports of ``srch_top`` showed four faults in release 1.5's
levels and in the frozen RTL, at both grades' periods:

* An AXI write offered in the first cycle after an AXI reset was lost and
  the slave hung. ``s_axi_wready`` had no reset term, so W was taken at the
  second edge while the link's data flip-flops were still held clear, and
  AW, which waits for the link, was taken at the fourth. No response ever
  came, and a later W beat was taken as the hung write's data.
* A CTRL write that won against the ONCE clear of RUN left the walk stopped
  for good. The scheduler set ``walk_hold`` with ``run_clear`` and cleared
  it only on seeing RUN low, which never came.
* A resync discarded windows whose chunks had all ended and whose records
  waited for room in a full result list. The scheduler moved every open
  window to discarded, and ``peak_sort`` set ``dropped`` for every open
  tag, so the two records were computed again on the new chips with new
  sequence numbers.
* STATUS read idle for two cycles while a record was on its way into the
  result list. RESULTS counted committed words only, and BUSY ended with
  the window's close, one cycle before the commit.

The release 1.6 work had also found that the flow extracted Via1 to Via4
at the platform's 2 ohms against the 20 ohms of the technology LEF and of
sign-off's extraction (extraction record). Only the 137.5 MHz settings of
that work took the LEF's values; the 125 MHz levels and release 1.5's grade
had their views, hand-off parasitics and own clock checks on 2 ohms.

Changes
-------

The RTL mends are ``eco/port_fixes/rtl.patch``, applied after the survivor
count patch to the layout's copy, so ``rtl/`` stays frozen:

+----------------+-----------------------------------------------------------------+
| unit           | change                                                          |
+================+=================================================================+
| ``axi_slave``  | WREADY waits for ``core_up``, as AWREADY and ARREADY do, so no  |
|                | channel takes a beat before the third edge after a reset or     |
|                | while the core is in reset                                      |
+----------------+-----------------------------------------------------------------+
| ``scheduler``  | the walk's hold ends in the cycle of ``run_clear``, on the ONCE |
|                | and the COUNT = 0 paths alike, so a CTRL write that wins starts |
|                | the walk again from entry 0                                     |
+----------------+-----------------------------------------------------------------+
| ``scheduler``, | a discard keeps a window whose chunks have all ended, unless an |
| ``peak_sort``  | older window still runs (records keep the window order); both   |
|                | units take the same choice from a registered flag and a window  |
|                | tag for each engine slot (34 flip-flops)                        |
+----------------+-----------------------------------------------------------------+
| ``res_stream`` | RESULTS counts words written to the list and not yet committed, |
|                | so it is set before BUSY can fall                               |
+----------------+-----------------------------------------------------------------+

The bench patch ``eco/port_fixes/bench.patch`` adds one test for each fault
at the end of an existing run, each from its own resets (testbench README,
Races swept at the ports): the first-beat write in ``axi_reset``, the
resyncs in ``smp_reset``, the CTRL race and the STATUS reads in ``misc``.
Sign-off allows twelve runs, and refused a first version that gave each
test a run of its own. Each test failed on the unmended RTL, in its host
run, and passes with the mend, at 8 and 7.272 ns, in the four-state
simulator and in Verilator:

.. code-block:: text

   axi_reset  ERROR ... AXI transfer taken at edge 2 after the AXI reset
              ERROR ... write with data from edge 1 and address from edge 1 after the AXI reset:
                        no write response in 64 edges
   misc       ERROR ... second CTRL write offered 466 cycles after the first:
                        STATUS 0x00000005 and CTRL 0x00000003 after 2860 cycles, 3 records
              ERROR ... STATUS read 464 cycles after CTRL reads 0x00000001, and the header
                        came 3 cycles after its response
   smp_reset  ERROR ... live: sequence number 28 at cycle 62882, expected 26
              ERROR ... resync by a roll out of place: PASSES: 0x018 reads 0x00000030, expected 0x0000002d

The whole-level mutant draw at the top then left two survivors in the new
logic: the scheduler's check that a window's chunks have all ended, with
one engine's slot left out of it (21) or taken as ended (31). Each mutates
one engine and slot alone, and the first resync test, with two chunks on
engines 0 and 1, never left one engine alone running. The second resync
test now cuts windows of one to four chunks while the last chunk alone
runs. Written into the RTL by hand for each engine in turn, both mutants
fail ``smp_reset`` (4 to 8 errors, for example "5 result words before the
fresh chips, so the running window was kept"), at 8 and 7.272 ns.

Every final extraction now takes the LEF's via resistance, and the views,
hand-off parasitics, own checks and the top's sign-off read it. The frozen
and kit-updated levels keep their databases: their final stage writes a
second extraction at the platform's values, from which the engine writes
the layout views that those tops' stages read. All four of their final DEFs
came out byte for byte as a build of 5a39145.

One layout serves both grades. The 137.5 MHz flow builds both levels from
synthesis in the updated kit with the survivor count and the port fixes,
and the same databases are signed off at 125 MHz with the 125 MHz limits
and constraints (``srch_engine_125mhz``, ``srch_top_125mhz``). The survivor
count ECO's stage and the area ECO are no longer built; they run at
5a39145.

Layout
------

``make grade-engine grade-top`` built both levels in 9.5 minutes at four
threads a tool, with the settings of release 1.5's grade. The engine's RTL
is the frozen one, and its layout gives release 1.5's grade engine's
sign-off figures. The top's flow reports, on the LEF-via extraction:

.. code-block:: text

   engine final   clk setup +0.378 ns (slow), hold +0.067 ns, 0 router violations
   top route      Total 2169654 500517 23.07%  8 / 5 / 861  (Metal2 369, Metal3 179, Metal4 257, Metal5 56)
                  Tightest area (3038.4, 1224.0) (3067.2, 1252.8) um: 131% of what detailed routing can fill
   top final      core_clk setup +0.326 ns (slow), hold +0.072 ns (fast), router violations 0

The global route's 861 tracks of overflow (1,173 in release 1.5's grade)
stay in the pending list with the frozen top's 1,132; detailed routing
clears them. Synthesis gives 19,287 cells in the engine and 18,644 at the
top (18,414 in release 1.5's grade; the port fixes add 34 flip-flops and
their logic to the scheduler, and the top's count takes the engine as one
cell). The longest ``core_clk`` chain holds 1,172 flip-flops against a
balance of 1,169.9, 46.9 us a load at 25 MHz.

Clock skew
----------

The own clock check reads the final layouts on the LEF-via extraction:

+-------------------------------+--------+-------------+-------------+-------------------------+
| figure                        | bound  | slow        | fast        | verdict                 |
+===============================+========+=============+=============+=========================+
| engine ``clk``                | 0.15   | 0.142       | 0.079       | pass                    |
+-------------------------------+--------+-------------+-------------+-------------------------+
| top ``core_clk``              | 0.30   | 0.320       | 0.191       | miss at slow            |
+-------------------------------+--------+-------------+-------------+-------------------------+
| band registers and engines'   | 0.30   | 0.330       | 0.072       | miss at slow            |
| registers                     |        |             |             |                         |
+-------------------------------+--------+-------------+-------------+-------------------------+
| link, ``axi_clk`` and         | 0.15   | 0.168       | 0.143       | miss at slow            |
| ``core_clk``                  |        |             |             |                         |
+-------------------------------+--------+-------------+-------------+-------------------------+
| ``axi_clk``, ``smp_clk``      | 0.30   | 0.041,      | 0.012,      | pass                    |
|                               |        | 0.022       | 0.010       |                         |
+-------------------------------+--------+-------------+-------------+-------------------------+

The vias are not what spreads the top's tree. Extracting the same routed
databases at 2 and at 20 ohms moves the skews by 0.01 to 0.03 ns. On its
own placement estimate the tree stage already spreads the ``core_clk``
flip-flops by 0.37 to 0.53 ns, and routing moves each leaf by -0.34 to
+0.06 ns from that estimate, so the clock trim on the routed top decides
the figure. Its two rounds left 0.320 ns here, where a build at 3d29d93,
before the port fixes, had read 0.271 ns. Two further
trims were tried on this layout in a scratch build, both with a trim of
the engine's routed tree (0.142 to 0.120 ns) and with four rounds and
eight buffers either way at ``axi_clk``'s root:

+-----------------------------------------+----------+----------+--------+--------+
| trim                                    | engine   | core_clk | engines| link   |
+=========================================+==========+==========+========+========+
| as built, two rounds                    | 0.142    | 0.320    | 0.330  | 0.168  |
+-----------------------------------------+----------+----------+--------+--------+
| four rounds, eight root buffers, leaves | 0.120    | 0.255    | 0.521  | 0.101  |
| lifted towards the engines' registers   |          |          |        |        |
+-----------------------------------------+----------+----------+--------+--------+
| the same without that lift              | 0.120    | 0.253    | 0.521  | 0.092  |
+-----------------------------------------+----------+----------+--------+--------+

In both, a trunk driver that the trim resized came back from the router as
a staircase of 162 vias on about 1 mm where it had 28, which costs 0.43 ns
at 20 ohms a via, and the later rounds chased that one late branch with
3,344 lift buffers until the band's registers that take the engines'
transfers (``u_xbar.g_survivor[3].energy[27]`` against engine 3) stood
0.521 ns after the engines' registers. The layout as built therefore
stands, and the three misses are listed (grade-top-clock-skew). Sign-off
times every path with the trees as built and passes at both grades. What
would close them is a trim that keeps a resized trunk's wires, and a
measured delay on an engine's clock pin where the engines come early.

The frozen and kit-updated levels, extracted again at the LEF's vias:

+--------------------------+----------------+-----------------+---------+
| level                    | bound          | slow / fast     | verdict |
+==========================+================+=================+=========+
| frozen engine            | 0.15           | 0.142 / 0.065   | pass    |
+--------------------------+----------------+-----------------+---------+
| frozen top: ``core_clk``,| 0.30, 0.30,    | 0.244 / 0.122,  | pass    |
| engines, link            | 0.15           | 0.188 / 0.074,  |         |
|                          |                | 0.131 / 0.062   |         |
+--------------------------+----------------+-----------------+---------+
| kit-updated engine       | 0.15           | 0.151 / 0.090   | miss    |
+--------------------------+----------------+-----------------+---------+
| kit-updated top:         | 0.30, 0.30,    | 0.243 / 0.152,  | pass    |
| ``core_clk``, engines,   | 0.15           | 0.187 / 0.106,  |         |
| link                     |                | 0.131 / 0.063   |         |
+--------------------------+----------------+-----------------+---------+

The kit-updated engine misses by 1 ps (eco-engine-clock-skew), where the
platform's 2-ohm vias gave 0.127 ns. Its database is the ECO's, kept byte
for byte, and the chip does not take it.

Sign-off
--------

Each configuration was run on the layout in the main build folder, one at
a time, with ``--record``:

.. code-block:: text

   SIGNOFF PASS srch_engine_137p5mhz: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_top_137p5mhz: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS srch_engine_125mhz: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_top_125mhz: 31 passed; not applicable: rebuilt, faults, record

The first top run at 137.5 MHz failed three checks, each mended before the
runs above: the design check (16 bench runs, at most 12), the mutants (25
of 30, with survivors 21 and 31 in the new logic, see Changes) and the
record, whose figures were those of release 1.6's area grade.

+-------------------------------+--------------+--------------+-----------+---------+--------------+
| configuration                 | setup slack  | hold slack   | power     | IR drop | mutants      |
+===============================+==============+==============+===========+=========+==============+
| ``srch_engine_137p5mhz``      | +0.495 ns    | +0.081 ns    | 32.91 mW  | 0.065%  | 28/30, 19/20 |
+-------------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_137p5mhz``         | +0.363 ns    | +0.080 ns    | 192.19 mW | 0.121%  | 26/30, 15/20 |
+-------------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_engine_125mhz``        | +0.859 ns    | +0.081 ns    | 29.91 mW  | 0.059%  | 30/30, 19/20 |
+-------------------------------+--------------+--------------+-----------+---------+--------------+
| ``srch_top_125mhz``           | +1.091 ns    | +0.080 ns    | 174.72 mW | 0.110%  | 26/30, 15/20 |
+-------------------------------+--------------+--------------+-----------+---------+--------------+

At 125 MHz the top draws 174.72 mW on the workload walk, 2.8% over release
1.4's survivor count top (170.00 mW), under the goal of 193.4 mW. The
layout's cells and trees were sized for 137.5 MHz, and its engines draw
29.91 mW each against 28.85 mW. At 137.5 MHz it draws 192.19 mW, 0.48 mW
over release 1.5's grade, all of it in the top's own cells (60.08 to
60.56 mW by ``make grade-power-breakdown``), where the port fixes add
their logic; the engines are unchanged at 131.63 mW.

The own scripts on both grades' runs (``make grade-checks``,
``grade-checks-125mhz``) pass but for the top's clock check above: flat
timing setup +0.352 ns at 137.5 MHz and +1.080 ns at 125 MHz, hold
+0.067 ns, the scan hops +0.256 ns, the four-state reset, utilization
65.9%, EM at most 20.6% of the Metal1 limit. Route checks, equivalence,
banned cells, the frozen places and the scan shift of both levels
(``grade-route-checks``, ``grade-equiv``, ``grade-banned``,
``grade-scan-shift``) pass, and the bench passes its twelve runs at 8 and
at 7.272 ns in the four-state simulator.

The frozen and kit-updated levels
---------------------------------

Their databases are byte for byte as before. Run again on the hand-off
views extracted at the LEF's vias, all four give SIGNOFF PASS with release
1.5's figures (release record, Release 1.7): the frozen top +0.594 /
+0.063 ns and 165.30 mW, the kit-updated top +0.300 / +0.134 ns and
169.99 mW. The frozen levels' own scripts pass (``make checks-engine``,
``checks-top``), and so do their route checks, proofs and scan shift. The
kit-updated levels' own scripts pass but for the engine's clock check
above (0.151 ns, eco-engine-clock-skew).

Not run
-------

One ``make signoff`` from a clean clone, which would run the eight
configurations and every script in one go, was not run for this release.
CI passed on a clean clone of bf2c6eb in 2,731 s, beside these runs. The
mutant survivor 31 of the top stays a listed weakness of the bench
(testbench README, Mutants of release 1.7's top).
