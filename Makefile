SHELL := /bin/bash
PYTHON ?= python3
TWIDDLE_WIDTH ?= 12
SIGNOFF ?= signoff

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/spares_channel.mk
include flow/spares_top.mk
include flow/spares_checks.mk
include flow/metal_top.mk
include flow/metal_checks.mk
include flow/power.mk
include flow/r2.mk
include flow/r2_top.mk
include flow/r14_top.mk
include flow/r15_top.mk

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

# function checks of signoff at both levels of release 1.5, whose channel rtl
# is release 1.0's; coverage joined them at RTL freeze
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES ?= 12
function: das_top_r15-sources
	$(SIGNOFF) run signoff/das_channel.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/das_channel-function
	$(SIGNOFF) run signoff/das_top_r15.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/das_top_r15-function

# constraints and taps before routing, at both levels
early: das_channel-place das_top_r15-synth
	$(SIGNOFF) run signoff/das_channel.toml --early build/das_channel/4_place.odb -j $(SIGNOFF_CORES) --out build/ci/das_channel-early
	$(SIGNOFF) run signoff/das_top_r15.toml --early build/das_top_r15/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/das_top_r15-early

# release 1.1's bench on the patched rtl, with the configuration's lock and
# design checks
.PHONY: das_top_eco-sources eco-function
das_top_eco-sources: $(eco_dir)/src/patches.txt
eco-function: das_top_eco-sources
	$(SIGNOFF) run signoff/das_top_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/das_top_eco-function

# release 1.2's bench on its patched rtl, the same checks
.PHONY: spares-function
spares-function: das_top_spares-sources
	$(SIGNOFF) run signoff/das_top_spares.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/das_top_spares-function

# release 1.3's bench on its patched rtl, the same checks
.PHONY: metal-function
metal-function: das_top_metal-sources
	$(SIGNOFF) run signoff/das_top_metal.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/das_top_metal-function

# release 2.0's sources: release 1.3's bench, whose expected ID the design
# file sets, at both levels with the checks that need only the sources
.PHONY: r2-function r2-id-bad
r2-function:
	$(SIGNOFF) run signoff/das_channel_r2.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/ci/das_channel_r2-function
	$(SIGNOFF) run signoff/das_top_r2.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/ci/das_top_r2-function

# a design file without DAS_ID_VALUE must not build the bench
r2_id_bad_dir := build/ci/r2_id_bad
r2-id-bad:
	@rm -rf $(r2_id_bad_dir); mkdir -p $(r2_id_bad_dir)
	@$(PYTHON) -c 'import json, sys; design = json.load(open("designs/das_top_r2.json")); del design["bench"]["defines"]; json.dump(design, open(sys.argv[1], "w"), indent=2)' $(r2_id_bad_dir)/das_top_r2.json
	@sed 's#designs/das_top_r2.json#$(r2_id_bad_dir)/das_top_r2.json#' signoff/das_top_r2.toml > $(r2_id_bad_dir)/das_top_r2.toml
	@$(SIGNOFF) run $(r2_id_bad_dir)/das_top_r2.toml --only design,bench -j $(SIGNOFF_CORES) --out $(r2_id_bad_dir)/run \
	  > $(r2_id_bad_dir)/run.log 2>&1; status=$$?; cat $(r2_id_bad_dir)/run.log; \
	if [ $$status -ne 0 ] && grep -q "Define or directive not defined: '\`DAS_ID_VALUE'" $(r2_id_bad_dir)/run.log; then \
	  echo "the r2 bench did not build without DAS_ID_VALUE, as it must"; \
	else echo "the r2 bench built without DAS_ID_VALUE"; exit 1; fi

# release 2.0 against release 1.5 at every port of the top and of its four
# channels, in every core cycle of the r2 bench's twelve runs. release 1.5's
# rtl is its top's patched copy of rtl/, and a monitor bound into the bench
# records both builds. the ID read differs by design, and release 2.0's value
# comes from its design file
R2_TESTS := workload backpressure slow_sink toggle_ready saturate reset_smp reset_core reset_axi registers reflector overflow overflow_reset
R15_ID := 32'h4441_5360
r2_id = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/das_top_r2.json"))["bench"]["defines"]["DAS_ID_VALUE"])')
port_dir := build/ci/port_compare
port_compare = $(PYTHON) scripts/compare_ports.py --old $(port_dir)/r15 --new $(port_dir)/r2 --old-id "$(R15_ID)" --new-id "$(r2_id)"
.PHONY: port-records port-compare port-compare-bad
port-records: das_top_r15-sources
	@rm -rf $(port_dir); mkdir -p $(port_dir)
	$(PYTHON) scripts/port_monitor.py --rtl $(r15_top_dir)/src/rtl --rtl r2/rtl --out $(port_dir)/das_port_record.sv
	@scripts/port_runs.sh $(port_dir)/r15 $(r15_top_dir)/src/rtl "$(R15_ID)" $(port_dir)/das_port_record.sv $(R2_TESTS) > $(port_dir)/r15.log 2>&1 & old_run=$$!; \
	scripts/port_runs.sh $(port_dir)/r2 r2/rtl "$(r2_id)" $(port_dir)/das_port_record.sv $(R2_TESTS) > $(port_dir)/r2.log 2>&1; new_status=$$?; \
	wait $$old_run; old_status=$$?; \
	echo "release 1.5:"; cat $(port_dir)/r15.log; echo "release 2.0:"; cat $(port_dir)/r2.log; \
	[ $$old_status -eq 0 ] && [ $$new_status -eq 0 ]

port-compare: port-records
	$(port_compare) $(R2_TESTS)

# a channel output one cycle late must be reported with its port and cycle
port-compare-bad: port-records
	@$(port_compare) --delay-port dut.u_ch2.lag_last workload > $(port_dir)/bad.log 2>&1; status=$$?; cat $(port_dir)/bad.log; \
	if [ $$status -ne 0 ] && grep -q "^DIFF workload dut.u_ch2.lag_last cycle [0-9]*: release 1.5 1, release 2.0 0" $(port_dir)/bad.log \
	  && [ "$$(grep -c "^DIFF" $(port_dir)/bad.log)" = "$$(grep -c "^DIFF workload dut.u_ch2.lag_last[ :]" $(port_dir)/bad.log)" ]; then \
	  echo "the port comparison reported the late lag_last, as it must"; \
	else echo "the port comparison did not report the late lag_last alone"; exit 1; fi

# das_channel of release 2.0 alone against the reference model: random frames,
# code words and scale schedules, saturation included, every lag beat and the
# status at lag_last bit for bit, and the frame bank pins of one trace against
# the pass order. scripts/bank_schedule.py writes that order, since the
# schedule model does not give the bank accesses yet
CHANNEL_SEEDS := 1 2 3 4
channel_check_dir := build/ci/channel_check
.PHONY: channel-check channel-check-bad
channel-check:
	CHANNEL_TRACES=12 scripts/channel_test.sh $(channel_check_dir) r2/rtl $(CHANNEL_SEEDS)

# a wrong model beat and a bank access one cycle late must each fail
channel-check-bad: channel-check
	@run=$(channel_check_dir)/seed1; \
	awk '$$1 == "BEAT" && $$2 == 3 && $$3 == 100 { $$4 = sprintf("%016x", 1) } { print }' $$run/expected.txt > $$run/expected_bad.txt; \
	awk 'NR == 5000 { $$1 = $$1 + 1 } { print }' $$run/banks.txt > $$run/banks_bad.txt; \
	scripts/channel_check.py compare --expected $$run/expected_bad.txt --observed $$run/observed.txt > $$run/bad.log 2>&1; model_status=$$?; \
	scripts/channel_check.py compare-banks --expected $$run/banks_expected.txt --observed $$run/banks_bad.txt >> $$run/bad.log 2>&1; bank_status=$$?; \
	cat $$run/bad.log; \
	if [ $$model_status -ne 0 ] && grep -q "^DIFF BEAT 3 100: channel" $$run/bad.log && [ $$bank_status -ne 0 ] \
	  && [ "$$(grep -c "^DIFF" $$run/bad.log)" = 3 ]; then \
	  echo "the channel check rejected the wrong beat and the late access, as it must"; \
	else echo "the channel check did not reject the wrong beat and the late access alone"; exit 1; fi

# each rtl assertion of release 2.0 must fire in the channel test on a copy of
# r2/rtl with one bad schedule edit: both words of a butterfly in one bank,
# group 0 read back in slots 6 and 7, and the raw-buffer hold rule broken both
# ways (first-stage grants refused, or granted at once)
.PHONY: assertion-check
assertion-check:
	scripts/channel_edits.sh assertions build/ci/assertion_edits

# mutants that the r2 bench leaves alive and the channel test catches
.PHONY: survivor-check
survivor-check:
	scripts/channel_edits.sh survivors build/ci/survivor_edits

# the sample FIFO with rst_smp_n asserted alone between clock edges, on r2/rtl
# and on release 1.5's copy of rtl/ with its five patches
sample_reset_dir := build/ci/sample_reset

.PHONY: sample-reset-check sample-reset-check-bad
sample-reset-check: das_top_r15-sources
	scripts/sample_reset_test.sh $(sample_reset_dir)/r2 r2/rtl
	scripts/sample_reset_test.sh $(sample_reset_dir)/r15 $(r15_top_dir)/src/rtl

# release 1.3's FIFO must fail on the read side and on the drop alone, and a
# copy of r2/rtl whose read side ignores the sample reset must fail the
# scoreboard alone
sample_reset_bad_log := $(sample_reset_dir)/bad.log
sample-reset-check-bad: das_top_metal-sources
	@rm -rf $(sample_reset_dir)/r13 $(sample_reset_dir)/own_reset $(sample_reset_dir)/own_reset_rtl
	@mkdir -p $(sample_reset_dir)/own_reset_rtl
	@cp r2/rtl/*.sv $(sample_reset_dir)/own_reset_rtl/
	@sed -i 's/^  assign read_rst_n = rst_core_n & smp_in_core_hold_n;$$/  assign read_rst_n = rst_core_n;/' $(sample_reset_dir)/own_reset_rtl/das_sample_fifo.sv
	@grep -q "^  assign read_rst_n = rst_core_n;$$" $(sample_reset_dir)/own_reset_rtl/das_sample_fifo.sv || { echo "the read side's reset edit did not apply"; exit 1; }
	@scripts/sample_reset_test.sh $(sample_reset_dir)/r13 $(metal_top_dir)/src/rtl > $(sample_reset_bad_log) 2>&1; old_status=$$?; \
	scripts/sample_reset_test.sh $(sample_reset_dir)/own_reset $(sample_reset_dir)/own_reset_rtl > $(sample_reset_bad_log).own 2>&1; own_status=$$?; \
	cat $(sample_reset_bad_log) $(sample_reset_bad_log).own; \
	old_kinds=$$(grep "^ERRORS" $(sample_reset_dir)/r13/vvp.log | sed 's/^ERRORS [0-9]* of kind //' | LC_ALL=C sort | tr '\n' ','); \
	own_kinds=$$(grep "^ERRORS" $(sample_reset_dir)/own_reset/vvp.log | sed 's/^ERRORS [0-9]* of kind //' | LC_ALL=C sort | tr '\n' ','); \
	if [ $$old_status -ne 0 ] && grep -q "^ERROR read side: u_fifo.sample_valid changed .* with rst_core_n high" $(sample_reset_bad_log) \
	  && grep -q "^ERROR write side: u_fifo.drop rose" $(sample_reset_bad_log) \
	  && grep -q "^ERROR write side: a drop counted at the clk_smp edge while the write side is in reset" $(sample_reset_bad_log) \
	  && [ "$$old_kinds" = "drop between edges,drop counted,overflow,overflow_request,status,u_fifo.read_binary,u_fifo.read_gray,u_fifo.sample_valid,u_fifo.u_sync_write_pointer.q," ] \
	  && [ $$own_status -ne 0 ] && grep -q "^ERROR scoreboard: sample [0-9]* repeats word" $(sample_reset_bad_log).own \
	  && [ "$$own_kinds" = "scoreboard," ]; then \
	  echo "release 1.3's FIFO failed on the read side and on the drop, and a read side without the sample reset failed the scoreboard, as they must"; \
	else echo "the sample reset test did not fail release 1.3's FIFO and the read side without the sample reset as expected"; exit 1; fi

# das_top with rst_axi_n alone in a write's access strobe cycle and rst_core_n
# alone in a read of a core register, on r2/rtl and on release 1.5's copy of
# rtl/ with its five patches
bus_reset_dir := build/ci/bus_reset
R14_ID := 32'h4441_5350

.PHONY: bus-reset-check bus-reset-check-bad
bus-reset-check: das_top_r15-sources
	scripts/bus_reset_test.sh $(bus_reset_dir)/r2 r2/rtl "$(r2_id)"
	scripts/bus_reset_test.sh $(bus_reset_dir)/r15 $(r15_top_dir)/src/rtl "$(R15_ID)"

# release 1.4 must fail on the slave's access strobe under rst_axi_n and on the
# core registers under rst_core_n, with no other kind of error
bus_reset_bad_log := $(bus_reset_dir)/bad.log
bus-reset-check-bad: das_top_r14-sources
	@scripts/bus_reset_test.sh $(bus_reset_dir)/r14 $(r14_top_dir)/src/rtl "$(R14_ID)" > $(bus_reset_bad_log) 2>&1; status=$$?; \
	cat $(bus_reset_bad_log); \
	kinds=$$(grep "^ERRORS" $(bus_reset_dir)/r14/vvp.log | sed 's/^ERRORS [0-9]* of kind //' | LC_ALL=C sort | tr '\n' ','); \
	if [ $$status -ne 0 ] && grep -q "^ERROR rst_axi_n alone, .*: u_axi.access changed at .* with u_regs.rst_n 1$$" $(bus_reset_bad_log) \
	  && grep -q "^ERROR rst_core_n alone, .*: u_segment.sample_index changed at .* with u_axi.rst_n 1$$" $(bus_reset_bad_log) \
	  && grep -q "^ERROR rst_core_n alone, .*: u_counters.traces changed at .* with u_axi.rst_n 1$$" $(bus_reset_bad_log) \
	  && [ "$$kinds" = "u_axi.access,u_counters.drops,u_counters.status,u_counters.traces,u_regs.read_data,u_segment.sample_index," ]; then \
	  echo "release 1.4 failed on the access strobe under rst_axi_n and on the core registers under rst_core_n, as it must"; \
	else echo "the bus reset test did not fail release 1.4 on the access strobe and the core registers alone"; exit 1; fi

# the bench's sample streams at the channel ports, taken by a monitor compiled
# beside the locked bench, for the schedule model
streams_dir := build/streams
STREAM_RUNS := workload reset_smp reset_axi
streams_id = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/das_top_r2.json"))["bench"]["defines"]["DAS_ID_VALUE"])')

.PHONY: sample-streams
sample-streams:
	rm -rf $(streams_dir)
	mkdir -p $(streams_dir)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  --assert -DFUNCTIONAL "-DDAS_ID_VALUE=$(streams_id)" --Mdir $(streams_dir)/obj --top-module stream_monitor -j 2 -o streams \
	  $(foreach macro,1P_512x16 1P_512x64 2P_512x32,$(power_sram)/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
	  $(power_sram)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(power_sram)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  tests/models/*.v r2/rtl/*.sv r2/tb/das_tb_pkg.sv r2/tb/das_top_tb.sv tests/streams/stream_monitor.sv > $(streams_dir)/build.log 2>&1
	for run in $(STREAM_RUNS); do \
	  $(streams_dir)/obj/streams +test=$$run +period_ns=8.695 > $(streams_dir)/$$run.log 2>&1; \
	  grep -q "^BENCH PASS" $(streams_dir)/$$run.log && ! grep -q "BENCH FAIL" $(streams_dir)/$$run.log || { echo "$$run did not pass"; exit 1; }; \
	done
	$(PYTHON) tests/streams/extract_streams.py --out tests/cases/streams $(foreach run,$(STREAM_RUNS),$(streams_dir)/$(run).log)

# a fused first forward pass must overrun the sample writer's one-entry hold on
# the burst stream of reset_smp
.PHONY: two-stage-model-fused-first-bad
two-stage-model-fused-first-bad:
	@mkdir -p build/ci
	@$(PYTHON) model/two_stage_schedule.py --fused-first > build/ci/two_stage_fused_first.log 2>&1; status=$$?; \
	grep "^  reset_smp" build/ci/two_stage_fused_first.log | head -8; tail -1 build/ci/two_stage_fused_first.log; \
	if [ $$status -ne 0 ] && grep -q "^  FAIL reset_smp .* still waits for its row" build/ci/two_stage_fused_first.log; then \
	  echo "the schedule model saw a fused first pass overrun the sample writer's hold, as it must"; \
	else echo "the schedule model took a fused first pass on the burst stream"; exit 1; fi


# the test command of continuous integration
CI_STEPS := model-test cases-check two-stage-model two-stage-model-bad two-stage-model-fused-first-bad function r2-function r2-id-bad port-compare port-compare-bad channel-check channel-check-bad sample-reset-check sample-reset-check-bad bus-reset-check bus-reset-check-bad assertion-check survivor-check xcheck-das_top_r15 xcheck-bad das_channel-place das_channel-check-floorplan floorplan-check-bad scan-check-das_channel scan-check-bad scan-check-unchained-bad handoff-compare-bad early
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# the sign-off: every level of release 1.5 rebuilt to GDS from the committed
# files, with the signoff command whole at each level, the project's own checks
# and release 1.5's hand-off views. release 1.5's channel is release 1.0's
# channel flow with release 1.2's spare groups as an eco on it, and its top is
# laid out anew. release 2.0 is make signoff-r2. a top's run waits for its
# channel's, since its levels check reads the channel's verdict, and the flat
# timing and hand-off wait for the top's run, whose extraction they read.
# every step runs, and the target fails if any of them did, but for an own
# check whose miss stands in signoff/pending, which is named as open.
# SIGNOFF_FLAGS passes --record or --release to every run. the recipe runs
# sub-makes, so make -n runs it too
SIGNOFF_OUT := build/signoff
SIGNOFF_CHANNEL_CORES ?= 4
SIGNOFF_TOP_CORES ?= 4
SIGNOFF_FLAGS ?=
signoff_verdict = tail -n 1 $(SIGNOFF_OUT)-$(1).log; tail -n 1 $(SIGNOFF_OUT)-$(1).log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff/$(1)"
signoff_start = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(2) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)-$(1).log 2>&1
# an own check whose miss stands in signoff/pending under its key is open
pending_check = $(MAKE) $(1) || { grep -q "^$(2) " signoff/pending && open="$$open $(1)" || failed="$$failed $(1)"; }
R15_CHANNEL_CHECKS := das_channel_spares-abstract-compare das_channel_spares-liberty-compare views-compare-bad \
  spare-coverage-das_channel spare-coverage-bad scan-check-das_channel-spares
R15_TOP_CHECKS := scan-check-das_top_r15 xcheck-das_top_r15 spare-coverage-das_top_r15 revision-query-das_top_r15
signoff:
	@mkdir -p $(SIGNOFF_OUT); failed=""; open=""; \
	$(MAKE) das_channel-views || failed="$$failed das_channel-views"; \
	$(MAKE) das_channel_spares-views || failed="$$failed das_channel_spares-views"; \
	$(call signoff_start,das_channel_spares,$(SIGNOFF_CHANNEL_CORES)) & channel_run=$$!; \
	$(MAKE) das_top_r15-final || failed="$$failed das_top_r15-final"; \
	wait $$channel_run; $(call signoff_verdict,das_channel_spares); \
	$(call signoff_start,das_top_r15,$(SIGNOFF_TOP_CORES)) & top_run=$$!; \
	for check in $(R15_CHANNEL_CHECKS) $(R15_TOP_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(call pending_check,antenna-strict-das_top_r15,r15_top_antenna_stricter_deck); \
	wait $$top_run; $(call signoff_verdict,das_top_r15); \
	for check in flat-timing-das_top_r15 handoff; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level SIGNOFF PASS, own checks passed$${open:+, open as listed in signoff/pending:$$open}"

# release 2.0 alone: both levels from rtl to gds, through signoff, and their
# own checks
R2_CHANNEL_CHECKS := das_channel_r2-abstract-compare scan-check-das_channel_r2 spare-coverage-das_channel_r2
R2_TOP_CHECKS := scan-check-das_top_r2 spare-coverage-das_top_r2 revision-query-das_top_r2 xcheck-das_top_r2
.PHONY: signoff-r2
signoff-r2:
	@mkdir -p $(SIGNOFF_OUT); failed=""; open=""; \
	$(MAKE) das_channel_r2-views || failed="$$failed das_channel_r2-views"; \
	$(call signoff_start,das_channel_r2,$(SIGNOFF_CHANNEL_CORES)) & channel_run=$$!; \
	$(MAKE) das_top_r2-final || failed="$$failed das_top_r2-final"; \
	wait $$channel_run; $(call signoff_verdict,das_channel_r2); \
	$(call signoff_start,das_top_r2,$(SIGNOFF_TOP_CORES)) & top_run=$$!; \
	for check in $(R2_CHANNEL_CHECKS) $(R2_TOP_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(call pending_check,antenna-strict-das_channel_r2,r2_channel_antenna_stricter_deck); \
	$(call pending_check,antenna-strict-das_top_r2,r2_top_antenna_stricter_deck); \
	wait $$top_run; $(call signoff_verdict,das_top_r2); \
	$(MAKE) flat-timing-das_top_r2 || failed="$$failed flat-timing-das_top_r2"; \
	if [ -n "$$failed" ]; then echo "make signoff-r2: failed:$$failed"; exit 1; fi; \
	echo "make signoff-r2: both levels SIGNOFF PASS, own checks passed$${open:+, open as listed in signoff/pending:$$open}"

# hand-off views for chip integration, from the final databases and the
# signoff command's extraction of one make signoff: GDS, LEF, Liberty by
# corner, netlist, SPEF by corner, SDC by mode, the flat timing reports of the
# four instances, and a manifest with each file's size and SHA-256. the
# project's SDC reads the signoff command's procedures, so each mode also
# comes as the command's resolved constraints at each corner. release 1.5's
# views are release 1.2's channel and the new top, with the list of every
# spare cell at each level
handoff_channel_dir := $(spares_channel_dir)
handoff_channel_run := $(SIGNOFF_OUT)/das_channel_spares
handoff_top_dir := $(r15_top_dir)
handoff_top_run := $(SIGNOFF_OUT)/das_top_r15
handoff_flat_dir := $(checks_dir)/flat_das_top_r15
handoff_channel_spares := $(spares_channel_dir)/spares.txt
handoff_top_spares := $(spares_checks_dir)/das_top_r15.txt
handoff_spare_lists := $(handoff_channel_spares) $(handoff_top_spares)
handoff_dir := build/handoff
handoff_corners := slow typ fast
handoff: $(call level_views,$(handoff_channel_dir),das_channel) $(handoff_channel_dir)/6_final.gds $(handoff_top_dir)/6_final.gds $(call level_views,$(handoff_top_dir),das_top) $(handoff_spare_lists)
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/das_channel $(handoff_dir)/das_top $(handoff_dir)/flat_timing
	for level in das_channel das_top; do \
	  if [ $$level = das_top ]; then level_dir=$(handoff_top_dir); run=$(handoff_top_run); \
	  else level_dir=$(handoff_channel_dir); run=$(handoff_channel_run); fi; \
	  cp $$level_dir/$$level.lef $(handoff_dir)/$$level/ || exit 1; \
	  cp $$level_dir/6_final.gds $(handoff_dir)/$$level/$$level.gds || exit 1; \
	  cp $$level_dir/6_final.v $(handoff_dir)/$$level/$$level.v || exit 1; \
	  for corner in $(handoff_corners); do \
	    cp $$level_dir/$${level}_$$corner.lib $(handoff_dir)/$$level/ || exit 1; \
	    spef=($$run/parasitics/$${corner}_*.spef); \
	    [ -f "$${spef[0]}" ] || { echo "no $$corner parasitics in $$run"; exit 1; }; \
	    cp $${spef[0]} $(handoff_dir)/$$level/$${level}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    cp constraints/$${level}_$$mode.sdc $(handoff_dir)/$$level/; \
	    for corner in $(handoff_corners); do \
	      sdc=($$run/timing/$$mode/$${corner}_*/effective.sdc); \
	      [ -f "$${sdc[0]}" ] || { echo "no $$mode $$corner constraints in $$run"; exit 1; }; \
	      cp $${sdc[0]} $(handoff_dir)/$$level/$${level}_$${mode}_$$corner.sdc; \
	    done; \
	  done; \
	done
	for session in func_slow func_fast shift_slow shift_fast; do \
	  grep -q "^flat timing .*: PASS" $(handoff_flat_dir)/$$session.log || { echo "no passing flat timing $$session in $(handoff_flat_dir)"; exit 1; }; \
	  cp $(handoff_flat_dir)/$$session.log $(handoff_dir)/flat_timing/$$session.rpt; \
	done
	cp $(handoff_channel_spares) $(handoff_dir)/das_channel/das_channel_spares.txt
	cp $(handoff_top_spares) $(handoff_dir)/das_top/das_top_spares.txt
	echo "release 1.5" > $(handoff_dir)/release.txt
	cd $(handoff_dir) && find . -type f ! -name manifest.txt | sort | while read -r file; do \
	  printf '%s %12d %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$(stat -c %s "$$file")" "$${file#./}"; \
	done > manifest.txt
	cat $(handoff_dir)/manifest.txt

# two builds' hand-off views, file by file
HANDOFF_FIRST ?= $(handoff_dir)
HANDOFF_SECOND ?= build/handoff_second
.PHONY: handoff-compare handoff-compare-bad
handoff-compare:
	scripts/compare_handoff.sh $(HANDOFF_FIRST) $(HANDOFF_SECOND)

# the comparison must set apart a changed time stamp and reject a changed value
compare_bad_dir := build/ci/handoff_compare
handoff-compare-bad:
	@rm -rf $(compare_bad_dir); mkdir -p $(compare_bad_dir)/first $(compare_bad_dir)/second
	@printf '*DATE "21:47:23 Tuesday December 22, 2026"\n*C 0.0123\n' > $(compare_bad_dir)/first/view.spef
	@printf '*DATE "22:01:03 Tuesday December 22, 2026"\n*C 0.0124\n' > $(compare_bad_dir)/second/view.spef
	@for side in first second; do \
	  (cd $(compare_bad_dir)/$$side && printf '%s %12d %s\n' "$$(sha256sum view.spef | cut -d' ' -f1)" "$$(stat -c %s view.spef)" view.spef > manifest.txt); \
	done
	@scripts/compare_handoff.sh $(compare_bad_dir)/first $(compare_bad_dir)/second > $(compare_bad_dir)/compare.log 2>&1; \
	status=$$?; cat $(compare_bad_dir)/compare.log; \
	if [ $$status -ne 0 ] && grep -q "^DIFFERS view.spef: 4 lines differ" $(compare_bad_dir)/compare.log; then \
	  echo "hand-off comparison rejected the changed value, as it must"; \
	else echo "hand-off comparison did not reject the changed value"; exit 1; fi

