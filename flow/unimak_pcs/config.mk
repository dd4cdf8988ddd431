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

# partition abstract
LANE_ABSTRACT = $(PROJECT_ROOT)/build/unimak_lane/abstract
export BLOCK_LEFS = $(LANE_ABSTRACT)/unimak_lane.lef
SLOW_LIB_FILES += $(LANE_ABSTRACT)/unimak_lane_slow.lib
FAST_LIB_FILES += $(LANE_ABSTRACT)/unimak_lane_fast.lib
TYPICAL_LIB_FILES += $(LANE_ABSTRACT)/unimak_lane_typical.lib

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export PLACE_REPAIR_TIMING = 1
export PLACE_REPAIR_ITERATIONS = 1000
