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
band and the clearances; its width must hold a bank row laid out as
``[bank][gap][bank][gap][bank][bank][east gap]``, with a gap under each
engine's port group and an east gap through which the band reaches the
east column. With the port groups placed so that the middle bank just fits
between the gaps, that row needs ``E + C/2 + G + 342.5 + 1370.98 + s + G_east
+ m`` um, for an engine width ``E``, a channel ``C`` of 40 um, port gaps
``G``, the space ``s`` of 20 um between banks 4 and 6, and a margin ``m`` of
10 um.

The first trial placement of the top (LANES = 40 engine, 110 um gaps) came
to 8.03 mm2, and its routability estimate showed each gap carrying an
engine's 196 port nets on Metal2 and Metal4 alone, so gaps narrower than
about 100 um overflow. With ``G = 100`` and ``G_east = 80`` um:

+-------+-------------------+-------------------+---------------+
| LANES | engine die (um)   | row width (um)    | die at 1.4:1  |
+=======+===================+===================+===============+
| 40    | 1,368.5 x 865.6   | 3,311             | 7.83 mm2      |
+-------+-------------------+-------------------+---------------+
| 32    | 1,267.7 x 805.1   | 3,210             | 7.36 mm2      |
+-------+-------------------+-------------------+---------------+
| 24    | 1,154.4 x 733.3   | 3,097             | 6.85 mm2      |
+-------+-------------------+-------------------+---------------+

At LANES = 32 the die would only reach 7 mm2 with 60 um and 40 um gaps,
which the routability estimate rules out, and with no margin at all. The
value nearest 25,000 cells (32, at 23,918 cells) therefore passes 7 mm2, and
the rule takes the largest value that fits: LANES = 24, at 19,088 cells
(engine area 0.847 mm2 as placed at 62%). The planned cell count of an
engine becomes about 19,000, and the east column gets about 750 um for the
top's logic and the keep-out.

The sustained rate at four stages is then ``(1,024 + 6 + 1.5) / 4 = 257.9``
cycles a pass.
