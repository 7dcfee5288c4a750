# ==============================================================================
# part.mk
# Partition stages from synthesis to GDS and views
# ==============================================================================

PART_BUILD    ?= build/part
PART_STAMPS    = $(PART_BUILD)/stamps
PART_OPENROAD  = env PART_BUILD=$(PART_BUILD) PART_THREADS=$(PART_THREADS) QT_QPA_PLATFORM=offscreen \
                 openroad -no_splash -no_init -exit -threads $(PART_THREADS)
# ORFS runs serially: under a parallel make its synthesis ran Yosys twice at
# once, and one run read the other's half-written memory report (mem_dump.py)
PART_ORFS      = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/part/config.mk \
                 WORK_HOME=$(PART_BUILD) \
                 RESULTS_DIR=$(PART_BUILD) \
                 LOG_DIR=$(PART_BUILD)/logs \
                 REPORTS_DIR=$(PART_BUILD)/reports \
                 OBJECTS_DIR=$(PART_BUILD)/objects \
                 NUM_CORES=$(PART_THREADS)

# Stage script $(1) with log $(2) and environment $(3)
part_stage = $(call openroad_stage,$(PART_OPENROAD),$(1),$(PART_BUILD)/logs/$(2).log,$(3))

# Stage output $(1) by script $(2) from the stage output $(3), reading also
# the files $(4), with the environment $(5): its stamp and its rule
define part_step
$(call content_stamp,$(PART_STAMPS)/$(1).sha,$(call tcl_inputs,$(2)) $(PART_BUILD)/$(3).odb $(4),$(PART_BUILD)/$(3).odb)

$(PART_BUILD)/$(1).odb: $(PART_STAMPS)/$(1).sha
	$$(call part_stage,$(2),$(1),$(5))
endef

.PHONY: part-synth part-floorplan part-pdn part-place part-cts part-grt part-route part-eco part-final \
        part-views part-views-test part-rules part-rules-test part-phases-test part-compare part-summary part-clean

part-synth: $(PART_BUILD)/1_synth.odb
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-pdn: $(PART_BUILD)/2_pdn.odb
part-place: $(PART_BUILD)/3_place.odb
part-cts: $(PART_BUILD)/4_cts.odb
part-grt: $(PART_BUILD)/5_1_grt.odb
part-route: $(PART_BUILD)/5_2_route.odb
part-eco: $(PART_BUILD)/5_5_hold.odb
part-final: $(PART_BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------
# The stamps change only when the content of the RTL or the settings does,
# and the RTL's checksum names the RTL version in every stage's figures. They
# hash sources alone, so every build folder shares them.
PART_RTL_FILES = rtl/acq_pkg.sv rtl/acq_tables_pkg.sv \
                 rtl/common/acq_sram_512x32.sv rtl/common/acq_sram_512x64.sv \
                 rtl/common/acq_clock_gate.sv rtl/common/acq_sync.sv rtl/common/acq_reset_sync.sv \
                 $(sort $(wildcard rtl/part/*.sv))
$(eval $(call content_stamp,$(STAMPS)/part_rtl.sha,$(PART_RTL_FILES)))
$(eval $(call content_stamp,$(STAMPS)/part_synth.sha,flow/part/config.mk constraints/acq_part.func.sdc))

$(PART_BUILD)/1_synth.odb: $(STAMPS)/part_rtl.sha $(STAMPS)/part_synth.sha
	@mkdir -p $(PART_BUILD)/logs
	rm -f $(PART_BUILD)/1_*
	$(PART_ORFS) synth
	cp $(STAMPS)/part_rtl.sha $(PART_BUILD)/rtl_version.txt

# ------------------------------------------------------------------------------
# Own OpenROAD stages
# ------------------------------------------------------------------------------
# The repair stage also reads the routed stage's parasitics. A stage's report
# copies figures from earlier stages' metrics, which hold wall times; they are
# no input, so a stage that writes the same database again reruns nothing.
$(eval $(call part_step,2_floorplan,flow/part/floorplan.tcl,1_synth))
$(eval $(call part_step,2_pdn,flow/part/pdn.tcl,2_floorplan))
$(eval $(call part_step,3_place,flow/part/place.tcl,2_pdn))
$(eval $(call part_step,4_cts,flow/part/cts.tcl,3_place))
$(eval $(call part_step,5_1_grt,flow/part/global_route.tcl,4_cts))
$(eval $(call part_step,5_2_trunks,flow/part/trunk_route.tcl,5_1_grt))
$(eval $(call part_step,5_2_route,flow/part/detail_route.tcl,5_2_trunks))
$(eval $(call part_step,5_3_eco,flow/part/eco.tcl,5_2_route,$(PART_BUILD)/5_2_route_slow.spef $(PART_BUILD)/5_2_route_fast.spef))
$(eval $(call part_step,5_4_hold,flow/part/hold_fix.tcl,5_3_eco,$(PART_BUILD)/5_3_eco_slow.spef $(PART_BUILD)/5_3_eco_fast.spef,\
  HOLD_FROM=5_3_eco HOLD_TO=5_4_hold))
$(eval $(call part_step,5_5_hold,flow/part/hold_fix.tcl,5_4_hold,$(PART_BUILD)/5_4_hold_slow.spef $(PART_BUILD)/5_4_hold_fast.spef,\
  HOLD_FROM=5_4_hold HOLD_TO=5_5_hold))
$(eval $(call part_step,6_final,flow/part/final.tcl,5_5_hold))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
PART_SRAMS     = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
PART_LEFS      = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(PART_SRAMS),$(KIT_SRAM_DIR)/lef/$(sram).lef)
PART_GDS_CELLS = $(KIT_DIR)/gds/sg13g2_stdcell.gds \
                 $(foreach sram,$(PART_SRAMS),$(KIT_SRAM_DIR)/gds/$(sram).gds)

$(eval $(call gds_rules,acq_part,$(PART_BUILD),$(PART_STAMPS),$(PART_LEFS),$(PART_GDS_CELLS)))

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------
# From the routed database; PART_VIEW_SOURCE=3_place gives early views. Each
# corner's view is written in a session of its own.
PART_VIEW_SOURCE ?= 6_final
PART_VIEW_DB      = $(PART_BUILD)/$(PART_VIEW_SOURCE).odb
PART_VIEWS_OUT    = $(PART_BUILD)/acq_part.lef \
                    $(foreach corner,slow typ fast,$(PART_BUILD)/acq_part_$(corner).lib)

part-views: $(PART_VIEWS_OUT) $(PART_BUILD)/reports/views_check.rpt

$(eval $(call content_stamp,$(PART_STAMPS)/views_lef.sha,$(call tcl_inputs,flow/part/abstract.tcl) $(PART_VIEW_DB),$(PART_VIEW_DB)))
$(PART_BUILD)/acq_part.lef: $(PART_STAMPS)/views_lef.sha
	$(call part_stage,flow/part/abstract.tcl,views_lef,PART_VIEW_SOURCE=$(PART_VIEW_SOURCE))

$(eval $(call content_stamp,$(PART_STAMPS)/views_lib_%.sha,$(call tcl_inputs,flow/part/timing_view.tcl) $(PART_VIEW_DB),$(PART_VIEW_DB)))
$(PART_BUILD)/acq_part_%.lib: $(PART_STAMPS)/views_lib_%.sha
	$(call part_stage,flow/part/timing_view.tcl,views_$*,PART_CORNERS=$* PART_VIEW_SOURCE=$(PART_VIEW_SOURCE))

# The abstract, placed in each orientation that the top uses, must leave as
# many reserved Metal4 tracks clear as the partition itself does
# (the partition's own count is read whatever the verdict on the other rules)
$(eval $(call content_stamp,$(PART_STAMPS)/views_check.sha,$(PART_VIEWS_OUT) $(PART_VIEW_DB) \
  $(call tcl_inputs,flow/part/abstract_check.tcl flow/rules/report.tcl),$(PART_VIEWS_OUT)))
$(PART_BUILD)/reports/views_check.rpt: $(PART_STAMPS)/views_check.sha
	rm -f $(PART_BUILD)/reports/views_source.rules.rpt
	-RULES_DB=$(PART_VIEW_DB) RULES_REPORT=$(PART_BUILD)/reports/views_source.rules.rpt \
	  $(PART_OPENROAD) flow/rules/report.tcl > $(PART_BUILD)/logs/views_source.rules.log 2>&1
	expected=$$(awk '$$1 == "reserved_tracks_clear" {print $$2}' $(PART_BUILD)/reports/views_source.rules.rpt); \
	test -n "$$expected" || { echo "no clear-track count for $(PART_VIEW_SOURCE)"; exit 1; }; \
	echo "source $(PART_VIEW_SOURCE): $$expected reserved tracks clear" > $@.new; \
	for orientation in R0 MY; do \
	  VIEW_ORIENTATION=$$orientation $(PART_OPENROAD) flow/part/abstract_check.tcl \
	    > $(PART_BUILD)/logs/views_check_$$orientation.log 2>&1 \
	    || { tail -n 20 $(PART_BUILD)/logs/views_check_$$orientation.log; exit 1; }; \
	  RULES_DB=$(PART_BUILD)/views_check_$$orientation.odb RULES_LIBERTY=$(PART_BUILD)/acq_part_slow.lib \
	    $(PART_OPENROAD) flow/rules/report.tcl >> $(PART_BUILD)/logs/views_check_$$orientation.log 2>&1 \
	    || { tail -n 20 $(PART_BUILD)/logs/views_check_$$orientation.log; exit 1; }; \
	  found=$$(awk '$$1 == "reserved_tracks_clear" {print $$2}' $(PART_BUILD)/views_check_$$orientation.rules.rpt); \
	  echo "abstract $$orientation: $$found reserved tracks clear" >> $@.new; \
	  test "$$found" = "$$expected" || { cat $@.new; echo "FAIL abstract in $$orientation"; exit 1; }; \
	done
	mv $@.new $@
	cat $@

# The check must fail on an abstract that obstructs Metal4 whole
part-views-test: $(PART_BUILD)/reports/views_check.rpt
	PART_VIEW_SOURCE=$(PART_VIEW_SOURCE) $(PART_OPENROAD) tests/cases/abstract_damage.tcl \
	  > $(PART_BUILD)/logs/views_damaged.log 2>&1 || { tail -n 20 $(PART_BUILD)/logs/views_damaged.log; exit 1; }
	VIEW_ORIENTATION=R0 VIEW_DIR=$(PART_BUILD)/views_damaged $(PART_OPENROAD) flow/part/abstract_check.tcl \
	  >> $(PART_BUILD)/logs/views_damaged.log 2>&1 || { tail -n 20 $(PART_BUILD)/logs/views_damaged.log; exit 1; }
	RULES_DB=$(PART_BUILD)/views_damaged/views_check_R0.odb RULES_LIBERTY=$(PART_BUILD)/acq_part_slow.lib \
	  $(PART_OPENROAD) flow/rules/report.tcl >> $(PART_BUILD)/logs/views_damaged.log 2>&1 \
	  || { tail -n 20 $(PART_BUILD)/logs/views_damaged.log; exit 1; }
	expected=$$(awk '$$1 == "source" {print $$3}' $(PART_BUILD)/reports/views_check.rpt); \
	found=$$(awk '$$1 == "reserved_tracks_clear" {print $$2}' $(PART_BUILD)/views_damaged/views_check_R0.rules.rpt); \
	echo "damaged abstract: $$found reserved tracks clear, partition $$expected"; \
	test -n "$$found" && test "$$found" != "$$expected"

# ------------------------------------------------------------------------------
# Manufacturability rules report
# ------------------------------------------------------------------------------
PART_RULES_DB ?= $(PART_BUILD)/6_final.odb

part-rules: $(PART_RULES_DB:.odb=.rules.rpt)

$(eval $(call content_stamp,$(PART_STAMPS)/rules_%.sha,$(call tcl_inputs,flow/rules/report.tcl) $(PART_BUILD)/%.odb,$(PART_BUILD)/%.odb))
$(PART_BUILD)/%.rules.rpt: $(PART_STAMPS)/rules_%.sha
	$(call rules_report,$(PART_BUILD)/$*.odb,$@,$(PART_BUILD)/logs/$*.rules.log,$(PART_OPENROAD))

# The report must fail on a copy damaged against each rule
part-rules-test: $(PART_BUILD)/3_place.odb
	$(PART_OPENROAD) tests/cases/rules_damage.tcl > $(PART_BUILD)/logs/rules_damage.log 2>&1 \
	  || { tail -n 40 $(PART_BUILD)/logs/rules_damage.log; exit 1; }
	if RULES_DB=$(PART_BUILD)/rules_damaged.odb $(PART_OPENROAD) flow/rules/report.tcl \
	  > $(PART_BUILD)/logs/rules_damaged.log 2>&1; \
	then echo "rules report passed a damaged database"; exit 1; fi
	for failure in "signal wire on reserved" "supply metal on reserved" "metal fill on reserved" \
	  "clock trunk wire below Metal4" "padded clearances broken"; do \
	  grep -q "^FAIL .*$$failure" $(PART_BUILD)/logs/rules_damaged.log \
	    || { echo "rules report missed: $$failure"; exit 1; }; \
	done
	grep "^FAIL" $(PART_BUILD)/logs/rules_damaged.log

# The tree stage's clock pin phase check must fail once a trunk cell sits at
# a blocked phase
part-phases-test: $(PART_BUILD)/4_cts.odb
	PHASES_DB=$(PART_BUILD)/4_cts.odb $(PART_OPENROAD) tests/cases/clock_pin_phases_damage.tcl \
	  > $(PART_BUILD)/logs/clock_pin_phases_damage.log 2>&1 \
	  || { tail -n 40 $(PART_BUILD)/logs/clock_pin_phases_damage.log; exit 1; }
	grep "^FAIL\|^caught" $(PART_BUILD)/logs/clock_pin_phases_damage.log

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
part-compare: $(PART_BUILD)/reports/place_vs_route.rpt

# The figures are compared whatever the rules' verdict, which they show
$(eval $(call content_stamp,$(PART_STAMPS)/place_vs_route.sha,flow/part/compare.tcl $(PART_BUILD)/3_place.odb \
  $(PART_BUILD)/6_final.odb,$(PART_BUILD)/3_place.odb $(PART_BUILD)/6_final.odb))
$(PART_BUILD)/reports/place_vs_route.rpt: $(PART_STAMPS)/place_vs_route.sha
	-$(MAKE) --no-print-directory $(PART_BUILD)/3_place.rules.rpt $(PART_BUILD)/6_final.rules.rpt
	PART_BUILD=$(PART_BUILD) tclsh flow/part/compare.tcl

# One line a stage from each stage's figures
PART_STAGES = 3_place 4_cts_tree 4_cts 5_1_grt 5_2_route 5_3_eco 5_4_hold 5_5_hold 6_final
part-summary:
	PART_BUILD=$(PART_BUILD) PART_STAGES="$(PART_STAGES)" tclsh flow/part/summary.tcl

part-clean:
	rm -rf $(PART_BUILD)/1_* $(PART_BUILD)/2_* $(PART_BUILD)/3_* $(PART_BUILD)/4_* $(PART_BUILD)/5_* \
	  $(PART_BUILD)/6_* $(PART_BUILD)/acq_part* $(PART_BUILD)/views_check_* $(PART_BUILD)/views_damaged $(PART_BUILD)/rules_damaged.* \
	  $(PART_BUILD)/rtl_version.txt $(PART_BUILD)/clock_period.txt $(PART_BUILD)/mem.json \
	  $(PART_BUILD)/logs $(PART_BUILD)/reports $(PART_BUILD)/objects $(PART_BUILD)/stamps
