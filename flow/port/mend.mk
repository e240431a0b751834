# Mend of an ECO variant of ohp_port (flow/port/eco_mend.tcl): hold repaired on the routed
# parasitics, new guides for the nets of the repair's cells, the drivers of the nets that
# detailed routing left with a violation taken off and put back for the incremental global
# route, and every net routed again. Written as a variant of its own.
# Kept out of port.mk, which is an input of the partition's route stamp.
PORT_MEND_FROM ?= base-eco
PORT_MEND_SOURCE = $(PORT_WORK)/results/asap7/ohp_port/$(PORT_MEND_FROM)
PORT_MEND_DRC = $(PORT_WORK)/reports/asap7/ohp_port/$(PORT_MEND_FROM)/5_eco_drc.rpt
PORT_MEND_INPUTS = $(PORT_CONFIG) $(CURDIR)/flow/port/eco_mend.tcl $(CURDIR)/flow/common/eco.tcl \
  $(CURDIR)/sdc/ohp_port_flow.sdc $(CURDIR)/flow/port/global_route_layers.tcl
PORT_MEND_ITERATIONS = 40
PORT_MEND_HOLD_MARGIN = 10

.PHONY: port-mend
port-mend:
	@test -f $(PORT_MEND_SOURCE)/6_final.odb || { echo "port-mend: $(PORT_MEND_SOURCE)/6_final.odb is missing"; exit 1; }
	@test -f $(PORT_MEND_DRC) || { echo "port-mend: $(PORT_MEND_DRC) is missing"; exit 1; }
	@test "$(PORT_VARIANT)" != "$(PORT_MEND_FROM)" || { echo "port-mend: give the mend a variant of its own"; exit 1; }
	@mkdir -p $(PORT_STAMPS); \
	hash=$$( { sha256sum $(PORT_MEND_SOURCE)/6_final.odb $(PORT_MEND_DRC) | cut -c1-64; cat $(PORT_MEND_INPUTS); \
	  echo '$(PORT_VARIANT) $(PORT_MEND_FROM) $(PORT_CORES) $(PORT_MEND_ITERATIONS) $(PORT_MEND_HOLD_MARGIN)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(PORT_STAMPS)/mend 2>/dev/null)" ]; then \
	  echo "port-mend: inputs unchanged since $(PORT_STAMPS)/mend"; \
	else \
	  rm -f $(PORT_STAMPS)/mend && mkdir -p $(PORT_RESULTS) $(PORT_WORK)/logs/asap7/ohp_port/$(PORT_VARIANT) && \
	  cp $(addprefix $(PORT_MEND_SOURCE)/,1_2_yosys.v 1_synth.sdc 5_route.sdc scan_chains.txt) $(PORT_RESULTS)/ && \
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port/eco_mend.tcl RUN_LOG_NAME_STEM=5_6_mend \
	    MEND_IN_ODB=$(PORT_MEND_SOURCE)/6_final.odb MEND_DRC=$(PORT_MEND_DRC) \
	    PORT_FLOW_SDC=$(CURDIR)/sdc/ohp_port_flow.sdc PORT_GRT_LAYERS_TCL=$(CURDIR)/flow/port/global_route_layers.tcl \
	    MEND_DRT_ITERATIONS=$(PORT_MEND_ITERATIONS) MEND_HOLD_MARGIN=$(PORT_MEND_HOLD_MARGIN) > /dev/null && \
	  grep -q "FLW-1131\] after" $(PORT_WORK)/logs/asap7/ohp_port/$(PORT_VARIANT)/5_6_mend.log && \
	  $(PORT_ORFS) do-finish do-gds && \
	  echo "$$hash" > $(PORT_STAMPS)/mend; \
	fi
