# Revision A1 of the top, a metal-only change on the routed A0 top, with
# laypnr and eqcheck

A1_DIR := build/ring_stop_a1
A0_FINAL ?= build/ring_stop/final
a1_a0_database := $(A0_FINAL)/ring_stop.odb

# The partitions' abstracts that A0 was routed with, which the route and
# the GDS merge of A1 read; the route stops if they differ from A0's
A1_BLOCK_LEFS ?= $(block_lefs)
a1_env = PNR_HOOKS=tools/pnr_hooks.tcl BUILD_DIR=$(A1_DIR) A0_DATABASE=$(a1_a0_database) \
  NETLIST=$(NETLIST_ring_stop) SDC=$(SDC_ring_stop) BLOCK_LEFS="$(A1_BLOCK_LEFS)" BLOCK_LIBS="$(block_libs)"

.PHONY: a1 eco-ring_stop_a1 views-ring_stop_a1

# The change on A0's final database, and the route of the touched nets with
# every other wire held
$(A1_DIR)/eco/inputs.sha256: $(pnr_library) $(pnr_late_library) $(SETUP_ring_stop) \
  flow/ring_stop_a1/setup.tcl flow/ring_stop_a1/eco.tcl $(a1_a0_database) $(call sdc_sources,ring_stop) \
  $(block_libs) FORCE
	$(call pnr_stamp,$@,$(filter-out FORCE,$^),$(pnr_version) threads=$(PNR_THREADS))

$(A1_DIR)/eco/ring_stop.def $(A1_DIR)/eco/touched.txt &: $(A1_DIR)/eco/inputs.sha256
	@echo "A1 change of ring_stop on $(a1_a0_database)"
	$(a1_env) $(PNR) flow/ring_stop_a1/eco.tcl > $(A1_DIR)/eco/ring_stop.log 2>&1 \
	  || { grep -h '^eco:\|Error\|ERROR' $(A1_DIR)/eco/ring_stop.log | tail -30; exit 1; }
	@grep -h '^eco:' $(A1_DIR)/eco/ring_stop.log

$(A1_DIR)/final/inputs.sha256: $(pnr_library) $(pnr_late_library) $(SETUP_ring_stop) \
  flow/ring_stop_a1/setup.tcl flow/ring_stop_a1/route.tcl $(A1_DIR)/eco/ring_stop.def $(A1_DIR)/eco/touched.txt \
  $(A1_BLOCK_LEFS) $(call sdc_sources,ring_stop) $(block_libs) FORCE
	$(call pnr_stamp,$@,$(filter-out FORCE,$^),$(pnr_version) threads=$(PNR_THREADS))

$(A1_DIR)/final/ring_stop.odb $(A1_DIR)/final/ring_stop.def $(A1_DIR)/final/ring_stop.v &: $(A1_DIR)/final/inputs.sha256
	@echo "A1 route of ring_stop"
	$(a1_env) $(PNR) flow/ring_stop_a1/route.tcl > $(A1_DIR)/final/ring_stop.log 2>&1 \
	  || { grep -h '^eco:\|Error\|ERROR' $(A1_DIR)/final/ring_stop.log | tail -30; exit 1; }
	@grep -h '^\(eco:\|check_\|cells:\|corner \|wns\|tns\)' $(A1_DIR)/final/ring_stop.log

eco-ring_stop_a1: $(A1_DIR)/final/ring_stop.odb

# GDS, with the partitions' own GDS placed by their LEFs
$(A1_DIR)/final/ring_stop.gds: $(A1_DIR)/final/ring_stop.def scripts/merge_gds.py $(A1_BLOCK_LEFS) $(block_gds)
	@echo "GDS of ring_stop A1"
	$(PYTHON_EXE) scripts/merge_gds.py ring_stop $< "$(kit_gds)" $@ "$(A1_BLOCK_LEFS)" "$(block_gds)" \
	  > $(A1_DIR)/final/gds.log 2>&1 || { tail -20 $(A1_DIR)/final/gds.log; exit 1; }

# LEF, and Liberty and parasitics a corner, each corner in a session of its
# own, from constraints without the port drivers and with the partitions'
# views of that corner
$(A1_DIR)/views/inputs.sha256: $(pnr_library) $(pnr_late_library) $(SETUP_ring_stop) flow/views.tcl scripts/timing_view.tcl \
  flow/partition_lef.tcl scripts/check_lef_outline.py $(A1_DIR)/final/ring_stop.odb $(call sdc_sources,ring_stop) \
  $(view_block_libs) FORCE
	$(call pnr_stamp,$@,$(filter-out FORCE,$^),$(pnr_version) threads=$(PNR_THREADS))

$(A1_DIR)/final/ring_stop.lef $(foreach grade,$(grades),$(foreach corner,$(final_corners),$(A1_DIR)/final/ring_stop$(call grade_suffix,$(grade))_$(corner).lib)) \
  $(foreach corner,$(final_corners),$(A1_DIR)/final/ring_stop_$(corner).spef) &: $(A1_DIR)/views/inputs.sha256
	@echo "views of ring_stop A1"
	$(foreach corner,$(final_corners),$(a1_env) NO_PORT_DRIVERS=1 CORNER=$(corner) DESIGN=ring_stop \
	  BLOCK_LIBS="$(foreach view_corner,$(final_corners),$(call grade_block_libs,$(view_corner),$(flow_grade)))" \
	  $(PNR) flow/views.tcl > $(A1_DIR)/views/ring_stop_$(corner).log 2>&1 \
	  || { tail -20 $(A1_DIR)/views/ring_stop_$(corner).log; exit 1; }; \
	  $(foreach grade,$(grades),$(call timing_view_command,ring_stop,$(corner),$(call grade_suffix,$(grade)),$(A1_DIR)/final,$(A1_DIR)/views)))
	python3 scripts/check_lef_outline.py $(A1_DIR)/final/ring_stop.lef

# Constraints by grade and mode, which the change leaves as they are
$(A1_DIR)/final/ring_stop%.sdc: constraints/ring_stop%.sdc
	@mkdir -p $(@D)
	cp $< $@

views-ring_stop_a1: $(A1_DIR)/final/ring_stop.gds $(A1_DIR)/final/ring_stop.lef \
  $(foreach grade,$(grades),$(foreach mode,func shift,$(A1_DIR)/final/ring_stop$(call grade_suffix,$(grade)).$(mode).sdc))

a1: views-ring_stop_a1

# Equivalence of A1's final netlist with the A1 RTL, the copy that the
# patches of eco/ make (A1_STAMP, read at the second expansion since the
# patches' include comes later). The job has no hints: A0's synthesis
# stages lead from A0's RTL, and with them the search found no relation
# between the registers (exit 2). Without them the proof takes seconds.
a1_eqcheck_dir := $(A1_DIR)/eqcheck

$(a1_eqcheck_dir)/reference/inputs.sha256: $$(A1_STAMP) FORCE
	$(call content_stamp,$@,designs/ring_stop_a1.json $(call rtl_files,ring_stop_a1),$(shell gatesyn --version) $(instances_kept_ring_stop))

$(a1_eqcheck_dir)/reference/reference.v: $(a1_eqcheck_dir)/reference/inputs.sha256
	@echo "writing the reference of ring_stop A1"
	@gatesyn ref --top ring_stop $(foreach file,$(eqcheck_reference_libraries),--lib $(file)) \
	  $(foreach module,$(instances_kept_ring_stop),--blackbox $(module)) --remove-port scan_out \
	  --findings $@.findings -o $@ $(call rtl_files,ring_stop_a1) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }

$(a1_eqcheck_dir)/final/inputs.sha256: $(A1_DIR)/final/ring_stop.v $(a1_eqcheck_dir)/reference/reference.v FORCE
	$(call content_stamp,$@,$(A1_DIR)/final/ring_stop.v $(a1_eqcheck_dir)/reference/reference.v tools/eqcheck.yaml scripts/scan_free_netlist.py,$(shell eqcheck --version) $(EQCHECK_WALL_S) $(eqcheck_reconnect_ring_stop))

$(a1_eqcheck_dir)/final/verdict.txt: $(a1_eqcheck_dir)/final/inputs.sha256
	@echo "proving the final netlist of ring_stop A1 equal to the A1 RTL"
	@rm -rf $(@D)/in $@
	@mkdir -p $(@D)/in
	@cp $(a1_eqcheck_dir)/reference/reference.v $(a1_eqcheck_dir)/reference/reference.v.boxes $(@D)/in/
	@python3 scripts/scan_free_netlist.py --top ring_stop $(call eqcheck_scan_free,ring_stop) \
	  $(A1_DIR)/final/ring_stop.v $(@D)/in/netlist.v > $(@D)/scan_free.log || { cat $(@D)/scan_free.log; exit 1; }
	@sed -e "s|@TOP@|ring_stop|g" -e "s|@LIBERTY@|$(eqcheck_liberty_list)|" -e "s|@CLOCKS@|$(eqcheck_clocks_ring_stop)|" \
	  -e "s|@CONTROL_RULE@|$(eqcheck_control_rule_ring_stop)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e '/^hints:/d' tools/eqcheck.yaml > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(@D)/eqcheck.out | sed 's/.*Verdict: //' | tee $@

.PHONY: eqcheck-ring_stop_a1-final equivalence-ring_stop_a1-final
eqcheck-ring_stop_a1-final: $(a1_eqcheck_dir)/final/verdict.txt
equivalence-ring_stop_a1-final: eqcheck-ring_stop_a1-final

# Synthesis of the A1 RTL, the netlist that sign-off compares the final one
# with after a functional change
$(A1_DIR)/synth/inputs.sha256: $$(A1_STAMP) FORCE
	$(call content_stamp,$@,designs/ring_stop_a1.json $(call rtl_files,ring_stop_a1) constraints/ring_stop.func.sdc constraints/ring_stop_900.func.sdc tools/synth.tcl /opt/signoff/sdc.tcl,$(shell gatesyn --version) $(instances_kept_ring_stop))

$(A1_DIR)/synth/ring_stop.v: $(A1_DIR)/synth/inputs.sha256
	@echo "synthesizing ring_stop A1"
	@rm -rf $(@D)/stages
	@gatesyn tools/synth.tcl top=ring_stop design=designs/ring_stop_a1.json sdc=constraints/ring_stop_900.func.sdc \
	  out=$(@D) threads=$(SYNTH_THREADS) blackboxes=$(subst $(space),$(comma),$(instances_kept_ring_stop)) > $(@D)/ring_stop.log 2>&1 \
	  || { tail -20 $(@D)/ring_stop.log; exit 1; }

.PHONY: synth-ring_stop_a1
synth-ring_stop_a1: $(A1_DIR)/synth/ring_stop.v
