Plainsong-SRCH integration notes
================================

``srch_top`` is integrated as one hard block of 3,126.24 by 2,233.98 um
(6.984 mm2) in IHP SG13G2. It holds the four correlator engines
(``u_engine0`` to ``u_engine3``, one hardened partition ``srch_engine``
placed four times), the eight sample banks, the set table and the result
list, so the chip sees none of them. The block has one supply pair on
TopMetal2, three clocks with a reset each, and 238 signal pins on its west
and south edges. The function of every pin and the register map are in the
Plainsong-SRCH interface, and the reasons behind the clocks, floorplan and
budgets are in the Plainsong-SRCH specification. These notes give what the
chip has to provide and keep clear of.

The chip takes one layout at both speed grades, release 1.7's, which holds
the survivor count of release 1.4 and the port fixes (see Release 1.7 and
Status). The frozen and kit-updated levels are built and handed over too,
as the base of the ECOs.

Views
-----

We build each level from the checkout with ``make`` and write its views
from the final database. Nothing under ``build/`` is committed, so
every view below is rebuilt rather than fetched. ``make engine-views`` and
``make top-views`` gather one level's views in ``build/engine/views`` and
``build/top/views``. ``make handoff`` collects the full set for both levels
in ``build/handoff/<level>/<set>/``, where ``<level>`` is ``engine`` or
``top`` and ``<set>`` is ``frozen``, ``eco`` (see Kit update and ECO),
``125mhz`` or ``137p5mhz`` (see Release 1.7). In the table ``<design>``
stands for ``srch_engine`` or ``srch_top``.

+-------------------------------+------------------------------------------------------------+
| file                          | use                                                        |
+===============================+============================================================+
| ``<design>.odb``              | final database with fillers, the start point of any ECO    |
+-------------------------------+------------------------------------------------------------+
| ``<design>.v``                | routed netlist without fillers, for gate-level simulation, |
|                               | equivalence and flat timing                                |
+-------------------------------+------------------------------------------------------------+
| ``<design>.lef``              | abstract: outline, pins and obstructions for the chip      |
|                               | floorplan and router                                       |
+-------------------------------+------------------------------------------------------------+
| ``<design>_slow.lib``,        | timing model of each corner, written from the final layout |
| ``<design>_typ.lib``,         | with that corner's parasitics and ideal drivers at the     |
| ``<design>_fast.lib``         | ports                                                      |
+-------------------------------+------------------------------------------------------------+
| ``<design>_slow.spef``,       | parasitics of the final layout, with the technology LEF's  |
| ``<design>_typ.spef``,        | via resistance as in sign-off's extraction. The typical    |
| ``<design>_fast.spef``        | file is the nominal extraction, and the slow and fast      |
|                               | files scale its capacitance up and down by 12%, as         |
|                               | sign-off takes its corners                                 |
+-------------------------------+------------------------------------------------------------+
| ``<design>_func.sdc``,        | constraints of each mode as timed on the built clock tree, |
| ``<design>_shift.sdc``,       | with every port budget written against a named register    |
| ``<design>_capture.sdc``      |                                                            |
+-------------------------------+------------------------------------------------------------+
| ``<design>.gds``              | layout with the kit's cells and SRAMs merged in. The top's |
|                               | GDS holds the engine's as well                             |
+-------------------------------+------------------------------------------------------------+
| ``files.txt``                 | list of the files in the folder                            |
+-------------------------------+------------------------------------------------------------+

The chip needs only the top's folder. The engine's folder is there for flat
timing through the engines and for anyone who reopens the hierarchy.

The constraints in the checkout source a procedure of the sign-off
installation that ties each port budget to the register whose clock arrives
nearest the mean. The written SDC files carry that register by name
(``-reference_pin``), so they read without the installation.

Note that the top's abstract obstructs every layer from Metal1 to TopMetal2
over the whole outline, the keep-out included. The monitor's place must
therefore be taken from these notes (see Keep-out), not from the abstract.

Corners are the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
At the fast corner the SRAMs are read from the kit's fast_1p32V_m55C
views, because the kit has no -40 C view of them.

Clocks
------

+--------------+-------------+----------------------+--------------------------------------------+
| clock (port) | function    | scan shift, capture  | source                                     |
+==============+=============+======================+============================================+
| ``core_clk`` | 8.0 ns      | 40 ns                | chip clock, also the engines' ``clk``      |
|              | (125 MHz)   |                      |                                            |
+--------------+-------------+----------------------+--------------------------------------------+
| ``axi_clk``  | 16.0 ns     | 40 ns                | ``core_clk`` divided by two in the chip's  |
|              | (62.5 MHz)  |                      | clock generator, rising edges aligned with |
|              |             |                      | ``core_clk`` at the block's pins           |
+--------------+-------------+----------------------+--------------------------------------------+
| ``smp_clk``  | 101.725 ns  | 40 ns                | the transceiver's clock, asynchronous to   |
|              | (9.8304 MHz)|                      | both others                                |
+--------------+-------------+----------------------+--------------------------------------------+

``core_clk`` and ``axi_clk`` are timed as one synchronous pair, so the
register link between them has no synchronizer. For that to hold, the
chip must bring ``axi_clk`` to its pin within 150 ps of ``core_clk`` at its
pin, early or late, at every corner. The constraints add those 150 ps to the
uncertainty between the two clocks, giving 0.40 ns for setup and 0.20 ns
for hold against 0.25 ns and 0.05 ns within each clock (Plainsong-SRCH
specification, Clocks, modes and resets). Timing also carries 5% OCV on
cells and nets.

The block's insertion delays are in its Liberty views. In the layout that
the chip takes, ``core_clk`` reaches the engines' ``clk`` pins at 1.63 to
1.80 ns and the top's own flip-flops at 3.17 to 3.49 ns (slow corner,
late), because each engine adds about 1.0 to 1.4 ns of its own tree behind
its pin, and ``axi_clk`` reaches its flip-flops at 3.32 to 3.36 ns. The
trees hold the AXI and core registers that a path joins to 0.168 ns at slow
and 0.143 ns at fast, where the specification allows 0.15 ns (a listed
miss, see Status); the chip's 150 ps at the pins comes on top, and sign-off
times these paths with both and passes.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. The minimum lengths below are
counted with the clocks running, and each covers the slowest clock that the
reset has to cross.

+----------------+----------+--------------------------+------------------------------------------+
| reset          | domain   | minimum length           | alone it clears                          |
+================+==========+==========================+==========================================+
| ``core_rst_n`` | core_clk | 4 smp_clk cycles         | the search, the engines, the registers   |
|                |          | (407 ns)                 | and the result stream, and holds the     |
|                |          |                          | sample FIFO. The set table keeps its     |
|                |          |                          | contents                                 |
+----------------+----------+--------------------------+------------------------------------------+
| ``axi_rst_n``  | axi_clk  | 4 axi_clk cycles (64 ns) | the AXI protocol state only              |
+----------------+----------+--------------------------+------------------------------------------+
| ``smp_rst_n``  | smp_clk  | 4 smp_clk cycles         | sample capture, and holds the sample     |
|                |          | (407 ns)                 | FIFO                                     |
+----------------+----------+--------------------------+------------------------------------------+

A port takes its first transfer on the third edge of its clock after its
reset rises, at the earliest. The reset pins need no timing from the chip.
The constraints refer each to its own clock with no input delay, and bound
only the block's own buffer tree (8 ns, or 16 ns in scan shift and
capture). In both test modes ``test_mode`` takes every reset past its
synchronizers to the clear pins, so all three resets must stay high while
the chains shift.

Ports
-----

Every budget is an external input or output delay against the named clock,
with a minimum of 0 ns. In scan shift and capture every clock runs at
40 ns and every port has 16 ns each way. The budgets
assume a driver of sg13g2_buf_4 and a load of 20 fF on every pin, so a
weaker driver or a heavier load eats into them.

+----------------------------------------------+----------+---------------+-------------+------------+
| ports                                        | clock    | input delay   | output      | shift and  |
|                                              |          |               | delay       | capture    |
+==============================================+==========+===============+=============+============+
| ``s_axi_*``                                  | axi_clk  | 7.2 ns        | 7.2 ns      | 16 ns      |
+----------------------------------------------+----------+---------------+-------------+------------+
| ``res_data[63:0]``, ``res_valid``            | core_clk |               | 3.2 ns      | 16 ns      |
+----------------------------------------------+----------+---------------+-------------+------------+
| ``res_ready``                                | core_clk | 3.6 ns        |             | 16 ns      |
+----------------------------------------------+----------+---------------+-------------+------------+
| ``smp_data[15:0]``, ``smp_valid``,           | smp_clk  | 45 ns         |             | 16 ns      |
| ``smp_pn_roll``                              |          |               |             |            |
+----------------------------------------------+----------+---------------+-------------+------------+
| ``scan_in``, ``scan_out`` bits 0 to 17       | core_clk | 2.0 ns        | 2.0 ns      | 16 ns      |
+----------------------------------------------+----------+---------------+-------------+------------+
| ``scan_in[18]``, ``scan_out[18]``            | axi_clk  | 4.0 ns        | 4.0 ns      | 16 ns      |
+----------------------------------------------+----------+---------------+-------------+------------+
| ``scan_in[19]``, ``scan_out[19]``            | smp_clk  | 25.4 ns       | 25.4 ns     | 16 ns      |
+----------------------------------------------+----------+---------------+-------------+------------+
| ``scan_en``, ``test_mode``                   | static   | held at 0     |             | see below  |
+----------------------------------------------+----------+---------------+-------------+------------+

In functional mode the scan ports only hold still, and the constraints give
them a quarter of their clock's period outside. Scan shift holds
``scan_en`` and ``test_mode`` at 1, and capture holds ``test_mode`` at 1
and ``scan_en`` at 0. The AXI4-Lite slave has no
AWPROT or ARPROT inputs, and bit 0 of each response is always 0 because it
answers only OKAY and SLVERR.

Pins are 0.2 by 0.8 um shapes at the die edge. The south pins alternate
between Metal2 and Metal4 at a pitch of 2.88 to 3.36 um, and the west pins
are on Metal3 at 11.34 to 11.76 um. The places below are those of the final
layout, with the origin at the block's lower-left corner.

+------------------------------------------+-------+-------+-------------------+----------------------+
| group (in order along the edge)          | pins  | edge  | layer             | place (um)           |
+==========================================+=======+=======+===================+======================+
| ``smp_clk``, ``smp_rst_n``,              | 20    | west  | Metal3            | y = 1,008.00 to      |
| ``smp_valid``, ``smp_pn_roll``,          |       |       |                   | 1,226.40, within the |
| ``smp_data[15:0]``                       |       |       |                   | crossbar band        |
+------------------------------------------+-------+-------+-------------------+----------------------+
| ``scan_en``, ``test_mode``,              | 42    | south | Metal2 and Metal4 | x = 2,404.32 to      |
| ``scan_in[19:0]``, ``scan_out[19:0]``    |       |       |                   | 2,538.24             |
+------------------------------------------+-------+-------+-------------------+----------------------+
| ``res_data[63:0]``, ``res_ready``,       | 66    | south | Metal2 and Metal4 | x = 2,541.60 to      |
| ``res_valid``                            |       |       |                   | 2,754.24             |
+------------------------------------------+-------+-------+-------------------+----------------------+
| ``core_clk``, ``core_rst_n``,            | 4     | south | Metal2 and Metal4 | x = 2,757.60 to      |
| ``axi_clk``, ``axi_rst_n``               |       |       |                   | 2,767.68             |
+------------------------------------------+-------+-------+-------------------+----------------------+
| ``s_axi_*``                              | 106   | south | Metal2 and Metal4 | x = 2,771.04 to      |
|                                          |       |       |                   | 3,114.72             |
+------------------------------------------+-------+-------+-------------------+----------------------+

The north and east edges carry no pins.

Scan and test mode
------------------

The block is full scan with 20 chains, one clock domain each. Chain ``k``
from 0 to 15 enters engine ``k / 4`` at its chain ``k mod 4`` and, past the
engine's ``scan_out``, goes on through a share of the top's core_clk
flip-flops to the top's ``scan_out[k]``. The top has four chains of its
own. The lengths are those stitched at placement from the flip-flop counts
at freeze 1.2 (4,063 an engine, 5,256 at the top, 4,786 of them on
core_clk), and release 1.3 balances the 18 core_clk chains (specification,
Scan).

+-------------+------------------------------------+-----------+-------------------------------+
| chains      | place                              | clock     | flip-flops a chain            |
+=============+====================================+===========+===============================+
| 0 to 15     | an engine's chain, then the top    | core_clk  | 1,169 (chains 14 and 15:      |
|             |                                    |           | 1,168); 1,016 or 1,015 of     |
|             |                                    |           | them in the engine            |
+-------------+------------------------------------+-----------+-------------------------------+
| 16, 17      | top                                | core_clk  | 1,168 each                    |
+-------------+------------------------------------+-----------+-------------------------------+
| 18          | top, AXI side                      | axi_clk   | 115                           |
+-------------+------------------------------------+-----------+-------------------------------+
| 19          | top, sample side                   | smp_clk   | 355                           |
+-------------+------------------------------------+-----------+-------------------------------+

To shift, the tester holds ``scan_en`` and ``test_mode`` high and all three
resets high, and runs every clock at 25 MHz. The longest chain takes 1,169
cycles to load, 46.8 us (95.7 us in release 1.2, whose longest chains held
2,393). The clock gates pass the clock while ``scan_en`` is high, and
``test_mode`` bypasses the reset synchronizers. In functional use both pins
are held low.

A capture cycle has ``test_mode`` high and ``scan_en`` low, and is timed as
the ``capture`` mode at every corner. The tester pulses core_clk and
axi_clk together with aligned rising edges, and smp_clk in a capture cycle
of its own. In both test modes the two pins must stay within 150 ps of each
other, as in functional use, since the timing adds that figure between the
two clocks. The resets reach the clear pins directly, so a pattern may hold
them high or change them, but only in a tester cycle in which no clock
pulses. A change settles within 20 ns, 16 ns at the top and 4 ns more
inside an engine. The clock gates follow their functional enables, and the SRAMs,
which are on no chain, are clocked and enabled as in functional use. Their
outputs are unknown to the patterns. ``make scan-shift`` shifts a pattern
through every chain of both placed levels in the simulator, and also checks
that a cut chain is caught.

Power
-----

The block has one supply pair. The SRAMs' array and periphery supplies are
joined to the same nets inside it.

+-------+--------+-----------+-----------------------------------------------------------+
| pin   | use    | layer     | shapes                                                    |
+=======+========+===========+===========================================================+
| VDD   | power  | TopMetal2 | 29 horizontal straps, 2.2 um wide at a pitch of 75.6 um,  |
|       |        |           | centres y = 62.74 to 2,179.54 um                          |
+-------+--------+-----------+-----------------------------------------------------------+
| VSS   | ground | TopMetal2 | 30 horizontal straps, 2.2 um wide at a pitch of 75.6 um,  |
|       |        |           | centres y = 24.94 to 2,217.34 um                          |
+-------+--------+-----------+-----------------------------------------------------------+

VDD and VSS straps alternate 37.8 um apart. Each runs from x = 10.08 to
3,116.16 um and ends 10.08 um inside the west and east edges, where the
chip's TopMetal2 can meet it.

+--------+-----------------+----------------------------------------------------------+-------------+
| level  | signal layers   | grid                                                     | supply pins |
+========+=================+==========================================================+=============+
| engine | Metal1 to       | Metal1 rails, TopMetal1 straps (2.2 um at 50.16 um),     | TopMetal1   |
|        | Metal4          | Metal5 straps across the energy banks                    |             |
+--------+-----------------+----------------------------------------------------------+-------------+
| top    | Metal1 to       | Metal1 rails, TopMetal1 and TopMetal2 straps (2.2 um at  | TopMetal2   |
|        | Metal5          | 75.6 um), Metal5 straps across the SRAMs only, TopMetal2 |             |
|        |                 | onto each engine's TopMetal1 pins by vias                |             |
+--------+-----------------+----------------------------------------------------------+-------------+

The static drop limit is 3% per rail, counted from the TopMetal2 pins to
every cell, and shared between the levels because their drops add. The
chip's own grid up to those pins is outside it. The figures below are
sign-off's, on the workload walk's power at the typical corner.

+--------+--------+------------------------------+-------------------------------------------+
| level  | share  | measured                     | run                                       |
+========+========+==============================+===========================================+
| engine | 2.0%   | 0.038% VDD, 0.039% VSS       | engine sign-off run 4 (512924e)           |
+--------+--------+------------------------------+-------------------------------------------+
| top    | 1.0%   | 0.144% VDD, 0.113% VSS       | top sign-off run 7 (Top sign-off runs,    |
|        |        |                              | Seventh whole run)                        |
+--------+--------+------------------------------+-------------------------------------------+

Release 1.2's top run gives 164.4 mW on the workload walk (169.0 mW after
the kit update), each engine counted with the 27.91 mW (28.85 mW) of its own
run over the same walk; its drops are 0.058% in the engine and 0.103% at the
top (release record, Release 1.2, second run). Every rail segment and via of both levels
is within the LEF's DC current limits (``make checks-engine``,
``make checks-top`` on those runs' currents): in release 1.2's second run
the worst is 15.5% of the Metal1 limit in the engine and 21.2% at the top
(16.0% and 22.1% after the ECO).

Keep-out
--------

The north-east corner is kept free for the chip's process monitor: a
446.80 um square, a fifth of the block's short side, from
x = 2,679.44 to 3,126.24 um and y = 1,787.18 to 2,233.98 um. It touches the
north and east edges. It has a placement blockage and routing blockages on
Metal1 to Metal5, and the floorplan check finds no cell and no wire below
TopMetal1 in it. The block's own TopMetal1 and TopMetal2 supply straps do
cross it (six VDD and five VSS straps on TopMetal1, six of each on
TopMetal2), so the monitor and its wiring must stay below TopMetal1.

Kit update and ECO
------------------

The kit's late update bans four cells (sg13g2_mux4_1, sg13g2_a221oi_1,
sg13g2_xnor2_1 and sg13g2_dlygate4sd3_1) and raises the capacitance per
unit length of Metal1 to Metal5 by 12%, which the build applies by script.
Note that this rise is a change of the kit, separate from the 12% spread
between the nominal, slow and fast parasitics described under Views.

The update lands as an ECO on both levels of the frozen design. The RTL
stays frozen at 29e9fd8 and the frozen scripts still rebuild the frozen
databases, and the ECO works on those databases. Outlines, pins and macro
placement stay as frozen, and one ECO engine serves all four instances, so
the chip floorplan, the pin places and the keep-out above hold for both
hand-off sets. The netlists, timing views, parasitics and layouts change.

In release 1.1 the ECO replaced 2,094 banned instances in the engine and
1,385 at the top (kit update ECO record), with no banned instance left in
either netlist or DEF, and both ECO levels passed their own sign-off runs
against the same limits and every own check of the frozen levels. Release
1.2's second run does the same: no banned instance is left, all four
configurations give SIGNOFF PASS and every own check passes on the frozen
and the ECO levels (README, Status).

+-----------------------------+------------------+------------------+------------------+------------------+
| figure (sign-off, 1.2, 2nd) | engine, frozen   | engine, ECO      | top, frozen      | top, ECO         |
+=============================+==================+==================+==================+==================+
| setup slack                 | +0.994 ns        | +0.887 ns        | +0.154 ns        | +0.149 ns        |
+-----------------------------+------------------+------------------+------------------+------------------+
| hold slack                  | +0.070 ns        | +0.077 ns        | +0.069 ns        | +0.131 ns        |
+-----------------------------+------------------+------------------+------------------+------------------+
| power (workload walk)       | 27.91 mW         | 28.85 mW         | 164.4 mW         | 169.0 mW         |
+-----------------------------+------------------+------------------+------------------+------------------+
| static IR drop, worst rail  | 0.058%           | 0.061%           | 0.103%           | 0.111%           |
+-----------------------------+------------------+------------------+------------------+------------------+

For the chip, the ECO changes the timing views, the parasitics, the netlists
and the GDS of both levels; the abstracts keep their outline and pins (the
engine's antenna areas at its pins differ slightly, since nets there were
routed again). The chip now takes release 1.7's layout, which is built in
the updated kit (see Release 1.7 and the speed grades).

Survivor count ECO
------------------

Release 1.4 adds one field to the result stream: bits 9:0 of each header
word give the window's survivor count, the number of its hypotheses that
passed every dwell stage (interface, Result stream). The firmware reads it
to set the dwell thresholds for a constant false-alarm rate. Bits 35:10
stay 0 and the peak count is the smaller of 4 and the count, so a reader
that ignored bits 35:0 reads the stream as before. Nothing changes at the
pins, in the register map, in the engines, in the outline or in the macro
placement. The pin places and the keep-out above hold unchanged.

Release 1.4 made the change as a functional ECO on the kit-updated top.
That level is no longer built; its stage runs at 5a39145, and release 1.5
builds it from 2deca67. The layout that the chip now takes at both grades
holds the count from synthesis on (see Release 1.7 and the speed grades).

Release 1.7 and the speed grades
--------------------------------

The chip takes one layout at both speed grades, 125 MHz and 137.5 MHz. It is
release 1.4's function, with the survivor count, and release 1.7's mends of
four faults at the ports, laid out again at both levels from synthesis in
the updated kit. It is closed at 137.5 MHz and signed off at each grade
against that grade's limits. The outline, pins and pin order are those of
the kit-updated levels, and the register map, result stream and test scheme
are the same in both grades (Plainsong-SRCH specification, Speed grades).

What the chip and its firmware see differently from release 1.5:

* ``s_axi_wready`` now waits for the link as AWREADY and ARREADY do, so
  write data offered in the first two axi_clk cycles after a reset, or while
  the core is in reset, waits with its ready low and is then taken. Before,
  such a write was lost and the slave hung.
* A CTRL write that lands in the cycle of the ONCE clear of RUN and leaves
  RUN set starts the walk again from entry 0. Before, the walk stopped with
  RUN still set.
* A resync no longer discards a window whose chunks have all ended and whose
  record waits for room in the result list. Its record leaves as computed.
* STATUS.RESULTS is set before BUSY falls, so a host that sees BUSY clear
  finds every record of the walk counted or on the stream.

The engines' RTL is unchanged. The frozen RTL, which stays as the base of
the ECOs, carries the four faults, and so do the hand-off sets built from
it: ``top/frozen`` and ``top/eco``, and release 1.5's survivor count top and
137.5 MHz top, which are no longer built.

The chip supplies these clocks for each grade:

+--------------+-------------------------+-------------------------+---------------------+
| clock (port) | 125 MHz grade           | 137.5 MHz grade         | scan shift, capture |
+==============+=========================+=========================+=====================+
| ``core_clk`` | 8.0 ns (125 MHz)        | 7.272 ns (137.5 MHz)    | 40 ns               |
+--------------+-------------------------+-------------------------+---------------------+
| ``axi_clk``  | 16.0 ns (62.5 MHz)      | 14.544 ns (68.75 MHz)   | 40 ns               |
+--------------+-------------------------+-------------------------+---------------------+
| ``smp_clk``  | 101.725 ns (9.8304 MHz) | 101.725 ns (9.8304 MHz) | 40 ns               |
+--------------+-------------------------+-------------------------+---------------------+

In both grades ``axi_clk`` is ``core_clk`` divided by two with rising edges
aligned at the block's pins, and the two pins stay within 150 ps of each
other at every corner. ``smp_clk`` may run slower than 9.8304 MHz, never
faster. The reset minimum lengths stay 407 ns for ``core_rst_n`` and
``smp_rst_n``, and the four axi_clk cycles of ``axi_rst_n`` come to 64 ns
at 125 MHz and 58.2 ns at 137.5 MHz. The block bounds its own reset trees
to one core period.

The port budgets of the Ports section hold for both grades, and so do the
engine's (5.0 ns outside each port). Only the scan ports' functional-mode
figures, a quarter of their clock's period, become 1.818 ns on core_clk and
3.636 ns on axi_clk at 137.5 MHz.

``make handoff`` writes the layout's views into
``build/handoff/<level>/125mhz/`` and ``build/handoff/<level>/137p5mhz/``.
Both sets hold the same database, netlist, GDS, abstract, Liberty views and
parasitics; only the SDC of each mode differs, with each grade's clocks.
As for the other sets, the chip needs only the top's folder.

The layout's figures that the chip needs, from its sign-off runs (README,
and the release 1.7 run record):

+------------------------------------+--------------------------+--------------------------+
| figure                             | 125 MHz grade            | 137.5 MHz grade          |
+====================================+==========================+==========================+
| power on the workload walk         | 174.72 mW                | 192.19 mW                |
+------------------------------------+--------------------------+--------------------------+
| static IR drop, worst rail, top    | 0.110%                   | 0.121%                   |
+------------------------------------+--------------------------+--------------------------+
| setup / hold slack, top            | +1.091 / +0.080 ns       | +0.363 / +0.080 ns       |
+------------------------------------+--------------------------+--------------------------+
| longest scan chain, load at 25 MHz | 1,172, 46.9 us           | 1,172, 46.9 us           |
+------------------------------------+--------------------------+--------------------------+

At 125 MHz the layout draws 2.8% more than release 1.4's 170.00 mW, since
its cells and trees were sized for 137.5 MHz. There is no power goal at
137.5 MHz, and at 125 MHz the goal of 193.4 mW holds.

Area ECO
--------

The area ECO, which cuts each engine's energy slots from eight to two
(specification, Area ECO), is not in this release, and its levels are not
handed over. Its patches and stages stay in the tree and run at 5a39145.

Status
------

Release 1.7's levels give SIGNOFF PASS in their own sign-off runs, at
both grades for the layout that the chip takes, and again for the frozen
and kit-updated levels on their new hand-off views (runs record on release
1.7). One ``make signoff`` of the whole release was not run. Items in the
pending list:

+------------------------------+-----------------------------------------------------------+
| item                         | what it means for the chip                                |
+==============================+===========================================================+
| clock skew of the layout's   | a target of the block's own trees: at slow, ``core_clk``  |
| top                          | spreads 0.320 ns against 0.30, the band's registers and   |
|                              | the engines' 0.330 ns against 0.30, and the link between  |
|                              | ``axi_clk`` and ``core_clk`` 0.168 ns against 0.15. Sign- |
|                              | off times every path with the trees as built and passes   |
|                              | at both grades, with the 150 ps at the pins on top        |
+------------------------------+-----------------------------------------------------------+
| clock skew of the            | 0.151 ns against 0.15 on the new hand-off extraction; the |
| kit-updated engine           | chip does not take that level                             |
+------------------------------+-----------------------------------------------------------+
| global route overflow        | a target of the block's own flow (861 tracks at the       |
|                              | layout's top, 1,132 at the frozen top). Detailed routing  |
|                              | clears it, and both routed tops have 0 violations         |
+------------------------------+-----------------------------------------------------------+
