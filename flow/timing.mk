# Flat timing of the top with every partition's routed netlist and parasitics

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_THREADS ?= 4
flat_dir := build/flat_timing
flat_blocks = $(foreach block,$(PARTITIONS),$(block):build/$(block)/final/$(block).v:build/$(block)/final/$(block)_$(1).spef)

# Pass when every session reads all its files, every parasitic name matches
# the netlists, and setup and hold are met in every mode at every corner.
.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(flat_dir)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(flat_dir)/$$mode-$$corner.log; \
	    echo "flat-timing: $$mode mode at the $$corner corner"; \
	    if [ $$corner = slow ]; then blocks="$(call flat_blocks,slow)"; else blocks="$(call flat_blocks,fast)"; fi; \
	    env CORNER=$$corner MODE=$$mode SDC=constraints/ring_stop.$$mode.sdc TOP=ring_stop \
	      TOP_NETLIST=build/ring_stop/final/ring_stop.v TOP_SPEF=build/ring_stop/final/ring_stop_$$corner.spef \
	      BLOCKS="$$blocks" REPORT=$(flat_dir)/$$mode-$$corner.rpt \
	      sta -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    summary=$$(grep '^flat-timing: ' $$log | tail -1); echo "$$summary"; \
	    mismatches=$$(grep -c 'spef line [0-9]*, .* not found' $$log); \
	    if [ $$status -ne 0 ] || ! echo "$$summary" | grep -q ' setup '; then \
	      echo "flat-timing: $$mode $$corner did not finish, see $$log"; failed=1; \
	    elif [ $$mismatches -ne 0 ]; then \
	      echo "flat-timing: $$mismatches parasitic names match nothing, see $$log"; failed=1; \
	    elif ! echo "$$summary" | awk '{ if ($$5 < 0 || $$10 < 0) exit 1 }'; then \
	      echo "flat-timing: $$mode $$corner misses timing, see $(flat_dir)/$$mode-$$corner.rpt"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi
