==============================================================================
R30: metal-only change, trials on release 1.3's top
==============================================================================

1. Run
======

Release 1.4 adds an interrupt source and a new ``ID`` (change C-1 of the design review) in metal
alone, on release 1.3's routed top, with the spare groups that release 1.3 placed. R30 holds the
trials of that change. None of them is a release build and nothing of R30 is signed off.

The trials ran in the working tree of this commit series with ``build`` pointing to a folder of
its own under /var/cache. Its ``build/base/build/top`` pointed to R28's top build folder, which
holds release 1.3's final top database, and its ``build/part`` to R28's partition. The stages
read those folders and wrote only into ``build/top``. Every stage ran at the Makefile's thread
count (8).

2. Release 1.3's top rebuilt
============================

A clone of release 1.3's commit ``edc6b21`` built the top alone with ``make top-final
PART_BUILD=`` R28's partition folder, from 18:06 to 19:25 (79 minutes). The table compares its
files with R28's.

.. list-table::
   :header-rows: 1

   * - File
     - Against R28
   * - ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``placed.odb``, ``cts.odb``, ``trunks.odb``,
       ``route.odb``, ``eco3.odb``, ``trunk_signals.odb``
     - equal, byte for byte
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``spares_fixed.tsv``
     - equal, byte for byte
   * - ``grt.odb``
     - differs in its bytes. The trunk stage after it wrote an equal database.
   * - ``route_slow.spef`` and the three ``6_final`` SPEF files
     - differ only in the ``*DATE`` line
   * - ``6_final.gds``
     - differs in 1,644 bytes, the time stamps of the library and cell headers.
       ``scripts/checks/compare_masks.py`` with every layer of Metal1 to TopMetal2 held finds no
       changed mask.

Release 1.3's top is therefore rebuilt from its commit exactly, and the GDS is compared layer by
layer, not by checksum.

3. Changed registers
====================

``scripts/eco/compare_netlists.py`` simulates two netlists on 4,096 random lanes, with buses
held to correlated values so that address decodes are exercised, and compares each register's
next state and each output. Between release 1.3's synthesised netlist and this RTL's it reports
the following. The two netlists share no gate or net names beyond registers and ports, since
ABC maps them anew.

.. code-block:: text

   registers: old 2671, new 2672, target 2672
   registers added: 1
     u_registers.irq_enable[2]$_DFFE_PN0P_
   registers removed: 0
   register inputs and ports changed: 4
     u_register_bridge_core.read_data[0]$_DFFE_PP_ D
     u_register_bridge_core.read_data[1]$_DFFE_PP_ D
     u_register_bridge_core.read_data[2]$_DFFE_PP_ D
     u_registers.irq_level$_DFF_PN0_ D

Yosys's ``equiv_simple`` over the same two netlists left 296 points unproven, most of them in
the sequencer, which the change does not reach, so the random comparison stands in for a proof
here and sign-off's ``equiv`` is the proof of the patched layout. With ``--verify``, the tool
fails on R28's final database against this RTL's netlist (the five registers above) and passes
on trial T2's patched database (section 5).

4. The patch
============

``flow/top/metal_eco_1_4.tcl`` holds the edits, one block each. The table gives the version of
trials T3 to T8. Every existing net that it names is first checked against its driver in
release 1.3's database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - Edit
     - Function
     - Spares
     - Nets
   * - 1
     - ``IRQ_ENABLE[2]`` register
     - ``spare_027_flop``
     - its leaf ``clknet_leaf_220_core_clk_ungated`` as placed, reset from the core reset branch
       ``net3015``
   * - 2
     - its next state, as release 1.3 builds bits 0 and 1: hold unless written, else merged
       write data bit 2
     - ``spare_027_nand``, ``spare_027_oai``
     - the write decode ``_02835_`` and the inverted merged bit 2 ``_02818_``
   * - 3
     - interrupt level, release 1.3's next state or ``SAMPLE_OVERRUN`` and ``IRQ_ENABLE[2]``
     - ``spare_027_aoi``, ``spare_026_inverter``
     - between ``_11142_`` (``_00064_``) and the repeater ``wire4431``
   * - 4
     - ``ID`` bit 0 reads 0
     - ``spare_028_mux``
     - select ``_01654_`` (address is not ``ID``), between ``_16252_`` and ``wire2358``
   * - 5
     - ``ID`` bit 1 reads 1
     - ``spare_026_mux``
     - select ``_01654_``, between ``_16223_`` and ``rebuffer4055``
   * - 6
     - ``IRQ_ENABLE[2]`` read back on bit 2
     - ``spare_028_inverter``, ``spare_028_nand``, ``spare_030_mux``
     - address decode from ``_01612_`` and ``_01597_``, between ``_16193_`` and the inverter
       ``_16194_``
   * - 7
     - scan: the new register joins chain after ``IRQ_ENABLE[1]``
     - ``spare_027_flop``
     - enable from the scan enable branch ``net3711``, ``IRQ_ENABLE[1]``'s output into its scan
       data, its output into ``g_stage[0]``'s ``ld_address[3]``
   * - 8
     - diode of ``u_part2``'s ``scan_out[0]`` moved to the pin's net
     - none
     - ``antenna_partition_394`` from ``net4507`` to ``net1918``

The second repair round of release 1.3 put ``wire4507`` on ``net1918`` between the partition
pin and the diode that the global-route stage had set beside the pin's first gate, so the diode
sat on the repeater's output net, which the repeater's own diffusion protects. R29's
``partition-diodes`` report lists two more nets of the same shape, ``net1915`` and ``net1917``.
The strict antenna reading of R28 reads no gate on them over 200, so the patch leaves them.

Ten spares are used: the flop, nand, oai and aoi of group 027, the inverter and mux of group
026, the inverter, nand and mux of group 028 and the mux of group 030. The nand of group 026
moves its input B from the group's tie high, which already drives the Liberty fanout limit of
eight, to its tie low, so that the mux of edit 5 can take the tie high. No cell is added, moved,
resized or removed, and the fill stays in place.

5. Trials
=========

Every trial rewired the same kind of logic. The versions of the patch differ in their
nets: version 1 built the register's next state from ``access_write_data[2]`` and the write
strobe, which lie 670 and 440 um away, and took the ID decode from ``_01613_`` and the high
address decode from ``net2875``. Version 2 took the next state from the merged write data, as
edit 2 now does. Version 3 is section 4's. The table gives each trial and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Trial
     - Patch and routing
     - Result
   * - T1
     - version 1, incremental global route, the detailed router on the whole top
     - no routing violation. Two nets break the antenna rule: ``access_write_data[2]``, whose
       new 670 um branch brings its cumulative ratio to 235.9 and 241.9 against 200 at Metal3
       and Metal4, and ``net2146``, which the router had ripped up and routed again.
   * - T2
     - version 2, as T1
     - no routing violation and no antenna net. The final stage read setup -0.030 ns: the ID
       decode ``_01613_`` drives the write path that limits setup, and its two new branches
       raised its load to 0.267 pF and its slew to 1.70 ns. The mask comparison found Via3,
       Metal4, Via4 and Metal5 changed. Four nets that the patch did not touch were routed
       again, two of them on Metal5 (``seq_pass_scale[2]``, ``net2551``).
   * - T3
     - version 3, every untouched net held as special wires (``flow/top/metal_eco_route.py``),
       the touched nets routed on Metal2 and Metal3
     - the held nets' old guides reach Metal5 (DRT-0155) and are cleared. The global router
       gave ``net1918`` Metal4 guides at the partition pin, which are lowered to Metal3. The
       detailed router stalled at 11 violations at three spare output pins and at the
       partition pin, whose access the held wires block, and stopped with DRT-0300 without
       writing any wire.
   * - T4
     - as T3, with the 180 held nets of Metal1 to Metal3 within a micron of a touched pin routed
       again
     - stalled at 28 violations. 105 such nets with a shape above Metal3 stayed held.
   * - T5
     - as T3, holding only the 1,614 nets with a shape above Metal3
     - 2,936 spacing violations after the first pass, falling by under 2% a pass: the held
       nets' stand-ins, each segment extended by half a width at its ends as DEF reads a wire,
       lie closer to the free nets' wires than the wires themselves. With no end extension,
       one pass left 87.
   * - T6
     - version 3, incremental global route with the edits after ``-start_incremental``, the
       detailed router on the whole top (``flow/top/metal_eco.tcl`` as committed)
     - every net routed, no routing violation, four antenna nets
       (``u_registers.status_overrun`` and the ripped-up ``net2417``, ``core_clk_registers``
       and ``net3414``). 31 untouched nets were routed again, 18 of them on Metal4 or Metal5,
       among them the trunk ``core_clk_registers`` and two clock nets of
       ``u_reference.config_clk``.
   * - T7
     - as T6, with the edits before ``-start_incremental`` and every touched pin connected
       again after it
     - three untouched nets routed again, ``_01788_`` on Metal4 and ``net4394`` on Metal5
       among them. The ten nets
       that the patch creates got no guides and stayed unrouted, as in T2, whose sign-off
       ``routing`` check found nine of them open.
   * - T8
     - as T5, the stand-ins without end extensions
     - 87 violations after the first pass, then 75, 42 and 37, where it stayed. Of the first
       pass's violations 33 lay between a free net's wire and a held net's stand-in, often a
       clock net with a non-default rule, and 18 between a touched net and a held one.
   * - T9
     - as T8, with the other nets' guides cleared instead of holding them as special wires
     - the detailed router refuses a net that has wires but no guides (DRT-0415).

Sign-off judged T2's top in part (``signoff run --only lock,design,frozen,equiv,rtl,structure,
crossings,routing,antenna,placement``). ``equiv`` and ``rtl`` passed against this RTL, so the
patch's function is right, as do ``structure``, ``crossings``, ``placement`` and ``antenna``.
``frozen`` passed ``base_layers``, ``pins``, ``outline``, ``ports`` and the layers from TopVia1
up, and failed Metal4 (10 changes), Via4 (8) and Metal5 (8). Its figures were 0 cells added,
removed, resized and moved, and 33 nets rerouted. ``routing`` failed on the nine open nets.

6. Findings
===========

* Release 1.3's top is rebuilt exactly from its commit, and a clone without that commit stops
  with ``base: this clone lacks release 1.3's commit`` (a shallow clone was tried).
* The patch's logic is right: sign-off's ``equiv`` and ``rtl`` passed on T2. Version 3 builds
  the same functions from other nets and spares (the inverted ID decode with the mux inputs
  swapped, the high address decode through an inverter), and no trial of it was judged by
  ``equiv``.
* The detailed router of an incremental run rips up neighbours of the new routes on any layer,
  trunks and Metal5 included, so Metal5 cannot be held that way.
* Holding the other nets as special wires keeps their masks but needs stand-ins that the router
  judges as it judges the wires. With end extensions the stand-ins are too large. Without them
  the router still stalls at 37 violations, many beside clock nets with a non-default rule.
* A spare's output pin that lies under a held net's Metal2 cannot be reached. Such spares need
  another group or a neighbour of Metal1 to Metal3 routed again.
* Nets created before ``-start_incremental`` get no guides.

7. Open
=======

No trial reached a routed top with Metal4 and above unchanged, so release 1.4 has no layout, no
sign-off and no release run yet. ``make signoff`` stops in the stage ``metal_eco`` as committed.
