ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/router_verdict/router
RTL := $(ROOT)/rtl/gw_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ROOT)/rtl/router/*.sv))
BENCH := $(CURDIR)/tb_router.sv
SEEDS ?= 1 2 3
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: sim sim-verilator sim-icarus ooc faults fifo-equiv

sim: sim-verilator sim-icarus

sim-verilator:
	mkdir -p $(OUT)
	verilator $(VERILATOR_FLAGS) --top-module tb_router -Mdir $(OUT)/verilator $(RTL) $(BENCH) > $(OUT)/verilator_build.log
	for seed in $(SEEDS); do \
	  $(OUT)/verilator/Vtb_router +seed=$$seed > $(OUT)/verilator_$$seed.log; \
	  grep '^PASS' $(OUT)/verilator_$$seed.log || { grep -E 'ERROR|FAIL' $(OUT)/verilator_$$seed.log | head -n 20; exit 1; }; \
	done

# Icarus reports unsupported select sensitivity on stderr, which is harmless here
sim-icarus:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb_router.vvp $(RTL) $(BENCH) 2> $(OUT)/icarus_build.log
	vvp -n $(OUT)/tb_router.vvp +seed=1 > $(OUT)/icarus.log
	grep '^PASS' $(OUT)/icarus.log || { grep -E 'ERROR|FAIL' $(OUT)/icarus.log | head -n 20; exit 1; }

ooc:
	mkdir -p $(OUT)
	yosys -q -l $(OUT)/synth.log -p "read_slang $(RTL) --top gw_router; synth_ecp5 -top gw_router -json $(OUT)/gw_router.json; tee -o $(OUT)/synth_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
	  --json $(OUT)/gw_router.json --pre-pack $(CURDIR)/ooc_clocks.py \
	  --report $(OUT)/pnr_report.json -l $(OUT)/pnr.log
	grep -E "TRELLIS_COMB|TRELLIS_RAMW|DP16KD:" $(OUT)/pnr.log
	grep "Max frequency" $(OUT)/pnr.log | tail -n 2

faults:
	python3 $(ROOT)/tb/unit/router/faults.py router $(OUT)/faults

# gw_router_fifo proven equal to gw_async_fifo at 4 and 8 entries
fifo-equiv:
	mkdir -p $(OUT)
	sby -f -d $(OUT)/fifo_four $(CURDIR)/fifo_equiv.sby four > $(OUT)/fifo_four.log
	sby -f -d $(OUT)/fifo_eight $(CURDIR)/fifo_equiv.sby eight > $(OUT)/fifo_eight.log
	grep -h "DONE (PASS" $(OUT)/fifo_four.log $(OUT)/fifo_eight.log
