Release 1.5: the 137.5 MHz speed grade
======================================

Cause
-----

The chip team asked for a second speed grade at 137.5 MHz (``core_clk``
7.272 ns, ``axi_clk`` 14.544 ns), so that a pass of 256 cycles takes
1.862 us instead of 2.048 us. The grade is release 1.4's function (``rtl/``
with the survivor count ECO's patch, applied to a copy as release 1.4 does)
laid out again at both levels in the kit as updated, with the outline,
pins and pin order of the kit-updated 125 MHz levels (specification, Speed
grades). The 125 MHz grade's five levels are built as before.

How the grade is built
----------------------

``make grade-engine grade-top`` runs both levels' own flows in
``build/grade_137p5mhz`` with the grade's constraints
(``constraints/engine_137p5mhz``, ``constraints/top_137p5mhz``), the
patched RTL, and a platform folder of the kit as updated
(``build/kit_eco/platform``): the kit update's technology LEF, RC rules and
wire estimates, and Liberty copies in which the four banned cells carry
``dont_use``. Synthesis and every layout stage read those copies, so no
stage adds a banned cell. The grade's settings differ from the 125 MHz
ones in four places, each explained below: the top's tree stage
(``flow/top/cts_137p5mhz.tcl``) plans each sample bank's read clock advance
from its paths and buffers nets longer than 1,500 um, the top's clock trim
runs two rounds, and the engine's tree is built to 0.12 ns.

The engine was judged at placement before the top was laid out:
+0.772 ns by the placement's estimate (+1.730 ns for the 125 MHz engine at
8 ns), 18,213 cells without buffers against 18,306, and 63% of the core.

Worst paths by stage
--------------------

At the top's placement, with ideal clocks, three kinds of path missed:

.. code-block:: text

   -0.306  u_bank1.u_macro/B_DOUT[*] -> u_xbar.bank_out[*]$_DFF_P_/D      (every bank, -0.217 to -0.306)
   -0.167  u_axi_slave.link_req$_DFFE_PP_/Q -> u_regfile.g_threshold[*].u_gate_n.u_cell/GATE
   -0.091  u_peak_sort.s2_energy[*]$_DFF_PP0_/Q -> u_peak_sort.s3_ahead[*]$_DFF_PP0_/D

The bank read is the macro's own 6.92 ns from clock to DOUT, 0.34 ns of
setup and 0.25 ns of uncertainty, which no cell can shorten, so its fix is
in the clock tree (next section). The AXI link's request reaches the
register file's clock gate enables across the two clocks, with 0.40 ns of
uncertainty between them. The tree stage's root delay on ``axi_clk``
matches the link's arrivals as at 125 MHz, and the repair after the tree
met it. The peak sorter's stage-2 compare was met by the same repair.

After the tree (placement parasitics, propagated clocks) every path met:

.. code-block:: text

   +0.263  u_bank0.u_macro/B_DOUT[*] -> u_xbar.bank_out[*]$_DFF_P_/D
   +0.323  u_bank2.u_macro/B_DOUT[*] -> u_xbar.bank_out[*]$_DFF_P_/D
   +0.390  u_core_reset_sync.stage2$_DFF_PN0_/Q -> u_mask_unit.u_clock_gate.u_cell/GATE
   +0.392  u_peak_sort.s2_energy[*]$_DFF_PP0_/Q -> u_peak_sort.s3_ahead[*]$_DFF_PP0_/D

On the routed, extracted top the bank reads stay the worst paths, and
sign-off's own report names bank 7 first. The next groups are far behind:

.. code-block:: text

   +0.383  u_bank7.u_macro -> u_xbar.bank_out[227]$_DFF_P_          (core_clk, slow)
   +1.638  u_core_reset_sync.stage2$_DFF_PN0_ -> u_res_stream.res_data[34]$_DFF_PP0_   (recovery)
   +2.267  u_regfile.link_ack$_DFFE_PP_ -> u_axi_slave.link_addr[5]$_DFFE_PP_         (core to AXI)
   +0.074  u_smp_writer.g_pair[0].data[6]$_DFF_P_ -> u_bank1.u_macro                  (hold, fast)

The engine's worst path at sign-off is ``cmd_valid`` into the command
registers' enables, +0.495 ns of the 2.022 ns that the grade's port budget
leaves inside. Hold at both levels is the SRAM inputs' (+0.074 ns at the
top, +0.081 ns in the engine), which the flow repairs with 0.1 ns in hand.

The sample banks' read clocks
-----------------------------

Before the advance, on the built tree, the reads of banks 4 and 5 were
-0.711 and -0.915 ns, where at placement with ideal clocks they were
-0.221 and -0.217 ns like the others. The tree reaches their read clock
pins later than their output registers. So one figure for every bank, as
at 125 MHz (0.30 ns), does not serve: the tree stage times each bank's
read, its read-data hold at the fast corner and the setup of its read
port's address and enables, and takes the read clock pin up its branch by
the read target (0.35 ns on this estimate) less the read's slack, at least
0.30 ns. The hold and the read port must keep 0.30 and 1.0 ns for the
advance planned and the advance taken, and once the nets' drivers are sized
every read must be met with those margins kept, or the stage stops (seen to
stop with the hold's margin set to 3.0 ns). The write clocks stay on the
tree with their registers.

.. code-block:: text

   bank                   before: read  hold  port    needed  advance      after: read  hold  port
   u_bank0.u_macro            -0.295  2.153  5.378     0.645    0.727          0.263  1.945  4.907
   u_bank1.u_macro            -0.442  2.196  5.548     0.792    0.976          0.434  1.875  4.819
   u_bank2.u_macro            -0.433  2.143  5.913     0.783    0.788          0.323  1.894  5.225
   u_bank3.u_macro            -0.438  2.148  5.844     0.788    0.996          0.513  1.834  5.035
   u_bank4.u_macro            -0.711  2.172  5.838     1.061    1.460          0.658  1.649  5.007
   u_bank5.u_macro            -0.915  2.214  5.929     1.265    1.547          0.657  1.669  5.080
   u_bank6.u_macro            -0.303  2.182  5.917     0.653    0.809          0.530  1.841  5.123
   u_bank7.u_macro            -0.256  2.198  5.814     0.606    0.630          0.344  1.972  5.321

The advances are 0.630 to 1.547 ns on the estimate (0.31 to 0.38 ns at
125 MHz). Each is the first net of the branch that comes at least the
needed figure earlier, so most are a little over it. The read-data hold at
fast keeps at least 1.649 ns and the read port at least 4.819 ns.
On sign-off's extraction of the final top (a session on its parasitics,
one corner each):

+------------+-------------+----------------+-----------------+----------------+
| bank       | advance     | read, slow     | read-data hold, | read port,     |
|            | (estimate)  |                | fast            | slow setup /   |
|            |             |                |                 | fast hold      |
+============+=============+================+=================+================+
| 0          | 0.727 ns    | +0.411 ns      | +1.925 ns       | +4.696 / +0.098|
+------------+-------------+----------------+-----------------+----------------+
| 1          | 0.976 ns    | +0.524 ns      | +1.867 ns       | +4.737 / +0.152|
+------------+-------------+----------------+-----------------+----------------+
| 2          | 0.788 ns    | +0.529 ns      | +1.851 ns       | +5.089 / +0.160|
+------------+-------------+----------------+-----------------+----------------+
| 3          | 0.996 ns    | +0.728 ns      | +1.775 ns       | +4.885 / +0.203|
+------------+-------------+----------------+-----------------+----------------+
| 4          | 1.460 ns    | +0.822 ns      | +1.658 ns       | +4.661 / +0.264|
+------------+-------------+----------------+-----------------+----------------+
| 5          | 1.547 ns    | +0.880 ns      | +1.674 ns       | +4.724 / +0.279|
+------------+-------------+----------------+-----------------+----------------+
| 6          | 0.809 ns    | +0.524 ns      | +1.619 ns       | +5.128 / +0.098|
+------------+-------------+----------------+-----------------+----------------+
| 7          | 0.630 ns    | +0.373 ns      | +1.979 ns       | +5.364 / +0.069|
+------------+-------------+----------------+-----------------+----------------+

The project's own clock check holds every read clock ahead of its output
registers (by 0.225 ns at the least, slow), and the write clocks balanced
with the tree.

Runs and fixes
--------------

Each layout below was signed off at both levels and checked by the own
scripts, and each fix went into the next layout.

1. First layout. Both levels gave SIGNOFF PASS (engine +0.675 / +0.089 ns,
   32.16 mW; top +0.219 / +0.042 ns, 188.55 mW), but the engine's own clock
   check failed: 0.156 ns of skew at slow against 0.15 ns. The tree had been
   built to 0.15 ns on the estimate, and the routed tree's latest leaf, at
   the energy stage's read data beside the banks, came 6 ps further out.
   The grade's engine now builds its tree to 0.12 ns and is still held to
   0.15 ns (``clock_skew_target``). It reads 0.146 ns. A bound of 0.10 ns
   gave the same tree.
2. Engine at 0.12 ns. The engine passed (+0.495 / +0.081 ns, 32.91 mW). The
   top failed sign-off's electrical check on one pin:

   .. code-block:: text

      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_smp_writer.g_pair[0].u_clock_gate.u_cell/SCE 2.587 ns (at most 2.507)

   A buf_2 that the placement's repair had put on the scan enable tree
   drove 2.3 mm of the band, from x = 2,471 um back to the sample writer's
   clock gates at 370 and 1,156 um. On the same layout, sign-off's
   extraction gives the net 3,530 ohms over its segments against the
   flow's 1,369, with the same 0.58 pF, so the flow read 2.22 ns where
   sign-off reads 2.66 ns. Raising the slew margin from 20% to 30% left
   two pins over (2.655 ns), since the margin scales a figure that is
   already short. A repair of every net over 1,000 um on the routed top
   inserted 266 buffers, and the incremental route ended with 91 faults
   that the extraction refused, so that try was dropped. The tree stage's
   design repair now buffers every net over 1,500 um, with the test pins
   free (the tool warns that a limit under 1,326 um adds wire delay). It found 10 such nets, and sign-off's electrical
   check passes.
3. Long nets buffered. The top passed sign-off (+0.383 / +0.074 ns,
   191.38 mW), and the own clock check failed on ``core_clk``: 0.351 ns at
   slow against 0.30 ns. The extracted tree spread 0.457 ns before the
   clock trim (0.339 ns at 125 MHz), and one buffer on each early leaf
   (659 of them) left the earliest leaves 0.10 ns short. The grade's trim
   runs two rounds. The second adds 109 buffers and gives 0.251 ns, with
   the link's pairs at 0.133 ns against their 0.15 ns. At 125 MHz one round
   is kept, because there a second round pulled the link's core partners
   apart.
4. Final layout. Both levels give SIGNOFF PASS, recorded, and every own
   script passes.

+-------------------------------+---------------+---------------+---------------+---------------+
| figure                        | layout 1      | layout 2      | layout 3      | final         |
+===============================+===============+===============+===============+===============+
| engine setup / hold           | +0.675 /      | +0.495 /      | same engine   | +0.495 /      |
|                               | +0.089 ns     | +0.081 ns     |               | +0.081 ns     |
+-------------------------------+---------------+---------------+---------------+---------------+
| engine skew (own check)       | 0.156 ns FAIL | 0.146 ns      | 0.146 ns      | 0.146 ns      |
+-------------------------------+---------------+---------------+---------------+---------------+
| top setup / hold              | +0.219 /      | +0.377 /      | +0.383 /      | +0.383 /      |
|                               | +0.042 ns     | +0.072 ns     | +0.074 ns     | +0.074 ns     |
+-------------------------------+---------------+---------------+---------------+---------------+
| top slew misses (sign-off)    | 0             | 1 FAIL        | 0             | 0             |
+-------------------------------+---------------+---------------+---------------+---------------+
| core_clk skew (own check)     | not run       | not run       | 0.351 ns FAIL | 0.252 ns      |
+-------------------------------+---------------+---------------+---------------+---------------+
| top power on the walk         | 188.55 mW     | 191.43 mW     | 191.38 mW     | 191.71 mW     |
+-------------------------------+---------------+---------------+---------------+---------------+

Figures against the 125 MHz grade
---------------------------------

From the sign-off runs of the final layouts, against release 1.4's run
(61cd126) of the kit-updated engine and the survivor count top:

+-------------------------------+--------------------------+--------------------------+
| figure                        | 125 MHz (release 1.4)    | 137.5 MHz                |
+===============================+==========================+==========================+
| engine setup, worst mode      | +0.887 ns (capture;      | +0.495 ns (func)         |
|                               | func +1.217)             |                          |
+-------------------------------+--------------------------+--------------------------+
| engine hold, fast             | +0.077 ns                | +0.081 ns                |
+-------------------------------+--------------------------+--------------------------+
| top setup, slow, func         | +0.296 ns                | +0.383 ns (bank 7's read)|
+-------------------------------+--------------------------+--------------------------+
| top hold, fast                | +0.134 ns                | +0.074 ns                |
+-------------------------------+--------------------------+--------------------------+
| top capture, slow setup       | +5.950 ns                | +5.160 ns                |
+-------------------------------+--------------------------+--------------------------+
| read clock advances           | 0.31 to 0.38 ns          | 0.630 to 1.547 ns        |
+-------------------------------+--------------------------+--------------------------+
| engine / top power on the walk| 28.85 / 170.00 mW        | 32.91 / 191.71 mW        |
|                               |                          | (+14.1% / +12.8%)        |
+-------------------------------+--------------------------+--------------------------+
| static IR drop, engine / top  | 0.061% / 0.114%          | 0.065% / 0.127%          |
+-------------------------------+--------------------------+--------------------------+
| skew: engine, core_clk, link  | 0.127 / 0.250 / 0.129 ns | 0.146 / 0.252 / 0.133 ns |
+-------------------------------+--------------------------+--------------------------+
| engine utilization            | 65.8%                    | 65.9%                    |
+-------------------------------+--------------------------+--------------------------+
| synthesized cells, engine/top | 18,978 / 17,986          | 19,287 / 18,414          |
+-------------------------------+--------------------------+--------------------------+
| placed cells, engine / top    | 24,836 / 31,302          | 23,799 / 29,875          |
+-------------------------------+--------------------------+--------------------------+
| top wire                      | 3,525,179 um             | 3,465,516 um             |
+-------------------------------+--------------------------+--------------------------+
| global route overflow, top    | 1,132 tracks             | 1,173 tracks             |
+-------------------------------+--------------------------+--------------------------+
| flow antenna check, top       | 1 net (239 against 200)  | 0 nets                   |
+-------------------------------+--------------------------+--------------------------+
| longest core_clk chain        | 1,175 (47.0 us a load)   | 1,170 (46.8 us a load)   |
+-------------------------------+--------------------------+--------------------------+
| hold at the scan hops, fast   | +0.226 ns                | +0.175 ns                |
+-------------------------------+--------------------------+--------------------------+
| pass, sustained (cycles)      | 256, 264                 | 256, 264                 |
+-------------------------------+--------------------------+--------------------------+

The walk takes 9,497 core cycles at both grades, so the power figures
compare the same work. The rise of 21.71 mW at the top comes from these
causes (each engine's own breakdown by kind against release 1.4's, and the
top's own cells):

+------------------------------------------------------+-----------+--------+
| cause                                                | mW        | share  |
+======================================================+===========+========+
| the frequency alone, 10% of 170.00 mW                | +17.00    | 10.0%  |
+------------------------------------------------------+-----------+--------+
| the engines' clock trees beyond the frequency        | +2.87     | 1.7%   |
| (0.717 mW an engine; the tree built to 0.12 ns has   |           |        |
| 1,015 cells against 897, and the first layout's      |           |        |
| engine at 0.15 ns drew 0.75 mW less)                 |           |        |
+------------------------------------------------------+-----------+--------+
| the engines' logic beyond the frequency (0.289 mW an | +1.16     | 0.7%   |
| engine; synthesis at 7.272 ns without the banned     |           |        |
| cells gives 1,076 buffers against 674 at 8 ns)       |           |        |
+------------------------------------------------------+-----------+--------+
| the engines' flip-flops beyond the frequency         | +0.66     | 0.4%   |
+------------------------------------------------------+-----------+--------+
| the top's own cells and banks beyond the frequency   | +0.03     | 0.0%   |
+------------------------------------------------------+-----------+--------+

Energy per core cycle rises 2.5%, from 1,360 to 1,394 pJ.

.. image:: grade_137p5mhz.png

What failed or went unchecked
-----------------------------

- The top's global route ends with 1,173 tracks of overflow before
  detailed routing, which clears it (545 on layout 2, before the long nets
  were buffered at the tree). The grade keeps the 125 MHz floorplan and
  its layer adjustments, and the row stands in signoff/pending beside the
  125 MHz grade's (1,132 tracks).
- The flow's extraction gave one long net 2.6 times less resistance than
  sign-off's. The grade's tree stage now buffers every net over 1,500 um,
  but shorter nets rest on the slew margins as at 125 MHz.
- The clock-path slew check reports N/A at every corner and mode at both
  levels, because no SDC of either grade sets a clock-path slew limit. The
  tree's own slew bound (0.20 ns on the nets that took a read clock) is
  the flow's.
- The Liberty views of both levels are written by the 125 MHz views
  script, whose constraints give the 8 ns period. The slow views of the
  125 MHz engine and of the grade's top, written again with the grade's
  views constraints, came out byte for byte the same, so the period does
  not enter the models. The hand-off SDCs are the grade's.
- The bench's minimum-length reset run releases ``axi_rst_n`` after a fixed
  64 ns, five ``axi_clk`` edges at this grade, so the grade's minimum of
  four (58.2 ns) is not run (review GR-1, testbench README). The bench is
  locked and stays as it is.
- The engine's grade constraints read the 125 MHz engine files, which
  sign-off's list of inputs does not show (review GR-4).
- The engine's reset bound stays at 4.0 ns from ``constraints/engine``,
  which its comment calls half a period. At 7.272 ns it is 55% of one.
- The bank advances are planned on the tree's estimate. The final margins
  above are from sign-off's parasitics in a session of our own, one corner
  at a time.
- No bench check assumes the 8 ns period: all 12 runs pass at 7.272 ns in
  the four-state simulator (``make grade-bench``) and in sign-off's bench
  and gate-level runs on both final netlists.

Release 1.6: the grade with the area ECO
----------------------------------------

The grade was built again from synthesis with the area ECO's RTL (two
energy slots an engine, specification, Area ECO) and with the flow's
extraction at the technology LEF's via resistance (run record, Extraction),
with its four settings of release 1.5 otherwise unchanged. The worst paths
at placement were read before routing: the engine +0.713 ns (release 1.5
+0.772 ns) at 62% utilization, and the top -0.27 ns on the core reset's
recovery into the result stream with ideal clocks (release 1.5 -0.31 ns on
the bank reads), which the tree's bank advances and propagated clocks
resolve as before.

.. code-block:: text

   srch_engine_137p5mhz  SIGNOFF PASS  setup +0.454 ns  hold +0.063 ns  32.647 mW  cells 18,814 at synthesis
   srch_top_137p5mhz     SIGNOFF PASS  setup +0.566 ns  hold +0.080 ns  192.46 mW  cells 17,427 at synthesis

Both reached SIGNOFF PASS in func, shift and capture (sign-off runs of
this build, recorded in ``signoff.csv``). The engine fell by 0.26 mW against
release 1.5 (32.91 mW) and the four engines by 1.05 mW, but the top rose by
0.75 mW: its clock network went from 5.99 to 7.80 mW, with 3,171 tree
cells against 2,351. The clock trim now works on the extraction with the
LEF's via resistance, which reads the tree's spread at 0.513 ns before the
trim (0.457 ns in release 1.5), and its two rounds added 1,499 leaf buffers
(768 in release 1.5). The top's sequential power fell by 0.37 mW with the
removed slot map and busy bits.

The own clock checks now fail on the same extraction: the engine's tree
reads 0.197 ns at slow against 0.15 ns, the top's core_clk 0.388 ns against
0.30 ns and the link 0.166 ns (0.230 ns at fast) against 0.15 ns. Release
1.5's figures (0.146, 0.252 and 0.133 ns) were read on the platform's
2-ohm vias, which sign-off's extraction does not use, so they understated
the trees' spread. Both stand in signoff/pending. The fix is in the trees
themselves, built and trimmed on the corrected extraction. One scratch try,
not in the flow: a trim of the engine's routed tree as the kit update's ECO
has it (drivers above the late leaves sized up, early leaves lifted by a
buffer) took the engine from 0.197 to 0.155 ns in ten lifts and then
stopped gaining, and its hold repair at the routing margin of 0.1 ns added
510 buffers. With that engine's views the top's tree stage refused bank 3's
read clock advance (2.197 ns planned, above its bound), so the top's four
trim rounds were not reached. Both stay open.
