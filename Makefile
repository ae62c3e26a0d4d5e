SHELL := /bin/bash

# a recipe that fails leaves no target behind (the GDS writer writes one even on an error)
.DELETE_ON_ERROR:
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci check-fold bench mutants coverage function early tmu-early-synth tmu_flat-early-synth ci-checks signoff \
  signoff-verdicts

# tests run in CI; coverage since the RTL freeze. The patched designs of
# releases 1.1 and 1.2 each have their own bench, coverage and mutants, and
# their synthesis its own early run.
ci: check-fold function early ci-checks eco-function eco-early-synth eco-flat-early-synth \
  reset-eco-function reset-eco-early-synth reset-eco-flat-early-synth

# sign-off's early constraint runs on every level: the slice on its placed
# database, the top and the flat block on their synthesised netlists, since
# CI places neither
early: macro-views tmu_slice-early tmu-early-synth tmu_flat-early-synth

tmu-early-synth: build/tmu/1_synth.v
	$(SIGNOFF) run signoff/tmu.toml --early $< --out build/tmu/signoff_early_synth -j $(JOBS)

tmu_flat-early-synth: build/tmu_flat/1_synth.v
	$(SIGNOFF) run signoff/tmu_flat.toml --early $< --out build/tmu_flat/signoff_early_synth -j $(JOBS)

# own checks that hold the slice's placement and the top's floorplan to the floorplan and scan targets
ci-checks: tmu-scan
	$(MAKE) check-floorplan check-channels check-outline check-utilisation check-sensor-halo
	$(MAKE) check-slvt CHECKS_LEVELS=tmu_slice

check-fold:
	$(MAKE) -C model check-fold

bench:
	$(SIGNOFF) run signoff/tmu.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/tmu.toml --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/tmu.toml --only coverage -j $(JOBS) --out build/signoff/coverage

# CI's bench, coverage and mutants in one sign-off run, whose checks run
# side by side on the cores; as three runs one after another they took 6 to
# 7 minutes of CI
function:
	$(SIGNOFF) run signoff/tmu.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# Every level from a clean checkout to GDS and sign-off, then the own checks
# and netlist simulations; hours, outside CI. The top reads the routed
# slice's released views (views/tmu_slice), which must equal the rebuilt
# slice's. Release 1.1 is the ECO on the top's 1.0 database
# (eco/force_stop), and release 1.2 the ECO on 1.1's (eco/reset_alone), so
# the databases are built in that order. A configuration that fails
# sign-off does not stop the others, and the target fails at the end
# unless every one reads SIGNOFF PASS.
SIGNOFF_CONFIGURATIONS = tmu_slice tmu tmu_flat tmu_force_stop tmu_flat_force_stop tmu_reset_alone tmu_flat_reset_alone

signoff:
	$(MAKE) macro-views tmu_slice-gds
	$(MAKE) check-slice-views
	$(MAKE) tmu-layout
	$(MAKE) tmu_flat-merge tmu_flat-gds
	$(MAKE) eco-layout eco-flat
	$(MAKE) reset-eco-layout reset-eco-flat
	mkdir -p build/signoff
	for name in $(SIGNOFF_CONFIGURATIONS); do \
	  $(SIGNOFF) run signoff/$$name.toml --out build/signoff/$$name -j $(JOBS) 2>&1 | tee build/signoff/$$name.log; \
	done
	$(MAKE) -k checks scan-flush reset-x LEVEL=tmu_slice
	$(MAKE) -k scan-flush reset-x LEVEL=tmu
	$(MAKE) tmu_flat-timing
	$(MAKE) handoff
	$(MAKE) -k eco-release
	$(MAKE) -k reset-eco-release
	$(MAKE) signoff-verdicts

# the verdict, the last line of each configuration's sign-off run
SIGNOFF_VERDICTS ?= build/signoff

signoff-verdicts:
	@status=0; \
	for name in $(SIGNOFF_CONFIGURATIONS); do \
	  verdict=$$(tail -n 1 $(SIGNOFF_VERDICTS)/$$name.log 2>/dev/null); \
	  echo "$$name: $${verdict:-no sign-off run}"; \
	  case "$$verdict" in "SIGNOFF PASS $$name:"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

-include flow/flow.mk
-include flow/macro_views.mk
-include flow/handoff.mk
-include flow/view_drivers/view_drivers.mk
-include model/model.mk
-include checks/checks.mk
-include tb/netlist/netlist.mk
-include eco/force_stop/eco.mk
-include eco/force_stop/release.mk
-include eco/reset_alone/eco.mk
-include eco/reset_alone/release.mk
