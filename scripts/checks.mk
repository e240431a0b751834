CHECKS_WORK = $(CURDIR)/build/checks
CHECKS_THREADS ?= 3
CHECKS_PORT_RESULTS ?= $(CURDIR)/build/port/results/asap7/ohp_port/base
CHECKS_TOP_RESULTS ?= $(CURDIR)/build/top/results/asap7/ohp_top/base
CHECKS_PORT_SIGNOFF ?= $(CURDIR)/build/signoff/ohp_port-func
CHECKS_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/ohp_top

# final views of each level, as the flow and sign-off leave them
CHECKS_PORT_ODB ?= $(CHECKS_PORT_RESULTS)/6_final.odb
CHECKS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_PORT_CHAINS ?= $(CHECKS_PORT_RESULTS)/scan_chains.txt
CHECKS_PORT_NETLIST ?= $(CHECKS_PORT_SIGNOFF)/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
CHECKS_PORT_SPEF ?= $(CHECKS_PORT_SIGNOFF)/parasitics/$$corner.spef
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_SIGNOFF)/parasitics/$$corner.spef

CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)

.PHONY: own-checks own-checks-bad xprop-check scan-shift-sim flat-timing clock-skew cell-mix bist-gate-sim

own-checks: xprop-check scan-shift-sim flat-timing clock-skew cell-mix bist-gate-sim

xprop-check:
	scripts/xprop_check --work $(CHECKS_WORK)/xprop

scan-shift-sim:
	scripts/scan_shift_sim $(CHECKS_PORT_NETLIST) $(CHECKS_PORT_CHAINS) --work $(CHECKS_WORK)/scan_port
	scripts/scan_shift_sim $(CHECKS_PORT_NETLIST) $(CHECKS_PORT_CHAINS) --top $(CHECKS_TOP_NETLIST) \
	  --work $(CHECKS_WORK)/scan_top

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
	    env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(CHECKS_WORK)/$@ \
	      FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_PORT_NETLIST=$(CHECKS_PORT_NETLIST) \
	      FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) FLAT_PORT_SPEF=$(CHECKS_PORT_SPEF) \
	      $(CHECKS_OPENROAD) scripts/$(subst -,_,$@).tcl || status=1; \
	  done; \
	done; \
	exit $$status

cell-mix:
	env CELL_MIX_ODB=$(CHECKS_PORT_ODB) CELL_MIX_KEEPOUT="100 38 120 62" $(CHECKS_OPENROAD) scripts/cell_mix.tcl
	env CELL_MIX_ODB=$(CHECKS_TOP_ODB) $(CHECKS_OPENROAD) scripts/cell_mix.tcl

# netlist of the placed partition, for the shift simulation before the layout exists
$(CHECKS_WORK)/port_place.v: $(CHECKS_PORT_RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	echo 'read_db $<; write_verilog $@' | $(CHECKS_OPENROAD)

# Each script must fail on a bad input: a unit without one reset, a chain cut at one flop,
# a netlist cut short, a partition with most of its cells on SLVT, and a routed partition
# whose buffers all carry the names of hold buffers (16% of cell area in r15).
CHECKS_BAD = $(CHECKS_WORK)/bad

own-checks-bad: $(CHECKS_WORK)/port_place.v
	@mkdir -p $(CHECKS_BAD)
	sed '/valid_q <= 1.b0;/d' rtl/host_tx.sv > $(CHECKS_BAD)/host_tx.sv
	! scripts/xprop_check --replace $(CHECKS_BAD)/host_tx.sv --work $(CHECKS_BAD)/xprop
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $(CHECKS_BAD)/port_cut_chain.v
	! scripts/scan_shift_sim $(CHECKS_BAD)/port_cut_chain.v $(CHECKS_PORT_RESULTS)/scan_chains.txt \
	  --work $(CHECKS_BAD)/scan_port
	head -n 20000 $< > $(CHECKS_BAD)/port_short.v
	! env FLAT_MODE=func FLAT_CORNER=SS FLAT_WORK=$(CHECKS_BAD)/flat FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  FLAT_PORT_NETLIST=$(CHECKS_BAD)/port_short.v $(CHECKS_OPENROAD) scripts/flat_timing.tcl
	! env FLAT_MODE=func FLAT_CORNER=SS FLAT_WORK=$(CHECKS_BAD)/flat FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  FLAT_PORT_NETLIST=$(CHECKS_BAD)/port_short.v $(CHECKS_OPENROAD) scripts/clock_skew.tcl
	printf '%s\n' 'read_db $(CHECKS_PORT_RESULTS)/3_place.odb' \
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
	sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | 16;/' tb/macros/fakeram7_256x32.v > $(CHECKS_BAD)/fakeram7_256x32.v
	! scripts/bist_gate_sim --top $(CHECKS_BIST_TOP) --port $(CHECKS_BIST_PORT) --threads $(CHECKS_BIST_THREADS) \
	  --macro-model-override $(CHECKS_BAD)/fakeram7_256x32.v --work $(CHECKS_BAD)/bist
