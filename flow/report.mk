REPORT_DIR ?= $(BUILD)/report-selftest
REPORT_CASES := tests/cases/report

.PHONY: report-selftest

# the planned clocks with an SCLK crossing must pass, and the same design with
# SCLK constrained off its plan must fail with its hold record written
report-selftest: $(REPORT_DIR)/planned/exit_code $(REPORT_DIR)/off_plan/exit_code
	$(PYTHON) tools/report.py pnr $(REPORT_DIR)/planned
	grep -q 'spi_sclk.*host_clk\|host_clk.*spi_sclk' $(REPORT_DIR)/planned/nextpnr.log
	test "$$(cat $(REPORT_DIR)/planned/verdict)" = met
	status=0; $(PYTHON) tools/report.py pnr $(REPORT_DIR)/off_plan || status=$$?; \
	  test $$status -eq 1 || { echo "report-selftest: SCLK off its plan gave exit $$status, not 1"; exit 1; }
	test "$$(cat $(REPORT_DIR)/off_plan/verdict)" = "not met"
	test -s $(REPORT_DIR)/off_plan/hold.txt
	mkdir -p $(REPORT_DIR)/seeds/seed1 $(REPORT_DIR)/seeds/seed2
	cp $(REPORT_DIR)/planned/report.json $(REPORT_DIR)/planned/verdict $(REPORT_DIR)/planned/hold.txt $(REPORT_DIR)/seeds/seed1
	cp $(REPORT_DIR)/off_plan/report.json $(REPORT_DIR)/off_plan/verdict $(REPORT_DIR)/off_plan/hold.txt $(REPORT_DIR)/seeds/seed2
	status=0; $(PYTHON) tools/report.py seeds $(REPORT_DIR)/seeds 1 1 2 || status=$$?; \
	  test $$status -eq 1 || { echo "report-selftest: a failing second seed gave exit $$status, not 1"; exit 1; }
	cp $(REPORT_DIR)/planned/verdict $(REPORT_DIR)/seeds/seed2
	$(PYTHON) tools/report.py seeds $(REPORT_DIR)/seeds 1 1 2
	@echo "report-selftest: passed"

$(REPORT_DIR)/report_pair.json: $(REPORT_CASES)/report_pair.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p 'read_verilog $<; synth_ecp5 -top report_pair -json $@' > /dev/null

$(REPORT_DIR)/planned/report.lpf: $(REPORT_CASES)/report.lpf
	mkdir -p $(@D)
	cp $< $@

$(REPORT_DIR)/off_plan/report.lpf: $(REPORT_CASES)/report.lpf
	mkdir -p $(@D)
	sed 's/"spi_sclk" 50 MHZ/"spi_sclk" 40 MHZ/' $< > $@

$(REPORT_DIR)/%/exit_code: $(REPORT_DIR)/report_pair.json $(REPORT_DIR)/%/report.lpf
	status=0; nextpnr-ecp5 $(DEVICE) --json $< --lpf $(@D)/report.lpf --seed 1 --placer static --router router2 \
	  --write $(@D)/routed.json --sdf $(@D)/routed.sdf --report $(@D)/report.json --detailed-timing-report \
	  -l $(@D)/nextpnr.log > /dev/null 2>&1 || status=$$?; \
	echo $$status > $@
