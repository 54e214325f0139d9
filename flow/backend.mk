# back end of both levels, after flow.mk

# the stream comes last, so the other final files are in place once it is.
# a partition's layout is merged in and counts by content, without a rule
# that could start the partition's back end from here: $(1) level directory,
# $(2) checkpoint before it, $(3) environment, $(4) partition streams
define final_rules
$(1)/6_final.sum: $(1)/$(2).sum flow/finish.tcl FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) $(4) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/6_final.gds: $(1)/6_final.sum | $(1)/$(2).odb
	$$(call run_stage,6_final,$(3) FINISH_IN=$(2) PARTITION_GDS="$(4)" $$(openroad_run) flow/finish.tcl)

$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.gds ;
endef

# abstract and timing views, each timing view in a session of its own:
# $(1) level directory, $(2) level, $(3) environment
define view_rules
$(1)/7_views.sum: $(1)/6_final.sum flow/level.tcl flow/views.tcl FORCE
	$$(write_sum)

$(1)/$(2).lef: $(1)/7_views.sum | $(1)/6_final.gds
	$$(call run_stage,7_views_lef,$(3) VIEW=lef $$(openroad_run) flow/views.tcl)

$(1)/$(2)_%.lib: $(1)/7_views.sum | $(1)/6_final.gds
	$$(call run_stage,7_views_$$*,$(3) VIEW=$$* $$(openroad_run) flow/views.tcl)
endef
level_views = $(1)/$(2).lef $(foreach corner,slow typ fast,$(1)/$(2)_$(corner).lib)

# das_channel

$(eval $(call stage_rules,$(channel_dir),5_cts,4_place,flow/cts.tcl,flow/groups.tcl flow/clock_branches_channel.tcl,$(channel_env)))
$(eval $(call stage_rules,$(channel_dir),6_route,5_cts,flow/route.tcl,flow/groups.tcl,$(channel_env) ROUTE_IN=5_cts))
$(eval $(call final_rules,$(channel_dir),6_route,$(channel_env),))
$(eval $(call view_rules,$(channel_dir),das_channel,$(channel_env)))

channel_views = $(call level_views,$(channel_dir),das_channel)

.PHONY: das_channel-cts das_channel-route das_channel-final das_channel-views das_channel-backend-clean
das_channel-cts: $(channel_dir)/5_cts.odb
das_channel-route: $(channel_dir)/6_route.odb
das_channel-final: $(channel_dir)/6_final.gds
das_channel-views: $(channel_views)

das_channel-backend-clean:
	rm -f $(channel_dir)/[5-7]_* $(channel_views)

# das_top

$(eval $(call stage_rules,$(top_dir),5_cts,4_place,flow/cts.tcl,flow/groups.tcl flow/clock_branches_top.tcl,$(top_env)))

# shift-mode hold at the output ports, in a session with the shift constraints
$(eval $(call stage_rules,$(top_dir),5_1_shift,5_cts,flow/shift_hold_top.tcl,flow/groups.tcl constraints/das_top_shift.sdc,$(top_env) SDC_FILE=constraints/das_top_shift.sdc))

$(eval $(call stage_rules,$(top_dir),6_route,5_1_shift,flow/route.tcl,flow/groups.tcl,$(top_env) ROUTE_IN=5_1_shift))

# repair of the misses left after routing, on the routed database, then a
# second round on the first round's rerouted extraction
$(eval $(call stage_rules,$(top_dir),6_2_eco,6_route,flow/eco_top.tcl,flow/groups.tcl flow/scale_spef.py,$(top_env) ECO_IN=6_route ECO_OUT=6_2_eco))
$(eval $(call stage_rules,$(top_dir),6_3_eco,6_2_eco,flow/eco_top.tcl,,$(top_env) ECO_IN=6_2_eco ECO_OUT=6_3_eco))

$(eval $(call final_rules,$(top_dir),6_3_eco,$(top_env),$(channel_dir)/6_final.gds))

# views for chip integration, outside the path to the final database
$(eval $(call view_rules,$(top_dir),das_top,$(top_env)))

top_handoff_views = $(call level_views,$(top_dir),das_top)

.PHONY: das_top-cts das_top-route das_top-eco das_top-final das_top-views-lef das_top-handoff-views das_top-backend-clean
das_top-cts: $(top_dir)/5_cts.odb
das_top-route: $(top_dir)/6_route.odb
das_top-eco: $(top_dir)/6_3_eco.odb
das_top-final: $(top_dir)/6_final.gds
das_top-views-lef: $(top_dir)/das_top.lef
das_top-handoff-views: $(top_handoff_views)

das_top-backend-clean:
	rm -f $(top_dir)/[5-7]_* $(top_handoff_views)
