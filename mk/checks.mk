# The project's own short checks: four-state reset simulation and scan shift simulation
SIMS_BUILD ?= build/sims

# Databases under test. The top reads its partitions' chains from SCAN_PORT_ODB, which should be
# the database that the top's partition abstract came from.
SCAN_PORT_ODB ?= $(PORT_PLACED_ODB)
SCAN_TOP_ODB ?= $(TOP_GP_ODB)

.PHONY: fourstate fourstate-bad scan-shift-port scan-shift-port-bad scan-shift-top scan-shift-top-bad

fourstate:
	python3 tests/fourstate/fourstate.py --build $(SIMS_BUILD)/fourstate

scan-shift-port:
	python3 tests/scan/scan_shift.py --build $(SIMS_BUILD)/scan_port --top mcrs_port --odb $(SCAN_PORT_ODB)

scan-shift-top:
	python3 tests/scan/scan_shift.py --build $(SIMS_BUILD)/scan_top --top mcrs_top --odb $(SCAN_TOP_ODB) \
	  --partition-odb $(SCAN_PORT_ODB)

# Each bad input must make its check fail (exit 1, not 2) for the reason it was written for
expect_failure = status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
  if [ $$status -ne 1 ] || ! grep -q -e '$(3)' $(2); then echo "$(2): the check did not fail as expected"; exit 1; fi; \
  echo "failed as expected: $(3)"

# Bad input of the four-state check: the east FIFO's count loses its reset
fourstate-bad:
	mkdir -p $(SIMS_BUILD)/fourstate_case
	sed "/^      count <= '0;$$/d" rtl/mcrs_egress_east.sv > $(SIMS_BUILD)/fourstate_case/mcrs_egress_east.sv
	if cmp -s rtl/mcrs_egress_east.sv $(SIMS_BUILD)/fourstate_case/mcrs_egress_east.sv; then \
	  echo "fourstate-bad: the edit did not change rtl/mcrs_egress_east.sv"; exit 1; fi
	$(call expect_failure,python3 tests/fourstate/fourstate.py --build $(SIMS_BUILD)/fourstate_bad \
	  --substitute $(SIMS_BUILD)/fourstate_case/mcrs_egress_east.sv,$(SIMS_BUILD)/fourstate_bad.log,unknown eg_valid at)

scan-shift-port-bad:
	mkdir -p $(SIMS_BUILD)
	$(call expect_failure,python3 tests/scan/scan_shift.py --build $(SIMS_BUILD)/scan_port_cut --top mcrs_port \
	  --odb $(SCAN_PORT_ODB) --edit tests/cases/scan_shift/cut_chain.tcl,$(SIMS_BUILD)/scan_port_cut.log,chain scan_in\[2\]: broken after 499 stages)
	$(call expect_failure,python3 tests/scan/scan_shift.py --build $(SIMS_BUILD)/scan_port_enable --top mcrs_port \
	  --odb $(SCAN_PORT_ODB) --edit tests/cases/scan_shift/scan_enable_open.tcl,$(SIMS_BUILD)/scan_port_enable.log,^mismatch chain 1:)
	$(call expect_failure,python3 tests/scan/scan_shift.py --build $(SIMS_BUILD)/scan_port_settle --top mcrs_port \
	  --odb $(SCAN_PORT_ODB) --clock-start 0,$(SIMS_BUILD)/scan_port_settle.log,^scan_en_settle: clk edge at 5.000 ns)

scan-shift-top-bad:
	mkdir -p $(SIMS_BUILD)
	$(call expect_failure,python3 tests/scan/scan_shift.py --build $(SIMS_BUILD)/scan_top_cut --top mcrs_top \
	  --odb $(SCAN_TOP_ODB) --partition-odb $(SCAN_PORT_ODB) --edit tests/cases/scan_shift/cut_top_chain.tcl,$(SIMS_BUILD)/scan_top_cut.log,chain scan_in\[33\]: broken after 49 stages)

# The testbench's scan check on a top whose partition scan outputs are not gated
.PHONY: tb-scan-bad
tb-scan-bad:
	rm -rf $(SIMS_BUILD)/tb_scan_bad
	mkdir -p $(SIMS_BUILD)/tb_scan_bad
	patch -s -o $(SIMS_BUILD)/tb_scan_bad/mcrs_top.sv rtl/mcrs_top.sv tests/cases/tb_scan/ungated_scan_out.patch
	verilator --binary --timing -j 4 -Wno-fatal --top-module mcrs_tb -Irtl --Mdir $(SIMS_BUILD)/tb_scan_bad \
	  $(filter-out rtl/mcrs_top.sv,$(BENCH_SOURCES)) $(SIMS_BUILD)/tb_scan_bad/mcrs_top.sv $(BENCH_CELLS) \
	  > $(SIMS_BUILD)/tb_scan_bad/build.log 2>&1
	status=0; $(SIMS_BUILD)/tb_scan_bad/Vmcrs_tb +test=latency +period_ns=0.94118 > $(SIMS_BUILD)/tb_scan_bad.log 2>&1 \
	  || status=$$?; cat $(SIMS_BUILD)/tb_scan_bad.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(SIMS_BUILD)/tb_scan_bad.log | tail -n 1)" != "BENCH FAIL" ] \
	  || ! grep -q '^ERROR cycle [0-9]*: scan_out_gated: ' $(SIMS_BUILD)/tb_scan_bad.log; then \
	  echo "$(SIMS_BUILD)/tb_scan_bad.log: the check did not fail as expected"; exit 1; fi; \
	echo "failed as expected: scan_out_gated"

# The bridge's request_two_cycles assertion, which the register bus's
# multicycle paths rest on, on a bridge that raises bus_valid a cycle early
.PHONY: tb-bridge-bad
tb-bridge-bad:
	rm -rf $(SIMS_BUILD)/tb_bridge_bad
	mkdir -p $(SIMS_BUILD)/tb_bridge_bad
	patch -s -o - rtl/mcrs_axi_regs.sv tests/cases/tb_bridge/bus_valid_off_phase.patch \
	  > $(SIMS_BUILD)/tb_bridge_bad/mcrs_axi_regs.sv
	verilator --binary --timing -j 4 -Wno-fatal --top-module mcrs_tb -Irtl --Mdir $(SIMS_BUILD)/tb_bridge_bad \
	  $(filter-out rtl/mcrs_axi_regs.sv,$(BENCH_SOURCES)) $(SIMS_BUILD)/tb_bridge_bad/mcrs_axi_regs.sv $(BENCH_CELLS) \
	  > $(SIMS_BUILD)/tb_bridge_bad/build.log 2>&1
	status=0; $(SIMS_BUILD)/tb_bridge_bad/Vmcrs_tb +test=registers +period_ns=0.94118 > $(SIMS_BUILD)/tb_bridge_bad.log 2>&1 \
	  || status=$$?; tail -n 3 $(SIMS_BUILD)/tb_bridge_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'Assertion failed in mcrs_tb.dut.u_axi_regs.request_two_cycles' $(SIMS_BUILD)/tb_bridge_bad.log; then \
	  echo "$(SIMS_BUILD)/tb_bridge_bad.log: the assertion did not fail as expected"; exit 1; fi; \
	echo "failed as expected: request_two_cycles"
