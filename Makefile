SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/flow
THREADS ?= 8

# THREAD COUNTS
# Placement, repair and routing give another layout at another thread count,
# so each stage runs at the count that built run 17's layout. THREADS sets
# the jobs of signoff, the views and the own checks.
PLACE_THREADS := 8
GRT_THREADS := 14
ROUTE_THREADS := 14
ECO_THREADS := 10
OPENROAD ?= openroad
KLAYOUT ?= klayout

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn gplace place congestion cts grt route eco-func eco final picture-final views ci ci-place signoff clean-flow FORCE
all: final

# SOURCES
# The file list and its order (packages first) come from design.json.
# Synthesis reads the cell-level views of the clock wrappers where they exist.
VIEWS := $(wildcard flow/views/*.v)
WRAPPED_RTL := $(foreach view,$(VIEWS),rtl/$(basename $(notdir $(view))).sv)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(filter-out $(WRAPPED_RTL),$(DESIGN_FILES)) $(VIEWS)

# FROZEN RTL
# The layout is built from the RTL as it was frozen, and the changes made since
# are carried into the routed database by the functional ECO (flow/eco_func.tcl).
# Each change is kept as a patch against the file it changes; the frozen file is
# that file with its patch reversed.
RTL_PATCHES := flow/eco_func/writer_spec_rewind.patch
FROZEN_RTL := $(BUILD)/frozen/writer.sv
BASE_RTL_FILES := $(patsubst rtl/writer.sv,$(FROZEN_RTL),$(RTL_FILES))

SDC_FUNC ?= constraints/fre_func.sdc
SDC_SHIFT ?= constraints/fre_shift.sdc
FLOW_SDC ?= $(SDC_FUNC)

# Die outline in um, fixed at RTL freeze (52% utilization of cells and macros
# at the frozen netlist). Left empty, the floorplan sizes the die from the
# synthesized area.
DIE_SIZE ?= 295.92 198.72

# CONTENT STAMPS
# The checkout is laid down afresh each session, so stages are ordered by the
# content of their inputs. A stamp is rewritten only when its digest changes.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

STAMPS := $(BUILD)/stamps
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) flow/fre.mk flow/synth_canonicalize.tcl,$(DONT_USE))

# Rewritten only when its content changes, so the base stamp follows the frozen
# RTL and not the patch's wording.
$(BUILD)/frozen/writer.sv: rtl/writer.sv $(RTL_PATCHES)
	@mkdir -p $(dir $@)
	patch --quiet --reverse --force -o "$$(realpath $(dir $@))/$(notdir $@).new" rtl/writer.sv flow/eco_func/writer_spec_rewind.patch
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/base.sum: $(FROZEN_RTL) FORCE
	$(call stamp,$(BASE_RTL_FILES) flow/fre.mk flow/synth_canonicalize.tcl,$(DONT_USE))

# The floorplan reads only the pin order tables of the interface note, so an
# edit elsewhere in the note leaves its stamp unchanged.
$(BUILD)/pin_order.txt: doc/interface.rst scripts/pin_table.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/pin_table.tcl $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: $(STAMPS)/base.sum $(BUILD)/pin_order.txt FORCE
	$(call stamp,$< $(BUILD)/pin_order.txt flow/floorplan.tcl flow/scripts/place_pins.tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/scan_swap.tcl $(FLOW_SDC),$(DIE_SIZE))

$(STAMPS)/pdn.sum: $(STAMPS)/floorplan.sum FORCE
	$(call stamp,$< flow/pdn.tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl)

$(STAMPS)/gplace.sum: $(STAMPS)/pdn.sum FORCE
	$(call stamp,$< flow/gplace.tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/scan_stitch.tcl $(FLOW_SDC))

$(STAMPS)/place.sum: $(STAMPS)/gplace.sum FORCE
	$(call stamp,$< flow/place.tcl flow/scripts/repair.tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/timing_report.tcl flow/scripts/layout_boxes.tcl $(FLOW_SDC))

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call stamp,$< flow/cts.tcl flow/scripts/clock_trees.tcl flow/scripts/repair.tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/timing_report.tcl $(SDC_FUNC) $(SDC_SHIFT))

$(STAMPS)/shift_hold.sum: $(STAMPS)/cts.sum FORCE
	$(call stamp,$< flow/shift_hold.tcl flow/scripts/libraries_shift.tcl flow/scripts/icg_liberty.sh flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/timing_report.tcl $(SDC_SHIFT))

$(STAMPS)/grt.sum: $(STAMPS)/shift_hold.sum FORCE
	$(call stamp,$< flow/grt.tcl flow/grt_shift.tcl flow/scripts/repair.tcl flow/scripts/libraries_shift.tcl flow/scripts/icg_liberty.sh flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/timing_report.tcl $(SDC_FUNC) $(SDC_SHIFT))

$(STAMPS)/route.sum: $(STAMPS)/grt.sum FORCE
	$(call stamp,$< flow/route.tcl flow/clock_balance.tcl flow/scripts/eco_hold.tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/timing_report.tcl $(SDC_FUNC))

$(STAMPS)/eco_func.sum: $(STAMPS)/route.sum FORCE
	$(call stamp,$< $(RTL_PATCHES) flow/eco_func.tcl flow/scripts/eco_hold.tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl)

$(STAMPS)/eco.sum: $(STAMPS)/eco_func.sum FORCE
	$(call stamp,$< flow/eco_grt_cells.tcl flow/eco.tcl flow/eco_shift.tcl flow/eco_apply.tcl flow/eco_clean.tcl flow/eco_patch.tcl flow/eco_final.tcl flow/scripts/eco_hold.tcl flow/scripts/eco_timing.tcl flow/scripts/one_corner.tcl flow/scripts/libraries_shift.tcl flow/scripts/icg_liberty.sh flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/timing_report.tcl $(SDC_FUNC) $(SDC_SHIFT))

# SYNTHESIS
# 1_base.v, from the frozen RTL, is the layout's netlist. 1_synth.v, from the
# RTL as it is, is what sign-off compares the final netlist with.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/fre.mk) WORK_HOME=$(abspath $(BUILD))/$(1) \
  VERILOG_FILES="$(abspath $(2))" FRE_SDC=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(abspath $(BUILD))/$(1)/results/asap7/fre/base

define synthesize
	$(call orfs,$(1),$(2)) clean_synth
	$(call orfs,$(1),$(2)) $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	cp $(call ORFS_RESULTS,$(1))/1_2_yosys.v $(3)
	cp $(abspath $(BUILD))/$(1)/reports/asap7/fre/base/synth_stat.txt $(basename $(3))_stat.txt
endef

$(BUILD)/1_base.v: $(STAMPS)/base.sum
	$(call synthesize,orfs_base,$(BASE_RTL_FILES),$@)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	$(call synthesize,orfs,$(RTL_FILES),$@)

synth: $(BUILD)/1_synth.v $(BUILD)/1_base.v

# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own.
export FRE_BUILD := $(abspath $(BUILD))
export FRE_THREADS := $(THREADS)
export FRE_SDC = $(abspath $(FLOW_SDC))
export FRE_SDC_FUNC = $(abspath $(SDC_FUNC))
export FRE_SDC_SHIFT = $(abspath $(SDC_SHIFT))
export FRE_DIE_SIZE = $(DIE_SIZE)
export PLATFORM_DIR
export FLOW_HOME

define openroad_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	( cd $(BUILD) && export FRE_THREADS=$(3) && time $(OPENROAD) -no_init -exit $(abspath $(1)) ) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/$(2).log; exit 1; }
	@grep -E "^(stage|wns|tns|util|die|cells|real)" $(BUILD)/logs/$(2).log || true
endef

define picture
	$(KLAYOUT) -zz -rd boxes=$(BUILD)/reports/$(1)_boxes.txt -rd image=$(BUILD)/reports/$(1).png \
	  -rd width=900 -rd height=610 -r flow/scripts/layout_image.py
endef

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(BUILD)/1_base.v
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan,$(PLACE_THREADS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum $(BUILD)/2_floorplan.odb
	$(call openroad_stage,flow/pdn.tcl,3_pdn,$(PLACE_THREADS))

$(BUILD)/4_1_gplace.odb: $(STAMPS)/gplace.sum $(BUILD)/3_pdn.odb
	$(call openroad_stage,flow/gplace.tcl,4_1_gplace,$(PLACE_THREADS))

$(BUILD)/4_place.odb: $(STAMPS)/place.sum $(BUILD)/4_1_gplace.odb
	$(call openroad_stage,flow/place.tcl,4_place,$(PLACE_THREADS))
	$(call picture,4_place)

$(BUILD)/5_1_cts.odb: $(STAMPS)/cts.sum $(BUILD)/4_place.odb
	$(call openroad_stage,flow/cts.tcl,5_1_cts,$(PLACE_THREADS))

# Sequential libraries for the sessions that time scan shift, with the clock
# gates' condition dropped as signoff drops it (flow/scripts/icg_liberty.sh).
# They are order-only: the stamps follow the script, not the copies' dates.
SHIFT_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(BUILD)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/scripts/icg_liberty.sh
	@mkdir -p $(dir $@)
	flow/scripts/icg_liberty.sh $< $@

.PHONY: shift-libs
shift-libs: $(SHIFT_LIBS)

$(BUILD)/5_cts.odb: $(STAMPS)/shift_hold.sum $(BUILD)/5_1_cts.odb | $(SHIFT_LIBS)
	$(call openroad_stage,flow/shift_hold.tcl,5_2_shift_hold,$(PLACE_THREADS))

# Global route and repair in the functional mode, then shift hold and antennas
$(BUILD)/6_1_grt.odb: $(STAMPS)/grt.sum $(BUILD)/5_cts.odb | $(SHIFT_LIBS)
	$(call openroad_stage,flow/grt.tcl,6_1_grt,$(GRT_THREADS))
	$(call openroad_stage,flow/grt_shift.tcl,6_1_grt_shift,$(GRT_THREADS))

$(BUILD)/6_2_route.odb: $(STAMPS)/route.sum $(BUILD)/6_1_grt.odb
	$(call openroad_stage,flow/route.tcl,6_route,$(ROUTE_THREADS))

# Functional ECO: the RTL patches carried into the routed database
$(BUILD)/6_3_eco_func.odb: $(STAMPS)/eco_func.sum $(BUILD)/6_2_route.odb
	$(call openroad_stage,flow/eco_func.tcl,6_3_eco_func,$(ECO_THREADS))
	@grep "^eco_func:" $(BUILD)/logs/6_3_eco_func.log

# ECO on the routed database: the extracted timing
# misses and the router's last violations, mended with the other wires kept;
# up to five rounds of rule check and routing around the ECO's nets, and a
# sixth that only checks; patches on the corner violations left; then fill,
# the final views and extraction.
$(BUILD)/7_final.odb: $(STAMPS)/eco.sum $(BUILD)/6_3_eco_func.odb | $(SHIFT_LIBS)
	$(call openroad_stage,flow/eco_grt_cells.tcl,7_eco_grt_cells,$(ECO_THREADS))
	$(call openroad_stage,flow/eco.tcl,7_eco,$(ECO_THREADS))
	@for corner in SS FF; do \
	  ( cd $(BUILD) && FRE_THREADS=$(ECO_THREADS) FRE_ECO_CORNER=$$corner $(OPENROAD) -no_init -exit $(abspath flow/eco_shift.tcl) ) \
	    > $(BUILD)/logs/7_eco_shift_$$corner.log 2>&1 || { tail -n 40 $(BUILD)/logs/7_eco_shift_$$corner.log; exit 1; }; \
	  grep -E "^(eco_shift|hold scan_clk)" $(BUILD)/logs/7_eco_shift_$$corner.log; \
	done
	$(call openroad_stage,flow/eco_apply.tcl,7_eco_apply,$(ECO_THREADS))
	@for round in 1 2 3 4 5 6; do \
	  ( cd $(BUILD) && FRE_THREADS=$(ECO_THREADS) FRE_ECO_ROUND=$$round FRE_ECO_STEP=check $(OPENROAD) -no_init -exit $(abspath flow/eco_clean.tcl) ) \
	    > $(BUILD)/logs/7_eco_clean_$${round}_check.log 2>&1 || { tail -n 40 $(BUILD)/logs/7_eco_clean_$${round}_check.log; exit 1; }; \
	  grep "^eco_clean: round $$round: [0-9]* boxes" $(BUILD)/logs/7_eco_clean_$${round}_check.log; \
	  grep -qx clean $(BUILD)/7_eco_clean.status && break; \
	  if test $$round = 6; then echo "eco_clean: left to sign-off: $$(cat $(BUILD)/7_eco_clean.status)"; break; fi; \
	  ( cd $(BUILD) && FRE_THREADS=$(ECO_THREADS) FRE_ECO_ROUND=$$round FRE_ECO_STEP=route $(OPENROAD) -no_init -exit $(abspath flow/eco_clean.tcl) ) \
	    > $(BUILD)/logs/7_eco_clean_$${round}_route.log 2>&1 || { tail -n 40 $(BUILD)/logs/7_eco_clean_$${round}_route.log; exit 1; }; \
	  grep "^eco_clean: round $$round: [0-9]* nets to route" $(BUILD)/logs/7_eco_clean_$${round}_route.log; \
	done
	$(call openroad_stage,flow/eco_patch.tcl,7_eco_patch,$(ECO_THREADS))
	@grep "^eco_patch:" $(BUILD)/logs/7_eco_patch.log
	$(call openroad_stage,flow/eco_final.tcl,7_eco_final,$(ECO_THREADS))

# Picture of the final layout
$(BUILD)/reports/7_final.png: $(BUILD)/7_final.odb
	$(OPENROAD) -no_init -exit flow/scripts/final_boxes.tcl > $(BUILD)/logs/7_final_boxes.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/7_final_boxes.log; exit 1; }
	$(call picture,7_final)

picture-final: $(BUILD)/reports/7_final.png

# GDS
# The technology file names its LEFs relative to the DEF, or the stream loses
# its vias.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/7_final.gds: $(BUILD)/7_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(abspath $(BUILD))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=fre -rd in_def=$(BUILD)/7_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/6_gds.log; exit 1; }

include scripts/views.mk

# Congestion of the placed design, judged before the clock tree
$(BUILD)/reports/4_place_congestion.rpt: $(BUILD)/4_place.odb
	( cd $(BUILD) && $(OPENROAD) -no_init -exit $(abspath flow/scripts/congestion.tcl) ) > $(BUILD)/logs/4_congestion.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/4_congestion.log; exit 1; }
	@grep -E "GRT-0096|GRT-0103|Total|^M[2-7] " $(BUILD)/logs/4_congestion.log || true

congestion: $(BUILD)/reports/4_place_congestion.rpt

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_1_gplace.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_1_grt.odb
route: $(BUILD)/6_2_route.odb
eco-func: $(BUILD)/6_3_eco_func.odb
eco: $(BUILD)/7_final.odb
final: $(BUILD)/7_final.gds

# CI
# Runs through global placement and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
# Each mode's constraints are checked in a session of their own.
SDC_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|no valid objects)

ci-place: $(BUILD)/4_1_gplace.odb
	@for sdc in $(abspath $(SDC_FUNC) $(SDC_SHIFT)); do \
	  mode=$$(basename $$sdc .sdc); log=$(BUILD)/logs/ci_$$mode.log; \
	  ( cd $(BUILD) && FRE_SDC=$$sdc $(OPENROAD) -no_init -exit $(abspath flow/scripts/ci_checks.tcl) ) > $$log 2>&1 \
	    || { grep -E "^ci|ERROR" $$log; exit 1; }; \
	  if grep -E "$(SDC_UNMATCHED)" $$log; then echo "ci: FAIL constraints of $$mode match nothing"; exit 1; fi; \
	  grep -E "^ci" $$log; \
	done

# SIGN-OFF
# The installed signoff command judges the layout; the own checks cover what it does not measure.
ci:
	tclsh scripts/ci.tcl

# The own checks run whatever the verdict; the target fails if either fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/7_final.gds $(BUILD)/1_synth.v
	signoff run signoff/fre.toml -j $(THREADS) $(SIGNOFF_ARGS); verdict=$$?; \
	  $(MAKE) -k checks; checks=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0

include scripts/checks.mk

clean-flow:
	rm -rf $(BUILD)
