# Spare cell coverage

# Stage whose DEF is measured, place by default and final for the hand-off
SPARE_STAGE ?= place

.PHONY: spare-coverage
spare-coverage: $(foreach level,$(LEVELS),spare-coverage-$(level))

define spare_coverage
.PHONY: spare-coverage-$(1)
spare-coverage-$(1): build/$(1)/$$(SPARE_STAGE)/$(1).def scripts/spare_coverage.py
	python3 scripts/spare_coverage.py $$< \
	  $(if $(filter ring_stop,$(1)),$(foreach lef,$(block_lefs),--lef $(lef)))
endef

$(foreach level,$(LEVELS),$(eval $(call spare_coverage,$(level))))
