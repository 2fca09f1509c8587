ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/parser

PKG := $(ROOT)/rtl/gw_pkg.sv
LIB := $(ROOT)/rtl/lib/gw_fifo.sv $(ROOT)/rtl/lib/gw_ram_sdp.sv
RTL := $(wildcard $(ROOT)/rtl/parser/*.sv)
TB := $(CURDIR)/tb_gw_parser.sv
SOURCES := $(PKG) $(LIB) $(RTL)

FREQ := 107
SEED := 1

# slot table 15, frame buffers 2, carry 28
BLOCK_RAMS := 45

# a check listed as parser_unit.<name> in tests/listed_misses.txt may fail
LISTED := $(shell sed -n 's/^parser_unit\.\([a-z0-9_]*\) .*/+listed_miss=\1/p' $(ROOT)/tests/listed_misses.txt)

VERILATOR_FLAGS := --binary --timing -j 8 -O2 --timescale 1ns/1ps -Wno-WIDTH -Wno-fatal

.PHONY: sim lint sim-verilator crosscheck sim-icarus sim-cells ooc faults clean

sim: lint sim-verilator crosscheck sim-icarus sim-cells

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM --top-module gw_parser $(SOURCES)

sim-verilator:
	mkdir -p $(BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator/obj -o tb_gw_parser \
	  --top-module tb_gw_parser $(SOURCES) $(TB)
	cd $(BUILD)/verilator && ./obj/tb_gw_parser +dump=frames.txt +stream=stream.txt $(LISTED) > sim.log 2>&1; tail -6 sim.log
	grep -q '^PASS' $(BUILD)/verilator/sim.log

# every frame of the testbench against the reference model's classifier and
# carry rule
crosscheck: sim-verilator
	python3 $(CURDIR)/crosscheck.py $(BUILD)/verilator/frames.txt $(BUILD)/verilator/stream.txt

# the log is written unbuffered so that a crash still leaves it readable
sim-icarus:
	mkdir -p $(BUILD)/icarus
	rm -f $(BUILD)/icarus/tb.vvp
	iverilog -g2012 -o $(BUILD)/icarus/tb.vvp -s tb_gw_parser $(SOURCES) $(TB) 2>&1 | \
	  grep -v 'constant selects' || true
	test -f $(BUILD)/icarus/tb.vvp
	cd $(BUILD)/icarus && stdbuf -o0 vvp -n tb.vvp $(LISTED) > sim.log 2>&1; tail -6 sim.log
	grep -q '^PASS' $(BUILD)/icarus/sim.log

# the same with the DP16KD cells that synthesis gets, on their simulation model
sim-cells:
	mkdir -p $(BUILD)/cells
	verilator $(VERILATOR_FLAGS) -DSYNTHESIS --Mdir $(BUILD)/cells/obj -o tb_gw_parser \
	  --top-module tb_gw_parser $(ROOT)/tb/models/ecp5_dp16kd.sv $(SOURCES) $(TB)
	cd $(BUILD)/cells && ./obj/tb_gw_parser $(LISTED) > sim.log 2>&1; tail -6 sim.log
	grep -q '^PASS' $(BUILD)/cells/sim.log

ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && yosys -q -l synth.log -p "read_slang -D SYNTHESIS $(ROOT)/flow/ecp5_blackbox.sv $(SOURCES) \
	  --top gw_parser; synth_ecp5 -top gw_parser -json gw_parser.json; tee -q -o stat.txt stat"
	grep -E 'LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD' $(BUILD)/ooc/stat.txt
	test "$$(awk '$$2 == "DP16KD" {print $$1}' $(BUILD)/ooc/stat.txt)" = $(BLOCK_RAMS)
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json gw_parser.json --freq $(FREQ) --seed $(SEED) --report report.json --log pnr.log > pnr.out 2>&1
	grep -E 'TRELLIS_COMB|TRELLIS_RAMW|DP16KD:|Max frequency' $(BUILD)/ooc/pnr.log | tail -5

# each line of faults.txt plants one fault in a copy of the sources, and the
# testbench must fail on every one
faults:
	@set -e; while read name file expr; do \
	  dir=$(BUILD)/faults/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(RTL) $$dir/rtl/; sed -i "$$expr" $$dir/rtl/$$file; \
	  if cmp -s $(ROOT)/rtl/parser/$$file $$dir/rtl/$$file; then echo "$$name: not planted"; exit 1; fi; \
	  verilator $(VERILATOR_FLAGS) --Mdir $$dir/obj -o tb --top-module tb_gw_parser \
	    $(PKG) $(LIB) $$dir/rtl/*.sv $(TB) > $$dir/build.log 2>&1; \
	  (cd $$dir && ./obj/tb $(LISTED) > sim.log 2>&1 || true); \
	  if grep -q '^PASS' $$dir/sim.log; then echo "$$name: not caught"; exit 1; fi; \
	  echo "$$name: caught, $$(grep -m1 -E 'ERROR|FAIL' $$dir/sim.log)"; \
	done < faults.txt

clean:
	rm -rf $(BUILD)
