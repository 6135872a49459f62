Runs
====

Each row is one run that decided something. Slacks are the flow's own, at
the slow corner with 5% OCV and 0.25 ns uncertainty unless a row says
otherwise, and hold is at both corners once the clock trees are built. The
records beside this table give the causes and fixes; the sign-off runs are
in the engine and top sign-off records and in ``signoff.csv``.

+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| run                 | level  | stage     | WNS (ns) | TNS    | hold  | overflow           | DRC   | area               | record       |
+=====================+========+===========+==========+========+=======+====================+=======+====================+==============+
| LANES sweep         | engine | synthesis | +0.15 to | 0      | n/a   | n/a                | n/a   | 14,000 to 38,405   | lanes        |
|                     |        |           | +0.20    |        |       |                    |       | cells              |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| LANES = 40 trial    | engine | placement | +1.812   | 0      | n/a   | 9 edges (scratch   | n/a   | 1.185 mm2 die      | engine_place |
|                     |        |           |          |        |       | global route)      |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| LANES = 40 trial    | top    | placement | +0.51    | 0      | n/a   | 17% of die over    | n/a   | 8.03 mm2 die       | lanes        |
|                     |        |           |          |        |       | (routability)      |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| LANES = 24          | engine | placement | +1.759   | 0      | n/a   | not run            | n/a   | 0.847 mm2 die,     | engine_place |
| (0deb0ac)           |        |           |          |        |       |                    |       | 64% in the core    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| LANES = 24, run 1   | top    | placement | +0.47    | 0      | n/a   | 107,729            | n/a   | 6.94 mm2 die       | top_place    |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| LANES = 24, run 7   | top    | placement | +0.24    | 0      | n/a   | 32,918             | n/a   | 6.94 mm2 die       | top_place    |
| (0deb0ac)           |        |           |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| CI, clean clone     | engine | placement | +1.933   | 0      | n/a   | not run            | n/a   | 19,240 cells,      | engine_place |
| (bd002e6)           |        |           |          |        |       |                    |       | 0.848 mm2 die      |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| CI, clean clone     | top    | placement | +0.33    | 0      | n/a   | not run            | n/a   | 32,000 cells,      | top_place    |
| (bd002e6)           |        |           |          |        |       |                    |       | 6.954 mm2 die      |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| engine clock tree   | engine | detailed  | +1.682   | 0      | +0.251| 13 tracks (Metal3) | 0     | 65.5% in the core  | engine_route |
| and routing         |        | route     | (fast    |        | slow, |                    |       |                    |              |
|                     |        |           | +2.413)  |        | +0.083|                    |       |                    |              |
|                     |        |           |          |        | fast  |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| LANES = 24, run 9   | top    | placement | +0.40    | 0      | n/a   | 29,987             | n/a   | 6.984 mm2 die      | top_place    |
| (88fc286)           |        |           |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top overflow runs   | top    | global    | -1.52 to | varies | n/a   | 37,712 to 1,308    | n/a   | 23,001 cells       | top_route    |
| (scratch)           |        | route     | +0.42    |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| first full pass     | top    | detailed  | +0.275   | 0      | +0.088| 2,292 tracks       | 0     | 23,221 cells,      | top_route    |
| (16d2a3e)           |        | route     | (fast    |        | slow, | after GRT, cleared |       | 6.984 mm2 die      |              |
|                     |        |           | +2.813)  |        | +0.039| by the router      |       |                    |              |
|                     |        |           |          |        | fast  |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| first full pass     | engine | detailed  | +1.501   | 0      | +0.169| not kept           | 0     | 22,774 instances   | engine_route |
| (16d2a3e)           |        | route     | (fast    |        | slow, |                    |       |                    |              |
|                     |        |           | +2.259)  |        | +0.044|                    |       |                    |              |
|                     |        |           |          |        | fast  |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top whole sign-off  | top    | sign-off  | +0.036   | 0      | +0.046| n/a                | 4,096 | 569,340 um2 of     | top_signoff  |
| run 1 (16d2a3e)     |        | (FAIL, 7) |          |        |       |                    | + 262 | cells              |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top whole sign-off  | top    | sign-off  | +0.963   | 0      | +0.047| 5,497 tracks after | 0     | 569,920 um2 of     | top_signoff  |
| run 4 (ef3c85e      |        | (29 pass, |          |        |       | GRT, cleared by    |       | cells              |              |
| layout)             |        | 1 open)   |          |        |       | the router         |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| engine whole        | engine | sign-off  | +0.949   | 0      | +0.042| 17 tracks          | 0     | 441,964 um2 of     | engine       |
| sign-off run 3      |        | (PASS)    |          |        |       |                    |       | cells              | signoff      |
| (20ef3f8)           |        |           |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top closure,        | top    | global    | n/a      | n/a    | n/a   | 4,109 to 211       | n/a   | 23,207 cells       | top_route    |
| scratch attempts    |        | route     |          |        |       | (without diodes)   |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top, 40 um engine   | top    | detailed  | n/a      | n/a    | n/a   | 994 tracks         | 40 to | stopped            | top_route    |
| channels, final     |        | route     |          |        |       |                    | 50    |                    |              |
| tree (stopped)      |        |           |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top tree bound 0.20 | top    | final     | +0.464   | 0      | +0.048| n/a                | n/a   | core_clk 5.0 ns at | top_clocks   |
| (scratch)           |        |           |          |        | fast  |                    |       | the crossing       |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| engine whole        | engine | sign-off  | +0.967   | 0      | +0.057| 17 tracks          | 0     | 442,530 um2 of     | engine       |
| sign-off run 4      |        | (PASS)    |          |        |       |                    |       | cells              | signoff      |
| (512924e)           |        |           |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top whole sign-off  | top    | sign-off  | +0.525   | 0      | +0.041| 846 tracks after   | 0     | 577,221 um2 of     | top_signoff  |
| run 7 (82eec1d      |        | (PASS,    |          |        |       | GRT, cleared by    |       | cells              |              |
| layout)             |        | recorded) |          |        |       | the router         |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| engine ECO          | engine | sign-off  | +0.828   | 0      | +0.103| n/a (incremental)  | 0     | 454,788 um2 of     | eco          |
| sign-off run 1      |        | (PASS,    |          |        |       |                    |       | cells              |              |
| (95b34e3)           |        | recorded) |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top ECO sign-off    | top    | sign-off  | +0.283   | 0      | +0.127| n/a (incremental)  | 0     | 595,134 um2 of     | eco          |
| run 1 (95b34e3)     |        | (PASS,    |          |        |       |                    |       | cells              |              |
|                     |        | recorded) |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top clock trim      | top    | final     | +0.514   | 0      | +0.055| 846 tracks after   | 0     | core_clk 0.250 ns, | top_clocks   |
| (7fce7a9)           |        | (flow)    |          |        | fast  | GRT, cleared by    |       | link 0.084 ns      |              |
|                     |        |           |          |        |       | the router         |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top whole sign-off  | top    | sign-off  | +0.525   | 0      | +0.062| 846 tracks after   | 0     | 580,782 um2 of     | top_signoff  |
| run 8 (7fce7a9)     |        | (PASS,    |          |        |       | GRT, cleared by    |       | cells              |              |
|                     |        | recorded) |          |        |       | the router         |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top ECO sign-off    | top    | sign-off  | +0.281   | 0      | +0.127| n/a (incremental)  | 0     | 599,091 um2 of     | eco          |
| run 2 (7fce7a9)     |        | (PASS,    |          |        |       |                    |       | cells              |              |
|                     |        | recorded) |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.0:        | all    | sign-off  | +0.281   | 0      | +0.057| 846 tracks (top)   | 0     | 2,515 s, clean     | release      |
| make signoff, clean |        | (4 PASS,  | to       |        | to    |                    |       | clone              |              |
| clone of 13b1fcc    |        | scripts   | +0.967   |        | +0.127|                    |       |                    |              |
|                     |        | pass)     |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| engine ECO sign-off | engine | sign-off  | +0.825   | 0      | +0.102| n/a (incremental)  | 0     | 449,558 um2 of     | eco          |
| run 2 (6c5d06c,     |        | (PASS,    |          |        |       |                    |       | cells              |              |
| NAND and OAI XNOR)  |        | recorded) |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| top ECO sign-off    | top    | sign-off  | +0.282   | 0      | +0.127| n/a (incremental)  | 0     | 598,088 um2 of     | eco          |
| run 3 (6c5d06c)     |        | (PASS,    |          |        |       |                    |       | cells              |              |
|                     |        | recorded) |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.1:        | all    | sign-off  | +0.282   | 0      | +0.057| 846 tracks (top)   | 0     | 3,042 s, clean     | release      |
| make signoff, clean |        | (4 PASS,  | to       |        | to    |                    |       | clone; own checks  |              |
| clone of d0f6878    |        | scripts   | +0.967   |        | +0.127|                    |       | and scan shift on  |              |
|                     |        | pass)     |          |        |       |                    |       | ECO levels         |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.2:        | all    | sign-off  | +0.107   | 0      | +0.070| 1,014 tracks (top; | 0     | 4,872 s, clean     | release,     |
| make signoff, clean |        | (engines  | to       |        | to    | 686 recorded       |       | clone; top 165.3   | power        |
| clone of bd9cca9    |        | OPEN,     | +0.994   |        | +0.128| before, withdrawn) |       | mW, ECO 170.6 mW   |              |
|                     |        | tops FAIL)|          |        |       |                    |       | on the walk        |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.2, second | all    | sign-off  | +0.149   | 0      | +0.069| 1,126 tracks (top) | 0     | 4,275 s, clean     | release,     |
| run: make signoff,  |        | (4 PASS,  | to       |        | to    |                    |       | clone; top 164.4   | power,       |
| clean clone of      |        | scripts   | +0.994   |        | +0.131|                    |       | mW, ECO 169.0 mW   | top_clocks   |
| 5fd0643             |        | pass)     |          |        |       |                    |       | on the walk        |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.3 trial:  | top    | sign-off  | +0.736   | 0      | +0.067| 994 tracks         | 0     | timing only, 3     | scan         |
| reset roots held,   |        | timing    |          |        |       |                    |       | modes; 46 branch   |              |
| balanced chains     |        | (FAIL:    |          |        |       |                    |       | nets partial, 4    |              |
| (main build)        |        | parasitics|          |        |       |                    |       | slew, 2 fan-out    |              |
|                     |        | , elec.)  |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.3 trial:  | top    | ECO       | n/a      | n/a    | n/a   | n/a (incremental)  | 1     | six seeds at       | scan         |
| ECO of that top     |        | detailed  |          |        |       |                    |       | engine 1's corner, |              |
| (main build)        |        | route     |          |        |       |                    |       | stopped            |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.3 records | all    | sign-off  | +0.300   | 0      | +0.063| 1,132 tracks (top) | 0     | top 165.3 mW, ECO  | scan,        |
| (main build, four   |        | (4 PASS,  | to       |        | to    |                    |       | 170.0 mW on the    | release      |
| whole runs with     |        | recorded; |          |        | +0.134|                    |       | walk; first frozen |              |
| --record)           |        | first top | +0.994   |        |       |                    |       | top run FAIL on 2  |              |
|                     |        | run FAIL) |          |        |       |                    |       | antennas           |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.3: make   | all    | sign-off  | +0.300   | 0      | +0.063| 1,132 tracks (top) | 0     | 3,194 s, clean     | release      |
| signoff, clean      |        | (engines  | to       |        | to    |                    |       | clone; only the    |              |
| clone of eff8530    |        | FAIL on   | +0.994   |        | +0.134|                    |       | engine's recorded  |              |
|                     |        | record)   |          |        |       |                    |       | exceptions missed  |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.3, second | all    | sign-off  | +0.300   | 0      | +0.063| 1,132 tracks (top) | 0     | 2,660 s, clean     | release,     |
| run: make signoff,  |        | (4 PASS,  | to       |        | to    |                    |       | clone; top 165.3   | scan         |
| clean clone of      |        | scripts   | +0.994   |        | +0.134|                    |       | mW, ECO 170.0 mW;  |              |
| 321a56b             |        | pass)     |          |        |       |                    |       | CI 1,336 s beside  |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| survivor count ECO, | top    | ECO route | +0.128   | 0      | +0.127| n/a (incremental)  | 0     | 351 cells added,   | survivor     |
| first stage runs    | (ECO)  | (sign-off | (flow)   |        |       |                    |       | 50 removed, 29     | count        |
|                     |        | FAIL:     |          |        |       |                    |       | moved; -1.021 ns   |              |
|                     |        | names)    |          |        |       |                    |       | before repair      |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| survivor count ECO, | top    | sign-off  | +0.296   | 0      | +0.134| n/a (incremental)  | 0     | 241 added, 50      | survivor     |
| final stage         | (ECO)  | (PASS,    |          |        |       |                    |       | removed, 8 moved;  | count        |
|                     |        | recorded) |          |        |       |                    |       | 170.00 mW          |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.4: make   | all    | sign-off  | +0.296   | 0      | +0.063| 1,132 tracks (top) | 0     | 3,589 s, clean     | release,     |
| signoff, clean      |        | (5 PASS,  | to       |        | to    |                    |       | clone; survivor    | survivor     |
| clone of 61cd126    |        | scripts   | +0.994   |        | +0.134|                    |       | count top 170.00   | count        |
|                     |        | pass)     |          |        |       |                    |       | mW; CI 1,416 s     |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| 137.5 MHz engine,   | engine | placement | +0.772   | 0      | n/a   | not run            | n/a   | 18,213 cells       | grade        |
| judged before the   | (grade)|           |          |        |       |                    |       | without buffers,   | 137p5mhz     |
| top                 |        |           |          |        |       |                    |       | 63% of the core    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| 137.5 MHz, first    | both   | sign-off  | +0.675 / | 0      | +0.089| not kept           | 0     | engine 32.16 mW,   | grade        |
| layout              | (grade)| (2 PASS;  | +0.219   |        | /     |                    |       | top 188.55 mW      | 137p5mhz     |
|                     |        | engine    |          |        | +0.042|                    |       |                    |              |
|                     |        | skew FAIL)|          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| 137.5 MHz, engine   | both   | sign-off  | +0.495 / | 0      | +0.081| 545 tracks (top)   | 0     | top FAIL on one    | grade        |
| tree at 0.12 ns     | (grade)| (engine   | +0.377   |        | /     |                    |       | pin's slew, 2.587  | 137p5mhz     |
|                     |        | PASS, top |          |        | +0.072|                    |       | ns against 2.507   |              |
|                     |        | FAIL)     |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| 137.5 MHz, long-net | top    | ECO route | n/a      | n/a    | n/a   | n/a (incremental)  | 91    | 266 buffers on the | grade        |
| repair on the       | (grade)| (extract- |          |        |       |                    | faults| routed top; given  | 137p5mhz     |
| routed top (trial)  |        | ion FAIL) |          |        |       |                    |       | up                 |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| 137.5 MHz, nets     | top    | sign-off  | +0.383   | 0      | +0.074| 1,173 tracks       | 0     | 191.38 mW; own     | grade        |
| over 1,500 um       | (grade)| (PASS)    |          |        |       |                    |       | skew check FAIL,   | 137p5mhz     |
| buffered at the tree|        |           |          |        |       |                    |       | 0.351 ns           |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| 137.5 MHz, final    | both   | sign-off  | +0.495 / | 0      | +0.081| 1,173 tracks (top) | 0     | 32.91 / 191.71 mW; | grade        |
| layout: trim in two | (grade)| (2 PASS,  | +0.383   |        | /     |                    |       | skew 0.146 /       | 137p5mhz     |
| rounds              |        | recorded; |          |        | +0.074|                    |       | 0.252 ns; every    |              |
|                     |        | scripts   |          |        |       |                    |       | own script passes  |              |
|                     |        | pass)     |          |        |       |                    |       |                    |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.5: make   | all    | sign-off  | +0.296   | 0      | +0.063| 1,132 / 1,173      | 0     | 4,975 s, clean     | release,     |
| signoff, clean      | (7)    | (7 PASS,  | to       |        | to    | tracks (tops)      |       | clone; grade top   | grade        |
| clone of 2deca67    |        | scripts   | +0.994   |        | +0.134|                    |       | 191.71 mW; CI      | 137p5mhz     |
|                     |        | pass)     |          |        |       |                    |       | 1,313 s            |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| area ECO, engine:   | engine | sign-off  | +0.904   | 0      | +0.089| n/a (incremental)  | 0     | 171 added, 628     | area         |
| stage on the kit-   | (area) | (PASS,    |          |        |       |                    |       | removed; 429,220   |              |
| updated engine      |        | recorded) |          |        |       |                    |       | um2; 28.852 mW     |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| 137.5 MHz with the  | both   | sign-off  | +0.454 / | 0      | +0.063| not measured on    | 0     | 32.647 / 192.46    | grade        |
| area ECO and the    | (grade)| (2 PASS,  | +0.566   |        | /     | the row's terms    |       | mW; own skew       | 137p5mhz,    |
| LEF's via           |        | recorded; |          |        | +0.080|                    |       | checks FAIL 0.197 /| extraction   |
| resistance          |        | skew FAIL)|          |        |       |                    |       | 0.388 / 0.166 ns   |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.7: one    | both   | final     | +0.378 / | 0      | +0.067| 861 tracks (top)   | 0     | 19,287 / 18,644    | port_fixes   |
| layout, port fixes, | (1.7)  | (flow)    | +0.326   |        | /     |                    |       | cells; own skew    |              |
| LEF vias            |        |           |          |        | +0.072|                    |       | FAIL 0.320 / 0.330 |              |
|                     |        |           |          |        |       |                    |       | / 0.168 ns (top)   |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.7, trims  | top    | final     | n/a      | n/a    | n/a   | n/a                | 0     | engines' pairs     | port_fixes   |
| of four rounds      | (1.7,  | (scratch) |          |        |       |                    |       | 0.521 ns, core_clk |              |
| (two trials)        | trial) |           |          |        |       |                    |       | 0.253 ns; not taken|              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.7 at      | both   | sign-off  | +0.495 / | 0      | +0.081| 861 tracks (top)   | 0     | 32.91 / 192.19 mW; | port_fixes,  |
| 137.5 MHz           | (1.7)  | (2 PASS,  | +0.363   |        | /     |                    |       | mutants 28/30,     | release      |
|                     |        | recorded) |          |        |       |                    |       | 26/30              |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
| release 1.7 at      | both   | sign-off  | +0.859 / | 0      | +0.081| 861 tracks (top)   | 0     | 29.91 / 174.72 mW; | port_fixes,  |
| 125 MHz, the same   | (1.7)  | (2 PASS,  | +1.091   |        | /     |                    |       | mutants 30/30,     | release      |
| databases           |        | recorded) |          |        |       |                    |       | 26/30              |              |
+---------------------+--------+-----------+----------+--------+-------+--------------------+-------+--------------------+--------------+
