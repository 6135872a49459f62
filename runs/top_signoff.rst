Top sign-off runs
=================

The top was first run whole (``signoff run signoff/srch_top.toml
--record``) on the layout of 16d2a3e, with the engine's passing run beside
it. It took 78 minutes, 66 of them in drc, because the kit's extra rules
ran on one core.

.. code-block:: text

   SIGNOFF FAIL srch_top (not signed off): 23 passed; failed: antenna, power, ir, drc, lvs, electrical, levels
   setup_slack_ns=0.036109 hold_slack_ns=0.046307 synth_cells=23207 cell_area_um2=5.6934e+05

Timing, crossings, structure, equivalence, the bench at gate level,
coverage and mutants passed. Each failure, its cause and the fix that
followed:

+-------------+----------------------------------------+----------------------------------------+
| check       | what the run said                      | cause and fix                          |
+=============+========================================+========================================+
| antenna     | 11 nets into the engines' pins, ratios | the diodes for the engines' pins stood |
|             | 200.6 to 267.2 on Metal3 and Metal4    | up to 303 um away, since the spaces    |
|             |                                        | beside the port edges had no rows; two |
|             |                                        | rows along each port group now stay    |
|             |                                        | open, and the router repairs the rest  |
+-------------+----------------------------------------+----------------------------------------+
| electrical  | 82 ports without a buffer; six pins    | the top never buffered its ports; it   |
|             | up to 329 fF against 300 fF            | now does, and the load margin of the   |
|             |                                        | repairs is 30% instead of 20%          |
+-------------+----------------------------------------+----------------------------------------+
| power, ir   | smp_clk at 5.3 ns in the workload run  | the bench's fast fill; the power run   |
|             | against 101.72 ns                      | now takes ``+smp_ns=101.725`` over the |
|             |                                        | walk of the workload table             |
+-------------+----------------------------------------+----------------------------------------+
| drc         | 4,096 metal1 pins off the 5 nm grid;   | the pins lay inside the engines'       |
|             | 262 NW.b1 (p-well under 1.8 um         | energy banks, whose kit cells the GDS  |
|             | between n-wells of different nets)     | merge had renamed (``NAME$1``), so the |
|             |                                        | check no longer took them as the       |
|             |                                        | kit's; the merge now keeps one cell of |
|             |                                        | each name. NW.b1 lay along the set     |
|             |                                        | table's top edge, where the next row's |
|             |                                        | n-well stood 1.79 um from the table's  |
|             |                                        | own; the tables now keep 4 um clear    |
|             |                                        | above and below                        |
+-------------+----------------------------------------+----------------------------------------+
| lvs, levels | nothing shows the engine clean         | the top's run rewrites                 |
|             |                                        | build/signoff/srch_engine, where the   |
|             |                                        | engine's own passing run was; that run |
|             |                                        | now goes to build/signoff_engine and   |
|             |                                        | the top names its report               |
+-------------+----------------------------------------+----------------------------------------+

The extra rules found no marker in their first run, so the top's decks now
run as at a release, like the engine's.

Two flow runs on the way failed shift setup, by -0.935 ns with the core
reset synchronizer in the middle of the band and by -0.611 ns with it in
the south-east half. In shift, test_mode takes core_rst_n past the
synchronizers to every clear pin, and that path was held to the functional
8 ns. The shift bound is now the 16 ns that every port has in that mode,
and the synchronizer stays in the middle of the band.

Second whole run
----------------

On the layout of 20ef3f8, with the engine's third whole run (SIGNOFF PASS)
in build/signoff_engine, the top ran in 10 minutes. DRC took 590 s now
that the engine, judged clean by its own run, is a black box at the top.

.. code-block:: text

   SIGNOFF FAIL srch_top (not signed off): 28 passed; failed: antenna, electrical
   setup_slack_ns=0.34647 hold_slack_ns=0.029898 power_mw=153.92 cell_area_um2=5.6887e+05

DRC, LVS, levels, power and IR drop passed. Two checks failed:

* antenna: 7 nets into the pins of u_engine3, with Metal2 ratios up to
  483.8 against 200. The repair on the global routes had seen none of them.
* electrical: 19 pins over their load limit at the slow corner (worst
  373.2 fF against 300) and one slew of 2.542 ns against 2.507. Sign-off
  takes 12% more wire capacitance at slow than the flow's nominal
  extraction, and the routes were not repaired.

Both went into the route stage of 509df9d: loads, setup and hold are
repaired on the global routes, and the detailed routes are checked for
antennas, repaired and routed again.

Third whole run
---------------

On the layout of 509df9d the electrical check passed (19 of 19), and
antenna was the only failure, 29 checks passing:

.. code-block:: text

   SIGNOFF FAIL srch_top (not signed off): 29 passed; failed: antenna
   setup_slack_ns=0.94158 hold_slack_ns=0.027735 power_mw=153.97

Six nets into u_engine3's pins still broke the rule on Metal2 (ratios 435
to 517). Their diodes had found no room in the two rows by the port group
and stood in the band, 260 um from their pins, where they no longer guard
the Metal2 wire that reaches the pin. With four rows (15.12 um) along each
port edge every diode stands within 23.2 um of its pin, and
``signoff run --only antenna`` on a scratch build of that layout passed.

Fourth and fifth whole runs
---------------------------

On the layout of the four-row strips the antenna check passed, and 29
checks passed in all:

.. code-block:: text

   SIGNOFF FAIL srch_top (not signed off): 29 passed; failed: electrical
   setup_slack_ns=0.96342 hold_slack_ns=0.046556 power_mw=153.75
   fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rst_n

The load repair on the global routes had taken out the buffer that
placement put behind ``axi_rst_n``. A fifth run held every port buffer
against the repairs, and was worse: the held output buffers could not be
resized, 36 pins ended over their load limit at slow (worst 433.5 fF) and
one antenna net came back at u_engine1. That change was taken back, the
layout of the fourth run rebuilt (the flow repeats it exactly at four
threads: setup +0.924 ns, hold +0.034 ns in the route checks), and the
missing buffer stands in signoff/pending.

+------------------------------+-------------------------------------------+
| figure (fourth run)          | value                                     |
+==============================+===========================================+
| setup slack, worst of modes  | +0.963 ns (bank 1's read into the         |
| and corners                  | crossbar's bank register, slow)           |
+------------------------------+-------------------------------------------+
| hold slack                   | +0.047 ns                                 |
+------------------------------+-------------------------------------------+
| power (workload walk)        | 153.7 mW, each engine counted with the    |
|                              | 18.91 mW of its own run                   |
+------------------------------+-------------------------------------------+
| static IR drop               | 0.137% on VDD, 0.144% on VSS (the top's   |
|                              | share is 1.0%)                            |
+------------------------------+-------------------------------------------+
| DRC, LVS, antenna, levels    | pass, the engine a black box judged by    |
|                              | its own run                               |
+------------------------------+-------------------------------------------+

A sixth run on the rebuilt layout, with the missing buffer listed in
signoff/pending, gave the fourth run's figures again and recorded them:

.. code-block:: text

   SIGNOFF OPEN srch_top (not signed off): 29 passed; open: electrical

``make checks-top`` on that layout passed the four-state reset check (all 8
control outputs known), flat timing in both modes at both corners (setup
+0.924 ns, hold +0.034 ns, with the engines' netlists and parasitics), the
floorplan targets and the five-cycle bound. Its skew check stopped for want
of a skew bound in the top's settings, and its EM check could not read the
top grid's via definitions; both stand in signoff/pending.

Seventh whole run: SIGNOFF PASS
-------------------------------

The closure round changed the layout (global-route fixes, the port buffers
put back after the route stage's repairs, the skew-bounded tree with the
bank read clocks taken early, and per-corner extraction in the flow), so
the sixth run's figures no longer held. A first whole run on it failed only
where it should: the pending row for ``port_buffers`` had nothing left to
cover, and the record differed from the sixth run. The row was removed and
the seventh run, on the layout of 82eec1d, was made with ``--record``:

.. code-block:: text

   SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   setup_slack_ns=0.52514 hold_slack_ns=0.040852 power_mw=153.44

+------------------------------+-------------------------------------------+
| figure (seventh run)         | value                                     |
+==============================+===========================================+
| setup slack, worst of modes  | +0.525 ns (bank 6's read into the         |
| and corners                  | crossbar's bank register, slow)           |
+------------------------------+-------------------------------------------+
| hold slack                   | +0.041 ns                                 |
+------------------------------+-------------------------------------------+
| power (workload walk)        | 153.4 mW                                  |
+------------------------------+-------------------------------------------+
| static IR drop               | 0.144% on VDD, 0.113% on VSS              |
+------------------------------+-------------------------------------------+
| DRC, LVS, antenna, levels,   | pass                                      |
| port buffers                 |                                           |
+------------------------------+-------------------------------------------+

Setup is 0.44 ns below the sixth run's. The bank read binds in both; the
skew-bounded tree no longer clocks the banks 0.36 ns ahead of their output
registers by chance, and the 0.30 ns taken back on purpose (Top clock skew
and insertion) leaves the read +0.525 ns. The flow's own final report on the
same layout, with the same spread of the parasitics, gives +0.514 ns and
+0.033 ns, so the flow now reads within 11 ps of sign-off on setup and
8 ps under it on hold.

Eighth whole run: SIGNOFF PASS on the trimmed top
-------------------------------------------------

The clock trim on the routed top (7fce7a9, Top clock skew and insertion)
added 247 leaf buffers and took one root buffer out of ``axi_clk``, so the
seventh run's record no longer held (hold moved by more than the record's
2%). The eighth run, on the final layout of 7fce7a9, was made with
``--record``:

.. code-block:: text

   SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   setup_slack_ns=0.52514 hold_slack_ns=0.062009 power_mw=154.8

+------------------------------+-------------------------------------------+
| figure (eighth run)          | value                                     |
+==============================+===========================================+
| setup slack, worst of modes  | +0.525 ns (the same bank read as in the   |
| and corners                  | seventh run)                              |
+------------------------------+-------------------------------------------+
| hold slack                   | +0.062 ns (fast, was +0.041 ns)           |
+------------------------------+-------------------------------------------+
| power (workload walk)        | 154.8 mW (was 153.4 mW; the 247 leaf      |
|                              | buffers)                                  |
+------------------------------+-------------------------------------------+
| static IR drop               | 0.144%                                    |
+------------------------------+-------------------------------------------+
| cell area                    | 580,782 um2 (was 577,221 um2)             |
+------------------------------+-------------------------------------------+
| sign-off's clock skew figure | 0.252 ns                                  |
+------------------------------+-------------------------------------------+
| DRC, LVS, antenna, levels,   | pass                                      |
| port buffers                 |                                           |
+------------------------------+-------------------------------------------+

The flow's final report on the same layout gives +0.514 ns and +0.055 ns.
``make checks-top`` passed every own check on it, the skew check included,
with flat timing at +0.514 ns setup and +0.035 ns hold (fast), and the
worst rail segment at 13.8% of its EM limit (Metal1).
