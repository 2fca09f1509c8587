BUILD ?= build
PYTHON ?= python3
COVERAGE_THRESHOLD ?= 90
SMOKE_SCENARIO ?= min_max_frames

.PHONY: coverage gate-smoke four-state

# line coverage of the ci set; a scenario failure fails the target after the
# report, because its coverage data cannot be trusted
coverage:
	status=0; \
	$(PYTHON) tb/run_scenarios.py --simulator verilator --coverage --set ci --build $(BUILD)/coverage || status=$$?; \
	$(PYTHON) tools/coverage.py $(BUILD)/coverage/verilator-coverage --threshold $(COVERAGE_THRESHOLD) || status=1; \
	exit $$status

# one scenario on the synthesized netlist in verilator
gate-smoke:
	$(PYTHON) tb/gate/run_checks.py gate --scenario $(SMOKE_SCENARIO) --build $(BUILD)/gate

# one scenario from power-up in icarus, with every output pin checked for x
four-state:
	$(PYTHON) tb/gate/run_checks.py four-state --scenario $(SMOKE_SCENARIO) --build $(BUILD)/four-state
