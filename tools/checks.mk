# Reset and scan simulations with Poppy

CHECK_SEED ?= 1
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 1800

poppy_run = timeout $(CHECK_TIMEOUT_S) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --seed $(CHECK_SEED)
sram_models := models/fakeram7_64x256.v models/fakeram7_64x28.v
kit_cell_models := build/cell_models/asap7_cells.v

# The kit's models, renamed for every flavour that the netlists use
$(kit_cell_models): scripts/kit_cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/kit_cell_models.py $@

# Pass only when Poppy exits 0 within the time-out, the testbench prints its
# pass line and nothing reports an error. Arguments: log, pass line, label.
define check_log
status=$$?; \
grep -h '_tb: ' $(1) | cut -c1-160 | head -60; \
if [ $$status -eq 0 ] && grep -q "$(2)" $(1) && ! grep -q '^ERROR' $(1); then \
  echo "$(3): passed"; \
else \
  echo "$(3): failed with exit $$status, see $(1)"; failed=1; \
fi
endef

# Four-state reset check

RESET_CASES ?= sequence register
RESET_PLUSARGS ?=
RESET_RTL ?= $(call rtl_files,ring_stop)
RESET_STAGE ?= final
RESET_NETLIST ?= build/ring_stop/$(RESET_STAGE)/ring_stop.v

# The top's netlist keeps the partitions as instances, so their netlists of
# the same stage run with it, or their RTL where the top's netlist is the
# synthesized one. The testbench takes its sizes from the package.
ifeq ($(RESET_STAGE),synth)
reset_partition_files = $(call rtl_files,ring_lane) $(filter-out $(call rtl_files,ring_lane),$(call rtl_files,tile_queues))
else
reset_partition_files = rtl/ring_stop_pkg.sv $(foreach block,$(PARTITIONS),build/$(block)/$(RESET_STAGE)/$(block).v)
endif

.PHONY: reset-check
reset-check: $(kit_cell_models) $(RESET_NETLIST) $(filter build/%,$(reset_partition_files))
	@mkdir -p build/reset_check
	@failed=0; \
	for view in rtl netlist; do \
	  if [ $$view = rtl ]; then \
	    design="$(RESET_RTL)"; options=""; \
	  else \
	    design="$(RESET_NETLIST) $(reset_partition_files)"; options="-nospecify"; \
	  fi; \
	  for case in $(RESET_CASES); do \
	    log=build/reset_check/$$view-$$case.log; \
	    echo "reset-check: case $$case on the $$view"; \
	    $(poppy_run) $$options $$design $(sram_models) -v $(kit_cell_models) tests/reset_tb.sv \
	      --top reset_tb +case=$$case $(RESET_PLUSARGS) > $$log 2>&1; \
	    $(call check_log,$$log,reset_tb: case $$case passed,reset-check: case $$case on the $$view); \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "reset-check: PASS"; else echo "reset-check: FAIL"; exit 1; fi

# Scan shift check of one level: make scan-check LEVEL=ring_lane

scan_partitions_ring_stop := $(PARTITIONS)
SCAN_STAGE ?= final
SCAN_NETLIST ?= build/$(LEVEL)/$(SCAN_STAGE)/$(LEVEL).v
scan_netlists = $(SCAN_NETLIST) $(foreach block,$(scan_partitions_$(LEVEL)),build/$(block)/$(SCAN_STAGE)/$(block).v)
scan_layouts = $(foreach level,$(LEVEL) $(scan_partitions_$(LEVEL)),build/$(level)/$(SCAN_STAGE)/$(level).odb)
scan_dir = build/scan_check/$(LEVEL)

.PHONY: scan-check
scan-check: $(kit_cell_models) $(if $(filter $(LEVEL),$(LEVELS)),$(scan_layouts))
	@if [ -z "$(filter $(LEVEL),$(LEVELS))" ]; then \
	  echo "scan-check: LEVEL must be one of $(LEVELS)"; echo "scan-check: FAIL"; exit 1; \
	fi
	@mkdir -p $(scan_dir)
	@echo "scan-check: tracing the chains of $(LEVEL)"
	@python3 scripts/scan_chains.py --top $(LEVEL) --cells $(kit_cell_models) $(addprefix --cells ,$(sram_models)) \
	  --header $(scan_dir)/chains.svh --list $(scan_dir)/chains.txt --lengths $(scan_dir)/lengths.txt $(scan_netlists) \
	  || { echo "scan-check: FAIL"; exit 1; }
	@echo "scan-check: shifting every chain of $(LEVEL)"
	@failed=0; \
	$(poppy_run) -nospecify $(scan_netlists) $(sram_models) -v $(kit_cell_models) tests/scan_tb.sv --top scan_tb \
	  +incdir+$(scan_dir) $(if $(filter ring_stop,$(LEVEL)),+define+SCAN_TOP,+define+SCAN_LEVEL=$(LEVEL)) \
	  > $(scan_dir)/shift.log 2>&1; \
	$(call check_log,$(scan_dir)/shift.log,scan_tb: all chains shift,scan-check: shift of $(LEVEL)); \
	sed 's/^/scan-check: /' $(scan_dir)/lengths.txt; \
	if [ $$failed -eq 0 ]; then echo "scan-check: PASS"; else echo "scan-check: FAIL"; exit 1; fi
