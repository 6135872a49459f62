Plainsong-SRCH specification
============================

Plainsong-SRCH is the pilot searcher of a cdma2000 1x modem for 450 MHz
utility-telemetry terminals. It keeps the last 4,096 chips of dual-antenna
samples in a circular buffer, deals search windows from the active and
neighbour set table to four correlator engines, and reports the strongest
peaks of each window on a 64-bit result stream. It is built in IHP SG13G2 in
two speed grades, 125 MHz and, from release 1.5, 137.5 MHz (see Speed
grades), as a top level, ``srch_top``, holding four copies of one hardened
partition, ``srch_engine`` (instances ``u_engine0`` to ``u_engine3``). Ports,
registers and formats are given in the interface document; this document
gives the function, the pipeline, the floorplan, the clocking and the budgets
behind them.

Search function
---------------

Samples
~~~~~~~

The transceiver delivers two samples per chip (on time and late, half a chip
apart) at 1.2288 Mchip/s. Each 16-bit sample holds 4-bit two's complement I
and Q for two antennas. The sample code -8 is replaced by -7 when it is
captured, so every sample lies in -7 to +7 and no coherent sum can leave its
14-bit range (DR-14). The on-time sample that ``smp_pn_roll`` flags carries
short-code phase 0.

Capture pairs the on-time and late samples of one chip into a 32-bit chip
word (late sample in bits 31:16). The sample FIFO carries chip words and
their roll flag into the core clock, and the writer stores chip ``c`` in
bank ``c mod 8`` at address ``(c / 8) mod 512``. Chips are counted from the
roll-flagged chip that started the buffer, so in normal operation the
short-code phase of chip ``c`` is ``c mod 32768``. The writer keeps the count
of chips written, ``w`` (the index of the next chip), the phase of the
newest chip, and ``fill``, the number of chips held (saturating at 4,096).

Short codes
~~~~~~~~~~~

The I and Q short codes are those of the Physical Layer Standard for
cdma2000 Spread Spectrum Systems (3GPP2 C.S0002), forward link, section
"Quadrature Spreading". Their characteristic polynomials are

* ``P_I(x) = x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1``
* ``P_Q(x) = x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1``

and each period-32767 sequence gets one extra zero after its run of 14
zeros, for a period of 32,768 chips. Phase 0 is the chip after the 15 zeros.
A chip bit of 0 stands for +1 and a bit of 1 for -1.

We represent the generator state at phase ``p`` as the polynomial
``x^p mod P(x)`` (15 bits, bit ``j`` the coefficient of ``x^j``) together
with an insertion-pending bit. Let ``a(k)`` be the period-32767 sequence with
``a(-14) ... a(-1) = 0`` and ``a(0) = 1``. The output chip is the parity of
``state & MASK``, where bit ``j`` of ``MASK`` is ``a(j)``, so state ``x^k``
gives ``a(k)``. One step of the generator works as follows:

* with the pending bit set, the output is the inserted 0, the pending bit
  clears and the state stays;
* otherwise the output is ``parity(state & MASK)``, the state becomes
  ``state * x mod P(x)``, and the pending bit is set when the new state is 1.

The jump state for phase ``p`` is ``(x^p mod P(x), 0)`` for ``p`` below
32767, and ``(1, 1)`` for ``p = 32767`` (the inserted zero). The mask unit
computes ``x^p mod P(x)`` for both polynomials by square and multiply over
the 15 bits of ``p``. The I and Q pending bits are always equal, but both
are carried, as the plan has them (DR-8). The engine's PN generator takes
two steps a cycle, the first for the even code chip of a pair.

Windows, chunks and hypotheses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enabled set-table entry is one search window: a pilot PN offset ``o``
(in units of 64 chips), a start ``t`` (signed, in chips), a number of chunks
``n`` (1 to 31), a number of dwell stages ``S`` (1 to 7), a coherent length
``N`` (128, 256 or 512 chips) and a threshold set. Chunk ``j`` holds
hypotheses ``h = j * LANES + l`` for lanes ``l = 0 ... LANES-1``, and
hypothesis ``h`` stands for a path delay of ``t + h / 2`` chips against the
pilot's nominal timing. A window therefore covers ``n * LANES / 2`` chips.

Every chunk is one stream on one engine: ``S`` back-to-back passes of 512
chips over consecutive buffer chips, starting at chip ``c0``. Stage ``s`` of
the chunk is pass ``s`` of its stream. The code phase loaded for stage ``s``
is

``phi(s) = ph(c0) + 512 * s - 64 * o - t - j * LANES / 2   (mod 32768)``

where ``ph(c0)`` is the phase of chip ``c0``. Lane ``l`` correlates code
chip ``k`` of the pass (phase ``phi(s) + k``) with half-chip sample
``2 * (c0 + 512 * s + k) + l`` of the buffer, that is chip
``c0 + 512 * s + k + l / 2`` (integer division), on-time sample for even
``l`` and late for odd ``l``.

Despreading and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With code chips ``CI`` and ``CQ`` of +1 or -1 and a sample ``(I, Q)`` of one
antenna, each chip contributes ``I * CI + Q * CQ`` to the antenna's I sum and
``Q * CI - I * CQ`` to its Q sum (the sample times the conjugate code). A
lane keeps four 14-bit signed sums (I and Q for both antennas). After every
``N`` chips of a pass the sums are dumped: each is shifted right by two
(arithmetic, rounding towards minus infinity) to a 12-bit value, and the
lane restarts from zero. A pass of 512 chips has ``512 / N`` dumps.

Energy and sequential thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dump's energy is the sum of the squares of the four 12-bit values. The
partial energy ``E`` of a hypothesis is the sum of its dump energies over
all dumps of the chunk so far, counted from the first dump of stage 0, as an
unsigned 32-bit value. A full-scale sample against the code gives each
antenna a complex sum of magnitude at most ``14 * N`` (``3.5 * N`` after the shift,
1792 at 512 chips), so the largest total is ``7 * 2 * 1792^2 = 44,957,696``
and it never wraps. At the last dump of each
stage, a hypothesis that is still alive is dropped when ``E`` is below the
stage's threshold. A dropped hypothesis stays dropped. After the last stage
the alive hypotheses are the chunk's survivors, each with its final ``E``.

Dump ``d`` of a chunk, counted from its first stage, reads the partial
energy from energy bank ``d mod 2`` and writes the new one to the other
bank (DR-1); dump 0 reads nothing and starts from zero. The energy stage
takes one hypothesis a cycle, so a dump occupies ``LANES`` cycles plus the
pipeline, which the shortest coherent length of 128 chips (64 cycles)
allows for every ``LANES`` up to 56 (DR-2).

Peaks and results
~~~~~~~~~~~~~~~~~

For each window ``peak_sort`` keeps the four strongest survivors over all
its chunks, ordered by energy, highest first; of two equal energies the
lower hypothesis index comes first. When every chunk of the window has
ended, the window's record (a header and up to four peaks) is written to
the result list. Records leave in window order. A window without survivors
still gives its header, with a peak count of zero. From release 1.4 the
header also carries the window's survivor count, the number of its
hypotheses that passed every dwell stage (see Survivor count ECO).

Reference model
~~~~~~~~~~~~~~~

The reference model computes the survivors, their energies and the result
records from the buffer's chips, the set table, the thresholds and each
chunk's ``c0``. When the sample stream has stopped before a window starts,
every chunk of the window has the same ``c0``, the smallest even chip with
``c0 >= w - 4080`` and ``c0 >= w - fill``, and the model is exact for the
whole result stream. With samples arriving during a search, ``c0`` depends
on when each chunk starts, and the model is checked on the peaks' places.
The model gives each window's survivor count as well, and writes it into
the header only when asked to, so the frozen design's cases stay as they
are.

Data flow and pipeline
----------------------

Sample buffer and bank rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is eight two-port 512x32 banks. Port A takes the writer's chips
and port B is read by the engines. Chip pair ``q`` (chips ``2q`` and
``2q + 1``) lies in bank pair ``q mod 4`` (banks ``2(q mod 4)`` and
``2(q mod 4) + 1``) at address ``(q / 4) mod 512``. A free-running 2-bit
counter ``r`` gives engine ``e`` bank pair ``(e + r) mod 4`` in each cycle.
An engine streams chip pairs in ascending order, one a cycle, so once its
first pair matches its rotation slot the stream stays aligned and the four
engines never meet on a bank.

A chunk's stream starts at the smallest even chip ``c0`` with
``c0 >= w - 4096 + 16`` and ``c0 >= w - fill``, and is only started when its
last chip also lies at least 16 chips behind the writer,
``c0 + 512 * S + LANES / 2 <= w - 16`` (DR-10). The chunk is dealt, and
``c0`` chosen, while the engine's previous stream still has up to 48 pairs
to run, so that the jump state and the first command are ready when that
stream ends. An engine that is idle when it is dealt waits for the mask
unit instead, which computes the stage-0 jump states of engines dealt
together one after another, 17 cycles each, lowest engine first. The start
then waits for the previous stream to end, or for the command, and for up
to three cycles more, until the stream's first pair ``c0 / 2`` matches the
engine's slot. The longest delay from the choice of ``c0`` to the start is
82 core cycles: engine 3, dealt a cycle after the mask unit has taken a
later stage of engine 0, waits behind engines 1 and 2, its command is
picked after engine 0's, and it aligns for three cycles (the bench's runs
reach 78). At the specified sample rate (one chip every 102 core cycles)
the writer adds at most one chip in that time, so the bounds still hold at
the start with 14 chips to spare. The scheduler's own check allows two
chips between the writer count that sets ``c0``, four cycles before the
choice, and the start, which is 86 cycles at most. It therefore holds while
chips arrive at least 43.5 core cycles apart, a cycle of the sample FIFO's
synchronizer included. The block takes ``smp_clk`` at its rated 9.8304 MHz
or slower, for a fill and during a search. A stream is ``256 * S + LANES / 4``
pairs long, one a cycle without a gap. The extra ``LANES / 4`` pairs fill
the delay line for the upper lanes, so each stream costs ``LANES / 4``
cycles of fill and up to three of alignment.

A chunk never resumes after a hold. When a chunk cannot start (no free
engine, no free energy slot, or not enough chips), it waits, and starts
later as a new stream with a fresh ``c0`` and fresh bounds. Back-pressure
therefore can never leave a stream reading chips that the writer has since
replaced.

+-------+--------------------------------------------+----------------------------------+
| cycle | stage                                      | place                            |
+=======+============================================+==================================+
| 0     | address and read enable into the bank      | band, at the bank's pins         |
+-------+--------------------------------------------+----------------------------------+
| 1     | bank output register                       | beside the DOUT pins             |
+-------+--------------------------------------------+----------------------------------+
| 2     | crossbar register, 4:1 selection per engine| band, opposite the engine's gap  |
+-------+--------------------------------------------+----------------------------------+
| 3     | engine input register                      | engine, at its pins              |
+-------+--------------------------------------------+----------------------------------+
| 4     | delay line head, seen by the lanes         | engine                           |
+-------+--------------------------------------------+----------------------------------+

Bank read to lane input is four cycles, one under the bound of five.

Engine
~~~~~~

Each cycle every lane receives the same two I and Q code chips and the same
dump strobe. The PN chips and the dump strobe are registered again for each
group of eight lanes, launched a cycle earlier (DR-11), so no net fans out
to more than one group. The lane clocks are gated by groups of eight lanes.
Stage ``s - 1`` is thresholded while stage ``s`` already runs, so the drop
flags known at the start of stage ``s`` are those of stage ``s - 2``. Every
group therefore runs in stages 0 and 1, and from stage 2 on a group runs
only when one of its hypotheses survived stage ``s - 2``; all groups are
gated off while the engine is idle. The shadows capture on their own group
clock gates, on the last chip pair of each coherent interval, so lane
gating never reaches them. The energy stage still processes and writes a
dropped hypothesis, but its drop flag is sticky and the value is never
used.

The delay line holds ``I + Q`` and ``I - Q`` of each antenna (5 bits each)
rather than I and Q, so that a lane only swaps and negates them for each
code chip pair. The sums' adders take their operands with the sign bit
inverted, and the restart value ``-16 N mod 2^14`` removes that bias, so
the sums hold plain two's complement values. Datapath flip-flops have no
reset; control flip-flops do.

The engine holds one command ahead of the pass that is running. Commands
name the chunk's energy slot; a slot is ``LANES`` words of each energy bank,
and an engine has ``SLOTS = min(8, 256 / LANES)`` of them (two with the area
ECO's patch, see Area ECO). When the last stage of a chunk
has been thresholded, its slot drains: its survivors leave on ``pk_`` in
lane order, at most one every four cycles (the top grants
each engine one cycle in four) and only on cycles that the dumps leave idle,
followed by a closing transfer with ``pk_end`` set, which is sent even when
no hypothesis survived. The engine then frees the slot. A drain skips a
dropped lane in one cycle and waits for a grant before each transfer, so it
takes at least ``LANES + 1`` cycles, and about ``4 * (LANES + 1)`` while no
dump takes the banks. The next chunk's dumps stretch it, and the longest
drain at 24 lanes is 156 cycles (see Area ECO), still well inside one pass.
Finished slots wait for the drain in order. The pacing therefore only holds
slots; it never reaches the lanes, the shadows or the energy stage. Because
``peak_sort`` never meets two transfers in one cycle, it needs no input
queue.

Scheduler
~~~~~~~~~

The scheduler walks set-table entries 0 to ``COUNT - 1`` while ``CTRL.RUN``
is set, opening one window for each enabled entry. It deals the chunks of
the open window in order, each to the lowest-numbered engine whose previous
stream has ended and which has a free slot (lowest slot first), for all of
its stages (DR-3). At most two windows are open at once; a third waits until
the oldest closes. A window closes when the closing transfers of all its
chunks have reached ``peak_sort``. Each pass's command carries the jump
states that the mask unit computes from ``phi(s)``, the slot, the coherent
length, the stage, the last-stage flag and the stage's threshold, read from
the threshold registers when the command is issued.

The scheduler opens a window only while the writer's phase-valid bit is set
and enough chips are held for its first chunk. When phase-valid clears
(either reset, or a roll that does not match the expected phase), the
buffer's phases no longer hold. The scheduler then starts no further
stream, lets running streams end, discards the open windows (their
survivors are dropped and no record is written), and starts again with the
oldest of them, from its first chunk, once the buffer holds enough chips
again. A window whose chunks have all ended only waits for room in the
result list, so it is not discarded and its record leaves as computed. A
newer window that has ended while an older one still runs is discarded
with the older one and rerun after it, so records keep the window order.

Throughput
~~~~~~~~~~

One pass of ``LANES`` hypotheses over 512 chips takes 256 cycles from its
first chip pair at the lanes to its last; the testbench prints this mean as
``FIGURE pass_cycles``. Between chunks an engine spends ``LANES / 4``
cycles of fill and on average 1.5 of alignment, so with ``S`` stages the
sustained rate is ``(256 * S + LANES / 4 + 1.5) / S`` cycles a pass. With
``LANES = 24`` and four stages that is 257.9 cycles (DR-13). The bench
prints the measured rate over its whole workload.

Clocks, modes and resets
------------------------

+----------+-------------+------------+------------+--------+---------+-------------------------------------------+
| clock    | port        | func,      | func,      | shift  | capture | use                                       |
|          |             | 125 MHz    | 137.5 MHz  |        |         |                                           |
+==========+=============+============+============+========+=========+===========================================+
| core_clk | ``core_clk``| 8.0 ns     | 7.272 ns   | 40 ns  | 40 ns   | top logic, banks, engines (engine ``clk``)|
+----------+-------------+------------+------------+--------+---------+-------------------------------------------+
| axi_clk  | ``axi_clk`` | 16.0 ns    | 14.544 ns  | 40 ns  | 40 ns   | AXI4-Lite slave                           |
+----------+-------------+------------+------------+--------+---------+-------------------------------------------+
| smp_clk  | ``smp_clk`` | 101.725 ns | 101.725 ns | 40 ns  | 40 ns   | sample capture, FIFO write side           |
+----------+-------------+------------+------------+--------+---------+-------------------------------------------+

The three timed modes are ``func`` (``scan_en`` and ``test_mode`` low),
``shift`` (both high) and ``capture`` (``test_mode`` high, ``scan_en``
low), described under Scan and Scan capture.

``axi_clk`` is ``core_clk`` divided by two outside the block, with rising
edges aligned at our pins. It is timed together with ``core_clk``, so paths
between the two are ordinary synchronous paths. The divider's output can
reach its pin up to 150 ps before or after ``core_clk`` at any corner; the
chip must keep the two pins within that figure, and the constraints add it
to the setup and hold uncertainty between the two clocks. ``smp_clk`` is
asynchronous to both. The only asynchronous crossings are the sample FIFO
and the resets.

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its domain (``test_mode``
bypasses it). The flip-flops whose outputs cross between the AXI and core
domains (request, address, data, strobe and response) and all state that
drives their data or enables take a clear that passes both edges of their
domain's reset through two flip-flops without asynchronous clear, so an
asynchronous assertion in one domain can never reach the other half done
(DR-9).

The sample FIFO is held in reset while either side's reset is active, using
each reset synchronized into the other domain, so its pointers never
diverge. The writer's phase-valid bit is cleared by either reset and set by
the next roll-flagged chip word; until then nothing is stored and no
window opens (DR-5). Capture waits for a roll after its own reset.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

Every top register on ``core_clk`` has to be clocked together with the
engines' registers, which sit behind each engine's ``clk`` pin by the clock
tree delay that its timing view gives (about 1.2 ns at slow). The top's tree
therefore reaches the engine pins first and its own registers about that much
later, and its insertion is set by the engine, not by the die. Skew is taken
between two clock pins joined by a data path, comparing late arrival with late
and early with early, so that the on-chip variation derates are not counted
as skew. It is measured on the final layout at the slow and fast corners, in
every mode.

+----------------------------+----------+-----------------------------------------------------------+
| where                      | bound    | derivation                                                |
+============================+==========+===========================================================+
| engine registers against   | 0.30 ns  | The engine's port budgets (5.0 ns outside, 0.3 ns         |
| the top registers that     |          | minimum) count both sides from one clock arrival, so any  |
| drive ``smp_`` and ``cmd_``|          | skew comes out of the 0.3 ns minimum on one side of the   |
| or take ``pk_``            |          | boundary. Up to 0.30 ns keeps that minimum from going     |
|                            |          | below zero.                                               |
+----------------------------+----------+-----------------------------------------------------------+
| AXI registers against the  | 0.15 ns  | The 150 ps that the divider may put between the pins is   |
| core registers that they   |          | already in the uncertainty between the two clocks. We     |
| launch to or capture from  |          | allow the trees the same figure at the crossing, so that  |
|                            |          | the chip adds no more to a crossing than the divider does |
|                            |          | and the link's hold repair stays small.                   |
+----------------------------+----------+-----------------------------------------------------------+
| a sample bank's read clock | 0 ns     | The read leaves 0.48 ns at slow before skew (see Sizes    |
| against each of its output | later    | and margins), so the bank must never be clocked after its |
| registers                  |          | registers. Each read clock is taken 0.30 ns up its branch |
|                            |          | of the tree, the tree's own bound, so that the spread of  |
|                            |          | the tree cannot make it late. At 137.5 MHz the read needs |
|                            |          | more, and each bank's advance is planned on its own (see  |
|                            |          | Speed grades).                                            |
+----------------------------+----------+-----------------------------------------------------------+
| every clock's flip-flops   | 0.30 ns  | The widest figure above. The engine holds its own tree to |
| at the top                 |          | 0.15 ns.                                                  |
+----------------------------+----------+-----------------------------------------------------------+

For example, at slow a band register clocked at 3.20 ns that drives an engine
whose ``clk`` pin sees the clock at 1.79 ns, with 1.17 ns of clock tree delay
in the view, is 0.24 ns late against the engine's registers, inside its bound.

Clock gating
~~~~~~~~~~~~

A register that holds its value on most cycles sits behind a clock gate
opened by the condition on which it loads, so its clock pin, and the part
of the tree below the gate, only toggle when it loads. Each gate is a
``srch_clock_gate`` (the latch gate ``sg13g2_slgcp_1``) whose test enable
is ``scan_en``, so every gate passes the clock in scan shift. A gate's
enable is computed from flip-flops of its own clock, or from the AXI
link's registers on ``axi_clk``, which is timed with ``core_clk``. No gate
changes what is seen at a port, at an engine's pins or in a register that
AXI reads, in any cycle. A gated register whose value is not used between
two loads may hold an older value than before (for example the crossbar's
survivor fields while ``pk_valid`` is low), and a register with a
synchronous clear has the clear in its gate's enable. Every valid, ready,
count, pointer and SRAM enable either stays on the free clock or sits
behind a gate whose enable holds its own next change (the engine's
transfer valids open their own gate), because a flag behind a gate that
opens only when the flag is set would never fall. Registers that change on
most busy cycles stay on the free clock: the sample path (bank output,
crossbar and engine input registers), the stream counters, the delay
line's shift (already gated by the stream), the lanes' sums and the PN
registers.

The gate of every register with an asynchronous reset also opens while
that reset is asserted. The reset clears such a register whatever its
clock does, but a simulation that starts with the reset already low sees
no reset edge, and the register took its reset value only at a clock edge;
the queue tail of the energy stage once stayed at a random value that way
and lost the drains.

The gates in the AXI link's cone (the link read data and the set-table
port) take their enables only from the link state that is cleared
synchronously (DR-9), so an asynchronous reset can never cut a gated clock
pulse there. The thresholds' gates open on a write and on the core reset,
which clears the thresholds itself.

In the engine, the lane groups, their shadows, the delay line and the
energy flags were gated from the start. The energy stage and the port and
pass registers are gated as well:

+----------------------------------+------------------------------------------------+
| registers                        | gate opens on                                  |
+==================================+================================================+
| energy context of a dump         | the dump load                                  |
+----------------------------------+------------------------------------------------+
| read value, pipeline stage 1 to 3| the valid of the stage before                  |
| (partial sums, square, sum)      |                                                |
+----------------------------------+------------------------------------------------+
| read word of each energy bank    | a read of that bank in the cycle before        |
+----------------------------------+------------------------------------------------+
| survivor queue                   | a push                                         |
+----------------------------------+------------------------------------------------+
| bank address                     | a bank access or a drain issue                 |
+----------------------------------+------------------------------------------------+
| transfer pipeline and ``pk_``    | an issue, a transfer in flight or ``pk_valid`` |
| port registers                   | (so the fields return to 0 after a transfer);  |
|                                  | the port registers also clear at reset         |
+----------------------------------+------------------------------------------------+
| command register                 | the register empty, or a pass start; it takes  |
|                                  | the command pins itself on ``cmd_valid``       |
+----------------------------------+------------------------------------------------+
| pass settings, threshold, group  | a pass start                                   |
| mask and restart bias copies     |                                                |
+----------------------------------+------------------------------------------------+

The command register used to take the command one cycle after a port
register that loaded on every cycle. It now is the port register of the
command fields. A command can only arrive while the register is empty,
because the top sends one only after it has seen ``cmd_ready`` high and
the engine raises ``cmd_ready`` only once the register is free, so the
gate is always open when ``cmd_valid`` is high. The dump's context (slot,
first and last flags, bank, stage and threshold) loads at the dump load,
so the last dump's compare, which runs up to about 30 cycles into the next
pass, keeps its own stage's threshold while the pass copies take the next
command's at its start. The lane groups' restart bias is computed from the
command register at the pass start, not from the pass copies, so it takes
the new pass's coherent length.

At the top, every unit but the sample capture and FIFO has gates:

+----------------------------------+------------------------------------------------+
| registers                        | gate opens on                                  |
+==================================+================================================+
| crossbar command band, one gate  | that engine's ``cmd_valid``                    |
| an engine                        |                                                |
+----------------------------------+------------------------------------------------+
| crossbar survivor band, one gate | that engine's ``pk_valid`` at the band's input |
| an engine                        |                                                |
+----------------------------------+------------------------------------------------+
| each threshold register          | a write to it                                  |
+----------------------------------+------------------------------------------------+
| set-table port (address, word,   | a table access, and the read word in the cycle |
| read word)                       | that it leaves the macro; the DR-9 clear       |
+----------------------------------+------------------------------------------------+
| link read data                   | every register read that the register file     |
|                                  | acts on, an AXI table read's word, the DR-9    |
|                                  | clear                                          |
+----------------------------------+------------------------------------------------+
| pass counters                    | a pass end, and a carry into the upper part    |
+----------------------------------+------------------------------------------------+
| each window's held peaks and its | the window's opening or an insert for it; the  |
| entry, sequence and chunk count, | count of ended chunks and the open and dropped |
| and from release 1.4 its         | flags stay on the free clock                   |
| survivor count                   |                                                |
+----------------------------------+------------------------------------------------+
| peak sorter slot map, one gate an| a deal to that engine                          |
| engine                           |                                                |
+----------------------------------+------------------------------------------------+
| peak sorter stages 0 to 3, record| the valid of the stage before, a record word;  |
|                                  | stage 0 takes the one band whose valid is high |
+----------------------------------+------------------------------------------------+
| each read-ahead word of the      | a push into it; the staging and result words   |
| result stream                    | with their own loads, the list port with an    |
|                                  | access                                         |
+----------------------------------+------------------------------------------------+
| scheduler job fields, one gate   | the deal to that engine, the choice of ``c0``, |
| an engine for each load          | the phase step of a grant, the jump state from |
|                                  | the mask unit                                  |
+----------------------------------+------------------------------------------------+
| scheduler windows, issue and     | a table word, a window's opening and deals, a  |
| command registers, stream starts | pick, an issue, a stream's start               |
+----------------------------------+------------------------------------------------+
| writer's bank pair registers and | a store into that pair, a stored chip          |
| chip count                       |                                                |
+----------------------------------+------------------------------------------------+
| mask unit's exponent and states  | a request, until done                          |
+----------------------------------+------------------------------------------------+

Gates are not put where their load condition holds on most cycles, since
the gate's own clock pin then costs as much as it saves. The stream
counters run on 97% of cycles and were tried with gates that saved less
than they cost. A gate above a whole engine would stop the clock on at most
2.4% of cycles, the engines' idle share on the workload walk.

Scan
~~~~

The block is full scan, one clock domain per chain, with every clock gate
passing the clock while ``scan_en`` is high. ``test_mode`` bypasses the
reset synchronizers. There are 20 chains on the top's scan pins, and
release 1.3 balances the 18 on core_clk:

+-------------+------------------------------------------------+-----------+------------------------+
| chains      | path                                           | clock     | flip-flops (1.3)       |
+=============+================================================+===========+========================+
| 0 to 15     | engine ``e = chain / 4``, its chain            | core_clk  | 1,168 or 1,169         |
|             | ``chain mod 4``, then about 153 of the top's   |           | (1,016 or 1,015 in the |
|             | core_clk flip-flops                            |           | engine)                |
+-------------+------------------------------------------------+-----------+------------------------+
| 16, 17      | the rest of the top's core_clk flip-flops      | core_clk  | 1,168 each             |
+-------------+------------------------------------------------+-----------+------------------------+
| 18          | the AXI slave                                  | axi_clk   | 115                    |
+-------------+------------------------------------------------+-----------+------------------------+
| 19          | sample capture and the FIFO's write side       | smp_clk   | 355                    |
+-------------+------------------------------------------------+-----------+------------------------+

The balance is the core_clk flip-flops over the 18 core_clk chains. At
freeze 1.2 each engine's chains hold 1,016, 1,016, 1,016 and 1,015
flip-flops, 16,252 in the four engines, and the top has 4,786 on core_clk,
so the balance is 21,038 / 18 = 1,168.8.
The placement stage counts both on the netlist it stitches and gives each
chain 1,168 or 1,169. Before release 1.3 the top's core_clk flip-flops sat
on chains 16 and 17 alone, 2,393 each, and a pattern load took twice as
long as the balance allows. A pattern load at 25 MHz now takes 1,169
cycles, 46.8 us.

We keep the engine partition and its four chains as they are, so the four
instances stay one layout, and the scan pins and chain count stay too. The
only place left for the extra length is behind each engine's ``scan_out``
at the top, so chains 0 to 15 go on there. Each such chain takes its share
from the region that its engine pin faces: the chains take turns, and each
takes the free flip-flop nearest its end, with a step away from its top
``scan_out`` pin (all scan pins are on the south edge under the south-east
region) counted twice. The shares come first from the crossbar band in
front of each engine's gap and then from the east column, and chains 16
and 17 take what is left, in two strips ordered from their ``scan_in``
pins. A chain never ends on a synchronizer's first stage: where one would,
the last other flip-flop of the chain moves to its end.

Each of the 16 hops from an engine's last flip-flop to the top's first one
passes from the engine's own tree, behind its ``clk`` pin, into the top's
tree. No lock-up latch is used. The stage after the tree repairs hold in
shift, and the hold slack of every hop is read from sign-off's shift
timing at the fast corner by ``make check-top-scan-hops``, which fails on
a missing hop or one below zero. The kit update's ECO swaps no flip-flop,
so it keeps the chains and their order. The survivor count ECO adds 20
core_clk flip-flops, each ahead of a flip-flop of its own clock gate on
the shortest chain within 200 um of the nearest such flip-flop. Chains 4,
6, 9 and 17 then hold 1,171, 1,175, 1,174 and 1,175, against a balance of
21,058 / 18 = 1,169.9, and a pattern load takes 1,175 cycles, 47.0 us.

Scan capture
~~~~~~~~~~~~

A capture cycle has ``test_mode`` high and ``scan_en`` low, with every
clock at the tester's 25 MHz as in shift. The tester pulses core_clk and
axi_clk together, with rising edges aligned as in functional use, and
pulses smp_clk in a capture cycle of its own, never with the other two.

- Between core_clk and axi_clk every path is an ordinary synchronous path,
  timed at 40 ns with the same added uncertainty (0.40 ns setup, 0.20 ns
  hold) as in functional mode.
- The sample FIFO's crossings (Gray pointers, FIFO words, and the resets
  held across it) keep their functional bounds of 8 ns, so a layout that
  meets capture never widens them. Since smp_clk never pulses in the same
  cycle as core_clk, a capture never takes a value that the other side
  launched in that cycle.
- ``test_mode`` takes each reset port past its synchronizers to every
  clear pin, as in shift. A pattern may hold a reset high or change it,
  but only in a tester cycle in which no clock pulses, so no removal or
  hold check applies. The constraints bound each reset port's tree to
  16 ns at the top, the port budget of the tester modes, and the engine
  bounds ``rst_n`` to its clear pins to 4 ns more, so a change settles
  within 20 ns of the 40 ns cycle.
- Each clock gate's test enable is low, so a gate passes the clock only
  where its functional enable is high, and those enables are timed into
  the gates as in functional mode.
- The SRAMs are not bypassed and are on no chain. They are clocked with
  core_clk and see their functional enables and addresses from the scan
  flip-flops, so a capture can write a bank, and the bank and table output
  registers take whatever the macro returns. Patterns treat the macros'
  outputs as unknown.

``constraints/top/capture.sdc`` and ``constraints/engine/capture.sdc``
hold this mode. Every port has the 16 ns budget of the tester modes, and
the exceptions are those of functional mode with the reset bound of shift.

Floorplan
---------

The die is a 1.4:1 landscape rectangle of at most 7 mm2, sized at RTL
freeze from the measured engine area at 62% utilization. The first outline
from the requirements' estimates is 3,000 by 2,140 um.

::

   +-----------------------+-----------------------+--------+--------+
   | engine 0 (MX)         | engine 1 (R180)       | sched, | keep-  |
   | ports on south edge   | ports on south edge   | mask,  | out    |
   |                       |                       | set    |        |
   +-----------------------+-----------------------+--------+--------+
   |bank 0 (R0)| |  bank 2  | |  bank 4  |   |  bank 6  |  upper row  |
   |=== crossbar band: capture, FIFO, writer, bank registers, xbar ===|
   |bank 1 (MX)| |  bank 3  | |  bank 5  |   |  bank 7  |  lower row  |
   +-----------------------+-----------------------+-----------------+
   | engine 2 (R0)         | engine 3 (MY)         | AXI, regfile,   |
   | ports on north edge   | ports on north edge   | peak sort,      |
   |                       |                       | result list     |
   +-----------------------+-----------------------+-----------------+

Bank pair ``p`` is stacked in one column, so its output register sits in the
band between its two banks. A bank blocks Metal1 to Metal4, so each engine
reaches the band through a gap of at least 60 um between banks under its
port group (DR-7); engines 1 and 3 are mirrored in x so that one abstract
serves all four. The row's spare width lies in one gap between banks 4 and
6, beside the east column, and in a 60 um strip at the core's east edge.
These carry the east column's wires to the band and between its two halves,
which only Metal2 and Metal4 can take past a bank. Channels between engines,
the only partitions, are at most 40 um. Each engine row stands 50 um from its
bank row, because the east column's wires turn out of the east gap in that
channel beside the corners of engines 1 and 3, and 40 um overflowed there.

The top's logic is placed by region. The scheduler, the mask unit and the
register file, each with the logic in front of its registers, fill the
north-east half of the east column beside the set table; the peak sorter
(all but its stage 0), the result stream and the AXI slave the south-east
half beside the result list. The sample path sits at the band's west end
by its pins, and each SRAM's registers in a strip along its pin edge. The
core reset synchronizer stands in the middle of the band, and the core
reset and ``scan_en`` each get one buffer for every region before their
trees are built, so that only those nets cross a bank row. The
north-east keep-out, a square of a fifth of the die's short side for the
chip's process monitor, has no cells and no routing below TopMetal1. Sample
pins are on the west edge at the band's height, AXI and result pins on the
south edge under the south-east region.

Inside an engine the port registers and the delay line run along the port
edge, the lanes fill the middle, and the two energy banks lie along the far
edge with their pins facing the energy stage.

Power
-----

The engine signals on Metal1 to Metal4 and has its grid on Metal5 and
TopMetal1, with its supply pins on TopMetal1 and Metal5 straps across its
SRAMs. The top signals on Metal1 to Metal5 and has its grid on TopMetal1 and
TopMetal2, with Metal5 straps only over the banks, and joins each engine
from TopMetal2 to its TopMetal1 pins. The 3% static drop per rail is shared
as 2.0% inside the engine and 1.0% at the top.

Sizes and margins
-----------------

LANES is 24. The first synthesis gave about 620 cells and 12,700 um2 (with
scan flip-flops) a lane, and an engine of 19,088 cells at 24 lanes. At 32
lanes, the value nearest the planned 25,000 cells, the die would pass 7 mm2
once the bank gaps are wide enough to route, so the rule of DR-6 takes 24,
the largest value that fits. An engine has 4,134 flip-flops and ``SLOTS`` is
8. The area ECO levels have two slots (see Area ECO).

+------------------------------+------------------------------------------------------------+
| size                         | value and derivation                                       |
+==============================+============================================================+
| engine area                  | (408,625 um2 of cells with scan twins + 98,977 um2 of      |
|                              | energy banks) / 0.62 = 0.819 mm2 of core, 1,144.8 x        |
|                              | 718.2 um; die 1,154.4 x 733.3 um                           |
+------------------------------+------------------------------------------------------------+
| die                          | set by the bank row ``[bank][gap][bank][gap][bank][east    |
|                              | gap][bank][edge]`` with 100 um gaps under the port groups  |
|                              | and 108 um of east gap and edge: 3,126.24 um wide,         |
|                              | 2,233.98 um high (1.399:1), 6.984 mm2. Banks 0 to 4 stand  |
|                              | at the core's west edge, which widens the east gap to      |
|                              | 89 um beside a 60 um edge strip                            |
+------------------------------+------------------------------------------------------------+
| crossbar band                | what the height leaves after two engines, two bank rows    |
|                              | and two 37 um spaces: 230.1 um                             |
+------------------------------+------------------------------------------------------------+
| keep-out                     | a fifth of 2,233.98 um: a 446.8 um square                  |
+------------------------------+------------------------------------------------------------+
| bank read                    | 6.93 ns from the clock to DOUT with OCV into a register at |
|                              | the pins, 0.34 ns of setup and 0.25 ns of uncertainty,     |
|                              | which leaves 0.48 ns before clock skew                     |
+------------------------------+------------------------------------------------------------+
| SRAM input hold              | 1.03 ns at slow and 0.40 ns at fast on data and mask, 0.85 |
|                              | and 0.34 ns on the address, so each SRAM input needs two   |
|                              | or three delay cells after the clock tree                  |
+------------------------------+------------------------------------------------------------+
| engine ports                 | 5.0 ns of input and output delay against ``clk``: the top's|
|                              | band register and about 0.5 mm of wire take 5 ns, which    |
|                              | leaves 2.75 ns inside the engine after the uncertainty for |
|                              | the pin buffer and the pin register. The minimum delay of  |
|                              | 0.3 ns is the band register's clock-to-output              |
+------------------------------+------------------------------------------------------------+
| PN and dump fan-out          | one registered copy for each of the three groups of eight  |
|                              | lanes, so no data net drives more than 9 pins before       |
|                              | repair and 8 after                                         |
+------------------------------+------------------------------------------------------------+
| bank read to lane input      | four cycles, one under the bound of five                   |
+------------------------------+------------------------------------------------------------+
| pass and sustained rate      | 256 cycles a pass, and ``(1,024 + 6 + 1.5) / 4 = 257.9``   |
|                              | cycles a pass sustained at four stages                     |
+------------------------------+------------------------------------------------------------+

RTL freeze
----------

The RTL is frozen at commit 29e9fd8. Every later change to rtl/ needs a
reason from a report, a review or a failing test, given in its commit.
Coverage over all bench runs was then 99.3% of lines and 98.9% of branches
in the engine and 98.8% and 98.3% at the top.

+-------------------------+-----------------------------------------------------------+
| measured at freeze      | value                                                     |
+=========================+===========================================================+
| engine                  | 19,238 cells as synthesized, 4,134 flip-flops; 441,964 um2|
|                         | of cells in the final layout and 98,977 um2 of energy     |
|                         | banks, in a core of 823,574 um2 (61.7% at the floorplan,  |
|                         | 65.2% in the final layout)                                |
+-------------------------+-----------------------------------------------------------+
| engine outline          | 1,156.32 x 733.32 um (0.848 mm2), from 62% of the core at |
|                         | the floorplan                                             |
+-------------------------+-----------------------------------------------------------+
| top                     | 23,221 cells as synthesized, 5,310 flip-flops             |
+-------------------------+-----------------------------------------------------------+
| die                     | 3,126.24 x 2,233.98 um, 6.984 mm2, 1.399:1                |
+-------------------------+-----------------------------------------------------------+

Release 1.2 froze the RTL again at commit d57dc80, after the clock gates
of the section Clock gating. Each change was made for a row of the power
breakdown of release 1.1 (power record), and no change alters what is seen
at a port or an AXI register:

+-------------------------------+--------------------------------------------+--------------------------+
| change                        | row of the breakdown                       | level                    |
+===============================+============================================+==========================+
| gates on the energy stage's   | energy stage (3.05 mW), registers clocked  | engine                   |
| context, pipeline, read words,| on every cycle whose bits change on few    |                          |
| queue, addresses, transfers   |                                            |                          |
+-------------------------------+--------------------------------------------+--------------------------+
| command register at the pins, | port and pass registers (1.79 mW), four    | engine                   |
| take copy removed; gated pass | 32-bit threshold copies                    |                          |
| settings                      |                                            |                          |
+-------------------------------+--------------------------------------------+--------------------------+
| gates in every unit but the   | sequential (29.45 mW) and clock network    | top                      |
| sample capture and FIFO       | (12.33 mW); 4,007 flip-flops clocked on    |                          |
|                               | every cycle whose bits change on under 5%  |                          |
+-------------------------------+--------------------------------------------+--------------------------+
| assertions on the band valids | review findings CG-2 and CG-6              | both                     |
| and the idle survivor port    |                                            |                          |
+-------------------------------+--------------------------------------------+--------------------------+
| gates open during reset, the  | gate-level runs from a random start (see   | both                     |
| queue tail on the free clock  | Clock gating)                              |                          |
+-------------------------------+--------------------------------------------+--------------------------+
| read-ahead words as a packed  | keeps the gated words out of a memory with | top                      |
| vector                        | four write clocks, which the mutant prover |                          |
|                               | of sign-off cannot read                    |                          |
+-------------------------------+--------------------------------------------+--------------------------+

+-------------------------+-----------------------------------------------------------+
| measured at freeze 1.2  | value                                                     |
+=========================+===========================================================+
| engine                  | 18,952 cells as synthesized, 4,063 flip-flops, 27 clock   |
|                         | gates; the core of freeze 1.1, filled to 61.1% at the     |
|                         | floorplan                                                 |
+-------------------------+-----------------------------------------------------------+
| top                     | 17,852 cells as synthesized, 5,256 flip-flops, 88 clock   |
|                         | gates                                                     |
+-------------------------+-----------------------------------------------------------+
| coverage                | engine 99.3% of lines and 98.9% of branches, top 98.9%    |
|                         | and 98.4%                                                 |
+-------------------------+-----------------------------------------------------------+

Release 1.3 changed no RTL. Its fix of the core reset's slow recovery
paths, the top's worst paths in both runs of release 1.2, is in the
placement stage, because the cause lay in how the reset's buffer tree was
built and placed, not in the logic (release 1.3 run record, The core
reset).

Release 1.4 leaves rtl/ as frozen too. Its one change, the survivor count,
is a patch in eco/ on ``peak_sort`` that the build applies to a copy (see
Survivor count ECO), so the frozen design and its kit update still build
from rtl/ unchanged.

Survivor count ECO
------------------

The firmware sets the dwell thresholds (THRESHOLD_A and THRESHOLD_N) for a
constant false-alarm rate, and for that it needs, for every closed window,
the number of hypotheses that passed every dwell stage. Only the four
strongest reach the result stream, so release 1.4 adds the count to bits
9:0 of the header word (interface, Result stream). Nothing else changes at
the ports, in the registers or in the engines.

The change comes after release 1.3 signed off the kit update at both
levels, and the database that goes to the chip is the kit-updated top. It
is therefore a functional ECO on that top's routed database. Outline, pins,
macro placement and the engine partition stay exactly as they are, and the
engine is not touched.

In ``peak_sort`` each window tag gets a 10-bit count on the window's own
gated clock. It is cleared when the window opens and counts one for every
survivor inserted into the window, the same event that may change its
peaks. The header takes the count of the window whose record is written.
That is 20 flip-flops, an incrementer and a clear for each tag, and a
selection in front of the ten low header bits, which held 0 before.

The frozen RTL, the frozen and kit-update scripts and the cases in
tests/cases stay as they are, so the build still makes release 1.3's four
levels unchanged. The RTL change and the testbench change are patches in
eco/ that the build applies to copies of rtl/ and tb/ in its own folder.
The ECO's cases come from the reference model with the count switched on,
written into the build folder. The testbench change checks every header of
every run against the model's count and against its peak words.

The ECO is a stage of its own on the kit-updated top's routed database:

1. ``peak_sort`` alone is synthesized from the patched RTL, without the
   cells that the kit update bans.
2. Its registers whose next state differs from the frozen module's, and the
   new ones, take their fan-in cones from that netlist, down to registers
   and module inputs. The new cells are placed in free sites near their
   fan-in and fan-out, other cells move only where legalization must, and
   the gates that no longer drive anything are removed.
3. Each new flip-flop becomes a scan flip-flop on the chain of its
   neighbourhood, next to its nearest chain neighbour, and hangs on the
   nearest leaf of its clock gate's tree.
4. An incremental route follows, with hold, slew and antennas repaired.

Module inputs do not pull the new cells in placement, since their drivers
lie in other units. New flip-flops go to the shortest chain near them, as
the Scan section says, and the stage walks every chain again into its own
stitch report, which the scan shift and hop checks of this level read.

The ECO has its own sign-off configuration with the top's locked limits and
a frozen table against the kit-updated top, and its own run record
(survivor count ECO record).

Area ECO
--------

The area ECO, planned as release 1.6 and deferred, gives each engine two
energy slots instead of eight. No level that is built now carries it, and
its patches and stages run at 5a39145. The count
used to follow the banks, ``SLOTS = min(8, 256 / LANES)``, but the deal rule
never lets an engine hold more than two, and a monitor over the twelve bench
runs saw no engine dealt a slot above 1. Slots 2 to 7 are therefore logic
that nothing uses. The function and the pass time stay as they are.

An engine holds a slot from the deal of a chunk until the chunk's closing
transfer reaches ``peak_sort``. The scheduler deals to an engine only once
its running chunk A has sent every command and its stream has at most
``LEAD = 48`` pairs left (``engine_free``). A holds one slot, so two are
enough if the chunk before it, Z, has freed its slot by then.

The drain sends a survivor only on a cycle with the permission in which no
dump uses the banks (``bank_busy`` covers both banks), and the closing
transfer needs the permission alone. The permission is the grant of
``peak_sort``, which is not an arbiter. Its two-bit counter steps every
cycle from reset, and the one-hot decode is registered onto ``pk_ready``,
so each engine is granted exactly one cycle in four whether or not any
engine has a transfer. No port input changes that pace.

The slowest case has every lane of Z surviving and A with one stage of
128-chip intervals. A is then the shortest stream (262 pairs), so the next
deal comes earliest, and its dumps take the banks every 64 cycles, each for
27 cycles (24 hypotheses read, the last written three cycles later). We
count from the cycle in which Z's last dump loads, which is that of its
last pair at the engine, with ``a`` the 0 to 3 cycles that A waits for its
rotation slot:

+-------------------+------------------------------------------------------------+
| cycle             | event                                                      |
+===================+============================================================+
| 0                 | Z's last dump loads, and its hypotheses hold the banks     |
|                   | until cycle 28                                             |
+-------------------+------------------------------------------------------------+
| 32                | the drain starts, two cycles after the last flag turns     |
+-------------------+------------------------------------------------------------+
| 2 + a             | A's first pair, after 1 + a idle cycles                    |
+-------------------+------------------------------------------------------------+
| 71 + a, 135 + a,  | A's dumps load, each holding the banks from 2 to 28 cycles |
| 199 + a           | after its load                                             |
+-------------------+------------------------------------------------------------+
| 183 at most       | the 24th survivor is sent. Before the three dumps the      |
|                   | drain has 41 + a, 37 and 37 free cycles, with at least 10, |
|                   | 9 and 9 grants                                             |
+-------------------+------------------------------------------------------------+
| 187               | the closing transfer, at the next grant                    |
+-------------------+------------------------------------------------------------+
| 195               | the slot reads free in the scheduler (``pk_`` pins at 191, |
|                   | then the band register, stage 0 and ``slot_free``)         |
+-------------------+------------------------------------------------------------+
| 211 + a           | A has 48 pairs left, the earliest next deal                |
+-------------------+------------------------------------------------------------+

In the worst case (``a = 0`` and the latest grant phase) the slot is free at
cycle 195, 16 cycles before the earliest deal at 211. The other phases leave
17 to 27 cycles. More stages or longer intervals in A only add time or free
bank cycles, and an engine that was idle at its deal starts A later still.
The longest drain therefore lasts 156 cycles, from cycle 32 to the closing
transfer at 187. By the same rule the chunk before Z is free by A's deal, 52
cycles before Z's last dump, so Z's drain never waits in the queue. The
counts are cycles and hold in both grades.

The bench runs reach different margins. The 744-survivor window of the
``misc`` run (31 one-stage chunks at 128 chips, every threshold at 0) runs
this case back to back on every engine, but one ``c0`` serves the whole
window, so each next chunk waits a cycle for its rotation slot (``a = 1``)
and the margin is 18 or 20 cycles. The 16-cycle case shows only in the
``backpressure`` run, where no chunk waits. Where a chunk does wait, the
least margin at its deal is 17 cycles.

The 16 cycles also set the limits of the count. ``LEAD`` can grow to 64
pairs at most, and the count holds for 24 lanes (and 16). At 32 lanes a dump
keeps the banks for 35 of every 64 cycles and the drain outlasts a one-stage
stream, so ``SLOTS`` must be derived again if ``LANES`` changes.

A full result list holds no slot, because ``pk_ready`` does not look at the
list or at ``res_ready`` and the sorter never stalls. A deal can still
happen while a record waits for room. The younger window's remaining chunks
are dealt as usual, since ``deal_win_go`` looks only at the windows' states
and next chunks. No third window opens, because a tag is freed only once its
record is written (``win_closed``).

If both slots of an engine were busy when the deal rule would take it,
``engine_free`` would stay low for that engine, and the chunk would go to
the next free engine or wait. Nothing is lost, but the engine idles between
streams. The pass time stays at 256 cycles (``pass_cycles``) and the
sustained rate rises. For example, a trial build with one slot an engine,
in which every deal waits for the running chunk's own drain, gave
``sustained_pass_cycles`` 290 in the workload run against 264, with
``pass_cycles`` at 256. The scheduler's assertion ``deal_finds_slot`` fires
for each engine that the deal rule would take while both its slots are busy
(4,004 times in that run, and never in the twelve two-slot runs). It is on
in every bench run of the area levels, and a run in which it fires has
failed whatever its last line says, because the bench's own verdict counts
only the bench's checks.

The energy banks stay the 256x32 single-port macros that the requirements
fix. The kit's shallower macros are larger, 52,621 um2 for the 64x32
two-port and 50,489 um2 for the 64x64 single-port against 49,488 um2 for
the 256x32. Two slots of ``LANES = 24`` words use words 0 to 47 of each
bank, and words 48 to 255 are never addressed.

Every port keeps its width, so the outline, the pins and the pin order stay
as they are. The upper two bits of the slot code go unused on the command
and survivor ports, and CONFIG reads the new count (interface, Engine ports
and Registers). The logic that goes is:

* In each engine, the drop flags of slots 2 to 7 (6 x 24 flip-flops) with
  their six clock gates and selects, and entries 2 to 7 of the drain queue.
* At the top, the slot map of ``peak_sort`` for slots 2 to 7 (4 engines x 6
  slots x 6 bits) and its lookup, and the scheduler's busy bits for slots 2
  to 7 with its lowest-slot select.

Cell counts come from synthesis and are recorded with the ECO's runs.

The change is built like the survivor count ECO. rtl/ stays as frozen, and
the build applies the ECO's RTL patch after the survivor count patch to its
copies. The bench's copy expects CONFIG.SLOTS at 2 and runs an engine case
of two chunks, one a slot, which the model writes for two slots.

At 125 MHz the change is an ECO on the shipped levels. ``srch_engine_area``
is the kit-updated engine, changed once for all four instances, and
``srch_top_area`` is the survivor count top with four ``srch_engine_area``
and the changes in ``peak_sort`` and the scheduler. Outlines, pins, pin
order and macro places stay as they are, and no banned cell is used. Each
removed flip-flop is taken out of its scan chain. The core_clk chains must
stay within 3% of their balance, and the balance falls with every flip-flop
removed, so any chain that the removal leaves outside it is stitched again,
even one that lost none.

At 137.5 MHz the grade is built again from synthesis with the patch, as in
Speed grades (Implementation), so the removed logic is never placed and the
ordinary stages stitch the chains.

Speed grades
------------

From release 1.5 the block is built in two speed grades of one function,
125 MHz and 137.5 MHz. The faster grade is for terminals that search more
neighbours per wake-up. One pass of 256 cycles takes 1.862 us there
instead of 2.048 us, so a wake-up of the same length covers 10% more
passes. Elsewhere in this document a figure in time is that of the 125 MHz
grade.

+------------+--------------+--------------+--------------+----------------------+
| grade      | ``core_clk`` | ``axi_clk``  | ``smp_clk``  | scan shift and       |
|            |              |              |              | capture              |
+============+==============+==============+==============+======================+
| 125 MHz    | 8.0 ns       | 16.0 ns      | 101.725 ns   | 40 ns, every clock   |
+------------+--------------+--------------+--------------+----------------------+
| 137.5 MHz  | 7.272 ns     | 14.544 ns    | 101.725 ns   | 40 ns, every clock   |
+------------+--------------+--------------+--------------+----------------------+

In both grades ``axi_clk`` is ``core_clk`` divided by two outside the block,
with rising edges aligned at our pins and within 150 ps of each other, and
``smp_clk`` is the transceiver's clock.

Implementation
~~~~~~~~~~~~~~

Both grades take one implementation, laid out again at both levels from
synthesis and closed at 137.5 MHz. Its RTL is rtl/ with the survivor count
ECO's patch and the port fixes' patch applied to a copy, so rtl/ stays
frozen. Both levels are laid out in the kit as updated:

* synthesis and every later stage that adds cells leave out the four cells
  that the kit update bans (sg13g2_mux4_1, sg13g2_a221oi_1, sg13g2_xnor2_1
  and sg13g2_dlygate4sd3_1);
* extraction and sign-off read the updated technology view and RC rules
  that the build's kit update script writes (12% more capacitance per unit
  length on Metal1 to Metal5), at all three corners, with the technology
  LEF's resistance on every via.

The outline, the pins and the pin order are those of the kit-updated
levels. The sign-off configurations ``srch_engine_137p5mhz`` and
``srch_top_137p5mhz`` judge the layout at 137.5 MHz, and
``srch_engine_125mhz`` and ``srch_top_125mhz`` judge the same databases at
125 MHz with that grade's limits and constraints. The frozen engine and top
and both kit-update levels stay as they are, as the base of the ECOs.
Because the layout starts from synthesis, the survivor count's 20
flip-flops and the port fixes' 34 are placed, clocked and stitched by the
ordinary stages.

Port budgets
~~~~~~~~~~~~

The chip's budgets are absolute times, so they stay as they are at 125 MHz.
What a budget leaves inside the block is the period less the budget and the
0.25 ns of setup uncertainty. The scan ports only hold still in functional
mode and keep a quarter of their clock's period outside, as at 125 MHz, so
theirs is the one budget that moves.

+--------------------------------+------------+------------------+-----------------+-----------------+
| ports                          | clock      | budget           | inside, 125 MHz | inside, 137.5   |
|                                |            |                  |                 | MHz             |
+================================+============+==================+=================+=================+
| ``s_axi_*``, in and out        | axi_clk    | 7.2 ns           | 8.55 ns         | 7.094 ns        |
+--------------------------------+------------+------------------+-----------------+-----------------+
| ``res_data``, ``res_valid``,   | core_clk   | 3.2 ns           | 4.55 ns         | 3.822 ns        |
| out                            |            |                  |                 |                 |
+--------------------------------+------------+------------------+-----------------+-----------------+
| ``res_ready``, in              | core_clk   | 3.6 ns           | 4.15 ns         | 3.422 ns        |
+--------------------------------+------------+------------------+-----------------+-----------------+
| ``smp_data``, ``smp_valid``,   | smp_clk    | 45 ns            | 56.475 ns       | 56.475 ns       |
| ``smp_pn_roll``, in            |            |                  |                 |                 |
+--------------------------------+------------+------------------+-----------------+-----------------+
| scan ports of chains 0 to 17,  | core_clk   | a quarter        | 5.75 ns         | 5.204 ns        |
| functional mode                |            | period, 2.0 and  |                 |                 |
|                                |            | 1.818 ns         |                 |                 |
+--------------------------------+------------+------------------+-----------------+-----------------+
| scan ports of chain 18,        | axi_clk    | a quarter        | 11.75 ns        | 10.658 ns       |
| functional mode                |            | period, 4.0 and  |                 |                 |
|                                |            | 3.636 ns         |                 |                 |
+--------------------------------+------------+------------------+-----------------+-----------------+
| scan ports of chain 19,        | smp_clk    | a quarter        | 76.04 ns        | 76.04 ns        |
| functional mode                |            | period, 25.43 ns |                 |                 |
+--------------------------------+------------+------------------+-----------------+-----------------+
| every port, scan shift and     | 40 ns      | 16 ns            | 23.75 ns        | 23.75 ns        |
| capture                        |            |                  |                 |                 |
+--------------------------------+------------+------------------+-----------------+-----------------+

The least is left to ``res_ready``, 7.272 - 3.6 - 0.25 = 3.422 ns against
4.15 ns at 125 MHz.

The top's side of each engine path is its band register and about 0.5 mm
of wire, which the period does not shorten. The grade therefore keeps the
5.0 ns of input and output delay outside every engine port, with the
minimum of 0.3 ns, and the engine keeps 7.272 - 5.0 - 0.25 = 2.022 ns inside
for its pin buffer and pin register, against 2.75 ns at 125 MHz. The skew
bound between the engines and the band follows from the minimum and stays
0.30 ns.

Bank read
~~~~~~~~~

The read of a sample bank into its output register does not fit the shorter
period as it stands. With 6.93 ns from the clock to DOUT with OCV (6.60 ns
at 61.6 ps of clock slew and 10 fF, the bank's working point, where the
Budgets row's 6.56 ns is the table's smallest index pair), 0.34 ns of setup
and 0.25 ns of uncertainty (Sizes and margins), it leaves
8.0 - 6.93 - 0.34 - 0.25 = +0.48 ns before skew and wire at 8.0 ns, and
7.272 - 6.93 - 0.34 - 0.25 = -0.248 ns at 7.272 ns. Each bank's read clock
(``B_CLK``) must therefore be advanced on its branch of the tree, ahead of
its output registers' clock, by at least 0.248 ns plus the bank's own DOUT
wire and skew.

At 8.0 ns the read clocks were moved 0.31 to 0.38 ns up their branches
(top clock record), and the worst read, bank 7's in release 1.3's frozen
top, had +0.594 ns (release record, Release 1.3). The period takes 0.728 ns
from every read, so the same tree would leave that bank at -0.134 ns, and
its advance has to grow to about 0.44 to 0.51 ns plus the target slack.

The grade plans the advance for each bank after the clock tree is built,
from the timed read paths. A bank's advance is the target slack less the
bank's read slack before the advance. It is bounded by the read-data hold
at the output registers at the fast corner, and by the setup of the address
and enable paths into the read port, whose registers are clocked with the
output registers and so lose what the read clock gains. From the kit's
Liberty files at their smallest index pair:

+----------------------------+--------------------------------------------------------------+
| figure                     | value and table point                                        |
+============================+==============================================================+
| clock to DOUT, fast,       | 2.353 ns, cell_fall of RM_IHPSG13_2P_512x32_c2_bm_bist at    |
| earliest                   | fast_1p32V_m55C, 4 ps of clock slew and 0.8 fF (2.387 ns     |
|                            | rising). 2.235 ns with the 5% early derate                   |
+----------------------------+--------------------------------------------------------------+
| hold of an output          | -0.095 ns, D of sg13g2_sdfrbpq_1 at fast_1p32V_m40C, fall    |
| register, fast             | arc at 18.6 ps on D and on CLK (-0.100 ns rising)            |
+----------------------------+--------------------------------------------------------------+
| advance that the hold      | 2.235 + 0.095 - 0.05 = 2.28 ns at fast, with 0.05 ns of hold |
| allows                     | uncertainty, before any delay is added                       |
+----------------------------+--------------------------------------------------------------+
| setup at the read port,    | B_ADDR -0.593 ns, B_REN +0.126 ns, B_MEN +0.458 ns, the fall |
| slow                       | arcs at 8 ps on the pin and on B_CLK (rising -0.737, -0.077  |
|                            | and +0.322 ns), slow_1p08V_125C                              |
+----------------------------+--------------------------------------------------------------+

The read port's enable drives both B_MEN and B_REN, so the enable's setup
is B_MEN's. What the setup leaves for the launching register's clock to
output, its wire and the read clock's advance is the period less the setup
and the 0.25 ns of uncertainty:

+------------+------------------+------------------+------------------+
| pin        | setup, slow      | left at 8.0 ns   | left at 7.272 ns |
+============+==================+==================+==================+
| B_ADDR     | -0.593 ns        | 8.343 ns         | 7.615 ns         |
+------------+------------------+------------------+------------------+
| B_REN      | +0.126 ns        | 7.624 ns         | 6.896 ns         |
+------------+------------------+------------------+------------------+
| B_MEN      | +0.458 ns        | 7.292 ns         | 6.564 ns         |
+------------+------------------+------------------+------------------+

Neither bound is close. Tree delays at fast are about 0.4 of those at slow
(the read clocks' -0.232 ns at slow were -0.097 ns at fast in the top clock
record), so the 2.28 ns that the hold allows at fast stands for more than
5 ns at slow. With 1 ns of advance the enable still has 5.56 ns for a
register that sits at the bank's pins. The advance also adds to the hold
margin of the read address and enable at the macro (0.34 ns of address hold
at fast), so those inputs need fewer delay cells. The read clock's new net
must still meet the macro's clock slew limit, 0.595 ns at slow and 0.38 ns
at fast.

The write clocks (``A_CLK``) stay balanced with the write registers, so the
writes lose nothing. The skew bounds stay 0.30 ns for ``core_clk`` and
0.15 ns for the link. The single-port macros (set table, result list and
the energy banks) read in 5.179 ns at slow at the two-port figure's working
point, 5.44 ns with OCV, which leaves 7.272 - 5.44 - 0.34 - 0.25 = 1.24 ns
before skew and wire (1.97 ns at 8.0 ns), so they need no advance.

Figures that move with the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counts of cycles are the same in both grades. Every figure that this
document or the interface gives in time, or that follows from one, is given
here at both:

+--------------------------------+----------------------+--------------------+--------------------+
| figure (section)               | set by               | 125 MHz            | 137.5 MHz          |
+================================+======================+====================+====================+
| pass (Throughput)              | 256 cycles           | 2.048 us           | 1.862 us           |
+--------------------------------+----------------------+--------------------+--------------------+
| sustained pass at four stages  | 257.9 cycles         | 2.063 us, about    | 1.875 us, about    |
| and 24 lanes (Throughput)      |                      | 484,700 passes a   | 533,300 passes a   |
|                                |                      | second an engine   | second an engine   |
+--------------------------------+----------------------+--------------------+--------------------+
| bank read to lane input        | four cycles, bound   | 32 ns, bound 40 ns | 29.09 ns, bound    |
| (Sample buffer and bank        | of five              |                    | 36.36 ns           |
| rotation)                      |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| rated chip interval in core    | 813.8 ns, 8 smp_clk  | 102 (101.7)        | 112 (111.9)        |
| cycles (Sample buffer and bank | cycles               |                    |                    |
| rotation)                      |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| fastest chip rate that the     | one chip every 43.5  | 348 ns a chip      | 316.3 ns a chip    |
| start check allows while a     | core cycles: two     |                    |                    |
| search runs (Sample buffer and | chips in 86 cycles,  |                    |                    |
| bank rotation)                 | 82 of them from      |                    |                    |
|                                | ``c0`` to the start  |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| drain of a slot at 24 lanes,   | 156 cycles           | 1.25 us            | 1.13 us            |
| longest (Engine)               |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| reset trees to their           | one core period      | 8.0 ns             | 7.272 ns           |
| synchronizers, sample FIFO's   |                      |                    |                    |
| pointer, word and reset        |                      |                    |                    |
| crossings (functional mode and |                      |                    |                    |
| Scan capture)                  |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| ``core_rst_n`` and             | 4 smp_clk cycles     | 407 ns             | 407 ns             |
| ``smp_rst_n``, minimum length  |                      |                    |                    |
| (interface, Resets)            |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| ``axi_rst_n``, minimum length  | 4 axi_clk cycles     | 64 ns              | 58.2 ns            |
| (interface, Resets)            |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| result stream, a record and a  | one word a cycle for | 8.0 ns a word,     | 7.272 ns a word,   |
| longer run (interface)         | up to five words,    | then 16.0 ns       | then 14.544 ns     |
|                                | then one every two   |                    |                    |
|                                | cycles               |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| engine ports inside (Sizes and | period less 5.25 ns  | 2.75 ns            | 2.022 ns           |
| margins)                       |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+
| bank read before skew (Sizes   | period less 7.52 ns  | +0.48 ns           | -0.248 ns          |
| and margins)                   |                      |                    |                    |
+--------------------------------+----------------------+--------------------+--------------------+

At 112 core cycles a chip the writer still adds at most one chip while a
chunk is dealt and aligned, so the start bounds of DR-10 hold as before.

Each reset's minimum length covers the slowest clock that the reset has to
cross (interface, Resets). For the core and sample resets that is smp_clk,
which the core reset reaches through the sample FIFO's write-side
synchronizer and which is the sample reset's own, so their four smp_clk
cycles are the same in both grades. The AXI reset's minimum is four axi_clk
cycles and shrinks with the period. No minimum length is a count of core
cycles.

Power at 137.5 MHz
~~~~~~~~~~~~~~~~~~

Nearly all of the block's power is dynamic (leakage was 0.02% of the total
in the power record), and the frequency alone raises it by 137.5 / 125, that
is 10%. On release 1.4's 170.00 mW at the top that alone would come to about
187.0 mW, and on the kit-updated engine's 28.85 mW to about 31.7 mW. The
release records the measured figures of both levels beside these, divided
by cause (the frequency and what the new layout changes). There is no power
goal at this grade.

Scan at 137.5 MHz
~~~~~~~~~~~~~~~~~

Scan is as at 125 MHz, with release 1.3's scheme (Scan, Scan capture). The
20 chains run as the Scan section's table gives them, and the placement
stage stitches the grade's own netlists with the 18 core_clk chains within
3% of their balance. The hold of the 16 hops between the engine and top
chains is checked in shift at the fast corner, capture is timed at both
levels, and the final netlists are shifted in the simulator. The scan
clocks stay at 25 MHz in shift and capture, so a pattern load still takes
40 ns for each flip-flop of the longest chain.

Budgets
-------

+------------------------+-----------------------------------------------------------+
| item                   | budget                                                    |
+========================+===========================================================+
| bank read              | clock to DOUT 6.56 ns at slow, 6.89 ns with 5% OCV; the   |
|                        | output register sits at the pins and the bank's clock     |
|                        | arrives no later than the register's                      |
+------------------------+-----------------------------------------------------------+
| SRAM input hold        | data and mask 1.03 ns at slow and 0.40 ns at fast (DR-12),|
|                        | address 0.85 and 0.34 ns; A_DLY and B_DLY are tied to 1   |
+------------------------+-----------------------------------------------------------+
| core to AXI            | 150 ps of pin skew added to the inter-clock uncertainty   |
+------------------------+-----------------------------------------------------------+
| PN and dump fan-out    | one registered copy for each group of eight lanes         |
+------------------------+-----------------------------------------------------------+
| partition ports        | every engine input and output registered at its pin       |
+------------------------+-----------------------------------------------------------+
