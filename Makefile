SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
TOP := pucch_top
LPF := constraints/pucch_top.lpf
STAGE := $(PYTHON) flow/stage.py
SYNTH_DIR := $(BUILD)/top/synth
NETLIST := $(SYNTH_DIR)/$(TOP).json
# the committed seed and three others: 11 met every clock with the most
# slack of the seeds routed with the empty environment, and 1, 2 and 5 are
# the three lowest of the others that routed (runs/pnr-environment-2026-12-23.md)
SEED ?= 11
SEEDS ?= $(SEED) 1 2 5
SYNTH_OPTS ?= -nowidelut
export SYNTH_OPTS
UNITS := common ecp5 engine link sequencer detector host capture management flash
OOC_UNITS := engine link sequencer detector capture host flash management
MUTANT_UNITS := flash management capture detector engine
CLOCKS := --clock dp_clk=75 --clock eth_clk=125 \
  --clock eth_rx_clock=125 --clock mem_clk=100 \
  $(foreach k,0 1 2 3,--clock chain[$(k)].receiver.link_clk=125)
# the eight clocks that the RTL puts on global buffers
GLOBALS := --global dp_clk --global eth_clk --global mem_clk --global eth_rx_clock \
  $(foreach k,0 1 2 3,--global chain[$(k)].receiver.link_clk)

.PHONY: ci test lint model-test unit $(addprefix unit-,$(UNITS)) top synth pins paths \
  pnr pnr-netlist pnr-sdf pack packed flash-upgrade upgrade-seeds flash-image golden golden-role capture-full mutants $(addprefix mutants-,$(MUTANT_UNITS)) model stats full coverage netlist fourstate seeds release \
  ooc $(addprefix ooc-,$(OOC_UNITS)) sizes clean

# continuous integration: every check that fits the time of one landing
# JOBS stages at once beside the top-level cases, which take the other cores
ci:
	$(PYTHON) flow/ci.py $(if $(JOBS),--jobs $(JOBS))

test: ci

lint:
	mkdir -p $(BUILD)/lint
	set -o pipefail; verilator --lint-only -Wall --timescale 1ns/1ps rtl/lint.vlt -Isim/ecp5 \
	  sim/ecp5/*.sv -F rtl/files.f --top-module $(TOP) 2>&1 | tee $(BUILD)/lint/verilator.log
	$(STAGE) --stamp $(BUILD)/lint/slang.stamp --in-filelist rtl/files.f \
	  --out $(BUILD)/lint/slang.log --tool 'yosys -V' -- \
	  bash -c "yosys -q -l $(BUILD)/lint/slang.log -p 'read_slang --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v -F rtl/files.f --top $(TOP)'"

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model tests/flow

unit: $(addprefix unit-,$(UNITS))

unit-common unit-ecp5 unit-management unit-flash:
	bash tb/unit/$(subst unit-,,$@)/run.sh

unit-engine unit-link unit-detector unit-host unit-capture:
	$(MAKE) --no-print-directory -C tb/unit/$(subst unit-,,$@)

# The lint and the checker bench run beside the sequencer bench. Verilator
# drops its own -j under a job server, so the compile shares these eight jobs.
unit-sequencer:
	$(MAKE) --no-print-directory -j8 -C tb/unit/sequencer

top:
	$(PYTHON) tb/top/run.py $(if $(TOP_JOBS),--jobs $(TOP_JOBS))

# implementation

synth:
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) FILELIST=rtl/files.f OUT_DIR=$(SYNTH_DIR) \
	$(STAGE) --stamp $(BUILD)/top/synth.stamp --in flow/synth.tcl \
	  --in-filelist rtl/files.f --env TOP --env FILELIST --env OUT_DIR --env SYNTH_OPTS \
	  --tool 'yosys -V' --out $(NETLIST) --out $(SYNTH_DIR)/stat.json -- \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

# the pin check needs only the ports, so it reads an elaborated netlist
pins:
	mkdir -p $(BUILD)/top
	$(STAGE) --stamp $(BUILD)/top/ports.stamp --in-filelist rtl/files.f --tool 'yosys -V' \
	  --out $(BUILD)/top/ports.json -- \
	  yosys -q -p "read_slang --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v -F rtl/files.f --top $(TOP); hierarchy -top $(TOP); write_json $(BUILD)/top/ports.json"
	set -o pipefail; $(PYTHON) flow/check_pins.py --lpf $(LPF) --netlist $(BUILD)/top/ports.json | tee $(BUILD)/top/pins.txt

# TIMING=record places, routes and packs even where timing is not met, and
# the report lists the shortfall; TIMING=enforce is the release setting and
# fails on any unmet clock or hold violation. Both run nextpnr-ecp5 with the
# same arguments, without --timing-allow-fail, because nextpnr routed the
# same placement differently with that setting alone changed
# (runs/pnr-full-2026-12-22-enforced.md); flow/pnr.sh --allow-timing-fail
# only lets a recorded run whose one fault is a missed clock go on to its
# bitstream. Both route with timing-driven rip-up (TIMING_RIPUP=1): on the
# upgrade image of the short format it turned two routed seeds that missed
# dp_clk and the link clocks into seeds that meet every clock
# (runs/pnr-upgrade-2026-12-23-dsp.md).
TIMING ?= enforce
TIMING_RIPUP ?= 1
PNR_DIR = $(BUILD)/top/pnr-$(TIMING)-$(SEED)
PNR_FLAGS = $(if $(filter record,$(TIMING)),--allow-timing-fail,) $(if $(filter 1,$(TIMING_RIPUP)),--timing-ripup,)
REPORT_FLAGS = $(if $(filter record,$(TIMING)),--timing-recorded,)

pnr: synth pins
	$(MAKE) --no-print-directory pnr-netlist

# the seeds of make seeds share one synthesis, which runs before them, so
# that no two of them rerun it into the same netlist
# The SDF comes from a run that neither places nor routes, with allow-fail so
# that a recorded run that missed a clock gets one too. The I/O delay checks,
# the receive setting check and the hold report all run before any of them
# fails the target. pnr-sdf stops before them, so that make paths works on a
# run that fails them.
pnr-netlist: pnr-sdf
	set -o pipefail; status=0; \
	  $(PYTHON) flow/io_delays.py --sdf $(PNR_DIR)/routed.sdf --routed $(PNR_DIR)/routed.json \
	    --budget doc/pins.rst | tee $(PNR_DIR)/io_delays.md || status=1; \
	  $(PYTHON) flow/rx_setting.py --sdf $(PNR_DIR)/routed.sdf --budget doc/pins.rst \
	    --check rtl/rx_default_pkg.sv | tee $(PNR_DIR)/rx_setting.txt || status=1; \
	  $(PYTHON) flow/hold.py --sdf $(PNR_DIR)/routed.sdf --routed $(PNR_DIR)/routed.json $(GLOBALS) \
	    --summary $(PNR_DIR)/summary.txt | tee $(PNR_DIR)/hold.md || status=1; \
	  exit $$status

pnr-sdf:
	$(STAGE) --stamp $(PNR_DIR).stamp --in flow/pnr.sh --in flow/nextpnr.sh --in flow/route_settings.py \
	  --in flow/floorplan.py --in $(LPF) \
	  --in $(NETLIST) --tool 'nextpnr-ecp5 --version' --tool 'ecppack --version' \
	  --out $(PNR_DIR)/report.json --out $(PNR_DIR)/$(TOP).bit -- \
	  bash flow/pnr.sh --json $(NETLIST) --lpf $(LPF) --floorplan flow/floorplan.py \
	    --seed $(SEED) $(PNR_FLAGS) \
	    --out $(PNR_DIR) --bit $(PNR_DIR)/$(TOP).bit
	$(PYTHON) flow/report.py --report $(PNR_DIR)/report.json $(REPORT_FLAGS) \
	  --log $(PNR_DIR)/nextpnr.log --stat $(SYNTH_DIR)/stat.json --top $(TOP) \
	  $(CLOCKS) $(GLOBALS) --summary $(PNR_DIR)/summary.txt
	set -o pipefail; $(PYTHON) flow/cdc_check.py --routed $(PNR_DIR)/routed.json \
	  --report $(PNR_DIR)/report.json --spec doc/specification.rst --every-row | tee $(PNR_DIR)/cdc.txt
	$(PYTHON) flow/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png --legend \
	  --by unit --floorplan flow/floorplan.py > /dev/null
	$(PYTHON) flow/utilization.py $(PNR_DIR)/routed.json > $(PNR_DIR)/utilization.md
	$(STAGE) --stamp $(PNR_DIR)/sdf.stamp --in $(PNR_DIR)/routed.json --in $(LPF) --in flow/nextpnr.sh \
	  --tool 'nextpnr-ecp5 --version' --out $(PNR_DIR)/routed.sdf -- \
	  bash flow/nextpnr.sh -q --85k --package CABGA554 --speed 7 --json $(PNR_DIR)/routed.json \
	    --no-pack --no-place --no-route --lpf $(LPF) --timing-allow-fail \
	    --sdf $(PNR_DIR)/routed.sdf --log $(PNR_DIR)/sdf.log

# the worst paths of every clock grouped by unit, from the SDF of the routed run
paths: synth pins
	$(MAKE) --no-print-directory pnr-sdf
	$(PYTHON) flow/paths.py --sdf $(PNR_DIR)/routed.sdf --routed $(PNR_DIR)/routed.json \
	  --log $(PNR_DIR)/nextpnr.log --report $(PNR_DIR)/report.json $(CLOCKS) > $(PNR_DIR)/paths.md

pack: pnr
	test -s $(PNR_DIR)/$(TOP).bit

# continuous integration packs the design for the device without placing it
PACKED_DIR = $(BUILD)/top/packed

packed: synth pins
	$(STAGE) --stamp $(PACKED_DIR).stamp --in flow/pnr.sh --in flow/nextpnr.sh --in $(LPF) --in $(NETLIST) \
	  --tool 'nextpnr-ecp5 --version' --out $(PACKED_DIR)/report.json -- \
	  bash flow/pnr.sh --json $(NETLIST) --lpf $(LPF) --pack-only --out $(PACKED_DIR)
	$(PYTHON) flow/report.py --packed --report $(PACKED_DIR)/report.json \
	  --log $(PACKED_DIR)/nextpnr.log --stat $(SYNTH_DIR)/stat.json --top $(TOP) \
	  --summary $(PACKED_DIR)/summary.txt

# The release bar: the committed seed (the first of SEEDS) and at least one
# of the others pass every check of pnr-netlist. Every seed runs to its end,
# and each leaves its result in build/top/seed-N.result.
seeds:
	$(MAKE) --no-print-directory synth pins
	-$(MAKE) --no-print-directory -k -j4 $(addprefix seed-,$(SEEDS))
	@bash flow/release_bar.sh seeds seed $(BUILD)/top/seed- $(SEEDS)

seed-%:
	@rm -f $(BUILD)/top/seed-$*.result
	$(MAKE) --no-print-directory pnr-netlist SEED=$* && echo pass > $(BUILD)/top/seed-$*.result \
	  || { bash flow/seed_result.sh $(BUILD)/top/pnr-$(TIMING)-$* > $(BUILD)/top/seed-$*.result; exit 1; }

mutants:
	$(PYTHON) flow/mutants.py run

# the unit benches on their planted faults, each copy of which must fail
FLASH_MUTANT_WORKERS ?= 4
mutants-flash:
	FLASH_MUTANT_WORKERS=$(FLASH_MUTANT_WORKERS) $(PYTHON) tb/unit/flash/mutants.py $(BUILD)/flash-mutants

mutants-management:
	$(PYTHON) tb/unit/management/mutants.py $(BUILD)/management-mutants

mutants-capture mutants-detector mutants-engine:
	$(MAKE) --no-print-directory -C tb/unit/$(subst mutants-,,$@) mutants

# Release 1.0's golden image is what every unit boots first and is never
# rewritten, so the flash image takes it as built from the committed files of
# the release, by the release's own make pack on its committed seed.
RELEASE := f72dcee
GOLDEN_SEED := 11
GOLDEN_SHA256 := b537290769a97ac6e8b1a3510e9a8011dfa93a9c20f52a8646cdcb9da7ea43a9
GOLDEN_DIR := $(BUILD)/golden

golden:
	bash flow/golden.sh --commit $(RELEASE) --seed $(GOLDEN_SEED) --sha256 $(GOLDEN_SHA256) --out $(GOLDEN_DIR)

$(GOLDEN_DIR)/golden.config:
	$(MAKE) --no-print-directory golden

# the flash port's golden role against that of the release, by equivalence
golden-role:
	bash flow/golden_role.sh --release $(RELEASE) --out $(BUILD)/golden-role

# flash image: the release's golden image and the upgrade (IMAGE_ROLE 1) of
# the present sources, routed with timing enforced on UPGRADE_SEED; both are
# packed with their boot addresses into one file. Of 12 upgrade seeds of the
# present sources with the SDRAM controller's box, all routed and 7 pass
# every check, 25 with the most slack (0.233 ns) and 19 and 17 next; the
# others missed a clock by 0.06 ns or less
# (runs/pnr-upgrade-2026-12-25-sdram-box.md).
FLASH_DIR := $(BUILD)/top/flash
UPGRADE_SEED ?= 25
UPGRADE_SEEDS ?= $(UPGRADE_SEED) 19 17
UPGRADE_DIR = $(FLASH_DIR)/upgrade-$(UPGRADE_SEED)

flash-synth-%:
	mkdir -p $(FLASH_DIR)/synth-$*
	TOP=$(TOP) FILELIST=rtl/files.f OUT_DIR=$(FLASH_DIR)/synth-$* SYNTH_PARAMS="-G IMAGE_ROLE=$*" \
	$(STAGE) --stamp $(FLASH_DIR)/synth-$*.stamp --in flow/synth.tcl --in-filelist rtl/files.f \
	  --env TOP --env FILELIST --env OUT_DIR --env SYNTH_OPTS --env SYNTH_PARAMS --tool 'yosys -V' \
	  --out $(FLASH_DIR)/synth-$*/$(TOP).json -- \
	  yosys -q -l $(FLASH_DIR)/synth-$*/yosys.log -c flow/synth.tcl

# the upgrade goes through the same recipe and checks as the golden image
# (report, crossing check, placement picture, SDF, I/O delays and receive
# setting), with its own netlist and folder
flash-upgrade: flash-synth-1 pins
	$(MAKE) --no-print-directory pnr-netlist SYNTH_DIR=$(FLASH_DIR)/synth-1 PNR_DIR=$(UPGRADE_DIR) SEED=$(UPGRADE_SEED)

# The release bar for the upgrade image, as make seeds sets it for the
# golden role: the committed upgrade seed (the first of UPGRADE_SEEDS) and at
# least one of the others pass every check of flash-upgrade.
upgrade-seeds:
	$(MAKE) --no-print-directory flash-synth-1 pins
	-$(MAKE) --no-print-directory -k -j4 $(addprefix upgrade-seed-,$(UPGRADE_SEEDS))
	@bash flow/release_bar.sh upgrade-seeds 'upgrade seed' $(FLASH_DIR)/upgrade- $(UPGRADE_SEEDS)

upgrade-seed-%:
	@rm -f $(FLASH_DIR)/upgrade-$*.result
	$(MAKE) --no-print-directory flash-upgrade UPGRADE_SEED=$* && echo pass > $(FLASH_DIR)/upgrade-$*.result \
	  || { bash flow/seed_result.sh $(FLASH_DIR)/upgrade-$* > $(FLASH_DIR)/upgrade-$*.result; exit 1; }

# The golden configuration is packed again as make pack packs it and must
# give the release bitstream, so that a folder left by an earlier run is
# never taken for the release image.
flash-image: $(GOLDEN_DIR)/golden.config
	mkdir -p $(FLASH_DIR)
	ecppack --compress $(GOLDEN_DIR)/golden.config $(FLASH_DIR)/golden-check.bit
	echo "$(GOLDEN_SHA256)  $(FLASH_DIR)/golden-check.bit" | sha256sum --check --strict
	$(MAKE) --no-print-directory flash-upgrade
	bash flow/flash_image.sh --golden $(GOLDEN_DIR)/golden.config \
	  --upgrade $(UPGRADE_DIR)/pnr.config --out $(FLASH_DIR)/$(TOP)_flash.bin

# outside continuous integration

model:
	$(PYTHON) murphi/run.py $(BUILD)/murphi

stats:
	$(PYTHON) -m model.stats

full:
	$(PYTHON) tb/top/run.py top_full_nohop top_full_hop top_full_worst top_full_mixed top_full_dense

# 623 slots of two antennas at the full rate into the full-size memory model
capture-full:
	$(MAKE) --no-print-directory -C tb/unit/capture full

coverage:
	$(PYTHON) tb/top/run.py --coverage

netlist: synth
	$(PYTHON) tb/top/run.py --netlist

fourstate:
	$(PYTHON) tb/top/run.py --icarus

# every unit alone, each against a clock a third faster than its own; the
# units run side by side (nextpnr uses one core), each in its own folder,
# and every one runs to its end before the target fails
ooc:
	$(MAKE) --no-print-directory -k -j8 $(addprefix ooc-,$(OOC_UNITS))

ooc-engine ooc-sequencer ooc-detector ooc-capture ooc-host:
	$(MAKE) --no-print-directory -C tb/unit/$(subst ooc-,,$@) ooc

ooc-link:
	$(MAKE) --no-print-directory -C tb/unit/link timing

ooc-flash ooc-management:
	bash flow/ooc_$(subst ooc-,,$@).sh $(BUILD)/ooc/$(subst ooc-,,$@)

# Every unit synthesized alone at SIZE_BASE (release 1.0) and on the working
# tree: the detector and the sequencer may grow by a tenth in each figure,
# and any other unit that changes must be named in flow/unit_size_allow.txt
# with its reason.
SIZE_BASE ?= f72dcee

sizes:
	set -o pipefail; $(PYTHON) flow/unit_size.py --base $(SIZE_BASE) --allow flow/unit_size_allow.txt \
	  --out $(BUILD)/sizes | tee $(BUILD)/sizes.md

# every stage in turn, each with its result and time in build/release/summary.md
release:
	bash flow/release.sh

clean:
	rm -rf $(BUILD)/*
