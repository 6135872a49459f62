LANES from the first synthesis
==============================

The plan sets LANES at the first synthesis to the value that brings one
engine nearest 25,000 cells, unless the outline at 62% utilization in the
partition would then pass 7 mm2 (DR-6). LANES is a multiple of 8, because
the PN chips, the dump strobe and the lane clock gates are shared by groups
of eight lanes.

We synthesized the engine at every candidate value with the same script
(slow corner, kit technology LEF, registers kept) on the first engine RTL,
with only the package's LANES changed:

+-------+--------+-----------+------------------+----------------------+
| LANES | cells  | registers | area incl. banks | estimated slack      |
|       |        |           | (um2)            | at 8 ns (ns)         |
+=======+========+===========+==================+======================+
| 16    | 14,000 | 3,066     | 355,049          | +0.18                |
+-------+--------+-----------+------------------+----------------------+
| 32    | 23,918 | 5,202     | 537,149          | +0.19                |
+-------+--------+-----------+------------------+----------------------+
| 40    | 28,954 | 6,182     | 624,614          | +0.17                |
+-------+--------+-----------+------------------+----------------------+
| 48    | 33,723 | 7,182     | 711,120          | +0.20                |
+-------+--------+-----------+------------------+----------------------+
| 56    | 38,405 | 8,165     | 795,133          | +0.15                |
+-------+--------+-----------+------------------+----------------------+

A lane costs about 620 cells, 124 flip-flops and 10,900 um2 as synthesized,
or 12,700 um2 once its flip-flops are scan flip-flops (63.5 against
49.0 um2 each). The engine's fixed part (PN generator, energy stage, drop
flags, port registers) is about 4,100 cells, and its two energy banks are
98,977 um2.

The outline follows from the area at 62%, counting every flip-flop at its
scan twin's area and the banks as macros:

* LANES = 32: (438,172 + 75,429 + 98,977) / 0.62 = 0.988 mm2, an engine of
  about 1,257 x 786 um at 1.6:1.
* LANES = 40: (525,637 + 89,639 + 98,977) / 0.62 = 1.152 mm2, about
  1,358 x 849 um (the trial placement at LANES = 40 made 1,368 x 866 um).

The die's height is two engines, two bank rows of 219.77 um, the crossbar
band of about 120 um and two clearances of 20 um. Its width is the largest
of 1.4 times the height, two engines with a 40 um channel and the east
column of about 480 um, and the bank row ``[bank][gap][bank][gap][bank]
[bank]`` that puts a gap under each port group (an engine's width plus
1,806 um). At LANES = 32 that is 3,063 x 2,188 um, 6.70 mm2. At LANES = 40
it is 3,236 x 2,311 um, 7.48 mm2, over the 7 mm2 limit.

LANES = 32 is therefore both the value nearest 25,000 cells (23,918, against
28,954 at 40) and the largest that fits, so the package sets it, and the
planned cell count of an engine becomes about 24,000. The sustained rate
at four stages is then ``(1,024 + 8 + 1.5) / 4 = 258.4`` cycles a pass.
