# the flat block: the routed top and four copies of the routed slice read
# as one layout; TMU_FLAT_STAGE=5_dpl merges the placed levels instead
TMU_FLAT_STAGE ?= 6_final
# the top's database of that stage: its last ECO once routed
TMU_FLAT_TOP_STAGE = $(if $(filter 6_final,$(TMU_FLAT_STAGE)),$(tmu_FINAL),$(TMU_FLAT_STAGE))
TMU_FLAT_BUILD = $(FLOW_BUILD)/tmu_flat
TMU_FLAT_OPENROAD = FLOW_LEVEL=tmu_flat FLOW_LEVEL_BUILD=$(TMU_FLAT_BUILD) openroad -no_init -no_splash -exit -threads 4
TMU_FLAT_PYTHON = openroad -python -no_init -no_splash -exit
TMU_FLAT_MODES = func shift
TMU_FLAT_CORNERS = SS FF

# both levels' netlists; the top's names the slice, which the slice's defines
$(TMU_FLAT_BUILD)/1_synth.v: $(FLOW_BUILD)/tmu/1_synth.v $(FLOW_BUILD)/tmu_slice/1_synth.v
	mkdir -p $(dir $@)
	cat $^ > $@

$(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE).hash: $(FLOW_BUILD)/tmu/$(TMU_FLAT_TOP_STAGE).odb $(FLOW_BUILD)/tmu_slice/$(TMU_FLAT_STAGE).odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) flow/scripts/flat_merge.py)

$(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE).odb: $(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE).hash
	FLAT_TOP_DB=$(FLOW_BUILD)/tmu/$(TMU_FLAT_TOP_STAGE).odb FLAT_SLICE_DB=$(FLOW_BUILD)/tmu_slice/$(TMU_FLAT_STAGE).odb \
	FLAT_MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef FLAT_OUTPUT_DB=$@ \
	  $(TMU_FLAT_PYTHON) flow/scripts/flat_merge.py > $(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE)_merge.log 2>&1

# the top's GDS with the slice's layout in its four places
$(TMU_FLAT_BUILD)/6_final.gds: $(FLOW_BUILD)/tmu/$(tmu_FINAL).gds $(FLOW_BUILD)/tmu_slice/6_final.gds flow/tmu_flat/gds.py
	mkdir -p $(dir $@)
	klayout -zz -rd top_gds=$(FLOW_BUILD)/tmu/$(tmu_FINAL).gds -rd slice_gds=$(FLOW_BUILD)/tmu_slice/6_final.gds \
	  -rd slice_name=tmu_slice -rd output_gds=$@ -r flow/tmu_flat/gds.py > $(TMU_FLAT_BUILD)/6_final_gds.log 2>&1

# parasitics of the merged routed block; a placed one is timed on estimates
$(TMU_FLAT_BUILD)/6_final.spef: $(TMU_FLAT_BUILD)/6_final.odb flow/tmu_flat/extract.tcl flow/scripts/cuts.tcl
	FLAT_DATABASE=$< FLAT_SPEF=$@ $(TMU_FLAT_OPENROAD) flow/tmu_flat/extract.tcl > $(TMU_FLAT_BUILD)/6_final_extract.log 2>&1

TMU_FLAT_SPEF = $(if $(filter 6_final,$(TMU_FLAT_STAGE)),$(TMU_FLAT_BUILD)/6_final.spef)

# flat timing, one session a mode and corner: setup at SS, hold at SS and FF;
# every session runs, and the target fails if any of them failed
.PHONY: tmu_flat-merge tmu_flat-gds tmu_flat-timing tmu_flat-signoff tmu_flat-early
tmu_flat-merge: $(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE).odb $(TMU_FLAT_BUILD)/1_synth.v
tmu_flat-gds: $(TMU_FLAT_BUILD)/6_final.gds

tmu_flat-timing: $(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE).odb $(TMU_FLAT_SPEF) flow/tmu_flat/timing.tcl
	mkdir -p $(TMU_FLAT_BUILD)/timing runs/tmu_flat
	rm -f $(TMU_FLAT_BUILD)/timing/$(TMU_FLAT_STAGE)_* runs/tmu_flat/$(TMU_FLAT_STAGE)_timing.txt
	status=0; \
	for mode in $(TMU_FLAT_MODES); do \
	  for corner in $(TMU_FLAT_CORNERS); do \
	    report=$(TMU_FLAT_BUILD)/timing/$(TMU_FLAT_STAGE)_$${mode}_$$corner; \
	    FLAT_DATABASE=$(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE).odb FLAT_SPEF=$(TMU_FLAT_SPEF) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_REPORT=$$report.txt $(TMU_FLAT_OPENROAD) flow/tmu_flat/timing.tcl > $$report.log 2>&1 || status=1; \
	    cat $$report.txt.summary >> runs/tmu_flat/$(TMU_FLAT_STAGE)_timing.txt || status=1; \
	  done; \
	done; \
	cat runs/tmu_flat/$(TMU_FLAT_STAGE)_timing.txt; \
	exit $$status

# skew and insertion delay across both levels, one session a corner
runs/tmu_flat/clock_tree.txt: $(TMU_FLAT_BUILD)/6_final.odb $(TMU_FLAT_BUILD)/6_final.spef flow/tmu_flat/clock.tcl
	mkdir -p $(TMU_FLAT_BUILD)/timing runs/tmu_flat
	for corner in $(TMU_FLAT_CORNERS); do \
	  FLAT_DATABASE=$< FLAT_SPEF=$(TMU_FLAT_BUILD)/6_final.spef FLAT_CORNER=$$corner \
	  FLAT_REPORT=$(TMU_FLAT_BUILD)/timing/clock_$$corner.txt $(TMU_FLAT_OPENROAD) flow/tmu_flat/clock.tcl \
	    > $(TMU_FLAT_BUILD)/timing/clock_$$corner.log 2>&1 || exit 1; \
	done
	cat $(foreach corner,$(TMU_FLAT_CORNERS),$(TMU_FLAT_BUILD)/timing/clock_$(corner).txt) > $@

.PHONY: tmu_flat-clock
tmu_flat-clock: runs/tmu_flat/clock_tree.txt

# the DEF of a flat block's final database; $(1) its build folder
define tmu_flat_def
$(1)/6_final_def.hash: $(1)/6_final.odb FORCE
	$$(call flow_stamp,$(1)/6_final.odb flow/scripts/write_def.tcl)

$(1)/6_final.def: $(1)/6_final_def.hash
	FLOW_LEVEL=tmu_flat FLOW_LEVEL_BUILD=$(1) FLOW_DEF_STAGE=6_final $(FLOW_OPENROAD) flow/scripts/write_def.tcl \
	  > $(1)/6_final_def.log 2>&1
endef

# a flat layout picture; $(1) the picture, $(2) the block's build folder,
# $(3) the options of flow/scripts/picture.py
TMU_FLAT_MACRO_LEFS = views/droop_sensor.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
define tmu_flat_picture
$(2)/$(basename $(notdir $(1)))_picture.hash: $(2)/6_final.def FORCE
	$$(call flow_stamp,$(2)/6_final.def flow/scripts/picture.py flow/tmu_flat.mk $(TMU_FLAT_MACRO_LEFS))

$(1): $(2)/$(basename $(notdir $(1)))_picture.hash
	mkdir -p $$(dir $$@)
	klayout -zz -rd def_file=$(2)/6_final.def -rd macro_lefs="$(TMU_FLAT_MACRO_LEFS)" -rd routes=1 $(3) \
	  -rd image_file=$$@ -rd width=1600 -rd height=820 -r flow/scripts/picture.py \
	  > $(2)/$(basename $(notdir $(1)))_picture.log 2>&1
endef

# The routed picture draws the cells, M2 to M4 and the straps of M5 to M7.
# Fill and taps cover every row, and the straps cover the banks, so the
# cells picture leaves out both and shows the banks, the reorder-buffer
# macros, the sensor and the density of the cells.
TMU_FLAT_CELLS_PICTURE = -rd top_layer=M4 -rd fill=0
$(eval $(call tmu_flat_def,$(TMU_FLAT_BUILD)))
$(eval $(call tmu_flat_picture,runs/tmu_flat/route.png,$(TMU_FLAT_BUILD),))
$(eval $(call tmu_flat_picture,runs/tmu_flat/cells.png,$(TMU_FLAT_BUILD),$(TMU_FLAT_CELLS_PICTURE)))

.PHONY: tmu_flat-picture tmu_flat-cells-picture
tmu_flat-picture: runs/tmu_flat/route.png
tmu_flat-cells-picture: runs/tmu_flat/cells.png

# sign-off's early checks on the merged database, and the whole run; drc
# stays out while the rest does not pass
TMU_FLAT_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

tmu_flat-early: $(TMU_FLAT_BUILD)/$(TMU_FLAT_STAGE).odb
	signoff run signoff/tmu_flat.toml --early $< --out $(FLOW_BUILD)/signoff/tmu_flat.early -j 4

tmu_flat-signoff: $(TMU_FLAT_BUILD)/6_final.odb $(TMU_FLAT_BUILD)/6_final.gds $(TMU_FLAT_BUILD)/1_synth.v
	signoff run signoff/tmu_flat.toml --out $(FLOW_BUILD)/signoff/tmu_flat -j 4 $(if $(TMU_FLAT_DRC),,--only $(TMU_FLAT_CHECKS))

# load and slew at the slice inputs as the top alone and the flat block
# read them, at SS; they agree within 10% when the slice's views are true
TMU_BOUNDARY = $(TMU_FLAT_BUILD)/boundary
.PHONY: check-boundary
check-boundary: $(FLOW_BUILD)/tmu/$(tmu_FINAL).odb $(FLOW_BUILD)/tmu/$(tmu_FINAL)_cuts.spef \
  $(TMU_FLAT_BUILD)/6_final.odb $(TMU_FLAT_BUILD)/6_final.spef flow/tmu_flat/boundary.tcl checks/boundary_loads.py
	mkdir -p $(TMU_BOUNDARY) runs/tmu_flat
	BOUNDARY_DATABASE=$(FLOW_BUILD)/tmu/$(tmu_FINAL).odb BOUNDARY_SPEF=$(FLOW_BUILD)/tmu/$(tmu_FINAL)_cuts.spef \
	BOUNDARY_CORNER=SS BOUNDARY_OUTPUT=$(TMU_BOUNDARY)/top.tsv FLOW_LEVEL=tmu FLOW_LEVEL_BUILD=$(FLOW_BUILD)/tmu \
	  $(FLOW_OPENROAD) flow/tmu_flat/boundary.tcl > $(TMU_BOUNDARY)/top.log 2>&1
	BOUNDARY_TOP=$(TMU_BOUNDARY)/top.tsv BOUNDARY_DATABASE=$(TMU_FLAT_BUILD)/6_final.odb BOUNDARY_SPEF=$(TMU_FLAT_BUILD)/6_final.spef \
	BOUNDARY_CORNER=SS BOUNDARY_OUTPUT=$(TMU_BOUNDARY)/flat.tsv \
	  $(TMU_FLAT_OPENROAD) flow/tmu_flat/boundary.tcl > $(TMU_BOUNDARY)/flat.log 2>&1
	set -o pipefail; python3 checks/boundary_loads.py $(TMU_BOUNDARY)/top.tsv $(TMU_BOUNDARY)/flat.tsv \
	  | tee runs/tmu_flat/boundary_loads.txt
