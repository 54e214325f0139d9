SHELL := /bin/bash
PYTHON ?= python3
TWIDDLE_WIDTH ?= 12
SIGNOFF ?= signoff

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk
include flow/backend_top.mk

.PHONY: all cases model-test cases-check function early ci signoff handoff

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

# function checks of signoff at both levels; coverage joined them at RTL freeze
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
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

# the sign-off: every level rebuilt to GDS from the committed files, the
# signoff command whole at each level, the channel first since the top's
# levels check reads its verdict, then the project's own checks on the final
# databases and the hand-off views. every step runs, and the target fails if
# any of them did
SIGNOFF_OUT := build/signoff
final_scan_dbs := SCAN_CHANNEL_DB=$(channel_dir)/6_final.odb SCAN_TOP_DB=$(top_dir)/6_final.odb
signoff:
	@failed=""; \
	$(MAKE) das_channel-views || failed="$$failed das_channel-views"; \
	$(SIGNOFF) run signoff/das_channel.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/das_channel \
	  > $(SIGNOFF_OUT)-das_channel.log 2>&1; tail -n 1 $(SIGNOFF_OUT)-das_channel.log; \
	tail -n 1 $(SIGNOFF_OUT)-das_channel.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff/das_channel"; \
	$(MAKE) das_top-final || failed="$$failed das_top-final"; \
	$(SIGNOFF) run signoff/das_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/das_top \
	  > $(SIGNOFF_OUT)-das_top.log 2>&1; tail -n 1 $(SIGNOFF_OUT)-das_top.log; \
	tail -n 1 $(SIGNOFF_OUT)-das_top.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff/das_top"; \
	for check in flat-timing scan-check-das_channel scan-check-das_top xcheck handoff; do \
	  $(MAKE) $$check $(final_scan_dbs) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level SIGNOFF PASS, own checks passed"

# hand-off views for chip integration: GDS, LEF, Liberty by corner, netlist,
# SPEF and SDC by mode, copied from the final databases of each level
handoff_dir := build/handoff
handoff: $(channel_views) $(channel_dir)/6_final.gds $(top_dir)/6_final.gds
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/das_channel $(handoff_dir)/das_top
	cp $(channel_views) $(handoff_dir)/das_channel/
	for level in das_channel das_top; do \
	  cp build/$$level/6_final.gds $(handoff_dir)/$$level/$$level.gds; \
	  cp build/$$level/6_final.v $(handoff_dir)/$$level/$$level.v; \
	  cp build/$$level/6_final.spef $(handoff_dir)/$$level/$$level.spef; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(handoff_dir)/$$level/; \
	done
	ls -l $(handoff_dir)/*
