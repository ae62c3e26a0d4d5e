FLOW_BUILD := build
FLOW_THREADS ?= 8
FLOW_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# the platform overwrites DONT_USE_CELLS, so it goes on the command line;
# DFFHQx4 has no scan twin, so synthesis must keep to DFFHQN
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SCRIPTS = flow/scripts/open.tcl flow/scripts/report.tcl

# content stamp: the file changes only when the hashes of its inputs change,
# so a stage reruns on new content and never on a new date alone
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# each level's final routed database; the top's is its last ECO (make
# tmu-eco, 7_eco), which times hold at FF as sign-off does
tmu_slice_FINAL := 6_final
tmu_FINAL := 7_eco

# one level's stages; $(1) level, $(2) synthesis inputs, $(3) floorplan
# inputs, $(4) macro LEFs and $(5) height of the layout picture
define flow_level
$(1)_COMMON := $(FLOW_SCRIPTS) flow/$(1)/settings.tcl flow/sdc/$(1)_func.sdc
$(1)_ORFS := $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs TMU_DESIGN=$(abspath $(TMU_DESIGN))
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_STAGE = FLOW_LEVEL=$(1) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) $(FLOW_OPENROAD)

$(FLOW_BUILD)/$(1)/1_synth.hash: FORCE
	$$(call flow_stamp,$(2) flow/$(1)/config.mk flow/sdc/$(1)_func.sdc)

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.hash
	$$($(1)_ORFS) clean_synth
	$$($(1)_ORFS) synth > $(FLOW_BUILD)/$(1)/1_synth.log 2>&1
	cp $$($(1)_RESULTS)/1_2_yosys.v $$@
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/1_synth_stat.txt
	$(FLOW_PYTHON) flow/scripts/cell_count.py $(FLOW_BUILD)/$(1)/1_synth_stat.txt $(1) | tee $(FLOW_BUILD)/$(1)/1_synth_cells.txt

$(FLOW_BUILD)/$(1)/2_floorplan.hash: $(FLOW_BUILD)/$(1)/1_synth.v FORCE
	$$(call flow_stamp,$$< $$($(1)_COMMON) flow/scripts/floorplan.tcl flow/scripts/taps.tcl $(3))

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_floorplan.hash
	$$($(1)_STAGE) flow/scripts/floorplan.tcl > $(FLOW_BUILD)/$(1)/2_floorplan.log 2>&1

$(FLOW_BUILD)/$(1)/3_scan.hash: $(FLOW_BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_COMMON) flow/scripts/scan_swap.tcl)

$(FLOW_BUILD)/$(1)/3_scan.odb: $(FLOW_BUILD)/$(1)/3_scan.hash
	$$($(1)_STAGE) flow/scripts/scan_swap.tcl > $(FLOW_BUILD)/$(1)/3_scan.log 2>&1

$(FLOW_BUILD)/$(1)/4_gpl.hash: $(FLOW_BUILD)/$(1)/3_scan.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_COMMON) flow/scripts/global_place.tcl)

$(FLOW_BUILD)/$(1)/4_gpl.odb: $(FLOW_BUILD)/$(1)/4_gpl.hash
	$$($(1)_STAGE) flow/scripts/global_place.tcl > $(FLOW_BUILD)/$(1)/4_gpl.log 2>&1

$(FLOW_BUILD)/$(1)/5_dpl.hash: $(FLOW_BUILD)/$(1)/4_gpl.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_COMMON) flow/scripts/detail_place.tcl flow/scripts/port_buffers.tcl)

$(FLOW_BUILD)/$(1)/5_dpl.odb: $(FLOW_BUILD)/$(1)/5_dpl.hash
	$$($(1)_STAGE) flow/scripts/detail_place.tcl > $(FLOW_BUILD)/$(1)/5_dpl.log 2>&1

# run excerpts: the placed timing and a layout picture
runs/$(1)/place_timing.txt: $(FLOW_BUILD)/$(1)/5_dpl.odb
	mkdir -p $$(dir $$@)
	cp $(FLOW_BUILD)/$(1)/reports/5_dpl_timing.txt $$@

runs/$(1)/place.png: $(FLOW_BUILD)/$(1)/5_dpl.odb flow/scripts/picture.py
	mkdir -p $$(dir $$@)
	FLOW_LEVEL=$(1) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) FLOW_DEF_STAGE=5_dpl $(FLOW_OPENROAD) flow/scripts/write_def.tcl \
	  > $(FLOW_BUILD)/$(1)/5_dpl_def.log 2>&1
	klayout -zz -rd def_file=$(FLOW_BUILD)/$(1)/5_dpl.def -rd macro_lefs="$(4)" -rd image_file=$$@ \
	  -rd width=1600 -rd height=$(5) -r flow/scripts/picture.py > $(FLOW_BUILD)/$(1)/picture.log 2>&1

runs/$(1)/floorplan.png: $(FLOW_BUILD)/$(1)/2_floorplan.odb flow/scripts/picture.py
	mkdir -p $$(dir $$@)
	FLOW_LEVEL=$(1) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) FLOW_DEF_STAGE=2_floorplan $(FLOW_OPENROAD) flow/scripts/write_def.tcl \
	  > $(FLOW_BUILD)/$(1)/2_floorplan_def.log 2>&1
	klayout -zz -rd def_file=$(FLOW_BUILD)/$(1)/2_floorplan.def -rd macro_lefs="$(4)" -rd image_file=$$@ \
	  -rd width=1600 -rd height=$(5) -r flow/scripts/picture.py > $(FLOW_BUILD)/$(1)/floorplan_picture.log 2>&1

# sign-off's early checks on the placed database
$(1)-early: $(FLOW_BUILD)/$(1)/5_dpl.odb
	signoff run signoff/$(1).toml --early $$< --out $(FLOW_BUILD)/$(1)/signoff_early -j $(FLOW_THREADS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-gpl $(1)-place $(1)-runs $(1)-early
$(1)-synth: $(FLOW_BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-scan: $(FLOW_BUILD)/$(1)/3_scan.odb
$(1)-gpl: $(FLOW_BUILD)/$(1)/4_gpl.odb
$(1)-place: $(FLOW_BUILD)/$(1)/5_dpl.odb
$(1)-runs: runs/$(1)/place_timing.txt runs/$(1)/place.png runs/$(1)/floorplan.png
endef

# the slice
TMU_SLICE_RTL = designs/tmu_slice.json $(shell $(FLOW_PYTHON) flow/scripts/design_files.py designs/tmu_slice.json)
TMU_SLICE_MACROS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
$(eval $(call flow_level,tmu_slice,$(TMU_SLICE_RTL),flow/tmu_slice/floorplan.tcl flow/tmu_slice/pdn.tcl flow/tmu_slice/pins.tcl,$(TMU_SLICE_MACROS),600))

# the slice's abstract and timing models for the top, one corner a session;
# views of a stage with a clock tree keep its arcs, and views of the routed
# slice read its extraction, so that each input's capacitance holds its wire
TMU_SLICE_VIEW_STAGE ?= 6_final
TMU_SLICE_VIEW_CLOCK_TREE ?= 1
TMU_SLICE_VIEWS = $(addprefix $(FLOW_BUILD)/tmu_slice/views/,tmu_slice.lef tmu_slice_ss.lib tmu_slice_tt.lib tmu_slice_ff.lib)
TMU_SLICE_VIEW_SPEF = $(if $(filter 6_final,$(TMU_SLICE_VIEW_STAGE)),$(FLOW_BUILD)/tmu_slice/6_final_cuts.spef)

$(FLOW_BUILD)/tmu_slice/views.hash: $(FLOW_BUILD)/tmu_slice/$(TMU_SLICE_VIEW_STAGE).odb $(TMU_SLICE_VIEW_SPEF) FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(tmu_slice_COMMON) flow/scripts/write_views.tcl)

$(TMU_SLICE_VIEWS) &: $(FLOW_BUILD)/tmu_slice/views.hash
	for corner in SS TT FF; do \
	  FLOW_CORNER=$$corner FLOW_VIEW_STAGE=$(TMU_SLICE_VIEW_STAGE) $(if $(TMU_SLICE_VIEW_CLOCK_TREE),FLOW_VIEW_CLOCK_TREE=1) \
	  $(tmu_slice_STAGE) flow/scripts/write_views.tcl \
	    > $(FLOW_BUILD)/tmu_slice/views_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: tmu_slice-views
tmu_slice-views: $(TMU_SLICE_VIEWS)

# The top reads the released copy of these views in views/tmu_slice/, so
# that it starts without waiting for the slice's rebuild (80 minutes on 10
# threads); make check-slice-views holds the copy equal to a rebuilt
# slice's, and make signoff runs it
TMU_SLICE_RELEASED = $(addprefix views/tmu_slice/,$(notdir $(TMU_SLICE_VIEWS)))

.PHONY: tmu_slice-release-views check-slice-views
tmu_slice-release-views: $(TMU_SLICE_VIEWS) flow/scripts/release_views.py
	$(FLOW_PYTHON) flow/scripts/release_views.py write $(FLOW_BUILD)/tmu_slice/views views/tmu_slice

check-slice-views: $(TMU_SLICE_VIEWS) flow/scripts/release_views.py
	$(FLOW_PYTHON) flow/scripts/release_views.py compare $(FLOW_BUILD)/tmu_slice/views views/tmu_slice

# the top's side of the slice ports, from which the slice's budgets follow
runs/tmu/slice_ports.txt: $(FLOW_BUILD)/tmu/5_dpl.odb flow/scripts/report_slice_ports.tcl
	mkdir -p $(dir $@)
	$(tmu_STAGE) flow/scripts/report_slice_ports.tcl > $(FLOW_BUILD)/tmu/slice_ports.log 2>&1
	cp $(FLOW_BUILD)/tmu/reports/slice_ports.txt $@

# the top, with the slices as hardened blocks
TMU_DESIGN ?= designs/tmu.json
TMU_RTL = $(TMU_DESIGN) $(shell $(FLOW_PYTHON) flow/scripts/design_files.py $(TMU_DESIGN))
TMU_BLOCKS = $(TMU_SLICE_RELEASED) views/droop_sensor.lef $(wildcard views/droop_sensor_*.lib)
TMU_MACROS = views/tmu_slice/tmu_slice.lef views/droop_sensor.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
# synthesis takes only the slice's ports from its views, and those are the
# ports of rtl/tmu_slice.sv, so new slice timing reruns the floorplan on
TMU_SYNTH_BLOCKS = views/droop_sensor.lef $(wildcard views/droop_sensor_*.lib)
$(eval $(call flow_level,tmu,$(TMU_RTL) $(TMU_SYNTH_BLOCKS),$(TMU_BLOCKS) flow/tmu/floorplan.tcl flow/tmu/pdn.tcl flow/tmu/pins.tcl,$(TMU_MACROS),820))

-include flow/tmu_flat.mk

-include flow/backend.mk

# worst setup and hold path of a level's sign-off run, both modes, SS and
# FF; the header names the run and its commit
WORST_PATHS_HEADER ?= signoff run signoff/$(LEVEL).toml --out $(FLOW_BUILD)/signoff/$(LEVEL), at commit $(shell git rev-parse --short HEAD)
.PHONY: worst-paths
worst-paths:
	mkdir -p runs/$(LEVEL)
	$(FLOW_PYTHON) flow/scripts/worst_paths.py $(FLOW_BUILD)/signoff/$(LEVEL) "$(WORST_PATHS_HEADER)" > runs/$(LEVEL)/worst_paths.txt.new
	mv runs/$(LEVEL)/worst_paths.txt.new runs/$(LEVEL)/worst_paths.txt
