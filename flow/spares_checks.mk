# the project's own checks on release 1.2, after spares_top.mk

# spare coverage: group and kind counts, and the largest distance from a
# standard cell to the farthest member of its nearest complete group, within
# 200 um. each level also writes its spare list
SPARE_CHANNEL_DB ?= build/das_channel_spares/6_final.odb
SPARE_TOP_DB ?= build/das_top_spares/6_final.odb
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
