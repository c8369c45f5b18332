# Release: both levels to GDS, sign-off, the project's own checks and the hand-off views

.PHONY: layouts signoff signoff-port signoff-top handoff

layouts: $(PORT_FINAL_ODB)
	$(MAKE) --no-print-directory port-abstract
	$(MAKE) --no-print-directory $(TOP_FINAL_ODB)

# Every step runs even where one before it failed, and the target fails if
# any did. The checks read the final databases and sign-off's reports.
signoff: layouts
	$(MAKE) --no-print-directory -k signoff-port signoff-top fourstate scan-shift-port scan-shift-top \
	  flat-timing targets SCAN_PORT_ODB=$(PORT_FINAL_ODB) SCAN_TOP_ODB=$(TOP_FINAL_ODB)

signoff-port:
	signoff run signoff/mcrs_port.toml -j $(JOBS)

signoff-top:
	signoff run signoff/mcrs_top.toml -j $(JOBS)

# Views for chip integration, copied from the final databases and sign-off's
# extraction
HANDOFF = build/handoff
handoff:
	mkdir -p $(HANDOFF)/mcrs_port $(HANDOFF)/mcrs_top
	cp $(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.sdc \
	  $(PORT_ABSTRACT) $(HANDOFF)/mcrs_port/
	cp build/signoff/mcrs_port/parasitics/*.spef $(HANDOFF)/mcrs_port/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/mcrs_top/
	cp build/signoff/mcrs_top/parasitics/*.spef $(HANDOFF)/mcrs_top/
	cp constraints/mcrs_port.sdc constraints/mcrs_top.sdc $(HANDOFF)/
