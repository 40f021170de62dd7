ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tb/unit/engine
BUILD := $(ROOT)/build/engine
RTL := $(ROOT)/rtl/pucch_pkg.sv $(ROOT)/rtl/common/dsp_multiply.sv \
       $(ROOT)/rtl/engine/engine_block_ram.sv $(ROOT)/rtl/engine/engine_lut_ram.sv \
       $(ROOT)/rtl/engine/engine_hazard_check.sv $(ROOT)/rtl/accumulator_bank.sv $(ROOT)/rtl/correlation_engine.sv
BENCH := $(HERE)/engine_pair.sv $(HERE)/tb_engine.sv
SIM := $(BUILD)/obj/Vtb_engine
# the multiplier primitive comes from the installed yosys as a black box
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SEED ?= 1
SEEDS ?= 1 2 3 4 5
FREQ ?= 100

.PHONY: all test lint mutants ooc clean

all: test

test: lint $(SIM)
	$(HERE)/run.sh $(SIM) $(BUILD) $(SEED)

lint:
	verilator --lint-only -Wall $(HERE)/lint.vlt $(RTL) --top-module correlation_engine
	verilator --lint-only -Wall $(HERE)/lint.vlt $(RTL) --top-module accumulator_bank
	yosys -q -p "read_slang --empty-blackboxes -v $(CELLS_BB) $(RTL) --top correlation_engine --top accumulator_bank"

$(SIM): $(RTL) $(BENCH) $(HERE)/main.cpp $(HERE)/lint.vlt
	mkdir -p $(BUILD)
	verilator --cc --exe --build --timing -j 8 -Wall --Mdir $(BUILD)/obj -o Vtb_engine \
	  $(HERE)/lint.vlt $(RTL) $(BENCH) $(HERE)/main.cpp --top-module tb_engine \
	  > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; exit 1)

mutants:
	python3 $(HERE)/mutants.py

ooc:
	$(HERE)/ooc.sh $(BUILD)/ooc $(FREQ) $(SEEDS)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases $(BUILD)/model $(BUILD)/mutants $(BUILD)/ooc
