# Views for chip integration, from the routed databases of both levels

HANDOFF ?= build/handoff
HANDOFF_PORT ?= $(PORT_RESULTS)
HANDOFF_TOP ?= $(TOP_RESULTS)
HANDOFF_CPUS ?= 0
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_VIEWS = taskset -c $(HANDOFF_CPUS) openroad -threads 1 -no_splash -exit $(FLOW_ROOT)/flow/handoff/views.tcl
PYTHON_EXE ?= python3
HANDOFF_CHECK = $(PYTHON_EXE) $(FLOW_ROOT)/flow/handoff/check_views.py --manifest $(FLOW_ROOT)/doc/handoff.rst

.PHONY: handoff handoff-check handoff-check-bad handoff-readback

handoff:
	rm -rf $(HANDOFF)/mcrs_port $(HANDOFF)/mcrs_top $(HANDOFF)/runs $(HANDOFF_WORK) $(HANDOFF)/views.json
	mkdir -p $(HANDOFF)/mcrs_port $(HANDOFF)/mcrs_top $(HANDOFF)/runs $(HANDOFF_WORK)

# Inputs
	for file in $(addprefix $(HANDOFF_PORT)/,6_final.odb 6_final.gds 6_final.v) $(addprefix $(HANDOFF_TOP)/,6_final.odb 6_final.gds 6_final.v); do \
	  [ -s $$file ] || { echo "missing $$file: run make layouts"; exit 1; }; \
	done
	for file in $(addprefix $(HANDOFF_PORT)/,mcrs_port.lef mcrs_port_slow.lib mcrs_port_typ.lib mcrs_port_fast.lib \
	  mcrs_port_slow.insertion mcrs_port_typ.insertion mcrs_port_fast.insertion); do \
	  [ $$file -nt $(HANDOFF_PORT)/6_final.odb ] || { echo "$$file is missing or older than 6_final.odb: run make port-abstract"; exit 1; }; \
	done

# Partition
	cp $(HANDOFF_PORT)/6_final.gds $(HANDOFF)/mcrs_port/mcrs_port.gds
	cp $(HANDOFF_PORT)/mcrs_port.lef $(HANDOFF)/mcrs_port/mcrs_port.lef
	cp $(HANDOFF_PORT)/mcrs_port_slow.lib $(HANDOFF)/mcrs_port/mcrs_port_SS.lib
	cp $(HANDOFF_PORT)/mcrs_port_typ.lib $(HANDOFF)/mcrs_port/mcrs_port_TT.lib
	cp $(HANDOFF_PORT)/mcrs_port_fast.lib $(HANDOFF)/mcrs_port/mcrs_port_FF.lib
	cp $(HANDOFF_PORT)/mcrs_port_slow.insertion $(HANDOFF)/mcrs_port/mcrs_port_SS.insertion
	cp $(HANDOFF_PORT)/mcrs_port_typ.insertion $(HANDOFF)/mcrs_port/mcrs_port_TT.insertion
	cp $(HANDOFF_PORT)/mcrs_port_fast.insertion $(HANDOFF)/mcrs_port/mcrs_port_FF.insertion
	cp $(HANDOFF_PORT)/6_final.v $(HANDOFF)/mcrs_port/mcrs_port.v
	HANDOFF_STEP=extract HANDOFF_LEVEL=mcrs_port HANDOFF_ODB=$(HANDOFF_PORT)/6_final.odb \
	  HANDOFF_OUT=$(HANDOFF)/mcrs_port HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_VIEWS) \
	  > $(HANDOFF_WORK)/mcrs_port_extract.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/mcrs_port_extract.log; exit 1; }
	grep '^HANDOFF' $(HANDOFF_WORK)/mcrs_port_extract.log
	cp $(HANDOFF)/mcrs_port/mcrs_port_SS.spef $(HANDOFF)/mcrs_port/mcrs_port_TT.spef
	cp $(HANDOFF)/mcrs_port/mcrs_port_SS.spef $(HANDOFF)/mcrs_port/mcrs_port_FF.spef
	for mode in func shift; do \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_LEVEL=mcrs_port HANDOFF_ODB=$(HANDOFF_PORT)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF)/mcrs_port/mcrs_port_SS.spef HANDOFF_SDC=$(FLOW_ROOT)/constraints/mcrs_port.sdc \
	    HANDOFF_OUT=$(HANDOFF)/mcrs_port HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_VIEWS) \
	    > $(HANDOFF_WORK)/mcrs_port_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/mcrs_port_$$mode.log; exit 1; }; \
	  grep '^HANDOFF' $(HANDOFF_WORK)/mcrs_port_$$mode.log; \
	done

# Top
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/mcrs_top/mcrs_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/mcrs_top/mcrs_top.v
	HANDOFF_STEP=extract HANDOFF_LEVEL=mcrs_top HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb \
	  HANDOFF_PORT_LIB=$(HANDOFF)/mcrs_port/mcrs_port_SS.lib \
	  HANDOFF_OUT=$(HANDOFF)/mcrs_top HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_VIEWS) \
	  > $(HANDOFF_WORK)/mcrs_top_extract.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/mcrs_top_extract.log; exit 1; }
	grep '^HANDOFF' $(HANDOFF_WORK)/mcrs_top_extract.log
	cp $(HANDOFF)/mcrs_top/mcrs_top_SS.spef $(HANDOFF)/mcrs_top/mcrs_top_TT.spef
	cp $(HANDOFF)/mcrs_top/mcrs_top_SS.spef $(HANDOFF)/mcrs_top/mcrs_top_FF.spef
	for mode in func shift; do \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_LEVEL=mcrs_top HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb \
	    HANDOFF_PORT_LIB=$(HANDOFF)/mcrs_port/mcrs_port_SS.lib \
	    HANDOFF_SPEF=$(HANDOFF)/mcrs_top/mcrs_top_SS.spef HANDOFF_SDC=$(FLOW_ROOT)/constraints/mcrs_top.sdc \
	    HANDOFF_OUT=$(HANDOFF)/mcrs_top HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_VIEWS) \
	    > $(HANDOFF_WORK)/mcrs_top_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/mcrs_top_$$mode.log; exit 1; }; \
	  grep '^HANDOFF' $(HANDOFF_WORK)/mcrs_top_$$mode.log; \
	done

# Flat netlist: the partition's module once, then the top with its eight instances
	cat $(HANDOFF)/mcrs_port/mcrs_port.v $(HANDOFF)/mcrs_top/mcrs_top.v > $(HANDOFF)/mcrs_top/mcrs_top_flat.v
	modules=$$(grep -c '^module mcrs_port ' $(HANDOFF)/mcrs_top/mcrs_top_flat.v || true); \
	instances=$$(grep -c -E '^\s*mcrs_port\s+\S+\s*\(' $(HANDOFF)/mcrs_top/mcrs_top_flat.v || true); \
	echo "flat netlist: $$modules module mcrs_port, $$instances instances"; \
	[ "$$modules" = 1 ] && [ "$$instances" = 8 ]

# Records and the list
	cp $(addprefix $(FLOW_ROOT)/runs/,rebudget.rst rebudget-tables.rst flat-timing.rst) $(HANDOFF)/runs/
	python3 $(FLOW_ROOT)/flow/handoff/record.py --views $(HANDOFF) --repository $(FLOW_ROOT) \
	  --source $(HANDOFF_PORT)/6_final.odb --source $(HANDOFF_TOP)/6_final.odb

handoff-check:
	$(HANDOFF_CHECK) --views $(HANDOFF)

# Each level and mode read back from the views alone, with its worst slack at
# SS. Every session runs, then the target fails if any of them did.
handoff-readback:
	@failed=0; \
	for level in mcrs_port mcrs_top; do \
	  for mode in func shift; do \
	    HANDOFF=$(HANDOFF) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode taskset -c $(HANDOFF_CPUS) \
	      sta -no_splash -exit $(FLOW_ROOT)/flow/handoff/readback.tcl > $(HANDOFF_WORK)/$${level}_$${mode}_readback.log 2>&1 \
	      || failed=1; \
	    grep -h '^HANDOFF' $(HANDOFF_WORK)/$${level}_$${mode}_readback.log || { echo "$$level $$mode: no result"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# A small view set that must pass, and copies of it with one fault each that
# must fail for their own reason. Each copy is listed again after its fault,
# except the one whose fault is that its list is stale. Last, a manifest whose
# partition LEF row states no obstructed layers must stop the check.
HANDOFF_CASES = $(FLOW_ROOT)/tests/cases/handoff
HANDOFF_CASE_BUILD = build/handoff-cases
handoff-check-bad:
	rm -rf $(HANDOFF_CASE_BUILD)
	mkdir -p $(HANDOFF_CASE_BUILD)
	cp -r $(HANDOFF_CASES)/views $(HANDOFF_CASE_BUILD)/good
	mkdir -p $(HANDOFF_CASE_BUILD)/good/runs
	cp $(addprefix $(FLOW_ROOT)/runs/,rebudget.rst rebudget-tables.rst flat-timing.rst) $(HANDOFF_CASE_BUILD)/good/runs/
	$(PYTHON_EXE) $(HANDOFF_CASES)/write_gds.py $(HANDOFF_CASE_BUILD)/good/mcrs_port/mcrs_port.gds mcrs_port
	$(PYTHON_EXE) $(HANDOFF_CASES)/write_gds.py $(HANDOFF_CASE_BUILD)/good/mcrs_top/mcrs_top.gds mcrs_top --partitions 8
	python3 $(FLOW_ROOT)/flow/handoff/record.py --views $(HANDOFF_CASE_BUILD)/good --repository $(FLOW_ROOT)
	$(HANDOFF_CHECK) --views $(HANDOFF_CASE_BUILD)/good > $(HANDOFF_CASE_BUILD)/good.log 2>&1 \
	  || { cat $(HANDOFF_CASE_BUILD)/good.log; echo "handoff-check-bad: the good view set fails"; exit 1; }
	@failed=0; \
	check() { \
	  name=$$1; reason=$$2; relist=$$3; shift 3; \
	  case=$(HANDOFF_CASE_BUILD)/$$name; \
	  cp -r $(HANDOFF_CASE_BUILD)/good $$case; \
	  ( cd $$case && eval "$$@" ); \
	  if [ $$relist = yes ]; then python3 $(FLOW_ROOT)/flow/handoff/record.py --views $$case --repository $(FLOW_ROOT) > /dev/null; fi; \
	  status=0; $(HANDOFF_CHECK) --views $$case > $$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL $$name: check exit status $$status, not 1 (see $$case.log)"; failed=1; \
	  elif ! grep -q -e "$$reason" $$case.log; then \
	    echo "FAIL $$name: failed for another reason (see $$case.log)"; failed=1; \
	  elif [ $$(grep -c '^FAIL' $$case.log) -ne 1 ]; then \
	    echo "FAIL $$name: more than the one fault failed (see $$case.log)"; failed=1; \
	  else \
	    echo "pass $$name: rejected, $$(grep -m 1 -e "$$reason" $$case.log)"; \
	  fi; \
	}; \
	check seven_partitions "mcrs_top_flat.v: 7 instances of mcrs_port, not 8" yes \
	  cp $(HANDOFF_CASES)/mcrs_top_flat_seven.v mcrs_top/mcrs_top_flat.v; \
	check other_macro "mcrs_port.lef: LEF macros mcrs_port_v0, not mcrs_port" yes \
	  cp $(HANDOFF_CASES)/mcrs_port_other_macro.lef mcrs_port/mcrs_port.lef; \
	check open_m5 "mcrs_port.lef: obstructs M1 to M4, not M1 to M5 as the manifest states" yes \
	  cp $(HANDOFF_CASES)/mcrs_port_open_m5.lef mcrs_port/mcrs_port.lef; \
	check two_cells "mcrs_port_FF.lib: Liberty cells mcrs_port, fakeram7_256x34, not mcrs_port" yes \
	  cp $(HANDOFF_CASES)/mcrs_port_two_cells.lib mcrs_port/mcrs_port_FF.lib; \
	check module_twice "mcrs_top_flat.v: defines modules mcrs_port, mcrs_port, mcrs_top" yes \
	  "cat mcrs_port/mcrs_port.v mcrs_top/mcrs_top_flat.v > flat.v && mv flat.v mcrs_top/mcrs_top_flat.v"; \
	check unmerged "mcrs_top.gds: cell mcrs_port holds no cells" yes \
	  $(PYTHON_EXE) $(HANDOFF_CASES)/write_gds.py mcrs_top/mcrs_top.gds mcrs_top --partitions 8 --empty; \
	check gds_name "mcrs_port.gds: GDS top cells mcrs_port_base, not mcrs_port" yes \
	  $(PYTHON_EXE) $(HANDOFF_CASES)/write_gds.py mcrs_port/mcrs_port.gds mcrs_port_base; \
	check spef_design "mcrs_top_TT.spef: SPEF of mcrs_port, not mcrs_top" yes \
	  cp mcrs_port/mcrs_port_TT.spef mcrs_top/mcrs_top_TT.spef; \
	check empty_spef "mcrs_port_FF.spef: empty" yes \
	  ": > mcrs_port/mcrs_port_FF.spef"; \
	check shift_as_func "mcrs_top_shift.sdc: scan_en held at nothing in mode shift, not 1" yes \
	  cp mcrs_top/mcrs_top_func.sdc mcrs_top/mcrs_top_shift.sdc; \
	check func_as_shift "mcrs_port_func.sdc: scan_en held at 1 in mode func, not free" yes \
	  cp mcrs_port/mcrs_port_shift.sdc mcrs_port/mcrs_port_func.sdc; \
	check no_shift_sdc "mcrs_port_shift.sdc: missing" yes \
	  rm mcrs_port/mcrs_port_shift.sdc; \
	check unlisted "mcrs_top.spef: written but not in the manifest table" yes \
	  cp mcrs_top/mcrs_top_SS.spef mcrs_top/mcrs_top.spef; \
	check insertion_text "mcrs_port_TT.insertion: last line 'ps' is no insertion delay" yes \
	  "echo ps >> mcrs_port/mcrs_port_TT.insertion"; \
	check stale_list "mcrs_top.v: differs from the file recorded in views.json" no \
	  "sed -i 's/u_port3/u_port9/' mcrs_top/mcrs_top.v"; \
	manifest=$(HANDOFF_CASE_BUILD)/unstated.rst; \
	sed 's/M1 to M5 obstructed/M1 to M5 closed/' $(FLOW_ROOT)/doc/handoff.rst > $$manifest; \
	status=0; $(PYTHON_EXE) $(FLOW_ROOT)/flow/handoff/check_views.py --manifest $$manifest \
	  --views $(HANDOFF_CASE_BUILD)/good > $(HANDOFF_CASE_BUILD)/unstated.log 2>&1 || status=$$?; \
	if cmp -s $$manifest $(FLOW_ROOT)/doc/handoff.rst; then \
	  echo "FAIL unstated: the edit did not change the manifest"; failed=1; \
	elif [ $$status -ne 2 ] || ! grep -q "mcrs_port/mcrs_port.lef: the manifest states no obstructed layers" \
	  $(HANDOFF_CASE_BUILD)/unstated.log; then \
	  echo "FAIL unstated: check exit status $$status, not 2 for its own reason (see $(HANDOFF_CASE_BUILD)/unstated.log)"; failed=1; \
	else \
	  echo "pass unstated: cannot run, $$(tail -n 1 $(HANDOFF_CASE_BUILD)/unstated.log)"; \
	fi; \
	exit $$failed
