# Scan chains: stitching and the shift test

.PHONY: scan_stitch scan_netlist scan_shift scan_shift_broken

SCAN_TEST := $(CURDIR)/build/scan_shift

scan_stitch: $(FLOW_BUILD)/6b_scan_stitch.odb
$(FLOW_BUILD)/6b_scan_stitch.odb: $(FLOW_BUILD)/6a_spares.odb flow/scripts/scan_stitch.tcl
	$(call openroad_stage,scan_stitch)

# shift simulation
# It runs on the stitched database by default and on final.odb for sign-off
# (SCAN_DATABASE=$(FLOW_BUILD)/final.odb).
SCAN_DATABASE ?= $(FLOW_BUILD)/6b_scan_stitch.odb
SCAN_NAME := $(notdir $(basename $(SCAN_DATABASE)))
SCAN_NETLIST := $(SCAN_TEST)/$(SCAN_NAME).v
SCAN_BROKEN := $(SCAN_TEST)/$(SCAN_NAME)_broken.v
SCAN_LENGTHS = $$(awk 'NR > 1 { printf " +length%d=%d", $$1, $$3 }' $(FLOW_BUILD)/reports/scan_chains.txt)
SCAN_SOURCES = tests/scan/scan_shift_tb.v tb/models/*.v \
	$(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v

scan_netlist: $(SCAN_NETLIST)
$(SCAN_NETLIST): $(SCAN_DATABASE) tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_TEST)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ openroad -no_init -exit tests/scan/write_netlist.tcl

$(SCAN_BROKEN): $(SCAN_DATABASE) tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_TEST)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ SCAN_BYPASS=3 openroad -no_init -exit tests/scan/write_netlist.tcl

define scan_simulation
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $(SCAN_TEST)/$(1).vvp -s scan_shift_tb \
		$(2) $(SCAN_SOURCES)
	vvp -n $(SCAN_TEST)/$(1).vvp $(SCAN_LENGTHS) | tee $(SCAN_TEST)/$(1).log
endef

scan_shift: $(SCAN_NETLIST) tests/scan/scan_shift_tb.v
	$(call scan_simulation,$(SCAN_NAME),$(SCAN_NETLIST))
	grep -q "^scan_shift: 8 passed, 0 failed" $(SCAN_TEST)/$(SCAN_NAME).log

# A copy with one flop of chain 3 bypassed: the check must fail on it.
scan_shift_broken: $(SCAN_BROKEN) tests/scan/scan_shift_tb.v
	$(call scan_simulation,$(SCAN_NAME)_broken,$(SCAN_BROKEN))
	grep -q "^scan_shift: 7 passed, 1 failed" $(SCAN_TEST)/$(SCAN_NAME)_broken.log
