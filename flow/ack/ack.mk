# -----------------------------------------------------------------------------
# ack.mk    Build of release 1.3
# -----------------------------------------------------------------------------

ACK_BUILD   := build/flow_ack
ACK_SOURCES := build/ack/src
ACK_RESULTS := $(ACK_BUILD)/results/ihp-sg13g2/csd_decoder/ack
ACK_REPORTS := $(ACK_BUILD)/reports/ihp-sg13g2/csd_decoder/ack
ACK_LOGS    := $(ACK_BUILD)/logs/ihp-sg13g2/csd_decoder/ack
ACK_SIGNOFF ?= signoff/csd_decoder_ack.toml
ACK_PATCHES ?= eco/low_power.patch eco/window_write.patch eco/window_write_bench.patch

# Release 1.3 is release 1.2's sources with the window write patches, laid
# out anew by release 1.2's stage rules. Those rules run in a work folder of
# their own, with release 1.3's sources, settings, variant and stage inputs
# given on the command line, so that release 1.2's folder and stamps stay
# as they are. Its recorded runs used 6 threads, as release 1.2's did.
ACK_NUM_CORES ?= 6

ACK_MAKE = $(MAKE) --no-print-directory BUILD=$(ACK_BUILD) LP_SOURCES=$(ACK_SOURCES) LP_PATCHES="$(ACK_PATCHES)" \
             LP_RESULTS=$(ACK_RESULTS) LP_REPORTS=$(ACK_REPORTS) LP_LOGS=$(ACK_LOGS) LP_NUM_CORES=$(ACK_NUM_CORES) \
             'LP_ORFS=$$(ORFS) FLOW_VARIANT=ack DESIGN_CONFIG=$(CURDIR)/flow/ack/config.mk DESIGN_JSON=$(CURDIR)/$(ACK_SOURCES)/design.json NUM_CORES=$(ACK_NUM_CORES)' \
             'LP_SYNTH_INPUTS=flow/config.mk flow/lp/config.mk flow/ack/config.mk' \
             'LP_FLOORPLAN_INPUTS=$$(filter-out flow/floorplan.tcl,$$(FLOORPLAN_INPUTS)) flow/ack/floorplan.tcl'

ACK_STAGES := sources synth floorplan place cts grt route final eco

.PHONY: $(addprefix ack_,$(ACK_STAGES)) ack_clock ack_fill

$(addprefix ack_,$(ACK_STAGES)):
	$(ACK_MAKE) $(subst ack_,lp_,$@)

# -----------------------------------------------------------------------------
# Clock slew at the typical corner
# -----------------------------------------------------------------------------

# After the repair, the drivers of clock nets whose sinks exceed 145 ps at
# the typical corner (150 ps is the limit) are resized on the repaired
# database, their nets routed again, and the final database and GDS written
# anew from it. The repaired database is kept, so that this stage can be
# redone on it alone, and the fill stage is redone after it.
ACK_STAMPS       := $(ACK_BUILD)/stamps
ACK_CLOCK_INPUTS := flow/ack/clock_slew_list.tcl flow/ack/clock_slew.tcl flow/eco_route.tcl flow/eco_timing.tcl
ACK_CLOCK_TARGET := 0.145

ACK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ack/config.mk \
             WORK_HOME=$(CURDIR)/$(ACK_BUILD) DESIGN_JSON=$(CURDIR)/$(ACK_SOURCES)/design.json \
             FLOW_VARIANT=ack NUM_CORES=$(ACK_NUM_CORES)

ACK_SLEW_LIST = CLOCK_SLEW_SDC=$(ACK_RESULTS)/6_1_fill.sdc CLOCK_SLEW_TARGET=$(ACK_CLOCK_TARGET) \
                  $(OPENROAD) flow/ack/clock_slew_list.tcl

$(ACK_STAMPS)/ack_clock.sum: FORCE
	@$(call update,$@,$(call hash,$(ACK_CLOCK_INPUTS)) $(ACK_CLOCK_TARGET))

$(ACK_RESULTS)/6_1_fill_repaired.odb: $(ACK_STAMPS)/lp_eco.done
	cp $(ACK_RESULTS)/6_1_fill.odb $@
	cp $(ACK_RESULTS)/6_final.spef $(ACK_RESULTS)/6_final_repaired.spef

$(ACK_STAMPS)/ack_clock.done: $(ACK_STAMPS)/ack_clock.sum $(ACK_RESULTS)/6_1_fill_repaired.odb
	rm -f $(ACK_STAMPS)/lp_fill.done
	cp $(ACK_RESULTS)/6_1_fill_repaired.odb $(ACK_RESULTS)/6_1_fill.odb
	CLOCK_SLEW_DB=$(ACK_RESULTS)/6_1_fill.odb CLOCK_SLEW_SPEF=$(ACK_RESULTS)/6_final_repaired.spef \
	  CLOCK_SLEW_OUT=$(ACK_RESULTS)/clock_slew.txt $(ACK_SLEW_LIST) | tee $(ACK_REPORTS)/clock_slew.log
	if [ -s $(ACK_RESULTS)/clock_slew.txt ]; then \
	  set -a; . <(sed -n 's/^export \([A-Z_]*\) *= *\(.*\)/\1=\2/p' flow/eco.mk); set +a; \
	  CLOCK_SLEW_LIST=$(CURDIR)/$(ACK_RESULTS)/clock_slew.txt \
	    $(ACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ack/clock_slew.tcl RUN_LOG_NAME_STEM=6_0_clock_slew; \
	  $(ACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_clock_route; \
	  grep -q "^ECO after" $(ACK_LOGS)/6_0_clock_route.log; \
	  $(ACK_ORFS) do-6_report do-gds; \
	  CLOCK_SLEW_DB=$(ACK_RESULTS)/6_final.odb CLOCK_SLEW_SPEF=$(ACK_RESULTS)/6_final.spef \
	    CLOCK_SLEW_OUT=$(ACK_RESULTS)/clock_slew_after.txt $(ACK_SLEW_LIST) | tee -a $(ACK_REPORTS)/clock_slew.log; \
	  test ! -s $(ACK_RESULTS)/clock_slew_after.txt; \
	else \
	  $(ACK_ORFS) do-6_report do-gds; \
	fi
	touch $@

ack_clock: ack_eco
	$(MAKE) --no-print-directory $(ACK_STAMPS)/ack_clock.done

ack_fill: ack_clock
	$(ACK_MAKE) lp_fill

# -----------------------------------------------------------------------------
# Scripts
# -----------------------------------------------------------------------------

# Release 1.3 is placed anew, so its own placement gives the scan order and
# the floorplan check reads its placed database.
ACK_SCRIPTS_OUT     ?= build/scripts_ack
ACK_FLOORPLAN_CONFIG := $(FLOORPLAN_CONFIG) flow/lp/config.mk flow/ack/config.mk

.PHONY: ack_script_checks ack_views ack_views_check ack_port_table

ack_script_checks:
	status=0; \
	$(MAKE) --no-print-directory -k script_checks SCRIPTS_RESULTS=$(ACK_RESULTS) SCRIPTS_OUT=$(ACK_SCRIPTS_OUT) \
	  MARGIN_SIGNOFF=build/signoff/csd_decoder_ack DENSITY_CONFIG=$(ACK_SIGNOFF) \
	  FOUR_STATE_DESIGN=$(ACK_SOURCES)/design.json SCAN_ORDER_DB=$(ACK_RESULTS)/3_place.odb || status=1; \
	PLACED_ODB=$(ACK_RESULTS)/3_place.odb FLOW_CONFIG="$(ACK_FLOORPLAN_CONFIG)" \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The views are written and read back as release 1.1's are. Release 1.1's
# stamp is taken as made, since the rule reads release 1.3's layout alone.
ACK_VIEWS_SETTINGS = ECO1_VIEWS_RESULTS=$(ACK_RESULTS) ECO1_VIEWS_SIGNOFF=build/signoff/csd_decoder_ack \
                     ECO1_VIEWS=build/ack/views ECO1_VIEWS_WORK=build/ack/views_work \
                     ECO1_VIEWS_OUT=build/ack/views_check

views: ack_views
views_check: ack_views_check

ack_views: ack_fill
	$(MAKE) --no-print-directory eco1_views $(ACK_VIEWS_SETTINGS) --assume-old=$(STAMPS)/eco1_fill.done

ack_views_check:
	$(MAKE) --no-print-directory eco1_views_check $(ACK_VIEWS_SETTINGS)

ack_port_table:
	$(MAKE) --no-print-directory eco1_port_table $(ACK_VIEWS_SETTINGS)
