#==============================================================================
# config.mk  flow settings for psync
#==============================================================================

PSYNC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PSYNC_BUILD ?= $(PSYNC_ROOT)/build/flow
FLOW_DIR    := $(PSYNC_ROOT)/flow

export DESIGN_NAME     = psync
export DESIGN_NICKNAME = psync
export PLATFORM        = ihp-sg13g2

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PSYNC_BUILD)/synth/psync.v
export SDC_FILE            = $(PSYNC_ROOT)/constraints/psync_flow.sdc

#------------------------------------------------------------------------------
# Libraries and corners
#------------------------------------------------------------------------------

SRAM_512  = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_1024 = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAMS     = $(SRAM_512) $(SRAM_1024)

# The SRAM views state the read data load limit as 6.4e-14 in a library of
# 1 pF units, which the timer reads as zero. The flow reads copies that give
# the kit's own 0.064 pF, written by the Makefile into the build folder.
SRAM_VIEWS = $(PSYNC_BUILD)/lib

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS      = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_fast_1p32V_m55C.lib)

export CORNERS = slow fast

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Outline from the synthesis at 16 offset lanes, 46% utilization, 1.25:1 wide
#   standard cells           641,656 um2   42,739 cells, 6,198 of them flops
#   scan flops               +89,933 um2   6,198 x (63.50 - 48.99) um2
#   SRAMs                  1,770,038 um2   3 x 784.48 x 191.34 + 5 x 784.48 x 336.46
#   core area              5,438,320 um2   sum / 0.46
#   width                  2,607.3 um      sqrt(1.25 x core area), to 5,432 sites of 0.48 um
#   height                 2,085.8 um      width / 1.25, to 552 rows of 3.78 um
#   core                   2,607.36 x 2,086.56 um, 46.0 %, 10.08 um (x) and 11.34 um (y)
#                          from the die edge, on the site and track grids
export DIE_AREA  = 0 0 2627.52 2109.24
export CORE_AREA = 10.08 11.34 2617.44 2097.90

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl

# Scan flops replace plain ones before the power grid is built.
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl

# SRAMs and their 20 um keep-outs, then the pins, which find the SRAM rows.
export MACRO_PLACE_HALO     = 20 20
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl

# Every signal pin keeps its release 1.0 place. Given as the footprint
# script, the table also stops the placement stage from placing the pins
# again by the cells they reach.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_release.tcl

export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# At 0.55 channel A logic spread below row 2 and global routing overflowed
# in the gaps beside the pair banks; 0.65 keeps it in the channel.
export PLACE_DENSITY         = 0.65

# Chains are stitched by location once the cells have their first places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl

# Fill cells alone: decap cells placed this late break rule M1.b.
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

#------------------------------------------------------------------------------
# Later stages
#------------------------------------------------------------------------------

# Kept apart so that a change to them does not place the design again.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
