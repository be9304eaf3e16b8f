# Scan chains: stitching, placement of the stitched database and the shift test

.PHONY: scan_stitch scan_detail_place scan_netlist scan_shift scan_shift_broken scan_early

SCAN_BUILD := $(FLOW_BUILD)/scan
SCAN_TEST := $(CURDIR)/build/scan_shift

scan_stitch: $(FLOW_BUILD)/6b_scan_stitch.odb
$(FLOW_BUILD)/6b_scan_stitch.odb: $(FLOW_BUILD)/6_global_place.odb flow/scripts/scan_stitch.tcl
	$(call openroad_stage,scan_stitch)

# The detail_place stage reads 6_global_place.odb from its build folder, so
# it runs in a folder of its own where that name points at the stitched
# database. Its SDC is a copy of the functional one with scan_en left free.
# Held at 0, the scan-enable tree counts as a constant net that
# repair_design never buffers, and the shift paths from Q to SCD get no
# hold repair. Sign-off still holds scan_en in each mode.
SCAN_FLOW_SDC := $(SCAN_BUILD)/func_scan_free.sdc

scan_detail_place: $(SCAN_BUILD)/7_detail_place.odb
$(SCAN_BUILD)/7_detail_place.odb: $(FLOW_BUILD)/6b_scan_stitch.odb flow/scripts/detail_place.tcl $(FUNC_SDC)
	@mkdir -p $(SCAN_BUILD)/logs $(SCAN_BUILD)/reports
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]$$' $(FUNC_SDC)
	grep -v '^set_case_analysis 0 \[get_ports scan_en\]$$' $(FUNC_SDC) > $(SCAN_FLOW_SDC)
	ln -sf $(FLOW_BUILD)/6b_scan_stitch.odb $(SCAN_BUILD)/6_global_place.odb
	cd $(SCAN_BUILD) && SECONDS=0 && \
	FLOW_BUILD=$(SCAN_BUILD) FUNC_SDC=$(SCAN_FLOW_SDC) \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/detail_place.tcl 2>&1 | \
	tee logs/detail_place.log && \
	echo "stage detail_place took $$SECONDS s" | tee -a logs/detail_place.log

# shift simulation
SCAN_NETLIST := $(SCAN_TEST)/6b_scan_stitch.v
SCAN_BROKEN := $(SCAN_TEST)/6b_scan_stitch_broken.v
SCAN_LENGTHS = $$(awk 'NR > 1 { printf " +length%d=%d", $$1, $$3 }' $(FLOW_BUILD)/reports/scan_chains.txt)
SCAN_SOURCES = tests/scan/scan_shift_tb.v tb/models/*.v \
	$(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v

scan_netlist: $(SCAN_NETLIST)
$(SCAN_NETLIST): $(FLOW_BUILD)/6b_scan_stitch.odb tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_TEST)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ openroad -no_init -exit tests/scan/write_netlist.tcl

$(SCAN_BROKEN): $(FLOW_BUILD)/6b_scan_stitch.odb tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_TEST)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ SCAN_BYPASS=3 openroad -no_init -exit tests/scan/write_netlist.tcl

define scan_simulation
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $(SCAN_TEST)/$(1).vvp -s scan_shift_tb \
		$(2) $(SCAN_SOURCES)
	vvp -n $(SCAN_TEST)/$(1).vvp $(SCAN_LENGTHS) | tee $(SCAN_TEST)/$(1).log
endef

scan_shift: $(SCAN_NETLIST) tests/scan/scan_shift_tb.v
	$(call scan_simulation,scan_shift,$(SCAN_NETLIST))
	grep -q "^scan_shift: 8 passed, 0 failed" $(SCAN_TEST)/scan_shift.log

# A copy with one flop of chain 3 bypassed: the check must fail on it.
scan_shift_broken: $(SCAN_BROKEN) tests/scan/scan_shift_tb.v
	$(call scan_simulation,scan_shift_broken,$(SCAN_BROKEN))
	grep -q "^scan_shift: 7 passed, 1 failed" $(SCAN_TEST)/scan_shift_broken.log

scan_early: $(SCAN_BUILD)/7_detail_place.odb
	signoff run signoff/tufa_aclr.toml --early $< --out build/signoff/early-scan
