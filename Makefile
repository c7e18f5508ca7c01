# Talc-FAS: bench, both levels' flows, and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

.PHONY: ci ci-function ci-slice ci-top signoff bench clean

include flow/talc_slice/rules.mk
include flow/talc_fas/rules.mk

# Landing checks: function at both levels, the slice through global placement,
# and every level's constraints before routing
ci: ci-function ci-slice ci-top

ci-function:
	signoff run signoff/talc_fas.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-talc_fas
	signoff run signoff/talc_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-talc_slice

ci-slice: slice-ci
	signoff run signoff/talc_slice.toml --early $(SLICE_BUILD)/4_global_place.odb -j $(SIGNOFF_CORES)

ci-top: top-synth
	signoff run signoff/talc_fas.toml --early $(FAS_BUILD)/1_synth.v -j $(SIGNOFF_CORES)

clean:
	rm -rf build/talc_slice build/talc_fas build/signoff
