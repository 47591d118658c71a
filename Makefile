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

.PHONY: all synth floorplan global_place detail_place place spares cts route eco final views \
        check placed-check lane-report clock-report final-check early signoff test ci model-test function \
        four-state latency scan-shift scan-shift-bad scan-shift-spares spare-check spare-check-bad \
        scan-enable scan-enable-bad shift-select shift-select-bad picture clean FORCE threads signoff-build signoff-run signoff-checks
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
$(eval $(call stamp,spares,$(STAMPS)/detail_place.sha1 $(SETUP) flow/spares.tcl flow/spares_lib.tcl flow/units.tcl flow/report.tcl,))
$(eval $(call stamp,cts,$(STAMPS)/spares.sha1 $(SETUP) flow/cts.tcl flow/cts_core.tcl flow/report.tcl,))
$(eval $(call stamp,route,$(STAMPS)/cts.sha1 $(SETUP) flow/route.tcl flow/report.tcl,))
$(eval $(call stamp,eco,$(STAMPS)/route.sha1 $(SETUP) flow/extract.tcl flow/eco.tcl flow/report.tcl,))
$(eval $(call stamp,final,$(STAMPS)/eco.sha1 $(SETUP) flow/final.tcl flow/gds.py,))
$(eval $(call stamp,views,$(STAMPS)/final.sha1 $(SETUP) constraints/shift.sdc flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl flow/views_sta.tcl flow/lane_report.tcl flow/units.tcl flow/spares_lib.tcl eco/spare_check.tcl,))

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

spares: $(BUILD_DIR)/3_3_spares.odb
$(BUILD_DIR)/3_3_spares.odb: $(STAMPS)/spares.sha1 $(BUILD_DIR)/3_2_detail_place.odb
	$(RUN_OR) flow/spares.tcl > $(LOGS)/3_3_spares.log 2>&1 || (tail -20 $(LOGS)/3_3_spares.log; exit 1)

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha1 $(BUILD_DIR)/3_3_spares.odb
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
	SPARE_ODB=$(BUILD_DIR)/6_final.odb SPARE_WRITE=$(@D)/$(DESIGN).spares.csv.new $(RUN_OR) eco/spare_check.tcl \
	    > $(LOGS)/7_spares_write.log 2>&1 || (tail -20 $(LOGS)/7_spares_write.log; exit 1)
	SPARE_ODB=$(BUILD_DIR)/6_final.odb SPARE_TABLE=$(@D)/$(DESIGN).spares.csv.new $(RUN_OR) eco/spare_check.tcl \
	    > $(LOGS)/7_spares_read.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|spare_check)' $(LOGS)/7_spares_read.log; test $$status -eq 0
	mv $(@D)/$(DESIGN).spares.csv.new $(@D)/$(DESIGN).spares.csv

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

# Constraints that match nothing, unconstrained endpoints, macros, supplies,
# scan_en timed in shift mode, and the proof of the shift mode's false path
# to the scan flops' D pins
placed-check: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CORNERS=slow $(RUN_OR) flow/check_placed.tcl > $(LOGS)/check_placed.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL)|check_placed' $(LOGS)/check_placed.log; test $$status -eq 0
	CHECK_ODB=$(CHECK_ODB) $(RUN_OR) flow/check_scan_enable.tcl > $(LOGS)/check_scan_enable.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|note|check_scan_enable)' $(LOGS)/check_scan_enable.log; test $$status -eq 0
	CHECK_ODB=$(CHECK_ODB) CORNERS=slow $(RUN_OR) flow/check_shift_select.tcl > $(LOGS)/check_shift_select_placed.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|check_shift_select)' $(LOGS)/check_shift_select_placed.log; test $$status -eq 0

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

model-test:
	$(PYTHON) -m pytest -q model

function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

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

# Two more spare groups outside the chains pass the trace and are counted
# with the layout's own, and a flop outside them without the spare prefix
# fails it
SPARE_NETLIST ?= $(BUILD_DIR)/6_final.v
scan-shift-spares:
	spares=$$(grep -cE '^ *SDFH[^ ]* spare_g[0-9]+_flop ' $(SPARE_NETLIST)); \
	WORK_DIR=build/scan_shift_spare_flop bash tb/scan_shift/run.sh --case spare_flop $(SPARE_NETLIST) \
	    > build/scan_shift_spare_flop.log 2>&1; status=$$?; grep -E '^scan_(trace|shift):' build/scan_shift_spare_flop.log; \
	    test $$status -eq 0 && grep -q " $$((spares + 2)) spare flops outside$$" build/scan_shift_spare_flop.log
	WORK_DIR=build/scan_shift_stray_flop bash tb/scan_shift/run.sh --bad stray_flop $(SPARE_NETLIST) \
	    > build/scan_shift_stray_flop.log 2>&1; status=$$?; grep -E '^scan_(trace|shift):' build/scan_shift_stray_flop.log; \
	    test $$status -ne 0 && grep -q 'scan flops are in no chain (first stray_g0_flop)' build/scan_shift_stray_flop.log

# Spare groups, ties, open outputs and the distance rule on the final
# database, against the spare table of the views
SPARE_ODB   ?= $(BUILD_DIR)/6_final.odb
SPARE_TABLE ?= $(BUILD_DIR)/views/$(DESIGN).spares.csv
spare-check:
	@mkdir -p $(LOGS)
	SPARE_ODB=$(SPARE_ODB) SPARE_TABLE=$(SPARE_TABLE) $(RUN_OR) eco/spare_check.tcl > $(LOGS)/spare_check.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|spare_check)' $(LOGS)/spare_check.log; test $$status -eq 0

# Each case file of folder $(2) is run through a check, $(4), with the case
# in $$case and the output in $$log. The case's line '# expect: TEXT' names
# its fault; the check must fail, reach its verdict '$(3): N failed' and
# print a FAIL line that holds TEXT. $(1) names the target in messages.
define BAD_CASES
@mkdir -p $(LOGS)
@for case in $(2)/*.tcl; do \
    name=$$(basename $$case .tcl); log=$(LOGS)/$(3)_$$name.log; \
    expect=$$(sed -n 's/^# expect: //p' $$case); \
    [ -n "$$expect" ] || { echo "$(1): $$case names no expected fault"; exit 1; }; \
    $(4) > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ]; then echo "$(1): $$name was accepted"; exit 1; fi; \
    if ! grep -q '^$(3): [1-9][0-9]* failed' $$log; then echo "$(1): $$name did not reach the verdict"; tail -5 $$log; exit 1; fi; \
    if ! grep '^FAIL' $$log | grep -qF "$$expect"; then echo "$(1): $$name failed without '$$expect'"; grep '^FAIL' $$log; exit 1; fi; \
    echo "$(1): $$name fails as expected ($$expect)"; \
done
endef

# Each bad case must fail the spare check with the fault its first line names
spare-check-bad:
	$(call BAD_CASES,spare-check-bad,tests/cases/spares,spare_check,SPARE_ODB=$(SPARE_ODB) SPARE_TABLE=$(SPARE_TABLE) SPARE_CASE=$$case $(RUN_OR) eco/spare_check.tcl)

# scan_en timed in shift mode on the final database with its parasitics, one
# corner a session
scan-enable: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOGS)
	status=0; for corner in slow fast; do \
	    log=$(LOGS)/check_scan_enable_$$corner.log; \
	    CORNERS=$$corner CHECK_ODB=$(BUILD_DIR)/6_final.odb CHECK_SPEF=$(BUILD_DIR)/6_final.spef CHECK_TREE_BUILT=1 \
	        $(RUN_OR) flow/check_scan_enable.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|check_scan_enable)' $$log; \
	done; test $$status -eq 0

# Proof of the shift mode's false path to the scan flops' D pins, on the
# final database
shift-select: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOGS)
	CHECK_ODB=$(BUILD_DIR)/6_final.odb CORNERS=slow $(RUN_OR) flow/check_shift_select.tcl > $(LOGS)/check_shift_select.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|check_shift_select)' $(LOGS)/check_shift_select.log; test $$status -eq 0

# Each case must fail the proof with the fault its first line names. The
# spare case needs the spare flops, so the cases run on the final database.
shift-select-bad: $(BUILD_DIR)/6_final.odb
	$(call BAD_CASES,shift-select-bad,tests/cases/shift_select,check_shift_select,CHECK_ODB=$(BUILD_DIR)/6_final.odb CHECK_EDIT=$$case CORNERS=slow $(RUN_OR) flow/check_shift_select.tcl)

# The shift mode with scan_en held high must fail the check
scan-enable-bad: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	printf 'source constraints/shift.sdc\nset_case_analysis 1 [get_ports scan_en]\n' > $(LOGS)/scan_enable_held.sdc
	CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(LOGS)/scan_enable_held.sdc $(RUN_OR) flow/check_scan_enable.tcl \
	    > $(LOGS)/check_scan_enable_bad.log 2>&1; status=$$?; grep -E '^(FAIL|check_scan_enable)' $(LOGS)/check_scan_enable_bad.log; \
	    test $$status -ne 0 && grep -q '^FAIL timed_pins' $(LOGS)/check_scan_enable_bad.log

# Layout picture of the final database, cells coloured by unit
PICTURE_ODB ?= $(BUILD_DIR)/6_final.odb
picture: $(PICTURE_ODB)
	PICTURE_ODB=$< PICTURE_BOXES=$(BUILD_DIR)/picture_boxes.txt $(RUN_OR) flow/picture_dump.tcl > $(LOGS)/picture.log 2>&1
	$(KLAYOUT) -zz -rd boxes=$(BUILD_DIR)/picture_boxes.txt -rd image=doc/images/layout.png -r flow/picture.py

test: model-test function four-state

# Every part runs and is counted. The checks of the placed database are not
# run once global placement has failed, and count as failed.
CI_PARTS  := model-test function four-state global_place placed-check scan-enable-bad check early
ODB_PARTS := placed-check scan-enable-bad check early

ci:
	@passed=0; failed=0; placed=1; \
	for target in $(CI_PARTS); do \
	    if [ $$placed -eq 0 ] && echo "$(ODB_PARTS)" | grep -qw $$target; then \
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
# Sign-off
# ==============================================================================

# The flow is built first. The sign-off run then goes in one lane at
# CHECK_CORES threads, and the project's own checks in a second lane at
# NUM_CORES beside it, with the last-response figure after the sign-off run
# whose bench logs it reads. Every part runs even when an earlier one fails,
# and the target fails at the end if any did. Parts that read the layout are
# not run when the flow fails, to avoid judging an older database. The
# checks are called with -o on the final database, so that none of them
# starts the flow again.
CHECK_CORES   ?= 7
SIGNOFF_OUT   ?= build/signoff_full
SIGNOFF_PARTS := lane-report clock-report final-check scan-shift scan-enable shift-select shift-select-bad spare-check spare-check-bad scan-shift-spares
SUBMAKE        = $(MAKE) --no-print-directory -j1
SUMMARY       := $(LOGS)/signoff_parts.txt

# A part runs a command and adds its name and result to its summary file
PART = part() { name=$$1; shift; \
    if "$$@"; then echo "$$name: passed" >> $$summary; else echo "$$name: FAILED" >> $$summary; fi; }

NOT_RUN = not_run() { for name in "$$@"; do echo "$$name: FAILED, not run after the flow failed" >> $$summary; done; }

signoff-build:
	@mkdir -p $(LOGS); summary=$(SUMMARY).build; : > $$summary; $(PART); \
	part flow $(SUBMAKE) final; \
	if grep -q '^flow: passed' $$summary; then part views $(SUBMAKE) views; fi

signoff-run: signoff-build
	@summary=$(SUMMARY).run; : > $$summary; $(PART); $(NOT_RUN); \
	if grep -q '^views: passed' $(SUMMARY).build; then \
	    part "signoff run" signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(CHECK_CORES) --record --out $(SIGNOFF_OUT); \
	    part latency $(SUBMAKE) LATENCY_RUN=$(SIGNOFF_OUT) latency; \
	else \
	    not_run "signoff run" latency; \
	fi

signoff-checks: signoff-build
	@summary=$(SUMMARY).checks; : > $$summary; $(PART); $(NOT_RUN); \
	for target in $(SIGNOFF_PARTS); do \
	    if grep -q '^views: passed' $(SUMMARY).build; then \
	        part $$target $(SUBMAKE) -o $(BUILD_DIR)/6_final.odb $$target; \
	    else \
	        not_run $$target; \
	    fi; \
	done; \
	part four-state $(SUBMAKE) four-state

# Thread count of each placement and routing stage, from its log
RELEASE_LOGS := $(addprefix $(LOGS)/,2_1_floorplan.log 2_2_pdn.log 3_1_global_place.log 3_2_detail_place.log \
                    3_3_spares.log 4_cts.log 5_route.log 5_3_eco.log 6_final.log)
threads:
	@for log in $(RELEASE_LOGS); do \
	    count=$$(sed -n 's/.*ORD-0030\] Using \([0-9]*\) thread.*/\1/p' $$log 2> /dev/null | head -1); \
	    printf "%-52s %s threads\n" $$log $${count:-unknown}; \
	    if [ "$$count" != "$(RELEASE_CORES)" ]; then \
	        echo "note: $$log was not built at $(RELEASE_CORES) threads, so this is not the release's layout"; \
	    fi; \
	done

signoff:
	@$(MAKE) --no-print-directory -j2 signoff-run signoff-checks; \
	$(MAKE) --no-print-directory -s threads; \
	echo "make signoff:"; cat $(SUMMARY).build $(SUMMARY).run $(SUMMARY).checks | sed 's/^/    /'; \
	! grep -q FAILED $(SUMMARY).build $(SUMMARY).run $(SUMMARY).checks

clean:
	rm -rf $(BUILD_DIR)
