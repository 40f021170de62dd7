ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tb/unit/detector
BUILD := $(ROOT)/build/detector
# RTL_ROOT names another tree that holds rtl/, for a copy of the design under test
RTL_ROOT := $(ROOT)
RTL := $(RTL_ROOT)/rtl/pucch_pkg.sv $(RTL_ROOT)/rtl/common/ebr_primitive.sv $(RTL_ROOT)/rtl/common/ebr_registered_ram.sv \
       $(RTL_ROOT)/rtl/common/dsp_multiply.sv \
       $(RTL_ROOT)/rtl/detector/detector_pkg.sv $(RTL_ROOT)/rtl/detector/detector_weight.sv $(RTL_ROOT)/rtl/detector.sv
# the multiplier primitive comes from the installed yosys as a black box
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SEED ?= 1
FREQ ?= 100
CASE := $(BUILD)/case-$(SEED)
SIM := $(BUILD)/obj/tb_detector

.PHONY: all ref test icarus regress lint mutants model ooc clean

all: ref test icarus

ref:
	python3 -m pytest -q -p no:cacheprovider $(HERE)/test_ref.py

test: lint $(SIM)
	python3 $(HERE)/cases.py $(CASE) --seed $(SEED)
	$(SIM) +case=$(CASE) > $(CASE)/simulation.log || (tail -20 $(CASE)/simulation.log; exit 1)
	python3 $(HERE)/check.py $(CASE)

icarus: lint
	mkdir -p $(BUILD)/icarus
	python3 $(HERE)/cases.py $(CASE)-icarus --seed $(SEED)
	iverilog -g2012 -o $(BUILD)/icarus/tb_detector.vvp $(RTL) $(HERE)/tb_detector.sv 2> $(BUILD)/icarus/iverilog.log \
	  || (cat $(BUILD)/icarus/iverilog.log; exit 1)
	vvp -n $(BUILD)/icarus/tb_detector.vvp +case=$(CASE)-icarus > $(CASE)-icarus/simulation.log \
	  || (tail -20 $(CASE)-icarus/simulation.log; exit 1)
	python3 $(HERE)/check.py $(CASE)-icarus

regress:
	for seed in 1 2 3 4 5 6 7 8 9 10; do $(MAKE) --no-print-directory test SEED=$$seed || exit 1; done

lint:
	verilator --lint-only -Wall $(HERE)/lint.vlt $(RTL) --top-module detector
	yosys -q -p "read_slang --empty-blackboxes -v $(CELLS_BB) $(RTL) --top detector"

$(SIM): $(RTL) $(HERE)/tb_detector.sv $(HERE)/lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing -Wall -Wno-PROCASSINIT -Wno-INITIALDLY -j 8 \
	  --Mdir $(BUILD)/obj -o tb_detector $(HERE)/lint.vlt $(RTL) $(HERE)/tb_detector.sv \
	  --top-module tb_detector > $(BUILD)/verilator.log 2>&1 || (cat $(BUILD)/verilator.log; exit 1)

mutants: $(SIM)
	python3 $(HERE)/mutants.py $(BUILD)/mutants --rtl $(RTL_ROOT)

model:
	python3 $(HERE)/compare_model.py --seeds 1 2 3 4 5

ooc:
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang --empty-blackboxes -v $(CELLS_BB) $(RTL) --top detector; \
	  synth_ecp5 -top detector -json $(BUILD)/ooc/detector.json; tee -q -o $(BUILD)/ooc/stat.txt stat"
	bash $(ROOT)/flow/nextpnr.sh --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --freq $(FREQ) --json $(BUILD)/ooc/detector.json --report $(BUILD)/ooc/report.json -l $(BUILD)/ooc/nextpnr.log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/case-* $(BUILD)/mutants
