# Grant slack for revision A1, with laypnr

a1_margin_dir := build/ring_stop/a1_margin

# The check reads the saved placement of the top, or the stage that
# A1_STAGE names (final for the routed top), and never rebuilds it, so a
# missing database fails here. A1_MARGIN (ps) replaces the derived margin.
.PHONY: a1-margin
a1-margin:
	@mkdir -p $(a1_margin_dir)
	@echo "a1-margin: timing the swap-buffer grants of ring_stop at $(or $(A1_STAGE),place)"
	@$(call pnr_env,ring_stop) $(if $(A1_MARGIN),A1_MARGIN=$(A1_MARGIN)) $(if $(A1_STAGE),A1_STAGE=$(A1_STAGE)) \
	  $(PNR) scripts/a1_margin.tcl > $(a1_margin_dir)/ring_stop.log 2>&1; \
	status=$$?; \
	grep -h '^a1_margin\|^buffer \|^[0-9] ' $(a1_margin_dir)/ring_stop.log; \
	if [ $$status -ne 0 ]; then \
	  grep -h 'Error' $(a1_margin_dir)/ring_stop.log; echo "a1-margin: FAIL, see $(a1_margin_dir)/ring_stop.log"; exit 1; \
	fi
