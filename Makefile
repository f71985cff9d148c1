# Lowland-TPF: RTL to GDS and sign-off
SHELL := /bin/bash
SIGNOFF_OUT := build/signoff
PLACED_ODB := build/lowland_tpf/place.odb

# Releases 1.2 and 1.3 hand off the reserve_range ECO on the base layout. The base is release 1.1's design: the
# frozen RTL taken through the flow and its ECO round (eco), signed off with its own configuration.
CONFIG := signoff/lowland_tpf_reserve_range.toml
BASE_CONFIG := signoff/lowland_tpf.toml
LAYOUT ?= reserve_range
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/full

.PHONY: all ci check early signoff signoff-base

all: place

include $(sort $(wildcard mk/*.mk))

# Sign-off checks on the sources alone, for the hand-off design and the base
check: reserve-range-design
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/check
	signoff run $(BASE_CONFIG) --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/check_base

# Constraints and taps on the placed database
early: $(PLACED_ODB)
	signoff run $(BASE_CONFIG) --early $(PLACED_ODB) -j 8 --out $(SIGNOFF_OUT)/early

# What CI runs on every landing
ci: check ci-flow early

# The whole sign-off: the base layout from a clean checkout with its ECO round, the reserve_range ECO on
# it, the sign-off command on the ECO layout with its own configuration, then our own checks and views
signoff: eco-reserve-range reserve-range-design reserve-range-synth
	status=0; \
	signoff run $(CONFIG) -j 8 --out $(SIGNOFF_RUN) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The base alone, as release 1.1 was signed off
BASE_SIGNOFF_RUN := $(SIGNOFF_OUT)/base
BASE_CHECKS := LAYOUT=eco SIGNOFF_RUN=$(BASE_SIGNOFF_RUN) CHECKS_DIR=build/checks_base VIEWS_DIR=build/lowland_tpf/views_base
signoff-base: eco
	status=0; \
	signoff run $(BASE_CONFIG) -D layout=eco -j 8 --out $(BASE_SIGNOFF_RUN) || status=1; \
	$(MAKE) own-checks $(BASE_CHECKS) || status=1; \
	exit $$status
