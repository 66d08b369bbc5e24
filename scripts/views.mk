# HAND-OFF VIEWS
# GDS, abstract, Liberty for SS, TT and FF, netlist, SPEF, and both modes'
# constraints in hand-off form at each corner, and the per-lane timing report,
# in build/views.
VIEWS_DIR := $(BUILD)/../views
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_OUT ?= build/signoff/fre
HANDOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics

.PHONY: views check-handoff-case check-abstract-case

# The hand-off constraints resolve the port budgets on the sign-off
# extraction, so they need a signoff run on the same final database. Their
# sessions read the sequential libraries in which clock gates pass the clock
# in shift, as signoff reads them (flow/scripts/icg_liberty.sh).
HANDOFF_SEQ := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
export HANDOFF_SEQ_DIR := $(abspath $(BUILD)/liberty)

views: $(BUILD)/7_final.gds | $(HANDOFF_SEQ)
	@mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	@for corner in SS TT FF; do \
	  test $(HANDOFF_PARASITICS)/$$corner.spef -nt $(BUILD)/7_final.odb \
	    || { echo "views: $(HANDOFF_PARASITICS)/$$corner.spef is missing or older than 7_final.odb (run make signoff)"; exit 1; }; \
	done

# timing models and abstract
	sed '/set_driving_cell/d' $(SDC_FUNC) > $(VIEWS_DIR)/fre_func_no_driver.sdc
	for corner in SS TT FF; do \
	  FRE_VIEWS=$(abspath $(VIEWS_DIR)) FRE_VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/views.tcl \
	    > $(BUILD)/logs/views_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# pin order of the abstract and the final database
	FLOORPLAN_DB=$(BUILD)/7_final.odb FLOORPLAN_LEF=$(VIEWS_DIR)/fre.lef FLOORPLAN_ONLY=pins FLOORPLAN_CASE= \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/views_pins.log 2>&1 \
	  || { grep -E "^FAIL" $(BUILD)/logs/views_pins.log; tail -n 5 $(BUILD)/logs/views_pins.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/views_pins.log

# reserved M7 bands open in the abstract, and the layout's M7 under its obstruction
	$(KLAYOUT) -zz -rd gds=$(BUILD)/7_final.gds -rd lef=$(VIEWS_DIR)/fre.lef -rd def_file=$(BUILD)/7_final.def \
	  -r scripts/check_abstract_m7.py > $(BUILD)/logs/views_m7.log 2>&1 \
	  || { grep -E "^FAIL" $(BUILD)/logs/views_m7.log; tail -n 5 $(BUILD)/logs/views_m7.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/views_m7.log

# hand-off constraints, timed against the working ones
	tclsh scripts/handoff_sdc.tcl $(HANDOFF_DIR) $(BUILD)/7_final.odb $(HANDOFF_PARASITICS) \
	  $(SDC_FUNC) $(SDC_SHIFT) > $(BUILD)/logs/views_handoff.log 2>&1 \
	  || { cat $(BUILD)/logs/views_handoff.log; exit 1; }
	@cat $(HANDOFF_DIR)/handoff_compare.txt
	cp $(HANDOFF_DIR)/fre_*_SS.sdc $(HANDOFF_DIR)/fre_*_TT.sdc $(HANDOFF_DIR)/fre_*_FF.sdc $(VIEWS_DIR)/

# per-lane timing report
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-timing LANE_TIMING_OUT=$(abspath $(VIEWS_DIR))/lane_timing

	cp $(BUILD)/7_final.gds $(BUILD)/7_final.v $(BUILD)/7_final.spef $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-case check-abstract-case

# The comparison must catch a hand-off delay that differs from the working one.
check-handoff-case: | $(HANDOFF_SEQ)
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call expect_failure,HANDOFF_CASE=tests/cases/handoff_late_output.tcl HANDOFF_CORNERS=SS tclsh scripts/handoff_sdc.tcl $(CHECKS_BUILD)/cases/handoff $(BUILD)/7_final.odb $(HANDOFF_PARASITICS) $(SDC_FUNC),$(CHECKS_BUILD)/cases/handoff,^FAIL func SS: the hand-off constraints give other slacks)

# The abstract check must catch the tool's abstract, which obstructs the
# bands, and one that leaves the block's own M7 open.
ABSTRACT_CHECK = $(KLAYOUT) -zz -rd gds=$(BUILD)/7_final.gds -rd def_file=$(BUILD)/7_final.def -r scripts/check_abstract_m7.py
check-abstract-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call expect_failure,$(ABSTRACT_CHECK) -rd lef=$(HANDOFF_DIR)/fre_bloated.lef,$(CHECKS_BUILD)/cases/abstract_bloated,^FAIL abstract/m7_open)
	sed '/LAYER M7 ;/,/LAYER M8 ;/{/RECT/d}' $(VIEWS_DIR)/fre.lef > $(CHECKS_BUILD)/cases/abstract_m7_open.lef
	$(call expect_failure,$(ABSTRACT_CHECK) -rd lef=$(CHECKS_BUILD)/cases/abstract_m7_open.lef,$(CHECKS_BUILD)/cases/abstract_m7_open,^FAIL abstract/m7_covered)
