# Flow settings of both levels

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# platform and corner
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock adder map gives ripple full adders that miss the core clock at SS.
export ADDER_MAP_FILE =

# The platform's list plus DFFHQx4, which has no scan twin. ABC left free took 30% SLVT
# cells, so synthesis maps to RVT and placement repair may swap to SLVT.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# timing views of the flow stages
export FLOW_CORNERS = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# common RTL, package first
RTL_COMMON = $(PROJECT_ROOT)/rtl/common/unimak_pkg.sv \
  $(filter-out %/unimak_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)))
RTL_LANE = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
RTL_TOP = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

# floorplan derivation, used by both levels
export LANE_UTILIZATION = 0.58
export DIE_ASPECT = 6
export LANE_COUNT = 8
export PARTITION_MARGIN = 0.54
export SOUTH_STRIP = 2.16

export TOP_UTILIZATION = 0.52

# Each pitch segment holds a partition and one SRAM column. The space between two partitions
# above an SRAM is a plain channel, so the column is held to the channel limit.
export SRAM_COLUMN_MAX = 12.0

# The partition's width follows the pitch, and so the die, which holds the top's own cells too.
# The partition is built first, so it takes this budget for the top's standard cell area. It
# must cover the top's synthesized area (3,276.4 um2 at commit 4d9dd0a): the top's floorplan
# stops where it does not, since the levels would then derive different pitches.
export TOP_CELL_AREA_BUDGET = 3300
export SRAM_MASTER = fakeregfile_128x64
export SRAM_COUNT = 8

# scan
# The reset synchronizers' flops stay plain. Two reset asynchronously, which no ASAP7 scan
# flop can, and the two retiming flops behind them belong with them.
export SCAN_EXCLUDE = *reset*sync.*
export SCAN_CHAIN_LIMIT = 300
# Test mode stays held at 0: free, it would put every reset port's bypass on its max delay.
export FLOW_FREE_PORTS = scan_en
export CENTRE_PORT_HALF_WIDTH = 24
export SRAM_GAP = 1.152
