Plainsong-SRCH interface
========================

This document gives what is seen at the ports of ``srch_top`` and
``srch_engine``, the register map, the table and result formats, and the
outcome wherever two requests can meet on one address or resource. Every
port of both levels is driven by sg13g2_buf_4 and loads 20 fF.

The block comes in two speed grades, 125 MHz and 137.5 MHz, with the same
ports, registers and behaviour. Counts of cycles hold in both, and a figure
in time is given for each grade where the period moves it.

Top ports
---------

+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| port                  | dir | width | clock    | side  | function                                    |
+=======================+=====+=======+==========+=======+=============================================+
| ``core_clk``          | in  | 1     |          | south | core clock, 125 MHz or 137.5 MHz by grade   |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``core_rst_n``        | in  | 1     | async    | south | core reset, active low                      |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``axi_clk``           | in  | 1     |          | south | AXI clock, core clock divided by two        |
|                       |     |       |          |       | (62.5 MHz or 68.75 MHz by grade)            |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``axi_rst_n``         | in  | 1     | async    | south | AXI reset, active low                       |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``smp_clk``           | in  | 1     |          | west  | sample clock, 9.8304 MHz or slower, for a   |
|                       |     |       |          |       | fill and during a search alike. The         |
|                       |     |       |          |       | constraints time it at 101.725 ns           |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``smp_rst_n``         | in  | 1     | async    | west  | sample reset, active low                    |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``smp_data[15:0]``    | in  | 16    | smp_clk  | west  | one sample                                  |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``smp_valid``         | in  | 1     | smp_clk  | west  | ``smp_data`` holds a sample                 |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``smp_pn_roll``       | in  | 1     | smp_clk  | west  | this sample is the on-time one of phase 0   |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_awaddr[11:0]``| in  | 12    | axi_clk  | south | write address                               |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_awvalid``     | in  | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_awready``     | out | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_wdata[31:0]`` | in  | 32    | axi_clk  | south | write data                                  |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_wstrb[3:0]``  | in  | 4     | axi_clk  | south | byte strobes                                |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_wvalid``      | in  | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_wready``      | out | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_bresp[1:0]``  | out | 2     | axi_clk  | south | OKAY (0) or SLVERR (2)                      |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_bvalid``      | out | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_bready``      | in  | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_araddr[11:0]``| in  | 12    | axi_clk  | south | read address                                |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_arvalid``     | in  | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_arready``     | out | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_rdata[31:0]`` | out | 32    | axi_clk  | south | read data                                   |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_rresp[1:0]``  | out | 2     | axi_clk  | south | OKAY (0) or SLVERR (2)                      |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_rvalid``      | out | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``s_axi_rready``      | in  | 1     | axi_clk  | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``res_data[63:0]``    | out | 64    | core_clk | south | result word                                 |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``res_valid``         | out | 1     | core_clk | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``res_ready``         | in  | 1     | core_clk | south |                                             |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``scan_en``           | in  | 1     | static   | south | scan shift enable                           |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``test_mode``         | in  | 1     | static   | south | bypasses the reset synchronizers            |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``scan_in[19:0]``     | in  | 20    | shift    | south | chains 0-15 through engine e = chain / 4,   |
|                       |     |       |          |       | then top core_clk flip-flops; 16-17 core,   |
|                       |     |       |          |       | 18 AXI, 19 sample                           |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+
| ``scan_out[19:0]``    | out | 20    | shift    | south | the same chains' outputs                    |
+-----------------------+-----+-------+----------+-------+---------------------------------------------+

The AXI4-Lite slave has no AWPROT or ARPROT inputs; the block ignores
protection, so they are left at the interconnect.

Port timing budgets (functional mode) are 7.2 ns in and out on ``s_axi_*``
against axi_clk, 3.2 ns out on ``res_data`` and ``res_valid`` and 3.6 ns in
on ``res_ready`` against core_clk, and 45 ns in on the sample bus and strobe
against smp_clk. These budgets are the same in both speed grades. In scan
shift and scan capture every clock runs at 25 MHz in both grades and every
port has 16 ns in and out.

Sample input
~~~~~~~~~~~~

+--------------------+--------------------------------+
| bits of smp_data   | content                        |
+====================+================================+
| 3:0                | antenna 0, I                   |
+--------------------+--------------------------------+
| 7:4                | antenna 0, Q                   |
+--------------------+--------------------------------+
| 11:8               | antenna 1, I                   |
+--------------------+--------------------------------+
| 15:12              | antenna 1, Q                   |
+--------------------+--------------------------------+

Each field is 4-bit two's complement; -8 is taken as -7. ``smp_valid`` is
high for one cycle a sample, at most one cycle in two, and samples alternate
on time and late. ``smp_pn_roll`` is read only with ``smp_valid`` and marks
the on-time sample of phase 0. After ``smp_rst_n`` capture discards samples
until the first roll. A roll on a sample that capture expected to be late
restarts the pairing with that sample as on time.

Result stream
~~~~~~~~~~~~~

``res_data`` and ``res_valid`` follow the usual valid/ready rule: a word is
taken in a cycle in which both ``res_valid`` and ``res_ready`` are high, and
while ``res_valid`` is high and ``res_ready`` low the word stays unchanged.
Each closed window gives a header word followed by its peak words,
highest energy first.

+--------+----------------------------------------------------------+
| bits   | header word                                              |
+========+==========================================================+
| 63     | 1                                                        |
+--------+----------------------------------------------------------+
| 62:60  | number of peak words that follow (0 to 4)                |
+--------+----------------------------------------------------------+
| 59:52  | set-table entry                                          |
+--------+----------------------------------------------------------+
| 51:36  | window sequence number, counting windows opened since    |
|        | the core reset from 0, modulo 65536                      |
+--------+----------------------------------------------------------+
| 35:10  | 0                                                        |
+--------+----------------------------------------------------------+
| 9:0    | survivors: the window's hypotheses whose energy at the   |
|        | last dump of every one of its dwell stages was not below |
|        | that stage's threshold, 0 to ``n * LANES`` (744 at most  |
|        | with 24 lanes)                                           |
+--------+----------------------------------------------------------+

+--------+----------------------------------------------------------+
| bits   | peak word                                                |
+========+==========================================================+
| 63     | 0                                                        |
+--------+----------------------------------------------------------+
| 62:60  | rank, 0 for the strongest                                |
+--------+----------------------------------------------------------+
| 59:52  | set-table entry                                          |
+--------+----------------------------------------------------------+
| 51:44  | 0                                                        |
+--------+----------------------------------------------------------+
| 43:32  | hypothesis index ``h = chunk * LANES + lane``; the path  |
|        | delay is ``t + h / 2`` chips                             |
+--------+----------------------------------------------------------+
| 31:0   | energy                                                   |
+--------+----------------------------------------------------------+

The survivors are the set from which the peaks are chosen, so the peak
count is always the smaller of 4 and the survivor count. The firmware reads
the count to set THRESHOLD_A and THRESHOLD_N for a constant false-alarm
rate. A discarded window (see Resets) uses a sequence number too, its count
is dropped with it, and its rerun gets a new sequence number and counts
afresh.

The survivor count is the one change of release 1.4, made as an ECO on the
kit-updated top. The frozen design and release 1.3's kit-update ECO give 0
in bits 9:0, and are otherwise the same at every port and register.

Registers
---------

The register space is 4 KB. Registers are 32 bits wide. Address bits 1:0
are ignored, and ``s_axi_wstrb`` selects the bytes, in registers and in the
set table alike. A write with no strobe set changes nothing. A reserved address reads 0 and
ignores writes, and so do the unused bits of every register; a write to a
read-only register is ignored. All of these answer OKAY. Only an access cut
by a core reset answers SLVERR. After a walk with ONCE set, CTRL reads ONCE
alone. PASS_CYCLES grows by exactly 256 for every pass.

+---------------+------------------+------+-------+-----------------------------------------------+
| address       | name             | type | reset | fields                                        |
+===============+==================+======+=======+===============================================+
| 0x000         | CTRL             | RW   | 0     | [0] RUN: walk the set table. [1] ONCE: clear  |
|               |                  |      |       | RUN when the walk passes its last entry       |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x004         | STATUS           | RO   | 0     | [0] PHASE_VALID, [1] FILLED (4,096 chips      |
|               |                  |      |       | held), [2] BUSY (RUN set or a window open),   |
|               |                  |      |       | [3] RESULTS (result list not empty)           |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x008         | COUNT            | RW   | 0     | [8:0] entries walked, 0 to 256                |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x00C         | FILL             | RO   | 0     | [12:0] chips held, saturating at 4096. Keeps  |
|               |                  |      |       | its last value while PHASE_VALID is clear     |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x010         | WINDOWS          | RO   | 0     | [15:0] windows closed with a record           |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x014         | CONFIG           | RO   |       | [7:0] LANES, [11:8] SLOTS, [15:12] engines    |
|               |                  |      |       | (4), [18:16] peaks per window (4). SLOTS      |
|               |                  |      |       | reads 8                                       |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x018         | PASSES           | RO   | 0     | passes completed by all engines (wraps)       |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x01C         | PASS_CYCLES      | RO   | 0     | core cycles spent in those passes, from each  |
|               |                  |      |       | pass's first chip pair to its last (wraps)    |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x040 + 4s    | THRESHOLD_A[s]   | RW   | 0     | stage ``s`` (0 to 6) threshold, active set    |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x060 + 4s    | THRESHOLD_N[s]   | RW   | 0     | stage ``s`` (0 to 6) threshold, neighbour set |
+---------------+------------------+------+-------+-----------------------------------------------+
| 0x400 + 4i    | SET_TABLE[i]     | RW   |       | entry ``i``, 0 to 255 (SRAM, not reset)       |
+---------------+------------------+------+-------+-----------------------------------------------+

Set-table entry
~~~~~~~~~~~~~~~

+--------+--------------------------------------------------------------+
| bits   | field                                                        |
+========+==============================================================+
| 8:0    | pilot PN offset ``o``, in units of 64 chips                  |
+--------+--------------------------------------------------------------+
| 18:9   | window start ``t``, signed, in chips (-512 to 511)           |
+--------+--------------------------------------------------------------+
| 23:19  | chunks ``n`` (1 to 31)                                       |
+--------+--------------------------------------------------------------+
| 26:24  | dwell stages ``S`` (1 to 7)                                  |
+--------+--------------------------------------------------------------+
| 28:27  | coherent length: 0 for 128 chips, 1 for 256, 2 for 512       |
+--------+--------------------------------------------------------------+
| 29     | threshold set: 0 active (THRESHOLD_A), 1 neighbour           |
+--------+--------------------------------------------------------------+
| 30     | reserved: stored and read back, ignored by the scheduler     |
+--------+--------------------------------------------------------------+
| 31     | enable                                                       |
+--------+--------------------------------------------------------------+

An entry that is not enabled, or has ``n = 0``, ``S = 0`` or a coherent
length code of 3, opens no window and is passed over.

Engine ports
------------

All engine ports lie on its port edge, and every input and output is
registered at its pin. ``LANES`` and ``SLOTS`` are those of the package.

+-------------------------+-----+-------+------------------------------------------------+
| port                    | dir | width | function                                       |
+=========================+=====+=======+================================================+
| ``clk``                 | in  | 1     | core clock                                     |
+-------------------------+-----+-------+------------------------------------------------+
| ``rst_n``               | in  | 1     | reset, active low, asynchronous assertion      |
+-------------------------+-----+-------+------------------------------------------------+
| ``scan_en``             | in  | 1     | scan shift enable                              |
+-------------------------+-----+-------+------------------------------------------------+
| ``test_mode``           | in  | 1     | bypasses the reset synchronizer                |
+-------------------------+-----+-------+------------------------------------------------+
| ``scan_in[3:0]``        | in  | 4     | scan chain inputs                              |
+-------------------------+-----+-------+------------------------------------------------+
| ``scan_out[3:0]``       | out | 4     | scan chain outputs                             |
+-------------------------+-----+-------+------------------------------------------------+
| ``smp_valid``           | in  | 1     | ``smp_data`` holds the stream's next chip pair |
+-------------------------+-----+-------+------------------------------------------------+
| ``smp_data[63:0]``      | in  | 64    | even chip word in 31:0, odd chip word in 63:32 |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_valid``           | in  | 1     | one command, see below                         |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_ready``           | out | 1     | the engine's command register is empty         |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_state_i[14:0]``   | in  | 15    | I jump state                                   |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_pend_i``          | in  | 1     | I insertion pending                            |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_state_q[14:0]``   | in  | 15    | Q jump state                                   |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_pend_q``          | in  | 1     | Q insertion pending                            |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_slot[2:0]``       | in  | 3     | energy slot of the chunk                       |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_coh[1:0]``        | in  | 2     | 0: 128 chips, 1: 256, 2: 512                   |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_stage[2:0]``      | in  | 3     | stage of this pass, from 0                     |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_last``            | in  | 1     | this pass is the chunk's last stage            |
+-------------------------+-----+-------+------------------------------------------------+
| ``cmd_threshold[31:0]`` | in  | 32    | the stage's threshold                          |
+-------------------------+-----+-------+------------------------------------------------+
| ``pk_valid``            | out | 1     | one transfer                                   |
+-------------------------+-----+-------+------------------------------------------------+
| ``pk_ready``            | in  | 1     | the top grants transfers                       |
+-------------------------+-----+-------+------------------------------------------------+
| ``pk_end``              | out | 1     | closing transfer of the slot's chunk, no       |
|                         |     |       | survivor                                       |
+-------------------------+-----+-------+------------------------------------------------+
| ``pk_slot[2:0]``        | out | 3     | slot of the transfer                           |
+-------------------------+-----+-------+------------------------------------------------+
| ``pk_index[5:0]``       | out | 6     | lane of the survivor (0 with ``pk_end``)       |
+-------------------------+-----+-------+------------------------------------------------+
| ``pk_energy[31:0]``     | out | 32    | survivor's energy (0 with ``pk_end``)          |
+-------------------------+-----+-------+------------------------------------------------+

Both handshakes cross registers on each side, so neither is a same-cycle
valid/ready pair:

* ``cmd_valid`` high for one cycle is one command. The top sends a command
  only while it sees ``cmd_ready`` high, and after sending waits until it
  has seen ``cmd_ready`` low before it sends the next. The engine lowers
  ``cmd_ready`` when it takes a command and raises it when that command's
  pass starts.
* ``pk_valid`` high for one cycle is one transfer. The engine issues a
  transfer only in a cycle in which its registered copy of ``pk_ready`` is
  high, and the transfer leaves its ``pk_`` pins exactly four cycles later.
  The top raises the four engines' ``pk_ready`` one at a time, each for one
  cycle in four, so an engine sends at most one transfer every four cycles
  and transfers from different engines reach ``peak_sort`` in different
  cycles. The ``pk_`` fields are 0 while ``pk_valid`` is low.
* ``cmd_ready`` is low while the engine is in reset. A ``cmd_coh`` of 3 is
  taken as 512 chips; the scheduler never sends it.

Stream and passes
~~~~~~~~~~~~~~~~~

A chunk of ``S`` stages is one stream: ``256 * S + LANES / 4`` consecutive
cycles with ``smp_valid`` high, carrying chip pairs ``c0 / 2`` upwards. The
command of stage 0 is taken before the stream's first pair arrives, and the
command of stage ``s + 1`` after stage ``s`` has started. Pass ``s`` of the
stream correlates stream pairs ``256 * s`` to ``256 * s + 255 + LANES / 4``;
the pass after a stream ends is always the stage 0 of a new chunk, in a new
stream. ``smp_valid`` is low between streams for at least one cycle.

Where requests meet
-------------------

+--------------------------------------+----------------------------------------------------------+
| case                                 | outcome                                                  |
+======================================+==========================================================+
| AXI write to CTRL, COUNT or a        | takes effect for windows opened after it. An open        |
| threshold during a search            | window keeps its entry; each pass uses the threshold     |
|                                      | held when its command is issued                          |
+--------------------------------------+----------------------------------------------------------+
| AXI write to the set table in the    | the table's single port serves the scheduler first, and  |
| cycle of a scheduler read            | the AXI access a cycle later; the scheduler reads the    |
|                                      | old entry. An entry is read once, when its window opens  |
+--------------------------------------+----------------------------------------------------------+
| AXI read and write offered together  | the read is served first, then the write; each gets its  |
|                                      | own response. One access of each kind is outstanding     |
+--------------------------------------+----------------------------------------------------------+
| result list full                     | the window's record waits for room; survivors of the     |
|                                      | other open window are still sorted and counted, and no   |
|                                      | further window opens. Slots drain and free as usual,     |
|                                      | since neither ``pk_ready`` nor ``slot_free`` looks at    |
|                                      | the result list or ``res_ready``. Nothing is lost or     |
|                                      | changed, and the waiting record keeps its survivor count |
+--------------------------------------+----------------------------------------------------------+
| list written and read in one cycle   | the single port serves ``res_stream``'s read first; the  |
|                                      | record waits a cycle                                     |
+--------------------------------------+----------------------------------------------------------+
| the two ports of a sample bank       | never meet on one word: every stream keeps 16 chips      |
|                                      | from the writer at both ends (modulo 4,096)              |
+--------------------------------------+----------------------------------------------------------+
| two engines on one bank              | never: the rotation gives each engine its own bank pair  |
+--------------------------------------+----------------------------------------------------------+
| energy bank: dump against drain      | the dump has the bank; draining uses idle cycles only    |
+--------------------------------------+----------------------------------------------------------+
| survivors from several engines       | never in one cycle: each engine is granted one cycle in  |
|                                      | four; the sorted result does not depend on the order     |
+--------------------------------------+----------------------------------------------------------+
| two windows open at once             | each survivor counts only in the window whose chunk it   |
|                                      | belongs to, by the chunk's deal, whatever the order in   |
|                                      | which the two windows' survivors arrive                  |
+--------------------------------------+----------------------------------------------------------+
| a window opened on a tag just freed  | the new window counts only its own survivors, from 0: a  |
|                                      | tag is freed only once every chunk dealt to its old      |
|                                      | window has ended                                         |
+--------------------------------------+----------------------------------------------------------+
| core reset in mid-window             | the open windows and their counts are cleared and give   |
|                                      | no header; the first window after the reset counts from 0|
+--------------------------------------+----------------------------------------------------------+
| a window discarded in mid-count      | its count is dropped. The rerun counts its own survivors |
|                                      | from 0; transfers of the discarded run's chunks, which   |
|                                      | are dropped, never count                                 |
+--------------------------------------+----------------------------------------------------------+
| phase-valid clears while a window    | the window is not discarded: its record, sequence number |
| whose chunks have all ended waits    | and results are those computed before, and it leaves     |
| for room in the result list          | when there is room. A newer window that has ended while  |
|                                      | an older one still runs is discarded with it and rerun,  |
|                                      | so records keep the window order                         |
+--------------------------------------+----------------------------------------------------------+
| STATUS read while a record enters    | RESULTS is set two cycles after the list takes the       |
| the result list                      | record's first word, before BUSY can fall, so once BUSY  |
|                                      | has fallen every record of the walk is counted by        |
|                                      | RESULTS or is on the stream                              |
+--------------------------------------+----------------------------------------------------------+

Resets
------

+----------------+----------------------------------------------------------+--------------------------+
| reset          | what it does alone                                       | minimum length           |
+================+==========================================================+==========================+
| ``core_rst_n`` | clears the scheduler, mask unit, writer (phase-valid,    | 4 smp_clk cycles         |
|                | pointer, fill), crossbar, engines, ``peak_sort``,        | (407 ns in both grades)  |
|                | ``res_stream`` and the registers. Holds the FIFO in      |                          |
|                | reset. The AXI slave accepts no address or write data    |                          |
|                | while it lasts and answers an access that it had already |                          |
|                | accepted with SLVERR; that access never acts later.      |                          |
|                | ``res_valid`` is                                         |                          |
|                | low. The set table keeps its contents                    |                          |
+----------------+----------------------------------------------------------+--------------------------+
| ``axi_rst_n``  | clears the AXI protocol state only. The registers keep   | 4 axi_clk cycles (64 ns, |
|                | their values; a register access in flight either acts    | or 58.2 ns at 137.5 MHz) |
|                | whole or not at all, and gets no response                |                          |
+----------------+----------------------------------------------------------+--------------------------+
| ``smp_rst_n``  | clears capture, which waits for the next roll, and holds | 4 smp_clk cycles         |
|                | the FIFO in reset. The writer's phase-valid bit clears,  | (407 ns in both grades)  |
|                | so open windows are discarded and rerun once the buffer  |                          |
|                | holds enough chips again                                 |                          |
+----------------+----------------------------------------------------------+--------------------------+

Each minimum covers the slowest clock that the reset has to cross: the FIFO's
other side sees a reset through a two-stage synchronizer. Every reset is
released through a two-stage synchronizer in its own domain, so each port
takes its first transfer no earlier than the third edge of its clock after
the reset rises; an AXI address or write data offered in the first cycle
after the reset waits with its ready low and is then taken. No port accepts a transfer
while the logic behind it is in reset.

The flip-flops that cross between the AXI and core domains are the AXI
side's request, address, write data, strobes and read/write flag, and the
core side's acknowledge, read data and response. They, and the state that
drives their data and enables, are cleared by the fully synchronous copy of
their own domain's reset.


Register link and resets in detail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI side passes each access to ``regfile`` over a four-phase
request and acknowledge handshake on ordinary synchronous paths. The register
file acts on the core edge in the middle of an axi_clk cycle, so that the
AXI side always sees the acknowledge before a core reset can clear it. An
access answers OKAY once its acknowledge has been seen. An accepted access
without an acknowledge when the core reset is seen is answered SLVERR; it
has not acted and never acts later. Every access waiting at that moment is
answered at once, so a read and a write that wait together get their
SLVERR responses in the same axi_clk cycle. A write whose address was taken before
the core reset and whose data arrives afterwards is answered SLVERR too. A
register write acknowledged in the two core cycles after ``core_rst_n``
falls is answered OKAY and then overwritten by the reset, as if the write
had come just before it.

Only one write and one read are outstanding: AW and W are taken only while
no write response is pending, and AR only while no read response is
pending. A write to COUNT saturates at 256. A CTRL write in the same cycle
as the scheduler's clear of RUN wins, and if it leaves RUN set, the walk,
which has passed its last entry, starts again from entry 0. Clearing RUN stops the walk
before its next table read, and setting it again starts from entry 0. A
CTRL write that leaves RUN set does not restart the walk. With
ONCE set and COUNT at 0, RUN clears at once, even while both windows wait.
An entry that was read before RUN cleared is not dropped: if its window is
still waiting for phase-valid, it opens once phase-valid is set, and BUSY
stays set until it has closed. A host that wants nothing more after
clearing RUN waits for BUSY to fall and then reads the results.

The sample FIFO's two sides each take the AND of both domains' resets,
released through a synchronizer of their own. A roll-flagged word whose
phase the writer did not expect clears phase-valid and is not stored; the
next roll sets phase-valid again, and ``fill`` restarts at 1 with that roll's
chip, and that chip becomes chip 0, so w starts again.

When phase-valid clears, the scheduler discards the open windows as soon
as no stage-0 command is being issued. Chunks already committed to an
engine still run and drain, and their transfers are dropped. A chunk counts
as dealt to ``peak_sort`` when its stage-0 command is sent. Rerun windows
are reopened from the scheduler's copy of their entries, even when ONCE has
already cleared RUN.

The result stream can give a word every cycle for up to five words (one
record) from its read-ahead buffer; over a longer run the list's single
32-bit port gives one word every two cycles. That is a word every 8.0 ns
and then every 16.0 ns at 125 MHz, and every 7.272 ns and then every
14.544 ns at 137.5 MHz.
