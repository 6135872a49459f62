Extraction of the 137.5 MHz top against sign-off's
===================================================

The flow extracts each routed level once with the kit's rules and writes
the slow and fast corners by spreading the capacitance unit by 12%
(``flow/common/extract.tcl``). This record puts that extraction beside
sign-off's on release 1.5's grade top: the final database
``build/grade_137p5mhz/top/6_final.odb``, built from commit 8d10b46, and
the grade top's sign-off run in ``build/signoff/srch_top_137p5mhz`` (SIGNOFF
PASS, +0.383 / +0.074 ns). Both extractions start from the same layout,
since sign-off's input DEF is byte for byte the flow's ``6_final.def``
(sha256 e4b9c91ccaaa11d6...). The case that led here is item 2 of the
grade's run record, where a scan enable net of layout 2 had 1,369 ohms in
the flow's extraction and 3,530 ohms in sign-off's, with the same 0.58 pF.

Cause
-----

The flow's extraction gives every via a tenth of its resistance. Both
extractions read the same rules, the kit update's ``IHP_rcx_patterns.rules``
(the grade's platform folder holds a copy of it, byte for byte). The rules
give wire resistance by length but hold no vias, so the extractor takes a
via's resistance from its cut layer in the database. The technology LEF
gives Via1 to Via4 20 ohms. The platform's wire values end with

.. code-block:: text

   set_layer_rc -via Via1 -resistance 2.0E-3
   set_layer_rc -via Via2 -resistance 2.0E-3
   set_layer_rc -via Via3 -resistance 2.0E-3
   set_layer_rc -via Via4 -resistance 2.0E-3
   set_layer_rc -via TopVia1 -resistance 0.4E-3
   set_layer_rc -via TopVia2 -resistance 0.22E-3

in kilohms, and ``set_layer_rc -via`` writes the value into the cut layer.
Every stage that sources ``setRC.tcl`` saves its database that way, so the
grade's final database reads 2 ohms on Via1 to Via4, 0.4 on TopVia1 and
0.22 on TopVia2. So do the grade engine's final database and the survivor
count top's. Sign-off's extraction reads the DEF into a new database and
sets each cut layer to the LEF's value before it extracts:

.. code-block:: text

   set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
   dict for {layer ohms} $::so::cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

A least-squares fit of each net's total resistance to its routed length
on each layer and its vias on each cut layer, over the 12,195 nets longer
than 50 um, shows the same wire in both files and ten times the via in
sign-off's:

+----------------------+--------------------------+--------------------------+
| fitted               | flow                     | sign-off                 |
+======================+==========================+==========================+
| Metal2 to Metal5     | 0.439 to 0.440 ohm/um    | 0.433 to 0.442 ohm/um    |
+----------------------+--------------------------+--------------------------+
| Via1 to Via4         | 1.97 to 1.99 ohms a via  | 19.97 to 20.18 ohms a via|
+----------------------+--------------------------+--------------------------+

The net of the case is ``net14273``, from ``load_slew14273`` to the sample
writer's clock gates and two crossbar flip-flops, with 2,581 um of wire and
119 vias. The DEF of sign-off's electrical run of the trial with the 30%
slew margin (item 2 of the grade's record, 2.655 ns at
``u_smp_writer.g_pair[0].u_clock_gate.u_cell/SCE``) still holds it. We read
that DEF into the layout tool, sourced the platform's wire values as every
stage does, and extracted it as the flow does: 1,368.8 ohms and 0.585 pF
(nominal), against 3,529.6 ohms and 0.584 pF in that run's sign-off SPEF.
The wire is about 1,136 ohms in both, and the vias make the rest, 238 ohms
against 2,380. The net's resistors show it one by one. The drop into
``u_xbar.pairs_left[1]$_DFFE_PP0P_/SCE`` is a lone via, 2.0000 ohms in our
extraction and 20.0000 in sign-off's. On the final layout, where the tree
stage buffers long nets, the sample writer's clock gates hang on
``net20233`` (1,493 um and 63 vias). The flow's SPEF gives it 781 ohms
against sign-off's 1,923, and its drop into
``u_smp_writer.g_pair[1].u_clock_gate.u_cell/SCE`` 2.908 ohms against
21.012.

These causes were checked and ruled out:

- Resistance at the corners. Neither extraction scales resistance. Sign-off's
  three SPEFs differ only in ``*C_UNIT`` (1, 1.12 and 0.88 PF), as the
  flow's do.
- The rules. Both read the same file. The grade's top takes it from its
  platform folder, and the ECO flows' ``ECO_RULES`` names the same file.
- Lumped or partly extracted nets. Every net with wire has its resistor
  network in the flow's SPEF (23 resistors on ``net20233``, for example).
  261 drivers have no parasitics in the flow's file and 265 in sign-off's,
  all of them on nets with one pin and no wire: the banks' 256 unused
  ``A_DOUT`` outputs, five clock leaves that drive nothing, and in
  sign-off's file four unread AXI address inputs.
- Layers. The fitted wire resistance agrees layer by layer, and the 20
  longest nets' capacitance agrees within 2.3%.

Fix
---

The extraction should price vias at the technology LEF's values, as
sign-off's does. The change is in the flow now, set by ``extraction_vias
lef`` in the 137.5 MHz grade's settings of both levels; the 125 MHz levels
keep the platform's values, so that releases 1.1 to 1.5 build as they were.
It adds a procedure to
``flow/common/extract.tcl`` that reads each cut layer's resistance from the
platform's technology LEF, sets the cut layers to it for the extraction and
puts the estimates' values back afterwards, so that placement, routing and
repair estimate as before. ``extract_corners`` and both levels'
``route.tcl`` call it in place of ``extract_parasitics``:

.. code-block:: tcl

   proc extract_with_lef_vias {rules} {
     set tech [ord::get_db_tech]
     set kept {}
     dict for {name ohms} [lef_cut_resistances $::extraction_tech_lef] {
       set layer [$tech findLayer $name]
       ...
       dict set kept $name [$layer getResistance]
       $layer setResistance $ohms
     }
     extract_parasitics -ext_model_file $rules
     dict for {name ohms} $kept {
       [$tech findLayer $name] setResistance $ohms
     }
   }

The LEF reader gives exactly sign-off's list (Cont 22.0, Via1 to Via4 20,
TopVia1 4.0, TopVia2 2.2) for the platform's, the kit update's and the
grade's technology LEF.

Before and after
----------------

We extracted the final database again in a scratch folder with the patched
procedure. The same run with the procedure as committed gives the flow's
own ``6_final.spef`` except for 37 coupling capacitors, which differ by at
most 0.38%. The table gives the 20 longest nets by routed length, with the
slow corner's capacitance. The capacitance is the same before and after.

+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| net                                       | um    | vias | R flow | R fixed | R sign-off | C flow fF | C sign-off fF |
+===========================================+=======+======+========+=========+============+===========+===============+
| ``u_scheduler.g_stream[0].first_pair[7]`` | 2,487 | 57   | 1,205  | 2,231   | 2,240      | 342.6     | 339.7         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net11023``                              | 2,203 | 48   | 1,063  | 1,927   | 1,936      | 319.4     | 316.4         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net15677``                              | 2,154 | 30   | 1,006  | 1,546   | 1,552      | 330.3     | 329.2         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net15695``                              | 2,153 | 51   | 1,047  | 1,965   | 1,970      | 351.3     | 349.5         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net15690``                              | 2,130 | 54   | 1,042  | 2,014   | 2,020      | 336.3     | 330.8         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``_13028_``                               | 2,122 | 45   | 1,021  | 1,831   | 1,831      | 311.9     | 312.0         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``u_scheduler.g_stream[1].length[5]``     | 2,114 | 52   | 1,032  | 1,968   | 1,967      | 290.0     | 289.6         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net15786``                              | 2,089 | 38   | 992    | 1,676   | 1,687      | 324.4     | 322.3         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``u_scheduler.g_stream[1].length[1]``     | 2,071 | 37   | 984    | 1,650   | 1,643      | 293.2     | 295.0         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``u_peak_sort.free_slot[2]``              | 2,070 | 45   | 998    | 1,808   | 1,820      | 312.2     | 311.6         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net16072``                              | 2,064 | 22   | 951    | 1,347   | 1,352      | 269.1     | 269.4         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``u_axi_slave.link_wdata[31]``            | 2,028 | 49   | 988    | 1,870   | 1,879      | 303.0     | 300.5         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``u_axi_slave.link_wdata[30]``            | 2,024 | 48   | 983    | 1,847   | 1,860      | 286.8     | 283.8         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``u_axi_slave.link_wdata[18]``            | 2,012 | 56   | 994    | 2,002   | 2,013      | 329.7     | 329.7         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``u_scheduler.deal_chunk[3]``             | 2,007 | 52   | 984    | 1,920   | 1,932      | 342.7     | 341.3         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net11238``                              | 2,000 | 39   | 956    | 1,658   | 1,666      | 317.0     | 309.8         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net15696``                              | 1,995 | 42   | 960    | 1,716   | 1,723      | 361.2     | 359.1         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net21059``                              | 1,989 | 76   | 1,023  | 2,391   | 2,406      | 342.0     | 339.9         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net22647``                              | 1,986 | 50   | 972    | 1,872   | 1,879      | 397.5     | 398.7         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+
| ``net23047``                              | 1,946 | 36   | 926    | 1,574   | 1,581      | 357.1     | 357.3         |
+-------------------------------------------+-------+------+--------+---------+------------+-----------+---------------+

The flow's resistance goes from 0.43 to 0.70 of sign-off's to 0.993 to
1.004, and the capacitance stays within 0.994 to 1.023. Over all 29,645
nets in both files the flow's total resistance is 0.309 of sign-off's
before and 0.996 after, and its total capacitance 1.015 of sign-off's.

Each slack column below is one session of ``flow/checks/spef_slack.tcl``
on the final database with sign-off's slow libraries,
``constraints/top_137p5mhz/func.sdc`` and one SPEF. The last column is
sign-off's own timing run (``timing/func/slow_1p08V_125C/sta.tsv``). The
endpoints are the 20 worst of the session on sign-off's SPEF, all of them
bank reads, and the slacks are in ns.

+------------------------------------+--------+--------+---------------+--------------+
| endpoint                           | flow   | fixed  | sign-off SPEF | sign-off run |
+====================================+========+========+===============+==============+
| ``u_xbar.bank_out[227]$_DFF_P_/D`` | 0.3847 | 0.3882 | 0.3823        | 0.3827       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[224]$_DFF_P_/D`` | 0.3870 | 0.3896 | 0.3831        | 0.3833       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[225]$_DFF_P_/D`` | 0.3862 | 0.3896 | 0.3838        | 0.3841       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[229]$_DFF_P_/D`` | 0.3859 | 0.3893 | 0.3842        | 0.3844       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[230]$_DFF_P_/D`` | 0.3863 | 0.3898 | 0.3842        | 0.3845       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[234]$_DFF_P_/D`` | 0.4091 | 0.3985 | 0.3875        | 0.3876       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[228]$_DFF_P_/D`` | 0.3918 | 0.3948 | 0.3888        | 0.3891       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[226]$_DFF_P_/D`` | 0.3917 | 0.3952 | 0.3891        | 0.3893       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[236]$_DFF_P_/D`` | 0.4131 | 0.4034 | 0.3918        | 0.3919       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[231]$_DFF_P_/D`` | 0.4132 | 0.4034 | 0.3920        | 0.3921       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[232]$_DFF_P_/D`` | 0.4126 | 0.4027 | 0.3921        | 0.3922       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[235]$_DFF_P_/D`` | 0.4144 | 0.4046 | 0.3936        | 0.3936       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[233]$_DFF_P_/D`` | 0.4172 | 0.4075 | 0.3958        | 0.3958       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[238]$_DFF_P_/D`` | 0.4239 | 0.4115 | 0.4061        | 0.4065       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[237]$_DFF_P_/D`` | 0.4301 | 0.4177 | 0.4122        | 0.4125       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[239]$_DFF_P_/D`` | 0.4307 | 0.4183 | 0.4126        | 0.4129       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[246]$_DFF_P_/D`` | 0.4357 | 0.4293 | 0.4249        | 0.4277       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[31]$_DFF_P_/D``  | 0.4288 | 0.4333 | 0.4259        | 0.4256       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[30]$_DFF_P_/D``  | 0.4369 | 0.4414 | 0.4348        | 0.4344       |
+------------------------------------+--------+--------+---------------+--------------+
| ``u_xbar.bank_out[250]$_DFF_P_/D`` | 0.4480 | 0.4415 | 0.4358        | 0.4361       |
+------------------------------------+--------+--------+---------------+--------------+

Our session on sign-off's SPEF gives sign-off's own slacks within 0.4 ps
on 19 of these endpoints (2.8 ps at ``bank_out[246]``), so the columns
compare the extractions alone. On these 20 reads the flow was 1.7 to
21.6 ps optimistic and is 4.4 to 11.7 ps optimistic with the fix. Over
every endpoint that both sessions list (the 2,000 worst of each path
group, 4,989 endpoints before and 4,992 after), the comparison script
prints

.. code-block:: text

   before: 4989 endpoints in both tables, flow - sign-off from -0.3211 to +0.3470 ns, mean -0.0046 ns
   after:  4992 endpoints in both tables, flow - sign-off from -0.1497 to +0.0458 ns, mean -0.0312 ns

What is still different
-----------------------

The flow's extraction gives short nets more capacitance than sign-off's,
with the fix and without it. Nets under 10 um get 13% more (0.16 fF a
net), nets of 30 to 100 um 5% more, and nets over 300 um agree within
0.2%. A fit of each net's difference puts 0.095 fF on every Via1, which
points at the landings on the cells' pins, but we did not trace it to a
shape. Before the fix the low via resistance hid much of this excess on
the average path. After it the flow reads 31 ps pessimistic on average,
most on paths of many short nets: ``scan_out[1]`` by 150 ps and
``u_mask_unit.u_clock_gate.u_cell/GATE`` by 45 ps (0.406 against
0.451 ns). That is the safe side, where layout 2's slew miss (2.22 ns in
the flow against 2.66 ns at sign-off) came from the other.

The libraries differ too. The grade's slow cell Liberty, from which the
flow times every stage, is the kit's revision 0.1.4 (``libs.ref``, copied
with the banned cells marked ``dont_use``), and sign-off times with the
platform's revision 0.1.3. With the grade's library the session on
sign-off's SPEF reads the worst bank read 9 ps lower (0.3734 against
0.3823 ns) and the mask unit's clock gate 93 ps lower (0.3587 against
0.4514 ns). This is no part of the extraction and is not fixed here.

How the figures were made
-------------------------

.. code-block:: text

   LIB_FILES="<sign-off's four slow libraries>" CHECK_DB=build/grade_137p5mhz/top/6_final.odb \
     SDC_FILE=constraints/top_137p5mhz/func.sdc SPEF_FILE=<one SPEF> SLACK_REPORT=<table> \
     laypnr -threads 4 -exit flow/checks/spef_slack.tcl
   python3 flow/checks/spef_compare.py --def build/grade_137p5mhz/top/6_final.def \
     --flow <flow SPEF> --signoff build/signoff/srch_top_137p5mhz/parasitics/slow_1p08V_125C.spef \
     --net net20233 --slacks <flow table> <sign-off table> \
     --reported build/signoff/srch_top_137p5mhz/timing/func/slow_1p08V_125C/sta.tsv

Each session stops if a net with a load or a wire has no parasitics, and
the comparison fails on an unparsed line or a net or endpoint missing from
either side.

What failed or went unchecked
-----------------------------

- The fix was tried only as a new extraction of the saved final database.
  No stage was run with it, and the top's clock trim, which decides on
  its own extraction, would see the higher resistance and change the
  layout. The grade was not rebuilt and not signed off with it.
- The estimates still price each via at 2 ohms, because ``setRC.tcl`` is
  left as the kit gives it. Raising it would move every stage's repair.
- The capacitance on short nets and the library revision stay as found
  above.
- Only the slow corner and setup in the functional mode were compared. Hold,
  the fast corner, shift and capture were not.
- The engine's final database and the survivor count top's carry the same
  2 ohm cut layers, but neither was extracted again.
- Layout 2's figures of 1,369 and 3,530 ohms come from its trial layout's
  DEF, whose routing of this net gives sign-off's figure to the tenth of an
  ohm. The flow's own SPEF of that layout no longer exists.

The rebuilt grade
-----------------

Release 1.6's grade (run record of the 137.5 MHz grade, Release 1.6) was
built with the fix. Sign-off passes at both levels, and the flow's own last
slacks now sit below sign-off's rather than above them (engine +0.231 ns in
the flow against +0.454 ns at sign-off, top +0.481 ns against +0.566 ns),
as the short nets' extra capacitance above predicts. The own clock checks,
which read the flow's extraction, now see what the trees do with 20-ohm
vias: the engine's skew 0.197 ns against 0.15 ns, the top's core_clk
0.388 ns against 0.30 ns and the link 0.166 ns against 0.15 ns. Release
1.5's grade passed them at 0.146, 0.252 and 0.133 ns on 2-ohm vias. The
125 MHz levels' clock figures rest on the same 2-ohm extraction and were
not read again; their sign-off timing does not depend on it.
