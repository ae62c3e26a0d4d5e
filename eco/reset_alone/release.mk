# Release 1.2 after the ECO: its top database (9_final) and the 1.0 routed slice are taken the way 1.1
# takes its own.
RESET_RELEASE_TOP := $(RESET_ECO_BUILD)/9_final
RESET_RELEASE_SLICE := $(FLOW_BUILD)/tmu_slice/$(tmu_slice_FINAL)
RESET_RELEASE_FLAT := $(RESET_ECO_BUILD)/flat
RESET_RELEASE_RUNS := runs/tmu_flat_$(RESET_ECO_NAME)
RESET_RELEASE_CHECKS := $(RESET_ECO_BUILD)/checks
RESET_RELEASE_NETLIST := $(RESET_ECO_BUILD)/netlist
RESET_RELEASE_FLAT_STAGE = FLOW_LEVEL=tmu_flat FLOW_LEVEL_BUILD=$(RESET_RELEASE_FLAT) openroad -no_init -no_splash -exit -threads 4
RESET_RELEASE_FLAT_SESSION = $(FLOW_SCRIPTS) flow/tmu_flat/settings.tcl flow/sdc/tmu_func.sdc flow/sdc/tmu_shift.sdc \
  flow/sdc/tmu_flat_func.sdc flow/sdc/tmu_flat_shift.sdc views/droop_sensor.lef $(wildcard views/droop_sensor_*.lib)

# the ECO's top with the routed slice in its four places
$(RESET_RELEASE_FLAT)/6_final.hash: $(RESET_RELEASE_TOP).odb $(RESET_RELEASE_SLICE).odb FORCE
	$(call flow_stamp,$(RESET_RELEASE_TOP).odb $(RESET_RELEASE_SLICE).odb flow/scripts/flat_merge.py)

$(RESET_RELEASE_FLAT)/6_final.odb: $(RESET_RELEASE_FLAT)/6_final.hash
	FLAT_TOP_DB=$(RESET_RELEASE_TOP).odb FLAT_SLICE_DB=$(RESET_RELEASE_SLICE).odb \
	FLAT_MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef FLAT_OUTPUT_DB=$@ \
	  $(TMU_FLAT_PYTHON) flow/scripts/flat_merge.py > $(RESET_RELEASE_FLAT)/6_final_merge.log 2>&1

$(RESET_RELEASE_FLAT)/gds.hash: $(RESET_RELEASE_TOP).gds $(RESET_RELEASE_SLICE).gds FORCE
	$(call flow_stamp,$(RESET_RELEASE_TOP).gds $(RESET_RELEASE_SLICE).gds flow/tmu_flat/gds.py)

$(RESET_RELEASE_FLAT)/6_final.gds: $(RESET_RELEASE_FLAT)/gds.hash
	klayout -zz -rd top_gds=$(RESET_RELEASE_TOP).gds -rd slice_gds=$(RESET_RELEASE_SLICE).gds \
	  -rd slice_name=tmu_slice -rd output_gds=$@ -r flow/tmu_flat/gds.py > $(RESET_RELEASE_FLAT)/6_final_gds.log 2>&1

$(RESET_RELEASE_FLAT)/spef.hash: $(RESET_RELEASE_FLAT)/6_final.odb FORCE
	$(call flow_stamp,$< flow/tmu_flat/extract.tcl flow/scripts/cuts.tcl $(RESET_RELEASE_FLAT_SESSION))

$(RESET_RELEASE_FLAT)/6_final.spef: $(RESET_RELEASE_FLAT)/spef.hash
	FLAT_DATABASE=$(RESET_RELEASE_FLAT)/6_final.odb FLAT_SPEF=$@ $(RESET_RELEASE_FLAT_STAGE) flow/tmu_flat/extract.tcl \
	  > $(RESET_RELEASE_FLAT)/6_final_extract.log 2>&1

# both levels' netlists, the patched top's synthesis first
$(RESET_RELEASE_FLAT)/1_synth.hash: $(RESET_ECO_BUILD)/1_synth.v $(FLOW_BUILD)/tmu_slice/1_synth.v FORCE
	$(call flow_stamp,$(RESET_ECO_BUILD)/1_synth.v $(FLOW_BUILD)/tmu_slice/1_synth.v)

$(RESET_RELEASE_FLAT)/1_synth.v: $(RESET_RELEASE_FLAT)/1_synth.hash
	cat $(RESET_ECO_BUILD)/1_synth.v $(FLOW_BUILD)/tmu_slice/1_synth.v > $@

# flat timing, one session a mode and corner as for 1.0; every session
# runs, and the summary stays only if all of them passed
$(RESET_RELEASE_FLAT)/timing.hash: $(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_FLAT)/6_final.spef FORCE
	$(call flow_stamp,$(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_FLAT)/6_final.spef flow/tmu_flat/timing.tcl $(RESET_RELEASE_FLAT_SESSION))

$(RESET_RELEASE_RUNS)/6_final_timing.txt: $(RESET_RELEASE_FLAT)/timing.hash
	mkdir -p $(RESET_RELEASE_FLAT)/timing $(RESET_RELEASE_RUNS)
	rm -f $(RESET_RELEASE_FLAT)/timing/6_final_* $@
	status=0; \
	for mode in $(TMU_FLAT_MODES); do \
	  for corner in $(TMU_FLAT_CORNERS); do \
	    report=$(RESET_RELEASE_FLAT)/timing/6_final_$${mode}_$$corner; \
	    FLAT_DATABASE=$(RESET_RELEASE_FLAT)/6_final.odb FLAT_SPEF=$(RESET_RELEASE_FLAT)/6_final.spef FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_REPORT=$$report.txt $(RESET_RELEASE_FLAT_STAGE) flow/tmu_flat/timing.tcl > $$report.log 2>&1 || status=1; \
	    cat $$report.txt.summary >> $@ || status=1; \
	  done; \
	done; \
	cat $@; \
	exit $$status

# skew and insertion delay across both levels, one session a corner
$(RESET_RELEASE_FLAT)/clock.hash: $(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_FLAT)/6_final.spef FORCE
	$(call flow_stamp,$(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_FLAT)/6_final.spef flow/tmu_flat/clock.tcl $(RESET_RELEASE_FLAT_SESSION))

$(RESET_RELEASE_RUNS)/clock_tree.txt: $(RESET_RELEASE_FLAT)/clock.hash
	mkdir -p $(RESET_RELEASE_FLAT)/timing $(RESET_RELEASE_RUNS)
	rm -f $@
	for corner in $(TMU_FLAT_CORNERS); do \
	  FLAT_DATABASE=$(RESET_RELEASE_FLAT)/6_final.odb FLAT_SPEF=$(RESET_RELEASE_FLAT)/6_final.spef FLAT_CORNER=$$corner \
	  FLAT_REPORT=$(RESET_RELEASE_FLAT)/timing/clock_$$corner.txt $(RESET_RELEASE_FLAT_STAGE) flow/tmu_flat/clock.tcl \
	    > $(RESET_RELEASE_FLAT)/timing/clock_$$corner.log 2>&1 || exit 1; \
	done
	cat $(foreach corner,$(TMU_FLAT_CORNERS),$(RESET_RELEASE_FLAT)/timing/clock_$(corner).txt) > $@

# slice inputs, the ECO's top alone against the flat block, at SS
RESET_RELEASE_BOUNDARY = $(RESET_RELEASE_FLAT)/boundary
$(RESET_RELEASE_BOUNDARY).hash: $(RESET_RELEASE_TOP).odb $(RESET_RELEASE_TOP)_cuts.spef $(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_FLAT)/6_final.spef FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) flow/tmu_flat/boundary.tcl checks/boundary_loads.py $(RESET_RELEASE_FLAT_SESSION) \
	  flow/tmu/settings.tcl $(TMU_BLOCKS))

$(RESET_RELEASE_RUNS)/boundary_loads.txt: $(RESET_RELEASE_BOUNDARY).hash
	mkdir -p $(RESET_RELEASE_BOUNDARY) $(RESET_RELEASE_RUNS)
	BOUNDARY_DATABASE=$(RESET_RELEASE_TOP).odb BOUNDARY_SPEF=$(RESET_RELEASE_TOP)_cuts.spef \
	BOUNDARY_CORNER=SS BOUNDARY_OUTPUT=$(RESET_RELEASE_BOUNDARY)/top.tsv FLOW_LEVEL=tmu FLOW_LEVEL_BUILD=$(RESET_ECO_BUILD) \
	  $(FLOW_OPENROAD) flow/tmu_flat/boundary.tcl > $(RESET_RELEASE_BOUNDARY)/top.log 2>&1
	BOUNDARY_TOP=$(RESET_RELEASE_BOUNDARY)/top.tsv BOUNDARY_DATABASE=$(RESET_RELEASE_FLAT)/6_final.odb BOUNDARY_SPEF=$(RESET_RELEASE_FLAT)/6_final.spef \
	BOUNDARY_CORNER=SS BOUNDARY_OUTPUT=$(RESET_RELEASE_BOUNDARY)/flat.tsv \
	  $(RESET_RELEASE_FLAT_STAGE) flow/tmu_flat/boundary.tcl > $(RESET_RELEASE_BOUNDARY)/flat.log 2>&1
	set -o pipefail; python3 checks/boundary_loads.py $(RESET_RELEASE_BOUNDARY)/top.tsv $(RESET_RELEASE_BOUNDARY)/flat.tsv | tee $@

# the flat layout as drawn for 1.0, and without fill and the straps
$(eval $(call tmu_flat_def,$(RESET_RELEASE_FLAT)))
$(eval $(call tmu_flat_picture,$(RESET_RELEASE_RUNS)/route.png,$(RESET_RELEASE_FLAT),))
$(eval $(call tmu_flat_picture,$(RESET_RELEASE_RUNS)/cells.png,$(RESET_RELEASE_FLAT),$(TMU_FLAT_CELLS_PICTURE)))

# The own checks on the 1.2 databases, with the slice's as in 1.0. The
# sensor's drop is read from the IR results of the 1.2 flat sign-off run,
# and the check fails while that run has not written them.
RESET_RELEASE_IR ?= $(FLOW_BUILD)/signoff/tmu_flat_$(RESET_ECO_NAME)/ir
RESET_RELEASE_CHECK_VARIABLES = CHECKS_BUILD=$(RESET_RELEASE_CHECKS) CHECKS_SLICE_DATABASE=$(RESET_RELEASE_SLICE).odb CHECKS_TOP_DATABASE=$(RESET_RELEASE_TOP).odb \
  CHECKS_FLAT_DATABASE=$(RESET_RELEASE_FLAT)/6_final.odb CHECKS_IR=$(RESET_RELEASE_IR)

$(RESET_RELEASE_CHECKS)/checks.hash: $(RESET_RELEASE_TOP).odb $(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_SLICE).odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(wildcard $(RESET_RELEASE_IR)/*.csv) checks/checks.mk $(wildcard checks/*.py) \
	  checks/alert_slack.tcl $(FLOW_SCRIPTS) flow/tmu/settings.tcl flow/sdc/tmu_func.sdc $(TMU_BLOCKS))

$(RESET_RELEASE_CHECKS)/checks.txt: $(RESET_RELEASE_CHECKS)/checks.hash
	rm -f $@
	set -o pipefail; $(MAKE) --no-print-directory checks $(RESET_RELEASE_CHECK_VARIABLES) 2>&1 | tee $@.log
	mv $@.log $@

# scan flush and reset on the ECO's netlist, with the slice's final
# netlist in each copy; the chain lengths and parities come from the
# ECO's chain table
RESET_RELEASE_NETLIST_VARIABLES = LEVEL=tmu NETLIST_OUT=$(RESET_RELEASE_NETLIST) NETLIST_THREADS=4
RESET_RELEASE_NETLIST_SOURCES = $(wildcard tb/netlist/*) $(wildcard tb/cells/*.sv) tb/droop_stim_pkg.sv $(wildcard views/*_model.sv)

$(RESET_RELEASE_NETLIST)/scan_flush.hash: $(RESET_RELEASE_TOP).v $(RESET_ECO_BUILD)/chains.txt $(RESET_RELEASE_SLICE).v $(NETLIST_BUILD)/cells.v FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(FLOW_BUILD)/tmu_slice/chains.txt $(RESET_RELEASE_NETLIST_SOURCES))

$(RESET_RELEASE_NETLIST)/scan_flush.txt: $(RESET_RELEASE_NETLIST)/scan_flush.hash
	rm -f $@
	set -o pipefail; $(MAKE) --no-print-directory scan-flush $(RESET_RELEASE_NETLIST_VARIABLES) SCAN_NETLIST=$(RESET_RELEASE_TOP).v \
	  SLICE_SCAN_NETLIST=$(RESET_RELEASE_SLICE).v SCAN_CHAINS=$(RESET_ECO_BUILD)/chains.txt 2>&1 | tee $@.log
	mv $@.log $@

$(RESET_RELEASE_NETLIST)/reset_x.hash: $(RESET_RELEASE_TOP).v $(RESET_RELEASE_SLICE).v $(NETLIST_BUILD)/cells.v FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(RESET_RELEASE_NETLIST_SOURCES))

$(RESET_RELEASE_NETLIST)/reset_x.txt: $(RESET_RELEASE_NETLIST)/reset_x.hash
	rm -f $@
	set -o pipefail; $(MAKE) --no-print-directory reset-x $(RESET_RELEASE_NETLIST_VARIABLES) RESET_NETLIST=$(RESET_RELEASE_TOP).v \
	  SLICE_RESET_NETLIST=$(RESET_RELEASE_SLICE).v 2>&1 | tee $@.log
	mv $@.log $@

# The hand-off of 1.2 is make handoff on the ECO's top and the 1.2 flat
# block, into a folder of its own; its steps keep their content stamps.
RESET_RELEASE_HANDOFF := $(RESET_ECO_BUILD)/handoff
RESET_RELEASE_HANDOFF_VARIABLES = HANDOFF=$(RESET_RELEASE_HANDOFF) HANDOFF_FLAT=$(RESET_RELEASE_FLAT)/6_final HANDOFF_TOP=$(RESET_RELEASE_TOP)
RESET_RELEASE_HANDOFF_MODELS = $(patsubst $(HANDOFF)/%,$(RESET_RELEASE_HANDOFF)/%,$(HANDOFF_MODELS))

# the model check keeps no layout table of an earlier flat block
$(RESET_RELEASE_CHECKS)/handoff_model.hash: FORCE
	$(MAKE) --no-print-directory $(RESET_RELEASE_HANDOFF_VARIABLES) $(RESET_RELEASE_HANDOFF_MODELS)
	$(call flow_stamp,$(RESET_RELEASE_HANDOFF_MODELS) $(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_FLAT)/6_final.spef \
	  checks/model_check.sh $(wildcard checks/model_*))

$(RESET_RELEASE_CHECKS)/handoff_model.txt: $(RESET_RELEASE_CHECKS)/handoff_model.hash
	rm -rf $@ $(RESET_RELEASE_CHECKS)/handoff_model
	set -o pipefail; $(MAKE) --no-print-directory check-handoff-model $(RESET_RELEASE_HANDOFF_VARIABLES) CHECKS_BUILD=$(RESET_RELEASE_CHECKS) \
	  2>&1 | tee $@.log
	mv $@.log $@

.PHONY: reset-eco-flat reset-eco-flat-timing reset-eco-flat-clock reset-eco-check-boundary reset-eco-picture reset-eco-checks \
  reset-eco-scan-flush reset-eco-reset-x reset-eco-handoff reset-eco-check-handoff-model reset-eco-release
reset-eco-flat: $(RESET_RELEASE_FLAT)/6_final.odb $(RESET_RELEASE_FLAT)/6_final.gds $(RESET_RELEASE_FLAT)/6_final.spef $(RESET_RELEASE_FLAT)/1_synth.v
reset-eco-flat-timing: $(RESET_RELEASE_RUNS)/6_final_timing.txt
reset-eco-flat-clock: $(RESET_RELEASE_RUNS)/clock_tree.txt
reset-eco-check-boundary: $(RESET_RELEASE_RUNS)/boundary_loads.txt
reset-eco-picture: $(RESET_RELEASE_RUNS)/cells.png $(RESET_RELEASE_RUNS)/route.png
reset-eco-checks: $(RESET_RELEASE_CHECKS)/checks.txt
reset-eco-scan-flush: $(RESET_RELEASE_NETLIST)/scan_flush.txt
reset-eco-reset-x: $(RESET_RELEASE_NETLIST)/reset_x.txt
reset-eco-check-handoff-model: $(RESET_RELEASE_CHECKS)/handoff_model.txt

reset-eco-handoff:
	$(MAKE) --no-print-directory handoff $(RESET_RELEASE_HANDOFF_VARIABLES)

# everything after the ECO; a step that fails does not stop the others
reset-eco-release:
	$(MAKE) -k reset-eco-flat reset-eco-flat-timing reset-eco-flat-clock reset-eco-check-boundary reset-eco-picture \
	  reset-eco-checks reset-eco-scan-flush reset-eco-reset-x reset-eco-handoff reset-eco-check-handoff-model
