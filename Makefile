SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all: detail_place

# ==============================================================================
# Implementation flow: synthesis to a placed, repaired database
# ==============================================================================

FLOW_BUILD := $(CURDIR)/build/flow
FLOW_SCRIPTS := $(CURDIR)/flow/scripts
FLOW_THREADS := 8
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/tufa_aclr/base

FARROW_ORDER ?= 2
FUNC_SDC ?= $(CURDIR)/constraints/func.sdc
CELL_AREA ?= 436000
FLOORPLAN_CANDIDATE ?= g
CHANNEL_MARGIN ?= 0.93
RTL_FILES ?=

# Detailed routing stops after pass 16 (186 violations on floorplan g, two
# hours at 8 threads). A second session then reads the route back and runs
# ROUTE_MORE_ITERATIONS passes round what is left (223 to 33 in 30 passes
# on the first route, runs/closure_route.rst). The route_eco stage (diodes
# and timing repair on the routed database) is kept off the way to
# final.odb, because its reroutes leave over a thousand violations
# (runs/route_eco.rst). The global route keeps about 200 overflow units, one
# or two a gcell where channels open into the block, which detailed routing
# clears, and its antenna diodes go in there too. Set
# GLOBAL_ROUTE_ALLOW_CONGESTION to 0 to stop on overflow.
DETAIL_ROUTE_ITERATIONS ?= 16
ROUTE_MORE_ITERATIONS ?= 30
REPAIR_ROUTE_ITERATIONS ?= 6
GLOBAL_ROUTE_ALLOW_CONGESTION ?= 1

# closing_eco: delay cells for shift-mode hold at the reset synchronizers
# and for any other register input under the general target, on the routed
# database. Hold targets in ns at the fast corner of the stage's own
# session, the reach in um beyond a released net's pins at which its global
# route counts as a detour, and router passes. The stage first takes out
# the antenna diodes that the routed wires do not need, with their wire
# stubs, and the router then needs more passes than for the delay cells
# alone: 30 passes took 184 violations to 5 (run ce_c7p30), where 10
# passes reached 34 without that step (run ce_c7).
CLOSING_ECO_HOLD_TARGET ?= 0.15
CLOSING_ECO_GENERAL_TARGET ?= 0.0
CLOSING_ECO_DETOUR ?= 50
CLOSING_ECO_ITERATIONS ?= 30
CLOSING_ECO_SETTINGS := $(CLOSING_ECO_HOLD_TARGET) $(CLOSING_ECO_GENERAL_TARGET) $(CLOSING_ECO_DETOUR) \
	$(CLOSING_ECO_ITERATIONS)
CLOSING_ECO_INPUTS := $(FLOW_BUILD)/closing_eco_inputs.txt
$(shell mkdir -p $(FLOW_BUILD) && echo "$(CLOSING_ECO_SETTINGS)" | \
	cmp -s - $(CLOSING_ECO_INPUTS) || echo "$(CLOSING_ECO_SETTINGS)" > $(CLOSING_ECO_INPUTS))

# route_fix: cells within 3 um of a violation get two sites of padding
ROUTE_FIX_REACH ?= 3
ROUTE_FIX_PADDING ?= 2
ROUTE_FIX_ITERATIONS ?= 30
ROUTE_FIX_DETOUR ?= 50
ROUTE_FIX_SETTINGS := $(ROUTE_FIX_REACH) $(ROUTE_FIX_PADDING) $(ROUTE_FIX_ITERATIONS) $(ROUTE_FIX_DETOUR)
ROUTE_FIX_INPUTS := $(FLOW_BUILD)/route_fix_inputs.txt
$(shell mkdir -p $(FLOW_BUILD) && echo "$(ROUTE_FIX_SETTINGS)" | \
	cmp -s - $(ROUTE_FIX_INPUTS) || echo "$(ROUTE_FIX_SETTINGS)" > $(ROUTE_FIX_INPUTS))

# route_eco: antenna diodes (0 leaves the antennas alone) and the resizing
# that repair_design does (0 keeps only its buffers)
ROUTE_ECO_DIODES ?= 1
ROUTE_ECO_RESIZE ?= 1

# Global placement, chosen by the floorplan probes
GLOBAL_PLACE_DENSITY ?= 0.65
GLOBAL_PLACE_ROUTABILITY ?= 0
GLOBAL_PLACE_TIMING ?= 0
PLACE_INPUTS := $(FLOW_BUILD)/place_inputs.txt
$(shell mkdir -p $(FLOW_BUILD) && echo "$(GLOBAL_PLACE_DENSITY) $(GLOBAL_PLACE_ROUTABILITY) $(GLOBAL_PLACE_TIMING)" | \
	cmp -s - $(PLACE_INPUTS) || echo "$(GLOBAL_PLACE_DENSITY) $(GLOBAL_PLACE_ROUTABILITY) $(GLOBAL_PLACE_TIMING)" > $(PLACE_INPUTS))

export FLOW_BUILD FUNC_SDC CELL_AREA FLOORPLAN_CANDIDATE CHANNEL_MARGIN FLOW_THREADS DETAIL_ROUTE_ITERATIONS \
	ROUTE_MORE_ITERATIONS \
	REPAIR_ROUTE_ITERATIONS ROUTE_ECO_DIODES ROUTE_ECO_RESIZE CLOSING_ECO_HOLD_TARGET CLOSING_ECO_GENERAL_TARGET \
	ROUTE_FIX_REACH ROUTE_FIX_PADDING ROUTE_FIX_ITERATIONS ROUTE_FIX_DETOUR \
	CLOSING_ECO_DETOUR CLOSING_ECO_ITERATIONS \
	GLOBAL_ROUTE_ALLOW_CONGESTION GLOBAL_PLACE_DENSITY GLOBAL_PLACE_ROUTABILITY GLOBAL_PLACE_TIMING
export FLOW_ROOT := $(CURDIR)
export MACRO_VIEWS := $(FLOW_BUILD)/macros

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	PROJECT_ROOT=$(CURDIR) FARROW_ORDER=$(FARROW_ORDER) \
	$(if $(strip $(RTL_FILES)),RTL_FILES="$(abspath $(RTL_FILES))")

# The flow's SDC is the functional one with scan_en left free. Held at 0,
# the scan-enable tree counts as a constant net that repair_design never
# buffers, and the shift paths from Q to SCD get no hold repair. Sign-off
# still holds scan_en in each mode.
FLOW_SDC := $(FLOW_BUILD)/func_flow.sdc
$(FLOW_SDC): $(call content_stamp,flow_sdc,$(FUNC_SDC))
	@mkdir -p $(FLOW_BUILD)
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]$$' $(FUNC_SDC)
	grep -v '^set_case_analysis 0 \[get_ports scan_en\]$$' $(FUNC_SDC) > $@

# Stages depend on the content of their scripts, not on the files' dates,
# so a new checkout of the same sources reruns nothing. Each stamp holds the
# checksums of a stage's inputs and is rewritten only when they change.
STAMPS := $(FLOW_BUILD)/stamps
content_stamp = $(shell mkdir -p $(STAMPS) && md5sum $(2) | cmp -s - $(STAMPS)/$(1) || \
	md5sum $(2) > $(STAMPS)/$(1))$(STAMPS)/$(1)

# Each stage reads the previous database and writes its own.
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage $(1): $$(date -u +%FT%TZ)"
	cd $(FLOW_BUILD) && SECONDS=0 && FUNC_SDC=$(FLOW_SDC) \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/$(1).tcl 2>&1 | tee logs/$(1).log && \
	echo "stage $(1) took $$SECONDS s" | tee -a logs/$(1).log
endef

.PHONY: macro_views synth floorplan grid taps scan global_place spares detail_place \
	clock_tree global_route floorplan_trial check_floorplan check_spares flow_image clean_flow

macro_views: $(MACRO_VIEWS)/.done
$(MACRO_VIEWS)/.done: $(call content_stamp,macro_views,flow/macro_views.py)
	python3 flow/macro_views.py --pdk-root $(PDK_ROOT) --out $(MACRO_VIEWS)
	touch $@

# Synthesis reruns when its sources, constraints or parameters change.
SYNTH_INPUTS := $(FLOW_BUILD)/synth_inputs.txt
$(shell mkdir -p $(FLOW_BUILD) && echo "$(RTL_FILES) $(FUNC_SDC) $(FARROW_ORDER)" | \
	cmp -s - $(SYNTH_INPUTS) || echo "$(RTL_FILES) $(FUNC_SDC) $(FARROW_ORDER)" > $(SYNTH_INPUTS))

synth: $(FLOW_BUILD)/1_synth.odb
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(MACRO_VIEWS)/.done $(SYNTH_INPUTS) \
		$(call content_stamp,synth,flow/config.mk flow/scripts/synth_registers.tcl $(sort $(wildcard rtl/*.sv) $(RTL_FILES)) $(FUNC_SDC))
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	SECONDS=0 && $(ORFS_MAKE) clean_synth synth 2>&1 | tee $(FLOW_BUILD)/logs/synth.log && \
	echo "stage synth took $$SECONDS s" | tee -a $(FLOW_BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/sky130hd/tufa_aclr/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# The outline follows CELL_AREA and the macros FLOORPLAN_CANDIDATE, so the
# floorplan reruns when either changes.
FLOORPLAN_INPUTS := $(FLOW_BUILD)/floorplan_inputs.txt
$(shell mkdir -p $(FLOW_BUILD) && echo "$(CELL_AREA) $(FLOORPLAN_CANDIDATE) $(CHANNEL_MARGIN)" | \
	cmp -s - $(FLOORPLAN_INPUTS) || echo "$(CELL_AREA) $(FLOORPLAN_CANDIDATE) $(CHANNEL_MARGIN)" > $(FLOORPLAN_INPUTS))

floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(FLOORPLAN_INPUTS) $(FLOW_SDC) \
		$(call content_stamp,floorplan,flow/scripts/floorplan.tcl flow/scripts/load.tcl)
	$(call openroad_stage,floorplan)

grid: $(FLOW_BUILD)/3_grid.odb
$(FLOW_BUILD)/3_grid.odb: $(FLOW_BUILD)/2_floorplan.odb $(call content_stamp,grid,flow/scripts/grid.tcl)
	$(call openroad_stage,grid)

taps: $(FLOW_BUILD)/4_taps.odb
$(FLOW_BUILD)/4_taps.odb: $(FLOW_BUILD)/3_grid.odb $(call content_stamp,taps,flow/scripts/taps.tcl)
	$(call openroad_stage,taps)

scan: $(FLOW_BUILD)/5_scan.odb
$(FLOW_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_taps.odb $(call content_stamp,scan,flow/scripts/scan.tcl)
	$(call openroad_stage,scan)

global_place: $(FLOW_BUILD)/6_global_place.odb
$(FLOW_BUILD)/6_global_place.odb: $(FLOW_BUILD)/5_scan.odb $(PLACE_INPUTS) $(call content_stamp,global_place,flow/scripts/global_place.tcl)
	$(call openroad_stage,global_place)

# Spare groups go in after global placement, so the stitcher puts their
# flops in the chains.
spares: $(FLOW_BUILD)/6a_spares.odb
$(FLOW_BUILD)/6a_spares.odb: $(FLOW_BUILD)/6_global_place.odb $(call content_stamp,spares,flow/scripts/spares.tcl)
	$(call openroad_stage,spares)

detail_place: $(FLOW_BUILD)/7_detail_place.odb
$(FLOW_BUILD)/7_detail_place.odb: $(FLOW_BUILD)/6b_scan_stitch.odb $(call content_stamp,detail_place,flow/scripts/detail_place.tcl)
	$(call openroad_stage,detail_place)

clock_tree: $(FLOW_BUILD)/8_clock_tree.odb
$(FLOW_BUILD)/8_clock_tree.odb: $(FLOW_BUILD)/7_detail_place.odb $(FLOW_SDC) \
		$(call content_stamp,clock_tree,flow/scripts/clock_tree.tcl flow/scripts/load.tcl)
	$(call openroad_stage,clock_tree)

.PHONY: clock_report clock_report_ideal

# Clock report at each corner, one corner a session
clock_report: $(FLOW_BUILD)/8_clock_tree.odb scripts/clock_report.tcl $(FLOW_SDC)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	for corner in slow fast; do \
	  CLOCK_DATABASE=$< CLOCK_CORNER=$$corner FUNC_SDC=$(FLOW_SDC) \
	  CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_$$corner.rpt \
	  openroad -no_init -exit scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_$$corner.log 2>&1 || exit 1; \
	done

# The report must fail on a database without a tree.
clock_report_ideal: $(FLOW_BUILD)/7_detail_place.odb scripts/clock_report.tcl $(FLOW_SDC)
	@mkdir -p $(FLOW_BUILD)/logs
	! CLOCK_DATABASE=$< CLOCK_CORNER=slow FUNC_SDC=$(FLOW_SDC) CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_ideal.rpt \
	  openroad -no_init -exit scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_ideal.log 2>&1
	grep -q 'FLW-0023' $(FLOW_BUILD)/logs/clock_report_ideal.log

global_route: $(FLOW_BUILD)/9_global_route.odb
$(FLOW_BUILD)/9_global_route.odb: $(FLOW_BUILD)/8_clock_tree.odb \
		$(call content_stamp,global_route,flow/scripts/global_route.tcl flow/scripts/route_layers.tcl)
	$(call openroad_stage,global_route)

# Cells by unit, each explained by its multipliers, flops and RTL adders
.PHONY: unit_cells
unit_cells: $(FLOW_BUILD)/1_synth.odb
	python3 flow/unit_adders.py design.json $(FARROW_ORDER) $(MACRO_VIEWS) $(FLOW_BUILD)/reports/unit_adders.txt
	python3 flow/unit_cells.py $(FLOW_BUILD)/reports/synth_stat.txt --adders $(FLOW_BUILD)/reports/unit_adders.txt | \
		tee $(FLOW_BUILD)/reports/unit_cells.txt

# Floorplan probe: overflow by layer, slow-corner timing and the picture
.PHONY: probe
probe: $(FLOW_BUILD)/7_detail_place.odb
	$(call openroad_stage,probe)
	openroad -no_init -exit -python flow/scripts/floorplan_image.py $(FLOW_BUILD)/7p_probe.odb \
		$(FLOW_BUILD)/reports/probe_congestion.rpt $(FLOW_BUILD)/reports/probe.png

# The outline is set for 45% of the rows on the routed database. The clock
# tree, its repair and the antenna diodes add about 6% to the placed cell
# area (410,500 to 435,166 um2 on run dr_g16), so the placed database is
# held to 42.5%, and check_route holds the routed one to 45%.
PLACED_UTILIZATION := 42.5
check_floorplan: $(FLOW_BUILD)/7_detail_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py --target $(PLACED_UTILIZATION) $<

# Every dout pin captured by one flop at its face. The placement misses it
# today (signoff/pending, capture_at_face), so it runs apart from CI's
# floorplan check; on the placement without held flops it fails too.
.PHONY: check_capture
check_capture: $(FLOW_BUILD)/7_detail_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py --target $(PLACED_UTILIZATION) --capture $< | tee $(FLOW_BUILD)/reports/check_capture.txt

# The check must also fail with one group taken out.
check_spares: $(FLOW_BUILD)/7_detail_place.odb
	openroad -no_init -exit -python scripts/check_spares.py $< | tee $(FLOW_BUILD)/reports/check_spares.txt
	! openroad -no_init -exit -python scripts/check_spares.py $< --remove-group g100 > $(FLOW_BUILD)/reports/check_spares_broken.txt
	grep -q "^FAIL row point .* over 80.0 um" $(FLOW_BUILD)/reports/check_spares_broken.txt

flow_image: $(FLOW_BUILD)/9_global_route.odb
	IMAGE_DEF=$(FLOW_BUILD)/9_global_route.def IMAGE_FILE=$(FLOW_BUILD)/reports/layout.png \
	klayout -zz -r flow/layout_image.py

floorplan_trial: global_route check_floorplan flow_image

clean_flow:
	rm -rf $(FLOW_BUILD)/[0-9]_* $(FLOW_BUILD)/[0-9][a-z]_* $(FLOW_BUILD)/1[0-9]_* $(FLOW_BUILD)/final.* \
		$(FLOW_BUILD)/views $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(ORFS_WORK)

# ==============================================================================

# ==============================================================================
# Model, cases and checks
# ==============================================================================

.PHONY: model cases model_check signoff_function signoff_early ci

# The cases are committed; this rewrites them from the model and fails if
# they differ from what is checked in.
cases:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

model: cases

model_check:
	python3 model/test_aclr_model.py

# The goals check needs the die area of a routed database, which CI does
# not build, so only the whole run judges it.
signoff_function:
	signoff run signoff/tufa_aclr.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff_early: $(FLOW_BUILD)/6_global_place.odb
	signoff run signoff/tufa_aclr.toml --early $< --out build/signoff/early

# Continuous integration: function checks, the bench at the other Farrow
# orders (sign-off's bench, coverage and mutants run only the default order,
# so nothing else reaches the order-3 and order-4 subfilters), then the flow
# to global placement with its constraint and floorplan checks.
ci: model_check signoff_function farrow_orders_ci signoff_early check_floorplan

# Multiplier unit test: exhaustive at small widths, corners and random pairs
# at every width the design uses, on the kit's cell models. z marks a 17-bit
# operand whose top bit is held at 0, as the window multipliers use it.
MULTIPLIER_RTL := rtl/pipelined_multiplier.sv rtl/prefix_adder.sv rtl/full_adder.sv rtl/half_adder.sv
MULTIPLIER_SIZES := 6x6 7x5 5x7 18x16 18x18 16x17 16x17z 16x16
multiplier_test:
	@mkdir -p build/multiplier
	@for size in $(MULTIPLIER_SIZES); do \
	  shape=$${size%z}; zero=$$([ "$$shape" = "$$size" ] && echo 0 || echo 1); \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    -GA_WIDTH=$${shape%x*} -GB_WIDTH=$${shape#*x} -GB_TOP_ZERO=$$zero \
	    --top-module multiplier_tb --Mdir build/multiplier/$$size \
	    tests/multiplier/multiplier_tb.sv $(MULTIPLIER_RTL) \
	    $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
	    > build/multiplier/$$size.build.log 2>&1 || { echo "$$size: build failed"; exit 1; }; \
	  build/multiplier/$$size/Vmultiplier_tb > build/multiplier/$$size.log 2>&1; \
	  grep "checked" build/multiplier/$$size.log; \
	  grep -qx PASS build/multiplier/$$size.log || exit 1; \
	done
.PHONY: multiplier_test

# Four-state simulation of the synthesized netlist in Icarus: no control
# output may be unknown after the resets.
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/1_synth.v
four_state: $(FOUR_STATE_NETLIST)
	@mkdir -p build/four_state
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o build/four_state/sim.vvp -s four_state_tb \
		tests/four_state/four_state_tb.v $(FOUR_STATE_NETLIST) tb/models/*.v \
		$(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
	vvp -n build/four_state/sim.vvp | tee build/four_state/sim.log
	grep -q "^four_state: 1 passed, 0 failed" build/four_state/sim.log

.PHONY: four_state

# The testbench at FARROW_ORDER 3 and 4, against the model's cases for each
# order. Sign-off's bench item runs the default order, and its rules forbid a
# bench that sets the design's parameters, so each order builds a copy of the
# bench with the parameter set on dut. Every run of design.json goes ahead,
# and the target fails at the end if any of them did not end in BENCH PASS.
FARROW_ORDERS ?= 3 4
FARROW_ORDERS_BUILD := build/farrow_orders
FARROW_ORDERS_THREADS ?= 7
FARROW_ORDERS_TIMEOUT ?= 600
BENCH_TOP_FILE := tb/tufa_aclr_tb.sv
DESIGN_SOURCES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_SOURCES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_RUNS := $(shell python3 -c 'import json; \
	print(*(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

$(FARROW_ORDERS_BUILD)/%/cases/README.txt: model/make_cases.py model/aclr_model.py
	rm -rf $(@D) && mkdir -p $(@D)
	python3 model/make_cases.py --farrow-order $* --out $(@D) > $(FARROW_ORDERS_BUILD)/$*/cases.log

# The copy must differ from the bench in the one line that sets the order.
$(FARROW_ORDERS_BUILD)/%/obj/Vtufa_aclr_tb: design.json $(DESIGN_SOURCES) $(BENCH_SOURCES)
	mkdir -p $(FARROW_ORDERS_BUILD)/$*
	sed 's/^  tufa_aclr dut ($$/  tufa_aclr #(.FARROW_ORDER($*)) dut (/' $(BENCH_TOP_FILE) \
		> $(FARROW_ORDERS_BUILD)/$*/tufa_aclr_tb.sv
	[ "$$(diff $(BENCH_TOP_FILE) $(FARROW_ORDERS_BUILD)/$*/tufa_aclr_tb.sv | grep -c '^>')" = 1 ]
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		-j $(FARROW_ORDERS_THREADS) --top-module tufa_aclr_tb --Mdir $(@D) \
		$(DESIGN_SOURCES) $(filter-out $(BENCH_TOP_FILE),$(BENCH_SOURCES)) $(FARROW_ORDERS_BUILD)/$*/tufa_aclr_tb.sv \
		$(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
		> $(FARROW_ORDERS_BUILD)/$*/build.log 2>&1 || { grep -m 1 '^%Error' $(FARROW_ORDERS_BUILD)/$*/build.log; exit 1; }

# Every run on one order's build: $(1) order, $(2) case folder, $(3) log
# folder. A run passes only if it exits with 0 and its last line before
# Verilator's report is BENCH PASS; any other run sets status to 1.
define farrow_order_runs
mkdir -p $(3); \
for run in $(BENCH_RUNS); do \
  name=$${run//+/}; log=$(3)/$$name.log; \
  timeout $(FARROW_ORDERS_TIMEOUT) $(FARROW_ORDERS_BUILD)/$(1)/obj/Vtufa_aclr_tb $${run//,/ } +case_root=$(2) \
    > $$log 2>&1; \
  code=$$?; last=$$(grep -v '^- ' $$log | tail -n 1); \
  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
  seconds=$$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' $$log); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    echo "order $(1) $$name: BENCH PASS, $$cycles core cycles, $$seconds s"; \
  else \
    [ $$code -eq 124 ] && last="no verdict after $(FARROW_ORDERS_TIMEOUT) s"; \
    echo "order $(1) $$name: FAIL, exit $$code: $$last"; \
    grep -m 3 '^ERROR\|^%Error' $$log | sed 's/^/    /'; \
    status=1; \
  fi; \
done
endef

farrow_orders: $(foreach order,$(FARROW_ORDERS),$(FARROW_ORDERS_BUILD)/$(order)/cases/README.txt \
		$(FARROW_ORDERS_BUILD)/$(order)/obj/Vtufa_aclr_tb)
	@status=0; \
	for order in $(FARROW_ORDERS); do \
	  $(call farrow_order_runs,$$order,$(FARROW_ORDERS_BUILD)/$$order/cases,$(FARROW_ORDERS_BUILD)/$$order/runs); \
	done; \
	exit $$status

# Order 3's build against the order-2 cases: every run must fail.
farrow_orders_broken: $(FARROW_ORDERS_BUILD)/3/obj/Vtufa_aclr_tb
	@$(call farrow_order_runs,3,tests/cases,$(FARROW_ORDERS_BUILD)/3/broken) | tee $(FARROW_ORDERS_BUILD)/3/broken.txt
	[ "$$(grep -c '^order 3 .*: FAIL, ' $(FARROW_ORDERS_BUILD)/3/broken.txt)" = $(words $(BENCH_RUNS)) ]

# CI builds the two orders side by side, 14 threads in all.
farrow_orders_ci:
	$(MAKE) --no-print-directory -j 2 $(foreach order,$(FARROW_ORDERS),$(FARROW_ORDERS_BUILD)/$(order)/cases/README.txt \
		$(FARROW_ORDERS_BUILD)/$(order)/obj/Vtufa_aclr_tb)
	$(MAKE) --no-print-directory farrow_orders farrow_orders_broken

.PHONY: farrow_orders farrow_orders_broken farrow_orders_ci

# The feed points of the IR check follow the grid: regenerate them after
# the grid stage and commit the file when the outline changes.
power_sources: $(FLOW_BUILD)/3_grid.odb
	openroad -no_init -exit -python flow/power_sources.py $< signoff/tufa_aclr_power.toml

.PHONY: power_sources

# Scan chains: stitching and the shift test
include flow/scan.mk

# Detailed route, fill, GDS and the hand-off views
include flow/finish.mk

# Stepping B patches and their bench runs
include eco/eco.mk

# ==============================================================================
# Sign-off: every level from a clean checkout to GDS, the command and the
# project's own checks
# ==============================================================================

.PHONY: signoff signoff_run signoff_own

# Rev B follows rev A's routed database, so it is built and judged even
# where rev A's sign-off has failed; the target fails if any part did.
signoff:
	status=0; \
	$(MAKE) signoff_own || status=1; \
	$(MAKE) signoff_run || status=1; \
	$(MAKE) signoff_revb || status=1; \
	exit $$status

signoff_run: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
	signoff run signoff/tufa_aclr.toml --out build/signoff/tufa_aclr

# Every check runs, and the target fails at the end if any of them failed.
signoff_own: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds views
	status=0; \
	$(MAKE) check_route || status=1; \
	openroad -no_init -exit -python scripts/check_spares.py $(FLOW_BUILD)/final.odb | \
		tee $(FLOW_BUILD)/reports/check_spares_final.txt || status=1; \
	$(MAKE) clock_report clock_report_ideal || status=1; \
	$(MAKE) scan_shift_timed scan_shift_timed_broken SCAN_DATABASE=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) four_state FOUR_STATE_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status
