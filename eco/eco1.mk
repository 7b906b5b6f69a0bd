# -----------------------------------------------------------------------------
# eco1.mk    Window check ECO on release 1.0
# -----------------------------------------------------------------------------

ECO1_SOURCES := build/eco1/src
ECO1_RESULTS := $(BUILD)/results/ihp-sg13g2/csd_decoder/eco1
ECO1_REPORTS := $(BUILD)/reports/ihp-sg13g2/csd_decoder/eco1
ECO1_SIGNOFF ?= signoff/csd_decoder_eco1.toml

# The flow's own variant, which reads the patched design file for synthesis.
# The last DESIGN_JSON on the command line is the one that counts.
ECO1_LAYOUT_ORFS = $(ORFS) FLOW_VARIANT=eco1
ECO1_ORFS        = $(ECO1_LAYOUT_ORFS) DESIGN_JSON=$(CURDIR)/$(ECO1_SOURCES)/design.json

.PHONY: eco1_sources eco1_synth

eco1_sources: $(STAMPS)/eco1_sources.done
eco1_synth: $(STAMPS)/eco1_synth.done

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

ECO1_SOURCE_INPUTS := eco/window_check.patch eco/sources.py design.json $(RTL_FILES) $(wildcard tb/*)

$(STAMPS)/eco1_sources.sum: FORCE
	@$(call update,$@,$(call hash,$(ECO1_SOURCE_INPUTS)))

$(STAMPS)/eco1_sources.done: $(STAMPS)/eco1_sources.sum
	python3 eco/sources.py --patch eco/window_check.patch --out $(ECO1_SOURCES)
	touch $@

# The patched RTL is synthesized as the release was. Sign-off's equivalence
# compares the changed layout with this netlist.
$(STAMPS)/eco1_synth.done: $(STAMPS)/eco1_sources.done $(STAMPS)/synth.sum
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_synth.v
	touch $@

# -----------------------------------------------------------------------------
# Layout change
# -----------------------------------------------------------------------------

# The change starts from release 1.0's signed-off database and is routed in
# two sessions, since the router takes its guides from the database only in
# a session without global routes. A route that breaks the antenna rule on
# a changed net is done again with spare gate area added at the broken gate,
# in three rounds at most.
ECO1_INPUTS := eco/window_check.tcl eco/window_route.tcl eco/held_wires.tcl eco/net_changes.py \
               flow/eco_timing.tcl flow/parasitics.tcl

.PHONY: eco1

eco1: $(STAMPS)/eco1.done

$(STAMPS)/eco1.sum: FORCE
	@$(call update,$@,$(call hash,$(ECO1_INPUTS)))

$(STAMPS)/eco1.done: $(STAMPS)/eco1.sum $(STAMPS)/eco.done
	mkdir -p $(ECO1_RESULTS)
	rm -f $(ECO1_RESULTS)/6_1_logic.odb $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_final.*
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/6_1_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_start.sdc
	rm -f $(ECO1_RESULTS)/window_antennas*.txt
	for round in 1 2 3; do \
	  WINDOW_ANTENNAS=$(CURDIR)/$(ECO1_RESULTS)/window_antennas.txt \
	    $(ECO1_LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/window_check.tcl RUN_LOG_NAME_STEM=6_1_window_check_$$round; \
	  test -f $(ECO1_RESULTS)/6_1_logic.odb; \
	  $(ECO1_LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/window_route.tcl RUN_LOG_NAME_STEM=6_1_window_route_$$round; \
	  if [ -f $(ECO1_RESULTS)/6_1_fill.odb ]; then break; fi; \
	  cat $(ECO1_RESULTS)/window_antennas_round.txt >> $(ECO1_RESULTS)/window_antennas.txt; \
	  rm $(ECO1_RESULTS)/window_antennas_round.txt $(ECO1_RESULTS)/6_1_logic.odb; \
	done
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_LAYOUT_ORFS) do-6_report do-gds
	touch $@

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The fill guard is listed again on the changed block, and the fill stage
# fills the changed GDS in full. fill_patch.py then keeps release 1.0's fill
# wherever the routing and the guard are unchanged, and takes the new fill
# only near the changed wires.
ECO1_FILL_INPUTS := eco/fill_patch.py $(FILL_INPUTS)

$(STAMPS)/eco1_fill.sum: FORCE
	@$(call update,$@,$(call hash,$(ECO1_FILL_INPUTS)))

$(STAMPS)/eco1_fill.done: $(STAMPS)/eco1_fill.sum $(STAMPS)/eco1.done $(STAMPS)/fill.done
	mkdir -p $(ECO1_REPORTS)
	rm -f $(ECO1_RESULTS)/6_final_fill.gds $(ECO1_RESULTS)/6_final_refill.gds $(ECO1_RESULTS)/fill_guard*.txt
	FILL_GUARD_RESULTS=$(ECO1_RESULTS) $(OPENROAD) -log $(ECO1_REPORTS)/fill_guard.log flow/fill_guard.tcl > /dev/null
	FILL_GUARD_RESULTS=$(ECO1_RESULTS) openroad -python -exit -no_splash flow/fill_guard.py | tee -a $(ECO1_REPORTS)/fill_guard.log
	klayout -b -r flow/fill.py -rd input=$(ECO1_RESULTS)/6_final.gds -rd output=$(ECO1_RESULTS)/6_final_refill.gds \
	  -rd guard=$(ECO1_RESULTS)/fill_guard.txt | tee $(ECO1_REPORTS)/refill.log
	klayout -b -r eco/fill_patch.py -rd released=$(RESULTS)/6_final_fill.gds -rd before=$(RESULTS)/6_final.gds \
	  -rd after=$(ECO1_RESULTS)/6_final.gds -rd refilled=$(ECO1_RESULTS)/6_final_refill.gds \
	  -rd old_guard=$(RESULTS)/fill_guard.txt -rd new_guard=$(ECO1_RESULTS)/fill_guard.txt \
	  -rd output=$(ECO1_RESULTS)/6_final_fill.gds | tee $(ECO1_REPORTS)/fill_patch.log
	test -f $(ECO1_RESULTS)/6_final_fill.gds
	touch $@

.PHONY: eco1_fill

eco1_fill: $(STAMPS)/eco1_fill.done

# -----------------------------------------------------------------------------
# Scripts on the changed block
# -----------------------------------------------------------------------------

# The project's scripts read the changed block, its sign-off run and the
# patched RTL. The scan order comes from release 1.0's placement, which the
# change keeps.
ECO1_SCRIPTS_OUT := build/scripts_eco1

.PHONY: eco1_script_checks

eco1_script_checks:
	status=0; \
	$(MAKE) --no-print-directory -k script_checks SCRIPTS_RESULTS=$(ECO1_RESULTS) SCRIPTS_OUT=$(ECO1_SCRIPTS_OUT) \
	  MARGIN_SIGNOFF=build/signoff/csd_decoder_eco1 DENSITY_CONFIG=$(ECO1_SIGNOFF) \
	  FOUR_STATE_DESIGN=$(ECO1_SOURCES)/design.json SCAN_ORDER_DB=$(PLACED) || status=1; \
	PLACED_ODB=$(ECO1_RESULTS)/6_final.odb FLOW_CONFIG="$(FLOORPLAN_CONFIG)" \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status
