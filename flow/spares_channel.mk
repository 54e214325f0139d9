# release 1.2 in the channel: spare groups as an eco on release 1.0's final
# channel database, after backend.mk

spares_channel_dir := build/das_channel_spares
spares_channel_start := $(channel_dir)/6_final.odb
spares_channel_env = LEVEL=das_channel BUILD_DIR=$(spares_channel_dir) SDC_FILE=$(das_channel_sdc)

# release 1.0's files are read by content and never built from here
define spares_sum
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "$$file is missing: it comes from release 1.0's build"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# spare groups on free sites, every other cell locked, tie nets globally routed
$(spares_channel_dir)/2_spares.sum: flow/spares.tcl flow/load.tcl flow/level.tcl flow/das_channel_settings.tcl $(das_channel_sdc) FORCE
	$(call spares_sum,$(spares_channel_start))

$(spares_channel_dir)/2_spares.odb: $(spares_channel_dir)/2_spares.sum
	$(call run_stage,2_spares,$(spares_channel_env) SPARES_IN=$(spares_channel_start) SPARES_OUT=$@ \
	  SPARES_LIST=$(spares_channel_dir)/spares.txt $(openroad_run) flow/spares.tcl)

$(spares_channel_dir)/spares.txt: $(spares_channel_dir)/2_spares.odb ;

# detailed route of the tie nets, antennas as in the release
$(eval $(call stage_rules,$(spares_channel_dir),3_spares_route,2_spares,flow/spares_route.tcl,,$(spares_channel_env) SPARES_ROUTE_IN=2_spares SPARES_ROUTE_OUT=3_spares_route))

# fill, GDS and views by the release's own scripts
$(eval $(call final_rules,$(spares_channel_dir),3_spares_route,$(spares_channel_env),))
$(eval $(call view_rules,$(spares_channel_dir),das_channel,$(spares_channel_env)))
spares_channel_views = $(call level_views,$(spares_channel_dir),das_channel)

# the top keeps its channel master, so the abstract's pins and obstructions
# must be release 1.0's
.PHONY: das_channel_spares-place das_channel_spares-route das_channel_spares-final das_channel_spares-views
.PHONY: das_channel_spares-abstract-compare das_channel_spares-liberty-compare views-compare-bad das_channel_spares-clean
das_channel_spares-place: $(spares_channel_dir)/2_spares.odb
das_channel_spares-route: $(spares_channel_dir)/3_spares_route.odb
das_channel_spares-final: $(spares_channel_dir)/6_final.gds
das_channel_spares-views: $(spares_channel_views)

das_channel_spares-abstract-compare: $(spares_channel_dir)/das_channel.lef
	@[ -f $(channel_dir)/das_channel.lef ] || { echo "$(channel_dir)/das_channel.lef is missing: it comes from release 1.0's build"; exit 1; }
	$(PYTHON) scripts/compare_abstract.py $(channel_dir)/das_channel.lef $(spares_channel_dir)/das_channel.lef

# timing views against release 1.0's, one corner at a time; a pin or arc that
# one side lacks fails, changed values are listed
das_channel_spares-liberty-compare: $(spares_channel_views)
	@rm -f $(spares_channel_dir)/liberty_compare.rpt
	@for corner in slow typ fast; do \
	  [ -f $(channel_dir)/das_channel_$$corner.lib ] || { echo "$(channel_dir)/das_channel_$$corner.lib is missing"; exit 1; }; \
	  $(PYTHON) scripts/compare_liberty.py $(channel_dir)/das_channel_$$corner.lib $(spares_channel_dir)/das_channel_$$corner.lib \
	    | tee -a $(spares_channel_dir)/liberty_compare.rpt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done

# both comparisons must reject a view with one pin changed: the abstract with
# a pin shape moved by one Metal3 pitch, the timing view with a pin renamed
views_bad_dir := build/checks/views_bad
views-compare-bad:
	@[ -f $(channel_dir)/das_channel.lef ] && [ -f $(channel_dir)/das_channel_slow.lib ] || { echo "release 1.0's channel views are missing"; exit 1; }
	@mkdir -p $(views_bad_dir)
	@awk '/^ *PIN code_valid/ {pin = 1} pin && /^ *RECT / && !done {$$3 = sprintf("%.3f", $$3 + 0.42); $$5 = sprintf("%.3f", $$5 + 0.42); done = 1} {print}' \
	  $(channel_dir)/das_channel.lef > $(views_bad_dir)/das_channel.lef
	@sed 's/pin("code_valid")/pin("code_valid_moved")/' $(channel_dir)/das_channel_slow.lib > $(views_bad_dir)/das_channel_slow.lib
	@$(PYTHON) scripts/compare_abstract.py $(channel_dir)/das_channel.lef $(views_bad_dir)/das_channel.lef > $(views_bad_dir)/abstract.log 2>&1; \
	abstract=$$?; cat $(views_bad_dir)/abstract.log; \
	$(PYTHON) scripts/compare_liberty.py $(channel_dir)/das_channel_slow.lib $(views_bad_dir)/das_channel_slow.lib > $(views_bad_dir)/liberty.log 2>&1; \
	liberty=$$?; grep "^FAIL" $(views_bad_dir)/liberty.log; \
	if [ $$abstract -ne 0 ] && grep -q "^FAIL pin code_valid:" $(views_bad_dir)/abstract.log \
	  && [ $$liberty -ne 0 ] && grep -q "^FAIL pin code_valid: only in" $(views_bad_dir)/liberty.log; then \
	  echo "view comparisons rejected the changed pin, as they must"; \
	else echo "view comparisons did not reject the changed pin"; exit 1; fi

das_channel_spares-clean:
	rm -rf $(spares_channel_dir)
