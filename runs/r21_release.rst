==============================================================================
R21: release 1.0, clean build and sign-off of both levels
==============================================================================

1. Run
======

A clean clone of commit ``f2f42b3``, with ``build`` a link to an empty folder under /var/cache,
ran ``make signoff`` once, end to end, at the thread counts fixed in the Makefile (8 for every
stage and for ``signoff run``). The partition was built to GDS and its views were copied into
``views/acq_part``, then the top was built on those views, then ``signoff run`` judged each level
and every own check of the project ran. The rebuilt views equal the committed ones, so the clone
stayed clean apart from ``runs/signoff.csv``. The partition's RTL checksum is ``5d718be7bcf2``,
as at RTL freeze. The run started at 20:05:49 by the machine's clock and ended at 23:19:57, after 3 h 14 min::

    signoff: failed: part-rules top-rules

The record and release runs of section 5 used the databases of this run. Each started once its
inputs existed, while ``make signoff`` went on with its later steps: ``make record-part`` when the
build had finished, ``make record-top`` when ``make signoff`` had finished the partition's
sign-off (the top's levels check reads that result), and each level's ``make release-*`` after
its record.

2. Wall times
=============

The table gives each step's wall time, from the stage logs and the output files' times. The
record and release runs shared the machine with the sign-off steps from 20:51 to 21:32, so the
partition's sign-off time includes that load.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - partition synthesis to placement
     - 3.8 min
   * - partition clock tree and global route
     - 3.1 min
   * - partition trunks alone
     - 1.2 min
   * - partition detailed route
     - 6.3 min
   * - partition repair round
     - 4.2 min
   * - partition hold stage
     - 3.8 min
   * - partition final stage, GDS and views
     - 1.9 min
   * - top synthesis to global route
     - 3.4 min
   * - top trunks alone
     - 1.1 min
   * - top detailed route
     - 5.5 min
   * - top three repair rounds with extraction
     - 10.1 min
   * - top final stage and GDS
     - 0.8 min
   * - ``signoff run signoff/acq_part.toml``
     - 22.1 min
   * - ``signoff run signoff/acq_top.toml``
     - 115.9 min, 6,951 s of it in drc
   * - own checks
     - 10.6 min
   * - ``make record-part``, ``make record-top``
     - 23.2 min, 8.1 min
   * - ``make release-part``, ``make release-top``
     - 10.5 min, 9.2 min

3. Build
========

Every stage database of R21 equals the one of run R20 (commit ``31407e3``) byte for byte at both
levels, and so do the netlists, the SPEF files but for their date line, and the partition's
views. One file differs: in the partition's global-route database ``5_1_grt.odb`` 455 bytes of
one stretch read otherwise, and the trunk stage that reads it wrote a database equal to R20's.
The GDS files differ only in the time stamp that the writer puts in their header. The scripts
that changed between the two commits were rerun on R20's inputs before this run and wrote equal
databases (commit ``f2f42b3``).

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
     - +1.157
     - +0.047
     - 34,695
     - 49.6
     - 1.544
     - 0.125
   * - 5_1_grt
     - +1.074
     - +0.075
     - 34,793
     - 49.7
     - 1.494
     - 0.128
   * - 5_2_route
     - +1.160
     - -0.038
     - 34,797
     - 49.7
     - 1.540
     - 0.154
   * - 5_3_eco
     - +1.161
     - +0.018
     - 34,811
     - 49.8
     - 1.539
     - 0.154
   * - 5_4_hold
     - +1.161
     - +0.036
     - 34,817
     - 49.8
     - 1.539
     - 0.154

The top's rounds read as follows (``build/top/reports/eco*.rpt``), setup at the slow corner and
the worst hold of both corners with the scan controls free.

.. list-table::
   :header-rows: 1

   * - Round
     - Before, extracted (ns)
     - After repairs, estimated (ns)
     - Cells changed
   * - eco1
     - -0.852 / +0.026
     - +0.251 / +0.050
     - 478
   * - eco2
     - -0.283 / +0.055
     - +0.272 / +0.055
     - 25
   * - eco3, with setup
     - +0.180 / +0.056
     - +0.301 / +0.056
     - 2

The final stage read setup +0.301 ns and hold +0.056 ns with 16,714 cells. Both levels routed
with no violation and no antenna net. The trunks' stage routed 208 of 208 trunks in the partition
and 219 of 219 at the top alone, leaving 40 and 34 violations to the full route.

4. Sign-off
===========

The sign-off steps of ``make signoff`` ended as follows::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

The locked outline goals passed at both levels (die areas 1,266,161 and 8,767,662 um2). Static IR
drop read 0.111% in the partition and 0.302% at the top, DRC found no marker at either level
(1,342 s and 6,951 s, the kit's extra rules included), and LVS passed at both.

5. Record and release
=====================

``make record-part`` ran every check of the partition, and ``make record-top`` every check of
the top but drc, whose figure is not recorded. Both wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PARTIAL acq_top (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc

``make release`` then ran ``signoff run --release`` on each level, every check, compared with
that record. At the release the kit's extra DRC rules are left out for a design of over 10,000
cells, so drc took 493 s at the top against the full run's 6,951 s::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=26.272 period_ns=8.695 setup_slack_ns=1.1613 hold_slack_ns=0.035573 ...
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=125.32 period_ns=8.695 setup_slack_ns=0.30073 hold_slack_ns=0.05552 ...

6. Project's own checks
=======================

Each own step of ``make signoff`` ran on R21's databases. The table gives its result.

============================  =========================================================================
Step                          Result
============================  =========================================================================
part-rules                    FAIL: rule 2, 10 clock-trunk shapes (51.44 um) below Metal4; 276 reserved
                              tracks clear, no shape on any, 0 padding broken
top-rules                     FAIL: rule 2, 32 shapes (98.47 um); 860 reserved tracks clear, no shape
                              on any, 0 padding broken
check-floorplan-part-routed   PASS (routed partition, 34,817 cells, 49.76% utilization)
check-floorplan-top           PASS (placed top, 12 scan chains)
check-scan-part, -top         PASS: a shift through every chain, 2,922 cycles
check-clock-part              PASS: insertion 1.616 ns, skew 0.162 ns (slow)
check-clock-flat              PASS: insertion 2.305 ns, skew 0.263 ns (slow)
check-flat-timing             PASS: setup +0.301 ns, hold +0.036 ns, worst of both modes and three
                              corners
check-tm2                     PASS: no TopMetal2 shape in either database or GDS
check-abstract-top            PASS: 860 reserved tracks open over the full height, 567 from the notch
                              to the south edge, every strap a pin
fourstate                     PASS: 2,683 output samples, no unknown after reset
============================  =========================================================================

After ``make signoff``, ``make handoff`` wrote every view of both levels from R21's databases
and read each back (105 s, PASS at both levels). Its LEF, Liberty, netlist and SDC files equal
those written from R20's databases, and its SPEF files differ only in their date line.
``make rules-report`` then ran on both routed databases (20 s) and failed on rule 2 alone, with
the figures of the table above. Its output is ``runs/r21_rules_report.txt``.

7. Against R11, R16 and R18
===========================

The table sets R21's figures beside those of R11 (partition) and R16 (top), built and signed off
in separate steps before the trunk work, and of R18, the first clean ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 / R16
     - R18
     - R21
   * - partition setup, hold (ns)
     - +1.173, +0.031
     - +1.161, +0.018
     - +1.161, +0.036
   * - top setup, hold (ns)
     - +0.288, +0.057
     - +0.221, +0.056
     - +0.301, +0.056
   * - flat setup, hold (ns)
     - +0.288, +0.031
     - +0.221, +0.018
     - +0.301, +0.036
   * - flat insertion, skew at slow (ns)
     - 2.328, 0.300
     - 2.305, 0.263
     - 2.305, 0.263
   * - partition insertion, skew at slow (ns)
     - 1.603, 0.152
     - 1.616, 0.162
     - 1.616, 0.162
   * - rule 2, partition
     - 113 shapes, 295.54 um
     - 10 shapes, 51.44 um
     - 10 shapes, 51.44 um
   * - rule 2, top
     - 96 shapes, 1,230.33 um
     - 32 shapes, 98.47 um
     - 32 shapes, 98.47 um
   * - rules 1 and 3
     - pass, pass
     - pass, pass
     - pass, pass
   * - power, partition and top (mW)
     - 26.3, 125.4
     - 26.3, 125.3
     - 26.3, 125.3
   * - IR drop, partition and top
     - 0.11%, 0.30%
     - 0.111%, 0.302%
     - 0.111%, 0.302%
   * - cells, partition and top (placed)
     - 34,817, 16,778
     - 34,811, 16,714
     - 34,817, 16,714

R21 keeps the flat timing at or above R11's and R16's figures and the flat clock figures better
than theirs. The partition's own insertion delay and skew read 13 and 10 ps more than R11's, as
in R18, since the trunks are routed on Metal4 and Metal5 ahead of the signals. Rule 2 stays at
R18's figures, with the causes recorded in R17.
