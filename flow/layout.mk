# Floorplan checks and layout pictures

image_width_ring_lane := 480
image_width_tile_queues := 320
image_width_ring_stop := 240

.PHONY: check-floorplan slvt-share images
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

define floorplan_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): build/$(1)/place/$(1).def build/$(1)/floorplan/$(1).def $(if $(filter ring_stop,$(1)),$(block_lefs))
	python3 scripts/check_floorplan.py $(1) $(if $(filter ring_stop,$(1)),$(foreach lef,$(block_lefs),--lef $(lef)))
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_check,$(level))))

# The SLVT share of the final layouts, each of which serves both grades
SLVT_STAGE ?= final
slvt-share: $(foreach level,$(LEVELS),build/$(level)/$(SLVT_STAGE)/$(level).def)
	python3 scripts/slvt_share.py --stage $(SLVT_STAGE) $(LEVELS)

# The pictures are committed, so they are drawn only when asked for.
images: $(foreach level,$(LEVELS),build/$(level)/place/$(level).def)
	@mkdir -p doc/images
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen DEF=build/$(level)/place/$(level).def \
	  IMAGE=doc/images/$(level)_placed.png IMAGE_WIDTH=$(image_width_$(level)) \
	  BLOCK_LEFS="$(if $(filter ring_stop,$(level)),$(block_lefs))" \
	  openroad -exit scripts/layout_image.tcl > build/$(level)/place/image.log 2>&1 || exit 1;)

# Pictures of the routed levels, also drawn only when asked for. They wait
# for the whole hand-off, so that a picture never leaves a new DEF beside
# an old GDS.
define routed_image
doc/images/$(1)_routed.png: build/$(1)/final/$(1).def build/$(1)/final/$(1).gds build/$(1)/final/$(1).lef
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=$$@ IMAGE_WIDTH=$(image_width_routed) \
	  BLOCK_LEFS="$(if $(filter ring_stop,$(1)),$(block_lefs))" \
	  openroad -exit scripts/layout_image.tcl > build/$(1)/final/image.log 2>&1
endef

image_width_routed := 320
$(foreach level,$(LEVELS),$(eval $(call routed_image,$(level))))

.PHONY: images-routed
images-routed: $(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/route.tcl),doc/images/$(level)_routed.png))

# Hand-off of each level and of revision A1: the views, the netlist, and
# the constraints of each grade and mode beside them
define handoff_constraints
build/$(1)/final/$(1)%.sdc: constraints/$(1)%.sdc build/$(1)/final/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

.PHONY: handoff-$(1)
handoff-$(1): views-$(1) $(foreach grade,$(grades),$(foreach mode,func shift,build/$(1)/final/$(1)$(call grade_suffix,$(grade)).$(mode).sdc))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_constraints,$(level))))

.PHONY: handoff handoff-ring_stop_a1
handoff-ring_stop_a1: views-ring_stop_a1 $(A1_DIR)/synth/ring_stop.v
handoff: $(foreach level,$(LEVELS),handoff-$(level)) handoff-ring_stop_a1

# Pins of each level against release 1.0's, since the tile's and the
# neighbouring stops' drivers are placed against them. The partitions' scan
# ports changed with the chains of release 1.1 and are left out.
pins_changed_ring_lane := scan_in* scan_out*
pins_changed_tile_queues := scan_in* scan_out*
pins_changed_ring_stop :=

.PHONY: pin-check
pin-check: $(foreach level,$(LEVELS),build/$(level)/final/$(level).lef)
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/lef_pins.py compare flow/pins/$(level).pins \
	  build/$(level)/final/$(level).lef $(foreach pattern,$(pins_changed_$(level)),--changed '$(pattern)') || status=1;) \
	exit $$status

# The same comparison for one level, whose hand-off may be built alone
define pin_check
.PHONY: pin-check-$(1)
pin-check-$(1): build/$(1)/final/$(1).lef
	python3 scripts/lef_pins.py compare flow/pins/$(1).pins build/$(1)/final/$(1).lef \
	  $(foreach pattern,$(pins_changed_$(1)),--changed '$(pattern)')
endef

$(foreach level,$(LEVELS),$(eval $(call pin_check,$(level))))

# Extent of each level's final GDS against its outline, the die area of
# its final DEF, revision A1 included
extent_designs := $(foreach level,$(LEVELS),$(level):$(level)) ring_stop_a1:ring_stop
extent_files = build/$(1)/final/$(2).gds build/$(1)/final/$(2).def

.PHONY: gds-extent
gds-extent:
	$(PYTHON_EXE) scripts/gds_extent.py $(foreach pair,$(extent_designs),$(call extent_files,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))

define gds_extent
.PHONY: gds-extent-$(1)
gds-extent-$(1):
	$(PYTHON_EXE) scripts/gds_extent.py $(call extent_files,$(1),$(2))
endef

$(foreach pair,$(extent_designs),$(eval $(call gds_extent,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
