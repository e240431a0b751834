# Bronzite-OHP

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It takes four OTUC slices per port from the FEC block as 128-bit words, finds frame and multiframe alignment, removes the skew between slices in register files, checks SM and PM BIP-8 and the PSI, follows ODUflex resizes, extracts the GCC bytes, and hands aligned payload tagged with its 5G tributary slot and owner to the ODU demapper. Each port is a hardened partition, `ohp_port`, placed eight times in the top, `ohp_top`, which holds the host stream decoder, the event counters, the GCC collector and the test controller. The kit is ASAP7, the clock 0.968 ns (1.033 GHz), and the flow OpenROAD-flow-scripts with the project's own Tcl hooks.

![ohp_port as routed, cells coloured by unit](doc/images/ohp_port.png)

`ohp_port` after detailed routing and its ECO round (variant `base-eco`, flow of commit e3fa1dd, runs/30): aligners in blue on the west, deskew register files in two rows with their pin channels, resize tracker in red north of the keep-out, tagger in brown at the east edge, PSI and GCC memories on the south edge. Drawn by `make port-picture PORT_PICTURE_ODB=build/port/results/asap7/ohp_port/base-eco/6_final.odb`.

## Status

The design is **not signed off**. The RTL answers a PSI read taken as a soft reset ends, the top's bumps stand on one 50 um array shared by both rails, and the clock skew counts every sink, SRAM clock pins included. Both levels were laid out again for these changes (runs/30), and `make signoff` ran on that layout at commit 0d8b638 (runs/31). The partition `base-eco` is OPEN in both modes, with only its port-register skew failing. The top missed its IR share on the new array, hold in `shift` at FF by 0.35 ps and, in the project's flat timing, setup by 4.1 ps, and routing left one net shorted to a partition's supply pins, which `make top-mend` now routes again. The partition misses its own skew budget, and the flat skew of `clk_sys` over both levels misses as well (234.8 ps at SS against 100). Every miss stands in `signoff/pending` with its figure and run, so no release is declared.

### `ohp_port`

`make signoff` (`signoff run --record` on `base-eco` in both modes, build/signoff/ohp_port-func and ohp_port-shift, 15:36 to 16:21 in runs/31): **SIGNOFF OPEN** in both modes, 27 checks passed, `clocks` open on the port skew. The figures equal runs/30's, and `runs/signoff.csv` holds them.

| Partition item | Limit | `base-eco` | r23 (RTL before the PSI mend, SRAM clock pins not balanced) |
|---|---|---|---|
| setup at SS | met | +6.2 ps | +20.9 ps |
| hold at FF | met | +6.0 ps | +1.9 ps |
| port-register skew (`clocks`) | 48.4 ps | 68.9 ps at SS, 55 of 1,350 port registers over (miss) | met |
| data slew, clock slew | sign-off limits | met | met |
| IR drop, func / shift | 0.4% | 0.338% / 0.116% | 0.367% / 0.116% |
| power, func / shift | | 37.5 mW / 24.1 mW | 36.3 mW / 23.4 mW |
| mutants, lines, branches | 85%, 90%, 90% | 100%, 99.8%, 99.7% | 29 of 30, 99.8%, 99.7% |
| clock skew inside the partition, every sink (`make partition-skew`) | 60 ps at SS | 205.9 ps (miss) | 103.8 ps, SRAMs left out |
| utilization, routed (sign-off's figure) | reported | 58.8% | 57.8% |
| DRC, LVS, routing, antennas, equivalence, crossings, gatesim, bench, every other check | pass | pass | pass |

Both skew misses come from clock nets that route round the keep-out and the SRAMs. The resize tracker's 80 row roots and a few trunk nets, such as the one ahead of the tagger's `dmp_data[310]`, route at 2 to 3 times their half-perimeter, so their stages read up to 145 ps against placement estimates of 67 to 84 ps. The spread over every clock pin is 82.8 ps after the tree stage, 164.7 ps at global route and 205.9 ps routed (runs/31). Balancing on global-route parasitics was tried twice and did not mend it. The tree that runs/31 points to, with no clock net across the keep-out or the SRAMs, has not been built.

### `ohp_top`

`make signoff` took the top `base` (runs/30) through its two ECO rounds on 12 threads, from 15:37 to 19:04 (runs/31). Both rounds, like `base`, left one net, a placement buffer's from the channel under `u_port4` to the one above, jogging on M6 across the partition's supply pins. `make top-mend` (`base-mend`) routes that net again along an M7 column, and detailed routing then ended with no violation. `make signoff` now runs it after the second round and signs off `base-mend`.

The top runs of this `make signoff` had started on `base-eco2` before the mend existed, and had not ended at the landing. The figures below are the checks that had reported by then (build/signoff/ohp_top-func), and LVS and routing of `base-mend` from a run of those checks alone.

| Top item | Limit | `base-eco2` over `base-eco` (sign-off) | t25m over r23 (sign-off, RTL before the PSI mend) |
|---|---|---|---|
| setup, `func` at SS | met | +6.6 ps | +12.2 ps |
| hold, `func` at SS and FF | met | +6.4 ps, +7.8 ps | +6.8 ps at FF |
| hold, `shift` at FF | met | -0.35 ps at 2 of 20,313 endpoints, from `fec_p0_valid[2]` (miss) | met |
| static IR drop, `func`, VDD / VSS | 2.0% | 2.50% / 2.19% (miss) | 1.946% / 1.632% on the earlier bump plan |
| routing and LVS | no violation | 10 M6 shorts and 4 V6 cut-spacing errors on one net; `base-mend`: pass, sign-off's `lvs` and `routing` run alone | pass |
| lock, placement, size, design, structure, grid, equivalence, crossings, macros, power, bench, coverage, parasitics, electrical, corners, gate simulation | pass | pass | pass |
| bumps | one 50 um array | 34 VDD and 34 VSS bumps | 64 and 51 on two offset grids |

The drop misses because the new array has 34 bumps a rail where t25m's plan had 64 VDD bumps, over the same M9 mesh. The grid has not been strengthened for it. The audit behind `clocks`, `sdc`, `constrained` and `exceptions` ('tool:' rows of `signoff/pending`) was tried again in this run, at patience 3, and had not ended at the landing.

![ohp_top base-mend as routed: partitions as their M6 supply pins in grey, M7 stubs and routes in orange, M7 blockages over the keep-outs and the monitor band in red](doc/images/ohp_top.png)

`ohp_top` `base-mend` as routed (runs/31), drawn by `make top-picture TOP_VARIANT=base-mend`.

### The project's own checks

`make partition-skew` on `base-eco` misses, as above. Under `make signoff` the scripts started on `base-eco2`'s sign-off netlist and SPEF. By the landing the four-state reset check, the shift simulation of the partition and of the top at delay selects 10, 0 and 31 (20 chains, 8,290 flops, none failing) and the load, capture and unload simulation (4 patterns, 33,160 bits compared, no mismatch) had passed (build/checks). Flat timing misses setup in `func` at SS by 4.1 ps, from `host_in_valid` to `u_host_rx/ready_q`, where sign-off over the partition's Liberty views reads +6.6 ps (build/checks/flat-timing, pending row `flat_timing`). The flat skew of `clk_sys` over every sink reads 234.8 ps at SS and 170.8 ps at FF, against 100 ps, and 207.1 ps of it at SS lies inside a partition. The shift phases' skew and the rest had not ended. On t25m over r23 they passed except for the two skew checks (runs/28, runs/29), which left the SRAM clock pins out then.

### Targets

Rows name their run. The new layout is commit e3fa1dd's flow with the top's ECO rounds of commit 0d8b638: `base-eco` for the partition, `base-eco2` for the top's sign-off figures, and `base-mend` for its routing. `make signoff` below is the run of runs/31 at 0d8b638.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload throughput, all eight ports | at least 25.3 words a cycle | 25.387 | 5c34a9c, build/signoff/rtl-top-bench and ohp_port-func (`test=workload,seed=1`) |
| Latency less the skew absorbed | at most 11 cycles | 8 | same runs |
| Bench at both levels | BENCH PASS | pass, with `psi_soft_reset` and `psi_bist_end` at the top | make signoff: ohp_top-func (15 of 15), ohp_port-func (12 of 12) |
| Line and branch coverage | 90% each | partition: lines 99.8%, branches 99.7%; top: lines 99.6%, branches 99.4% | ohp_port-func; rtl-top-bench |
| Mutants caught, partition | 85%, 70% in control logic | 100%, 100% in control | ohp_port-func |
| Mutants caught, top | 85%, 70% in control logic | 93.3%, 95.0% in control | `.ci/run` on a clean clone of 0d9e691 (build/signoff/ci_mutants of that clone) |
| Static IR drop at the measured power | 0.4% in the partition, 2.0% at the top | partition 0.338% (func), 0.116% (shift); top 2.50% of VDD and 2.19% of VSS in func (miss), shift not reported at the landing | make signoff: ohp_port-func and -shift, ohp_top-func |
| `ohp_port` setup and hold, both modes, SS, TT and FF | met | setup +6.2 ps at SS, hold +6.0 ps at FF | ohp_port-func |
| `ohp_port` global and detailed routing | no overflow, no violation | none, none | `base` flow, `base-eco` ECO and sign-off |
| `ohp_top` global routing | no overflow | 324, 162 on each of M3 and M5 | `base`, `make top-final` at e3fa1dd |
| `ohp_top` detailed routing | no violation | `base-eco2`: 10 shorts and 4 cut-spacing errors on one net; `base-mend`: none | make signoff: ohp_top-func; `signoff run --only lvs,routing` on `base-mend` (build/signoff/base-mend-routing) |
| `ohp_top` setup and hold, `func` and `shift` | met | setup +6.6 ps at SS; hold +6.4 ps at SS and +7.8 ps at FF in `func`, -0.35 ps at FF in `shift` (miss) | make signoff: ohp_top-func, `base-eco2` |
| Flat skew, `clk_sys` and each shift phase, every sink | 100 ps | `clk_sys` 234.8 ps at SS and 170.8 ps at FF (miss), 207.1 ps of it inside a partition; shift phases not reported by the landing | make signoff: build/checks, `base-eco2` |
| Skew inside the partition, every sink | 60 ps at SS | 205.9 ps | `base-eco`, `make partition-skew` |
| Four-state reset, scan shift at three delay selects, scan capture | as in the requirements | pass | make signoff: build/checks/xprop, scan_port, scan_top, capture |
| Flat timing, both netlists with every SPEF | met | setup -4.1 ps in `func` at SS (miss); `func` at FF and `shift` at SS and FF pass, hold at least +4.4 ps | make signoff: build/checks/flat-timing, `base-eco2` |
| Hold buffers, SLVT cells, scan chains, phase spacing, BIST on the netlists | as in the requirements | not ended by the landing | make signoff |

The run records are in `runs/`. The figures of r23 and t25m, the layout of the RTL before the PSI mend, stand in runs/23 to runs/29.

## Building

The checks need these installed tools: the `signoff` command (the project's sign-off, `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in), Verilator, Icarus Verilog and KLayout with its Python module. `.ci/run` checks for them and installs the Debian packages it uses.

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,coverage` at both levels with mutants at the top, the partition through placement, the top's netlist, `signoff run --early` on both, and the floorplan and scan check |
| `make port-place`, `port-cts`, `port-route`, `port-final` | `ohp_port` stage by stage; a stage is redone only when the content of its inputs changes |
| `make top-synth`, `top-floorplan`, ... `top-final` | `ohp_top` over the partition's views |
| `make check-floorplan` | the placed partition against its floorplan and scan targets |
| `make top-eco TOP_VARIANT=NEW TOP_ECO_FROM=ROUTED` | the top's timing ECO on a routed variant, written as a variant of its own: spare hold cells and buffers that drive nothing out, earlier rounds' later host output leaves out, buffers ahead of each segment's partition clock driver for the fec inputs, high-fanout nets on `host_out_ready`'s setup paths split by position, far clock leaves copied, slew, setup and hold repair, the C2 trunk's guides, every net routed again; `make signoff` runs it twice after `top-final` (runs/25 to runs/27) |
| `make top-mend TOP_VARIANT=NEW TOP_MEND_FROM=ROUTED` | each net of `TOP_MEND_GUIDES` that crosses a partition routed again along an M7 column, every other net kept as routed, written as a variant of its own; `make signoff` runs it after the second ECO round |
| `make port-eco PORT_VARIANT=NEW PORT_ECO_FROM=ROUTED` | a timing ECO on a routed partition variant, written as a variant of its own: slew repair, setup repair by sizing where `PORT_ECO_SETUP_MARGIN` is given, hold repair, and the changed nets routed again; `make port-release` runs it on `base` as `make signoff` does |
| `signoff run signoff/ohp_port.toml -D variant=V`, `signoff run signoff/ohp_top.toml -D variant=T -D port_variant=V -D port_views=DIR -D port_signoff=NAME` | sign-off of a flow variant; the defaults name `base`, `build/port/views` and the partition's run in `build/signoff/ohp_port-func` and `-shift` |
| `make own-checks` | the project's own scripts: four-state reset check, scan shift simulation at the typical delay select and both extremes, load, capture and unload simulation (both from a phase plan of the variant's own chains, `make checks-plan`), flat timing, flat clock skew in its parts, the partition's own skew, the shift phase spacing, cell mix, BIST on all memories in a gate-level run, and the top's timing audit (`make timing-audit`), which stands in for sign-off's `clocks`, `sdc`, `constrained` and `exceptions` at the top where their audit does not end |
| `make own-checks-bad` | each of those scripts on a bad input, where it must fail |
| `make macro-views` | run-time copies of the memories' LEF and Liberty that both sign-off configurations name |
| `make scan-handoff` | writes the chain order of both levels and the shift phase plan into `doc/handoff/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in `build/handoff/`, listed in `doc/handoff/views.rst` |
| `make model` | regenerates the reference model's cases in `tests/cases/` and shows them unchanged |
| `make signoff` | every level from a clean checkout to GDS, the partition through one round of its ECO (variant `base-eco`, setup repaired by sizing), the top over that round's views and through two rounds of its ECO on 12 threads (`base-eco`, `base-eco2`, the second keeping every hold cell and repairing slew at a 20% margin) and the routing mend (`base-mend`), then `signoff run --record` in both modes and the project's scripts. The partition's two runs go side by side beside the top's layout, the top's runs start once the partition's have ended, the top's shift run once its func run has passed the routing check, and the scripts once both func runs have written their parasitics. The parts' logs are in `build/signoff-logs` |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file; `rtl/lib/` holds the wrappers of SRAMs, clock gates, synchronizers, clock muxes and lockup latches |
| `tb/` | the top-level testbench, its test plan, and the project's behavioural models of the three SRAM macros |
| `model/` | the reference model of a port and the generator of `tests/cases/` |
| `sdc/` | constraints by level and mode |
| `flow/` | the ORFS configurations and hooks of each level, and the scan scripts they share |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
