# Slice stages from the clock tree to GDS, on the placed database of rules.mk

SLICE_BACK_COMMON := $(SLICE_COMMON) $(SLICE_FLOW)/corners.tcl
SLICE_PLATFORM    := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS        := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $(SLICE_PLATFORM)/lef/fakeram_256x128.lef
SLICE_CELL_GDS    := $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                     $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
                     $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_REPORTS     := $(SLICE_MODES:%=$(SLICE_BUILD)/final_%.log)

.PHONY: slice-cts slice-global-route slice-route slice-final

slice-cts: $(SLICE_BUILD)/6_cts.odb
slice-global-route: $(SLICE_BUILD)/7_1_global_route.odb
slice-route: $(SLICE_BUILD)/7_2_route.odb
slice-final: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/final.v \
  $(SLICE_REPORTS) $(SLICE_BUILD)/talc_slice_route.png

$(SLICE_BUILD)/6_cts.odb: $(SLICE_BUILD)/5_place.odb $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/func.sdc $(SLICE_BACK_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/cts.tcl,$(SLICE_BUILD)/6_cts.log)

$(SLICE_BUILD)/7_1_global_route.odb: $(SLICE_BUILD)/6_cts.odb $(SLICE_FLOW)/global_route.tcl $(SLICE_BACK_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/global_route.tcl,$(SLICE_BUILD)/7_1_global_route.log)

$(SLICE_BUILD)/7_2_route.odb: $(SLICE_BUILD)/7_1_global_route.odb $(SLICE_FLOW)/route.tcl
	$(call slice_stage,$(SLICE_FLOW)/route.tcl,$(SLICE_BUILD)/7_2_route.log)

# Extraction, routing ECO, extraction again, the Vt-swap ECO, the routing ECO's second round, the routing repair
# and the last Vt swaps
$(SLICE_BUILD)/%.spef: $(SLICE_BUILD)/%.odb $(SLICE_FLOW)/extract.tcl
	STAGE=$* $(call slice_stage,$(SLICE_FLOW)/extract.tcl,$(SLICE_BUILD)/$*_extract.log)

# The routing ECO runs a second time, in a new session, when its routing stopped on pins without an access point
# (see eco_route.tcl).
$(SLICE_BUILD)/7_3_eco.odb: $(SLICE_BUILD)/7_2_route.odb $(SLICE_BUILD)/7_2_route.spef $(SLICE_FLOW)/eco_route.tcl \
  $(SLICE_BACK_COMMON)
	export ECO_INPUT=7_2_route ECO_OUTPUT=7_3_eco BUILD_DIR=$(SLICE_BUILD); \
	  rm -f $(SLICE_BUILD)/7_3_eco_no_access.txt; \
	  openroad -no_init -exit $(SLICE_FLOW)/eco_route.tcl > $(SLICE_BUILD)/7_3_eco.log 2>&1 || \
	  (test -f $(SLICE_BUILD)/7_3_eco_no_access.txt && mv $(SLICE_BUILD)/7_3_eco.log $(SLICE_BUILD)/7_3_eco_first.log && \
	   openroad -no_init -exit $(SLICE_FLOW)/eco_route.tcl > $(SLICE_BUILD)/7_3_eco.log 2>&1) || \
	  (tail -25 $(SLICE_BUILD)/7_3_eco.log; false)

$(SLICE_BUILD)/8_1_eco.odb: $(SLICE_BUILD)/7_3_eco.odb $(SLICE_BUILD)/7_3_eco.spef $(SLICE_FLOW)/eco.tcl \
  $(SLICE_FLOW)/margins.tcl $(SLICE_BACK_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/eco.tcl,$(SLICE_BUILD)/8_1_eco.log)

# The routing ECO's second round, which also sizes for setup (see eco_route.tcl)
$(SLICE_BUILD)/8_2_eco.odb: $(SLICE_BUILD)/8_1_eco.odb $(SLICE_BUILD)/8_1_eco.spef $(SLICE_FLOW)/eco_route.tcl \
  $(SLICE_FLOW)/margins.tcl $(SLICE_BACK_COMMON)
	export ECO_INPUT=8_1_eco ECO_OUTPUT=8_2_eco ECO_SETUP=1 BUILD_DIR=$(SLICE_BUILD); \
	  rm -f $(SLICE_BUILD)/8_2_eco_no_access.txt; \
	  openroad -no_init -exit $(SLICE_FLOW)/eco_route.tcl > $(SLICE_BUILD)/8_2_eco.log 2>&1 || \
	  (test -f $(SLICE_BUILD)/8_2_eco_no_access.txt && mv $(SLICE_BUILD)/8_2_eco.log $(SLICE_BUILD)/8_2_eco_first.log && \
	   openroad -no_init -exit $(SLICE_FLOW)/eco_route.tcl > $(SLICE_BUILD)/8_2_eco.log 2>&1) || \
	  (tail -25 $(SLICE_BUILD)/8_2_eco.log; false)

# Nets at the router's last markers, routed again with vias kept off the memory sides at them
# (see route_repair.tcl)
$(SLICE_BUILD)/8_3_repair.odb: $(SLICE_BUILD)/8_2_eco.odb $(SLICE_FLOW)/route_repair.tcl
	REPAIR_INPUT=8_2_eco REPAIR_OUTPUT=8_3_repair \
	  $(call slice_stage,$(SLICE_FLOW)/route_repair.tcl,$(SLICE_BUILD)/8_3_repair.log)

# Vt swaps on the extraction of the repaired route, where the second routing ECO's new wires show
# (see vt_final.tcl)
$(SLICE_BUILD)/8_4_vt.odb: $(SLICE_BUILD)/8_3_repair.odb $(SLICE_BUILD)/8_3_repair.spef $(SLICE_FLOW)/vt_final.tcl \
  $(SLICE_FLOW)/margins.tcl $(SLICE_BACK_COMMON)
	$(call slice_stage,$(SLICE_FLOW)/vt_final.tcl,$(SLICE_BUILD)/8_4_vt.log)

$(SLICE_BUILD)/8_final.odb: $(SLICE_BUILD)/8_4_vt.odb $(SLICE_FLOW)/finish.tcl
	$(call slice_stage,$(SLICE_FLOW)/finish.tcl,$(SLICE_BUILD)/8_final.log)

# Hand-off names that sign-off and the top level read
$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/8_final.odb
	cp $< $@
	cp $(SLICE_BUILD)/8_final.def $(SLICE_BUILD)/6_final.def

$(SLICE_BUILD)/final.v $(SLICE_BUILD)/6_final.def: $(SLICE_BUILD)/6_final.odb

# Timing of each mode on extracted parasitics
$(SLICE_BUILD)/final_%.log: $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/final_report.tcl $(SLICE_FLOW)/%.sdc $(SLICE_BACK_COMMON)
	MODE=$* $(call slice_stage,$(SLICE_FLOW)/final_report.tcl,$@)

# GDS
# The technology file names its LEFs by absolute path. Relative ones count from the DEF's
# folder, and a stream from anywhere else would lose its vias with only a warning. The
# memory has no layout and stays an empty cell.
$(SLICE_BUILD)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(abspath $(SLICE_BUILD)) --lef-files $(SLICE_LEFS)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=talc_slice \
	  -rd in_def=$(SLICE_BUILD)/6_final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/6_final_gds.log 2>&1 \
	  || (tail -25 $(SLICE_BUILD)/6_final_gds.log; rm -f $@; exit 1)

$(SLICE_BUILD)/talc_slice_route.png: $(SLICE_BUILD)/6_final.odb flow/common/layout_picture.py
	klayout -zz -rd source=$(SLICE_BUILD)/6_final.def -rd picture=$@ -r flow/common/layout_picture.py
