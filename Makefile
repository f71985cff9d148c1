# Lowland-TPF: RTL to GDS and sign-off
SHELL := /bin/bash
TOP := lowland_tpf
CONFIG := signoff/$(TOP).toml
BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all ci check bench early signoff clean

all: place

include $(sort $(wildcard mk/*.mk))

# Sign-off checks on the sources alone
check:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/check

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# What CI runs on every landing
ci: check ci-flow early

# The whole sign-off from a clean checkout
signoff: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf $(BUILD)/$(TOP) $(SIGNOFF_OUT)
