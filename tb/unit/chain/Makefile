# chaining unit: make -f tb/unit/chain/Makefile sim | ooc | model | equal

CHAIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
CHAIN_BUILD := $(CHAIN_ROOT)/build/chain
CHAIN_RUN := python3 $(CHAIN_ROOT)/tb/unit/chain/run.py --build $(CHAIN_BUILD)/sim

CHAIN_RTL := $(CHAIN_ROOT)/rtl/gw_pkg.sv $(CHAIN_ROOT)/rtl/lib/gw_fifo.sv $(CHAIN_ROOT)/rtl/lib/gw_ram_sdp.sv \
  $(CHAIN_ROOT)/rtl/chain/gw_chain_index_queue.sv $(CHAIN_ROOT)/rtl/chain/gw_chain_equal.sv \
  $(CHAIN_ROOT)/rtl/chain/gw_chain_table.sv \
  $(CHAIN_ROOT)/rtl/chain/gw_chain_gap_ram.sv \
  $(CHAIN_ROOT)/rtl/chain/gw_chain_gap.sv $(CHAIN_ROOT)/rtl/chain/gw_sram_port.sv \
  $(CHAIN_ROOT)/rtl/chain/gw_chain_overflow.sv \
  $(CHAIN_ROOT)/rtl/chain/gw_chain.sv

.PHONY: sim ooc model equal

sim:
	$(CHAIN_RUN) --simulator verilator --seeds 16
	$(CHAIN_RUN) --simulator verilator --fabric --seeds 2 --rate-hits 1000
	$(CHAIN_RUN) --simulator verilator --full-clear --only stash_full
	$(CHAIN_RUN) --simulator icarus --seeds 16

# the I/O cells need pads, so this run takes gw_chain with plain registers in
# their place and keeps the data bus inside a harness
ooc:
	mkdir -p $(CHAIN_BUILD)/ooc
	cd $(CHAIN_BUILD)/ooc && yosys -l synth.log -p "read_slang $(CHAIN_ROOT)/tb/unit/chain/dp16kd_cell.sv \
	  $(CHAIN_RTL) $(CHAIN_ROOT)/tb/unit/chain/gw_chain_ooc.sv --top gw_chain_ooc; \
	  hierarchy -top gw_chain_ooc; flatten; tribuf -logic; \
	  synth_ecp5 -top gw_chain_ooc -json gw_chain.json" > /dev/null
	cd $(CHAIN_BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json gw_chain.json --freq 120 --report report.json -l pnr.log > /dev/null 2>&1 \
	  || (grep -E "Total LUT4s|DP16KD|Max frequency" pnr.log; exit 1)
	grep -E "Total LUT4s|DP16KD|Max frequency" $(CHAIN_BUILD)/ooc/pnr.log

# The pipeline model, with the six planted faults, each of which must fail
# with a property error, and the drain check on the smallest budget, the only
# one whose liveness proof ends within the time limit.
CHAIN_MODEL := $(CHAIN_ROOT)/model/murphi/pipeline.m
CHAIN_CHECK := $(CHAIN_ROOT)/model/murphi/run_model.sh

model:
	mkdir -p $(CHAIN_BUILD)/murphi
	$(CHAIN_CHECK) $(CHAIN_MODEL) $(CHAIN_BUILD)/murphi
	for fault in 1 2 3 4 5 6; do \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $(CHAIN_MODEL) > $(CHAIN_BUILD)/murphi/fault$$fault.m; \
	  status=0; $(CHAIN_CHECK) $(CHAIN_BUILD)/murphi/fault$$fault.m $(CHAIN_BUILD)/murphi 2> $(CHAIN_BUILD)/murphi/fault$$fault.err || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error trace" $(CHAIN_BUILD)/murphi/fault$$fault.log; then \
	    echo "fault $$fault not caught (exit $$status)"; exit 1; fi; \
	  echo "fault $$fault: $$(grep -m1 -A2 'error trace' $(CHAIN_BUILD)/murphi/fault$$fault.log | tail -1 | tr -s ' \t' ' ')"; \
	done
	sed "s/^  CHECK_DRAIN: 0;/  CHECK_DRAIN: 1;/; s/variant: 1..VARIANTS do/variant: 3..3 do/; /if variant = 3 then/d" \
	  $(CHAIN_MODEL) > $(CHAIN_BUILD)/murphi/drain.m
	$(CHAIN_CHECK) $(CHAIN_BUILD)/murphi/drain.m $(CHAIN_BUILD)/murphi

# the carry-chain compare against a == b, with the device cell's own model,
# for the width the table uses and an odd one
CHAIN_EQUAL ?= $(CHAIN_ROOT)/rtl/chain/gw_chain_equal.sv

equal:
	mkdir -p $(CHAIN_BUILD)/equal
	for width in 20 19; do \
	  yosys -q -l $(CHAIN_BUILD)/equal/width$$width.log -p "read_slang $(CHAIN_EQUAL) --top gw_chain_equal \
	    -G WIDTH=$$width -D SYNTHESIS; rename gw_chain_equal gate; delete CCU2C; read_verilog -overwrite +/ecp5/cells_sim.v; \
	    setattr -mod -unset lib_whitebox -unset abc9_box -unset whitebox; hierarchy -top gate; proc; flatten; opt_clean; \
	    read_slang $(CHAIN_EQUAL) --top gw_chain_equal -G WIDTH=$$width -U SYNTHESIS; rename gw_chain_equal gold; \
	    miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; sat -verify -prove-asserts miter" \
	    > /dev/null 2>&1 || { echo "width $$width: not equal, see $(CHAIN_BUILD)/equal/width$$width.log"; exit 1; }; \
	  echo "width $$width: equal"; \
	done
