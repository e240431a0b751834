# Bronzite-OHP

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It takes four OTUC slices per port from the FEC block as 128-bit words, finds frame and multiframe alignment, removes the skew between slices in register files, checks SM and PM BIP-8 and the PSI, follows ODUflex resizes, extracts the GCC bytes, and hands aligned payload tagged with its 5G tributary slot and owner to the ODU demapper. Each port is a hardened partition, `ohp_port`, placed eight times in the top, `ohp_top`, which holds the host stream decoder, the event counters, the GCC collector and the test controller. The kit is ASAP7, the clock 0.968 ns (1.033 GHz), and the flow OpenROAD-flow-scripts with the project's own Tcl hooks.

![ohp_port as routed, cells coloured by unit](doc/images/ohp_port.png)

`ohp_port` after detailed routing (run r23, flow of commit 16e067c, runs/23): aligners in blue on the west, deskew register files in two rows with their pin channels, resize tracker in red north of the keep-out, tagger in brown at the east edge, PSI and GCC memories on the south edge. Drawn by `make port-picture PORT_PICTURE_ODB=build/port/results/asap7/ohp_port/r23/6_final.odb`.

## Status

The design is **not signed off**. `ohp_port` (r23) reaches SIGNOFF PASS in `func` and in `shift`. `ohp_top` (t25m, five rounds of the top's timing ECO on t25, signed off over r23's views in groups) meets setup and hold in both modes at SS, TT and FF (setup +12.2 ps at SS, hold +6.8 ps at FF), and every group run on it passes: timing, slew, routing, DRC (no marker in 332 windows), LVS, IR drop and power in both modes, placement, grid, macros and the function group. It is not signed off because sign-off's audit of its clocks and constraints (`clocks`, `sdc`, `constrained`, `exceptions`) has not ended within a session on this top (still running 5.6 hours into a whole run on t25j, and stopped by its one-hour time-out at patience 1 on t25m with 6,424 and 5,411 of 9,171 ports done, runs/29), so no whole run of the top has ended. Of the project's own checks the partition skew and the flat clock skew miss; flat timing, the timing audit, phase spacing and the test deliverables pass on t25m. Every miss stands in `signoff/pending`, and each names its run. The integration notes, the hand-off views page and `make handoff` are on r23 and t25m. No release has been declared: the top that `make signoff` builds for itself (`base-eco2`) has not yet passed a whole run (below).

This pass closed the top's timing (runs/28). The round t25l (commit aaa6c21 on t25j) split the host output stage's enable net by position, which took that stage from -2.0 to +29.5 ps, but its hold-cell recovery left hold short at 11 endpoints and the repair restored `host_in_data[62]` with a 129 ps delay cell, setup -4.8 ps there. Since the top's hold cells are already 4.9% of its cell area against the 8% limit, the round t25m (commit f73fbd3, `TOP_ECO_RECOVER_MARGIN=off`) ran t25l's steps on t25j with every hold cell kept. The RTL is unchanged since t25, so bench, coverage and mutants stand from build/signoff/t25-function; the whole run on t25j passed them again. t25m is t25 after rounds of five ECO commits, and `make signoff` builds its own top, `base-eco2`, instead. The release clone (runs/29) has now built it: its first ECO round on `base` and its second, which keeps every hold cell (`TOP_ECO_RECOVER_MARGIN=off`, commit a7cf619), route clean, and the release run's sign-off of `base-eco2` met setup at SS by +19.6 ps and hold at FF by +6.7 ps in both modes, with routing, LVS, gatesim, bench, coverage and equivalence passing. It missed the slew limit at one pin (`u_gcc_collect/g_seg[1].u_stage/_557_/A2`, 0.3212 ns against 0.32 ns). The run then stopped on a full disk, and its power and IR had failed on the partition's report, which the partition's run, going beside it, had not yet written. `make signoff` now waits for the partition's runs before the top's (commit 4f270b2), and the simulations of the project's scripts take the top's chain lengths from the variant's own chains, since `base` stitches by location to other lengths than t25 (six of the top's chains failed against the committed plan at every select, on `base`, `base-eco` and `base-eco2` alike). The top's patience is 3, so that a whole run ends within a session with its audit failed by a three-hour time-out (commit a2f662c).

### `ohp_port`

`signoff run --record` on r23 (flow of commit 16e067c; configuration as landed with this record, in which the partition's IR and slew rows left `signoff/pending`): **SIGNOFF PASS** in func (build/signoff/port_r23-func, 28 checks passed) and in shift (build/signoff/port_r23-shift, 28 passed). `runs/signoff.csv` holds these figures.

| Partition item | Limit | r23 | r21 (last pass) |
|---|---|---|---|
| setup at SS | met | +20.9 ps | +27.0 ps |
| hold at FF | met | +1.9 ps | +5.9 ps |
| data slew, clock slew, port skew | sign-off limits | met | 1 pin at 0.336 ns |
| IR drop, func / shift | 0.4% | 0.367% / 0.116% | 0.580% VDD, 0.630% VSS / pass |
| power, func / shift | | 36.3 mW / 23.4 mW | 36.4 mW / 23.5 mW |
| clock skew inside the partition, alone (`make partition-skew`) | 60 ps at SS | 103.8 ps | 97.7 ps |
| utilization after global placement (`make check-floorplan`) | 53% | 53.5% (floorplan unchanged since r21); routed 57.8% by sign-off's figure, 59.51% by `scripts/cell_mix.tcl` (keep-out left out), reported | 53.5% |
| every other sign-off check | pass | pass | pass |

r22 kept every clock buffer 2.5 um off the memories' pin edges, cut the rows at the register files' channel ends and held the output port buffers at `HB3xp67`, which cured the slew pin. Its port buffers lost their supply pins (`global_connect` skips held cells), and one aligner flop hung beside the leaf buffers was lifted by no balancing node (port skew 74.2 ps against 48.4). r23 fixes both (runs/23). The partition's own skew is limited by the move from placement to routed parasitics, which adds 4 ps at the aligners and 36 ps at the resize tracker (runs/23, partition skew).

### `ohp_top`

![ohp_top as routed: partitions as their M6 supply pins in grey, spine fences in blue, M7 stubs and routes in orange, M7 blockages over the keep-outs and the monitor band in red](doc/images/ohp_top.png)

`ohp_top` as routed (run t25m: t25 of flow commit 11c754e over r21's views, then the ECO rounds t25e and t25f by `make top-eco` of commit 92b7fd1, t25h by that of commit 48f9cf4, t25j by that of commit 788e793 and t25m by that of commit f73fbd3 with `TOP_ECO_RECOVER_MARGIN=off`, over r23's views, with r23's GDS merged), drawn by `make top-picture TOP_VARIANT=t25m TOP_PORT_VIEWS=build/port/views_r23`. The congestion map `doc/images/ohp_top_congestion.png` is t24's.

`signoff run` on t25m in groups (`--only`; `-D variant=t25m -D port_variant=r23 -D port_views=build/port/views_r23 -D port_signoff=port_r23`, configuration of commit 249fe47, pending rows of f73fbd3): build/signoff/t25m-timing, t25m-function, t25m-layout (its routing check was killed for memory and run again as t25m-routing), t25m-decks and, in `shift`, t25m-shiftpower. Bench, coverage and mutants are t25's (build/signoff/t25-function), since the RTL has not changed. A whole run on t25j with `--record` (build/signoff/t25j-whole, started 08:57, `-j 4`) passed every check but the four of the audit and `slack` (t25j's -2.0 ps) by 12:12, and its audit was still running 5.6 hours after it began, when the session ended.

| Checks | t25m | t25j (last pass) |
|---|---|---|
| size, design, structure, equiv, crossings, rtl, gatesim, placement, grid, macros, power | pass | pass |
| bench, coverage, mutants | pass on t25's RTL (mutants 28 of 30, 19 of 20 in control); passed again in the whole run on t25j | same |
| power, func / shift | 306.3 mW / 198.3 mW | 306.3 mW / 198.3 mW |
| ir, func / shift | VDD 1.946%, VSS 1.632% / VDD 1.256%, VSS 1.054%, pass | same |
| routing | pass, no violation (t25m-routing) | pass |
| lvs, drc | pass; drc no marker in 332 windows (t25m-decks) | pass; drc no marker in 332 windows (t25j-decks, and again in t25j-whole) |
| setup at SS | met, +12.2 ps (`fec_p7_valid[0]`); the host output stage and `host_in_data` met | -2.0 ps at 4 `u_host_tx/host_out_data` registers |
| hold | met in `func` and `shift` at SS, TT and FF (+6.8 ps at FF in both modes) | met, +2.0 ps at FF |
| electrical | pass: slew, capacitance and fanout met at SS, TT and FF | pass |
| clocks, sdc, constrained, exceptions | not ended: the audit behind them was still running 5.6 hours into the whole run on t25j, and on t25m, beside one ECO round, it had done 6,424 (func) and 5,411 (shift) of the 9,171 ports of its first pass when its one-hour time-out at patience 1 stopped it (`signoff/pending`, runs/29) | not ended |
| goals, record | not judged: a run in groups measures only its groups' figures | same |

### The project's own checks

On the sign-off netlists and parasitics of t25m and r23 (build/checks_t25m, the project's scripts as of commit 42399a0, with the views of commit 48f9cf4):

* Flat timing reads every loaded driver with parasitics. It meets setup and hold in both modes at SS and FF: `func` setup +2.3 ps and hold +10.7 ps at SS, hold +1.9 ps at FF; `shift` hold +13.7 ps at SS and +1.9 ps at FF. Its pending row is removed.
* Flat clock skew: `clk_sys` 121.7 ps at SS (104.6 inside a partition, 16.8 between the partitions' `clk` pins, 54.8 for the top's leaves against the partitions' mean) and 93.8 ps at FF. The shift phases read 104.6, 152.1, 105.3 and 116.7 ps at SS (phases 0 to 3). Phase 1 reads 123.0 ps at FF. The partition alone reads 103.8 ps at SS (`make partition-skew` on r23, build/checks_t25, budget 60), so no top can meet the 100 ps until the partition does.
* The top's timing audit (`make timing-audit`) passes in both modes at SS, TT and FF (each session's log and status read; the target's summary had skipped the FF sessions, which is mended): no unconstrained endpoint, the clock slew at TT 49.4 ps at most, every port register within its window of the clock's mean, and every exception commented.
* Hold buffers are 7.24% of the partition's cell area and 4.89% of the top's. SLVT cells are 5.34% and 12.86%. The partition's routed utilization is 59.51% (`scripts/cell_mix.tcl`).
* Shift phase spacing (`make phase-spacing`) passes at SS, TT and FF with the selects SS 0, TT 10 and FF 20: steps of 1.131 to 1.218 ns at SS, 1.199 to 1.285 ns at TT and 1.187 to 1.262 ns at FF, phase 3 at 3.522, 3.715 and 3.663 ns after phase 0.
* Scan shift simulation on the final netlists passes: every partition chain alone, and every chain from the top's pins at the delay selects 10, 0 and 31 (160 partition chains and 19 of the top's, 422 flops on the longest path).
* Load, capture in `func` and unload (`make scan-capture-sim`) passes on the final netlists: the partition alone, 4 patterns (33,160 flop captures), and the top from its pins through all eight partitions, 2 patterns (147,264), with no mismatch.
* BIST on all 80 memories passes on the final netlists of t25m and r23.
* The four-state reset check passes (RTL unchanged since build/checks_t25).

### Targets

A row that names t25m measures the layout of the ECO of commit f73fbd3 on t25j (hold recovery off); the project's scripts are as of commit 42399a0; r23 is the partition's flow of commit 16e067c.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload throughput, all eight ports | at least 25.3 words a cycle | 25.387 | 50db3c4, r23 and t25 sign-off bench (`test=workload,seed=1`) |
| Latency less the skew absorbed | at most 11 cycles | 8 | same runs |
| Bench at both levels | BENCH PASS | pass | build/signoff/port_r23-func, t25-function |
| Line and branch coverage | 90% each | partition: lines 99.8%, branches 99.7%; top: lines 99.6%, branches 99.4% | same runs |
| Mutants caught, top | 85%, 70% in control logic | 28 of 30, 19 of 20 in control | t25-function |
| Mutants caught, partition | 85%, 70% in control logic | 29 of 30, 20 of 20 in control | port_r23-func |
| Static IR drop at the measured power | 0.4% in the partition, 2.0% at the top | partition r23 0.367% (func), 0.116% (shift); top t25m 1.946% of VDD, 1.632% of VSS (func), 1.256% of VDD, 1.054% of VSS (shift) | port_r23-func and -shift; t25m-layout, t25m-shiftpower |
| `ohp_port` utilization (floorplan's figure) | 53% | 53.5% after global placement; 57.8% routed (sign-off's figure), reported | r23 sign-off (`utilisation_pct`), floorplan as r21 (`make check-floorplan`) |
| Scan chains | at most 443 in a partition, 450 pin to pin | 414 to 415 in a partition, 380 to 422 pin to pin (`doc/handoff/shift_phase_plan.rst`) | r23 and t25m, `make scan-handoff` (chains as stitched in t25) |
| Hold buffers | under 8% of cell area | 7.24% in the partition (r23); 4.89% at the top (t25m) | `scripts/cell_mix.tcl` (build/checks_t25m) |
| SLVT cells | at most 25% | 5.34% (r23); 12.86% (t25m) | same |
| `ohp_port` global and detailed routing | no overflow, no violation | none, none | r23 |
| `ohp_top` global routing | no overflow | 162 in t25's flow, all on the C2 trunk's north branch, whose guides the ECO draws again on M7 | t25, t25f |
| `ohp_top` detailed routing | no violation | none; none at sign-off | t25m (make top-eco), t25m-routing |
| `ohp_top` setup and hold, `func` and `shift`, SS, TT and FF | met | setup +12.2 ps at SS (`func`), hold +6.8 ps at FF | t25m, sign-off timing group (t25m-timing) |
| Flat skew, `clk_sys` and each shift phase | 100 ps | `clk_sys` 121.7 ps at SS, 93.8 ps at FF; phases 104.6 to 152.1 ps at SS | t25m on r23, `make clock-skew` |
| Skew inside the partition, alone | 60 ps at SS | 103.8 ps | r23, `make partition-skew` |
| Shift phase steps | 1.10 to 1.40 ns, phase 3 within 3.90 ns of phase 0 | 1.131 to 1.285 ns, 3.522 to 3.715 ns | t25m on r23, `make phase-spacing` |
| Flat timing, both modes at SS and FF | met | met in both modes (`func` setup +2.3 ps at SS, hold +1.9 ps at FF) | t25m on r23, `make flat-timing` |
| Scan shift, every chain, four phases | passes | pass at selects 10, 0 and 31 | t25m on r23, `make scan-shift-sim` |
| Load, capture and unload | passes | pass, 33,160 captures in the partition and 147,264 at the top, no mismatch | t25m on r23, `make scan-capture-sim` |
| BIST on all 80 memories, final netlists | passes | pass, all 80 | t25m on r23, `make bist-gate-sim` |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make xprop-check` (build/checks_t25, RTL unchanged since) |

The figures of `runs/signoff.csv` were written by `signoff run --record` on r23; the top has none there yet, since it was signed off in groups and no whole run of the top has ended. `make signoff` now records every run it makes. The run records are in `runs/`.

## Building

The checks need these installed tools: the `signoff` command (the project's sign-off, `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in), Verilator, Icarus Verilog and KLayout with its Python module. `.ci/run` checks for them and installs the Debian packages it uses.

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,coverage` at both levels with mutants at the top, the partition through placement, the top's netlist, `signoff run --early` on both, and the floorplan and scan check |
| `make port-place`, `port-cts`, `port-route`, `port-final` | `ohp_port` stage by stage; a stage is redone only when the content of its inputs changes |
| `make top-synth`, `top-floorplan`, ... `top-final` | `ohp_top` over the partition's views |
| `make check-floorplan` | the placed partition against its floorplan and scan targets |
| `make top-eco TOP_VARIANT=NEW TOP_ECO_FROM=ROUTED` | the top's timing ECO on a routed variant, written as a variant of its own: spare hold cells and buffers that drive nothing out, earlier rounds' later host output leaves out, buffers ahead of each segment's partition clock driver for the fec inputs, high-fanout nets on `host_out_ready`'s setup paths split by position, far clock leaves copied, slew, setup and hold repair, the C2 trunk's guides, every net routed again; `make signoff` runs it twice after `top-final` (runs/25 to runs/27) |
| `make port-eco PORT_VARIANT=NEW PORT_ECO_FROM=ROUTED` | a timing ECO on a routed partition variant, written as a variant of its own: slew repair, setup repair by sizing where `PORT_ECO_SETUP_MARGIN` is given, hold repair, and the changed nets routed again; `make port-release` runs it on `base` as `make signoff` does |
| `signoff run signoff/ohp_port.toml -D variant=V`, `signoff run signoff/ohp_top.toml -D variant=T -D port_variant=V -D port_views=DIR -D port_signoff=NAME` | sign-off of a flow variant; the defaults name `base`, `build/port/views` and the partition's run in `build/signoff/ohp_port-func` and `-shift` |
| `make own-checks` | the project's own scripts: four-state reset check, scan shift simulation at the typical delay select and both extremes, load, capture and unload simulation (both from a phase plan of the variant's own chains, `make checks-plan`), flat timing, flat clock skew in its parts, the partition's own skew, the shift phase spacing, cell mix, BIST on all memories in a gate-level run, and the top's timing audit (`make timing-audit`), which stands in for sign-off's `clocks`, `sdc`, `constrained` and `exceptions` at the top where their audit does not end |
| `make own-checks-bad` | each of those scripts on a bad input, where it must fail |
| `make macro-views` | run-time copies of the memories' LEF and Liberty that both sign-off configurations name |
| `make scan-handoff` | writes the chain order of both levels and the shift phase plan into `doc/handoff/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in `build/handoff/`, listed in `doc/handoff/views.rst` |
| `make model` | regenerates the reference model's cases in `tests/cases/` and shows them unchanged |
| `make signoff` | every level from a clean checkout to GDS, the partition through one round of its ECO (variant `base-eco`, setup repaired by sizing), the top over that round's views and through two rounds of its ECO on 8 threads (variant `base-eco2`, the second keeping every hold cell and repairing slew at a 20% margin), then `signoff run --record` in both modes and the project's scripts. The partition's two runs go side by side beside the top's layout, the top's runs start once the partition's have ended, the top's shift run once its func run has passed the routing check, and the scripts once both func runs have written their parasitics. The parts' logs are in `build/signoff-logs` |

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
