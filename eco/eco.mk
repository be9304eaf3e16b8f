# Stepping B changes as patches on copies of rev A's sources under build/eco.
# Rev A's rtl/, tb/, model/ and tests/ are never changed in place.

ECO_BUILD := build/eco
ECO_THREADS ?= 3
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
