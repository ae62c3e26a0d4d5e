CHECKS_BUILD := build/checks
CHECKS_PYTHON = openroad -python -no_splash -no_init -exit
CHECKS_TCL = openroad -no_init -no_splash -exit -threads 4

# levels whose cells are counted; an empty database name takes the level's
# newest stage
CHECKS_LEVELS ?= tmu_slice tmu tmu_flat
CHECKS_SLICE_DATABASE ?=
CHECKS_TOP_DATABASE ?=
CHECKS_FLAT_DATABASE ?=
CHECKS_IR ?= build/signoff/tmu_flat/ir

CHECKS = check-slvt check-utilisation check-outline check-channels check-sensor-halo \
  check-sensor-wires check-sensor-drop check-alert check-floorplan

.PHONY: checks checks-selftest check-handoff-model $(CHECKS)

# every check runs; the target fails if any of them failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

CHECKS_DATABASE_tmu_slice = $(CHECKS_SLICE_DATABASE)
CHECKS_DATABASE_tmu = $(CHECKS_TOP_DATABASE)
CHECKS_DATABASE_tmu_flat = $(CHECKS_FLAT_DATABASE)

check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; ( status=0; \
	  $(foreach level,$(CHECKS_LEVELS),$(CHECKS_PYTHON) checks/vt_share.py --level $(level) $(CHECKS_DATABASE_$(level)) || status=1;) \
	  exit $$status ) 2>&1 | tee $(CHECKS_BUILD)/slvt_share.log

# utilisation at RTL freeze is the placed slice's, before the clock tree and repair
CHECKS_UTILISATION_DATABASE ?= build/tmu_slice/5_dpl.odb

check-utilisation:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) checks/slice_utilisation.py $(CHECKS_UTILISATION_DATABASE) 2>&1 \
	  | tee $(CHECKS_BUILD)/slice_utilisation.log

check-outline:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) checks/outline_ratio.py $(CHECKS_TOP_DATABASE) 2>&1 \
	  | tee $(CHECKS_BUILD)/outline_ratio.log

check-channels:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) checks/channel_width.py $(CHECKS_TOP_DATABASE) 2>&1 \
	  | tee $(CHECKS_BUILD)/channel_width.log

check-sensor-halo:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) checks/sensor_halo.py $(CHECKS_TOP_DATABASE) 2>&1 \
	  | tee $(CHECKS_BUILD)/sensor_halo.log

# needs a routed database; a placed one fails as not routed
check-sensor-wires:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) checks/sensor_wires.py $(CHECKS_TOP_DATABASE) 2>&1 \
	  | tee $(CHECKS_BUILD)/sensor_wires.log

# needs the IR results of the flat sign-off run; fails without them
check-sensor-drop:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; python3 checks/sensor_drop.py --ir $(CHECKS_IR) 2>&1 | tee $(CHECKS_BUILD)/sensor_drop.log

# the whole timing report goes to the log, the verdicts to the screen
check-alert:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; \
	database=$(or $(CHECKS_TOP_DATABASE),$$(python3 checks/stages.py tmu alert_slack)) || { echo "$$database"; exit 1; }; \
	CHECK_DATABASE=$$database $(CHECKS_TCL) checks/alert_slack.tcl 2>&1 | tee $(CHECKS_BUILD)/alert_slack.log \
	  | grep -E '^(PASS|FAIL) '

check-floorplan:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; ( status=0; \
	  $(CHECKS_PYTHON) checks/floorplan_targets.py --level tmu_slice $(CHECKS_SLICE_DATABASE) || status=1; \
	  $(CHECKS_PYTHON) checks/floorplan_targets.py --level tmu $(CHECKS_TOP_DATABASE) || status=1; \
	  exit $$status ) 2>&1 | tee $(CHECKS_BUILD)/floorplan_targets.log

# the hand-off timing model against the flat block's layout, SS and FF;
# it needs the models (make handoff) and, once a corner, a session on the
# flat block; not part of make checks, whose checks judge the design
check-handoff-model: $(HANDOFF_MODELS)
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; CHECK_MODELS=$(HANDOFF) CHECK_FLAT=$(HANDOFF_FLAT) CHECK_LAYOUT=$(CHECKS_BUILD)/handoff_model \
	  bash checks/model_check.sh SS FF 2>&1 | tee $(CHECKS_BUILD)/handoff_model.log

# every check must fail on its bad input (tests/cases/checks)
checks-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; bash checks/selftest.sh 2>&1 | tee $(CHECKS_BUILD)/selftest.log
