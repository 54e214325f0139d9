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

.PHONY: das_top_metal-sources das_top_metal-synth das_top_metal-clean
das_top_metal-sources: $(metal_top_dir)/src/patches.txt
das_top_metal-synth: $(metal_top_dir)/1_synth.v

das_top_metal-clean:
	rm -rf $(metal_top_dir)
