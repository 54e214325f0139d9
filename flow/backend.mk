# das_channel back end, after flow.mk

$(channel_dir)/5_cts.sum: $(channel_dir)/4_place.sum flow/cts.tcl FORCE
	$(write_sum)

$(channel_dir)/5_cts.odb: $(channel_dir)/5_cts.sum | $(channel_dir)/4_place.odb
	$(call run_stage,5_cts,$(channel_env) $(openroad_run) flow/cts.tcl)

$(channel_dir)/6_route.sum: $(channel_dir)/5_cts.sum flow/route.tcl FORCE
	$(write_sum)

$(channel_dir)/6_route.odb: $(channel_dir)/6_route.sum | $(channel_dir)/5_cts.odb
	$(call run_stage,6_route,$(channel_env) $(openroad_run) flow/route.tcl)

# the stream comes last, so the other final files are in place once it is
$(channel_dir)/6_final.sum: $(channel_dir)/6_route.sum flow/finish.tcl FORCE
	$(write_sum)

$(channel_dir)/6_final.gds: $(channel_dir)/6_final.sum | $(channel_dir)/6_route.odb
	$(call run_stage,6_final,$(channel_env) $(openroad_run) flow/finish.tcl)

$(channel_dir)/6_final.odb $(channel_dir)/6_final.def $(channel_dir)/6_final.v $(channel_dir)/6_final.spef: $(channel_dir)/6_final.gds ;

# views, each timing view in a session of its own
$(channel_dir)/7_views.sum: $(channel_dir)/6_final.sum flow/views.tcl FORCE
	$(write_sum)

$(channel_dir)/das_channel.lef: $(channel_dir)/7_views.sum | $(channel_dir)/6_final.gds
	$(call run_stage,7_views_lef,$(channel_env) VIEW=lef $(openroad_run) flow/views.tcl)

$(channel_dir)/das_channel_%.lib: $(channel_dir)/7_views.sum | $(channel_dir)/6_final.gds
	$(call run_stage,7_views_$*,$(channel_env) VIEW=$* $(openroad_run) flow/views.tcl)

channel_views = $(channel_dir)/das_channel.lef $(foreach corner,slow typ fast,$(channel_dir)/das_channel_$(corner).lib)

.PHONY: das_channel-cts das_channel-route das_channel-final das_channel-views das_channel-backend-clean
das_channel-cts: $(channel_dir)/5_cts.odb
das_channel-route: $(channel_dir)/6_route.odb
das_channel-final: $(channel_dir)/6_final.gds
das_channel-views: $(channel_views)

das_channel-backend-clean:
	rm -f $(channel_dir)/[5-7]_* $(channel_views)
