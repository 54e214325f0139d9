# release 1.4's top: release 1.3's rtl with the sample FIFO's reset mend, laid
# out anew by release 1.0's stage scripts on release 1.2's channel, with the
# spare groups and revision ties placed as release 2.0's top places them.
# after eco.mk, spares_checks.mk and r2_top.mk

r14_top_dir := build/das_top_r14
R14_TOP_PATCHES := eco/sample_overflow.patch eco/revision_field.patch eco/code_window_request.patch eco/sample_reset.patch
$(eval $(call patched_sources,$(r14_top_dir),$(R14_TOP_PATCHES)))
r14_top_settings := flow/das_top_r14_settings.tcl flow/das_top_settings.tcl flow/revision_ties.tcl

# release 1.2's channel views and layout, read by content and never built from here
R14_TOP_CHANNEL ?= build/das_channel_spares
r14_top_views := $(R14_TOP_CHANNEL)/das_channel
r14_top_view_files := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(r14_top_views)$(view))
r14_top_channel_gds := $(R14_TOP_CHANNEL)/6_final.gds
r14_top_env = LEVEL=das_top_r14 BUILD_DIR=$(r14_top_dir) SDC_FILE=$(das_top_sdc) PARTITION_VIEWS=$(r14_top_views)

$(r14_top_dir)/channel.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(r14_top_view_files); do [ -f $$file ] || { echo "$$file is missing: the channel's views must be built first"; exit 1; }; done
	@sha256sum $(r14_top_view_files) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis summed over the patched rtl alone, so that a change to the bench
# rebuilds no layout
$(r14_top_dir)/1_synth.sum: $(r14_top_dir)/src/patches.txt flow/synth.tcl $(r14_top_settings) FORCE
	@sha256sum $(r14_top_dir)/src/rtl/*.sv flow/synth.tcl $(r14_top_settings) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(r14_top_dir)/1_synth.v: $(r14_top_dir)/1_synth.sum
	$(call run_stage,1_synth,$(r14_top_env) RTL_FILES="$$(ls $(r14_top_dir)/src/rtl/*.sv)" $(YOSYS) -q -c flow/synth.tcl)

$(r14_top_dir)/2_floorplan.sum: $(r14_top_dir)/1_synth.sum $(r14_top_dir)/channel.sum flow/level.tcl flow/load.tcl flow/floorplan.tcl flow/floorplan_top.tcl $(das_top_sdc) FORCE
	$(write_sum)

$(r14_top_dir)/2_floorplan.odb: $(r14_top_dir)/2_floorplan.sum | $(r14_top_dir)/1_synth.v
	$(call run_stage,2_floorplan,$(r14_top_env) $(openroad_run) flow/floorplan.tcl)

$(eval $(call stage_rules,$(r14_top_dir),3_pdn,2_floorplan,flow/pdn.tcl,flow/pdn_top.tcl,$(r14_top_env)))
$(eval $(call stage_rules,$(r14_top_dir),4_place,3_pdn,flow/place.tcl,flow/scan.tcl flow/scan_top.tcl flow/r2_top_scan.tcl flow/r2_channel_spares.tcl,$(r14_top_env)))
$(eval $(call stage_rules,$(r14_top_dir),5_cts,4_place,flow/cts.tcl,flow/groups.tcl flow/clock_branches_top.tcl,$(r14_top_env)))
$(eval $(call stage_rules,$(r14_top_dir),5_1_shift,5_cts,flow/shift_hold_top.tcl,flow/groups.tcl constraints/das_top_shift.sdc,$(r14_top_env) SDC_FILE=constraints/das_top_shift.sdc))
$(eval $(call stage_rules,$(r14_top_dir),6_route,5_1_shift,flow/route.tcl,flow/groups.tcl,$(r14_top_env) ROUTE_IN=5_1_shift))
$(eval $(call stage_rules,$(r14_top_dir),6_2_eco,6_route,flow/eco_top.tcl,flow/groups.tcl flow/scale_spef.py,$(r14_top_env) ECO_IN=6_route ECO_OUT=6_2_eco))
$(eval $(call stage_rules,$(r14_top_dir),6_3_eco,6_2_eco,flow/eco_top.tcl,,$(r14_top_env) ECO_IN=6_2_eco ECO_OUT=6_3_eco))
# nets that the extraction reads open, routed again
$(eval $(call stage_rules,$(r14_top_dir),6_4_open,6_3_eco,flow/open_nets_route.tcl,flow/open_nets.py flow/groups.tcl,$(r14_top_env) ECO_IN=6_3_eco ECO_OUT=6_4_open))

# the last sign-off misses of T18, capacitance and shift-mode hold at an
# output port, mended on the routed top
$(eval $(call stage_rules,$(r14_top_dir),6_5_fix,6_4_open,flow/routed_fix_top.tcl,flow/das_top_r14_fix.tcl flow/open_nets.py flow/scale_spef.py constraints/das_top_shift.sdc,$(r14_top_env) SDC_FILE=constraints/das_top_shift.sdc ECO_IN=6_4_open ECO_OUT=6_5_fix ROUTED_FIX=flow/das_top_r14_fix.tcl))
$(eval $(call final_rules,$(r14_top_dir),6_5_fix,$(r14_top_env),$(r14_top_channel_gds)))
$(eval $(call view_rules,$(r14_top_dir),das_top,$(r14_top_env)))

.PHONY: das_top_r14-sources das_top_r14-synth das_top_r14-place das_top_r14-cts das_top_r14-route das_top_r14-final das_top_r14-views
das_top_r14-sources: $(r14_top_dir)/src/patches.txt
das_top_r14-synth: $(r14_top_dir)/1_synth.v
das_top_r14-place: $(r14_top_dir)/4_place.odb
das_top_r14-cts: $(r14_top_dir)/5_1_shift.odb
das_top_r14-route: $(r14_top_dir)/6_route.odb
das_top_r14-final: $(r14_top_dir)/6_final.gds
das_top_r14-views: $(call level_views,$(r14_top_dir),das_top)

# own checks on the final top. the channel's final database and its sign-off
# run are read as they stand
R14_TOP_RUN ?= $(SIGNOFF_OUT)/das_top_r14
R14_TOP_CHECK_JOBS ?= 4
r14_top_final := $(r14_top_dir)/6_final.odb

.PHONY: scan-check-das_top_r14 flat-timing-das_top_r14 antenna-strict-das_top_r14 spare-coverage-das_top_r14 \
  revision-query-das_top_r14 xcheck-das_top_r14

# every chain through the release 1.2 channel, the spare flip-flops counted apart
scan-check-das_top_r14:
	$(call r2_top_missing,$(r14_top_final) $(SPARE_CHANNEL_DB))
	$(scan_shift) --spares --top das_top --netlist $(r14_top_final) --netlist $(SPARE_CHANNEL_DB) --out $(checks_dir)/scan/das_top_r14

# the four instances in both modes at the slow and fast corners, on the top's
# sign-off extraction and the release 1.2 channel's
flat-timing-das_top_r14:
	FLAT_TOP_RUN=$(R14_TOP_RUN) FLAT_CHANNEL_RUN=$(SPARE_CHANNEL_RUN) FLAT_JOBS=$(R14_TOP_CHECK_JOBS) \
	  scripts/flat_timing.sh $(checks_dir)/flat_das_top_r14

# no gate over a ratio of 200 on the stricter deck, channels merged
antenna-strict-das_top_r14:
	$(call r2_top_missing,$(r14_top_dir)/6_final.gds)
	$(PYTHON) scripts/antenna_strict.py --gds $(abspath $(r14_top_dir)/6_final.gds) --top das_top --threads $(R14_TOP_CHECK_JOBS) \
	  --out $(abspath $(checks_dir))/antenna_strict/das_top_r14

# every cell within 200 um of a complete spare group
spare-coverage-das_top_r14:
	$(call r2_top_missing,$(r14_top_final))
	@mkdir -p $(spares_checks_dir)
	$(spare_coverage) --db $(r14_top_final) --list $(spares_checks_dir)/das_top_r14.txt

# ID[3:0] on the ties of base revision 5, metal revision 0
R14_METAL_REVISION := 0
revision-query-das_top_r14:
	$(call r2_top_missing,$(r14_top_final))
	@mkdir -p $(revision_query_dir)
	REVISION_DB=$(r14_top_final) REVISION_VALUE=$(R14_METAL_REVISION) $(openroad_run) scripts/revision_query.tcl 2>&1 \
	  | tee $(revision_query_dir)/query_das_top_r14.log; \
	exit $${PIPESTATUS[0]}

# four-state reset simulation of release 1.4's rtl, the rtl part of each
# patch in order
r14_xcheck_patch := $(checks_dir)/xcheck_r14_rtl.patch
xcheck-das_top_r14: $(R14_TOP_PATCHES)
	@mkdir -p $(checks_dir)
	awk 'FNR == 1 {keep = 0} /^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(R14_TOP_PATCHES) > $(r14_xcheck_patch)
	XCHECK_MODELS=tests/models/sg13g2_tie_cells.v scripts/reset_xcheck.sh $(checks_dir)/xcheck_das_top_r14 $(r14_xcheck_patch)

# release 1.4's bench on its patched rtl, with the configuration's lock and
# design checks
.PHONY: r14-function
r14-function: das_top_r14-sources
	$(SIGNOFF) run signoff/das_top_r14.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/das_top_r14-function
