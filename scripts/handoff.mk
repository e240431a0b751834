HANDOFF_PORT_CHAINS ?= $(PORT_RESULTS)/scan_chains.txt
HANDOFF_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
HANDOFF_WORK = $(CURDIR)/build/checks/handoff

.PHONY: scan-handoff scan-handoff-bad handoff handoff-bad

# chain order and shift phase plan in doc/handoff
scan-handoff:
	scripts/scan_handoff $(HANDOFF_PORT_CHAINS) $(HANDOFF_TOP_CHAINS)

# The generator must fail on a chain header whose count is one too high, on a phase table
# short of one entry, on a TT select that the specification's table does not give, and on
# a partition chain past its limit. The last case must still write the plan.
scan-handoff-bad:
	@mkdir -p $(HANDOFF_WORK)
	rm -rf $(HANDOFF_WORK)/count $(HANDOFF_WORK)/table $(HANDOFF_WORK)/select $(HANDOFF_WORK)/long
	awk 'NR == 1 { $$5 += 1 } { print }' $(HANDOFF_PORT_CHAINS) > $(HANDOFF_WORK)/port_count.txt
	! scripts/scan_handoff $(HANDOFF_WORK)/port_count.txt $(HANDOFF_TOP_CHAINS) --out $(HANDOFF_WORK)/count
	test ! -e $(HANDOFF_WORK)/count/shift_phase_plan.rst
	sed "0,/2'd3, /s///" rtl/tst_ctrl.sv > $(HANDOFF_WORK)/tst_ctrl.sv
	! scripts/scan_handoff $(HANDOFF_PORT_CHAINS) $(HANDOFF_TOP_CHAINS) \
	  --test-controller $(HANDOFF_WORK)/tst_ctrl.sv --out $(HANDOFF_WORK)/table
	test ! -e $(HANDOFF_WORK)/table/shift_phase_plan.rst
	sed 's/TT 10/TT 12/' sdc/delay_select.tcl > $(HANDOFF_WORK)/delay_select.tcl
	! scripts/scan_handoff $(HANDOFF_PORT_CHAINS) $(HANDOFF_TOP_CHAINS) \
	  --delay-selects $(HANDOFF_WORK)/delay_select.tcl --out $(HANDOFF_WORK)/select
	test ! -e $(HANDOFF_WORK)/select/shift_phase_plan.rst
	awk '$$1 == "chain" && $$2 == 19 { $$5 += 40 } { print } END { for (i = 0; i < 40; i++) print "extra_" i }' \
	  $(HANDOFF_PORT_CHAINS) > $(HANDOFF_WORK)/port_long.txt
	! scripts/scan_handoff $(HANDOFF_WORK)/port_long.txt $(HANDOFF_TOP_CHAINS) --out $(HANDOFF_WORK)/long
	grep -q 'exceed a limit' $(HANDOFF_WORK)/long/shift_phase_plan.rst

# hand-off views of both levels in build/handoff, with a manifest
# The sources are those that make signoff signs off: each level's final results of its
# variant, the partition's views folder that the top is timed with, and the top's sign-off
# run in func, whose layout and extraction the top's timing models are written from.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/ohp_top-func
HANDOFF_TOP_VIEWS ?= $(CURDIR)/build/handoff/top_views/$(TOP_VARIANT)
HANDOFF_CORES ?= 2
handoff_libraries = "$$($(TOP_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: *//p')"

handoff:
	@scripts/handoff --port-variant $(PORT_VARIANT) --top-variant $(TOP_VARIANT) \
	  --port-results $(PORT_RESULTS) --port-views $(PORT_VIEWS) \
	  --top-results $(TOP_RESULTS) --top-signoff $(HANDOFF_TOP_SIGNOFF) --top-views $(HANDOFF_TOP_VIEWS) \
	  --libraries slow $(call handoff_libraries,WC) --libraries typical $(call handoff_libraries,TC) \
	  --libraries fast $(call handoff_libraries,BC) --threads $(HANDOFF_CORES) --out $(HANDOFF_DIR)

# The hand-off must stop, before any view is written and without a manifest, on a top
# sign-off folder that lacks the FF parasitics, and on a partition views folder whose stamp
# names another database.
HANDOFF_BAD = $(CURDIR)/build/checks_handoff

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/signoff/parasitics $(HANDOFF_BAD)/views
	ln -s $(abspath $(HANDOFF_TOP_SIGNOFF))/layout $(HANDOFF_BAD)/signoff/layout
	ln -s $(addprefix $(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics/,SS.spef TT.spef) $(HANDOFF_BAD)/signoff/parasitics/
	! $(MAKE) --no-print-directory handoff HANDOFF_TOP_SIGNOFF=$(HANDOFF_BAD)/signoff \
	  HANDOFF_DIR=$(HANDOFF_BAD)/spef > $(HANDOFF_BAD)/spef.log 2>&1
	grep -q 'parasitics/FF.spef is missing' $(HANDOFF_BAD)/spef.log
	test ! -e $(HANDOFF_BAD)/spef/manifest.txt
	ln -s $(addprefix $(abspath $(PORT_VIEWS))/,*.lef *.lib *.spef) $(HANDOFF_BAD)/views/
	sed '2s|.*|$(PORT_WORK)/results/asap7/ohp_port/other/6_final.odb|' $(PORT_VIEWS)/views.stamp > $(HANDOFF_BAD)/views/views.stamp
	! $(MAKE) --no-print-directory handoff PORT_VIEWS=$(HANDOFF_BAD)/views \
	  HANDOFF_DIR=$(HANDOFF_BAD)/views_out > $(HANDOFF_BAD)/views.log 2>&1
	grep -q 'holds the views of build/port/results/asap7/ohp_port/other/6_final.odb' $(HANDOFF_BAD)/views.log
	test ! -e $(HANDOFF_BAD)/views_out/manifest.txt
