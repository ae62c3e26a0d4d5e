# The released slice views are written with a BUFx2 driving cell on each data
# input (flow/sdc/tmu_slice_func.sdc), and write_timing_model adds that
# driver to the input's setup and hold arcs. This measures the difference,
# at SS and FF, one corner a session, into runs/tmu_slice/view_drivers.txt.
VIEW_DRIVERS_BUILD := $(FLOW_BUILD)/tmu_slice/view_drivers

$(VIEW_DRIVERS_BUILD)/%.lib: $(FLOW_BUILD)/tmu_slice/6_final.odb $(FLOW_BUILD)/tmu_slice/6_final_cuts.spef flow/view_drivers/write_model.tcl
	@mkdir -p $(dir $@)
	FLOW_CORNER=$(call upper,$*) VIEW_DRIVERS_MODEL=$@ $(tmu_slice_STAGE) flow/view_drivers/write_model.tcl > $(VIEW_DRIVERS_BUILD)/$*.log 2>&1

upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: tmu_slice-view-drivers
tmu_slice-view-drivers: $(VIEW_DRIVERS_BUILD)/ss.lib $(VIEW_DRIVERS_BUILD)/ff.lib flow/view_drivers/compare.py
	mkdir -p runs/tmu_slice
	{ $(FLOW_PYTHON) flow/view_drivers/compare.py views/tmu_slice/tmu_slice_ss.lib $(VIEW_DRIVERS_BUILD)/ss.lib SS && echo && \
	  $(FLOW_PYTHON) flow/view_drivers/compare.py views/tmu_slice/tmu_slice_ff.lib $(VIEW_DRIVERS_BUILD)/ff.lib FF; } > $(VIEW_DRIVERS_BUILD)/report.txt
	cp $(VIEW_DRIVERS_BUILD)/report.txt runs/tmu_slice/view_drivers.txt
	cat runs/tmu_slice/view_drivers.txt
