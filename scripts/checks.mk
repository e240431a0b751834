CHECKS_WORK = $(CURDIR)/build/checks
CHECKS_THREADS ?= 3
CHECKS_PORT_RESULTS ?= $(CURDIR)/build/port/results/asap7/ohp_port/$(PORT_SIGNOFF_VARIANT)
CHECKS_PORT_PLACED ?= $(CURDIR)/build/port/results/asap7/ohp_port/base/3_place.odb
CHECKS_TOP_RESULTS ?= $(CURDIR)/build/top/results/asap7/ohp_top/$(TOP_SIGNOFF_VARIANT)
CHECKS_PORT_SIGNOFF ?= $(CURDIR)/build/signoff/ohp_port-func
CHECKS_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/ohp_top-func

# final views of each level, as the flow and sign-off leave them
CHECKS_PORT_ODB ?= $(CHECKS_PORT_RESULTS)/6_final.odb
CHECKS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_PORT_CHAINS ?= $(CHECKS_PORT_RESULTS)/scan_chains.txt
CHECKS_PORT_NETLIST ?= $(CHECKS_PORT_SIGNOFF)/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
CHECKS_PORT_SPEF ?= $(CHECKS_PORT_SIGNOFF)/parasitics/$$corner.spef
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_SIGNOFF)/parasitics/$$corner.spef

CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)

# the top's SDCs, and the stitched SPEF of each corner, shared by the flat sessions
CHECKS_SDC ?= $(CURDIR)/sdc
FLAT_ENV = FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_PORT_NETLIST=$(CHECKS_PORT_NETLIST) \
  FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) FLAT_PORT_SPEF=$(CHECKS_PORT_SPEF) \
  FLAT_STITCH_DIR=$(CHECKS_WORK)/parasitics FLAT_SDC_DIR=$(CHECKS_SDC)

.PHONY: own-checks own-checks-bad xprop-check scan-shift-sim flat-timing clock-skew partition-skew phase-spacing \
  cell-mix bist-gate-sim timing-audit

own-checks: xprop-check scan-shift-sim scan-capture-sim flat-timing clock-skew partition-skew phase-spacing cell-mix bist-gate-sim \
  timing-audit

xprop-check:
	scripts/xprop_check --work $(CHECKS_WORK)/xprop

# The top shifts at TT's select and at both ends of the range, each with random fill through
# every chain. A synthesized top takes CHECKS_SCAN_TOP_OPTIONS=--synthesized.
CHECKS_DELAY_SELECTS ?= 10 0 31
CHECKS_SCAN_TOP_OPTIONS ?=

# The top's expected stages come from a phase plan of the chains as this variant stitched
# them. The committed plan is the released top's, and a top placed again stitches its own
# chains by location, with other lengths.
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_RESULTS)/scan_chains.txt
CHECKS_PLAN ?= $(CHECKS_WORK)/plan/shift_phase_plan.rst

.PHONY: checks-plan
checks-plan:
	scripts/scan_handoff $(CHECKS_PORT_CHAINS) $(CHECKS_TOP_CHAINS) --out $(CHECKS_WORK)/plan

scan-shift-sim: checks-plan
	scripts/scan_shift_sim $(CHECKS_PORT_NETLIST) $(CHECKS_PORT_CHAINS) --work $(CHECKS_WORK)/scan_port
	scripts/scan_shift_sim $(CHECKS_PORT_NETLIST) $(CHECKS_PORT_CHAINS) --top $(CHECKS_TOP_NETLIST) \
	  --plan $(CHECKS_PLAN) $(CHECKS_SCAN_TOP_OPTIONS) --delay-select $(CHECKS_DELAY_SELECTS) \
	  --jobs $(CHECKS_THREADS) --work $(CHECKS_WORK)/scan_top

CHECKS_BIST_TOP ?= $(CHECKS_TOP_NETLIST)
CHECKS_BIST_PORT ?= $(CHECKS_PORT_NETLIST)
CHECKS_BIST_THREADS ?= $(CHECKS_THREADS)

bist-gate-sim:
	scripts/bist_gate_sim --top $(CHECKS_BIST_TOP) --port $(CHECKS_BIST_PORT) --threads $(CHECKS_BIST_THREADS) \
	  --work $(CHECKS_WORK)/bist

# one session for each mode and corner
flat-timing clock-skew:
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(CHECKS_WORK)/$@ $(FLAT_ENV) \
	      $(CHECKS_OPENROAD) scripts/$(subst -,_,$@).tcl || status=1; \
	  done; \
	done; \
	exit $$status

# the partition's own tree, on its netlist and SPEF alone
partition-skew:
	@status=0; \
	for mode in func shift; do \
	  corner=SS; \
	  env PARTITION_MODE=$$mode PARTITION_CORNER=$$corner PARTITION_WORK=$(CHECKS_WORK)/$@ \
	    PARTITION_NETLIST=$(CHECKS_PORT_NETLIST) PARTITION_SPEF=$(CHECKS_PORT_SPEF) \
	    $(CHECKS_OPENROAD) scripts/partition_skew.tcl || status=1; \
	done; \
	exit $$status

# shift mode, with the delay select that the SDC holds at each corner
phase-spacing:
	@status=0; \
	for corner in SS TT FF; do \
	  env FLAT_CORNER=$$corner FLAT_WORK=$(CHECKS_WORK)/$@ $(FLAT_ENV) \
	    $(CHECKS_OPENROAD) scripts/phase_spacing.tcl || status=1; \
	done; \
	exit $$status

# The top's clocks, constraints and exceptions where sign-off's own audit of them cannot end
# in a session: six sessions side by side, one for each mode and corner, on sign-off's
# layout and parasitics and the partition's timing views. A shift session takes about
# half an hour. Every session's status counts: the summary's file pattern once missed the FF
# sessions, so an FF failure would have passed unseen.
CHECKS_PORT_VIEWS ?= $(CURDIR)/build/port/views
AUDIT_TOP = FLOW_HOME=$(FLOW_HOME) AUDIT_DESIGN=ohp_top AUDIT_ODB=$(CHECKS_TOP_SIGNOFF)/layout/final.odb

timing-audit:
	@mkdir -p $(CHECKS_WORK)/$@; \
	for mode in func shift; do \
	  for corner in SS:slow TT:typical FF:fast; do \
	    session=$(CHECKS_WORK)/$@/$${mode}_$${corner%:*}; \
	    ( env $(AUDIT_TOP) AUDIT_MODE=$$mode AUDIT_CORNER=$${corner%:*} AUDIT_WORK=$(CHECKS_WORK)/$@ \
	        AUDIT_SPEF=$(CHECKS_TOP_SIGNOFF)/parasitics/$${corner%:*}.spef \
	        AUDIT_VIEWS=$(CHECKS_PORT_VIEWS)/ohp_port_$${corner#*:}.lib \
	        openroad -no_init -no_splash -exit -threads 2 scripts/timing_audit.tcl > $$session.log 2>&1; \
	      echo $$? > $$session.status ) & \
	  done; \
	done; \
	wait; \
	status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    session=$(CHECKS_WORK)/$@/$${mode}_$$corner; \
	    grep -E '^(FIGURE|FAIL|PASS)' $$session.log || tail -n 5 $$session.log; \
	    [ "$$(cat $$session.status 2>/dev/null)" = 0 ] || { echo "FAIL timing audit session $${mode} $$corner"; status=1; }; \
	  done; \
	done; \
	exit $$status

cell-mix:
	env CELL_MIX_ODB=$(CHECKS_PORT_ODB) CELL_MIX_KEEPOUT="100 38 120 62" $(CHECKS_OPENROAD) scripts/cell_mix.tcl
	env CELL_MIX_ODB=$(CHECKS_TOP_ODB) $(CHECKS_OPENROAD) scripts/cell_mix.tcl

# netlist of the placed partition, for the shift simulation before the layout exists
$(CHECKS_WORK)/port_place.v: $(CHECKS_PORT_PLACED)
	@mkdir -p $(dir $@)
	echo 'read_db $<; write_verilog $@' | $(CHECKS_OPENROAD)

# Each script must fail on a bad input: a unit without one reset, a chain cut at one flop,
# the top shifting at select 31 with SS's steps (3.06 ns, past scan_clk's high time), a
# netlist cut short, a partition SPEF without 100 of its nets, a partition held to a 5 ps
# skew budget, the layout t22 whose delay steps were fixed (1.89 ns at SS), a partition
# with most of its cells on SLVT, a routed partition whose buffers all carry the names of
# hold buffers (16% of cell area in r15), and the audit's three below.
CHECKS_BAD = $(CHECKS_WORK)/bad

# t22 over r17, with the SDCs of t22's flow
SPACING_BAD_COMMIT ?= 9414dc8
SPACING_BAD_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/t22-timing
SPACING_BAD_PORT_SIGNOFF ?= $(CURDIR)/build/signoff/port_r17-func

# The audit's bad inputs are made on the partition in func at SS, where it passes: an
# exception whose comment is gone, inputs with no delay, and a 5 ps bound on port registers.
AUDIT_PORT_SS = FLOW_HOME=$(FLOW_HOME) AUDIT_DESIGN=ohp_port AUDIT_MODE=func AUDIT_CORNER=SS \
  AUDIT_ODB=$(CHECKS_PORT_SIGNOFF)/layout/final.odb AUDIT_SPEF=$(CHECKS_PORT_SIGNOFF)/parasitics/SS.spef

own-checks-bad: $(CHECKS_WORK)/port_place.v
	@mkdir -p $(CHECKS_BAD)
	sed '/valid_q <= 1.b0;/d' rtl/host_tx.sv > $(CHECKS_BAD)/host_tx.sv
	! scripts/xprop_check --replace $(CHECKS_BAD)/host_tx.sv --work $(CHECKS_BAD)/xprop
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $(CHECKS_BAD)/port_cut_chain.v
	! scripts/scan_shift_sim $(CHECKS_BAD)/port_cut_chain.v $(CHECKS_PORT_RESULTS)/scan_chains.txt \
	  --work $(CHECKS_BAD)/scan_port
	sed 's/#0.0691 /#0.1049 /; s/#0.02147 /#0.03237 /' scripts/models/delay_cell.v > $(CHECKS_BAD)/delay_cell_ss.v
	scripts/scan_shift_sim $(CHECKS_PORT_NETLIST) $(CHECKS_PORT_CHAINS) --top $(CHECKS_TOP_NETLIST) \
	  $(CHECKS_SCAN_TOP_OPTIONS) --delay-select 31 --delay-models $(CHECKS_BAD)/delay_cell_ss.v \
	  --work $(CHECKS_BAD)/scan_top_ss | tee $(CHECKS_BAD)/scan_top_ss.log; \
	  grep -q '^FAIL scan_shift_sim' $(CHECKS_BAD)/scan_top_ss.log && grep -q 'wrong cycles' $(CHECKS_BAD)/scan_top_ss.log
	head -n 20000 $< > $(CHECKS_BAD)/port_short.v
	! env FLAT_MODE=func FLAT_CORNER=SS FLAT_WORK=$(CHECKS_BAD)/flat FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  FLAT_PORT_NETLIST=$(CHECKS_BAD)/port_short.v $(CHECKS_OPENROAD) scripts/flat_timing.tcl
	! env FLAT_MODE=func FLAT_CORNER=SS FLAT_WORK=$(CHECKS_BAD)/flat FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  FLAT_PORT_NETLIST=$(CHECKS_BAD)/port_short.v $(CHECKS_OPENROAD) scripts/clock_skew.tcl
	corner=SS; awk '/^\*D_NET/ { nets++; skip = nets <= 100 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(CHECKS_PORT_SPEF) > $(CHECKS_BAD)/port_less_100_nets.spef
	corner=SS; env FLAT_MODE=func FLAT_CORNER=SS FLAT_WORK=$(CHECKS_BAD)/flat_spef FLAT_STITCH_DIR=$(CHECKS_BAD)/flat_spef \
	  FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_PORT_NETLIST=$(CHECKS_PORT_NETLIST) FLAT_SDC_DIR=$(CHECKS_SDC) \
	  FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) FLAT_PORT_SPEF=$(CHECKS_BAD)/port_less_100_nets.spef \
	  $(CHECKS_OPENROAD) scripts/flat_timing.tcl | tee $(CHECKS_BAD)/flat_spef.log; \
	  grep -q '^FAIL .* loaded drivers without parasitics' $(CHECKS_BAD)/flat_spef.log
	corner=SS; env PARTITION_MODE=func PARTITION_CORNER=SS PARTITION_WORK=$(CHECKS_BAD)/partition_skew \
	  PARTITION_SKEW_BUDGET_PS=5 PARTITION_NETLIST=$(CHECKS_PORT_NETLIST) PARTITION_SPEF=$(CHECKS_PORT_SPEF) \
	  $(CHECKS_OPENROAD) scripts/partition_skew.tcl | tee $(CHECKS_BAD)/partition_skew.log; \
	  grep -q '^FAIL partition clock skew' $(CHECKS_BAD)/partition_skew.log
	mkdir -p $(CHECKS_BAD)/sdc_t22
	git show $(SPACING_BAD_COMMIT):sdc/ohp_top_shift.sdc > $(CHECKS_BAD)/sdc_t22/ohp_top_shift.sdc
	git show $(SPACING_BAD_COMMIT):sdc/clock_mux_legs.tcl > $(CHECKS_BAD)/sdc_t22/clock_mux_legs.tcl
	env FLAT_CORNER=SS FLAT_WORK=$(CHECKS_BAD)/spacing FLAT_STITCH_DIR=$(CHECKS_BAD)/spacing FLAT_SDC_DIR=$(CHECKS_BAD)/sdc_t22 \
	  FLAT_TOP_NETLIST=$(SPACING_BAD_TOP_SIGNOFF)/layout/final.v FLAT_PORT_NETLIST=$(SPACING_BAD_PORT_SIGNOFF)/layout/final.v \
	  FLAT_TOP_SPEF=$(SPACING_BAD_TOP_SIGNOFF)/parasitics/SS.spef FLAT_PORT_SPEF=$(SPACING_BAD_PORT_SIGNOFF)/parasitics/SS.spef \
	  $(CHECKS_OPENROAD) scripts/phase_spacing.tcl | tee $(CHECKS_BAD)/spacing.log; \
	  grep -q '^FAIL phase' $(CHECKS_BAD)/spacing.log
	printf '%s\n' 'read_db $(CHECKS_PORT_PLACED)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set slvt [[ord::get_db] findMaster [regsub {_R$$} [[$$inst getMaster] getName] _SL]]' \
	  '  if {$$slvt ne "NULL"} { $$inst swapMaster $$slvt }' \
	  '}' \
	  'write_db $(CHECKS_BAD)/port_slvt.odb' | $(CHECKS_OPENROAD)
	! env CELL_MIX_ODB=$(CHECKS_BAD)/port_slvt.odb CELL_MIX_KEEPOUT="100 38 120 62" $(CHECKS_OPENROAD) scripts/cell_mix.tcl
	printf '%s\n' 'read_db $(CHECKS_PORT_ODB)' 'set serial 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match BUF* [[$$inst getMaster] getName]]} { $$inst rename hold_bulk_[incr serial] }' \
	  '}' \
	  'write_db $(CHECKS_BAD)/port_hold.odb' | $(CHECKS_OPENROAD)
	! env CELL_MIX_ODB=$(CHECKS_BAD)/port_hold.odb CELL_MIX_KEEPOUT="100 38 120 62" $(CHECKS_OPENROAD) scripts/cell_mix.tcl
	env $(AUDIT_PORT_SS) AUDIT_WORK=$(CHECKS_BAD)/audit_good $(CHECKS_OPENROAD) scripts/timing_audit.tcl
	sed '/^# The scan pins and the clk_sys flops/d; /^# is bounded by one shift period/d' sdc/ohp_port_func.sdc > $(CHECKS_BAD)/uncommented.sdc
	env $(AUDIT_PORT_SS) AUDIT_WORK=$(CHECKS_BAD)/audit AUDIT_SDC=$(CHECKS_BAD)/uncommented.sdc \
	  $(CHECKS_OPENROAD) scripts/timing_audit.tcl | tee $(CHECKS_BAD)/audit_uncommented.log; \
	  grep -q '^FAIL exception without a comment' $(CHECKS_BAD)/audit_uncommented.log
	sed '/^set_input_delay.*fec_inputs/d' sdc/ohp_port_func.sdc > $(CHECKS_BAD)/unconstrained.sdc
	env $(AUDIT_PORT_SS) AUDIT_WORK=$(CHECKS_BAD)/audit AUDIT_SDC=$(CHECKS_BAD)/unconstrained.sdc \
	  $(CHECKS_OPENROAD) scripts/timing_audit.tcl | tee $(CHECKS_BAD)/audit_unconstrained.log; \
	  grep -q '^FAIL check_setup' $(CHECKS_BAD)/audit_unconstrained.log
	env $(AUDIT_PORT_SS) AUDIT_WORK=$(CHECKS_BAD)/audit AUDIT_PORT_TOLERANCE_PS=5 \
	  $(CHECKS_OPENROAD) scripts/timing_audit.tcl | tee $(CHECKS_BAD)/audit_tolerance.log; \
	  grep -q '^FAIL port registers' $(CHECKS_BAD)/audit_tolerance.log
	sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | 16;/' tb/macros/fakeram7_256x32.v > $(CHECKS_BAD)/fakeram7_256x32.v
	! scripts/bist_gate_sim --top $(CHECKS_BIST_TOP) --port $(CHECKS_BIST_PORT) --threads $(CHECKS_BIST_THREADS) \
	  --macro-model-override $(CHECKS_BAD)/fakeram7_256x32.v --work $(CHECKS_BAD)/bist
