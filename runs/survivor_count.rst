Release 1.4: the survivor count ECO
===================================

Cause
-----

The firmware sets THRESHOLD_A and THRESHOLD_N for a constant false-alarm
rate, and for that it needs the number of each window's hypotheses that
passed every dwell stage. Only the four strongest reached the result
stream. The count now goes into bits 9:0 of the header word (interface,
Result stream). Release 1.3 had signed off the kit update at both levels,
so the change is a functional ECO on the kit-updated top's routed
database, with the outline, pins, macros and engine partition untouched
(specification, Survivor count ECO).

The change
----------

The RTL patch (``eco/survivor_count/rtl.patch``) touches ``peak_sort``
alone: a 10-bit count per window tag on the window's gated clock, cleared
at the open and counted on each insert, and the ten low header bits taken
from it, with an assertion that 31 chunks of ``LANES`` fit. The assertion
fails in a short run with ``LANES`` at 40 and passes at 24.

The stage (``make top-survivor-count``) synthesizes ``peak_sort`` alone from
the frozen and from the patched RTL, without the banned cells, and lets the
equivalence checker pair their registers by name:

.. code-block:: text

   cells without buffers 4702, area 79859.3 um2 (buffers 416)      frozen
   cells without buffers 4781, area 81474.3 um2 (buffers 455)      patched
   changed: 10 registers changed, 20 listed as new, 0 gone
   cones: 20 new registers, 10 changed, 215 cells copied

The changed ones are ``rec_data[9:0]``, and the new ones the two counts.
Their fan-in cones, down to registers and module inputs, are copied from
the patched netlist into the database. Then:

.. code-block:: text

   cells from the plan 235, load buffers 1, dead cells removed 50
   registers rewired 10
   joined u_peak_sort.survivors[0][0]$_DFFE_PN0P_ CLK clknet_leaf_15__00789_ 31.4
   chains grown: 4 153 to 155; 6 153 to 159; 9 153 to 158; 17 1168 to 1175
   functional: 435 cells near the new ones may move, 30626 locked
   cells edit: added 236, removed 50, resized 0, moved 8; repair: added 5, removed 0, resized 0, moved 0
   nets routed again 427

Each new flip-flop is a scan twin on the nearest leaf of its clock gate's
tree with room for a load, on the reset net of its nearest sibling, and in
the shortest chain among its siblings within 200 um of the nearest one.
The route left 4 fan-out and 2 capacitance misses on the new nets and a
setup slack of -0.356 ns by the flow's extraction. ``repair_design`` mended
them with 5 buffers, hold met without repair, and the final route has 0
violations.

Runs and fixes
--------------

The stage's first run placed every new cell at the middle of the cells it
connects to. The counters' clear is built from the scheduler's ``win_open``
and ``win_tag``, so it landed beside the scheduler, 1,050 um from the
counters (review SV-1). Module inputs no longer pull. The same run put 19 of
the 20 new flip-flops on chain 17, since each went ahead of its nearest
sibling (SV-2), and the shortest nearby chain is taken now. A second run
repaired hold without a miss, and the repair padded 170 endpoints all over
the top that met hold narrowly, with 120 buffers. Hold is now repaired on a
miss only, as in the kit update's ECO. One more fault was found by the
sign-off's structure and parasitics checks: new names with unescaped
brackets read as bus bits in the DEF, so 43 pins looked undriven and 63
nets partly extracted. The stage escapes them now.

+-------------------------------+----------------+----------------+----------------+
| figure                        | first run      | after SV-1, 2  | final          |
+===============================+================+================+================+
| setup before repair (flow)    | -1.021 ns      | -0.356 ns      | -0.356 ns      |
+-------------------------------+----------------+----------------+----------------+
| cells added / removed         | 351 / 50       | 361 / 50       | 241 / 50       |
+-------------------------------+----------------+----------------+----------------+
| cells moved                   | 29             | 8              | 8              |
+-------------------------------+----------------+----------------+----------------+
| longest core_clk chain        | 1,187          | 1,175          | 1,175          |
+-------------------------------+----------------+----------------+----------------+
| sign-off                      | FAIL           | PASS           | PASS           |
|                               | (structure,    |                | (recorded)     |
|                               | parasitics)    |                |                |
+-------------------------------+----------------+----------------+----------------+

Figures
-------

The sign-off run of ``signoff/srch_top_survivor_count.toml`` on the final
stage gave SIGNOFF PASS and was recorded. Its frozen check against the
kit-updated top:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   cells_added 241, cells_removed 50, cells_resized 0, cells_moved 8, nets_rerouted 754

Sign-off counts the nets whose wires differ from the start, 754, where the
stage counts the 427 whose wires it took off. Against release 1.3's
kit-updated top, from that level's sign-off run:

+-------------------------------+--------------------------+--------------------------+
| figure                        | kit-updated top (1.3)    | survivor count ECO       |
+===============================+==========================+==========================+
| setup, slow, func             | +0.300 ns                | +0.296 ns                |
+-------------------------------+--------------------------+--------------------------+
| hold, fast, every mode        | +0.134 ns                | +0.134 ns                |
+-------------------------------+--------------------------+--------------------------+
| capture, slow setup           | +5.950 ns                | +5.950 ns                |
+-------------------------------+--------------------------+--------------------------+
| new and changed registers     | (none)                   | setup +1.514 ns (counts) |
|                               |                          | and +3.782 ns (header    |
|                               |                          | bits), hold +0.173 ns at |
|                               |                          | fast                     |
+-------------------------------+--------------------------+--------------------------+
| power on the walk             | 169.99 mW                | 170.00 mW (+0.003%)      |
+-------------------------------+--------------------------+--------------------------+
| static IR drop, worst rail    | 0.114%                   | 0.114%                   |
+-------------------------------+--------------------------+--------------------------+
| registers / synthesized cells | 5,256 / 17,844           | 5,276 / 17,986           |
+-------------------------------+--------------------------+--------------------------+
| placed cells (sign-off)       | 31,111                   | 31,302                   |
+-------------------------------+--------------------------+--------------------------+
| utilization (sign-off)        | 76.67%                   | 76.71%                   |
+-------------------------------+--------------------------+--------------------------+
| wire                          | 3,501,460 um             | 3,525,179 um             |
+-------------------------------+--------------------------+--------------------------+
| clock skew, core_clk / link   | 0.250 / 0.128 ns         | 0.250 / 0.129 ns         |
+-------------------------------+--------------------------+--------------------------+
| longest core_clk chain        | 1,169, 46.8 us a load    | 1,175, 47.0 us a load    |
+-------------------------------+--------------------------+--------------------------+
| coverage, lines / branches    | 98.9% / 98.4%            | 98.9% / 98.3%            |
+-------------------------------+--------------------------+--------------------------+
| mutants, all / control        | 26 / 15 of 30 / 20       | 27 / 15 of 30 / 20       |
+-------------------------------+--------------------------+--------------------------+

The level's own checks passed on this database: banned cells (none) and the
frozen places of the 14 macros and 240 pins against the kit-updated top,
the route checks (0 router violations, every net wired, no unmatched
constraint or unconstrained endpoint), the top's own scripts with the ECO
engines (four-state reset, flat timing, floorplan targets, the five-cycle
bound, skew, clock-path slew, EM, hops at +0.226 ns), the scan shift of all
20 chains with chain 9 cut and caught alone, and the proof of the final
netlist against the patched RTL. The same proof against the frozen RTL
fails, as it must. The changed cells, in green, sit in the south-east
region beside the result list:

.. image:: survivor_count.png

.. image:: survivor_count_detail.png

What failed or went unchecked
-----------------------------

- The mutant draw held to ``peak_sort`` (``make survivor-mutants``) catches
  24 of 30 and 13 of 20, under the bars of 26 and 14. Both mutants on the
  count's own lines are caught. Of the 13 survivors, 12 lie in logic that
  no run reaches from the ports with this scheduler, and one needs a run
  with crossing stage-0 commands that the bench does not have (testbench
  README). The miss stands in signoff/pending. The draw over the whole
  patched top passes.
- The flow's own antenna check still finds ``u_xbar.eng_smp_data[195]`` at
  a Metal3 cumulative ratio of 239 against 200, at engine 3's pin
  ``smp_data[3]``, as in release 1.3. The net's diode sits beside the pin.
  Two tries in a scratch session on this level's final database left the
  ratio at 239.17: ``repair_antennas`` with margins of 15 and 30 (the
  router reports that the pin leads into a block, where it can add
  neither a diode nor a bridge), and the net's wires taken off and routed
  again on Metal4 and Metal5 alone (``set_net_routing``, 0 router
  violations). The stage therefore leaves the net as routed. Sign-off's
  antenna check passes it.
- The live bench runs see the count only with every threshold at 0 (every
  hypothesis survives). Partial counts are checked in the case walks over a
  stopped buffer.
- The scan shift runs with zero wire delay, so the new shift paths' timing
  rests on sign-off's shift mode (hold +0.173 ns at the new flip-flops).
