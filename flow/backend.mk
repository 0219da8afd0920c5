# Flow settings of kenitra_bpc after placement, by stage

# Kit views for the final files and the hand-off views
TYP_LIB          := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS   := $(foreach m,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
GDS_FILES        := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $(foreach m,$(MACROS),$(KIT_LIBS)/sg13g2_sram/gds/$(m).gds)
LAYER_MAP        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
RCX_RULES        := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# Sign-off's slow corner takes maximum and its fast corner minimum RC: the
# rules' nominal extraction with capacitance 12% up or down and resistance
# as extracted (its parasitics files differ from the nominal one only in
# their capacitance unit). The ECO repairs on the same.
CAP_MAX          := 1.12
CAP_MIN          := 0.88

# Legalization
# Repair buffers can land over a macro, and the ramp tables are 785 um wide,
# so the placer may search further than its default of 240 um across.
PLACE_DISPLACEMENT := 800 400

# Clock structure
CLOCK_TRUNK_SPACING    := 300
CLOCK_MACRO_GROUP_SPAN := 800
CLOCK_ROOT_GATE_SIZE   := 256
CLOCK_ROW_GATES        := u_gate_ramp.u_cell
CLOCK_VARS             := CLOCK_TRUNK_SPACING CLOCK_MACRO_GROUP_SPAN CLOCK_ROOT_GATE_SIZE CLOCK_ROW_GATES MACRO_HALO \
                          PLACE_DISPLACEMENT

# Clock trees
# Leaf clusters up to 80 um across. At 60 um the 470 sinks of the free
# registers' tree made 109 to 114 clusters, either side of the 112 at which
# the builder adds a fifth level of 32 buffers that run while the core idles;
# at 80 um they make 92.
CTS_CLUSTER_SIZE        := 8
CTS_CLUSTER_DIAMETER    := 80
CTS_BUFFER_DISTANCE     := 200
MACRO_SKEW_RESERVE      := 0.15
CTS_ROOT_BUFFER         := sg13g2_buf_8
CTS_TREE_BUFFERS        := sg13g2_buf_4 sg13g2_buf_8
CTS_LEAF_BUFFER         := sg13g2_buf_4
CLOCK_LEAF_WINDOW       := 0.35
CLOCK_WIRE_LIMIT        := 500
CLOCK_GATE_REACH        := 100
CTS_VARS                := CLOCK_WIRE_LIMIT CLOCK_GATE_REACH CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE PLACE_DISPLACEMENT \
                           MACRO_SKEW_RESERVE CTS_ROOT_BUFFER CTS_TREE_BUFFERS CTS_LEAF_BUFFER CLOCK_LEAF_WINDOW

# Timing repair
# Wires are buffered every 400 um and slews held 20% inside their limits:
# the placement estimate misses the detours into the ramp-table channels,
# where routed wires from unbuffered drivers reached several nanoseconds.
HOLD_MARGIN      := 0.04
MAX_WIRE_LENGTH  := 400
SLEW_MARGIN      := 20
# Sign-off's slow corner found 700 fF on two repair buffers limited to 600 fF.
CAP_MARGIN       := 20
REPAIR_VARS      := SETUP_MARGIN HOLD_MARGIN PLACE_DISPLACEMENT MAX_WIRE_LENGTH SLEW_MARGIN CAP_MARGIN
# On the global route, setup repair takes the worst quarter of the failing
# endpoints: with all of them it took 27 minutes, 24 of them for TNS alone.
GROUTE_REPAIR_TNS := 25
GROUTE_WIRE_LENGTH := 1500

# Clock ECO on the routed tree
# Clock-pin slew is held to 150 ps at typical; the slow corner's slew is
# about 1.4 times the typical one, so 180 ps there leaves some room. Port
# registers may sit 500 ps from the mean arrival. Leaves earlier than 300 ps
# are delayed, and registers later than that move to a leaf within 400 um.
CLOCK_SLEW_LIMIT := 0.18
PORT_SKEW_TARGET := 0.3
PORT_MOVE_DISTANCE := 400
# Rerouting the repaired nets costs some of what the ECO's repair gains: the
# third pass's ECO estimated -0.216 ns after its repair and read -0.630 ns
# once rerouted and extracted.
ECO_SETUP_MARGIN := 0.3
# The scan-input hold that sign-off read worse than the ECO came from clock
# nets the ECO read without their wires (run record Fifth closure round),
# not from its two-corner session. The margin was kept as it was.
ECO_HOLD_MARGIN  := 0.08
HOLD_DRIVE_REACH := 40
# A port register later than this after both timing rounds loses the
# port-skew buffers on its clock path.
PORT_SKEW_LATE   := 0.45
ECO_VARS         := CLOCK_SLEW_LIMIT PORT_SKEW_TARGET PORT_MOVE_DISTANCE ECO_SETUP_MARGIN ECO_HOLD_MARGIN CAP_MAX CAP_MIN

# Routing
ANTENNA_MARGIN   := 10
ROUTE_ITERATIONS := 64
# Detailed routing, the longest stage, takes 12 of the 15 cores; its result
# repeats only at the same thread count.
ROUTE_THREADS    := 12
ROUTE_VARS       := ROUTE_LAYERS LAYER_ADJUSTMENT ANTENNA_MARGIN ROUTE_ITERATIONS

# Sign-off pictures
IR_SUPPLY        := 1.2
IR_LIMIT         := 1.6
IR_MAP           := after

export TYP_LIB MACRO_TYP_LIBS GDS_FILES LAYER_MAP RCX_RULES PLACE_DISPLACEMENT ROUTE_THREADS
export $(CLOCK_VARS) $(CTS_VARS) $(REPAIR_VARS) $(ROUTE_VARS) $(ECO_VARS) GROUTE_REPAIR_TNS GROUTE_WIRE_LENGTH HOLD_DRIVE_REACH PORT_SKEW_LATE
