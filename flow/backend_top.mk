# das_top back end, after flow.mk

$(top_dir)/5_cts.sum: $(top_dir)/4_place.sum flow/cts_top.tcl FORCE
	$(write_sum)

$(top_dir)/5_cts.odb: $(top_dir)/5_cts.sum | $(top_dir)/4_place.odb
	$(call run_stage,5_cts,$(top_env) $(openroad_run) flow/cts_top.tcl)

$(top_dir)/6_route.sum: $(top_dir)/5_cts.sum flow/route_top.tcl FORCE
	$(write_sum)

$(top_dir)/6_route.odb: $(top_dir)/6_route.sum | $(top_dir)/5_cts.odb
	$(call run_stage,6_route,$(top_env) $(openroad_run) flow/route_top.tcl)

# the stream comes last, so the other final files are in place once it is.
# the channel's layout is merged into it and counts by content, without a
# rule that could start the channel's back end from here
$(top_dir)/6_final.sum: $(top_dir)/6_route.sum flow/finish_top.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(channel_dir)/6_final.gds | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(top_dir)/6_final.gds: $(top_dir)/6_final.sum | $(top_dir)/6_route.odb
	$(call run_stage,6_final,$(top_env) CHANNEL_GDS=$(channel_dir)/6_final.gds $(openroad_run) flow/finish_top.tcl)

$(top_dir)/6_final.odb $(top_dir)/6_final.def $(top_dir)/6_final.v $(top_dir)/6_final.spef: $(top_dir)/6_final.gds ;

.PHONY: das_top-cts das_top-route das_top-final das_top-backend-clean
das_top-cts: $(top_dir)/5_cts.odb
das_top-route: $(top_dir)/6_route.odb
das_top-final: $(top_dir)/6_final.gds

das_top-backend-clean:
	rm -f $(top_dir)/[56]_*
