# -----------------------------------------------------------------------------
# antenna.mk    Antenna diode ECO on releases 1.0 to 1.2
# -----------------------------------------------------------------------------

# Release 1.4 adds a diode beside every SRAM input that logic or the clock
# tree drives, on the signed-off databases of releases 1.0, 1.1 and 1.2. Each
# is the flow's own variant in the released work folder, and the released
# stages and stamps stay as they are.
ANT_LEVELS  := ant eco1_ant lp_ant
ANT_ROOT    := $(BUILD)/results/ihp-sg13g2/csd_decoder
ANT_REPORTS := $(BUILD)/reports/ihp-sg13g2/csd_decoder
ANT_LOGS    := $(BUILD)/logs/ihp-sg13g2/csd_decoder

ant_start      := $(RESULTS)
eco1_ant_start := $(ECO1_RESULTS)
lp_ant_start   := $(LP_RESULTS)

ant_orfs      = $(ORFS) FLOW_VARIANT=ant
eco1_ant_orfs = $(ORFS) FLOW_VARIANT=eco1_ant
lp_ant_orfs   = $(ORFS) FLOW_VARIANT=lp_ant DESIGN_CONFIG=$(CURDIR)/flow/lp/config.mk \
                  DESIGN_JSON=$(CURDIR)/$(LP_SOURCES)/design.json NUM_CORES=$(LP_NUM_CORES)

ant_signoff      := signoff/csd_decoder_ant.toml
eco1_ant_signoff := signoff/csd_decoder_eco1_ant.toml
lp_ant_signoff   := signoff/csd_decoder_lp_ant.toml

# A diode may move up to 60 um along its row and 40 um across to a free
# site, and must end within 60 um of its pin.
ANTENNA_SETTINGS := ANTENNA_DIODE=sg13g2_antennanp ANTENNA_DIODE_PIN=A \
                    ANTENNA_DIODE_DISPLACEMENT="60 40" ANTENNA_DIODE_DISTANCE=60

ANTENNA_INPUTS := eco/antenna_diodes.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/parasitics.tcl

.PHONY: $(ANT_LEVELS) $(addsuffix _fill,$(ANT_LEVELS)) antenna_eco

antenna_eco: $(addsuffix _fill,$(ANT_LEVELS))

$(ANT_LEVELS): %: $(STAMPS)/%.done
$(addsuffix _fill,$(ANT_LEVELS)): %_fill: $(STAMPS)/%_fill.done

$(STAMPS)/antenna.sum: FORCE
	@$(call update,$@,$(call hash,$(ANTENNA_INPUTS)) $(ANTENNA_SETTINGS))

# -----------------------------------------------------------------------------
# Layout change
# -----------------------------------------------------------------------------

# The diodes are placed and the protected nets globally routed in one
# session, and detailed routing with the antenna repair runs in the next.
$(STAMPS)/ant.done: $(STAMPS)/eco.done
$(STAMPS)/eco1_ant.done: $(STAMPS)/eco1.done
$(STAMPS)/lp_ant.done: $(STAMPS)/lp_eco.done

$(addprefix $(STAMPS)/,$(addsuffix .done,$(ANT_LEVELS))): $(STAMPS)/%.done: $(STAMPS)/antenna.sum
	mkdir -p $(ANT_ROOT)/$*
	rm -f $(ANT_ROOT)/$*/6_0_eco.odb $(ANT_ROOT)/$*/6_1_fill.odb $(ANT_ROOT)/$*/6_final.*
	cp $($*_start)/6_final.odb $(ANT_ROOT)/$*/6_1_start.odb
	cp $($*_start)/6_1_fill.sdc $(ANT_ROOT)/$*/6_1_start.sdc
	cp $($*_start)/6_1_fill.sdc $(ANT_ROOT)/$*/6_1_fill.sdc
	cp $($*_start)/1_synth.v $(ANT_ROOT)/$*/1_synth.v
	$(ANTENNA_SETTINGS) $($*_orfs) run RUN_SCRIPT=$(CURDIR)/eco/antenna_diodes.tcl RUN_LOG_NAME_STEM=6_1_antenna_diodes
	test -f $(ANT_ROOT)/$*/6_0_eco.odb
	$($*_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_antenna_route
	grep -q "^ECO after" $(ANT_LOGS)/$*/6_1_antenna_route.log
	$($*_orfs) do-6_report
	$($*_orfs) do-gds
	touch $@

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The diodes change the base layers, so the GDS is filled anew, guarded as
# for the releases.
$(addprefix $(STAMPS)/,$(addsuffix _fill.done,$(ANT_LEVELS))): $(STAMPS)/%_fill.done: $(STAMPS)/fill.sum $(STAMPS)/%.done
	mkdir -p $(ANT_REPORTS)/$*
	rm -f $(ANT_ROOT)/$*/6_final_fill.gds $(ANT_ROOT)/$*/fill_guard_nets.txt $(ANT_ROOT)/$*/fill_guard.txt
	FILL_GUARD_RESULTS=$(ANT_ROOT)/$* $(OPENROAD) -log $(ANT_REPORTS)/$*/fill_guard.log flow/fill_guard.tcl > /dev/null
	FILL_GUARD_RESULTS=$(ANT_ROOT)/$* openroad -python -exit -no_splash flow/fill_guard.py | tee -a $(ANT_REPORTS)/$*/fill_guard.log
	klayout -b -r flow/fill.py -rd input=$(ANT_ROOT)/$*/6_final.gds -rd output=$(ANT_ROOT)/$*/6_final_fill.gds \
	  -rd guard=$(ANT_ROOT)/$*/fill_guard.txt | tee $(ANT_REPORTS)/$*/fill.log
	test -f $(ANT_ROOT)/$*/6_final_fill.gds
	touch $@

# -----------------------------------------------------------------------------
# Antennas counted in the GDS
# -----------------------------------------------------------------------------

# check_antennas sees neither the wire nor the gates inside an SRAM, so the
# kit's antenna deck runs on the filled GDS, made stricter in a run-time
# copy: a diode or driver counts only from the layer whose metal joins it.
# A ratio up to 220 may stand against the limit of 200.
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_LIMIT   ?= 220

.PHONY: antenna_check $(addprefix antenna_check_,base eco1 lp ack $(ANT_LEVELS))

antenna_check_base:     ; $(MAKE) --no-print-directory antenna_check ANTENNA_GDS=$(RESULTS)/6_final_fill.gds ANTENNA_OUT=build/antenna/base
antenna_check_eco1:     ; $(MAKE) --no-print-directory antenna_check ANTENNA_GDS=$(ECO1_RESULTS)/6_final_fill.gds ANTENNA_OUT=build/antenna/eco1
antenna_check_lp:       ; $(MAKE) --no-print-directory antenna_check ANTENNA_GDS=$(LP_RESULTS)/6_final_fill.gds ANTENNA_OUT=build/antenna/lp
antenna_check_ack:      ; $(MAKE) --no-print-directory antenna_check ANTENNA_GDS=$(ACK_RESULTS)/6_final_fill.gds ANTENNA_OUT=build/antenna/ack
$(addprefix antenna_check_,$(ANT_LEVELS)): antenna_check_%: $(STAMPS)/%_fill.done
	$(MAKE) --no-print-directory antenna_check ANTENNA_GDS=$(ANT_ROOT)/$*/6_final_fill.gds ANTENNA_OUT=build/antenna/$*

antenna_check:
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	scripts/antenna_deck.py --check-deck $(ANTENNA_OUT)/strict.drc
	rm -f $(ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=csd_decoder \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/antenna.log 2>&1
	scripts/antenna_deck.py --report $(ANTENNA_OUT)/antenna.lyrdb --limit $(ANTENNA_LIMIT) | tee $(ANTENNA_OUT)/summary.txt

# The check must fail on its case: of three gates on long Metal2, the one
# without a diode at ratio 930 is over the limit, the one at 217 stands, and
# the one whose Metal1 joins a diode is clear.
.PHONY: antenna_case

antenna_case:
	mkdir -p build/antenna/case
	klayout -b -r tests/cases/antenna/make_case.py -rd output=build/antenna/case/case.gds
	if $(MAKE) --no-print-directory antenna_check ANTENNA_GDS=build/antenna/case/case.gds ANTENNA_OUT=build/antenna/case \
	    ANTENNA_THREADS=2 > build/antenna/case/check.log 2>&1; then \
	  echo "antenna_case: the check passed its case"; exit 1; \
	fi
	grep -q "ANTENNA FAIL: 1 gates over 220, 1 from the limit to 220, 0 other items" build/antenna/case/summary.txt
	grep -q "^over 220: gate at 0.000 0.400 um, ratio 930 on Metal2" build/antenna/case/summary.txt
	echo "antenna_case: the check fails its case as it must"

# -----------------------------------------------------------------------------
# Sign-off, scripts and views of release 1.4
# -----------------------------------------------------------------------------

# The project's scripts read each changed block, its sign-off run and its
# release's sources. The scan order comes from the released placement, which
# the change keeps.
ant_design      := design.json
eco1_ant_design := $(ECO1_SOURCES)/design.json
lp_ant_design   := $(LP_SOURCES)/design.json

ant_scan_order      := $(PLACED)
eco1_ant_scan_order := $(PLACED)
lp_ant_scan_order   := $(LP_RESULTS)/3_place.odb

ant_floorplan      := $(FLOORPLAN_CONFIG)
eco1_ant_floorplan := $(FLOORPLAN_CONFIG)
lp_ant_floorplan   := $(LP_FLOORPLAN_CONFIG)

.PHONY: antenna_signoff $(addsuffix _script_checks,$(ANT_LEVELS)) $(addsuffix _views,$(ANT_LEVELS)) \
        $(addsuffix _views_check,$(ANT_LEVELS))

$(addsuffix _script_checks,$(ANT_LEVELS)): %_script_checks:
	status=0; \
	$(MAKE) --no-print-directory -k script_checks SCRIPTS_RESULTS=$(ANT_ROOT)/$* SCRIPTS_OUT=build/scripts_$* \
	  MARGIN_SIGNOFF=build/signoff/$(basename $(notdir $($*_signoff))) DENSITY_CONFIG=$($*_signoff) \
	  FOUR_STATE_DESIGN=$($*_design) SCAN_ORDER_DB=$($*_scan_order) || status=1; \
	PLACED_ODB=$(ANT_ROOT)/$*/6_final.odb FLOW_CONFIG="$($*_floorplan)" \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Written and read back as release 1.1's views are, against each level's own
# flat sign-off.
ant_views_settings = ECO1_VIEWS_RESULTS=$(ANT_ROOT)/$(1) ECO1_VIEWS_SIGNOFF=build/signoff/$(basename $(notdir $($(1)_signoff))) \
                     ECO1_VIEWS=build/$(1)/views ECO1_VIEWS_WORK=build/$(1)/views_work ECO1_VIEWS_OUT=build/$(1)/views_check

views: $(addsuffix _views,$(ANT_LEVELS))
views_check: $(addsuffix _views_check,$(ANT_LEVELS))

$(addsuffix _views,$(ANT_LEVELS)): %_views: $(STAMPS)/%_fill.done
	$(MAKE) --no-print-directory eco1_views $(call ant_views_settings,$*) --assume-old=$(STAMPS)/eco1_fill.done

$(addsuffix _views_check,$(ANT_LEVELS)): %_views_check:
	$(MAKE) --no-print-directory eco1_views_check $(call ant_views_settings,$*)

# The three levels are signed off two at a time, then each level's scripts
# and the strict antenna check run on it. Release 1.3's GDS is put to the
# strict check as well.
antenna_signoff: antenna_eco
	mkdir -p build/signoff
	status=0; \
	signoff run $(ant_signoff) -j $(SIGNOFF_JOBS) --record > build/signoff/csd_decoder_ant.log 2>&1 & first=$$!; \
	signoff run $(eco1_ant_signoff) -j $(SIGNOFF_JOBS) --record > build/signoff/csd_decoder_eco1_ant.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	signoff run $(lp_ant_signoff) -j $(SIGNOFF_JOBS) --record > build/signoff/csd_decoder_lp_ant.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory antenna_check_ant > build/signoff/antenna_ant.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory antenna_check_eco1_ant > build/signoff/antenna_eco1_ant.log 2>&1 & third=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	$(MAKE) --no-print-directory antenna_check_lp_ant > build/signoff/antenna_lp_ant.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory antenna_check_ack > build/signoff/antenna_ack.log 2>&1 & second=$$!; \
	for level in $(ANT_LEVELS); do \
	  $(MAKE) --no-print-directory $${level}_script_checks > build/signoff/scripts_$$level.log 2>&1 || status=1; \
	done; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	for level in ant eco1_ant lp_ant; do \
	  tail -n 3 build/signoff/csd_decoder_$$level.log; \
	done; \
	cat build/signoff/scripts_ant.log build/signoff/scripts_eco1_ant.log build/signoff/scripts_lp_ant.log; \
	tail -n 1 build/antenna/ant/summary.txt build/antenna/eco1_ant/summary.txt build/antenna/lp_ant/summary.txt \
	  build/antenna/ack/summary.txt; \
	exit $$status
