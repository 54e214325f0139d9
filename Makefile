SHELL := /bin/bash
PYTHON ?= python3
TWIDDLE_WIDTH ?= 12
SIGNOFF ?= signoff

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk
include flow/backend_top.mk

.PHONY: all cases model-test cases-check function early ci signoff

all: das_channel-place

# reference model and generated test cases
cases:
	$(PYTHON) model/generate_cases.py --out tests/cases --twiddle-width $(TWIDDLE_WIDTH)

model-test:
	$(PYTHON) model/test_model.py

# the committed cases must be what the model writes now
cases-check:
	rm -rf build/ci/cases
	$(PYTHON) model/generate_cases.py --out build/ci/cases --twiddle-width $(TWIDDLE_WIDTH) > /dev/null
	for name in workload saturate reflector; do diff -r -q tests/cases/$$name build/ci/cases/$$name || exit 1; done

# function checks of signoff at both levels
FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_CORES ?= 12
function:
	$(SIGNOFF) run signoff/das_channel.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/das_channel-function
	$(SIGNOFF) run signoff/das_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/das_top-function

# constraints and taps before routing, at both levels
early: das_channel-place das_top-synth
	$(SIGNOFF) run signoff/das_channel.toml --early build/das_channel/4_place.odb -j $(SIGNOFF_CORES) --out build/ci/das_channel-early
	$(SIGNOFF) run signoff/das_top.toml --early build/das_top/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/das_top-early

# the test command of continuous integration
CI_STEPS := model-test cases-check function xcheck xcheck-bad das_channel-place das_channel-check-floorplan floorplan-check-bad scan-check-das_channel scan-check-bad early
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
