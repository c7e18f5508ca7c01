# Hand-off views of both levels from their final databases. Needs the variables of both levels' rules.mk.

VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func mbist scan_shift
VIEWS_FAKERAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The stages take 8 threads. Views build side by side under make -j on a shared machine, so each takes 2.
VIEWS_THREADS = 2
VIEWS_OPENROAD = QT_QPA_PLATFORM=offscreen VIEWS_THREADS=$(VIEWS_THREADS) openroad -exit -no_init -threads $(VIEWS_THREADS)

# A session writes its log under VIEWS_LOGS and fails with the log's tail, or when it leaves no file behind.
# $(1) the environment, $(2) the script, $(3) the log's name
views_session = mkdir -p $(@D) $(VIEWS_LOGS) && $(1) $(VIEWS_OPENROAD) $(2) > $(VIEWS_LOGS)/$(3).log 2>&1 \
  && test -s $@ || (tail -20 $(VIEWS_LOGS)/$(3).log; echo "$@ was not written"; rm -f $@; false)

# Final databases and GDS come from the flow, which views never rebuild. Each input is stamped with its path,
# size and time, and a stamp changes only with its input, so a rerun redoes the views of what changed alone.
views_stamp = test -s $(1) || { echo "views: $(1) is missing; build it with $(2) first"; exit 1; }; \
  mkdir -p $(@D); stat -L -c '%n %s %Y' $(abspath $(1)) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: views views-check views-bad views-check-bad views-input-bad FORCE

# One level's views: $(1) the level, $(2) its build folder, $(3) the target that builds it, $(4) the Liberty of
# the macros it places, % for the corner
define views_level
$(1)_VIEWS = $$(VIEWS_DIR)/$(1)
$(1)_STAMPS = $$(VIEWS_LOGS)/$(1)
$(1)_VIEW_FILES = $$(addprefix $$($(1)_VIEWS)/$(1), .gds .lef .v _pg.v $$(VIEWS_CORNERS:%=_%.spef) \
  $$(VIEWS_CORNERS:%=_%.lib) $$(VIEWS_MODES:%=_%.sdc))

$$($(1)_STAMPS)/database.stamp: FORCE
	@$$(call views_stamp,$(2)/6_final.odb,$(3))

$$($(1)_STAMPS)/gds.stamp: FORCE
	@$$(call views_stamp,$(2)/6_final.gds,$(3))

# Layout
$$($(1)_VIEWS)/$(1).gds: $$($(1)_STAMPS)/gds.stamp
	mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

# Abstract
$$($(1)_VIEWS)/$(1).lef: $$($(1)_STAMPS)/database.stamp flow/views/abstract.tcl flow/common/session.tcl
	$$(call views_session,DATABASE=$(2)/6_final.odb OUTPUT=$$@,flow/views/abstract.tcl,$(1)_lef)

# Netlists
$$($(1)_VIEWS)/$(1).v $$($(1)_VIEWS)/$(1)_pg.v &: $$($(1)_STAMPS)/database.stamp flow/views/netlist.tcl flow/common/session.tcl
	$$(call views_session,DATABASE=$(2)/6_final.odb NETLIST=$$($(1)_VIEWS)/$(1).v \
	  POWER_NETLIST=$$($(1)_VIEWS)/$(1)_pg.v,flow/views/netlist.tcl,$(1)_netlist)
	test -s $$($(1)_VIEWS)/$(1).v && test -s $$($(1)_VIEWS)/$(1)_pg.v

# Parasitics of each corner
$$(VIEWS_CORNERS:%=$$($(1)_VIEWS)/$(1)_%.spef): $$($(1)_VIEWS)/$(1)_%.spef: $$($(1)_STAMPS)/database.stamp \
  flow/views/extract.tcl flow/common/session.tcl
	$$(call views_session,DATABASE=$(2)/6_final.odb OUTPUT=$$@,flow/views/extract.tcl,$(1)_$$*_spef)

# Timing model of each corner, on that corner's parasitics and the functional constraints
$$(VIEWS_CORNERS:%=$$($(1)_VIEWS)/$(1)_%.lib): $$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_VIEWS)/$(1)_%.spef \
  $$($(1)_STAMPS)/database.stamp flow/$(1)/func.sdc flow/views/timing_model.tcl flow/common/session.tcl $(4)
	$$(call views_session,LEVEL=$(1) CORNER=$$* DATABASE=$(2)/6_final.odb SPEF=$$< SDC=flow/$(1)/func.sdc \
	  MACRO_LIBERTY="$$(filter %.lib,$$^)" OUTPUT=$$@,flow/views/timing_model.tcl,$(1)_$$*_lib)

# Constraints of each mode at SS. The BIST mode's SDC sources the functional one.
$$(VIEWS_MODES:%=$$($(1)_VIEWS)/$(1)_%.sdc): $$($(1)_VIEWS)/$(1)_%.sdc: $$($(1)_VIEWS)/$(1)_ss.spef \
  $$($(1)_STAMPS)/database.stamp flow/$(1)/%.sdc flow/$(1)/func.sdc flow/views/mode_sdc.tcl flow/common/session.tcl \
  $(subst %,ss,$(4))
	$$(call views_session,DATABASE=$(2)/6_final.odb SPEF=$$< SDC=flow/$(1)/$$*.sdc \
	  MACRO_LIBERTY="$$(filter %.lib,$$^)" OUTPUT=$$@,flow/views/mode_sdc.tcl,$(1)_$$*_sdc)
endef

$(eval $(call views_level,talc_slice,$(SLICE_BUILD),make slice-final,$(VIEWS_FAKERAM_LIB)))
$(eval $(call views_level,talc_fas,$(FAS_BUILD),make top-final,$(VIEWS_DIR)/talc_slice/talc_slice_%.lib))

views: $(talc_slice_VIEW_FILES) $(talc_fas_VIEW_FILES) views-check

# Supply pins in each abstract, and the same pins in the abstract and every timing model
views-check: $(foreach level,talc_slice talc_fas,$($(level)_VIEWS)/$(level).lef $(VIEWS_CORNERS:%=$($(level)_VIEWS)/$(level)_%.lib))
	python3 scripts/check_views.py --cell talc_slice --lef $(talc_slice_VIEWS)/talc_slice.lef \
	  $(VIEWS_CORNERS:%=$(talc_slice_VIEWS)/talc_slice_%.lib)
	python3 scripts/check_views.py --cell talc_fas --lef $(talc_fas_VIEWS)/talc_fas.lef \
	  $(VIEWS_CORNERS:%=$(talc_fas_VIEWS)/talc_fas_%.lib)

# The check on an abstract without its ground pin, and the views on a build folder without a database
views-bad: views-check-bad views-input-bad

views-check-bad:
	mkdir -p $(VIEWS_LOGS)/bad
	awk '/^  PIN VSS/ { skip = 1 } !skip { print } /^  END VSS/ { skip = 0 }' $(talc_slice_VIEWS)/talc_slice.lef \
	  > $(VIEWS_LOGS)/bad/talc_slice.lef
	$(call expect_failure,python3 scripts/check_views.py --cell talc_slice --lef $(VIEWS_LOGS)/bad/talc_slice.lef \
	  $(talc_slice_VIEWS)/talc_slice_ss.lib,$(VIEWS_LOGS)/bad/check.log,no ground pin with a shape)

views-input-bad:
	mkdir -p $(VIEWS_LOGS)/bad/empty
	$(call expect_failure,$(MAKE) --no-print-directory $(VIEWS_LOGS)/bad/views/talc_slice/talc_slice.lef \
	  VIEWS_DIR=$(VIEWS_LOGS)/bad/views SLICE_BUILD=$(VIEWS_LOGS)/bad/empty,$(VIEWS_LOGS)/bad/input.log,6_final.odb is missing)
