# Synthesis with gatesyn, at the 900 MHz grade's constraints

SYNTH_THREADS ?= 4

# A level may tighten its inputs for synthesis alone in constraints/<level>_900.synth.sdc,
# which sources the grade's functional file; the others take that file as it is.
synth_sdc = $(or $(wildcard constraints/$(1)_900.synth.sdc),constraints/$(1)_900.func.sdc)

# Instances of each level in the design, for the cell totals
instances_ring_lane := 4
instances_tile_queues := 1
instances_ring_stop := 1

define synth_level
build/$(1)/synth/inputs.sha256: FORCE
	$$(call content_stamp,$$@,designs/$(1).json $$(call rtl_files,$(1)) constraints/$(1).func.sdc constraints/$(1)_900.func.sdc $$(wildcard constraints/$(1)_900.synth.sdc) tools/synth.tcl /opt/signoff/sdc.tcl,$$(shell gatesyn --version) $(instances_kept_$(1)))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	@echo "synthesizing $(1)"
	@rm -rf $$(@D)/stages
	@gatesyn tools/synth.tcl top=$(1) design=designs/$(1).json sdc=$(call synth_sdc,$(1)) \
	  out=$$(@D) threads=$(SYNTH_THREADS) blackboxes=$(subst $(space),$(comma),$(instances_kept_$(1))) > $$(@D)/$(1).log 2>&1 \
	  || { tail -20 $$(@D)/$(1).log; exit 1; }
	@grep -h 'FLOW-04[06]' $$(@D)/$(1).log

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth cells
synth: $(foreach level,$(LEVELS),synth-$(level))

# Print the cells of each level and of the whole design
cells: synth
	@{ $(foreach level,$(LEVELS),echo "$(level) $(instances_$(level)) $$(tr '\n' ' ' < build/$(level)/synth/$(level).counts.txt)";) } \
	  | awk '{ for (i = 3; i < NF; i += 2) value[$$i] = $$(i + 1); \
	           printf "%-12s x%d  cells %6d  registers %5d  SRAMs %3d  SLVT %5.1f%%\n", $$1, $$2, value["cells"], value["registers"], value["srams"], 100 * value["SLVT"] / value["cells"]; \
	           cells += $$2 * value["cells"]; registers += $$2 * value["registers"]; srams += $$2 * value["srams"]; slvt += $$2 * value["SLVT"] } \
	         END { printf "%-12s     cells %6d  registers %5d  SRAMs %3d  SLVT %5.1f%%\n", "design", cells, registers, srams, 100 * slvt / cells }'
