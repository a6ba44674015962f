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

# A1's grant and flag paths on the parasitics of a sign-off run in
# A1_SIGNOFF_OUT, setup at the slow corner and hold at the fast one
A1_SIGNOFF_OUT ?= build/signoff/ring_stop_a1
A1_BLOCK_VIEWS ?= $(foreach block,$(PARTITIONS),$(VIEWS_$(block))/$(block))

.PHONY: a1-grant-paths
a1-grant-paths:
	@for corner in slow fast; do \
	  SIGNOFF_OUT=$(A1_SIGNOFF_OUT) CORNER=$$corner BLOCK_VIEWS="$(A1_BLOCK_VIEWS)" \
	    openroad -exit -no_splash scripts/a1_grant_paths.tcl > $(A1_SIGNOFF_OUT)/a1_grant_paths_$$corner.log 2>&1 \
	    || { tail -5 $(A1_SIGNOFF_OUT)/a1_grant_paths_$$corner.log; exit 1; }; \
	  grep -h '^a1_grant_paths\|(MET)\|(VIOLATED)' $(A1_SIGNOFF_OUT)/a1_grant_paths_$$corner.log; \
	done
