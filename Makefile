SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: help test lock bench-port bench-top mutants model signoff signoff-port signoff-top

help:
	@echo "make test             the landing checks"
	@echo "make bench-top        lock, design and bench at the top"
	@echo "make port-place       ohp_port through detailed placement"
	@echo "make port-final       ohp_port to GDS"
	@echo "make port-views       ohp_port's abstract, timing views, netlist and parasitics"
	@echo "make top-synth        synthesized netlist of ohp_top"
	@echo "make top-final        ohp_top to GDS over the partition's views"
	@echo "make model            regenerate the reference model's cases and compare"
	@echo "make own-checks       the project's own scripts on the final layouts"
	@echo "make signoff          every level to GDS, then signoff and the project's scripts"
	@echo "make handoff          hand-off views of both levels in build/handoff"

# sign-off checks that need only the sources
lock:
	signoff lock

bench-port:
	signoff run signoff/ohp_port.toml --only lock,design,bench --out build/signoff/bench_port

bench-top:
	signoff run signoff/ohp_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/ohp_top.toml --only mutants --out build/signoff/mutants_top

# reference model cases
model:
	model/run_cases.sh

include flow/port/port.mk
include flow/port/views.mk
include flow/port/mend.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/capture.mk
include scripts/handoff.mk

test:
	.ci/test

# every level from a clean checkout to GDS, then the sign-off command in both modes and the
# project's scripts. Each part runs even when another fails, and the target fails if any did.
# The top is made in a make of its own, once the partition's views exist, since its
# configuration picks the partition's views when it is read. The top's audits take hours, so
# the partition's sign-off runs beside the top's layout and sign-off, and the project's
# scripts start as soon as both func runs have written their parasitics.
SIGNOFF_LOGS = build/signoff-logs

# parts run in the background, each with its log and exit status in SIGNOFF_LOGS
signoff_start = ( $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status ) &
signoff_ended = cat $(SIGNOFF_LOGS)/$(1).log; test "$$(cat $(SIGNOFF_LOGS)/$(1).status 2>/dev/null)" = 0
signoff_reported = grep -qE '^[A-Z/]+ +$(2) ' $(SIGNOFF_LOGS)/$(1).log 2>/dev/null

signoff: macro-views port-release
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	echo "signoff: the partition's sign-off writes $(SIGNOFF_LOGS)/port.log"; \
	$(call signoff_start,port,$(MAKE) --no-print-directory signoff-port) \
	echo "signoff: the project's scripts write $(SIGNOFF_LOGS)/own-checks.log"; \
	( until { $(call signoff_reported,port,parasitics) && $(call signoff_reported,top-func,parasitics); } || \
	    [ -f $(SIGNOFF_LOGS)/top.done ]; do sleep 60; done; \
	  $(call signoff_start,own-checks,$(MAKE) --no-print-directory -k own-checks) wait ) & \
	SIGNOFF_WAIT=$(SIGNOFF_LOGS)/port.status $(MAKE) --no-print-directory signoff-top || status=1; \
	touch $(SIGNOFF_LOGS)/top.done; wait; \
	$(call signoff_ended,port) || status=1; \
	$(call signoff_ended,own-checks) || status=1; \
	exit $$status

# make signoff writes each run's figures to runs/signoff.csv, which the record check of later
# runs compares with
SIGNOFF_OPTIONS = --record
SIGNOFF_PORT = signoff run signoff/ohp_port.toml -j 3 -D variant=$(PORT_SIGNOFF_VARIANT) $(SIGNOFF_OPTIONS)

# The partition that make signoff signs off and hands to the top is one ECO round on base,
# with the clock tree trimmed and setup repaired by sizing at a 10 ps margin (base-eco), then
# its mend (base-mend). Its tree balances the memories' clock pins with the registers', which
# moved hold buffers onto the memories' inputs, and base missed setup by 51 ps on a BIST
# write path through one of them and hold at FF on scan paths. The round's hold repair times
# the trimmed clock nets on estimates, and routed it missed hold at 4 endpoints and left 4
# routing violations (runs/35), which the mend repairs on the routed parasitics. The settings
# stay out of port.mk, which is an input of the partition's route stamp.
PORT_SIGNOFF_VARIANT = base-mend
# The ECO round and the mend run alone, so their detailed routing takes 14 threads.
PORT_MEND_CORES = 14
PORT_SIGNOFF_ECO = PORT_VARIANT=base-eco PORT_ECO_FROM=base PORT_ECO_SETUP_MARGIN=10 PORT_CORES=$(PORT_MEND_CORES)

.PHONY: port-release
port-release: port-final
	$(MAKE) --no-print-directory port-eco $(PORT_SIGNOFF_ECO)
	$(MAKE) --no-print-directory port-mend PORT_VARIANT=$(PORT_SIGNOFF_VARIANT) PORT_MEND_FROM=base-eco \
	  PORT_CORES=$(PORT_MEND_CORES)
	$(MAKE) --no-print-directory port-views PORT_VARIANT=$(PORT_SIGNOFF_VARIANT)

signoff-port: macro-views port-release
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/port-shift.*; status=0; \
	$(call signoff_start,port-shift,$(SIGNOFF_PORT) -D suffix=-shift -D workload=test=shift \
	  -D power_mode=shift) \
	$(SIGNOFF_PORT) || status=1; \
	wait; $(call signoff_ended,port-shift) || status=1; \
	exit $$status

.PHONY: port-views-ready
port-views-ready:
	@test -f $(TOP_PORT_VIEWS)/ohp_port.gds || { echo "signoff-top: the partition's views are missing, run make signoff-port first"; exit 1; }

# The top is signed off after two rounds of its timing ECO on the routed database, as t25e
# and t25f were made (runs/25). The rounds run on 12 threads, since detailed routing of every
# net is most of a round and the machine has 15 cores.
# The first round removes the spare hold cells of the tree stage. The second keeps every hold
# cell, because a second recovery left hold short at 11 endpoints in t25l and its repair then
# put a delay cell on a setup path (runs/28). Its slew margin is 20%, because with 10% one
# placement buffer's net of base-eco2 read 0.3212 ns at sign-off against the 0.32 ns limit
# (runs/29).
# Both rounds left one placement buffer's net shorted to u_port4's supply pins, which
# top-mend then routes again along an M7 column (runs/31).
TOP_SIGNOFF_VARIANT = base-mend
SIGNOFF_ECO_CORES = 12

signoff-top: macro-views port-views-ready top-final
	$(MAKE) --no-print-directory top-eco TOP_VARIANT=base-eco TOP_ECO_FROM=base TOP_CORES=$(SIGNOFF_ECO_CORES)
	$(MAKE) --no-print-directory top-eco TOP_VARIANT=base-eco2 TOP_ECO_FROM=base-eco \
	  TOP_CORES=$(SIGNOFF_ECO_CORES) TOP_ECO_RECOVER_MARGIN=off TOP_ECO_SLEW_MARGIN=20
	$(MAKE) --no-print-directory top-mend TOP_VARIANT=$(TOP_SIGNOFF_VARIANT) TOP_MEND_FROM=base-eco2 TOP_CORES=4
	$(MAKE) --no-print-directory signoff-top-runs

# The top's power and IR read each partition's power from the partition's report, so under
# make signoff the top's runs wait until the partition's runs have ended (SIGNOFF_WAIT). The
# shift run starts once the func run has passed its routing check, whose tiles take about
# 8.5 GB each, so that the two runs' tiles never load the machine at once. SIGNOFF_TOP_VARS
# names another partition's views and sign-off (-D port_variant=...). SIGNOFF_WAIT comes in
# the environment, since a variable on make's command line would enter the stages' stamps.
# Both runs take -j 4, so that each run's two port audits, which go to their three-hour
# time-out, run side by side; at -j 3 the shift run ran them one after the other (runs/32).
SIGNOFF_WAIT ?=
SIGNOFF_TOP_VARS = -D port_variant=$(PORT_SIGNOFF_VARIANT)
SIGNOFF_TOP = signoff run signoff/ohp_top.toml -D variant=$(TOP_SIGNOFF_VARIANT) $(SIGNOFF_TOP_VARS) \
  $(SIGNOFF_OPTIONS)

.PHONY: signoff-top-runs
signoff-top-runs:
	@until [ -z "$(SIGNOFF_WAIT)" ] || [ -f "$(SIGNOFF_WAIT)" ]; do sleep 60; done
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/top-func.*; status=0; \
	echo "signoff-top: the func run writes $(SIGNOFF_LOGS)/top-func.log"; \
	$(call signoff_start,top-func,$(SIGNOFF_TOP) -j 4) \
	until [ -f $(SIGNOFF_LOGS)/top-func.status ] || $(call signoff_reported,top-func,routing); do sleep 60; done; \
	$(SIGNOFF_TOP) -j 4 -D suffix=-shift -D workload=test=shift -D power_mode=shift || status=1; \
	wait; $(call signoff_ended,top-func) || status=1; \
	exit $$status
