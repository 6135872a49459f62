Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below was fixed in the plan and stays open until its test or run passes. A
second reading of the plan added the findings R2-1 to R2-6. The bench runs
are named by their ``+test=`` argument.

+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| case  | severity | failing case                             | fix                                        | test or run                  |
+=======+==========+==========================================+============================================+==============================+
| DR-1  | high     | At 128-chip coherent length a pass dumps | Swap at every dump: dump ``d`` reads bank  | bench ``coherent``           |
|       |          | four times, and swapping the energy      | ``d mod 2`` and writes the other, the      |                              |
|       |          | banks once a stage overwrote dump 1 with | threshold at the stage's last dump         |                              |
|       |          | dump 2                                   |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-2  | high     | Two hypotheses a cycle need two reads    | One hypothesis a cycle, read one bank and  | bench ``coherent``, engine   |
|       |          | and two writes of a single-port bank     | write the other; 128 chips is the shortest | assertion on the shadows     |
|       |          |                                          | coherent length                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-3  | high     | A chunk's second stage could land on an  | A chunk stays on one engine for all its    | bench ``deal``               |
|       |          | engine that does not hold its partial    | stages, in one stream; ``cmd_`` names the  |                              |
|       |          | energies                                 | slot                                       |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-4  | high     | Result back-pressure stalled the energy  | Survivors stay in their slot and drain on  | bench ``backpressure``       |
|       |          | stage, and the next dump overwrote the   | idle bank cycles; back-pressure only holds |                              |
|       |          | shadows                                  | slots                                      |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-5  | high     | A core reset alone lost the short-code   | Phase-valid bit, cleared by either reset   | bench ``core_reset``         |
|       |          | phase until the next roll                | and set by the next roll                   |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-6  | high     | 48 lanes did not fit the outline         | LANES from the first synthesis, nearest    | first synthesis and          |
|       |          |                                          | 25,000 cells while the outline stays       | placement record             |
|       |          |                                          | within 7 mm2                               |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-7  | high     | Two engines' ports could not reach the   | Engines 1 and 3 mirrored in x, banks       | top global route, floorplan  |
|       |          | band between the banks                   | spaced with a gap under each port group    | check in CI                  |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-8  | medium   | Phases 32767 and 0 share one 15-bit jump | Insertion-pending bit for each polynomial  | bench ``insertion``          |
|       |          | state                                    | in the jump state and in ``cmd_``          |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-9  | medium   | An asynchronous reset could cut an       | Crossing flip-flops take a fully           | bench ``axi_reset``,         |
|       |          | AXI-to-core transfer in half             | synchronous clear                          | ``crossing``                 |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-10 | medium   | The write-pointer guard ignored the lap  | Both ends of every stream checked modulo   | bank wrapper assertion in    |
|       |          | of 4,096 chips                           | 4,096 at its start                         | every run                    |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-11 | medium   | The dump strobe and PN chips fan out to  | A registered copy for each group of eight  | placed engine's fan-out      |
|       |          | thousands of pins                        | lanes, launched a cycle earlier            | report                       |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-12 | low      | SRAM data hold was budgeted with the     | Budget 1.03 ns slow and 0.40 ns fast on    | hold on every SRAM input in  |
|       |          | address figures                          | data and mask                              | the first full pass          |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-13 | low      | The sustained rate is below one pass per | The goal stays on the pass time; the rate  | bench ``workload``           |
|       |          | 256 cycles                               | is derived and measured                    |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| DR-14 | low      | A full-scale 512-chip sum reaches +8192  | Sample code -8 is taken as -7 at capture   | bench ``insertion``          |
|       |          |                                          |                                            | (full-scale case)            |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| R2-1  | high     | A chunk held at a pass boundary resumed  | A chunk is one stream of all its stages;   | bench ``backpressure``       |
|       |          | after a long hold on chips the writer    | a held chunk starts later as a new stream  | (long hold, live samples)    |
|       |          | had replaced                             | with fresh bounds                          |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| R2-2  | medium   | The synchronous clear made from an       | The crossing flip-flops and their driving  | bench ``axi_reset``,         |
|       |          | asynchronously asserted reset still      | state are cleared by a copy of the reset   | ``crossing``                 |
|       |          | changed inside the setup window          | that passes both edges through two         |                              |
|       |          |                                          | flip-flops                                 |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| R2-3  | high     | ``pk_`` could not show that a chunk had  | ``pk_slot`` on every transfer and a        | bench ``deal``               |
|       |          | ended, nor which chunk a survivor        | closing ``pk_end`` transfer for every      | (empty last chunk)           |
|       |          | belonged to                              | chunk                                      |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| R2-4  | medium   | A sample reset during a window gave the  | Discard the open windows and rerun them    | bench ``smp_reset``          |
|       |          | remaining chunks the wrong code phase    | from their first chunk once the buffer     |                              |
|       |          |                                          | holds enough chips                         |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| R2-5  | medium   | Skew between the core and AXI clock pins | 150 ps of pin skew specified and added to  | constraints, sign-off timing |
|       |          | was in no budget                         | the inter-clock uncertainty                |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| R2-6  | medium   | An AXI access accepted when the core is  | Such an access is answered SLVERR and      | bench ``core_reset``         |
|       |          | reset had no defined outcome             | withdrawn before the core leaves reset     |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+

Status
------

The status below is from the whole sign-off runs of both levels, whose
bench runs all pass, and from the routed layouts of both levels.

+-------+-------------------------------------------------------------------------+
| case  | status                                                                  |
+=======+=========================================================================+
| DR-1  | passes: every survivor's energy of the 128- and 256-chip cases equals   |
|       | the model's                                                             |
+-------+-------------------------------------------------------------------------+
| DR-2  | passes at LANES = 24 with the shadow assertion in every run. The bench  |
|       | cannot change LANES, so the largest LANES was covered only by a unit    |
|       | simulation of the engine at 56 lanes outside the bench                  |
+-------+-------------------------------------------------------------------------+
| DR-3  | passes (``deal``: 23 chunks of up to four stages on four engines)       |
+-------+-------------------------------------------------------------------------+
| DR-4  | passes: 10,000 cycles of ``res_ready`` low and a hold of over 56,000    |
|       | cycles with live samples, no word lost or changed                       |
+-------+-------------------------------------------------------------------------+
| DR-5  | passes: no window before the roll 10,000 chips after the core reset     |
+-------+-------------------------------------------------------------------------+
| DR-6  | done: LANES = 24, derivation in the runs record on LANES                |
+-------+-------------------------------------------------------------------------+
| DR-7  | partly met: every port group lies over a gap of about 107 um and the    |
|       | top routes with 0 violations, but global route ends at 846 tracks of    |
|       | overflow in a clean build (4,088 before the second round of fixes),     |
|       | which detailed routing clears; no overflow at global route is not met   |
|       | after three attempts and is listed as open (top routing record)         |
+-------+-------------------------------------------------------------------------+
| DR-8  | passes: passes start at phases 32766, 32767 and 0, and cross the        |
|       | insertion on even and odd chips                                         |
+-------+-------------------------------------------------------------------------+
| DR-9  | passes: each reset at every core cycle of a register write and read     |
+-------+-------------------------------------------------------------------------+
| DR-10 | passes: the bank assertion holds in every run, with streams at both     |
|       | ends of the buffer                                                      |
+-------+-------------------------------------------------------------------------+
| DR-11 | done at placement: no data net over 8 pins after repair                 |
+-------+-------------------------------------------------------------------------+
| DR-12 | met: the engine's energy banks' data inputs have +0.320 ns of hold      |
|       | at slow and +0.057 ns at fast in its sign-off run; the sample banks'    |
|       | inputs +0.083 and +0.045 ns in the top's route stage (flow's figures).  |
|       | The kit update's ECO replaced 100 delay gates in the engine and 631 at  |
|       | the top (kit update ECO record)                                         |
+-------+-------------------------------------------------------------------------+
| DR-13 | measured: 256 cycles a pass, 264 sustained over the whole workload      |
|       | (start and drain of the walk included), against 257.9 derived for       |
|       | streams alone                                                           |
+-------+-------------------------------------------------------------------------+
| DR-14 | passes: the full-scale case reaches sums of 7168 without wrapping       |
+-------+-------------------------------------------------------------------------+
| R2-1  | passes (``backpressure``, long hold with live samples)                  |
+-------+-------------------------------------------------------------------------+
| R2-2  | passes (``axi_reset``, ``crossing``); the bench sees only the ports, so |
|       | an assertion inside a setup window is beyond what simulation shows      |
+-------+-------------------------------------------------------------------------+
| R2-3  | passes (``deal`` with a window whose last chunk loses everything)       |
+-------+-------------------------------------------------------------------------+
| R2-4  | passes (``smp_reset``: discarded windows rerun, peak at the pilot)      |
+-------+-------------------------------------------------------------------------+
| R2-5  | met: the whole sign-off runs of the top time core_clk and axi_clk       |
|       | together with the added uncertainty, and pass. Since the clock trim on  |
|       | the routed top, the trees hold AXI and core registers to 0.084 ns at    |
|       | slow and 0.130 ns at fast against the specification's 0.15 ns (top      |
|       | clock record)                                                           |
+-------+-------------------------------------------------------------------------+
| R2-6  | passes (``core_reset``: SLVERR, and the access never acts later)        |
+-------+-------------------------------------------------------------------------+

Clock gating review
-------------------

The clock-gating plan of release 1.2 (specification, Clock gating) was
reviewed before it joined the design by a reviewer who had no part in it,
working cases through the requirements and the plan alone. Each finding
was then checked against the gated RTL. Most showed a rule that the plan
did not state while the RTL kept it, and the plan now states each one; the
fix column says which. The runs named are those of release 1.2.

+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| case  | severity | failing case                             | fix                                        | test or run                  |
+=======+==========+==========================================+============================================+==============================+
| CG-1  | high     | The pass's threshold copy loads at the   | The dump's context (slot, flags, bank,     | bench ``workload``,          |
|       |          | next pass start while the last dump's    | stage, threshold) loads at the dump load;  | ``coherent``, ``engine``     |
|       |          | compare still runs, so stage s - 1 would | the RTL had it, the plan now says so       | (thresholds differ by stage  |
|       |          | be judged with stage s's threshold       |                                            | and by chunk)                |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| CG-2  | high     | A valid behind a gate that opens only on | Valids, readies, counts, pointers and SRAM | bench ``deal``,              |
|       |          | its own set never falls, so a command or | enables stay on the free clock or open     | ``backpressure``; assertions |
|       |          | survivor repeats                         | their gate on their own change; the RTL    | that each band valid lasts   |
|       |          |                                          | had it, the plan now says so               | one cycle                    |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| CG-3  | high     | A window's state gated on opening and    | The count of ended chunks and the open and | bench ``deal`` (a window of  |
|       |          | insert never sees a closing transfer or  | dropped flags stay on the free clock; the  | closing transfers only),     |
|       |          | a discard                                | RTL had it, the plan now says so           | ``smp_reset``                |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| CG-4  | high     | The link read data's gate opened only on | It opens on every register read that the   | bench ``axi``, ``crossing``  |
|       |          | table events, so a register read after a | register file acts on, a table read's word |                              |
|       |          | table read returned the table word       | and the DR-9 clear; the plan's row was     |                              |
|       |          |                                          | short, the RTL had it                      |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| CG-5  | medium   | A gate enable taken from asynchronously  | The link read data's and the table port's  | reading of the register      |
|       |          | cleared state could give a runt pulse to | gates take their enables from the          | file's gate enables; no      |
|       |          | the link read data in a core reset       | synchronously cleared link state only      | script checks it             |
|       |          |                                          | (DR-9), stated in the plan                 |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| CG-6  | medium   | The engine's ``pk_`` fields, gated and   | The port registers keep their asynchronous | assertion that the fields    |
|       |          | without reset, would hold a value after  | clear, stated in the plan                  | are 0 while ``pk_valid`` is  |
|       |          | a reset                                  |                                            | low, in every run; four-     |
|       |          |                                          |                                            | state reset check            |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| CG-7  | medium   | The survivor bands now hold old fields,  | Stage 0 takes the one band whose valid is  | bench ``deal``; the one-     |
|       |          | which a merge by OR would mix            | high; the RTL had it, the plan now says so | arrival assertion            |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| CG-8  | low      | Group copies loaded from the pass copies | The restart bias is computed from the      | bench ``engine`` (chunks of  |
|       |          | at the same pass start would lag one     | command register at the pass start; the    | 256, 128, 512 and 128 chips  |
|       |          | pass                                     | RTL had it, the plan now says so           | in turn on one engine)       |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+

The reviewer also asked for an assertion at every gate that the flags
behind it hold while its enable is low, and for an equivalence run of the
gated RTL against release 1.1 at the ports. Neither is in the project: the
first is covered only by the bench runs above, the second only by a
cycle-by-cycle comparison of the two RTL versions at the engine's pins
over every bench run (no mismatch), run outside the project during the
work and not repeated by any target.

Scan architecture review
------------------------

The scan changes of release 1.3 (specification, Scan and Scan capture)
were reviewed by a reviewer who had no part in them, working cases through
the requirements, the plan and the constraints of each mode: chain lengths
against the pins, hops between trees, capture across the crossings, and
the ECO. The reviewer recomputed the counts (21,038 core_clk flip-flops,
balance 1,168.8, 14 chains of 1,169 and 4 of 1,168, 46.8 us a load) and
found them right, as well as the capture constraints' clocks, case
analysis, FIFO bounds and gate enables. The runs named are those of
release 1.3.

+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| case  | severity | failing case                             | fix                                        | test or run                  |
+=======+==========+==========================================+============================================+==============================+
| SC-1  | low      | Chains 16 and 17 end in the band's west  | None needed: the stitch already moves the  | sign-off's crossings check   |
|       |          | end, among the FIFO's synchronizers, and | last flip-flop that is not a first stage   | on both levels, frozen and   |
|       |          | the plan did not say what keeps a first  | to a chain's end, on every chain through a | ECO; the stitch report's     |
|       |          | stage from ending a chain                | block as well; the plan states the rule    | last flip-flops              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SC-2  | medium   | In capture a pattern could change a      | The tester changes a reset only in a cycle | the capture protocol in the  |
|       |          | reset as a data input at a clock edge,   | in which no clock pulses, stated in the    | specification and the        |
|       |          | where the bypass takes it straight to    | plan and the integration notes, and the    | integration notes; no run    |
|       |          | the clear pins with no removal check     | hold exception's reason says so at both    | can check the tester's       |
|       |          |                                          | levels                                     | patterns                     |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SC-3  | low      | In the test modes axi_clk does not come  | The integration notes hold the two pins    | sign-off's capture and shift |
|       |          | from the divider, so nothing bounded its | within 150 ps in shift and capture too,    | timing, which add the 150 ps |
|       |          | offset from core_clk, which the timing's | as in functional use                       | at both corners              |
|       |          | 0.20 ns of hold uncertainty assumes      |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SC-4  | low      | A reset reaches an engine's clear pins   | The plan gives the bound as 16 ns to the   | sign-off's capture and shift |
|       |          | in up to 16 ns at the top plus 4 ns      | engine's pin plus 4 ns inside, 20 ns of    | timing of both levels        |
|       |          | inside the engine, not the 16 ns that    | the 40 ns tester cycle                     |                              |
|       |          | the plan gave                            |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SC-5  | medium   | The ECO replaces ``dlygate4sd3_1``, the  | The ECO keeps the frozen stitch and swaps  | the ECO levels' sign-off in  |
|       |          | longest delay cell, which the shift hold | no flip-flop. Its sign-off times shift     | shift, ``make                |
|       |          | repair may have put on a hop, and moves  | hold on the ECO views, the own hop check   | checks-top-eco`` (hops), and |
|       |          | the trees, so the hops' hold after the   | reads the ECO top's shift timing, and the  | ``make scan-shift-eco``      |
|       |          | ECO was not shown                        | scan shift runs on the four ECO netlists   |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+

Survivor count ECO review
-------------------------

The survivor count of release 1.4 (specification, Survivor count ECO) was
reviewed by a reviewer who had no part in it, working cases through the
interface, the RTL patch and the ECO stage: two windows on the two tags, a
full result list, a core reset and a discard in mid-count, a tag reused at
once, the largest window, the new registers' clock, reset and scan, and the
stage's placement and stitching. The reviewer found the count right in
every case (the header packs to 64 bits, 31 x 24 = 744 fits in 10 bits, a
clear and an insert never meet on one tag, a waiting record's count cannot
change) and the changed registers right (``rec_data[9:0]`` and the 20 new
ones). The first two cases came from the stage's first run, and the runs
named are the stage's after the fixes.

+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| case  | severity | failing case                             | fix                                        | test or run                  |
+=======+==========+==========================================+============================================+==============================+
| SV-1  | medium   | The counters' clear is built from the    | Module inputs no longer pull new cells;    | the stage's route report     |
|       |          | scheduler's ``win_open`` and             | the clear lands beside the counters. Route | before repair, and sign-off  |
|       |          | ``win_tag``, and the placement put it    | slack before repair went from -1.021 to    | of this level                |
|       |          | beside their drivers, 1,050 um from the  | -0.356 ns and the cells that gave way from |                              |
|       |          | counters, with -1.021 ns before repair   | 29 to 8                                    |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SV-2  | low      | Each new flip-flop went ahead of its     | The shortest chain among siblings within   | the stage's stitch report    |
|       |          | nearest sibling, so 19 of 20 landed on   | 200 um of the nearest is taken: chains 4,  | and ``make                   |
|       |          | chain 17 (1,187, a load of 47.5 us), and | 6, 9 and 17 grow, the longest to 1,175     | scan-shift-survivor-count``  |
|       |          | the Scan section still said the ECO kept | (+0.4% on 1,169.9); the Scan section says  |                              |
|       |          | the chains                               | so                                         |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SV-3  | low      | ``LANES`` may be 16 to 56, and at 40     | An assertion that 31 chunks of ``LANES``   | a short run with ``LANES``   |
|       |          | lanes 31 chunks give 1,240 survivors,    | fit 10 bits; ``LANES`` is frozen at 24     | at 40 fails it, at 24 passes |
|       |          | which 10 bits wrap to 216                |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SV-4  | low      | The interface said "passed the           | The header row says "not below" each       | the bench's expected counts  |
|       |          | threshold", and an energy equal to it    | stage's threshold, as the energy stage and | come from the model          |
|       |          | survives, so a bench written from the    | the model drop only below it               |                              |
|       |          | text could expect one fewer              |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| SV-5  | low      | Two rows for a full result list, none    | Rows merged, a row for a freed tag, and    | interface, Where requests    |
|       |          | for a window on a tag just freed, and    | the count in the clock-gating table        | meet; specification, Clock   |
|       |          | the gating table without the count       |                                            | gating                       |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+

Speed grade review
------------------

The 137.5 MHz grade of release 1.5 (specification, Speed grades) was
reviewed by a reviewer who had no part in it, reading the requirements,
the specification, the grade's constraints, sign-off configurations and
tree stage, and recomputing from the kit's Liberty files. The reviewer found
every budget inside the block right at 7.272 and 14.544 ns (the port
budgets, the engine's 2.022 ns, the link's uncertainty, the reset and FIFO
bounds), the reset lengths and times in the documents consistent, the
2P macro free of any constraint between its two clocks, and the read port's
write pins tied, so the advanced read clock times no write.

+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| case  | severity | failing case                             | fix                                        | test or run                  |
+=======+==========+==========================================+============================================+==============================+
| GR-1  | medium   | The bench's minimum-length reset run     | None in the bench, which is locked. The    | testbench README, Resets at  |
|       |          | releases ``axi_rst_n`` after a fixed     | miss is listed as a weakness of the bench  | the 137.5 MHz grade          |
|       |          | 64 ns. At 14.544 ns that spans five      | at this grade                              |                              |
|       |          | ``axi_clk`` edges, so the grade's        |                                            |                              |
|       |          | minimum of four (58.2 ns) is not run     |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| GR-2  | low      | The tree stage held the planned advance  | The stage also holds the advance that it   | the tree stage's bank report |
|       |          | to the hold and read-port bounds, not    | applies to the bounds, and stops unless    | and sign-off of the grade's  |
|       |          | the applied one (bank 4: 1.061 ns        | every read is met and the hold and read    | top                          |
|       |          | planned, 1.460 ns taken), and only       | port keep their margins once the drivers   |                              |
|       |          | printed the figures after the drivers    | are sized                                  |                              |
|       |          | were sized                               |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| GR-3  | low      | The stamp of the grade's design          | The stamp names the constraints and the    | ``make grade-source``        |
|       |          | descriptions did not name their          | settings files that the descriptions give  |                              |
|       |          | settings file, so the engine's kept      |                                            |                              |
|       |          | ``flow/engine/config.tcl`` after the     |                                            |                              |
|       |          | grade took its own                       |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| GR-4  | low      | The engine's grade constraints read the  | None: the 125 MHz files are frozen with    | none                         |
|       |          | 125 MHz files, which sign-off's list of  | that grade, and make's stamps of the grade |                              |
|       |          | inputs does not show                     | name them                                  |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| GR-5  | low      | The bank read's 6.93 ns and the Budgets  | The Speed grades section names both table  | none (no layout figure rests |
|       |          | row's 6.89 ns come from two table points,| points, and the single-port read is given  | on them)                     |
|       |          | and the single-port read's 1.30 ns from  | at the two-port figure's point (1.24 ns)   |                              |
|       |          | a third                                  |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| GR-6  | low      | The grade's top constraints said an      | The comment gives 2.272 ns. The shared     | none                         |
|       |          | engine's scan budget takes 3 ns of the   | engine constraints' comments stay with the |                              |
|       |          | period (2.272 ns at 7.272 ns)            | 125 MHz grade, and the grade's own file    |                              |
|       |          |                                          | gives its 2.022 ns                         |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+

Area ECO review
---------------

The area ECO of release 1.6 (specification, Area ECO) was reviewed by a
reviewer with no part in the change, by working four cases cycle by cycle
through the RTL with both ECO patches applied and recomputing the slot
count's worst case and margin from it. The runs named are scratch runs on
the patched copy in the four-state simulator (the twelve bench runs with
monitors of the deals and of the slots, copies with ``LEAD`` at 65 and 80,
and single resets forced in mid-drain) and synthesis of both levels with the
area compare's settings, and no layout, gate-level, Verilator, mutant or
137.5 MHz run was made.

+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| case  | severity | failing case                             | fix                                        | test or run                  |
+=======+==========+==========================================+============================================+==============================+
| AR-1  | medium   | ``deal_finds_slot`` tests what the       | Each bench runner passes a run only when   | ``make area-bench`` on the   |
|       |          | specification says, but no runner counts | the simulator exits with 0 and the last    | ``LEAD`` 65 copy fails       |
|       |          | it. The make runners pass a run on its   | line is BENCH PASS, because a run that     | ``backpressure``             |
|       |          | last line, which a failed assertion      | prints BENCH FAIL exits with 0 too         |                              |
|       |          | leaves at BENCH PASS. With ``LEAD`` at   |                                            |                              |
|       |          | 65, one past the specification's limit,  |                                            |                              |
|       |          | it fails once in ``backpressure`` (352   |                                            |                              |
|       |          | times in ``misc`` at 80), and all twelve |                                            |                              |
|       |          | runs of that copy pass                   |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-2  | medium   | The ports keep 3 bits and CONFIG reads   | Carry the slot as one bit through every    | Synthesis of both levels,    |
|       |          | 2, but bits 2:1 of the slot code stay in | register and tie bits 2:1 low at the       | and the area compare's list  |
|       |          | registers that only hold 0, and          | ports, since a constant pin needs no       | of removed registers naming  |
|       |          | synthesis keeps them. At the top these   | register. The queue pointers take one bit, | all 152                      |
|       |          | are the job, issue, command, deal,       | the count two, and the energy addresses    |                              |
|       |          | command band and ``free_slot`` registers | six with A[7:6] tied low                   |                              |
|       |          | (24 flip-flops). Each engine keeps them  |                                            |                              |
|       |          | in its dump context, queue entries,      |                                            |                              |
|       |          | ``drain_slot``, transfer stages and      |                                            |                              |
|       |          | ``pk_slot``, with bits 2:1 of the queue  |                                            |                              |
|       |          | pointers, bits 7:6 of its five energy    |                                            |                              |
|       |          | addresses (which stop at 48) and bits    |                                            |                              |
|       |          | 3:2 of the queue count (32). The 152     |                                            |                              |
|       |          | count against the requirements' rule     |                                            |                              |
|       |          | that every cell serves the function      |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-3  | low      | The specification (Area ECO) says that   | The section says which runs reach which    | Scratch deal monitor over    |
|       |          | the 744-survivor window of ``misc`` runs | margin. With AR-1 fixed, the ``LEAD`` 65   | the twelve runs, and the     |
|       |          | the worst case. One ``c0`` serves that   | copy is the check that the worst case is   | ``LEAD`` 65 copy             |
|       |          | window, so each next chunk waits a cycle | reached. The margins are fixed in the text |                              |
|       |          | for its rotation (a = 1) and the margin  |                                            |                              |
|       |          | is 18 or 20 cycles. The 16-cycle case    |                                            |                              |
|       |          | shows only in ``backpressure``, with no  |                                            |                              |
|       |          | chunk waiting, and the least margin at a |                                            |                              |
|       |          | waiting deal is 17                       |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-4  | low      | Three statements disagree with the RTL.  | 156 cycles (1.25 us at 125 MHz, 1.13 us at | None (text)                  |
|       |          | The longest drain at 24 lanes is not     | 137.5 MHz), 16 cycles in the README, and   |                              |
|       |          | about 100 cycles (specification, Engine, | the chunk before Z free by A's deal, 52    |                              |
|       |          | and Figures that move with the period)   | cycles before Z's last dump, so Z's drain  |                              |
|       |          | but 156, from cycle 32 to the closing    | still never waits. All three are fixed in  |                              |
|       |          | transfer at 187. The testbench README    | the text                                   |                              |
|       |          | (Mutants of peak_sort in the ECO) puts   |                                            |                              |
|       |          | the freed slot 41 cycles ahead of the    |                                            |                              |
|       |          | next deal, against 16 at worst and 18 in |                                            |                              |
|       |          | ``misc``. The chunk before Z has not     |                                            |                              |
|       |          | drained when Z is dealt, since it still  |                                            |                              |
|       |          | has 48 pairs to run                      |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-5  | low      | The interface (Where requests meet,      | The row says that slots drain and free as  | ``backpressure``, whose deal |
|       |          | result list full) says that engines hold | usual. Fixed in the text                   | chances never found both     |
|       |          | their drained slots while a record       |                                            | slots busy                   |
|       |          | waits. Neither ``pk_ready`` nor          |                                            |                              |
|       |          | ``slot_free`` looks at the list or at    |                                            |                              |
|       |          | ``res_ready``, so slots free as usual,   |                                            |                              |
|       |          | as the specification says. With two      |                                            |                              |
|       |          | slots the row predicts stalled deals     |                                            |                              |
|       |          | that never happen                        |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-6  | none     | Case 1, ordinary operation, with         | None. The margin is 16 cycles at a = 0     | ``misc`` and                 |
|       |          | one-stage 128-chip chunks back to back   | with the latest grant and 17 to 27         | ``backpressure`` with the    |
|       |          | and 24 lanes surviving. From Z's last    | otherwise, so ``LEAD`` may grow to 64 as   | scratch deal monitor         |
|       |          | dump at cycle 0 the drain starts at 32,  | the specification says                     |                              |
|       |          | and A's dumps load a cycles after 71,    |                                            |                              |
|       |          | 135 and 199 and take the banks for 27    |                                            |                              |
|       |          | cycles each. The 24th survivor leaves by |                                            |                              |
|       |          | 183, the closing transfer at 187, and    |                                            |                              |
|       |          | the slot reads free at 195 against A's   |                                            |                              |
|       |          | 48 pairs at 211 + a                      |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-7  | none     | Case 2, result back-pressure with the    | None in the RTL (AR-5 for the interface)   | ``backpressure`` with the    |
|       |          | list full. The record waits for room     |                                            | scratch deal monitor         |
|       |          | while the grants, both windows' sorting  |                                            |                              |
|       |          | and counting and the younger window's    |                                            |                              |
|       |          | deals go on. No third window opens       |                                            |                              |
|       |          | before ``win_closed``, so no deal can    |                                            |                              |
|       |          | find both slots busy                     |                                            |                              |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-8  | none     | Case 3, discards. A dealt chunk that     | None                                       | ``smp_reset``, with a        |
|       |          | sent no command is freed once, at the    |                                            | discard while all eight      |
|       |          | discard, and never reaches its engine. A |                                            | slots are busy and one chunk |
|       |          | chunk that sent its stage 0 command      |                                            | is uncommitted. A scratch    |
|       |          | runs, drains and is freed by             |                                            | check that no free slot is   |
|       |          | ``slot_free`` alone. A deal needs        |                                            | held in an engine saw no     |
|       |          | phase-valid and a discard its absence    |                                            | miss. It also catches a      |
|       |          | and waits out an issue, so no chunk is   |                                            | mutant that frees committed  |
|       |          | freed twice, and recovery waits for      |                                            | slots at the discard, which  |
|       |          | every slot                               |                                            | the bench passes, so it      |
|       |          |                                          |                                            | deserves an assertion        |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+
| AR-9  | none     | Case 4, each reset alone in mid-drain.   | None                                       | ``misc`` with each reset     |
|       |          | ``core_rst_n`` clears the busy bits, the |                                            | forced once while engine 0   |
|       |          | engines' queues and drains, the crossbar |                                            | drained. The slot check saw  |
|       |          | and ``peak_sort`` at once, and the       |                                            | no miss, and the bench's own |
|       |          | engines leave reset two cycles after the |                                            | checks failed, since they    |
|       |          | top, empty. ``smp_rst_n`` takes case 3's |                                            | expect no reset there. No    |
|       |          | path and ``axi_rst_n`` reaches no core   |                                            | bench run resets the core or |
|       |          | state                                    |                                            | AXI in mid-drain             |
+-------+----------+------------------------------------------+--------------------------------------------+------------------------------+

AR-1 is fixed: ``make area-bench`` and ``make grade-bench`` fail a run that
exits non-zero or logs an assertion failure, and the review's copy with
``LEAD`` at 65 fails ``backpressure`` under that rule (exit 1, last line
BENCH PASS, one ``deal_finds_slot`` failure). AR-2 is open in release 1.6's
work: the 152 flip-flops are in both ECO levels and in the grade, and
carrying the slot as one bit changes the scheduler, the command band and
the energy stage once more.

Closure items
-------------

The closure of the frozen design left five items beside the review's
cases, and release 1.1 added a sixth. Their final status, from release 1.0
(the ``make signoff`` of a clean clone of 13b1fcc, runs record on release
1.0) and, for the last row, release 1.1:

+------------------------+------------------------------------------------------------------+
| item                   | final status                                                     |
+========================+==================================================================+
| port buffers           | closed: an input port whose buffer a repair removed gets a new   |
| (``axi_rst_n``)        | one after the route stage's repairs and before detailed routing; |
|                        | sign-off's port_buffers check passes (top routing record)        |
+------------------------+------------------------------------------------------------------+
| global-route overflow  | open: 846 tracks at the top, 17 at the engine, cleared by        |
| (DR-7)                 | detailed routing; three attempts and a later trial are in the    |
|                        | top routing record, and the row stands in the pending list       |
+------------------------+------------------------------------------------------------------+
| top skew and insertion | closed: the specification's bounds are given to the tree stage   |
|                        | and measured at both corners and modes; the clock trim on the    |
|                        | routed top brings ``core_clk`` to 0.250 ns against 0.30 and the  |
|                        | link to 0.084 ns against 0.15 (top clock record)                 |
+------------------------+------------------------------------------------------------------+
| top EM                 | closed: the parser gives a generated via without ROWCOL one row  |
|                        | and one column, as the DEF syntax does, fails on an unread line, |
|                        | and passes on both rails of both levels (worst 9.3% of the       |
|                        | Metal1 limit in the engine, 13.8% at the top)                    |
+------------------------+------------------------------------------------------------------+
| flow against sign-off  | closed: the final stage of each level extracts per corner with   |
|                        | sign-off's spread; the flow reads within 11 ps of sign-off on    |
|                        | the top's setup and 7 ps under it on hold, and 20 to 170 ps      |
|                        | pessimistic at the engine (engine and top sign-off records)      |
+------------------------+------------------------------------------------------------------+
| own checks off the ECO | closed: until release 1.0 the own checks ran on the frozen       |
| and final netlists     | levels only, and the chains were shifted only in the placed      |
|                        | netlists. ``make checks-engine-eco`` and ``make checks-top-eco`` |
|                        | now run every own check on the ECO levels, and ``make            |
|                        | scan-shift-final`` and ``make scan-shift-eco`` shift every chain |
|                        | of the four final netlists, each with a cut chain caught alone.  |
|                        | The one miss, the ECO engine's utilization at 67.2% against      |
|                        | 67.0%, was closed by the NAND and OAI form of the XNOR (66.6%).  |
|                        | Covered by release 1.1 (kit update ECO record, runs record on    |
|                        | release 1.1)                                                     |
+------------------------+------------------------------------------------------------------+
