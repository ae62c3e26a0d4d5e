NETLIST_BUILD := build/netlist
NETLIST_THREADS ?= 2
LEVEL ?= tmu_slice

# scan flush: SCAN_NETLIST and SLICE_SCAN_NETLIST name netlists; otherwise
# they are written from the newest stage database of the level. The chain
# tables are the stitch stage's unless SCAN_CHAINS and SLICE_SCAN_CHAINS
# name others, and NETLIST_OUT names a folder other than build/netlist/LEVEL.
SCAN_NETLIST ?=
SLICE_SCAN_NETLIST ?=
SCAN_CHAINS ?=
SLICE_SCAN_CHAINS ?=
NETLIST_OUT ?=

# reset: the synthesised netlists unless others are named
RESET_NETLIST ?=
SLICE_RESET_NETLIST ?=

.PHONY: scan-flush reset-x netlist-selftest

$(NETLIST_BUILD)/cells.v: tb/netlist/cell_models.tcl
	mkdir -p $(dir $@)
	NETLIST_CELLS=$@ yosys -q -c $< > $(NETLIST_BUILD)/cells.log 2>&1

scan-flush: $(NETLIST_BUILD)/cells.v
	@SCAN_NETLIST=$(SCAN_NETLIST) SLICE_SCAN_NETLIST=$(SLICE_SCAN_NETLIST) NETLIST_THREADS=$(NETLIST_THREADS) \
	  SCAN_CHAINS=$(SCAN_CHAINS) SLICE_SCAN_CHAINS=$(SLICE_SCAN_CHAINS) NETLIST_OUT=$(NETLIST_OUT) \
	  tb/netlist/scan_flush.sh $(LEVEL)

reset-x: $(NETLIST_BUILD)/cells.v
	@RESET_NETLIST=$(RESET_NETLIST) SLICE_RESET_NETLIST=$(SLICE_RESET_NETLIST) NETLIST_OUT=$(NETLIST_OUT) \
	  tb/netlist/reset_x.sh $(LEVEL)

# both must fail on the slice with a fault planted (tests/cases/netlist)
netlist-selftest: $(NETLIST_BUILD)/cells.v
	@NETLIST_THREADS=$(NETLIST_THREADS) tb/netlist/selftest.sh
