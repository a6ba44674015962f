# Equivalence of netlists to the RTL with eqcheck

EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800

eqcheck_clocks_ring_lane := 'clk'
eqcheck_clocks_tile_queues := 'clk'
eqcheck_clocks_ring_stop := 'clk', 'reg_clk'

# The control rule follows one clock, so the top leaves glitches and
# crossings to the crossing check.
eqcheck_control_rule_ring_lane := on
eqcheck_control_rule_tile_queues := on
eqcheck_control_rule_ring_stop := off

# SS views of the named flavours, and the SRAM views
kit_library_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ss_libraries = $(foreach vt,$(1), \
  $(kit_library_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(kit_library_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(kit_library_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_library_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_library_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
sram_libraries := $(kit_library_dir)/fakeram7_64x256.lib $(kit_library_dir)/fakeram7_64x28.lib

# The RTL places LVT cells only, and layout may add any flavour
eqcheck_reference_libraries := $(call ss_libraries,LVT) $(sram_libraries)
eqcheck_libraries := $(call ss_libraries,LVT RVT SLVT) $(sram_libraries)
eqcheck_liberty_list := $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(eqcheck_libraries),'$(file)')))

define eqcheck_reference
build/$(1)/eqcheck/reference/inputs.sha256: FORCE
	$$(call content_stamp,$$@,designs/$(1).json $$(call rtl_files,$(1)),$$(shell gatesyn --version) $(instances_kept_$(1)))

build/$(1)/eqcheck/reference/reference.v: build/$(1)/eqcheck/reference/inputs.sha256
	@echo "writing the reference of $(1)"
	@gatesyn ref --top $(1) $(foreach file,$(eqcheck_reference_libraries),--lib $(file)) \
	  $(foreach module,$(instances_kept_$(1)),--blackbox $(module)) --remove-port scan_out \
	  --findings $$@.findings -o $$@ $$(call rtl_files,$(1)) > $$(@D)/reference.log 2>&1 \
	  || { tail -20 $$(@D)/reference.log; exit 1; }
endef

# Scan paths that layout adds, taken off the netlist's copy: scan_out
# leaves both designs, and a partition pin that layout moved onto a chain
# gets back the connection that the RTL gives it. At the top the clk flops
# are stitched ahead of tile_queues' scan inputs.
eqcheck_scan_free = --remove-output scan_out $(foreach item,$(eqcheck_reconnect_$(1)),--reconnect '$(item)')
eqcheck_reconnect_ring_stop := u_queues.scan_in=scan_in[10:4]

# Prove one netlist of a level: synth is the synthesized netlist, place
# the one that the flow names in PLACED_NETLIST_<level>, and final the
# routed and filled one. The checker refuses
# symbolic links and inputs in its own folder, so it runs in the real folder
# with every input copied one folder below. Scan is stitched in layout and
# scan_en is held low.
define eqcheck_stage
build/$(1)/eqcheck/$(2)/inputs.sha256: $$$$(eqcheck_netlist_$(2)_$(1)) build/$(1)/eqcheck/reference/reference.v FORCE
	$$(call content_stamp,$$@,$$(eqcheck_netlist_$(2)_$(1)) build/$(1)/eqcheck/reference/reference.v tools/eqcheck.yaml scripts/scan_free_netlist.py,$$(shell eqcheck --version) $(EQCHECK_WALL_S) $(eqcheck_reconnect_$(1)))

build/$(1)/eqcheck/$(2)/verdict.txt: build/$(1)/eqcheck/$(2)/inputs.sha256 build/$(1)/synth/$(1).v
	@echo "proving the $(2) netlist of $(1) equal to the RTL"
	@rm -rf $$(@D)/in $$@
	@mkdir -p $$(@D)/in
	@cp build/$(1)/eqcheck/reference/reference.v build/$(1)/eqcheck/reference/reference.v.boxes $$(@D)/in/
	@cp -r build/$(1)/synth/stages $$(@D)/in/stages
	@python3 scripts/scan_free_netlist.py --top $(1) $$(call eqcheck_scan_free,$(1)) \
	  $$(eqcheck_netlist_$(2)_$(1)) $$(@D)/in/netlist.v > $$(@D)/scan_free.log || { cat $$(@D)/scan_free.log; exit 1; }
	@sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(eqcheck_liberty_list)|" -e "s|@CLOCKS@|$(eqcheck_clocks_$(1))|" \
	  -e "s|@CONTROL_RULE@|$(eqcheck_control_rule_$(1))|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  tools/eqcheck.yaml > $$(@D)/job.yaml
	@cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $$(@D)/eqcheck.out | sed 's/.*Verdict: //' | tee $$@

.PHONY: eqcheck-$(1)-$(2) equivalence-$(1)-$(2)
eqcheck-$(1)-$(2): build/$(1)/eqcheck/$(2)/verdict.txt
equivalence-$(1)-$(2): eqcheck-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(eval eqcheck_netlist_synth_$(level) := build/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval eqcheck_netlist_place_$(level) = $$(PLACED_NETLIST_$(level))))
$(foreach level,$(LEVELS),$(eval eqcheck_netlist_final_$(level) := build/$(level)/final/$(level).v))

$(foreach level,$(LEVELS),$(eval $(call eqcheck_reference,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,synth place final,$(eval $(call eqcheck_stage,$(level),$(stage)))))

# Prove the synthesized netlist of the present RTL equal to the RTL of an
# earlier commit (PREVIOUS_RTL), which shows that an RTL change keeps the
# cycle behaviour of every port. The reference is written from that
# commit's copy of each RTL file.
PREVIOUS_RTL ?= HEAD
define eqcheck_previous
.PHONY: equivalence-$(1)-previous
equivalence-$(1)-previous: build/$(1)/synth/$(1).v FORCE
	@echo "proving the synthesized netlist of $(1) equal to the RTL of $$(PREVIOUS_RTL)"
	@rm -rf build/$(1)/eqcheck/previous
	@mkdir -p build/$(1)/eqcheck/previous/in
	@for file in $$(call rtl_files,$(1)); do \
	  mkdir -p build/$(1)/eqcheck/previous/rtl/$$$$(dirname $$$$file); \
	  git show $$(PREVIOUS_RTL):$$$$file > build/$(1)/eqcheck/previous/rtl/$$$$file || exit 1; \
	done
	@gatesyn ref --top $(1) $(foreach file,$(eqcheck_reference_libraries),--lib $(file)) \
	  $(foreach module,$(instances_kept_$(1)),--blackbox $(module)) --remove-port scan_out \
	  --findings build/$(1)/eqcheck/previous/in/reference.v.findings -o build/$(1)/eqcheck/previous/in/reference.v \
	  $$(addprefix build/$(1)/eqcheck/previous/rtl/,$$(call rtl_files,$(1))) > build/$(1)/eqcheck/previous/reference.log 2>&1 \
	  || { tail -20 build/$(1)/eqcheck/previous/reference.log; exit 1; }
	@cp -r build/$(1)/synth/stages build/$(1)/eqcheck/previous/in/stages
	@perl -0pe 's/(module\s+\S+\s*\()([^;]*)(\);)/$$$$1 . join(", ", grep { $$$$_ ne "scan_out" } split(m{\s*,\s*}, $$$$2)) . $$$$3/e; s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$$$1scan_out;/' \
	  build/$(1)/synth/$(1).v > build/$(1)/eqcheck/previous/in/netlist.v
	@sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(eqcheck_liberty_list)|" -e "s|@CLOCKS@|$(eqcheck_clocks_$(1))|" \
	  -e "s|@CONTROL_RULE@|$(eqcheck_control_rule_$(1))|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  tools/eqcheck.yaml > build/$(1)/eqcheck/previous/job.yaml
	@cd $$$$(realpath build/$(1)/eqcheck/previous) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@grep -h 'Verdict' build/$(1)/eqcheck/previous/eqcheck.out | sed 's/.*Verdict: //'
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_previous,$(level))))

# Every synthesized netlist, and every placed one that the flow names
.PHONY: eqcheck
eqcheck: $$(foreach level,$$(LEVELS),eqcheck-$$(level)-synth $$(if $$(PLACED_NETLIST_$$(level)),eqcheck-$$(level)-place))

# Names for the rest of the project, which speaks of equivalence
.PHONY: equivalence
equivalence: eqcheck
