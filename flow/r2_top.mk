# release 2.0's top from r2/rtl, by release 1.0's stage scripts with
# settings of its own, after backend.mk and r2.mk

r2_top_dir := build/das_top_r2
das_top_r2_rtl := $(call rtl_files,das_top_r2)
r2_top_settings := flow/das_top_r2_settings.tcl flow/das_top_settings.tcl flow/revision_ties.tcl

# release 2.0's channel views and layout, read by content and never built
# from here; development runs may name release 1.2's channel
# (R2_TOP_CHANNEL=build/das_channel_spares), whose outline and pins are the same
R2_TOP_CHANNEL ?= build/das_channel_r2
r2_top_views := $(R2_TOP_CHANNEL)/das_channel
r2_top_view_files := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(r2_top_views)$(view))
r2_top_channel_gds := $(R2_TOP_CHANNEL)/6_final.gds
r2_top_env = LEVEL=das_top_r2 BUILD_DIR=$(r2_top_dir) SDC_FILE=$(das_top_sdc) PARTITION_VIEWS=$(r2_top_views)

$(r2_top_dir)/channel.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(r2_top_view_files); do [ -f $$file ] || { echo "$$file is missing: the channel's views must be built first"; exit 1; }; done
	@sha256sum $(r2_top_view_files) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(r2_top_dir)/1_synth.sum: flow/synth.tcl $(r2_top_settings) $(das_top_r2_rtl) designs/das_top_r2.json FORCE
	$(write_sum)

$(r2_top_dir)/1_synth.v: $(r2_top_dir)/1_synth.sum
	$(call run_stage,1_synth,$(r2_top_env) RTL_FILES="$(das_top_r2_rtl)" $(YOSYS) -q -c flow/synth.tcl)

$(r2_top_dir)/2_floorplan.sum: $(r2_top_dir)/1_synth.sum $(r2_top_dir)/channel.sum flow/level.tcl flow/load.tcl flow/floorplan.tcl flow/floorplan_top.tcl $(das_top_sdc) FORCE
	$(write_sum)

$(r2_top_dir)/2_floorplan.odb: $(r2_top_dir)/2_floorplan.sum | $(r2_top_dir)/1_synth.v
	$(call run_stage,2_floorplan,$(r2_top_env) $(openroad_run) flow/floorplan.tcl)

$(eval $(call stage_rules,$(r2_top_dir),3_pdn,2_floorplan,flow/pdn.tcl,flow/pdn_top.tcl,$(r2_top_env)))
$(eval $(call stage_rules,$(r2_top_dir),4_place,3_pdn,flow/place.tcl,flow/scan.tcl flow/scan_top.tcl flow/r2_top_scan.tcl flow/r2_channel_spares.tcl,$(r2_top_env)))
$(eval $(call stage_rules,$(r2_top_dir),5_cts,4_place,flow/cts.tcl,flow/groups.tcl flow/clock_branches_top.tcl,$(r2_top_env)))
$(eval $(call stage_rules,$(r2_top_dir),5_1_shift,5_cts,flow/shift_hold_top.tcl,flow/groups.tcl constraints/das_top_shift.sdc,$(r2_top_env) SDC_FILE=constraints/das_top_shift.sdc))
$(eval $(call stage_rules,$(r2_top_dir),6_route,5_1_shift,flow/route.tcl,flow/groups.tcl,$(r2_top_env) ROUTE_IN=5_1_shift))
$(eval $(call stage_rules,$(r2_top_dir),6_2_eco,6_route,flow/eco_top.tcl,flow/groups.tcl flow/scale_spef.py,$(r2_top_env) ECO_IN=6_route ECO_OUT=6_2_eco))
$(eval $(call stage_rules,$(r2_top_dir),6_3_eco,6_2_eco,flow/r2_top_eco.tcl,flow/eco_top.tcl,$(r2_top_env) ECO_IN=6_2_eco ECO_OUT=6_3_eco))
# nets that the extraction reads open, routed again
$(eval $(call stage_rules,$(r2_top_dir),6_4_open,6_3_eco,flow/open_nets_route.tcl,flow/open_nets.py flow/groups.tcl,$(r2_top_env) ECO_IN=6_3_eco ECO_OUT=6_4_open))
$(eval $(call final_rules,$(r2_top_dir),6_4_open,$(r2_top_env),$(r2_top_channel_gds)))

.PHONY: das_top_r2-synth das_top_r2-floorplan das_top_r2-place das_top_r2-cts das_top_r2-route das_top_r2-final
das_top_r2-synth: $(r2_top_dir)/1_synth.v
das_top_r2-floorplan: $(r2_top_dir)/2_floorplan.odb
das_top_r2-place: $(r2_top_dir)/4_place.odb
das_top_r2-cts: $(r2_top_dir)/5_1_shift.odb
das_top_r2-route: $(r2_top_dir)/6_route.odb
das_top_r2-final: $(r2_top_dir)/6_final.gds

# clock arrival at the channel pins, the top's port registers and the
# registers behind the sample-rate gates, and the tree's buffers by size,
# one corner a session on the clocked database
R2_TOP_TREE_DB ?= $(r2_top_dir)/5_1_shift.odb
.PHONY: das_top_r2-clock-report
das_top_r2-clock-report:
	@[ -f $(R2_TOP_TREE_DB) ] || { echo "$(R2_TOP_TREE_DB) is missing"; exit 1; }
	@mkdir -p $(checks_dir)/clock_r2
	for corner in slow fast; do \
	  TREE_DB=$(R2_TOP_TREE_DB) TREE_VIEWS=$(r2_top_views) CORNER=$$corner $(checks_openroad) flow/r2_top_clock_report.tcl \
	    > $(checks_dir)/clock_r2/$$corner.log 2>&1 || { tail -5 $(checks_dir)/clock_r2/$$corner.log; exit 1; }; \
	  grep -v '^\[' $(checks_dir)/clock_r2/$$corner.log; \
	done

# own checks on the final top, as release 1.3's are made. the channel's final
# database and its sign-off run are read as they stand
R2_TOP_CHANNEL_DB ?= $(R2_TOP_CHANNEL)/6_final.odb
R2_TOP_CHANNEL_RUN ?= $(SIGNOFF_OUT)/das_channel_r2
R2_TOP_RUN ?= $(SIGNOFF_OUT)/das_top_r2
R2_TOP_CHECK_JOBS ?= 4
r2_top_final := $(r2_top_dir)/6_final.odb
r2_top_missing = @for file in $(1); do [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done

.PHONY: scan-check-das_top_r2 flat-timing-das_top_r2 antenna-strict-das_top_r2 spare-coverage-das_top_r2 \
  revision-query-das_top_r2 xcheck-das_top_r2

# every chain through the release 2.0 channel, the spare flip-flops counted apart
scan-check-das_top_r2:
	$(call r2_top_missing,$(r2_top_final) $(R2_TOP_CHANNEL_DB))
	$(scan_shift) --spares --top das_top --netlist $(r2_top_final) --netlist $(R2_TOP_CHANNEL_DB) --out $(checks_dir)/scan/das_top_r2

# the four instances in both modes at the slow and fast corners, on the top's
# sign-off extraction and the release 2.0 channel's
flat-timing-das_top_r2:
	FLAT_TOP_RUN=$(R2_TOP_RUN) FLAT_CHANNEL_RUN=$(R2_TOP_CHANNEL_RUN) FLAT_JOBS=$(R2_TOP_CHECK_JOBS) \
	  scripts/flat_timing.sh $(checks_dir)/flat_das_top_r2

# no gate over a ratio of 200 on the stricter deck, channels merged
antenna-strict-das_top_r2:
	$(call r2_top_missing,$(r2_top_dir)/6_final.gds)
	$(PYTHON) scripts/antenna_strict.py --gds $(abspath $(r2_top_dir)/6_final.gds) --top das_top --threads $(R2_TOP_CHECK_JOBS) \
	  --out $(abspath $(checks_dir))/antenna_strict/das_top_r2

# every cell within 200 um of a complete spare group
spare-coverage-das_top_r2:
	$(call r2_top_missing,$(r2_top_final))
	@mkdir -p $(spares_checks_dir)
	$(spare_coverage) --db $(r2_top_final) --list $(spares_checks_dir)/das_top_r2.txt

# ID[3:0] on the ties of base revision 4, metal revision 0. the slave's read
# data register takes its name from the net ahead of the output mask
R2_METAL_REVISION := 0
revision-query-das_top_r2:
	$(call r2_top_missing,$(r2_top_final))
	@mkdir -p $(revision_query_dir)
	REVISION_DB=$(r2_top_final) REVISION_VALUE=$(R2_METAL_REVISION) REVISION_READ=rdata $(openroad_run) scripts/revision_query.tcl 2>&1 \
	  | tee $(revision_query_dir)/query_das_top_r2.log; \
	exit $${PIPESTATUS[0]}

# the four-state reset simulation reads rtl only, so it judges r2/rtl, given
# to the script as one patch from rtl/
r2_xcheck_patch := $(checks_dir)/xcheck_r2_rtl.patch
xcheck-das_top_r2:
	@mkdir -p $(checks_dir)
	diff -ruN rtl r2/rtl > $(r2_xcheck_patch).raw; [ $$? -le 1 ]
	sed -e 's|^--- rtl/|--- a/rtl/|' -e 's|^+++ r2/rtl/|+++ b/rtl/|' $(r2_xcheck_patch).raw > $(r2_xcheck_patch)
	XCHECK_MODELS=tests/models/sg13g2_tie_cells.v scripts/reset_xcheck.sh $(checks_dir)/xcheck_das_top_r2 $(r2_xcheck_patch)

# the same with release 1.0's bad case on top, the divider's reset removed,
# which must leave a control output unknown
.PHONY: xcheck-das_top_r2-bad
xcheck-das_top_r2-bad: xcheck-das_top_r2
	@XCHECK_MODELS=tests/models/sg13g2_tie_cells.v scripts/reset_xcheck.sh $(checks_dir)/xcheck_das_top_r2_bad $(r2_xcheck_patch) \
	  tests/cases/xcheck_bad/clock_divider_reset_removed.patch > $(checks_dir)/xcheck_das_top_r2_bad.log 2>&1; status=$$?; \
	cat $(checks_dir)/xcheck_das_top_r2_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL a control output of das_top is unknown" $(checks_dir)/xcheck_das_top_r2_bad.log; then \
	  echo "reset xcheck rejected release 2.0's rtl without the divider's reset, as it must"; \
	else echo "reset xcheck did not reject release 2.0's rtl without the divider's reset"; exit 1; fi
