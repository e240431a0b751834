CAPTURE_WORK ?= $(CURDIR)/build/checks/capture
CAPTURE_PORT_RESULTS ?= $(CHECKS_PORT_RESULTS)
CAPTURE_TOP_RESULTS ?= $(CHECKS_TOP_RESULTS)
CAPTURE_PORT_NETLIST ?= $(CAPTURE_PORT_RESULTS)/6_final.v
CAPTURE_PORT_CHAINS ?= $(CAPTURE_PORT_RESULTS)/scan_chains.txt
CAPTURE_TOP_NETLIST ?= $(CAPTURE_TOP_RESULTS)/6_final.v
CAPTURE_TOP_CHAINS ?= $(CAPTURE_TOP_RESULTS)/scan_chains.txt
CAPTURE_PLAN ?= $(CHECKS_PLAN)

# The top shifts through all eight partitions at about 0.8 s a cycle, which makes about
# 20 minutes for two patterns, so it takes fewer patterns than the partition alone.
CAPTURE_PORT_PATTERNS ?= 4
CAPTURE_TOP_PATTERNS ?= 2
CAPTURE_DELAY_SELECT ?= 10

CAPTURE_TOP = --top $(CAPTURE_TOP_NETLIST) --plan $(CAPTURE_PLAN) --delay-select $(CAPTURE_DELAY_SELECT)

.PHONY: scan-capture-sim scan-capture-sim-bad

scan-capture-sim: checks-plan
	scripts/scan_capture_sim $(CAPTURE_PORT_NETLIST) $(CAPTURE_PORT_CHAINS) --patterns $(CAPTURE_PORT_PATTERNS) \
	  --work $(CAPTURE_WORK)/port
	scripts/scan_capture_sim $(CAPTURE_PORT_NETLIST) $(CAPTURE_PORT_CHAINS) $(CAPTURE_TOP) \
	  --top-chains $(CAPTURE_TOP_CHAINS) --patterns $(CAPTURE_TOP_PATTERNS) --work $(CAPTURE_WORK)/top

# The partition's bad input has two neighbouring flops of its first chain changed over, and
# the top's has the bits of its first two chains changed over. Those two must be of one
# length, as chains 163 and 165 of t24 are (397 flops).
CAPTURE_BAD = $(CAPTURE_WORK)/bad

scan-capture-sim-bad:
	@mkdir -p $(CAPTURE_BAD)
	awk '$$1 == "chain" { chains++ } chains == 1 && $$1 != "chain" && !done { \
	  if (first == "") { first = $$0; next } print; print first; done = 1; next } { print }' \
	  $(CAPTURE_PORT_CHAINS) > $(CAPTURE_BAD)/port_swapped.txt
	scripts/scan_capture_sim $(CAPTURE_PORT_NETLIST) $(CAPTURE_BAD)/port_swapped.txt --patterns $(CAPTURE_PORT_PATTERNS) \
	  --work $(CAPTURE_BAD)/port | tee $(CAPTURE_BAD)/port.log; \
	  grep -q '^FIGURE scan_capture_mismatches [1-9]' $(CAPTURE_BAD)/port.log && \
	  grep -q '^FAIL scan_capture_sim' $(CAPTURE_BAD)/port.log
	awk 'NR == FNR { if ($$1 == "chain" && ++seen <= 2) bit[seen] = $$2; next } \
	  $$1 == "chain" && ++headers <= 2 { $$2 = bit[3 - headers]; $$3 = "scan_in[" $$2 "]"; $$4 = "scan_out[" $$2 "]" } \
	  { print }' $(CAPTURE_TOP_CHAINS) $(CAPTURE_TOP_CHAINS) > $(CAPTURE_BAD)/top_swapped.txt
	scripts/scan_capture_sim $(CAPTURE_PORT_NETLIST) $(CAPTURE_PORT_CHAINS) $(CAPTURE_TOP) \
	  --top-chains $(CAPTURE_BAD)/top_swapped.txt --patterns 1 --work $(CAPTURE_BAD)/top | tee $(CAPTURE_BAD)/top.log; \
	  grep -q '^FIGURE scan_capture_mismatches [1-9]' $(CAPTURE_BAD)/top.log && \
	  grep -q '^FAIL scan_capture_sim' $(CAPTURE_BAD)/top.log
