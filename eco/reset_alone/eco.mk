# Release 1.2: the counts and thresholds through a reset of one domain, as
# an ECO on release 1.1's top database. The RTL and bench of 1.0 and the
# patches of 1.1 stay as they are; this ECO's patches apply after them.
RESET_ECO_NAME := reset_alone
RESET_ECO_DIR := eco/$(RESET_ECO_NAME)
RESET_ECO_BUILD := $(FLOW_BUILD)/eco/$(RESET_ECO_NAME)
RESET_ECO_DESIGN := designs/tmu_$(RESET_ECO_NAME).json
RESET_ECO_BASE := $(FLOW_BUILD)/eco/force_stop
RESET_ECO_PATCHES := eco/force_stop/rtl.patch $(RESET_ECO_DIR)/rtl.patch
RESET_ECO_TB_PATCHES := eco/force_stop/tb.patch $(wildcard $(RESET_ECO_DIR)/tb.patch)

# patched sources
$(RESET_ECO_BUILD)/sources.hash: FORCE
	$(call flow_stamp,$(sort $(wildcard rtl/*.sv)) tb/tmu_tb.sv tb/tmu_tb_pkg.sv $(RESET_ECO_PATCHES) $(RESET_ECO_TB_PATCHES))

$(RESET_ECO_BUILD)/sources.done: $(RESET_ECO_BUILD)/sources.hash
	rm -rf $(RESET_ECO_BUILD)/rtl $(RESET_ECO_BUILD)/tb
	mkdir -p $(RESET_ECO_BUILD)/tb
	cp -r rtl $(RESET_ECO_BUILD)/rtl
	cp tb/tmu_tb.sv tb/tmu_tb_pkg.sv $(RESET_ECO_BUILD)/tb/
	for patch in $(RESET_ECO_PATCHES) $(RESET_ECO_TB_PATCHES); do \
	  patch -s -p1 -d $(RESET_ECO_BUILD) < $$patch || exit 1; \
	done
	touch $@

# the patched top resynthesised with the 1.0 settings
RESET_ECO_ORFS := $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tmu/config.mk WORK_HOME=$(CURDIR)/$(RESET_ECO_BUILD)/orfs \
  TMU_DESIGN=$(CURDIR)/$(RESET_ECO_DESIGN)

$(RESET_ECO_BUILD)/1_synth.hash: $(RESET_ECO_BUILD)/sources.done FORCE
	$(call flow_stamp,$(sort $(wildcard rtl/*.sv)) $(RESET_ECO_PATCHES) $(RESET_ECO_DESIGN) $(TMU_SYNTH_BLOCKS) \
	  flow/tmu/config.mk flow/sdc/tmu_func.sdc)

$(RESET_ECO_BUILD)/1_synth.v: $(RESET_ECO_BUILD)/1_synth.hash
	$(RESET_ECO_ORFS) clean_synth
	$(RESET_ECO_ORFS) synth > $(RESET_ECO_BUILD)/1_synth.log 2>&1
	cp $(RESET_ECO_BUILD)/orfs/results/asap7/tmu/base/1_2_yosys.v $@
	cp $(RESET_ECO_BUILD)/orfs/reports/asap7/tmu/base/synth_stat.txt $(RESET_ECO_BUILD)/1_synth_stat.txt
	$(FLOW_PYTHON) flow/scripts/cell_count.py $(RESET_ECO_BUILD)/1_synth_stat.txt tmu | tee $(RESET_ECO_BUILD)/1_synth_cells.txt

# the changed cones between release 1.1's synthesis and this one
$(RESET_ECO_BUILD)/patch.json: $(RESET_ECO_BASE)/1_synth.v $(RESET_ECO_BUILD)/1_synth.v $(RESET_ECO_DIR)/cones.py $(ECO_MACRO_LIBS)
	$(FLOW_PYTHON) $(RESET_ECO_DIR)/cones.py $(FLOW_HOME)/platforms/asap7 $(RESET_ECO_BASE)/1_synth.v $(RESET_ECO_BUILD)/1_synth.v \
	  "$(ECO_MACRO_LIBS)" $@.new $(RESET_ECO_BUILD)/cones.txt
	mv $@.new $@

.PHONY: reset-eco-sources reset-eco-synth reset-eco-patch
reset-eco-sources: $(RESET_ECO_BUILD)/sources.done
reset-eco-synth: $(RESET_ECO_BUILD)/1_synth.v
reset-eco-patch: $(RESET_ECO_BUILD)/patch.json

# CI: the patched design's bench, coverage and mutants, and sign-off's
# early run on the patched synthesis
.PHONY: reset-eco-function reset-eco-early-synth reset-eco-flat-early-synth
reset-eco-function: $(RESET_ECO_BUILD)/sources.done
	$(SIGNOFF) run signoff/tmu_$(RESET_ECO_NAME).toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(FLOW_BUILD)/signoff/reset_eco_function

reset-eco-early-synth: $(RESET_ECO_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/tmu_$(RESET_ECO_NAME).toml --early $< --out $(RESET_ECO_BUILD)/signoff_early_synth -j $(JOBS)

reset-eco-flat-early-synth: $(RESET_ECO_BUILD)/flat/1_synth.v
	$(SIGNOFF) run signoff/tmu_flat_$(RESET_ECO_NAME).toml --early $< --out $(RESET_ECO_BUILD)/signoff_flat_early_synth -j $(JOBS)

# release 1.1's RTL with this release's bench, on which the new parts of
# the reset run fail (runs/tmu_reset_alone/tests_before_after.txt)
RESET_ECO_BEFORE := $(RESET_ECO_BUILD)/before

.PHONY: reset-eco-before-sources
reset-eco-before-sources: $(RESET_ECO_BEFORE)/sources.done

$(RESET_ECO_BEFORE)/sources.done: $(RESET_ECO_BUILD)/sources.hash
	rm -rf $(RESET_ECO_BEFORE)
	mkdir -p $(RESET_ECO_BEFORE)/tb
	cp -r rtl $(RESET_ECO_BEFORE)/rtl
	cp tb/tmu_tb.sv tb/tmu_tb_pkg.sv $(RESET_ECO_BEFORE)/tb/
	for patch in eco/force_stop/rtl.patch $(RESET_ECO_TB_PATCHES); do \
	  patch -s -p1 -d $(RESET_ECO_BEFORE) < $$patch || exit 1; \
	done
	touch $@

# the ECO on release 1.1's final top database, its extraction, GDS and reports
RESET_ECO_START = $(RESET_ECO_BASE)/9_final
RESET_ECO_STAGE = FLOW_LEVEL=tmu FLOW_LEVEL_BUILD=$(RESET_ECO_BUILD) $(FLOW_OPENROAD)

$(RESET_ECO_BUILD)/8_eco.hash: $(RESET_ECO_BUILD)/patch.json $(RESET_ECO_START).odb $(RESET_ECO_START)_cuts.spef FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(RESET_ECO_BASE)/chains.txt $(tmu_BACKEND) $(RESET_ECO_DIR)/eco.tcl \
	  eco/force_stop/wires.py flow/scripts/eco.tcl)

$(RESET_ECO_BUILD)/8_eco.odb: $(RESET_ECO_BUILD)/8_eco.hash
	ECO_START=$(RESET_ECO_START).odb ECO_START_SPEF=$(RESET_ECO_START)_cuts.spef ECO_PATCH=$(RESET_ECO_BUILD)/patch.json \
	ECO_CHAINS_IN=$(RESET_ECO_BASE)/chains.txt ECO_PYTHON=$(FLOW_PYTHON) ECO_DIR=eco/force_stop \
	  $(RESET_ECO_STAGE) $(RESET_ECO_DIR)/eco.tcl > $(RESET_ECO_BUILD)/8_eco.log 2>&1

RESET_ECO_STAGES = 8_eco 9_final

$(foreach stage,$(RESET_ECO_STAGES),$(RESET_ECO_BUILD)/$(stage)_cuts.spef): $(RESET_ECO_BUILD)/%_cuts.spef: \
  $(RESET_ECO_BUILD)/%.odb flow/scripts/extract_cuts.tcl flow/scripts/cuts.tcl
	FLOW_EXTRACT_STAGE=$* $(RESET_ECO_STAGE) flow/scripts/extract_cuts.tcl > $(RESET_ECO_BUILD)/$*_cuts.log 2>&1

define reset_eco_reports
$(RESET_ECO_BUILD)/reports/$(1)_SS.txt $(RESET_ECO_BUILD)/reports/$(1)_FF.txt: $(RESET_ECO_BUILD)/reports/$(1)_%.txt: \
  $(RESET_ECO_BUILD)/$(1)_cuts.spef flow/scripts/report_extracted.tcl
	FLOW_REPORT_STAGE=$(1) FLOW_CORNER=$$* $(RESET_ECO_STAGE) flow/scripts/report_extracted.tcl \
	  > $(RESET_ECO_BUILD)/$(1)_report_$$*.log 2>&1
endef
$(foreach stage,$(RESET_ECO_STAGES),$(eval $(call reset_eco_reports,$(stage))))

$(foreach stage,$(RESET_ECO_STAGES),$(RESET_ECO_BUILD)/$(stage).gds): $(RESET_ECO_BUILD)/%.gds: $(RESET_ECO_BUILD)/%.odb \
  $(FLOW_BUILD)/tmu_slice/6_final.gds
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RESET_ECO_BUILD)/klayout.lyt --lef-files $(PLATFORM_LEFS) $(TMU_MACROS) --reference-dir $(RESET_ECO_BUILD)
	GDS_ALLOW_EMPTY='droop_sensor|fakeregfile.*|fakeram.*' klayout -zz -rd design_name=tmu \
	  -rd in_def=$(RESET_ECO_BUILD)/$*.def -rd in_files="$(PLATFORM_GDS) $(FLOW_BUILD)/tmu_slice/6_final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(RESET_ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RESET_ECO_BUILD)/$*_gds.log 2>&1

# setup back at release 1.1's figure by Vt swaps on the routed ECO, with
# 1.1's script; 9_final is release 1.2's top
$(RESET_ECO_BUILD)/9_final.hash: $(RESET_ECO_BUILD)/8_eco.odb $(RESET_ECO_BUILD)/8_eco_cuts.spef FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(tmu_BACKEND) flow/tmu/finish_settings.tcl eco/force_stop/setup.tcl)

$(RESET_ECO_BUILD)/9_final.odb: $(RESET_ECO_BUILD)/9_final.hash
	$(RESET_ECO_STAGE) eco/force_stop/setup.tcl > $(RESET_ECO_BUILD)/9_final.log 2>&1

$(RESET_ECO_BUILD)/9_final.def $(RESET_ECO_BUILD)/9_final.v $(RESET_ECO_BUILD)/chains.txt: $(RESET_ECO_BUILD)/9_final.odb

.PHONY: reset-eco-layout reset-eco-report
reset-eco-layout: $(RESET_ECO_BUILD)/9_final.gds $(RESET_ECO_BUILD)/9_final_cuts.spef
reset-eco-report: $(foreach stage,$(RESET_ECO_STAGES),$(RESET_ECO_BUILD)/reports/$(stage)_SS.txt \
  $(RESET_ECO_BUILD)/reports/$(stage)_FF.txt)

# the worst setup path at SS, then the worst hold path at FF and at SS, of
# the release's top on its own extraction
runs/tmu_$(RESET_ECO_NAME)/route_timing.txt: $(RESET_ECO_BUILD)/reports/9_final_SS.txt $(RESET_ECO_BUILD)/reports/9_final_FF.txt
	mkdir -p $(dir $@)
	sed -n '1,/slack (/p' $(RESET_ECO_BUILD)/reports/9_final_timing.txt > $@
	sed -n '1,/slack (/p' $(RESET_ECO_BUILD)/reports/9_final_FF.txt >> $@
	sed -n '1,/slack (/p' $(RESET_ECO_BUILD)/reports/9_final_SS.txt >> $@

.PHONY: reset-eco-route-timing
reset-eco-route-timing: runs/tmu_$(RESET_ECO_NAME)/route_timing.txt
