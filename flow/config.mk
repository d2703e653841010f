# Flow settings for hawaiite_bgd, by stage

# Design and kit
FLOW_HOME            ?= /opt/orfs/flow
export DESIGN_NAME   := hawaiite_bgd
export PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR      := build/flow
export LIB_DIR       := $(FLOW_DIR)/lib
export FLOW_THREADS  := 8

export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS     := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_NAMES   := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export MACRO_LEFS    := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS    := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Liberty: LVT is the main flavour, so it is read first and gives the flops, clock gates and clock buffers.
# The kit ships most of it gzipped, and the run-time copies under LIB_DIR are plain text.
VT_TAGS              := L R SL
LIB_GROUPS           := AO_%VT_%C_nldm_211120 INVBUF_%VT_%C_nldm_220122 OA_%VT_%C_nldm_211120 \
                        SIMPLE_%VT_%C_nldm_211120 SEQ_%VT_%C_nldm_220123
lib_files             = $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS), \
                        $(LIB_DIR)/asap7sc7p5t_$(subst %C,$(1),$(subst %VT,$(vt)VT,$(group))).lib))
export SLOW_LIBS     := $(call lib_files,SS)
export FAST_LIBS     := $(call lib_files,FF)
export SLOW_SEQ_LIB  := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Constraints
export SDC_FUNC      := constraints/func.sdc
export SDC_SHIFT     := constraints/shift.sdc

# Synthesis
export SYNTH_PERIOD_PS := 941
export SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICG* DFFASRHQN* DHL* DLL*
export SYNTH_ADDER_MAP :=
export SYNTH_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export SYNTH_LCU_MAP   := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_VT_TAGS   := L R
export TIEHI_CELL      := TIEHIx1_ASAP7_75t_L
export TIELO_CELL      := TIELOx1_ASAP7_75t_L
export DRIVER_CELL     := BUFx2_ASAP7_75t_L

# Floorplan
export DIE_WIDTH       := 280.0
export DIE_HEIGHT      := 187.0
export CORE_MARGIN     := 1.08
export PLACE_SITE      := asap7sc7p5t
export CARRIER_STRIP   := 32.0
export PAIR_CHANNEL    := 20.0
export BANK_PATTERN    := *bank*
export STATIC_PATTERN  := *static*
export MACRO_HALO      := 2.0
export TAP_CELL        := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE    := 25
export SCAN_FLOP       := SDFH
export PIN_LAYER_HOR   := M4
export PIN_LAYER_VER   := M5
export UTILIZATION_TARGET := 53

# Power grid
export GRID_STITCH_LAYER := M5
export GRID_STITCH_WIDTH := 0.12
export GRID_STITCH_PITCH := 10.8
export GRID_M8_WIDTH     := 0.544
export GRID_M9_WIDTH     := 1.6
export GRID_MESH_PITCH   := 10.8
export MACRO_GRID_PITCH  := 2.7

# Placement
export ROUTING_LAYERS    := M2-M7
export CLOCK_LAYERS      := M4-M7
export PLACE_DENSITY     := 0.62
# Soft blockages over macro channels up to this width, 0 for none. Keeping the bank channels free (30) did not
# remove the M6 overflow over the bank row and made the clock tree 60 ps slower (runs/cts-schedule.rst).
export CHANNEL_WIDTH_MAX := 0
export ROUTING_ADJUSTMENT := 0.25
export SETUP_MARGIN_PS   := 0
export DONT_USE          := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFLQ* DHL* DLL*
export PLACE_IMAGE       := $(FLOW_DIR)/place.png
export UTILIZATION_LIMIT := 65

# Clock tree
export CLOCK_MUX_CELL         := AO21x2_ASAP7_75t_L
export CLOCK_ROOT_BUFFER      := BUFx24_ASAP7_75t_L
export CLOCK_GATE_CELL        := ICGx4_ASAP7_75t_L
export CTS_BUFFERS            := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       := 16
export CTS_CLUSTER_DIAMETER   := 30
export CLOCK_BUFFER_REACH     := 15
export CLOCK_SINK_REACH       := 40
# Chains that balance the leaf trees after the builder's delay buffers are removed. A BUFx16f SLVT with the
# next one beside it measured 16 to 18 ps at SS; the chains are counted with the larger figure, so that no tree
# passes the slowest one.
export CLOCK_BALANCE_BUFFER   := BUFx16f_ASAP7_75t_SL
export CLOCK_BALANCE_BUFFER_PS := 18
export SCAN_DELAY_CELL        := BUFx2_ASAP7_75t_L
export SCAN_DELAY_CELL_PS     := 15
export CLOCK_SCHEDULE         := constraints/core_clk_schedule.txt
export MEMORY_CLOCK_BUFFER    := BUFx12f_ASAP7_75t_SL
export MEMORY_CLOCK_TAP_BUFFER := BUFx6f_ASAP7_75t_SL
# First estimate of the tap and the memory clock buffer together
export MEMORY_CLOCK_BUFFER_PS := 35
# Memory clocks are aimed early of their schedule by this much. Routed, they land up to about 28 ps either side
# of the tree stage's estimate (route-7), and the timing ECO can only slow a buffer, by 12 to 28 ps from SLVT
# to RVT at SS.
export MEMORY_CLOCK_AIM_PS    := -12
export MEMORY_CLOCK_WINDOW_PS := 6
export MEMORY_CLOCK_REACH     := 120
export MEMORY_CLOCK_TRIALS    := 6
export HOLD_MARGIN_PS         := 10
# Hold in shift is repaired on placement estimates with the functional margin. The input ports get more,
# because the scan chain trim after routing moves the trees that they are timed against, by
# up to 28 ps in route-3 (placement estimates against routed). A margin of 25 ps for every endpoint cost
# 7,175 hold buffers in a trial, most on paths that the functional repair had left 10 to 25 ps above zero.
export SHIFT_HOLD_MARGIN_PS   := 10
export SHIFT_PORT_MARGIN_PS   := 25
export SHIFT_SCAN_IN_MARGIN_PS := 60
export SHIFT_PORT_DELAY_CELL  := HB4xp67_ASAP7_75t_L

# Routing
# Detailed routing runs alone, so it takes most of the machine's 15 cores. Both counts are fixed, and a run
# repeats exactly at them.
export ROUTE_THREADS          := 12
# The router takes less of each layer than placement assumes. At the placement figure of 0.25, the M6 overflow
# over the bank row sent clock leaf nets on long detours (latest register 509 ps at SS against 382 ps after the
# tree); at 0.10 it was 411 ps (runs/route-1.rst).
export GLOBAL_ROUTE_ADJUSTMENT := 0.10
# Fill goes in after detailed routing, so it is plain filler only: decap cells carry M1 that can break
# spacing to wires already routed.
export FILL_CELLS             := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# Global-route repair aims above the limits by what routing took away in run route-2: setup fell 37 ps from
# the global-route estimate to the extracted one, and 189 pins broke the slew limit once routed.
export GR_SETUP_MARGIN_PS     := 30
export GR_SLEW_MARGIN         := 20
# The repair's own slew estimate reads long nets low. In route-6 the second design repair found 68 pins to
# mend where the global-route parasitics put 1,729 over the limit, and 21 pins stayed over it, up to 356 ps on
# one 21-load scan enable net of about 100 um that the repair, aiming 20% low, had left alone. Routed, 13 pins
# stayed over it. The second repair therefore aims 40% below the limit.
export GR_FINAL_SLEW_MARGIN   := 40
# Nets longer than this get repeaters at the tree and global-route repairs. At 50 um a trial buffered 2,400
# nets at the tree stage and lost 137 ps of setup at global route.
export MAX_WIRE_UM            := 100
# A fanout bound for the design repairs from global route on. In release-1.0 one repeater (a BUFx10) drove 104
# loads of the egress FIFO head pointer over 18 x 14 um, and its routed slew (0.337 ns at FF) came out over 26%
# above the global-route estimate; that one net held all 39 pins over the slew limit at FF. 65 nets had more
# than 64 loads. Set from placement on, the bound moved enough cells that the register tree came out 30 ps
# wider at global route (297 to 401 ps at SS against 302 to 377 ps).
export MAX_FANOUT             := 64
export ECO_HOLD_MARGIN_PS     := 5
export ECO_SLEW_MARGIN        := 5
export ECO_MEMORY_WINDOW_PS   := 10
# A memory clock tap that the trim cannot bring into the window moves to a free-running tree net with a pin this
# near, so that its new input wire stays short.
export ECO_MEMORY_TAP_REACH_UM := 20
# The metal ECO routes every signal net again from the guides (1 h 39 min in route-2), so it runs only when
# set here; the threshold-voltage ECO, which changes no wire, always runs. Run route-3 leaves it out.
export ECO_METAL              := 0
# Wire capacitance given to each net that a metal ECO repair makes, per micron of its pins' half perimeter:
# the platform's estimate for signal wires.
export ECO_WIRE_CAP_FF_PER_UM := 0.173

# Final and views
export KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS      := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
export SDC_VIEWS     := constraints/views.sdc
export VIEWS_DIR     := build/views
export ROUTE_IMAGE   := $(FLOW_DIR)/route.png
PYTHON_EXE           ?= python3
