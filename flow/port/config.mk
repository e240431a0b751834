PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_FLOW_DIR := $(PROJECT_DIR)/flow/port
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = ohp_port
export DESIGN_NICKNAME = ohp_port

# design
# the file list is the design description's, so that synthesis and sign-off read the same RTL
DESIGN_JSON = $(PROJECT_DIR)/designs/ohp_port.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/sdc/ohp_port_flow.sdc
export PORT_FLOW_SDC = $(SDC_FILE)

# macros
MACRO_NAMES = fakeregfile_64x64 fakeram7_256x32 fakeram_256x64
# the two SRAMs' LEFs are run-time copies made by port.mk
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
  $(PROJECT_DIR)/build/port/lef/fakeram7_256x32.lef $(PROJECT_DIR)/build/port/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# the register file ships no GDS
export GDS_ALLOW_EMPTY = fake.*

# corners
# the macros have a typical view only, so the same Liberty serves both corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# RVT first gives the flops and clock buffers; DFFHQx4 goes into DONT_USE_CELLS on make's command line
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# The core is sized in Partition budgets and sizes, section Outline. The margin keeps the rails
# and straps off the die edge, where the signal pins are.
export DIE_AREA = 0 0 183.60 92.34
export CORE_AREA = 0.54 0.54 183.06 91.80
export FOOTPRINT_TCL = $(PORT_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PORT_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PORT_FLOW_DIR)/post_pdn.tcl
export SCAN_ENABLE_PORT = scan_en

# placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(PORT_FLOW_DIR)/post_global_place.tcl
export SCAN_PACKAGE = $(PROJECT_DIR)/rtl/ohp_pkg.sv
export SCAN_CHAINS_PARAMETER = PORT_SCAN_CHAINS
export SCAN_MAX_FLOPS = 443
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export PRE_DETAIL_PLACE_TCL = $(PORT_FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PORT_FLOW_DIR)/post_place.tcl
# Repair aims 20% under the kit's 320 ps slew limit. Routed, r15 left 147 pins over it at SS,
# up to 0.390 ns, on nets that placement had estimated inside it.
export SLEW_MARGIN = 20

# clock tree
# port budgets count from the tree's mean arrival, so the SDC is read again before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
# No non-default rule on the clock nets: with the stock double spacing, the resize tracker's
# gated row clocks north of the keep-out took up to 200 tracks in a gcell of 4 in global
# route (runs/05). The stock arguments are repeated, since CTS_ARGS replaces them.
# Left to itself the tree builder took BUFx24 for the root, the sinks and characterization:
# 1,086 of them (475 um2), three behind each of the 242 clock gates, and they filled the
# resize tracker's rows north of the keep-out to 80% and more, where global route
# overflowed (runs/10). The tree is built from BUFx4 to BUFx12. Its leaves are BUFx8: with
# BUFx4 leaves 277 clock pins had more than the 60 ps of clock slew allowed at TT, most
# of them on the resize tracker's gated row clocks (up to 166 ps, sign-off of r16).
# Register leaves of at most 8 sinks within 20 um and clock gates in groups of 4 within
# 20 um: the builder's own choice (10 sinks within 50 um, gates within 84 um) spread the
# arrivals at SS from 375.7 to 488.6 ps on r20's tree, 98.9 ps with these (runs/20, partition
# skew). post_cts.tcl then delays the early branches.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R -sink_clustering_buffer BUFx8_ASAP7_75t_R \
  -sink_clustering_size 8 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20
export PRE_CTS_TCL = $(PORT_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PORT_FLOW_DIR)/post_cts.tcl
# With 10 ps, r17 still missed hold by 9.1 ps at FF at sign-off, in the resize tracker's scan
# paths, and flat timing reads hold inside the partition a few ps worse than alone.
export HOLD_SLACK_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(PORT_FLOW_DIR)/global_route_layers.tcl
export MAX_ROUTING_LAYER = M6
