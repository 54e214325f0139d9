# release 1.1: the sample overflow report as a functional ECO on release
# 1.0's final top database, after flow.mk and backend.mk

eco_dir := build/das_top_eco
# each release applies its own list of patches, in order
ECO_PATCHES := eco/sample_overflow.patch

# release 1.0 is read by content and never built from here, so that no rule
# of this file can start the release's back end
eco_start := $(top_dir)/6_final.odb
eco_start_spef := $(top_dir)/6_final.spef
eco_old_synth := $(top_dir)/1_synth.v
eco_env = LEVEL=das_top BUILD_DIR=$(eco_dir) SDC_FILE=$(das_top_sdc) PARTITION_VIEWS=$(top_channel_views)
eco_liberty := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(top_channel_views)_slow.lib
ECO_JOBS ?= 8

# a checkpoint's sum with files of the release and the channel read by
# content only: $(1) those files
define eco_sum
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "$$file is missing: build release 1.0 first (make das_top-final)"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# patched sources: $(1) the release's build folder, $(2) its patches
define patched_sources
$(1)/src.sum: $(wildcard rtl/*.sv tb/*.sv) $(2) FORCE
	$$(write_sum)

$(1)/src/patches.txt: $(1)/src.sum
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r rtl tb $(1)/src/
	for file in $(2); do \
	  patch -p1 --no-backup-if-mismatch -d $(1)/src < $$$$file || exit 1; \
	  echo $$$$file >> $(1)/src/patches.txt.new; \
	done
	mv $(1)/src/patches.txt.new $$@
endef
$(eval $(call patched_sources,$(eco_dir),$(ECO_PATCHES)))

# the release's synthesis script on the patched RTL. the sum reads the
# patched rtl alone, so that a change to the bench rebuilds no layout
$(eco_dir)/1_synth.sum: $(eco_dir)/src/patches.txt flow/synth.tcl flow/das_top_settings.tcl FORCE
	@sha256sum $(eco_dir)/src/rtl/*.sv flow/synth.tcl flow/das_top_settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_dir)/1_synth.v: $(eco_dir)/1_synth.sum
	$(call run_stage,1_synth,LEVEL=das_top BUILD_DIR=$(eco_dir) RTL_FILES="$$(ls $(eco_dir)/src/rtl/*.sv)" $(YOSYS) -q -c flow/synth.tcl)

# registers added or changed, and their cones
$(eco_dir)/eco_cones.sum: $(eco_dir)/1_synth.sum flow/eco_cones.py FORCE
	$(call eco_sum,$(eco_old_synth) $(eco_liberty))

$(eco_dir)/eco_cones/cones.txt: $(eco_dir)/eco_cones.sum | $(eco_dir)/1_synth.v
	@mkdir -p $(@D)
	$(call run_stage,eco_cones,$(PYTHON) flow/eco_cones.py --old $(eco_old_synth) --new $(eco_dir)/1_synth.v \
	  $(foreach lib,$(eco_liberty),--liberty $(lib)) --jobs $(ECO_JOBS) --out $(eco_dir)/eco_cones)
	@cat $(@D)/cones.rpt

# cones copied into the released database, placed, stitched and globally routed
$(eco_dir)/2_eco_place.sum: $(eco_dir)/eco_cones.sum flow/eco_overflow_top.tcl flow/load.tcl flow/level.tcl flow/das_top_settings.tcl $(das_top_sdc) FORCE
	$(call eco_sum,$(eco_start) $(top_view_files))

$(eco_dir)/2_eco_place.odb: $(eco_dir)/2_eco_place.sum | $(eco_dir)/eco_cones/cones.txt
	$(call run_stage,2_eco_place,$(eco_env) ECO_START=$(eco_start) $(openroad_run) flow/eco_overflow_top.tcl)

# detailed route, then repair on the extraction: setup in func at the slow
# corner, hold in func and in shift at the fast corner, one corner a session
eco_repair_inputs := flow/eco_overflow_corner.tcl flow/scale_spef.py
$(eval $(call stage_rules,$(eco_dir),3_eco_route,2_eco_place,flow/eco_overflow_route.tcl,,$(eco_env)))
$(eval $(call stage_rules,$(eco_dir),4_eco_setup,3_eco_route,flow/eco_overflow_repair.tcl,$(eco_repair_inputs),$(eco_env) ECO_IN=3_eco_route ECO_OUT=4_eco_setup ECO_MODE=func ECO_CORNER=slow))
$(eval $(call stage_rules,$(eco_dir),4_eco_hold,4_eco_setup,flow/eco_overflow_repair.tcl,$(eco_repair_inputs),$(eco_env) ECO_IN=4_eco_setup ECO_OUT=4_eco_hold ECO_MODE=func ECO_CORNER=fast))
$(eval $(call stage_rules,$(eco_dir),5_eco_shift,4_eco_hold,flow/eco_overflow_repair.tcl,$(eco_repair_inputs) constraints/das_top_shift.sdc,$(eco_env) ECO_IN=4_eco_hold ECO_OUT=5_eco_shift ECO_MODE=shift ECO_CORNER=fast SDC_FILE=constraints/das_top_shift.sdc))

# fill and stream by the release's own finish script
$(eval $(call final_rules,$(eco_dir),5_eco_shift,$(eco_env),$(channel_dir)/6_final.gds))

# the stage's report: timing in both modes at both corners before and after,
# one mode and corner a session, then the figures against the start
eco_report_env = $(eco_env) ECO_START=$(eco_start)
eco_report_inputs := flow/eco_overflow_report.tcl flow/eco_overflow_corner.tcl flow/scale_spef.py
define eco_timing_rules
$(eco_dir)/eco_timing_$(1)_$(2).rpt: $(eco_dir)/6_final.gds $(eco_report_inputs) constraints/das_top_$(1).sdc
	$$(call run_stage,eco_timing_$(1)_$(2),$(eco_report_env) ECO_TIMING=$(1) ECO_CORNER=$(2) ECO_DB=$(eco_dir)/6_final.odb ECO_SPEF=$(eco_dir)/6_final.spef ECO_TIMING_OUT=$$@ $(openroad_run) flow/eco_overflow_report.tcl)

$(eco_dir)/eco_start_timing_$(1)_$(2).sum: $(eco_report_inputs) constraints/das_top_$(1).sdc FORCE
	$$(call eco_sum,$(eco_start) $(eco_start_spef))

$(eco_dir)/eco_start_timing_$(1)_$(2).rpt: $(eco_dir)/eco_start_timing_$(1)_$(2).sum
	$$(call run_stage,eco_start_timing_$(1)_$(2),$(eco_report_env) ECO_TIMING=$(1) ECO_CORNER=$(2) ECO_DB=$(eco_start) ECO_SPEF=$(eco_start_spef) ECO_TIMING_OUT=$$@ $(openroad_run) flow/eco_overflow_report.tcl)
endef
eco_timing_reports :=
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call eco_timing_rules,$(mode),$(corner)))\
  $(eval eco_timing_reports += $(eco_dir)/eco_start_timing_$(mode)_$(corner).rpt $(eco_dir)/eco_timing_$(mode)_$(corner).rpt)))

$(eco_dir)/eco.rpt: $(eco_timing_reports) flow/eco_overflow_report.tcl
	$(call run_stage,eco_report,$(eco_report_env) ECO_DB=$(eco_dir)/6_final.odb $(openroad_run) flow/eco_overflow_report.tcl)
	@cat $@

.PHONY: das_top_eco-synth das_top_eco-cones das_top_eco-place das_top_eco-route das_top_eco-repair das_top_eco-final das_top_eco-report das_top_eco-clean
das_top_eco-synth: $(eco_dir)/1_synth.v
das_top_eco-cones: $(eco_dir)/eco_cones/cones.txt
das_top_eco-place: $(eco_dir)/2_eco_place.odb
das_top_eco-route: $(eco_dir)/3_eco_route.odb
das_top_eco-repair: $(eco_dir)/5_eco_shift.odb
das_top_eco-final: $(eco_dir)/6_final.gds
das_top_eco-report: $(eco_dir)/eco.rpt

das_top_eco-clean:
	rm -rf $(eco_dir)
