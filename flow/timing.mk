# Flat timing of the top with every partition's routed netlist and parasitics

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_THREADS ?= 4
FLAT_INSTANCES := u_lane0:ring_lane u_lane1:ring_lane u_lane2:ring_lane u_lane3:ring_lane u_queues:tile_queues
flat_dir := build/flat_timing
flat_blocks := $(foreach block,$(PARTITIONS),$(block):build/$(block)/final/$(block).v)
flat_partition_views = $(foreach entry,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(entry)))=$(call flat_partition,$(word 2,$(subst :, ,$(entry))),$(1)))
flat_partition = build/$(1)/final/$(1)_$(2).spef:build/$(1)/final/$(1).v

# Stitch the partitions' parasitics into the top's, one file a corner, then
# time each mode at each corner and grade. Pass when every session reads all
# its files, every driven net is fully annotated, every parasitic name
# matches the netlists, and setup and hold are met in every mode at every
# corner of both grades, or of those that CHECK_GRADES names.
.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl scripts/stitch_spef.py
	@mkdir -p $(flat_dir)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),echo "flat-timing: stitching the parasitics of the $(corner) corner"; \
	  python3 scripts/stitch_spef.py build/ring_stop/final/ring_stop_$(corner).spef build/ring_stop/final/ring_stop.v \
	    $(flat_dir)/ring_stop_$(corner).spef $(call flat_partition_views,$(corner)) > $(flat_dir)/stitch_$(corner).log 2>&1 \
	    || { tail -5 $(flat_dir)/stitch_$(corner).log; echo "flat-timing: FAIL"; exit 1; }; \
	  tail -1 $(flat_dir)/stitch_$(corner).log;) \
	for grade in $(foreach grade,$(CHECK_GRADES),$(grade):$(call grade_suffix,$(grade))); do \
	 suffix=$${grade#*:}; \
	 for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(flat_dir)/$$mode-$$corner$$suffix.log; \
	    echo "flat-timing: $$mode mode at the $$corner corner, $${grade%%:*} MHz"; \
	    env CORNER=$$corner MODE=$$mode SDC=constraints/ring_stop$$suffix.$$mode.sdc TOP=ring_stop \
	      TOP_NETLIST=build/ring_stop/final/ring_stop.v TOP_SPEF=$(flat_dir)/ring_stop_$$corner.spef \
	      BLOCKS="$(flat_blocks)" REPORT=$(flat_dir)/$$mode-$$corner$$suffix.rpt \
	      sta -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    summary=$$(grep '^flat-timing: ' $$log | tail -1); echo "$$summary"; \
	    mismatches=$$(grep -c 'spef line [0-9]*, .* not\( found\| connected\)\|not a subnode or pin' $$log); \
	    if [ $$status -ne 0 ] || ! echo "$$summary" | grep -q ' setup '; then \
	      echo "flat-timing: $$mode $$corner$$suffix failed, see $$log"; failed=1; \
	    elif [ $$mismatches -ne 0 ]; then \
	      echo "flat-timing: $$mismatches parasitic names match nothing, see $$log"; failed=1; \
	    elif ! echo "$$summary" | awk '{ if ($$5 < 0 || $$10 < 0) exit 1 }'; then \
	      echo "flat-timing: $$mode $$corner$$suffix misses timing, see $(flat_dir)/$$mode-$$corner$$suffix.rpt"; failed=1; \
	    fi; \
	  done; \
	 done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi

# Port budgets of the lane from the flat session of the stitched parasitics
# that flat-timing leaves, at each corner of the grade's top constraints.
# Pass when both sessions read every file and measure every lane copy.
BUDGET_PARTITION ?= ring_lane
BUDGET_PERIOD ?= 1111
BUDGET_SDC ?= constraints/ring_stop_900.func.sdc

.PHONY: partition-budgets
partition-budgets: scripts/partition_budgets.tcl scripts/flat_session.tcl
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "partition-budgets: $(BUDGET_PARTITION) at the $$corner corner"; \
	  env CORNER=$$corner MODE=func SDC=$(BUDGET_SDC) TOP=ring_stop PARTITION=$(BUDGET_PARTITION) PERIOD=$(BUDGET_PERIOD) \
	    TOP_NETLIST=build/ring_stop/final/ring_stop.v TOP_SPEF=$(flat_dir)/ring_stop_$$corner.spef \
	    BLOCKS="$(flat_blocks)" REPORT=$(flat_dir)/budgets-$$corner.rpt \
	    sta -no_init -exit -threads $(FLAT_THREADS) scripts/partition_budgets.tcl > $(flat_dir)/budgets-$$corner.log 2>&1 \
	    && grep -q '^partition-budgets: wrote' $(flat_dir)/budgets-$$corner.log \
	    || { tail -5 $(flat_dir)/budgets-$$corner.log; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "partition-budgets: PASS, see $(flat_dir)/budgets-*.rpt"; else echo "partition-budgets: FAIL"; exit 1; fi
