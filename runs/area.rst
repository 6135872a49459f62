Release 1.6: the area ECO
=========================

Cause
-----

Every level carried eight energy slots an engine, while the deal rule lets
an engine hold at most two chunks: it takes a chunk only when its stream
has 48 pairs left, and by then the chunk before has drained (specification,
Area ECO, with the derivation and its 16-cycle margin). The drop flags of
slots 2 to 7, the peak sorter's slot map for them and the scheduler's busy
bits served no function. The RTL patch (``eco/area/rtl.patch``, after the
survivor count patch) sets ``SLOTS`` to 2 and adds the assertion
``deal_finds_slot``, which fires when a deal waits for a slot. It fires in
the workload run with one slot, and the make runners now fail a run whose
log holds an assertion failure even when its last line is BENCH PASS
(review AR-1; the review's copy with ``LEAD`` at 65 fails ``backpressure``
in the runner: exit 1, last line BENCH PASS, one assertion).

Counts at synthesis
-------------------

Both levels synthesized alone without the banned cells, before (survivor
count RTL) and after (``make area-plan``, ``build/area/reports/synth_counts.txt``):

.. code-block:: text

   engine  flip-flops 4063 -> 3891, clock gates 27 -> 21, cells 18927 -> 18448
     removed: 144 u_energy.g_slot[*].flags[*], 24 u_energy.queue[*],
              command_slot[2:1], pass_slot[2:1] (bit 0 of each stays, renamed)
   top     flip-flops 5276 -> 5098, clock gates 88 -> 88, cells 18420 -> 17461
     removed: 120 u_peak_sort.map_chunk, 24 u_peak_sort.map_tag,
              2 u_peak_sort.s0_item (slot bits 2:1), 24 u_scheduler.slot_busy,
              8 u_xbar.g_survivor[*].slot[2:1]
   units alone (cells): scheduler 3603 -> 3325, peak_sort 5236 -> 4555,
              regfile 3361 -> 3366 (CONFIG.SLOTS reads 2)

No flip-flop of slots 2 to 7 remains. The review's AR-2 stands: synthesis
keeps 152 flip-flops that only ever hold 0 (bits 2:1 of the slot code in
the scheduler, the command band and each engine's energy stage, and bits of
the queue pointers and energy addresses). They are listed as open.

The change
----------

The ECO compares each changed netlist pair with the equivalence checker,
registers paired by name. Where registers are gone the checker leaves the
points that read them uncompared, so the planner (``flow/eco/cones.py``)
takes every register and clock gate enable whose cone in the old netlist
reaches a gone register as changed, and copies its cone from the new
netlist. The final netlists' own equivalence proofs with the patched RTL
decide.

.. code-block:: text

   engine     changed: 2 registers changed, 178 gone
              cones: 178 gone, 22 more registers read them, 4 clock gate enables
              cones: 24 changed, 155 cells copied
   scheduler  changed: 0 changed, 24 gone (slot_busy, bits renamed 2e+s -> 8e+s)
   peak_sort  changed: 8 changed, 146 gone
   regfile    changed: 2 changed (link_rdata[9], [11]: CONFIG.SLOTS)
   top        cones: 178 gone, 108 more registers read them, 6 clock gate enables
              cones: 118 changed, 1021 cells copied (from the whole patched top)

The stages (``flow/eco/area_engine.tcl`` on the kit-updated engine,
``flow/eco/area_top.tcl`` on the survivor count top) rewire the changed
registers and gates, remove the gone registers with the logic that fed
only them, take each removed flip-flop out of its chain and route again
incrementally, with repair only on a miss.

Engine
------

.. code-block:: text

   cells from the plan 157, inputs on a nearer copy 7, load buffers 11, dead cells removed 247
   registers and clock gates removed 178, cells removed with them 381
   chain 0 gives its last 24 flip-flops to chain 3, 1169 um away (balance 972.8, at most 992)
   chain 1 gives its last 24 flip-flops to chain 3, 400 um away (balance 972.8, at most 992)
   chain 2 gives its last 24 flip-flops to chain 3, 763 um away (balance 972.8, at most 992)
   cells against the kit-updated engine: added 171, removed 628, resized 1, moved 0
   nets routed again 405; router violations 0; antenna nets 0

All 172 removed flip-flops sat on chain 3 (1015 to 843), so the three others
give their ends to it and every chain stays within 2% of the balance
(992, 992, 992, 915). The first run left the tree at 0.155 ns against its
bound of 0.15 ns: the six slot clock gates and the leaf buffers that served
only them were gone. The stage now trims the clock as the kit update's ECO
does (one driver sized up, two leaf buffers), 0.126 ns. A first run also put
a copied reset multiplexer on the ``rst_n`` port's own net, which sign-off's
port-buffer check refused; new cells now take the nearest buffered copy of
a signal and never a port's net.

Sign-off of ``srch_engine_area`` (``make`` stage at the kit-updated engine's
final database), SIGNOFF PASS in func, shift and capture:

+--------------------------+----------------------+----------------------+
| figure                   | kit-updated engine   | area engine          |
+==========================+======================+======================+
| setup / hold, slow / fast| +0.887 / +0.077 ns   | +0.904 / +0.089 ns   |
+--------------------------+----------------------+----------------------+
| cells at synthesis       | 18,978               | 18,511               |
+--------------------------+----------------------+----------------------+
| cell area                | 442,998 um2          | 429,220 um2 (-3.1%)  |
+--------------------------+----------------------+----------------------+
| wire length              | 1,105,500 um         | 1,092,160 um         |
+--------------------------+----------------------+----------------------+
| power on the walk        | 28.851 mW            | 28.852 mW            |
+--------------------------+----------------------+----------------------+
| clock skew (own check)   | 0.127 ns             | 0.126 ns             |
+--------------------------+----------------------+----------------------+
| mutants, whole level     | 28 of 30, 19 of 20   | 27 of 30, 20 of 20   |
+--------------------------+----------------------+----------------------+

Power does not fall. The slots 2 to 7 were never dealt, so their flags and
clock gates never switched on the walk, and the kit's leakage is a few
microwatts an engine; the gain is area (13,800 um2 of cells an engine) and
the clock gates' share of the tree.

The engine level's draw against the bars of 26 of 30 and 14 of 20 left four
survivors in its first run. Survivor 105 (slot 0's flags also turning at
slot 1's thresholds) now fails a third walk of the engine unit, in which
slot 0 waits to drain through slot 1's thresholds; the other three (the
group gate reading a cleared slot code, ``pass_active`` without reset, the
128-chip bank roles swapped) change nothing at any port, case by case in
the testbench README (Mutants of the area levels). The second run, with the
third walk, caught 27 of 30 and 20 of 20.

Top
---

The top's plan comes from its changed units (scheduler, peak sorter,
register file) and the crossbar's eight band registers of ``pk_slot[2:1]``,
which nothing reads any more, with the cones copied from the whole patched
top, since a unit's inputs are other units' nets there. The scheduler's
busy bits are packed by engine and slot, so the patched netlist's bit
``2e + s`` is renamed to the old ``8e + s`` before the comparison.

.. code-block:: text

   top: cells from the plan 1031, inputs on a nearer copy 121, load buffers 49,
        dead cells removed 590, registers rewired 124,
        registers and clock gates removed 178 with 951 cells
   chain 1 gives its last 1 flip-flops to chain 15, 33 um away (balance 1121.8, at most 1144)
   chain 2 gives its last 1 flip-flops to chain 13, 230 um away (balance 1121.8, at most 1144)
   chain 17 gives its last 29 flip-flops to chain 15, 419 um away (balance 1121.8, at most 1144)

The stage does not close yet. Every run's router violations sat in one
100 um square at (2,300, 1,400) um, the passage between engine 1 and the
east column that the survivor count top's global route already fills
(signoff/pending, top-global-route; at the same place the 137.5 MHz grade
top's congestion report puts 34 to 38 wires on 22 to 24 tracks). The runs and what each changed:

+----+-----------------------------------------+----------------+--------------------------+
| run| placement and routing of the new cells  | global route   | router violations        |
+====+=========================================+================+==========================+
| 1  | middle of every connected cell, 10 um   | 803 tracks     | about 1,000 after six    |
|    | window; chains balanced to the balance  |                | rounds, none closing     |
+----+-----------------------------------------+----------------+--------------------------+
| 2  | other units' registers do not pull,     | 780            | 700 to 1,100             |
|    | 40 um window                            |                |                          |
+----+-----------------------------------------+----------------+--------------------------+
| 3  | cells follow their loads only           | 390            | about 700                |
+----+-----------------------------------------+----------------+--------------------------+
| 4  | inputs on the nearest buffered copy of  | 205            | 80, 48, then 1 after the |
|    | a signal; chains over 2% only, to the   |                | 2 um round, 12 after the |
|    | nearest chain end (3 moves, not 14)     |                | 5 um one                 |
+----+-----------------------------------------+----------------+--------------------------+
| 5  | as 4, the edit's rounds after the 2 um  | 205            | 0 after the edit; the    |
|    | one at 0 um                             |                | repair's route 8, 20,    |
|    |                                         |                | 129 at growing margins   |
+----+-----------------------------------------+----------------+--------------------------+
| 6  | as 5, the repair's route at the edit's  | 205            | 0 after the edit; the    |
|    | margins too                             |                | repair's route 8, 20,    |
|    |                                         |                | 129 after rounds at 0    |
|    |                                         |                | and 2 um (still running  |
|    |                                         |                | at the end of this work) |
+----+-----------------------------------------+----------------+--------------------------+

Run 1's new cells went to the middle of all cells they connect to, so the
band's registers that the scheduler reads pulled about a hundred of them
into the band, and the register file's read multiplexer sat among its
threshold registers north of the passage while its AXI link addresses came
from the south; its chain balance moved 71 flip-flops in 14 parts and ran wires from the
south edge's chain ends to the north. The fixes of runs 2 to 4 each cut the
global route's overflow. In run 5 the edit's route closed (one net left an
antenna rule after its repair), and the flow's extraction then read
core_clk at -1.233 ns on the register file's read data
(``u_regfile.link_rdata``), which 14 resized cells took to +0.095 ns; the
incremental route of those changes went from 8 violations to 129 by its
third round. Run 6 gave the repair's route the edit's margins, and it went
8, 20 and 129 all the same (its first round is at 0 um in both runs), so
the margin alone is not the cause: the resized cells sit on the register file's read data, whose
multiplexer lies north of the passage while its AXI link addresses come
from the south. The next step is that multiplexer placed between its two
ends, or its inputs taken from copies south of the passage.

Not run on the top: its sign-off, views, own checks, equivalence, scan
shift and power, and the whole-level mutant draw. The top's changed-unit
draw (scheduler and peak sorter) ran on the patched RTL alone and caught
27 of 30 and 19 of 20 in control logic; its four survivors have their
reasons in the testbench README (Mutants of the area levels).

What is open
------------

- The top's stage (above), so ``srch_top_area`` has no layout yet and
  release 1.6's ``make signoff`` has not been run.
- Review AR-2: 152 flip-flops that only hold 0, kept by synthesis.
- The 137.5 MHz grade's own clock checks on the corrected extraction
  (run record of the 137.5 MHz grade, Release 1.6).
- CI takes the area engine's stage, checks, equivalence and scan shift and
  leaves the top's stage to ``make signoff``.
