# ==============================================================================
# Makefile
# Acquisition bank build, checks and hand-off views
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp

.DEFAULT_GOAL := help

# ------------------------------------------------------------------------------
# Thread counts
# ------------------------------------------------------------------------------
# Fixed here, not taken from the environment, so that a rebuild repeats a
# recorded run. Each stage log prints its count (ORD-0030).
PART_THREADS    := 8
TOP_THREADS     := 8
SIGNOFF_THREADS := 8
CI_JOBS         := 4
CI_THREADS      := 4

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns when the content of one of its inputs changes, not its date.
# Its output depends on a stamp alone, which holds the checksum of the stage's
# inputs and is rewritten only when that checksum changes, so that a touched
# input, or an upstream output written again with the same bytes, reruns
# nothing. The inputs are the stage's scripts with every project file that
# they name (tcl_inputs), the upstream outputs that it reads, and the kit
# files that its recipe names. Kit and tool files that the Tcl reaches through
# variables are not hashed.
#
# A stamp lies beside the outputs that it hashes (in build/stamps when it
# hashes sources alone), so that a build folder of one's own never disturbs
# another's. Stamps are computed under make -n too: a dry run lists the stages
# whose own inputs changed, and the stages after them rerun only if that
# output changes. Each process hashes into a file of its own, so that makes
# side by side, as make signoff's steps are, recompute a stamp safely.
STAMPS  := build/stamps
DRY_RUN  = $(findstring n,$(firstword -$(MAKEFLAGS)))

# Arguments: the exit status for a missing input (0 in a dry run, where a
# file may not be built yet), the stamp, its input files
export STAMP_SCRIPT := set -eo pipefail; missing=$$1; stamp=$$2; shift 2; \
  for file; do test -e "$$file" || { echo "$$stamp: no input $$file"; exit $$missing; }; done; \
  new=$$stamp.new.$$$$; cat "$$@" | sha256sum > $$new; \
  if cmp -s $$new $$stamp; then rm $$new; else mv $$new $$stamp; echo "inputs changed: $$stamp"; fi

# Stamp $(1) over the files $(2), after making $(3). A % in $(2) stands for
# the stem of a pattern stamp.
define content_stamp
$(1): $(3) FORCE
	+@mkdir -p $$(@D)
	+@bash -c "$$$$STAMP_SCRIPT" stamp $$(if $$(DRY_RUN),0,1) $$@ $$(subst %,$$*,$(2))
endef

# A script and every project script and constraint file that it names,
# through source, read_sdc or a procedure's argument, at any depth. Each
# script is read once a run.
tcl_read   = $(shell sed -E -e '/^[[:space:]]*\#/d' -e 's@\[file dirname \[info script\]\]/@$(dir $(1))@g' $(1) 2>/dev/null \
               | grep -oE '(^|[[:space:]"{])(flow|constraints)/[-[:alnum:]_./]+\.(tcl|sdc)' | sed -E 's@^[[:space:]"{]@@')
tcl_named  = $(if $(filter undefined,$(origin tcl_named.$(1))),$(eval tcl_named.$(1) := $(call tcl_read,$(1))))$(tcl_named.$(1))
tcl_inputs = $(sort $(foreach script,$(1),$(script) $(call tcl_inputs,$(call tcl_named,$(script)))))

.PHONY: FORCE
FORCE:

# Stamps made by pattern rules are kept, and a failed recipe leaves no output
# that a later run would take for a finished one
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Recipes of both levels
# ------------------------------------------------------------------------------
TIME         = env time -f 'Elapsed time: %E. Peak memory: %MKB.'
KIT_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Stage script $(2) by OpenROAD command $(1) with log $(3) and environment $(4);
# on failure the log's tail is shown
define openroad_stage
	@mkdir -p $(dir $(3))
	$(4) $(TIME) $(1) $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }
endef

# KLayout technology of build folder $(2) with the LEF files $(1). KLayout
# resolves the layer properties' LEF paths from the DEF's folder, so they are
# written relative to the build folder; a GDS streamed with paths from
# elsewhere loses its vias with a warning only.
define klayout_tech
	@mkdir -p $(2)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt \
	  --output $(2)/objects/klayout.lyt --lef-files $(1) --reference-dir $(2) --map-files $(KIT_DIR)/sg13g2.map
endef

# GDS of design $(1) in build folder $(2): the cells $(3) merged into the
# streamed DEF with the platform's layer map, which puts pins on the pin
# datatype and their labels on the text datatype. The SRAM libraries hold
# empty placeholder cells, which the merge may leave empty (the platform's
# own pattern).
define gds_merge
	@mkdir -p $(2)/logs
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	QT_QPA_PLATFORM=offscreen $(TIME) klayout -zz \
	  -rd design_name=$(1) \
	  -rd in_def=$(2)/6_final.def \
	  -rd in_files="$(3)" \
	  -rd seal_file="" \
	  -rd tech_file=$(2)/objects/klayout.lyt \
	  -rd layer_map=$(KIT_DIR)/sg13g2.map \
	  -rd out_file=$(2)/6_final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_gds.log 2>&1 \
	  || { tail -n 40 $(2)/logs/6_gds.log; exit 1; }
	! grep -q "ERROR" $(2)/logs/6_gds.log || { grep ERROR $(2)/logs/6_gds.log; exit 1; }
endef

# Rules of the KLayout technology and the GDS of design $(1) in build folder
# $(2), with stamps in $(3), the LEF files $(4) and the cell GDS files $(5)
define gds_rules
$(call content_stamp,$(3)/klayout_tech.sha,$(KIT_DIR)/sg13g2.lyt $(KIT_DIR)/sg13g2.map $(4))
$(2)/objects/klayout.lyt: $(3)/klayout_tech.sha
	$$(call klayout_tech,$(4),$(2))

$(call content_stamp,$(3)/6_gds.sha,$(2)/6_final.def $(2)/objects/klayout.lyt $(5),$(2)/6_final.odb $(2)/objects/klayout.lyt)
$(2)/6_final.gds: $(3)/6_gds.sha
	$$(call gds_merge,$(1),$(2),$(5))
endef

# Rules report of database $(1) into $(2) with log $(3), by OpenROAD command
# $(4) with environment $(5). A failing report is kept as $(2).failed, so that
# make never takes it for a passing one.
define rules_report
	@mkdir -p $(dir $(2)) $(dir $(3))
	rm -f $(2) $(2).failed $(2).new
	$(5) RULES_DB=$(1) RULES_REPORT=$(2).new $(4) flow/rules/report.tcl > $(3) 2>&1 \
	  || { test ! -e $(2).new || mv $(2).new $(2).failed; tail -n 40 $(3); exit 1; }
	mv $(2).new $(2)
endef

include flow/part.mk
include flow/top.mk

# ------------------------------------------------------------------------------
# Generated sources
# ------------------------------------------------------------------------------
.PHONY: tables tables-check
tables:
	python3 scripts/generate_tables.py rtl/acq_tables_pkg.sv

tables-check:
	mkdir -p build
	python3 scripts/generate_tables.py build/acq_tables_pkg.sv
	cmp rtl/acq_tables_pkg.sv build/acq_tables_pkg.sv

# Partition pins at release 1.2's places (flow/part/pins.tcl), from that
# release's abstract
.PHONY: part-pins
part-pins:
	mkdir -p build/pins
	git show 5a6a804:views/acq_part/acq_part.lef > build/pins/release_1_2_acq_part.lef
	python3 scripts/generate_part_pins.py build/pins/release_1_2_acq_part.lef \
	  --source "the partition abstract of release 1.2, commit 5a6a804" --out flow/part/pins.tcl

# ------------------------------------------------------------------------------
# Function: bench on RTL at both levels, four-state reset simulation
# ------------------------------------------------------------------------------
.PHONY: bench bench-part bench-top fourstate pipeline-checks
bench: bench-part bench-top

bench-part:
	signoff run signoff/acq_part.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff_bench/acq_part

bench-top:
	signoff run signoff/acq_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff_bench/acq_top

# Reference latency and the pointer loop, bound into the top-level bench
# outside sign-off, whose bench may not reach inside the design
pipeline-checks:
	tb/run_pipeline_checks.sh $(CI_OUT)/pipeline_checks

fourstate:
	tests/fourstate/run.sh

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------
# views/acq_part is written here alone, from the routed partition. A view is
# copied only where it differs, and sign-off's rebuilt check holds the copies
# equal to a fresh build.
PART_VIEW_FILES = acq_part.lef acq_part_slow.lib acq_part_typ.lib acq_part_fast.lib

.PHONY: views
views:
	@test "$(PART_VIEW_SOURCE)" = 6_final || { echo "views: written from 6_final only, not $(PART_VIEW_SOURCE)"; exit 1; }
	$(MAKE) --no-print-directory part-views
	for view in $(PART_VIEW_FILES); do \
	  cmp -s $(PART_BUILD)/$$view views/acq_part/$$view || cp $(PART_BUILD)/$$view views/acq_part/$$view; \
	done

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# GDS, abstract, Liberty a corner, netlist, SPEF a corner and the resolved
# constraints of each mode, for each level, each file then read back in its
# tool. A level's manifest (LEVEL.sha256) is written last, so a folder without
# one is unfinished.
PART_HANDOFF = build/handoff/acq_part
TOP_HANDOFF  = build/handoff/acq_top

.PHONY: handoff handoff-part handoff-top handoff-check
handoff: handoff-part handoff-top
handoff-part: $(PART_HANDOFF)/acq_part.sha256
handoff-top: $(TOP_HANDOFF)/acq_top.sha256

# Resolved mode constraints: database, Liberty list, SPEF, mode, output
define mode_sdc
	SDC_DB=$(1) SDC_LIBERTY="$(2)" SDC_SPEF=$(3) SDC_MODE=$(4) SDC_OUT=$(5) \
	  openroad -no_splash -no_init -exit flow/common/mode_sdc.tcl > $(5).log 2>&1 \
	  || { tail -n 20 $(5).log; exit 1; }
	! grep -q ERROR $(5).log || { grep ERROR $(5).log; exit 1; }
	rm -f $(5).log
endef

# Hand-off files of design $(1), and the read-back's scripts
HANDOFF_FILES = $(HANDOFF_EXTRA_$(1)) $(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc $(1).spares.tsv \
                $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef)
HANDOFF_CHECK = scripts/handoff/check.sh scripts/handoff/gds.py scripts/handoff/spare_list.py \
                $(call tcl_inputs,scripts/handoff/views.tcl scripts/handoff/netlist.tcl)

# The top's scan chain lengths, and with the metal-only flow the masks that
# the change alters, from their checks
HANDOFF_EXTRA_acq_top = acq_top.scan_lengths.tsv $(if $(filter metal_eco,$(TOP_FLOW)),acq_top.masks.rpt)
HANDOFF_SOURCE_acq_top.scan_lengths.tsv = $(TOP_BUILD)/scan_lengths.tsv
HANDOFF_SOURCE_acq_top.masks.rpt        = $(TOP_BUILD)/reports/masks.rpt

# Hand-off of design $(1) from build folder $(2) into $(3), with the Liberty
# $(4) for its mode constraints, the hand-off folders $(5) of the hardened
# blocks it places and the used-spare list argument $(6)
define handoff_level
	mkdir -p $(3)
	rm -f $(3)/$(1).sha256 $(addprefix $(3)/,$(call HANDOFF_FILES,$(1)))
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib $(3)/
	cp $(2)/6_final.v $(3)/$(1).v
	$(foreach file,$(HANDOFF_EXTRA_$(1)),cp $(HANDOFF_SOURCE_$(file)) $(3)/$(file);)
	for corner in slow typ fast; do cp $(2)/6_final_$$corner.spef $(3)/$(1)_$$corner.spef; done
	openroad -python -no_splash -exit scripts/handoff/spare_list.py write $(2)/6_final.odb $(3)/$(1).spares.tsv $(6)
	$(call mode_sdc,$(2)/6_final.odb,$(4),$(2)/6_final_slow.spef,constraints/$(1).func.sdc,$(3)/$(1).func.sdc)
	$(call mode_sdc,$(2)/6_final.odb,$(4),$(2)/6_final_slow.spef,constraints/$(1).shift.sdc,$(3)/$(1).shift.sdc)
	scripts/handoff/check.sh $(1) $(3) $(2)/logs/handoff $(5)
	cd $(3) && sha256sum $(call HANDOFF_FILES,$(1)) > $(1).sha256.new && mv $(1).sha256.new $(1).sha256
endef

PART_SDC_LIBERTY = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach sram,$(PART_SRAMS),$(KIT_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
TOP_SDC_LIBERTY  = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                   $(PART_VIEWS)/acq_part_slow.lib

PART_HANDOFF_INPUTS = $(PART_BUILD)/6_final.gds $(PART_VIEWS_OUT) $(PART_BUILD)/6_final.v \
                      $(foreach corner,slow typ fast,$(PART_BUILD)/6_final_$(corner).spef) \
                      $(PART_BUILD)/6_final.odb constraints/acq_part.func.sdc constraints/acq_part.shift.sdc \
                      $(call tcl_inputs,flow/common/mode_sdc.tcl) $(PART_SDC_LIBERTY) $(HANDOFF_CHECK)
$(eval $(call content_stamp,$(PART_STAMPS)/handoff.sha,$(PART_HANDOFF_INPUTS),\
  $(PART_BUILD)/6_final.gds $(PART_BUILD)/reports/views_check.rpt))

$(PART_HANDOFF)/acq_part.sha256: $(PART_STAMPS)/handoff.sha
	$(call handoff_level,acq_part,$(PART_BUILD),$(PART_HANDOFF),$(PART_SDC_LIBERTY))

# The top's netlist is read back with the partition's hand-off views
TOP_HANDOFF_INPUTS = $(foreach file,$(HANDOFF_EXTRA_acq_top),$(HANDOFF_SOURCE_$(file))) \
                     $(TOP_BUILD)/6_final.gds $(TOP_VIEWS_OUT) $(TOP_BUILD)/6_final.v \
                     $(foreach corner,slow typ fast,$(TOP_BUILD)/6_final_$(corner).spef) \
                     $(TOP_BUILD)/6_final.odb constraints/acq_top.func.sdc constraints/acq_top.shift.sdc \
                     $(call tcl_inputs,flow/common/mode_sdc.tcl) $(TOP_SDC_LIBERTY) $(HANDOFF_CHECK) \
                     $(PART_HANDOFF)/acq_part.sha256
$(eval $(call content_stamp,$(TOP_STAMPS)/handoff.sha,$(TOP_HANDOFF_INPUTS),\
  $(TOP_BUILD)/6_final.gds $(TOP_VIEWS_OUT) $(PART_HANDOFF)/acq_part.sha256))

$(TOP_HANDOFF)/acq_top.sha256: $(TOP_STAMPS)/handoff.sha
	$(call handoff_level,acq_top,$(TOP_BUILD),$(TOP_HANDOFF),$(TOP_SDC_LIBERTY),$(PART_HANDOFF),$(TOP_USED))

# Read-back alone, of a hand-off folder as it stands; it writes only its logs
HANDOFF_DIR  ?= build/handoff
HANDOFF_LOGS ?= build/handoff_check
handoff-check:
	scripts/handoff/check.sh acq_part $(HANDOFF_DIR)/acq_part $(HANDOFF_LOGS)
	scripts/handoff/check.sh acq_top $(HANDOFF_DIR)/acq_top $(HANDOFF_LOGS) $(HANDOFF_DIR)/acq_part

# ------------------------------------------------------------------------------
# Manufacturability rules of both levels
# ------------------------------------------------------------------------------
# The rules report of each level's routed database, by the recipe of
# part-rules and top-rules, and one report of both. A level whose rules fail
# is still reported; the target fails if either level does, or if a database
# or report is missing or a report line can't be read. A dry run leaves the
# combined report alone.
RULES_OUT     := build/rules
RULES_PART_DB ?= $(PART_BUILD)/6_final.odb
RULES_TOP_DB  ?= $(TOP_BUILD)/6_final.odb

# The databases are not made here, so a missing one fails
$(eval $(call content_stamp,$(RULES_OUT)/stamps/acq_part.sha,$(call tcl_inputs,flow/rules/report.tcl) $(RULES_PART_DB)))
$(eval $(call content_stamp,$(RULES_OUT)/stamps/acq_top.sha,$(call tcl_inputs,flow/rules/report.tcl) $(RULES_TOP_DB) \
  $(PART_VIEWS)/acq_part_slow.lib))

$(RULES_OUT)/acq_part.rules.rpt: $(RULES_OUT)/stamps/acq_part.sha
	$(call rules_report,$(RULES_PART_DB),$@,$(RULES_OUT)/acq_part.rules.log,$(PART_OPENROAD))

$(RULES_OUT)/acq_top.rules.rpt: $(RULES_OUT)/stamps/acq_top.sha
	$(call rules_report,$(RULES_TOP_DB),$@,$(RULES_OUT)/acq_top.rules.log,$(TOP_OPENROAD),$(TOP_RULES_ENV))

.PHONY: rules-report
rules-report:
	@mkdir -p $(RULES_OUT)
	@since=$$(date +%s); part=0; top=0; \
	$(MAKE) --no-print-directory $(RULES_OUT)/acq_part.rules.rpt || part=$$?; \
	$(MAKE) --no-print-directory $(RULES_OUT)/acq_top.rules.rpt || top=$$?; \
	$(if $(DRY_RUN),true,python3) scripts/rules/combine.py --since $$since --out $(RULES_OUT)/rules_report.txt \
	  acq_part $(RULES_PART_DB) $(RULES_OUT)/acq_part.rules.rpt $$part \
	  acq_top $(RULES_TOP_DB) $(RULES_OUT)/acq_top.rules.rpt $$top

# ------------------------------------------------------------------------------
# Own checks: floorplan, scan, clock, TopMetal2, flat timing
# ------------------------------------------------------------------------------
CHECK     = scripts/checks/guard.sh
CHECK_ODB = openroad -python -no_splash -exit

.PHONY: check-abstract-antenna-part check-abstract-antenna-top check-abstract-antenna-test \
        check-abstract-top check-floorplan-part check-floorplan-part-routed check-floorplan-top check-scan-part check-scan-top \
        check-clock-part check-clock-flat check-flat-timing check-tm2 check-spares-part check-spares-top check-tests \
        check-spares-top-test top-masks-test flat-timing-base

check-floorplan-part: build/part/3_place.odb
	$(CHECK) check_floorplan $(CHECK_ODB) scripts/checks/check_floorplan.py part build/part/3_place.odb

# Utilization and channels on the routed partition (finding DR-10)
check-floorplan-part-routed: build/part/6_final.odb
	$(CHECK) check_floorplan $(CHECK_ODB) scripts/checks/check_floorplan.py part build/part/6_final.odb

# The metal-only flow keeps release 1.3's placement, which its own tree holds
TOP_PLACED_DB = $(if $(filter metal_eco,$(TOP_FLOW)),$(BASE_TOP),build/top)/placed.odb
TOP_FIXED     = $(if $(filter metal_eco,$(TOP_FLOW)),$(BASE_TOP),build/top)/spares_fixed.tsv
TOP_USED      = $(if $(filter metal_eco,$(TOP_FLOW)),--used build/top/spares_used.tsv)

check-floorplan-top: $(if $(filter metal_eco,$(TOP_FLOW)),,build/top/placed.odb)
	$(CHECK) check_floorplan $(CHECK_ODB) scripts/checks/check_floorplan.py top $(TOP_PLACED_DB)

check-scan-part: build/part/3_place.odb
	$(CHECK) scan_shift python3 scripts/checks/scan_shift.py part build/part/3_place.odb --lengths build/part/scan_lengths.tsv

# The top's chains on its routed database, used spares included, with their
# lengths for the hand-off
check-scan-top: build/top/6_final.odb build/part/6_final.odb
	$(CHECK) scan_shift python3 scripts/checks/scan_shift.py top build/top/6_final.odb \
	  --partition build/part/6_final.odb --lengths build/top/scan_lengths.tsv $(TOP_USED)

check-clock-part:
	$(CHECK) check_clock python3 scripts/checks/check_clock.py db part build/part/6_final.odb --spef 'build/part/6_final_{corner}.spef'

check-clock-flat:
	$(CHECK) check_clock python3 scripts/checks/check_clock.py flat

check-flat-timing:
	$(CHECK) flat_timing python3 scripts/checks/flat_timing.py

# The same on release 1.3's top, for the metal-only change's comparison
flat-timing-base:
	$(CHECK) flat_timing python3 scripts/checks/flat_timing.py --top-folder $(BASE_TOP) --out build/checks/flat_timing_base

check-tm2:
	$(CHECK) check_tm2 $(CHECK_ODB) scripts/checks/check_tm2.py --db build/part/6_final.odb --db build/top/6_final.odb --gds build/part/6_final.gds --gds build/top/6_final.gds

# Reserved tracks open and every strap a supply pin in the top's abstract
check-abstract-top: build/top/acq_top.lef
	-$(MAKE) --no-print-directory top-rules
	rules=$$(ls build/top/6_final.rules.rpt build/top/6_final.rules.rpt.failed 2>/dev/null | head -n 1 || true); \
	$(CHECK) check_abstract_top $(CHECK_ODB) scripts/checks/check_abstract_top.py --lef build/top/acq_top.lef \
	  --db build/top/6_final.odb --rules $${rules:-build/top/6_final.rules.rpt}

# Antenna areas on each abstract's signal pins against its routed database
check-abstract-antenna-part: build/part/acq_part.lef
	$(CHECK) check_abstract_antenna $(CHECK_ODB) scripts/checks/check_abstract_antenna.py \
	  --lef build/part/acq_part.lef --db build/part/6_final.odb

check-abstract-antenna-top: build/top/acq_top.lef
	$(CHECK) check_abstract_antenna $(CHECK_ODB) scripts/checks/check_abstract_antenna.py \
	  --lef build/top/acq_top.lef --db build/top/6_final.odb --part-lef $(PART_VIEWS)/acq_part.lef

# The antenna check on damaged copies of both abstracts
check-abstract-antenna-test: build/part/acq_part.lef build/top/acq_top.lef
	tests/checks/test_check_abstract_antenna.sh build/part/acq_part.lef build/part/6_final.odb
	tests/checks/test_check_abstract_antenna.sh build/top/acq_top.lef build/top/6_final.odb $(PART_VIEWS)/acq_part.lef

# Spare groups of each routed level against the list of the places that they
# were fixed at
check-spares-part:
	$(CHECK) check_spares $(CHECK_ODB) scripts/checks/check_spares.py part build/part/6_final.odb build/part/spares_fixed.tsv

check-spares-top:
	$(CHECK) check_spares $(CHECK_ODB) scripts/checks/check_spares.py top build/top/6_final.odb $(TOP_FIXED) $(TOP_USED)

check-tests:
	for test in tests/checks/test_*.sh; do $$test || exit 1; done

# The spare check on the changed top must fail once a used spare is left
# off the list
check-spares-top-test:
	@mkdir -p build/checks/spares_top
	sed 2d build/top/spares_used.tsv > build/checks/spares_top/spares_used_short.tsv
	if $(CHECK) check_spares $(CHECK_ODB) scripts/checks/check_spares.py top build/top/6_final.odb $(TOP_FIXED) \
	    --used build/checks/spares_top/spares_used_short.tsv > build/checks/spares_top/short.log 2>&1; then \
	  echo "MISSED check-spares-top-test: the check passes with $$(sed -n 2p build/top/spares_used.tsv | cut -f1) unlisted"; \
	  exit 1; \
	fi
	grep -m 1 "^FAIL spare_outputs" build/checks/spares_top/short.log \
	  || { echo "MISSED check-spares-top-test: no spare_outputs failure"; tail -n 5 build/checks/spares_top/short.log; exit 1; }

# Picture of the used spares and the rerouted nets over the top's spine
.PHONY: top-eco-picture
top-eco-picture:
	PYTHONPATH=scripts/diagnostics openroad -python -no_splash -exit scripts/diagnostics/eco_picture.py \
	  --db build/top/6_final.odb --used build/top/spares_used.tsv --report build/top/reports/metal_eco.rpt \
	  --window 600 900 1800 1350 --png build/top/reports/metal_eco.png

# The mask comparison on damaged copies of release 1.3's GDS
top-masks-test:
	tests/checks/test_compare_masks.sh $(BASE_TOP)/6_final.gds acq_top

# Masks of the metal-only change: release 1.3's GDS against this one's,
# layer by layer. The held masks and every base layer must be unchanged.
# The report is a hand-off view.
TOP_HELD_MASKS = Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: top-masks
top-masks:
	@mkdir -p $(TOP_BUILD)/reports
	$(CHECK) compare_masks $(KLAYOUT_PYTHON) scripts/checks/compare_masks.py $(BASE_TOP)/6_final.gds \
	  $(TOP_BUILD)/6_final.gds acq_top --held $(TOP_HELD_MASKS) --report $(TOP_BUILD)/reports/masks.rpt

# Partition-pin diodes that the routed top's antenna check still needs, with
# the partition's abstract declaring its antenna areas; a figure, no verdict
.PHONY: partition-diodes
partition-diodes: build/top/6_final.odb
	@mkdir -p build/top/reports build/top/logs
	DIODES_DB=build/top/6_final.odb DIODES_OUT=build/top/reports/partition_diodes.rpt \
	  openroad -no_splash -no_init -exit -threads $(TOP_THREADS) scripts/diagnostics/partition_diodes.tcl \
	  > build/top/logs/partition_diodes.log 2>&1 || { tail -n 20 build/top/logs/partition_diodes.log; exit 1; }
	cat build/top/reports/partition_diodes.rpt

# The kit's antenna deck on the top's GDS, partitions and SRAMs included,
# without credit for a diffusion that only a higher metal joins, and the
# output pins of each level whose own route climbs above the pin's layer;
# figures, no verdict. About half an hour on four threads.
.PHONY: antenna-strict
antenna-strict: build/top/6_final.gds build/part/6_final.def build/top/6_final.def
	python3 scripts/diagnostics/output_pin_layers.py build/part/6_final.def
	python3 scripts/diagnostics/output_pin_layers.py build/top/6_final.def
	ANTENNA_THREADS=4 scripts/diagnostics/antenna_strict.sh build/top/6_final.gds acq_top build/top/antenna_strict

# ------------------------------------------------------------------------------
# Sign-off: both levels to GDS, the command, then the own checks
# ------------------------------------------------------------------------------
# make signoff builds and judges both levels side by side. Each step below
# runs once its inputs are built and records pass or fail without stopping
# the others, so that one run lists every miss; the target fails if any step
# did. The top's sign-off run follows the partition's, whose result its
# levels check reads. The top's database does not need the partition, but
# its GDS merges the partition's GDS.
SIGNOFF_OUT   := build/signoff
SIGNOFF_STEP  := build/signoff_steps
SIGNOFF_JOBS  := 6
SIGNOFF_STEPS  = part-build top-database top-build signoff-part signoff-top part-rules top-rules \
                 check-floorplan-part-routed check-floorplan-top check-scan-part check-scan-top \
                 check-clock-part check-clock-flat check-flat-timing check-tm2 check-abstract-top \
                 check-abstract-antenna-part check-abstract-antenna-top check-abstract-antenna-test \
                 check-spares-part check-spares-top check-spares-top-test top-masks top-masks-test \
                 top-netlist-compare antenna-strict fourstate

.PHONY: signoff signoff-summary signoff-steps signoff-part signoff-top part-build top-database top-build
signoff:
	@rm -rf $(SIGNOFF_STEP) && mkdir -p $(SIGNOFF_STEP)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

# The steps' results. grep finds no failed step when all passed, and its
# status of 1 must not end the recipe under pipefail.
signoff-summary:
	@failed=$$({ grep -l fail $(SIGNOFF_STEP)/*.result || true; } | xargs -r -n1 basename | sed 's/\.result$$//' | tr '\n' ' '); \
	count=$$(ls $(SIGNOFF_STEP)/*.result | wc -l); \
	if [ "$$count" -ne $(words $(SIGNOFF_STEPS)) ]; then echo "signoff: $$count of $(words $(SIGNOFF_STEPS)) steps ran"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# A step's result, pass or fail, with its log in build/signoff_steps
signoff-step-%:
	@mkdir -p $(SIGNOFF_STEP)
	@echo "signoff: $* started $$(date +%H:%M:%S)"
	@if $(MAKE) --no-print-directory $* $(if $(filter top-database top-build,$*),,BASE_BUILD=0) \
	    > $(SIGNOFF_STEP)/$*.log 2>&1; then \
	  echo pass > $(SIGNOFF_STEP)/$*.result; echo "signoff: $* passed $$(date +%H:%M:%S)"; \
	else \
	  echo fail > $(SIGNOFF_STEP)/$*.result; echo "signoff: $* FAILED $$(date +%H:%M:%S), log $(SIGNOFF_STEP)/$*.log"; \
	fi

# Order of the steps. check-abstract-top makes top-rules itself, so it waits
# for that step rather than write the same report beside it.
PART_BUILT = signoff-step-part-build
TOP_BUILT  = signoff-step-top-build
signoff-step-top-build:                     signoff-step-part-build signoff-step-top-database
signoff-step-signoff-part:                  $(PART_BUILT)
signoff-step-signoff-top:                   $(TOP_BUILT) signoff-step-signoff-part
signoff-step-part-rules:                    $(PART_BUILT)
signoff-step-top-rules:                     $(TOP_BUILT)
signoff-step-check-floorplan-part-routed:   $(PART_BUILT)
signoff-step-check-floorplan-top:           $(TOP_BUILT)
signoff-step-check-scan-part:               $(PART_BUILT)
signoff-step-check-scan-top:                $(TOP_BUILT)
signoff-step-check-clock-part:              $(PART_BUILT)
signoff-step-check-clock-flat:              $(TOP_BUILT)
signoff-step-check-flat-timing:             $(TOP_BUILT)
signoff-step-check-tm2:                     $(TOP_BUILT)
signoff-step-check-abstract-top:            $(TOP_BUILT) signoff-step-top-rules
signoff-step-check-abstract-antenna-part:   $(PART_BUILT)
signoff-step-check-abstract-antenna-top:    $(TOP_BUILT)
signoff-step-check-abstract-antenna-test:   $(TOP_BUILT)
signoff-step-check-spares-part:             $(PART_BUILT)
signoff-step-check-spares-top:              $(TOP_BUILT)
signoff-step-top-masks:                     $(TOP_BUILT)
signoff-step-top-masks-test:                $(TOP_BUILT)
signoff-step-check-spares-top-test:         $(TOP_BUILT)
signoff-step-top-netlist-compare:           signoff-step-top-database
signoff-step-antenna-strict:                $(TOP_BUILT)

# The partition with its views copied into views/acq_part. Two makes in
# turn, since views makes the views in a make of its own, which under make -j
# would build the partition's stages beside part-final.
part-build:
	$(MAKE) --no-print-directory part-final
	$(MAKE) --no-print-directory views

# The top's final database and synthesised netlist, with release 1.3's base
top-database: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/synth.v

# Release 1.3's GDS first, alone in its tree, then this folder's GDS and views
top-build:
	$(MAKE) --no-print-directory base-gds
	$(MAKE) --no-print-directory BASE_BUILD=0 top-final top-views

signoff-part:
	signoff run signoff/acq_part.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/acq_part

signoff-top:
	signoff run signoff/acq_top.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/acq_top

# ------------------------------------------------------------------------------
# Record and release, after make signoff on the databases that it built
# ------------------------------------------------------------------------------
# The figures go into runs/signoff.csv, which a release compares with, so the
# record comes first and in runs of its own. The top's record leaves out drc,
# whose figure is not recorded and which takes about two hours there.
RECORD_OUT        := build/record
RELEASE_OUT       := build/release
RECORD_TOP_CHECKS := lock design bench coverage mutants gatesim size equiv rtl structure crossings frozen \
                     placement macros grid routing antenna power ir lvs corners parasitics slack clocks \
                     electrical sdc constrained exceptions rebuilt levels goals faults record
empty             :=
comma             := ,
space             := $(empty) $(empty)

.PHONY: record-part record-top release release-part release-top
record-part:
	signoff run signoff/acq_part.toml -j $(SIGNOFF_THREADS) --record --out $(RECORD_OUT)/acq_part

record-top:
	signoff run signoff/acq_top.toml -j $(SIGNOFF_THREADS) --record --only $(subst $(space),$(comma),$(strip $(RECORD_TOP_CHECKS))) \
	  --out $(RECORD_OUT)/acq_top

release:
	@failed=""; \
	for step in release-part release-top; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: both levels passed"

release-part:
	signoff run signoff/acq_part.toml -j $(SIGNOFF_THREADS) --release --out $(RELEASE_OUT)/acq_part

release-top:
	signoff run signoff/acq_top.toml -j $(SIGNOFF_THREADS) --release --out $(RELEASE_OUT)/acq_top

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Function, coverage and mutants at both levels, the partition through global placement
# with its floorplan, scan and rule checks, and each level's constraints held
# early. The groups are independent and run side by side.
CI_OUT := build/ci

.PHONY: ci ci-run ci-function-part ci-function-top ci-part ci-early ci-checks
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-run

ci-run: ci-function-part ci-function-top ci-part ci-early ci-checks pipeline-checks

ci-function-part: tables-check fourstate
	signoff run signoff/acq_part.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/acq_part

ci-function-top: tables-check
	signoff run signoff/acq_top.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/acq_top

ci-part: build/part/3_place.odb
	$(MAKE) --no-print-directory PART_RULES_DB=build/part/3_place.odb check-floorplan-part check-scan-part part-rules part-rules-test
	$(MAKE) --no-print-directory part-phases-test

ci-early: build/part/3_place.odb
	signoff run signoff/acq_part.toml -j $(CI_THREADS) --early build/part/3_place.odb
	$(MAKE) --no-print-directory build/top/placed.odb
	signoff run signoff/acq_top.toml -j $(CI_THREADS) --early build/top/synth.v

ci-checks: ci-early
	tests/checks/test_check_floorplan.sh
	tests/checks/test_check_tm2.sh
	tests/checks/test_scan_shift.sh

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make bench        bench on RTL, both levels (signoff --only lock,design,bench)"
	@echo "make fourstate    four-state reset simulation (Icarus)"
	@echo "make part-place   partition: synthesis, floorplan, grid, placement"
	@echo "make top-place    top: synthesis, floorplan, grid, placement"
	@echo "make views        partition's routed views into views/acq_part"
	@echo "make handoff      hand-off files of both levels in build/handoff, read back"
	@echo "make rules-report rules of both routed levels in build/rules/rules_report.txt"
	@echo "make signoff      both levels to GDS, sign-off and the own checks"
	@echo "make record-part, record-top  figures into runs/signoff.csv (after make signoff)"
	@echo "make release     release bars of both levels (after the record)"
	@echo "make ci           what CI runs"
