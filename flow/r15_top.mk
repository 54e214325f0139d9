# release 1.5's top: release 1.4's rtl with the bus reset mend, laid out anew
# as release 1.4's top on release 1.2's channel.
# after eco.mk, spares_checks.mk, r2_top.mk and r14_top.mk

r15_top_dir := build/das_top_r15
R15_TOP_PATCHES := eco/sample_overflow.patch eco/revision_field.patch eco/code_window_request.patch eco/sample_reset.patch eco/bus_reset.patch
$(eval $(call patched_sources,$(r15_top_dir),$(R15_TOP_PATCHES)))
r15_top_settings := flow/das_top_r15_settings.tcl flow/das_top_r14_settings.tcl flow/das_top_settings.tcl flow/revision_ties.tcl

# release 1.2's channel views and layout, read by content and never built from here
R15_TOP_CHANNEL ?= build/das_channel_spares
r15_top_views := $(R15_TOP_CHANNEL)/das_channel
r15_top_view_files := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(r15_top_views)$(view))
r15_top_channel_gds := $(R15_TOP_CHANNEL)/6_final.gds
r15_top_env = LEVEL=das_top_r15 BUILD_DIR=$(r15_top_dir) SDC_FILE=$(das_top_sdc) PARTITION_VIEWS=$(r15_top_views)

$(r15_top_dir)/channel.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(r15_top_view_files); do [ -f $$file ] || { echo "$$file is missing: the channel's views must be built first"; exit 1; }; done
	@sha256sum $(r15_top_view_files) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis summed over the patched rtl alone, so that a change to the bench
# rebuilds no layout
$(r15_top_dir)/1_synth.sum: $(r15_top_dir)/src/patches.txt flow/synth.tcl $(r15_top_settings) FORCE
	@sha256sum $(r15_top_dir)/src/rtl/*.sv flow/synth.tcl $(r15_top_settings) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(r15_top_dir)/1_synth.v: $(r15_top_dir)/1_synth.sum
	$(call run_stage,1_synth,$(r15_top_env) RTL_FILES="$$(ls $(r15_top_dir)/src/rtl/*.sv)" $(YOSYS) -q -c flow/synth.tcl)

$(r15_top_dir)/2_floorplan.sum: $(r15_top_dir)/1_synth.sum $(r15_top_dir)/channel.sum flow/level.tcl flow/load.tcl flow/floorplan.tcl flow/floorplan_top.tcl $(das_top_sdc) FORCE
	$(write_sum)

$(r15_top_dir)/2_floorplan.odb: $(r15_top_dir)/2_floorplan.sum | $(r15_top_dir)/1_synth.v
	$(call run_stage,2_floorplan,$(r15_top_env) $(openroad_run) flow/floorplan.tcl)

$(eval $(call stage_rules,$(r15_top_dir),3_pdn,2_floorplan,flow/pdn.tcl,flow/pdn_top.tcl,$(r15_top_env)))
$(eval $(call stage_rules,$(r15_top_dir),4_place,3_pdn,flow/place.tcl,flow/scan.tcl flow/scan_top.tcl flow/r2_top_scan.tcl flow/r2_channel_spares.tcl,$(r15_top_env)))
$(eval $(call stage_rules,$(r15_top_dir),5_cts,4_place,flow/cts.tcl,flow/groups.tcl flow/clock_branches_top.tcl,$(r15_top_env)))
$(eval $(call stage_rules,$(r15_top_dir),5_1_shift,5_cts,flow/shift_hold_top.tcl,flow/groups.tcl constraints/das_top_shift.sdc,$(r15_top_env) SDC_FILE=constraints/das_top_shift.sdc))
$(eval $(call stage_rules,$(r15_top_dir),6_route,5_1_shift,flow/route.tcl,flow/groups.tcl,$(r15_top_env) ROUTE_IN=5_1_shift))
$(eval $(call stage_rules,$(r15_top_dir),6_2_eco,6_route,flow/eco_top.tcl,flow/groups.tcl flow/scale_spef.py,$(r15_top_env) ECO_IN=6_route ECO_OUT=6_2_eco))
$(eval $(call stage_rules,$(r15_top_dir),6_3_eco,6_2_eco,flow/eco_top.tcl,,$(r15_top_env) ECO_IN=6_2_eco ECO_OUT=6_3_eco))
# nets that the extraction reads open, routed again
$(eval $(call stage_rules,$(r15_top_dir),6_4_open,6_3_eco,flow/open_nets_route.tcl,flow/open_nets.py flow/groups.tcl,$(r15_top_env) ECO_IN=6_3_eco ECO_OUT=6_4_open))

# the first sign-off's misses, capacitance, shift-mode hold at an output port
# and the skid buffer's late clock branch, mended on the routed top
$(eval $(call stage_rules,$(r15_top_dir),6_5_fix,6_4_open,flow/routed_fix_top.tcl,flow/das_top_r15_fix.tcl flow/open_nets.py flow/scale_spef.py constraints/das_top_shift.sdc,$(r15_top_env) SDC_FILE=constraints/das_top_shift.sdc ECO_IN=6_4_open ECO_OUT=6_5_fix ROUTED_FIX=flow/das_top_r15_fix.tcl))
$(eval $(call final_rules,$(r15_top_dir),6_5_fix,$(r15_top_env),$(r15_top_channel_gds)))
$(eval $(call view_rules,$(r15_top_dir),das_top,$(r15_top_env)))

.PHONY: das_top_r15-sources das_top_r15-synth das_top_r15-place das_top_r15-cts das_top_r15-route das_top_r15-final das_top_r15-views
das_top_r15-sources: $(r15_top_dir)/src/patches.txt
das_top_r15-synth: $(r15_top_dir)/1_synth.v
das_top_r15-place: $(r15_top_dir)/4_place.odb
das_top_r15-cts: $(r15_top_dir)/5_1_shift.odb
das_top_r15-route: $(r15_top_dir)/6_route.odb
das_top_r15-final: $(r15_top_dir)/6_final.gds
das_top_r15-views: $(call level_views,$(r15_top_dir),das_top)

# own checks on the final top. the channel's final database and its sign-off
# run are read as they stand
R15_TOP_RUN ?= $(SIGNOFF_OUT)/das_top_r15
R15_TOP_CHECK_JOBS ?= 4
r15_top_final := $(r15_top_dir)/6_final.odb

.PHONY: scan-check-das_top_r15 flat-timing-das_top_r15 antenna-strict-das_top_r15 spare-coverage-das_top_r15 \
  revision-query-das_top_r15 xcheck-das_top_r15

# every chain through the release 1.2 channel, the spare flip-flops counted apart
scan-check-das_top_r15:
	$(call r2_top_missing,$(r15_top_final) $(SPARE_CHANNEL_DB))
	$(scan_shift) --spares --top das_top --netlist $(r15_top_final) --netlist $(SPARE_CHANNEL_DB) --out $(checks_dir)/scan/das_top_r15

# the four instances in both modes at the slow and fast corners, on the top's
# sign-off extraction and the release 1.2 channel's
flat-timing-das_top_r15:
	FLAT_TOP_RUN=$(R15_TOP_RUN) FLAT_CHANNEL_RUN=$(SPARE_CHANNEL_RUN) FLAT_JOBS=$(R15_TOP_CHECK_JOBS) \
	  scripts/flat_timing.sh $(checks_dir)/flat_das_top_r15

# no gate over a ratio of 200 on the stricter deck, channels merged
antenna-strict-das_top_r15:
	$(call r2_top_missing,$(r15_top_dir)/6_final.gds)
	$(PYTHON) scripts/antenna_strict.py --gds $(abspath $(r15_top_dir)/6_final.gds) --top das_top --threads $(R15_TOP_CHECK_JOBS) \
	  --out $(abspath $(checks_dir))/antenna_strict/das_top_r15

# every cell within 200 um of a complete spare group
spare-coverage-das_top_r15:
	$(call r2_top_missing,$(r15_top_final))
	@mkdir -p $(spares_checks_dir)
	$(spare_coverage) --db $(r15_top_final) --list $(spares_checks_dir)/das_top_r15.txt

# ID[3:0] on the ties of base revision 6, metal revision 0. the slave's read
# data register takes its name from the net ahead of the output mask
R15_METAL_REVISION := 0
revision-query-das_top_r15:
	$(call r2_top_missing,$(r15_top_final))
	@mkdir -p $(revision_query_dir)
	REVISION_DB=$(r15_top_final) REVISION_VALUE=$(R15_METAL_REVISION) REVISION_READ=rdata $(openroad_run) scripts/revision_query.tcl 2>&1 \
	  | tee $(revision_query_dir)/query_das_top_r15.log; \
	exit $${PIPESTATUS[0]}

# four-state reset simulation of release 1.5's rtl, the rtl part of each
# patch in order
r15_xcheck_patch := $(checks_dir)/xcheck_r15_rtl.patch
xcheck-das_top_r15: $(R15_TOP_PATCHES)
	@mkdir -p $(checks_dir)
	awk 'FNR == 1 {keep = 0} /^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(R15_TOP_PATCHES) > $(r15_xcheck_patch)
	XCHECK_MODELS=tests/models/sg13g2_tie_cells.v scripts/reset_xcheck.sh $(checks_dir)/xcheck_das_top_r15 $(r15_xcheck_patch)

# release 1.5's bench on its patched rtl, with the configuration's lock and
# design checks
.PHONY: r15-function
r15-function: das_top_r15-sources
	$(SIGNOFF) run signoff/das_top_r15.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/das_top_r15-function
