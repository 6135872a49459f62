Top placement with the LANES = 24 engine
=========================================

The top was placed again around the real engine abstract (1,154.4 x
733.3 um, its 196 port pins in one 300 um group centred 380 um from its east
edge) and its slow timing view, written from the placed partition. The
floorplan stage prints the arithmetic from the abstract:

.. code-block:: text

   floorplan: port groups of a row at x = 784.56 and 1584.24, 799.68 apart
   floorplan: bank columns at x = 48.96, 841.92, 1634.40, 2340.48, gaps 107.47 and 106.99 wide, row ends at 3025.97
   floorplan: row = gap 2 centre 1584.24 (m + 2E + C - p, p = E - 379.92) + G/2 50.00 + banks 4 and 6 1370.98
     + s 20.59 + east gap 80.00 + m 10.08 = 3116.05
   floorplan: die 3116.16 x 2226.42 um, 6.938 mm2, aspect 1.400, set by the banks
   floorplan: band = height 2226.42 - 2m 22.68 - 2E 1466.64 - 2 spaces 80.00 - 2 banks 439.54 = 217.56 (least 120.00)

The port groups are 14.2 um further apart than the middle bank needs, so
both gaps come out near 107 um rather than 100. Snapping the bank rows to
the row grid leaves 37.3 and 37.8 um between each engine row and its bank
row, and the band is 222.5 um high (it was 120 um in the 8.03 mm2 trial).

Congestion
----------

The first global route of the new floorplan, with the placement settings
unchanged, overflowed on every layer (run 1 below), and 21% of the die was
over its tracks. The picture showed the band almost empty. The bank-pair
regions covered the whole band, and the placer keeps every cell that is
not in a region's group out of it, so the crossbar, the sample path and the
peak sorter's FIFOs were spread into the engine channels, the spaces
between the engines and the bank rows, the gaps and round the banks. Their
wires then had to cross the bank rows, where only Metal5, east-west, is
free.

We made three changes, each of which the record of the next run shows:

* Each bank's registers go in a strip 20 um deep along its own pin edge, so
  the middle of the band is open to the rest of the logic (run 2).
* The engine channels, the spaces between the engine rows and the bank
  rows, the bank gaps and the east gaps have placement blockages, so they
  carry wires only (run 2).
* Placement is routability-driven, and the result list stands 150 um below
  the lower bank row. At 20 um it sat right under the lower east gap, and
  the band's wires to the south-east column had to turn in the 20 um
  between the two (runs 6 and 7).

Repairs add buffers that join no group. Before each legalization, every
new cell that lies in a region joins that region's group, so that it is
not pushed out.

+---------------------------+---------+---------+---------+---------+---------+------------+---------+
| run                       | Metal2  | Metal3  | Metal4  | Metal5  | total   | die over   | WNS     |
|                           |         |         |         |         |         | 100%       | (ns)    |
+===========================+=========+=========+=========+=========+=========+============+=========+
| 1, committed settings     | 33,209  | 21,671  | 34,679  | 18,170  | 107,729 | 21.1%      | +0.47   |
+---------------------------+---------+---------+---------+---------+---------+------------+---------+
| 2, strips and blockages   | 16,943  | 8,436   | 15,221  | 7,142   | 47,742  | 9.4%       | +0.50   |
+---------------------------+---------+---------+---------+---------+---------+------------+---------+
| 6, routability-driven     | 15,074  | 7,840   | 13,700  | 6,479   | 43,093  | 8.6%       | +0.24   |
+---------------------------+---------+---------+---------+---------+---------+------------+---------+
| 7, result list moved      | 13,445  | 5,187   | 11,019  | 3,267   | 32,918  | 6.6%       | +0.24   |
+---------------------------+---------+---------+---------+---------+---------+------------+---------+

The figures are the router's total overflow in tracks per layer, with the
layer adjustments of the committed flow (0.45, 0.35, 0.25 and 0.15 on
Metal2 to Metal5). The target of no overflow at global route (DR-7) is
**not** met. The tightest area of run 7 is at (2,347, 778) um, where the
band's wires leave the lower bank row for the south-east column.

What remains is vertical. Between the band and either half of the east
column there are only the 80 um east gap, the 20 um space between banks 4
and 6 and whatever gap 2 leaves beside an engine's ports. About 1,000 nets
cross each bank row there, against roughly 450 vertical tracks on Metal2
and Metal4 after adjustment. Most of them come from logic that sits on the
wrong side: the peak sorter's FIFOs (1,770 of its 2,016 registers) were
placed in the band in run 2 and the register file's thresholds (261 of 448)
there too, so their read paths cross to the east column bit by bit.

Runs 3 to 5 put every cell into a band, north-east or south-east region, by
module name for registers and by a vote of neighbours for the flattened
logic. They failed in legalization (DPL-0036, 51,111 sites short in run 5),
and global placement grew the wire length from about 4 to 17 m, so the
approach was dropped. The next steps are to keep the peak
sorter's FIFOs and the thresholds in the south-east column by a region of
their own cones only, to move the FIFO read muxes with them, and to widen
the east gaps within the 7 mm2 (about 14 um more is possible).

Timing at placement
-------------------

Placement is timed at the slow corner with the SDC's 5% derates and
0.25 ns of setup uncertainty, with ideal clocks. The engines are timed by
their slow view, written from the placed partition before its clock tree,
so the engine arcs carry no insertion delay yet and are estimates.

.. code-block:: text

   worst slack max 0.24
   tns max 0.00
   u_bank2.u_macro/B_DOUT[29]   6.996 ^   u_xbar.bank_out[93]/D   7.181 ^   slack 0.240

The worst path is a bank read: the bank's clock to DOUT is 7.0 ns with its
derate, and the output register stands 18.9 um at most from the pins. The
eight bank read paths have 0.24 to 0.52 ns of slack, the two tables' read
paths 1.6 and 2.0 ns. Through the engine views, an engine's smp_data input
has 6.4 ns to spare, its cmd inputs 6.2 ns, and its pk outputs reach the
crossbar registers with 5.0 ns to spare.

Not checked
-----------

* Detailed routing, the clock tree and hold. The engine's own placed view
  reads -0.42 ns of hold at the slow corner before any hold repair.
* The engine views are written in functional mode, so scan_in and scan_out
  of the engines carry no arcs and shift paths through them go untimed.
* The overflow by area in ``3_congestion.rpt`` sums the router's markers,
  of which it writes at most 10,000 in each direction, so it understates
  the worst areas. The totals above are the router's own.
* Power drop over the grid was not analysed.

East column by module
---------------------

The engine abstract is now 1,156.3 um wide, and with it the committed
settings give a die of 3,118 x 2,230 um and about 32,900 tracks of overflow.
A census of the nets of run 7 by area showed where the vertical traffic
came from. 712 nets joined the band to the south-east column and 519 joined
it to the north-east column. Most of them belonged to the peak sorter's
FIFOs, whose read multiplexers had been pulled half into the south-east
column, so every entry bit crossed the lower east gap, and to the register
file's thresholds, which sat in the band between the link from the AXI
slave and the scheduler that reads them.

Each half of the east column is now a region of its own modules and of the
logic in front of their registers, found by walking back from the
registers' D pins (and, in the south-east, from the output ports). The
north-east half holds the scheduler, the mask unit and the register file,
the south-east half the peak sorter, the result stream, the AXI slave and
the reset synchronizers. The peak sorter's FIFOs, their pointers, the drain
and stage 0 stay out of both, so they are placed in the band beside the
crossbar and only stage 0 (45 nets) goes down to the south-east. The east
gap is 88 um rather than 80, the widest that keeps the die under 7 mm2
(3,126.24 x 2,233.98 um, 6.984 mm2), and the band grows to 230.1 um.

.. code-block:: text

   place: region north_east, 9577 cells, 184837 um2 of cells in 320500 um2 (58%)
   place: region south_east, 7262 cells, 145421 um2 of cells in 510796 um2 (28%)

Run 8 tried the placement that the record had proposed, with the FIFOs and
their drain in the south-east half. That half then holds 341,505 um2 of cells
in 510,796 um2 (67%), the band's 172 pk nets and the FIFOs' own wiring
meet in it, and the overflow trebled. Run 9 keeps the FIFOs in the band.

+---------------------------+---------+---------+---------+---------+---------+---------+
| run                       | Metal2  | Metal3  | Metal4  | Metal5  | total   | WNS     |
|                           |         |         |         |         |         | (ns)    |
+===========================+=========+=========+=========+=========+=========+=========+
| 7, committed settings     | 13,445  | 5,187   | 11,019  | 3,267   | 32,918  | +0.24   |
+---------------------------+---------+---------+---------+---------+---------+---------+
| 8, FIFOs in the south-east| 41,450  | 9,473   | 42,425  | 6,740   | 100,088 | -0.90   |
+---------------------------+---------+---------+---------+---------+---------+---------+
| 9, FIFOs in the band,     | 10,237  | 7,118   | 8,043   | 4,589   | 29,987  | +0.41   |
| 88 um east gap            |         |         |         |         |         |         |
+---------------------------+---------+---------+---------+---------+---------+---------+

Run 7 is the earlier abstract's; the committed settings were not rerun on
the new one. In run 9 the lower east gap's vertical overflow falls from 4,045
to 951 and that over the lower bank row from 7,596 to 1,977, and every
floorplan target passes. DR-7 is still **not** met. The upper side now
carries most of the vertical overflow (upper east gap 4,316, upper bank row
4,565, upper gap 2 1,754), and the band's horizontal overflow rose from
3,698 to 9,826 because the FIFOs fill its east half. Of the nets that now
cross a bank row, nearly all have buffers in the band. They are repair
buffers of nets between the two halves of the east column (the AXI link to
the register file, the scheduler's deals and windows to the peak sorter) and
of the reset trees, which the router takes straight through the band.

The Metal5 straps over the banks (2.0 um every 10.08 um) take about a
quarter of the east-west tracks there, but the overflow over the banks is
vertical, so they were left alone, as were the layer adjustments.
Detailed routing and hold were not run.
