# Talc-FAS: bench, both levels' flows, and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 5

.PHONY: ci ci-function-top ci-function-slice ci-function-top-eco ci-function-slice-eco ci-slice ci-top signoff clean

include flow/talc_slice/rules.mk
include flow/talc_fas/rules.mk
include flow/talc_slice/back.mk
include flow/talc_fas/back.mk
include flow/checks.mk
include flow/views.mk
include flow/docs.mk
include flow/eco.mk
include flow/eco_views.mk

# Landing checks: function at both levels for release 1.1 and for its ECO, the slice through global
# placement, and every level's constraints before routing. They run side by side under make -j.
ci: ci-function-top ci-function-slice ci-function-top-eco ci-function-slice-eco ci-slice ci-top

ci-function-top:
	signoff run signoff/talc_fas.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-talc_fas

ci-function-slice:
	signoff run signoff/talc_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-talc_slice

ci-function-top-eco: eco-sources
	signoff run signoff/talc_fas_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci-talc_fas_eco

ci-function-slice-eco: eco-sources
	signoff run signoff/talc_slice_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci-talc_slice_eco

ci-slice: slice-ci
	signoff run signoff/talc_slice.toml --early $(SLICE_BUILD)/4_global_place.odb -j 2

ci-top: top-synth
	signoff run signoff/talc_fas.toml --early $(FAS_BUILD)/1_synth.v -j 2

# Full sign-off from a clean checkout. Release 1.1's slice is built to GDS; its ECO then runs beside the slice's
# views and release 1.1's top. The ECO slice is signed off meanwhile, the top's ECO streams release 1.1's top
# again with the ECO slice, and the top's run and the project's own checks follow on the ECO's data. At each
# level a first run records its figures in runs/signoff.csv, to be committed with the run's record, and a second
# applies the release bars, which compare the figures with that record: signoff takes --record and --release
# only in runs of their own. It takes hours and runs outside CI.
ECO_CHECKS = CHECKS_BUILD=build/checks_eco CHECK_SLICE_DB=$(ECO_SLICE)/6_final.odb CHECK_TOP_DB=$(ECO_TOP)/6_final.odb \
  CHECK_SLICE_CHAINS=$(ECO_SLICE)/scan_chains.rpt CHECK_TOP_CHAINS=$(ECO_TOP)/scan_chains.rpt \
  SIGNOFF_SLICE_OUT=build/signoff/talc_slice_eco SIGNOFF_TOP_OUT=build/signoff/talc_fas_eco \
  FAS_SLICE_VIEWS=$(ECO_SLICE)/views XPROP_PATCH=eco/rtl.patch

signoff:
	status=0; \
	$(MAKE) slice-final || status=1; \
	mkdir -p build/signoff; \
	( $(MAKE) eco-slice eco-slice-views eco-except-check && \
	  signoff run signoff/talc_slice_eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff/talc_slice_eco_record && \
	  signoff run signoff/talc_slice_eco.toml -j $(SIGNOFF_CORES) --release ) \
	  > build/signoff/talc_slice_eco.log 2>&1 & eco_run=$$!; \
	$(MAKE) slice-views FAS_SLICE_DB=$(SLICE_BUILD)/6_final.odb || status=1; \
	$(MAKE) top-final || status=1; \
	wait $$eco_run || status=1; \
	cat build/signoff/talc_slice_eco.log; \
	$(MAKE) eco-top eco-views-compare || status=1; \
	signoff run signoff/talc_fas_eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff/talc_fas_eco_record && \
	  signoff run signoff/talc_fas_eco.toml -j $(SIGNOFF_CORES) --release || status=1; \
	$(MAKE) drop-maps $(ECO_CHECKS) || status=1; \
	$(MAKE) -k checks $(ECO_CHECKS) || status=1; \
	$(MAKE) views SLICE_BUILD=$(ECO_SLICE) FAS_BUILD=$(ECO_TOP) VIEWS_DIR=$(ECO_BUILD)/views || status=1; \
	exit $$status

clean:
	rm -rf build/talc_slice build/talc_fas build/signoff
