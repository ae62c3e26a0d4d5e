SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci check-fold bench mutants coverage early signoff

# tests run in CI
ci: check-fold bench mutants early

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
