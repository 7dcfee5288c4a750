==============================================================================
R22: trunk cells clear of the reserved tracks, the fourth attempt at rule 2
==============================================================================

1. Runs
=======

The diagnosis read R21's databases. The trials ran the flow's stages from R21's placed databases
(partition ``3_place.odb``, top ``placed.odb``) in a development copy of R21's build folder, at
the Makefile's 8 threads, the top on the committed partition views of release 1.0. The rules
report (``flow/rules/report.tcl``) read each routed result. The release build of the final flow
is run R23.

2. Diagnosis
============

2.1 Method
----------

``scripts/diagnostics/clock_pin_phases.tcl`` reads a database after the trunks' own routing pass,
that pass's violation report and the rules report of the routed database. For every clock pin on a
trunk net it lists the cell, master, orientation and phase (the origin's site index modulo 4,
from the die origin), the pin's access columns, the phase of the router's preferred access point,
whether the pass left a violation within 1 um of that point, and whether the net ends below Metal4
after the full route. An access column is a 0.48 um grid position where a Via1 cut fits inside one
of the pin's Metal1 shapes with the kit's enclosure (0.01 um on two sides and 0.05 um on the
other two). A column on a reserved track (x = 1.92 j um) is phase 0 of the column grid. The
listings for R21, one line a trunk pin with the access point's x modulo 1.92 um and whether its
stack stands on a reserved track, are `r22_phases_r21_part.txt <r22_phases_r21_part.txt>`_ and
`r22_phases_r21_top.txt <r22_phases_r21_top.txt>`_; each ends with the tables of this section.

2.2 Access points
-----------------

Every preferred access point of a trunk pin in R21 lies on the 0.48 um grid. The pass's
violations are all of one kind: a Metal4 shape 0.04 um short of the spacing to a reserved track's
obstruction (or overlapping it), where the via stack to Metal4 stands on the reserved column
itself. They occur only where the pin has a single access column and that column is reserved.
Pins with two or more columns (``sg13g2_buf_16`` and the others' output pins) never failed, even
where their preferred access point was on the reserved column, since the router took the next
column.

The table gives, for R21, the trunk pins whose every access column lies on a reserved track
(blocked), and how many of them the trunks' pass left in violation. No pin with a clean column
had a violation at either level.

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk cells
     - Cells at a blocked phase
     - Blocked pins
     - Blocked pins in violation
     - Pass violations
   * - acq_part
     - 734
     - 17
     - 20
     - 16
     - 40
   * - acq_top
     - 601
     - 15
     - 17
     - 14
     - 34

At a blocked phase without failing: one cell at each level whose only blocked pin is its output
(``clk_delay_9`` in the partition, ``core_clk_domain_delay_0_5`` at the top), and the clock gates'
``GCLK`` outputs (three in the partition, two at the top), whose ``CLK`` inputs on the same cells
failed. At the tree stage of R21 (``4_cts.odb``, before the later legalisations) the partition
had 20 cells at a blocked phase, 11 of them mirrored (MY or R180) by the placer's mirroring step.

2.3 The rule
------------

The clean origin phases follow from the access columns. A cell is clean at a phase when each of
its trunk pins has a column off the reserved tracks there. The offsets are from the cell's origin
in R0; mirroring about the y axis (MY, R180) takes each column x to the cell's width less x.

.. list-table::
   :header-rows: 1

   * - Master
     - Pins
     - Access columns (um)
     - Clean phases, R0 and MX
     - Clean phases, MY and R180
   * - sg13g2_buf_2
     - A, X
     - 1.92, 0.96
     - 1, 3
     - 0, 2
   * - sg13g2_buf_4
     - A, X
     - 2.88, 0.48 and 1.92
     - 0, 1, 3
     - 0, 1, 3
   * - sg13g2_buf_8
     - A, X
     - 0.96, 3.36 and 5.76
     - 0, 1, 3
     - 0, 2, 3
   * - sg13g2_buf_16
     - A, X
     - 10.56 and 11.04, 1.92 to 2.88
     - all
     - all
   * - sg13g2_slgcp_1
     - CLK, GCLK
     - 5.76, 7.68
     - 1, 2, 3
     - 0, 1, 2

A buffer of two or a clock gate is blocked at one or two of the four phases in a row's own
orientation and clean at that same site once mirrored, so a blocked cell needs no move.

2.4 The nets below Metal4
-------------------------

The rules report lists only the first 20 shapes, so the trunks below Metal4 after R21's full
route come from ``scripts/diagnostics/trunk_detours.tcl``, which lists each segment. The table
sets them against the cells at a blocked phase.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Segments
     - Cell at a blocked phase on the net
   * - acq_part
     - ``clk_delay_28_net``
     - 2
     - ``u_window/g_prefetch[0].u_prefetch_gate/u_gate``, its ``CLK`` pin
   * - acq_part
     - ``clk_feed_west``
     - 3
     - ``clk_delay_9`` and ``clk_delay_10``, by their ``X`` pins on the next nets
   * - acq_part
     - ``clknet_5_22__leaf_u_lanes/lane_clk``
     - 1
     - none; its six pins are on ``sg13g2_buf_16`` cells
   * - acq_top
     - ``u_peak_sorter.sort_clk``
     - 1
     - the sorter's clock gate, its ``GCLK`` pin
   * - acq_top
     - ``core_clk_domain_delay_0_4_net``, ``_0_5_net``, ``_1_4_net``, ``_3_0_net``, ``_3_2_net``
     - 12
     - a delay buffer of the chain, by its pin on the net
   * - acq_top
     - ``core_clk_domain_delay_6_0_net``
     - 1
     - ``u_reference.u_config_gate.u_gate``, its ``CLK`` pin
   * - acq_top
     - ``core_clk_domain_delay_1_2_net``
     - 1
     - its driver ``core_clk_domain_delay_1_2``, by its blocked ``A`` pin

Ten of the eleven nets join a cell at a blocked phase. ``clk_feed_west``'s two long Metal3
segments (17.96 and 16.52 um) run at y = 344 um from x = 709.8 to 744.1 um, past the pass's
violations at ``clk_delay_6`` (706.7, 344.7 um) and at ``u_load/u_start_gate/u_gate`` (718.0,
346.8 um), two more cells at a blocked phase. The partition's leaf-buffer net has no cell at a
blocked phase. Its one segment (5.48 um on Metal3 from a pin, at x = 586.5 um) is a detour of the
kind that R17 section 2 describes.

3. Fix at the cause
===================

3.1 Trunk cells at clean phases
-------------------------------

``flow/rules/clock_pin_phases.tcl`` holds the rule and two steps.

* ``clear_blocked_phases`` finds every standard cell with a pin on a trunk net. Each one at a
  blocked phase goes to the nearest empty site within 20 um where it is clean, in the row's
  orientation or mirrored about the y axis, with its own site counting as empty. A site is empty
  when it lies in a row, off the hard placement blockages, and clear of every placed cell but
  fill and of the padding of padded cells. No other cell moves. Every trunk cell is then fixed
  (FIRM), so that later legalisation leaves it in place.
* ``check_clock_pin_phases`` fails the stage when any trunk cell sits at a blocked phase.

``place_cell`` (``flow/common/clock_tree.tcl``), which places the root, centre, feed, partition
pin and domain delay buffers of both trees, starts each cell at the site nearest its point whose
phase is clean in R0. The legaliser moves most of them afterwards, so the clear step after
legalisation decides.

Both steps run after the tree is legalised (partition and top), after the tree stage's repair,
after the global route stage's repair and diode legalisation, after every ECO legalisation
(``legalise_edit``) and after each legalised antenna round.

3.2 Trunks that the full route takes below Metal4
-------------------------------------------------

With every trunk cell clean, the trunks' pass left no violation at either level, and the
partition's full route left no trunk below Metal4. The top's full route did, for two reasons
that the trials found in turn (section 4).

* The full route's antenna round gave ``core_clk_registers`` a diode, and the global router's
  update rebuilt its guides below Metal4, so the net was routed again on Metal2 and Metal3. The
  guide lifting is now a procedure of its own (``flow/rules/trunk_guides.tcl``), applied again to
  every trunk after each antenna repair and each ECO legalisation. The trunks' own stage checks
  antennas after its pass, while the trunks are the only routed nets, gives a breaking trunk its
  diode there and routes it alone again.
* The full route rips up trunks with the signals around them where it mends violations, and routes
  some of them below Metal4 across the routing cells beside their pins. The final stage of each
  level now finds every trunk with wire below Metal4 outside its pins' routing cells, by the
  rules report's own test (``flow/rules/trunk_wire.tcl``, shared with the report), and routes it
  again alone on Metal4 and Metal5 with every other net's wire in place
  (``flow/rules/trunk_repair.tcl``). The stage fails if that pass leaves a routing violation.

Two more changes came from the trials. The antenna repair sets a diode beside a cell without its
padding, and a trunk stage diode broke a flop's padding, so every new diode of a fixed-placement
antenna round goes to the nearest free site (``clear_diode_padding``). In the partition, the hold
stage's buffers were routed with the nets around them, and an SRAM address input went from
+0.056 to -0.010 ns at the fast corner: its net's load fell from 0.071 to 0.043 pF, the sharper
slew raised the macro's hold time from 0.247 to 0.286 ns. The hold stage now runs a second time
(``5_5_hold``) on the first one's extracted parasitics, and buffers again only when the worst
hold slack is under 0.03 ns.

3.3 Check on a bad input
------------------------

``make part-phases-test`` runs ``tests/cases/clock_pin_phases_damage.tcl`` on the tree stage's
database. The check must pass on the database as built and fail after one delay buffer of the
tree moves onto a blocked phase. CI runs it. Run on R21's tree database the check failed at once
with 20 cells at a blocked phase.

4. Trials
=========

Each trial changed the flow as its row says and ran the stages from the tree on. The top's trials
ran on the partition views of release 1.0. The table gives the trunks' pass and rule 2 against
R21. Rule 2 is read on the routed database of the full route (``5_2_route``, ``route``) or, where
the row says, on the final one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Change
     - Cells moved or mirrored at the tree
     - Pass violations
     - Rule 2
   * - R21
     - acq_part
     - \-
     - \-
     - 40
     - 10 shapes, 51.44 um (final)
   * - R21
     - acq_top
     - \-
     - \-
     - 34
     - 32 shapes, 98.47 um (final)
   * - 1
     - acq_part
     - moves only, in the row's orientation
     - 14, up to 16.56 um
     - stage stopped: two cells moved into a placement blockage (DPL-0004)
     - \-
   * - 1
     - acq_top
     - moves only, in the row's orientation
     - 13, up to 12.78 um
     - 0
     - not routed
   * - 2
     - acq_part
     - mirror or move, blockages kept
     - 14, all mirrored in place
     - 0
     - 0 shapes
   * - 2
     - acq_top
     - mirror or move, blockages kept
     - 13, all mirrored in place
     - 0
     - 97 shapes, 987.32 um, all on ``core_clk_registers`` after its antenna diode
   * - 3
     - acq_top
     - guides lifted after every repair
     - as trial 2
     - 0
     - 10 shapes, 22.70 um on three trunks
   * - 4
     - acq_top
     - trunk antennas mended in the trunks' stage
     - as trial 2
     - 0, one diode added there
     - 11 shapes, 132.58 um on three leaf-level trunks of the ungated registers, and one
       diode beside a flop without its padding
   * - 5
     - acq_top
     - trunks below Metal4 routed again alone at the final stage, new diodes clear of padding
     - as trial 2
     - 0
     - 0 shapes (final), two trunks routed again, no routing violation
   * - 5
     - acq_part
     - as the top, and the second hold stage
     - as trial 2
     - 0
     - 0 shapes (final), no trunk to route again

Trial 5's routing of the three trunks alone was first tried on trial 4's routed top: the pass left
no violation, and a full detailed route of the result in a session of its own found none either.

The timing of the last trials moved as follows, in the flow's own figures (slow-corner setup,
worst hold of both corners, scan free) against R21's from the same reports.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - R21
     - Trial
     - Note
   * - acq_part, one hold stage
     - +1.161, +0.036 ns
     - +1.157, -0.010 ns
     - the SRAM address input of section 3.2
   * - acq_part, second hold stage, one buffer an endpoint
     - \-
     - +1.157, +0.032 ns
     - the same input at +0.032 ns after one buffer
   * - acq_part, second hold stage, a chain by the slack
     - \-
     - +1.157, +0.051 ns
     - kept
   * - acq_top, last repair round at a 0.25 ns margin
     - +0.301, +0.056 ns
     - +0.276, +0.060 ns
     - the round changed nothing above its margin
   * - acq_top, last repair round at 0.35 ns
     - \-
     - +0.376, +0.060 ns
     - kept

One trial of the second hold stage put its buffers on a flop's clock pin: a timing query made
after the search for short paths reused the paths' memory, so the path ends named another pin,
and a later run of that stage stopped in the timer (signal 11). The stage now asks for the worst
slack before it searches.

The partition's insertion delay in the flow's figures reads 1.565 ns at the final stage against
1.539 ns in R21 (skew 0.147 against 0.154 ns). The difference is there from the tree stage on
(1.567 against 1.544 ns), with the same domain delay chains. The changes at that stage are the
14 mirrored cells and the trunk cells fixed before the repair legalises around them; which of them
adds the delay was not measured.
