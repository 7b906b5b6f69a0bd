# -----------------------------------------------------------------------------
# views.mk    Hand-off views of the window check ECO
# -----------------------------------------------------------------------------

.PHONY: eco1_views eco1_views_check eco1_port_table

# make views and make views_check cover release 1.1 as well.
views: eco1_views
views_check: eco1_views_check

ECO1_VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/csd_decoder/eco1
ECO1_VIEWS_SIGNOFF ?= build/signoff/csd_decoder_eco1
ECO1_VIEWS_SDC     ?= flow/csd_decoder.sdc
ECO1_VIEWS         ?= build/eco1/views
ECO1_VIEWS_WORK    ?= build/eco1/views_work
ECO1_VIEWS_OUT     ?= build/eco1/views_check
ECO1_PORT_TABLE    ?= $(ECO1_VIEWS_OUT)/port_table.rst
ECO1_VIEWS_EARLY   ?= 1
ECO1_VIEWS_THREADS ?= 4

# The margins leave every port at least this much worse than flat, in ns.
ECO1_VIEWS_GUARD ?= 0.005

ECO1_VIEWS_STAGE = $(ECO1_VIEWS_WORK)/results/ihp-sg13g2/csd_decoder/views

ECO1_VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO1_VIEWS_WORK)) \
                    FLOW_VARIANT=views NUM_CORES=$(ECO1_VIEWS_THREADS)

ECO1_VIEWS_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(ECO1_VIEWS_THREADS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The models are first written as release 1.0's were, in one session per
# corner on the scaled SPEF, without derates or driving cells. Each written
# model is then read back as the chip reads it, with every port delay counted
# from the instant at which sign-off's reference register sees the clock, and
# the sign-off layout is timed flat. Each port's setup and hold are raised by
# the amount that the model read better than flat, plus the guard. The
# sign-off run of the same layout must therefore come first.
eco1_views: $(STAMPS)/eco1_fill.done
	test -f $(ECO1_VIEWS_SIGNOFF)/report.json
	rm -rf $(ECO1_VIEWS) $(ECO1_VIEWS_WORK)
	mkdir -p $(ECO1_VIEWS) $(ECO1_VIEWS_STAGE) $(ECO1_VIEWS_WORK)/written
	cp $(ECO1_VIEWS_RESULTS)/6_final.odb $(ECO1_VIEWS_STAGE)/6_views.odb
	grep -v "^set_driving_cell" $(ECO1_VIEWS_SDC) > $(ECO1_VIEWS_STAGE)/6_views.sdc
	for pair in $(VIEWS_CAP_SCALE); do \
	  corner=$${pair%:*}; \
	  scale=$${pair#*:}; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(ECO1_VIEWS_RESULTS)/6_final.spef > $(ECO1_VIEWS_STAGE)/6_views.spef; \
	  grep -qx "\*C_UNIT $$scale PF" $(ECO1_VIEWS_STAGE)/6_views.spef; \
	  SIGNOFF_MODE=func $(ECO1_VIEWS_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views \
	    LAYER_PARASITICS_FILE=$(CURDIR)/flow/views_rc.tcl; \
	  cp $(ECO1_VIEWS_STAGE)/csd_decoder_$$corner.lib $(ECO1_VIEWS_WORK)/written/csd_decoder_$$corner.lib; \
	done
	cp $(ECO1_VIEWS_STAGE)/csd_decoder.lef     $(ECO1_VIEWS)/csd_decoder.lef
	cp $(ECO1_VIEWS_RESULTS)/6_final_fill.gds $(ECO1_VIEWS)/csd_decoder.gds
	cp $(ECO1_VIEWS_RESULTS)/6_final.v        $(ECO1_VIEWS)/csd_decoder.v
	cp $(ECO1_VIEWS_RESULTS)/6_final.spef     $(ECO1_VIEWS)/csd_decoder.spef
	cp $(ECO1_VIEWS_SDC)                      $(ECO1_VIEWS)/csd_decoder.sdc
	FINAL_ODB=$(ECO1_VIEWS_RESULTS)/6_final.odb VIEWS_DIR=$(ECO1_VIEWS) $(ECO1_VIEWS_OPENROAD) flow/write_pins.tcl
	cp $(ECO1_VIEWS)/csd_decoder.lef $(ECO1_VIEWS)/csd_decoder.sdc $(ECO1_VIEWS)/csd_decoder_pins.csv \
	  $(ECO1_VIEWS)/csd_decoder_taps.csv $(ECO1_VIEWS_WORK)/written
	for corner in slow typ fast; do \
	  FLAT_SIGNOFF=$(ECO1_VIEWS_SIGNOFF) FLAT_CORNER=$$corner FLAT_SDC=$(ECO1_VIEWS_SDC) \
	    FLAT_OUT=$(ECO1_VIEWS_WORK)/flat_$$corner.tsv FLAT_REFERENCE_OUT=$(ECO1_VIEWS_WORK)/reference_$$corner.csv \
	    $(ECO1_VIEWS_OPENROAD) -log $(ECO1_VIEWS_WORK)/flat_$$corner.log scripts/flat_ports.tcl > /dev/null; \
	  VIEWS_DIR=$(ECO1_VIEWS_WORK)/written VIEWS_CORNER=$$corner \
	    VIEWS_REFERENCE_FILE=$(ECO1_VIEWS_WORK)/reference_$$corner.csv VIEWS_PORTS_FILE=$(ECO1_VIEWS_WORK)/model_$$corner.tsv \
	    $(ECO1_VIEWS_OPENROAD) scripts/views_check.tcl | tee -a $(ECO1_VIEWS_WORK)/views_check.log; \
	  scripts/model_margins.py --corner $$corner --model $(ECO1_VIEWS_WORK)/written/csd_decoder_$$corner.lib \
	    --model-ports $(ECO1_VIEWS_WORK)/model_$$corner.tsv --flat-ports $(ECO1_VIEWS_WORK)/flat_$$corner.tsv \
	    --sdc $(ECO1_VIEWS_SDC) --guard $(ECO1_VIEWS_GUARD) --late $(ECO1_VIEWS)/csd_decoder_$$corner.lib \
	    --early $(ECO1_VIEWS)/csd_decoder_$${corner}_early.lib --margins $(ECO1_VIEWS_WORK)/margins_$$corner.csv; \
	done
	head -n 1 $(ECO1_VIEWS_WORK)/margins_slow.csv > $(ECO1_VIEWS)/csd_decoder_margins.csv
	tail -q -n +2 $(foreach corner,slow typ fast,$(ECO1_VIEWS_WORK)/margins_$(corner).csv) \
	  >> $(ECO1_VIEWS)/csd_decoder_margins.csv

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

# Reads the views that are there and builds none (make eco1_views_check
# ECO1_VIEWS=path, and ECO1_VIEWS_EARLY=0 for views without early models).
# Each corner's sign-off layout is timed flat and its models are read back
# as the chip reads them, each in a session of its own. Every port must then
# read no better than flat, and every port group no better than the figure
# that sign-off lists.
eco1_views_check:
	rm -rf $(ECO1_VIEWS_OUT)
	mkdir -p $(ECO1_VIEWS_OUT)
	status=0; \
	for corner in slow typ fast; do \
	  FLAT_SIGNOFF=$(ECO1_VIEWS_SIGNOFF) FLAT_CORNER=$$corner FLAT_SDC=$(ECO1_VIEWS_SDC) \
	    FLAT_OUT=$(ECO1_VIEWS_OUT)/flat_$$corner.tsv FLAT_REFERENCE_OUT=$(ECO1_VIEWS_OUT)/reference_$$corner.csv \
	    $(ECO1_VIEWS_OPENROAD) -log $(ECO1_VIEWS_OUT)/flat_$$corner.log scripts/flat_ports.tcl > /dev/null || status=1; \
	  VIEWS_DIR=$(ECO1_VIEWS) VIEWS_CORNER=$$corner VIEWS_EARLY_MODEL=$(ECO1_VIEWS_EARLY) \
	    VIEWS_REFERENCE_FILE=$(ECO1_VIEWS_OUT)/reference_$$corner.csv VIEWS_PORTS_FILE=$(ECO1_VIEWS_OUT)/model_$$corner.tsv \
	    $(ECO1_VIEWS_OPENROAD) scripts/views_check.tcl | tee -a $(ECO1_VIEWS_OUT)/views_check.log || status=1; \
	done; \
	scripts/model_check.py --views-log $(ECO1_VIEWS_OUT)/views_check.log --ports $(ECO1_VIEWS_OUT) \
	  --margins $(ECO1_VIEWS)/csd_decoder_margins.csv --signoff $(ECO1_VIEWS_SIGNOFF) \
	  | tee $(ECO1_VIEWS_OUT)/model_check.log || status=1; \
	exit $$status

# Writes the clock reference and port group tables of the integration notes
# from the saved output of make eco1_views_check.
eco1_port_table:
	rm -f $(ECO1_PORT_TABLE)
	scripts/model_check.py --views-log $(ECO1_VIEWS_OUT)/views_check.log --ports $(ECO1_VIEWS_OUT) \
	  --margins $(ECO1_VIEWS)/csd_decoder_margins.csv --signoff $(ECO1_VIEWS_SIGNOFF) --output $(ECO1_PORT_TABLE)
