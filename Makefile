# Talc-FAS: bench, both levels' flows, and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 5
# The top's run has the machine to itself, and its design-rule check is most of it
TOP_SIGNOFF_CORES ?= 10

.PHONY: ci ci-function-top ci-function-slice ci-slice ci-top signoff clean

include flow/talc_slice/rules.mk
include flow/talc_fas/rules.mk
include flow/talc_slice/back.mk
include flow/talc_fas/back.mk
include flow/checks.mk
include flow/views.mk
include flow/docs.mk

# Landing checks: function at both levels, the slice through global placement, and every level's constraints
# before routing. They run side by side under make -j.
ci: ci-function-top ci-function-slice ci-slice ci-top

ci-function-top:
	signoff run signoff/talc_fas.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-talc_fas

ci-function-slice:
	signoff run signoff/talc_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-talc_slice

ci-slice: slice-ci
	signoff run signoff/talc_slice.toml --early $(SLICE_BUILD)/4_global_place.odb -j 2

ci-top: top-synth
	signoff run signoff/talc_fas.toml --early $(FAS_BUILD)/1_synth.v -j 2

# Full sign-off from a clean checkout: the slice to GDS, then its whole run beside the slice's views and the top
# to GDS, then the top's whole run, the drop maps, the project's own checks and the hand-off views. The slice's
# run writes its log to build/signoff/talc_slice.log, shown once it ends. Both runs record their figures in
# runs/signoff.csv, to be committed with the run's record. It takes hours and runs outside CI.
# The top is built only on the slice's routed views, named here for both goals: without a final slice
# database it is not built, and everything after it fails, so the exit status says so.
signoff:
	status=0; \
	$(MAKE) slice-final || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/talc_slice.toml -j $(SIGNOFF_CORES) --record > build/signoff/talc_slice.log 2>&1 & slice_run=$$!; \
	if test $$status = 0; then \
	  $(MAKE) slice-views top-final FAS_SLICE_DB=$(SLICE_BUILD)/6_final.odb || status=1; \
	else \
	  echo "make signoff: the slice has no final database, so the top level is not built"; \
	fi; \
	wait $$slice_run || status=1; \
	cat build/signoff/talc_slice.log; \
	signoff run signoff/talc_fas.toml -j $(TOP_SIGNOFF_CORES) --record || status=1; \
	$(MAKE) drop-maps || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

clean:
	rm -rf build/talc_slice build/talc_fas build/signoff
