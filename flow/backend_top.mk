# das_top back end, after flow.mk

$(top_dir)/5_cts.sum: $(top_dir)/4_place.sum flow/cts_top.tcl flow/groups.tcl FORCE
	$(write_sum)

$(top_dir)/5_cts.odb: $(top_dir)/5_cts.sum | $(top_dir)/4_place.odb
	$(call run_stage,5_cts,$(top_env) $(openroad_run) flow/cts_top.tcl)

# shift-mode hold at the output ports, in a session with the shift constraints
$(top_dir)/5_1_shift.sum: $(top_dir)/5_cts.sum flow/shift_hold_top.tcl flow/groups.tcl constraints/das_top_shift.sdc FORCE
	$(write_sum)

$(top_dir)/5_1_shift.odb: $(top_dir)/5_1_shift.sum | $(top_dir)/5_cts.odb
	$(call run_stage,5_1_shift,$(top_env) SDC_FILE=constraints/das_top_shift.sdc $(openroad_run) flow/shift_hold_top.tcl)

$(top_dir)/6_route.sum: $(top_dir)/5_1_shift.sum flow/route_top.tcl flow/groups.tcl FORCE
	$(write_sum)

$(top_dir)/6_route.odb: $(top_dir)/6_route.sum | $(top_dir)/5_1_shift.odb
	$(call run_stage,6_route,$(top_env) $(openroad_run) flow/route_top.tcl)

# repair of the misses left after routing, on the routed database
$(top_dir)/6_2_eco.sum: $(top_dir)/6_route.sum flow/eco_top.tcl flow/scale_spef.py FORCE
	$(write_sum)

$(top_dir)/6_2_eco.odb: $(top_dir)/6_2_eco.sum | $(top_dir)/6_route.odb
	$(call run_stage,6_2_eco,$(top_env) ECO_IN=6_route ECO_OUT=6_2_eco $(openroad_run) flow/eco_top.tcl)

# a second round on the first round's rerouted extraction
$(top_dir)/6_3_eco.sum: $(top_dir)/6_2_eco.sum FORCE
	$(write_sum)

$(top_dir)/6_3_eco.odb: $(top_dir)/6_3_eco.sum | $(top_dir)/6_2_eco.odb
	$(call run_stage,6_3_eco,$(top_env) ECO_IN=6_2_eco ECO_OUT=6_3_eco $(openroad_run) flow/eco_top.tcl)

# the stream comes last, so the other final files are in place once it is.
# the channel's layout is merged into it and counts by content, without a
# rule that could start the channel's back end from here
$(top_dir)/6_final.sum: $(top_dir)/6_3_eco.sum flow/finish_top.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(channel_dir)/6_final.gds | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(top_dir)/6_final.gds: $(top_dir)/6_final.sum | $(top_dir)/6_3_eco.odb
	$(call run_stage,6_final,$(top_env) CHANNEL_GDS=$(channel_dir)/6_final.gds $(openroad_run) flow/finish_top.tcl)

$(top_dir)/6_final.odb $(top_dir)/6_final.def $(top_dir)/6_final.v $(top_dir)/6_final.spef: $(top_dir)/6_final.gds ;

.PHONY: das_top-cts das_top-route das_top-eco das_top-final das_top-backend-clean
das_top-cts: $(top_dir)/5_cts.odb
das_top-route: $(top_dir)/6_route.odb
das_top-eco: $(top_dir)/6_3_eco.odb
das_top-final: $(top_dir)/6_final.gds

das_top-backend-clean:
	rm -f $(top_dir)/[56]_*
