# Grant slack for revision A1, with laypnr

a1_margin_dir := build/ring_stop/a1_margin

# The check reads the saved placement of the top, or the stage that
# A1_STAGE names (final for the routed top), and never rebuilds it, so a
# missing database fails here. A1_MARGIN (ps) replaces the derived margin.
# The margin is counted against the period of each grade that CHECK_GRADES
# names (default both).
.PHONY: a1-margin
a1-margin:
	@mkdir -p $(a1_margin_dir)
	@status=0; \
	$(foreach grade,$(CHECK_GRADES),echo "a1-margin: timing the swap-buffer grants of ring_stop at $(or $(A1_STAGE),place), $(grade) MHz"; \
	  $(call pnr_env,ring_stop) SDC=constraints/ring_stop$(call grade_suffix,$(grade)).func.sdc \
	  A1_REPORT=$(a1_margin_dir)/ring_stop_$(grade).rpt \
	  $(if $(A1_MARGIN),A1_MARGIN=$(A1_MARGIN)) $(if $(A1_STAGE),A1_STAGE=$(A1_STAGE)) \
	  $(PNR) scripts/a1_margin.tcl > $(a1_margin_dir)/ring_stop_$(grade).log 2>&1; \
	  result=$$?; \
	  grep -h '^a1_margin\|^buffer \|^[0-9] ' $(a1_margin_dir)/ring_stop_$(grade).log; \
	  if [ $$result -ne 0 ]; then \
	    grep -h 'Error' $(a1_margin_dir)/ring_stop_$(grade).log; \
	    echo "a1-margin: FAIL at $(grade) MHz, see $(a1_margin_dir)/ring_stop_$(grade).log"; status=1; \
	  fi;) \
	exit $$status
