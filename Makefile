SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/cangas_cm.toml
MIXER_INPUTS ?= 8

.PHONY: all ci test cases model-test bench signoff signoff-run views clean

all: views

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py --mixer-inputs $(MIXER_INPUTS) --out tests/cases
	$(PYTHON) model/gen_cases.py --mixer-inputs $(MIXER_INPUTS) --out tests/cases/eco1 --block-seq

model-test:
	$(PYTHON) model/cangas_decoder.py --quick
	$(PYTHON) model/gen_cases.py --mixer-inputs $(MIXER_INPUTS) --out tests/cases --check
	$(PYTHON) model/gen_cases.py --mixer-inputs $(MIXER_INPUTS) --out tests/cases/eco1 --block-seq --check

# RTL CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory eco-test
	$(MAKE) --no-print-directory eco-proof
	$(MAKE) --no-print-directory eco-proof-fault

include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include eco/eco1.mk

# CI: RTL checks, then the flow through global placement
.PHONY: ci-flow ci-place ci-early
ci: model-test test ci-flow

ci-flow: ci-place ci-early
	$(MAKE) check-floorplan FLOORPLAN_DB=$(FLOW_DIR)/4_1_legal.odb

ci-place: grade $(FLOW_DIR)/3_scan.odb
	$(OPENROAD) flow/ci_place.tcl > $(FLOW_DIR)/logs/4_1_ci_place.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/4_1_ci_place.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].*not found" $(FLOW_DIR)/logs/4_1_ci_place.log \
	  || { echo "a constraint matches nothing"; exit 1; }
	@grep "CI PLACE PASS" $(FLOW_DIR)/logs/4_1_ci_place.log

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_1_legal.odb --out build/signoff/early

# SIGN-OFF
# The frozen design and the ECO each get a whole signoff run, side by side, and their own
# checks. Every one of them runs, and any one failing fails the target.
signoff: final views image eco-final eco-views eco-image
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-run eco-signoff-run || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory eco-check-own || status=1; \
	$(MAKE) --no-print-directory eco-proof || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/cangas_cm

clean:
	rm -rf build/flow build/signoff build/grade
