# Revision A1 copy and testbench runs

A1_SRC := build/a1/src
A1_STAMP := $(A1_SRC)/.patched
A1_PATCHES := eco/rtl.patch eco/testbench.patch
A1_CASES := grant_upper grant_both grant_neither flag_raise flag_write_one flag_write_zero \
  flag_same_cycle flag_core_reset flag_register_reset

# Patch a fresh copy of the frozen RTL and testbench. A patch that does not
# apply exactly fails, and the copy is removed so that nothing stale is run.
$(A1_STAMP): $(A1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	@rm -rf $(A1_SRC)
	@mkdir -p $(A1_SRC)
	@cp -r rtl tb $(A1_SRC)/
	@for patch in $(A1_PATCHES); do \
	  echo "a1-src: applying $$patch"; \
	  patch -d $(A1_SRC) -p1 -F 0 -s --no-backup-if-mismatch < $$patch \
	    || { echo "a1-src: $$patch does not apply"; rm -rf $(A1_SRC); exit 1; }; \
	done
	@touch $@

.PHONY: a1-src
a1-src: $(A1_STAMP)

# Runs of the A1 testbench
# A1_DESIGN names the design description whose RTL is run (ring_stop for
# A0), and A1_RUNS is all or cases (the A1 cases alone). The netlist target
# runs the top's netlist A1_NETLIST with the partitions' netlists of
# A1_PARTITION_STAGE.
A1_DESIGN ?= ring_stop_a1
A1_RUNS ?= all
A1_NETLIST ?=
A1_PARTITION_STAGE ?= final

a1_sram_models := models/fakeram7_64x256.v models/fakeram7_64x28.v
a1_cell_models := build/cell_models/asap7_cells.v
a1_partition_netlists = $(foreach block,$(PARTITIONS),build/$(block)/$(A1_PARTITION_STAGE)/$(block).v)

# Run every listed run and judge it by its exit and its last line. The runs
# are the A1 description's and each A1 case alone.
# Arguments: output folder, design files, simulator options, label.
define a1_bench_runs
@mkdir -p $(1)
@python3 scripts/a1_runs.py --design designs/ring_stop_a1.json --runs $(A1_RUNS) $(A1_CASES) > $(1)/runs.txt
@echo "a1-bench: $(4), $$(wc -l < $(1)/runs.txt) runs"
@failed=0; total=0; started=$$(date +%s.%N); \
while IFS="$$(printf '\t')" read -r top files plusargs; do \
  name=$$top/$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
  log=$(1)/$$name.log; total=$$((total + 1)); \
  mkdir -p $(1)/$$top; \
  run_start=$$(date +%s.%N); \
  $(call bench_sim,$$top,$(2) $(a1_sram_models) -v $(a1_cell_models) $$files,$$plusargs,$(3)) \
    > $$log 2>&1 < /dev/null; \
  status=$$?; \
  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$run_start }"); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -1)" = "BENCH PASS" ]; then \
    printf 'a1-bench: %-45s passed in %5.1f s\n' "$$name" "$$seconds"; \
  else \
    printf 'a1-bench: %-45s FAILED (exit %d) in %5.1f s, see %s\n' "$$name" "$$status" "$$seconds" "$$log"; \
    grep -h '^ERROR' $$log | head -3 | cut -c1-200; \
    failed=$$((failed + 1)); \
  fi; \
done < $(1)/runs.txt; \
printf 'a1-bench: %d of %d runs passed in %.1f s\n' "$$((total - failed))" "$$total" "$$(awk "BEGIN { print $$(date +%s.%N) - $$started }")"; \
if [ $$failed -eq 0 ]; then echo "a1-bench: PASS"; else echo "a1-bench: FAIL"; exit 1; fi
endef

.PHONY: a1-bench a1-bench-netlist
a1-bench: $(A1_STAMP) $(a1_cell_models)
	$(call a1_bench_runs,build/a1/bench/$(A1_DESIGN),$(call rtl_files,$(A1_DESIGN)),,the RTL of $(A1_DESIGN))

a1-bench-netlist: $(A1_STAMP) $(a1_cell_models)
	@if [ -z "$(A1_NETLIST)" ] || [ ! -f "$(A1_NETLIST)" ]; then \
	  echo "a1-bench: no netlist '$(A1_NETLIST)', set A1_NETLIST"; echo "a1-bench: FAIL"; exit 1; \
	fi
	@for netlist in $(a1_partition_netlists); do \
	  [ -f $$netlist ] || { echo "a1-bench: no partition netlist $$netlist"; echo "a1-bench: FAIL"; exit 1; }; \
	done
	$(call a1_bench_runs,build/a1/bench/netlist,$(A1_SRC)/rtl/ring_stop_pkg.sv $(A1_NETLIST) $(a1_partition_netlists),$(bench_netlist_options),the netlist $(A1_NETLIST))
