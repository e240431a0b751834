PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/top

export PLATFORM = asap7
export DESIGN_NAME = ohp_top
export DESIGN_NICKNAME = ohp_top

# design
# the file list is the design description's, so that synthesis and sign-off read the same RTL
DESIGN_JSON = $(PROJECT_DIR)/designs/ohp_top.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/sdc/ohp_top_flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)

# partition
# The partition is a hardened block. Its views come from the routed partition once that
# exists, and until then the floorplan uses an early abstract of the partition's own
# floorplan, made in this build folder.
PORT_VIEWS ?= $(PROJECT_DIR)/build/port/views
TOP_EARLY_ABSTRACT ?= $(WORK_HOME)/abstract/ohp_port.lef
export PORT_LEF := $(or $(wildcard $(PORT_VIEWS)/ohp_port.lef),$(TOP_EARLY_ABSTRACT))
export PORT_SLOW_LIB := $(wildcard $(PORT_VIEWS)/ohp_port_slow.lib)
export PORT_FAST_LIB := $(wildcard $(PORT_VIEWS)/ohp_port_fast.lib)
export ADDITIONAL_GDS = $(wildcard $(PORT_VIEWS)/ohp_port.gds)

# The SRAMs sit inside the partition only. Their Liberty is read so that the partition's RTL
# parses, and synthesis keeps both as black boxes.
MACRO_NAMES = fakeregfile_64x64 fakeram7_256x32 fakeram_256x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export SYNTH_BLACKBOXES = ohp_port $(MACRO_NAMES)
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_blackbox.tcl
export ADDITIONAL_LEFS = $(PORT_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_FAST_LIB)

# synthesis
# The hierarchy is kept down to the smallest module, so that every cell carries its
# instance path and the floorplan can fence each spine segment's logic by name.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# the SDC holds several clocks, so the one that synthesis maps for is named here
export ABC_CLOCK_PERIOD_IN_PS = 968

# reports
# The stock stage reports time every path from the inputs, and test_mode selects the
# clocks ahead of their reference pins, which makes them run for minutes a stage.
export SKIP_REPORT_METRICS = 1

# floorplan
# The die follows the partition's outline. Width: the partition with a 6.048 um strip (112
# sites) on each side. Height: 8 partitions, S0 to S3 and C2 of 12 um, C1 and C3 of 6 um and
# a 6 um strip at each end, 8 x height + 5 x 12 + 2 x 6 + 2 x 6 um, down to whole rows. A
# partition of 168.48 x 84.24 um gives 180.576 x 757.89 um. floorplan.tcl puts each partition
# on its pin tracks, which leaves a channel up to 0.19 um short. The core stops a row
# short of the north and south edges, where the rails would lose their vias.
PORT_SIZE := $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(PORT_LEF) 2>/dev/null)
DIE_SIZE := $(shell echo $(PORT_SIZE) | awk 'NF == 2 { printf "%.3f %.3f", $$1 + 2 * 6.048, int((8 * $$2 + 5 * 12 + 4 * 6) / 0.27 + 1e-6) * 0.27 }')
export DIE_AREA := 0 0 $(DIE_SIZE)
export CORE_AREA := $(shell echo $(DIE_SIZE) | awk 'NF == 2 { printf "0 0.27 %.3f %.3f", $$1, $$2 - 0.27 }')
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/dont_touch.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/keepout_routing.tcl

# scan
# the top's own flops, stitched between the hook nets of tst_ctrl; a chain holds at most
# 450 flops from pin to pin, its retiming flops included
export SCAN_ENABLE_PORT = scan_en
export SCAN_PACKAGE = $(PROJECT_DIR)/rtl/ohp_pkg.sv
export SCAN_CHAINS_PARAMETER = TOP_SCAN_CHAINS
export SCAN_PHASE_TABLE = $(PROJECT_DIR)/rtl/tst_ctrl.sv
export SCAN_MAX_FLOPS = 450

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/off_partitions.tcl

# clock tree
# clock_tree.tcl builds matched trunks (BUFx12, three stages from the hub to every channel)
# and leaves the channels' register trees to the tree builder; post_cts.tcl times the
# partition's insertion on its own netlist and SPEF from the views folder, trims the
# gated leaves, balances the branches with BUFx4, reads the SDC again and repairs hold
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
# clock_tree.tcl adds the nets that the tree builder may build, since above them it would
# balance the phase 0 trunk against the end of the delay-line cascade. The channels' trees
# get no non-default rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off times hold at FF alone, with the 10 ps hold uncertainty of the SDC. The flow
# times both corners in one session, which already reads the phase clocks' latency more
# pessimistically than one corner does. The margin only covers the move from placement
# estimates to extracted parasitics on short paths and the few ps by which flat timing
# reads hold at the partitions' pins worse than their Liberty views. In t24 the flow left
# +9.4 ps at fast after its repair with a margin of 5 ps, and sign-off read -27.0 ps at FF
# from the GCC collector to segment 1's stage, whose leaves arrive 110 ps apart once routed
# (runs/22), so the margin is 25 ps.
export HOLD_SLACK_MARGIN = 25
# hold buffers that the time allows, about 1.5 a second at first at this size
export TOP_HOLD_BUFFERS = 1200

# routing
# signals on M2 to M7, with M7 alone over the partitions; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the flow's repair after global route is left out, as after the tree (post_cts.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
# global_route.tcl frees M7 over the partitions for global routing (runs/16) and lets each
# call of the stage go on with the overflow left; post_global_route.tcl restores the range
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
# With M7 free over the partitions, 5 rounds of rip-up and reroute left 6,257 overflow
# where they had left 151,393 without (run t16, runs/16). Global routing stops after 5
# rounds. Detailed routing stopped after its iteration 3 in t16 and t17 (11,112 and 7,040
# violations left, 50 minutes on 6 threads); it now goes on to iteration 12, so that the
# violations that more iterations can clear are cleared and the run still ends in about
# two hours.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose
export DETAILED_ROUTE_END_ITERATION = 12
# No antenna repair: the kit has no antenna rules and no diode cell (GRT-0246), and in run
# t16 the step, with nothing to repair, left the stage without its global routes after the
# overflowing route (EST-0005 at the next parasitics estimate).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# The flow's own drop analysis is left out. It would feed the grid at every M9 pin and
# stops on the platform's M8 and M9, which have no resistance. Sign-off judges the drop
# from the bump plan.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
