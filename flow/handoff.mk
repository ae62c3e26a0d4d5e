# The hand-off views for chip integration, into build/handoff/. Each step
# takes its databases, extractions and netlists as prerequisites, so that
# make handoff builds them from a clean checkout, and reruns when the
# content of its inputs changes. HANDOFF, HANDOFF_FLAT and HANDOFF_TOP can
# name another release's folder and databases.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_FLAT = $(FLOW_BUILD)/tmu_flat/6_final
HANDOFF_TOP = $(FLOW_BUILD)/tmu/$(tmu_FINAL)
HANDOFF_SLICE = $(FLOW_BUILD)/tmu_slice/$(tmu_slice_FINAL)
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 4
HANDOFF_FLAT_STAGE = FLOW_LEVEL=tmu_flat FLOW_LEVEL_BUILD=$(FLOW_BUILD)/tmu_flat $(HANDOFF_OPENROAD)
HANDOFF_SLICE_STAGE = FLOW_LEVEL=tmu_slice FLOW_LEVEL_BUILD=$(FLOW_BUILD)/tmu_slice $(HANDOFF_OPENROAD)
HANDOFF_PYTHON = openroad -python -no_init -no_splash -exit
HANDOFF_MODES = func shift
HANDOFF_MODELS = $(foreach corner,ss tt ff,$(HANDOFF)/tmu_$(corner).lib $(HANDOFF)/tmu_$(corner)_early.lib)
HANDOFF_SENSOR = $(HANDOFF)/droop_sensor.lef $(foreach corner,ss tt ff,$(HANDOFF)/droop_sensor_$(corner).lib)
HANDOFF_BLOCK_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tmu_$(mode).sdc)
HANDOFF_SLICE_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tmu_slice_$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF)/tmu.gds $(HANDOFF)/tmu.lef $(HANDOFF)/tmu_pins.txt $(HANDOFF_MODELS) $(HANDOFF)/tmu.v $(HANDOFF)/tmu.spef \
  $(HANDOFF)/tmu_slice.spef $(HANDOFF_BLOCK_SDC) $(HANDOFF_SLICE_SDC) $(HANDOFF)/tmu_slice_budgets.txt $(HANDOFF_SENSOR) \
  $(HANDOFF)/readback.txt

# the netlists are written with their databases
$(HANDOFF_TOP).v: $(HANDOFF_TOP).odb
$(HANDOFF_SLICE).v: $(HANDOFF_SLICE).odb

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@cat $(HANDOFF)/readback.txt

# the flat block's layout, the slices in their four places
$(HANDOFF)/gds.hash: $(HANDOFF_FLAT).gds FORCE
	$(call flow_stamp,$(HANDOFF_FLAT).gds)

$(HANDOFF)/tmu.gds: $(HANDOFF)/gds.hash
	cp $(HANDOFF_FLAT).gds $@

# the abstract, with the M8 and M9 straps as supply pins
$(HANDOFF)/lef.hash: $(HANDOFF_FLAT).odb FORCE
	$(call flow_stamp,$(HANDOFF_FLAT).odb flow/handoff/abstract.tcl flow/handoff/abstract_supply.py)

$(HANDOFF)/tmu.lef: $(HANDOFF)/lef.hash
	HANDOFF_DATABASE=$(HANDOFF_FLAT).odb HANDOFF_ABSTRACT=$@.raw $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl \
	  > $(HANDOFF)/tmu_lef.log 2>&1
	$(HANDOFF_PYTHON) flow/handoff/abstract_supply.py $(HANDOFF_FLAT).odb $@.raw $@ >> $(HANDOFF)/tmu_lef.log 2>&1
	rm $@.raw

# its pins by edge and layer, and its supply straps
$(HANDOFF)/tmu_pins.txt: $(HANDOFF)/tmu.lef flow/handoff/pin_table.py
	python3 flow/handoff/pin_table.py $< $@

# the timing model from the flat block's netlist and extraction, one
# corner a session, in turn, since each session holds the flat block; a
# late library and an early one (the corner's minimum library) a corner
$(HANDOFF)/model.hash: $(HANDOFF_FLAT).odb $(HANDOFF_FLAT).spef FORCE
	$(call flow_stamp,$(HANDOFF_FLAT).odb $(HANDOFF_FLAT).spef flow/handoff/model.tcl flow/handoff/model_edit.py \
	  $(FLOW_SCRIPTS) flow/tmu_flat/settings.tcl flow/sdc/tmu_flat_func.sdc flow/sdc/tmu_func.sdc \
	  $(wildcard views/droop_sensor_*.lib))

$(HANDOFF_MODELS) &: $(HANDOFF)/model.hash
	for corner in SS TT FF; do \
	  model=$(HANDOFF)/tmu_$${corner,,}; \
	  HANDOFF_CORNER=$$corner HANDOFF_MODEL=$$model.raw.lib HANDOFF_DATABASE=$(HANDOFF_FLAT).odb \
	  HANDOFF_SPEF=$(HANDOFF_FLAT).spef $(HANDOFF_FLAT_STAGE) flow/handoff/model.tcl > $$model.log 2>&1 || exit 1; \
	  python3 flow/handoff/model_edit.py $$model.raw.lib $$model.raw.lib.early $$model.lib $${model}_early.lib \
	    >> $$model.log 2>&1 || exit 1; \
	  rm $$model.raw.lib $$model.raw.lib.early; \
	done

# the hierarchical netlist: the top's, then the slice's module
$(HANDOFF)/netlist.hash: $(HANDOFF_TOP).v $(HANDOFF_SLICE).v FORCE
	$(call flow_stamp,$(HANDOFF_TOP).v $(HANDOFF_SLICE).v)

$(HANDOFF)/tmu.v: $(HANDOFF)/netlist.hash
	cat $(HANDOFF_TOP).v $(HANDOFF_SLICE).v > $@

# each level's extraction with the kit's cut resistances; ASAP7 has one
# set of extraction rules, so one SPEF serves every corner
$(HANDOFF)/spef.hash: $(HANDOFF_TOP)_cuts.spef $(HANDOFF_SLICE)_cuts.spef FORCE
	$(call flow_stamp,$(HANDOFF_TOP)_cuts.spef $(HANDOFF_SLICE)_cuts.spef)

$(HANDOFF)/tmu.spef $(HANDOFF)/tmu_slice.spef &: $(HANDOFF)/spef.hash
	cp $(HANDOFF_TOP)_cuts.spef $(HANDOFF)/tmu.spef
	cp $(HANDOFF_SLICE)_cuts.spef $(HANDOFF)/tmu_slice.spef

# each mode's constraints, written from a session on the final database
$(HANDOFF)/block_sdc.hash: $(HANDOFF_FLAT).odb $(HANDOFF_FLAT).spef FORCE
	$(call flow_stamp,$(HANDOFF_FLAT).odb $(HANDOFF_FLAT).spef flow/handoff/sdc.tcl $(FLOW_SCRIPTS) \
	  $(foreach mode,$(HANDOFF_MODES),flow/sdc/tmu_flat_$(mode).sdc flow/sdc/tmu_$(mode).sdc))

$(HANDOFF_BLOCK_SDC) &: $(HANDOFF)/block_sdc.hash
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_SDC_SOURCE=flow/sdc/tmu_flat_$$mode.sdc HANDOFF_SDC=$(HANDOFF)/tmu_$$mode.sdc \
	  HANDOFF_DATABASE=$(HANDOFF_FLAT).odb HANDOFF_SPEF=$(HANDOFF_FLAT).spef $(HANDOFF_FLAT_STAGE) flow/handoff/sdc.tcl \
	    > $(HANDOFF)/tmu_$$mode.sdc.log 2>&1 || exit 1; \
	done

$(HANDOFF)/slice_sdc.hash: $(HANDOFF_SLICE).odb $(HANDOFF_SLICE)_cuts.spef FORCE
	$(call flow_stamp,$(HANDOFF_SLICE).odb $(HANDOFF_SLICE)_cuts.spef flow/handoff/sdc.tcl $(FLOW_SCRIPTS) \
	  $(foreach mode,$(HANDOFF_MODES),flow/sdc/tmu_slice_$(mode).sdc))

$(HANDOFF_SLICE_SDC) &: $(HANDOFF)/slice_sdc.hash
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_SDC_SOURCE=flow/sdc/tmu_slice_$$mode.sdc HANDOFF_SDC=$(HANDOFF)/tmu_slice_$$mode.sdc \
	  HANDOFF_DATABASE=$(HANDOFF_SLICE).odb HANDOFF_SPEF=$(HANDOFF_SLICE)_cuts.spef $(HANDOFF_SLICE_STAGE) flow/handoff/sdc.tcl \
	    > $(HANDOFF)/tmu_slice_$$mode.sdc.log 2>&1 || exit 1; \
	done

# the slice's budgets, from its constraints
$(HANDOFF)/tmu_slice_budgets.txt: $(HANDOFF_SLICE_SDC) flow/handoff/budgets.py
	python3 flow/handoff/budgets.py $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(HANDOFF)/tmu_slice_$(mode).sdc) $@

# the sensor's views as the project wrote them
$(HANDOFF)/droop_sensor%: views/droop_sensor%
	mkdir -p $(dir $@)
	cp $< $@

# the GDS, the abstracts and the libraries read back, then the netlist,
# parasitics and each mode's SDC together
$(HANDOFF)/readback.txt: $(HANDOFF)/tmu.gds $(HANDOFF)/tmu.lef $(HANDOFF_MODELS) $(HANDOFF_SENSOR) $(HANDOFF)/tmu.v \
  $(HANDOFF)/tmu.spef $(HANDOFF)/tmu_slice.spef $(HANDOFF_BLOCK_SDC) flow/handoff/readback.tcl flow/handoff/readback_views.tcl \
  flow/handoff/readback_gds.py
	rm -f $@.new
	$(FLOW_PYTHON) flow/handoff/readback_gds.py $(HANDOFF)/tmu.gds tmu > $(HANDOFF)/readback_gds.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF)/readback_gds.log >> $@.new || echo "FAIL handoff_readback: gds did not run" >> $@.new
	HANDOFF_VIEWS=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff/readback_views.tcl > $(HANDOFF)/readback_views.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF)/readback_views.log >> $@.new || echo "FAIL handoff_readback: views did not run" >> $@.new
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_NETLIST=$(HANDOFF)/tmu.v HANDOFF_TOP_SPEF=$(HANDOFF)/tmu.spef \
	  HANDOFF_SLICE_SPEF=$(HANDOFF)/tmu_slice.spef HANDOFF_SDC=$(HANDOFF)/tmu_$$mode.sdc \
	  FLOW_LEVEL=tmu_flat FLOW_LEVEL_BUILD=$(FLOW_BUILD)/tmu_flat sta -no_init -no_splash -exit flow/handoff/readback.tcl > $(HANDOFF)/readback_$$mode.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF)/readback_$$mode.log >> $@.new || echo "FAIL handoff_readback: $$mode did not run" >> $@.new; \
	done
	if grep -q '^FAIL' $@.new; then cat $@.new; exit 1; fi
	mv $@.new $@
