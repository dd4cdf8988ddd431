# Top level flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = unimak_pcs
export DESIGN_NICKNAME = unimak_pcs
export SDC_FILE = $(PROJECT_ROOT)/constraints/unimak_pcs_func.sdc

# synthesis
# The partitions are black boxes with the ports of their RTL. Their abstract comes in at the
# floorplan, so that the top can be synthesized while they are placed.
export VERILOG_FILES = $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
export SYNTH_BLACKBOXES = unimak_lane
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# The routed partition's abstract and timing views. Views of the placed partition give its
# clock pins the load of every register, which the top's tree then drives.
LANE_ABSTRACT = $(PROJECT_ROOT)/build/unimak_lane/views
export BLOCK_LEFS = $(LANE_ABSTRACT)/unimak_lane.lef
SLOW_LIB_FILES += $(LANE_ABSTRACT)/unimak_lane_slow.lib
FAST_LIB_FILES += $(LANE_ABSTRACT)/unimak_lane_fast.lib
TYPICAL_LIB_FILES += $(LANE_ABSTRACT)/unimak_lane_typical.lib

# floorplan keep-outs in um
export PARTITION_HALO_NORTH = 1.08
# The tracks arrangement keeps two rows in the strip for the lane port buffers (run
# pcs_020 used 12.5% of its four) and a two-row north keep-out over the partitions, whose M5
# pins the band reaches from above: the band gains 1.08 um of rows.
ifeq ($(TOP_PLAN),tracks)
export SOUTH_STRIP = 1.62
export PARTITION_HALO_NORTH = 0.54
endif
export PARTITION_HALO_SOUTH = 0.54
export SRAM_HALO_SOUTH = 0.54
export SRAM_HALO_NORTH = 0.54
# the standing SRAMs' pin side, and the gap behind them that keeps the core margin at the
# die's ends
export SRAM_HALO_PINS = 1.2
export SRAM_BACK_GAP = 0.576

# routing, the partitions' own layers ending at M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PARTITION_TOP_LAYER = M5
# routing reserve of M6 over the partitions (flow/unimak_pcs/route_layers.tcl), against the
# platform's 0.25
export PARTITION_M6_ADJUSTMENT = 0.10
# Outline and band arrangement (the specification's floorplan section):
#   released  the band grown north until the top region starts 45% full (5.71:1)
#   6to1      the 6:1 outline at 52%, the lane ports at one offset in their segments
#   balanced  6to1, with the queues placed by script in the teeth beside the centre
#   tracks    6to1, with more rows in the band: a two-row strip and north keep-out
# The default is the released outline, which grows the band north and closes timing (run
# pcs_020). The 6:1 outline routes once the route stage's global router has enough iterations
# (run pcs_021), but its routed top misses setup by over 100 ps after the ECO (run pcs_028).
TOP_PLAN ?= released
export TOP_PLAN
ifeq ($(TOP_PLAN),released)
export BAND_UTILIZATION = 0.45
endif

# clock tree: core_clk runs on a scripted binary trunk to one tap per pitch segment
# (clock_trunk.tcl), and its clock gates are split at the segment boundaries
export CLOCK_TRUNK = core_clk

# Setup repair at global route keeps 40 ps: extraction took 31 ps from the estimate (run pcs_008).
export ROUTE_SETUP_MARGIN = 40
# Repair at global route keeps 20% of slew and capacitance: extraction put 30 data pins over the
# 320 ps limit that the estimate had passed (run pcs_008).
export ROUTE_SLEW_MARGIN = 20

# placement
# The band's rows start about 58% full once the south strip holds only the lane port buffers.
# A target just above that fill spreads the cells evenly along the band, where a higher one
# packs the centre and leaves the ends empty. At 0.55 the placer had spilled 750 cells into
# the strip.
export PLACE_DENSITY = 0.62
export PLACE_REPAIR_TIMING = 1
# Chains are stitched after the timing-driven placement, on the flops where they end up. Formed
# on the wirelength placement, they held the control-symbol queue at the die's west end
# (run pcs_011); formed on the module plan, the placer pulled them apart (run pcs_012).
export STITCH_AFTER_PLACEMENT = 1
# flop density of the centre's planned area in the band
export PLAN_DENSITY = 0.6
export PLACE_REPAIR_ITERATIONS = 1000

# M7 straps of the power grid, a VSS and VDD pair each pitch, which reach the outline. The
# signal pins stay on M5, and the core clock pin on M7 keeps clear of them.
export TOP_M7_STRAP_WIDTH = 0.288
export TOP_M7_STRAP_SPACING = 0.096
export TOP_M7_STRAP_PITCH = 11.52
export TOP_M7_STRAP_OFFSET = 5.76

# GDS: the partitions' layout is merged in; the SRAM models have none
export ADDITIONAL_GDS = $(LANE_ABSTRACT)/unimak_lane.gds
export GDS_ALLOW_EMPTY = fake.*
