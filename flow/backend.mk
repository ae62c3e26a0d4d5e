BACKEND_SCRIPTS = flow/scripts/backend.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# stages after detailed placement; $(1) level, $(2) macro LEFs, $(3) macro
# GDS, $(4) cells with no GDS of their own (a pattern)
define backend_level
$(1)_BACKEND = $$($(1)_COMMON) $(BACKEND_SCRIPTS) flow/$(1)/backend_settings.tcl \
  $(if $(wildcard flow/$(1)/clock_tree.tcl),flow/$(1)/clock_tree.tcl flow/scripts/clock_balance.tcl)

$(FLOW_BUILD)/$(1)/5_1_stitch.hash: $(FLOW_BUILD)/$(1)/5_dpl.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_BACKEND) flow/scripts/scan_stitch.tcl)

$(FLOW_BUILD)/$(1)/5_1_stitch.odb: $(FLOW_BUILD)/$(1)/5_1_stitch.hash
	$$($(1)_STAGE) flow/scripts/scan_stitch.tcl > $(FLOW_BUILD)/$(1)/5_1_stitch.log 2>&1

$(FLOW_BUILD)/$(1)/5_2_cts.hash: $(FLOW_BUILD)/$(1)/5_1_stitch.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_BACKEND) flow/scripts/clock_tree.tcl)

$(FLOW_BUILD)/$(1)/5_2_cts.odb: $(FLOW_BUILD)/$(1)/5_2_cts.hash
	$$($(1)_STAGE) flow/scripts/clock_tree.tcl > $(FLOW_BUILD)/$(1)/5_2_cts.log 2>&1

$(FLOW_BUILD)/$(1)/5_3_grt.hash: $(FLOW_BUILD)/$(1)/5_2_cts.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_BACKEND) flow/scripts/global_route.tcl)

$(FLOW_BUILD)/$(1)/5_3_grt.odb: $(FLOW_BUILD)/$(1)/5_3_grt.hash
	QT_QPA_PLATFORM=offscreen $$(subst -no_init,-gui -no_init,$$($(1)_STAGE)) flow/scripts/global_route.tcl \
	  > $(FLOW_BUILD)/$(1)/5_3_grt.log 2>&1

$(FLOW_BUILD)/$(1)/5_4_route.hash: $(FLOW_BUILD)/$(1)/5_3_grt.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_BACKEND) flow/scripts/detail_route.tcl)

$(FLOW_BUILD)/$(1)/5_4_route.odb: $(FLOW_BUILD)/$(1)/5_4_route.hash
	$$($(1)_STAGE) flow/scripts/detail_route.tcl > $(FLOW_BUILD)/$(1)/5_4_route.log 2>&1

# filler, the final database, its DEF and netlist
$(FLOW_BUILD)/$(1)/6_final.hash: $(FLOW_BUILD)/$(1)/5_4_route.odb FORCE
	$$(call flow_stamp,$$< $$($(1)_BACKEND) flow/scripts/finish.tcl flow/scripts/eco.tcl flow/scripts/port_buffers.tcl \
	  $$(wildcard flow/$(1)/finish_settings.tcl))

$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_final.hash
	$$($(1)_STAGE) flow/scripts/finish.tcl > $(FLOW_BUILD)/$(1)/6_final.log 2>&1

# the layout streamed with the cells' and macros' GDS; the klayout
# technology finds its LEFs from the DEF's folder
$(FLOW_BUILD)/$(1)/6_final.gds $(FLOW_BUILD)/$(1)/7_eco.gds: $(FLOW_BUILD)/$(1)/%.gds: $(FLOW_BUILD)/$(1)/%.odb $(3)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/$(1)/klayout.lyt --lef-files $(PLATFORM_LEFS) $(2) \
	  --reference-dir $(FLOW_BUILD)/$(1)
	GDS_ALLOW_EMPTY='$(4)' klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/$$*.def \
	  -rd in_files="$(PLATFORM_GDS) $(3)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/$$*_gds.log 2>&1

# skew and insertion delay of the tree
$(FLOW_BUILD)/$(1)/reports/5_2_cts_clock.txt: $(FLOW_BUILD)/$(1)/5_2_cts.odb flow/scripts/report_clock.tcl
	FLOW_CLOCK_STAGE=5_2_cts $$($(1)_STAGE) flow/scripts/report_clock.tcl > $(FLOW_BUILD)/$(1)/5_2_cts_clock.log 2>&1

# the same on the level's final routed database, its extracted routes
$(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_clock.txt: $(FLOW_BUILD)/$(1)/$($(1)_FINAL).odb flow/scripts/report_clock.tcl
	FLOW_CLOCK_STAGE=$($(1)_FINAL) $$($(1)_STAGE) flow/scripts/report_clock.tcl > $(FLOW_BUILD)/$(1)/$($(1)_FINAL)_clock.log 2>&1

runs/$(1)/route_clock_tree.txt: $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_clock.txt
	mkdir -p $$(dir $$@)
	echo "make $(1)-route-clock-report at commit $$$$(git rev-parse --short HEAD): the final routed database ($($(1)_FINAL)), extracted routes" > $$@
	cat $$< >> $$@

# run excerpts: the tree, the congestion map and the routed timing
runs/$(1)/clock_tree.txt: $(FLOW_BUILD)/$(1)/reports/5_2_cts_clock.txt
	mkdir -p $$(dir $$@)
	cp $$< $$@

runs/$(1)/congestion.png runs/$(1)/congestion.txt &: $(FLOW_BUILD)/$(1)/5_3_grt.odb flow/scripts/congestion.py
	mkdir -p $$(dir $$@)
	$(FLOW_PYTHON) flow/scripts/congestion.py $(FLOW_BUILD)/$(1)/reports/5_3_grt_congestion.csv \
	  runs/$(1)/congestion.png runs/$(1)/congestion.txt

# the final database extracted as sign-off extracts it, in a session of
# its own, for the level's reports and timing views
$(FLOW_BUILD)/$(1)/$($(1)_FINAL)_cuts.spef: $(FLOW_BUILD)/$(1)/$($(1)_FINAL).odb flow/scripts/extract_cuts.tcl flow/scripts/cuts.tcl
	FLOW_EXTRACT_STAGE=$($(1)_FINAL) $$($(1)_STAGE) flow/scripts/extract_cuts.tcl > $(FLOW_BUILD)/$(1)/$($(1)_FINAL)_cuts.log 2>&1

# the final database's timing on that extraction, one corner a session
$(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_SS.txt $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_FF.txt: \
  $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_%.txt: $(FLOW_BUILD)/$(1)/$($(1)_FINAL)_cuts.spef flow/scripts/report_extracted.tcl
	FLOW_REPORT_STAGE=$($(1)_FINAL) FLOW_CORNER=$$* $$($(1)_STAGE) flow/scripts/report_extracted.tcl \
	  > $(FLOW_BUILD)/$(1)/$($(1)_FINAL)_report_$$*.log 2>&1

# the worst setup path at SS, then the worst hold path at FF and at SS
runs/$(1)/route_timing.txt: $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_SS.txt $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_FF.txt
	mkdir -p $$(dir $$@)
	sed -n '1,/slack (/p' $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_timing.txt > $$@
	sed -n '1,/slack (/p' $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_FF.txt >> $$@
	sed -n '1,/slack (/p' $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_SS.txt >> $$@

# the routed layout picture: cells, signal layers M2 to M4 and the straps
runs/$(1)/route.png: $(FLOW_BUILD)/$(1)/$($(1)_FINAL).odb flow/scripts/picture.py
	mkdir -p $$(dir $$@)
	FLOW_LEVEL=$(1) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) FLOW_DEF_STAGE=$($(1)_FINAL) $(FLOW_OPENROAD) flow/scripts/write_def.tcl \
	  > $(FLOW_BUILD)/$(1)/$($(1)_FINAL)_def.log 2>&1
	klayout -zz -rd def_file=$(FLOW_BUILD)/$(1)/$($(1)_FINAL).def -rd macro_lefs="$(2)" -rd routes=1 -rd image_file=$$@ \
	  -rd width=1600 -rd height=$(5) -r flow/scripts/picture.py > $(FLOW_BUILD)/$(1)/route_picture.log 2>&1

.PHONY: $(1)-stitch $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-clock-report $(1)-route-clock-report $(1)-backend-runs $(1)-layout $(1)-final-report
$(1)-stitch: $(FLOW_BUILD)/$(1)/5_1_stitch.odb
$(1)-cts: $(FLOW_BUILD)/$(1)/5_2_cts.odb
$(1)-grt: $(FLOW_BUILD)/$(1)/5_3_grt.odb
$(1)-route: $(FLOW_BUILD)/$(1)/5_4_route.odb
$(1)-final: $(FLOW_BUILD)/$(1)/6_final.odb
$(1)-gds: $(FLOW_BUILD)/$(1)/6_final.gds
$(1)-layout: $(FLOW_BUILD)/$(1)/$($(1)_FINAL).gds
$(1)-final-report: $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_SS.txt $(FLOW_BUILD)/$(1)/reports/$($(1)_FINAL)_FF.txt
$(1)-clock-report: $(FLOW_BUILD)/$(1)/reports/5_2_cts_clock.txt
$(1)-route-clock-report: runs/$(1)/route_clock_tree.txt
$(1)-backend-runs: runs/$(1)/clock_tree.txt runs/$(1)/route_clock_tree.txt runs/$(1)/congestion.png runs/$(1)/route_timing.txt runs/$(1)/route.png
endef

# the top's last ECO on its final database, timed as sign-off extracts it
TMU_ECO_SCRIPTS = flow/scripts/final_eco.tcl flow/scripts/eco.tcl flow/scripts/cuts.tcl flow/scripts/extract_cuts.tcl \
  flow/tmu/finish_settings.tcl
$(FLOW_BUILD)/tmu/7_eco.hash: $(FLOW_BUILD)/tmu/6_final.odb FORCE
	$(call flow_stamp,$< $(tmu_BACKEND) $(TMU_ECO_SCRIPTS))

$(FLOW_BUILD)/tmu/6_final_cuts.spef: $(FLOW_BUILD)/tmu/7_eco.hash
	FLOW_EXTRACT_STAGE=6_final $(tmu_STAGE) flow/scripts/extract_cuts.tcl > $(FLOW_BUILD)/tmu/6_final_cuts.log 2>&1

$(FLOW_BUILD)/tmu/7_eco.odb: $(FLOW_BUILD)/tmu/7_eco.hash $(FLOW_BUILD)/tmu/6_final_cuts.spef
	$(tmu_STAGE) flow/scripts/final_eco.tcl > $(FLOW_BUILD)/tmu/7_eco.log 2>&1

.PHONY: tmu-eco
tmu-eco: $(FLOW_BUILD)/tmu/7_eco.odb

# the banks have no GDS of their own
$(eval $(call backend_level,tmu_slice,$(TMU_SLICE_MACROS),,fakeram.*,600))

# the top: the slices' GDS; the sensor and the reorder-buffer macros have none,
# and the banks inside the slices' GDS are empty cells
$(eval $(call backend_level,tmu,$(TMU_MACROS),$(FLOW_BUILD)/tmu_slice/6_final.gds,droop_sensor|fakeregfile.*|fakeram.*,820))
