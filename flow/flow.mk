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

# a stage's checkpoint from the one before it: $(1) level directory,
# $(2) checkpoint, $(3) checkpoint before it, $(4) script, $(5) other inputs,
# $(6) environment
define stage_rules
$(1)/$(2).sum: $(1)/$(3).sum $(4) $(5) FORCE
	$$(write_sum)

$(1)/$(2).odb: $(1)/$(2).sum | $(1)/$(3).odb
	$$(call run_stage,$(2),$(6) $$(openroad_run) $(4))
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

$(channel_dir)/2_floorplan.sum: $(channel_dir)/1_synth.sum flow/level.tcl flow/load.tcl flow/floorplan.tcl flow/floorplan_channel.tcl $(das_channel_sdc) FORCE
	$(write_sum)

$(channel_dir)/2_floorplan.odb: $(channel_dir)/2_floorplan.sum | $(channel_dir)/1_synth.v
	$(call run_stage,2_floorplan,$(channel_env) $(openroad_run) flow/floorplan.tcl)

$(eval $(call stage_rules,$(channel_dir),3_pdn,2_floorplan,flow/pdn.tcl,flow/pdn_channel.tcl,$(channel_env)))
$(eval $(call stage_rules,$(channel_dir),4_place,3_pdn,flow/place.tcl,flow/scan.tcl,$(channel_env)))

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

# channel views, the back end's once all four exist, else estimates written
# from the placed channel
top_views_dir := $(top_dir)/views
top_final_views := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(channel_dir)/das_channel$(view))
ifeq ($(wildcard $(top_final_views)),$(top_final_views))
top_channel_views := $(channel_dir)/das_channel
top_view_targets :=
else
top_channel_views := $(top_views_dir)/das_channel_estimate
top_view_targets = $(top_view_files)
endif
top_view_files := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(top_channel_views)$(view))
top_views_env = LEVEL=das_top CHANNEL_DB=$(channel_dir)/4_place.odb CHANNEL_SDC=$(das_channel_sdc)

$(top_views_dir)/estimate.sum: $(channel_dir)/4_place.sum flow/channel_views.tcl flow/das_top_settings.tcl $(das_channel_sdc) FORCE
	$(write_sum)

$(top_views_dir)/das_channel_estimate.lef: $(top_views_dir)/estimate.sum | $(channel_dir)/4_place.odb
	$(call run_stage,lef,$(top_views_env) CHANNEL_VIEW=lef VIEW_FILE=$@ $(openroad_run) flow/channel_views.tcl)

$(top_views_dir)/das_channel_estimate_%.lib: $(top_views_dir)/estimate.sum | $(channel_dir)/4_place.odb
	$(call run_stage,lib_$*,$(top_views_env) CHANNEL_VIEW=$* VIEW_FILE=$@ $(openroad_run) flow/channel_views.tcl)

# the views in use, by content; the back end's are read as they stand, so
# that the top never starts the channel's back end
$(top_views_dir)/channel.sum: $(top_view_targets) FORCE
	@mkdir -p $(@D)
	@sha256sum $(top_view_files) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

top_env = LEVEL=das_top BUILD_DIR=$(top_dir) SDC_FILE=$(das_top_sdc) PARTITION_VIEWS=$(top_channel_views)

$(top_dir)/1_synth.sum: flow/synth.tcl flow/das_top_settings.tcl $(das_top_rtl) $(wildcard designs/das_top.json) FORCE
	$(write_sum)

$(top_dir)/1_synth.v: $(top_dir)/1_synth.sum
	$(call run_stage,1_synth,$(top_env) RTL_FILES="$(das_top_rtl)" $(YOSYS) -q -c flow/synth.tcl)

$(top_dir)/2_floorplan.sum: $(top_dir)/1_synth.sum $(top_views_dir)/channel.sum flow/level.tcl flow/load.tcl flow/floorplan.tcl flow/floorplan_top.tcl $(das_top_sdc) FORCE
	$(write_sum)

$(top_dir)/2_floorplan.odb: $(top_dir)/2_floorplan.sum | $(top_dir)/1_synth.v
	$(call run_stage,2_floorplan,$(top_env) $(openroad_run) flow/floorplan.tcl)

$(eval $(call stage_rules,$(top_dir),3_pdn,2_floorplan,flow/pdn.tcl,flow/pdn_top.tcl,$(top_env)))
$(eval $(call stage_rules,$(top_dir),4_place,3_pdn,flow/place.tcl,flow/scan.tcl flow/scan_top.tcl,$(top_env)))
$(eval $(call stage_rules,$(top_dir),4_groute,4_place,flow/groute_top.tcl,,$(top_env)))

.PHONY: das_top-views das_top-synth das_top-floorplan das_top-pdn das_top-place das_top-groute das_top-check-floorplan das_top-check-floorplan-bad das_top-early das_top-clean
das_top-views: $(top_views_dir)/channel.sum
das_top-synth: $(top_dir)/1_synth.v
das_top-floorplan: $(top_dir)/2_floorplan.odb
das_top-pdn: $(top_dir)/3_pdn.odb
das_top-place: $(top_dir)/4_place.odb
das_top-groute: $(top_dir)/4_groute.odb

das_top-check-floorplan: $(top_dir)/4_place.odb
	CHECK_SETTINGS=flow/das_top_settings.tcl CHECK_GLOBAL_DB=$(top_dir)/4_1_global.odb CHECK_PLACED_DB=$(top_dir)/4_place.odb \
	  $(top_env) $(openroad_run) scripts/check_floorplan.tcl

# the check must reject the top with its north copies 1.1 um higher, a 20 um
# plain channel that takes their pins off the top's tracks
top_bad_dir := build/flow/top_bad
das_top-check-floorplan-bad: $(top_dir)/4_place.odb
	@mkdir -p $(top_bad_dir)
	@printf '%s\n' 'read_db $(top_dir)/4_place.odb' 'foreach name {u_ch0 u_ch1} {' \
	  '  set inst [[ord::get_db_block] findInst $$name]' '  lassign [$$inst getLocation] x y' \
	  '  $$inst setPlacementStatus PLACED' '  $$inst setLocation $$x [expr {$$y + 1100}]' \
	  '  $$inst setPlacementStatus FIRM' '}' 'write_db $(top_bad_dir)/gap_20.odb' > $(top_bad_dir)/gap_20.tcl
	@$(openroad_run) $(top_bad_dir)/gap_20.tcl > $(top_bad_dir)/gap_20.log 2>&1
	@CHECK_SETTINGS=flow/das_top_settings.tcl CHECK_GLOBAL_DB=$(top_bad_dir)/gap_20.odb CHECK_PLACED_DB=$(top_bad_dir)/gap_20.odb \
	  $(top_env) $(openroad_run) scripts/check_floorplan.tcl > $(top_bad_dir)/check.log 2>&1; \
	status=$$?; grep "^FAIL" $(top_bad_dir)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL channel_pins_on_track:" $(top_bad_dir)/check.log \
	  && grep -q "^FAIL plain_channel/u_ch1-u_ch3: 20.00 um" $(top_bad_dir)/check.log; then \
	  echo "floorplan check rejected the 20 um plain channel, as it must"; \
	else echo "floorplan check did not reject the 20 um plain channel"; exit 1; fi

# constraints of the placed top, against the channel views that placed it
das_top-early: $(top_dir)/4_place.odb
	$(SIGNOFF) run signoff/das_top.toml --early $(top_dir)/4_place.odb --out $(top_dir)/early

das_top-clean:
	rm -f $(top_dir)/[1-4]_*
	rm -rf $(top_views_dir)

# the floorplan check must reject a settings file that routes signals above Metal5
.PHONY: floorplan-check-bad
floorplan-check-bad: $(channel_dir)/4_place.odb
	@mkdir -p build/flow
	@CHECK_SETTINGS=tests/cases/floorplan/signal_layers_settings.tcl $(check_channel) > build/flow/check_bad.log 2>&1; \
	status=$$?; grep "^FAIL" build/flow/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL signal_layers:" build/flow/check_bad.log; then \
	  echo "floorplan check rejected the bad settings file, as it must"; \
	else echo "floorplan check did not reject tests/cases/floorplan/signal_layers_settings.tcl"; exit 1; fi
