# Chalcedony-MCRS build entry points

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

JOBS ?= 8

.PHONY: all ci ci-function ci-early
all: ci

include $(wildcard mk/*.mk)

# Sign-off groups that need only the sources
ci-function:
	signoff run signoff/mcrs_port.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/ci/port_function
	signoff run signoff/mcrs_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/ci/top_function

# Constraints and taps on the placed partition and the synthesized top
ci-early: ci-flow top-synth
	signoff run signoff/mcrs_port.toml -j $(JOBS) --early $(PORT_GP_ODB) --out build/ci/port_early
	signoff run signoff/mcrs_top.toml -j $(JOBS) --early $(TOP_SYNTH_V) --out build/ci/top_early

# CI stops at placement, so the top is synthesized against the placed partition
ci:
	$(MAKE) ci-function
	$(MAKE) ci-early floorplan-check ABSTRACT_STAGE=3_6_place_repair_timing
	$(MAKE) ci-checks

# The project's own short checks that fit in CI, each also shown failing on
# its bad inputs. The scan shift runs on the placed partition.
.PHONY: ci-checks
ci-checks:
	$(MAKE) fourstate fourstate-bad
	$(MAKE) scan-shift-port scan-shift-port-bad
	$(MAKE) targets-bad rebudget-bad handoff-check-bad spine-cuts-bad tb-bridge-bad

# Floorplan and scan targets on the placed partition
.PHONY: floorplan-check
floorplan-check: ci-flow
	python3 flow/check/floorplan_check.py --level mcrs_port --odb $(PORT_GP_ODB) --config flow/port/config.mk --pending signoff/pending
