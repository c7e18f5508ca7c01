# The project's own checks beside signoff, one target for each script

CHECKS_BUILD ?= build/checks
CHECKS_OPENROAD = openroad -no_init -exit -threads 4
CHECKS_STA = sta -no_init -no_splash -threads 4 -exit

# The final databases once they exist, the placed ones until then
CHECK_SLICE_DB ?= $(firstword $(wildcard build/talc_slice/6_final.odb) build/talc_slice/5_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard build/talc_fas/6_final.odb) build/talc_fas/3_place.odb)
CHECK_SLICE_CHAINS ?= build/talc_slice/scan_chains.rpt
CHECK_TOP_CHAINS ?= build/talc_fas/scan_chains.rpt

# A final database is timed with its extracted parasitics, never with estimates
CHECK_SLICE_SPEF_SS ?= $(if $(findstring 6_final,$(CHECK_SLICE_DB)),build/signoff/talc_slice/parasitics/SS.spef)

# Final netlists and parasitics of both levels, from full sign-off runs
FLAT_SLICE_NETLIST ?= build/signoff/talc_slice/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/talc_fas/layout/final.v
FLAT_SLICE_PARASITICS ?= build/signoff/talc_slice/parasitics
FLAT_TOP_PARASITICS ?= build/signoff/talc_fas/parasitics
FLAT_MODES = func mbist scan_shift
FLAT_CORNERS = SS FF

# Each *-bad target runs a check on its bad input and passes only when the check fails there for
# the expected reason. $(1) is the command, $(2) its log, $(3) the line that shows the failure.
expect_failure = if $(1) > $(2) 2>&1; then tail -5 $(2); echo "$@: the bad input passed"; exit 1; fi; \
  if ! grep -q "$(3)" $(2); then tail -10 $(2); echo "$@: failed, but not on the bad input"; exit 1; fi; \
  grep -h "$(3)" $(2) | head -5; echo "$@: failed on the bad input as expected"

.PHONY: checks check-scan check-scan-slice check-scan-top check-scan-bad check-xprop check-xprop-bad \
  check-slvt check-slvt-bad check-sram-slack check-sram-slack-bad check-clock-tree check-flat-timing \
  check-clock-tree-bad check-flat-timing-bad checks-bad check-placed-inputs

checks: check-scan check-xprop check-slvt check-sram-slack check-clock-tree check-flat-timing

checks-bad: check-scan-bad check-xprop-bad check-slvt-bad check-sram-slack-bad check-clock-tree-bad check-flat-timing-bad

# Netlist of a database: $(1) the database, $(2) the netlist. The databases belong to the flow,
# so no check names one as a prerequisite, which would let make rebuild it from here.
write_netlist = mkdir -p $(CHECKS_BUILD) && DATABASE=$(1) NETLIST=$(2) $(CHECKS_OPENROAD) scripts/write_netlist.tcl \
  > $(2).log 2>&1 || (tail -5 $(2).log; exit 1)

# Scan shift through every chain of each level
check-scan: check-scan-slice check-scan-top

check-scan-slice:
	$(call write_netlist,$(CHECK_SLICE_DB),$(CHECKS_BUILD)/talc_slice.v)
	python3 scripts/scan_shift.py --top talc_slice --chains $(CHECK_SLICE_CHAINS) \
	  --work $(CHECKS_BUILD)/scan_slice $(CHECKS_BUILD)/talc_slice.v

check-scan-top:
	$(call write_netlist,$(CHECK_SLICE_DB),$(CHECKS_BUILD)/talc_slice.v)
	$(call write_netlist,$(CHECK_TOP_DB),$(CHECKS_BUILD)/talc_fas.v)
	python3 scripts/scan_shift.py --top talc_fas --chains $(CHECK_TOP_CHAINS) --slice-chains $(CHECK_SLICE_CHAINS) \
	  --work $(CHECKS_BUILD)/scan_top $(CHECKS_BUILD)/talc_fas.v $(CHECKS_BUILD)/talc_slice.v

check-scan-bad:
	@$(call write_netlist,$(CHECK_SLICE_DB),$(CHECKS_BUILD)/talc_slice.v)
	@$(call expect_failure,python3 scripts/scan_shift.py --top talc_slice \
	  --chains tests/cases/scan_chains_wrong_length.rpt --work $(CHECKS_BUILD)/scan_bad $(CHECKS_BUILD)/talc_slice.v,\
	  $(CHECKS_BUILD)/scan_bad.log,^chain 4 length 486 .* FAIL)

# Four-state RTL simulation
check-xprop:
	bash scripts/xprop.sh $(CHECKS_BUILD)/xprop

check-xprop-bad:
	@$(call expect_failure,bash scripts/xprop.sh $(CHECKS_BUILD)/xprop_bad tests/cases/xprop_out_valid_unreset.patch,\
	  $(CHECKS_BUILD)/xprop_bad.log,samples with an unknown control output)

# SLVT share of each level
check-slvt:
	DATABASE=$(CHECK_SLICE_DB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl
	DATABASE=$(CHECK_TOP_DB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

check-slvt-bad:
	@mkdir -p $(CHECKS_BUILD)
	@$(call expect_failure,DATABASE=tests/cases/slvt_heavy.def $(CHECKS_OPENROAD) scripts/slvt_share.tcl,\
	  $(CHECKS_BUILD)/slvt_bad.log,SLVT SHARE FAIL)

# Setup slack at the slice memories, functional mode at SS
check-sram-slack:
	@mkdir -p $(CHECKS_BUILD)
	@DATABASE=$(CHECK_SLICE_DB) SDC=flow/talc_slice/func.sdc SPEF=$(CHECK_SLICE_SPEF_SS) \
	  $(CHECKS_OPENROAD) scripts/sram_slack.tcl > $(CHECKS_BUILD)/sram_slack.log 2>&1; \
	  status=$$?; sed -n '/^setup at SS/,$$p' $(CHECKS_BUILD)/sram_slack.log; exit $$status

check-sram-slack-bad:
	@mkdir -p $(CHECKS_BUILD)
	@$(call expect_failure,DATABASE=build/talc_slice/5_place.odb SDC=tests/cases/sram_tight_clock.sdc \
	  $(CHECKS_OPENROAD) scripts/sram_slack.tcl,$(CHECKS_BUILD)/sram_slack_bad.log,SRAM SLACK FAIL)

# Clock tree and timing of both levels flat, on the final netlists and parasitics
# $(1) the script, $(2) mode, $(3) corner, $(4) slice netlist, $(5) top netlist, $(6) slice SPEF, $(7) top SPEF
flat_run = CORNER=$(strip $(3)) MODE=$(strip $(2)) SLICE_NETLIST=$(strip $(4)) TOP_NETLIST=$(strip $(5)) \
  SLICE_SPEF=$(strip $(6)) TOP_SPEF=$(strip $(7)) $(CHECKS_STA) $(strip $(1))

check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_BUILD)/clock_tree_$$corner.log; \
	  $(call flat_run,scripts/clock_tree.tcl,func,$$corner,$(FLAT_SLICE_NETLIST),$(FLAT_TOP_NETLIST),\
	    $(FLAT_SLICE_PARASITICS)/$$corner.spef,$(FLAT_TOP_PARASITICS)/$$corner.spef) > $$log 2>&1 || failed=1; \
	  grep "^clock_tree\|^clk\|^reg_clk\|CLOCK_TREE" $$log; \
	done; exit $$failed

check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_BUILD)/flat_timing_$${mode}_$$corner.log; \
	  $(call flat_run,scripts/flat_timing.tcl,$$mode,$$corner,$(FLAT_SLICE_NETLIST),$(FLAT_TOP_NETLIST),\
	    $(FLAT_SLICE_PARASITICS)/$$corner.spef,$(FLAT_TOP_PARASITICS)/$$corner.spef) > $$log 2>&1 || failed=1; \
	  grep "^flat_timing\|^setup\|^hold\|FLAT_TIMING" $$log; \
	done; done; exit $$failed

# The same scripts on the placed databases, with parasitics estimated from placement. There is
# no clock tree yet, so insertion, skew and hold fail there, which makes these runs the bad
# input of both checks.
CHECK_PLACED = $(CHECKS_BUILD)/placed

check-placed-inputs:
	mkdir -p $(CHECK_PLACED)
	DATABASE=build/talc_slice/5_place.odb NETLIST=$(CHECK_PLACED)/talc_slice.v SPEF=$(CHECK_PLACED)/talc_slice.spef \
	  $(CHECKS_OPENROAD) scripts/placement_spef.tcl > $(CHECK_PLACED)/talc_slice.log 2>&1 || (tail -5 $(CHECK_PLACED)/talc_slice.log; exit 1)
	DATABASE=build/talc_fas/3_place.odb NETLIST=$(CHECK_PLACED)/talc_fas.v SPEF=$(CHECK_PLACED)/talc_fas.spef \
	  $(CHECKS_OPENROAD) scripts/placement_spef.tcl > $(CHECK_PLACED)/talc_fas.log 2>&1 || (tail -5 $(CHECK_PLACED)/talc_fas.log; exit 1)

check-clock-tree-bad: check-placed-inputs
	@$(call expect_failure,$(call flat_run,scripts/clock_tree.tcl,func,SS,$(CHECK_PLACED)/talc_slice.v,$(CHECK_PLACED)/talc_fas.v,\
	  $(CHECK_PLACED)/talc_slice.spef,$(CHECK_PLACED)/talc_fas.spef),$(CHECKS_BUILD)/clock_tree_bad.log,^clk: .*insertion)

check-flat-timing-bad: check-placed-inputs
	@$(call expect_failure,$(call flat_run,scripts/flat_timing.tcl,func,SS,$(CHECK_PLACED)/talc_slice.v,$(CHECK_PLACED)/talc_fas.v,\
	  $(CHECK_PLACED)/talc_slice.spef,$(CHECK_PLACED)/talc_fas.spef),$(CHECKS_BUILD)/flat_timing_bad.log,^hold: worst -)
