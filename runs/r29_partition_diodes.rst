==============================================================================
R29: partition diodes after the repair rounds
==============================================================================

1. Run
======

R28's top holds one gate that the kit's antenna deck reads at 257.6 against its ratio of 200,
once a driver's diffusion counts only at the layers where it has joined the gate's net (R28
record, section 5). The gate is ``wire4507``, a buffer that the second repair round put behind
``u_part2``'s ``scan_out[0]``. Commit ``2857cf5`` makes each repair round set a diode beside every
gate that a partition output drives and whose net holds fewer partition diodes than such gates
and partition input pins (``flow/top/partition_diodes.tcl``). The global route stage places its
544 diodes with the same procedure, unchanged.

R29 is a development run of that commit, not a release build. A clone of ``2857cf5`` had ``build``
point to a copy of R28's build folder, and ``make top-final`` ran at the Makefile's thread
count (8) from 13:03 to 14:03, beside the top's two sign-off runs of R28.

1. Global route ran again, since its script now sources the new file. Its database holds the
   same cells, places and connections as R28's, in the same order, though not the same bytes. The
   trunk stage's database came out equal to R28's, so detailed routing was not run again.
2. The three repair rounds, the trunk repair, the trunk signal stage and the final stage ran on
   the new code.

Nothing of R29 is signed off. Neither ``make signoff`` nor a whole ``signoff run`` ran on it.

2. Results
==========

The table gives what each repair round did in R28 and in R29.

.. list-table::
   :header-rows: 1

   * - Round
     - R28 changed cells
     - R29 changed cells
     - R29 partition diodes added
     - R29 slack before, setup and hold (ns)
   * - ``eco1``
     - 398
     - 402
     - 2 (``wire4488``, ``wire4490``)
     - -0.001, +0.025
   * - ``eco2``
     - 100
     - 101
     - 1 (``wire4507``)
     - +0.435, +0.016
   * - ``eco3``
     - 57
     - 53
     - 0
     - +0.413, +0.051

Each round routed with no violation and no net breaking the antenna rules. The trunk repair routed
the same two trunks again as in R28 and left the same three violations to the signal stage,
which cleared them.

The table gives the checks run on R29's final database beside R28's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - R28
     - R29
   * - ``make antenna-strict``: gates over 200, worst in the top's own cells
     - 4, 257.6 (``wire4507``)
     - 3, none (the three SRAM gates, 200.6 to 209.1)
   * - ``make partition-diodes``: diodes, places missing, diodes the antenna check needs
     - 544, 3, 0
     - 547, 0, 0
   * - ``make check-flat-timing``: setup, hold (ns)
     - +0.422, +0.053
     - +0.449, +0.053
   * - ``make check-clock-flat``: insertion, skew (ns)
     - 2.171, 0.250
     - 2.170, 0.250
   * - ``make top-rules``, ``make check-spares-top``
     - PASS, PASS
     - PASS, PASS
   * - ``signoff run --only antenna,slack,electrical,routing,placement,clocks,corners``
     - PASS in the whole run
     - PASS, 7 checks, setup +0.449 ns, hold +0.071 ns

The setup rose 27 ps, because the rounds' repair took other paths once the second round began
0.027 ns lower. It is not traced further.

``antenna_strict.sh`` was seen to fail twice on R29. Its first run gave KLayout a relative report
path, which KLayout read from the GDS's folder and could not write, so the summary found no report
and the script stopped. The script now passes absolute paths and fails on KLayout's ``ERROR`` line
(commit ``cd7c2e5``). Its summary also stops on a value that it cannot parse.

3. Open
=======

* The change needs a clean build and sign-off of the top before it can enter a release. Release
  1.3 stays R28's build.
* The three gates inside each partition's SRAMs stay at 200.6 to 209.1 under the stricter reading.
  They lie inside the kit's macros, on nets of the SRAMs' pins.
