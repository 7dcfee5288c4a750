# Acquisition bank

The acquisition bank is the wideband ambiguity-function engine of an acoustic positioning and
modem chip. It correlates the received baseband against a locally generated preamble over 32 time
scales (Doppler) and 256 delays, averages the surface over repeated sweeps, and reports the eight
strongest cells to the demodulator as 48-bit records with an interrupt. It is built on IHP SG13G2
for 115 MHz as one top level, `acq_top`, holding four copies of one hardened partition,
`acq_part`, with 16 SRAMs in all. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings are tracked in
[doc/design_review.rst](doc/design_review.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst).

![Top level after routing](doc/images/acq_top_routed.png)

The picture shows the routed top of run R28, as its final stage (flow/top/final.tcl) draws it: the
north-east quarter is the notch left for the receive converter, u_part1 to u_part3 form the south
row, u_part0 sits north-west, and the top's own logic fills the spine and the top block with its
four ring banks. The routed partition of runs R26 and R28, which is the same in both, with its
spare cells, drawn by flow/part/final.tcl, is in
[doc/images/acq_part_routed.png](doc/images/acq_part_routed.png). The spare groups alone are in
[runs/images/r26_part_spares.png](runs/images/r26_part_spares.png) and
[runs/images/r28_top_spares.png](runs/images/r28_top_spares.png).

**Status.** Release 1.3 is run R28 ([runs/r28_release.rst](runs/r28_release.rst)): a clean clone of
commit `7782e48` built both levels and ran every step of `make signoff`. Both levels end in
SIGNOFF PASS, the partition with 31 checks and the top with 31, pass all three rules and every
own check, and pass `signoff run --release` (31 checks each). The top's own `signoff run` passed
on R28's databases with the configuration of commit `edc6b21`, which sets `patience = 5` in
signoff/acq_top.toml: the kit's latch-up deck runs flat on one thread for more than 180 minutes on
this top, and two runs at the default time-out stopped in it. Nothing that the build reads differs
between the two commits. Release 1.3 (commit `edc6b21`) was the block to hand off until release 1.4. A stricter
reading of the kit's antenna deck finds one gate of its top over the ratio, which `signoff`
passes (open items). Later commits set a diode there in the top's repair rounds (run R29) and
are in no release.

**Release 1.4 is run R32** ([runs/r32_release.rst](runs/r32_release.rst)). Change C-1 of the
design review adds an interrupt on `STATUS.SAMPLE_OVERRUN` (`IRQ_ENABLE[2]`) and makes `ID` read
`0x41435132` ("ACQ2"), built in metal alone on release 1.3's routed top from 13 of its spare
cells. The specification, RTL, model and bench are at commit `037f42d`. A clean clone of commit
`3690550` ran `make signoff`, which built release 1.3's top from its own commit, made the change
on it and judged both levels. Only Metal1, Via1, Metal2, Via2 and Metal3 changed, with no cell
added, removed, resized or moved, and flat setup and hold read +0.369 ns and +0.053 ns. Both
levels end in SIGNOFF PASS (the partition with 31 checks, the top with 32) and pass `signoff run
--release`, all three rules and every own step; `make handoff` and `make rules-report` passed.
`make signoff` itself ended with status 2 after every step had passed, on a fault of its last
recipe that the Makefile now mends (section "Release 1.4"). Run R33
([runs/r33_make_signoff.rst](runs/r33_make_signoff.rst)) built release 1.4 again from a clean
clone of commit `cc8d88a`: `make signoff` ended with status 0 and every step passed, `make
release` passed at both levels after it, and the databases equal R32's. Release 1.4 is the block
to hand off; its build inputs are those of `3690550`.

Release 1.2 is run R25: one `make signoff`, end to end, built both levels from a clean clone of
commit `5a6a804`, and `signoff run` ended in SIGNOFF PASS at both levels, under the release bars
too, with all three rules passed.

**RTL freeze.** The RTL is frozen at the end of the first full pass (plan, section 13), with the
outline of plan section 9.5: partition 1,372.80 x 922.32 um, top 4,187.52 x 2,093.76 um with the
north-east quarter notched. R28 built the frozen RTL (partition checksum `5d718be7bcf2`).

## Targets and results

Every figure below comes from run R28 (commit `7782e48`) unless the table names another run; the
runs are recorded in [runs/](runs/README.rst). Setup is at the slow corner (1.08 V, 125 C) and hold
at the worst corner, both from sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns, 0.26 ns uncertainty, 5% OCV | partition +1.208 ns, top +0.422 ns; flat over both levels +0.422 ns | R28 |
| Hold at every corner, 0.05 ns uncertainty | 0 ns | partition +0.053 ns, top +0.071 ns; flat +0.053 ns | R28 |
| Whole sweep, window copy to last map write | 264,500 cycles | 262,682 cycles | R28 (bench `+test=workload`) |
| Reference latency, generator to lane operands | 5 cycles | 4 in each of the four partitions | `make pipeline-checks` |
| Pointer update and bank select | one cycle | a loop of 1 cycle over 73,980 cycles (test alignment) | `make pipeline-checks` |
| Partition utilization (cells over core less SRAMs), routed | 48 to 52% | 51.1% with the spares, 50.0% without | R28 |
| Outline (frozen goals) | partition 1,266,200 um2, top 8,767,700 um2 | 1,266,161 um2 and 8,767,662 um2 | R28 |
| Plain channels between partitions | 25 um | 24.96 um | R28 |
| Core insertion delay, flat | 5.1 ns | 2.171 ns | R28 |
| Core skew, flat | 0.7 ns | 0.250 ns | R28 |
| Static IR drop | partition 2.0%, top 1.0% | partition 0.111%, top 0.280% | R28 |
| Reserved Metal4 tracks free of block metal | none on them | 0 shapes at both levels; 276 tracks clear per partition, 860 at the top | R28 |
| Clock trunks on Metal4 and Metal5 only | none below | 0 shapes at both levels | R28 |
| Padding beside flops and 4-input cells | all intact | 0 broken at both levels | R28 |
| No TopMetal2 shape | none | 0 in both databases and GDS | R28 |
| Spare cells (release 1.3) | about 2% of each level's cell area, a group within about 100 um | partition 52 groups, 2.105%, 93.95 um; top 59 groups, 3.531%, 98.30 um | R28 |
| Antenna data on the abstracts' signal pins (release 1.3) | every pin, within 1% of the database | 137 and 188 pins, none missing or off | R28 |
| DRC and LVS | clean | pass at both levels, the kit's extra rules included | R28 |
| Power on the workload | none set | partition 27.3 mW, top 129.8 mW with its four partitions | R28 |
| Bench, coverage and mutants | signoff bars | pass at both levels | R28, CI |

The specification's estimates are 16,500 cells for a partition (plan section 9.1 sets the first
synthesis beside it) and 13,000 for the top's own logic, about 79,000 in all; the locked limits
hold twice each (33,000 and 26,000) as their ceilings. The table gives the counts of R28, with
the spare cells given apart.

| Level | Estimate | Synthesized | Placed and routed | Of them spare cells |
|---|---|---|---|---|
| `acq_part`, each | 16,500 | 29,719 | 35,535 | 676 |
| `acq_top`, own logic | 13,000 | 12,080 | 17,654 | 767 |
| block, four partitions and the top | about 79,000 | 130,956 | 159,794 | 3,471 |

The partition came out about 1.7 times its estimate at its first synthesis: the carrier rotator,
the three-word window with its prefetch slots, the split lane accumulators and scan account for
it (plan section 9.1). The routed counts include the clock tree, repair buffers, antenna diodes,
tie cells and spare cells, but no fill.

## Use

The test command, which CI calls through `.ci/run`, is

    make ci

It runs the bench, coverage (90% of lines and branches) and mutants at both levels with
`signoff run ... --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the
pipeline assertions, the partition flow through placement with its floorplan, scan and rule
checks, the top's placement on the committed partition views, `signoff run --early` on each
level, the clock pin phase check on the partition's tree stage, and the bad-input tests of the
project's own checks. It passed in a clean clone with an empty HOME in 1,202 s at commit
`ed4c3b3`, which holds R32's record, beside the top's sign-off run of R32, in 1,538 s at commit
`d194a47`, which holds release 1.4's metal-only stage, beside the top's sign-off run of R31 and
at a lower priority, in 1,516 s at commit `54df6c4`, and in 1,280 s at commit `7782e48`, beside
the release run R28. Later commits change run records and documents alone. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS side by side, `signoff run` on each (the top's after the partition's) and every own check; each step's result and log in build/signoff_steps |
| `make signoff-summary` | the verdict of `make signoff` from the step results in build/signoff_steps, which `make signoff` prints last |
| `make record-part`, `make record-top` | after `make signoff`, the figures of each level into runs/signoff.csv (`signoff run --record`; the top's run leaves out drc, whose figure is not recorded) |
| `make release` | after the record, `signoff run --release` on both levels |
| `make handoff` | the hand-off views of both levels, read back by their tools (section "Hand-off") |
| `make rules-report` | the manufacturability rules report of both routed databases, one page |
| `make part-phases-test` | the trunk cells' clock pin phase check, seen to fail on a tree database with one cell moved onto a blocked phase |
| `make pipeline-checks` | reference latency and pointer loop assertions, bound into the top-level bench |
| `make bench`, `make fourstate` | bench on RTL at both levels; four-state reset simulation (Icarus) |
| `make part-final`, `make top-final` | a level to GDS |
| `make views` | the partition's abstract and timing views into views/acq_part |
| `make check-flat-timing`, `make check-clock-flat` | flat timing, insertion delay and skew across both levels |
| `make flat-timing-base` | flat timing of release 1.3's top under build/base, for the metal-only change's comparison |
| `make tables` | regenerate rtl/acq_tables_pkg.sv from scripts/generate_tables.py |
| `make part-pins` | regenerate flow/part/pins.tcl, the partition's pin places, from release 1.2's abstract |
| `make check-spares-part`, `make check-spares-top` | the spare groups of a routed level: mix, area share, reach, ties, clocks and fixed places |
| `make check-abstract-antenna-part`, `-top`, `-test` | each abstract's antenna areas against its routed database, and the check on damaged copies |
| `make partition-diodes` | how many diodes beside the partition pins the routed top's antenna check still needs |
| `make base-database`, `make base-gds` | release 1.3's top, built by release 1.3's own commit in build/base, the start of the metal-only change (`TOP_FLOW = metal_eco`, the default; `TOP_FLOW = full` builds this commit's top from synthesis) |
| `make top-netlist-compare` | the registers whose next state differs between release 1.3's synthesised netlist and this commit's, with the new logic down to nets of release 1.3's top |
| `make top-masks`, `make top-masks-test` | the masks that differ between release 1.3's GDS and this top's, failing on a held or base layer; and the comparison on damaged copies |
| `make check-spares-top-test` | the spare check on the changed top with one used spare left off the list, which must fail |
| `make top-eco-picture` | a picture of the used spares and the rerouted nets |
| `make antenna-strict` | the kit's antenna deck on the top's GDS without credit for a driver that only a higher metal joins, and each level's output pins routed above their layer; figures, no verdict |

Every stage reruns when, and only when, the content of one of its inputs changes: its scripts and
every project file they name, the configuration, constraints, RTL, the partition views the top
reads, and the previous stage's output. Thread counts are fixed in the Makefile: 8 for every
stage and for `signoff run`. CI runs the stages at the same 8 threads and its `signoff run` at 4.

## Hand-off

`make handoff` writes each level's views from its final routed database and reads every file
back (OpenROAD for LEF, Liberty, netlist, SPEF and SDC, KLayout for GDS); it fails when a file is
missing or a tool reports an error. The table lists them for the top; the partition's have the
same names with `acq_part` in build/handoff/acq_part.

| View | Path |
|---|---|
| layout | build/handoff/acq_top/acq_top.gds |
| abstract, L outline by OVERLAP, antenna areas on every signal pin | build/handoff/acq_top/acq_top.lef |
| timing, one corner a session | build/handoff/acq_top/acq_top_slow.lib, _typ.lib, _fast.lib |
| netlist | build/handoff/acq_top/acq_top.v |
| parasitics, a corner each | build/handoff/acq_top/acq_top_slow.spef, _typ.spef, _fast.spef |
| constraints, resolved a mode | build/handoff/acq_top/acq_top.func.sdc, acq_top.shift.sdc |
| spare cells for metal-only fixes, each free or used with its function | build/handoff/acq_top/acq_top.spares.tsv |
| scan chain lengths | build/handoff/acq_top/acq_top.scan_lengths.tsv |
| masks changed against release 1.3 | build/handoff/acq_top/acq_top.masks.rpt |
| checksums | build/handoff/acq_top/acq_top.sha256 |

The rules report of R28's routed databases, as `make rules-report` writes it, is
[runs/r28_rules_report.txt](runs/r28_rules_report.txt); release 1.2's is
[runs/r25_rules_report.txt](runs/r25_rules_report.txt), release 1.1's is
[runs/r23_rules_report.txt](runs/r23_rules_report.txt) and release 1.0's is
[runs/r21_rules_report.txt](runs/r21_rules_report.txt).

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. build/ holds every result and is rebuilt from the committed files.

## Release 1.4

Release 1.4 is the metal-only change of run R31, built by run R32 from a clean clone of commit
`3690550`: the stage `metal_eco` (flow/top/metal_eco.tcl, the patch flow/top/metal_eco_1_4.tcl,
flow/top/metal_eco_route.py and flow/top/metal_eco_check.tcl) rewires 13 spares of release 1.3's
final top, routes the 40 touched nets on Metal2 and Metal3 in a scratch database in which every
other net is held as special wires, and copies the new wires back. Release 1.3's top is built
first by its own commit `edc6b21` under build/base (`make base-database`), and a clone without that
commit stops there. The partition is release 1.3's, unchanged. The diodes that commit `2857cf5`
sets in the top's repair rounds change base layers and stay out of this release: they are off
unless `TOP_PARTITION_DIODES = 1`, and release 1.4 builds no repair round.

`make signoff` ran from 03:09 by the machine's clock in a build folder that started empty, and was
left unchanged while it ran. `make record-top` followed once the partition's sign-off run had
ended, and `make release-top`, `make record-part` and `make release-part` ran beside the top's
sign-off run on the same databases. R32's databases equal R31's trial T5: the top's final DEF byte
for byte, and both GDS files apart from their header dates. The table gives each level's state.

| Level | `signoff run` | `--release` | Rules report | State |
|---|---|---|---|---|
| `acq_part` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1, 2 and 3 pass | release 1.3's partition, built again, signed off |
| `acq_top` | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | rules 1, 2 and 3 pass | signed off by `signoff` and under the manufacturability rules |

The release run of the top ran the kit's front-end, back-end and wells decks with no marker, and
its notes say that the kit's extra rules are not run for a release of over 10,000 cells. The
top's sign-off run ran them too, with no marker; its drc took 15,078 s. Every one of the 27 steps
of `make signoff` recorded pass, but the command ended with status 2 and without its last line:
the recipe that reads the results ran under `pipefail`, where a `grep` that finds no failed step
returns 1. The target `signoff-summary` now reads them; on R32's results it printed `signoff:
every step passed`, and it fails on a copy with one step failed or missing. The rules report page
of R32 equals R31's, [runs/r31_rules_report.txt](runs/r31_rules_report.txt), line for line.

Run R33 built release 1.4 again on a new machine from a clean clone of commit `cc8d88a`, whose
build inputs are those of `3690550`. `make signoff` ran from 17:26 to 21:14 by the machine's
clock and ended with status 0 and `signoff: every step passed`. Both levels end in SIGNOFF PASS
(31 and 32 checks), and the top's drc ran the kit's extra decks with no marker in 9,606 s. `make
record-top` and `make record-part` ran beside the top's sign-off run and left runs/signoff.csv
unchanged. `make release` ran after `make signoff` had ended and passed at both levels, and `make
handoff` and `make rules-report` passed. The final DEF files equal R32's byte for byte, the GDS
digests equal R32's, and every own check read R32's figures again.

- Changed masks: Metal1, Via1, Metal2, Via2 and Metal3 (`make top-masks`). Every front-end
  layer and Via3 to TopMetal2 are unchanged, and `[frozen]` holds them.
- Spares: 13 of the top's 767 used (five groups: 026, 027, 028, 029 and 034), 754 left; the
  partitions' 676 each all free. `make check-spares-top` passes with them listed and fails with
  one left off.
- Timing against R28: flat setup +0.369 ns (R28 +0.422, release 1.0's bar +0.301), flat hold
  +0.053 ns (+0.053, bar +0.036), flat insertion 2.172 ns and skew 0.248 ns (2.171 and 0.250, R21's
  2.305 and 0.263). Power 129.82 mW (129.81) and IR drop 0.28% on VSS (0.280%). The R31 record
  gives every mode and corner beside release 1.3's (`make flat-timing-base`) and the cause of the
  one move over 20 ps.
- `make antenna-strict` reads no top gate over 200; R28's `wire4507` at 257.6 is gone.
- The first release clone, of commit `74ea68e`, stopped after a minute on a race inside the step
  `part-build`, which `3690550` removes (R32 record, section 1).

## Release 1.3

Release 1.3 is commit `edc6b21`, built from commit `7782e48` by run R28
([runs/r28_release.rst](runs/r28_release.rst)), whose build inputs it shares. It adds spare cells
at both levels for fixes in metal alone, and antenna areas on every signal pin of both abstracts.
It is a base-layer change with the RTL frozen: the outline, supply straps, reserved tracks and
padding are those of release 1.2, and the partition's pins stand at release 1.2's places. A clean
clone of `7782e48`, with build/ a link to an empty folder, built both levels side by side at the
Makefile's thread counts and ran every step of `make signoff`, the two levels' builds and sign-off
runs side by side rather than one after the other. `make record-part` and `make record-top` wrote
runs/signoff.csv from its databases, `make release` ran `signoff run --release` on both levels,
and `make handoff` and `make rules-report` followed. The top's own `signoff run` that passed ran
from a clone of `edc6b21` on the same databases.

- Spare cells (plan, section 14): groups of thirteen low-drive cells (a scan flop with reset, a
  clock gate, an inverter, a NAND2, a NOR2, an AOI21, an OAI21, a 2:1 mux, an XOR2 and a buffer,
  with three ties of their own) on a regular grid, placed and fixed before global placement. The
  partition holds 52 groups (676 cells, 10,095 um2, 2.1% of its cell area, every row point within
  94 um of a group) and the top 59 (767 cells, 11,454 um2, 3.5%, every row point within 99 um).
  `make check-spares-part` and `make check-spares-top` judge each routed database, and the spare
  list of each level is a hand-off view.
- Spare clocks: the partition's spare flops form a clock domain of their own; the top's hang on
  the nearest ungated leaf within 150 um, and the 15 beyond it on a small domain whose leaves a
  stage of their own aligns with the registers' median on global routes (`flow/top/spare_clock.tcl`).
- Antenna data: `flow/common/abstract_antenna.tcl` writes `ANTENNAGATEAREA`, `ANTENNADIFFAREA`,
  `ANTENNAPARTIALMETALAREA` and `ANTENNAPARTIALCUTAREA` into each abstract from its routed
  database, and `make check-abstract-antenna-part` and `-top` hold every area within 1% of the
  database's. With the partition's gate areas seen, the top's antenna check needs none of the
  544 diodes beside partition pins in R28. All 544 stay.

The table gives each level's state in R28.

| Level | `signoff run` | `signoff run --release` | Rules report | State |
|---|---|---|---|---|
| `acq_part` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1, 2 and 3 pass | signed off by `signoff` and under the manufacturability rules |
| `acq_top` | SIGNOFF PASS, 31 checks (`patience = 5`, commit `edc6b21`) | SIGNOFF PASS, 31 checks | rules 1, 2 and 3 pass | signed off by `signoff` and under the manufacturability rules |

## Release 1.2

Release 1.2 is commit `5a6a804`, built and judged by run R25
([runs/r25_release.rst](runs/r25_release.rst)). It changes placement, routing and the repair
rounds only: the RTL, outline, pins, supply straps, reserved tracks and padding are those of
release 1.0. It mends the three timing bars that release 1.1 missed, each at its cause
([runs/r24_timing_bars.rst](runs/r24_timing_bars.rst)). The trunk cells are mirrored for shorter
wires before they are fixed on clean phases, the top's repair rounds no longer swap pins on
extracted nets and the last one aims higher, and the top's clock trunks keep twice the spacing on
Metal5. A clean clone of that commit, with build/ a link to an empty folder, ran `make signoff`
once at the Makefile's thread counts (3 h 33 min); `make record-part` and `make record-top` wrote
runs/signoff.csv from its databases, `make release` ran `signoff run --release` on both levels,
and `make handoff` and `make rules-report` followed.

| Level | `signoff run` | `signoff run --release` | Rules report | State |
|---|---|---|---|---|
| `acq_part` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1, 2 and 3 pass | signed off by `signoff` and under the manufacturability rules |
| `acq_top` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1, 2 and 3 pass | signed off by `signoff` and under the manufacturability rules |

`signoff run` counts 31 checks with the locked limits beside the checkout, as in R25. A clone
without them reports the lock check not applicable and counts 30. `make signoff` ended with
`signoff: every step passed`. Releases 1.0 and 1.1 stay buildable from their own commits.

## Release 1.1

Release 1.1 is commit `63835aa`, built and judged by run R23
([runs/r23_release.rst](runs/r23_release.rst)). It changes placement and routing only: the RTL,
outline, pins, supply straps, reserved tracks and padding are those of release 1.0. The clock
tree's cells are kept off the site phases where a clock pin's only via stack would stand on a
reserved Metal4 track, and trunks that the router takes below Metal4 are routed again alone
([runs/r22_clock_pin_phases.rst](runs/r22_clock_pin_phases.rst)). A clean clone of that commit,
with build/ a link to an empty folder, ran `make signoff` once at the Makefile's thread counts
(3 h 23 min); `make record-part` and `make record-top` wrote runs/signoff.csv from its databases,
`make release` ran `signoff run --release` on both levels, and `make handoff` and
`make rules-report` followed.

| Level | `signoff run` | `signoff run --release` | Rules report | State |
|---|---|---|---|---|
| `acq_part` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1, 2 and 3 pass | signed off by `signoff` and under the manufacturability rules |
| `acq_top` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1, 2 and 3 pass | signed off by `signoff` and under the manufacturability rules |

`signoff run` counts 31 checks with the locked limits beside the checkout, as in R23. A clone
without them reports the lock check not applicable and counts 30. `make signoff` ended with
`signoff: every step passed`. Release 1.0 stays buildable from its own commit.

## Release 1.0

Release 1.0 is commit `f2f42b3`, built and judged by run R21
([runs/r21_release.rst](runs/r21_release.rst)). A clean clone of that commit, with build/ a link to
an empty folder, ran `make signoff` once at the Makefile's thread counts; `make record-part` and
`make record-top` wrote runs/signoff.csv from its databases, and `make release` then ran
`signoff run --release` on both levels.

| Level | `signoff run` | `signoff run --release` | Rules report | State |
|---|---|---|---|---|
| `acq_part` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1 and 3 pass, rule 2 fails (10 shapes, 51.44 um) | signed off by `signoff`; not under the manufacturability rules |
| `acq_top` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | rules 1 and 3 pass, rule 2 fails (32 shapes, 98.47 um) | signed off by `signoff`; not under the manufacturability rules |

`make signoff` ended with `signoff: failed: part-rules top-rules`; every other own check passed.
Release 1.0 went out with rule 2 open, which release 1.1 closes. R21's final databases equal
those of run R20, built from the same flow, byte for byte.

## Against earlier runs

The table sets R28, release 1.3, beside R11 (partition) and R16 (top), the runs before the trunk
work, R21, release 1.0, R23, release 1.1, and R25, release 1.2.

| Figure | R11 / R16 | R21 | R23 | R25 | R28 |
|---|---|---|---|---|---|
| partition setup, hold | +1.173, +0.031 ns | +1.161, +0.036 ns | +1.157, +0.051 ns | +1.158, +0.054 ns | +1.208, +0.053 ns |
| top setup, hold | +0.288, +0.057 ns | +0.301, +0.056 ns | +0.216, +0.057 ns | +0.523, +0.070 ns | +0.422, +0.071 ns |
| flat setup, hold | +0.288, +0.031 ns | +0.301, +0.036 ns | +0.216, +0.051 ns | +0.523, +0.054 ns | +0.422, +0.053 ns |
| flat insertion, skew at slow | 2.328, 0.300 ns | 2.305, 0.263 ns | 2.322, 0.258 ns | 2.224, 0.196 ns | 2.171, 0.250 ns |
| partition insertion, skew at slow | 1.603, 0.152 ns | 1.616, 0.162 ns | 1.643, 0.154 ns | 1.596, 0.142 ns | 1.567, 0.157 ns |
| rule 2, partition | 113 shapes, 295.54 um | 10 shapes, 51.44 um | 0 shapes | 0 shapes | 0 shapes |
| rule 2, top | 96 shapes, 1,230.33 um | 32 shapes, 98.47 um | 0 shapes | 0 shapes | 0 shapes |
| power, partition and top | 26.3, 125.4 mW | 26.3, 125.3 mW | 26.3, 125.4 mW | 26.3, 125.2 mW | 27.3, 129.8 mW |

R28 meets every timing and clock bar of release 1.3 against R21, at both levels and flat. Against
R25, the top's and the flat setup fell by 101 ps on one register-bridge path whose data nets the
repair built anew, the flat skew rose by 54 ps on an early register of `u_reference`'s
configuration clock, the partition's setup rose by 50 ps and its insertion delay fell by 29 ps,
and power rose with the spare cells (R28 record, section 9, and R26 record, section 10). The
partition's setup and insertion moves and the flat skew's move are not traced to their causes
against R25, whose databases were not kept.

## Open items

[signoff/pending](signoff/pending) holds no row: no check misses. The open items are these.

- `make record-top` and `make record-part` ran beside the top's sign-off run in R32 and R33,
  not after `make signoff` had ended. R33 ran `make release` after it.
- `signoff`'s drc notes that density was not checked at the top.
- Releases 1.0 to 1.2 were not built again from their commits on this machine, and of release
  1.3 only the top was (R31, as release 1.4's base).

- None of the 544 diodes beside partition pins is needed by the top's antenna check in R28, which
  now sees the partition's gate areas. All 544 stay in the layout, since taking them out needs a
  new build and sign-off of the top (R28 record, section 5).
- The kit's antenna deck, with a driver's diffusion credited only at the layers where it has joined
  the gate's net (`make antenna-strict`), reads 257.6 against 200 on one gate of R28's top,
  `wire4507`, which release 1.4 mends in metal (no top gate over 200 in R32). The second repair
  round put that buffer behind `u_part2`'s `scan_out[0]`, whose driver reaches its Metal2 pin only
  through Metal4, and left the net's diode behind it. `signoff`'s antenna check and the kit's deck
  as shipped pass it. Three gates inside each partition's SRAMs read 200.6 to 209.1 (R28 record,
  section 5). Commit `2857cf5` makes each repair round set a diode beside such a gate. Run R29 tried
  it on R28's databases: three diodes, no top gate over 200, flat setup +0.449 ns and hold +0.053
  ns, but no sign-off run ([runs/r29_partition_diodes.rst](runs/r29_partition_diodes.rst)). It needs
  a clean build and sign-off of the top before a release takes it.
- The top's spare clock leaves are aligned on the estimate from global routes, and only
  `make check-clock-flat` judges them after routing (R28 record, section 10).
- Surviving mutants are listed in [tb/survivors.rst](tb/survivors.rst).
- The top's own `signoff run` takes about four hours, set by drc, whose latch-up deck runs flat
  on one thread for about 230 minutes (R28 record, section 6).
- The integration document's open items: the chip's share of the static IR drop, the split of
  the clock uncertainty, and the gate behind `u_part2`'s `scan_out[0]` above
  ([doc/integration.rst](doc/integration.rst), section 10). Its third, the abstracts' antenna
  data, is closed by release 1.3.
