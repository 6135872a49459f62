Release 1.3: balanced chains, capture mode and the core reset
==============================================================

Chains
------

Release 1.2 had the top's 4,786 core_clk flip-flops on chains 16 and 17
alone, 2,393 each, while the 16 engine chains held 1,015 or 1,016. A pattern
load took 2,393 cycles where the 18 core_clk chains allow 1,169. The
placement stage now reads the engine's chain lengths from the engine's
stitch report, works out the balance on the netlist it stitches, and puts
each engine chain's share of the top's flip-flops behind that engine's
``scan_out`` (specification, Scan). The stitch report of the placed top:

.. code-block:: text

   scan: core_clk holds 21038 flip-flops, 16252 in blocks and 4786 here, 1168.8 a chain over 18 chains
   scan: chain 0 comes out of u_engine0/scan_out[0] after 1016 flip-flops in the block, 1169 in all
   scan: chain 15 comes out of u_engine3/scan_out[3] after 1015 flip-flops in the block, 1168 in all
   16     core_clk      1168      21475  ...
   17     core_clk      1168      24325  ...
   scan: 163208 um of scan wire from pin to pin over 20 chains

and the scan shift of the placed netlists (``make scan-shift``):

.. code-block:: text

   balance core_clk: 18 chains, 21038 flip-flops, balance 1168.8, longest chain 0 with 1169 (+0.0%)
   SCAN CHECK PASS
   chain 9 length 1169: 97 of 97 bits wrong, first after 1169 shifts (x for 0), FAIL
   SCAN SHIFT CHECK CAUGHT THE BROKEN CHAIN 9

+---------------------------------------+------------------------+------------------------+
| figure                                | release 1.2            | release 1.3            |
+=======================================+========================+========================+
| longest core_clk chain                | 2,393 (chains 16, 17)  | 1,169 (+0.0% over the  |
|                                       |                        | balance of 1,168.8)    |
+---------------------------------------+------------------------+------------------------+
| pattern load at 25 MHz                | 95.7 us                | 46.8 us                |
+---------------------------------------+------------------------+------------------------+
| scan wire, pin to pin (Manhattan)     | 144,942 um             | 163,208 um             |
+---------------------------------------+------------------------+------------------------+
| global route overflow (route log)     | 1,126 tracks           | 1,132 tracks           |
+---------------------------------------+------------------------+------------------------+

The scan wire counts every chain from its first pin to its last, through
each flip-flop in order. For release 1.2 that is the stitch report's
106,045 um on chains 16 to 19 plus 38,897 um from the engines' ``scan_out``
pins straight to the top's, measured on that release's placed top. The 16
new parts come to 100,777 um, 4 to 8 mm a chain: each takes its 153
flip-flops while the other chains take theirs, and every one of them must
end at the south edge, where all scan pins are. Chains 16 and 17 fell from
89,742 to 45,800 um. The global-route figure is the route stage's final
congestion report (994 tracks before the corner clearance below, 1,132
after it). That row of the pending list stays open.

The balance check of the scan shift script was run on release 1.2's final
top, where it fails as it should (chain 16 at 2,393 flip-flops, 104.7% over
the balance). The hop check fails on release 1.2's stitch report, which has
no chain through a block.

Hops between trees
------------------

Each of the 16 hops from an engine's last flip-flop to the top's first one
launches on the engine's tree, behind its ``clk`` pin, and captures on the
top's. No lock-up latch was added. Sign-off's shift timing at the fast
corner, read by ``make check-top-scan-hops`` after the whole sign-off runs
of the frozen and ECO tops, gives every hop at least +0.208 ns frozen and
+0.226 ns after the ECO. The frozen run's closest hops:

.. code-block:: text

   chain  from                   to                                               hold slack
   11     u_engine2/scan_out[3]  u_xbar.g_command[2].state_q[14]$_DFF_P_/SCD           0.208
   SCAN HOPS PASS: worst hold slack 0.208 ns

Capture mode
------------

Both levels have a third mode, ``capture``, at all three corners. The whole
sign-off runs give:

+-------------------+------------------------+------------------------+
| level             | capture setup (slow)   | capture hold (fast)    |
+===================+========================+========================+
| top, frozen / ECO | +6.032 / +5.950 ns     | +0.063 / +0.134 ns     |
+-------------------+------------------------+------------------------+
| engine, frozen /  | +0.994 / +0.887 ns     | +0.070 / +0.077 ns     |
| ECO               |                        |                        |
+-------------------+------------------------+------------------------+

Capture's hold equals functional mode's at the fast corner, since the same
paths bind, and its setup is that of the 40 ns clocks. The engine's figure
is its reset bound of 4 ns, which every mode keeps.

The core reset
--------------

Release 1.2's worst setup path at the top was the core reset in both of
its runs, read from sign-off's functional timing at the slow corner:

.. code-block:: text

   first run:  u_core_reset_sync.stage2 -> 33 repair buffers -> u_peak_sort.u_count_gate GATE     +0.371 ns
   second run: u_core_reset_sync.stage2 -> 45 repair buffers -> u_smp_writer.bank_write[7] RESET_B +0.154 ns (recovery)

The second run's 45 buffers took 6.7 ns from the synchronizer in the
middle of the band to a register 1.1 mm east of it. Their positions showed
the cause: the chain ran east along the band, up into the north-east
column, along it to the east edge and back down, and in the placed
database of this release's first trial the trunk to the south-east region
jumped between two points 388 um apart a dozen times. Two things did it.

- The placement stage splits the reset, its inverted copy and ``scan_en``
  into one branch for each region before global placement, so that each
  tree is built inside its region. Timing-driven global placement removed
  all 46 of those root buffers, so the repairs built one tree over the die.
- A new buffer joins the region of most of its loads, a level a pass, so a
  trunk buffer joined the region of the root or flip-flops it drove.
  Legalization then moved it into that region, away from the trunk, and
  the next repair added buffers on the long wire it left, which joined the
  region in turn.

The roots are now held through global placement and stay in place, each
region's root moves to the point of its region nearest the trunk's driver,
and a buffer that drives a root joins no region. Two misses that the new
trees brought out were fixed with them: the repairs now see ``scan_en``
and ``test_mode``, whose case analysis had hidden their slew (a ``buf_1``
drove 1.3 mm to two clock gates at 2.59 ns against 2.51 ns), and a clock
net that the tree builder left with nine loads gets a second driver. The
branch nets no longer share their buffer's name, which had made sign-off's
parasitics reader take 46 nets as partial.

+------------------------------------------+----------------+----------------+
| top, whole sign-off runs (slow, func)    | release 1.2    | release 1.3    |
+==========================================+================+================+
| worst setup slack, frozen                | +0.154 ns      | +0.594 ns      |
+------------------------------------------+----------------+----------------+
| worst path, frozen                       | core reset     | bank 7's read  |
|                                          | recovery       | into its       |
|                                          |                | output register|
+------------------------------------------+----------------+----------------+
| worst core reset recovery, frozen        | +0.154 ns      | +1.544 ns      |
+------------------------------------------+----------------+----------------+
| worst setup slack, ECO                   | +0.149 ns      | +0.300 ns (the |
|                                          |                | core reset into|
|                                          |                | a scheduler    |
|                                          |                | clock gate)    |
+------------------------------------------+----------------+----------------+
| hold slack (fast), frozen / ECO          | +0.069 /       | +0.063 /       |
|                                          | +0.131 ns      | +0.134 ns      |
+------------------------------------------+----------------+----------------+

No RTL changed for this.

The engine corners and the antennas
-----------------------------------

The first ECO of the new top stayed at one router violation at engine 1's
south-east corner for six seeds, each time between another pair of nets.
Two cells stood 2.4 um east of that corner, where the east column's wires
turn into the space between the engines and the upper bank row, and their
pins took the last tracks there. The space beside the banks, which was
already kept free of cells up to the engines' east edge, now stays free
20 um further, and so does the foot of the channel east of each engine.
The next ECO's first route closed with no retry, and the incremental route
now also takes up the nets with wires near a marker when a try leaves one,
within a margin that grows from try to try.

The first whole sign-off run of the new frozen top failed its antenna check
on two nets into engine pins (ratios 541 and 445 on Metal2, against 200),
which the flow's check had passed. The engine's abstract gives each input's
gate area on Metal3, the layer by which the engine's own wiring reaches the
gate, so the flow's check left the Metal2 wire on the pin out. The layout
now reads a copy of the abstract that gives the gate area on every layer.
With the copy, the router's antenna step found 310 nets and mended them
with 268 layer jumpers and 46 diodes, and the flow's repair after it left
one net, whose Metal2 and Metal3 together give 239 against 200 where no row
is near for a diode. Sign-off's report gives Metal3 a cumulative limit of
40,308 where the flow's gives 200, and its antenna check passes that net
and both tops.

The figures of the whole runs are in the release record (Release 1.3).
