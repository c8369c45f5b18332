# Flat timing across both levels, and the targets that sign-off does not measure

FLAT_BUILD ?= build/flat
FLAT_CPUS ?= 0
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

# Sign-off grade by default: both routed databases, extracted, with their trees
FLAT_PORT_ODB ?= $(PORT_FINAL_ODB)
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_PARASITICS ?= extracted
FLAT_PORT_PARASITICS ?= $(FLAT_PARASITICS)
FLAT_TOP_PARASITICS ?= $(FLAT_PARASITICS)
FLAT_CLOCKS ?= propagated

# Label of the timing run: one kind for both levels, or each level's own
FLAT_LABEL = $(if $(filter $(FLAT_PORT_PARASITICS),$(FLAT_TOP_PARASITICS)),$(FLAT_PORT_PARASITICS),port-$(FLAT_PORT_PARASITICS)/top-$(FLAT_TOP_PARASITICS))

FLAT_SCRIPT = $(FLOW_ROOT)/flow/check/flat_timing.tcl
FLAT_VIEWS = $(FLAT_BUILD)/views
FLAT_CASES = $(FLOW_ROOT)/tests/cases/flat_timing
FLAT_ENV = FLAT_PARASITICS=$(FLAT_LABEL) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_PORT_NETLIST=$(FLAT_VIEWS)/mcrs_port.v FLAT_TOP_NETLIST=$(FLAT_VIEWS)/mcrs_top.v \
  FLAT_PORT_SPEF=$(FLAT_VIEWS)/mcrs_port.spef FLAT_TOP_SPEF=$(FLAT_VIEWS)/mcrs_top.spef \
  FLAT_SDC=$(FLOW_ROOT)/constraints/mcrs_top.sdc FLAT_STEP=timing
FLAT_STA = taskset -c $(FLAT_CPUS) sta -no_splash -exit $(FLAT_SCRIPT)

.PHONY: flat-views flat-timing flat-timing-placed flat-timing-bad

# Netlist and parasitics of each level
flat-views:
	mkdir -p $(FLAT_VIEWS)
	rm -f $(FLAT_VIEWS)/*.v $(FLAT_VIEWS)/*.spef
	for level in mcrs_port mcrs_top; do \
	  if [ $$level = mcrs_port ]; then odb=$(FLAT_PORT_ODB); kind=$(FLAT_PORT_PARASITICS); \
	  else odb=$(FLAT_TOP_ODB); kind=$(FLAT_TOP_PARASITICS); fi; \
	  FLAT_STEP=views FLAT_LEVEL=$$level FLAT_ODB=$$odb FLAT_CORNER=SS FLAT_OUT=$(FLAT_VIEWS) \
	    FLAT_PARASITICS=$$kind taskset -c $(FLAT_CPUS) openroad -no_splash -exit $(FLAT_SCRIPT) \
	    > $(FLAT_VIEWS)/$$level.log 2>&1 || { grep '^FLAT' $(FLAT_VIEWS)/$$level.log; exit 1; }; \
	  grep '^FLAT VIEWS' $(FLAT_VIEWS)/$$level.log || true; \
	done

# One session for each mode and corner. Every session runs, then the target
# fails if any of them did.
flat-timing: flat-views
	@rm -f $(FLAT_BUILD)/*.csv $(FLAT_BUILD)/*.txt $(FLAT_BUILD)/*.rpt; \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD) $(FLAT_STA) \
	      > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h -e '^FLAT' -e '^FAIL:' $(FLAT_BUILD)/$${mode}_$$corner.log || true; \
	  done; \
	done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  cat $(FLAT_BUILD)/$${mode}_$$corner.csv 2>/dev/null || true; \
	done; done | awk 'NR == 1 || !/^mode,/' > $(FLAT_BUILD)/flat_timing.csv; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  cat $(FLAT_BUILD)/$${mode}_$${corner}_clock.csv 2>/dev/null || true; \
	done; done | awk 'NR == 1 || !/^mode,/' > $(FLAT_BUILD)/flat_clock.csv; \
	echo "tables: $(FLAT_BUILD)/flat_timing.csv $(FLAT_BUILD)/flat_clock.csv"; \
	exit $$failed

# An estimate before routing: the placed partition and the top at global
# placement, with parasitics from placement and ideal clocks
flat-timing-placed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	  FLAT_PORT_ODB=$(PORT_PLACED_ODB) FLAT_TOP_ODB=$(TOP_GP_ODB) \
	  FLAT_PARASITICS=estimated FLAT_CLOCKS=ideal FLAT_BUILD=$(FLAT_BUILD)/placed

# Inputs the flat timing must reject, each with the reason it must give.
# They stand in for one view at a time beside the views of the placed run.
FLAT_CASE_VIEWS = $(FLAT_BUILD)/placed/views
flat-timing-bad:
	@[ -f $(FLAT_CASE_VIEWS)/mcrs_port.spef ] || { echo "no views in $(FLAT_CASE_VIEWS): run make flat-timing-placed"; exit 1; }
	@mkdir -p $(FLAT_BUILD)/cases; failed=0; \
	check() { \
	  name=$$1; reason=$$2; shift 2; \
	  if env "$$@" $(FLAT_STA) > $(FLAT_BUILD)/cases/$$name.log 2>&1; then \
	    echo "FAIL $$name: accepted"; failed=1; \
	  elif grep -q -e "$$reason" $(FLAT_BUILD)/cases/$$name.log; then \
	    echo "pass $$name: rejected, $$(grep -m 1 -e "$$reason" $(FLAT_BUILD)/cases/$$name.log)"; \
	  else \
	    echo "FAIL $$name: rejected for another reason (see $(FLAT_BUILD)/cases/$$name.log)"; failed=1; \
	  fi; \
	}; \
	views="FLAT_PORT_NETLIST=$(FLAT_CASE_VIEWS)/mcrs_port.v FLAT_TOP_NETLIST=$(FLAT_CASE_VIEWS)/mcrs_top.v \
	  FLAT_PORT_SPEF=$(FLAT_CASE_VIEWS)/mcrs_port.spef FLAT_TOP_SPEF=$(FLAT_CASE_VIEWS)/mcrs_top.spef \
	  FLAT_SDC=$(FLOW_ROOT)/constraints/mcrs_top.sdc FLAT_STEP=timing FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_PARASITICS=estimated FLAT_CLOCKS=ideal FLAT_OUT=$(FLAT_BUILD)/cases"; \
	check seven_ports "has no u_port7" $$views FLAT_TOP_NETLIST=$(FLAT_CASES)/mcrs_top_seven_ports.v; \
	check wrong_design "is the SPEF of 'mcrs_top', not mcrs_port" $$views FLAT_PORT_SPEF=$(FLAT_CASES)/mcrs_top_as_port.spef; \
	check unannotated "unannotated and .* drivers with loads, more than" $$views FLAT_PORT_SPEF=$(FLAT_CASES)/mcrs_port_clock_only.spef; \
	check missing_spef "missing file" $$views FLAT_TOP_SPEF=$(FLAT_BUILD)/cases/none.spef; \
	exit $$failed

# Targets that sign-off does not measure, from the final databases, the flat
# clock table, sign-off's reports of both levels and the top's testbench logs
TARGETS_SCRIPT = python3 $(FLOW_ROOT)/flow/check/targets.py
TARGETS_CASES = $(FLOW_ROOT)/tests/cases/targets

.PHONY: targets targets-bad

targets:
	$(TARGETS_SCRIPT) --port-odb $(PORT_FINAL_ODB) --top-odb $(TOP_RESULTS)/6_final.odb \
	  --flat-clocks $(FLAT_BUILD)/flat_clock.csv --signoff $(FLOW_ROOT)/build/signoff \
	  --bench $(FLOW_ROOT)/build/signoff/mcrs_top/bench

# Each bad input must fail its own target with the figure it holds
targets-bad:
	@failed=0; \
	check() { \
	  expected=$$1; shift; \
	  line=$$($(TARGETS_SCRIPT) "$$@" 2>&1 | grep -e "$$expected" | head -n 1 || true); \
	  case "$$line" in \
	    FAIL*) echo "pass: $$line";; \
	    *) echo "FAIL: no failing line '$$expected' for $$*"; failed=1;; \
	  esac; \
	}; \
	check "gaps between partitions: widest 12.96 um" --top-odb $(TARGETS_CASES)/mcrs_top_wide_spine.def --lef $(TARGETS_CASES)/mcrs_port_outline.lef; \
	check "latency, first data block to egress: 17 cycles" --bench $(TARGETS_CASES)/bench_slow; \
	check "channel rate: 0.3031 blocks per cycle, 4 lost" --bench $(TARGETS_CASES)/bench_lossy; \
	check "static IR drop mcrs_port: 1.20%" --signoff $(TARGETS_CASES)/signoff_drop; \
	check "static IR drop per rail, both levels: 2.60%" --signoff $(TARGETS_CASES)/signoff_drop; \
	check "port register clock skew across levels: not available" --flat-clocks $(TARGETS_CASES)/clock_ideal.csv; \
	check "port register clock skew across levels SS: +60.0 ps" --flat-clocks $(TARGETS_CASES)/clock_skewed.csv; \
	check "partition insertion delay FF: 90.0 to 150.0 ps" --flat-clocks $(TARGETS_CASES)/clock_skewed.csv; \
	check "partition utilization: not available" --port-odb $(TARGETS_CASES)/none.odb; \
	exit $$failed

# Slack of the partition's side of each port budget group (flow/check/budgets.tcl),
# for the rebudget record
.PHONY: port-budgets
port-budgets:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check/budgets.tcl RUN_LOG_NAME_STEM=7_budgets

# Rebudget record tables from the partition's side of each group and the
# first extracted flat timing, and the closing flat run's slack beside them,
# all kept under runs/data
REBUDGET = python3 $(FLOW_ROOT)/flow/check/rebudget.py
.PHONY: rebudget rebudget-bad
rebudget:
	$(REBUDGET) --budgets runs/data/port_budgets_run12.txt --flat runs/data/flat_func_SS_run22.csv \
	  --closing runs/data/flat_timing_run45.csv --closing-label "runs 41i and 45" \
	  --out runs/rebudget-tables.rst

rebudget-bad:
	mkdir -p $(SIMS_BUILD)
	$(call expect_failure,$(REBUDGET) --budgets tests/cases/rebudget/budgets_missing_reset.txt \
	  --flat runs/data/flat_func_SS_run22.csv --out $(SIMS_BUILD)/rebudget_bad.rst,$(SIMS_BUILD)/rebudget_bad.log,unparsed line)
	$(call expect_failure,$(REBUDGET) --budgets runs/data/port_budgets_run12.txt \
	  --flat runs/data/flat_func_SS_run22.csv --closing tests/cases/rebudget/closing_missing_port7.csv \
	  --out $(SIMS_BUILD)/rebudget_closing_bad.rst,$(SIMS_BUILD)/rebudget_closing_bad.log,no flat hold figure for u_port7)
