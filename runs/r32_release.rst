==============================================================================
R32: release 1.4
==============================================================================

1. Run
======

Release 1.4 is change C-1 of the design review, built in metal alone on release 1.3's top as run
R31 built it (R31 record, sections 3 to 6). This run is its release run. A clean clone of commit
``3690550``, with ``build`` a link to an empty folder under /var/cache, ran ``make signoff`` at
the thread counts fixed in the Makefile (8 for every stage and for ``signoff run``), started at
03:09 by the machine's clock and left unchanged while it ran. ``make signoff`` built the
partition and release 1.3's top side by side, then the metal-only change, and judged both levels.

A first clone, of commit ``74ea68e``, had started at 02:50 and stopped after one minute. Its step
``part-build`` ran ``make part-final views`` as one make of two goals, and under ``make -j`` the
make that ``views`` starts for the partition's views built the partition's synthesis beside
``part-final``'s own::

    mv: cannot stat 'build/part/logs/1_synth.tmp.log': No such file or directory
    make[4]: *** [flow/part.mk:62: build/part/1_synth.odb] Error 2

R31's builds had run those targets one at a time. Commit ``3690550`` makes the two goals in turn,
and makes the step ``check-abstract-top``, which runs ``make top-rules`` itself, wait for the step
``top-rules``. The folder was emptied and the clone made again before the second start.

The record and release targets followed on the databases that ``make signoff`` built, each once
its inputs had been judged. The steps ran in this order.

1. ``make signoff`` built and judged both levels (section 2), from 03:09.
2. ``make record-top`` ran once the partition's sign-off run had ended with SIGNOFF PASS (05:03 to
   05:20), beside the top's sign-off run.
3. ``make release-top`` ran beside the top's sign-off run, on the same databases (05:24 to 05:48).
4. ``make record-part`` (05:24 to 06:06) and then ``make release-part`` (06:06 to 06:28) ran
   beside them.
5. ``make handoff`` and ``make rules-report`` ran from 06:03 to 06:07.

These are the steps of ``make signoff``, ``make record-top``, ``make record-part``, ``make
release``, ``make handoff`` and ``make rules-report``. ``make release`` runs its two levels one
after the other, and here they ran side by side as its two targets.

2. Wall times
=============

The table gives each step of ``make signoff`` with its start and end by the machine's clock.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Step
     - Start
     - End
     - Result
   * - ``part-build``, the partition to GDS and its views
     - 03:09
     - 04:10
     - pass
   * - ``top-database``, release 1.3's top from ``edc6b21`` and the metal-only change
     - 03:09
     - 04:49
     - pass
   * - ``top-build``, release 1.3's GDS, the change's GDS and views
     - 04:49
     - 04:50
     - pass
   * - ``signoff-part``
     - 04:10
     - 04:59
     - SIGNOFF PASS, 31 checks
   * - ``signoff-top``
     - 04:59
     - 09:11
     - SIGNOFF PASS, 32 checks
   * - every own step of ``SIGNOFF_STEPS``
     - 03:09
     - 05:17
     - each passed

3. Build
========

The partition's rebuilt views equal the committed ones byte for byte, so the clone stayed clean
until the record. Release 1.3's top, rebuilt under build/base by its own commit ``edc6b21``, has
the final DEF of R31's rebuild (sha256 ``df1961146d9a``, R31 record, section 1), and the
metal-only change's final DEF equals that of R31's trial T5 byte for byte (sha256
``7df70e7e1dd1``). Both GDS files differ from R31's only in the dates of their library and
structure headers: ``scripts/diagnostics/gds_digest.py``, which leaves those dates out of its
checksum and stops on a cut or a random file, gives ``562fcb059800`` for release 1.3's top and
``09440d2ac482`` for release 1.4's, in this run and in R31 alike. ``make top-masks`` gave the
changed masks of R31: Metal1, Via1, Metal2, Via2 and Metal3, with the base layers and Via3 to
TopMetal2 unchanged. Every figure of the R31 record's sections 5 and 6 therefore
holds for this run's databases, and the own steps read them again (section 5).

4. Sign-off, record and release
===============================

The table gives each ``signoff run`` of this run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Target
     - Verdict
   * - partition, sign-off
     - ``make signoff``
     - SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable
   * - top, record without drc
     - ``make record-top``
     - SIGNOFF PARTIAL (drc left out by the target), 30 passed, 16 figures written
   * - top, sign-off
     - ``make signoff``
     - SIGNOFF PASS, 32 passed; rebuilt and faults not applicable
   * - top, release bars
     - ``make release-top``
     - SIGNOFF PASS, 32 passed; rebuilt and faults not applicable
   * - partition, record
     - ``make record-part``
     - SIGNOFF PASS, 30 passed; frozen, levels, faults and record not applicable, figures
       written
   * - partition, release bars
     - ``make release-part``
     - SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable

The release run of the top ran the kit's front-end, back-end and wells decks, with no marker.
Its ``drc`` notes say that the kit's extra rules were not run, since the release has over 10,000
cells, and that density was not checked. The top's sign-off run of ``make signoff`` ran the
extra decks too. Every deck ended with no marker, and ``drc`` took 15,078 s, most of it in the
extra deck 4, which ran from 05:13 to 09:10 on one thread. Its notes say that density was not
checked, in this run as in the release run.

``make record-part`` wrote the partition's rows of ``runs/signoff.csv`` with the values that they
already held. ``make record-top`` changed six of the top's rows in ``runs/signoff.csv`` from release 1.3's. The
table gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (R28)
     - Release 1.4 (R32)
   * - ``setup_slack_ns``
     - 0.42156
     - 0.368646
   * - ``power_mw``
     - 129.815
     - 129.817
   * - ``synth_cells``
     - 12,080
     - 12,117
   * - ``timed_endpoints``
     - 14,381
     - 14,387
   * - ``excepted_endpoints``
     - 1,636
     - 1,637
   * - ``wire_length_um``
     - 1,538,310
     - 1,542,980

``synth_cells`` counts the new RTL's synthesised netlist (``files.synth``), which has 37 cells
more than release 1.3's, while the layout keeps release 1.3's cells and uses 13 spares. The
setup figure is R31's, whose cause the R31 record gives (section 6.4).

5. Project's own checks
=======================

Every own step of ``make signoff`` passed. The table gives the figures that they read on this
run's databases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Figures
   * - ``check-flat-timing``
     - setup +0.369 ns (functional, slow), hold +0.053 ns (both modes, fast); the twelve figures
       of both modes at three corners equal R31's to the picosecond
   * - ``antenna-strict``
     - three gates over 200, all inside the partitions' SRAMs (200.6 to 209.1), none over 220;
       no top gate over 200
   * - ``top-masks``, ``top-masks-test``
     - changed Metal1, Via1, Metal2, Via2 and Metal3; the test's damaged copies failed
   * - ``check-spares-top``, ``check-spares-top-test``
     - passed with the 13 used spares listed; failed with one left off
   * - ``check-scan-top``
     - every chain shifted; the chain lengths equal R31's, chain 9 of 1,279 flops
   * - ``part-rules``, ``top-rules``
     - rules 1, 2 and 3 passed at both levels
   * - ``top-netlist-compare``
     - the report equals R31's line for line

6. Hand-off and rules report
============================

``make handoff`` wrote and read back the views of both levels (PASS at both). The top's spare
list gives 767 spares, 13 of them used with their functions and 754 free, and the hand-off holds
the mask report and the chain lengths of section 5. ``make rules-report`` passed all three rules at
both levels, and its page equals R31's (``runs/r31_rules_report.txt``) line for line.

7. The end of ``make signoff``
=============================

Every one of the 27 steps of ``make signoff`` recorded pass in build/signoff_steps, but the
command itself ended with make's status 2 and without its last line. The recipe that reads the
results runs under ``-eu -o pipefail``, and its ``grep -l fail`` finds nothing when every step
passed and then returns 1, which ended the recipe. No earlier release met it, since R28 ran the
steps from a driver script and R25 ran before the Makefile set ``pipefail``. The Makefile now
reads the results in the target ``signoff-summary``, which ``make signoff`` calls last, and a
grep that finds nothing no longer ends it. Run on this run's results, it printed ``signoff: every step
passed``. On a copy with one step's result set to fail it printed ``signoff: failed: top-masks``,
and on a copy with one result removed ``signoff: 26 of 27 steps ran``, both with status 2.

8. Open
=======

* ``make signoff`` with the fixed summary has not run end to end. Its steps are unchanged.
* Density was not checked by ``signoff``'s drc at the top, as its notes say.
