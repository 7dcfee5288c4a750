# ==============================================================================
# top.mk
# Top-level stages of acq_top from synthesis to GDS
# ==============================================================================

TOP_BUILD     ?= build/top
TOP_STAMPS     = $(TOP_BUILD)/stamps
PART_VIEWS    ?= views/acq_part
TOP_OPENROAD   = env TOP_BUILD=$(TOP_BUILD) PART_VIEWS=$(PART_VIEWS) QT_QPA_PLATFORM=offscreen \
                 openroad -no_splash -no_init -exit -threads $(TOP_THREADS)
# ORFS runs serially, as for the partition
TOP_ORFS       = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/top/config.mk) \
                 WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
                 PART_VIEWS=$(abspath $(PART_VIEWS)) \
                 NUM_CORES=$(TOP_THREADS)
TOP_RESULTS    = $(TOP_BUILD)/orfs/results/ihp-sg13g2/acq_top/base

# Stage script $(1) with log $(2) and environment $(3)
top_stage = $(call openroad_stage,$(TOP_OPENROAD),$(1),$(TOP_BUILD)/logs/$(2).log,$(3))

# The partition's views as its own flow left them. They are hashed but no
# prerequisite, so a top run never starts the partition's stages. Every stage
# reads the slow and fast Liberty (flow/top/load.tcl), the floorplan the
# abstract too.
TOP_VIEWS        = $(PART_VIEWS)/acq_part.lef \
                   $(PART_VIEWS)/acq_part_slow.lib \
                   $(PART_VIEWS)/acq_part_fast.lib
TOP_VIEW_LIBERTY = $(PART_VIEWS)/acq_part_slow.lib $(PART_VIEWS)/acq_part_fast.lib

# Stage output $(1) by script $(2) with log $(3), after the upstream files
# $(4), reading also the files $(5), with environment $(6): its stamp and rule
define top_step
$(call content_stamp,$(TOP_STAMPS)/$(3).sha,$(call tcl_inputs,$(2)) $(4) $(5) $(TOP_VIEW_LIBERTY),$(4))

$(1): $(TOP_STAMPS)/$(3).sha
	$$(call top_stage,$(2),$(3),$(6))
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-congestion top-cts top-grt top-route top-eco top-final top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-congestion: $(TOP_BUILD)/reports/congestion.rpt
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco3.odb
top-final: $(TOP_BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Synthesis (ORFS), partitions as hard macros
# ------------------------------------------------------------------------------
# The partitions are black boxes declared by their Liberty view. The stamps
# change only when the content of the RTL, the settings or the views does,
# and hash sources alone, so every build folder shares them.
TOP_RTL_FILES = rtl/acq_pkg.sv rtl/acq_tables_pkg.sv \
                $(sort $(wildcard rtl/common/*.sv)) \
                $(sort $(wildcard rtl/top/*.sv))
$(eval $(call content_stamp,$(STAMPS)/top_rtl.sha,$(TOP_RTL_FILES)))
$(eval $(call content_stamp,$(STAMPS)/top_synth.sha,flow/top/config.mk flow/top/synth_keep.tcl constraints/acq_top.func.sdc))
$(eval $(call content_stamp,$(STAMPS)/top_views.sha,$(TOP_VIEWS)))

$(TOP_BUILD)/synth.v: $(STAMPS)/top_rtl.sha $(STAMPS)/top_synth.sha $(STAMPS)/top_views.sha
	@mkdir -p $(TOP_BUILD)/logs
	rm -rf $(TOP_RESULTS)
	$(TIME) $(TOP_ORFS) synth > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/ihp-sg13g2/acq_top/base/synth_stat.txt $(TOP_BUILD)/logs/synth_stat.txt
	cp $(STAMPS)/top_rtl.sha $(TOP_BUILD)/rtl_version.txt

# ------------------------------------------------------------------------------
# Own OpenROAD stages
# ------------------------------------------------------------------------------
$(eval $(call top_step,$(TOP_BUILD)/floorplan.odb,flow/top/floorplan.tcl,floorplan,$(TOP_BUILD)/synth.v,\
  $(PART_VIEWS)/acq_part.lef))
$(eval $(call top_step,$(TOP_BUILD)/pdn.odb,flow/top/pdn.tcl,pdn,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_step,$(TOP_BUILD)/placed.odb,flow/top/place.tcl,place,$(TOP_BUILD)/pdn.odb))

# Global routing of a copy, to judge the buses past the notch before the tree
$(eval $(call top_step,$(TOP_BUILD)/reports/congestion.rpt,flow/top/congestion.tcl,congestion,$(TOP_BUILD)/placed.odb))

$(eval $(call top_step,$(TOP_BUILD)/cts.odb,flow/top/cts.tcl,cts,$(TOP_BUILD)/placed.odb))
$(eval $(call top_step,$(TOP_BUILD)/spare_clock.odb,flow/top/spare_clock.tcl,spare_clock,$(TOP_BUILD)/cts.odb))
$(eval $(call top_step,$(TOP_BUILD)/grt.odb,flow/top/global_route.tcl,grt,$(TOP_BUILD)/spare_clock.odb))
$(eval $(call top_step,$(TOP_BUILD)/trunks.odb,flow/top/trunk_route.tcl,trunks,$(TOP_BUILD)/grt.odb))
$(eval $(call top_step,$(TOP_BUILD)/route.odb,flow/top/detail_route.tcl,route,$(TOP_BUILD)/trunks.odb))

# Three repair rounds on extracted parasitics, each with an extraction
# session of its own, since extraction drops the router's patches from its
# database
$(eval $(call content_stamp,$(TOP_STAMPS)/extract_%.sha,$(call tcl_inputs,flow/top/extract.tcl) $(TOP_BUILD)/%.odb \
  $(TOP_VIEW_LIBERTY),$(TOP_BUILD)/%.odb))
$(TOP_BUILD)/%_slow.spef: $(TOP_STAMPS)/extract_%.sha
	$(call top_stage,flow/top/extract.tcl,extract_$*,TOP_EXTRACT=$*)

TOP_ECO_SOURCE = $(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1)_fast.spef
$(eval $(call top_step,$(TOP_BUILD)/eco1.odb,flow/top/eco.tcl,eco1,$(TOP_BUILD)/route_slow.spef,\
  $(call TOP_ECO_SOURCE,route),TOP_ECO_FROM=route TOP_ECO_TO=eco1))
$(eval $(call top_step,$(TOP_BUILD)/eco2.odb,flow/top/eco.tcl,eco2,$(TOP_BUILD)/eco1_slow.spef,\
  $(call TOP_ECO_SOURCE,eco1),TOP_ECO_FROM=eco1 TOP_ECO_TO=eco2))
$(eval $(call top_step,$(TOP_BUILD)/eco3.odb,flow/top/eco.tcl,eco3,$(TOP_BUILD)/eco2_slow.spef,\
  $(call TOP_ECO_SOURCE,eco2),TOP_ECO_FROM=eco2 TOP_ECO_TO=eco3))

# Trunks that the rounds took below Metal4 routed again alone, then in a
# session of its own the signal wires that stood in their way
$(eval $(call top_step,$(TOP_BUILD)/trunk_repair.odb,flow/top/trunk_repair.tcl,trunk_repair,$(TOP_BUILD)/eco3.odb))
$(eval $(call top_step,$(TOP_BUILD)/trunk_signals.odb,flow/top/trunk_signals.tcl,trunk_signals,$(TOP_BUILD)/trunk_repair.odb))

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
# Release 1.4 is a metal-only change on release 1.3's routed top
# (TOP_FLOW = metal_eco). TOP_FLOW = full ends this commit's own stages in the
# final database instead, for a release that may change base layers.
TOP_FLOW ?= metal_eco

ifeq ($(TOP_FLOW),metal_eco)
$(eval $(call top_step,$(TOP_BUILD)/6_final.odb,flow/top/final.tcl,6_final,$(TOP_BUILD)/metal_eco.odb,,\
  TOP_FINAL_FROM=metal_eco))
else ifeq ($(TOP_FLOW),full)
$(eval $(call top_step,$(TOP_BUILD)/6_final.odb,flow/top/final.tcl,6_final,$(TOP_BUILD)/trunk_signals.odb))
else
$(error TOP_FLOW is metal_eco or full, not $(TOP_FLOW))
endif

# ------------------------------------------------------------------------------
# Release 1.3's top, the base of the metal-only change
# ------------------------------------------------------------------------------
# Release 1.3's own commit builds it, with its RTL, flow and repair rounds,
# in a tree of its own under build/base, from the partition of this build
# folder, whose files equal release 1.3's. A clone without that commit
# (a shallow one) stops here.
BASE_COMMIT := edc6b21c23e701d86c68b570cb2aa1702d93effc
BASE_TREE   := build/base
BASE_TOP    := $(BASE_TREE)/build/top
BASE_MAKE    = $(MAKE) --no-print-directory -C $(BASE_TREE) PART_BUILD=$(abspath $(PART_BUILD))

# Release 1.3's tree keeps its own stamps, which are not safe against two
# makes at once, so only the targets base-database and base-gds enter it.
# BASE_BUILD = 0 reads its files as they stand: make signoff's steps after
# the build pass it.
BASE_BUILD ?= 1
BASE_FIRST  = $(if $(filter 0,$(BASE_BUILD)),,base-database)

.PHONY: base-tree base-database base-gds
base-tree:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "base: this clone lacks release 1.3's commit $(BASE_COMMIT); clone the full history"; exit 1; }
	@if [ "$$(cat $(BASE_TREE)/.base_commit 2>/dev/null)" != $(BASE_COMMIT) ]; then \
	  echo "base: release 1.3's tree from $(BASE_COMMIT)"; \
	  rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) \
	  && echo $(BASE_COMMIT) > $(BASE_TREE)/.base_commit; \
	fi

base-database: base-tree
	+$(BASE_MAKE) build/top/6_final.odb

# The base's GDS merges this folder's partition GDS, which must exist
base-gds: base-tree
	+$(BASE_MAKE) build/top/6_final.gds

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------
# The patch (TOP_ECO_PATCH) rewires spare cells of release 1.3's final
# database, which the stage reads as its start
TOP_ECO_PATCH = flow/top/metal_eco_1_4.tcl

# The edits, then the routing with every other net held, then the checks
$(eval $(call content_stamp,$(TOP_STAMPS)/metal_eco.sha,$(call tcl_inputs,flow/top/metal_eco.tcl) $(TOP_ECO_PATCH) \
  flow/top/metal_eco_route.py $(call tcl_inputs,flow/top/metal_eco_check.tcl) \
  $(BASE_TOP)/6_final.odb $(TOP_VIEW_LIBERTY),$(BASE_FIRST)))
$(TOP_BUILD)/metal_eco.odb: $(TOP_STAMPS)/metal_eco.sha
	$(call top_stage,flow/top/metal_eco.tcl,metal_eco_edit,TOP_ECO_BASE=$(BASE_TOP)/6_final.odb TOP_ECO_PATCH=$(TOP_ECO_PATCH))
	rm -rf $(TOP_BUILD)/metal_eco_scratch
	env TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) PART_VIEWS=$(PART_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -python -no_splash -exit -threads $(TOP_THREADS) flow/top/metal_eco_route.py \
	  > $(TOP_BUILD)/logs/metal_eco_route.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/metal_eco_route.log; exit 1; }
	$(call top_stage,flow/top/metal_eco_check.tcl,metal_eco)

# Changed registers and their new logic, between release 1.3's synthesised
# netlist and this commit's, down to nets of release 1.3's final database
TOP_NETLIST_DB = env NETLIST=$(1) NETLIST_DB=$(2) PART_VIEWS=$(PART_VIEWS) \
                 openroad -no_splash -no_init -exit scripts/eco/netlist_db.tcl > $(2).log 2>&1 \
                 || { tail -n 20 $(2).log; exit 1; }

$(eval $(call content_stamp,$(TOP_STAMPS)/netlist_compare.sha,scripts/eco/compare_netlists.py scripts/eco/netlist_db.tcl \
  $(BASE_TOP)/synth.v $(TOP_BUILD)/synth.v $(BASE_TOP)/6_final.odb,$(BASE_FIRST) $(TOP_BUILD)/synth.v))

.PHONY: top-netlist-compare
top-netlist-compare: $(TOP_BUILD)/reports/netlist_compare.rpt

$(TOP_BUILD)/reports/netlist_compare.rpt: $(TOP_STAMPS)/netlist_compare.sha
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/compare
	$(call TOP_NETLIST_DB,$(BASE_TOP)/synth.v,$(TOP_BUILD)/compare/base_synth.odb)
	$(call TOP_NETLIST_DB,$(TOP_BUILD)/synth.v,$(TOP_BUILD)/compare/synth.odb)
	openroad -python -no_splash -exit scripts/eco/compare_netlists.py $(TOP_BUILD)/compare/base_synth.odb \
	  $(TOP_BUILD)/compare/synth.odb --target $(BASE_TOP)/6_final.odb \
	  --liberty $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# As for the partition, with the partition's own GDS among the inputs, hashed
# but not made here. The partition's GDS brings its own copies of the kit's
# cells, which the merge adds to the same cells.
TOP_SRAM       = RM_IHPSG13_1P_512x16_c2_bm_bist
TOP_LEFS       = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                 $(KIT_SRAM_DIR)/lef/$(TOP_SRAM).lef $(PART_VIEWS)/acq_part.lef
TOP_GDS_CELLS  = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(KIT_SRAM_DIR)/gds/$(TOP_SRAM).gds $(PART_BUILD)/6_final.gds

$(eval $(call gds_rules,acq_top,$(TOP_BUILD),$(TOP_STAMPS),$(TOP_LEFS),$(TOP_GDS_CELLS)))

# ------------------------------------------------------------------------------
# Views of the top
# ------------------------------------------------------------------------------
# The abstract with its L outline, and a timing view a corner, each corner in
# a session of its own, which reads the partition's view of that corner alone
TOP_VIEWS_OUT = $(TOP_BUILD)/acq_top.lef $(foreach corner,slow typ fast,$(TOP_BUILD)/acq_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS_OUT)

$(eval $(call top_step,$(TOP_BUILD)/acq_top.lef,flow/top/abstract.tcl,views_lef,$(TOP_BUILD)/6_final.odb))

$(eval $(call content_stamp,$(TOP_STAMPS)/views_lib_%.sha,$(call tcl_inputs,flow/top/timing_view.tcl) \
  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_%.spef $(PART_VIEWS)/acq_part_%.lib,$(TOP_BUILD)/6_final.odb))
$(TOP_BUILD)/acq_top_%.lib: $(TOP_STAMPS)/views_lib_%.sha
	$(call top_stage,flow/top/timing_view.tcl,views_$*,TOP_CORNERS=$*)

# ------------------------------------------------------------------------------
# Manufacturability rules report
# ------------------------------------------------------------------------------
# As for the partition; a failing report is kept beside the target as .failed
TOP_RULES_DB  ?= $(TOP_BUILD)/6_final.odb
TOP_RULES_ENV  = RULES_LIBERTY=$(PART_VIEWS)/acq_part_slow.lib

.PHONY: top-rules
top-rules: $(TOP_RULES_DB:.odb=.rules.rpt)

$(eval $(call content_stamp,$(TOP_STAMPS)/rules_%.sha,$(call tcl_inputs,flow/rules/report.tcl) $(TOP_BUILD)/%.odb \
  $(PART_VIEWS)/acq_part_slow.lib,$(TOP_BUILD)/%.odb))
$(TOP_BUILD)/%.rules.rpt: $(TOP_STAMPS)/rules_%.sha
	$(call rules_report,$(TOP_BUILD)/$*.odb,$@,$(TOP_BUILD)/logs/$*.rules.log,$(TOP_OPENROAD),$(TOP_RULES_ENV))

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/6_final.* \
	       $(TOP_BUILD)/synth.v $(TOP_BUILD)/rtl_version.txt $(TOP_BUILD)/stamps
