# Release 1.1 after the ECO: its top database (9_final, the ECO with its setup swaps) and the 1.0 routed
# slice are taken the way 1.0 takes 7_eco.
RELEASE_TOP := $(ECO_BUILD)/9_final
RELEASE_SLICE := $(FLOW_BUILD)/tmu_slice/$(tmu_slice_FINAL)
RELEASE_FLAT := $(ECO_BUILD)/flat
RELEASE_RUNS := runs/tmu_flat_$(ECO_NAME)
RELEASE_CHECKS := $(ECO_BUILD)/checks
RELEASE_NETLIST := $(ECO_BUILD)/netlist
RELEASE_FLAT_STAGE = FLOW_LEVEL=tmu_flat FLOW_LEVEL_BUILD=$(RELEASE_FLAT) openroad -no_init -no_splash -exit -threads 4
RELEASE_FLAT_SESSION = $(FLOW_SCRIPTS) flow/tmu_flat/settings.tcl flow/sdc/tmu_func.sdc flow/sdc/tmu_shift.sdc \
  flow/sdc/tmu_flat_func.sdc flow/sdc/tmu_flat_shift.sdc views/droop_sensor.lef $(wildcard views/droop_sensor_*.lib)

# the ECO stage writes its netlist and chain table with its database
$(RELEASE_TOP).v $(ECO_BUILD)/chains.txt: $(RELEASE_TOP).odb

# the ECO's top with the routed slice in its four places
$(RELEASE_FLAT)/6_final.hash: $(RELEASE_TOP).odb $(RELEASE_SLICE).odb FORCE
	$(call flow_stamp,$(RELEASE_TOP).odb $(RELEASE_SLICE).odb flow/scripts/flat_merge.py)

$(RELEASE_FLAT)/6_final.odb: $(RELEASE_FLAT)/6_final.hash
	FLAT_TOP_DB=$(RELEASE_TOP).odb FLAT_SLICE_DB=$(RELEASE_SLICE).odb \
	FLAT_MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef FLAT_OUTPUT_DB=$@ \
	  $(TMU_FLAT_PYTHON) flow/scripts/flat_merge.py > $(RELEASE_FLAT)/6_final_merge.log 2>&1

$(RELEASE_FLAT)/gds.hash: $(RELEASE_TOP).gds $(RELEASE_SLICE).gds FORCE
	$(call flow_stamp,$(RELEASE_TOP).gds $(RELEASE_SLICE).gds flow/tmu_flat/gds.py)

$(RELEASE_FLAT)/6_final.gds: $(RELEASE_FLAT)/gds.hash
	klayout -zz -rd top_gds=$(RELEASE_TOP).gds -rd slice_gds=$(RELEASE_SLICE).gds \
	  -rd slice_name=tmu_slice -rd output_gds=$@ -r flow/tmu_flat/gds.py > $(RELEASE_FLAT)/6_final_gds.log 2>&1

$(RELEASE_FLAT)/spef.hash: $(RELEASE_FLAT)/6_final.odb FORCE
	$(call flow_stamp,$< flow/tmu_flat/extract.tcl flow/scripts/cuts.tcl $(RELEASE_FLAT_SESSION))

$(RELEASE_FLAT)/6_final.spef: $(RELEASE_FLAT)/spef.hash
	FLAT_DATABASE=$(RELEASE_FLAT)/6_final.odb FLAT_SPEF=$@ $(RELEASE_FLAT_STAGE) flow/tmu_flat/extract.tcl \
	  > $(RELEASE_FLAT)/6_final_extract.log 2>&1

# both levels' netlists, the patched top's synthesis first
$(RELEASE_FLAT)/1_synth.hash: $(ECO_BUILD)/1_synth.v $(FLOW_BUILD)/tmu_slice/1_synth.v FORCE
	$(call flow_stamp,$(ECO_BUILD)/1_synth.v $(FLOW_BUILD)/tmu_slice/1_synth.v)

$(RELEASE_FLAT)/1_synth.v: $(RELEASE_FLAT)/1_synth.hash
	cat $(ECO_BUILD)/1_synth.v $(FLOW_BUILD)/tmu_slice/1_synth.v > $@

# flat timing, one session a mode and corner as for 1.0; every session
# runs, and the summary stays only if all of them passed
$(RELEASE_FLAT)/timing.hash: $(RELEASE_FLAT)/6_final.odb $(RELEASE_FLAT)/6_final.spef FORCE
	$(call flow_stamp,$(RELEASE_FLAT)/6_final.odb $(RELEASE_FLAT)/6_final.spef flow/tmu_flat/timing.tcl $(RELEASE_FLAT_SESSION))

$(RELEASE_RUNS)/6_final_timing.txt: $(RELEASE_FLAT)/timing.hash
	mkdir -p $(RELEASE_FLAT)/timing $(RELEASE_RUNS)
	rm -f $(RELEASE_FLAT)/timing/6_final_* $@
	status=0; \
	for mode in $(TMU_FLAT_MODES); do \
	  for corner in $(TMU_FLAT_CORNERS); do \
	    report=$(RELEASE_FLAT)/timing/6_final_$${mode}_$$corner; \
	    FLAT_DATABASE=$(RELEASE_FLAT)/6_final.odb FLAT_SPEF=$(RELEASE_FLAT)/6_final.spef FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_REPORT=$$report.txt $(RELEASE_FLAT_STAGE) flow/tmu_flat/timing.tcl > $$report.log 2>&1 || status=1; \
	    cat $$report.txt.summary >> $@ || status=1; \
	  done; \
	done; \
	cat $@; \
	exit $$status

# skew and insertion delay across both levels, one session a corner
$(RELEASE_FLAT)/clock.hash: $(RELEASE_FLAT)/6_final.odb $(RELEASE_FLAT)/6_final.spef FORCE
	$(call flow_stamp,$(RELEASE_FLAT)/6_final.odb $(RELEASE_FLAT)/6_final.spef flow/tmu_flat/clock.tcl $(RELEASE_FLAT_SESSION))

$(RELEASE_RUNS)/clock_tree.txt: $(RELEASE_FLAT)/clock.hash
	mkdir -p $(RELEASE_FLAT)/timing $(RELEASE_RUNS)
	rm -f $@
	for corner in $(TMU_FLAT_CORNERS); do \
	  FLAT_DATABASE=$(RELEASE_FLAT)/6_final.odb FLAT_SPEF=$(RELEASE_FLAT)/6_final.spef FLAT_CORNER=$$corner \
	  FLAT_REPORT=$(RELEASE_FLAT)/timing/clock_$$corner.txt $(RELEASE_FLAT_STAGE) flow/tmu_flat/clock.tcl \
	    > $(RELEASE_FLAT)/timing/clock_$$corner.log 2>&1 || exit 1; \
	done
	cat $(foreach corner,$(TMU_FLAT_CORNERS),$(RELEASE_FLAT)/timing/clock_$(corner).txt) > $@

# slice inputs, the ECO's top alone against the flat block, at SS
RELEASE_BOUNDARY = $(RELEASE_FLAT)/boundary
$(RELEASE_BOUNDARY).hash: $(RELEASE_TOP).odb $(RELEASE_TOP)_cuts.spef $(RELEASE_FLAT)/6_final.odb $(RELEASE_FLAT)/6_final.spef FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) flow/tmu_flat/boundary.tcl checks/boundary_loads.py $(RELEASE_FLAT_SESSION) \
	  flow/tmu/settings.tcl $(TMU_BLOCKS))

$(RELEASE_RUNS)/boundary_loads.txt: $(RELEASE_BOUNDARY).hash
	mkdir -p $(RELEASE_BOUNDARY) $(RELEASE_RUNS)
	BOUNDARY_DATABASE=$(RELEASE_TOP).odb BOUNDARY_SPEF=$(RELEASE_TOP)_cuts.spef \
	BOUNDARY_CORNER=SS BOUNDARY_OUTPUT=$(RELEASE_BOUNDARY)/top.tsv FLOW_LEVEL=tmu FLOW_LEVEL_BUILD=$(ECO_BUILD) \
	  $(FLOW_OPENROAD) flow/tmu_flat/boundary.tcl > $(RELEASE_BOUNDARY)/top.log 2>&1
	BOUNDARY_TOP=$(RELEASE_BOUNDARY)/top.tsv BOUNDARY_DATABASE=$(RELEASE_FLAT)/6_final.odb BOUNDARY_SPEF=$(RELEASE_FLAT)/6_final.spef \
	BOUNDARY_CORNER=SS BOUNDARY_OUTPUT=$(RELEASE_BOUNDARY)/flat.tsv \
	  $(RELEASE_FLAT_STAGE) flow/tmu_flat/boundary.tcl > $(RELEASE_BOUNDARY)/flat.log 2>&1
	set -o pipefail; python3 checks/boundary_loads.py $(RELEASE_BOUNDARY)/top.tsv $(RELEASE_BOUNDARY)/flat.tsv | tee $@

# the flat layout as drawn for 1.0, and without fill and the straps
$(eval $(call tmu_flat_def,$(RELEASE_FLAT)))
$(eval $(call tmu_flat_picture,$(RELEASE_RUNS)/route.png,$(RELEASE_FLAT),))
$(eval $(call tmu_flat_picture,$(RELEASE_RUNS)/cells.png,$(RELEASE_FLAT),$(TMU_FLAT_CELLS_PICTURE)))

# The own checks on the 1.1 databases, with the slice's as in 1.0. The
# sensor's drop is read from the IR results of the 1.1 flat sign-off run,
# and the check fails while that run has not written them.
RELEASE_IR ?= $(FLOW_BUILD)/signoff/tmu_flat_$(ECO_NAME)/ir
RELEASE_CHECK_VARIABLES = CHECKS_BUILD=$(RELEASE_CHECKS) CHECKS_SLICE_DATABASE=$(RELEASE_SLICE).odb CHECKS_TOP_DATABASE=$(RELEASE_TOP).odb \
  CHECKS_FLAT_DATABASE=$(RELEASE_FLAT)/6_final.odb CHECKS_IR=$(RELEASE_IR)

$(RELEASE_CHECKS)/checks.hash: $(RELEASE_TOP).odb $(RELEASE_FLAT)/6_final.odb $(RELEASE_SLICE).odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(wildcard $(RELEASE_IR)/*.csv) checks/checks.mk $(wildcard checks/*.py) \
	  checks/alert_slack.tcl $(FLOW_SCRIPTS) flow/tmu/settings.tcl flow/sdc/tmu_func.sdc $(TMU_BLOCKS))

$(RELEASE_CHECKS)/checks.txt: $(RELEASE_CHECKS)/checks.hash
	rm -f $@
	set -o pipefail; $(MAKE) --no-print-directory checks $(RELEASE_CHECK_VARIABLES) 2>&1 | tee $@.log
	mv $@.log $@

# scan flush and reset on the ECO's netlist, with the slice's final
# netlist in each copy; the chain lengths and parities come from the
# ECO's chain table
RELEASE_NETLIST_VARIABLES = LEVEL=tmu NETLIST_OUT=$(RELEASE_NETLIST) NETLIST_THREADS=4
RELEASE_NETLIST_SOURCES = $(wildcard tb/netlist/*) $(wildcard tb/cells/*.sv) tb/droop_stim_pkg.sv $(wildcard views/*_model.sv)

$(RELEASE_NETLIST)/scan_flush.hash: $(RELEASE_TOP).v $(ECO_BUILD)/chains.txt $(RELEASE_SLICE).v $(NETLIST_BUILD)/cells.v FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(FLOW_BUILD)/tmu_slice/chains.txt $(RELEASE_NETLIST_SOURCES))

$(RELEASE_NETLIST)/scan_flush.txt: $(RELEASE_NETLIST)/scan_flush.hash
	rm -f $@
	set -o pipefail; $(MAKE) --no-print-directory scan-flush $(RELEASE_NETLIST_VARIABLES) SCAN_NETLIST=$(RELEASE_TOP).v \
	  SLICE_SCAN_NETLIST=$(RELEASE_SLICE).v SCAN_CHAINS=$(ECO_BUILD)/chains.txt 2>&1 | tee $@.log
	mv $@.log $@

$(RELEASE_NETLIST)/reset_x.hash: $(RELEASE_TOP).v $(RELEASE_SLICE).v $(NETLIST_BUILD)/cells.v FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(RELEASE_NETLIST_SOURCES))

$(RELEASE_NETLIST)/reset_x.txt: $(RELEASE_NETLIST)/reset_x.hash
	rm -f $@
	set -o pipefail; $(MAKE) --no-print-directory reset-x $(RELEASE_NETLIST_VARIABLES) RESET_NETLIST=$(RELEASE_TOP).v \
	  SLICE_RESET_NETLIST=$(RELEASE_SLICE).v 2>&1 | tee $@.log
	mv $@.log $@

# The hand-off of 1.1 is make handoff on the ECO's top and the 1.1 flat
# block, into a folder of its own; its steps keep their content stamps.
RELEASE_HANDOFF := $(ECO_BUILD)/handoff
RELEASE_HANDOFF_VARIABLES = HANDOFF=$(RELEASE_HANDOFF) HANDOFF_FLAT=$(RELEASE_FLAT)/6_final HANDOFF_TOP=$(RELEASE_TOP)
RELEASE_HANDOFF_MODELS = $(patsubst $(HANDOFF)/%,$(RELEASE_HANDOFF)/%,$(HANDOFF_MODELS))

# the model check keeps no layout table of an earlier flat block
$(RELEASE_CHECKS)/handoff_model.hash: FORCE
	$(MAKE) --no-print-directory $(RELEASE_HANDOFF_VARIABLES) $(RELEASE_HANDOFF_MODELS)
	$(call flow_stamp,$(RELEASE_HANDOFF_MODELS) $(RELEASE_FLAT)/6_final.odb $(RELEASE_FLAT)/6_final.spef \
	  checks/model_check.sh $(wildcard checks/model_*))

$(RELEASE_CHECKS)/handoff_model.txt: $(RELEASE_CHECKS)/handoff_model.hash
	rm -rf $@ $(RELEASE_CHECKS)/handoff_model
	set -o pipefail; $(MAKE) --no-print-directory check-handoff-model $(RELEASE_HANDOFF_VARIABLES) CHECKS_BUILD=$(RELEASE_CHECKS) \
	  2>&1 | tee $@.log
	mv $@.log $@

.PHONY: eco-flat eco-flat-timing eco-flat-clock eco-check-boundary eco-picture eco-checks eco-scan-flush eco-reset-x \
  eco-handoff eco-check-handoff-model eco-release
eco-flat: $(RELEASE_FLAT)/6_final.odb $(RELEASE_FLAT)/6_final.gds $(RELEASE_FLAT)/6_final.spef $(RELEASE_FLAT)/1_synth.v
eco-flat-timing: $(RELEASE_RUNS)/6_final_timing.txt
eco-flat-clock: $(RELEASE_RUNS)/clock_tree.txt
eco-check-boundary: $(RELEASE_RUNS)/boundary_loads.txt
eco-picture: $(RELEASE_RUNS)/cells.png $(RELEASE_RUNS)/route.png
eco-checks: $(RELEASE_CHECKS)/checks.txt
eco-scan-flush: $(RELEASE_NETLIST)/scan_flush.txt
eco-reset-x: $(RELEASE_NETLIST)/reset_x.txt
eco-check-handoff-model: $(RELEASE_CHECKS)/handoff_model.txt

eco-handoff:
	$(MAKE) --no-print-directory handoff $(RELEASE_HANDOFF_VARIABLES)

# everything after the ECO; a step that fails does not stop the others
eco-release:
	$(MAKE) -k eco-flat eco-flat-timing eco-flat-clock eco-check-boundary eco-picture eco-checks eco-scan-flush \
	  eco-reset-x eco-handoff eco-check-handoff-model
