# local runs of the top-level bench; sign-off builds it from design.json with the kit's clock gate from Liberty

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/tb
PROGRAM := $(OUT)/obj/tmu_tb

PACKAGES := rtl/tmu_pkg.sv rtl/tmu_front_pkg.sv
# the sensor's black box gives way to its bench model
RTL := $(PACKAGES) $(filter-out $(PACKAGES) rtl/droop_sensor.sv,$(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv))))
STIMULUS := tb/droop_stim_pkg.sv
MODELS := views/droop_sensor_model.sv views/fakeram7_256x32_model.sv views/fakeregfile_64x64_model.sv tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH := tb/tmu_tb_pkg.sv tb/tmu_tb.sv

RUNS := workload latency alert peak interleave bankpattern fillorder alias hotspot reset ring random
TEST ?= $(RUNS)
SEED ?= 1

FLAGS := --binary --timing --timescale 1ns/1ps --top-module tmu_tb -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -O1 -j 4

.PHONY: all build run
all: run

build: $(PROGRAM)

$(PROGRAM): $(addprefix $(ROOT)/,$(STIMULUS) $(RTL) $(MODELS) $(BENCH))
	mkdir -p $(OUT)
	cd $(ROOT) && verilator $(FLAGS) --Mdir $(OUT)/obj -o tmu_tb $(STIMULUS) $(RTL) $(MODELS) $(BENCH) > $(OUT)/build.log 2>&1 \
		|| { grep -m 5 '^%Error' $(OUT)/build.log; exit 1; }

# every run from the root, as sign-off runs them; a run passes when its last line is BENCH PASS
run: $(PROGRAM)
	@cd $(ROOT) && failed=0; for name in $(TEST); do \
		log=$(OUT)/run.$$name.log; \
		/usr/bin/time -f %e -o $$log.seconds $(PROGRAM) +verilator+seed+1 +test=$$name +seed=$(SEED) +period_ns=1 > $$log 2>&1; \
		verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
		printf '%-12s %-40.40s %6ss  %s\n' $$name "$$verdict" "$$(cat $$log.seconds)" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log || failed=1; \
	done; exit $$failed
