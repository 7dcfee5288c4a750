==============================================================================
Acquisition bank: integration
==============================================================================

1 Block and views
=================

The acquisition bank is placed in the chip as one hard block, ``acq_top``. It holds four instances
of the hardened partition ``acq_part`` and the four ring SRAMs, and its function, ports and
registers are specified in ``doc/plan.rst`` and ``doc/interface.rst``. Both levels were built and
judged in run R28, the run of release 1.3, in which a clean clone of commit ``7782e48`` built both
levels and ran every step of ``make signoff``. The sign-off command gave SIGNOFF PASS at each
level, with 31 checks in the partition and 31 at the top, where its configuration allows each
tool five times its default time (``patience = 5``, commit ``edc6b21``). Both levels passed the
release bars (``make release``) with 31 checks each. Every check of the project passed, the
three rules of the rules report among them.
Releases 1.1 to 1.3 changed the block's inside only: release 1.3 added spare cells and the
abstracts' antenna data, and the outline, pins, supply straps, reserved tracks and padding are
those of release 1.0 (run R21). A figure below that names R28 was read on R28's databases or views.
A figure that names R21 was read on release 1.0's and was not read again, since it rests on the
outline, pins, straps or floorplan that the later releases left as they were. The runs are recorded
in ``runs/``.

``make handoff`` writes the views of each level into ``build/handoff/acq_top`` and
``build/handoff/acq_part``. The table lists them. The views there were written from R28's
databases at commit ``7782e48``. Every figure below that the abstract gives was read from that
abstract.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - layout
     - ``acq_top.gds``
     - the block with its partitions and SRAMs
   * - abstract
     - ``acq_top.lef``
     - outline as two OVERLAP rectangles, signal pins, every TopMetal1 strap as a supply pin,
       Metal1 to Metal5 obstructed over the whole L except the pins and the clear reserved
       tracks
   * - timing
     - ``acq_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one timing model a corner: slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
   * - netlist
     - ``acq_top.v``
     - routed netlist
   * - parasitics
     - ``acq_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted, with capacitance factors of 1.12, 1.00 and 0.88 (section 8)
   * - constraints
     - ``acq_top.func.sdc``, ``acq_top.shift.sdc``
     - resolved constraints of each mode (section 6)
   * - spare cells
     - ``acq_top.spares.tsv``
     - every spare cell and tie for metal-only fixes, all named ``spare_``: instance, master,
       lower-left corner in um and orientation, as placed in the final database

The partition's views have the same names with ``acq_part``. They matter to the chip only if the
partition is reused on its own.

1.1 Release 1.4
---------------

Release 1.4 is change C-1 of the design review, made in metal alone on release 1.3's routed top
from its spare cells (run R31) and built by its release run R32, which signed it off at both
levels. The chip sees three changes, given in the table. Everything else at the block's
edge, the pins, the outline, the straps, the reserved tracks and the timing at the pins, is as in
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - What the chip sees
   * - interrupt source
     - ``irq`` also rises on ``STATUS.SAMPLE_OVERRUN`` where ``IRQ_ENABLE[2]`` is set
       (``doc/interface.rst``, sections 3.2 and 3.4). Firmware that leaves ``IRQ_ENABLE[2]`` at its
       reset value of 0 sees release 1.3's behaviour.
   * - ``ID``
     - reads ``0x41435132`` ("ACQ2") in place of ``0x41435131``
   * - masks
     - Metal1, Via1, Metal2, Via2 and Metal3 are remade. Every front-end layer and Via3 to
       TopMetal2 are release 1.3's, shape for shape, and no cell below the top changed
       (``make top-masks``).

Releases 1.3 and 1.4 therefore share every base layer, so one set of base masks serves both.
The partition is release 1.3's, unchanged. The spare list of the top names the 13 spares that
release 1.4 used as used, and the scan chains are as in release 1.3 but chain 9, which holds one
flop more (1,279).

2 Placement
===========

2.1 Outline
-----------

The block is an L: a 2:1 bounding box whose north-east quarter, the notch, is left to the receive
converter and its references. Coordinates are in um from the block's south-west corner, with x to
the east and y to the north. The table gives the outline as the abstract declares it and the
standard-cell area inside it.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Item
     - x (um)
     - y (um)
   * - bounding box (LEF SIZE)
     - 0 to 4,187.52
     - 0 to 2,093.76
   * - OVERLAP, south half
     - 0 to 4,187.52
     - 0 to 1,046.88
   * - OVERLAP, north-west quarter
     - 0 to 2,093.76
     - 1,046.88 to 2,093.76
   * - notch, left to the chip
     - 2,093.76 to 4,187.52
     - 1,046.88 to 2,093.76
   * - standard-cell rows
     - 9.60 to 4,177.92
     - 3.78 to 2,086.56, and to 1,043.28 east of x = 2,093.76

The block covers 6,575,746 um2 and the notch 2,191,915 um2. The block is delivered and signed off
in R0, with the notch at the north-east corner. Its abstract declares no SYMMETRY, and no run
checked another orientation. The block's x origin must lie on a multiple of 1.92 um of the chip's
reserved Metal4 track grid (section 4).

2.2 Parts inside the outline
----------------------------

The table places the partitions and the ring banks as the R21 database holds them. It locates
the SRAM columns that block reserved tracks (section 4).

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``u_part1``
     - MY
     - 9.60 to 1,382.40
     - 3.78 to 926.10
   * - ``u_part2``
     - MY
     - 1,407.36 to 2,780.16
     - 3.78 to 926.10
   * - ``u_part3``
     - R0
     - 2,805.12 to 4,177.92
     - 3.78 to 926.10
   * - ``u_part0``
     - R180
     - 9.60 to 1,382.40
     - 1,164.24 to 2,086.56
   * - ring banks 0 and 1
     - MX
     - 1,407.36 to 1,644.16 and 1,668.48 to 1,905.28
     - 1,580.04 to 1,771.38
   * - ring banks 2 and 3
     - R0
     - 1,407.36 to 1,644.16 and 1,668.48 to 1,905.28
     - 1,893.78 to 2,085.12

The channels between the partitions of the south row are 24.96 um wide. Each partition is
1,372.80 x 922.32 um.

2.3 Pins
--------

Every signal pin sits on the block's edge, 1.00 um deep and 0.20 um wide. The table gives the
pins by edge and layer, as the abstract declares them.

.. list-table::
   :header-rows: 1
   :widths: 40 18 10 32

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``apb_*``, ``irq``, ``scan_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
       (117 pins)
     - west, at the spine
     - Metal3
     - x = 0 to 1.00, y = 996.14 to 1,093.78, every 0.84 um
   * - ``core_clk``, ``core_rst_n``
     - notch's west edge
     - Metal3
     - x = 2,092.76 to 2,093.76, y = 1,057.04 to 1,058.08
   * - ``fe_clk``, ``fe_rst_n``, ``fe_valid``, ``fe_i[7:0]``, ``fe_q[7:0]`` (19 pins)
     - notch's west edge
     - Metal3
     - x = 2,092.76 to 2,093.76, y = 1,824.80 to 1,840.12
   * - ``det_valid``, ``det_ready``, ``det_data[47:0]`` (50 pins)
     - south, in the ``u_part1`` and ``u_part2`` channel
     - Metal2, Metal4
     - y = 0 to 1.00, x = 1,382.78 to 1,406.50

The south pins alternate between Metal2 on even and Metal4 on odd 0.48 um tracks (25 each). The
odd Metal4 tracks are never reserved. The supply pins are on TopMetal1 (section 3.2).

Both abstracts declare antenna data on every signal pin, as LEF 5.8 defines it. The statements
are written by ``flow/common/abstract_antenna.tcl`` from the level's final routed database and
the kit's cell views, and the abstract says so in a comment.

* ``ANTENNAGATEAREA``, under the model ``OXIDE1``, is the gate area of the level's cell inputs on
  the pin's net. At the top, a partition input on the net counts with the gate area that the
  partition's abstract declares.
* ``ANTENNADIFFAREA`` is the diffusion area of the net's drivers and antenna diodes.
* ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` give, for each layer of the level's
  own wire on the net, the area of the union of its segments, vias and the router's patches. The
  pin's own shape is not counted.

Gate and diffusion area are declared on every signal pin, as 0 where the net has none, and a
partial area on every layer that the net's wire uses. The table gives the figures of R28's
abstracts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``acq_top.lef``
     - ``acq_part.lef``
   * - signal pins
     - 188
     - 137
   * - largest gate area
     - 1.4508 um2 (``apb_pclk``)
     - 1.4508 um2 (``clk``)
   * - largest diffusion area
     - 2.0154 um2 (``apb_pwdata[10]``)
     - 2.0154 um2 (``ld_data[59]``)
   * - largest partial metal area
     - 300.9641 um2 (``det_data[18]``)
     - 238.5041 um2 (``ld_data[61]``)

``make check-abstract-antenna-top`` and ``make check-abstract-antenna-part`` compute every area
again from the routed database and fail when a signal pin lacks its gate or diffusion area or a
layer of its wire, or declares an area more than 1% off the database's. Both passed on R28 with
no statement missing and no area off, the worst difference 0.0000%. The run record of R26 works
out two partition pins by hand, on the partition that R28 rebuilt unchanged.

The top reads the partition's abstract with these data, so its antenna repair and check see the
partition's gates behind its input pins. Inside the block, every top net that ends on a partition
input also has an ``sg13g2_antennanp`` diode beside the partition pin, and every net from a
partition output one beside each gate input that it drives (``flow/top/global_route.tcl``), 544
diodes in all. With the partition's gate areas seen, the top's antenna check passes on R28's
database without any of them (``make partition-diodes``). They stay in the layout, since taking
them out needs a new build and sign-off of the top. The top's own nets are repaired with the same
diode after global and after detailed routing, 636 diodes in all at the top with those 544, and
R28's sign-off found no antenna violation at either level. No diode is added at the block's own
pins for the chip's wire.

A declared diffusion area does not say at which metal the diffusion joins the pin. A driver's
own route climbs above its output pin's layer on 29 of the top's 96 outputs in R28, and on 19 of
the partition's 20 (``make antenna-strict``). While the chip's lower metal is etched, a gate
behind such a pin sees no diffusion, yet a check that credits the declared area at every layer
passes its net. The chip's side should set a diode beside each gate that one of the block's
outputs drives, as the top does for the partitions' outputs.

2.4 Layers and areas left to the chip
-------------------------------------

The block uses Metal1 to Metal5 for signals and Metal1, Metal5 and TopMetal1 for its grid. The
table gives what the chip may use over the L and in the notch.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Layer or area
     - Over the L
     - In the notch
   * - Metal1 to Metal5
     - the block's, apart from the reserved tracks and pin access (section 2.5)
     - the chip's
   * - reserved Metal4 tracks
     - the chip's converter-to-demodulator nets, open in the abstract where they run clear over
       the full height (section 4.3)
     - the chip's
   * - TopMetal1
     - the block's supply straps, every one a supply pin (section 3.2), obstructed between them
     - the chip's
   * - TopMetal2
     - the chip's, the block has no shape on it (R21, ``check-tm2``)
     - the chip's
   * - rows and cells
     - the block's
     - the chip's, the block has none

The top's database carries a placement blockage and a routing obstruction on every routing layer
over the notch. Every obstruction and pin rectangle of the abstract is clipped to the L, so none
reaches into the notch.

2.5 Keep-out and obstructions
-----------------------------

The block asks for no keep-out beyond its outline, and the chip's tools keep their own spacing to
its obstructions and pins. Its cells stay inside the rows that ``flow/top/floorplan.tcl`` sets and
inside the partitions, whose outlines lie on the same edges. The table gives their clearance from
each edge of the outline.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Edge
     - Clearance
     - Source in ``flow/top/floorplan.tcl``
   * - west
     - 9.60 um
     - the first partition origin on the strap pattern at or beyond ``edge_clearance``, 9.6 um,
       which falls on 9.60 um
   * - east
     - 9.60 um
     - the west clearance, mirrored (the core ends at the die width less the west origin)
   * - south
     - 3.78 um
     - one row height (``core_south``)
   * - north
     - 7.20 um
     - one row height, rounded down onto the row grid (``core_north``)
   * - notch's south edge
     - 3.60 um
     - the notch's y rounded down onto the row grid (``notch_row_y``)
   * - notch's west edge
     - none
     - the core steps at x = 2,093.76, so rows reach the edge

In the R21 database the top's cells reach x = 2,093.76 north of the notch's south edge and
y = 1,043.28 east of its west edge.

The abstract obstructs Metal1 to Metal5 over the whole L. It leaves open only each signal pin
with its layer's spacing around it, and on Metal4 the clearance band of each reserved track that
runs clear over the full height (section 4.3). The table gives the area that the abstract leaves
open beyond these, out of the 6,575,746 um2 of the outline, as the abstract check
(``scripts/checks/check_abstract_top.py``) read it from the abstract written from R21's database.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Open beyond pins and clear tracks (um2)
     - Signal pin shapes
   * - Metal1
     - 0
     - 0
   * - Metal2
     - 0
     - 25
   * - Metal3
     - 0
     - 138
   * - Metal4
     - 0
     - 25
   * - Metal5
     - 0
     - 0

The chip's routing therefore reaches the block over the L only at its pins and on the clear
reserved tracks, which section 2.4 leaves to it.

2.6 Spare cells
---------------

Both levels carry groups of spare cells for a fix in metal alone (plan, section 14). A group
holds a scan flop with reset, a clock gate, an inverter, a NAND2, a NOR2, an AOI21, an OAI21, a
2:1 mux, an XOR2 and a buffer, all at low drive, with three tie cells of its own. Every
spare input is held by a tie of its group, every output is unconnected, and every cell is fixed
(FIRM) where the placement stage put it. The table gives the groups of R28.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Groups
     - Area
     - Reach, row point to a group
   * - ``acq_part``, each partition
     - 52 (676 cells)
     - 10,095 um2, 2.105% of its cell area
     - 93.95 um at most
   * - ``acq_top``, spine and top block
     - 59 (767 cells)
     - 11,454 um2, 3.531% of its cell area
     - 98.30 um at most

The spare list of each level (``acq_top.spares.tsv`` and ``acq_part.spares.tsv``, section 1)
gives every spare cell with its master, place and orientation. The spare flops are clocked on
every edge by the core clock, never behind a functional clock gate, and are on no scan chain
(section 7). The spare clock gates have their clock held low. A fix that uses a spare cuts its
inputs from the tie net and joins them, and its output, to the nets of the fix.

3 Supply
========

3.1 TopMetal1 strap pattern
---------------------------

One TopMetal1 strap pattern, fixed to the block's origin, covers the whole outline and both
levels. The partitions' straps are that pattern clipped to their outlines, so the levels join on
TopMetal1 without a via. Every strap centre lies midway between two reserved Metal4 tracks, so
that the supply via stacks below it keep clear of them. The table gives the pattern that the
chip's TopMetal2 grid must meet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - layer and direction
     - TopMetal1, vertical straps
   * - width
     - 3.00 um
   * - pitch of each net
     - 49.92 um (26 x 1.92 um)
   * - VDD centres
     - x = 22.08 + 49.92 k um, k = 0 to 83 (22.08 to 4,165.44)
   * - VSS centres
     - x = 47.04 + 49.92 k um, k = 0 to 82 (47.04 to 4,140.48)
   * - length
     - y = 3.78 to 2,086.56 west of x = 2,093.76 (to 2,093.76 over the top block), and 3.78 to
       1,045.24 under the notch
   * - in a partition's own frame
     - VDD at x = 12.48 + 49.92 n um (28 straps), VSS at 37.44 + 49.92 n um (27 straps), over
       the partition's full height

A 3.00 um strap leaves 2.00 um inside the kit's 0.50 um TopMetal1 enclosure of TopVia2 (rule
TV2.c), which is room for one 0.90 um TopVia2 across it (rule TV2.a). TopMetal2 straps of the
chip that cross the block keep the kit's rule TM2.bR: 5 um between TopMetal2 lines where one is
wider than 5.0 um and they run side by side for more than 50.0 um. Both rules are in the kit's
layout rules, sections 5.24 and 5.25.

3.2 Supply pins of the block
----------------------------

The supply pins of ``acq_top`` are the 167 TopMetal1 straps of the pattern, the partitions'
straps included. Each strap is one pin shape, merged along its column and clipped to the L. The
TopMetal1 obstruction keeps the kit's TopMetal1 spacing of 1.64 um from every strap, so that a
TopVia2 of the chip can land anywhere on one. The table gives the pins as the abstract declares
them (84 shapes of VDD, 83 of VSS).

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Columns
     - Straps (centres, um)
     - y (um)
   * - ``u_part1``, the spine and ``u_part0``
     - VDD 22.08 to 1,369.92 (28), VSS 47.04 to 1,344.96 (27)
     - 3.78 to 2,086.56
   * - ``u_part2``, the spine and the top block
     - VDD 1,419.84 to 2,068.80 (14), VSS 1,444.80 to 2,043.84 (13)
     - 3.78 to 2,093.76
   * - under the notch
     - VDD 2,118.72 to 4,165.44 (42), VSS 2,093.76 to 4,140.48 without 2,792.64 (41)
     - 3.78 to 1,045.24
   * - channels
     - VSS at 1,394.88 and at 2,792.64
     - 0 to 2,093.76, and 0 to 1,045.24

``make check-abstract-top`` fails if a strap of the pattern is not pin over its whole length or
lies under a TopMetal1 obstruction. It passed on the abstract written from R21's database.

R28's static IR analysis placed its ideal supplies on the supply pin shapes of its database, 98
of VDD and 99 of VSS, the same counts as R21's, which lay over the spine, the top block and the
two channel straps, from y = 929.25 on VDD and 929.38 on VSS (R21). The drop of section 3.4 is
therefore R28's figure for a chip that feeds the block on those shapes, which all lie within the
pins above.

3.3 Grid inside the block
-------------------------

The chip does not connect to the block's lower grid layers. The table describes them for
reference.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Level
     - Grid
   * - partition
     - Metal1 rails 0.44 um wide along the rows, joined to the TopMetal1 straps through via stacks
       two cuts across, so that the stack's Metal4 stays within the 1.30 um between the
       clearances of two reserved tracks
   * - partition SRAMs
     - Metal5 straps 2.00 um wide, pitch 19.20 um, offset 4.00 um, 7.60 um between VDD and VSS,
       across the SRAMs' Metal4 supply pins with a 2 um halo, joined up to TopMetal1
   * - top
     - Metal1 rails 0.44 um wide, joined to the TopMetal1 straps through via stacks one cut across
   * - ring banks
     - Metal5 straps 2.0 um wide, pitch 16.0 um, offset 4.0 um, 6.0 um between VDD and VSS, with
       a 1.0 um halo, joined up to TopMetal1

3.4 Static IR drop
------------------

Static IR drop is limited to 3% per rail for the whole path. The drops of the two levels add, and
the limit is shared out as 2.0% inside a partition and 1.0% in the top (``doc/plan.rst``,
section 10). Sign-off measured the drop of each level with ideal supplies on that level's
TopMetal1 pins, at 1.20 V with each instance's power on the workload (section 9). The table gives
the figures, in percent of 1.20 V.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - Rail
     - Partition, R28 (limit 2.0%)
     - Top, R28 (limit 1.0%)
     - Both levels
   * - VDD
     - 0.098% (1.17 mV)
     - 0.264% (3.16 mV)
     - 0.098 + 0.264 = 0.362%
   * - VSS
     - 0.111% (1.33 mV)
     - 0.280% (3.36 mV)
     - 0.111 + 0.280 = 0.391%

The requirements share the 3% out between the levels, and the plan gives all of it to the
partition and the top. Neither gives the chip's own grid a share. Taken at their measured values,
the two levels leave 3 - 0.362 = 2.638% on VDD and 3 - 0.391 = 2.609% on VSS for the chip's drop
up to the block's supply pins. The chip's share is a budget that the chip's integration must
settle (open item 1).

4 Reserved Metal4 tracks
========================

4.1 Rule
--------

Metal4 is vertical at the kit's pitch of 0.48 um, and every fourth track counted from the block's
origin is reserved for the chip's converter-to-demodulator nets. The reserved tracks lie at
x = 1.92 j um, j = 0 to 2,181 at the top (2,182 tracks) and j = 0 to 715 in a partition (716
tracks), with the same pitch in every orientation used. No block metal, supply via stacks
included, comes within 0.31 um of a track's centre, which is half the 0.20 um minimum width plus
the 0.21 um minimum spacing. The block's x origin in the chip must be a multiple of 1.92 um on
the chip's reserved track grid, so that the tracks continue.

4.2 Tracks that run clear
-------------------------

The project's rules report counts the reserved tracks that run clear from end to end across the
outline. The table gives the reports of the signed-off databases.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Partition, R21
     - Top, R21
   * - reserved tracks
     - 716
     - 2,182
   * - clear from end to end
     - 276
     - 860
   * - blocked inside SRAM columns (the SRAM deviation)
     - 440
     - 1,322
   * - signal, supply, pin or fill shapes on a reserved track
     - 0
     - 0

In its own frame a partition's SRAMs span x = 526.08 to 1,368.96 um, and its clear tracks lie at
x = 0 to 524.16 um (274 tracks) and at 1,370.88 and 1,372.80 um. The table gives where the 860
clear tracks of the top lie, from the placement of section 2.2 and the partition's abstract. The
ranges account for all 860.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - x (um)
     - Tracks
     - Columns
   * - 0 to 11.52
     - 7
     - west edge clearance, and the two east tracks of ``u_part0`` and ``u_part1``, mirrored
   * - 858.24 to 1,405.44
     - 286
     - SRAM-free columns of ``u_part1`` and ``u_part0``, and the channel between ``u_part1`` and
       ``u_part2``
   * - 2,256.00 to 3,329.28
     - 560
     - corridor under the notch: SRAM-free columns of ``u_part2`` and ``u_part3`` and their
       channel
   * - 4,176.00 to 4,187.52
     - 7
     - the two east tracks of ``u_part3`` and the east edge clearance, under the notch

Of these, the 567 at x = 2,256.00 to 3,329.28 and 4,176.00 to 4,187.52 run from the notch's south
edge to the block's south edge.

4.3 Tracks in the abstract
--------------------------

The top's abstract leaves open the clearance band of each reserved track that the block keeps
clear over the outline's full height, which beneath the notch ends at the notch's south edge. It
obstructs Metal4 everywhere else. A track that is clear over only part of the height is obstructed
whole, so that no open stretch leads the chip's nets into the block and ends there. The table
gives the tracks open in the abstract written from R21's database.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Figure
     - Top, R21 database
   * - open over the full height of the outline
     - 860, the clear count of the rules report
   * - open from the notch's south edge to the block's south edge
     - 567, at x = 2,256.00 to 3,329.28 and 4,176.00 to 4,187.52 um
   * - block Metal4 within 0.31 um of an open track
     - 0

``make check-abstract-top`` fails if a track that the rules report counts clear is obstructed in
the abstract, if block Metal4 lies within the clearance of an open track, if Metal1 to Metal5 are
open anywhere beyond the pins and the clear tracks, or if an obstruction lies within a signal
pin's spacing. It passed on this abstract.

4.4 SRAM deviation
------------------

The kit's SRAM views obstruct Metal4 over the whole macro, so a reserved track that crosses an
SRAM column is blocked from end to end (finding DR-11). The 440 blocked tracks of a partition and
the 1,322 of the top, which include the ring banks, are a deviation from the rule that the chip
must accept. They are counted against the SRAM abstracts (section 8).

5 Clocks and resets
===================

5.1 Clocks
----------

The block has three clocks, asynchronous to each other. Every path between two of them ends on a
two-flop synchroniser or on a held register that a synchronised request qualifies, and the
constraints bound it to 8.0 ns with no hold check. The table gives the clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 46

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - core logic of the top and the partitions, detection link
   * - ``apb_pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - APB slave, its half of the register handshake, ``irq``
   * - ``fe_clk``
     - 40.69 ns (24.576 MHz)
     - 40 ns (25 MHz)
     - sample capture and its half of the sample handshake

The clock trees inside the block were measured on the signed-off databases. The table gives the
figures at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion delay, flat across both levels (limit 5.1 ns), R28
     - 2.171 ns
     - 1.419 ns
     - 1.018 ns
   * - ``core_clk`` skew, flat across both levels (limit 0.7 ns), R28
     - 0.250 ns
     - 0.198 ns
     - 0.186 ns
   * - mean ``core_clk`` arrival at the port registers, R28
     - 1.991 ns
     - 1.295 ns
     - 0.910 ns
   * - mean ``apb_pclk`` arrival at the port registers, R28
     - 0.488 ns
     - 0.311 ns
     - 0.213 ns
   * - mean ``fe_clk`` arrival at the port registers, R28
     - 0.314 ns
     - 0.201 ns
     - 0.138 ns

The flat figures come from ``make check-clock-flat`` over 13,372 sinks, the spare flops among
them, and the port register
arrivals from sign-off.

5.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released through a
synchroniser in its own clock. Each reset is held low for at least 400 ns and for at least four
periods of the slowest of the three clocks, with all three clocks running, alone or with the
others in any order. The slowest clearing it must cover is that of a handshake half in the far
clock, three periods of that clock and one more edge for a metastable first stage
(``doc/interface.rst``, section 9.2). The table gives what each reset does alone, and
``doc/interface.rst``, section 9, gives every case.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Reset
     - Minimum low
     - Alone
   * - ``core_rst_n``
     - 400 ns, and four periods of the slowest clock
     - Clears the ``core_clk`` logic of the top and the partitions at once, so every register
       takes its reset value and ``SAMPLE_COUNT`` is 0. A sample in flight is dropped, APB
       accesses made meanwhile complete with ``apb_pslverr = 1``, and ``irq`` falls two
       ``apb_pclk`` edges after assertion.
   * - ``apb_presetn``
     - 400 ns, and four periods of the slowest clock
     - Clears the APB slave, its half of the handshake and ``irq``. The core registers keep their
       values, and an acquisition goes on.
   * - ``fe_rst_n``
     - 400 ns, and four periods of the slowest clock
     - Clears the sample capture and its half of the handshake. ``SAMPLE_COUNT`` keeps its
       value, a sample not yet written is dropped, and acquisitions go on.

5.3 What the chip guarantees at the pins
----------------------------------------

The block was signed off on the following conditions at its pins.

- Each clock runs no faster than its frequency in section 5.1, in each mode, and reaches the pin
  from a driver like ``sg13g2_buf_4``.
- A clock may stop and restart outside a reset, and the handshakes with its domain wait while it
  is stopped.
- Clock jitter at the pins stays within the 0.26 ns setup and 0.05 ns hold uncertainty that the
  constraints give every clock.
- Each reset is asserted for at least 400 ns and for at least four periods of the slowest of the
  three clocks, with all three clocks running. Its release may fall anywhere in the clock cycle.
- In the functional mode ``scan_mode`` and ``scan_en`` are 0 and static. Neither mode times a
  change of them.
- In the shift mode the reset synchronisers are bypassed, so the tester moves a reset only while
  the clocks are stopped.

Every constraint file of both levels, in both modes, sets 0.26 ns setup and 0.05 ns hold
uncertainty on every clock, with no comment, and the requirements give the same two figures. No
source splits them between the chip's jitter and a margin for skew, so the chip must confirm that
its jitter at the pins fits within them (open item 2).

6 Port timing budgets
=====================

6.1 Reference, drive and load
-----------------------------

Each port budget is counted from the clock edge as it arrives at the block's port registers,
which the hand-off constraints express with ``-reference_pin``, and not from the clock pin. The
mean arrivals are in section 5.1. An input's maximum budget is the latest time after that edge at
which the chip's new value may arrive, and its minimum of 0.0 ns means that the value must not
change before the edge. An output's maximum budget is the time left to the chip's path from the
pin to its capturing register. The table gives the environment that both modes assume.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - input drive
     - ``sg13g2_buf_4``, pin X, on every input, clocks included
   * - output load
     - 0.010 pF (10 fF) on every output
   * - clock uncertainty
     - 0.26 ns setup, 0.05 ns hold, on every clock
   * - on-chip variation
     - 0.95 early and 1.05 late, on cells and nets
   * - reset ports
     - input delay 0.0 ns in the reset's own clock, and the wire to every synchroniser it reaches
       bounded to 8.0 ns

6.2 Functional mode
-------------------

The table gives the budgets of the functional mode (``constraints/acq_top.func.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input, max and min (ns)
     - Output, max and min (ns)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_pstrb``, ``apb_pprot``
     - ``apb_pclk``
     - 11.0, 0.0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``apb_pclk``
     -
     - 11.0, 0.0
   * - ``fe_valid``, ``fe_i``, ``fe_q``
     - ``fe_clk``
     - 15.0, 0.0
     -
   * - ``det_ready``
     - ``core_clk``
     - 3.5, 0.0
     -
   * - ``det_valid``, ``det_data``
     - ``core_clk``
     -
     - 3.5, 0.0
   * - ``scan_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``core_clk``
     - 2.174, 0.0
     - 2.174, 0.0
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``apb_pclk``
     - 5.0, 0.0
     - 5.0, 0.0
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``fe_clk``
     - 10.173, 0.0
     - 10.173, 0.0

The scan ports get a quarter of their clock's period. The functional mode holds ``scan_mode`` and
``scan_en`` at 0, so their budget times no path.

6.3 Shift mode
--------------

In the shift mode every clock runs at 40 ns, and every port gets a quarter of the period
(``constraints/acq_top.shift.sdc``). The table gives the ports of each clock.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Clock
     - Ports
     - Input and output, max and min (ns)
   * - ``core_clk``
     - ``det_ready``, ``scan_mode``, ``scan_en``, ``scan_in[9:0]``, ``det_valid``, ``det_data``,
       ``scan_out[9:0]``
     - 10.0, 0.0
   * - ``apb_pclk``
     - APB inputs, ``scan_in[10]``, APB outputs, ``irq``, ``scan_out[10]``
     - 10.0, 0.0
   * - ``fe_clk``
     - ``fe_valid``, ``fe_i``, ``fe_q``, ``scan_in[11]``, ``scan_out[11]``
     - 10.0, 0.0

6.4 Detection link at the pins
------------------------------

The detection link is the block's tightest functional interface, at 3.5 ns on each side. The
hand-off timing models give its arcs from the ``core_clk`` pin, the block's clock tree included.
The table gives them at a load of 1 fF, from the models written from R28's database, as
``scripts/handoff/link_arcs.py`` reads them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk`` to ``det_valid`` and ``det_data``, earliest
     - 2.504
     - 1.623
     - 1.132
   * - ``core_clk`` to ``det_valid`` and ``det_data``, latest
     - 3.067
     - 1.969
     - 1.358
   * - ``det_ready`` setup
     - 1.592
     - 0.853
     - 0.426
   * - ``det_ready`` hold
     - 0.911
     - 0.662
     - 0.534

``det_data[1:0]`` are constant 0, since every window start is a multiple of 4, and they carry no
arc.

6.5 Partition ports
-------------------

Each partition port is registered on both sides, and the hop outside gets 35% of the period in
either mode: 3.043 ns in the functional mode and 14.0 ns in the shift mode
(``constraints/acq_part.func.sdc``, ``constraints/acq_part.shift.sdc``). The drive, load,
uncertainty and variation are those of section 6.1. The raw ``rst_n`` reaches only the
partition's reset synchroniser and is bounded to 8.0 ns.

7 Scan
======

The block is full scan. Chains never mix clock domains and never end on a synchroniser's first
stage. The top wires each partition's two chains straight to its pins. The table gives the
chains and their lengths, from the scan stitching of R21's partition and of R21's top
placement.

.. list-table::
   :header-rows: 1
   :widths: 36 24 16 24

   * - Pins
     - Chain
     - Clock
     - Flops
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``u_part0``
     - ``core_clk``
     - 1,317 and 1,316
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - ``u_part1``
     - ``core_clk``
     - 1,317 and 1,316
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``u_part2``
     - ``core_clk``
     - 1,317 and 1,316
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - ``u_part3``
     - ``core_clk``
     - 1,317 and 1,316
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - top
     - ``core_clk``
     - 1,279 and 1,278
   * - ``scan_in[10]``, ``scan_out[10]``
     - top
     - ``apb_pclk``
     - 89
   * - ``scan_in[11]``, ``scan_out[11]``
     - top
     - ``fe_clk``
     - 25

The test controls are static. In the shift mode ``scan_mode`` and ``scan_en`` are 1 and every
clock runs at 25 MHz. ``scan_mode`` bypasses the reset synchronisers and is the test enable of
every clock gate, and ``scan_en`` holds every flop on its scan input. Sign-off covers two modes,
functional and shift, so a capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0 is not a
constrained mode. ``make check-scan-top`` shifted a pattern through every chain of the placed top
and partitions in 2,922 cycles (R21, and again in R28).

The spare flops of section 2.6, 52 in each partition and 59 at the top, are on no chain. Their
scan inputs are held at tie cells, so a fix that takes one restitches no chain, and the project's
scan checks name them as excluded.

8 Views the figures rest on
===========================

The SRAMs are the kit's single-port macros (``RM_IHPSG13_1P_512x16_c2_bm_bist`` in the ring,
``512x32`` and ``512x64`` in each partition). The table gives each view that a signed-off figure
rests on. A figure that rests on a typical-only or an abstract view is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Figures that rest on it
     - Standing
   * - SRAM LEF
     - placement, routing and the reserved track counts of section 4 (276 and 440 in the
       partition, 860 and 1,322 in the top, R21)
     - estimate: the abstract obstructs Metal4 over the whole macro
   * - SRAM Liberty, slow 1.08 V 125 C
     - setup: the partition's +1.208 ns, whose worst path is a window bank read into its
       capture register (R28)
     - characterised corner
   * - SRAM Liberty, fast 1.32 V -55 C
     - hold: the partition's +0.053 ns and the flat +0.053 ns (R28), whose worst path ends at
       the map SRAM's address input
     - characterised at -55 C, against -40 C for the standard cells of the same corner
   * - SRAM Liberty, typical 1.20 V 25 C
     - power on the workload (section 9) and the static IR drop computed from it (section 3.4)
     - estimate: typical corner only
   * - SRAM GDS
     - DRC clean (R28)
     - estimate: DRC reads the SRAMs as black boxes, and density was not checked
   * - SRAM at LVS
     - LVS clean (R28)
     - estimate: the SRAMs are black boxes, checked at their edges
   * - SRAM Verilog model
     - bench and gate-level simulation (R28)
     - behavioural model, which sign-off's macro check found consistent with the LEF
   * - extraction rules
     - every slow and fast figure
     - estimate: nominal rules only, slow and fast taken as 1.12 and 0.88 times the nominal
       capacitance
   * - partition timing models
     - the top's sign-off slack, setup +0.422 ns and hold +0.071 ns (R28), which times
       ``acq_part`` through them
     - abstract: flat timing over both levels reads setup +0.422 ns and hold +0.053 ns (R28)

9 Power on the workload
=======================

Sign-off computes power at the typical corner (1.20 V, 25 C) in the functional mode, on the
activity of the bench run ``+test=workload`` from 722,767 ns to 5,365,487 ns. The activity comes
from a run without cell delays, so glitch power is left out, and the figures are estimates. The
table gives them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Partition, R28
     - Top, R28
   * - total
     - 27.28 mW
     - 129.81 mW
   * - clock
     - 9.67 mW
     - 10.98 mW
   * - sequential
     - 10.19 mW
     - 9.23 mW
   * - combinational
     - 7.03 mW
     - 0.22 mW
   * - macros
     - 0.39 mW (three SRAMs)
     - 109.38 mW (four partitions at 27.28 mW and four ring banks)
   * - leakage
     - 0.007 mW
     - 0.005 mW, partitions not included

At 1.20 V the block's total draws 129.81 / 1.20 = 108.2 mA. The spare cells are in both
levels' figures. Their flops are clocked on every edge, so part of their share is clock power.

10 Open items
=============

The table gives every open item that touches integration, with its figure.

.. list-table::
   :header-rows: 1
   :widths: 4 30 42 24

   * - No.
     - Item
     - Figure
     - Status
   * - 1
     - The chip's share of the 3% static IR drop at the block's supply pins
     - none given by the requirements or the plan, 2.638% on VDD and 2.609% on VSS left by the
       measured drops of R28 (section 3.4)
     - open: a budget for the chip's integration to settle
   * - 2
     - The share of the clock uncertainty left to the chip's jitter
     - 0.26 ns setup and 0.05 ns hold on every clock, with no split between jitter and skew margin
       (section 5.3)
     - open: for the chip to confirm
   * - 3
     - Antenna data for the block's pins
     - every signal pin of ``acq_top.lef`` and ``acq_part.lef`` declares its gate, diffusion and
       partial wire areas, held within 1% of the routed database by the project's check (R28,
       section 2.3)
     - closed in release 1.3
   * - 4
     - A gate inside the block behind a partition output that only a higher metal joins to its
       driver
     - ``wire4507`` on ``u_part2``'s ``scan_out[0]``, antenna ratio 257.6 against 200 when the
       driver's diffusion is credited only where it has joined (R28, ``make antenna-strict``).
       ``signoff``'s antenna check and the kit's deck as shipped pass it (section 2.3)
     - open: commit ``2857cf5`` sets that diode, and run R29 read no top gate over 200 with it.
       It enters no release before a clean build and sign-off of the top
