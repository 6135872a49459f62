Top routing
===========

The top now goes from synthesis to GDS in ``make top-gds`` (about four
minutes at four threads, two of them in routing). Before this record the
placed top overflowed by 29,987 tracks at global route (run 9 of the top
placement record), and DR-7 was open. Five causes were found by reading the
census of the nets that cross a bank row, the congestion markers by area
and the layout picture, and each fix below went into the flow.

Causes and fixes
----------------

**The peak sorter's input queues.** The four FIFOs of 12 transfers held
2,016 flip-flops and, with their read multiplexers, about 196,000 um2 of
cells, spread along the whole band. They existed only because all four
engines could send in one cycle. The top now grants each engine ``pk_ready``
for one cycle in four, in turn; every transfer comes back a fixed number of
cycles after its grant, so no two arrive together (an assertion checks it).
The top fell from 32,000 to 23,001 cells and from 7,378 to 5,310 registers,
and the band's horizontal overflow from 2,683 to 324 tracks.

**New cells outside their regions.** The placer keeps every cell that is
not in a region's group out of that region. A tie cell for a pin in the
east column, or a repair buffer in front of one, was therefore placed in
the band, and its wire crossed a bank row: 305 tie nets and about 340 reset
nets did. Each new cell now joins the group that most of its loads belong
to, over as many passes as a buffer tree has levels, and the core reset and
``scan_en`` get one buffer per region before their trees are built.

**The placer's own buffer chains.** Timing-driven global placement strings
``rebuffer`` cells along high-fanout nets. On the core reset they made
chains of 40 buffers across the die that missed recovery by up to 1.5 ns,
and they ignored the regions. They are now removed by name after global
placement (7,705 in the last run) and the repairs rebuild the trees.

.. code-block:: text

   before:  u_core_reset_sync.stage2 -> 40 rebuffer/fanout cells -> u_res_stream.list_wdata[15]/RESET_B
            slack -1.196 (recovery)
   after:   global route overflow 1,794 tracks (was 7,730), placement WNS +0.28 ns

**Two narrow channels at the east end.** The bank rows' spare width was a
20 um space between banks 4 and 6 and an 88 um gap at the core's east edge,
700 um apart. Banks 0 to 4 now stand at the core's west edge (40.8 um
further west, still under the port groups), and the spare goes into one
89 um gap between banks 4 and 6 beside the east column and a 60 um strip at
the east edge, which carries the wires between the column's two halves.
With 30 um at the edge that strip overflowed by 1,021 tracks, with 80 um the
gap did; 60 um gave the least total.

**The sample path at the wrong end.** Left free, capture and the sample
FIFO were placed at the band's east end, 3 mm from their pins. They now
have a region at the band's west end.

+-----------------------------------------+-------------+--------------+-----------+
| run (scratch copies, placement and      | overflow    | placement    | cells     |
| global route of the committed settings) | (tracks)    | WNS (ns)     |           |
+=========================================+=============+==============+===========+
| 9, committed at 88fc286                 | 29,987      | +0.40        | 32,000    |
+-----------------------------------------+-------------+--------------+-----------+
| new cells join their loads' region      | 6,761       | +0.15        | 32,000    |
+-----------------------------------------+-------------+--------------+-----------+
| no input queues, sample region          | 6,417       | -0.30        | 23,001    |
+-----------------------------------------+-------------+--------------+-----------+
| one east gap of 149 um                  | 5,678       | -1.20        | 23,001    |
+-----------------------------------------+-------------+--------------+-----------+
| new buffers by place, not by loads      | 37,712      | +0.30        | 23,001    |
+-----------------------------------------+-------------+--------------+-----------+
| reset and scan_en split by region       | 8,624       | -1.52        | 23,001    |
+-----------------------------------------+-------------+--------------+-----------+
| placer's buffers removed                | 1,684       | -0.92        | 23,001    |
+-----------------------------------------+-------------+--------------+-----------+
| 60 um edge strip (committed)            | 1,308       | -0.22        | 23,001    |
+-----------------------------------------+-------------+--------------+-----------+
| the same with scan chains and the final | 1,897       | -0.91        | 23,221    |
| engine views                            |             |              |           |
+-----------------------------------------+-------------+--------------+-----------+

Moving the scheduler and the mask unit into the band's empty east end was
tried and dropped: the register file's interface to them is wider than the
crossbar's, and the overflow rose to 22,237 tracks. Placement slack swings
between -1.5 and +0.4 ns from run to run, always on the core reset's
recovery to the far corner of the south-east half; the tree stage repairs
it in every run.

Clock trees and routing
-----------------------

The trees are built with clusters of at most 8 sinks and a buffer every
100 um. core_clk reaches the engines' ``clk`` pins at 1.22 ns and the top's
registers at up to 2.79 ns (slow corner), since each engine adds about
1.2 ns of its own tree behind its pin. axi_clk's own tree is small, and its
registers were clocked 0.8 ns before the core registers that take the link,
which left -0.005 ns of hold at the fast corner after routing. The tree
stage now adds buffers at axi_clk's root until its mean arrival at the AXI
slave meets core_clk's at the register file (20 buffers, 0.89 to 2.72 ns
against 2.80 ns).

The stage after the tree repairs hold in shift mode (4 buffers), and the
route stage repairs hold once more on the global routes before detailed
routing. Each engine input and each gate that an engine drives gets an
antenna diode (784 cells). Global routing ended at 2,292 tracks of
overflow after its own iterations, and detailed routing cleared all of it:
0 violations, with 86,495 filler cells placed after.

+--------------------------+--------------+-------------+
| routed, extracted (ns)   | slow         | fast        |
+==========================+==============+=============+
| setup WNS, core_clk      | +0.275       | +2.813      |
+--------------------------+--------------+-------------+
| setup WNS, axi_clk       | +3.462       | +5.887      |
+--------------------------+--------------+-------------+
| hold WNS, core_clk       | +0.088       | +0.039      |
+--------------------------+--------------+-------------+
| hold WNS, axi_clk        | +0.303       | +0.087      |
+--------------------------+--------------+-------------+
| recovery / removal       | +2.148       | +0.299      |
+--------------------------+--------------+-------------+

The route checks (``make route-checks-top``) pass: no unconstrained
endpoint, no unmatched constraint, 14 macros legal, every supply pin
joined, every signal net routed, no router violation and no negative slack
in either mode at either corner. The four AXI byte-address inputs, which
nothing reads, are counted apart. The netlist equals the RTL
(``make equiv-top``, with the engines as boxes).

Not checked here
----------------

* These are the flow's figures. One nominal extraction serves both
  corners, where sign-off takes maximum RC at slow and minimum at fast.
* DR-7 asks for no overflow at global route. The committed flow leaves
  2,292 tracks that the detailed router then clears, so the target as
  written is not met.
* 592 of the antenna diodes stand more than 20 um from their pins (the
  farthest 303 um), because the engines' port edges and the bank gaps are
  kept free of cells; the diodes protect the gates but not every wire.

Global-route overflow, second round
-----------------------------------

At the start of this round the committed top ended global route at 4,088
tracks (Metal2 2,372, Metal3 343, Metal4 1,235, Metal5 138). Overall use
was 28%, so the overflow was local. Binned by 100 um, three quarters of it
was vertical, in the 60 um strip at the core's east edge beside banks 6 and
7. A census of the routed DEF found 298 nets running the strip's length:
the AXI link between the AXI slave (south-east) and the register file
(north-east), its repair buffers, and 95 result and read-data nets whose
output buffers sat in the band.

Each attempt was judged at global route on the placed and tree-built top.
The figures of the first two columns come from a global route without the
engines' antenna diodes (the route stage adds them), so they compare with
each other, not with the route stage.

+-----------------------------------------------+--------------+
| attempt                                       | overflow     |
+===============================================+==============+
| committed flow (same script, no diodes)       | 4,109        |
+-----------------------------------------------+--------------+
| 1. layer adjustments from the routed capacity | 1,218        |
+-----------------------------------------------+--------------+
| 2. and the AXI link's registers beside the    | 741          |
|    east gap                                   |              |
+-----------------------------------------------+--------------+
| 3. and output-pin buffers kept in their pins' | 828, route   |
|    region (route stage, with diodes)          | stage        |
+-----------------------------------------------+--------------+
| 4. and 50 um between engines and bank rows    | 707 scratch, |
|    (route stage, committed)                   | 846 clean    |
+-----------------------------------------------+--------------+

**Layer adjustments.** In the cell-free channels beside the east banks,
detailed routing filled 79% of Metal2's tracks and 84% of Metal4's, where
the adjustments of 0.45 and 0.25 left global routing 55% and 75%. The
adjustments are now 0.2, 0.3, 0.1 and 0.1 on Metal2 to Metal5. A region
adjustment only lowers capacity further (7,675 tracks when tried over the
channels), so the figure is global.

**The AXI link.** Its registers on both sides now have a region of
250 x 120 um at the west end of each half of the east column, beside the
east gap, and the column regions leave those boxes out. The link then
crosses the bank rows through the 89 um gap instead of the 60 um strip.

**Output buffers.** A repair buffer that drives an output port had no
loads to vote with, so it joined no region and the placer put it in the
band, 750 um from its pin and its register. Output pins now vote for the
region nearest them (within 50 um). The nets that cross the edge of the
south-east column fell from 478 to 288; with 478 the router had counted
only 477 tracks across that edge and stopped after the repairs.

**Channels.** What is left lies at the mouths of the east gap, where the
wires from the gap must turn east in the channel under the corner of
engines 1 and 3. A 50 um channel between each engine row and its banks
(band 210 um high) gave 211 tracks against 744 on the same script; 55 um
gave 872 and 60 um moved the overflow into the band (2,036), and the east
strip at 30 or 90 um made it worse (3,168 and 1,541). The results swing by
a few hundred tracks from placement to placement, so only the 50 um step
was taken. With the final clock tree, 40 um was tried once more: global
route ended at 994 tracks, and detailed routing still had 40 to 50
violations after 12 iterations, so the run was stopped. The space between
an engine row and its bank row is no channel between partitions (those are
the 40 um channels between the engines), so the floorplan check now holds
it to its setting instead of to 40 um.

A clean build of the committed flow (CI's clone of 82eec1d, and again at
7fce7a9, whose route stage is the same) ends global route at 846 tracks
(Metal2 357, Metal3 201, Metal4 203, Metal5 85). The 707 tracks recorded
for attempt 4 came from a scratch copy whose inputs were not the committed
ones, and are withdrawn. Detailed routing clears the overflow to 0
violations. DR-7's "no overflow before detailed routing" is still not met,
and stands in the pending list with the clean build's figure.

Binned by 200 um, the 758 tracks of the congestion report's markers lie in
four places: horizontal at the mouth of the east gap beside the south-east
corner of the north-east engine (x 2,200 to 2,400, y 1,400 to 1,600 um,
182 tracks, with 120 vertical beside it), where the scheduler's command
nets, the result stream and the register file's read data turn west into
the 50 um channel between that engine and its bank row; horizontal in the
middle of the band (x 1,200 to 1,600, y 1,000 to 1,200 um, 160); and
vertical in the east-edge strip (x 3,000 to 3,126 um, 252), where the
tightest area of the die (3,096 to 3,126 by 518 to 547 um) reaches 135%
of what detailed routing can fill.

Tried once more after release 1.0, in a scratch copy judged at global
route: the engine's abstract blocks Metal5 over the whole partition
(``write_abstract_lef -bloat_occupied_layers``), although the partition uses
Metal5 only for its straps over the energy banks and for via pads of
0.62 x 1.93 um every 7.56 um along its supply columns. An abstract with the
partition's own Metal5 shapes (taken from ``-bloat_factor 1``) and every
other layer as before more than doubled the top's Metal5 capacity
(729,020 to 1,596,689), and global route ended at 714 tracks (Metal2 267,
Metal3 188, Metal4 184, Metal5 75), detailed routing at 0 violations. The
turn at the east gap's mouth fell only from 182 to 155 tracks, because its
wires run to the engine's pins on the partition's edge and must come down
in the channel anyway; the band and the east-edge strip lie beside no
engine. For 16% less overflow the change would alter the view that the
top's DRC and antenna checks rely on and need both levels signed off
again, so it was not taken, and the committed figure stays 846.

Route-stage and final figures of the committed top (flow, per-corner
extraction, ns):

+---------------------------+------------------+------------------+
|                           | slow             | fast             |
+===========================+==================+==================+
| setup, core_clk           | +0.514           | +2.976           |
+---------------------------+------------------+------------------+
| hold, core_clk / axi_clk  | +0.113 / +0.306  | +0.033 / +0.068  |
+---------------------------+------------------+------------------+

The port buffer of ``axi_rst_n`` went missing in the tree stage's setup
repair, which removed 2,510 buffers along the reset paths; its three
synchronizer loads then hung on the port. Input ports whose net meets
anything but one buffer (antenna diodes aside) now get a new buffer after
the route stage's repairs and before detailed routing. In the committed run
only ``scan_in[19]`` needed one, and sign-off's port_buffers check passes.

Hold margin
-----------

The route stage of both levels now repairs hold on the global routes with
0.1 ns in hand (it was 0.05 at the top and none at the engine), on wire
estimates spread by the same 12% per corner as sign-off's extraction. The
margin is there for the kit update, whose ECO adds 12% of wire capacitance
and replaces the delay gate ``sg13g2_dlygate4sd3_1``. Extraction reads hold
at fast 0.06 to 0.07 ns below the estimates at the SRAM data inputs, so the
routed figures are lower: sign-off gives +0.057 ns in the engine (energy
bank data) and +0.062 ns at the top (eighth run; +0.041 ns before the clock
trim). A stage that repairs hold again on the
extracted routes would keep the full margin; it was not added.

Release 1.2's figures
---------------------

The route stage's final congestion report (``GRT-0096`` in
``logs/5_route.log``) gives 1,014 tracks of overflow in release 1.2's first
whole run (Metal2 355, Metal3 257, Metal4 284, Metal5 118) and 1,126 on
the flow that sizes the banks' clock nets in the tree stage (Metal2 479,
Metal3 255, Metal4 282, Metal5 110; main build of commit 2dad7b6's flow).
The 686 tracks recorded for release 1.2 before are not in that run's route
log, and are withdrawn. Detailed routing still clears the overflow.

The kit update's ECO reroutes every net whose cells it swaps, and on this
layout its router left one to four shorts at the east gap's mouth (x 2,358
to 2,375 um, y 1,437 to 1,490 um) through repeated tries. Tries on the
same seed went 4, 1, 3 and 6 violations, and taking up the nets of every
cell within 5 um of the markers too made it 20; the second try with a new
seed of the router's choices closed it. Each try of ``close_route``
(``flow/common/incremental.tcl``) now routes on a seed of its own.
