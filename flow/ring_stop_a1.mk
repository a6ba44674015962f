# Checks of revision A1 against A0

A0_FINAL ?= build/ring_stop/final
A1_FINAL ?= build/ring_stop_a1/final

.PHONY: a1-spares a1-xor spare-coverage-ring_stop_a1 a1-checks

# Spares that each part of the change uses, against the limit of 30
a1-spares: $(A0_FINAL)/ring_stop.v $(A1_FINAL)/ring_stop.v scripts/eco_spares.py
	python3 scripts/eco_spares.py $(A0_FINAL)/ring_stop.v $(A1_FINAL)/ring_stop.v

# XOR of every layer but metal and via between the two revisions' GDS
a1-xor: $(A0_FINAL)/ring_stop.gds $(A1_FINAL)/ring_stop.gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py $(A0_FINAL)/ring_stop.gds $(A1_FINAL)/ring_stop.gds --report $(A1_FINAL)/xor.tsv

# Spare coverage of A1, without the spares that the change has used
spare-coverage-ring_stop_a1: $(A1_FINAL)/ring_stop.def scripts/spare_coverage.py $(A1_BLOCK_LEFS)
	python3 scripts/spare_coverage.py $< --after-change $(foreach lef,$(A1_BLOCK_LEFS),--lef $(lef))

a1-checks: a1-spares a1-xor spare-coverage-ring_stop_a1
