TOP_CONFIG = $(CURDIR)/flow/top/config.mk
TOP_WORK = $(CURDIR)/build/top
TOP_VARIANT ?= base
TOP_CORES ?= 6
TOP_RESULTS = $(TOP_WORK)/results/asap7/ohp_top/$(TOP_VARIANT)
TOP_STAMPS = $(TOP_WORK)/stamps/$(TOP_VARIANT)

# the platform sets DONT_USE_CELLS itself, so the list is given on the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The partition's abstract is the routed one when the partition flow has written its views.
# Until then an early abstract is made from the partition's floorplan, in this build folder.
TOP_PORT_VIEWS = $(CURDIR)/build/port/views
TOP_PORT_FLOORPLAN = $(CURDIR)/build/port/results/asap7/ohp_port/$(or $(PORT_VARIANT),base)/2_floorplan.odb
TOP_EARLY_ABSTRACT = $(TOP_WORK)/abstract/ohp_port.lef
TOP_PORT_LEF = $(or $(wildcard $(TOP_PORT_VIEWS)/ohp_port.lef),$(TOP_EARLY_ABSTRACT))

TOP_ORFS = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  PORT_VIEWS=$(TOP_PORT_VIEWS) TOP_EARLY_ABSTRACT=$(TOP_EARLY_ABSTRACT)

# stage inputs
TOP_RTL = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: *//p')
TOP_PORT_LIBS = $(wildcard $(TOP_PORT_VIEWS)/ohp_port_slow.lib $(TOP_PORT_VIEWS)/ohp_port_fast.lib)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(CURDIR)/designs/ohp_top.json $(TOP_CONFIG) $(CURDIR)/flow/top/synth_blackbox.tcl \
  $(CURDIR)/sdc/ohp_top_flow.sdc
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) $(TOP_PORT_LEF) $(TOP_PORT_LIBS) \
  $(addprefix $(CURDIR)/flow/top/,dont_touch.tcl floorplan.tcl scan_top.tcl pdn.tcl keepout_routing.tcl bands.tcl) \
  $(CURDIR)/flow/port/plan.tcl $(CURDIR)/rtl/tst_ctrl.sv
TOP_PLACE_INPUTS = $(TOP_CONFIG) $(addprefix $(CURDIR)/flow/top/,scan_top.tcl post_global_place.tcl off_partitions.tcl)
TOP_CTS_INPUTS = $(TOP_CONFIG) \
  $(addprefix $(CURDIR)/flow/top/,clock_tree.tcl channels.tcl post_cts.tcl clock_insertion.tcl clock_leaves.tcl off_partitions.tcl) \
  $(CURDIR)/sdc/ohp_top_flow.sdc \
  $(wildcard $(addprefix $(TOP_PORT_VIEWS)/,ohp_port.v ohp_port_slow.spef ohp_port_fast.spef))
TOP_ROUTE_INPUTS = $(TOP_CONFIG) $(addprefix $(CURDIR)/flow/top/,off_partitions.tcl global_route.tcl post_global_route.tcl)
TOP_FINAL_INPUTS = $(TOP_CONFIG) $(wildcard $(TOP_PORT_VIEWS)/ohp_port.gds)

# A stage is redone when the hash of its inputs, the settings and the stamp of the stage
# before differs from its own stamp. ORFS's do- targets then run without looking at dates.
# $(call top_stage,stage,stage before,inputs,ORFS targets)
top_stage = @mkdir -p $(TOP_STAMPS); \
  hash=$$( { cat $(if $(2),$(TOP_STAMPS)/$(2)) $(3); echo '$(TOP_VARIANT) $(TOP_DONT_USE) $(subst ',,$(MAKEOVERRIDES))'; } | sha256sum | cut -c1-64 ); \
  if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
    echo "top-$(1): inputs unchanged since $(TOP_STAMPS)/$(1)"; \
  else \
    rm -f $(TOP_STAMPS)/$(1) && $(TOP_ORFS) $(4) && echo "$$hash" > $(TOP_STAMPS)/$(1); \
  fi

.PHONY: top-eco top-synth top-abstract top-floorplan top-place top-cts top-grt top-route top-final top-bumps top-picture \
  top-net-table top-congestion early-top

top-synth:
	$(call top_stage,synth,,$(TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

$(TOP_PORT_FLOORPLAN):
	$(MAKE) --no-print-directory port-floorplan

$(TOP_EARLY_ABSTRACT): $(TOP_PORT_FLOORPLAN) $(CURDIR)/flow/top/early_abstract.tcl
	@mkdir -p $(dir $@)
	env ABSTRACT_ODB=$< ABSTRACT_LEF=$@ openroad -no_init -no_splash -exit -threads $(TOP_CORES) \
	  $(CURDIR)/flow/top/early_abstract.tcl

top-abstract: $(TOP_PORT_LEF)

top-floorplan: top-synth top-abstract
	$(call top_stage,floorplan,synth,$(TOP_FLOORPLAN_INPUTS),do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,floorplan,$(TOP_PLACE_INPUTS),do-place)

top-cts: top-place
	$(call top_stage,cts,place,$(TOP_CTS_INPUTS),do-cts)

# global routing alone, to judge congestion without detailed routing
top-grt: top-cts
	$(TOP_ORFS) do-5_1_grt

top-route: top-cts
	$(call top_stage,route,cts,$(TOP_ROUTE_INPUTS),do-route)

top-final: top-route
	$(call top_stage,final,route,$(TOP_FINAL_INPUTS),do-finish do-gds)

# bump plan as power sources for sign-off
top-bumps: top-floorplan
	env BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=$(CURDIR)/signoff/ohp_top.bumps.toml \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) $(CURDIR)/flow/top/bumps.tcl

# picture for the README, drawn by KLayout from a DEF of the routed top (or of the stage
# given as TOP_PICTURE_ODB): partitions, spine fences, M7 stubs, routes and keep-outs
TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_PORT_LEF)
TOP_PICTURE_ODB ?= $(TOP_RESULTS)/6_final.odb

top-picture:
	@test -f $(TOP_PICTURE_ODB) || { echo "top-picture: $(TOP_PICTURE_ODB) is missing, run the top flow first"; exit 1; }
	mkdir -p $(TOP_WORK)/picture
	env PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_DEF=$(TOP_WORK)/picture/ohp_top.def \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/top/picture.tcl
	env PICTURE_DEF=$(TOP_WORK)/picture/ohp_top.def PICTURE_LEFS='$(TOP_PICTURE_LEFS)' \
	  PICTURE_PNG=$(CURDIR)/doc/images/ohp_top.png PICTURE_WIDTH=360 PICTURE_HEIGHT=1500 $(PYTHON_EXE) $(CURDIR)/flow/top/picture.py

# nets crossing each partition, by bus and M7 band, from a placed, globally routed or routed
# database (TOP_TABLE_ODB)
TOP_TABLE_ODB ?= $(TOP_RESULTS)/3_place.odb
top-net-table:
	@test -f $(TOP_TABLE_ODB) || { echo "top-net-table: $(TOP_TABLE_ODB) is missing"; exit 1; }
	mkdir -p $(TOP_WORK)/reports/asap7/ohp_top/$(TOP_VARIANT)
	env NET_TABLE_ODB=$(TOP_TABLE_ODB) \
	  NET_TABLE_REPORT=$(TOP_WORK)/reports/asap7/ohp_top/$(TOP_VARIANT)/net_table_$(basename $(notdir $(TOP_TABLE_ODB))).txt \
	  openroad -no_init -no_splash -exit -threads 1 $(CURDIR)/flow/top/net_table.tcl

# congestion map of a global route of the placed or clock-tree database (TOP_TABLE_ODB)
top-congestion:
	@test -f $(TOP_TABLE_ODB) || { echo "top-congestion: $(TOP_TABLE_ODB) is missing"; exit 1; }
	mkdir -p $(TOP_WORK)/congestion/$(TOP_VARIANT)
	env CONGESTION_ODB=$(TOP_TABLE_ODB) CONGESTION_DIR=$(TOP_WORK)/congestion/$(TOP_VARIANT) \
	  CONGESTION_PNG=$(CURDIR)/doc/images/ohp_top_congestion.png MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit -threads $(TOP_CORES) $(CURDIR)/flow/top/congestion_map.tcl

early-top: top-synth
	signoff run signoff/ohp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Timing ECO on a routed variant: flow/top/eco.tcl removes the hold cells that extracted
# parasitics show to be spare and the buffers that drive nothing, takes out the later host
# output clock leaves of earlier rounds, raises the partitions' clock pins where their fec
# inputs are short of setup, splits high-fanout nets on the setup paths from host_out_ready by
# position and copies clock leaves that stand far from their pins (flow/top/eco_clock.tcl),
# repairs slew, setup and hold, routes the changed nets globally and every net again in
# detail; the flow's finishing stages then write the ECO variant's final database and GDS. The
# ECO variant keeps the source's synthesis netlist, SDC and chain order, which it does not
# change (it removes, adds and resizes buffers and delay cells, and moves no flop in a chain).
TOP_ECO_FROM ?= base
TOP_ECO_SOURCE = $(TOP_WORK)/results/asap7/ohp_top/$(TOP_ECO_FROM)
TOP_ECO_INPUTS = $(TOP_CONFIG) $(CURDIR)/sdc/ohp_top_flow.sdc $(CURDIR)/flow/common/eco.tcl \
  $(addprefix $(CURDIR)/flow/top/,eco.tcl eco_clock.tcl off_partitions.tcl global_route.tcl post_global_route.tcl) \
  $(wildcard $(TOP_PORT_VIEWS)/ohp_port.lef $(TOP_PORT_VIEWS)/ohp_port_slow.lib $(TOP_PORT_VIEWS)/ohp_port_fast.lib)
TOP_ECO_ITERATIONS = 20
# hold kept at the pins whose hold cells are removed (off keeps every hold cell), hold margin
# of the repair after it, setup margin of the sizing, slew margin, in ps and percent
TOP_ECO_RECOVER_MARGIN = 12
TOP_ECO_HOLD_MARGIN = 8
TOP_ECO_SETUP_MARGIN = 30
TOP_ECO_SLEW_MARGIN = 10
# the C2 clk_sys trunk's north branch on M7: net, column and the rows at both ends (um)
TOP_ECO_TRUNK_GUIDES = clock_trunk_sys_C2_out 94.62 411.54 516.42
# hold read from scan_in with this much less input delay (ps), for flat timing's reference
TOP_ECO_SCAN_HOLD_EXTRA = 25
# setup read from the clk_sys inputs with this much more input delay (ps), for flat timing's
# reference, and from the fec inputs with the second figure more again, for the partition's
# netlist against its timing view
TOP_ECO_FLAT_SETUP_EXTRA = 12
TOP_ECO_FEC_VIEW_EXTRA = 14
# partition clock pins: the setup that each segment's fec inputs keep, the shortfall left
# (ps) and the masters of the buffers ahead of clock_ports_S<k>
TOP_ECO_SEGMENT_MARGIN = 12
TOP_ECO_SEGMENT_TOLERANCE = 4
TOP_ECO_SEGMENT_MASTERS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R
# loads above which a net on the setup paths from host_out_ready is split by position
TOP_ECO_SPLIT_FANOUT = 12
# register clock pins over this slew at SS (ps) and farther than the radius (um) from their
# leaf buffer get a copy of it
TOP_ECO_CLOCK_SLEW = 55
TOP_ECO_CLOCK_RADIUS = 25
TOP_ECO_SETTINGS = $(TOP_ECO_ITERATIONS) $(TOP_ECO_RECOVER_MARGIN) $(TOP_ECO_HOLD_MARGIN) \
  $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_TRUNK_GUIDES) $(TOP_ECO_SCAN_HOLD_EXTRA) \
  $(TOP_ECO_FLAT_SETUP_EXTRA) $(TOP_ECO_FEC_VIEW_EXTRA) $(TOP_ECO_SEGMENT_MARGIN) $(TOP_ECO_SEGMENT_TOLERANCE) \
  $(TOP_ECO_SEGMENT_MASTERS) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_CLOCK_RADIUS) $(TOP_ECO_SPLIT_FANOUT)

top-eco:
	@test -f $(TOP_ECO_SOURCE)/6_final.odb || { echo "top-eco: $(TOP_ECO_SOURCE)/6_final.odb is missing"; exit 1; }
	@test "$(TOP_VARIANT)" != "$(TOP_ECO_FROM)" || { echo "top-eco: give the ECO a variant of its own"; exit 1; }
	@mkdir -p $(TOP_STAMPS); \
	hash=$$( { sha256sum $(TOP_ECO_SOURCE)/6_final.odb | cut -c1-64; cat $(TOP_ECO_INPUTS); \
	  echo '$(TOP_VARIANT) $(TOP_ECO_FROM) $(TOP_CORES) $(TOP_ECO_SETTINGS)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/eco 2>/dev/null)" ]; then \
	  echo "top-eco: inputs unchanged since $(TOP_STAMPS)/eco"; \
	else \
	  rm -f $(TOP_STAMPS)/eco && mkdir -p $(TOP_RESULTS) $(TOP_WORK)/logs/asap7/ohp_top/$(TOP_VARIANT) && \
	  cp $(addprefix $(TOP_ECO_SOURCE)/,1_2_yosys.v 1_synth.sdc 5_route.sdc scan_chains.txt) $(TOP_RESULTS)/ && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	    ECO_IN_ODB=$(TOP_ECO_SOURCE)/6_final.odb TOP_FLOW_SDC=$(CURDIR)/sdc/ohp_top_flow.sdc \
	    ECO_DRT_ITERATIONS=$(TOP_ECO_ITERATIONS) ECO_RECOVER_MARGIN=$(TOP_ECO_RECOVER_MARGIN) \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_TRUNK_GUIDES='$(TOP_ECO_TRUNK_GUIDES)' \
	    ECO_SCAN_HOLD_EXTRA=$(TOP_ECO_SCAN_HOLD_EXTRA) ECO_FLAT_SETUP_EXTRA=$(TOP_ECO_FLAT_SETUP_EXTRA) \
	    ECO_FEC_VIEW_EXTRA=$(TOP_ECO_FEC_VIEW_EXTRA) ECO_SEGMENT_MARGIN=$(TOP_ECO_SEGMENT_MARGIN) \
	    ECO_SEGMENT_TOLERANCE=$(TOP_ECO_SEGMENT_TOLERANCE) \
	    ECO_SEGMENT_MASTERS='$(TOP_ECO_SEGMENT_MASTERS)' ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	    ECO_CLOCK_RADIUS=$(TOP_ECO_CLOCK_RADIUS) ECO_SPLIT_FANOUT=$(TOP_ECO_SPLIT_FANOUT) > /dev/null && \
	  grep -q "FLW-1201\] after" $(TOP_WORK)/logs/asap7/ohp_top/$(TOP_VARIANT)/5_5_eco.log && \
	  $(TOP_ORFS) do-finish do-gds && \
	  echo "$$hash" > $(TOP_STAMPS)/eco; \
	fi

# Routing mend on a routed variant, written as a variant of its own: each net of
# TOP_MEND_GUIDES is routed again along an M7 column, and every other net keeps its wires.
# The variant keeps the source's netlist, SDC and chain order.
TOP_MEND_FROM ?= base-eco2
TOP_MEND_SOURCE = $(TOP_WORK)/results/asap7/ohp_top/$(TOP_MEND_FROM)
TOP_MEND_INPUTS = $(TOP_CONFIG) $(addprefix $(CURDIR)/flow/top/,route_mend.tcl column_guides.tcl post_global_route.tcl) \
  $(TOP_FINAL_INPUTS)
TOP_MEND_ITERATIONS = 20
# In base-eco and base-eco2, detailed routing left this placement buffer's net from the
# channel under u_port4 to the one above it on M7 jogging over M6, with 5 shorts to the
# partition's supply pins. Column 71.82 um holds seven free M7 tracks between two M7 straps.
TOP_MEND_GUIDES = u_cfg_fabric/g_seg\[2\].u_stage/net15125 71.82 409.26 510.72

.PHONY: top-mend
top-mend:
	@test -f $(TOP_MEND_SOURCE)/6_final.odb || { echo "top-mend: $(TOP_MEND_SOURCE)/6_final.odb is missing"; exit 1; }
	@test "$(TOP_VARIANT)" != "$(TOP_MEND_FROM)" || { echo "top-mend: give the mend a variant of its own"; exit 1; }
	@mkdir -p $(TOP_STAMPS); \
	hash=$$( { sha256sum $(TOP_MEND_SOURCE)/6_final.odb | cut -c1-64; cat $(TOP_MEND_INPUTS); \
	  echo '$(TOP_VARIANT) $(TOP_MEND_FROM) $(TOP_CORES) $(TOP_MEND_ITERATIONS) $(TOP_MEND_GUIDES)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/mend 2>/dev/null)" ]; then \
	  echo "top-mend: inputs unchanged since $(TOP_STAMPS)/mend"; \
	else \
	  rm -f $(TOP_STAMPS)/mend && mkdir -p $(TOP_RESULTS) $(TOP_WORK)/logs/asap7/ohp_top/$(TOP_VARIANT) && \
	  cp $(addprefix $(TOP_MEND_SOURCE)/,1_2_yosys.v 1_synth.sdc 5_route.sdc scan_chains.txt) $(TOP_RESULTS)/ && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/route_mend.tcl RUN_LOG_NAME_STEM=5_6_mend \
	    MEND_IN_ODB=$(TOP_MEND_SOURCE)/6_final.odb MEND_DRT_ITERATIONS=$(TOP_MEND_ITERATIONS) \
	    MEND_GUIDES='$(TOP_MEND_GUIDES)' > /dev/null && \
	  grep -q "FLW-1230\] routing mend: 0 violations" $(TOP_WORK)/logs/asap7/ohp_top/$(TOP_VARIANT)/5_6_mend.log && \
	  $(TOP_ORFS) do-finish do-gds && \
	  echo "$$hash" > $(TOP_STAMPS)/mend; \
	fi
