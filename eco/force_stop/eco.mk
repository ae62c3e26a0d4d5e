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
	$(call flow_stamp,$(ECO_BUILD)/sources.hash $(ECO_DESIGN) $(TMU_SYNTH_BLOCKS) flow/tmu/config.mk flow/sdc/tmu_func.sdc)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth > $(ECO_BUILD)/1_synth.log 2>&1
	cp $(ECO_BUILD)/orfs/results/asap7/tmu/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/orfs/reports/asap7/tmu/base/synth_stat.txt $(ECO_BUILD)/1_synth_stat.txt
	$(FLOW_PYTHON) flow/scripts/cell_count.py $(ECO_BUILD)/1_synth_stat.txt tmu | tee $(ECO_BUILD)/1_synth_cells.txt

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_BUILD)/sources.done
eco-synth: $(ECO_BUILD)/1_synth.v
