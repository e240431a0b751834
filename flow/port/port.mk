FLOW_HOME ?= /opt/orfs/flow
PORT_CONFIG = $(CURDIR)/flow/port/config.mk
PORT_WORK = $(CURDIR)/build/port
PORT_VARIANT ?= base
PORT_CORES ?= 7
PORT_RESULTS = $(PORT_WORK)/results/asap7/ohp_port/$(PORT_VARIANT)
PORT_STAMPS = $(PORT_WORK)/stamps/$(PORT_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 is the only flop with Q and has no scan twin. The platform's *xp* pattern is written
# out without the HB delay cells, so that hold repair can use them: with buffers alone it took
# 7,005 cells, a third of them around the monitor keep-out (runs/05).
PORT_DONT_USE ?= *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7_75t_*

PORT_ORFS = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PORT_WORK) FLOW_VARIANT=$(PORT_VARIANT) \
  NUM_CORES=$(PORT_CORES) DONT_USE_CELLS='$(PORT_DONT_USE)'

# Run-time copies of two memory LEFs: their M4 supply stripes start 48 nm from the pin edge,
# level with a quarter of the signal pins, and detailed routing found no path to those pins
# (runs/08). The copies start the stripes at 96 nm, as the register file's LEF does.
PORT_LEF_DIR = $(PORT_WORK)/lef
PORT_LEFS = $(PORT_LEF_DIR)/fakeram7_256x32.lef $(PORT_LEF_DIR)/fakeram_256x64.lef

$(PORT_LEF_DIR)/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef
	@mkdir -p $(dir $@)
	awk '/^ *PIN (VDD|VSS)/ { supply = 1 } supply && /RECT 0.048 / { sub(/RECT 0.048 /, "RECT 0.096 ") } \
	  /^ *END (VDD|VSS)/ { supply = 0 } { print }' $< > $@
	@! grep -A30 -E '^ *PIN (VDD|VSS)' $@ | grep -q 'RECT 0.048 ' || { echo "$@: stripes left at 48 nm"; exit 1; }

# Run-time copies of the memories' Liberty for sign-off. The kit's models carry placeholder
# internal power (about 2.7 pJ a cycle on each clock pin) and leakage. The specification
# counts each memory at a fixed figure instead (macro_mw of the limits), so the copies keep
# timing and pins and drop all power.
PORT_LIB_DIR = $(PORT_WORK)/lib
PORT_MACRO_LIBS = $(addprefix $(PORT_LIB_DIR)/,fakeregfile_64x64.lib fakeram7_256x32.lib fakeram_256x64.lib)

$(PORT_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	awk 'skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) skip = 0; next } \
	  /internal_power *\( *\) *{/ { skip = 1; depth = gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) skip = 0; next } \
	  /^ *cell_leakage_power *:/ { sub(/:.*;/, ": 0;") } { print }' $< > $@
	@! grep -q internal_power $@ || { echo "$@: internal power left"; exit 1; }
	@grep -q 'cell_leakage_power : 0;' $@ || { echo "$@: no leakage figure found"; exit 1; }

macro-views: $(PORT_LEFS) $(PORT_MACRO_LIBS)

# stage inputs
PORT_RTL = $(or $(VERILOG_FILES),$(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/designs/ohp_port.json)))
PORT_SYNTH_INPUTS = $(PORT_RTL) $(CURDIR)/designs/ohp_port.json $(PORT_CONFIG) $(CURDIR)/sdc/ohp_port_flow.sdc $(PORT_LEFS)
PORT_FLOORPLAN_INPUTS = $(PORT_CONFIG) $(addprefix $(CURDIR)/flow/port/,plan.tcl floorplan.tcl pdn.tcl post_pdn.tcl keepout_routing.tcl pin_channels.tcl) \
  $(CURDIR)/flow/common/scan_replace.tcl
PORT_PLACE_INPUTS = $(PORT_CONFIG) $(CURDIR)/flow/common/scan_stitch.tcl $(CURDIR)/flow/port/post_global_place.tcl $(CURDIR)/flow/port/port_buffers.tcl \
  $(CURDIR)/flow/port/post_place.tcl
PORT_CTS_INPUTS = $(PORT_CONFIG) $(addprefix $(CURDIR)/flow/port/,pre_cts.tcl post_cts.tcl split_leaves.tcl memory_leaves.tcl clock_balance.tcl) $(CURDIR)/sdc/ohp_port_flow.sdc
PORT_ROUTE_INPUTS = $(PORT_CONFIG) $(CURDIR)/flow/port/global_route_layers.tcl $(CURDIR)/flow/port/port.mk
PORT_FINAL_INPUTS = $(PORT_CONFIG)

# A stage is redone when the hash of its inputs, the settings (variant, thread count, cells
# not used and any other command-line setting) and the stamp of the stage before differs
# from its own stamp. ORFS's do- targets then run without looking at dates.
# $(call port_stage,stage,stage before,inputs,ORFS targets)
port_stage = @mkdir -p $(PORT_STAMPS); \
  hash=$$( { cat $(if $(2),$(PORT_STAMPS)/$(2)) $(3); echo '$(PORT_VARIANT) $(PORT_CORES) $(PORT_DONT_USE) $(subst ',,$(filter-out CHECK_% PORT_VARIANT=% PORT_CORES=% PORT_DONT_USE=%,$(MAKEOVERRIDES)))'; } | sha256sum | cut -c1-64 ); \
  if [ "$$hash" = "$$(cat $(PORT_STAMPS)/$(1) 2>/dev/null)" ]; then \
    echo "port-$(1): inputs unchanged since $(PORT_STAMPS)/$(1)"; \
  else \
    rm -f $(PORT_STAMPS)/$(1) && $(PORT_ORFS) $(4) && echo "$$hash" > $(PORT_STAMPS)/$(1); \
  fi

.PHONY: macro-views port-synth port-floorplan port-place port-cts port-route port-route-repair port-final check-floorplan

port-synth: $(PORT_LEFS)
	$(call port_stage,synth,,$(PORT_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

port-floorplan: port-synth
	$(call port_stage,floorplan,synth,$(PORT_FLOORPLAN_INPUTS),do-floorplan)

port-place: port-floorplan
	$(call port_stage,place,floorplan,$(PORT_PLACE_INPUTS),do-place)

port-cts: port-place
	$(call port_stage,cts,place,$(PORT_CTS_INPUTS),do-cts)

# The router's last iterations no longer converge: from the 45th on two shorts stayed, and
# its 51st pass ran single-threaded for over 20 minutes (runs/13). It stops at 40.
PORT_DRT_ITERATIONS = 40

port-route: port-cts
	$(call port_stage,route,cts,$(PORT_ROUTE_INPUTS),DETAILED_ROUTE_END_ITERATION=$(PORT_DRT_ITERATIONS) do-route)

# route_repair.tcl reads the router's own database and writes 5_route.odb, the finishing
# stage's input, without the grid pads left floating. It lists the nets left with routing
# violations.
PORT_REPAIR_INPUTS = $(addprefix $(CURDIR)/flow/port/,route_repair.tcl grid_pads.tcl)

port-route-repair: port-route
	@mkdir -p $(PORT_STAMPS); \
	hash=$$( { cat $(PORT_STAMPS)/route $(PORT_REPAIR_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(PORT_STAMPS)/repair 2>/dev/null)" ]; then \
	  echo "port-route-repair: inputs unchanged since $(PORT_STAMPS)/repair"; \
	else \
	  rm -f $(PORT_STAMPS)/repair && \
	  env REPAIR_IN_ODB=$(PORT_RESULTS)/5_3_fillcell.odb REPAIR_OUT_ODB=$(PORT_RESULTS)/5_route.odb \
	    REPAIR_DRC=$(PORT_WORK)/reports/asap7/ohp_port/$(PORT_VARIANT)/5_route_drc.rpt \
	    REPAIR_OUT_DRC=$(PORT_WORK)/reports/asap7/ohp_port/$(PORT_VARIANT)/5_route_repair_drc.rpt \
	    MIN_ROUTING_LAYER=$$($(PORT_ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: *//p') \
	    MAX_ROUTING_LAYER=$$($(PORT_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: *//p') \
	    openroad -no_init -no_splash -exit -threads $(PORT_CORES) $(CURDIR)/flow/port/route_repair.tcl \
	    > $(PORT_WORK)/logs/asap7/ohp_port/$(PORT_VARIANT)/5_4_route_repair.log 2>&1 && \
	  echo "$$hash" > $(PORT_STAMPS)/repair; \
	fi

port-final: port-route-repair
	$(call port_stage,final,repair,$(PORT_FINAL_INPUTS),do-finish do-gds)

# Timing ECO on a routed variant: flow/port/eco.tcl repairs slew, setup and hold on the
# extracted final database of PORT_ECO_FROM and routes every signal and clock net again; the
# flow's finishing stages then write the ECO variant's final database and GDS. The ECO
# variant keeps the source's synthesis netlist, SDC and chain order, which it does not
# change (the ECO adds and resizes buffers, and moves no flop in a chain).
PORT_ECO_FROM ?= base
PORT_ECO_SOURCE = $(PORT_WORK)/results/asap7/ohp_port/$(PORT_ECO_FROM)
PORT_ECO_INPUTS = $(PORT_CONFIG) $(CURDIR)/flow/port/eco.tcl $(CURDIR)/flow/common/eco.tcl $(CURDIR)/sdc/ohp_port_flow.sdc \
  $(CURDIR)/flow/port/global_route_layers.tcl
PORT_ECO_ITERATIONS = 40
# setup repair only where a margin is given (r17g's made the host read path worse)
PORT_ECO_SETUP_MARGIN =
PORT_ECO_HOLD_MARGIN = 10
# leaf drivers upsized where a clock pin reads more than this slew at SS, in ps (empty: none)
PORT_ECO_CLOCK_SLEW = 90

port-eco:
	@test -f $(PORT_ECO_SOURCE)/6_final.odb || { echo "port-eco: $(PORT_ECO_SOURCE)/6_final.odb is missing"; exit 1; }
	@test "$(PORT_VARIANT)" != "$(PORT_ECO_FROM)" || { echo "port-eco: give the ECO a variant of its own"; exit 1; }
	@mkdir -p $(PORT_STAMPS); \
	hash=$$( { cat $(PORT_WORK)/stamps/$(PORT_ECO_FROM)/final $(PORT_ECO_INPUTS); \
	  echo '$(PORT_VARIANT) $(PORT_ECO_FROM) $(PORT_CORES) $(PORT_ECO_ITERATIONS) $(PORT_ECO_SETUP_MARGIN) $(PORT_ECO_HOLD_MARGIN) $(PORT_ECO_CLOCK_SLEW)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(PORT_STAMPS)/eco 2>/dev/null)" ]; then \
	  echo "port-eco: inputs unchanged since $(PORT_STAMPS)/eco"; \
	else \
	  rm -f $(PORT_STAMPS)/eco && mkdir -p $(PORT_RESULTS) $(PORT_WORK)/logs/asap7/ohp_port/$(PORT_VARIANT) && \
	  cp $(addprefix $(PORT_ECO_SOURCE)/,1_2_yosys.v 1_synth.sdc 5_route.sdc scan_chains.txt) $(PORT_RESULTS)/ && \
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	    ECO_IN_ODB=$(PORT_ECO_SOURCE)/6_final.odb PORT_FLOW_SDC=$(CURDIR)/sdc/ohp_port_flow.sdc \
	    PORT_GRT_LAYERS_TCL=$(CURDIR)/flow/port/global_route_layers.tcl ECO_DRT_ITERATIONS=$(PORT_ECO_ITERATIONS) \
	    ECO_SETUP_MARGIN='$(PORT_ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN=$(PORT_ECO_HOLD_MARGIN) \
	    ECO_CLOCK_SLEW='$(PORT_ECO_CLOCK_SLEW)' > /dev/null && \
	  grep -q "FLW-1101\] after" $(PORT_WORK)/logs/asap7/ohp_port/$(PORT_VARIANT)/5_5_eco.log && \
	  $(PORT_ORFS) do-finish do-gds && \
	  echo "$$hash" > $(PORT_STAMPS)/eco; \
	fi

# floorplan and scan targets on the placed database
check-floorplan: port-place
	env CHECK_ODB=$(or $(CHECK_ODB),$(PORT_RESULTS)/3_place.odb) \
	  CHECK_CHAINS=$(PORT_RESULTS)/scan_chains.txt \
	  CHECK_PLAN=$(CURDIR)/flow/port/plan.tcl \
	  MAX_ROUTING_LAYER=$$($(PORT_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: *//p') \
	  SCAN_MAX_FLOPS=$$($(PORT_ORFS) print-SCAN_MAX_FLOPS | sed -n 's/^SCAN_MAX_FLOPS: *//p') \
	  SCAN_PACKAGE=$(CURDIR)/rtl/ohp_pkg.sv SCAN_CHAINS_PARAMETER=PORT_SCAN_CHAINS \
	  openroad -no_init -no_splash -exit -threads $(PORT_CORES) $(CURDIR)/scripts/check_floorplan.tcl

# layout picture for the README, drawn by KLayout from the placed or final database
PORT_PICTURE_ODB ?= $(PORT_RESULTS)/3_place.odb
port-picture:
	mkdir -p $(PORT_WORK)/picture
	env IN_ODB=$(PORT_PICTURE_ODB) OUT_TXT=$(PORT_WORK)/picture/rects.txt \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/port/picture.tcl
	$(PYTHON_EXE) $(CURDIR)/flow/port/picture.py $(PORT_WORK)/picture/rects.txt $(CURDIR)/doc/images/ohp_port.png
