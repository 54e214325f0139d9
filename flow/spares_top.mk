# release 1.2 at the top: the revision field and spare groups as an ECO on
# release 1.1's final eco top database, after eco.mk

spares_top_dir := build/das_top_spares
SPARES_TOP_PATCHES := eco/sample_overflow.patch eco/revision_field.patch
$(eval $(call patched_sources,$(spares_top_dir),$(SPARES_TOP_PATCHES)))

# release 1.1 is read by content and never built from here
spares_top_start := $(eco_dir)/6_final.odb
spares_top_start_spef := $(eco_dir)/6_final.spef
spares_top_old_synth := $(eco_dir)/1_synth.v

# development runs may cap the back end's threads, and the cone proofs' jobs,
# below the pinned counts (SPARES_THREADS=6 ECO_JOBS=6); the release run
# leaves both at their defaults
SPARES_THREADS ?=
SPARES_ECO_JOBS ?= $(ECO_JOBS)

# a checkpoint's sum with files of release 1.1 and the channel read by
# content only: $(1) those files
define spares_top_sum
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "$$file is missing: release 1.1 and the channel views must be built first"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the release's synthesis script on the patched rtl, summed over the rtl alone
$(spares_top_dir)/1_synth.sum: $(spares_top_dir)/src/patches.txt flow/synth.tcl flow/das_top_settings.tcl FORCE
	@sha256sum $(spares_top_dir)/src/rtl/*.sv flow/synth.tcl flow/das_top_settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(spares_top_dir)/1_synth.v: $(spares_top_dir)/1_synth.sum
	$(call run_stage,1_synth,LEVEL=das_top BUILD_DIR=$(spares_top_dir) RTL_FILES="$$(ls $(spares_top_dir)/src/rtl/*.sv)" $(YOSYS) -q -c flow/synth.tcl)

# channel views and layout of release 1.2 by default; development runs may
# name release 1.0's (SPARES_CHANNEL=build/das_channel) until those exist
SPARES_CHANNEL ?= build/das_channel_spares
spares_top_views := $(SPARES_CHANNEL)/das_channel
spares_top_view_files := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(spares_top_views)$(view))
spares_top_channel_gds := $(SPARES_CHANNEL)/6_final.gds
spares_top_liberty := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(spares_top_views)_slow.lib

# cones against release 1.1's synthesis. the metal revision's read-data
# points and its tie cells are named, because the proof takes a tie-driven
# net for a constant and would leave bits 3 to 1, equal in both releases, on
# release 1.1's folded logic
spares_top_changed := $(foreach bit,0 1 2 3,s_axi_rdata[$(bit)]_reg/D)
spares_top_named := u_regs.u_revision.*
$(spares_top_dir)/eco_cones.sum: $(spares_top_dir)/1_synth.sum flow/eco_cones.py FORCE
	$(call spares_top_sum,$(spares_top_old_synth) $(spares_top_liberty))

$(spares_top_dir)/eco_cones/cones.txt: $(spares_top_dir)/eco_cones.sum | $(spares_top_dir)/1_synth.v
	@mkdir -p $(@D)
	$(call run_stage,eco_cones,$(PYTHON) flow/eco_cones.py --old $(spares_top_old_synth) --new $(spares_top_dir)/1_synth.v \
	  $(foreach lib,$(spares_top_liberty),--liberty $(lib)) --jobs $(SPARES_ECO_JOBS) --out $(spares_top_dir)/eco_cones \
	  $(foreach point,$(spares_top_changed),--changed '$(point)') $(foreach pattern,$(spares_top_named),--named-leaf '$(pattern)'))
	@cat $(@D)/cones.rpt

# openroad under the development cap on threads: $(1) the stage script
spares_top_openroad = $(if $(SPARES_THREADS),SPARES_THREADS=$(SPARES_THREADS)) SPARES_SCRIPT=$(1) $(openroad_run) flow/spares_run.tcl
spares_top_env = LEVEL=das_top BUILD_DIR=$(spares_top_dir) SDC_FILE=$(das_top_sdc) PARTITION_VIEWS=$(spares_top_views)

# the revision's cones copied into release 1.1's database by release 1.1's
# stage script, the tie cells under their own names and dont_touch, the old
# cones swept
$(spares_top_dir)/2_eco_place.sum: $(spares_top_dir)/eco_cones.sum flow/eco_overflow_top.tcl flow/spares_run.tcl flow/load.tcl flow/level.tcl flow/das_top_settings.tcl $(das_top_sdc) FORCE
	$(call spares_top_sum,$(spares_top_start) $(spares_top_view_files))

$(spares_top_dir)/2_eco_place.odb: $(spares_top_dir)/2_eco_place.sum | $(spares_top_dir)/eco_cones/cones.txt
	$(call run_stage,2_eco_place,$(spares_top_env) ECO_START=$(spares_top_start) ECO_PREFIX=revision ECO_NAMED_CELLS='$(spares_top_named)' ECO_LEAF_BUFFER=sg13g2_buf_2 \
	  $(call spares_top_openroad,flow/eco_overflow_top.tcl))

# a stage's checkpoint from the one before it under the thread cap:
# $(1) checkpoint, $(2) checkpoint before it, $(3) script, $(4) other inputs,
# $(5) environment
define spares_top_stage
$(spares_top_dir)/$(1).sum: $(spares_top_dir)/$(2).sum $(3) $(4) flow/spares_run.tcl FORCE
	$$(write_sum)

$(spares_top_dir)/$(1).odb: $(spares_top_dir)/$(1).sum | $(spares_top_dir)/$(2).odb
	$$(call run_stage,$(1),$(5) $$(call spares_top_openroad,$(3)))
endef

# spare groups in the rows left free, the north_pins region included
$(eval $(call spares_top_stage,2_spares,2_eco_place,flow/spares.tcl,flow/spares_top.mk,$(spares_top_env) \
  SPARES_IN=$(spares_top_dir)/2_eco_place.odb SPARES_OUT=$(spares_top_dir)/2_spares.odb SPARES_LIST=$(spares_top_dir)/spares.txt))

# incremental routing and repair by release 1.1's scripts: setup in func at
# the slow corner, hold in func and in shift at the fast corner
$(eval $(call spares_top_stage,3_eco_route,2_spares,flow/eco_overflow_route.tcl,,$(spares_top_env) ECO_ROUTE_IN=2_spares))
$(eval $(call spares_top_stage,4_eco_setup,3_eco_route,flow/eco_overflow_repair.tcl,$(eco_repair_inputs),$(spares_top_env) ECO_IN=3_eco_route ECO_OUT=4_eco_setup ECO_MODE=func ECO_CORNER=slow))

# setup at the slow corner given back to the start's in each mode by sizing
# up buffers in place, before hold is repaired
$(eval $(call spares_top_stage,4_eco_resize_func,4_eco_setup,flow/spares_resize.tcl,$(eco_repair_inputs) $(spares_top_dir)/eco_start_timing_func_slow.rpt,$(spares_top_env) \
  ECO_IN=4_eco_setup ECO_OUT=4_eco_resize_func ECO_MODE=func ECO_CORNER=slow RESIZE_START_TIMING=$(spares_top_dir)/eco_start_timing_func_slow.rpt))
$(eval $(call spares_top_stage,4_eco_resize_shift,4_eco_resize_func,flow/spares_resize.tcl,$(eco_repair_inputs) constraints/das_top_shift.sdc $(spares_top_dir)/eco_start_timing_shift_slow.rpt,$(spares_top_env) \
  ECO_IN=4_eco_resize_func ECO_OUT=4_eco_resize_shift ECO_MODE=shift ECO_CORNER=slow SDC_FILE=constraints/das_top_shift.sdc RESIZE_START_TIMING=$(spares_top_dir)/eco_start_timing_shift_slow.rpt))
$(eval $(call spares_top_stage,4_eco_hold,4_eco_resize_shift,flow/eco_overflow_repair.tcl,$(eco_repair_inputs),$(spares_top_env) ECO_IN=4_eco_resize_shift ECO_OUT=4_eco_hold ECO_MODE=func ECO_CORNER=fast))
$(eval $(call spares_top_stage,5_eco_shift,4_eco_hold,flow/eco_overflow_repair.tcl,$(eco_repair_inputs) constraints/das_top_shift.sdc,$(spares_top_env) ECO_IN=4_eco_hold ECO_OUT=5_eco_shift ECO_MODE=shift ECO_CORNER=fast SDC_FILE=constraints/das_top_shift.sdc))

# fill and stream by the release's finish script, with the channel's layout
$(spares_top_dir)/6_final.sum: $(spares_top_dir)/5_eco_shift.sum flow/finish.tcl flow/spares_run.tcl FORCE
	$(call spares_top_sum,$(spares_top_channel_gds))

$(spares_top_dir)/6_final.gds: $(spares_top_dir)/6_final.sum | $(spares_top_dir)/5_eco_shift.odb
	$(call run_stage,6_final,$(spares_top_env) FINISH_IN=5_eco_shift PARTITION_GDS="$(spares_top_channel_gds)" $(call spares_top_openroad,flow/finish.tcl))

$(spares_top_dir)/6_final.odb $(spares_top_dir)/6_final.def $(spares_top_dir)/6_final.v $(spares_top_dir)/6_final.spef: $(spares_top_dir)/6_final.gds ;

# the stage's report: timing of release 1.1's final database and of this
# one in both modes at both corners, one mode and corner a session, then
# the figures against the start
spares_report_env = $(spares_top_env) ECO_START=$(spares_top_start)
spares_report_inputs := flow/eco_overflow_report.tcl flow/eco_overflow_corner.tcl flow/scale_spef.py flow/spares_run.tcl
define spares_timing_rules
$(spares_top_dir)/eco_timing_$(1)_$(2).rpt: $(spares_top_dir)/6_final.gds $(spares_report_inputs) constraints/das_top_$(1).sdc
	$$(call run_stage,eco_timing_$(1)_$(2),$(spares_report_env) ECO_TIMING=$(1) ECO_CORNER=$(2) ECO_DB=$(spares_top_dir)/6_final.odb ECO_SPEF=$(spares_top_dir)/6_final.spef ECO_TIMING_OUT=$$@ $$(call spares_top_openroad,flow/eco_overflow_report.tcl))

$(spares_top_dir)/eco_start_timing_$(1)_$(2).sum: $(spares_report_inputs) constraints/das_top_$(1).sdc FORCE
	$$(call spares_top_sum,$(spares_top_start) $(spares_top_start_spef) $(spares_top_view_files))

$(spares_top_dir)/eco_start_timing_$(1)_$(2).rpt: $(spares_top_dir)/eco_start_timing_$(1)_$(2).sum
	$$(call run_stage,eco_start_timing_$(1)_$(2),$(spares_report_env) ECO_TIMING=$(1) ECO_CORNER=$(2) ECO_DB=$(spares_top_start) ECO_SPEF=$(spares_top_start_spef) ECO_TIMING_OUT=$$@ $$(call spares_top_openroad,flow/eco_overflow_report.tcl))
endef
spares_timing_reports :=
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call spares_timing_rules,$(mode),$(corner)))\
  $(eval spares_timing_reports += $(spares_top_dir)/eco_start_timing_$(mode)_$(corner).rpt $(spares_top_dir)/eco_timing_$(mode)_$(corner).rpt)))

$(spares_top_dir)/eco.rpt: $(spares_timing_reports) flow/spares_top_report.tcl
	$(call run_stage,eco_report,$(spares_report_env) ECO_DB=$(spares_top_dir)/6_final.odb $(openroad_run) flow/spares_top_report.tcl)
	@cat $@

# each bit of ID[3:0] on its tie cell, the other value beside it, and a path
# of logic to its read-data register
revision_query_dir := build/checks/revision
revision-query: $(spares_top_dir)/6_final.odb
	@mkdir -p $(revision_query_dir)
	REVISION_DB=$< $(openroad_run) scripts/revision_query.tcl 2>&1 | tee $(revision_query_dir)/query.log; \
	exit $${PIPESTATUS[0]}

# the query must fail on the final database with bit 2's other tie removed,
# which takes its dont_touch off first
revision-query-bad: $(spares_top_dir)/6_final.odb
	@mkdir -p $(revision_query_dir)
	@printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	  'set inst [$$block findInst {u_regs.u_revision.g_bit\[2\].u_high}]' '$$inst setDoNotTouch 0' 'odb::dbInst_destroy $$inst' \
	  'write_db $(revision_query_dir)/no_high_2.odb' > $(revision_query_dir)/no_high_2.tcl
	@$(openroad_run) $(revision_query_dir)/no_high_2.tcl > $(revision_query_dir)/no_high_2.log 2>&1
	@REVISION_DB=$(revision_query_dir)/no_high_2.odb $(openroad_run) scripts/revision_query.tcl > $(revision_query_dir)/bad.log 2>&1; \
	status=$$?; grep "^FAIL" $(revision_query_dir)/bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL ID\[2\]: no tie cell u_regs.u_revision.g_bit\[2\].u_high' $(revision_query_dir)/bad.log; then \
	  echo "revision query rejected the database without bit 2's other tie, as it must"; \
	else echo "revision query did not reject the database without bit 2's other tie"; exit 1; fi

.PHONY: das_top_spares-sources das_top_spares-synth das_top_spares-cones das_top_spares-revision das_top_spares-groups \
  das_top_spares-route das_top_spares-repair das_top_spares-final das_top_spares-report revision-query revision-query-bad das_top_spares-clean
das_top_spares-sources: $(spares_top_dir)/src/patches.txt
das_top_spares-synth: $(spares_top_dir)/1_synth.v
das_top_spares-cones: $(spares_top_dir)/eco_cones/cones.txt
das_top_spares-revision: $(spares_top_dir)/2_eco_place.odb
das_top_spares-groups: $(spares_top_dir)/2_spares.odb
das_top_spares-route: $(spares_top_dir)/3_eco_route.odb
das_top_spares-repair: $(spares_top_dir)/5_eco_shift.odb
das_top_spares-final: $(spares_top_dir)/6_final.gds
das_top_spares-report: $(spares_top_dir)/eco.rpt

das_top_spares-clean:
	rm -rf $(spares_top_dir)
