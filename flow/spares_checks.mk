# the project's own checks on release 1.2, after spares_top.mk

# release 1.2's databases, runs and layouts are read by content and never
# built from here, so that no rule of this file can start a back end. a
# missing one fails the check that reads it
SPARE_CHANNEL_DB ?= build/das_channel_spares/6_final.odb
SPARE_TOP_DB ?= build/das_top_spares/6_final.odb
SPARE_CHANNEL_GDS ?= $(SPARE_CHANNEL_DB:.odb=.gds)
SPARE_TOP_GDS ?= $(SPARE_TOP_DB:.odb=.gds)
SPARE_CHANNEL_RUN ?= $(SIGNOFF_OUT)/das_channel_spares
SPARE_TOP_RUN ?= $(SIGNOFF_OUT)/das_top_spares
SPARE_CHECK_JOBS ?= 2

.PHONY: scan-check-das_channel-spares scan-check-das_top-spares xcheck-spares flat-timing-spares antenna-strict-spares

# every chain, with the spare flip-flops counted apart
scan-check-das_channel-spares:
	$(scan_shift) --spares --top das_channel --netlist $(SPARE_CHANNEL_DB) --out $(checks_dir)/scan/das_channel_spares

scan-check-das_top-spares:
	$(scan_shift) --spares --top das_top --netlist $(SPARE_TOP_DB) --netlist $(SPARE_CHANNEL_DB) --out $(checks_dir)/scan/das_top_spares

# four-state reset simulation of release 1.2's rtl, the rtl part of each
# patch in order. the revision field instantiates the kit's tie cells
spares_rtl_patch := $(checks_dir)/xcheck_spares_rtl.patch
xcheck-spares: $(SPARES_TOP_PATCHES)
	@mkdir -p $(checks_dir)
	awk 'FNR == 1 {keep = 0} /^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(SPARES_TOP_PATCHES) > $(spares_rtl_patch)
	XCHECK_MODELS=tests/models/sg13g2_tie_cells.v scripts/reset_xcheck.sh $(checks_dir)/xcheck_spares $(spares_rtl_patch)

# flat timing of the four instances on both release 1.2 extractions
flat-timing-spares:
	FLAT_TOP_RUN=$(SPARE_TOP_RUN) FLAT_CHANNEL_RUN=$(SPARE_CHANNEL_RUN) FLAT_JOBS=$(SPARE_CHECK_JOBS) \
	  scripts/flat_timing.sh $(checks_dir)/flat_spares

# the stricter antenna deck on both layouts; the top's run takes about half
# an hour. both levels run, and either one's miss fails the target
antenna-strict-spares:
	@failed=""; \
	for level in das_channel das_top; do \
	  if [ $$level = das_top ]; then gds=$(abspath $(SPARE_TOP_GDS)); else gds=$(abspath $(SPARE_CHANNEL_GDS)); fi; \
	  echo "$(PYTHON) scripts/antenna_strict.py --gds $$gds --top $$level --threads $(SPARE_CHECK_JOBS)"; \
	  $(PYTHON) scripts/antenna_strict.py --gds $$gds --top $$level --threads $(SPARE_CHECK_JOBS) \
	    --out $(abspath $(checks_dir))/antenna_strict_spares/$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "antenna-strict-spares: failed:$$failed"; exit 1; fi

# the scan check on scratch netlists with spare groups: released databases
# edited in memory and written out, never saved
SCRATCH_TOP_DB ?= $(eco_dir)/6_final.odb
SCRATCH_CHANNEL_DB ?= $(SCAN_CHANNEL_DB)
scratch_dir := $(checks_dir)/scan_spares
scratch_netlist = @mkdir -p $(scratch_dir); \
  SCRATCH_DB=$(1) SCRATCH_GROUPS=$(2) SCRATCH_NETLIST=$(scratch_dir)/$(3).v $(4) \
  $(checks_openroad) tests/cases/scan_spares/add_flops.tcl > $(scratch_dir)/$(3).log 2>&1 \
  || { tail -5 $(scratch_dir)/$(3).log; echo "$(scratch_dir)/$(3).v not written"; exit 1; }

# release 1.1's top with three groups, the channel with two in every copy
.PHONY: scan-check-spares scan-check-unchained-bad scan-check-spare-clock-bad
scan-check-spares:
	$(call scratch_netlist,$(SCRATCH_TOP_DB),3,das_top)
	$(call scratch_netlist,$(channel_dir)/6_final.odb,2,das_channel)
	@$(scan_shift) --spares --top das_top --netlist $(scratch_dir)/das_top.v --netlist $(scratch_dir)/das_channel.v \
	  --out $(scratch_dir)/das_top_run > $(scratch_dir)/das_top_check.log 2>&1; status=$$?; cat $(scratch_dir)/das_top_check.log; \
	if [ $$status -eq 0 ] && grep -q "^das_top: 22 spare flip-flops set apart (das_top 6, u_ch0 4, u_ch1 4, u_ch2 4, u_ch3 4), 22 with the clock pin on a tie cell" $(scratch_dir)/das_top_check.log; then \
	  echo "scan shift check set the 22 spare flip-flops apart and passed"; \
	else echo "scan shift check did not pass the netlist with spare groups"; exit 1; fi

# one ordinary flip-flop on no chain must fail the check beside the spares
scan-check-unchained-bad:
	$(call scratch_netlist,$(SCRATCH_CHANNEL_DB),2,unchained,SCRATCH_UNCHAINED=eco_unchained_reg)
	@$(scan_shift) --spares --top das_channel --netlist $(scratch_dir)/unchained.v --out $(scratch_dir)/unchained_run \
	  > $(scratch_dir)/unchained_check.log 2>&1; status=$$?; cat $(scratch_dir)/unchained_check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL full scan: 1 scan flip-flops on no chain, 0 flip-flops without scan" $(scratch_dir)/unchained_check.log \
	  && grep -q "^das_channel: 4 spare flip-flops set apart (das_channel 4), 4 with the clock pin on a tie cell" $(scratch_dir)/unchained_check.log; then \
	  echo "scan shift check rejected the unchained flip-flop, as it must"; \
	else echo "scan shift check did not reject the unchained flip-flop"; exit 1; fi

# so must a spare flip-flop whose clock pin is on a clock net
scan-check-spare-clock-bad:
	$(call scratch_netlist,$(SCRATCH_CHANNEL_DB),2,spare_clock,SCRATCH_CLOCKED_SPARE=1)
	@$(scan_shift) --spares --top das_channel --netlist $(scratch_dir)/spare_clock.v --out $(scratch_dir)/spare_clock_run \
	  > $(scratch_dir)/spare_clock_check.log 2>&1; status=$$?; cat $(scratch_dir)/spare_clock_check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL spare flip-flop spare_g00_sdfrbpq_1_0: clock pin CLK is driven by .*, not by a tie cell" $(scratch_dir)/spare_clock_check.log \
	  && ! grep -q "^FAIL full scan" $(scratch_dir)/spare_clock_check.log; then \
	  echo "scan shift check rejected the clocked spare flip-flop, as it must"; \
	else echo "scan shift check did not reject the clocked spare flip-flop"; exit 1; fi

# spare coverage: group and kind counts, and the largest distance from a
# standard cell to the farthest member of its nearest complete group, within
# 200 um. each level also writes its spare list
spare_coverage = QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -no_splash -exit scripts/spare_coverage.py
spares_checks_dir := $(checks_dir)/spares

.PHONY: spare-coverage-das_channel spare-coverage-das_top spare-coverage-bad
spare-coverage-das_channel:
	@[ -f $(SPARE_CHANNEL_DB) ] || { echo "$(SPARE_CHANNEL_DB) is missing"; exit 1; }
	@mkdir -p $(spares_checks_dir)
	$(spare_coverage) --db $(SPARE_CHANNEL_DB) --list $(spares_checks_dir)/das_channel.txt

spare-coverage-das_top:
	@[ -f $(SPARE_TOP_DB) ] || { echo "$(SPARE_TOP_DB) is missing"; exit 1; }
	@mkdir -p $(spares_checks_dir)
	$(spare_coverage) --db $(SPARE_TOP_DB) --list $(spares_checks_dir)/das_top.txt

# the check must reject the channel with one cell taken out of the group
# nearest its worst-covered cell: that group is then incomplete, and the cell
# is left beyond the limit
spares_bad_dir := $(checks_dir)/spares_bad
spare-coverage-bad:
	@[ -f $(SPARE_CHANNEL_DB) ] || { echo "$(SPARE_CHANNEL_DB) is missing"; exit 1; }
	@mkdir -p $(spares_bad_dir)
	@$(spare_coverage) --db $(SPARE_CHANNEL_DB) > $(spares_bad_dir)/good.log 2>&1 || { cat $(spares_bad_dir)/good.log; exit 1; }
	@group=$$(sed -n 's/^largest distance .* to \(g[0-9]*\)$$/\1/p' $(spares_bad_dir)/good.log); \
	[ -n "$$group" ] || { echo "no nearest group in $(spares_bad_dir)/good.log"; exit 1; }; \
	SPARES_BAD_DB=$(SPARE_CHANNEL_DB) SPARES_BAD_INST=spare_$${group}_xor2_1_0 SPARES_BAD_OUT=$(spares_bad_dir)/incomplete.odb \
	  $(openroad_run) tests/cases/spares_bad/remove_member.tcl > $(spares_bad_dir)/incomplete.log 2>&1 || { cat $(spares_bad_dir)/incomplete.log; exit 1; }; \
	$(spare_coverage) --db $(spares_bad_dir)/incomplete.odb > $(spares_bad_dir)/check.log 2>&1; \
	status=$$?; grep "^FAIL" $(spares_bad_dir)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL incomplete group $$group: xor2_1 +1" $(spares_bad_dir)/check.log \
	  && grep -q "^FAIL [0-9]* cells beyond 200 um" $(spares_bad_dir)/check.log; then \
	  echo "spare coverage rejected the channel without spare_$${group}_xor2_1_0, as it must"; \
	else echo "spare coverage did not reject the channel without spare_$${group}_xor2_1_0"; exit 1; fi

# pictures of each level's spare groups, with the cells that the coverage
# script finds beyond the limit, into build/pictures. another build's
# databases are named by SPARE_CHANNEL_DB and SPARE_TOP_DB, and a metal fix's
# spares used and nets joined by SPARE_TOP_USED (lines 'cell NAME', 'net NAME')
SPARE_CHANNEL_LIST ?= $(dir $(SPARE_CHANNEL_DB))spares.txt
SPARE_TOP_LIST ?= $(dir $(SPARE_TOP_DB))spares.txt
SPARE_TOP_USED ?=
SPARE_TOP_PICTURE ?= $(spare_pictures_dir)/das_top_spares_groups.png
spare_pictures_dir := build/pictures
spare_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -no_splash -exit runs/spare_groups.py

# the coverage script fails on the release 1.2 top, so its verdict is not
# read here, only its own list of the cells beyond the limit
define spare_picture_rule
.PHONY: spare-picture-$(1)
spare-picture-$(1):
	@[ -f $(2) ] || { echo "$(2) is missing"; exit 1; }
	@mkdir -p $(spare_pictures_dir)
	@rm -f $(spare_pictures_dir)/$(1)_beyond.txt $(4)
	@$(spare_coverage) --db $(2) --beyond $(spare_pictures_dir)/$(1)_beyond.txt > $(spare_pictures_dir)/$(1)_coverage.log 2>&1; \
	grep "^largest distance\|^cells beyond" $(spare_pictures_dir)/$(1)_coverage.log; \
	[ -f $(spare_pictures_dir)/$(1)_beyond.txt ] || { cat $(spare_pictures_dir)/$(1)_coverage.log; exit 1; }
	$(spare_picture) --db $(2) --spares $(3) --beyond $(spare_pictures_dir)/$(1)_beyond.txt $(if $(5),--used $(5)) \
	  --width $(6) --out $(4)
endef
$(eval $(call spare_picture_rule,das_channel,$(SPARE_CHANNEL_DB),$(SPARE_CHANNEL_LIST),$(spare_pictures_dir)/das_channel_spares_groups.png,,640))
$(eval $(call spare_picture_rule,das_top,$(SPARE_TOP_DB),$(SPARE_TOP_LIST),$(SPARE_TOP_PICTURE),$(SPARE_TOP_USED),440))

.PHONY: spare-pictures
spare-pictures: spare-picture-das_channel spare-picture-das_top

# the own checks that make signoff runs on release 1.2, but for the top's
# spare coverage, whose miss may stand in signoff/pending
SPARES_CHECKS := das_channel_spares-abstract-compare das_channel_spares-liberty-compare views-compare-bad \
  spare-coverage-das_channel spare-coverage-bad scan-check-das_channel-spares scan-check-das_top-spares \
  scan-check-spares scan-check-spare-clock-bad xcheck-spares flat-timing-spares revision-query revision-query-bad
