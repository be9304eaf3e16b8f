# Stepping B changes as patches on copies of rev A's sources under build/eco.
# Rev A's rtl/, tb/, model/ and tests/ are never changed in place.

ECO_BUILD := build/eco
ECO_THREADS ?= $(FLOW_THREADS)
ECO_SIGNOFF_OUT ?= build/signoff

.PHONY: eco_change1_rtl eco_change1_bench eco_change1_faults

# ------------------------------------------------------------------------------
# Change 1: tracking updates held on a clipped observation sample

ECO_CHANGE1 := $(ECO_BUILD)/change1
ECO_CHANGE1_PATCHES := rtl tb model design
ECO_CHANGE1_FAULTS := rev_a wrong_sample two_samples symmetric_limit

# The patched model rewrites the cases. Every case but fullscale (which clips)
# and the new clip_hold must come out as rev A has it.
eco_change1_rtl:
	rm -rf $(ECO_CHANGE1)
	mkdir -p $(ECO_CHANGE1)
	cp -r rtl tb model tests design.json $(ECO_CHANGE1)/
	for name in $(ECO_CHANGE1_PATCHES); do \
		patch -d $(ECO_CHANGE1) -p1 --no-backup-if-mismatch < eco/change1/$$name.patch || exit 1; \
	done
	python3 $(ECO_CHANGE1)/model/make_cases.py --out $(ECO_CHANGE1)/tests/cases
	diff -r -q -x fullscale -x clip_hold tests/cases $(ECO_CHANGE1)/tests/cases
	diff tests/cases/fullscale/expected/results.txt $(ECO_CHANGE1)/tests/cases/fullscale/expected/results.txt || true
	python3 $(ECO_CHANGE1)/model/test_aclr_model.py
	python3 eco/place_design.py $(ECO_CHANGE1)

eco_change1_bench: eco_change1_rtl
	signoff run eco/change1/tufa_aclr_change1.toml --only design,bench -j $(ECO_THREADS) \
		--out $(ECO_SIGNOFF_OUT)/change1_bench

# The clip_hold run must fail on the tracking registers with rev A's RTL and
# with each deliberately wrong patch, given the patched bench and cases. The
# limits run fails there too (fullscale), and is reported only.
eco_change1_faults: eco_change1_rtl
	for name in $(ECO_CHANGE1_FAULTS); do \
		copy=$(ECO_BUILD)/change1_$$name; \
		rm -rf $$copy && mkdir -p $$copy || exit 1; \
		cp -r rtl tb model design.json $$copy/ || exit 1; \
		cp -r $(ECO_CHANGE1)/tests $$copy/ || exit 1; \
		for patch_name in tb model design; do \
			patch -d $$copy -p1 --no-backup-if-mismatch < eco/change1/$$patch_name.patch || exit 1; \
		done; \
		if [ $$name != rev_a ]; then \
			patch -d $$copy -p1 --no-backup-if-mismatch < eco/change1/$$name.patch || exit 1; \
		fi; \
		python3 eco/place_design.py $$copy || exit 1; \
		signoff run eco/change1/tufa_aclr_change1.toml -D copy=change1_$$name --only bench -j $(ECO_THREADS) \
			--out $(ECO_SIGNOFF_OUT)/change1_$$name > $$copy/signoff.log; \
		grep -E '^(PASS|FAIL) |run/test=clip_hold' $$copy/signoff.log; \
		grep -q 'fail run/test=clip_hold.*with held samples' $$copy/signoff.log || \
			{ echo "clip_hold did not fail on the tracking of $$name"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Change 2: sticky clamp_seen bit in REDUCE_STATUS

ECO_CHANGE2 := $(ECO_BUILD)/change2
ECO_CHANGE2_PATCHES := rtl tb model
ECO_CHANGE2_FAULTS := rev_a start_clears write_zero_clears not_sticky
ECO_CHANGE2_CLAMPED := clamp overflow steps_both steps_delay steps_gain

.PHONY: eco_change2_rtl eco_change2_bench eco_change2_faults eco_change2_same_edge

# The patched model rewrites the cases. Only the cases that clamp a channel
# may change, and there only REDUCE_STATUS, which gains bit 4.
eco_change2_rtl:
	rm -rf $(ECO_CHANGE2)
	mkdir -p $(ECO_CHANGE2)
	cp -r rtl tb model tests design.json $(ECO_CHANGE2)/
	for name in $(ECO_CHANGE2_PATCHES); do \
		patch -d $(ECO_CHANGE2) -p1 --no-backup-if-mismatch < eco/change2/$$name.patch || exit 1; \
	done
	python3 $(ECO_CHANGE2)/model/make_cases.py --out $(ECO_CHANGE2)/tests/cases
	diff -r -q $(addprefix -x ,$(ECO_CHANGE2_CLAMPED)) tests/cases $(ECO_CHANGE2)/tests/cases
	diff -r -q -x results.txt tests/cases $(ECO_CHANGE2)/tests/cases
	for name in $(ECO_CHANGE2_CLAMPED); do \
		old=tests/cases/$$name/expected/results.txt; \
		new=$(ECO_CHANGE2)/tests/cases/$$name/expected/results.txt; \
		diff <(grep -v '^REDUCE_STATUS ' $$old) <(grep -v '^REDUCE_STATUS ' $$new) || exit 1; \
		old_status=$$(sed -n 's/^REDUCE_STATUS //p' $$old); \
		new_status=$$(sed -n 's/^REDUCE_STATUS //p' $$new); \
		echo "$$name: REDUCE_STATUS $$old_status becomes $$new_status"; \
		[ $$((16#$$old_status & 16)) -eq 0 ] && [ $$((16#$$new_status)) -eq $$((16#$$old_status | 16)) ] || exit 1; \
	done
	python3 $(ECO_CHANGE2)/model/test_aclr_model.py
	python3 eco/place_design.py $(ECO_CHANGE2)

eco_change2_bench: eco_change2_rtl
	signoff run eco/change2/tufa_aclr_change2.toml --only design,bench -j $(ECO_THREADS) \
		--out $(ECO_SIGNOFF_OUT)/change2_bench

# The limits run must fail on REDUCE_STATUS with rev A's RTL and with each
# deliberately wrong patch, given the patched bench and cases. With rev A's
# RTL the tracking run fails too (its steps cases clamp), and is reported only.
eco_change2_faults: eco_change2_rtl
	for name in $(ECO_CHANGE2_FAULTS); do \
		copy=$(ECO_BUILD)/change2_$$name; \
		rm -rf $$copy && mkdir -p $$copy || exit 1; \
		cp -r rtl tb model design.json $$copy/ || exit 1; \
		cp -r $(ECO_CHANGE2)/tests $$copy/ || exit 1; \
		for patch_name in tb model; do \
			patch -d $$copy -p1 --no-backup-if-mismatch < eco/change2/$$patch_name.patch || exit 1; \
		done; \
		if [ $$name != rev_a ]; then \
			patch -d $$copy -p1 --no-backup-if-mismatch < eco/change2/$$name.patch || exit 1; \
		fi; \
		python3 eco/place_design.py $$copy || exit 1; \
		signoff run eco/change2/tufa_aclr_change2.toml -D copy=change2_$$name --only bench -j $(ECO_THREADS) \
			--out $(ECO_SIGNOFF_OUT)/change2_$$name > $$copy/signoff.log; \
		grep -E '^(PASS|FAIL) |run/test=limits' $$copy/signoff.log; \
		grep -q 'fail run/test=limits,.*REDUCE_STATUS' $$copy/signoff.log || \
			{ echo "limits did not fail on REDUCE_STATUS with $$name"; exit 1; }; \
	done

# The bench can't see which core edge a clear acts on, so the set-wins rule
# is checked on the core interface alone. The unit bench must pass on the
# patch and fail on the copy where the clear wins.
ECO_CHANGE2_UNIT := $(ECO_BUILD)/change2_unit

eco_change2_same_edge: eco_change2_rtl
	rm -rf $(ECO_CHANGE2_UNIT) && mkdir -p $(ECO_CHANGE2_UNIT)/clear_wins
	cp -r rtl $(ECO_CHANGE2_UNIT)/clear_wins/
	patch -d $(ECO_CHANGE2_UNIT)/clear_wins -p1 --no-backup-if-mismatch < eco/change2/clear_wins.patch
	for name in change2 clear_wins; do \
		source=$(ECO_CHANGE2)/rtl/aclr_core_interface.sv; \
		[ $$name = change2 ] || source=$(ECO_CHANGE2_UNIT)/$$name/rtl/aclr_core_interface.sv; \
		mkdir -p $(ECO_CHANGE2_UNIT)/$$name/obj; \
		verilator --binary --timing -Wno-fatal -Wno-PINMISSING -j $(ECO_THREADS) --top-module clamp_seen_tb \
			--Mdir $(ECO_CHANGE2_UNIT)/$$name/obj eco/change2/clamp_seen_tb.sv $$source \
			> $(ECO_CHANGE2_UNIT)/$$name.build.log 2>&1 || { echo "$$name: build failed"; exit 1; }; \
		$(ECO_CHANGE2_UNIT)/$$name/obj/Vclamp_seen_tb > $(ECO_CHANGE2_UNIT)/$$name.log 2>&1; \
		grep -E '^(PASS|FAIL|ERROR)' $(ECO_CHANGE2_UNIT)/$$name.log | sed "s/^/$$name: /"; \
	done
	grep -qx PASS $(ECO_CHANGE2_UNIT)/change2.log
	grep -q '^FAIL' $(ECO_CHANGE2_UNIT)/clear_wins.log

# ------------------------------------------------------------------------------
# Rev B's front end: change 1 and then change 2 on one copy

ECO_REVB := $(ECO_BUILD)/revb
ECO_REVB_PATCHES := change1/rtl change1/tb change1/model change1/design change2/rtl change2/tb change2/model

.PHONY: eco_revb_rtl eco_revb_bench

eco_revb_rtl:
	rm -rf $(ECO_REVB)
	mkdir -p $(ECO_REVB)
	cp -r rtl tb model tests design.json $(ECO_REVB)/
	for name in $(ECO_REVB_PATCHES); do \
		patch -d $(ECO_REVB) -p1 --no-backup-if-mismatch < eco/$$name.patch || exit 1; \
	done
	python3 $(ECO_REVB)/model/make_cases.py --out $(ECO_REVB)/tests/cases
	python3 $(ECO_REVB)/model/test_aclr_model.py
	python3 eco/place_design.py $(ECO_REVB)

eco_revb_bench: eco_revb_rtl
	signoff run eco/tufa_aclr_revb.toml --only design,bench -j $(ECO_THREADS) --out $(ECO_SIGNOFF_OUT)/revb_bench

# ------------------------------------------------------------------------------
# Change 1 on rev A's layout: spare cells, pins and metal only

ECO_INPUT ?= $(FLOW_BUILD)/final.odb
ECO_CHANGE1_LAYOUT := $(ECO_BUILD)/change1_layout
ECO_CHANGE1_SYNTH := $(ECO_BUILD)/change1_synth

# The layouts follow the input database by its path and content. Naming
# final.odb as a prerequisite would let make rebuild rev A's stages from
# their stamps, so a checksum stands in for it.
ECO_INPUT_STAMP := $(ECO_BUILD)/stamps/input

$(ECO_INPUT_STAMP): FORCE
	@test -f $(ECO_INPUT) || { echo "no ECO input $(ECO_INPUT)"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(abspath $(ECO_INPUT)) | cmp -s - $@ || md5sum $(abspath $(ECO_INPUT)) > $@

.PHONY: FORCE
FORCE:

.PHONY: eco_change1_layout eco_change1_synth eco_change1_proof

# Reconnects spares and reroutes the touched nets. The script fails if any
# instance was added, moved or resized.
eco_change1_layout: $(ECO_CHANGE1_LAYOUT)/final.odb
$(ECO_CHANGE1_LAYOUT)/final.odb: eco/change1/layout.tcl $(ECO_INPUT_STAMP)
	rm -rf $(ECO_CHANGE1_LAYOUT)
	mkdir -p $(ECO_CHANGE1_LAYOUT)
	cd $(ECO_CHANGE1_LAYOUT) && SECONDS=0 && ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_OUTPUT=. \
	openroad -no_init -exit -threads $(ECO_THREADS) $(CURDIR)/eco/change1/layout.tcl 2>&1 | tee layout.log && \
	echo "layout took $$SECONDS s" | tee -a layout.log

# The patched RTL through the flow's own synthesis, so that register names
# follow the same rules as in rev A's netlist. Arguments: patched copy,
# synthesis folder.
define eco_synth
rm -rf $(2)
mkdir -p $(2)
$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(2)) PROJECT_ROOT=$(CURDIR) FARROW_ORDER=$(FARROW_ORDER) \
	RTL_FILES="$(abspath $(patsubst rtl/%,$(1)/rtl/%,$(wildcard rtl/*.sv)))" \
	NUM_CORES=$(ECO_THREADS) synth > $(2)/synth.log 2>&1
cp $(2)/results/sky130hd/tufa_aclr/base/1_2_yosys.v $(2)/1_synth.v
endef

eco_change1_synth: eco_change1_rtl
	$(call eco_synth,$(ECO_CHANGE1),$(ECO_CHANGE1_SYNTH))

# equiv proves an ECO's layout netlist against the patched RTL's synthesis,
# and frozen finds every cell of the input where it was. A copy of the
# script with one line made wrong must then fail equiv. Arguments: change,
# layout folder, input database, sed expression, the wrong line.
define eco_proof
signoff run eco/$(1)/tufa_aclr_$(1)_layout.toml -D synth=$(ECO_BUILD)/$(1)_synth -D start=$(3) -D layout=$(2) \
	--only equiv,frozen -j $(ECO_THREADS) --out $(ECO_SIGNOFF_OUT)/$(notdir $(2))_proof | tee $(2)/proof.log
rm -rf $(2)_wrong
mkdir -p $(2)_wrong
sed '$(4)' eco/$(1)/layout.tcl > $(2)_wrong/layout.tcl
grep -qx '$(5)' $(2)_wrong/layout.tcl
cd $(2)_wrong && ECO_INPUT=$(abspath $(3)) ECO_OUTPUT=. ECO_ROUTE=0 \
openroad -no_init -exit -threads $(ECO_THREADS) layout.tcl > layout.log 2>&1
! signoff run eco/$(1)/tufa_aclr_$(1)_layout.toml -D synth=$(ECO_BUILD)/$(1)_synth -D start=$(3) -D layout=$(2)_wrong \
	--only equiv -j $(ECO_THREADS) --out $(ECO_SIGNOFF_OUT)/$(notdir $(2))_wrong_proof > $(2)_wrong/proof.log
grep -E '^(PASS|FAIL) |^ *fail ' $(2)_wrong/proof.log
grep -q '^FAIL  equiv' $(2)_wrong/proof.log
endef

# The wrong copy compares bit 8 in place of bit 9.
ECO_CHANGE1_FAULT := s/^set low_bits {9 10 11}$$/set low_bits {8 10 11}/
ECO_CHANGE1_FAULT_LINE := set low_bits {8 10 11}

eco_change1_proof: eco_change1_synth $(ECO_CHANGE1_LAYOUT)/final.odb
	$(call eco_proof,change1,$(ECO_CHANGE1_LAYOUT),$(ECO_INPUT),$(ECO_CHANGE1_FAULT),$(ECO_CHANGE1_FAULT_LINE))

# Until rev A is routed, the script runs without its routing steps on the
# placed database with the clock tree, and the proof follows on that.
ECO_TRIAL_INPUT ?= $(FLOW_BUILD)/8_clock_tree.odb
ECO_CHANGE1_TRIAL := $(ECO_BUILD)/change1_trial

.PHONY: eco_change1_trial eco_change1_trial_proof

eco_change1_trial:
	@test -f $(ECO_TRIAL_INPUT) || { echo "no trial input $(ECO_TRIAL_INPUT)"; exit 1; }
	rm -rf $(ECO_CHANGE1_TRIAL)
	mkdir -p $(ECO_CHANGE1_TRIAL)
	cd $(ECO_CHANGE1_TRIAL) && SECONDS=0 && ECO_INPUT=$(abspath $(ECO_TRIAL_INPUT)) ECO_OUTPUT=. ECO_ROUTE=0 \
	openroad -no_init -exit -threads $(ECO_THREADS) $(CURDIR)/eco/change1/layout.tcl 2>&1 | tee layout.log && \
	echo "layout took $$SECONDS s" | tee -a layout.log

eco_change1_trial_proof: eco_change1_synth eco_change1_trial
	$(call eco_proof,change1,$(ECO_CHANGE1_TRIAL),$(ECO_TRIAL_INPUT),$(ECO_CHANGE1_FAULT),$(ECO_CHANGE1_FAULT_LINE))

# ------------------------------------------------------------------------------
# Change 2 on rev A's layout: spare cells, pins and metal only

ECO_CHANGE2_LAYOUT := $(ECO_BUILD)/change2_layout
ECO_CHANGE2_TRIAL := $(ECO_BUILD)/change2_trial
ECO_CHANGE2_SYNTH := $(ECO_BUILD)/change2_synth

.PHONY: eco_change2_layout eco_change2_trial eco_change2_synth eco_change2_proof eco_change2_trial_proof

eco_change2_synth: eco_change2_rtl
	$(call eco_synth,$(ECO_CHANGE2),$(ECO_CHANGE2_SYNTH))

# Reconnects spares and reroutes the touched nets, as change 1 does.
eco_change2_layout: $(ECO_CHANGE2_LAYOUT)/final.odb
$(ECO_CHANGE2_LAYOUT)/final.odb: eco/change2/layout.tcl $(ECO_INPUT_STAMP)
	rm -rf $(ECO_CHANGE2_LAYOUT)
	mkdir -p $(ECO_CHANGE2_LAYOUT)
	cd $(ECO_CHANGE2_LAYOUT) && SECONDS=0 && ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_OUTPUT=. \
	openroad -no_init -exit -threads $(ECO_THREADS) $(CURDIR)/eco/change2/layout.tcl 2>&1 | tee layout.log && \
	echo "layout took $$SECONDS s" | tee -a layout.log

# As for change 1. A second run on its own output must stop, because the
# status leaf then has fewer than two free spare flops.
eco_change2_trial:
	@test -f $(ECO_TRIAL_INPUT) || { echo "no trial input $(ECO_TRIAL_INPUT)"; exit 1; }
	rm -rf $(ECO_CHANGE2_TRIAL)
	mkdir -p $(ECO_CHANGE2_TRIAL)/again
	cd $(ECO_CHANGE2_TRIAL) && SECONDS=0 && ECO_INPUT=$(abspath $(ECO_TRIAL_INPUT)) ECO_OUTPUT=. ECO_ROUTE=0 \
	openroad -no_init -exit -threads $(ECO_THREADS) $(CURDIR)/eco/change2/layout.tcl 2>&1 | tee layout.log && \
	echo "layout took $$SECONDS s" | tee -a layout.log
	cd $(ECO_CHANGE2_TRIAL)/again && ! ECO_INPUT=../final.odb ECO_OUTPUT=. ECO_ROUTE=0 \
	openroad -no_init -exit -threads $(ECO_THREADS) $(CURDIR)/eco/change2/layout.tcl > layout.log 2>&1
	grep 'FLW-0101' $(ECO_CHANGE2_TRIAL)/again/layout.log

# The wrong copy loads the clear from bit 3 of the write.
ECO_CHANGE2_FAULT := s/^set clear_bit 4$$/set clear_bit 3/
ECO_CHANGE2_FAULT_LINE := set clear_bit 3

eco_change2_proof: eco_change2_synth $(ECO_CHANGE2_LAYOUT)/final.odb
	$(call eco_proof,change2,$(ECO_CHANGE2_LAYOUT),$(ECO_INPUT),$(ECO_CHANGE2_FAULT),$(ECO_CHANGE2_FAULT_LINE))

eco_change2_trial_proof: eco_change2_synth eco_change2_trial
	$(call eco_proof,change2,$(ECO_CHANGE2_TRIAL),$(ECO_TRIAL_INPUT),$(ECO_CHANGE2_FAULT),$(ECO_CHANGE2_FAULT_LINE))

# ------------------------------------------------------------------------------
# Rev B's layout: change 1 and then change 2 on rev A's routed database

ECO_REVB_LAYOUT := $(ECO_BUILD)/revb_layout
ECO_REVB_SYNTH := $(ECO_BUILD)/revb_synth

.PHONY: eco_revb_layout eco_revb_gds eco_revb_synth

eco_revb_synth: eco_revb_rtl
	$(call eco_synth,$(ECO_REVB),$(ECO_REVB_SYNTH))

eco_revb_layout: $(ECO_REVB_LAYOUT)/final.odb
$(ECO_REVB_LAYOUT)/final.odb: $(ECO_CHANGE1_LAYOUT)/final.odb eco/change2/layout.tcl
	rm -rf $(ECO_REVB_LAYOUT)
	mkdir -p $(ECO_REVB_LAYOUT)
	cd $(ECO_REVB_LAYOUT) && SECONDS=0 && ECO_INPUT=$(abspath $<) ECO_OUTPUT=. \
	openroad -no_init -exit -threads $(ECO_THREADS) $(CURDIR)/eco/change2/layout.tcl 2>&1 | tee layout.log && \
	echo "layout took $$SECONDS s" | tee -a layout.log

eco_revb_gds: $(ECO_REVB_LAYOUT)/final.gds

# Every ECO output streams out as rev A's GDS does, from its own DEF.
$(ECO_BUILD)/%/final.gds: $(ECO_BUILD)/%/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
		--output $(@D)/klayout.lyt --reference-dir $(abspath $(@D)) --lef-files $(STREAM_LEFS)
	cd $(@D) && klayout -zz -rd design_name=tufa_aclr -rd in_def=final.def -rd in_files="$(STREAM_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=final_stream.gds \
		-r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1
	$(PYTHON_EXE) flow/check_gds.py $(@D)/final.def $(@D)/final_stream.gds $(STREAM_LEFS) | tee $(@D)/gds_check.txt
	mv $(@D)/final_stream.gds $@

# ------------------------------------------------------------------------------
# Rev B's hand-off views, made as rev A's are by `make views`

ECO_REVB_VIEWS := $(ECO_REVB_LAYOUT)/views
ECO_REVB_VIEW_FILES := $(addprefix $(ECO_REVB_VIEWS)/tufa_aclr,.gds .lef .v .sdc _shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

.PHONY: eco_revb_views

eco_revb_views: $(ECO_REVB_VIEW_FILES)

$(ECO_REVB_VIEWS)/tufa_aclr.gds: $(ECO_REVB_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_REVB_VIEWS)/tufa_aclr.v: $(ECO_REVB_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_REVB_LAYOUT)/final.v $@

# Neither change touches a port, a clock or a pin that the SDC names, so the
# SDC written beside the input database serves rev B. The shift-mode SDC is
# the repository's.
$(ECO_REVB_VIEWS)/tufa_aclr.sdc: $(ECO_REVB_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $(dir $(ECO_INPUT))final.sdc $@

$(ECO_REVB_VIEWS)/tufa_aclr_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# The flow's view scripts read FLOW_BUILD/final.odb and write FLOW_BUILD/views.
$(ECO_REVB_VIEWS)/tufa_aclr.lef: $(ECO_REVB_LAYOUT)/final.odb flow/scripts/abstract.tcl
	@mkdir -p $(@D)
	cd $(ECO_REVB_LAYOUT) && SECONDS=0 && FLOW_BUILD=$(abspath $(ECO_REVB_LAYOUT)) \
	openroad -no_init -exit -threads $(ECO_THREADS) $(FLOW_SCRIPTS)/abstract.tcl > abstract.log 2>&1 && \
	echo "abstract took $$SECONDS s" | tee -a abstract.log

# The timing models come from the functional SDC without its driving cell,
# as rev A's do, each corner in a session of its own.
ECO_VIEW_SDC := $(ECO_BUILD)/views_func.sdc

$(ECO_VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell ' $<
	grep -v '^set_driving_cell ' $< > $@

$(ECO_REVB_VIEWS)/tufa_aclr_%.lib: $(ECO_REVB_LAYOUT)/final.odb $(ECO_VIEW_SDC) flow/scripts/views.tcl
	@mkdir -p $(@D)
	cd $(ECO_REVB_LAYOUT) && SECONDS=0 && FLOW_BUILD=$(abspath $(ECO_REVB_LAYOUT)) VIEW_CORNER=$* \
	VIEW_SDC=$(abspath $(ECO_VIEW_SDC)) \
	openroad -no_init -exit -threads $(ECO_THREADS) $(FLOW_SCRIPTS)/views.tcl > views_$*.log 2>&1 && \
	grep -A1 '^worst slack' views_$*.log; echo "views $* took $$SECONDS s" | tee -a views_$*.log

# ------------------------------------------------------------------------------
# Front-end XOR of rev B against rev A

REV_A_GDS ?= $(FLOW_BUILD)/final.gds
REV_B_GDS ?= $(ECO_REVB_LAYOUT)/final.gds
ECO_XOR_TEST := $(ECO_BUILD)/xor_selftest

.PHONY: revb_xor revb_xor_selftest

revb_xor: $(REV_B_GDS)
	@mkdir -p $(ECO_BUILD)
	SECONDS=0 && $(PYTHON_EXE) eco/xor_front_end.py --threads $(ECO_THREADS) $(REV_A_GDS) $(REV_B_GDS) | \
		tee $(ECO_BUILD)/revb_xor.txt && echo "XOR took $$SECONDS s" | tee -a $(ECO_BUILD)/revb_xor.txt

# The XOR must pass on rev A against itself, and fail on a copy with one
# cell moved by three sites and on a file that cannot be read.
revb_xor_selftest:
	rm -rf $(ECO_XOR_TEST)
	mkdir -p $(ECO_XOR_TEST)
	$(PYTHON_EXE) eco/xor_front_end.py --threads $(ECO_THREADS) $(REV_A_GDS) $(REV_A_GDS) > $(ECO_XOR_TEST)/same.txt
	tail -2 $(ECO_XOR_TEST)/same.txt
	$(PYTHON_EXE) eco/move_cell.py $(REV_A_GDS) $(ECO_XOR_TEST)/moved.gds
	! $(PYTHON_EXE) eco/xor_front_end.py --threads $(ECO_THREADS) $(REV_A_GDS) $(ECO_XOR_TEST)/moved.gds \
		> $(ECO_XOR_TEST)/moved.txt
	grep -A1 '^FAIL poly ' $(ECO_XOR_TEST)/moved.txt
	tail -1 $(ECO_XOR_TEST)/moved.txt
	! $(PYTHON_EXE) eco/xor_front_end.py $(REV_A_GDS) $(ECO_XOR_TEST)/missing.gds > $(ECO_XOR_TEST)/missing.txt
	grep '^FAIL cannot read ' $(ECO_XOR_TEST)/missing.txt

# ------------------------------------------------------------------------------
# Rev B from rev A's routed database, for `make signoff`

ECO_REVB_SIGNOFF := $(ECO_SIGNOFF_OUT)/tufa_aclr_revb
ECO_REVB_SCAN := $(CURDIR)/$(ECO_BUILD)/scan_shift

.PHONY: signoff_revb signoff_revb_run signoff_revb_own

signoff_revb: signoff_revb_own signoff_revb_run

signoff_revb_run: eco_revb_synth $(ECO_REVB_LAYOUT)/final.odb $(ECO_REVB_LAYOUT)/final.gds
	signoff run eco/tufa_aclr_revb.toml -D start=$(ECO_INPUT) -j $(ECO_THREADS) --out $(ECO_REVB_SIGNOFF)

# As signoff_own does for rev A: every check runs, and the target fails at
# the end if any of them failed. The scan shift takes sign-off's SPEF once
# sign-off has read this very database.
signoff_revb_own: eco_revb_views
	status=0; \
	$(MAKE) --no-print-directory revb_xor || status=1; \
	$(MAKE) --no-print-directory scan_shift_timed scan_shift_timed_broken SCAN_DATABASE=$(ECO_REVB_LAYOUT)/final.odb \
		SCAN_TEST=$(ECO_REVB_SCAN) SIGNOFF_OUT=$(CURDIR)/$(ECO_REVB_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory four_state FOUR_STATE_NETLIST=$(ECO_REVB_LAYOUT)/final.v || status=1; \
	exit $$status
