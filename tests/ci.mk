# CI target: the function checks, the flow to global placement, then the
# constraints and the floorplan on the placed database. Every step stops the
# run on failure.
CI_PLACED := build/flow/6_global_place.odb

.PHONY: ci
ci:
	signoff run signoff/tufa_aclr.toml --only lock,design,bench --out build/signoff/ci-function
	$(MAKE) global_place
	signoff run signoff/tufa_aclr.toml --early $(CI_PLACED) --out build/signoff/ci-early
	$(MAKE) check_floorplan
