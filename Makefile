# Hartland-RS build

LEVELS := ring_lane tile_queues ring_stop
PARTITIONS := ring_lane tile_queues

# The hardened partitions stay instances when the top is built
instances_kept_ring_stop := $(PARTITIONS)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all early clean FORCE

comma := ,
space := $() $()

# Files of a level's RTL, from its design description
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Rewrite a stamp only when the content of its inputs changes, so that a
# fresh checkout or a touched file does not start the stage again.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include $(wildcard tools/*.mk)
-include $(wildcard flow/*.mk)
-include model.mk
include eco/a1.mk

# The flow's includes add their final targets to RESULTS
all: synth equivalence $(RESULTS)

# Early sign-off reads a level's placed layout where the flow makes one in
# CI, and its synthesized netlist otherwise.
EARLY_ring_lane ?= build/ring_lane/place/ring_lane.def
EARLY_tile_queues ?= build/tile_queues/synth/tile_queues.v
EARLY_ring_stop ?= build/ring_stop/synth/ring_stop.v

SIGNOFF_CORES ?= 4

# The placed lane's netlist, proved equal to its RTL in CI
PLACED_NETLIST_ring_lane ?= build/ring_lane/place/ring_lane.v

early: $(foreach level,$(LEVELS),early-$(level))

early-%: $$(EARLY_$$*) FORCE
	signoff run signoff/$*.toml --early $(EARLY_$*) --out build/signoff/early/$* -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*

# Continuous integration: the function checks of every level, coverage
# included since the RTL freeze, the lane through placement with its
# equivalence proof, early sign-off of every level and the floorplan check.
# The function checks of the three levels run side by side, so call this
# with -j 3 or more.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES ?= 4

.PHONY: ci ci-function
ci: ci-function
	$(MAKE) --no-print-directory place-ring_lane
	$(MAKE) --no-print-directory equivalence-ring_lane-place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan-ring_lane
	@echo "ci: all steps passed"

ci-function: $(foreach level,$(LEVELS),ci-function-$(level))

ci-function-%: FORCE
	@mkdir -p build/signoff
	@echo "function checks of $*"
	@signoff run signoff/$*.toml --only $(CI_CHECKS) --out build/signoff/ci/$* -j $(CI_CORES) \
	  > build/signoff/ci-$*.log 2>&1; status=$$?; cat build/signoff/ci-$*.log; exit $$status

# Full sign-off: every level to GDS and views, revision A1 of the top from
# A0's, the sign-off command on each configuration, one at a time, and then
# the project's own checks. The 850 MHz configurations run first, partitions
# before the top, then those of the 900 MHz grade. SIGNOFF_GRADES picks the
# grades of a run (default both), and the own checks that time a grade
# (flat timing, the A1 margin) follow it. It runs outside CI. SIGNOFF_FLAGS
# passes options to every run of the command, such as --release for the
# release bars.
SIGNOFF_FULL_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES ?= $(grades)
CHECK_GRADES ?= $(grades)

.PHONY: signoff signoff-own
signoff: handoff
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  for level in $(LEVELS) ring_stop_a1; do \
	    config=$$level; [ $$grade = 900 ] && config=$${level}_900; \
	    signoff run signoff/$$config.toml --out build/signoff/$$config -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory signoff-own CHECK_GRADES="$(SIGNOFF_GRADES)" || status=1; \
	exit $$status

signoff-own:
	@status=0; \
	for check in reset-check flat-timing a1-margin spare-coverage check-floorplan slvt-share pin-check \
	  $(foreach level,$(LEVELS) ring_stop_a1,equivalence-$(level)-final) a1-spares a1-xor spare-coverage-ring_stop_a1; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check A1_STAGE=final SPARE_STAGE=final || status=1; \
	done; \
	for level in $(LEVELS); do \
	  echo "== scan-check $$level"; $(MAKE) --no-print-directory scan-check LEVEL=$$level SCAN_STAGE=final || status=1; \
	done; \
	exit $$status
