# Bagot-IOTLB build and sign-off

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build
SIGNOFF_J   ?= 8

.PHONY: all lock bench early ci model signoff clean-signoff

all: ci

# LOCKED LIMITS
lock:
	signoff lock

# FUNCTION
bench:
	signoff run signoff/bagot_iotlb.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(BUILD)/signoff_ci/bagot_iotlb_bench
	signoff run signoff/iotlb_port.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(BUILD)/signoff_ci/iotlb_port_bench

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model/protocol

# PHYSICAL DESIGN
-include flow/iotlb_port/Makefile.inc
-include flow/bagot_iotlb/Makefile.inc
