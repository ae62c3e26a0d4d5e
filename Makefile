SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci check-fold bench mutants coverage early ci-checks signoff

# tests run in CI
ci: check-fold bench mutants early ci-checks

# sign-off's early constraint runs on each level's placed database
early: tmu_slice-early tmu-early

# own checks that hold the placed design to the floorplan and scan targets
ci-checks:
	$(MAKE) check-floorplan check-channels check-outline check-utilisation check-sensor-halo check-alert
	$(MAKE) check-slvt CHECKS_LEVELS="tmu_slice tmu"

check-fold:
	$(MAKE) -C model check-fold

bench:
	$(SIGNOFF) run signoff/tmu.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/tmu.toml --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/tmu.toml --only coverage -j $(JOBS) --out build/signoff/coverage

-include flow/flow.mk
-include model/model.mk
-include checks/checks.mk
