==============================================================================
R31: release 1.4's metal-only change routed with every other net held
==============================================================================

1. Purpose and builds
=====================

Run R30 found that the detailed router of an incremental run rips up neighbours of the new
routes on every layer, Metal5 included, and that stand-ins for the held wires built from the
wire decoder did not match the wires. This run routes the change in a scratch database read from
DEF, in which every net but the changed ones is a special net, as ``signoff help closing``
describes for ECOs that must hold masks. The machine of R30 was replaced before this run, so
every database below was built again from committed files in a folder under ``/var/cache``.
Every stage ran at the Makefile's thread count (8).

The table gives the builds of this run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Build
     - Commit
     - Result
   * - partition, ``make part-build``
     - ``54df6c4``
     - 60 minutes. The views written equal the committed ones byte for byte. ``make
       signoff-part`` then gave SIGNOFF PASS with 31 checks in 51 minutes.
   * - release 1.3's top, ``make base-database base-gds``
     - ``edc6b21`` in ``build/base``
     - 76 minutes. The layout picture that its final stage draws equals the committed
       ``doc/images/acq_top_routed.png`` of R28 byte for byte (section 2).
   * - release 1.4's top, ``make build/top/metal_eco.odb top-build``
     - this run's commits
     - trials T1 to T5 (section 5)

2. Release 1.3's top against R28
================================

R28's databases were on the replaced machine, so its final DEF and GDS could not be compared
again. R28's records allow two comparisons, and both hold. The final stage's picture of the
routed top, which draws every cell and every wire below TopMetal1, equals R28's committed
picture byte for byte (``cmp``). The final stage's report gives 17,654 top cells without fill,
setup +0.422 ns and hold +0.071 ns, as R28's record does. R30 had compared its rebuild with R28's
files directly and found the databases and DEF equal byte for byte.

The checksums of this rebuild's files are given here so that a later run can compare by
checksum.

.. code-block:: text

   df1961146d9abc3c224208d3d2493212c1b29c219ad3bd746f356c6eeee32bd0  6_final.def
   3d37fbdfdff3fadade08049bf61266721a96780a78354323f2306888c87cc80a  6_final.odb
   f150a4e50cfef2a5412469135100e3ff6296c2c00225dbdfb6de886ba46074f5  6_final.v
   3faec9e091a3065b45b890e7ece99a8adf4dbf61f638b46754c6d94cc5d689ab  synth.v

3. Method
=========

The stage ``metal_eco`` now runs three steps. ``flow/top/metal_eco.tcl`` applies the patch to
release 1.3's final database, checks that no cell was added, changed, moved or removed and that
the fill is complete, and writes the edited database, its DEF, the touched nets with how each
changed and the pins that each gained. ``flow/top/metal_eco_route.py`` routes them. Then
``flow/top/metal_eco_check.tcl`` runs the antenna check, looks for nets without wires and runs
the detailed router's design-rule check over the whole merged top.

The routing step sorts the touched nets into two kinds.

* A net that only gained pins and has a shape above Metal3 keeps its wire. It is routed as a
  regular net between its new pins and a tap: the Metal2 or Metal3 segment of its old wire
  nearest the new pins, given to the scratch database as a block pin. The rest of its old wire is
  a special net of its own, so that the branch keeps a spacing from it.
* Every other touched net loses its wire and is routed again whole.

The scratch database is read from the edited DEF with the edited database's own technology and
libraries written as LEF. Every other net with a wire is a special net there, each segment,
patch and via of its wire a special shape. The routed nets stay on Metal2 and Metal3, and the
reserved Metal4 tracks are obstructions as in every routing stage. After detailed routing, a held
net that the router reports in a violation with a routed net is freed, if all its shapes lie on
Metal1 to Metal3, and routed again in the next round. A violation with a held net above Metal3
stops the stage. Once a round ends clean, the routed wires, and the kept nets' branches, are
copied into the edited database through the wire encoder. The other wires of the edited database
are never taken off.

4. Trials on the partition
==========================

The method was first tried on the partition's routed database (``5_2_route.odb`` of this run's
build), where a routing step takes about a minute. Trial P1 took the wires off seven signal
nets. Trial P2 moved the input A of two spare NAND2s from their tie to a nearby net with a
shape above Metal3. The table gives each trial.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - Setting
     - Result
   * - P1
     - seven nets routed again whole, 35,068 nets held
     - no violation in 60 s, and none in the merged partition (``drt::check_drc``, 37 s)
   * - P2a
     - two nets kept, their old wires as special wires of the same net, branches to the old pin
       nearest the new one
     - no violation in the scratch database, but three in the merged partition: spacing and cut
       spacing between a branch and its own net's old wire. The router does not judge a route
       against its own net's special wires, and the global router skips a net that has any.
   * - P2b
     - the old wires as a special net of their own, branches to the nearest old pin
     - a short and a cut-spacing violation stayed at one old pin, where the old via sits
   * - P2c
     - branches to a Metal2 or Metal3 segment of the old wire as a block pin, the rest of the
       old wire as a special net of its own, routing on Metal2 and Metal3 alone
     - no violation in the scratch database or in the merged partition, nothing routed above
       Metal3, 3 minutes

5. Trials on the top
====================

Each trial ran the stage on release 1.3's rebuilt top with the patch as it stood, then the final
stage and the GDS. Setup is the final stage's at the slow corner, hold the worst of both corners,
on extracted parasitics with the scan controls free.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Trial
     - Patch and stage
     - Result
   * - T1
     - R30's version 3 (ten spares), held wires from the path iterator
     - round 1 left 6 violations and freed 4 held nets on Metal1 to Metal3, round 2 ended clean.
       The merged top had 8 violations, one short and seven spacing, and the check step stopped
       the stage (``metal_eco: 8 routing violations, 0 nets unrouted, 0 antenna nets``): the
       path iterator gives no patch (RECT) of a wire, so the held stand-ins lacked the router's
       patches beside vias.
   * - T2
     - as T1, patches held too
     - round 1 left 5 violations and freed 3 nets, round 2 ended clean. The merged top had no
       violation and no antenna net. Setup -0.522 ns: group 028's mux lies 220 um from bit 0's
       last gate ``_16252_`` (a NAND4_1), which then drove 0.063 pF in 1.07 ns, and the mux drove
       0.050 pF back in 0.72 ns. Bit 2's path through group 030's mux read -0.179 ns.
   * - T3
     - version 4: bit 0 through group 029's mux beside ``_16252_``, bit 2 through a mux on the
       NAND4 ``_16193_``'s input B with 0.8 ns of slack
     - round 1 left 3 violations, round 2 ended clean, merged top clean. Setup +0.161 ns, through
       ``_15633_`` (an INV_1), whose net ``_01654_`` now ran 380 um further to group 026 and took
       1.07 ns. Bit 2's select through group 028's NAND2, driving 510 um to group 034, took
       1.48 ns and left +0.252 ns.
   * - T4
     - version 5: the bit 1 select buffered by group 027's buffer, the bit 2 select by group
       028's buffer
     - round 1 stopped: group 027's buffer output lies under ``net2011``'s Metal2, and that net
       has shapes above Metal3
   * - T5
     - version 6: the bit 1 select inverted by group 028's XOR beside ``_01654_``'s driver, the
       mux inputs swapped
     - see section 6

6. Release 1.4's layout, trial T5
=================================

6.1 The change
--------------

Trial T5 is the layout of this run's commit ``1bdcd42`` and the one that the sign-off run of
section 7 judged. The patch ``flow/top/metal_eco_1_4.tcl`` takes 13 spares of five groups. The
table gives each with its function (``build/top/spares_used.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Function
   * - ``spare_027_flop``
     - the ``IRQ_ENABLE[2]`` register, clocked by its own leaf ``clknet_leaf_220_core_clk_ungated``
       as placed, reset by the core reset branch ``net3015``, on scan chain 9 after
       ``IRQ_ENABLE[1]``
   * - ``spare_027_nand``, ``spare_027_oai``
     - the register's next state, byte lane 0
   * - ``spare_027_aoi``, ``spare_026_inverter``
     - the interrupt level's next state with the overrun term
   * - ``spare_029_mux``
     - ``ID`` bit 0 reads 0
   * - ``spare_028_xor``, ``spare_026_mux``
     - ``ID`` bit 1 reads 1, the XOR inverting the select beside its decode
   * - ``spare_028_inverter``, ``spare_028_nand``, ``spare_028_buffer``
     - the ``IRQ_ENABLE`` address decode, buffered towards group 034
   * - ``spare_027_inverter``, ``spare_034_mux``
     - ``IRQ_ENABLE[2]`` read back through input B of bit 2's NAND4

The patch also moves the diode ``antenna_partition_394`` from ``net4507`` to ``net1918``, the net
of ``u_part2``'s ``scan_out[0]`` (R30 record, section 4). No cell is added, removed, moved or
resized, and no logic of release 1.3 becomes dead. The stage touched 40 nets: 13 new, 9 that only
gained pins and 18 that lost one. One of the nine, ``_02818_``, reaches above Metal3 and kept its
wire with a branch; the others were routed again whole on Metal2 and Metal3. Round 1 left three
violations beside two held nets on Metal1 to Metal3, ``_04822_`` and ``lookback[6]``, which
round 2 routed again with the rest and ended clean. The merged top has no routing violation, no
antenna net and no net without a wire (``build/top/reports/metal_eco.rpt``). The stage took 14
minutes.

The picture shows the used spares (red), the free spares (pink) and the 42 rerouted nets (blue)
in the top's spine, drawn by ``make top-eco-picture``.

.. image:: images/r31_top_eco.png

6.2 Masks and frozen layers
---------------------------

``make top-masks`` compares release 1.3's and release 1.4's GDS layer by layer, with Via3 to
TopMetal2 held. It passed and lists these changed masks.

.. code-block:: text

   changed masks: Metal1 Via1 Metal2 Via2 Metal3
   layer Metal1.drawing 8/0    changed, xor 0.1306 um2, shapes base/eco only 48/78
   layer Via1.drawing 19/0     changed, xor 1.8885 um2, shapes base/eco only 48/78
   layer Metal2.drawing 10/0   changed, xor 293.5164 um2, shapes base/eco only 482/1073
   layer Via2.drawing 29/0     changed, xor 15.7890 um2, shapes base/eco only 234/644
   layer Metal3.drawing 30/0   changed, xor 1372.4010 um2, shapes base/eco only 352/961

Every front-end layer, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged, and no cell below the top changed. ``signoff``'s ``[frozen]`` check, with
``base_layers``, ``pins``, ``outline``, ``ports`` and the layers Via3 to TopMetal2 kept, passed
(``signoff run --only frozen``) with these figures.

.. code-block:: text

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42

6.3 Spares and scan
-------------------

``make check-spares-top`` passed with the 13 used spares listed, and ``make
check-spares-top-test`` saw it fail when the first of them is left out of the list (``FAIL
spare_outputs: 1 spare outputs connected: spare_027_flop/Q``). ``make check-scan-top`` shifted
every chain of the ECO'd top and passed. Chain 9 grew from 1,278 flops in release 1.3 to 1,279,
and every other chain kept its length. The 266 spare flops left (208 in the partitions and 58 at
the top) are on no chain.

6.4 Timing, clock, power and IR
-------------------------------

The table compares T5 with R28 (release 1.3) and with release 1.0's bars (R21). Flat figures are
``make check-flat-timing`` and ``make check-clock-flat``, with the partitions' netlists and
parasitics in place of their views, over both modes and the three corners. Power and IR are
``signoff``'s, on the workload at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 bar (R21)
     - R28
     - R31, T5
   * - flat setup, worst (ns)
     - +0.301
     - +0.422
     - +0.369 (functional, slow)
   * - flat hold, worst (ns)
     - +0.036
     - +0.053
     - +0.053 (both modes, fast)
   * - top setup, hold with the partitions' views (ns)
     - \-
     - +0.422, +0.071
     - +0.369, +0.071
   * - flat insertion, skew at slow (ns)
     - 2.305, 0.263
     - 2.171, 0.250
     - 2.172, 0.248
   * - top's own power, and with its four partitions (mW)
     - \-
     - 20.70, 129.81
     - 20.70, 129.82
   * - top IR drop, VDD and VSS
     - \-
     - \-, 0.280%
     - 0.26%, 0.28%

The next table gives every flat figure of T5, each mode at each corner, beside release 1.3's.
Release 1.3's figures come from ``make flat-timing-base``, the same check on the top rebuilt under
build/base with the same partition, on T5's build tree at the commit that adds the target. Its worst
figures equal R28's final report (+0.422 and +0.053 ns).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup, release 1.3 (ns)
     - Setup, T5 (ns)
     - Hold, release 1.3 (ns)
     - Hold, T5 (ns)
   * - functional, slow
     - +0.422
     - +0.369
     - +0.212
     - +0.212
   * - functional, typical
     - +2.570
     - +2.571
     - +0.122
     - +0.122
   * - functional, fast
     - +3.469
     - +3.469
     - +0.053
     - +0.053
   * - shift, slow
     - +0.713
     - +0.706
     - +0.212
     - +0.212
   * - shift, typical
     - +3.563
     - +3.559
     - +0.122
     - +0.122
   * - shift, fast
     - +5.192
     - +5.190
     - +0.053
     - +0.053

Only the functional mode's setup at the slow corner moved by more than 20 ps.

Setup moved by -53 ps, on R28's own worst path from ``access_address[0]`` to
``step_inc[9]``. Every cell of that path is unchanged; the path took 53 ps longer because two of
its nets gained capacitance from the change's new wires beside them. ``net4394``, behind the
repeater ``wire4394``, runs 44.8 um beside ``_01654_``'s new branch to group 029 and went from
0.067 to 0.070 pF (+14 ps at ``wire4394``), and ``_01979_``, behind ``_15973_``, runs beside
``read_data_0``, ``_01654_`` and ``_02249_`` for 69 um and went from 0.060 to 0.062 pF (+34 ps at
``_15973_``). The change's own paths are not the worst: with the partitions' views, the worst
setup through a used spare reads +0.557 ns (bit 0's mux) and the worst hold +0.242 ns (the
``IRQ_ENABLE[2]`` flop's output). Hold, insertion, skew, power
and IR moved by less than 20 ps or 0.01 points.

6.5 Antenna, rules and hand-off
-------------------------------

``make antenna-strict`` on T5's GDS reads three gates over the ratio of 200, none over 220, all
three inside the partitions' SRAMs (200.6 to 209.1, as in R28). No top gate reads over 200:
R28's ``wire4507`` at 257.6 is gone, since the diode now sits on the partition pin's net. R30's
record gives why the diode was left behind the repeater and names the two other nets of the same
shape, ``net1915`` and ``net1917``, whose gates read under 200.

``make top-rules`` passed all three rules on T5: rule 1 finds no shape on the 860 clear reserved
tracks, rule 2 no trunk wire below Metal4, and rule 3 no broken padding. ``make rules-report``
then wrote the page of both levels, with this run's partition, as
``runs/r31_rules_report.txt``. It equals R28's page line for line. The other own checks of the top passed
on T5: ``check-floorplan-top``, ``check-tm2``, ``check-clock-flat``, ``check-flat-timing``,
``check-abstract-top``, ``check-abstract-antenna-top`` with its test, ``top-masks`` with its test,
``check-spares-top`` with its test, ``check-scan-top`` and ``top-netlist-compare``. ``make
handoff-top`` wrote and read back the top's views, with the spare list marking the 13 used spares
and the mask report and chain lengths among them. The hand-off spare list took a used spare for
a free one where its output fed only another used spare of its own group (``spare_027_nand``):
a spare now counts as used when any pin but its clock is on a net other than a tie's.

7. Sign-off
===========

``make signoff-part`` gave SIGNOFF PASS at the partition with 31 checks (section 1). ``make
signoff-top`` started on T5 at commit ``4fef33c`` at 01:35 and judges the ECO'd top against
release 1.3's database. At this record's commit these checks had passed: lock, size, design,
structure, crossings, placement, grid, antenna, equiv, parasitics, electrical, bench, slack,
corners, frozen, clocks, macros, constrained, exceptions, sdc, power, coverage, gatesim, routing,
ir, rtl, lvs and mutants. ``equiv`` compared the layout with the new RTL's synthesised netlist and
``rtl`` that netlist with the new RTL, which is what proves the patch. The bench ran 17 tests,
the new interrupt and ``ID`` checks among them. ``drc``, whose latch-up deck took about 230
minutes in R28, had not ended, so the run has no verdict here. Of its decks, the front-end,
back-end and wells decks and the extra decks 1, 2, 3 and 5 had ended by 02:31 with no marker in
their reports; the extra decks 0 and 4 were still running. ``[frozen]`` in that run held
Metal4 to TopMetal2, and the layer Via3 was added afterwards and passed alone (section 6.2).

8. Findings
===========

* Holding every other net as special wires in a scratch database read from DEF keeps Metal4 and
  above, and Via3, shape for shape, which the incremental router of R30 could not.
* The held stand-ins must carry the router's patches: the path iterator leaves them out, and
  eight spacing violations in the merged top came from that.
* A net that gains a pin and reaches above Metal3 keeps its wire with a branch to a Metal2 or
  Metal3 tap. Branches to an old pin broke same-net spacing at the pin's via.
* A spare's pin under a held net's Metal2 is reached by freeing that net where it lies on Metal1
  to Metal3, round by round. Where the held net reaches above Metal3 another spare is needed, as
  group 027's buffer showed.
* Which spare a function takes decides its timing. A mux 220 um from the gate it follows cost
  about 1 ns, and a select driven over 510 um by a NAND2 1.5 ns. The patch now puts each
  function beside the gate it follows, gates a slack input of a NAND4 rather than its output, and
  buffers or inverts selects beside their decodes.
* The new wires couple into R28's worst path, which lost 53 ps without any cell of it changing.

9. Open
=======

* The top's sign-off run of T5 had no verdict at this record's commit (section 7).
* Release 1.4's release run (a clean clone, ``make signoff``, the record, release, hand-off and
  rules-report targets) was not made. It needs release 1.3's top built
  under ``build/base`` from its commit before the change, about 2.5 hours with the partition, and
  then ``make signoff``, whose top sign-off run takes about four hours after the partition's.
