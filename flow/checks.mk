PYTHON ?= python3
OPENROAD ?= openroad

checks_dir := build/checks
checks_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads 1

# scan shift through every chain, on the placed databases until the final ones exist
SCAN_CHANNEL_DB ?= build/das_channel/4_place.odb
SCAN_TOP_DB ?= build/das_top/4_place.odb
scan_shift = $(PYTHON) scripts/scan_shift_check.py --clock clk_core --clock clk_smp \
  --high rst_core_n --high rst_axi_n --high rst_smp_n --high test_mode --high scan_en

.PHONY: scan-check-das_channel scan-check-das_top scan-check-bad
scan-check-das_channel: $(SCAN_CHANNEL_DB)
	$(scan_shift) --top das_channel --netlist $(SCAN_CHANNEL_DB) --out $(checks_dir)/scan/das_channel

# the top's chains run through the channel netlist under every instance
scan-check-das_top: $(SCAN_TOP_DB) $(SCAN_CHANNEL_DB)
	$(scan_shift) --top das_top --netlist $(SCAN_TOP_DB) --netlist $(SCAN_CHANNEL_DB) --out $(checks_dir)/scan/das_top

# the check must reject a copy of the channel netlist with two scan outputs swapped
scan_bad_dir := $(checks_dir)/scan_bad
scan-check-bad: $(SCAN_CHANNEL_DB) tests/cases/scan_swapped/swap.sed
	@mkdir -p $(scan_bad_dir)
	@printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_CHANNEL_DB) $(scan_bad_dir)/das_channel.v > $(scan_bad_dir)/write_netlist.tcl
	@$(checks_openroad) $(scan_bad_dir)/write_netlist.tcl > $(scan_bad_dir)/write_netlist.log 2>&1
	sed -f tests/cases/scan_swapped/swap.sed $(scan_bad_dir)/das_channel.v > $(scan_bad_dir)/das_channel_swapped.v
	@$(scan_shift) --top das_channel --netlist $(scan_bad_dir)/das_channel_swapped.v --out $(scan_bad_dir)/run \
	  > $(scan_bad_dir)/check.log 2>&1; status=$$?; cat $(scan_bad_dir)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL chain scan_in\[2\] ends at scan_out\[5\]" $(scan_bad_dir)/check.log \
	  && grep -q "^FAIL chain scan_in\[5\] at scan_out\[5\]: .* mismatches" $(scan_bad_dir)/check.log; then \
	  echo "scan shift check rejected the swapped chains, as it must"; \
	else echo "scan shift check did not reject tests/cases/scan_swapped"; exit 1; fi

# four-state reset simulation of the top
.PHONY: xcheck xcheck-bad
xcheck:
	scripts/reset_xcheck.sh $(checks_dir)/xcheck

# the check must reject the clock divider with its reset removed
xcheck-bad:
	@mkdir -p $(checks_dir)
	@scripts/reset_xcheck.sh $(checks_dir)/xcheck_bad tests/cases/xcheck_bad/clock_divider_reset_removed.patch \
	  > $(checks_dir)/xcheck_bad.log 2>&1; status=$$?; cat $(checks_dir)/xcheck_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL a control output of das_top is unknown" $(checks_dir)/xcheck_bad.log; then \
	  echo "reset xcheck rejected the divider without reset, as it must"; \
	else echo "reset xcheck did not reject tests/cases/xcheck_bad"; exit 1; fi

# flat timing across both levels, from the signoff command's extracted views;
# FLAT_PARASITICS=estimated times the placed databases instead
.PHONY: flat-timing flat-timing-bad
flat-timing:
	scripts/flat_timing.sh $(checks_dir)/flat

# the check must reject a run whose channel parasitics are missing
flat-timing-bad:
	@mkdir -p $(checks_dir)
	@FLAT_CHANNEL_SPEF_SLOW=$(checks_dir)/flat_bad/absent.spef scripts/flat_timing.sh $(checks_dir)/flat_bad/run \
	  > $(checks_dir)/flat_bad.log 2>&1; status=$$?; grep "^FAIL\|^flat timing" $(checks_dir)/flat_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL FLAT_CHANNEL_SPEF: .*absent.spef is missing" $(checks_dir)/flat_bad.log; then \
	  echo "flat timing rejected the missing channel parasitics, as it must"; \
	else echo "flat timing did not reject the missing channel parasitics"; exit 1; fi

# the kit's antenna deck, made stricter at run time, on the final top layout:
# the channel abstract carries no antenna area, so neither the flow's check
# nor the signoff command sees a gate whose only protection joins above it
.PHONY: antenna-strict
antenna-strict: build/das_top/6_final.gds
	$(PYTHON) scripts/antenna_strict.py --gds build/das_top/6_final.gds --top das_top --out $(checks_dir)/antenna_strict
