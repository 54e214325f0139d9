# the project's own checks on release 1.1's eco top, after flow/eco.mk

# flat timing on the eco top's extraction by the signoff command
.PHONY: flat-timing-eco scan-check-das_top-eco xcheck-eco antenna-strict-eco
flat-timing-eco:
	FLAT_TOP_RUN=$(SIGNOFF_OUT)/das_top_eco scripts/flat_timing.sh $(checks_dir)/flat_eco

# every chain of the eco top, through the channel netlist under each instance
scan-check-das_top-eco: $(eco_dir)/6_final.odb $(channel_dir)/6_final.odb
	$(scan_shift) --top das_top --netlist $(eco_dir)/6_final.odb --netlist $(channel_dir)/6_final.odb --out $(checks_dir)/scan/das_top_eco

# four-state reset simulation of the patched rtl; the check copies the rtl
# and applies patches itself, so it gets the patch's rtl part alone
eco_rtl_patch := $(eco_dir)/eco_rtl.patch
$(eco_rtl_patch): $(ECO_PATCHES)
	@mkdir -p $(@D)
	awk '/^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(ECO_PATCHES) > $@
	@grep -q '^+++ b/rtl/' $@ || { echo "$@: the eco patches change no rtl"; rm -f $@; exit 1; }
xcheck-eco: $(eco_rtl_patch)
	scripts/reset_xcheck.sh $(checks_dir)/xcheck_eco $(eco_rtl_patch)

# the stricter antenna deck on the eco top's layout
antenna-strict-eco: $(eco_dir)/6_final.gds
	$(PYTHON) scripts/antenna_strict.py --gds $(abspath $(eco_dir)/6_final.gds) --top das_top --out $(abspath $(checks_dir)/antenna_strict_eco)
