# release 1.2 at the top: the revision field and spare groups as an ECO on
# release 1.1's final eco top database, after eco.mk

spares_top_dir := build/das_top_spares
SPARES_TOP_PATCHES := eco/sample_overflow.patch eco/revision_field.patch
$(eval $(call patched_sources,$(spares_top_dir),$(SPARES_TOP_PATCHES)))

.PHONY: das_top_spares-sources
das_top_spares-sources: $(spares_top_dir)/src/patches.txt
