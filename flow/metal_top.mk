# release 1.3 at the top: the code server's fix and metal revision 1 as a
# metal-only eco on release 1.2's final top database, after spares_top.mk

metal_top_dir := build/das_top_metal
METAL_TOP_PATCHES := $(SPARES_TOP_PATCHES) eco/code_window_request.patch
$(eval $(call patched_sources,$(metal_top_dir),$(METAL_TOP_PATCHES)))

# release 1.2 is read by content and never built from here
metal_top_start := $(spares_top_dir)/6_final.odb
metal_top_start_spef := $(spares_top_dir)/6_final.spef
metal_top_old_synth := $(spares_top_dir)/1_synth.v

# the release's synthesis script on the patched rtl, summed over the rtl alone
$(metal_top_dir)/1_synth.sum: $(metal_top_dir)/src/patches.txt flow/synth.tcl flow/das_top_settings.tcl FORCE
	@sha256sum $(metal_top_dir)/src/rtl/*.sv flow/synth.tcl flow/das_top_settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(metal_top_dir)/1_synth.v: $(metal_top_dir)/1_synth.sum
	$(call run_stage,1_synth,LEVEL=das_top BUILD_DIR=$(metal_top_dir) RTL_FILES="$$(ls $(metal_top_dir)/src/rtl/*.sv)" $(YOSYS) -q -c flow/synth.tcl)


# cones against release 1.2's synthesis, the revision bit named as in
# release 1.2. the stage maps exactly these points, and stops on any other
metal_top_liberty := $(spares_top_liberty)
metal_top_changed := s_axi_rdata[0]_reg/D
metal_top_named := u_regs.u_revision.*
metal_points := u_server.window_loaded_reg/D u_regs.window_acknowledge_reg/D s_axi_rdata[0]_reg/D
metal_and_points := u_server.window_loaded_reg/D u_regs.window_acknowledge_reg/D
$(metal_top_dir)/eco_cones.sum: $(metal_top_dir)/1_synth.sum flow/eco_cones.py FORCE
	$(call spares_top_sum,$(metal_top_old_synth) $(metal_top_liberty))

$(metal_top_dir)/eco_cones/cones.txt: $(metal_top_dir)/eco_cones.sum | $(metal_top_dir)/1_synth.v
	@mkdir -p $(@D)
	$(call run_stage,eco_cones,$(PYTHON) flow/eco_cones.py --old $(metal_top_old_synth) --new $(metal_top_dir)/1_synth.v \
	  $(foreach lib,$(metal_top_liberty),--liberty $(lib)) --jobs $(SPARES_ECO_JOBS) --out $(metal_top_dir)/eco_cones \
	  $(foreach point,$(metal_top_changed),--changed '$(point)') $(foreach pattern,$(metal_top_named),--named-leaf '$(pattern)'))
	@cat $(@D)/cones.rpt

# the layers that the release may change, and those held as they are
metal_route_layers := Metal1-Metal4
metal_held_layers := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
metal_env = LEVEL=das_top BUILD_DIR=$(metal_top_dir) SDC_FILE=$(das_top_sdc) PARTITION_VIEWS=$(spares_top_views)
metal_python = $(openroad_run) -python
metal_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(spares_top_views).lef

# the points mapped onto one spare group's nand2 and inv cells, and the
# revision bit moved to its other tie
$(metal_top_dir)/2_metal_edit.sum: $(metal_top_dir)/eco_cones.sum flow/metal_edit.tcl flow/level.tcl flow/das_top_settings.tcl FORCE
	$(call spares_top_sum,$(metal_top_start) $(spares_top_view_files))

$(metal_top_dir)/2_metal_edit.odb: $(metal_top_dir)/2_metal_edit.sum | $(metal_top_dir)/eco_cones/cones.txt
	$(call run_stage,2_metal_edit,$(metal_env) METAL_START=$(metal_top_start) METAL_CONES=$(metal_top_dir)/eco_cones/cones.rpt \
	  METAL_POINTS='$(metal_points)' METAL_AND_POINTS='$(metal_and_points)' METAL_REQUEST=u_regs.window_request_reg/Q \
	  METAL_TIE_FROM='u_regs.u_revision.g_bit[0].u_low' METAL_TIE_TO='u_regs.u_revision.g_bit[0].u_high' \
	  METAL_NETS=$(metal_top_dir)/metal_nets.txt METAL_REPORT=$(metal_top_dir)/metal_edit.rpt $(openroad_run) flow/metal_edit.tcl)
	@cat $(metal_top_dir)/metal_edit.rpt

# the routing steps below are redone together when this sum changes, that
# is when the edit or a routing script changes in content
$(metal_top_dir)/3_metal_route.sum: $(metal_top_dir)/2_metal_edit.sum flow/metal_route.tcl flow/metal_wires.py FORCE
	$(write_sum)

# the changed nets with their layers and length in release 1.2's database,
# before any routing; one on a held layer or beside the reset and scan
# enable trees stops the stage
$(metal_top_dir)/metal_nets_start.rpt: $(metal_top_dir)/3_metal_route.sum | $(metal_top_dir)/2_metal_edit.odb
	$(call run_stage,2_metal_nets,$(metal_python) flow/metal_wires.py report --db $(metal_top_start) \
	  --net u_regs.window_request --nets $(metal_top_dir)/metal_nets.txt --check $(foreach layer,$(metal_held_layers),--held-layer $(layer)) \
	  --out $@.new)
	@mv $@.new $@
	@cat $@

# every other wire held as a special net in a scratch DEF
$(metal_top_dir)/3_metal_scratch.def: $(metal_top_dir)/3_metal_route.sum | $(metal_top_dir)/metal_nets_start.rpt
	$(call run_stage,3_metal_hold,$(metal_python) flow/metal_wires.py hold \
	  $(foreach lef,$(metal_lefs),--lef $(lef)) --defin $(metal_top_dir)/2_metal_edit.def \
	  --nets $(metal_top_dir)/metal_nets.txt --out $@)

# the changed nets routed in the scratch session, on the layers that may change
$(metal_top_dir)/3_metal_scratch.odb: $(metal_top_dir)/3_metal_route.sum | $(metal_top_dir)/3_metal_scratch.def
	$(call run_stage,3_metal_scratch,$(metal_env) METAL_ROUTE_LAYERS=$(metal_route_layers) $(openroad_run) flow/metal_route.tcl)

# their wiring spliced into the edited database, shape for shape
$(metal_top_dir)/3_metal_route.odb: $(metal_top_dir)/3_metal_route.sum | $(metal_top_dir)/3_metal_scratch.odb
	$(call run_stage,3_metal_route,$(metal_python) flow/metal_wires.py splice --db $(metal_top_dir)/2_metal_edit.odb \
	  --routed $(metal_top_dir)/3_metal_scratch.odb --routed-def $(metal_top_dir)/3_metal_scratch_routed.def --nets $(metal_top_dir)/metal_nets.txt --out $@)

$(metal_top_dir)/metal_nets_final.rpt: $(metal_top_dir)/3_metal_route.sum | $(metal_top_dir)/3_metal_route.odb
	$(call run_stage,3_metal_nets,$(metal_python) flow/metal_wires.py report --db $(metal_top_dir)/3_metal_route.odb \
	  --net u_regs.window_request --nets $(metal_top_dir)/metal_nets.txt --out $@.new)
	@mv $@.new $@
	@cat $@

# fill is in place already; the finish script streams the GDS with the
# release 1.2 channel's layout, extracts and reports
$(metal_top_dir)/6_final.sum: $(metal_top_dir)/3_metal_route.sum flow/finish.tcl flow/spares_run.tcl FORCE
	$(call spares_top_sum,$(spares_top_channel_gds))

$(metal_top_dir)/6_final.gds: $(metal_top_dir)/6_final.sum | $(metal_top_dir)/3_metal_route.odb $(metal_top_dir)/metal_nets_final.rpt
	$(call run_stage,6_final,$(metal_env) FINISH_IN=3_metal_route PARTITION_GDS="$(spares_top_channel_gds)" $(call spares_top_openroad,flow/finish.tcl))

$(metal_top_dir)/6_final.odb $(metal_top_dir)/6_final.def $(metal_top_dir)/6_final.v $(metal_top_dir)/6_final.spef: $(metal_top_dir)/6_final.gds ;

# timing of release 1.2's final database and of this one in both modes at
# both corners, one mode and corner a session, by release 1.1's report script
metal_report_env = $(metal_env) ECO_START=$(metal_top_start)
define metal_timing_rules
$(metal_top_dir)/eco_timing_$(1)_$(2).rpt: $(metal_top_dir)/6_final.gds $(spares_report_inputs) constraints/das_top_$(1).sdc
	$$(call run_stage,eco_timing_$(1)_$(2),$(metal_report_env) ECO_TIMING=$(1) ECO_CORNER=$(2) ECO_DB=$(metal_top_dir)/6_final.odb ECO_SPEF=$(metal_top_dir)/6_final.spef ECO_TIMING_OUT=$$@ $$(call spares_top_openroad,flow/eco_overflow_report.tcl))

$(metal_top_dir)/eco_start_timing_$(1)_$(2).sum: $(spares_report_inputs) constraints/das_top_$(1).sdc FORCE
	$$(call spares_top_sum,$(metal_top_start) $(metal_top_start_spef) $(spares_top_view_files))

$(metal_top_dir)/eco_start_timing_$(1)_$(2).rpt: $(metal_top_dir)/eco_start_timing_$(1)_$(2).sum
	$$(call run_stage,eco_start_timing_$(1)_$(2),$(metal_report_env) ECO_TIMING=$(1) ECO_CORNER=$(2) ECO_DB=$(metal_top_start) ECO_SPEF=$(metal_top_start_spef) ECO_TIMING_OUT=$$@ $$(call spares_top_openroad,flow/eco_overflow_report.tcl))
endef
metal_timing_reports :=
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call metal_timing_rules,$(mode),$(corner)))\
  $(eval metal_timing_reports += $(metal_top_dir)/eco_start_timing_$(mode)_$(corner).rpt $(metal_top_dir)/eco_timing_$(mode)_$(corner).rpt)))

# cells, rerouted nets, the spares' dont_touch and timing against the start
$(metal_top_dir)/eco.rpt: $(metal_timing_reports) flow/metal_report.py flow/metal_wires.py
	$(call run_stage,eco_report,$(metal_python) flow/metal_report.py --start $(metal_top_start) \
	  --final $(metal_top_dir)/6_final.odb --build $(metal_top_dir) --out $@.new)
	@mv $@.new $@
	@cat $@

.PHONY: das_top_metal-sources das_top_metal-synth das_top_metal-cones das_top_metal-edit das_top_metal-route das_top_metal-final das_top_metal-report das_top_metal-clean
das_top_metal-sources: $(metal_top_dir)/src/patches.txt
das_top_metal-synth: $(metal_top_dir)/1_synth.v
das_top_metal-cones: $(metal_top_dir)/eco_cones/cones.txt
das_top_metal-edit: $(metal_top_dir)/metal_nets_start.rpt
das_top_metal-route: $(metal_top_dir)/metal_nets_final.rpt
das_top_metal-final: $(metal_top_dir)/6_final.gds
das_top_metal-report: $(metal_top_dir)/eco.rpt

das_top_metal-clean:
	rm -rf $(metal_top_dir)
