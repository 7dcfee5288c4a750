==============================================================================
R26: release 1.3 candidate, spare cells and antenna data
==============================================================================

1. Run
======

Release 1.3 adds spare cells at both levels (plan, section 14) and antenna areas on the signal
pins of both abstracts. The RTL stays frozen (partition checksum ``5d718be7bcf2``), and the
outline, supply straps, reserved tracks and padding are those of release 1.2. The partition's
pins stand at release 1.2's places (section 2.2).

A clean clone of commit ``32a9db2``, with ``build`` a link to an empty folder under
/var/cache, built both levels from synthesis at the thread counts fixed in the Makefile (8 for
every stage and for ``signoff run``). The spare cells move the partition's cell area and power
past the bars of R25's record (section 2.2), so each record run was to come before the sign-off
runs that compare with it. The steps ran in this order.

1. ``make part-final views`` built the partition to GDS and wrote its views. The rebuilt views
   equal the committed ones byte for byte, so the clone stayed clean.
2. ``make record-part`` ran beside ``make top-final``.
3. ``make top-final`` stopped in the top's final stage, on a clock trunk that its repair could not
   route clean (section 2.4).
4. ``make signoff-part`` judged the partition, and the partition's own steps of ``SIGNOFF_STEPS``
   ran beside it, then ``make release-part`` and ``make handoff-part``.

The top's record, sign-off and release and the own steps that read the top could not run on
``32a9db2``, since they need the top's final database. The first part of the clone started at
21:07 by the machine's clock and its last step ended at 00:10. The partition's record rewrote the
partition's rows of ``runs/signoff.csv``, which are committed from it.

The repair of section 2.4 then landed as commit ``d5f08c0``, which changes the top's flow after
its third repair round and nothing else. The same clone was brought to that commit, and the
following steps ran there.

5. ``make top-final`` found every stage up to the third repair round up to date by the content of
   its inputs and ran the two new trunk stages, the final stage and the GDS.
6. ``make record-top`` wrote the top's figures, drc aside, to ``runs/signoff.csv``.
7. ``make signoff-top`` started at 00:52 and ran beside the top's own steps of
   ``SIGNOFF_STEPS``, ``make rules-report``, ``make partition-diodes`` and ``make handoff-top``.
   When this record was committed, ``signoff run`` on the top had passed every check it had
   judged (section 7) and was running drc, and ``make release-top`` waited on it.

The top of this second part is therefore not the build of a clean clone of ``d5f08c0``: its
stages up to the third round were built from ``32a9db2``, whose files for them are the same.
Release 1.3 needs a clean clone of one commit, and this run does not make it.

2. Trials and findings on the way
=================================

Each trial of sections 2.1 and 2.2 ran one stage or one level of the flow in the working tree,
on the way to commit ``892f245``. The figures are the stage's own, at the slow corner. Sections
2.3 and 2.4 follow the release run itself.

2.1 Clock of the spare flops
----------------------------

A spare flop's clock pin cannot be tied: the timer then reports an unclocked register pin, and
sign-off's ``constrained`` check runs the same setup check. Four ways of clocking it were tried
on the tree stage. The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Spare flops
     - Result
   * - T1
     - partition, sinks of the ungated domain
     - insertion 1.662 ns and skew 0.255 ns at the tree stage, against 1.546 and 0.116 ns in T4,
       since the ungated subtree stretched over the whole outline
   * - T2
     - top, sinks of the ungated domain
     - the ungated domain's mean latency 2.387 ns against 1.971 ns in R25, and the registers'
       mean 0.38 ns past its target, which delayed the partition branch by three steps
   * - T3
     - top, all in a domain of their own
     - that domain the latest at 2.178 ns, the registers' mean 2.172 ns against a target of
       2.006 ns, the partition branch delayed by one step
   * - T4
     - partition, each on the nearest leaf of any domain
     - insertion 1.546 ns and skew 0.116 ns, but 45 of the 52 spare flops behind a functional
       clock gate, and the ungated leaves up to 756 um from a spare
   * - kept
     - partition in a domain of its own (``clk_spare``); top on the nearest ungated leaf within
       150 um, the rest in a small domain of their own (``core_clk_spare``)
     - top registers' mean 2.027 ns against a target of 2.009 ns, no branch step (trial on
       release 1.2's partition views); partition figures in section 4

2.2 Findings
------------

The trials also found five faults, each mended at its cause before the commit.

* The spare cells are do-not-touch, and ``global_connect`` passes such cells by. A sign-off
  trial on an intermediate partition failed ``grid`` (1,248 supply pins on no net) and ``ir``.
  The insertion now ties each spare's supply pins itself.
* With the spares in, the pin placer put the partition's clock pin at x = 151.68 um, on a
  reserved column. Its trunk then climbed to Metal4 through the reserved track's clearance, and
  the rules report found 2 signal shapes on a reserved track. The sign-off trial found 3 shorts
  there. The pin placer also moved 135 of the 137 signal pins. Every pin now keeps its release
  1.2 place, from ``flow/part/pins.tcl``, which ``scripts/generate_part_pins.py`` writes from
  release 1.2's abstract (``make part-pins``).
* With the spare flops in a domain below ``clk``, the tree stage hung a window bank's clock pin
  on a leaf of the spare domain (174 um away), which a fix that uses the spares would load. The
  SRAM clock pins now leave the spare domain out.
* The wire walkers read the route through OpenROAD's path iterator, which passes by the
  router's patches (RECT in DEF). On an intermediate partition the hand computation of
  section 6.3 found 69 pin and layer statements of 52 pins short of their patches, 66 of them
  by more than 1%. The generator, both abstract checks and the rules report now read the
  patches too (``wire_patches`` in ``flow/rules/trunk_wire.tcl``, ``scripts/checks/wirelib.py``).
  With them, the final stage's trunk check found one trunk of an intermediate partition with
  patch metal below Metal4 outside its pins' routing cells, and routed it again. The partition
  of commit ``892f245`` has none.
* The spare check, run on T4's routed partition, failed on the 45 spare flops behind clock
  gates, as it should.
* A first clean clone, of commit ``892f245``, ran ``signoff run`` on the partition. It failed
  ``electrical``: the map's ``A_ADDR[2]`` had a slew of 0.6275 ns against its limit of 0.5952 ns,
  behind an ``sg13g2_buf_2`` 474 um away. The last electrical repair, at global route, judges
  slew on estimated wire, and ``repair_design`` on the extracted wire left the net alone. The
  partition's ECO round now sizes up the driver of each pin over its slew limit on the extracted
  wire (``upsize_slew_drivers`` in ``flow/common/eco.tcl``), which took that buffer to
  ``sg13g2_buf_4``. That run also failed ``record`` on cell area (479,950 against R25's
  467,410 um2, 2% allowed) and power (27.276 against 26.271 mW), which the spares move on
  purpose. The release run therefore records first and signs off after (section 1).

A full ``signoff run`` of the intermediate partition of the second finding, before the supply
and pin fixes, passed every check but ``grid`` and ``ir`` (the supplies), ``routing`` and
``lvs`` (the shorts at the clock pin) and ``rebuilt`` (its views were not committed). Among those
that passed were ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``electrical``, ``power``,
``clocks``, ``constrained``, ``mutants`` and ``drc`` (1,416 s). None needed an ``[[allow]]`` entry
for the spares' constant outputs or unread inputs.

2.3 Partition skew and hold against release 1.0
-----------------------------------------------

The working tree's partition of commit ``8ecd40a`` ended at a skew of 0.171 ns and a hold slack
of +0.031 ns, against release 1.0's partition skew of 0.162 ns and flat hold slack of
+0.036 ns, two bars of this release. A first clean clone of ``8ecd40a`` was stopped at the
partition's trunk route, once its tree stage had repeated the working tree's figures. The table
gives that tree stage's clock arrivals, with the spare flops apart from the other sinks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Spare flops (ns)
     - Other sinks (ns)
     - Skew (ns)
     - Skew without the spares (ns)
   * - slow
     - 1.390 to 1.469
     - 1.421 to 1.568
     - 0.178
     - 0.147
   * - fast
     - 0.631 to 0.702
     - 0.647 to 0.718
     - 0.087
     - 0.071

The domain delay aligns each domain's mean latency, and the spare domain's mean lay among the
others. Its 52 sinks spread over the whole outline on eight leaves, however, so its earliest sink
came 0.031 ns before any other and set the skew. On a copy of that database an
``sg13g2_buf_1`` ahead of the spare root added 0.149 ns and took the skew to 0.197 ns. Weakening
the domain's one delay buffer from ``sg13g2_buf_2`` to ``sg13g2_buf_1`` instead moved the spare
sinks to 1.436 to 1.514 ns, inside the others' range, and the skew to 0.147 ns. The tree stage
now makes that swap while the spare domain's earliest sink is earlier than every other domain's
(``flow/part/cts.tcl``).

The hold slack of +0.031 ns lay just above the second hold round's floor of 0.03 ns, so that
round did nothing. The floor is now 0.045 ns, above release 1.0's +0.036 ns.

The working tree then built the partition again from the tree stage with both changes (trial T5),
at the pinned thread count. Its stages gave the figures of section 4.1, the final stage a skew
of 0.149 ns and a hold slack of +0.053 ns, and ``make check-clock-part`` read an insertion delay
of 1.567 ns and a skew of 0.157 ns at the slow corner. Its views were committed as ``32a9db2``.

2.4 The top's trunk below Metal4
--------------------------------

The top's final stage checks every clock trunk for wire below Metal4 outside its pins' routing
cells, routes any such trunk again alone on Metal4 and Metal5 with every other net's wire in
place, and stops when the router leaves a violation. It found one trunk,
``clknet_0_u_reference.config_clk``, with 35.72 um of Metal3 wire and two Metal3 via pads, and
stopped::

    trunk_repair: 1 trunks routed again alone, 4 violations, 0 trunks below Metal4 clknet_0_u_reference.config_clk
    Error: final.tcl, 20 final: 4 routing violations after the trunks' repair

The same check on each stage's database of the clone gives the stage that put it there. The
trunks' own pass and the full route left no trunk below Metal4, and the first repair round
(``eco1``) did. That round resized or moved 386 cells, routed 653 nets again and ran one antenna
round, which added 26 diodes. None of its edits touched the trunk's three pins, which stand where
the tree stage fixed them, so the router moved the trunk as a neighbour of the nets that it
routed again. The Metal3 lies beside the trunk's load ``clkbuf_1_1_0_u_reference.config_clk`` at
x = 1,195.68 um.

The table gives the violations that the final stage's repair left
(``build/top/reports/final_trunks_drc.rpt``).

.. list-table::
   :header-rows: 1

   * - Type
     - Between
     - Place (um)
   * - Metal5 short
     - the trunk and ``net2350``
     - 1,190.735 to 1,196.785 by 1,104.50 to 1,104.70
   * - Metal5 spacing
     - the trunk and ``net2215``, and the trunk and ``_01732_``
     - the same x, at y = 1,104.70 to 1,104.92 and 1,104.28 to 1,104.50
   * - Metal5 spacing
     - ``fe_clk`` and the repair's own Metal4 and Metal5 obstructions at the notch's edge
     - 2,093.425 to 2,093.76 by 1,825.64 to 1,825.84

After the first round the router had filled the trunk's old Metal5 tracks beside the load with
three signal wires. Routed alone, with those wires held, the trunk can reach its load only
through them. The last violation is one that the trunks' own pass also leaves, against the
obstructions that the trunk sessions add over the reserved tracks, and that the full route
clears once they are gone. Here no full route follows.

Three trials on copies of the top's third-round database followed, outside the flow, T6 on 4
threads and the others on 6.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Trial
     - Repair
     - Result
   * - T6
     - the trunk alone with 20 router iterations in place of 4
     - 20, 7, 6 and 6 violations in the first four iterations, stopped in the fifth
   * - T7
     - the trunk alone as before, then in the same session the wires of the three signal nets
       in its violations destroyed and a full route with the via access layer set back to
       Metal1
     - 88, 25 and 22 violations in the full route's first three iterations, still 22 midway
       through the fourth, stopped
   * - T8
     - the trunk alone as before, the three signal nets' wires destroyed, and the database
       written; then in a session of its own a full route with the reserved-track
       obstructions, as a repair round routes
     - 0 violations, no trunk below Metal4

T8 became two stages of the flow ahead of the top's final stage, ``trunk_repair`` and
``trunk_signals`` (``flow/top/trunk_repair.tcl`` and ``flow/top/trunk_signals.tcl``), at commit
``d5f08c0``. The first routes each trunk below Metal4 again alone and releases the signal nets
that its violations name. The second routes them in full, with antenna rounds, and stops on any
violation, antenna net or trunk below Metal4. The final stage now only checks that no trunk is
below Metal4. Run on a copy of the third-round database at the pinned 8 threads, the two stages
released the same three nets and ended with no violation, no antenna net and no trunk below
Metal4. The partition's files are unchanged, so its stages and views are those of ``32a9db2``.

2.5 The top's spare flops and the flat skew
-------------------------------------------

``make check-clock-flat`` read a flat skew of 0.375 ns at the slow corner, against release
1.0's 0.263 ns and R25's 0.196 ns. Its earliest sink is ``spare_018_flop`` at
1.800 ns, and its latest a register of ``u_reference`` at 2.175 ns. A session on the top's own
database and slow parasitics (partition sinks left out) gives the spare flops' arrivals. The
seven spare flops on the spine under the notch, ``spare_015`` to ``spare_021``, hang each on a
leaf buffer of one branch of ``core_clk_spare`` and arrive at 1.71 to 1.73 ns, the five on the
other branch at 1.86 to 1.92 ns, and those on ungated leaves at up to 2.06 ns. The tree stage
aligned the spare domain's mean with the others (2.019 ns against 1.991 to 2.056 ns), but the
notch branch runs 1.2 mm along the spine, and its sinks came out 0.25 ns before the registers.
The flat insertion delay (2.175 ns), the flat setup and hold and every sign-off limit are met,
but this bar of the release is not. Aligning each spare leaf of the top by its own arrival, as
section 2.3 does for the partition's domain, is the fix, and is not made in this run. Run R28
aligns them, and its record gives the cause in full (R28 record, section 2).

3. Wall times
=============

The table gives each step's wall time, from the stage logs and the output files' times. The
partition's record run shared the machine with the top's build from 22:10 to 23:07, so both
include the load.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - partition synthesis to placement
     - 3.6 min
   * - partition clock tree and global route
     - 7.5 min
   * - partition trunks alone
     - 4.1 min
   * - partition detailed route
     - 17.5 min
   * - partition repair round
     - 11.4 min
   * - partition hold stages, 5_4_hold and 5_5_hold
     - 9.3 and 4.7 min
   * - partition final stage, GDS and views
     - 4.3 min
   * - top synthesis to global route
     - 10.9 min
   * - top trunks alone
     - 3.4 min
   * - top detailed route, with its antenna rounds
     - 30.7 min
   * - top three repair rounds with extraction
     - 28.8 min
   * - top final stage, to its stop
     - 3.7 min
   * - ``make record-part``
     - 57.1 min, 3,419 s of it in drc
   * - ``make signoff-part``
     - 44.4 min, 2,657 s of it in drc, beside the partition's own steps
   * - partition's own steps
     - 3.4 min
   * - ``make release-part``, ``make handoff-part``
     - 17.5 min, 1.4 min
   * - top trunk stages, final stage and GDS, on ``d5f08c0``
     - 9.2 min
   * - ``make record-top``
     - 12.3 min
   * - top's own steps, rules report, partition diodes, top hand-off
     - 18.9 min

4. Build
========

4.1 Partition
-------------

The placement stage inserted 52 groups, all on grid points, and reached every point of the rows
within 93.8 um. The tree stage mirrored or moved 17 trunk cells onto clean phases, and weakened
the spare domain's delay buffer (section 2.3). The trunks' own pass routed 249 of 249 trunks with
no violation, and the final stage found no trunk below Metal4. Every stage's figures, and the final DEF byte for byte, equal those of trial T5
(section 2.3). The partition's
stages read as follows (``build/part/reports/*.metrics``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Utilization (%)
     - Insertion (ns)
     - Skew (ns)
   * - 3_place
     - +1.238
     - \-
     - 34,552
     - 47.2
     - \-
     - \-
   * - 4_cts
     - +1.136
     - +0.051
     - 35,426
     - 50.9
     - 1.568
     - 0.147
   * - 5_1_grt
     - +0.515
     - +0.073
     - 35,512
     - 51.1
     - 1.485
     - 0.128
   * - 5_2_route
     - +1.208
     - -0.003
     - 35,516
     - 51.1
     - 1.492
     - 0.149
   * - 5_3_eco
     - +1.208
     - +0.009
     - 35,529
     - 51.1
     - 1.492
     - 0.150
   * - 5_4_hold
     - +1.208
     - +0.023
     - 35,534
     - 51.1
     - 1.492
     - 0.149
   * - 5_5_hold
     - +1.208
     - +0.053
     - 35,535
     - 51.1
     - 1.492
     - 0.149

The ECO round sized up one driver over its slew limit (section 2.2) and repaired hold. The first
hold stage added two buffers and ended at +0.023 ns, under the floor of 0.045 ns, so the second
added one more and ended at +0.053 ns. The worst setup path is a window bank's read into its
capture register, as in R25.

The tree report gives the spare domain's sinks at 1.454 to 1.533 ns at the slow corner after the
weakened buffer, inside the range of the other domains. The partition's skew at the tree stage is
0.022 ns above R25's (0.125 ns), and at the final stage 0.013 ns above (0.136 ns).

4.2 Top
-------

The placement stage inserted 59 groups, 56 on grid points and 3 more where a point of the rows
lay farther than 100 um from every group, 11,454.3 um2 in all, and reached every point of the
rows within 98.3 um. The tree stage hung 44 spare flops on ungated leaves whose drivers lie
146 um away at most, and gave the other 15 a domain of their own. The table gives the tree
stage's domains (``build/top/reports/cts.rpt``), mean slow-corner latency before and after the
domain delay.

.. list-table::
   :header-rows: 1

   * - Domain
     - Before (ns)
     - After (ns)
     - Delay buffers
   * - ``core_clk_ungated``
     - 2.053
     - 2.037
     - 0
   * - ``u_peak_sorter.sort_clk``
     - 1.331
     - 2.029
     - 7
   * - ``u_reference.run_clk``
     - 1.233
     - 2.056
     - 8
   * - ``u_reference.config_clk``
     - 1.294
     - 1.991
     - 7
   * - ``u_sequencer.config_clk``
     - 1.294
     - 1.995
     - 7
   * - ``core_clk_spare``
     - 1.396
     - 2.019
     - 6

The registers' mean came to 2.027 ns against a target of 1.974 ns from the partition views, with
no branch step. The trunks' own pass routed 230 of 230 trunks and left one violation to the full
route, on ``fe_clk`` at the notch, as in R25. Global route gave setup +0.157 ns and hold
+0.075 ns on estimated parasitics, with 544 partition diodes and no antenna net. The repair
rounds read as follows (``build/top/reports/eco*.rpt``), setup at the slow corner and the worst
hold of both corners with the scan controls free.

.. list-table::
   :header-rows: 1

   * - Round
     - Before, extracted (ns)
     - After repairs, estimated (ns)
     - Cells changed
   * - eco1
     - -0.209 / +0.024
     - +0.255 / +0.050
     - 386
   * - eco2
     - +0.375 / +0.050
     - +0.375 / +0.050
     - 17
   * - eco3
     - +0.375 / +0.051
     - +0.503 / +0.070
     - 120

No round left a routing violation or an antenna net. On ``32a9db2`` the final stage then stopped
at the trunk of section 2.4. On ``d5f08c0`` the stage ``trunk_repair`` routed that trunk again
alone (3.5 min) and released ``_01732_``, ``net2215`` and ``net2350``, ``trunk_signals`` routed
them again with no violation, no antenna net and no trunk below Metal4 (4.3 min), and the final
stage and the GDS followed (1.2 min). The final stage read setup +0.536 ns and hold +0.068 ns on
the extracted parasitics with the scan controls free, over 17,625 top cells without fill.

5. Spare cells
==============

``make check-spares-part`` and ``make check-spares-top`` judged each routed database against
the fixed list that the placement stage wrote. The table gives their figures.

``make check-spares-part`` judged the routed partition against the fixed list that the placement
stage wrote, and passed. The table gives its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part``
   * - groups, cells
     - 52, 676
   * - each master but ``sg13g2_tielo``, per group
     - 1 (``sg13g2_a21oi_1``, ``buf_1``, ``inv_1``, ``mux2_1``, ``nand2_1``, ``nor2_1``,
       ``o21ai_1``, ``sdfrbpq_1``, ``slgcp_1``, ``tiehi``, ``xor2_1``)
   * - ``sg13g2_tielo``, per group
     - 2
   * - spare area, share of the cell area without fill, decap, taps or diodes
     - 10,095.3 um2, 2.105%
   * - largest distance from a point of the rows to a group's box
     - 93.95 um, at 574.08 844.83, beside group 047
   * - spare inputs, off their own group's ties
     - 1,300, 0
   * - tie nets, loads each
     - 156, 8
   * - spare flops on ``clk``, behind a clock gate
     - 52, 0, each 9 buffers from the port
   * - spare outputs connected
     - 0
   * - spares moved, not fixed, missing or added since placement
     - 0, 0, 0, 0

``make check-spares-top`` judged the top's final database of ``d5f08c0`` and passed: 59 groups,
767 cells, each master once a group and ``sg13g2_tielo`` twice, 11,454.3 um2 or 3.535% of the
top's cell area, every row point within 98.30 um of a group (at 9.60 1045.17, beside group 000),
1,475 spare inputs all on their own group's ties, 177 tie nets of 8 loads, 59 spare flops on
``core_clk`` 11 to 14 buffers from the port and none behind a gate, no output connected and no
spare moved, unfixed, missing or added. ``runs/images/r26_part_spares.png`` and
``runs/images/r26_top_spares.png`` draw the groups (``scripts/diagnostics/spare_picture.py``),
the top's on its third-round database, whose spares the later stages did not move.

6. Antenna data on the abstracts
================================

6.1 Abstracts
-------------

``make check-abstract-antenna-part`` computed every area of the partition's abstract again from
its routed database and passed. The table gives its figures. ``make check-abstract-antenna-top``
did the same for the top's abstract of ``d5f08c0`` and passed, on 188 signal pins: largest gate
area 1.4508 um2 (``apb_pclk``), largest diffusion area 2.0154 um2 (``apb_pwdata[10]``), largest
partial metal area 287.4575 um2 (``det_valid``), no area missing and none off by more than 1%.
``make check-abstract-antenna-test`` caught all five damaged abstracts (a gate area removed, a
layer's area removed, an area scaled, an unknown oxide model, a missing file).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part.lef``
   * - signal pins checked
     - 137
   * - largest gate area
     - 1.4508 um2 (``clk``)
   * - largest diffusion area
     - 2.0154 um2 (``ld_data[59]``)
   * - largest partial metal area
     - 238.5041 um2 (``ld_data[61]``)
   * - statements missing, areas differing by more than 1%
     - 0, 0
   * - worst relative difference
     - 0.0000%

6.2 Partition diodes at the top
-------------------------------

The top read the partition's views with antenna areas, and its global route placed the 544
diodes beside the partition pins as before. ``make partition-diodes`` read the top's final
database of ``d5f08c0``::

    partition pins with antenna areas  137
    antenna nets as routed             0
    partition diodes                   544
    antenna nets without them          2
    partition diodes on those nets     4

With the partition's gate areas seen, the antenna check still needs the 4 diodes on ``net1802``
and ``net4498``. The other 540 are not needed by the check. All 544 stay in the layout, since
taking them out changes the top's placement and routing and needs a new build and sign-off of
the top.

6.3 Two partition pins by hand
------------------------------

The areas below were computed by hand from the partition database of commit ``32a9db2``, built
in the working tree, and the kit's cell views, and are set beside the figures that the generator
wrote into ``acq_part.lef`` from that database. The release run rebuilt the same database, and its
abstract equals the committed one byte for byte (section 4.1), so every figure below holds for
the release.

``ref_i[0]`` is the input, and its wire uses Metal4 and Metal3, with Metal2 and Metal1 in its via
stack. ``map_data[12]`` is the output, and its wire uses Metal2 and Metal3, with Metal1 in its
via. The input's net carries one router patch. Each net ends on exactly one cell terminal.

The table gives the two pins and their port shapes, which are the same as in
release 1.2's abstract.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Port layer
     - Port shape (x1 y1 x2 y2)
   * - ``ref_i[0]``
     - input
     - Metal4
     - 25.34 921.60 25.54 922.32
   * - ``map_data[12]``
     - output
     - Metal2
     - 261.98 921.60 262.18 922.32

Areas are in um2, coordinates in um. A layer's metal area is the area of the
union of the net's wire segments, via pads and patches on that layer, so a
pad, a patch or a segment end that overlaps another shape is counted once.
The pin's own port shape is not counted, but a segment that runs into the
port is. Every cut of Via1 to Via3 is 0.19 x 0.19 um, which is 0.0361 um2.

6.3.1 Input pin ref_i[0]
~~~~~~~~~~~~~~~~~~~~~~~~

The net ends on one cell input, whose gate area the kit's view declares.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Pin
     - Gate area
     - Diffusion area
   * - ``hold8789``
     - ``sg13g2_dlygate4sd3_1``
     - A
     - 0.1092
     - 0

The routed wire is a Metal4 segment south from the pin to a Via3 at
25.44 916.86 and a Metal3 segment west to 24.00 916.86. There a Via2 stands on
the Via1 of the cell's input, so the net's Metal2 is the stack's pads alone.
The router placed one patch, a Metal2 ``RECT ( -100 -570 100 0 )`` at the
point 24.00 916.86, which is the rectangle 23.90 916.29 24.10 916.86 south of
the stack. The stack's Metal2 pads alone are 0.0609 um2, and with the patch
they reach 0.1459 um2, above the Metal2 minimum area of 0.144 um2. The table
gives each layer's shapes, the patch among them, and the overlaps taken out.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes (x1 y1 x2 y2)
     - Arithmetic
     - Area
   * - Metal4
     - segment 25.34 916.76 25.54 921.90, Via3 pad 25.34 916.715 25.54 917.005
     - 0.20 x 5.14 = 1.0280, plus the pad below the segment 0.20 x 0.045 = 0.0090
     - 1.0370
   * - Metal3
     - segment 23.90 916.76 25.54 916.96, Via2 pad 23.855 916.76 24.145 916.96,
       Via3 pad 25.295 916.755 25.585 916.965
     - 1.64 x 0.20 = 0.3280, plus the Via2 pad west of the segment
       0.045 x 0.20 = 0.0090, plus the Via3 pad 0.29 x 0.21 - 0.245 x 0.20 = 0.0119
     - 0.3489
   * - Metal2
     - Via1 pad 23.90 916.715 24.10 917.005, Via2 pad 23.895 916.715 24.105 917.005,
       patch 23.90 916.29 24.10 916.86
     - the Via2 pad 0.21 x 0.29 = 0.0609, which holds the Via1 pad, plus the
       patch 0.20 x 0.57 - 0.20 x 0.145 = 0.0850
     - 0.1459
   * - Metal1
     - Via1 pad 23.855 916.755 24.145 916.965
     - 0.29 x 0.21
     - 0.0609
   * - Via3
     - cut 25.345 916.765 25.535 916.955
     - 0.19 x 0.19
     - 0.0361
   * - Via2
     - cut 23.905 916.765 24.095 916.955
     - 0.19 x 0.19
     - 0.0361
   * - Via1
     - cut 23.905 916.765 24.095 916.955
     - 0.19 x 0.19
     - 0.0361

6.3.2 Output pin map_data[12]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The net is driven by one output buffer and has no gate inside the partition.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Pin
     - Gate area
     - Diffusion area
   * - ``output8103``
     - ``sg13g2_buf_1``
     - X
     - 0
     - 0.7086

The routed wire is a Metal2 segment south from the pin to a Via2 at
262.08 921.48 and a Metal3 segment east to a Via2 at 263.52 921.48. From there
a Metal2 path runs south to 263.52 911.82, jogs west to 263.04, runs south to
263.04 907.20, jogs east to 263.52 and runs south to the Via1 at
263.52 902.58 on the buffer's output. The segment into the pin ends at the
pin's edge without an extension. The net's routed wire holds no patch. The
table gives each layer's shapes and the overlaps taken out.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes (x1 y1 x2 y2)
     - Arithmetic
     - Area
   * - Metal3
     - segment 261.98 921.38 263.62 921.58, Via2 pads 261.935 921.38 262.225 921.58
       and 263.375 921.38 263.665 921.58
     - 1.64 x 0.20 = 0.3280, plus each pad beyond a segment end
       0.045 x 0.20 = 0.0090
     - 0.3460
   * - Metal2
     - segments 261.98 921.38 262.18 921.90, 263.42 911.72 263.62 921.58,
       262.94 911.72 263.62 911.92, 262.94 907.10 263.14 911.92,
       262.94 907.10 263.62 907.30 and 263.42 902.48 263.62 907.30,
       Via2 pads 261.975 921.335 262.185 921.625 and 263.415 921.335 263.625 921.625,
       Via1 pad 263.42 902.435 263.62 902.725
     - 0.20 x 0.52 = 0.1040, plus 0.20 x 9.86 = 1.9720, plus each jog
       0.68 x 0.20 - 0.20 x 0.20 = 0.0960 twice, plus each 4.82 um run
       0.20 x 4.82 - 0.20 x 0.20 = 0.9240 twice, plus each Via2 pad
       0.21 x 0.29 - 0.20 x 0.245 = 0.0119, plus the Via1 pad below its
       segment 0.20 x 0.045 = 0.0090
     - 4.1488
   * - Metal1
     - Via1 pad 263.415 902.435 263.625 902.725
     - 0.21 x 0.29
     - 0.0609
   * - Via2
     - cuts 261.985 921.385 262.175 921.575 and 263.425 921.385 263.615 921.575
     - 2 x 0.0361
     - 0.0722
   * - Via1
     - cut 263.425 902.485 263.615 902.675
     - 0.19 x 0.19
     - 0.0361

6.3.3 Against the generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table sets the hand figures beside the statements that the generator
wrote for the two pins, with the hand figure less the abstract's. A dash
marks a layer on which the net has no wire and the abstract no statement.
All figures agree to the fourth decimal.

.. list-table::
   :header-rows: 1

   * - Statement
     - ``ref_i[0]`` by hand
     - ``ref_i[0]`` in the abstract
     - ``ref_i[0]`` difference
     - ``map_data[12]`` by hand
     - ``map_data[12]`` in the abstract
     - ``map_data[12]`` difference
   * - ANTENNAGATEAREA
     - 0.1092
     - 0.1092
     - 0
     - 0
     - 0.0000
     - 0
   * - ANTENNADIFFAREA
     - 0
     - 0.0000
     - 0
     - 0.7086
     - 0.7086
     - 0
   * - ANTENNAPARTIALMETALAREA Metal1
     - 0.0609
     - 0.0609
     - 0
     - 0.0609
     - 0.0609
     - 0
   * - ANTENNAPARTIALMETALAREA Metal2
     - 0.1459
     - 0.1459
     - 0
     - 4.1488
     - 4.1488
     - 0
   * - ANTENNAPARTIALMETALAREA Metal3
     - 0.3489
     - 0.3489
     - 0
     - 0.3460
     - 0.3460
     - 0
   * - ANTENNAPARTIALMETALAREA Metal4
     - 1.0370
     - 1.0370
     - 0
     - \-
     - \-
     - \-
   * - ANTENNAPARTIALCUTAREA Via1
     - 0.0361
     - 0.0361
     - 0
     - 0.0361
     - 0.0361
     - 0
   * - ANTENNAPARTIALCUTAREA Via2
     - 0.0361
     - 0.0361
     - 0
     - 0.0722
     - 0.0722
     - 0
   * - ANTENNAPARTIALCUTAREA Via3
     - 0.0361
     - 0.0361
     - 0
     - \-
     - \-
     - \-

The abstract's Metal2 area of ``ref_i[0]`` includes the router's patch.
Without it the area would be 0.1459 - 0.0850 = 0.0609, so the generator reads
the patches that the path iterator passes by.

6.3.4 All signal pins against the run's DEF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of the abstract was compared with unions that take the
segments and vias from the database and the patches from the build's final DEF
(``6_final.def``), and with gate and diffusion areas summed from the kit's cell
views. This comparison ran on the working tree's partition of commit
``892f245``, the first whose generator reads the patches, and was not repeated
on the release's database, whose routing differs from it. On the release's
database the project's own check compared every pin (section 9). The table
gives the figures of the comparison on ``892f245``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Signal pins in the abstract and in the database
     - 137
   * - Patches in the DEF's nets, all parsed
     - 52,823
   * - Patches on signal pin nets, in the DEF and in the database's wire data
     - 115
   * - Signal pins whose nets carry patches
     - 66
   * - Pin and layer statements that hold a patch
     - 104
   * - Pins whose gate, diffusion, metal or cut areas disagree at the fourth decimal
     - 0
   * - Pins that disagree when the patches are left out
     - 66

All 137 pins agree to the fourth decimal. Left without the patches, the same
comparison fails on every one of the 66 pins that carry them, so it sees a
patch that the abstract leaves out.

7. Sign-off
===========

``make signoff-part`` ended as follows::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=4.7976e+05 ... power_mw=27.279 period_ns=8.695 setup_slack_ns=1.2082 hold_slack_ns=0.053 ...

The locked outline goal passed (die area 1,266,161 um2). The partition's worst hold slack is
+0.053 ns at the fast corner in both modes, and its worst setup slack +1.208 ns at the slow
corner. Static IR drop read 0.111% (1.331 mV) with ideal supplies on the 84 VDD and 81 VSS pin
shapes, DRC found no marker (2,657 s, the kit's extra rules included), LVS passed, and the
structure, electrical, power and equivalence checks passed with the spare cells in and no
``[[allow]]`` entry for them.

``make signoff-top`` judged the top of ``d5f08c0``. When this record was committed it had
passed 27 checks, among them ``structure``, ``equiv``, ``electrical``, ``slack``, ``clocks``,
``antenna``, ``power``, ``ir``, ``lvs`` and ``mutants``, found ``frozen`` and ``rebuilt`` not
applicable, failed none, and was running drc, with ``levels``, ``goals``, ``faults`` and
``record`` to follow. The top has no verdict in this record.

8. Record and release
=====================

``make record-part`` ran every check of the partition and wrote its figures to
``runs/signoff.csv``::

    SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

``make record-top`` ran every check of the top of ``d5f08c0`` but drc, whose figure is not
recorded, and wrote the top's rows::

    SIGNOFF PARTIAL acq_top (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc
    figures: ... cell_area_um2=3.2746e+05 ... power_mw=129.77 period_ns=8.695 setup_slack_ns=0.53611 hold_slack_ns=0.067975 ...

``make release-part`` then ran ``signoff run --release`` on the partition, every check, compared
with the partition's record::

    SIGNOFF PASS acq_part: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=27.279 period_ns=8.695 setup_slack_ns=1.2082 hold_slack_ns=0.053 ...

At the release the kit's extra DRC rules are left out for a design of over 10,000 cells, so drc
took 908 s against the sign-off run's 2,657 s.

9. Project's own checks
=======================

Every own step of ``make signoff`` ran, the partition's on ``32a9db2`` and the top's on
``d5f08c0``. The table gives their results.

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
check-spares-part             PASS (section 5)
fourstate                     PASS: 2,683 output samples, no unknown after reset
top-rules                     PASS: all three rules; rule 2 0 shapes; 860 reserved tracks clear, no
                              shape on any; 0 padding broken
check-floorplan-top           PASS (placed top)
check-scan-top                PASS: a shift through every chain of the top and partitions, 2,922
                              cycles
check-clock-flat              PASS: insertion 2.175 ns, skew 0.375 ns (slow; section 2.5)
check-flat-timing             PASS: setup +0.536 ns, hold +0.053 ns, worst of both modes and three
                              corners
check-tm2                     PASS: no TopMetal2 shape in either database or GDS
check-abstract-top            PASS: every strap a pin, no layer open beyond the pins and the clear
                              reserved tracks
check-abstract-antenna-top    PASS: 188 pins, no area missing or off by more than 1%
check-abstract-antenna-test   PASS: all five damaged abstracts caught
check-spares-top              PASS (section 5)
============================  =========================================================================

``make handoff-part`` then wrote every view of the partition from R26's database and read each
back, the spare list among them (676 spares listed, 676 in the netlist), and passed, and
``make handoff-top`` did the same for the top (767 spares listed, 767 in the netlist). ``make
rules-report`` passed all three rules at both levels. Its page, as ``flow/rules/report.tcl``
wrote it, is ``runs/r26_rules_report.txt``. ``runs/images/r26_top_routed.png`` is the top's final
stage picture.

10. Against R21 and R25
=======================

The table sets R26 beside R21, release 1.0, and R25, release 1.2. The top and flat figures are
those of the top of ``d5f08c0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R25
     - R26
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
   * - partition IR drop
     - 0.111%
     - 0.111%
     - 0.111%
   * - partition rule 2
     - 10 shapes, 51.44 um
     - 0 shapes
     - 0 shapes
   * - top setup, hold (ns)
     - +0.301, +0.056
     - +0.523, +0.070
     - +0.536, +0.068
   * - flat setup, hold (ns), both modes and three corners
     - +0.301, +0.036
     - +0.523, +0.054
     - +0.536, +0.053
   * - flat insertion, skew at slow (ns)
     - 2.305, 0.263
     - 2.224, 0.196
     - 2.175, 0.375
   * - top cells, placed and routed
     - 16,714
     - 16,747
     - 17,625, of them 767 spares
   * - power, top with its four partitions (mW)
     - 125.3
     - 125.2
     - 129.8
   * - top rule 2
     - 32 shapes, 98.47 um
     - 0 shapes
     - 0 shapes

The partition meets the bars of this release against R21: its hold slack (+0.053 ns against the
flat +0.036 ns of R21), its insertion delay and its skew. Flat setup, flat hold and the flat
insertion delay meet theirs. The flat skew, 0.375 ns against 0.263 ns, does not (section 2.5). Three figures moved by more than 20 ps
against R25, or past the 2% of the record.

* Setup rose by 50 ps on the same worst path, the odd window bank's read into its capture
  register. Its slack follows the bank's clock-to-output and the gap between the bank's clock
  pin and the register's. R25's databases were not kept, so the 50 ps were not split between
  them.
* The insertion delay fell by 29 ps. The latest sink is the odd window bank's clock pin at
  1.567 ns, in the latest domain, ``u_window/capture_odd_clk``, whose mean the domain delay
  brought to 1.534 ns. R25's tree report was not kept, so the move was not traced further.
* Cell area rose by 12,354 um2, of which the spares are 10,095 um2, and power by 1.01 mW. The
  spare flops are clocked on every edge through a subtree of their own, so part of the rise is
  clock power. The partition's clock power is 9.67 mW of the 27.28 mW, and R25's split
  was not recorded, so the spares' share was not measured apart.

The partition's skew rose by 15 ps against R25 and stays 5 ps under R21's. Section 2.3 gives
its cause. The flat skew rose by 179 ps against R25, from the top's spare flops (section 2.5).
The top's power rose by 4.6 mW, four times the partition's 1.0 mW and 0.6 mW at the top's own
logic and spares. The flat insertion delay fell by 49 ps, and the top's own figures were not
split further.
