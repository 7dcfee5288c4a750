==============================================================================
Implementation runs
==============================================================================

1. Run table
============

Each row is one run that decided something. Slack is at the slow corner (1.08 V, 125 C) for
setup and at the fast corner for hold, with 5% derates and 0.26/0.05 ns uncertainty. Setup before
the clock tree uses ideal clocks. Hold before the tree is shown before any hold repair. A dash
means the stage did not produce that figure. Area is standard-cell area without the SRAMs, given
for the partition. From R9 on, slack is sign-off's where a sign-off run read it, and the flow's
otherwise. RTL freeze (plan, section 13) falls at the end of this first full pass: R11 and R16
are its partition and top. R18 rebuilt both levels from a clean clone with one ``make signoff``,
and R21 did so again for release 1.0. R22 holds the trials of the fourth attempt at rule 2, and
R23 is the clean build of release 1.1. R24 holds the trials on release 1.1's timing misses, and
R25 is the clean build of release 1.2. R26 holds the spare-cell trials and the first clean build
of release 1.3, whose top was finished on a later commit. R27 is a clean build whose top stopped
on the spare clock buffers of its repair rounds, and R28 is the clean build of release 1.3. R29
tries the partition diodes of the repair rounds on R28's databases. R30 holds the trials of
release 1.4's metal-only change on release 1.3's top, and R31 routes it with every other net
held. R32 is the clean build of release 1.4, and R33 builds it again with ``make signoff`` end to
end.

.. list-table::
   :header-rows: 1
   :widths: 6 8 14 8 8 8 8 8 10 22

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - acq_part
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 434,220
     - `R1 <r1_part_first_synthesis.rst>`_
   * - R2
     - acq_part
     - placement
     - +1.328
     - 0
     - -0.338
     - 0 (trial)
     - \-
     - 430,040
     - `R2 <r2_part_placement.rst>`_
   * - R3
     - acq_top
     - placement, provisional abstract
     - \-
     - \-
     - \-
     - 7,165
     - \-
     - \-
     - `R3 <r3_top_provisional.rst>`_
   * - R4
     - acq_top
     - placement
     - -0.000
     - -0.000
     - -0.27
     - 0 (trial)
     - \-
     - 274,726
     - `R4 <r4_top_placement.rst>`_
   * - R5
     - acq_part
     - global route
     - +0.886
     - 0
     - +0.071
     - 0
     - \-
     - 469,500
     - `R5 <r5_part_clock_tree_global_route.rst>`_
   * - R6
     - acq_part
     - GDS, full sign-off
     - +1.181
     - 0
     - +0.037
     - 0
     - 0
     - 469,630
     - `R6 <r6_part_route_signoff.rst>`_
   * - R7
     - acq_top
     - placement, routed partition views
     - -0.055
     - -0.160
     - \-
     - \-
     - \-
     - 277,275
     - `R7 <r7_top_placement_routed_views.rst>`_
   * - R8
     - acq_part
     - GDS, rtl, equiv and slack rerun
     - +1.188
     - 0
     - +0.009
     - 0
     - 0
     - 470,162
     - `R8 <r8_part_rebuild_rtl_fix.rst>`_
   * - R9
     - acq_part
     - GDS at 242 rows, full sign-off
     - +1.173
     - 0
     - +0.018
     - 0
     - 0
     - 467,101
     - `R9 <r9_part_outline_signoff.rst>`_
   * - R10
     - acq_top
     - GDS, sign-off without drc
     - -0.548
     - -18.31
     - +0.047
     - 0
     - 0
     - \-
     - `R10 <r10_top_first_route.rst>`_
   * - R11
     - acq_part
     - GDS at corner parasitics, SIGNOFF PASS
     - +1.173
     - 0
     - +0.031
     - 0
     - 0
     - 467,313
     - `R11 <r11_part_corner_parasitics.rst>`_
   * - R12
     - acq_top
     - GDS, sign-off without drc
     - -0.121
     - -0.532
     - +0.049
     - 0
     - 0
     - \-
     - `R12 <r12_top_corner_parasitics.rst>`_
   * - R13
     - acq_top
     - GDS, repair rounds, sign-off stopped in drc
     - +0.020
     - 0
     - +0.050
     - 0
     - 0
     - \-
     - `R13 <r13_top_two_repair_rounds.rst>`_
   * - R14
     - acq_top
     - GDS, sign-off stopped in drc
     - +0.283
     - 0
     - +0.054
     - 0
     - 0
     - \-
     - `R14 <r14_top_scan_port_buffers.rst>`_
   * - R15
     - acq_top
     - GDS, third repair round
     - +0.283
     - 0
     - +0.054
     - 0
     - 0
     - \-
     - `R15 <r15_top_electrical_round.rst>`_
   * - R16
     - acq_top
     - GDS, SIGNOFF PASS
     - +0.288
     - 0
     - +0.057
     - 0
     - 0
     - \-
     - `R16 <r16_top_signoff.rst>`_
   * - R17
     - both
     - trunk routing trials on R11's and R14's global routes
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - `R17 <r17_clock_trunk_layers.rst>`_
   * - R18
     - acq_part
     - clean build, SIGNOFF PASS
     - +1.161
     - 0
     - +0.018
     - 0
     - 0
     - 467,270
     - `R18 <r18_clean_signoff.rst>`_
   * - R18
     - acq_top
     - clean build, SIGNOFF PASS
     - +0.221
     - 0
     - +0.056
     - 0
     - 0
     - \-
     - `R18 <r18_clean_signoff.rst>`_
   * - R19
     - both
     - repair trials on R18's databases
     - +0.301 (top)
     - 0
     - +0.020 (partition)
     - 0
     - 0
     - \-
     - `R19 <r19_repair_trials.rst>`_
   * - R20
     - acq_part
     - clean build of the repairs, SIGNOFF PASS
     - +1.161
     - 0
     - +0.036
     - 0
     - 0
     - 467,310
     - `R20 <r20_repair_build.rst>`_
   * - R20
     - acq_top
     - clean build of the repairs, SIGNOFF PASS
     - +0.301
     - 0
     - +0.056
     - 0
     - 0
     - \-
     - `R20 <r20_repair_build.rst>`_
   * - R21
     - acq_part
     - release 1.0, SIGNOFF PASS, release bars passed
     - +1.161
     - 0
     - +0.036
     - 0
     - 0
     - 467,310
     - `R21 <r21_release.rst>`_
   * - R21
     - acq_top
     - release 1.0, SIGNOFF PASS, release bars passed
     - +0.301
     - 0
     - +0.056
     - 0
     - 0
     - \-
     - `R21 <r21_release.rst>`_
   * - R22
     - acq_top
     - trunk cells off blocked phases, last trial, on release 1.0's partition views
     - +0.376
     - 0
     - +0.060
     - 0
     - 0
     - \-
     - `R22 <r22_clock_pin_phases.rst>`_
   * - R23
     - acq_part
     - release 1.1, SIGNOFF PASS, release bars passed, rules passed
     - +1.157
     - 0
     - +0.051
     - 0
     - 0
     - 467,393
     - `R23 <r23_release.rst>`_
   * - R23
     - acq_top
     - release 1.1, SIGNOFF PASS, release bars passed, rules passed
     - +0.216
     - 0
     - +0.057
     - 0
     - 0
     - \-
     - `R23 <r23_release.rst>`_
   * - R24
     - acq_part
     - mirroring before the trunk cells are fixed, trial T1
     - +1.158
     - 0
     - +0.054
     - 0
     - 0
     - 467,409
     - `R24 <r24_timing_bars.rst>`_
   * - R24
     - acq_top
     - repair rounds without pin swaps, spaced trunks, trial T7
     - +0.523
     - 0
     - +0.070
     - 0
     - 0
     - \-
     - `R24 <r24_timing_bars.rst>`_
   * - R25
     - acq_part
     - release 1.2, SIGNOFF PASS, release bars passed, rules passed
     - +1.158
     - 0
     - +0.054
     - 0
     - 0
     - 467,409
     - `R25 <r25_release.rst>`_
   * - R25
     - acq_top
     - release 1.2, SIGNOFF PASS, release bars passed, rules passed
     - +0.523
     - 0
     - +0.070
     - 0
     - 0
     - \-
     - `R25 <r25_release.rst>`_
   * - R26
     - acq_part
     - release 1.3 candidate, SIGNOFF PASS, release bars passed, rules passed
     - +1.208
     - 0
     - +0.053
     - 0
     - 0
     - 479,764
     - `R26 <r26_release.rst>`_
   * - R26
     - acq_top
     - release 1.3 candidate, final stage on ``d5f08c0`` after a stop on a trunk below Metal4,
       rules passed, flat skew 0.375 ns
     - +0.536
     - 0
     - +0.068
     - 0
     - 0
     - \-
     - `R26 <r26_release.rst>`_
   * - R27
     - acq_part
     - release 1.3 candidate ``9e87cc5``, SIGNOFF PASS, as R26
     - +1.208
     - 0
     - +0.053
     - 0
     - 0
     - 479,764
     - `R28 <r28_release.rst>`_, section 2.3
   * - R27
     - acq_top
     - release 1.3 candidate ``9e87cc5``, stopped in ``trunk_signals`` on 2 trunks below Metal4
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `R28 <r28_release.rst>`_, section 2.3
   * - R28
     - acq_part
     - release 1.3 ``7782e48``, SIGNOFF PASS, rules passed
     - +1.208
     - 0
     - +0.053
     - 0
     - 0
     - 479,764
     - `R28 <r28_release.rst>`_
   * - R28
     - acq_top
     - release 1.3 ``7782e48``, SIGNOFF PASS with ``patience = 5`` (``edc6b21``), release bars passed, rules passed
     - +0.422
     - 0
     - +0.071
     - 0
     - 0
     - \-
     - `R28 <r28_release.rst>`_
   * - R29
     - acq_top
     - development run of ``2857cf5`` from R28's global route, not signed off, rules passed
     - +0.449
     - 0
     - +0.071
     - 0
     - 0
     - \-
     - `R29 <r29_partition_diodes.rst>`_
   * - R30
     - acq_top
     - trials of the metal-only change on release 1.3's top; T2 final stage, masks above Metal3 changed, not signed off
     - -0.030
     - -0.059
     - +0.071
     - \-
     - 0
     - \-
     - `R30 <r30_metal_eco_trials.rst>`_
   * - R31
     - acq_top
     - metal-only change routed, GDS, own checks, sign-off run without drc
     - +0.369
     - 0
     - +0.071
     - \-
     - 0
     - \-
     - `R31 <r31_metal_eco_route.rst>`_
   * - R32
     - acq_part
     - release 1.4 ``3690550``, release 1.3's partition built again, SIGNOFF PASS, rules passed
     - +1.208
     - 0
     - +0.053
     - 0
     - 0
     - 479,764
     - `R32 <r32_release.rst>`_
   * - R32
     - acq_top
     - release 1.4 ``3690550``, metal-only change, SIGNOFF PASS, release bars passed, rules passed
     - +0.369
     - 0
     - +0.071
     - \-
     - 0
     - \-
     - `R32 <r32_release.rst>`_
   * - R33
     - acq_part
     - release 1.4 ``cc8d88a``, built again, SIGNOFF PASS, release bars passed, rules passed
     - +1.208
     - 0
     - +0.053
     - 0
     - 0
     - 479,764
     - `R33 <r33_make_signoff.rst>`_
   * - R33
     - acq_top
     - release 1.4 ``cc8d88a``, built again, SIGNOFF PASS, release bars passed, rules passed
     - +0.369
     - 0
     - +0.071
     - \-
     - 0
     - \-
     - `R33 <r33_make_signoff.rst>`_

2. Figures that are not runs
============================

The bench figure comes from ``signoff run signoff/acq_top.toml --only lock,design,bench``, run
``+test=workload``: ``FIGURE sweep_cycles 262682`` (goal 264,500) at commit ``a81f8f8`` and
again at ``cfa5034``.
