# Flow settings of kenitra_bpc, by stage

# Kit
KIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LEF   := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
TECH_LEF      := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
SLOW_LIB      := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB      := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS        := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
MACRO_LEFS    := $(foreach m,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lef/$(m).lef)
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
KIT_VARS      := TECH_LEF STDCELL_LEF SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS

# Cells kept out of mapping and repair
DONT_USE      := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp \
                 sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8
TIE_HI        := sg13g2_tiehi L_HI
TIE_LO        := sg13g2_tielo L_LO

# Synthesis
# Booth multipliers and the Han-Carlson carry tree took the placed setup
# slack from -4.2 to -2.1 ns against the default mapping of adders and products.
# The generic ABC pass inside synth (-noabc leaves it out) rebuilt the carry
# trees for area before the Liberty mapping: a 48-bit accumulator went from 16
# gates (2.8 ns at slow) to 48, and the mapper could only bring it back to 34.
CLOCK_PERIOD_PS := 8333
SYNTH_ARGS    := -booth -noabc -extra-map +/choices/han-carlson.v
SYNTH_VARS    := CLOCK_PERIOD_PS SYNTH_ARGS DONT_USE TIE_HI TIE_LO

# Floorplan
# The logic area sizes the outline. The plan estimated 0.95 mm2 after the tree
# and repair; the first routed database of the frozen RTL measured 1.651 mm2
# of cells (with 1.042 mm2 of macros), so at 53% the core is 5.08 mm2.
LOGIC_AREA_UM2    := 1651000
UTILIZATION       := 0.53
ASPECT_RATIO      := 1.5
CORE_MARGIN       := 15.12
# Ramp tables by row, west to east, with a gap (-) for the pins of that edge
RAMP_NORTH        := 4 - 0 1
RAMP_SOUTH        := 5 - 2 3
ENGINE_REGION_FILL := 0.5
RAMP_SPACING      := 10.08
# The history row sits below the core's middle, and its two macros stand
# apart, because the west-east traffic passes between the row and the lowest
# ramp tables and the south-north traffic between the two macros. At 227 um
# and 60 um those strips overflowed in the first global route after the tree.
HISTORY_GAP       := 140
HISTORY_DROP      := 125
SINE_EAST_GAP     := 110
SINE_GAP          := 12
MACRO_HALO        := 10
ROUTING_TILE      := 7.2
FLOORPLAN_VARS    := LOGIC_AREA_UM2 UTILIZATION ASPECT_RATIO CORE_MARGIN RAMP_NORTH RAMP_SOUTH ENGINE_REGION_FILL RAMP_SPACING \
                     HISTORY_GAP HISTORY_DROP SINE_EAST_GAP SINE_GAP MACRO_HALO ROUTING_TILE DONT_USE TIE_HI TIE_LO

# Power grid
# With straps of 2.2 um the static drop at virus power was 2.7%, and 18 mV of
# it lay within 20 um of a tap: each strap crossing held a single TopVia2 and
# the five taps fed the core through single straps. Wider straps give each
# crossing a 3 x 3 array. The stacks down to the rails keep at most
# TOP1_STACK_COLUMNS cuts across, so they block no more routing tracks than before.
RAIL_WIDTH        := 0.44
TOP1_WIDTH        := 6.0
TOP1_PITCH        := 75.6
TOP1_STACK_COLUMNS := 5
TOP2_WIDTH        := 8.0
TOP2_PITCH        := 75.6
MACRO_STRAP_WIDTH := 1.8
MACRO_STRAP_PITCH := 24
TAP_WIDTH         := 6
PDN_VARS          := RAIL_WIDTH TOP1_WIDTH TOP1_PITCH TOP1_STACK_COLUMNS TOP2_WIDTH TOP2_PITCH MACRO_STRAP_WIDTH \
                     MACRO_STRAP_PITCH TAP_WIDTH

# Placement
PLACE_DENSITY     := 0.62
SETUP_MARGIN      := 0.0
# Each driven SRAM pin gets a buffer of its own beside the macro edge
MACRO_INPUT_BUFFER     := sg13g2_buf_2
MACRO_OUTPUT_BUFFER    := sg13g2_buf_4
MACRO_BUFFER_CLEARANCE := 12
PLACE_VARS        := PLACE_DENSITY SETUP_MARGIN DONT_USE MACRO_INPUT_BUFFER MACRO_OUTPUT_BUFFER MACRO_BUFFER_CLEARANCE

# Global route
ROUTE_LAYERS      := Metal2-Metal5
LAYER_ADJUSTMENT  := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
GRT_VARS          := ROUTE_LAYERS LAYER_ADJUSTMENT

export KIT_LIBS STDCELL_LEF TECH_LEF SLOW_LIB FAST_LIB MACROS MACRO_LEFS MACRO_SLOW_LIBS MACRO_FAST_LIBS
export DONT_USE TIE_HI TIE_LO
export $(SYNTH_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(PLACE_VARS) $(GRT_VARS)
