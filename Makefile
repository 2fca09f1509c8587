SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build
PYTHON ?= python3
SEED ?= 1
SEEDS ?= 1 2 3 4
JOBS ?= 4
DEVICE := --85k --package CABGA554 --speed 8
STAGE := $(PYTHON) tools/stage.py --stamps $(BUILD)/stamps
PNR_DIR ?= $(BUILD)/pnr
FLOORPLAN ?=

RTL := rtl/gw_pkg.sv \
  $(sort $(wildcard rtl/lib/*.sv)) \
  $(sort $(wildcard rtl/mac/*.sv rtl/parser/*.sv rtl/scan/*.sv rtl/router/*.sv)) \
  $(sort $(wildcard rtl/chain/*.sv rtl/verdict/*.sv rtl/host/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
PRIMITIVE_MODELS := tb/models/ecp5_prims.sv
LPF := constraints/gw_top.lpf

.PHONY: ci lint pins-check stamp-check test-model sim synth pack pnr pnr-seeds bit model ooc release clean

include tests/faults/faults.mk
include flow/release.mk
include flow/reset.mk
include flow/hold.mk
include flow/full.mk
include flow/report.mk

# continuous integration
ci: pins-check stamp-check lint test-model reset-units sim synth pack faults

pins-check:
	$(PYTHON) tools/pinplan.py --lpf $(BUILD)/pins/gw_top.lpf --table $(BUILD)/pins/pin_table.rst
	diff -u $(LPF) $(BUILD)/pins/gw_top.lpf
	diff -u doc/pin_table.rst $(BUILD)/pins/pin_table.rst

$(BUILD)/pins:
	mkdir -p $@

pins-check: | $(BUILD)/pins

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-MULTITOP --timing --top-module gw_top flow/lint.vlt \
	  $(PRIMITIVE_MODELS) $(RTL) 2>&1 | tee $(BUILD)/lint.log

stamp-check:
	$(PYTHON) tools/stamp_check.py --all-faults
	$(PYTHON) tools/queue_model.py check

test-model:
	PYTHONPATH=model $(PYTHON) -m gwmodel.selfcheck --work $(BUILD)/selfcheck
	PYTHONPATH=model $(PYTHON) -m pytest -q tests/model tests/tb

sim:
	$(PYTHON) tb/run_scenarios.py --simulator verilator --set ci --build $(BUILD)/sim

# synthesis and packing
synth:
	mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.tcl flow/ecp5_blackbox.sv \
	  --outputs $(BUILD)/synth/gw_top.json \
	  --command "SYNTH_OUT=$(BUILD)/synth SYNTH_SOURCES='$(RTL)' yosys -l $(BUILD)/synth/yosys.log -c flow/synth.tcl > /dev/null"
	$(PYTHON) tools/report.py synth $(BUILD)/synth

pack: synth
	mkdir -p $(BUILD)/pack
	$(STAGE) pack --inputs $(BUILD)/synth/gw_top.json $(LPF) \
	  --outputs $(BUILD)/pack/report.json \
	  --command "nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/gw_top.json --lpf $(LPF) --pack-only \
	     --report $(BUILD)/pack/report.json -l $(BUILD)/pack/nextpnr.log > /dev/null 2>&1"
	$(PYTHON) tools/report.py pack $(BUILD)/pack

# full place and route, outside ci; the record is written even when timing fails
pnr: synth
	mkdir -p $(PNR_DIR)/seed$(SEED)
	status=0; nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/gw_top.json --lpf $(LPF) --seed $(SEED) \
	  --placer static --router router2 $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	  --textcfg $(PNR_DIR)/seed$(SEED)/gw_top.config --write $(PNR_DIR)/seed$(SEED)/routed.json \
	  --sdf $(PNR_DIR)/seed$(SEED)/routed.sdf \
	  --placed-svg $(PNR_DIR)/seed$(SEED)/placed.svg \
	  --report $(PNR_DIR)/seed$(SEED)/report.json --detailed-timing-report \
	  -l $(PNR_DIR)/seed$(SEED)/nextpnr.log > $(PNR_DIR)/seed$(SEED)/nextpnr.out 2>&1 || status=$$?; \
	  echo $$status > $(PNR_DIR)/seed$(SEED)/exit_code
	if [ -s $(PNR_DIR)/seed$(SEED)/routed.json ]; then \
	  $(PYTHON) tools/placement_png.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/seed$(SEED)/placement.png; \
	else \
	  $(PYTHON) tools/placement_png.py --svg $(PNR_DIR)/seed$(SEED)/placed.svg $(PNR_DIR)/seed$(SEED)/placement.png; \
	fi
	$(PYTHON) tools/report.py pnr $(PNR_DIR)/seed$(SEED)

# each seed leaves its verdict, and the seed report fails unless the committed
# seed and one of the others meet every clock and hold
pnr-seeds: synth
	mkdir -p $(PNR_DIR)
	pids=""; for seed in $(SEEDS); do \
	  rm -f $(PNR_DIR)/seed$$seed/verdict; \
	  $(MAKE) --no-print-directory pnr SEED=$$seed > $(PNR_DIR)/seed$$seed.out 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	echo "pnr-seeds: $$failed of $(words $(SEEDS)) runs ended with an error or a missed target"
	$(PYTHON) tools/report.py seeds $(PNR_DIR) $(SEED) $(SEEDS)

bit: pnr
	ecppack --compress $(PNR_DIR)/seed$(SEED)/gw_top.config --bit $(PNR_DIR)/seed$(SEED)/gw_top.bit

# protocol models, outside ci
model:
	model/murphi/run_model.sh messages $(BUILD)/murphi
	model/murphi/run_model.sh pipeline $(BUILD)/murphi
	model/murphi/run_model.sh overflow $(BUILD)/murphi

release: ci faults-release model coverage gate-smoke four-state hold-check-selftest report-selftest full-runs pnr-seeds bit

clean:
	rm -rf $(BUILD)/*
