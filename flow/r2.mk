# release 2.0's channel from r2/rtl, by the release 1.0 stage scripts with
# settings of its own, after backend.mk

r2_channel_dir := build/das_channel_r2
das_channel_r2_rtl := $(call rtl_files,das_channel_r2)
r2_channel_settings := flow/das_channel_r2_settings.tcl flow/das_channel_settings.tcl
r2_channel_flow_sdc := flow/das_channel_r2_flow.sdc
r2_channel_env = LEVEL=das_channel_r2 BUILD_DIR=$(r2_channel_dir) SDC_FILE=$(r2_channel_flow_sdc)
r2_channel_view_env = LEVEL=das_channel_r2 BUILD_DIR=$(r2_channel_dir) SDC_FILE=$(das_channel_sdc)

$(r2_channel_dir)/1_synth.sum: flow/synth.tcl $(r2_channel_settings) $(das_channel_r2_rtl) designs/das_channel_r2.json FORCE
	$(write_sum)

$(r2_channel_dir)/1_synth.v: $(r2_channel_dir)/1_synth.sum
	$(call run_stage,1_synth,$(r2_channel_env) RTL_FILES="$(das_channel_r2_rtl)" $(YOSYS) -q -c flow/synth.tcl)

$(r2_channel_dir)/2_floorplan.sum: $(r2_channel_dir)/1_synth.sum flow/level.tcl flow/load.tcl flow/floorplan.tcl flow/floorplan_channel.tcl $(das_channel_sdc) $(r2_channel_flow_sdc) FORCE
	$(write_sum)

$(r2_channel_dir)/2_floorplan.odb: $(r2_channel_dir)/2_floorplan.sum | $(r2_channel_dir)/1_synth.v
	$(call run_stage,2_floorplan,$(r2_channel_env) $(openroad_run) flow/floorplan.tcl)

# spare groups join the scan stage, after global placement
$(eval $(call stage_rules,$(r2_channel_dir),3_pdn,2_floorplan,flow/pdn.tcl,flow/pdn_channel.tcl,$(r2_channel_env)))
$(eval $(call stage_rules,$(r2_channel_dir),4_place,3_pdn,flow/place.tcl,flow/scan.tcl flow/r2_channel_scan.tcl flow/r2_channel_spares.tcl flow/r2_slow_rc.tcl,$(r2_channel_env)))
$(eval $(call stage_rules,$(r2_channel_dir),5_cts,4_place,flow/cts.tcl,flow/groups.tcl flow/r2_clock_branches.tcl flow/r2_slow_rc.tcl flow/r2_clock_tree.tcl flow/clock_branches_channel.tcl,$(r2_channel_env)))
$(eval $(call stage_rules,$(r2_channel_dir),6_route,5_cts,flow/route.tcl,flow/groups.tcl,$(r2_channel_env) ROUTE_IN=5_cts))

# the top's repair round on the routed channel, on the extraction scaled to
# the sign-off corners' capacitance: the flow's nominal extraction read
# +0.20 ns where sign-off read -0.192 ns on the butterfly's operand swap
$(eval $(call stage_rules,$(r2_channel_dir),6_2_eco,6_route,flow/eco_top.tcl,flow/groups.tcl flow/scale_spef.py,$(r2_channel_env) ECO_IN=6_route ECO_OUT=6_2_eco))
$(eval $(call final_rules,$(r2_channel_dir),6_2_eco,$(r2_channel_env),))
$(eval $(call view_rules,$(r2_channel_dir),das_channel,$(r2_channel_view_env)))

r2_channel_views = $(call level_views,$(r2_channel_dir),das_channel)

.PHONY: das_channel_r2-synth das_channel_r2-place das_channel_r2-cts das_channel_r2-route das_channel_r2-final das_channel_r2-views
das_channel_r2-synth: $(r2_channel_dir)/1_synth.v
das_channel_r2-place: $(r2_channel_dir)/4_place.odb
das_channel_r2-cts: $(r2_channel_dir)/5_cts.odb
das_channel_r2-route: $(r2_channel_dir)/6_route.odb
das_channel_r2-final: $(r2_channel_dir)/6_final.gds
das_channel_r2-views: $(r2_channel_views)

# own checks of the release 2.0 channel: its abstract against release 1.2's,
# every chain shifted with the spare flip-flops apart, spare coverage, and
# the stricter antenna deck. release 1.2's abstract is read as it stands
R2_REFERENCE_LEF ?= build/das_channel_spares/das_channel.lef
.PHONY: das_channel_r2-abstract-compare scan-check-das_channel_r2 spare-coverage-das_channel_r2 antenna-strict-das_channel_r2
das_channel_r2-abstract-compare: $(r2_channel_dir)/das_channel.lef
	@[ -f $(R2_REFERENCE_LEF) ] || { echo "$(R2_REFERENCE_LEF) is missing: it comes from release 1.2's build"; exit 1; }
	$(PYTHON) scripts/compare_abstract.py $(R2_REFERENCE_LEF) $(r2_channel_dir)/das_channel.lef

scan-check-das_channel_r2: $(r2_channel_dir)/6_final.odb
	$(scan_shift) --spares --top das_channel --netlist $(r2_channel_dir)/6_final.odb --out $(checks_dir)/scan/das_channel_r2

spare-coverage-das_channel_r2: $(r2_channel_dir)/6_final.odb
	@mkdir -p $(spares_checks_dir)
	$(spare_coverage) --db $(r2_channel_dir)/6_final.odb --list $(spares_checks_dir)/das_channel_r2.txt

antenna-strict-das_channel_r2: $(r2_channel_dir)/6_final.gds
	$(PYTHON) scripts/antenna_strict.py --gds $(abspath $(r2_channel_dir)/6_final.gds) --top das_channel --threads 2 \
	  --out $(abspath $(checks_dir))/antenna_strict/das_channel_r2
