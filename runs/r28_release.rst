==============================================================================
R28: release 1.3
==============================================================================

1. Run
======

Release 1.3 adds spare cells at both levels (plan, section 14) and antenna areas on the signal
pins of both abstracts, as run R26 built them, and aligns the top's spare clock leaves with its
registers (section 2). The RTL stays frozen (partition checksum ``5d718be7bcf2``). The outline,
supply straps, reserved tracks, padding and the partition's pins are those of release 1.2.

A clean clone of commit ``7782e48``, with ``build`` a link to an empty folder under
/var/cache, built both levels from synthesis at the thread counts fixed in the Makefile (8 for
every stage and for ``signoff run``). The clone started at 06:03 by the machine's clock. The top
reads the committed partition views, so the two levels were built side by side. The steps ran in
this order.

1. ``make part-final views`` built the partition to GDS and wrote its views (06:03 to 07:19).
   The rebuilt views equal the committed ones byte for byte, so the clone stayed clean, and the
   final DEF equals R26's.
2. ``make top-final`` built the top to GDS beside it (06:03 to 07:45).
3. ``make signoff-part`` judged the partition (07:19 to 08:22).
4. ``make record-top`` ran first at 07:45, before the partition's sign-off run had ended. It
   failed ``lvs`` and ``levels``, since no run of the partition had yet judged its GDS, and wrote
   a top power of 20.7 mW without the partitions' share. Its rows of ``runs/signoff.csv`` were
   set back to the committed ones, and it ran again at 08:23.
5. ``make signoff-top`` started at 08:22, beside the second ``make record-top`` (section 7).
6. Beside it, every own step of ``SIGNOFF_STEPS``, ``make handoff``, ``make rules-report``,
   ``make partition-diodes``, ``make record-part`` and ``make release-part`` followed in that
   order.
7. ``make release-top`` started at 10:52, while the top's sign-off run was in the last of the kit's extra DRC decks,
   so that it would end within the session. It judges the same databases.

These are the steps of ``make signoff``, ``make record-part``, ``make record-top``,
``make release``, ``make handoff`` and ``make rules-report``, run by a driver script side by side
rather than by ``make signoff`` itself, which builds and judges the levels one after the other.
The driver was changed while it ran, to run the top's record after the partition's sign-off, to
run the own steps ahead of the partition's record, and to start the top's release run before its
sign-off run had ended. CI passed at ``7782e48``
beside the run (section 8).

2. The top's spare clock leaves
===============================

2.1 Cause
---------

Run R26 missed one bar of this release, the flat skew (0.375 ns against release 1.0's
0.263 ns), on the top's spare clock domain (R26 record, section 2.5). A session on R26's top
databases read each spare leaf's slow-corner arrival on the placement estimate, as the tree stage
balances it, and on the extracted wire. The table gives them, with the top's registers for
comparison (the partitions' pins, the ring banks and the spare flops left out).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Placement estimate (ns)
     - Extracted, routed stage (ns)
   * - spare leaves under the notch, 7
     - 1.872 to 1.895
     - 1.712 to 1.723
   * - other spare leaves of ``core_clk_spare``, 8
     - 2.090 to 2.183
     - 1.856 to 1.931
   * - top registers, 2,053, median
     - 2.030
     - 1.997
   * - top registers, earliest and latest
     - 1.855 and 2.127
     - 1.841 and 2.071

The netlist of the spare domain is the same at every stage, so the move comes from the wire
alone. The domain is built by hand, a root buffer over two branch buffers, and each branch buffer
drives up to eight leaf buffers across 1 to 2 mm of unbuffered wire. The placement estimate
reads those long wires 0.16 to 0.25 ns slower than extraction, against 0.03 ns for the
registers, whose subtrees the tree builder buffers every 200 um. The tree stage therefore set
the domain's mean among the others on the estimate, while on the routed wire the branch under
the notch arrived 0.29 ns before the registers' median.

2.2 Trials
----------

Each trial ran one stage in a scratch build folder at 8 threads, on copies of R26's or R27's
databases. The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Change
     - Result
   * - T9
     - in each repair round, delay buffers (``sg13g2_buf_2``) ahead of each spare leaf that runs
       early of the registers' median on the extracted wire by more than half a step of
       0.12 ns, on R26's routed top
     - 22 buffers on 15 leaves in the first round; once extracted, the spare leaves at 1.902 to
       2.020 ns against registers at 1.836 to 2.089 ns. Each buffer added about 0.095 ns.
       Committed as ``9e87cc5`` and built by R27 (section 2.3)
   * - T10
     - the estimate from global routes on R26's global-route database
     - spare leaves under the notch 1.696 to 1.713 ns, the others 1.926 to 1.979 ns, the
       registers' median 1.972 ns, within 0.07 ns of the extracted figures above
   * - T11
     - the alignment of T9 moved into the global-route stage, on that estimate
     - the resizer stopped on ``EST-0104`` (inconsistent parasitics state) after the edits
       between two estimates, with the router's incremental mode and with a full route for each
       pass alike
   * - T12
     - the alignment in a stage of its own between the tree stage and the global-route stage,
       two passes each on a global route of its own, on R27's tree database
     - 15 buffers, the notch leaves from 1.692 to 1.710 ns to 1.914 to 2.007 ns against a
       median of 1.966 ns; the global-route stage then gave the same slack as R27's (setup
       +0.157 ns, hold +0.075 ns), and the trunks' own stage routed 245 of 245 trunks alone
       with one violation left to the full route, as in R26

2.3 Run R27
-----------

Run R27 was a clean clone of commit ``9e87cc5`` (trial T9 in the flow), with ``build`` a link to
an empty folder under /var/cache, started at 04:07 by the machine's clock. Its partition equals
R26's: ``make part-final views`` left the committed views unchanged, the final DEF equals R26's
byte for byte, and ``make signoff-part`` ended in SIGNOFF PASS with 31 checks and R26's figures.
Its top stopped in the stage ``trunk_signals`` at 05:37::

    trunk_signals: 0 routing violations, 0 antenna nets, 2 trunks below Metal4
    Error: trunk_signals.tcl, 41 ... trunks below Metal4: core_clk_spare_branch_net_0 core_clk_spare_leaf_net_10_align_eco1_0_net

The first repair round added 22 buffers on 15 leaves and the second 7 more on the notch's
leaves, the third none. Each buffer sits beside the next and beside its leaf, and the router
took the short nets between them through Metal3. The stage ``trunk_repair`` routed five trunks
again alone and left 13 violations, 12 of them Metal3 shorts between the via stacks of the new
buffers' input and output nets, which name no signal net to release. The buffers now enter
before the trunks' own stage (trial T12), where the tree's delay chains are routed too, and the
repair rounds add none. That change is commit ``7782e48``, the release commit.

3. Build
========

3.1 Partition
-------------

The partition's files are the same at ``7782e48`` as at R26's ``32a9db2``. Its rebuilt views equal
the committed ones byte for byte, and its final DEF equals R26's, so every stage's figures, the
spare groups, the antenna areas of its abstract and the hand computation of two of its pins in
the R26 record (sections 4.1, 5, 6.1 and 6.3) hold for R28 as they stand there. Its stages took
the wall times below, the top's build beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis to placement
     - 4.7
   * - clock tree and global route
     - 7.6
   * - trunks alone, detailed route
     - 4.3, 19.6
   * - repair round, hold stages 5_4_hold and 5_5_hold
     - 13.5, 13.5 and 7.7
   * - final stage, GDS and views
     - 4.2

3.2 Top
-------

The tree stage gave the same domains as R26's, hung 44 spare flops on ungated leaves whose
drivers lie 146 um away at most, and gave the other 15 the domain ``core_clk_spare``. The new
stage ``spare_clock`` (``flow/top/spare_clock.tcl``) then read each of that domain's leaves on
global routes and added delay buffers ahead of those that ran early of the registers' median of
1.966 ns. The table gives its report (``build/top/reports/spare_clock.rpt``).

.. list-table::
   :header-rows: 1

   * - Spare leaves
     - Before (ns)
     - Buffers
     - After (ns)
   * - under the notch, ``core_clk_spare_leaf_net_8`` to ``_14``
     - 1.692 to 1.709
     - 2 each, and 1 more on ``_11``
     - 1.914 to 2.007
   * - the other eight
     - 1.925 to 1.979
     - none
     - 1.925 to 1.979

The global-route stage gave setup +0.157 ns and hold +0.075 ns, as in R26, with the 544
partition diodes and no antenna net. The trunks' own stage routed 245 of 245 trunks alone, the
15 new buffers' nets among them, and left one violation to the full route, on ``fe_clk`` at the
notch, as in R26. The repair rounds read as follows (``build/top/reports/eco*.rpt``), setup at
the slow corner and the worst hold of both corners with the scan controls free.

.. list-table::
   :header-rows: 1

   * - Round
     - Before, extracted (ns)
     - After repairs, estimated (ns)
     - Cells changed
     - Wall time (min)
   * - eco1
     - -0.001 / +0.025
     - +0.264 / +0.052
     - 398
     - 30.3
   * - eco2
     - +0.462 / +0.015
     - +0.462 / +0.051
     - 100
     - 6.6
   * - eco3
     - +0.453 / +0.051
     - +0.453 / +0.070
     - 57
     - 13.0

No round left a routing violation or an antenna net. The stage ``trunk_repair`` found two trunks
below Metal4, ``clknet_0_u_reference.config_clk`` and ``core_clk_registers``, routed them again
alone and left 3 violations that named no signal net. The stage ``trunk_signals`` then routed in
full with the reserved-track obstructions and ended with no violation, no antenna net and no
trunk below Metal4. The final stage read setup +0.422 ns and hold +0.071 ns on the extracted
parasitics with the scan controls free, over 17,654 top cells without fill, 15 of them the new
delay buffers.

The top's stages took 0.5 min for synthesis, 4.6 min to placement, 1.8 min for the tree, 1.3 min
for the spare clock stage, 3.3 min for global route, 3.4 min for the trunks, 22.3 min for the
detailed route, 50.6 min for the three repair rounds with their extraction, 11.7 min for the two
trunk stages and 2.0 min for the final stage and GDS.

4. Spare cells
==============

``make check-spares-part`` and ``make check-spares-top`` judged each routed database against the
fixed list that its placement stage wrote, and both passed. The table gives their figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part``
     - ``acq_top``
   * - groups, cells
     - 52, 676
     - 59, 767
   * - spare area, share of the cell area without fill, decap, taps or diodes
     - 10,095.3 um2, 2.105%
     - 11,454.3 um2, 3.531%
   * - largest distance from a point of the rows to a group's box
     - 93.95 um, beside group 047
     - 98.30 um, beside group 000
   * - spare inputs, off their own group's ties
     - 1,300, 0
     - 1,475, 0
   * - spare flops, behind a clock gate
     - 52 on ``clk``, 9 buffers from the port, 0
     - 59 on ``core_clk``, 11 to 14 buffers from the port, 0
   * - spare outputs connected
     - 0
     - 0
   * - spares moved, not fixed, missing or added since placement
     - 0, 0, 0, 0
     - 0, 0, 0, 0

``runs/images/r28_top_spares.png`` draws the top's groups on its final database
(``scripts/diagnostics/spare_picture.py``). The partition's picture is R26's,
``runs/images/r26_part_spares.png``, since its database is the same.

5. Antenna data on the abstracts
================================

``make check-abstract-antenna-part`` and ``make check-abstract-antenna-top`` computed every area
of each abstract again from its routed database and passed. ``make check-abstract-antenna-test``
caught all five damaged copies of each abstract (a gate area removed, a layer's area removed, an
area scaled, an unknown oxide model, a missing file). The table gives the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part.lef``
     - ``acq_top.lef``
   * - signal pins checked
     - 137
     - 188
   * - largest gate area
     - 1.4508 um2 (``clk``)
     - 1.4508 um2 (``apb_pclk``)
   * - largest diffusion area
     - 2.0154 um2 (``ld_data[59]``)
     - 2.0154 um2 (``apb_pwdata[10]``)
   * - largest partial metal area
     - 238.5041 um2 (``ld_data[61]``)
     - 300.9641 um2 (``det_data[18]``)
   * - statements missing, areas differing by more than 1%, worst difference
     - 0, 0, 0.0000%
     - 0, 0, 0.0000%

The partition's abstract is R26's, so the hand computation of ``ref_i[0]`` and
``map_data[12]`` in the R26 record (section 6.3) holds for it. Every figure there agrees with the
abstract to the fourth decimal. The input ``ref_i[0]`` declares a gate area of 0.1092 um2, no
diffusion, metal areas of 0.0609, 0.1459, 0.3489 and 1.0370 um2 on Metal1 to Metal4 and
0.0361 um2 on each of Via1 to Via3. The output ``map_data[12]`` declares no gate area, a
diffusion area of 0.7086 um2, metal areas of 0.0609, 4.1488 and 0.3460 um2 on Metal1 to Metal3
and cut areas of 0.0361 and 0.0722 um2 on Via1 and Via2.

``make partition-diodes`` read the top's final database::

    partition pins with antenna areas  137
    antenna nets as routed             0
    partition diodes                   544
    antenna nets without them          0
    partition diodes on those nets     0

With the partition's gate areas seen, the top's antenna check needs none of the 544 diodes beside
the partition pins in R28, where it needed 4 on two nets in R26. All 544 stay in the layout:
taking them out changes the top's placement and routing and needs a new build and sign-off of
the top, which this run does not make.

``make antenna-strict`` ran the kit's antenna deck on the top's GDS, the four partitions and the
SRAMs included, with one change made at run time: a diffusion counts for a gate only at the
layers where it already joins the gate's net, not where only a higher metal joins them. It took
27 minutes on four threads. The table gives every gate that it read over the deck's ratio of 200.

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Ratio
     - Layer first over
   * - ``wire4507``, input A, in the top (2,372.22, 930.48)
     - ``u_part2/scan_out[0]`` to ``wire4507``
     - 257.6
     - Metal3
   * - inside ``u_window/u_even_bank/u_macro`` of each partition (596.46, 187.25)
     - an SRAM pin's net
     - 209.1
     - Metal4
   * - inside ``u_window/u_odd_bank/u_macro`` of each partition (1,011.46, 187.25)
     - an SRAM pin's net
     - 206.9
     - Metal4
   * - inside ``u_window/u_odd_bank/u_macro`` of each partition (1,056.42, 187.25)
     - an SRAM pin's net
     - 200.6
     - Metal3

``signoff``'s antenna check and the kit's deck as shipped pass all four. The three SRAM gates lie
within 5% of the limit, where this stricter reading is taken to stand. ``wire4507`` does not.

``wire4507`` is a buffer that the second repair round put between ``u_part2``'s ``scan_out[0]``
and the gate that the global route stage had set a diode beside. The diode stayed with that gate,
behind the buffer, and the partition's driver reaches its Metal2 pin only through Metal4, so the
top's Metal3 wire to ``wire4507`` sees no diffusion while it is etched. The same happened to
``wire4488`` and ``wire4490`` on the ``scan_out[1]`` nets of ``u_part1`` and ``u_part0`` in the
first round, whose ratios stay under 200. ``make partition-diodes`` now also lists the nets that
hold fewer partition diodes than their places, and names these three. The partition's own route
climbs above the pin's Metal2 on 19 of its 20 outputs, and the top's on 29 of its 96.

The repair rounds do not yet set a diode for a gate that a new buffer puts behind a partition
output. R28 stays as built. Commit ``2857cf5`` adds that diode, and run R29 tried it on R28's
databases (R29 record).

6. Sign-off
===========

``make signoff-part`` ended as follows, with R26's figures to the last digit::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=4.7976e+05 ... power_mw=27.279 period_ns=8.695 setup_slack_ns=1.2082 hold_slack_ns=0.053 ...

Its static IR drop read 0.098% on VDD and 0.111% on VSS, DRC found no marker (3,727 s, the kit's
extra rules included, beside the top's build), and LVS passed.

``make signoff-top`` ended as follows::

    SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

Every check but drc passed, ``record`` among them against the record of section 7. drc failed
on a time-out, not on a marker: two of its three items passed, and the kit's extra deck
``extra4.drc`` had not finished after 180 minutes (11,633 s for the check in all, ``patience =
3``). It ran single-threaded beside the record, release and own-check runs of this section and
the next, and beside CI. The top's drc under the release bars, without the extra rules, passed
(section 7).

``make signoff-top`` ran again in the same clone from 11:59 to 15:12, with no other run on the
machine until 12:50. It ended the same way, on the same deck, after 11,541 s in drc::

    SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

``extra4.drc``, the kit's latch-up rules, runs flat on one thread and needs more than 180 minutes
on this top, whatever the load. ``extra0.drc`` took 134 minutes in both runs. Commit ``edc6b21``
sets ``patience = 5`` in ``signoff/acq_top.toml``, which gives each tool five times its default
time. Nothing that the build reads differs between ``7782e48`` and ``edc6b21``: the commits
between them change documents, the record rows of section 7 and that setting. From 12:50 to
16:54, a clone of ``edc6b21`` ran ``make signoff-top`` on R28's databases, with its own
``build/signoff`` folder and the partition's result of section 6, beside the second run and R29::

    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... setup_slack_ns=0.42156 hold_slack_ns=0.070944 ...

DRC found no marker (14,684 s, the kit's extra rules included), LVS passed, and the structure,
equivalence, electrical, antenna, power and IR checks passed with the spare cells in and no
``[[allow]]`` entry for them. The latch-up deck, the last to end, took about 230 minutes. This
is the top's sign-off of release 1.3.

7. Record and release
=====================

``make record-top``, run again once the partition's sign-off had ended, ran every check of the
top but drc, whose figure is not recorded, and wrote the top's rows of ``runs/signoff.csv``::

    SIGNOFF PARTIAL acq_top (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc
    figures: ... cell_area_um2=3.2783e+05 ... power_mw=129.81 period_ns=8.695 setup_slack_ns=0.42156 hold_slack_ns=0.070944 ...

It ran beside ``make signoff-top``, which compares the top's figures with the record. They lie
within the record check's bars of both records, R26's committed rows and R28's own: the setup
slack moved 0.114 ns against R26's record, under 2% of the period (0.174 ns), and cell area and
power by under 0.2%.

``make record-part`` ran every check of the partition and found its figures equal to the committed rows::

    SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, levels, faults, record

``make release-part`` then ran ``signoff run --release`` on the partition::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults

At the release the kit's extra DRC rules are left out for a design of over 10,000 cells, so drc took 935 s against the sign-off run's 3,727 s.

``make release-top`` ran ``signoff run --release`` on the top from 10:52 to 11:13::

    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

Its drc, without the kit's extra rules, found no marker.

8. Project's own checks
=======================

Every own step of ``make signoff`` ran on R28's databases. The table gives their results.

============================  =========================================================================
Step                          Result
============================  =========================================================================
part-rules                    PASS: all three rules; rule 2 0 shapes below Metal4; 276 reserved tracks
                              clear, no shape on any; 0 padding broken
check-floorplan-part-routed   PASS (routed partition, 35,535 cells, 51.08% utilization, 50.01% without
                              the spares)
check-scan-part               PASS: a shift through both chains, 2,922 cycles
check-clock-part              PASS: insertion 1.567 ns, skew 0.157 ns (slow)
check-abstract-antenna-part   PASS: 137 pins, no area missing or off by more than 1%
check-spares-part             PASS (section 4)
fourstate                     PASS: 2,683 output samples, no unknown after reset
top-rules                     PASS: all three rules; rule 2 0 shapes, 245 trunks; 860 reserved tracks
                              clear, no shape on any; 0 padding broken
check-floorplan-top           PASS (placed top)
check-scan-top                PASS: a shift through every chain of the top and partitions, 2,922
                              cycles
check-clock-flat              PASS: insertion 2.171 ns, skew 0.250 ns (slow), 13,372 sinks
check-flat-timing             PASS: setup +0.422 ns, hold +0.053 ns, worst of both modes and three
                              corners
check-tm2                     PASS: no TopMetal2 shape in either database or GDS
check-abstract-top            PASS: every strap a pin, no layer open beyond the pins and the clear
                              reserved tracks
check-abstract-antenna-top    PASS: 188 pins, no area missing or off by more than 1%
check-abstract-antenna-test   PASS: all five damaged abstracts caught at each level
check-spares-top              PASS (section 4)
============================  =========================================================================

``make handoff`` wrote every view of both levels from R28's databases and read each back, the
spare lists among them (676 and 767 spares listed, as many in each netlist), and passed. ``make
rules-report`` passed all three rules at both levels. Its page, as ``flow/rules/report.tcl``
wrote it, is ``runs/r28_rules_report.txt``. ``runs/images/r28_top_routed.png`` is the top's
final stage picture. CI (``.ci/run``, ``make ci``) passed at ``7782e48`` in 1,280 s in a clean
clone with an empty HOME, beside this run.

9. Against R21 and R25
======================

The table sets R28 beside R21, release 1.0, and R25, release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R25
     - R28
   * - partition setup, hold (ns)
     - +1.161, +0.036
     - +1.158, +0.054
     - +1.208, +0.053
   * - partition insertion, skew at slow (ns)
     - 1.616, 0.162
     - 1.596, 0.142
     - 1.567, 0.157
   * - partition cells, routed
     - 34,817
     - 34,838
     - 35,535, of them 676 spares
   * - partition cell area (um2)
     - \-
     - 467,410
     - 479,764, of it 10,095 in spares
   * - partition utilization (%)
     - \-
     - 49.8
     - 51.1, and 50.0 without the spares
   * - partition power on the workload (mW)
     - 26.3
     - 26.3
     - 27.3
   * - partition IR drop, VSS
     - 0.111%
     - 0.111%
     - 0.111%
   * - top setup, hold (ns)
     - +0.301, +0.056
     - +0.523, +0.070
     - +0.422, +0.071
   * - flat setup, hold (ns), both modes and three corners
     - +0.301, +0.036
     - +0.523, +0.054
     - +0.422, +0.053
   * - flat insertion, skew at slow (ns)
     - 2.305, 0.263
     - 2.224, 0.196
     - 2.171, 0.250
   * - top cells, placed and routed
     - 16,714
     - 16,747
     - 17,654, of them 767 spares and 15 spare clock buffers
   * - top IR drop, VSS
     - \-
     - 0.295%
     - 0.280%
   * - power, top with its four partitions (mW)
     - 125.3
     - 125.2
     - 129.8
   * - rule 2, partition and top
     - 10 and 32 shapes
     - 0 and 0 shapes
     - 0 and 0 shapes

Every timing and clock bar of this release against R21 is met: the flat setup (+0.422 ns against
+0.301 ns), the flat hold (+0.053 ns against +0.036 ns), the flat insertion delay (2.171 ns
against 2.305 ns) and skew (0.250 ns against 0.263 ns), and the partition's insertion delay
(1.567 ns against 1.616 ns) and skew (0.157 ns against 0.162 ns). The partition's figures and
their moves against R25 are R26's, and the R26 record gives their causes (section 10 there):
setup +50 ps on the same worst path and insertion -29 ps, neither traced further since R25's
databases were not kept, and skew +15 ps from the spare domain (section 2.3 there). Three of the
top's figures moved by more than 20 ps against R25.

* The top's setup, and with it the flat setup, fell by 101 ps. The worst path runs from the
  register bridge's ``access_address[0]`` through the address decode to
  ``u_registers.step_inc[9]``. Its clock arrivals equal R26's within 0.02 ns at the top's
  extracted wire. Its data path is 0.38 ns longer than R26's to the same endpoint, where R26 had
  +0.822 ns: the decode's fanout tree holds three buffers in place of two, and the two wire
  repeaters and the ``sg13g2_nand3_1`` after them drive 0.071, 0.067 and 0.060 pF against 0.059,
  0.060 and 0.052 pF. The global-route stage and the repair rounds built these nets anew on a
  placement that the spare clock stage's legalisation had touched, so this is the repair's
  outcome on one net, not a change of the path's logic.
* The flat skew rose by 54 ps. The earliest sink is a top register,
  ``u_reference.work_lfsr_taps[2]`` at 1.921 ns, which the tree builder hung on a net of the
  third level of ``u_reference.config_clk``'s subtree rather than on a leaf. It sat at the same
  place in R26 (1.849 ns on the top's own wire in R26, 1.830 ns in R28). R25's earliest sink was
  not recorded and its databases were not kept, so the move against R25 is not traced further.
  The spare flops are no longer the earliest sinks: on the top's own wire they arrive at 1.841
  to 2.046 ns, inside the registers' 1.830 to 2.068 ns.
* The flat insertion delay fell by 53 ps, as in R26 (49 ps), and the top's own figures were not
  split further.

The top's power rose by 4.6 mW, four times the partition's 1.0 mW and 0.6 mW at the top's own
logic and spares, and its IR drop on VSS fell by 0.015 points.

10. Open and weak points
========================

* All 544 diodes beside the partition pins stay, although the top's antenna check needs none of
  them in R28 (section 5).
* The partition's setup and insertion moves against R25 are not traced (section 9).
* The flat skew's move against R25 is traced only as far as R26 (section 9).
* The spare clock stage aligns leaves on the estimate from global routes, which read them within
  0.07 ns of the extracted wire on R26's top. The repair rounds no longer realign them on the
  extracted wire, and nothing but ``make check-clock-flat`` judges them after routing.
* ``make antenna-strict`` reads the top's ``wire4507`` at 257.6 against 200 (section 5). The fix,
  commit ``2857cf5``, is tried in R29 and is in no release.
* The top's sign-off needs ``patience = 5``, since the kit's latch-up deck took about 230 minutes
  (section 6).
* Surviving mutants are as listed in ``tb/survivors.rst``.
