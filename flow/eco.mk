# Functional ECO of release 1.2 on the layouts of release 1.1. The frozen RTL, bench and model stay in
# rtl/, tb/ and model/; the ECO's changes are patches in eco/, applied to a copy under build/eco/src.

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Frozen starts
# Release 1.1's final databases are copied once they are built, out of reach of every later stage.
ECO_START := $(ECO_BUILD)/start

$(ECO_START)/talc_slice.odb: $(SLICE_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $< $@
	cp $(SLICE_BUILD)/scan_chains.rpt $(ECO_START)/talc_slice_scan_chains.rpt
	cp $(SLICE_BUILD)/1_synth.v $(ECO_START)/talc_slice_synth.v
	cp $(SLICE_BUILD)/6_final.def $(ECO_START)/talc_slice.def

$(ECO_START)/talc_fas.def: $(FAS_BUILD)/6_final.def
	mkdir -p $(@D)
	cp $< $@

# Slice: synthesis of the patched RTL with the flow's settings, the patch, its routing and finish
ECO_SLICE     := $(ECO_BUILD)/talc_slice
ECO_SLICE_RTL := $(abspath $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/common/*.sv)) rtl/slice/talc_slice_pkg.sv \
                   $(filter-out %_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))))
ECO_LEFS      := $(addprefix $(SLICE_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
ECO_LIBERTY   := $(foreach file,$(sort $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)), \
                   $(if $(findstring FAKE,$(file))$(findstring SRAM,$(file)),,$(file)))

# The stages run without address randomisation. The global placer's result hangs on the order of pointers: two
# clean-checkout runs of one patch stage gave two placements (setup after repair +11.2 and +6.6 ps), with one
# thread too, and two runs under setarch -R gave the same database byte for byte (record release_1_2_eco_3).
eco_slice_stage = BUILD_DIR=$(ECO_SLICE) FLOW_THREADS=4 setarch $$(uname -m) -R openroad -no_init -exit $(1) > $(2) 2>&1 \
  || (tail -25 $(2); exit 1)

.PHONY: eco-slice eco-slice-views eco-top eco-final

eco-slice: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/final.v \
  $(SLICE_MODES:%=$(ECO_SLICE)/final_%.log) $(ECO_SLICE)/talc_slice_eco.png

$(ECO_SLICE)/1_synth.v: $(ECO_SRC)/patched $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/func.sdc \
  $(ECO_START)/talc_slice.odb scripts/eco_align.py scripts/eco_netlist.py
	rm -rf $(ECO_SLICE)/orfs
	mkdir -p $(ECO_SLICE)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(ECO_SLICE))/orfs NUM_CORES=4 "DONT_USE_CELLS=$(SLICE_DONT_USE)" \
	  "SLICE_RTL=$(ECO_SLICE_RTL)" synth > $(ECO_SLICE)/1_synth.log 2>&1 \
	  || (tail -25 $(ECO_SLICE)/1_synth.log; exit 1)
	python3 scripts/eco_align.py --new $(ECO_SLICE)/orfs/results/asap7/talc_slice/base/1_2_yosys.v \
	  --start $(ECO_START)/talc_slice_synth.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --out $@

$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/1_synth.v $(ECO_START)/talc_slice.odb eco/slice_registers.txt \
  scripts/eco_patch.py scripts/eco_netlist.py
	python3 scripts/eco_patch.py --new $< --start $(ECO_START)/talc_slice_synth.v \
	  --start-def $(ECO_START)/talc_slice.def --registers eco/slice_registers.txt --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --tcl $@

$(ECO_SLICE)/2_patch.odb: $(ECO_SLICE)/patch.tcl $(ECO_START)/talc_slice.odb flow/eco/slice_patch.tcl \
  $(SLICE_FLOW)/margins.tcl $(SLICE_BACK_COMMON)
	ECO_START=$(ECO_START)/talc_slice.odb ECO_START_CHAINS=$(ECO_START)/talc_slice_scan_chains.rpt \
	  ECO_PATCH=$(ECO_SLICE)/patch.tcl $(call eco_slice_stage,flow/eco/slice_patch.tcl,$(ECO_SLICE)/2_patch.log)

$(ECO_SLICE)/3_route.odb: $(ECO_SLICE)/2_patch.odb flow/eco/slice_route.tcl
	$(call eco_slice_stage,flow/eco/slice_route.tcl,$(ECO_SLICE)/3_route.log)

$(ECO_SLICE)/3_route.spef: $(ECO_SLICE)/3_route.odb $(SLICE_FLOW)/extract.tcl
	STAGE=3_route $(call eco_slice_stage,$(SLICE_FLOW)/extract.tcl,$(ECO_SLICE)/3_route_extract.log)

$(ECO_SLICE)/4_timing.odb: $(ECO_SLICE)/3_route.odb $(ECO_SLICE)/3_route.spef flow/eco/slice_timing.tcl \
  $(SLICE_FLOW)/margins.tcl $(SLICE_BACK_COMMON)
	$(call eco_slice_stage,flow/eco/slice_timing.tcl,$(ECO_SLICE)/4_timing.log)

$(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.def $(ECO_SLICE)/final.v &: $(ECO_SLICE)/4_timing.odb \
  flow/eco/slice_finish.tcl
	ECO_INPUT=4_timing $(call eco_slice_stage,flow/eco/slice_finish.tcl,$(ECO_SLICE)/6_final.log)

$(ECO_SLICE)/final_%.log: $(ECO_SLICE)/6_final.odb $(SLICE_FLOW)/final_report.tcl $(SLICE_FLOW)/%.sdc \
  $(SLICE_BACK_COMMON)
	MODE=$* $(call eco_slice_stage,$(SLICE_FLOW)/final_report.tcl,$@)

$(ECO_SLICE)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(abspath $(ECO_SLICE)) --lef-files $(SLICE_LEFS)

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.def $(ECO_SLICE)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=talc_slice \
	  -rd in_def=$(ECO_SLICE)/6_final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_SLICE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_SLICE)/6_final_gds.log 2>&1 \
	  || (tail -25 $(ECO_SLICE)/6_final_gds.log; rm -f $@; exit 1)

$(ECO_SLICE)/talc_slice_eco.png: $(ECO_SLICE)/6_final.def flow/common/layout_picture.py flow/eco/eco_picture.py
	klayout -zz -rd source=$< -rd picture=$@ -rd mark=$(ECO_SLICE)/added_cells.txt -r flow/eco/eco_picture.py

# Views for the top, each corner in a session of its own, into a folder of their own
eco-slice-views: $(ECO_SLICE)/6_final.odb
	$(MAKE) slice-views FAS_SLICE_DB=$(ECO_SLICE)/6_final.odb FAS_SLICE_VIEWS=$(ECO_SLICE)/views

# Top: release 1.1's final database as it is, streamed again with the ECO slice's layout. The top's LEFs are
# found from the DEF's folder, which stays release 1.1's.
ECO_TOP := $(ECO_BUILD)/talc_fas

eco-top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def &: $(FAS_BUILD)/6_final.odb $(FAS_BUILD)/6_final.def $(ECO_START)/talc_fas.def
	mkdir -p $(@D)
	cp $(FAS_BUILD)/6_final.odb $(FAS_BUILD)/6_final.def $(FAS_BUILD)/final.v $(FAS_BUILD)/scan_chains.rpt $(@D)/

$(ECO_TOP)/klayout.lyt: $(ECO_SLICE)/views/talc_slice.lef
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --lef-files $(filter-out %/talc_slice.lef,$(FAS_LEFS)) $(ECO_SLICE)/views/talc_slice.lef \
	  --reference-dir $(abspath $(ECO_TOP))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_TOP)/klayout.lyt $(ECO_SLICE)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=talc_fas -rd in_def=$(ECO_TOP)/6_final.def \
	  -rd in_files="$(FAS_CELL_GDS) $(ECO_SLICE)/6_final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/6_final_gds.log 2>&1 || (tail -20 $(ECO_TOP)/6_final_gds.log; rm -f $@; false)

eco-final: eco-slice eco-slice-views eco-top

# Frozen except list: the committed copy must equal the one that this run's patch stage gives
.PHONY: eco-except eco-except-check

eco-except: $(ECO_SLICE)/2_patch.odb
	python3 scripts/eco_except.py $(ECO_SLICE)/removed_cells.txt signoff/talc_slice_eco_except.toml

eco-except-check: $(ECO_SLICE)/2_patch.odb
	python3 scripts/eco_except.py $(ECO_SLICE)/removed_cells.txt $(ECO_SLICE)/talc_slice_eco_except.toml
	cmp $(ECO_SLICE)/talc_slice_eco_except.toml signoff/talc_slice_eco_except.toml \
	  || (echo "signoff/talc_slice_eco_except.toml differs from this run's removed cells: make eco-except"; exit 1)
