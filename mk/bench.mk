# Top-level testbench on the RTL, built and run the way sign-off runs it
BENCH_BUILD ?= build/bench
BENCH_RUNS := latency workload release wrap stall merge ready long reset_bridge reset_traffic registers protocol
BENCH_SOURCES := rtl/mcrs_pkg.sv $(filter-out rtl/mcrs_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/models/*.v)) tb/mcrs_ref_model.sv tb/mcrs_tb.sv

# The clock gate is simulated with the kit's own cell model, read where the kit installs it
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BENCH_BUILD)/Vmcrs_tb: $(BENCH_SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal --top-module mcrs_tb -Irtl --Mdir $(BENCH_BUILD) \
	  $(BENCH_SOURCES) $(BENCH_CELLS)

# A run passes when its last line before the simulator's own report is BENCH PASS
bench: $(BENCH_BUILD)/Vmcrs_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/Vmcrs_tb +test=$$run +period_ns=0.94118 > $(BENCH_BUILD)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_BUILD)/$$run.log; then \
	    echo "pass $$run $$(grep '^FIGURE' $(BENCH_BUILD)/$$run.log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$run (see $(BENCH_BUILD)/$$run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The exact grant search, judged like a sign-off run but kept out of the sign-off list
bench-grant-search: $(BENCH_BUILD)/Vmcrs_tb
	@$(BENCH_BUILD)/Vmcrs_tb +test=grant_search +period_ns=0.94118 > $(BENCH_BUILD)/grant_search.log 2>&1 || true; \
	last=$$(grep -v '^- ' $(BENCH_BUILD)/grant_search.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_BUILD)/grant_search.log; then \
	  echo "pass grant_search $$(grep '^FIGURE' $(BENCH_BUILD)/grant_search.log | tr '\n' ' ')"; \
	else \
	  echo "FAIL grant_search (see $(BENCH_BUILD)/grant_search.log)"; exit 1; \
	fi

.PHONY: bench bench-grant-search
