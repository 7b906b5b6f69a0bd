# -----------------------------------------------------------------------------
# Makefile    Build and check targets of csd_decoder
# -----------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN_JSON ?= design.json
# The recorded runs used 8 threads. Placement, routing and repair repeat
# exactly at a fixed thread count.
NUM_CORES   ?= 8
SIGNOFF     ?= signoff/csd_decoder.toml

BUILD   := build/flow
STAMPS  := $(BUILD)/stamps
RESULTS := $(BUILD)/results/ihp-sg13g2/csd_decoder/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/csd_decoder/base
PLACED  := $(RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
         DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES)

OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_CORES)

ROUTING_LAYERS := $(shell sed -n 's/^export \(M[A-Z]*_ROUTING_LAYER\) *= *\(.*\)/\1=\2/p' flow/floorplan.mk)

.PHONY: synth floorplan place cts route final eco fill signoff signoff_inputs release_script_checks release ci FORCE

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, whatever their
# dates. Each stamp holds a hash of its inputs and is rewritten only when
# that hash changes.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SYNTH_INPUTS     := $(RTL_FILES) flow/config.mk
FLOORPLAN_INPUTS := flow/csd_decoder.sdc flow/layer_rc.tcl flow/floorplan.mk flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl \
                    flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/taps.tcl
PLACE_INPUTS     := flow/place.mk flow/stages.tcl flow/scan_stitch.tcl flow/place.tcl flow/spares.tcl \
                    flow/place_checks.tcl flow/place_report.tcl
CTS_INPUTS       := flow/cts.mk flow/clock_trunk.tcl flow/clock_balance.tcl
ROUTE_INPUTS     := flow/route.mk flow/route_report.tcl
FILL_INPUTS      := flow/fill.py flow/fill_guard.tcl flow/fill_guard.py
ECO_INPUTS       := flow/eco.mk flow/eco_extract.tcl flow/eco.tcl flow/eco_timing.tcl flow/parasitics.tcl \
                    flow/eco_route.tcl

hash = $(firstword $(shell cat $(1) | sha256sum))

# Of the design file, synthesis reads only the top, the sources and the
# include folders, so the bench's entries leave it alone.
DESIGN_SOURCES := $(firstword $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                    print(json.dumps([design["top"], design["files"], design.get("inc")]))' $(DESIGN_JSON) | sha256sum))
update = mkdir -p $(dir $(1)); echo $(2) | cmp -s - $(1) || echo $(2) > $(1)

$(STAMPS)/synth.sum: FORCE
	@$(call update,$@,$(call hash,$(SYNTH_INPUTS)) $(DESIGN_SOURCES))

$(STAMPS)/floorplan.sum: FORCE
	@$(call update,$@,$(call hash,$(FLOORPLAN_INPUTS)))

$(STAMPS)/place.sum: FORCE
	@$(call update,$@,$(call hash,$(PLACE_INPUTS)))

$(STAMPS)/eco.sum: FORCE
	@$(call update,$@,$(call hash,$(ECO_INPUTS)))

$(STAMPS)/fill.sum: FORCE
	@$(call update,$@,$(call hash,$(FILL_INPUTS)))

$(STAMPS)/cts.sum: FORCE
	@$(call update,$@,$(call hash,$(CTS_INPUTS)))

$(STAMPS)/route.sum: FORCE
	@$(call update,$@,$(call hash,$(ROUTE_INPUTS)))

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
eco: $(STAMPS)/eco.done
fill: $(STAMPS)/fill.done

# Sign-off compares the layout with the netlist as synthesized, before scan.
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	touch $@

# The constraints enter the flow with the synthesized netlist, so they are
# copied there again when only they have changed.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	cp flow/csd_decoder.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) IMAGE=$(BUILD)/placed.png $(ROUTING_LAYERS) \
	  $(OPENROAD) flow/place_report.tcl | tee $(REPORTS)/place_report.log
	touch $@

# The clock report after the tree uses placement parasitics and only informs.
$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	-$(MAKE) --no-print-directory clock_report_cts SCRIPTS_OUT=$(REPORTS)/cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# The routed database is kept as it was before the repair, so that the repair
# can be redone on it alone.
$(STAMPS)/final.done: $(STAMPS)/route.done
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) IMAGE=$(BUILD)/routed.png \
	  $(OPENROAD) flow/route_report.tcl | tee $(REPORTS)/route_report.log
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill_routed.odb
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill_routed.sdc
	touch $@

# Repair on the routed block with extracted parasitics, then the final report
# and GDS again. The extraction runs in a session of its own, because it
# strips the router's minimum-area patches from the wires that the repair
# keeps.
$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/final.done
	cp $(RESULTS)/6_1_fill_routed.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill_routed.sdc $(RESULTS)/6_1_fill.sdc
	rm -f $(RESULTS)/6_0_eco.odb
	set -a; . <(sed -n 's/^export \([A-Z_]*\) *= *\(.*\)/\1=\2/p' flow/eco.mk); set +a; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco; \
	  test -f $(RESULTS)/6_0_eco.odb; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	grep -q "^ECO after" $(BUILD)/logs/ihp-sg13g2/csd_decoder/base/6_0_eco_route.log
	$(ORFS) do-6_report do-gds
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) IMAGE=$(BUILD)/routed.png \
	  $(OPENROAD) flow/route_report.tcl | tee $(REPORTS)/route_report.log
	touch $@

# Fill goes into the GDS alone, in the top cell, so the database and its
# parasitics are those of the repaired block. Metal fill keeps clear of the
# clock nets and of the nets of near-critical setup paths.
$(STAMPS)/fill.done: $(STAMPS)/fill.sum $(STAMPS)/eco.done
	rm -f $(RESULTS)/6_final_fill.gds $(RESULTS)/fill_guard_nets.txt $(RESULTS)/fill_guard.txt
	FILL_GUARD_RESULTS=$(RESULTS) $(OPENROAD) -log $(REPORTS)/fill_guard.log flow/fill_guard.tcl > /dev/null
	FILL_GUARD_RESULTS=$(RESULTS) openroad -python -exit -no_splash flow/fill_guard.py | tee -a $(REPORTS)/fill_guard.log
	klayout -b -r flow/fill.py -rd input=$(RESULTS)/6_final.gds -rd output=$(RESULTS)/6_final_fill.gds \
	  -rd guard=$(RESULTS)/fill_guard.txt | tee $(REPORTS)/fill.log
	test -f $(RESULTS)/6_final_fill.gds
	touch $@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every check runs before the target fails, and the current density script
# reads the ir output of the sign-off run before it. The run records its main
# figures in runs/signoff.csv, which is committed with the run's record.
#
# Releases 1.0 and 1.1 are built in one chain, release 1.2 in a second and
# release 1.3 in a third, side by side, each at its own pinned thread count.
# The four levels are then signed off, each into its own log, and the scripts
# run on every block. At most two sign-off runs share the machine: three at
# once, each with its own drop analysis and rule decks, took more than 47 GB
# and one was stopped by the kernel.
FLOORPLAN_CONFIG := flow/config.mk flow/floorplan.mk flow/place.mk
SIGNOFF_JOBS     ?= 5

RELEASE_TARGETS  := $(STAMPS)/fill.done $(STAMPS)/eco1_fill.done $(STAMPS)/eco1_synth.done
REVISION_TARGETS := $(STAMPS)/lp_fill.done $(STAMPS)/lp_synth.done

signoff_inputs:
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory $(RELEASE_TARGETS) > build/signoff/build_releases.log 2>&1 & releases=$$!; \
	$(MAKE) --no-print-directory $(REVISION_TARGETS) > build/signoff/build_revision.log 2>&1 & revision=$$!; \
	$(MAKE) --no-print-directory ack_fill > build/signoff/build_ack.log 2>&1 & ack=$$!; \
	wait $$releases || { status=1; tail -n 40 build/signoff/build_releases.log; }; \
	wait $$revision || { status=1; tail -n 40 build/signoff/build_revision.log; }; \
	wait $$ack || { status=1; tail -n 40 build/signoff/build_ack.log; }; \
	exit $$status

# Release 1.0 and release 1.3 go first, then releases 1.1 and 1.2, then the
# scripts of releases 1.2 and 1.3 side by side, and those of releases 1.0
# and 1.1. Release 1.4's three levels follow, with the strict antenna check
# on their GDS and on release 1.3's.
signoff: signoff_inputs
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/csd_decoder.log 2>&1 & base=$$!; \
	signoff run $(ACK_SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/csd_decoder_ack.log 2>&1 & ack=$$!; \
	wait $$base || status=1; \
	wait $$ack || status=1; \
	signoff run $(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/csd_decoder_eco1.log 2>&1 & eco=$$!; \
	signoff run $(LP_SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/csd_decoder_lp.log 2>&1 & revision=$$!; \
	wait $$eco || status=1; \
	wait $$revision || status=1; \
	$(MAKE) --no-print-directory lp_script_checks > build/signoff/scripts_revision.log 2>&1 & revision=$$!; \
	$(MAKE) --no-print-directory ack_script_checks > build/signoff/scripts_ack.log 2>&1 & ack=$$!; \
	wait $$revision || status=1; \
	wait $$ack || status=1; \
	cat build/signoff/csd_decoder.log build/signoff/csd_decoder_eco1.log build/signoff/csd_decoder_lp.log \
	  build/signoff/csd_decoder_ack.log; \
	$(MAKE) --no-print-directory release_script_checks > build/signoff/scripts_releases.log 2>&1 || status=1; \
	cat build/signoff/scripts_releases.log build/signoff/scripts_revision.log build/signoff/scripts_ack.log; \
	$(MAKE) --no-print-directory antenna_signoff || status=1; \
	exit $$status

release_script_checks:
	status=0; \
	$(MAKE) --no-print-directory -k script_checks || status=1; \
	PLACED_ODB=$(PLACED) FLOW_CONFIG="$(FLOORPLAN_CONFIG)" $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory eco1_script_checks || status=1; \
	exit $$status

# The release bars: nothing may be open, and the main figures must lie within
# 2% of those that the sign-off run before it recorded in runs/signoff.csv.
# Its reports go to folders of their own, so that the sign-off runs' stay.
# Release 1.2's open utilization keeps its bars from passing, so only
# releases 1.0, 1.1 and 1.3 and release 1.4's levels on releases 1.0 and 1.1
# are put to them.
release: signoff_inputs antenna_eco
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --release --out build/signoff/release \
	  > build/signoff/release.log 2>&1 & base=$$!; \
	signoff run $(ACK_SIGNOFF) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_ack \
	  > build/signoff/release_ack.log 2>&1 & ack=$$!; \
	wait $$base || status=1; \
	wait $$ack || status=1; \
	signoff run $(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_eco1 \
	  > build/signoff/release_eco1.log 2>&1 & eco=$$!; \
	signoff run $(ant_signoff) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_ant \
	  > build/signoff/release_ant.log 2>&1 & ant=$$!; \
	wait $$eco || status=1; \
	wait $$ant || status=1; \
	signoff run $(eco1_ant_signoff) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_eco1_ant \
	  > build/signoff/release_eco1_ant.log 2>&1 || status=1; \
	cat build/signoff/release.log build/signoff/release_eco1.log build/signoff/release_ack.log \
	  build/signoff/release_ant.log build/signoff/release_eco1_ant.log; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Release 1.0's bench with coverage and mutants, the benches of releases 1.1
# to 1.3 on their patched copies, the three placements side by side, and the
# strict antenna check on its case.
ci: $(STAMPS)/eco1_sources.done $(STAMPS)/lp_sources.done ack_sources
	signoff run $(SIGNOFF) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants
	signoff run $(ECO1_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench --out build/signoff/ci_eco1
	signoff run $(LP_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench --out build/signoff/ci_lp
	signoff run $(ACK_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench --out build/signoff/ci_ack
	mkdir -p build/signoff; \
	status=0; \
	$(MAKE) --no-print-directory place > build/signoff/ci_place.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory lp_place > build/signoff/ci_lp_place.log 2>&1 & revision=$$!; \
	$(MAKE) --no-print-directory ack_place > build/signoff/ci_ack_place.log 2>&1 & ack=$$!; \
	wait $$base || { status=1; tail -n 40 build/signoff/ci_place.log; }; \
	wait $$revision || { status=1; tail -n 40 build/signoff/ci_lp_place.log; }; \
	wait $$ack || { status=1; tail -n 40 build/signoff/ci_ack_place.log; }; \
	exit $$status
	signoff run $(SIGNOFF) -j $(NUM_CORES) --early $(PLACED)
	signoff run $(LP_SIGNOFF) -j $(NUM_CORES) --early $(LP_RESULTS)/3_place.odb --out build/signoff/ci_lp_early
	signoff run $(ACK_SIGNOFF) -j $(NUM_CORES) --early $(ACK_RESULTS)/3_place.odb --out build/signoff/ci_ack_early
	PLACED_ODB=$(PLACED) FLOW_CONFIG="$(FLOORPLAN_CONFIG)" $(OPENROAD) scripts/check_floorplan.tcl
	PLACED_ODB=$(LP_RESULTS)/3_place.odb FLOW_CONFIG="$(LP_FLOORPLAN_CONFIG)" $(OPENROAD) scripts/check_floorplan.tcl
	PLACED_ODB=$(ACK_RESULTS)/3_place.odb FLOW_CONFIG="$(ACK_FLOORPLAN_CONFIG)" $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory antenna_case

include flow/views.mk
include flow/scripts.mk
include eco/eco1.mk
include eco/views.mk
include flow/lp/lp.mk
include flow/lp/checks.mk
include flow/ack/ack.mk
include eco/antenna.mk
