# -----------------------------------------------------------------------------
# lp.mk    Build of the low-power revision
# -----------------------------------------------------------------------------

LP_SOURCES := build/lp/src
LP_RESULTS := $(BUILD)/results/ihp-sg13g2/csd_decoder/lp
LP_REPORTS := $(BUILD)/reports/ihp-sg13g2/csd_decoder/lp
LP_LOGS    := $(BUILD)/logs/ihp-sg13g2/csd_decoder/lp
LP_PATCHES ?= eco/low_power.patch

# The revision is the flow's own variant in the same work folder. The last
# DESIGN_CONFIG and DESIGN_JSON on the command line are the ones that count.
# The revision's recorded runs used 6 threads, so that it builds beside
# release 1.0 at 8 on the same machine.
LP_NUM_CORES ?= 6

LP_ORFS = $(ORFS) FLOW_VARIANT=lp DESIGN_CONFIG=$(CURDIR)/flow/lp/config.mk \
            DESIGN_JSON=$(CURDIR)/$(LP_SOURCES)/design.json NUM_CORES=$(LP_NUM_CORES)

.PHONY: lp_sources lp_synth lp_floorplan lp_place lp_cts lp_grt lp_route lp_final lp_eco lp_fill

lp_sources: $(STAMPS)/lp_sources.done
lp_synth: $(STAMPS)/lp_synth.done
lp_floorplan: $(STAMPS)/lp_floorplan.done
lp_place: $(STAMPS)/lp_place.done
lp_cts: $(STAMPS)/lp_cts.done
lp_grt: $(STAMPS)/lp_grt.done
lp_route: $(STAMPS)/lp_route.done
lp_final: $(STAMPS)/lp_final.done
lp_eco: $(STAMPS)/lp_eco.done
lp_fill: $(STAMPS)/lp_fill.done

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# As for the release, a stage is redone when the content of its inputs
# changes. The revision's own copies take the place of the released hooks
# that they replace, and the patch list is hashed by name as well.
LP_SOURCE_INPUTS    := eco/window_check.patch eco/sources.py design.json $(RTL_FILES) $(wildcard tb/*) $(LP_PATCHES)
LP_SYNTH_INPUTS     := flow/config.mk flow/lp/config.mk
LP_FLOORPLAN_INPUTS := $(filter-out flow/floorplan.tcl,$(FLOORPLAN_INPUTS)) flow/lp/floorplan.tcl
LP_PLACE_INPUTS     := $(filter-out flow/place.tcl flow/spares.tcl,$(PLACE_INPUTS)) flow/lp/place.tcl flow/lp/spares.tcl
LP_CTS_INPUTS       := $(filter-out flow/clock_trunk.tcl flow/clock_balance.tcl,$(CTS_INPUTS)) flow/lp/cts.mk flow/lp/clock_trunk.tcl \
                       flow/lp/clock_balance.tcl
LP_ROUTE_INPUTS     := $(ROUTE_INPUTS)
LP_ECO_INPUTS       := $(filter-out flow/eco.tcl,$(ECO_INPUTS)) flow/lp/eco.tcl
LP_FILL_INPUTS      := $(FILL_INPUTS)

$(STAMPS)/lp_sources.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_SOURCE_INPUTS)) patches $(LP_PATCHES))

$(STAMPS)/lp_synth.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_SYNTH_INPUTS)))

$(STAMPS)/lp_floorplan.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_FLOORPLAN_INPUTS)))

$(STAMPS)/lp_place.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_PLACE_INPUTS)))

$(STAMPS)/lp_cts.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_CTS_INPUTS)))

$(STAMPS)/lp_route.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_ROUTE_INPUTS)))

$(STAMPS)/lp_eco.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_ECO_INPUTS)))

$(STAMPS)/lp_fill.sum: FORCE
	@$(call update,$@,$(call hash,$(LP_FILL_INPUTS)))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# Release 1.1's sources are release 1.0's with the window check patch, and
# the revision's own patches follow in order.
$(STAMPS)/lp_sources.done: $(STAMPS)/lp_sources.sum
	python3 eco/sources.py --patch eco/window_check.patch --out $(LP_SOURCES)
	for patch in $(LP_PATCHES); do \
	  patch -p1 --forward -s -d $(LP_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

$(STAMPS)/lp_synth.done: $(STAMPS)/lp_synth.sum $(STAMPS)/lp_sources.done
	$(LP_ORFS) clean_synth
	$(LP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(LP_RESULTS)/1_2_yosys.v $(LP_RESULTS)/1_synth.v
	touch $@

$(STAMPS)/lp_floorplan.done: $(STAMPS)/lp_floorplan.sum $(STAMPS)/lp_synth.done
	$(LP_ORFS) clean_floorplan
	cp flow/csd_decoder.sdc $(LP_RESULTS)/1_2_yosys.sdc
	$(LP_ORFS) do-1_synth do-floorplan
	touch $@

$(STAMPS)/lp_place.done: $(STAMPS)/lp_place.sum $(STAMPS)/lp_floorplan.done
	$(LP_ORFS) clean_place
	$(LP_ORFS) do-place
	RESULTS_DIR=$(LP_RESULTS) REPORTS_DIR=$(LP_REPORTS) IMAGE=$(BUILD)/lp_placed.png $(ROUTING_LAYERS) \
	  $(OPENROAD) flow/place_report.tcl | tee $(LP_REPORTS)/place_report.log
	touch $@

# The clock report after the tree uses placement parasitics and only informs.
$(STAMPS)/lp_cts.done: $(STAMPS)/lp_cts.sum $(STAMPS)/lp_place.done
	$(LP_ORFS) clean_cts
	$(LP_ORFS) do-cts
	-$(MAKE) --no-print-directory clock_report_cts SCRIPTS_RESULTS=$(LP_RESULTS) SCRIPTS_OUT=$(LP_REPORTS)/cts
	touch $@

# Global route alone, for judging the tree and the repair before the
# detailed route. Its clock report reads the global route's parasitics.
$(STAMPS)/lp_grt.done: $(STAMPS)/lp_route.sum $(STAMPS)/lp_cts.done
	$(LP_ORFS) clean_route
	$(LP_ORFS) do-5_1_grt
	-$(MAKE) --no-print-directory lp_clock_report_grt
	touch $@

$(STAMPS)/lp_route.done: $(STAMPS)/lp_route.sum $(STAMPS)/lp_cts.done
	$(LP_ORFS) clean_route
	$(LP_ORFS) do-route
	touch $@

# The routed database is kept as it was before the repair, so that the repair
# can be redone on it alone.
$(STAMPS)/lp_final.done: $(STAMPS)/lp_route.done
	$(LP_ORFS) clean_finish
	$(LP_ORFS) do-finish
	$(LP_ORFS) do-gds
	RESULTS_DIR=$(LP_RESULTS) REPORTS_DIR=$(LP_REPORTS) IMAGE=$(BUILD)/lp_routed.png \
	  $(OPENROAD) flow/route_report.tcl | tee $(LP_REPORTS)/route_report.log
	cp $(LP_RESULTS)/6_1_fill.odb $(LP_RESULTS)/6_1_fill_routed.odb
	cp $(LP_RESULTS)/6_1_fill.sdc $(LP_RESULTS)/6_1_fill_routed.sdc
	touch $@

# Repair on the routed block with extracted parasitics, as for the release.
$(STAMPS)/lp_eco.done: $(STAMPS)/lp_eco.sum $(STAMPS)/lp_final.done
	cp $(LP_RESULTS)/6_1_fill_routed.odb $(LP_RESULTS)/6_1_fill.odb
	cp $(LP_RESULTS)/6_1_fill_routed.sdc $(LP_RESULTS)/6_1_fill.sdc
	rm -f $(LP_RESULTS)/6_0_eco.odb
	set -a; . <(sed -n 's/^export \([A-Z_]*\) *= *\(.*\)/\1=\2/p' flow/eco.mk); set +a; \
	  $(LP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract; \
	  $(LP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lp/eco.tcl RUN_LOG_NAME_STEM=6_0_eco; \
	  test -f $(LP_RESULTS)/6_0_eco.odb; \
	  $(LP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	grep -q "^ECO after" $(LP_LOGS)/6_0_eco_route.log
	$(LP_ORFS) do-6_report do-gds
	RESULTS_DIR=$(LP_RESULTS) REPORTS_DIR=$(LP_REPORTS) IMAGE=$(BUILD)/lp_routed.png \
	  $(OPENROAD) flow/route_report.tcl | tee $(LP_REPORTS)/route_report.log
	touch $@

# Fill goes into the GDS alone, guarded as for the release.
$(STAMPS)/lp_fill.done: $(STAMPS)/lp_fill.sum $(STAMPS)/lp_eco.done
	rm -f $(LP_RESULTS)/6_final_fill.gds $(LP_RESULTS)/fill_guard_nets.txt $(LP_RESULTS)/fill_guard.txt
	FILL_GUARD_RESULTS=$(LP_RESULTS) $(OPENROAD) -log $(LP_REPORTS)/fill_guard.log flow/fill_guard.tcl > /dev/null
	FILL_GUARD_RESULTS=$(LP_RESULTS) openroad -python -exit -no_splash flow/fill_guard.py | tee -a $(LP_REPORTS)/fill_guard.log
	klayout -b -r flow/fill.py -rd input=$(LP_RESULTS)/6_final.gds -rd output=$(LP_RESULTS)/6_final_fill.gds \
	  -rd guard=$(LP_RESULTS)/fill_guard.txt | tee $(LP_REPORTS)/fill.log
	test -f $(LP_RESULTS)/6_final_fill.gds
	touch $@

# -----------------------------------------------------------------------------
# Clock report on global route parasitics
# -----------------------------------------------------------------------------

# Placement estimates read the tree's skew about twice as high as the routed
# block does, so changes to the tree are judged on the global route.
LP_GRT_DB ?= $(LP_RESULTS)/5_1_grt.odb
LP_GRT_OUT ?= $(LP_REPORTS)/grt

.PHONY: lp_clock_report_grt

lp_clock_report_grt:
	mkdir -p $(LP_GRT_OUT)
	GRT_DB=$(LP_GRT_DB) GRT_SPEF=$(LP_GRT_OUT)/5_1_grt.spef \
	  openroad -exit -no_splash -threads $(SCRIPTS_THREADS) -log $(LP_GRT_OUT)/grt_parasitics.log \
	  flow/lp/grt_parasitics.tcl > /dev/null
	$(MAKE) --no-print-directory clock_report CLOCK_DB=$(LP_GRT_DB) CLOCK_SPEF=$(LP_GRT_OUT)/5_1_grt.spef \
	  SCRIPTS_OUT=$(LP_GRT_OUT)
