Top clock skew and insertion
============================

The top's own skew check used to stop without a figure, because the top's
settings gave its tree no skew bound. The specification now gives the bounds
(Clocking, Clock skew and insertion), the tree is built to them, and
``make check-top-clocks`` measures every clock and every group at the slow
and fast corners in both modes, on the final stage's parasitics of each
corner. Two figures failed until the clock trim on the routed top (Clock
trim on the extraction, below); all pass since.

All runs in this record are full rebuilds of one checkout from the
floorplan to the final stage, with the tree settings as the only difference
between columns. The engine and its views were the same in every run.
Modes ``func`` and ``shift`` gave the same figures in every run, because the
tree and its arrivals do not depend on the mode, so one column serves both.

Where the insertion goes
------------------------

On the tree without a skew bound, ``core_clk`` reaches engine 0's ``clk``
pin at 1.39 to 1.61 ns (slow, early to late) and the top's own flip-flops at
2.48 to 2.92 ns. The engine's timing view puts its registers 1.17 ns (late,
at 70 ps of slew) behind its ``clk`` pin, so engine 0's registers sit at
about 2.40 to 2.78 ns. The tree balances the top's registers against them.

The clock paths of the committed tree (late, slow) show it. The engine pin and a crossbar register in front
of it share the first eleven stages of the tree (about 1.6 ns at slow). The
engine pin then takes one leaf buffer. The crossbar register takes six more
stages, among them a ``sg13g2_buf_1`` and a ``sg13g2_buf_4`` of 0.31 and
0.40 ns that do nothing but add delay:

.. code-block:: text

   1.614 ^ clkbuf_10_1__f_core_clk/X (sg13g2_buf_8)     branch point
   1.791 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_8)      -> u_engine0/clk
   1.920 ^ clkbuf_11_1_0_core_clk/X (sg13g2_buf_1)
   2.318 ^ clkbuf_12_1_0_core_clk/X (sg13g2_buf_4)
   2.544 ^ clkbuf_13_2_0_core_clk/X (sg13g2_buf_16)
   2.713 ^ clkbuf_14_6_0_core_clk/X (sg13g2_buf_16)
   2.961 ^ clkbuf_15_27__f_core_clk/X (sg13g2_buf_4)
   3.202 ^ clkbuf_leaf_206_core_clk/X (sg13g2_buf_4)    -> u_xbar.eng_smp_data[10]/CLK

So the 1.5 ns between the engine pins and the top registers is the engine's
own tree, matched on purpose. It is not the clustering, whose leaf stage
costs 0.15 to 0.25 ns, and not the root buffers of ``axi_clk``, which only
delay ``axi_clk`` (20 to 24 ``sg13g2_buf_8`` at its port, to meet
``core_clk`` at the link). The tree should not be shorter at the registers,
because the band registers must meet the engines' registers. Only the trunk
to the engine pins (eleven stages from the south pin) could be shortened,
and any saving there moves every sink of ``core_clk`` together.

Cause and fix
-------------

Without a bound the tree builder trades skew for slack. That happened to
clock the banks 0.36 ns ahead of their output registers, which helps the
bank read, but the top's flip-flops spread over 0.436 ns and the link over
0.222 ns. With ``-max_skew`` alone (0.30 ns) the flip-flops close up to
0.329 ns, but the tree balances the banks against their registers as well,
and a bank came 0.131 ns late, against the rule that it never may. The bank
read then had only 0.155 ns of slack.

The tree is now built with ``-max_skew`` at the top's bound of 0.30 ns, and
each bank's read clock pin (``B_CLK``) is moved up its own branch to the
first net of the same polarity that the clock reaches 0.30 ns earlier on the
placement estimate. The eight pins went up by 0.31 to 0.38 ns. The write
clock (``A_CLK``) stays where the tree put it, so the writes into the banks
lose nothing.

Figures
-------

Skew in ns, slow / fast. The bank figure is how much later a bank's read
clock comes than its output register, so a negative value is early.

+----------------------------+---------+---------------+---------------+---------------+---------------+
| figure                     | bound   | no bound      | bound 0.30,   | bound 0.30,   | bound 0.45,   |
|                            |         | (as before)   | banks as built| banks moved   | banks moved   |
+============================+=========+===============+===============+===============+===============+
| core_clk flip-flops        | 0.30    | 0.436 / 0.153 | 0.329 / 0.131 | 0.333 / 0.125 | 0.399 / 0.148 |
+----------------------------+---------+---------------+---------------+---------------+---------------+
| axi_clk flip-flops         | 0.30    | 0.021 / 0.010 | 0.015 / 0.008 | 0.014 / 0.007 | 0.012 / 0.007 |
+----------------------------+---------+---------------+---------------+---------------+---------------+
| smp_clk flip-flops         | 0.30    | 0.015 / 0.005 | 0.016 / 0.005 | 0.017 / 0.005 | 0.016 / 0.005 |
+----------------------------+---------+---------------+---------------+---------------+---------------+
| engines against the band   | 0.30    | 0.189 / 0.098 | 0.245 / 0.059 | 0.244 / 0.061 | 0.280 / 0.066 |
+----------------------------+---------+---------------+---------------+---------------+---------------+
| AXI against core registers | 0.15    | 0.222 / 0.169 | 0.126 / 0.088 | 0.182 / 0.173 | 0.209 / 0.180 |
+----------------------------+---------+---------------+---------------+---------------+---------------+
| bank read clock lateness   | 0       | -0.356/-0.140 | +0.131/+0.042 | -0.232/-0.097 | -0.348/-0.139 |
+----------------------------+---------+---------------+---------------+---------------+---------------+
| core_clk insertion at the  |         | 2.48-2.92 /   |               | 2.87-3.20 /   |               |
| flip-flops, late           |         | 0.99-1.14     |               | 1.15-1.28     |               |
+----------------------------+---------+---------------+---------------+---------------+---------------+
| u_engine0/clk, late        |         | 1.61 / 0.65   |               | 1.79 / 0.74   |               |
+----------------------------+---------+---------------+---------------+---------------+---------------+

The committed flow is the column with a bound of 0.30 ns and the banks
moved. A bound of 0.15 ns with the banks moved gave 0.259 ns at the
flip-flops and +0.437 ns of setup at slow, and it lengthened ``core_clk``
until the 24 root buffers of ``axi_clk`` no longer reached it, so the link
was 1.511 ns apart at slow (0.342 at fast). Two earlier tries, on an older
checkout, set a latency on the bank pins for the tree builder to build as
skew. One left 760 router violations and the other a tree of 3.3 to 4.5 ns,
so that approach was dropped.

Route-stage slack (``5_route_timing.rpt``, ns) of the same runs:

+-----------------------------+--------------+--------------+
| path group                  | no bound     | committed    |
+=============================+==============+==============+
| core_clk setup, slow        | +0.841       | +0.533       |
+-----------------------------+--------------+--------------+
| axi_clk setup, slow         | +2.848       | +2.991       |
+-----------------------------+--------------+--------------+
| core_clk hold, slow / fast  | +0.097/+0.043| +0.083/+0.045|
+-----------------------------+--------------+--------------+
| axi_clk hold, slow / fast   | +0.318/+0.089| +0.290/+0.076|
+-----------------------------+--------------+--------------+
| asynchronous hold, fast     | +0.311       | +0.235       |
+-----------------------------+--------------+--------------+

Setup got 0.31 ns worse. The worst path is still the bank read into
``u_xbar.bank_out``, which the unbounded tree had helped with an early bank
clock. The hold margins moved by 2 to 76 ps and are all still met, and
both runs routed with no router violations.

.. code-block:: text

   FAIL  core_clk skew 0.333 ns at 4840 flip-flops (target 0.300 ns, the tree's bound)
   PASS  group engines: skew 0.244 ns over 736 pairs (target 0.300 ns), worst u_xbar.eng_smp_data[10]$_DFF_P_/CLK against u_engine0 registers
   FAIL  group link: skew 0.182 ns over 7354 pairs (target 0.150 ns), worst u_axi_slave.link_addr[3]$_DFFE_PP_/CLK against u_regfile.tbl_addr_q[3]$_DFFE_PP_/CLK
   PASS  group banks: bank clock later than its output register by -0.232 ns over 256 pairs (target 0.000 ns), worst u_bank5.u_macro/B_CLK against u_xbar.bank_out[179]$_DFF_P_/CLK

Further attempts on the two misses
----------------------------------

Four more runs went after the two misses, each from the tree stage of the
committed placement (``make check-top-clocks`` on the final stage):

* The root buffers of ``axi_clk`` now stop at the middle of ``core_clk``'s
  arrivals at every core register that a path joins to an AXI register
  (the register file's thresholds and table address included), not at the
  mean of the ``link_`` registers. The tree stage found 115 AXI and their
  core partners spread 2.999 to 3.154 ns on the estimate, and put in 23
  buffers. After routing the figures did not move (0.333 ns, link 0.182 /
  0.173 ns), so the link is held by the spread of the core partners at slow,
  not by where ``axi_clk`` lands. This change is kept, since it aims at the
  right registers, and the limit of root buffers went from 24 to 32.
* ``-balance_levels`` on the tree builder gave the same tree and figures.
* A bound of 0.20 ns brought the flip-flops to 0.262 ns, but ``core_clk``
  grew to about 5.0 ns at the crossing, 32 root buffers no longer reached
  it, and the link was 0.735 ns apart at slow. Setup at slow was +0.464 ns.

* The place-and-route tool's own repair of a built tree, asked for 0.20 ns
  right after the tree was built, undid its only round because setup got
  worse, and the figures stayed as they were.

A tighter tree costs about 2 ns of insertion on ``core_clk``, which is not
worth 33 ps of skew, so the tree keeps its bound of 0.30 ns.

Clock trim on the extraction (fifth attempt, committed)
--------------------------------------------------------

Read on the final layout (slow, late), the two misses had plain causes, and
neither showed before extraction:

* ``core_clk``'s flip-flops fell in two groups: about 950 of the crossbar's
  registers in the band at 3.09 to 3.20 ns, and the east column's earliest
  leaves (scheduler, result stream and peak sorter, all east of x = 2,365 um)
  at 2.87 to 2.90 ns. 586 flip-flops on about 75 leaf nets lay more than
  0.30 ns before the latest.
* The core partners of the AXI registers spread only 2.988 to 3.072 ns
  (0.085 ns), but ``axi_clk``'s registers came at 3.160 to 3.174 ns, 0.137 ns
  after the partners' middle. The tree stage had matched them on placement
  estimates (3.104 against a middle of 3.077), and routing moved them apart.
  The earlier record's reading, that the link was held by the partners'
  spread, was wrong: it was held by where ``axi_clk`` landed.

On the global routes, where the tree stage's figures were tried again first,
the same layout read 3.237 to 3.486 ns (0.249 ns) and the link within 17 ps
of the middle, so a trim there changed nothing. The trim therefore runs as
its own stage on the routed top (``flow/top/trim.tcl``, database
``5_2_trim.odb``), on the same per-corner extraction as the final stage, as
an ECO with every other cell locked:

* each ``core_clk`` leaf net whose flip-flops all come more than 0.25 ns
  before the clock's latest flip-flop gets one ``sg13g2_buf_4`` after its
  driver, at the middle of its loads (247 of 618 leaf nets);
* ``axi_clk``'s root chain loses or gains as many buffers as the distance
  from its registers' mean to the partners' middle holds whole steps of
  0.1 ns (one buffer out of 23);
* only the nets whose pins changed are routed again (495 nets, 0 router
  violations, 0 antenna nets), and hold and setup are repaired only where
  the trim takes them under their margins (they were not).

Both steps only add delay to early branches or take it from a late root, so
no register comes later than the latest one already did. The trim's own
report on the extraction (``5_2_trim_before.rpt``, ``5_2_trim_after.rpt``):

+--------------------------------+--------------------+--------------------+
| slow, late (ns)                | before the trim    | after the trim     |
+================================+====================+====================+
| ``core_clk`` flip-flops        | 2.871 to 3.203     | 2.953 to 3.204     |
+--------------------------------+--------------------+--------------------+
| ``axi_clk`` flip-flops         | 3.160 to 3.174     | 3.062 to 3.076     |
+--------------------------------+--------------------+--------------------+
| link partners, middle          | 2.988 to 3.072,    | unchanged          |
|                                | 3.030              |                    |
+--------------------------------+--------------------+--------------------+
| worst setup / hold (flow)      | +0.514 / +0.033    | +0.514 / +0.055    |
+--------------------------------+--------------------+--------------------+

``make check-top-clocks`` on the final stage of commit 7fce7a9 then passed
every figure at both corners and in both modes:

.. code-block:: text

   PASS  core_clk skew 0.250 ns at 4840 flip-flops (target 0.300 ns, the tree's bound)
   PASS  axi_clk skew 0.014 ns at 115 flip-flops (target 0.300 ns, the tree's bound)
   PASS  smp_clk skew 0.017 ns at 355 flip-flops (target 0.300 ns, the tree's bound)
   PASS  group engines: skew 0.244 ns over 736 pairs (target 0.300 ns), worst u_xbar.eng_smp_data[10]$_DFF_P_/CLK against u_engine0 registers
   PASS  group link: skew 0.084 ns over 7354 pairs (target 0.150 ns), worst u_axi_slave.link_addr[3]$_DFFE_PP_/CLK against u_regfile.tbl_addr_q[3]$_DFFE_PP_/CLK
   PASS  group banks: bank clock later than its output register by -0.232 ns over 256 pairs (target 0.000 ns), worst u_bank5.u_macro/B_CLK against u_xbar.bank_out[179]$_DFF_P_/CLK

At the fast corner ``core_clk`` spreads 0.101 ns and the link 0.130 ns.

Verdict
-------

Both top figures that the earlier runs missed now pass, at both corners and
in both modes, and the row leaves the pending list. The engine passes its
own check (0.114 ns at slow, 0.052 ns at fast, against 0.15 ns, both modes).

The trim's bound of 0.25 ns leaves 50 ps under the tree's bound for what a
later change moves; the kit update's ECO keeps the trimmed tree as it is.
The trim reads the slow corner only, and the fast corner follows it (above).

The engine's timing view carries one clock tree delay each for early and
late (1.17 ns late at slow), below the 1.23 to 1.34 ns that the engine's own
check finds at its registers with the late derate. The engine group is
measured against the view, as the top is timed. The check was seen to fail
with every target set to 0.001 ns through ``SKEW_TARGET``, on a level
without sample banks or an AXI clock (both groups empty), and with the
engine's view replaced by a file that lacks the engine. A missing arrival
was not produced on a real layout.

Release 1.2: tree sizing and a measured trim
--------------------------------------------

Release 1.2's first whole run (runs/release.rst, Release 1.2) left the top
over both bounds: ``core_clk`` 0.483 ns frozen and 0.394 ns after the ECO,
the link 0.277 and 0.198 ns. Its trim had lifted 889 of 908 leaf nets and
still ended at 0.483 ns. Read on that run's routed top (``5_route.odb`` with
the trim's own extraction, slow, late), the latest flip-flops were 19 leaf
nets, not a group of leaves:

* two branches with a slow inner net: ``clknet_14_0_0_core_clk``
  (``buf_1``, 0.357 ns of slew) above the band's west leaves at 3.09 to
  3.11 ns, and ``clknet_15_3_0_core_clk`` (``buf_2`` over 296 um, 0.634 ns)
  above three east leaves at 3.17 to 3.23 ns;
* both nets had taken sample banks' read clock pins in the tree stage
  (banks 0 and 1, and bank 6), so the tree builder had sized their drivers
  for flip-flops alone. The same net gave bank 6's ``B_CLK`` its 0.635 ns
  of slew against 0.595 ns, the electrical miss of that run.

Sized up in a timing session on that database alone (eight drive steps on
the nets over 0.20 ns), ``core_clk`` fell from 0.589 to 0.335 ns before any
lift, and every bank's read clock to 0.20 ns of slew or less. The flow now
does this in two places (``size_clock_drivers`` in
``flow/top/clock_link.tcl``, bound ``clock_net_slew`` = 0.20 ns):

* the tree stage sizes the driver of each net that takes a bank's read
  clock, on the placement estimate;
* the trim sizes every tree driver whose net is over the bound on the
  extraction, before it lifts any leaf.

The link was then held by something the trim did not read. The project's
check takes each pair's late and early arrivals at the slow corner; the
trim balanced ``axi_clk``'s root on the late ones alone. On the frozen
top before the root step, the AXI registers came at 2.902 to 2.944 ns late
and 2.588 to 2.622 ns early, their core partners at 2.760 to 2.876 ns late
and 2.383 to 2.515 ns early: the partners' early arrivals lie about
0.15 ns further below their late ones than the AXI registers' do, so no
whole number of 0.1 ns root buffers met both. Lifting the partners'
leaves by distance did not help either: a lift adds 0.1 to 0.12 ns, about
the partners' whole spread, and only moved the spread up (0.114 to
0.116 ns late). The trim now:

* lifts core_clk's leaves that end more than 0.25 ns before its latest, as
  before (146 of 908 leaf nets in the frozen run, against 889);
* lifts leaves that hold link partners one at a time, the earliest first,
  each kept only where the partners' spread at the slow corner narrows and
  ``core_clk`` stays 0.02 ns inside its bound (2 kept);
* sets the root by the whole buffers that give the least worst pair, late
  and early, at the slow corner (``report_arrival -scene slow``, since with
  both corners loaded a pin's early arrival is the fast corner's), then
  tries each root buffer at ``buf_4`` and ``buf_16`` and keeps a size only
  where the worst pair improves (two buffers out, four resized).

At the engine the same trap shows after the ECO: its gated energy branches
came 0.156 ns after five small free leaves. The engine's ECO now runs a
trim of its own on the updated extraction (``flow/eco/engine.tcl``): the
drivers above the leaves within 0.03 ns of the latest are tried a drive
step larger, and the leaves that end more than 0.12 ns before the latest
are lifted, the earliest first, each step kept only where the skew at the
slow corner falls (two drivers and five leaves kept).

Own checks on the main build of this flow (``make checks-top``,
``make checks-engine-eco``, ``make checks-top-eco`` on commits 2dad7b6
and a5337b4; the frozen engine is release 1.2's, whose flow did not
change):

+--------------------------------+--------------------+--------------------+
| slow corner (ns)               | release 1.2 run    | this flow          |
+================================+====================+====================+
| ``core_clk``, top frozen       | 0.483              | 0.258              |
+--------------------------------+--------------------+--------------------+
| link, top frozen               | 0.277              | 0.111              |
+--------------------------------+--------------------+--------------------+
| engines group, top frozen      |                    | 0.169              |
+--------------------------------+--------------------+--------------------+
| banks, top frozen (lateness)   |                    | -0.104             |
+--------------------------------+--------------------+--------------------+
| ``core_clk``, top ECO          | 0.394              | 0.168              |
+--------------------------------+--------------------+--------------------+
| link, top ECO                  | 0.198              | 0.115              |
+--------------------------------+--------------------+--------------------+
| ``clk``, engine ECO            | 0.156              | 0.127              |
+--------------------------------+--------------------+--------------------+

The fast corner reads lower everywhere (``core_clk`` 0.077 ns and the link
0.085 ns at the top ECO). In the top's ECO the trim lifted three leaves,
added one root buffer and resized four. The frozen top's sign-off run on
this layout passes its electrical check with bank 6's read clock pin
inside its limit, and finds every net extracted (runs/release.rst).
