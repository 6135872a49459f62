Engine clock tree and routing
=============================

The first clock tree and routing of the engine (``make engine-route``, 4 s
for the tree and 5 s for routing at four threads) ran on the placement of
the LANES = 24 engine. The tree on ``clk`` has 4,136 sinks (the flip-flops
and both energy banks), 764 buffers and inverters in 6 to 8 levels, and no
net drives more than 8 pins, as the Liberty's fan-out limit asks. The 15
clock gates of the RTL sit inside it. Setup was repaired at the slow corner
and hold at the slow and fast corners with 0.1 ns in hand (81 hold and 57
setup buffers), and the design then routed on Metal2 to Metal4 alone.

+--------------------------------+---------------------+--------------+---------------------+
| slack (ns), slow / fast        | after the tree      | global route | routed, extracted   |
+================================+=====================+==============+=====================+
| setup WNS                      | 1.778 / 2.376       | 1.413 / 2.374| 1.682 / 2.413       |
+--------------------------------+---------------------+--------------+---------------------+
| hold WNS                       | 0.239 / 0.100       | 0.311 / 0.122| 0.251 / 0.083       |
+--------------------------------+---------------------+--------------+---------------------+
| SRAM data hold (A_DIN)         | 0.239 / 0.102       |              | 0.251 / 0.083       |
+--------------------------------+---------------------+--------------+---------------------+
| SRAM address hold (A_ADDR)     | 0.279 / 0.103       |              | 0.307 / 0.113       |
+--------------------------------+---------------------+--------------+---------------------+

The clock arrives at the registers 1.048 to 1.346 ns after the port at the
slow corner once routed, and 0.440 to 0.582 ns at the fast one, and the
earliest pin is an energy bank's ``A_CLK``, which the bank read budget
wants. Global route ended with 13 tracks of overflow on 11 Metal3 edges
(from 2,966 before its own iterations), and detailed routing with 0
violations after its fourth pass; it added 31 jumpers and one diode for
antennas.

These figures are the flow's own, not sign-off's. One nominal extraction
served both corners, where sign-off takes maximum RC at the slow corner and
minimum at the fast one; no repair ran after global route; and fill, the
GDS, the views from the routed partition and the antenna cells at its
inputs for the top are still to come. The reset net reaches its flip-flops
through a chain of about ten buffers (4.5 ns at slow, recovery met by
4.09 ns), which is worth a proper tree.
