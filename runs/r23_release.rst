==============================================================================
R23: release 1.1, clean build and sign-off of both levels
==============================================================================

1. Run
======

A clean clone of commit ``63835aa``, with ``build`` a link to an empty folder under /var/cache,
ran ``make signoff`` once, end to end, at the thread counts fixed in the Makefile (8 for every
stage and for ``signoff run``). The partition was built to GDS and its views were copied into
``views/acq_part``, then the top was built on those views, then ``signoff run`` judged each level
and every own check of the project ran. The rebuilt views equal the committed ones, so the clone
stayed clean apart from ``runs/signoff.csv``. The partition's RTL checksum is ``5d718be7bcf2``,
as at RTL freeze. The run started at 06:53:36 by the machine's clock and ended at 10:16:51, after
3 h 23 min::

    signoff: every step passed

The locked limits lay beside the clone, so ``signoff run`` counted 31 checks at each level, the
lock check among them. In a clone without them the lock check is not applicable and 30 are
counted.

The record and release runs of section 5 used the databases of this run. Each started once its
inputs existed, while ``make signoff`` went on with its later steps: ``make record-part`` when the
build had finished, ``make record-top`` when ``make signoff`` had finished the partition's
sign-off, and each level's ``make release-*`` after its record. CI ran in a clean clone of
``42e7b7b`` from 07:56 to 08:05 beside the partition's sign-off.

2. Wall times
=============

The table gives each step's wall time, from the stage logs and the output files' times. The
partition's record and release runs shared the machine with the partition's sign-off from 07:18 to
07:50, so that step's time includes the load.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - partition synthesis to placement
     - 1.7 min
   * - partition clock tree and global route
     - 2.5 min
   * - partition trunks alone
     - 1.3 min
   * - partition detailed route
     - 6.6 min
   * - partition repair round
     - 4.2 min
   * - partition hold stages, 5_4_hold and 5_5_hold
     - 4.1 and 2.4 min
   * - partition final stage, GDS and views
     - 1.6 min
   * - top synthesis to global route
     - 3.8 min
   * - top trunks alone
     - 1.1 min
   * - top detailed route
     - 3.9 min
   * - top three repair rounds with extraction
     - 15.0 min
   * - top final stage, with the trunks' repair, and GDS
     - 2.3 min
   * - ``signoff run signoff/acq_part.toml``
     - 22.4 min, beside the record and release runs of the partition
   * - ``signoff run signoff/acq_top.toml``
     - 120.0 min, 7,193 s of it in drc
   * - own checks
     - 10.2 min
   * - ``make record-part``, ``make record-top``
     - 22.8 min, 7.3 min
   * - ``make release-part``, ``make release-top``
     - 8.8 min, 9.7 min

3. Build
========

The partition's final database equals the one of the last trial of run R22, built from the same
scripts in the development folder, byte for byte. The clock tree stage mirrored 14 partition cells
and 13 top cells in place onto clean phases and moved none; every later stage found none at a
blocked phase. The trunks' own pass routed 208 of 208 trunks in the partition and 219 of 219 at
the top with no violation left (R21: 40 and 34); neither level needed an antenna round there.

The partition's stages read as follows (``build/part/reports/*.metrics``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Utilization (%)
     - Insertion (ns)
     - Skew (ns)
   * - 4_cts
     - +1.147
     - +0.045
     - 34,696
     - 49.6
     - 1.567
     - 0.138
   * - 5_1_grt
     - +1.026
     - +0.070
     - 34,796
     - 49.7
     - 1.487
     - 0.127
   * - 5_2_route
     - +1.157
     - -0.031
     - 34,800
     - 49.7
     - 1.566
     - 0.143
   * - 5_3_eco
     - +1.157
     - -0.001
     - 34,824
     - 49.8
     - 1.565
     - 0.143
   * - 5_4_hold
     - +1.157
     - -0.010
     - 34,830
     - 49.8
     - 1.565
     - 0.147
   * - 5_5_hold
     - +1.157
     - +0.051
     - 34,836
     - 49.8
     - 1.565
     - 0.147

The first hold stage buffered five endpoints and left an SRAM address input of the map bank at
-0.010 ns, as in R22; the second buffered six more and ended at +0.051 ns. The final stage found
no trunk below Metal4.

The top's rounds read as follows (``build/top/reports/eco*.rpt``), setup at the slow corner and
the worst hold of both corners with the scan controls free.

.. list-table::
   :header-rows: 1

   * - Round
     - Before, extracted (ns)
     - After repairs, estimated (ns)
     - Cells changed
   * - eco1
     - -1.087 / +0.026
     - +0.254 / +0.052
     - 464
   * - eco2
     - +0.070 / +0.057
     - +0.308 / +0.057
     - 24
   * - eco3, with setup at 0.35 ns
     - +0.235 / +0.057
     - +0.361 / +0.057
     - 7

The final stage routed two trunks of the ungated registers' tree again alone
(``clknet_1_0_2_core_clk_ungated``, ``clknet_1_0_3_core_clk_ungated``), which the repair rounds
had left below Metal4, with no violation, and read setup +0.216 ns and hold +0.057 ns with 16,748
cells. The last round's estimate of +0.361 ns read 0.145 ns worse once extracted. The worst paths
run from the register bridge's address register ``access_address[0]`` to the top's configuration
registers, through its address decode of single-size gates (``sg13g2_nand4_1`` at 0.70 ns of
slew, ``sg13g2_nor2_2`` at 0.79 ns), and launch 0.29 ns later than they capture. Both levels
routed with no violation and no antenna net.

4. Sign-off
===========

The sign-off steps of ``make signoff`` ended as follows::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

The locked outline goals passed at both levels (die areas 1,266,161 and 8,767,662 um2). Static IR
drop read 0.111% in the partition and 0.301% at the top, DRC found no marker at either level
(1,345 s and 7,193 s, the kit's extra rules included), and LVS passed at both.

5. Record and release
=====================

``make record-part`` ran every check of the partition, and ``make record-top`` every check of
the top but drc, whose figure is not recorded. Both wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PARTIAL acq_top (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc

``make release`` then ran ``signoff run --release`` on each level, every check, compared with
that record::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=26.285 period_ns=8.695 setup_slack_ns=1.1567 hold_slack_ns=0.050992 ...
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=125.39 period_ns=8.695 setup_slack_ns=0.2158 hold_slack_ns=0.056957 ...

At the release the kit's extra DRC rules are left out for a design of over 10,000 cells, so drc
took 536 s at the top against the full run's 7,193 s.

6. Project's own checks
=======================

Each own step of ``make signoff`` ran on R23's databases. The table gives its result.

============================  =========================================================================
Step                          Result
============================  =========================================================================
part-rules                    PASS: all three rules; rule 2 0 shapes below Metal4; 276 reserved tracks
                              clear, no shape on any; 0 padding broken
top-rules                     PASS: all three rules; rule 2 0 shapes; 860 reserved tracks clear, no
                              shape on any; 0 padding broken
check-floorplan-part-routed   PASS (routed partition, 34,836 cells, 49.76% utilization)
check-floorplan-top           PASS (placed top)
check-scan-part, -top         PASS: a shift through every chain, 2,922 cycles
check-clock-part              PASS: insertion 1.643 ns, skew 0.154 ns (slow)
check-clock-flat              PASS: insertion 2.322 ns, skew 0.258 ns (slow)
check-flat-timing             PASS: setup +0.216 ns, hold +0.051 ns, worst of both modes and three
                              corners
check-tm2                     PASS: no TopMetal2 shape in either database or GDS
check-abstract-top            PASS: 860 reserved tracks open over the full height, 567 from the notch
                              to the south edge, every strap a pin
fourstate                     PASS: 2,683 output samples, no unknown after reset
============================  =========================================================================

After ``make signoff``, ``make handoff`` wrote every view of both levels from R23's databases and
read each back (89 s, PASS at both levels). Its timing views of the top equal those that the
detection-link figures of the integration document were read from. ``make rules-report`` then
ran on both routed databases (19 s) and passed all three rules at both levels. Its output is
``runs/r23_rules_report.txt``.

Before ``make signoff`` reached its own checks, ``make check-clock-part check-clock-flat
check-flat-timing`` ran once by hand in the same clone, on the same databases, while the top's
sign-off ran, and gave the figures that ``make signoff`` gave again.

7. Against R21
==============

The table sets R23's figures beside those of R21, release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R23
   * - partition setup, hold (ns)
     - +1.161, +0.036
     - +1.157, +0.051
   * - top setup, hold (ns)
     - +0.301, +0.056
     - +0.216, +0.057
   * - flat setup, hold (ns), both modes and three corners
     - +0.301, +0.036
     - +0.216, +0.051
   * - flat insertion, skew at slow (ns)
     - 2.305, 0.263
     - 2.322, 0.258
   * - partition insertion, skew at slow (ns)
     - 1.616, 0.162
     - 1.643, 0.154
   * - rule 2, partition
     - 10 shapes, 51.44 um
     - 0 shapes
   * - rule 2, top
     - 32 shapes, 98.47 um
     - 0 shapes
   * - rules 1 and 3
     - pass, pass
     - pass, pass
   * - power, partition and top (mW)
     - 26.3, 125.3
     - 26.3, 125.4
   * - IR drop, partition and top
     - 0.111%, 0.302%
     - 0.111%, 0.301%
   * - cells, partition and top (placed)
     - 34,817, 16,714
     - 34,836, 16,748

R23 passes all three rules at both levels, and its hold slack is above R21's at both levels and
flat. Three figures are worse than R21's, against the bars of release 1.1:

* The top's setup slack, and with it the flat one, is +0.216 ns against +0.301 ns. Section 3
  gives the paths. The same flow on release 1.0's partition views read +0.376 ns at the top (R22,
  trial 5), so the figure moves with the routing of the register paths rather than with the
  partition.
* The flat insertion delay is 17 ps longer (2.322 against 2.305 ns) and the partition's own 27 ps
  longer (1.643 against 1.616 ns); both skews are smaller. The partition's difference appears at
  the tree stage (R22, section 4).

