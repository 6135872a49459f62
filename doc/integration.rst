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

Both levels pass their whole sign-off runs, frozen and after the kit
update's ECO, and so does the top after the survivor count ECO of release
1.4 (see Survivor count ECO and Status).

Views
-----

We build each level from the checkout with ``make`` and write its views
from the final database. Nothing under ``build/`` is committed, so
every view below is rebuilt rather than fetched. ``make engine-views`` and
``make top-views`` gather one level's views in ``build/engine/views`` and
``build/top/views``. ``make handoff`` collects the full set for both levels,
for the frozen design and for the ECO (see Kit update and ECO), in
``build/handoff/<level>/<frozen|eco>/``, where ``<level>`` is ``engine`` or
``top``, and the top after the survivor count ECO in
``build/handoff/top/survivor_count/`` (see Survivor count ECO). In the
table ``<design>`` stands for ``srch_engine`` or ``srch_top``.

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
| ``<design>_slow.spef``,       | parasitics of the final layout. The typical file is the    |
| ``<design>_typ.spef``,        | nominal extraction, and the slow and fast files scale its  |
| ``<design>_fast.spef``        | capacitance up and down by 12%, as sign-off takes its      |
|                               | corners                                                    |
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

The block's insertion delays are in its Liberty views. In the top clock
record (Top clock skew and insertion), ``core_clk`` reaches engine 0's
``clk`` pin at 1.79 ns and the top's own flip-flops at 2.95 to 3.20 ns (slow
corner, late), because each engine adds about 1.2 ns of its own tree behind
its pin. ``axi_clk`` gets buffers at its root until its registers that meet
``core_clk`` arrive in the middle of their partners' arrivals (22 buffers in
the signed-off layout, after the clock trim on the routed top took one
out). The trees hold the AXI and core registers that a path joins to
0.084 ns at slow and 0.130 ns at fast, within the 0.15 ns that the
specification allows; the chip's 150 ps at the pins comes on top, and
sign-off times these paths with both and passes.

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
routed again). Take the ECO hand-off set for a chip on the updated kit.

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

The change is a functional ECO on the kit-updated top, in
``build/handoff/top/survivor_count/`` beside the other sets, with the ECO
engine's views unchanged. Take this set for a chip that reads the count.
Its timing views, netlist, parasitics and GDS differ from the kit-updated
top's. Its abstract keeps the outline and pins. In test, the new flip-flops
lengthen chains 4, 6, 9 and 17, and the longest chain now takes 1,175
cycles, 47.0 us a load (specification, Scan).

137.5 MHz speed grade
---------------------

Release 1.5 adds a second speed grade of the same function, release 1.4's
with the survivor count, at 137.5 MHz. Both levels are laid out again from
synthesis in the updated kit, with the same outline, pins and pin order as
the kit-updated 125 MHz levels, so the chip can take either grade. The
register map, the result stream and the test scheme are the same in both
(Plainsong-SRCH specification, Speed grades).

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
other at every corner. The reset minimum lengths stay 407 ns for
``core_rst_n`` and ``smp_rst_n``, and the four axi_clk cycles of
``axi_rst_n`` come to 58.2 ns at 137.5 MHz. The block bounds its own reset
trees to one core period, 7.272 ns in this grade.

The port budgets of the Ports section hold for this grade as they are, and
so do the engine's (5.0 ns outside each port). Only the scan ports'
functional-mode figures, a quarter of their clock's period, become 1.818 ns
on core_clk and 3.636 ns on axi_clk.

``make handoff`` writes the grade's views into
``build/handoff/engine/137p5mhz/`` and ``build/handoff/top/137p5mhz/``. Each
folder holds the GDS, the abstract (LEF), the Liberty views and parasitics
(SPEF) at the three corners, the netlist and the SDC of each mode. As for
the other sets, the chip needs only the top's folder. Take this set for a
chip at 137.5 MHz.

The grade's figures that the chip needs, from its sign-off runs (README,
and the run record of the 137.5 MHz grade):

+------------------------------------+--------------------------+--------------------------+
| figure                             | 125 MHz grade            | 137.5 MHz grade          |
+====================================+==========================+==========================+
| power on the workload walk         | 170.00 mW                | 191.71 mW                |
+------------------------------------+--------------------------+--------------------------+
| static IR drop, worst rail, top    | 0.114%                   | 0.127%                   |
+------------------------------------+--------------------------+--------------------------+
| setup / hold slack, top            | +0.296 / +0.134 ns       | +0.383 / +0.074 ns       |
+------------------------------------+--------------------------+--------------------------+
| longest scan chain, load at 25 MHz | 1,175, 47.0 us           | 1,170, 46.8 us           |
+------------------------------------+--------------------------+--------------------------+

The frequency alone raises the power by 10%, and the engines' tighter clock
trees and their logic account for most of the rest. There is no power goal
at this grade.

Area ECO
--------

Release 1.6 cuts each engine's energy slots from eight to two, since no
deal ever reaches more (specification, Area ECO). The pins, outline, macro
places and pin order stay. Three things change for the chip: CONFIG.SLOTS
reads 2 instead of 8, the engines no longer read bits 2:1 of ``cmd_slot``
and hold bits 2:1 of ``pk_slot`` at 0 (both inside the block), and the scan
chains are shorter. Each engine's four chains hold 992, 992, 992 and 915
flip-flops instead of 1,016, 1,016, 1,016 and 1,015, and the top's chains
are brought back within 2% of their new balance (the longest 1,144 flip-flops).

At 125 MHz the change is an ECO on the shipped levels, in
``build/handoff/engine/area/`` and ``build/handoff/top/area/``; at
137.5 MHz the grade is built again with it, in the grade's folders as
before. Until release 1.6 is signed off, take release 1.5's sets; the
differences are in the Status below and in the area ECO's run record.

Status
------

Release 1.4 is one ``make signoff`` from a clean clone of 61cd126 (runs
record on release 1.4): every level gives SIGNOFF PASS (the frozen engine
and top, both kit-update levels and the survivor count ECO's top), and
every own script passes. Two items stand in the pending list, neither of
them a fault that the chip sees:

+------------------------------+-----------------------------------------------------------+
| item                         | what it means for the chip                                |
+==============================+===========================================================+
| global route overflow        | a target of the block's own flow (1,132 tracks). Detailed |
|                              | routing clears it, and the routed top has 0 violations    |
+------------------------------+-----------------------------------------------------------+
| mutants of the changed       | a test bar of the block's own, on a draw held to the      |
| module                       | survivor count ECO's module: 24 of 30 and 13 of 20 are    |
|                              | caught, most survivors lying in logic that the ports      |
|                              | cannot reach. The draw over the whole top passes          |
+------------------------------+-----------------------------------------------------------+

Release 1.5 adds the 137.5 MHz speed grade (see 137.5 MHz speed grade). It
is one ``make signoff`` from a clean clone of 2deca67 (runs record on
release 1.5), in which both of the grade's levels give SIGNOFF PASS beside
the five of release 1.4, and every own script passes. The grade's top
adds one pending item of the same kind as the first above: its global route
ends with 1,173 tracks of overflow, which detailed routing clears.

Release 1.6 (see Area ECO) is under way and not signed off: the area engine
and both levels of the 137.5 MHz grade give SIGNOFF PASS in their own runs,
the area top's ECO stage does not close its incremental route yet, and the
grade's own clock checks miss on the corrected extraction (runs record on
the area ECO, and the grade's record, Release 1.6). Until it is, the chip
takes release 1.5's sets at both grades.
