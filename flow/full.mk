FULL_BUILD ?= $(BUILD)/full
FULL_SET ?= full
FULL_JOBS ?= $(shell nproc)
FULL_TAG ?= $(shell date +%Y-%m-%d)
FULL_RECORD ?=
FULL_RUN = $(PYTHON) tb/run_scenarios.py --simulator verilator --set $(FULL_SET) --strict --jobs $(FULL_JOBS) --build $(FULL_BUILD)

.PHONY: full-runs

# A scenario that fails its check is kept in the record as failed, and the
# target then fails after the record is written. The recorder also fails when
# a scenario left no complete outputs.
full-runs:
	$(PYTHON) tools/run_record.py start --build $(FULL_BUILD) --command "$(FULL_RUN)"
	status=0; $(FULL_RUN) || status=$$?; \
	$(PYTHON) tools/run_record.py write --build $(FULL_BUILD) --set $(FULL_SET) --tag $(FULL_TAG) \
	  $(if $(FULL_RECORD),--output $(FULL_RECORD)) || status=1; \
	if [ $$status -ne 0 ]; then echo "full-runs: not every scenario passed, the record tells which"; fi; \
	exit $$status
