# Lane partition flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = unimak_lane
export DESIGN_NICKNAME = unimak_lane
export SDC_FILE = $(PROJECT_ROOT)/constraints/unimak_lane_func.sdc

# synthesis
export VERILOG_FILES = $(RTL_COMMON) $(RTL_LANE)

# Kept module boundaries cost an inverter behind each QN flop (8,945 cells against 7,187
# flat), so the lane is synthesized flat. Its flops keep their hierarchical names.
export SYNTH_HIERARCHICAL = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.70
export PLACE_REPAIR_TIMING = 1
export PLACE_REPAIR_ITERATIONS = 1000

# M5 straps of the power grid, a VSS and VDD pair each pitch. The floorplan keeps the pins clear
# of them, since the straps reach the outline.
export LANE_STRAP_WIDTH = 0.12
export LANE_STRAP_SPACING = 0.072
export LANE_STRAP_PITCH = 2.88
export LANE_STRAP_OFFSET = 1.44
