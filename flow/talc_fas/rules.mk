# Top level: slice views, synthesis, floorplan and placement

FAS_BUILD ?= build/talc_fas
FAS_SLICE_BUILD ?= build/talc_slice
FAS_SLICE_VIEWS ?= $(FAS_SLICE_BUILD)/views
FAS_SLICE_DB ?= $(FAS_SLICE_BUILD)/5_place.odb
FAS_SLICE_SDC ?= flow/talc_slice/func.sdc
FAS_RTL ?= $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/spine/*.sv rtl/talc_fas.sv)

FAS_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 8

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
FAS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FAS_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/talc_fas/config.mk \
  WORK_HOME=$(abspath $(FAS_BUILD))/orfs NUM_CORES=8 "DONT_USE_CELLS=$(FAS_DONT_USE)" \
  "VERILOG_FILES=$(abspath $(FAS_RTL))"
FAS_YOSYS_NETLIST = $(abspath $(FAS_BUILD))/orfs/results/asap7/talc_fas/base/1_2_yosys.v
FAS_SYNTH_STAT = $(abspath $(FAS_BUILD))/orfs/reports/asap7/talc_fas/base/synth_stat.txt

FAS_VIEWS = $(FAS_SLICE_VIEWS)/talc_slice.lef $(FAS_SLICE_VIEWS)/talc_slice_ss.lib \
  $(FAS_SLICE_VIEWS)/talc_slice_tt.lib $(FAS_SLICE_VIEWS)/talc_slice_ff.lib

.PHONY: slice-views top-synth top-floorplan top-place

# Slice views, one openroad session for each
slice-views: $(FAS_VIEWS)

$(FAS_SLICE_VIEWS)/talc_slice.lef: $(FAS_SLICE_DB) flow/talc_fas/slice_views.tcl
	mkdir -p $(@D)
	SLICE_DB=$(FAS_SLICE_DB) SLICE_VIEW=lef SLICE_VIEWS=$(FAS_SLICE_VIEWS) SLICE_SDC=$(FAS_SLICE_SDC) \
	  $(FAS_OPENROAD) flow/talc_fas/slice_views.tcl > $(@D)/lef.log 2>&1 || (tail -20 $(@D)/lef.log; false)

$(FAS_SLICE_VIEWS)/talc_slice_%.lib: $(FAS_SLICE_DB) $(FAS_SLICE_SDC) flow/talc_fas/slice_views.tcl
	mkdir -p $(@D)
	SLICE_DB=$(FAS_SLICE_DB) SLICE_VIEW=$* SLICE_VIEWS=$(FAS_SLICE_VIEWS) SLICE_SDC=$(FAS_SLICE_SDC) \
	  $(FAS_OPENROAD) flow/talc_fas/slice_views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

# Synthesis in ORFS, with the slices as black boxes. ORFS does not see our settings change, so its synthesis
# results are cleared first. The slang reader passes the slice's generate-block localparams on as parameters of
# the black box, which the slice has not got, so they are dropped from the instances.
top-synth: $(FAS_BUILD)/1_synth.v

$(FAS_BUILD)/1_synth.v: $(FAS_RTL) flow/talc_fas/config.mk flow/talc_fas/func.sdc
	mkdir -p $(@D)
	$(FAS_ORFS) clean_synth
	$(FAS_ORFS) $(FAS_YOSYS_NETLIST)
	awk '/^ *talc_slice #\($$/ { strip = 1; next } strip && /^ *\) [^ ]+ \($$/ { sub(/^ *\) /, "  talc_slice "); strip = 0 } !strip' \
	  $(FAS_YOSYS_NETLIST) > $@
	awk '/=== design hierarchy ===/ { found = 1 } found && $$NF == "talc_fas" { print; exit }' $(FAS_SYNTH_STAT)
	grep "Chip area for top module" $(FAS_SYNTH_STAT)

# Floorplan, scan insertion on the spine's flops, power grid
top-floorplan: $(FAS_BUILD)/2_3_pdn.odb

$(FAS_BUILD)/2_1_floorplan.odb: $(FAS_BUILD)/1_synth.v $(FAS_SLICE_VIEWS)/talc_slice.lef $(FAS_SLICE_VIEWS)/talc_slice_ss.lib \
  flow/talc_fas/floorplan.tcl flow/talc_fas/func.sdc
	BUILD_DIR=$(FAS_BUILD) SLICE_VIEWS=$(FAS_SLICE_VIEWS) $(FAS_OPENROAD) flow/talc_fas/floorplan.tcl \
	  > $(FAS_BUILD)/2_1_floorplan.log 2>&1 || (tail -20 $(FAS_BUILD)/2_1_floorplan.log; false)

$(FAS_BUILD)/2_2_scan.odb: $(FAS_BUILD)/2_1_floorplan.odb flow/talc_fas/scan.tcl flow/common/scan_insert.tcl
	BUILD_DIR=$(FAS_BUILD) SLICE_VIEWS=$(FAS_SLICE_VIEWS) $(FAS_OPENROAD) flow/talc_fas/scan.tcl \
	  > $(FAS_BUILD)/2_2_scan.log 2>&1 || (tail -20 $(FAS_BUILD)/2_2_scan.log; false)

$(FAS_BUILD)/2_3_pdn.odb: $(FAS_BUILD)/2_2_scan.odb flow/talc_fas/pdn.tcl
	BUILD_DIR=$(FAS_BUILD) SLICE_VIEWS=$(FAS_SLICE_VIEWS) $(FAS_OPENROAD) flow/talc_fas/pdn.tcl \
	  > $(FAS_BUILD)/2_3_pdn.log 2>&1 || (tail -20 $(FAS_BUILD)/2_3_pdn.log; false)

# Placement, scan stitch and repair
top-place: $(FAS_BUILD)/3_place.odb

$(FAS_BUILD)/3_place.odb: $(FAS_BUILD)/2_3_pdn.odb flow/talc_fas/place.tcl flow/talc_fas/func.sdc flow/common/scan_stitch.tcl
	BUILD_DIR=$(FAS_BUILD) SLICE_VIEWS=$(FAS_SLICE_VIEWS) $(FAS_OPENROAD) flow/talc_fas/place.tcl \
	  > $(FAS_BUILD)/3_place.log 2>&1 || (tail -40 $(FAS_BUILD)/3_place.log; false)
