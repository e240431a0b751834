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
include flow/top/top.mk
include scripts/checks.mk
include scripts/handoff.mk

test:
	.ci/test

# every level from a clean checkout to GDS, then the sign-off command and the project's scripts
signoff: signoff-port signoff-top own-checks

signoff-port: port-final port-views
	signoff run signoff/ohp_port.toml
	signoff run signoff/ohp_port.toml -D suffix=-shift -D workload=test=shift -D power_mode=shift

signoff-top: signoff-port top-final
	signoff run signoff/ohp_top.toml
	signoff run signoff/ohp_top.toml -D suffix=-shift -D workload=test=shift -D power_mode=shift
