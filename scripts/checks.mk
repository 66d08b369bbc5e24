# OWN SIGN-OFF CHECKS
# The clock and VT checks also take an earlier stage, with parasitics estimated from placement:
#   make check-clocks CLOCKS_ODB=build/flow/4_place.odb SPEF_SS=- SPEF_FF=-

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= build/checks
SIGNOFF_OUT ?= build/signoff/fre
SDC_FUNC ?= constraints/fre_func.sdc
SDC_SHIFT ?= constraints/fre_shift.sdc

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
DESIGN_INCLUDES := $(shell python3 -c 'import json; print(" ".join("-I" + f for f in json.load(open("design.json"))["inc"]))' 2>/dev/null)
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
MACRO_MODELS ?= $(sort $(wildcard macros/*.sv))
MACRO_LIBS ?= $(foreach macro,$(DESIGN_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

FINAL_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
FINAL_ODB ?= build/flow/7_final.odb
SYNTH_NETLIST ?= build/flow/1_base.v
CLOCKS_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
SPEF_SS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SPEF_TT ?= $(SIGNOFF_OUT)/parasitics/TT.spef
SPEF_FF ?= $(SIGNOFF_OUT)/parasitics/FF.spef

.PHONY: checks check-scan check-xprop check-clocks check-vt check-scan-hold
.PHONY: check-cases check-scan-case check-xprop-case check-clocks-case check-vt-case check-scan-hold-case

checks: check-scan check-xprop check-clocks check-vt check-scan-hold lane-timing

check-scan:
	scripts/check_scan.sh $(FINAL_NETLIST) $(DESIGN_TOP) $(CHECKS_BUILD)/scan $(MACRO_MODELS)

check-xprop:
	scripts/check_xprop.sh $(CHECKS_BUILD)/xprop $(DESIGN_INCLUDES) $(DESIGN_FILES) $(MACRO_MODELS)

check-clocks:
	scripts/check_clocks.sh $(CHECKS_BUILD)/clocks $(CLOCKS_ODB) $(SPEF_SS) $(SPEF_FF) $(SDC_FUNC) $(SDC_SHIFT) $(MACRO_LIBS)

check-vt:
	scripts/check_vt.sh $(CHECKS_BUILD)/vt $(FINAL_ODB) $(SYNTH_NETLIST) $(DESIGN_TOP)

# Per-lane capture timing on the final extracted wires, one corner a session
LANE_TIMING_OUT ?= $(CHECKS_BUILD)/lane_timing
# Clock balance changes for flow/eco.tcl, from the extracted SS timing of a
# database whose tree is as the tree stage built it, up to Vt swaps
# (flow/clock_balance.tcl was written from run 16's)
.PHONY: clock-balance
clock-balance:
	scripts/clock_balance.sh flow/clock_balance.tcl $(CLOCKS_ODB) $(SPEF_SS) $(SDC_FUNC) $(MACRO_LIBS)

.PHONY: lane-timing
lane-timing:
	scripts/lane_timing.sh $(LANE_TIMING_OUT) $(CLOCKS_ODB) $(SPEF_SS) $(SPEF_TT) $(SPEF_FF) $(SDC_FUNC) $(MACRO_LIBS)

# The proof behind the shift-mode false path to the scan flops' D pins
check-scan-hold:
	scripts/prove_scan_hold.sh $(CHECKS_BUILD)/scan_hold

# EXPECTED FAILURES
# Each runs a check on a bad input from tests/cases and passes only when the check fails with the line named.
define expect_failure
	@if $(1) > $(2).log 2>&1; then cat $(2).log; echo "the check passed on a bad input"; exit 1; fi
	@grep -E '$(3)' $(2).log || { cat $(2).log; echo "the check failed without the line: $(3)"; exit 1; }
	$(if $(4),@grep -E '$(4)' $(2).log || { cat $(2).log; echo "the check failed without the line: $(4)"; exit 1; })
	@tail -n 1 $(2).log
	@echo "expected failure seen"
endef

check-cases: check-scan-case check-xprop-case check-clocks-case check-vt-case check-scan-hold-case

check-scan-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call expect_failure,scripts/check_scan.sh tests/cases/scan_enable_low.v scan_case $(CHECKS_BUILD)/cases/scan,$(CHECKS_BUILD)/cases/scan,^FAIL chain 1: [0-9]+ of [0-9]+ bits wrong)

check-xprop-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call expect_failure,scripts/check_xprop.sh $(CHECKS_BUILD)/cases/xprop tests/cases/xprop_unreset.sv,$(CHECKS_BUILD)/cases/xprop,^FAIL eg_valid unknown)

check-clocks-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	CASE_IN=$(CLOCKS_ODB) CASE_OUT=$(CHECKS_BUILD)/cases/late_capture.odb \
	  openroad -no_init -exit tests/cases/clock_late_capture.tcl > $(CHECKS_BUILD)/cases/late_capture.log 2>&1 \
	  || { cat $(CHECKS_BUILD)/cases/late_capture.log; exit 1; }
	$(call expect_failure,CASE_SDC=$(SDC_FUNC) scripts/check_clocks.sh $(CHECKS_BUILD)/cases/clocks $(CHECKS_BUILD)/cases/late_capture.odb - - tests/cases/clock_slew_tight.sdc $(SDC_SHIFT) $(MACRO_LIBS),$(CHECKS_BUILD)/cases/clocks,^FAIL SS func lane 0 capture skew,^FAIL SS func .*clock-path slew)
	CASE_IN=$(CLOCKS_ODB) CASE_SPEF=$(SPEF_SS) CASE_OUT=$(CHECKS_BUILD)/cases/spef_hole.spef \
	  openroad -no_init -exit tests/cases/clock_spef_hole.tcl > $(CHECKS_BUILD)/cases/spef_hole.log 2>&1 \
	  || { cat $(CHECKS_BUILD)/cases/spef_hole.log; exit 1; }
	$(call expect_failure,scripts/check_clocks.sh $(CHECKS_BUILD)/cases/annotation $(CLOCKS_ODB) $(CHECKS_BUILD)/cases/spef_hole.spef - $(SDC_FUNC) $(SDC_SHIFT) $(MACRO_LIBS),$(CHECKS_BUILD)/cases/annotation,^FAIL SS func clock-tree drivers annotated from the SPEF .1 without parasitics)
	$(call expect_failure,scripts/lane_timing.sh $(CHECKS_BUILD)/cases/lane_timing $(CLOCKS_ODB) $(CHECKS_BUILD)/cases/spef_hole.spef $(SPEF_TT) $(SPEF_FF) $(SDC_FUNC) $(MACRO_LIBS),$(CHECKS_BUILD)/cases/lane_timing,^FAIL SS lane 0: figures for [0-9]+ of 72 capture flops.*has no parasitics,^FAIL lane timing report incomplete)
	@rm -f $(CHECKS_BUILD)/cases/spef_hole.spef

check-vt-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	CASE_IN=$(FINAL_ODB) CASE_OUT=$(CHECKS_BUILD)/cases/slvt.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit tests/cases/vt_slvt_swap.tcl > $(CHECKS_BUILD)/cases/slvt.log 2>&1 \
	  || { cat $(CHECKS_BUILD)/cases/slvt.log; exit 1; }
	$(call expect_failure,scripts/check_vt.sh $(CHECKS_BUILD)/cases/vt $(CHECKS_BUILD)/cases/slvt.odb $(SYNTH_NETLIST) $(DESIGN_TOP),$(CHECKS_BUILD)/cases/vt,^FAIL SLVT share)

check-scan-hold-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call expect_failure,scripts/prove_scan_hold.sh $(CHECKS_BUILD)/cases/scan_hold 0,$(CHECKS_BUILD)/cases/scan_hold,^FAIL SDFHx1_ASAP7_75t_L: D reaches the state)
