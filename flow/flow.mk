PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

FORCE:

# each stage checkpoint depends on a .sum file that holds the hash of its
# inputs' content, rewritten only when that hash changes, so new file dates
# alone rebuild nothing
define write_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a tool with its log and wall time beside the checkpoint
# $(1) stage name, $(2) command
define run_stage
	@mkdir -p $(@D)
	@rm -f $@
	@echo "$(1): $(@D)"
	@start=$$(date +%s); \
	$(2) > $(@D)/$(1).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(@D)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(@D)/$(1).log; exit $$status; fi
endef

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null || echo rtl/*.sv)

openroad_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

# das_channel

channel_dir := build/das_channel
das_channel_rtl ?= $(call rtl_files,das_channel)
das_channel_sdc ?= constraints/das_channel_func.sdc
channel_env = LEVEL=das_channel BUILD_DIR=$(channel_dir) SDC_FILE=$(das_channel_sdc)

$(channel_dir)/1_synth.sum: flow/synth.tcl flow/das_channel_settings.tcl $(das_channel_rtl) $(wildcard designs/das_channel.json) FORCE
	$(write_sum)

$(channel_dir)/1_synth.v: $(channel_dir)/1_synth.sum
	$(call run_stage,1_synth,$(channel_env) RTL_FILES="$(das_channel_rtl)" $(YOSYS) -q -c flow/synth.tcl)

$(channel_dir)/2_floorplan.sum: $(channel_dir)/1_synth.sum flow/load.tcl flow/floorplan_channel.tcl $(das_channel_sdc) FORCE
	$(write_sum)

$(channel_dir)/2_floorplan.odb: $(channel_dir)/2_floorplan.sum | $(channel_dir)/1_synth.v
	$(call run_stage,2_floorplan,$(channel_env) $(openroad_run) flow/floorplan_channel.tcl)

$(channel_dir)/3_pdn.sum: $(channel_dir)/2_floorplan.sum flow/pdn_channel.tcl FORCE
	$(write_sum)

$(channel_dir)/3_pdn.odb: $(channel_dir)/3_pdn.sum | $(channel_dir)/2_floorplan.odb
	$(call run_stage,3_pdn,$(channel_env) $(openroad_run) flow/pdn_channel.tcl)

$(channel_dir)/4_place.sum: $(channel_dir)/3_pdn.sum flow/place.tcl flow/scan.tcl FORCE
	$(write_sum)

$(channel_dir)/4_place.odb: $(channel_dir)/4_place.sum | $(channel_dir)/3_pdn.odb
	$(call run_stage,4_place,$(channel_env) $(openroad_run) flow/place.tcl)

.PHONY: das_channel-synth das_channel-floorplan das_channel-pdn das_channel-place das_channel-check-floorplan das_channel-clean
das_channel-synth: $(channel_dir)/1_synth.v
das_channel-floorplan: $(channel_dir)/2_floorplan.odb
das_channel-pdn: $(channel_dir)/3_pdn.odb
das_channel-place: $(channel_dir)/4_place.odb

check_channel = CHECK_GLOBAL_DB=$(channel_dir)/4_1_global.odb CHECK_PLACED_DB=$(channel_dir)/4_place.odb $(openroad_run) scripts/check_floorplan.tcl

das_channel-check-floorplan: $(channel_dir)/4_place.odb
	CHECK_SETTINGS=flow/das_channel_settings.tcl $(check_channel)

das_channel-clean:
	rm -f $(channel_dir)/[1-4]_*

# das_top

top_dir := build/das_top
das_top_rtl ?= $(call rtl_files,das_top)
das_top_sdc ?= constraints/das_top_func.sdc
top_env = LEVEL=das_top BUILD_DIR=$(top_dir) SDC_FILE=$(das_top_sdc)

$(top_dir)/1_synth.sum: flow/synth.tcl flow/das_top_settings.tcl $(das_top_rtl) $(wildcard designs/das_top.json) FORCE
	$(write_sum)

$(top_dir)/1_synth.v: $(top_dir)/1_synth.sum
	$(call run_stage,1_synth,$(top_env) RTL_FILES="$(das_top_rtl)" $(YOSYS) -q -c flow/synth.tcl)

$(top_dir)/2_floorplan.sum: $(top_dir)/1_synth.sum $(channel_dir)/4_place.sum flow/load.tcl flow/floorplan_top.tcl $(das_top_sdc) FORCE
	$(write_sum)

$(top_dir)/2_floorplan.odb: $(top_dir)/2_floorplan.sum | $(top_dir)/1_synth.v $(channel_dir)/4_place.odb
	$(call run_stage,2_floorplan,$(top_env) $(openroad_run) flow/floorplan_top.tcl)

$(top_dir)/3_pdn.sum: $(top_dir)/2_floorplan.sum flow/pdn_top.tcl FORCE
	$(write_sum)

$(top_dir)/3_pdn.odb: $(top_dir)/3_pdn.sum | $(top_dir)/2_floorplan.odb
	$(call run_stage,3_pdn,$(top_env) $(openroad_run) flow/pdn_top.tcl)

.PHONY: das_top-synth das_top-floorplan das_top-pdn das_top-clean
das_top-synth: $(top_dir)/1_synth.v
das_top-floorplan: $(top_dir)/2_floorplan.odb
das_top-pdn: $(top_dir)/3_pdn.odb

das_top-clean:
	rm -f $(top_dir)/[1-4]_*

# the floorplan check must reject a settings file that routes signals above Metal5
.PHONY: floorplan-check-bad
floorplan-check-bad: $(channel_dir)/4_place.odb
	@mkdir -p build/flow
	@CHECK_SETTINGS=tests/cases/floorplan/signal_layers_settings.tcl $(check_channel) > build/flow/check_bad.log 2>&1; \
	status=$$?; grep "^FAIL" build/flow/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL signal_layers:" build/flow/check_bad.log; then \
	  echo "floorplan check rejected the bad settings file, as it must"; \
	else echo "floorplan check did not reject tests/cases/floorplan/signal_layers_settings.tcl"; exit 1; fi
