# Release 1.1: the software intake stop (CTRL[2] FORCE_STOP) as an ECO on
# the top's 1.0 database. The RTL and bench of 1.0 stay as they are; the
# patches apply to a copy under the build folder.
ECO_NAME := force_stop
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := $(FLOW_BUILD)/eco/$(ECO_NAME)
ECO_DESIGN := designs/tmu_$(ECO_NAME).json

# patched sources
$(ECO_BUILD)/sources.hash: FORCE
	$(call flow_stamp,$(sort $(wildcard rtl/*.sv)) tb/tmu_tb.sv tb/tmu_tb_pkg.sv $(wildcard $(ECO_DIR)/*.patch))

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.hash
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)/tb
	cp -r rtl $(ECO_BUILD)/rtl
	cp tb/tmu_tb.sv tb/tmu_tb_pkg.sv $(ECO_BUILD)/tb/
	patch -s -p1 -d $(ECO_BUILD) < $(ECO_DIR)/rtl.patch
	$(if $(wildcard $(ECO_DIR)/tb.patch),patch -s -p1 -d $(ECO_BUILD) < $(ECO_DIR)/tb.patch)
	touch $@

# the patched top resynthesised with the 1.0 settings
ECO_ORFS := $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tmu/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
  TMU_DESIGN=$(CURDIR)/$(ECO_DESIGN)

$(ECO_BUILD)/1_synth.hash: $(ECO_BUILD)/sources.done FORCE
	$(call flow_stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_DIR)/rtl.patch $(ECO_DESIGN) $(TMU_SYNTH_BLOCKS) flow/tmu/config.mk \
	  flow/sdc/tmu_func.sdc)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth > $(ECO_BUILD)/1_synth.log 2>&1
	cp $(ECO_BUILD)/orfs/results/asap7/tmu/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/orfs/reports/asap7/tmu/base/synth_stat.txt $(ECO_BUILD)/1_synth_stat.txt
	$(FLOW_PYTHON) flow/scripts/cell_count.py $(ECO_BUILD)/1_synth_stat.txt tmu | tee $(ECO_BUILD)/1_synth_cells.txt

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_BUILD)/sources.done
eco-synth: $(ECO_BUILD)/1_synth.v

# the changed cones between the 1.0 and the patched synthesis
ECO_MACRO_LIBS = views/droop_sensor_ss.lib views/tmu_slice/tmu_slice_ss.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(ECO_BUILD)/patch.json: $(FLOW_BUILD)/tmu/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_DIR)/cones.py $(ECO_MACRO_LIBS)
	$(FLOW_PYTHON) $(ECO_DIR)/cones.py $(FLOW_HOME)/platforms/asap7 $(FLOW_BUILD)/tmu/1_synth.v $(ECO_BUILD)/1_synth.v \
	  "$(ECO_MACRO_LIBS)" $@.new $(ECO_BUILD)/cones.txt
	mv $@.new $@

# the ECO on the top's 1.0 final database, its extraction, GDS and reports
ECO_START = $(FLOW_BUILD)/tmu/$(tmu_FINAL)
ECO_STAGE = FLOW_LEVEL=tmu FLOW_LEVEL_BUILD=$(ECO_BUILD) $(FLOW_OPENROAD)

$(ECO_BUILD)/8_eco.hash: $(ECO_BUILD)/patch.json $(ECO_START).odb $(ECO_START)_cuts.spef FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(FLOW_BUILD)/tmu/chains.txt $(tmu_BACKEND) $(ECO_DIR)/eco.tcl $(ECO_DIR)/wires.py flow/scripts/eco.tcl)

$(ECO_BUILD)/8_eco.odb: $(ECO_BUILD)/8_eco.hash
	ECO_START=$(ECO_START).odb ECO_START_SPEF=$(ECO_START)_cuts.spef ECO_PATCH=$(ECO_BUILD)/patch.json \
	ECO_CHAINS_IN=$(FLOW_BUILD)/tmu/chains.txt ECO_PYTHON=$(FLOW_PYTHON) ECO_DIR=$(ECO_DIR) $(ECO_STAGE) $(ECO_DIR)/eco.tcl > $(ECO_BUILD)/8_eco.log 2>&1

# each stage's extraction as sign-off extracts it, its timing one corner a
# session, and its GDS
ECO_STAGES = 8_eco 9_final

$(foreach stage,$(ECO_STAGES),$(ECO_BUILD)/$(stage)_cuts.spef): $(ECO_BUILD)/%_cuts.spef: $(ECO_BUILD)/%.odb \
  flow/scripts/extract_cuts.tcl flow/scripts/cuts.tcl
	FLOW_EXTRACT_STAGE=$* $(ECO_STAGE) flow/scripts/extract_cuts.tcl > $(ECO_BUILD)/$*_cuts.log 2>&1

define eco_reports
$(ECO_BUILD)/reports/$(1)_SS.txt $(ECO_BUILD)/reports/$(1)_FF.txt: $(ECO_BUILD)/reports/$(1)_%.txt: \
  $(ECO_BUILD)/$(1)_cuts.spef flow/scripts/report_extracted.tcl
	FLOW_REPORT_STAGE=$(1) FLOW_CORNER=$$* $(ECO_STAGE) flow/scripts/report_extracted.tcl > $(ECO_BUILD)/$(1)_report_$$*.log 2>&1
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_reports,$(stage))))

$(foreach stage,$(ECO_STAGES),$(ECO_BUILD)/$(stage).gds): $(ECO_BUILD)/%.gds: $(ECO_BUILD)/%.odb $(FLOW_BUILD)/tmu_slice/6_final.gds
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(PLATFORM_LEFS) $(TMU_MACROS) --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='droop_sensor|fakeregfile.*|fakeram.*' klayout -zz -rd design_name=tmu -rd in_def=$(ECO_BUILD)/$*.def \
	  -rd in_files="$(PLATFORM_GDS) $(FLOW_BUILD)/tmu_slice/6_final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/$*_gds.log 2>&1

# setup back at its 1.0 figure by Vt swaps on the routed ECO (setup.tcl);
# 9_final is release 1.1's top
$(ECO_BUILD)/9_final.hash: $(ECO_BUILD)/8_eco.odb $(ECO_BUILD)/8_eco_cuts.spef FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(tmu_BACKEND) flow/tmu/finish_settings.tcl $(ECO_DIR)/setup.tcl)

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/9_final.hash
	$(ECO_STAGE) $(ECO_DIR)/setup.tcl > $(ECO_BUILD)/9_final.log 2>&1

$(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.v: $(ECO_BUILD)/9_final.odb

.PHONY: eco-patch eco-layout eco-report
eco-patch: $(ECO_BUILD)/patch.json
eco-layout: $(ECO_BUILD)/9_final.gds $(ECO_BUILD)/9_final_cuts.spef
eco-report: $(foreach stage,$(ECO_STAGES),$(ECO_BUILD)/reports/$(stage)_SS.txt $(ECO_BUILD)/reports/$(stage)_FF.txt)

# the ECO's sign-off runs, as make signoff runs them
.PHONY: eco-signoff
eco-signoff: eco-layout eco-flat
	-$(SIGNOFF) run signoff/tmu_force_stop.toml --out $(FLOW_BUILD)/signoff/tmu_force_stop -j $(JOBS)
	-$(SIGNOFF) run signoff/tmu_flat_force_stop.toml --out $(FLOW_BUILD)/signoff/tmu_flat_force_stop -j $(JOBS)

# CI: the patched design's bench, coverage and mutants, and sign-off's
# early run on the patched synthesis
.PHONY: eco-function eco-early-synth eco-flat-early-synth
eco-function: $(ECO_BUILD)/sources.done
	$(SIGNOFF) run signoff/tmu_force_stop.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(FLOW_BUILD)/signoff/eco_function

eco-early-synth: $(ECO_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/tmu_force_stop.toml --early $< --out $(FLOW_BUILD)/eco/signoff_early_synth -j $(JOBS)

eco-flat-early-synth: $(ECO_BUILD)/flat/1_synth.v
	$(SIGNOFF) run signoff/tmu_flat_force_stop.toml --early $< --out $(FLOW_BUILD)/eco/signoff_flat_early_synth -j $(JOBS)

# places where a wire runs nearer a clock wire than the clock's non-default
# spacing, on the top of 1.0 and on the ECO's (the ECO routes with those
# rules off the nets that keep their wires)
runs/tmu_$(ECO_NAME)/ndr_spacing.txt: $(FLOW_BUILD)/tmu/$(tmu_FINAL).def $(ECO_BUILD)/9_final.def $(ECO_DIR)/ndr_spacing.py
	( echo "# written by make eco-ndr-spacing ($(ECO_DIR)/ndr_spacing.py)"; \
	  echo "## 1.0 top, $(tmu_FINAL)"; $(FLOW_PYTHON) $(ECO_DIR)/ndr_spacing.py $(FLOW_BUILD)/tmu/$(tmu_FINAL).def all | head -1; \
	  echo "## 1.1 top, 9_final"; $(FLOW_PYTHON) $(ECO_DIR)/ndr_spacing.py $(ECO_BUILD)/9_final.def all ) > $@.new
	mv $@.new $@

.PHONY: eco-ndr-spacing
eco-ndr-spacing: runs/tmu_$(ECO_NAME)/ndr_spacing.txt

# the worst setup path at SS, then the worst hold path at FF and at SS, of
# release 1.1's top on its own extraction
runs/tmu_$(ECO_NAME)/route_timing.txt: $(ECO_BUILD)/reports/9_final_SS.txt $(ECO_BUILD)/reports/9_final_FF.txt
	sed -n '1,/slack (/p' $(ECO_BUILD)/reports/9_final_timing.txt > $@
	sed -n '1,/slack (/p' $(ECO_BUILD)/reports/9_final_FF.txt >> $@
	sed -n '1,/slack (/p' $(ECO_BUILD)/reports/9_final_SS.txt >> $@

.PHONY: eco-route-timing
eco-route-timing: runs/tmu_$(ECO_NAME)/route_timing.txt
