# Bagot-IOTLB build and sign-off

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build
SIGNOFF_J   ?= 8
MUTANTS_J   ?= $(SIGNOFF_J)

.PHONY: all lock bench coverage mutants ci ci-function ci-port ci-top xcheck hit-latency model signoff

all: ci

# LOCKED LIMITS
lock:
	signoff lock

# FUNCTION
bench:
	signoff run signoff/bagot_iotlb.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(BUILD)/signoff_ci/bagot_iotlb_bench
	signoff run signoff/iotlb_port.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(BUILD)/signoff_ci/iotlb_port_bench

coverage:
	signoff run signoff/bagot_iotlb.toml --only coverage -j $(SIGNOFF_J) --out $(BUILD)/signoff_ci/bagot_iotlb_coverage
	signoff run signoff/iotlb_port.toml --only coverage -j $(SIGNOFF_J) --out $(BUILD)/signoff_ci/iotlb_port_coverage

mutants:
	signoff run signoff/bagot_iotlb.toml --only mutants -j $(MUTANTS_J) --out $(BUILD)/signoff_ci/bagot_iotlb_mutants

xcheck:
	scripts/own_check xcheck scripts/xcheck_sim.sh

# The shared-cache hit latency is judged at the partitions' core pins, which the sign-off's bench
# may not reach, by a probe bound into the top. It must also fail on its bad input.
hit-latency:
	scripts/own_check hit_latency scripts/core_hit_latency.sh
	scripts/core_hit_latency.sh --self-test

# LANDING CHECK
# Function, the partition to global placement and the top's synthesis run side by side.
# The partition's views come from its placed database here, so that the top can be synthesized
# without routing the partition. The mutants take about 12 minutes with 4 jobs, so they start
# first and get the most jobs.
ci: lock
	$(MAKE) -j 7 --output-sync=target PORT_VIEW_STAGE=3_place SIGNOFF_J=3 MUTANTS_J=5 ci-function ci-port ci-top

ci-function: mutants bench coverage xcheck hit-latency

ci-port: port-place port-checks port-early

ci-top: top-synth port-views
	signoff run signoff/bagot_iotlb.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out $(BUILD)/signoff_ci/bagot_iotlb_early

# FULL SIGN-OFF (outside CI)
# Every level from a clean checkout to GDS, the command at each level, then the own scripts.
signoff: port-route port-views top-route
	signoff run signoff/iotlb_port.toml -j $(SIGNOFF_J) --out $(BUILD)/signoff/iotlb_port
	signoff run signoff/bagot_iotlb.toml -j $(SIGNOFF_J) --out $(BUILD)/signoff/bagot_iotlb
	scripts/own_check xcheck scripts/xcheck_sim.sh
	scripts/own_check scan_flush scripts/scan_flush.sh
	scripts/own_check flat_timing scripts/flat_timing.sh
	scripts/own_check clock_report scripts/clock_report.sh
	scripts/own_check hold_share_port $(MAKE) --no-print-directory port-hold-share
	scripts/own_check slvt_share_port $(MAKE) --no-print-directory port-slvt-share
	scripts/own_check hold_share_top $(MAKE) --no-print-directory top-hold-share
	scripts/own_check slvt_share_top $(MAKE) --no-print-directory top-slvt-share

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model/protocol

# PHYSICAL DESIGN
-include flow/iotlb_port/Makefile.inc
-include flow/bagot_iotlb/Makefile.inc

# HAND-OFF VIEWS OF BOTH LEVELS
# Built from the routed databases and read back in sta, each level, mode and corner alone. The
# read-back must also fail on its bad inputs in tests/cases/checks.
.PHONY: handoff handoff-check-failures

handoff: port-handoff-check top-handoff-check

handoff-check-failures: port-handoff
	HANDOFF_BUILD=$(abspath $(BUILD)) scripts/handoff_check.sh --self-test

# FLAT TIMING AND CLOCK TREES ACROSS THE PARTITIONS
.PHONY: flat-timing clock-report flat-check-failures
FLAT_INPUTS = $(TOP_RESULTS)/6_final.gds $(PORT_RESULTS)/6_final.gds

flat-timing: $(FLAT_INPUTS)
	scripts/own_check flat_timing scripts/flat_timing.sh

clock-report: $(FLAT_INPUTS)
	scripts/own_check clock_report scripts/clock_report.sh

# Each script must fail on its bad inputs in tests/cases/checks.
flat-check-failures: $(FLAT_INPUTS)
	scripts/flat_timing.sh --self-test
	scripts/clock_report.sh --self-test
