Engine placement
================

The engine was placed at full size at the slow corner (slow_1p08V_125C,
5% OCV derates, 0.25 ns setup uncertainty, ideal clocks) with every
flip-flop swapped for its scan twin and the RTL's lane clock gates in. The
figures are from ``make engine`` in a fresh clone of commit 0deb0ac.

+------------------------+------------------+------------------+
| figure                 | LANES = 40 trial | LANES = 24       |
+========================+==================+==================+
| synthesized cells      | 28,980           | 19,088           |
+------------------------+------------------+------------------+
| registers              | 6,182            | 4,134            |
+------------------------+------------------+------------------+
| die (um)               | 1,368.5 x 865.6  | 1,154.4 x 733.3  |
+------------------------+------------------+------------------+
| utilization in the core| 63.9%            | 64%              |
+------------------------+------------------+------------------+
| placed instances       | 32,026           | 21,338           |
+------------------------+------------------+------------------+
| setup WNS, slow        | +1.812 ns        | +1.759 ns        |
+------------------------+------------------+------------------+
| setup TNS              | 0                | 0                |
+------------------------+------------------+------------------+

The worst path is the energy bank's read into its register
(``u_energy.u_energy_bank0.u_macro/A_DOUT[30]`` to ``u_energy.read_data[30]``),
5.45 ns of clock to output and 0.19 ns of wire, with +1.76 ns to spare. Next
come the energy stage's 32-bit partial-energy add and the lanes' accumulate
loop, both about 5.5 ns:

.. code-block:: text

   u_energy.read_data[29]$_DFF_P_/D        7.40    5.64    1.76 (MET)
   u_energy.energy_sum[28]$_DFF_P_/D       7.40    5.61    1.79 (MET)
   g_lane[22].u_lane.sum[13]$_DFF_P_/D     7.39    5.53    1.85 (MET)

No RTL path had to be shortened. The register of the bank read sits away
from the bank pins; a placement guide is worth adding if that path
tightens once the clock tree and the wires are real.

The fan-out nets of DR-11 are as planned. The per-group copies of the PN
chips and the dump strobe (``group_negate_*``, ``group_capture``,
``group_restart`` and the rest) drive at most 9 pins each as synthesized,
and after repair no data net drives more than 8. The clock nets still to
be built are ``clk`` (903 sinks), the delay line's gate (560), each lane
group's gate (448) and each shadow gate (384).

Not checked at this stage: hold, the clock tree, routing and the shift
mode's timing (the placement is timed in the functional mode only, so
shift paths get no hold repair until the chains are stitched).

.. image:: engine_place.png
