# -----------------------------------------------------------------------------
# scripts.mk    Targets of the project's own sign-off scripts
# -----------------------------------------------------------------------------

SCRIPTS_RESULTS ?= build/flow/results/ihp-sg13g2/csd_decoder/base
SCRIPTS_OUT     ?= build/scripts
SCRIPTS_THREADS ?= 4

.PHONY: script_checks four_state four_state_synth four_state_final \
        clock_report clock_report_cts current_density scan_shift prove_bridge

script_checks: four_state four_state_synth four_state_final clock_report current_density scan_shift

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

FOUR_STATE_SYNTH ?= $(SCRIPTS_RESULTS)/1_synth.v
FOUR_STATE_FINAL ?= $(SCRIPTS_RESULTS)/6_final.v

four_state:
	scripts/four_state/four_state.py

four_state_synth:
	scripts/four_state/four_state.py --netlist $(FOUR_STATE_SYNTH)

four_state_final:
	scripts/four_state/four_state.py --netlist $(FOUR_STATE_FINAL)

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
# Current density and maps
# -----------------------------------------------------------------------------

# Reads the current and voltage files of the last signoff run with its ir check.
current_density:
	scripts/current_density.py --out $(SCRIPTS_OUT)/current_density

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
