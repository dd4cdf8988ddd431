# Back end of both levels: clock tree, routing, finishing, and the partition's views

# Repair after the tree times the slow and the fast corner together. Views take one corner a
# session, because with several loaded every view gets the slow clock-to-output.
BACKEND_CORNERS = slow fast
VIEW_CORNERS = slow fast typical
LANE_VIEWS = $(LANE)/views

.PHONY: lane-cts lane-route lane-eco lane-final lane-views pcs-cts pcs-route pcs-eco pcs-eco2 pcs-eco3 pcs-eco4 pcs-eco5 pcs-restored pcs-final

# clock trees, then setup and hold repair

lane-cts: lane-place
	$(STAGE) $(LANE)/4_cts.hash $(LANE)/4_cts.odb -- $(LANE)/3_place.odb \
	  flow/scripts/cts.tcl flow/scripts/clone_clock_gates.tcl flow/unimak_lane/config.mk $(LANE_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_lane,flow/scripts/cts.tcl,4_cts) FLOW_CORNERS='$(BACKEND_CORNERS)'

# global route and repair (5_1_grt.odb on the way), fill, detailed route

lane-route: lane-cts
	$(STAGE) $(LANE)/5_route.hash $(LANE)/5_route.odb -- $(LANE)/4_cts.odb \
	  flow/scripts/route.tcl flow/scripts/detail_route.tcl flow/scripts/route_repair.tcl flow/unimak_lane/config.mk $(LANE_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_lane,flow/scripts/route.tcl,5_route) FLOW_CORNERS='$(BACKEND_CORNERS)'

# The ECO repairs slew and hold of the routed database on extracted wires and routes only the
# nets that it changed. Its settings are the hold margin in ps, the slew margin in percent and
# the most nets that it may reroute.
ECO_SETTINGS = ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=5 ECO_REROUTE_LIMIT=100 ECO_REPEATER=BUFx6f_ASAP7_75t_R

lane-eco: lane-route
	$(STAGE) $(LANE)/5_eco.hash $(LANE)/5_eco.odb -- $(LANE)/5_route.odb \
	  flow/scripts/eco.tcl flow/unimak_lane/config.mk $(LANE_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_lane,flow/scripts/eco.tcl,5_eco) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  $(ECO_SETTINGS)

# final database, DEF, netlist, parasitics and reports, then the GDS

lane-final: lane-eco
	$(STAGE) $(LANE)/6_final.hash $(LANE)/6_final.odb -- $(LANE)/5_eco.odb \
	  flow/scripts/finish.tcl flow/unimak_lane/config.mk $(LANE_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_lane,flow/scripts/finish.tcl,6_final) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  FINAL_INPUT=5_eco.odb
	$(STAGE) $(LANE)/6_gds.hash $(LANE)/6_final.gds -- $(LANE)/6_final.def flow/unimak_lane/config.mk -- \
	  $(call orfs,unimak_lane) RESULTS_DIR=$(abspath $(LANE)) do-gds

# abstracts of the routed partition for the top

lane-views: lane-final
	$(STAGE) $(LANE)/views.hash $(LANE_VIEWS)/unimak_lane_typical.lib -- $(LANE)/6_final.odb \
	  $(LANE)/6_final.spef $(LANE)/6_final.gds flow/scripts/views.tcl $(LANE_SDC) $(STAGE_TCL) -- \
	  $(MAKE) --no-print-directory views-unimak_lane

views-unimak_lane:
	mkdir -p $(LANE_VIEWS)
	rm -f $(LANE_VIEWS)/*.lib
	$(foreach corner,$(VIEW_CORNERS),$(call openroad_stage,unimak_lane,flow/scripts/views.tcl,7_views_$(corner)) FLOW_CORNERS=$(corner) &&) true
	cp $(LANE)/6_final.gds $(LANE_VIEWS)/unimak_lane.gds

# The top's back end, on the routed partition's views

pcs-cts: pcs-place
	$(STAGE) $(PCS)/4_cts.hash $(PCS)/4_cts.odb -- $(PCS)/3_place.odb $(PCS_VIEW_FILES) \
	  flow/scripts/cts.tcl flow/scripts/clone_clock_gates.tcl flow/unimak_pcs/clock_trunk.tcl flow/unimak_pcs/config.mk \
	  $(PCS_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/cts.tcl,4_cts) FLOW_CORNERS='$(BACKEND_CORNERS)'

pcs-route: pcs-cts
	$(STAGE) $(PCS)/5_route.hash $(PCS)/5_route.odb -- $(PCS)/4_cts.odb $(PCS_VIEW_FILES) \
	  flow/scripts/route.tcl flow/scripts/detail_route.tcl flow/scripts/route_repair.tcl flow/unimak_pcs/route_layers.tcl flow/unimak_pcs/config.mk $(PCS_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/route.tcl,5_route) FLOW_CORNERS='$(BACKEND_CORNERS)'

# The top's ECO runs in five rounds, each on the extraction of the one before. The ECO routes
# under the route stage's own obstructions, so it comes before the restore. The partition's views
# of run lane_002 read hold on its outputs up to 9.4 ps better than flat timing, so paths that a
# partition launches keep a wider margin. The first round balances the clock trunk's taps on the
# extraction and repairs slew only: the port budgets count from the register nearest the mean
# clock arrival, which the constraints pick when a round reads them, and in run pcs_019 a hold
# repair made before the balance put a 122 ps delay cell on pkt_ready that its setup then missed
# by 13.3 ps. The second round repairs setup and hold on the balanced tree, and the third round
# again on the second's extraction, and gives repeaters to the long wires that the second
# round's buffers made. The second round repairs by sizing only: with buffering, run pcs_033's
# second round stopped in its setup repair on a routed net whose global route reached 1 of its
# 17 pins (RSZ-0074, net13132), at -18.2 ps after 13 resizes and 2 pin swaps from -68.2 ps.
# The third round sizes only as well: with buffering, its setup repair crashed in the resizer's
# buffer removal (stitchTrees, signal 11) on run pcs_033's second round.
# The nets that a round edits are timed as bare pins, so the third round keeps 40 ps: in run pcs_029 the second round's repair ended at +5 ps on its own timing and its
# extraction read -30.2 ps (u_output.head_ptr to pkt_data, through a select tree whose last
# buffers had 186 and 223 ps of slew), where sizing alone changed two cells.
PCS_ECO = $(filter-out ECO_REROUTE_LIMIT=%,$(ECO_SETTINGS)) ECO_REROUTE_LIMIT=3000 ECO_PARTITION_HOLD_MARGIN=15
PCS_ECO_INPUTS = $(PCS_VIEW_FILES) flow/scripts/eco.tcl flow/unimak_pcs/route_layers.tcl \
  flow/unimak_pcs/eco_constraints.tcl flow/unimak_pcs/config.mk $(PCS_SDC) $(STAGE_TCL)

pcs-eco: pcs-route
	$(STAGE) $(PCS)/5_eco.hash $(PCS)/5_eco.odb -- $(PCS)/5_route.odb $(PCS_ECO_INPUTS) \
	  flow/unimak_pcs/trunk_balance.tcl -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/eco.tcl,5_eco) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  $(PCS_ECO) ECO_HOLD=0

pcs-eco2: pcs-eco
	$(STAGE) $(PCS)/5_eco2.hash $(PCS)/5_eco2.odb -- $(PCS)/5_eco.odb $(PCS_ECO_INPUTS) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/eco.tcl,5_eco2) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  $(PCS_ECO) ECO_SETUP_MARGIN=5 ECO_SETUP_MOVES=sizing ECO_INPUT=5_eco.odb ECO_OUTPUT=5_eco2.odb \
	  ECO_TRUNK_BALANCE=0

pcs-eco3: pcs-eco2
	$(STAGE) $(PCS)/5_eco3.hash $(PCS)/5_eco3.odb -- $(PCS)/5_eco2.odb $(PCS_ECO_INPUTS) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/eco.tcl,5_eco3) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  $(PCS_ECO) ECO_SETUP_MARGIN=40 ECO_SETUP_MOVES=sizing ECO_INPUT=5_eco2.odb ECO_OUTPUT=5_eco3.odb \
	  ECO_TRUNK_BALANCE=0

# The third round's setup repair can leave a slew miss that its own design repair came too early
# to see (run pcs_031: place13065/A at 323.6 ps against 320 ps at SS), so a fourth round repairs
# slew and capacitance alone, with no setup or hold repair, on the third round's extraction.
pcs-eco4: pcs-eco3
	$(STAGE) $(PCS)/5_eco4.hash $(PCS)/5_eco4.odb -- $(PCS)/5_eco3.odb $(PCS_ECO_INPUTS) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/eco.tcl,5_eco4) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  $(PCS_ECO) ECO_HOLD=0 ECO_INPUT=5_eco3.odb ECO_OUTPUT=5_eco4.odb ECO_TRUNK_BALANCE=0

# Sign-off limits clock pin slew at the typical corner, and no round before repairs clock nets or
# times that corner. A leaf net that the router takes up to M7 can leave its far register over the
# limit. A fifth round, on the fourth round's extraction, sizes up the drivers of the clock pins
# over ECO_CLOCK_SLEW at TT, 6 ps inside the limit, and splits a buffer that sizing cannot bring
# there (clock_slew.tcl), and repairs slew and capacitance as the fourth does, with no setup or
# hold repair. It comes last, because every round's router also moves wires of nets that the
# round did not touch, clock nets among them.
PCS_CLOCK_SLEW_TARGET = 54
pcs-eco5: pcs-eco4
	$(STAGE) $(PCS)/5_eco5.hash $(PCS)/5_eco5.odb -- $(PCS)/5_eco4.odb $(PCS_ECO_INPUTS) \
	  flow/scripts/clock_slew.tcl flow/scripts/clock_slew_eco.tcl -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/eco.tcl,5_eco5) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  $(PCS_ECO) ECO_HOLD=0 ECO_INPUT=5_eco4.odb ECO_OUTPUT=5_eco5.odb ECO_TRUNK_BALANCE=0 \
	  ECO_CLOCK_SLEW=$(PCS_CLOCK_SLEW_TARGET)

# the partition's abstract with its M5 obstruction back, once routing is done
pcs-restored: pcs-eco5
	$(STAGE) $(PCS)/5_restored.hash $(PCS)/5_restored.odb -- $(PCS)/5_eco5.odb $(PCS_VIEW_FILES) \
	  flow/unimak_pcs/restore_abstract.tcl flow/unimak_pcs/config.mk $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/unimak_pcs/restore_abstract.tcl,5_restored) RESTORE_INPUT=5_eco5.odb

pcs-final: pcs-restored
	$(STAGE) $(PCS)/6_final.hash $(PCS)/6_final.odb -- $(PCS)/5_restored.odb $(PCS_VIEW_FILES) \
	  flow/scripts/finish.tcl flow/unimak_pcs/config.mk $(PCS_SDC) $(STAGE_TCL) -- \
	  $(call openroad_stage,unimak_pcs,flow/scripts/finish.tcl,6_final) FLOW_CORNERS='$(BACKEND_CORNERS)' \
	  FINAL_INPUT=5_restored.odb
	$(STAGE) $(PCS)/6_gds.hash $(PCS)/6_final.gds -- $(PCS)/6_final.def $(LANE_VIEWS)/unimak_lane.gds \
	  flow/unimak_pcs/config.mk -- \
	  $(call orfs,unimak_pcs) RESULTS_DIR=$(abspath $(PCS)) do-gds
