# ==============================================================================
# Makefile                      Toadfish-GEMV implementation flow
# ==============================================================================

DESIGN     := toadfish_gemv
BUILD_DIR  ?= build/$(DESIGN)
NUM_CORES  ?= 8
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
YOSYS      ?= yosys
KLAYOUT    ?= klayout
PYTHON     ?= python3

# Placement and routing repeat exactly only at one thread count. Release
# 1.0 was built at RELEASE_CORES, and a build at another count is not its
# layout, which make signoff reports from the stage logs.
RELEASE_CORES := 8

# Floorplan and placement settings, part of each stage's stamp. The core
# width was fixed at RTL freeze; it is the width that 52% gives for the
# frozen RTL's cell area.
UTILIZATION        ?= 52
PLACE_GROWTH       ?= 1.06
CORE_WIDTH         ?= 162.000
PLACE_DENSITY      ?= 0.62
GPL_TIMING_DRIVEN  ?= 0
PLACE_REPAIR_TIMING ?= 1
SYNTH_KEEP_MODULES ?=

export BUILD_DIR NUM_CORES FLOW_HOME UTILIZATION PLACE_GROWTH CORE_WIDTH \
       PLACE_DENSITY GPL_TIMING_DRIVEN PLACE_REPAIR_TIMING SYNTH_KEEP_MODULES
export TMPDIR := /tmp

STAMPS   := $(BUILD_DIR)/stamps
LOGS     := $(BUILD_DIR)/logs
RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETUP    := flow/setup.tcl constraints/func.sdc
RUN_OR    = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan global_place detail_place place cts route eco final views \
        check placed-check lane-report clock-report final-check early signoff test ci model-test function \
        four-state latency scan-shift scan-shift-bad scan-shift-spares picture clean FORCE threads \
        eco-src eco-synth eco-patch eco-patch-bad eco-1.1 final-1.1 views-1.1 signoff-1.1 \
        src-1.2 eco-1.2 final-1.2 views-1.2 spare-check spare-check-bad signoff-1.2 \
        signoff-1.0-build signoff-1.0-checks signoff-1.1-build signoff-1.1-checks signoff-1.2-build signoff-1.2-checks
.DELETE_ON_ERROR:

all: final

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp holds the hash of its inputs and settings and is rewritten only
# when that hash changes, so a stage reruns on content and not on dates.
# Only the contents are hashed, not the paths, so that a build folder can be
# copied or renamed without starting the flow again. The new hash goes to a
# file of the shell's own, since the release lanes of make signoff evaluate
# the same stamps at once.
# Arguments: stamp folder, name, inputs, settings, and the patterns of the
# inputs that are made by other rules and so are prerequisites.
define content_stamp
$(1)/$(2).sha1: FORCE $(filter $(5),$(3))
	@mkdir -p $(1)
	@new=$$@.$$$$$$$$; sums=$$$$(sha1sum $(3)) && { echo "$$$$sums" | cut -d' ' -f1; echo '$(4)'; } | sha1sum > $$$$new && \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

stamp = $(call content_stamp,$(STAMPS),$(1),$(2),$(3),$(STAMPS)/%)

$(eval $(call stamp,synth,design.json $(RTL) flow/synth.tcl,$(SYNTH_KEEP_MODULES)))
$(eval $(call stamp,floorplan,$(STAMPS)/synth.sha1 $(SETUP) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl,$(UTILIZATION) $(PLACE_GROWTH) $(CORE_WIDTH)))
$(eval $(call stamp,pdn,$(STAMPS)/floorplan.sha1 $(SETUP) flow/pdn.tcl,))
$(eval $(call stamp,global_place,$(STAMPS)/pdn.sha1 $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl,$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN)))
$(eval $(call stamp,detail_place,$(STAMPS)/global_place.sha1 $(SETUP) flow/detail_place.tcl flow/report.tcl,$(PLACE_REPAIR_TIMING)))
$(eval $(call stamp,cts,$(STAMPS)/detail_place.sha1 $(SETUP) flow/cts.tcl flow/cts_core.tcl flow/report.tcl,))
$(eval $(call stamp,route,$(STAMPS)/cts.sha1 $(SETUP) flow/route.tcl flow/report.tcl,))
$(eval $(call stamp,eco,$(STAMPS)/route.sha1 $(SETUP) flow/extract.tcl flow/eco.tcl flow/report.tcl,))
$(eval $(call stamp,final,$(STAMPS)/eco.sha1 $(SETUP) flow/final.tcl flow/gds.py,))
$(eval $(call stamp,views,$(STAMPS)/final.sha1 $(SETUP) constraints/shift.sdc flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl flow/views_sta.tcl flow/lane_report.tcl,))

# ==============================================================================
# Stages
# ==============================================================================

synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha1
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

floorplan: $(BUILD_DIR)/2_2_pdn.odb
$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha1 $(BUILD_DIR)/1_synth.v
	$(RUN_OR) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_1_floorplan.log; exit 1)
$(BUILD_DIR)/2_2_pdn.odb: $(STAMPS)/pdn.sha1 $(BUILD_DIR)/2_1_floorplan.odb
	$(RUN_OR) flow/pdn.tcl > $(LOGS)/2_2_pdn.log 2>&1 || (tail -20 $(LOGS)/2_2_pdn.log; exit 1)

global_place: $(BUILD_DIR)/3_1_global_place.odb
$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sha1 $(BUILD_DIR)/2_2_pdn.odb
	$(RUN_OR) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 || (tail -20 $(LOGS)/3_1_global_place.log; exit 1)

detail_place: $(BUILD_DIR)/3_2_detail_place.odb
$(BUILD_DIR)/3_2_detail_place.odb: $(STAMPS)/detail_place.sha1 $(BUILD_DIR)/3_1_global_place.odb
	$(RUN_OR) flow/detail_place.tcl > $(LOGS)/3_2_detail_place.log 2>&1 || (tail -20 $(LOGS)/3_2_detail_place.log; exit 1)

place: detail_place

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha1 $(BUILD_DIR)/3_2_detail_place.odb
	$(RUN_OR) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)

route: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha1 $(BUILD_DIR)/4_cts.odb
	$(RUN_OR) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)

eco: $(BUILD_DIR)/5_3_eco.odb
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha1 $(BUILD_DIR)/5_route.odb
	$(RUN_OR) flow/extract.tcl > $(LOGS)/5_2_extract.log 2>&1 || (tail -20 $(LOGS)/5_2_extract.log; exit 1)
	$(RUN_OR) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || (tail -20 $(LOGS)/5_3_eco.log; exit 1)

final: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha1 $(BUILD_DIR)/5_3_eco.odb
	$(RUN_OR) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd build=$(BUILD_DIR) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

# The SDC of each mode is written first, since the pin table takes its
# clocks from there. Every view is then read back, and a failed check fails
# the target. A lane that misses its limits is judged by lane-report.
views: $(BUILD_DIR)/views/$(DESIGN).lef
$(BUILD_DIR)/views/$(DESIGN).lef: $(STAMPS)/views.sha1 $(BUILD_DIR)/6_final.gds
	rm -rf $(@D)
	@mkdir -p $(LOGS)
	for mode in func shift; do \
	    MODE=$$mode $(RUN_OR) flow/views_sdc.tcl > $(LOGS)/7_views_$$mode.log 2>&1 || { tail -20 $(LOGS)/7_views_$$mode.log; exit 1; }; \
	done
	CORNERS=fast $(RUN_OR) flow/views.tcl > $(LOGS)/7_views_fast.log 2>&1 || (tail -20 $(LOGS)/7_views_fast.log; exit 1)
	CORNERS=slow $(RUN_OR) flow/views.tcl > $(LOGS)/7_views_slow.log 2>&1 || (tail -20 $(LOGS)/7_views_slow.log; exit 1)
	$(MAKE) -s --no-print-directory -o $(BUILD_DIR)/6_final.odb lane-report > $(@D)/$(DESIGN).lanes.txt; \
	    test $$(grep -c '^lane_report:' $(@D)/$(DESIGN).lanes.txt) -eq 2 || { echo "FAIL lanes      lane report incomplete"; exit 1; }
	$(RUN_OR) flow/views_check.tcl > $(LOGS)/7_views_check.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|views_check|Error|\[ERROR)' $(LOGS)/7_views_check.log; test $$status -eq 0
	for corner in slow fast; do \
	    log=$(LOGS)/7_views_yosys_$$corner.log; \
	    if $(YOSYS) -q -p "read_liberty -lib $(@D)/$(DESIGN)_$$corner.lib" > $$log 2>&1; then \
	        echo "ok   liberty    $(DESIGN)_$$corner.lib reads in yosys"; \
	    else \
	        echo "FAIL liberty    $(DESIGN)_$$corner.lib in yosys: $$(grep -m1 ERROR $$log)"; exit 1; \
	    fi; \
	done
	timer=$$(command -v sta || echo $(OPENROAD)); \
	for mode in func shift; do \
	    MODE=$$mode $$timer -no_init -no_splash -threads $(NUM_CORES) -exit flow/views_sta.tcl > $(LOGS)/7_views_sta_$$mode.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|views_sta|Error)' $(LOGS)/7_views_sta_$$mode.log; test $$status -eq 0 || exit 1; \
	done

# ==============================================================================
# Checks
# ==============================================================================

# Floorplan and scan targets on the placed database
CHECK_ODB ?= $(BUILD_DIR)/3_1_global_place.odb
check: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(RUN_OR) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; tail -25 $(LOGS)/check_floorplan.log; exit $$status

# Constraints and taps before routing
early: $(CHECK_ODB)
	signoff run signoff/$(DESIGN).toml --early $(CHECK_ODB)

# Constraints that match nothing, unconstrained endpoints, macros and supplies
placed-check: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CORNERS=slow $(RUN_OR) flow/check_placed.tcl > $(LOGS)/check_placed.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL)|check_placed' $(LOGS)/check_placed.log; exit $$status

# The reports below read the SPEF that lies beside their database, if the
# flow wrote one

# Per-lane rck insertion, capture skew and data offset, at SS and FF
LANE_ODB  ?= $(BUILD_DIR)/6_final.odb
LANE_SPEF ?= $(wildcard $(LANE_ODB:.odb=.spef))
lane-report: $(LANE_ODB)
	@mkdir -p $(LOGS)
	CORNERS=slow LANE_ODB=$(LANE_ODB) LANE_SPEF=$(LANE_SPEF) $(RUN_OR) flow/lane_report.tcl > $(LOGS)/lane_report_slow.log 2>&1; \
	    slow=$$?; CORNERS=fast LANE_ODB=$(LANE_ODB) LANE_SPEF=$(LANE_SPEF) $(RUN_OR) flow/lane_report.tcl > $(LOGS)/lane_report_fast.log 2>&1; \
	    fast=$$?; grep -hE '^(lane|rck|limits|lane_report|Error)' $(LOGS)/lane_report_slow.log $(LOGS)/lane_report_fast.log; \
	    test $$slow -eq 0 -a $$fast -eq 0

# clk_core and mclk insertion and skew at flops and macro clock pins, at SS and FF
CLOCK_ODB  ?= $(BUILD_DIR)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(CLOCK_ODB:.odb=.spef))
clock-report: $(CLOCK_ODB)
	@mkdir -p $(LOGS)
	CORNERS=slow CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(RUN_OR) flow/clock_report.tcl > $(LOGS)/clock_report_slow.log 2>&1; \
	    slow=$$?; CORNERS=fast CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(RUN_OR) flow/clock_report.tcl > $(LOGS)/clock_report_fast.log 2>&1; \
	    fast=$$?; grep -hE '^(clock|clk_core|mclk|limits|Error)' $(LOGS)/clock_report_slow.log $(LOGS)/clock_report_fast.log; \
	    test $$slow -eq 0 -a $$fast -eq 0

# Utilization, SLVT share, signal layers and clock-tree slew, at SS and FF
FINAL_ODB  ?= $(BUILD_DIR)/6_final.odb
FINAL_SPEF ?= $(wildcard $(FINAL_ODB:.odb=.spef))
final-check: $(FINAL_ODB)
	@mkdir -p $(LOGS)
	CORNERS=slow FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) $(RUN_OR) flow/check_final.tcl > $(LOGS)/check_final_slow.log 2>&1; \
	    slow=$$?; CORNERS=fast FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) $(RUN_OR) flow/check_final.tcl > $(LOGS)/check_final_fast.log 2>&1; \
	    fast=$$?; grep -hE '^(ok|FAIL|n/a|check_final|Error)' $(LOGS)/check_final_slow.log $(LOGS)/check_final_fast.log; \
	    test $$slow -eq 0 -a $$fast -eq 0

# ==============================================================================
# Tests and continuous integration
# ==============================================================================

CI_DIR ?= build/ci

model-test: eco-src
	$(PYTHON) -m pytest -q model
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# Release 1.0's function checks and release 1.1's bench, side by side
function: eco-src
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function \
	    > $(CI_DIR)/function.log 2>&1 & base=$$!; \
	( cd $(ECO_SRC) && signoff run signoff/$(DESIGN)_1_1.toml --only design,bench \
	    --out $(abspath $(CI_DIR))/function_1_1 ) > $(CI_DIR)/function_1_1.log 2>&1 & eco=$$!; \
	wait $$base; base_status=$$?; wait $$eco; eco_status=$$?; \
	cat $(CI_DIR)/function.log $(CI_DIR)/function_1_1.log; \
	test $$base_status -eq 0 -a $$eco_status -eq 0

four-state:
	bash tb/four_state/run.sh

# Worst last-response time, from the bench logs of a sign-off run
LATENCY_RUN ?= build/signoff_full
latency:
	bash tb/latency/last_response.sh $(LATENCY_RUN)

scan-shift: $(BUILD_DIR)/6_final.odb
	bash tb/scan_shift/run.sh $(BUILD_DIR)/6_final.v

# Each bad netlist must fail the scan shift check on exactly one chain
scan-shift-bad: $(BUILD_DIR)/6_final.odb
	for case in broken_link enable_low; do \
	    WORK_DIR=build/scan_shift_$$case bash tb/scan_shift/run.sh --bad $$case $(BUILD_DIR)/6_final.v \
	        > build/scan_shift_$$case.log 2>&1; \
	    cat build/scan_shift_$$case.log; \
	    grep -q '^scan_shift: 1 chains failed$$' build/scan_shift_$$case.log || exit 1; \
	done

# Spare flops outside the chains pass the trace, counted, and a flop outside
# them without the spare prefix fails it. The cases add their own spare
# group 0, so they run on a netlist without spares.
SPARE_NETLIST ?= $(ECO_DIR)/6_final.v
scan-shift-spares:
	WORK_DIR=build/scan_shift_spare_flop bash tb/scan_shift/run.sh --case spare_flop $(SPARE_NETLIST) \
	    > build/scan_shift_spare_flop.log 2>&1; status=$$?; grep -E '^scan_(trace|shift):' build/scan_shift_spare_flop.log; \
	    test $$status -eq 0 && grep -q ' 2 spare flops outside$$' build/scan_shift_spare_flop.log
	WORK_DIR=build/scan_shift_stray_flop bash tb/scan_shift/run.sh --bad stray_flop $(SPARE_NETLIST) \
	    > build/scan_shift_stray_flop.log 2>&1; status=$$?; grep -E '^scan_(trace|shift):' build/scan_shift_stray_flop.log; \
	    test $$status -ne 0 && grep -q 'scan flops are in no chain (first stray_g0_flop)' build/scan_shift_stray_flop.log

# Layout picture of the final database, cells coloured by unit
PICTURE_ODB ?= $(BUILD_DIR)/6_final.odb
picture: $(PICTURE_ODB)
	PICTURE_ODB=$< PICTURE_BOXES=$(BUILD_DIR)/picture_boxes.txt $(RUN_OR) flow/picture_dump.tcl > $(LOGS)/picture.log 2>&1
	$(KLAYOUT) -zz -rd boxes=$(BUILD_DIR)/picture_boxes.txt -rd image=doc/images/layout.png -r flow/picture.py

test: model-test function four-state

# Every part runs and is counted. The checks of the placed database are not
# run once global placement has failed, and count as failed.
CI_PARTS := model-test function four-state global_place placed-check check early

ci:
	@passed=0; failed=0; placed=1; \
	for target in $(CI_PARTS); do \
	    if [ $$placed -eq 0 ] && [ $$target != global_place ] && echo "placed-check check early" | grep -qw $$target; then \
	        echo "ci: $$target not run after global placement failed"; failed=$$((failed + 1)); continue; \
	    fi; \
	    if $(MAKE) --no-print-directory $$target; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$target FAILED"; failed=$$((failed + 1)); \
	        [ $$target = global_place ] && placed=0; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==============================================================================
# Release 1.1, functional ECO on the release 1.0 layout
# ==============================================================================

# The patch in eco/ is applied to a copy of the sources, which is synthesized
# by the frozen script. The gate difference is then patched into release
# 1.0's final database, and the frozen extraction, final and views steps run
# on the ECO's build folder.
ECO_DIR         ?= build/$(DESIGN)_1_1
ECO_SRC         := $(ECO_DIR)/src
ECO_STAMPS      := $(ECO_DIR)/stamps
ECO_PATCH       := eco/release_1_1.patch
ECO_SIGNOFF_OUT ?= build/signoff_1_1
ECO_FILES       := design.json $(wildcard doc/*.rst) $(shell find rtl tb tests model constraints signoff -type f \
                                   -not -path '*/__pycache__/*' | sort)
ECO_RTL         := $(ECO_SRC)/design.json $(addprefix $(ECO_SRC)/,$(RTL))
ECO_RUN_OR       = BUILD_DIR=$(ECO_DIR) $(RUN_OR)

eco_stamp = $(call content_stamp,$(ECO_STAMPS),$(1),$(2),$(3),$(STAMPS)/% $(ECO_STAMPS)/% $(ECO_SRC)/design.json)

$(eval $(call eco_stamp,src,$(ECO_PATCH) $(ECO_FILES),))
$(eval $(call eco_stamp,synth,$(ECO_RTL) flow/synth.tcl,))
$(eval $(call eco_stamp,patch,$(ECO_STAMPS)/synth.sha1 $(STAMPS)/final.sha1 eco/netlist_patch.py,))
$(eval $(call eco_stamp,eco,$(ECO_STAMPS)/patch.sha1 $(SETUP) eco/eco_1_1.tcl eco/held_route.tcl eco/held_route.py flow/extract.tcl flow/report.tcl,))
$(eval $(call eco_stamp,repair,$(ECO_STAMPS)/eco.sha1 $(SETUP) eco/eco_1_1_repair.tcl eco/held_route.tcl eco/held_route.py flow/report.tcl,))
$(eval $(call eco_stamp,final,$(ECO_STAMPS)/repair.sha1 $(SETUP) flow/final.tcl flow/gds.py,))
$(eval $(call eco_stamp,views,$(ECO_STAMPS)/final.sha1 $(SETUP) constraints/shift.sdc flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl flow/views_sta.tcl flow/lane_report.tcl,))

eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sha1
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@echo "copying $(words $(ECO_FILES)) source files to $(ECO_SRC)"
	@cp --parents $(ECO_FILES) $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/runs && cp runs/signoff.csv $(ECO_SRC)/runs/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)

eco-synth: $(ECO_DIR)/1_synth.v
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sha1
	@mkdir -p $(ECO_DIR)/logs
	cd $(ECO_SRC) && BUILD_DIR=$(abspath $(ECO_DIR)) $(YOSYS) -c $(abspath flow/synth.tcl) \
	    > $(abspath $(ECO_DIR))/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1)

# The gate patch and its summary, from the two synthesized netlists and the
# names of release 1.0's final netlist
eco-patch: $(ECO_DIR)/eco_patch.txt
$(ECO_DIR)/eco_patch.txt: $(ECO_STAMPS)/patch.sha1 $(ECO_DIR)/1_synth.v $(BUILD_DIR)/6_final.odb
	$(PYTHON) eco/netlist_patch.py $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v --layout $(BUILD_DIR)/6_final.v \
	    --patch $@.new --summary $(ECO_DIR)/eco_patch_summary.txt --work $(ECO_DIR)/terms > $(ECO_DIR)/logs/eco_patch.log 2>&1 \
	    || (cat $(ECO_DIR)/logs/eco_patch.log; exit 1)
	mv $@.new $@
	head -11 $(ECO_DIR)/eco_patch_summary.txt

eco-1.1: $(ECO_DIR)/5_3_eco.odb
$(ECO_DIR)/5_2_route.spef: $(ECO_STAMPS)/eco.sha1 $(ECO_DIR)/eco_patch.txt $(BUILD_DIR)/6_final.odb
	ECO_START_ODB=$(BUILD_DIR)/6_final.odb ECO_START_SPEF=$(BUILD_DIR)/6_final.spef ECO_PATCH=$(ECO_DIR)/eco_patch.txt \
	    CORNERS=slow $(ECO_RUN_OR) eco/eco_1_1.tcl \
	    > $(ECO_DIR)/logs/5_eco_1_1.log 2>&1 || (tail -20 $(ECO_DIR)/logs/5_eco_1_1.log; exit 1)
	$(ECO_RUN_OR) flow/extract.tcl > $(ECO_DIR)/logs/5_2_extract.log 2>&1 || (tail -20 $(ECO_DIR)/logs/5_2_extract.log; exit 1)
$(ECO_DIR)/5_3_eco.odb: $(ECO_STAMPS)/repair.sha1 $(ECO_DIR)/5_2_route.spef
	$(ECO_RUN_OR) eco/eco_1_1_repair.tcl > $(ECO_DIR)/logs/5_3_eco_1_1_repair.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/logs/5_3_eco_1_1_repair.log; exit 1)

final-1.1: $(ECO_DIR)/6_final.gds
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/final.sha1 $(ECO_DIR)/5_3_eco.odb
	$(ECO_RUN_OR) flow/final.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 || (tail -20 $(ECO_DIR)/logs/6_final.log; exit 1)
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd build=$(ECO_DIR) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -r flow/gds.py > $(ECO_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1)

# Each bad input must stop the patch generator: the frozen netlist given as
# the patched one, and a patched netlist without one ERROR register
eco-patch-bad: $(ECO_DIR)/1_synth.v $(BUILD_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/bad
	sed -E -f tests/cases/eco_patch/drop_register.sed $(ECO_DIR)/1_synth.v > $(ECO_DIR)/bad/drop_register.v
	for patched in $(BUILD_DIR)/1_synth.v $(ECO_DIR)/bad/drop_register.v; do \
	    if $(PYTHON) eco/netlist_patch.py $(BUILD_DIR)/1_synth.v $$patched --layout $(BUILD_DIR)/6_final.v \
	        --patch $(ECO_DIR)/bad/patch.txt --summary $(ECO_DIR)/bad/summary.txt --work $(ECO_DIR)/bad/terms; then \
	        echo "eco-patch-bad: $$patched was accepted"; exit 1; \
	    fi; \
	done

# The views rule of release 1.0 runs on an ECO's folder, with its final
# database taken as built. The pin table and the LEF pins must equal 1.0's.
# Arguments: the ECO's folder and the release's tag.
define release_views
	rm -rf $(1)/views
	$(MAKE) --no-print-directory BUILD_DIR=$(1) -o $(1)/6_final.gds -o $(1)/6_final.odb \
	    -o $(1)/stamps/views.sha1 views
	for view in pins.csv lef; do \
	    if [ $$view = lef ]; then \
	        filter() { awk '/^ *PIN /,/^ *END /' $$1; }; \
	    else \
	        filter() { cat $$1; }; \
	    fi; \
	    filter $(BUILD_DIR)/views/$(DESIGN).$$view > $(1)/views/1_0.$$view.pins; \
	    filter $(1)/views/$(DESIGN).$$view > $(1)/views/$(2).$$view.pins; \
	done
	{ diff $(1)/views/1_0.pins.csv.pins $(1)/views/$(2).pins.csv.pins && \
	  diff $(1)/views/1_0.lef.pins $(1)/views/$(2).lef.pins; } > $(1)/views/$(DESIGN).pins.diff.new; \
	    status=$$?; cat $(1)/views/$(DESIGN).pins.diff.new; \
	    if [ $$status -eq 0 ]; then \
	        echo "ok   pins       pin table and LEF pins of release $(subst _,.,$(2)) equal release 1.0's ($$(grep -c '^ *PIN ' $(1)/views/$(2).lef.pins) LEF pins)"; \
	        mv $(1)/views/$(DESIGN).pins.diff.new $(1)/views/$(DESIGN).pins.diff; \
	    else \
	        echo "FAIL pins       pin table or LEF pins differ from release 1.0's"; exit 1; \
	    fi
endef

views-1.1: $(ECO_DIR)/views/$(DESIGN).pins.diff
$(ECO_DIR)/views/$(DESIGN).pins.diff: $(ECO_STAMPS)/views.sha1 $(ECO_DIR)/6_final.gds $(BUILD_DIR)/views/$(DESIGN).lef
	$(call release_views,$(ECO_DIR),1_1)

# ==============================================================================
# Release 1.2, spare cells and fast-corner hold on the release 1.1 layout
# ==============================================================================

# Release 1.2 starts from release 1.1's final database and keeps 1.1's
# function, so its sign-off runs in a copy of 1.1's patched sources, beside
# 1.1's own run. Its stamps are named apart from the flow's, which the views
# rule of release 1.0 evaluates in the same folder.
ECO12_DIR         ?= build/$(DESIGN)_1_2
ECO12_SRC         := $(ECO12_DIR)/src
ECO12_STAMPS      := $(ECO12_DIR)/stamps
ECO12_SIGNOFF_OUT ?= build/signoff_1_2
ECO12_RUN_OR       = BUILD_DIR=$(ECO12_DIR) $(RUN_OR)

eco12_stamp = $(call content_stamp,$(ECO12_STAMPS),$(1),$(2),$(3),$(ECO_STAMPS)/% $(ECO12_STAMPS)/%)

$(eval $(call eco12_stamp,spares_1_2,$(ECO_STAMPS)/final.sha1 $(SETUP) eco/eco_1_2.tcl eco/spares.tcl eco/held_route.tcl eco/held_route.py flow/units.tcl flow/extract.tcl flow/report.tcl,))
$(eval $(call eco12_stamp,hold_1_2,$(ECO12_STAMPS)/spares_1_2.sha1 $(SETUP) eco/eco_1_2_hold.tcl eco/held_route.tcl eco/held_route.py flow/report.tcl,))
$(eval $(call eco12_stamp,final_1_2,$(ECO12_STAMPS)/hold_1_2.sha1 $(SETUP) flow/final.tcl flow/gds.py,))
$(eval $(call eco12_stamp,views_1_2,$(ECO12_STAMPS)/final_1_2.sha1 $(SETUP) constraints/shift.sdc flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl flow/views_sta.tcl flow/lane_report.tcl flow/units.tcl eco/spares.tcl eco/spare_check.tcl,))

src-1.2: $(ECO12_SRC)/design.json
$(ECO12_SRC)/design.json: $(ECO_SRC)/design.json
	rm -rf $(ECO12_SRC)
	@mkdir -p $(ECO12_DIR)
	cp -r $(ECO_SRC) $(ECO12_SRC)

# The spare groups and the clock neighbours' reroute are timed on release
# 1.1's parasitics at FF; the hold repair reads the extraction of this stage
eco-1.2: $(ECO12_DIR)/5_3_eco.odb
$(ECO12_DIR)/5_2_route.spef: $(ECO12_STAMPS)/spares_1_2.sha1 $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO12_DIR)/logs
	ECO_START_ODB=$(ECO_DIR)/6_final.odb ECO_START_SPEF=$(ECO_DIR)/6_final.spef CORNERS=fast \
	    $(ECO12_RUN_OR) eco/eco_1_2.tcl > $(ECO12_DIR)/logs/5_eco_1_2.log 2>&1 \
	    || (tail -20 $(ECO12_DIR)/logs/5_eco_1_2.log; exit 1)
	$(ECO12_RUN_OR) flow/extract.tcl > $(ECO12_DIR)/logs/5_2_extract.log 2>&1 || (tail -20 $(ECO12_DIR)/logs/5_2_extract.log; exit 1)
$(ECO12_DIR)/5_3_eco.odb: $(ECO12_STAMPS)/hold_1_2.sha1 $(ECO12_DIR)/5_2_route.spef
	$(ECO12_RUN_OR) eco/eco_1_2_hold.tcl > $(ECO12_DIR)/logs/5_3_eco_1_2_hold.log 2>&1 \
	    || (tail -20 $(ECO12_DIR)/logs/5_3_eco_1_2_hold.log; exit 1)

final-1.2: $(ECO12_DIR)/6_final.gds
$(ECO12_DIR)/6_final.odb: $(ECO12_STAMPS)/final_1_2.sha1 $(ECO12_DIR)/5_3_eco.odb
	$(ECO12_RUN_OR) flow/final.tcl > $(ECO12_DIR)/logs/6_final.log 2>&1 || (tail -20 $(ECO12_DIR)/logs/6_final.log; exit 1)
$(ECO12_DIR)/6_final.gds: $(ECO12_DIR)/6_final.odb
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd build=$(ECO12_DIR) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -r flow/gds.py > $(ECO12_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(ECO12_DIR)/logs/6_gds.log; exit 1)

# Hand-off views as for release 1.1, and the spare table, which is read back
# against the database
views-1.2: $(ECO12_DIR)/views/$(DESIGN).spares.csv
$(ECO12_DIR)/views/$(DESIGN).pins.diff: $(ECO12_STAMPS)/views_1_2.sha1 $(ECO12_DIR)/6_final.gds $(BUILD_DIR)/views/$(DESIGN).lef
	$(call release_views,$(ECO12_DIR),1_2)
$(ECO12_DIR)/views/$(DESIGN).spares.csv: $(ECO12_DIR)/views/$(DESIGN).pins.diff
	SPARE_ODB=$(ECO12_DIR)/6_final.odb SPARE_WRITE=$@.new $(RUN_OR) eco/spare_check.tcl \
	    > $(ECO12_DIR)/logs/7_spares_write.log 2>&1 || (tail -20 $(ECO12_DIR)/logs/7_spares_write.log; exit 1)
	SPARE_ODB=$(ECO12_DIR)/6_final.odb SPARE_TABLE=$@.new $(RUN_OR) eco/spare_check.tcl \
	    > $(ECO12_DIR)/logs/7_spares_read.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|spare_check)' $(ECO12_DIR)/logs/7_spares_read.log; test $$status -eq 0
	mv $@.new $@

# Spare groups, ties, open outputs and the distance rule on the final
# database, against the spare table
SPARE_ODB   ?= $(ECO12_DIR)/6_final.odb
SPARE_TABLE ?= $(ECO12_DIR)/views/$(DESIGN).spares.csv
spare-check:
	@mkdir -p $(ECO12_DIR)/logs
	SPARE_ODB=$(SPARE_ODB) SPARE_TABLE=$(SPARE_TABLE) $(RUN_OR) eco/spare_check.tcl > $(ECO12_DIR)/logs/spare_check.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|spare_check)' $(ECO12_DIR)/logs/spare_check.log; test $$status -eq 0

# Each bad case must fail the spare check with the fault its first line names
spare-check-bad:
	@mkdir -p $(ECO12_DIR)/logs
	@for case in tests/cases/spares/*.tcl; do \
	    name=$$(basename $$case .tcl); log=$(ECO12_DIR)/logs/spare_check_$$name.log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "spare-check-bad: $$case names no expected fault"; exit 1; }; \
	    SPARE_ODB=$(SPARE_ODB) SPARE_TABLE=$(SPARE_TABLE) SPARE_CASE=$$case $(RUN_OR) eco/spare_check.tcl > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "spare-check-bad: $$name was accepted"; exit 1; fi; \
	    if ! grep -q '^spare_check: [1-9][0-9]* failed' $$log; then echo "spare-check-bad: $$name did not reach the verdict"; tail -5 $$log; exit 1; fi; \
	    if ! grep '^FAIL' $$log | grep -qF "$$expect"; then echo "spare-check-bad: $$name failed without '$$expect'"; grep '^FAIL' $$log; exit 1; fi; \
	    echo "spare-check-bad: $$name fails as expected ($$expect)"; \
	done

# ==============================================================================
# Sign-off
# ==============================================================================

# Each release is judged in two parts: its build (the flow, or its ECO
# stages) and its checks (views, the sign-off run and the project's own
# scripts). make signoff runs them in two lanes, so that a release's checks
# run beside the next release's ECO stages. The build lane runs at NUM_CORES
# threads and the check lane at CHECK_CORES, 15 cores in all. Every part runs
# even when an earlier one fails, and the target fails at the end if any
# did. Parts that read the layout are skipped when their flow fails, to avoid
# judging an older database. The checks are called with -o on the final
# database, so that none of them starts the flow again.
CHECK_CORES   ?= 7
SIGNOFF_OUT   ?= build/signoff_full
SIGNOFF_PARTS := lane-report clock-report final-check four-state latency scan-shift
SUBMAKE        = $(MAKE) --no-print-directory -j1

# A part runs a command and adds its name and result to the summary file
PART = part() { name=$$1; shift; \
    if "$$@"; then echo "$$name: passed" >> $$summary; else echo "$$name: FAILED" >> $$summary; fi; }

# A sign-off run in a release's copy records its rows there; they replace
# that configuration's rows in the project's run table
RECORD = record() { if grep -q "^$$1," $$2; then \
        { head -1 runs/signoff.csv; { tail -n +2 runs/signoff.csv | grep -v "^$$1,"; grep "^$$1," $$2; } | sort -s -t, -k1,1; } \
            > runs/signoff.csv.$$$$ && mv runs/signoff.csv.$$$$ runs/signoff.csv; \
    else echo "$$1: the sign-off run wrote no row"; fi; }

NOT_RUN = not_run() { for name in "$$@"; do echo "$$name: FAILED, not run after the flow failed" >> $$summary; done; }

# Release 1.0
signoff-1.0-build:
	@mkdir -p $(LOGS); summary=$(LOGS)/signoff_parts.txt; : > $$summary; $(PART); \
	part flow $(SUBMAKE) final

signoff-1.0-checks: signoff-1.0-build
	@summary=$(LOGS)/signoff_parts.txt; $(PART); $(NOT_RUN); \
	built=0; grep -q '^flow: passed' $$summary && built=1; \
	if [ $$built -eq 1 ]; then \
	    part views $(SUBMAKE) NUM_CORES=$(CHECK_CORES) views; \
	    part "signoff run" signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(CHECK_CORES) --record --out $(SIGNOFF_OUT); \
	else \
	    not_run views "signoff run"; \
	fi; \
	for target in $(SIGNOFF_PARTS); do \
	    if [ $$built -eq 1 ] || [ $$target = four-state ]; then \
	        part $$target $(SUBMAKE) NUM_CORES=$(CHECK_CORES) -o $(BUILD_DIR)/6_final.odb LATENCY_RUN=$(SIGNOFF_OUT) $$target; \
	    else \
	        not_run $$target; \
	    fi; \
	done

# Release 1.1
signoff-1.1-build: signoff-1.0-build
	@mkdir -p $(ECO_DIR)/logs; summary=$(ECO_DIR)/logs/signoff_parts.txt; : > $$summary; $(PART); $(NOT_RUN); \
	if grep -q '^flow: passed' $(LOGS)/signoff_parts.txt; then \
	    part flow $(SUBMAKE) final-1.1; \
	else \
	    not_run flow; \
	fi

# The ECO's sign-off run starts in the patched copy, whose design.json and
# testbench are release 1.1's. The project's own checks then read the ECO's
# database, netlist and bench logs.
signoff-1.1-checks: signoff-1.1-build
	@summary=$(ECO_DIR)/logs/signoff_parts.txt; $(PART); $(RECORD); $(NOT_RUN); \
	if grep -q '^flow: passed' $$summary; then \
	    part views $(SUBMAKE) NUM_CORES=$(CHECK_CORES) views-1.1; \
	    cp runs/signoff.csv $(ECO_SRC)/runs/signoff.csv; \
	    part "signoff run" sh -c 'cd $(ECO_SRC) && signoff run signoff/$(DESIGN)_1_1.toml \
	        -D build=$(abspath $(ECO_DIR)) -D start=$(abspath $(BUILD_DIR)) -j $(CHECK_CORES) --record \
	        --out $(abspath $(ECO_SIGNOFF_OUT))'; \
	    record $(DESIGN)_1_1 $(ECO_SRC)/runs/signoff.csv; \
	    for target in lane-report clock-report final-check; do \
	        part $$target $(SUBMAKE) NUM_CORES=$(CHECK_CORES) BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/6_final.odb $$target; \
	    done; \
	    part latency bash tb/latency/last_response.sh $(ECO_SIGNOFF_OUT); \
	    part eco-patch-bad $(SUBMAKE) -o $(BUILD_DIR)/6_final.odb eco-patch-bad; \
	    part scan-shift env WORK_DIR=$(ECO_DIR)/scan_shift bash tb/scan_shift/run.sh $(ECO_DIR)/6_final.v; \
	else \
	    not_run views "signoff run" lane-report clock-report final-check latency eco-patch-bad scan-shift; \
	fi; \
	part four-state env WORK_DIR=$(abspath $(ECO_DIR))/four_state bash $(ECO_SRC)/tb/four_state/run.sh

signoff-1.1: signoff-1.1-checks
	@echo "make signoff-1.1:"; cat $(ECO_DIR)/logs/signoff_parts.txt; \
	! grep -q FAILED $(ECO_DIR)/logs/signoff_parts.txt

# Release 1.2
signoff-1.2-build: signoff-1.1-build
	@mkdir -p $(ECO12_DIR)/logs; summary=$(ECO12_DIR)/logs/signoff_parts.txt; : > $$summary; $(PART); $(NOT_RUN); \
	if grep -q '^flow: passed' $(ECO_DIR)/logs/signoff_parts.txt; then \
	    part flow $(SUBMAKE) final-1.2; \
	else \
	    not_run flow; \
	fi

signoff-1.2-checks: signoff-1.2-build
	@summary=$(ECO12_DIR)/logs/signoff_parts.txt; $(PART); $(RECORD); $(NOT_RUN); \
	if grep -q '^flow: passed' $$summary; then \
	    part views $(SUBMAKE) NUM_CORES=$(CHECK_CORES) views-1.2; \
	    part spare-check $(SUBMAKE) NUM_CORES=$(CHECK_CORES) spare-check; \
	    part spare-check-bad $(SUBMAKE) NUM_CORES=$(CHECK_CORES) spare-check-bad; \
	    $(SUBMAKE) src-1.2 && cp runs/signoff.csv $(ECO12_SRC)/runs/signoff.csv; \
	    part "signoff run" sh -c 'cd $(ECO12_SRC) && signoff run signoff/$(DESIGN)_1_2.toml \
	        -D build=$(abspath $(ECO12_DIR)) -D start=$(abspath $(ECO_DIR)) -j $(CHECK_CORES) --record \
	        --out $(abspath $(ECO12_SIGNOFF_OUT))'; \
	    record $(DESIGN)_1_2 $(ECO12_SRC)/runs/signoff.csv; \
	    for target in lane-report clock-report final-check; do \
	        part $$target $(SUBMAKE) NUM_CORES=$(CHECK_CORES) BUILD_DIR=$(ECO12_DIR) -o $(ECO12_DIR)/6_final.odb $$target; \
	    done; \
	    part latency bash tb/latency/last_response.sh $(ECO12_SIGNOFF_OUT); \
	    part scan-shift env WORK_DIR=$(ECO12_DIR)/scan_shift bash tb/scan_shift/run.sh $(ECO12_DIR)/6_final.v; \
	    part scan-shift-spares $(SUBMAKE) scan-shift-spares; \
	else \
	    not_run views spare-check spare-check-bad "signoff run" lane-report clock-report final-check latency scan-shift \
	        scan-shift-spares; \
	fi; \
	part four-state env WORK_DIR=$(abspath $(ECO12_DIR))/four_state bash $(ECO_SRC)/tb/four_state/run.sh

signoff-1.2: signoff-1.2-checks
	@echo "make signoff-1.2:"; cat $(ECO12_DIR)/logs/signoff_parts.txt; \
	! grep -q FAILED $(ECO12_DIR)/logs/signoff_parts.txt

# Thread count of each placement and routing stage of the three releases,
# from its log
RELEASE_LOGS := $(addprefix $(LOGS)/,2_1_floorplan.log 2_2_pdn.log 3_1_global_place.log 3_2_detail_place.log \
                    4_cts.log 5_route.log 5_3_eco.log 6_final.log) \
                $(addprefix $(ECO_DIR)/logs/,5_eco_1_1.log 5_3_eco_1_1_repair.log 6_final.log) \
                $(addprefix $(ECO12_DIR)/logs/,5_eco_1_2.log 5_3_eco_1_2_hold.log 6_final.log)
threads:
	@for log in $(RELEASE_LOGS); do \
	    count=$$(sed -n 's/.*ORD-0030\] Using \([0-9]*\) thread.*/\1/p' $$log 2> /dev/null | head -1); \
	    printf "%-52s %s threads\n" $$log $${count:-unknown}; \
	    if [ "$$count" != "$(RELEASE_CORES)" ]; then \
	        echo "note: $$log was not built at $(RELEASE_CORES) threads, so this is not the release's layout"; \
	    fi; \
	done

# The two lanes, with the builds ahead of the checks wherever both can start
signoff:
	@$(MAKE) --no-print-directory -j2 signoff-1.0-checks signoff-1.2-build signoff-1.1-checks signoff-1.2-checks; \
	$(MAKE) --no-print-directory -s threads; \
	echo "make signoff:"; \
	for release in 1.0:$(LOGS) 1.1:$(ECO_DIR)/logs 1.2:$(ECO12_DIR)/logs; do \
	    echo "release $${release%%:*}:"; sed 's/^/    /' $${release#*:}/signoff_parts.txt; \
	done; \
	! grep -q FAILED $(LOGS)/signoff_parts.txt $(ECO_DIR)/logs/signoff_parts.txt $(ECO12_DIR)/logs/signoff_parts.txt

clean:
	rm -rf $(BUILD_DIR)
