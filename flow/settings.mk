export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export THREADS ?= 8

# synthesis
export COLUMNS ?= 16
export SYNTH_PERIOD_PS ?= 903.5
export SYNTH_VT ?= L
export SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# floorplan
export FLOORPLAN_UTILIZATION ?= 0.56
export FLOORPLAN_UTILIZATION_MARGIN ?= 0.08
export FLOORPLAN_ASPECT ?= 1.6
export FLOORPLAN_GROWTH ?= 1.12
# release 1.1: from release 1.0's measured cell area on the same frozen RTL,
# the one row count inside half a point of 56%: core 235.872 x 145.800 um,
# die 240.192 x 150.120 um at 1.6:1 (release 1.0 had 550 rows, fixed at RTL
# freeze in run 5: core 237.600 x 148.500 um, die 1.583:1)
export FLOORPLAN_CORE_ROWS ?= 540
export FLOORPLAN_MARGIN ?= 2.16
export FLOORPLAN_HALO ?= 2.16 1.08
export FLOORPLAN_REPLICA_CHANNEL ?= 3.24
export FLOORPLAN_HISTOGRAM_CHANNEL ?= 4.32
export FLOORPLAN_PIN_LAYER_HORIZONTAL ?= M4
export FLOORPLAN_PIN_LAYER_VERTICAL ?= M5
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_L
export SCAN_FLOP ?= SDFHx1_ASAP7_75t_L

# power grid
export PDN_STRAP_WIDTH ?= 0.8
export PDN_STRAP_PITCH ?= 5.4
export PDN_MACRO_STRAP_WIDTH ?= 0.12
export PDN_MACRO_STRAP_PITCH ?= 4.32
export PDN_MACRO_UPPER_WIDTH ?= 0.544

# placement
export PLACE_DENSITY ?= 0.62
export PLACE_PAD ?= 1
export PLACE_PORT_BUFFER ?= BUFx4_ASAP7_75t_L
# each tap bank is placed under its pin slot ahead of global placement, in
# ten columns with room left for repair (about half full)
export PLACE_TAP_BANK_DENSITY ?= 0.6
export PLACE_TAP_BANK_COLUMNS ?= 10
export SCAN_CHAINS_CORE ?= 14
export PLACE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_SL
# setup repair after the tree may swap these in, within the SLVT share that
# the specification allows
export PLACE_SETUP_ONLY ?= *_SL

# clock tree
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 16
export CTS_CLUSTER_DIAMETER ?= 30
export CTS_BUFFER_DISTANCE ?= 60
export CTS_HOLD_MARGIN ?= 10
# shift-mode hold repair; before the shift SDC excepted the crossings' D pins
# its buffers there cost func setup 406 ps at global route (run 6)
export CTS_SHIFT_HOLD ?= 1
export CTS_SHIFT_HOLD_MARGIN ?= 10
export CTS_MUX_CELL ?= AO22x2_ASAP7_75t_L
export CTS_GATE_CELL ?= ICGx8DC_ASAP7_75t_L
export CTS_GATE_SINKS ?= 128
export CTS_GATE_SPAN ?= 30
export CTS_GATE_MIN_SINKS ?= 8
export CTS_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_L
export CTS_TRUNK_SPLITS ?= 4 4 4
export CTS_UNGATED_SINKS ?= 128
export CTS_UNGATED_SPAN ?= 30
export CTS_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_L
export CTS_LEAF_SINKS ?= 32
export CTS_LEAF_SPAN ?= 15
# clock buffers take the next size up at each of these loads (fF)
export CTS_BUFFER_SIZES ?= BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_SIZE_LOADS ?= 30 60

# routing
export ROUTE_MIN_LAYER ?= M2
export ROUTE_MAX_LAYER ?= M7
export ROUTE_ADJUSTMENT ?= M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.1
export ROUTE_CLOCK_MIN_LAYER ?= M4
# repair after global routing keeps these margins (percent) below the slew
# and capacitance limits, for the gap to the extracted figures
export ROUTE_SLEW_MARGIN ?= 25
export ROUTE_CAP_MARGIN ?= 20
export ROUTE_FILL_CELLS ?= $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# threshold-voltage ECO on the routed database: setup margin (ps) that the
# swaps aim at, for the gap to sign-off's own extraction and TT
export ECO_VT_SETUP_MARGIN ?= 5
# the ECO stage after it repairs shift hold and the electrical limits, and
# routes; it starts from this stage's database
export ECO_FROM ?= eco_vt
# the specification leaves 6 ps of hold at FF inside the block for flat
# timing at the top; shift mode times the scan and data pins of the func
# paths too, so its repair on extracted parasitics lifts both modes (run 13:
# func hold at FF rose from +1.7 to +4.2 ps with shift hold, at a 5 ps
# margin, and read 0.8 ps under the repair's estimate once routed)
export ECO_HOLD_MARGIN ?= 10
# cell of the hold buffers that the ECO stage puts at endpoints whose paths
# hold repair left untouched (flow/eco.tcl); repair itself chose it for all
# 6,197 hold buffers of run 15
export ECO_HOLD_CELL ?= BUFx2_ASAP7_75t_R
# func setup slack at SS (ps) that a func endpoint needs for a hold buffer
# in the ECO stage; one ECO_HOLD_CELL adds about 20 ps there
export ECO_HOLD_SETUP ?= 50
# buffer that splits a net with a gate driver which repair_design left over
# the slew limit less ECO_SLEW_MARGIN (%) on extracted parasitics; a buffer
# driver's net gets a copy of that buffer (flow/eco.tcl)
export ECO_SLEW_CELL ?= BUFx4f_ASAP7_75t_R
export ECO_SLEW_MARGIN ?= 10
export ECO_CAP_MARGIN ?= 10

# final views
export FINAL_PHYSICAL_CELLS ?= $(foreach vt,L R SL,TAPCELL_ASAP7_75t_$(vt)) $(ROUTE_FILL_CELLS)
# the kit ships no layout of the SRAMs, so they stay black boxes in the GDS
export FINAL_EMPTY_CELLS ?= fakeram7_.*
