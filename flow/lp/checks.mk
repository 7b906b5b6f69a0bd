# -----------------------------------------------------------------------------
# checks.mk    Scripts and views of the low-power revision
# -----------------------------------------------------------------------------

LP_RESULTS     ?= build/flow/results/ihp-sg13g2/csd_decoder/lp
LP_SIGNOFF     ?= signoff/csd_decoder_lp.toml
LP_SCRIPTS_OUT ?= build/scripts_lp

LP_FLOORPLAN_CONFIG := $(FLOORPLAN_CONFIG) flow/lp/config.mk

.PHONY: lp_script_checks lp_views lp_views_check lp_port_table

# -----------------------------------------------------------------------------
# Scripts
# -----------------------------------------------------------------------------

# The revision is placed anew, so its own placement gives the scan order and
# the floorplan check reads its placed database.
lp_script_checks:
	status=0; \
	$(MAKE) --no-print-directory -k script_checks SCRIPTS_RESULTS=$(LP_RESULTS) SCRIPTS_OUT=$(LP_SCRIPTS_OUT) \
	  MARGIN_SIGNOFF=build/signoff/csd_decoder_lp DENSITY_CONFIG=$(LP_SIGNOFF) \
	  FOUR_STATE_DESIGN=build/lp/src/design.json SCAN_ORDER_DB=$(LP_RESULTS)/3_place.odb || status=1; \
	PLACED_ODB=$(LP_RESULTS)/3_place.odb FLOW_CONFIG="$(LP_FLOORPLAN_CONFIG)" \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The revision's views are written and read back as release 1.1's are, with
# early models and port margins against its own flat sign-off.
LP_VIEWS_SETTINGS = ECO1_VIEWS_RESULTS=$(LP_RESULTS) ECO1_VIEWS_SIGNOFF=build/signoff/csd_decoder_lp \
                    ECO1_VIEWS=build/lp/views ECO1_VIEWS_WORK=build/lp/views_work \
                    ECO1_VIEWS_OUT=build/lp/views_check

views: lp_views
views_check: lp_views_check

lp_views: $(STAMPS)/lp_fill.done
	$(MAKE) --no-print-directory eco1_views $(LP_VIEWS_SETTINGS)

lp_views_check:
	$(MAKE) --no-print-directory eco1_views_check $(LP_VIEWS_SETTINGS)

lp_port_table:
	$(MAKE) --no-print-directory eco1_port_table $(LP_VIEWS_SETTINGS)

# -----------------------------------------------------------------------------
# Power by group and unit
# -----------------------------------------------------------------------------

# Reads each level's sign-off power table and final netlist, and writes the
# tables of the specification's power section.
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_OUT     ?= build/scripts_power

.PHONY: power_breakdown

power_breakdown:
	mkdir -p $(POWER_OUT)
	for level in csd_decoder:base csd_decoder_eco1:eco1 csd_decoder_lp:lp; do \
	  name=$${level%:*}; \
	  variant=$${level#*:}; \
	  for depth in 1 2; do \
	    scripts/power_breakdown.py --instances build/signoff/$$name/power/instances.tsv \
	      --netlist build/flow/results/ihp-sg13g2/csd_decoder/$$variant/6_final.v --liberty $(POWER_LIBERTY) \
	      --depth $$depth --output $(POWER_OUT)/$${name}_depth$$depth.rst > /dev/null || exit 1; \
	  done; \
	  echo "power_breakdown: $(POWER_OUT)/$${name}_depth1.rst"; \
	done

# -----------------------------------------------------------------------------
# Workload activity and the estimate after the tree
# -----------------------------------------------------------------------------

# The enable activity of each level's sources, and a power estimate on each
# level's global route with the gates' measured enables, release 1.0's
# tree standing for release 1.1's.
ESTIMATE_OUT ?= build/power_estimate

.PHONY: power_estimate

power_estimate: $(STAMPS)/eco1_sources.done $(STAMPS)/lp_sources.done
	mkdir -p $(ESTIMATE_OUT)
	python3 scripts/enable_activity.py --design build/eco1/src/design.json --out $(ESTIMATE_OUT)/activity_eco1 \
	  --rst $(ESTIMATE_OUT)/activity_release_1_1.rst --title "Workload activity of release 1.1" --threads 2 & first=$$!; \
	python3 scripts/enable_activity.py --design build/lp/src/design.json --out $(ESTIMATE_OUT)/activity_lp \
	  --rst $(ESTIMATE_OUT)/activity_release_1_2.rst --title "Workload activity of release 1.2" --threads 2 & second=$$!; \
	wait $$first && wait $$second
	for level in base:eco1 lp:lp; do \
	  variant=$${level%:*}; \
	  activity=$${level#*:}; \
	  database=build/flow/results/ihp-sg13g2/csd_decoder/$$variant/5_1_grt.odb; \
	  GRT_DB=$$database GRT_SPEF=$(ESTIMATE_OUT)/$$variant.spef \
	    openroad -exit -no_splash -threads $(SCRIPTS_THREADS) -log $(ESTIMATE_OUT)/$${variant}_spef.log \
	    flow/lp/grt_parasitics.tcl > /dev/null || exit 1; \
	  POWER_DB=$$database POWER_SPEF=$(ESTIMATE_OUT)/$$variant.spef \
	    POWER_ACTIVITY=$(ESTIMATE_OUT)/activity_$$activity/activity.json \
	    openroad -exit -no_splash -threads $(SCRIPTS_THREADS) -log $(ESTIMATE_OUT)/$${variant}_power.log \
	    flow/lp/power_estimate.tcl > /dev/null || exit 1; \
	  grep -q "^POWER estimate" $(ESTIMATE_OUT)/$${variant}_power.log || exit 1; \
	  grep -E "^(Clock|Sequential|Total) |^POWER estimate" $(ESTIMATE_OUT)/$${variant}_power.log; \
	done

# -----------------------------------------------------------------------------
# Proof of the metric writer's surviving mutant
# -----------------------------------------------------------------------------

# The revision's bench leaves alive a mutant that drops the reset of the
# metric writer's queue entries. The proof shows that the writer's outputs
# are the same with and without that reset, and that dropping the valid
# flags' reset as well is caught.
.PHONY: prove_writer

prove_writer: $(STAMPS)/lp_sources.done
	scripts/proofs/prove_writer.py --root build/lp/src
	! scripts/proofs/prove_writer.py --root build/lp/src --mutant valid --out build/proofs_writer_valid
