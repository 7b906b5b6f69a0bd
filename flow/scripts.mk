# -----------------------------------------------------------------------------
# scripts.mk    Targets of the project's own sign-off scripts
# -----------------------------------------------------------------------------

SCRIPTS_RESULTS ?= build/flow/results/ihp-sg13g2/csd_decoder/base
SCRIPTS_OUT     ?= build/scripts
SCRIPTS_THREADS ?= 4

.PHONY: script_checks four_state four_state_synth four_state_final \
        clock_report clock_report_cts electrical_margin current_density scan_shift prove_bridge \
        rc_correlation size_table port_table fill_coupling

script_checks: four_state four_state_synth four_state_final clock_report electrical_margin current_density scan_shift

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

FOUR_STATE_SYNTH ?= $(SCRIPTS_RESULTS)/1_synth.v
FOUR_STATE_FINAL ?= $(SCRIPTS_RESULTS)/6_final.v

FOUR_STATE_DESIGN ?= design.json

four_state:
	scripts/four_state/four_state.py --design $(FOUR_STATE_DESIGN) --out $(SCRIPTS_OUT)/four_state/rtl

four_state_synth:
	scripts/four_state/four_state.py --design $(FOUR_STATE_DESIGN) --netlist $(FOUR_STATE_SYNTH) \
	  --out $(SCRIPTS_OUT)/four_state/1_synth

four_state_final:
	scripts/four_state/four_state.py --design $(FOUR_STATE_DESIGN) --netlist $(FOUR_STATE_FINAL) \
	  --out $(SCRIPTS_OUT)/four_state/6_final

# -----------------------------------------------------------------------------
# Clock insertion and skew
# -----------------------------------------------------------------------------

CLOCK_DB   ?= $(SCRIPTS_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(SCRIPTS_RESULTS)/6_final.spef

# Both corners run, each in its own session, before the target fails.
clock_report:
	mkdir -p $(SCRIPTS_OUT)/clock
	status=0; \
	for corner in slow fast; do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    openroad -exit -no_splash -threads $(SCRIPTS_THREADS) -log $(SCRIPTS_OUT)/clock/$$corner.log \
	    scripts/clock_report.tcl > /dev/null || status=1; \
	  grep -v "^\[INFO" $(SCRIPTS_OUT)/clock/$$corner.log; \
	done; \
	exit $$status

# After clock tree synthesis, with parasitics from placement
clock_report_cts: CLOCK_DB = $(SCRIPTS_RESULTS)/4_cts.odb
clock_report_cts: CLOCK_SPEF =
clock_report_cts: clock_report

# -----------------------------------------------------------------------------
# Slew and capacitance margin
# -----------------------------------------------------------------------------

# Reads the layout and the scaled SPEF of the last sign-off run. Every mode and
# corner runs, each in its own session, before the target fails.
MARGIN_SIGNOFF ?= build/signoff/csd_decoder
MARGIN_PERCENT ?= 5

electrical_margin:
	mkdir -p $(SCRIPTS_OUT)/margin
	status=0; \
	for mode in func scan; do \
	  for corner in slow typ fast; do \
	    MARGIN_SIGNOFF=$(MARGIN_SIGNOFF) MARGIN_CORNER=$$corner MARGIN_MODE=$$mode \
	      MARGIN_PERCENT=$(MARGIN_PERCENT) MARGIN_OUT=$(SCRIPTS_OUT)/margin \
	      openroad -exit -no_splash -threads $(SCRIPTS_THREADS) -log $(SCRIPTS_OUT)/margin/$${mode}_$$corner.log \
	      scripts/electrical_margin.tcl > /dev/null || status=1; \
	    grep "^MARGIN" $(SCRIPTS_OUT)/margin/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Current density and maps
# -----------------------------------------------------------------------------

# Reads the current and voltage files of the last signoff run with its ir check.
DENSITY_CONFIG ?= signoff/csd_decoder.toml

current_density:
	scripts/current_density.py --config $(DENSITY_CONFIG) --out $(SCRIPTS_OUT)/current_density

# -----------------------------------------------------------------------------
# Scan shift and capture through every chain
# -----------------------------------------------------------------------------

SCAN_ORDER_DB ?= $(SCRIPTS_RESULTS)/3_place.odb
SCAN_FINAL_DB ?= $(SCRIPTS_RESULTS)/6_final.odb

scan_shift:
	scripts/scan_shift/scan_shift.py --order-db $(SCAN_ORDER_DB) --db $(SCAN_FINAL_DB) \
	  --out $(SCRIPTS_OUT)/scan_shift

# -----------------------------------------------------------------------------
# Bridge write-data proof
# -----------------------------------------------------------------------------

# Proves the surviving bridge mutant invisible at the ring and register ports.
prove_bridge:
	scripts/proofs/prove.py

# -----------------------------------------------------------------------------
# Global route estimate against extraction
# -----------------------------------------------------------------------------

# Reads the databases and the repair stage's extraction under the results of
# RC_HOME, a WORK_HOME of the flow, and writes rc_correlation.rpt beside its
# reports. The estimate runs in a session of its own, because global route
# and the routed block are separate databases.
RC_HOME      ?= $(CURDIR)/build/flow
RC_GRT_DB    ?= 5_1_grt.odb
RC_ROUTED_DB ?= 6_1_fill_routed.odb
RC_SPEF      ?= eco_before.spef

rc_correlation:
	for step in estimate extraction; do \
	  RC_STEP=$$step RC_GRT_DB=$(RC_GRT_DB) RC_ROUTED_DB=$(RC_ROUTED_DB) RC_SPEF=$(RC_SPEF) \
	    $(ORFS) WORK_HOME=$(RC_HOME) NUM_CORES=$(SCRIPTS_THREADS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/rc_correlation.tcl RUN_LOG_NAME_STEM=rc_correlation_$$step || exit 1; \
	done

# -----------------------------------------------------------------------------
# Physical additions by stage
# -----------------------------------------------------------------------------

# Reads every stage's database from synthesis to the repair stage under
# SIZE_RESULTS and writes the table of cells and area that each stage adds.
SIZE_RESULTS ?= $(SCRIPTS_RESULTS)

size_table:
	mkdir -p $(SCRIPTS_OUT)
	rm -f $(SCRIPTS_OUT)/size_table.rst
	SIZE_RESULTS=$(SIZE_RESULTS) SIZE_TABLE=$(SCRIPTS_OUT)/size_table.rst \
	  openroad -exit -no_splash -threads $(SCRIPTS_THREADS) -log $(SCRIPTS_OUT)/size_table.log \
	  scripts/size_table.tcl

# -----------------------------------------------------------------------------
# Port read-back against sign-off
# -----------------------------------------------------------------------------

# Reads the saved output of make views_check and the func timing of the
# sign-off run at every corner, and writes the clock reference and port group
# tables of the integration notes.
PORT_TABLE_VIEWS_LOG ?= $(SCRIPTS_OUT)/views_check.log
PORT_TABLE_SIGNOFF   ?= build/signoff/csd_decoder
PORT_TABLE           ?= $(SCRIPTS_OUT)/port_table.rst

port_table:
	mkdir -p $(dir $(PORT_TABLE))
	rm -f $(PORT_TABLE)
	scripts/port_table.py --views-log $(PORT_TABLE_VIEWS_LOG) --signoff $(PORT_TABLE_SIGNOFF) \
	  --output $(PORT_TABLE)

# -----------------------------------------------------------------------------
# Metal fill's coupling on the worst paths
# -----------------------------------------------------------------------------

# Reads the metal tiles of the filled GDS and extracts the repaired database
# twice, as sign-off does, without the fill and with its tiles as grounded
# shapes. Each extraction is timed at slow and fast in func mode, each in a
# session of its own, and fill_coupling.rpt compares them. The constraints
# are the committed ones, which select func mode, because the flow's
# 6_final.sdc is written in its own mode. Fails on a missing file, a GDS
# without metal fill or a figure that can't be read.
FILL_RESULTS   ?= $(SCRIPTS_RESULTS)
FILL_GDS       ?= $(FILL_RESULTS)/6_final_fill.gds
FILL_DB        ?= $(FILL_RESULTS)/6_final.odb
FILL_SDC       ?= flow/csd_decoder.sdc
FILL_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FILL_TECH_LEF  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FILL_OUT       ?= $(SCRIPTS_OUT)/fill_coupling
FILL_REPORT    ?= $(SCRIPTS_OUT)/fill_coupling.rpt

FILL_SESSION = FILL_GDS=$(FILL_GDS) FILL_DB=$(FILL_DB) FILL_SDC=$(FILL_SDC) FILL_RCX_RULES=$(FILL_RCX_RULES) \
               FILL_TECH_LEF=$(FILL_TECH_LEF) FILL_OUT=$(FILL_OUT) FILL_TILES=$(FILL_OUT)/tiles.txt \
               FILL_REPORT=$(FILL_REPORT) openroad -exit -no_splash -threads $(SCRIPTS_THREADS)

fill_coupling:
	rm -f $(FILL_REPORT) $(FILL_OUT)/*
	mkdir -p $(FILL_OUT)
	klayout -b -r scripts/fill_tiles.py -rd input=$(FILL_GDS) -rd output=$(FILL_OUT)/tiles.txt \
	  | tee $(FILL_OUT)/tiles.log
	for case in nofill fill; do \
	  FILL_STEP=extract FILL_CASE=$$case $(FILL_SESSION) -log $(FILL_OUT)/extract_$$case.log \
	    scripts/fill_coupling.tcl > /dev/null || exit 1; \
	  for corner in slow fast; do \
	    FILL_STEP=time FILL_CASE=$$case FILL_CORNER=$$corner $(FILL_SESSION) \
	      -log $(FILL_OUT)/time_$$case.$$corner.log scripts/fill_coupling.tcl > /dev/null || exit 1; \
	  done; \
	done
	FILL_STEP=report $(FILL_SESSION) -log $(FILL_OUT)/report.log scripts/fill_coupling.tcl > /dev/null
	test -s $(FILL_REPORT)
	cat $(FILL_REPORT)
