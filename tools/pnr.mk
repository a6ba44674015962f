# Place and route with laypnr

# Threads of each level's runs. tile_queues runs on 8, the other levels on 4,
# since each level's results repeat only at its own count.
PNR_THREADS := 4
PNR_THREADS_tile_queues := 8
pnr_threads = $(or $(PNR_THREADS_$(1)),$(PNR_THREADS))
pnr = laypnr -exit -no_splash -threads $(call pnr_threads,$(1))
PNR = $(call pnr,)
pnr_version := $(shell laypnr --version 2>/dev/null)

# Settings of each level: its setup script and the files that it sources
$(foreach level,$(LEVELS),$(eval SETUP_$(level) := flow/$(level)/setup.tcl))
SETUP_ring_stop += flow/ring_stop/grant.tcl

# Netlist and constraints of each level, which a trial run may replace. The
# layout closes at the 900 MHz grade, whose constraints source the 850 MHz
# ones, so a stage is redone when either changes.
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= build/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level)_900.func.sdc))
sdc_sources = $(SDC_$(1)) constraints/$(1).func.sdc /opt/signoff/sdc.tcl

# Speed grades: the 900 MHz grade's files carry the suffix _900, the 850 MHz
# part's none. The layout closes at the grade.
grades := 850 900
grade_suffix = $(if $(filter 900,$(1)),_900)
flow_grade := _900

# The stages up to placement call nothing from the libraries of the later
# stages, so editing those does not place the levels again.
pnr_late_library := flow/lib/clock.tcl flow/lib/route.tcl flow/lib/finish.tcl
pnr_eco_library := flow/lib/markers.tcl flow/lib/spare_reach.tcl
pnr_final_library := flow/lib/names.tcl
pnr_library := $(filter-out $(pnr_late_library) $(pnr_eco_library) $(pnr_final_library),$(sort $(wildcard flow/lib/*.tcl)))
pnr_corners := slow fast

# Partition views that the top reads, from each partition's routed hand-off.
# A run of the top can name another folder of views, such as a copy of a
# hand-off that is being rebuilt, or a placed abstract for a trial
# (VIEWS_tile_queues=build/tile_queues/abstract).
$(foreach block,$(PARTITIONS),$(eval VIEWS_$(block) ?= build/$(block)/final))
block_libs := $(foreach block,$(PARTITIONS),$(foreach corner,$(pnr_corners),$(VIEWS_$(block))/$(block)$(flow_grade)_$(corner).lib))
block_gds := $(foreach block,$(PARTITIONS),$(VIEWS_$(block))/$(block).gds)

# The top routes to the partitions through their hand-off LEFs
block_lefs := $(foreach block,$(PARTITIONS),$(VIEWS_$(block))/$(block).lef)

# Rewrite a stamp only when the content of its inputs changes, so that a
# fresh checkout or a touched file does not start the stage again.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Environment of a run of one level
pnr_env = PNR_HOOKS=tools/pnr_hooks.tcl BUILD_DIR=build/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
  BLOCK_LEFS="$(if $(filter ring_stop,$(1)),$(block_lefs))" \
  BLOCK_LIBS="$(if $(filter ring_stop,$(1)),$(block_libs))"

# One stage of one level: its inputs, then the run
define pnr_stage
build/$(1)/$(2)/inputs.sha256: $(3) FORCE
	$$(call pnr_stamp,$$@,$(3),$(pnr_version) threads=$(call pnr_threads,$(1)))

build/$(1)/$(2)/$(1).odb build/$(1)/$(2)/$(1).def &: build/$(1)/$(2)/inputs.sha256
	@echo "$(2) of $(1)"
	$$(call pnr_env,$(1)) $(call pnr,$(1)) flow/$(1)/$(2).tcl > build/$(1)/$(2)/$(1).log 2>&1 \
	  || { tail -20 build/$(1)/$(2)/$(1).log; exit 1; }
	@grep -h '^\(check_\|floorplan:\|wns\|tns\|Design area\)' build/$(1)/$(2)/$(1).log || true

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2)/$(1).odb
endef

floorplan_inputs = $(pnr_library) $(SETUP_$(1)) flow/$(1)/floorplan.tcl \
  $(NETLIST_$(1)) $(call sdc_sources,$(1)) \
  $(if $(filter ring_stop,$(1)),$(block_lefs) $(block_libs))
place_inputs = $(pnr_library) $(SETUP_$(1)) flow/$(1)/place.tcl \
  build/$(1)/floorplan/$(1).odb $(call sdc_sources,$(1)) \
  $(if $(filter ring_stop,$(1)),$(block_libs))

$(foreach level,$(LEVELS),$(eval $(call pnr_stage,$(level),floorplan,$(call floorplan_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call pnr_stage,$(level),place,$(call place_inputs,$(level)))))

# Abstract and timing views of a placed partition, one session a corner,
# from constraints without the port drivers
define pnr_abstract
build/$(1)/abstract/inputs.sha256: $(pnr_library) $(SETUP_$(1)) flow/abstract.tcl flow/partition_lef.tcl \
  build/$(1)/place/$(1).odb $(call sdc_sources,$(1)) FORCE
	$$(call pnr_stamp,$$@,$$(filter-out FORCE,$$^),$(pnr_version) threads=$(call pnr_threads,$(1)))

build/$(1)/abstract/$(1).lef $(foreach corner,$(pnr_corners),build/$(1)/abstract/$(1)$(flow_grade)_$(corner).lib) &: build/$(1)/abstract/inputs.sha256
	@echo "abstract of $(1)"
	$(foreach corner,$(pnr_corners),$$(call pnr_env,$(1)) NO_PORT_DRIVERS=1 CORNER=$(corner) DESIGN=$(1) \
	  $(call pnr,$(1)) flow/abstract.tcl > build/$(1)/abstract/$(1)_$(corner).log 2>&1 \
	  || { tail -20 build/$(1)/abstract/$(1)_$(corner).log; exit 1; }; \
	  mv build/$(1)/abstract/$(1)_$(corner).lib build/$(1)/abstract/$(1)$(flow_grade)_$(corner).lib;)

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/abstract/$(1).lef
endef

$(foreach block,$(PARTITIONS),$(eval $(call pnr_abstract,$(block))))

# Trial global route of a placed level, for its overflow
define pnr_congestion
build/$(1)/congestion/inputs.sha256: $(pnr_library) $(SETUP_$(1)) flow/congestion.tcl build/$(1)/place/$(1).odb \
  $(call sdc_sources,$(1)) $(if $(filter ring_stop,$(1)),$(block_libs)) FORCE
	$$(call pnr_stamp,$$@,$$(filter-out FORCE,$$^),$(pnr_version) threads=$(call pnr_threads,$(1)))

build/$(1)/congestion/$(1).log: build/$(1)/congestion/inputs.sha256
	@echo "trial global route of $(1)"
	$$(call pnr_env,$(1)) DESIGN=$(1) $(call pnr,$(1)) flow/congestion.tcl > $$@ 2>&1 || { tail -20 $$@; exit 1; }
	@grep -h -A10 'Final congestion' $$@ | tail -9
	@grep -h '^\(wns\|tns\)\|GRT-9012' $$@

.PHONY: congestion-$(1)
congestion-$(1): build/$(1)/congestion/$(1).log
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_congestion,$(level))))

.PHONY: floorplan place
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# Files of a level's own that its stages behind placement source
late_library_tile_queues := flow/tile_queues/ports.tcl

# Stages behind placement, each from the database of the one before:
# level, stage, script, previous stage, and library files that only this
# stage calls. The top's stages also read the partitions' timing views.
define pnr_late_stage
build/$(1)/$(2)/inputs.sha256: $(pnr_library) $(pnr_late_library) $(5) $(late_library_$(1)) $(SETUP_$(1)) flow/$(1)/$(3).tcl \
  build/$(1)/$(4)/$(1).odb $(call sdc_sources,$(1)) $(if $(filter ring_stop,$(1)),$(block_libs)) FORCE
	$$(call pnr_stamp,$$@,$$(filter-out FORCE,$$^),$(pnr_version) threads=$(call pnr_threads,$(1)))

build/$(1)/$(2)/$(1).odb build/$(1)/$(2)/$(1).def &: build/$(1)/$(2)/inputs.sha256
	@echo "$(2) of $(1)"
	$$(call pnr_env,$(1)) $(call pnr,$(1)) flow/$(1)/$(3).tcl > build/$(1)/$(2)/$(1).log 2>&1 \
	  || { tail -20 build/$(1)/$(2)/$(1).log; exit 1; }
	@grep -h '^\(check_\|cells:\|corner \|eco:\|wns\|tns\|Design area\)' build/$(1)/$(2)/$(1).log || true

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2)/$(1).odb
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_late_stage,$(level),cts,clock,place)))
$(foreach level,$(LEVELS),$(eval $(call pnr_late_stage,$(level),global_route,global_route,cts)))
$(foreach level,$(LEVELS),$(eval $(call pnr_late_stage,$(level),route,route,global_route)))
$(foreach level,$(LEVELS),$(eval $(call pnr_late_stage,$(level),eco,eco,route,$(pnr_eco_library))))
$(foreach level,$(LEVELS),$(eval $(call pnr_late_stage,$(level),final,final,eco,$(pnr_final_library))))

# Hand-off views of a routed level: the merged GDS, the LEF, and one
# Liberty file and one parasitics file a corner, each corner in a session of
# its own and from constraints without the port drivers
final_corners := slow fast typical

# Input slews at which each partition's timing view is written and tabled,
# in ps: the top's wires reach partition pins at 20 to 320 ps at the slow
# corner (run ring_stop-18)
view_slews := 5 20 40 80 160 320
kit_gds := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The top's views read the partitions' views of the same corner and grade,
# typical included.
view_block_libs := $(foreach grade,$(grades),$(foreach block,$(PARTITIONS),$(foreach corner,$(final_corners),$(VIEWS_$(block))/$(block)$(call grade_suffix,$(grade))_$(corner).lib)))
grade_block_libs = $(foreach block,$(PARTITIONS),$(VIEWS_$(block))/$(block)$(2)_$(1).lib)

# Timing view of one level at one corner and grade (level, corner, suffix,
# netlist, parasitics and output folders), written by the static timer. A
# partition's view is written at several input slews and joined into one.
define timing_view_command
NO_PORT_DRIVERS=1 DESIGN=$(1) CORNER=$(2) NETLIST=$(4)/$(1).v SPEF=$(4)/$(1)_$(2).spef SDC=constraints/$(1)$(3).func.sdc \
	  OUTPUT=$(if $(filter ring_stop,$(1)),$(4)/$(1)$(3)_$(2).lib,$(5)/$(1)$(3)_$(2).lib) \
	  VIEW_SLEWS="$(if $(filter ring_stop,$(1)),,$(view_slews))" \
	  BLOCK_LIBS="$(if $(filter ring_stop,$(1)),$(call grade_block_libs,$(2),$(3)))" \
	  sta -no_init -exit -threads $(call pnr_threads,$(1)) scripts/timing_view.tcl > $(5)/$(1)$(3)_$(2)_timing.log 2>&1 \
	  || { tail -20 $(5)/$(1)$(3)_$(2)_timing.log; exit 1; }; \
	  $(if $(filter ring_stop,$(1)),,python3 scripts/slew_views.py $(4)/$(1)$(3)_$(2).lib \
	    $(foreach slew,$(view_slews),$(slew) $(5)/$(1)$(3)_$(2).lib.slew$(slew) \
	      $(5)/$(1)$(3)_$(2).lib.slew$(slew).checks) || exit 1;)
endef

# The top's GDS takes in the partitions' own GDS, each placed by its LEF.
define pnr_views
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def scripts/merge_gds.py $(if $(filter ring_stop,$(1)),$(block_lefs) $(block_gds))
	@echo "GDS of $(1)"
	$(PYTHON_EXE) scripts/merge_gds.py $(1) $$< "$(kit_gds)" $$@ \
	  "$(if $(filter ring_stop,$(1)),$(block_lefs))" "$(if $(filter ring_stop,$(1)),$(block_gds))" \
	  > build/$(1)/final/gds.log 2>&1 || { tail -20 build/$(1)/final/gds.log; exit 1; }

build/$(1)/views/inputs.sha256: $(pnr_library) $(pnr_late_library) $(SETUP_$(1)) flow/views.tcl scripts/timing_view.tcl \
  scripts/slew_views.py \
  flow/partition_lef.tcl scripts/check_lef_outline.py build/$(1)/final/$(1).odb $(call sdc_sources,$(1)) \
  $(if $(filter ring_stop,$(1)),$(view_block_libs)) FORCE
	$$(call pnr_stamp,$$@,$$(filter-out FORCE,$$^),$(pnr_version) threads=$(call pnr_threads,$(1)))

build/$(1)/final/$(1).lef $(foreach grade,$(grades),$(foreach corner,$(final_corners),build/$(1)/final/$(1)$(call grade_suffix,$(grade))_$(corner).lib)) \
  $(foreach corner,$(final_corners),build/$(1)/final/$(1)_$(corner).spef) &: build/$(1)/views/inputs.sha256
	@echo "views of $(1)"
	$(foreach corner,$(final_corners),$$(call pnr_env,$(1)) NO_PORT_DRIVERS=1 CORNER=$(corner) DESIGN=$(1) \
	  BLOCK_LIBS="$(if $(filter ring_stop,$(1)),$(foreach view_corner,$(final_corners),$(call grade_block_libs,$(view_corner),$(flow_grade))))" \
	  $(call pnr,$(1)) flow/views.tcl > build/$(1)/views/$(1)_$(corner).log 2>&1 \
	  || { tail -20 build/$(1)/views/$(1)_$(corner).log; exit 1; }; \
	  $(foreach grade,$(grades),$(call timing_view_command,$(1),$(corner),$(call grade_suffix,$(grade)),build/$(1)/final,build/$(1)/views)))
	python3 scripts/check_lef_outline.py build/$(1)/final/$(1).lef

.PHONY: views-$(1)
views-$(1): build/$(1)/final/$(1).gds build/$(1)/final/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_views,$(level))))

.PHONY: cts route views
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
views: $(foreach level,$(LEVELS),views-$(level))
