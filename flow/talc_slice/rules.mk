# Slice stages: synthesis in OpenROAD-flow-scripts, then our own floorplan, scan and placement

SLICE_BUILD   := build/talc_slice
SLICE_FLOW    := flow/talc_slice
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/talc_slice/base
SLICE_RTL     := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SLICE_COMMON  := flow/common/session.tcl flow/common/checks.tcl
SLICE_MODES   := func mbist scan_shift
SLICE_SDC     := $(SLICE_MODES:%=$(SLICE_FLOW)/%.sdc)

# The platform assigns DONT_USE_CELLS itself, so only make's command line overrides it.
# DFFHQx4 joins the list because it has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A stage fails with the tail of its log.
slice_stage = BUILD_DIR=$(SLICE_BUILD) openroad -no_init -exit $(1) > $(2) 2>&1 || (tail -25 $(2); exit 1)

.PHONY: slice-synth slice-floorplan slice-scan slice-global-place slice-place slice-check slice-ci

slice-synth: $(SLICE_BUILD)/1_synth.odb
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-scan: $(SLICE_BUILD)/3_scan.odb
slice-global-place: $(SLICE_BUILD)/4_global_place.odb
slice-place: $(SLICE_BUILD)/5_place.odb

$(SLICE_BUILD)/1_synth.odb: $(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/func.sdc
	mkdir -p $(SLICE_BUILD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(SLICE_BUILD))/orfs NUM_CORES=8 \
	  "DONT_USE_CELLS=$(SLICE_DONT_USE)" synth > $(SLICE_BUILD)/1_synth.log 2>&1 \
	  || (tail -25 $(SLICE_BUILD)/1_synth.log; exit 1)
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/1_synth.v
	cp $(SLICE_RESULTS)/1_synth.odb $@

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.odb $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/func.sdc $(SLICE_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_BUILD)/2_floorplan.log)

$(SLICE_BUILD)/3_scan.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOW)/scan.tcl flow/common/scan_insert.tcl $(SLICE_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/scan.tcl,$(SLICE_BUILD)/3_scan.log)

$(SLICE_BUILD)/4_global_place.odb: $(SLICE_BUILD)/3_scan.odb $(SLICE_FLOW)/global_place.tcl flow/common/scan_stitch.tcl $(SLICE_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/global_place.tcl,$(SLICE_BUILD)/4_global_place.log)

$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/4_global_place.odb $(SLICE_FLOW)/place.tcl flow/common/layout_picture.py $(SLICE_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/place.tcl,$(SLICE_BUILD)/5_place.log)
	klayout -zz -rd source=$(SLICE_BUILD)/5_place.def -rd picture=$(SLICE_BUILD)/talc_slice_place.png \
	  -r flow/common/layout_picture.py

# Every mode's constraints on the stitched database, then the floorplan and scan targets
slice-check: $(SLICE_BUILD)/4_global_place.odb $(SLICE_SDC)
	for mode in $(SLICE_MODES); do \
	  MODE=$$mode $(call slice_stage,$(SLICE_FLOW)/check_mode.tcl,$(SLICE_BUILD)/check_$$mode.log) || exit 1; \
	done
	DATABASE=$(SLICE_BUILD)/4_global_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

slice-ci: slice-check
