Power on the workload walk
==========================

Sign-off's power check runs the bench's workload on the final netlist,
counts the activity of every pin over the walk of the workload table
(``power_from_ns`` to ``power_to_ns``, 75,974 ns or 9,497 core cycles, with
``smp_clk`` at its rated 101.725 ns) and reads the power of each instance at
the typical corner with the extracted parasitics. At the top each engine is
counted with the figure of the engine's own sign-off run. ``make
power-breakdown`` groups the run's own instance power by kind and by unit,
from the run's ``power/instances.tsv``, its activity file and the level's
final DEF (clock nets and connections), so its totals are sign-off's
figures. Cells without a unit in their name (synthesized gates, repair
buffers) take the unit of most of their neighbours on small nets. The
script fails when a kind does not tie to sign-off's group within 1%; it was
seen failing on a cut instance file.

The engines' window
-------------------

The breakdown of release 1.1 showed that its engine figure did not stand for
the walk. The engine's configurations had no ``[power]`` table, so the
engine's run took the first bench run at the shortened sample period and
counted the whole of it (168,372 ns), more than half of which is reset and
the sample fill, with the engines idle. The top, which does count the walk
alone, then added that average four times. The engine's sign-off power
check on the release 1.1 databases, with the top's ``[power]`` table
(commit cb18f84), gives:

+--------------------------------+----------------+----------------+
| figure                         | frozen         | ECO            |
+================================+================+================+
| engine, whole bench (release   | 18.91 mW       | 19.38 mW       |
| 1.1 as recorded)               |                |                |
+--------------------------------+----------------+----------------+
| engine, workload walk          | 32.74 mW       | 33.70 mW       |
+--------------------------------+----------------+----------------+
| top, as recorded               | 154.8 mW       | 157.7 mW       |
+--------------------------------+----------------+----------------+
| top, own cells                 | 79.18 mW       | 80.13 mW       |
+--------------------------------+----------------+----------------+
| top on the walk, own cells and | 210.1 mW       | 214.9 mW       |
| four engines on the walk       |                |                |
+--------------------------------+----------------+----------------+
| 10% below                      | 189.1 mW       | 193.4 mW       |
+--------------------------------+----------------+----------------+

The engine figures on the walk are sign-off runs of the power check alone
(``--only power``) on the release 1.1 engine databases. The top on the walk
is computed from the top's recorded run and those two figures, because the
top's run reads the engine's figure from the engine's whole run. Release
1.2 is judged against the last two rows, and its whole sign-off runs take
the walk at both levels. Every engine figure below is on the walk.

Release 1.1 by kind
-------------------

+----------------------+--------------+--------------+--------------+
| kind                 | top, own     | engine       | top on the   |
|                      | cells        | (one copy)   | walk         |
+======================+==============+==============+==============+
| clock network        | 12.33 mW     | 5.85 mW      | 35.71 mW     |
+----------------------+--------------+--------------+--------------+
| sequential           | 29.45 mW     | 19.58 mW     | 107.76 mW    |
+----------------------+--------------+--------------+--------------+
| combinational        | 2.90 mW      | 6.71 mW      | 29.74 mW     |
+----------------------+--------------+--------------+--------------+
| SRAM macros          | 34.50 mW     | 0.60 mW      | 36.90 mW     |
+----------------------+--------------+--------------+--------------+
| leakage              | 0.010 mW     | 0.006 mW     | 0.034 mW     |
+----------------------+--------------+--------------+--------------+
| total                | 79.18 mW     | 32.74 mW     | 210.12 mW    |
+----------------------+--------------+--------------+--------------+

Frozen level, typical corner. Nearly all of it is dynamic: leakage is
0.02% of the total. The ECO levels differ by the wire capacitance (top own
cells 80.13 mW, engine 33.70 mW), in the same proportions.

Release 1.1 by unit
-------------------

Top, own cells (frozen):

+------------------------------------+-------+-------+-----------+
| unit                               | cells | flops | power     |
+====================================+=======+=======+===========+
| eight sample banks                 | 2,322 | 0     | 34.43 mW  |
+------------------------------------+-------+-------+-----------+
| clock tree                         | 1,187 | 0     | 12.33 mW  |
+------------------------------------+-------+-------+-----------+
| scheduler and set table            | 5,932 | 1,097 | 5.50 mW   |
+------------------------------------+-------+-------+-----------+
| crossbar bank output registers     | 1,424 | 256   | 4.86 mW   |
+------------------------------------+-------+-------+-----------+
| peak sorter and result list        | 5,895 | 929   | 4.83 mW   |
+------------------------------------+-------+-------+-----------+
| AXI slave and register file        | 5,738 | 840   | 4.19 mW   |
+------------------------------------+-------+-------+-----------+
| crossbar engine registers          | 648   | 260   | 3.77 mW   |
+------------------------------------+-------+-------+-----------+
| result stream                      | 2,422 | 572   | 2.85 mW   |
+------------------------------------+-------+-------+-----------+
| crossbar read control              | 1,065 | 210   | 1.98 mW   |
+------------------------------------+-------+-------+-----------+
| crossbar command band              | 1,535 | 300   | 1.44 mW   |
+------------------------------------+-------+-------+-----------+
| sample writer                      | 1,390 | 201   | 1.30 mW   |
+------------------------------------+-------+-------+-----------+
| crossbar survivor band             | 617   | 176   | 1.04 mW   |
+------------------------------------+-------+-------+-----------+
| sample FIFO                        | 1,542 | 335   | 0.41 mW   |
+------------------------------------+-------+-------+-----------+
| mask unit                          | 230   | 53    | 0.30 mW   |
+------------------------------------+-------+-------+-----------+
| sample capture, synchronizers,     | 524   | 81    | 0.06 mW   |
| port buffers                       |       |       |           |
+------------------------------------+-------+-------+-----------+

Cell counts include antenna diodes, tie cells and repair buffers. The
top's clock tree is 910 ``clkbuf`` buffers of the tree builder and 247
buffers of the clock trim and the AXI clock's root.

Engine, one copy (frozen):

+------------------------------------+--------+-------+-----------+
| unit                               | cells  | flops | power     |
+====================================+========+=======+===========+
| lanes (sums and shadows)           | 11,015 | 2,496 | 11.91 mW  |
+------------------------------------+--------+-------+-----------+
| delay line                         | 5,394  | 560   | 8.79 mW   |
+------------------------------------+--------+-------+-----------+
| clock tree                         | 793    | 0     | 5.85 mW   |
+------------------------------------+--------+-------+-----------+
| energy stage and its two banks     | 3,942  | 732   | 3.39 mW   |
+------------------------------------+--------+-------+-----------+
| port and pass registers            | 987    | 276   | 1.79 mW   |
+------------------------------------+--------+-------+-----------+
| PN generator and group copies      | 514    | 68    | 0.92 mW   |
+------------------------------------+--------+-------+-----------+
| port buffers, reset synchronizer   | 206    | 2     | 0.09 mW   |
+------------------------------------+--------+-------+-----------+

What the activity shows
-----------------------

Every bank's port B is read on 97.8% (banks 0 to 3) or 97.4% (banks 4 to 7)
of the walk's cycles, and every engine takes a sample word (``smp_valid``)
on 97.6%. A bank is read exactly when the engine that the rotation gives its
pair has a stream running, and that read reaches the engine three cycles
later as ``smp_valid``, so no read goes unused. The SRAM row (34.4 mW, 36.0
pJ a read at the typical corner) is the function itself. The same holds for
the crossbar's bank output and engine registers (8.6 mW), whose words change
on every busy cycle.

Each engine's command port is valid on 0.38% of cycles and its survivor
port on 0.33% to 0.55%. AXI traffic in the window is a few accesses.

Registers whose clock runs on every cycle but whose bits change on under 5%
of cycles are 4,007 of the top's 5,310 flip-flops, and draw 20.4 mW, two
thirds of the top's sequential power. Such a flip-flop costs about 5 uW at
the typical corner for its clock pin alone, against 12 to 14 uW for one
whose data move every cycle. The largest:

+-----------------------------------+------+---------+-----------+
| register                          | bits | changes | power     |
+===================================+======+=========+===========+
| ``u_res_stream.ahead``            | 256  | 0.01%   | 1.27 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_peak_sort.peak_energy``       | 256  | 0.03%   | 1.27 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_regfile.threshold_a``         | 224  | 0.00%   | 1.20 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_regfile.threshold_n``         | 224  | 0.00%   | 1.20 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_peak_sort.map_chunk``         | 160  | 0.00%   | 0.83 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_smp_writer.bank_wdata``       | 128  | 0.00%   | 0.75 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_xbar.pk_energy``              | 128  | 0.15%   | 0.73 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_xbar.eng_cmd_threshold``      | 128  | 0.09%   | 0.64 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_scheduler.job_buf_state``     | 128  | 0.18%   | 0.54 mW   |
+-----------------------------------+------+---------+-----------+
| ``u_peak_sort.peak_hyp``          | 96   | 0.04%   | 0.45 mW   |
+-----------------------------------+------+---------+-----------+

In each engine 752 of 4,134 flip-flops are of this kind (3.71 mW): the
energy stage's pipeline registers, which load on every cycle while the stage
works only on the 24 cycles of a dump, and four 32-bit copies of the
stage's threshold. The lanes, the delay line and the PN registers change on
most cycles, and the lanes' clock is already gated by group.

The top has no clock gate, so every one of its flip-flops and the whole of
its tree run on every cycle. The engine's gates sit at the leaves (lane
groups, shadows, the delay line, the energy flags). Engines are busy on
97.6% of cycles, so a gate above a whole engine would save at most 2.4% of
its clocked power.

Release 1.2: changes
--------------------

Every change below targets a row of the breakdown above. Each was judged
on a routed trial layout with sign-off's power check alone (``--only
power``), not at placement: the whole flow of a level takes about four
minutes here, and the check reads extracted parasitics, which placement
does not have. The top's steps count the engines at release 1.1's figure,
so they show the top's own cells; the engine's steps were measured over
the whole bench, before its window was corrected, and its final figure on
the walk. Each step of the top also carries the clock trim's variation
from one layout to the next (from 12 to 497 trim buffers, 0 to 4.3 mW).

+-------------------------------------+---------------------------------------+-------+----------------+
| change                              | row and gain                          | gates | after          |
+=====================================+=======================================+=======+================+
| top: crossbar command and survivor  | command band 1.36 to 0.04 mW,         | 8     | 151.97 mW      |
| bands behind their engine's valid   | survivor band 0.95 to 0.04 mW         |       | (from 154.80)  |
+-------------------------------------+---------------------------------------+-------+----------------+
| top: register file thresholds, table| thresholds 2.40 to 0.00 mW, table     | 20    | 148.05 mW      |
| port, link read data, pass counters | port and link data 0.67 to 0, pass    |       |                |
|                                     | counters 0.58 to 0.08 mW              |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+
| top: peak sorter windows, slot map, | held peaks 1.72 to 0.02 mW, slot map  | 12    | 140.84 mW      |
| stages and record                   | 0.83 to 0, stages and record 1.2 to   |       |                |
|                                     | 0.02 mW                               |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+
| top: result stream read-ahead words,| read-ahead 1.27 to 0, staging, result,| 9     | 136.25 mW      |
| staging, result and list port       | list port 1.29 to 0.01 mW; 32 mask    |       |                |
|                                     | flip-flops made one                   |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+
| top: scheduler job tables, windows, | scheduler 5.34 to 1.68 mW             | 29    | 131.43 mW      |
| command path, stream starts         |                                       |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+
| top: writer's bank pair registers   | writer 0.99 to 0.09 mW, mask unit     | 6     | 130.15 mW      |
| and count, mask unit's jump state   | 0.26 to 0.09 mW                       |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+
| top: scheduler's chunk start        | 0.55 to 0 mW                          | 4     | 129.30 mW      |
| pipeline                            |                                       |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+
| engine: energy stage's context,     | energy stage 3.05 to 0.68 mW, engine  | 10    | 15.67 mW (from |
| pipeline, bank read words, queue,   | clock tree 3.74 to 2.87 mW            |       | 18.91, whole   |
| addresses and transfers             |                                       |       | bench)         |
+-------------------------------------+---------------------------------------+-------+----------------+
| engine: command register at the     | command and take copies 0.71 to 0.25  | 1     | 15.18 mW       |
| pins, the take copy removed         | mW (73 flip-flops fewer)              |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+
| engine: pass settings, threshold    | 0.26 to 0.05 mW                       | 1     | 14.65 mW       |
| and group copies at the pass start  |                                       |       |                |
+-------------------------------------+---------------------------------------+-------+----------------+

The synthesized top fell from 23,221 to 17,852 cells, mostly enable
multiplexers that the gates replace, and the engine from 19,240 to 18,952.
The engine's core stays the one frozen with the RTL, which its netlist now
fills to 61.1% at the floorplan.

Rows examined and left alone:

* The sample banks' reads (34.4 mW). Every read is taken by an engine, as
  the activity shows, so a bank can only be read less if the engines read
  fewer chips, which is the function.
* The crossbar's bank output and engine registers, the stream counters and
  the delay line. They change on 97.6% of cycles. Gates on the stream
  counters were tried and saved 0.015 mW against 0.023 mW of their own.
* A gate above a whole engine. The engines are idle on 2.4% of the walk's
  cycles (229 of 9,499 for engine 0), worth at most 0.05 mW each.
* The lanes' sums and the delay line's shift (together 19.8 mW an engine on
  the walk). They carry the samples and sums of every busy cycle, and the
  lane groups and shadows are gated already.
* The sample FIFO's read word (about 0.15 mW), which is the destination of
  the FIFO's qualified crossing, and the AXI slave (0.30 mW), whose load
  conditions come straight from its ports.
* Cell sizes beyond what timing needs. Combinational cells draw 2.7 mW at
  the top and 6.7 mW in an engine, most of it in the lanes' adders, which
  sit on the accumulate loop. No sizing run was made.

Clock trees
-----------

The tree builder's default leaf buffer is ``buf_4``. A cluster of eight
clock pins is driven by a ``buf_2`` for less power: on the release 1.1 RTL
the top's clock network fell from 12.33 to 11.31 mW and an engine from
32.74 to 32.35 mW on the walk. ``buf_1`` leaves saved more in the engine
(31.76 mW) but broke its skew bound of 0.15 ns (0.158 ns), and ``buf_2``
trim buffers at the top broke the link's bound (0.154 ns against 0.15).

With the gates in place, the kit update's ECO moved the trees apart: the
gated branches reached 0.167 ns in the engine against its bound of 0.15
(0.149 ns frozen), and 0.304 ns (``core_clk``) and 0.160 ns (link) at the
top against 0.30 and 0.15. The top's clock trim was corrected and now runs
again in the top's ECO on the updated extraction. It had judged axi_clk's
root chain on arrivals from before its own lift of the early leaves, and
by the mean of the AXI registers' arrivals where the worst pair depends on
their middle. It now also lifts a leaf with a link partner that comes more
than 0.075 ns before the AXI registers' middle. A trial of the top's ECO
with the trim gave 0.248 ns and 0.145 ns.

The engine's ECO skew stayed open in the pending list through release
1.2's first run. Three attempts missed:

* Building the engine's tree to 0.10 ns held it at 0.131 ns frozen and
  0.122 ns after the ECO, but the deeper engine tree raised the top's
  insertion from 3.0 to 3.9 ns, and the top's trim then left ``core_clk``
  at 0.315 ns and the link at 0.188 ns (0.196 ns with three rounds of the
  lift, which pulled the link's early arrivals apart). The engine also drew
  28.88 mW against 27.81 mW on the walk.
* A lift of the engine's early leaves in its ECO, as at the top, closed
  the late spread to 0.135 ns but left the early spread at 0.164 ns.
* The tree builder's default leaves gave 0.176 ns already in the frozen
  engine.

Sign-off's timing of the ECO engine, which propagates the clock, passes
with this skew.

Release 1.2's whole run, on the final RTL (whose gates of reset registers
also open in reset), left the engine at 0.145 ns frozen and 0.156 ns after
the ECO, and the top over its bounds at both levels: ``core_clk`` 0.483 ns
frozen and 0.394 ns after the ECO, the link 0.277 and 0.198 ns. The trial
one RTL commit earlier had met them, so the trim does not yet hold the
final netlist's tree. Both items stood open in the pending list until
release 1.2's second run, which closed them with the tree sizing and the
measured trims of the clock trees record (Release 1.2: tree sizing and a
measured trim): 0.127 ns in the ECO engine, and at the top ``core_clk``
0.258 and 0.168 ns, the link 0.111 and 0.115 ns. Neither is in the pending
list now.

Release 1.2 results
-------------------

Sign-off's power check in release 1.2's whole runs (runs record on release
1.2), workload walk at the typical corner, each engine counted with its own
run on the walk:

+--------------------------------+------------+------------+------------+------------+
| figure                         | 1.1 frozen | 1.2 frozen | 1.1 ECO    | 1.2 ECO    |
+================================+============+============+============+============+
| engine                         | 32.74 mW   | 27.91 mW   | 33.70 mW   | 28.83 mW   |
+--------------------------------+------------+------------+------------+------------+
| top's own clock network        | 12.33 mW   | 5.25 mW    | 12.69 mW   | 6.28 mW    |
+--------------------------------+------------+------------+------------+------------+
| top's own sequential cells     | 29.46 mW   | 11.14 mW   | 29.75 mW   | 11.45 mW   |
+--------------------------------+------------+------------+------------+------------+
| top's own combinational cells  | 2.90 mW    | 2.72 mW    | 3.20 mW    | 2.98 mW    |
+--------------------------------+------------+------------+------------+------------+
| sample banks and other SRAMs   | 34.50 mW   | 34.53 mW   | 34.50 mW   | 34.53 mW   |
+--------------------------------+------------+------------+------------+------------+
| top (power_mw)                 | 210.1 mW   | 165.3 mW   | 214.9 mW   | 170.6 mW   |
+--------------------------------+------------+------------+------------+------------+
| goal (10% under release 1.1)   |            | 189.1 mW   |            | 193.4 mW   |
+--------------------------------+------------+------------+------------+------------+

The top is 21.3% under release 1.1 frozen and 20.6% after the ECO. The
release 1.1 column is computed as in The engines' window above. What
remains is mostly the function: the banks' reads (34.5 mW), the crossbar's
sample path (8.6 mW), and in each engine the lanes and the delay line.

On release 1.1's own basis, with each engine taken over the whole bench,
an engine of release 1.2 drew 14.34 mW (a power check alone on the frozen
engine of a trial build one RTL commit before the release, whose gates did
not yet open in reset), which would put the frozen top near 53.6 + 4 x
14.3 = 111 mW against the 139.3 mW that 10% under 154.8 mW would be. That
figure is an estimate and no goal rests on it.

Release 1.2's second run (runs/release.rst, Release 1.2, second run; same
RTL, clock and routing fixes of the first run's misses) gives 164.41 mW
frozen and 169.00 mW after the ECO, 21.7% and 21.4% under release 1.1 on
the walk, with the engines at 27.91 and 28.85 mW. The top's own clock
network falls from 5.25 to 4.43 mW frozen (6.28 to 4.65 mW after the ECO): the
trim now sizes the slow tree nets first and lifts 146 leaf nets, where the
first run's lifted 889 of 908 (clock trees record, Release 1.2: tree sizing
and a measured trim). The other rows are within 0.05 mW of the first run.

``make power-breakdown`` gives the units of each of the four runs in
``build/checks/power``.
