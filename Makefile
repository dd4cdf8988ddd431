# Unimak-PCS build

include flow/common.mk

# Threads come from the environment, so that they take no part in the stage hashes.
export NUM_CORES ?= 8
BUILD = build
# The top's outline and band arrangement (flow/unimak_pcs/config.mk). It is part of every top
# stage's command, so a stage is redone when it changes.
TOP_PLAN ?= released
STAGE = flow/stage.sh

LANE = $(BUILD)/unimak_lane
PCS = $(BUILD)/unimak_pcs
LANE_ABSTRACT = $(LANE)/abstract/unimak_lane.lef $(LANE)/abstract/unimak_lane_slow.lib
# The top is built on the routed partition's views
PCS_VIEW_FILES = $(foreach corner,slow fast typical,$(LANE)/views/unimak_lane_$(corner).lib) \
  $(LANE)/views/unimak_lane.lef
LANE_SDC = $(wildcard constraints/unimak_lane_*.sdc) constraints/unimak_scan_ports.tcl
PCS_SDC = $(wildcard constraints/unimak_pcs_*.sdc) constraints/unimak_scan_ports.tcl

# ORFS for one level, with its outputs under build/LEVEL
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  LOG_DIR=$(abspath $(BUILD)/$(1)/logs) \
  REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
  LEVEL_DIR=$(abspath $(BUILD)/$(1)) $(if $(filter unimak_pcs,$(1)),TOP_PLAN=$(TOP_PLAN))

# one OpenROAD stage: level, script, log name
openroad_stage = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3)

STAGE_TCL = flow/scripts/stage_common.tcl flow/common.mk

.PHONY: all lane pcs lane-synth lane-floorplan lane-place lane-abstract \
  pcs-synth pcs-floorplan pcs-place pcs-groute clean-lane clean-pcs

all: lane pcs

lane: lane-place lane-abstract
pcs: pcs-place

# synthesis

RTL_LANE_ALL = $(RTL_COMMON) $(RTL_LANE)
RTL_PCS_ALL = $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)

lane-synth:
	@mkdir -p $(LANE)
	$(STAGE) $(LANE)/1_synth.hash $(LANE)/1_synth.v -- $(RTL_LANE_ALL) \
	  $(LANE_SDC) flow/common.mk flow/unimak_lane/config.mk -- \
	  $(MAKE) --no-print-directory synth-unimak_lane

pcs-synth:
	@mkdir -p $(PCS)
	$(STAGE) $(PCS)/1_synth.hash $(PCS)/1_synth.v -- $(RTL_PCS_ALL) \
	  $(PCS_SDC) flow/common.mk flow/unimak_pcs/config.mk -- \
	  $(MAKE) --no-print-directory synth-unimak_pcs

# Pattern targets stay out of .PHONY, which would skip them.
synth-%:
	rm -rf $(BUILD)/$*/orfs/results
	$(call orfs,$*) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $(BUILD)/$*/1_synth.v
	cp $(BUILD)/$*/reports/synth_stat.txt $(BUILD)/$*/synth_stat.txt
	@grep -E "Chip area|sequential" $(BUILD)/$*/synth_stat.txt

# floorplan: outline and pins, scan flop swap, taps and power grid

lane-floorplan: lane-synth
	$(STAGE) $(LANE)/2_1_floorplan.hash $(LANE)/2_1_floorplan.odb -- $(LANE)/1_synth.v \
	  flow/unimak_lane/floorplan.tcl flow/unimak_lane/config.mk $(LANE_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_lane,flow/unimak_lane/floorplan.tcl,2_1_floorplan)
	$(STAGE) $(LANE)/2_2_scan_swap.hash $(LANE)/2_2_scan_swap.odb -- $(LANE)/2_1_floorplan.odb \
	  flow/scripts/scan_swap.tcl flow/unimak_lane/config.mk $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_lane,flow/scripts/scan_swap.tcl,2_2_scan_swap)
	$(STAGE) $(LANE)/2_floorplan.hash $(LANE)/2_floorplan.odb -- $(LANE)/2_2_scan_swap.odb \
	  flow/scripts/power.tcl flow/unimak_lane/pdn.tcl flow/unimak_lane/config.mk $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_lane,flow/scripts/power.tcl,2_3_power)

pcs-floorplan: pcs-synth lane-views
	$(STAGE) $(PCS)/2_1_floorplan.hash $(PCS)/2_1_floorplan.odb -- $(PCS)/1_synth.v $(PCS_VIEW_FILES) \
	  flow/unimak_pcs/floorplan.tcl flow/unimak_pcs/config.mk $(PCS_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/unimak_pcs/floorplan.tcl,2_1_floorplan)
	$(STAGE) $(PCS)/2_2_scan_swap.hash $(PCS)/2_2_scan_swap.odb -- $(PCS)/2_1_floorplan.odb \
	  flow/scripts/scan_swap.tcl flow/unimak_pcs/config.mk $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/scan_swap.tcl,2_2_scan_swap)
	$(STAGE) $(PCS)/2_floorplan.hash $(PCS)/2_floorplan.odb -- $(PCS)/2_2_scan_swap.odb \
	  flow/scripts/power.tcl flow/unimak_pcs/pdn.tcl flow/unimak_pcs/config.mk $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/power.tcl,2_3_power)

# placement: scan stitching, global placement, repair, detailed placement

define place_stages
$(STAGE) $(2)/3_1_scan_stitch.hash $(2)/3_1_scan_stitch.odb -- $(2)/2_floorplan.odb \
  flow/scripts/scan_stitch.tcl flow/scripts/scan_chains.tcl flow/$(1)/config.mk $(3) $(STAGE_TCL) -- \
  $(call openroad_stage,$(1),flow/scripts/scan_stitch.tcl,3_1_scan_stitch)
$(STAGE) $(2)/3_2_global_place.hash $(2)/3_2_global_place.odb -- $(2)/3_1_scan_stitch.odb \
  flow/scripts/global_place.tcl flow/scripts/scan_chains.tcl $(wildcard flow/$(1)/place_hints.tcl flow/$(1)/module_plan.tcl flow/$(1)/balanced_plan.tcl flow/$(1)/place_after.tcl) flow/$(1)/config.mk $(3) $(STAGE_TCL) -- \
  $(call openroad_stage,$(1),flow/scripts/global_place.tcl,3_2_global_place)
$(STAGE) $(2)/3_3_resize.hash $(2)/3_3_resize.odb -- $(2)/3_2_global_place.odb \
  flow/scripts/resize.tcl flow/$(1)/config.mk $(3) $(STAGE_TCL) -- \
  $(call openroad_stage,$(1),flow/scripts/resize.tcl,3_3_resize)
$(STAGE) $(2)/3_place.hash $(2)/3_place.odb -- $(2)/3_3_resize.odb \
  flow/scripts/detail_place.tcl flow/$(1)/config.mk $(3) $(STAGE_TCL) -- \
  $(call openroad_stage,$(1),flow/scripts/detail_place.tcl,3_4_detail_place)
$(STAGE) $(2)/3_place_report.hash $(2)/reports/3_place_timing.rpt -- $(2)/3_place.odb \
  flow/scripts/place_report.tcl $(3) $(STAGE_TCL) -- \
  $(call openroad_stage,$(1),flow/scripts/place_report.tcl,3_5_place_report)
endef

lane-place: lane-floorplan
	$(call place_stages,unimak_lane,$(LANE),$(LANE_SDC))

pcs-place: pcs-floorplan
	$(call place_stages,unimak_pcs,$(PCS),$(PCS_SDC) $(PCS_VIEW_FILES))

# global route of the placed top, kept to read its congestion cut by cut

pcs-groute: pcs-place
	$(STAGE) $(PCS)/5_1_grt.hash $(PCS)/5_1_grt.odb -- $(PCS)/3_place.odb $(PCS_VIEW_FILES) \
	  flow/unimak_pcs/global_route.tcl flow/unimak_pcs/cut_table.tcl flow/unimak_pcs/route_layers.tcl flow/unimak_pcs/config.mk $(PCS_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/unimak_pcs/global_route.tcl,5_1_global_route)

# early abstract of the placed partition for the top

lane-abstract: lane-place
	$(STAGE) $(LANE)/abstract.hash $(LANE)/abstract/unimak_lane.lef -- $(LANE)/3_place.odb \
	  flow/scripts/abstract.tcl $(LANE_SDC) $(STAGE_TCL) -- \
	  $(MAKE) --no-print-directory abstract-unimak_lane

abstract-unimak_lane:
	mkdir -p $(LANE)/abstract
	$(foreach corner,slow fast typical,$(call openroad_stage,unimak_lane,flow/scripts/abstract.tcl,4_abstract_$(corner)) FLOW_CORNERS=$(corner) &&) true

clean-lane:
	rm -rf $(LANE)

clean-pcs:
	rm -rf $(PCS)
include flow/backend.mk

# placement gate: constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies fail the flow
lane-place-checks: lane-place
	$(call orfs,unimak_lane) run RUN_SCRIPT=$(abspath flow/scripts/place_checks.tcl) \
	  RUN_LOG_NAME_STEM=3_place_checks CHECK_ODB=$(abspath $(LANE)/3_2_global_place.odb)

pcs-place-checks: pcs-place
	$(call orfs,unimak_pcs) run RUN_SCRIPT=$(abspath flow/scripts/place_checks.tcl) \
	  RUN_LOG_NAME_STEM=3_place_checks CHECK_ODB=$(abspath $(PCS)/3_2_global_place.odb)

# the test command
ci:
	tests/run_ci.sh

.PHONY: lane-place-checks pcs-place-checks ci

# the layout pictures in doc/images, from the routed databases
pictures:
	QT_QPA_PLATFORM=offscreen ODB=$(PCS)/6_final.odb OUTPUT=doc/images/unimak_pcs_routed.png WIDTH=1000 \
	  openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen ODB=$(LANE)/6_final.odb OUTPUT=doc/images/unimak_lane_routed.png WIDTH=320 \
	  openroad -no_init -exit scripts/layout_picture.tcl

# the congestion picture of the top's global route at placement (make pcs-groute)
congestion-picture:
	$(PYTHON_EXE) scripts/congestion_picture.py $(PCS)/reports/5_1_picture.txt doc/images/unimak_pcs_congestion.png

.PHONY: pictures congestion-picture

# router pin access of the SRAM in the floorplan's orientations (R90 fails: DR-14)
sram-pin-access:
	$(foreach orient,R0 MY,ORIENT=$(orient) openroad -no_init -exit scripts/sram_pin_access.tcl &&) true

.PHONY: sram-pin-access

# The hand-off and its tables read the routed build as it stands, which make signoff builds, so
# that BUILD can name a kept build of an earlier run. RUN names that run in what they write.
RUN ?= the final database $(shell cut -c1-12 $(PCS)/6_final.hash 2>/dev/null)
HANDOFF = $(BUILD)/handoff

# lane pin order against the SerDes pitch, from the final layout
lane-pins:
	ODB=$(PCS)/6_final.odb OUTPUT=doc/lane_pins.csv RUN="$(RUN)" \
	  openroad -no_init -threads 1 -exit scripts/lane_pin_table.tcl

# north-edge port budgets in the functional mode at SS and FF, timed flat
port-budgets:
	env $(FLAT) RUN="$(RUN)" OUTPUT=doc/port_budgets.rst REPORT_DIR=$(BUILD)/reports \
	  sta -no_init -threads 1 -exit scripts/port_budgets.tcl

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for both levels.
# A lane pin table that fails its check still goes into the pack, whose README.txt then gives
# the failures, and the target fails after packing.
handoff:
	$(STAGE) $(PCS)/views.hash $(PCS)/views/unimak_pcs_typical.lib -- $(PCS)/6_final.odb \
	  $(PCS)/6_final.spef $(PCS_VIEW_FILES) flow/scripts/views.tcl $(PCS_SDC) $(STAGE_TCL) -- \
	  $(MAKE) --no-print-directory views-unimak_pcs
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/unimak_pcs $(HANDOFF)/unimak_lane
	$(foreach level,unimak_lane unimak_pcs,$(foreach mode,func shift, \
	  $(call openroad_stage,$(level),flow/scripts/handoff_sdc.tcl,8_sdc_$(mode)) SDC_MODE=$(mode) \
	  SDC_OUTPUT=$(abspath $(HANDOFF))/$(level)/$(level)_$(mode).sdc LANE_ABSTRACT=$(abspath $(LANE_VIEWS)) &&)) true
	env LEVEL=pcs $(FLAT) REPORT_DIR=$(BUILD)/reports sta -no_init -threads 1 -exit scripts/gray_report.tcl
	status=0; ODB=$(PCS)/6_final.odb OUTPUT=$(HANDOFF)/lane_pins.csv RUN="$(RUN)" \
	  openroad -no_init -threads 1 -exit scripts/lane_pin_table.tcl > $(HANDOFF)/lane_pins.log 2>&1 || status=$$?; \
	  cat $(HANDOFF)/lane_pins.log; \
	  scripts/handoff_pack $(BUILD) "$(RUN)" $$status && \
	  { [ $$status -eq 0 ] || { echo "handoff: FAIL the lane pin table fails on this layout, and the pack says so"; exit 1; }; }

# timing views of the routed top, one corner a session as for the partition
views-unimak_pcs:
	mkdir -p $(PCS)/views
	rm -f $(PCS)/views/*.lib
	$(foreach corner,$(VIEW_CORNERS),$(call openroad_stage,unimak_pcs,flow/scripts/views.tcl,7_views_$(corner)) \
	  FLOW_CORNERS=$(corner) LANE_ABSTRACT=$(abspath $(LANE_VIEWS)) &&) true

# every level to GDS, then the sign-off command and the project's own scripts on both levels.
# The project's steps run beside the sign-off runs, and every step runs even when another one
# fails. The top's run comes after the partition's, whose verdict on the same GDS its levels
# check reads.
SIGNOFF_OUT = $(BUILD)/signoff
FLAT = NETLISTS="$(PCS)/6_final.v $(LANE)/6_final.v" SPEF=$(PCS)/6_final.spef PARTITION_SPEF=$(LANE)/6_final.spef
signoff: lane-views pcs-final
	$(MAKE) --no-print-directory -j 3 -k signoff-lane signoff-pcs signoff-own

# The partition's run is the shorter one and takes half the threads.
signoff-lane:
	signoff run signoff/unimak_lane.toml --out $(SIGNOFF_OUT)/unimak_lane -j $$(( ($(NUM_CORES) + 1) / 2 )) --record

signoff-pcs: signoff-lane
	signoff run signoff/unimak_pcs.toml --out $(SIGNOFF_OUT)/unimak_pcs -j $(NUM_CORES) --record

signoff-own:
	@failed=0; \
	run() { echo "signoff: $$*"; "$$@" || { echo "signoff: FAILED: $$*"; failed=$$((failed + 1)); }; }; \
	run env LEVEL=lane ODB=$(LANE)/6_final.odb SETTINGS=flow/unimak_lane/config.mk \
	  openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl; \
	run env LEVEL=pcs ODB=$(PCS)/6_final.odb SETTINGS=flow/unimak_pcs/config.mk \
	  openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl; \
	run scripts/xprop_sim lane $(LANE)/6_final.v; \
	run scripts/xprop_sim pcs $(PCS)/6_final.v $(LANE)/6_final.v; \
	run scripts/scan_shift_sim lane $(LANE)/6_final.odb; \
	run scripts/scan_shift_sim pcs $(PCS)/6_final.odb $(LANE)/6_final.odb; \
	run env LEVEL=lane NETLISTS=$(LANE)/6_final.v SPEF=$(LANE)/6_final.spef sta -no_init -threads 1 -exit scripts/gray_report.tcl; \
	run env LEVEL=pcs $(FLAT) sta -no_init -threads 1 -exit scripts/gray_report.tcl; \
	run env -u CORNER $(FLAT) sta -no_init -threads 1 -exit scripts/flat_timing.tcl; \
	run env $(FLAT) REPORT_DIR=$(BUILD)/reports sta -no_init -threads 1 -exit scripts/port_budgets.tcl; \
	run env ODB=$(PCS)/6_final.odb OUTPUT=$(BUILD)/reports/lane_pins.csv \
	  openroad -no_init -threads 1 -exit scripts/lane_pin_table.tcl; \
	echo "signoff: $$failed of the project's own steps failed"; [ $$failed -eq 0 ]

.PHONY: lane-pins port-budgets handoff views-unimak_pcs signoff signoff-lane signoff-pcs signoff-own
