==============================================================================
R33: release 1.4 built again by make signoff
==============================================================================

1. Run
======

This run builds release 1.4 again from its committed files, to run ``make signoff`` with the
target ``signoff-summary`` end to end and to run the release bars after it. A clean clone of
commit ``cc8d88a``, with ``build`` a link to an empty folder under /var/cache on a new machine,
ran ``make signoff`` at the thread counts fixed in the Makefile, started at 17:26 by the machine's
clock and left unchanged while it ran. The build inputs of ``cc8d88a`` are those of ``3690550``,
release 1.4's, and the commits between them change the Makefile's summary target, the documents
and the run records.

The steps ran in this order.

1. ``make signoff`` built and judged both levels, from 17:26 to 21:14 (section 2).
2. ``make record-top`` (18:57 to 19:08) and then ``make record-part`` (19:08 to 19:39) ran once
   the partition's sign-off run had ended, beside the top's sign-off run.
3. ``make release`` ran after ``make signoff`` had ended, the partition and then the top
   (21:21 to 21:41).
4. ``make handoff`` and then ``make rules-report`` followed (21:41 to 21:43).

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
     - 17:26
     - 18:03
     - pass
   * - ``top-database``, release 1.3's top from ``edc6b21`` and the metal-only change
     - 17:26
     - 18:25
     - pass
   * - ``top-build``, release 1.3's GDS, the change's GDS and views
     - 18:25
     - 18:26
     - pass
   * - ``signoff-part``
     - 18:03
     - 18:34
     - SIGNOFF PASS, 31 checks
   * - ``signoff-top``
     - 18:34
     - 21:14
     - SIGNOFF PASS, 32 checks
   * - every own step of ``SIGNOFF_STEPS``
     - 17:26
     - 18:44
     - each passed

``make signoff`` ended with status 0 and printed ``signoff: every step passed`` as its last line,
from the target ``signoff-summary`` over the 27 step results. The builds took 37 and 59 minutes
against R32's 61 and 100, on a new machine of the same kind.

3. Build
========

The partition's rebuilt views equal the committed ones byte for byte, and the clone stayed clean
through both records. Release 1.3's top under build/base has the final DEF of R32 (sha256
``df1961146d9a``), and the metal-only change's final DEF equals R32's byte for byte (sha256
``7df70e7e1dd1``). ``scripts/diagnostics/gds_digest.py`` gives ``562fcb059800`` for release 1.3's
GDS and ``09440d2ac482`` for release 1.4's, as in R32. Every figure of the R32 record therefore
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
   * - partition, record
     - ``make record-part``
     - SIGNOFF PASS, 30 passed; frozen, levels, faults and record not applicable, figures
       written
   * - top, sign-off
     - ``make signoff``
     - SIGNOFF PASS, 32 passed; rebuilt and faults not applicable
   * - partition, release bars
     - ``make release``
     - SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable
   * - top, release bars
     - ``make release``
     - SIGNOFF PASS, 32 passed; rebuilt and faults not applicable

Both records wrote ``runs/signoff.csv`` with the values that it already held, so the file is
unchanged from R32's record. Each release run ran the kit's front-end, back-end and wells decks
with no marker, and its notes say that the kit's extra rules are not run for a release of over
10,000 cells and that density was not checked. The top's sign-off run ran the kit's main decks and its six extra
decks, and every deck ended with no marker. Its ``drc`` took 9,606 s, most of it in the extra
deck 4, which ran from 18:40 to 21:14 on one thread. Its notes say that density was not checked.

5. Project's own checks
=======================

Every own step of ``make signoff`` passed. The table gives the figures that they read on this
run's databases, each equal to R32's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Figures
   * - ``check-flat-timing``
     - setup +0.369 ns (functional, slow), hold +0.053 ns (both modes, fast); the twelve figures
       of both modes at three corners equal R32's to the picosecond
   * - ``check-clock-flat``
     - insertion 2.172 ns, skew 0.248 ns at the slow corner
   * - ``antenna-strict``
     - three gates over 200, all inside the partitions' SRAMs (200.6 to 209.1), none over 220;
       no top gate over 200
   * - ``check-scan-top``
     - every chain shifted; chain 9 of 1,279 flops, as in R32
   * - ``part-rules``, ``top-rules``
     - rules 1, 2 and 3 passed at both levels

6. Hand-off and rules report
============================

``make handoff`` wrote and read back the views of both levels (PASS at both). The top's spare
list gives 767 spares, 13 of them used, and the partition's 676, none used. ``make rules-report``
passed all three rules at both levels, and its page equals R31's (``runs/r31_rules_report.txt``)
line for line.

7. Open
=======

* Both records ran beside the top's sign-off run, not after ``make signoff`` had ended.
* Density was not checked by ``signoff``'s drc at the top, as its notes say.
