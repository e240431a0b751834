PORT_VIEWS = $(CURDIR)/build/port/views
PORT_VIEWS_ODB ?= $(PORT_RESULTS)/6_final.odb
PORT_VIEWS_GDS ?= $(PORT_RESULTS)/6_final.gds
PORT_VIEWS_CORES ?= 6

PORT_VIEWS_RUN = env VIEWS_ODB=$(PORT_VIEWS_ODB) VIEWS_DIR=$(PORT_VIEWS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
PORT_VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(PORT_VIEWS_CORES) $(CURDIR)/flow/port/views.tcl

# Views are written again when the content of the database, the GDS or the script differs
# from the stamp.
# The partition's stages are not rerun from here, since a variant's stamps also hold its
# command-line settings. A database before routing gives views for a trial only: their
# parasitics are estimated, and there is no GDS.
.PHONY: port-views

port-views:
	@mkdir -p $(PORT_VIEWS)/logs
	@test -f $(PORT_VIEWS_ODB) || { echo "port-views: $(PORT_VIEWS_ODB) is missing, run the partition flow first"; exit 1; }
	@hash=$$( { echo $(PORT_VIEWS_ODB) $(PORT_VIEWS_GDS); sha256sum $(PORT_VIEWS_ODB) $(wildcard $(PORT_VIEWS_GDS)); \
	    cat $(CURDIR)/flow/port/views.tcl $(CURDIR)/flow/port/views.mk; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(head -n 1 $(PORT_VIEWS)/views.stamp 2>/dev/null)" ]; then \
	  echo "port-views: unchanged since $(PORT_VIEWS)/views.stamp"; exit 0; \
	fi; \
	rm -f $(PORT_VIEWS)/views.stamp $(PORT_VIEWS)/ohp_port.gds && \
	$(PORT_VIEWS_RUN) $(PORT_VIEWS_OPENROAD) > $(PORT_VIEWS)/logs/abstract.log 2>&1 || \
	  { echo "port-views: abstract failed, see $(PORT_VIEWS)/logs/abstract.log"; exit 1; }; \
	for corner in slow:WC typical:TC fast:BC; do \
	  libraries=$$(for list in $${corner#*:}_NLDM_LIB_FILES ADDITIONAL_LIBS; do \
	    $(PORT_ORFS) print-$$list | sed -n "s/^$$list: *//p"; done); \
	  corner=$${corner%:*}; \
	  $(PORT_VIEWS_RUN) VIEWS_CORNER=$$corner VIEWS_LIBS="$$libraries" $(PORT_VIEWS_OPENROAD) \
	    > $(PORT_VIEWS)/logs/$$corner.log 2>&1 || { echo "port-views: $$corner failed, see $(PORT_VIEWS)/logs/$$corner.log"; exit 1; }; \
	done && \
	if [ -f $(PORT_VIEWS_GDS) ]; then cp $(PORT_VIEWS_GDS) $(PORT_VIEWS)/ohp_port.gds; fi && \
	printf '%s\n%s\n' "$$hash" "$(PORT_VIEWS_ODB)" > $(PORT_VIEWS)/views.stamp && \
	grep -h 'FLW-099' $(PORT_VIEWS)/logs/*.log
