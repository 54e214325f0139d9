# the project's own checks on release 1.3, after metal_top.mk

# release 1.3's database, run and layout are read by content and never built
# from here, as release 1.2's are. a missing one fails the check that reads it
METAL_TOP_DB ?= build/das_top_metal/6_final.odb
METAL_TOP_GDS ?= $(METAL_TOP_DB:.odb=.gds)
METAL_TOP_RUN ?= $(SIGNOFF_OUT)/das_top_metal
METAL_CHECK_JOBS ?= $(SPARE_CHECK_JOBS)

.PHONY: scan-check-das_top-metal xcheck-metal flat-timing-metal antenna-strict-metal

# every chain through the release 1.2 channel, the spare flip-flops counted apart
scan-check-das_top-metal:
	$(scan_shift) --spares --top das_top --netlist $(METAL_TOP_DB) --netlist $(SPARE_CHANNEL_DB) --out $(checks_dir)/scan/das_top_metal

# four-state reset simulation of release 1.3's rtl, the rtl part of each
# patch in order
metal_rtl_patch := $(checks_dir)/xcheck_metal_rtl.patch
xcheck-metal: $(METAL_TOP_PATCHES)
	@mkdir -p $(checks_dir)
	awk 'FNR == 1 {keep = 0} /^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(METAL_TOP_PATCHES) > $(metal_rtl_patch)
	XCHECK_MODELS=tests/models/sg13g2_tie_cells.v scripts/reset_xcheck.sh $(checks_dir)/xcheck_metal $(metal_rtl_patch)

# flat timing of the four instances on the release 1.3 top's extraction and
# the release 1.2 channel's
flat-timing-metal:
	FLAT_TOP_RUN=$(METAL_TOP_RUN) FLAT_CHANNEL_RUN=$(SPARE_CHANNEL_RUN) FLAT_JOBS=$(METAL_CHECK_JOBS) \
	  scripts/flat_timing.sh $(checks_dir)/flat_metal

# the stricter antenna deck on the top's layout alone, since the channel's is
# release 1.2's; it takes about 20 minutes on two threads
antenna-strict-metal:
	$(PYTHON) scripts/antenna_strict.py --gds $(abspath $(METAL_TOP_GDS)) --top das_top --threads $(METAL_CHECK_JOBS) \
	  --out $(abspath $(checks_dir))/antenna_strict_metal

# each bit of ID[3:0] on the tie of metal revision 1: ID[0] on its tiehi,
# bits 3 to 1 on their tielo
METAL_REVISION := 1
.PHONY: revision-query-metal revision-query-metal-bad
revision-query-metal:
	@[ -f $(METAL_TOP_DB) ] || { echo "$(METAL_TOP_DB) is missing"; exit 1; }
	@mkdir -p $(revision_query_dir)
	REVISION_DB=$(METAL_TOP_DB) REVISION_VALUE=$(METAL_REVISION) $(openroad_run) scripts/revision_query.tcl 2>&1 \
	  | tee $(revision_query_dir)/query_metal.log; \
	exit $${PIPESTATUS[0]}

# the query must fail on release 1.2's top, whose ID[0] is on its tielo, when
# metal revision 1 is expected, and on that bit alone
revision-query-metal-bad:
	@[ -f $(SPARE_TOP_DB) ] || { echo "$(SPARE_TOP_DB) is missing"; exit 1; }
	@mkdir -p $(revision_query_dir)
	@REVISION_DB=$(SPARE_TOP_DB) REVISION_VALUE=$(METAL_REVISION) $(openroad_run) scripts/revision_query.tcl \
	  > $(revision_query_dir)/metal_bad.log 2>&1; \
	status=$$?; grep "^FAIL\|^revision query" $(revision_query_dir)/metal_bad.log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $(revision_query_dir)/metal_bad.log)" = 1 ] \
	  && grep -q '^FAIL ID\[0\] is 0 on u_regs\.u_revision\.g_bit\\\[0\\\]\.u_low, but metal revision $(METAL_REVISION) needs 1$$' $(revision_query_dir)/metal_bad.log; then \
	  echo "revision query rejected release 1.2's top for metal revision $(METAL_REVISION), as it must"; \
	else echo "revision query did not reject release 1.2's top for metal revision $(METAL_REVISION)"; exit 1; fi

# the layers that release 1.3 changes against release 1.2's top layout, by
# the kit's names; the held layers must not differ
metal_masks := $(metal_top_dir)/masks.txt
mask_compare = $(PYTHON_EXE) scripts/compare_masks.py $(foreach layer,$(metal_held_layers),--held $(layer))
python_exe_check = @[ -n "$(PYTHON_EXE)" ] || { echo "PYTHON_EXE, the python with the klayout module, is not set"; exit 1; }
.PHONY: mask-compare-metal mask-compare-metal-bad
mask-compare-metal:
	$(python_exe_check)
	@mkdir -p $(dir $(metal_masks))
	$(mask_compare) $(SPARE_TOP_GDS) $(METAL_TOP_GDS) --out $(metal_masks)

# the comparison must fail on a copy of release 1.2's top layout with one
# Metal5 box added, and name that layer alone
masks_bad_dir := $(checks_dir)/masks_bad
mask-compare-metal-bad:
	$(python_exe_check)
	@[ -f $(SPARE_TOP_GDS) ] || { echo "$(SPARE_TOP_GDS) is missing"; exit 1; }
	@mkdir -p $(masks_bad_dir)
	$(PYTHON_EXE) tests/cases/mask_compare/add_shape.py $(SPARE_TOP_GDS) $(masks_bad_dir)/metal5_added.gds --layer 67/0
	@$(mask_compare) $(SPARE_TOP_GDS) $(masks_bad_dir)/metal5_added.gds > $(masks_bad_dir)/compare.log 2>&1; \
	status=$$?; cat $(masks_bad_dir)/compare.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL held layer Metal5 differs at 67/0: 0 shapes only in first, 1 only in second$$" $(masks_bad_dir)/compare.log \
	  && grep -q "^1 layer differs: Metal5$$" $(masks_bad_dir)/compare.log; then \
	  echo "mask comparison rejected the layout with a Metal5 box added, as it must"; \
	else echo "mask comparison did not reject the layout with a Metal5 box added"; exit 1; fi
	@rm -f $(masks_bad_dir)/metal5_added.gds

# the spares that release 1.3 uses, from the stage's report and release
# 1.2's spare list: instance, kind, group, origin and what each now drives.
# a nand2 drives its inv, and the inv the register's D pin
metal_spares_used := $(metal_top_dir)/spares_used.txt
.PHONY: metal-spares-used
metal-spares-used:
	@for file in $(metal_top_dir)/metal_edit.rpt $(SPARE_TOP_LIST); do [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done
	@awk 'FNR == NR {place[$$3] = $$1 " " $$2 " " $$4 " " $$5; next} \
	  /spare_/ { \
	    if ($$2 !~ /^spare_/ || $$5 !~ /^spare_/ || !($$2 in place) || !($$5 in place)) {print "unread line: " $$0 > "/dev/stderr"; exit 1} \
	    point = substr($$1, 1, length($$1) - 1); \
	    split(place[$$2], nand); split(place[$$5], inv); \
	    printf "%-24s %-8s %-6s %9s %9s  %s\n", $$2, nand[2], nand[1], nand[3], nand[4], $$5 "/A"; \
	    printf "%-24s %-8s %-6s %9s %9s  %s\n", $$5, inv[2], inv[1], inv[3], inv[4], point; used += 2} \
	  END {if (!used) {print "no spare used in the report" > "/dev/stderr"; exit 1}}' \
	  $(SPARE_TOP_LIST) $(metal_top_dir)/metal_edit.rpt > $(metal_spares_used).body \
	  || { rm -f $(metal_spares_used).body; echo "$(metal_spares_used) not written"; exit 1; }
	@printf "%-24s %-8s %-6s %9s %9s  %s\n" instance kind group "origin x" "origin y" "now drives" | cat - $(metal_spares_used).body > $(metal_spares_used)
	@rm $(metal_spares_used).body
	@cat $(metal_spares_used)

# release 1.3's top with the spares used and the nets that they join. the
# nets that the change leaves, the spares' tie nets and the revision bit's
# old tie net, are not drawn
metal_picture_used := $(spare_pictures_dir)/das_top_metal_used.txt
.PHONY: spare-picture-das_top-metal
spare-picture-das_top-metal:
	@for file in $(metal_top_dir)/metal_edit.rpt $(metal_top_dir)/metal_nets.txt; do [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(spare_pictures_dir)
	@grep -o 'spare_[A-Za-z0-9_]*' $(metal_top_dir)/metal_edit.rpt | sort -u | sed 's/^/cell /' > $(metal_picture_used)
	@left=$$(sed -n 's/^.*: from \([^ ]*\) to [^ ]*$$/\1/p' $(metal_top_dir)/metal_edit.rpt); \
	grep -v -x -F -e "$$left" $(metal_top_dir)/metal_nets.txt | grep -v '^spare_' | sed 's/^/net /' >> $(metal_picture_used)
	@grep -q '^cell ' $(metal_picture_used) && grep -q '^net ' $(metal_picture_used) \
	  || { echo "$(metal_picture_used) lacks spares or nets"; exit 1; }
	$(MAKE) spare-picture-das_top SPARE_TOP_DB=$(METAL_TOP_DB) SPARE_TOP_LIST=$(SPARE_TOP_LIST) \
	  SPARE_TOP_USED=$(metal_picture_used) SPARE_TOP_PICTURE=$(spare_pictures_dir)/das_top_metal_groups.png

# the own checks that make signoff runs on release 1.3 but for the stricter
# antenna deck, whose miss may stand in signoff/pending
METAL_CHECKS := scan-check-das_top-metal xcheck-metal flat-timing-metal revision-query-metal revision-query-metal-bad \
  mask-compare-metal mask-compare-metal-bad
