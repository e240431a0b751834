# Bronzite-OHP

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It takes four OTUC slices per port from the FEC block as 128-bit words, finds frame and multiframe alignment, removes the skew between slices in register files, checks SM and PM BIP-8 and the PSI, follows ODUflex resizes, extracts the GCC bytes, and hands aligned payload tagged with its 5G tributary slot and owner to the ODU demapper. Each port is a hardened partition, `ohp_port`, placed eight times in the top, `ohp_top`, which holds the host stream decoder, the event counters, the GCC collector and the test controller. The kit is ASAP7, the clock 0.968 ns (1.033 GHz), and the flow OpenROAD-flow-scripts with the project's own Tcl hooks.

![ohp_port as routed, cells coloured by unit](doc/images/ohp_port.png)

`ohp_port` after detailed routing (run r23, flow of commit 16e067c, runs/23): aligners in blue on the west, deskew register files in two rows with their pin channels, resize tracker in red north of the keep-out, tagger in brown at the east edge, PSI and GCC memories on the south edge. Drawn by `make port-picture PORT_PICTURE_ODB=build/port/results/asap7/ohp_port/r23/6_final.odb`.

## Status

The design is **not signed off**. `ohp_port` (r23) reaches SIGNOFF PASS in `func` and in `shift`. `ohp_top` (t25 over r23) does not: it misses setup at SS by 44.7 ps, hold in `shift` at SS by 3.8 ps, slew at 59 pins, and detailed routing left 4 violations, one short and one DRC marker on one clock trunk; its hold buffers exceed 8% of its cell area. The project's partition skew, flat clock skew and flat hold in `shift` miss too. Every miss stands in `signoff/pending`, and each names its run.

This pass changed the top's RTL for timing only, each commit naming its reason: the counter banks register their own read request (8168221), the host output register and receive head load through plain enables (69fd60d), and the delay steps' selects are driven by buffers of at most 8 loads (8d8afbc). Behaviour is unchanged, and bench, coverage and mutants pass (build/signoff/t25-function). The bench now checks every scan chain at its pins in the shift run and has two new resize cases, written from the specification, which catch four of the surviving mutants; the four that no port can show are listed with their reasons in the design review (section "Mutants that no output shows").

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

`ohp_top` as routed (run t25, flow of commit 11c754e, over r21's views with r23's GDS merged, build/t25_gds_r23.log), drawn by `make top-picture TOP_VARIANT=t25 TOP_PORT_VIEWS=build/port/views_r23`. The congestion map `doc/images/ohp_top_congestion.png` is t24's.

`signoff run` on t25 in groups (`--only`; `-D variant=t25 -D port_variant=r23 -D port_views=build/port/views_r23 -D port_signoff=port_r23`, configuration of commit 50db3c4): build/signoff/t25-timing, t25-function, t25-layout, t25-decks, t25-shiftpower and t25-project.

| Checks | t25 | t24 (last pass) |
|---|---|---|
| lock, size, design, structure, equiv, crossings, rtl, placement, grid, macros, levels | pass | pass (levels open) |
| bench, coverage, gatesim, mutants | pass (mutants 28 of 30, 19 of 20 in control) | pass (26 of 30) |
| power, func / shift | 306.3 mW / 198.6 mW | 307.6 / 199.2 mW |
| ir, func / shift | 1.946% / 1.257%, pass | 1.954% / 1.262% |
| global routing | 162 overflow, M3 | 972 |
| routing | 6 violations, all on `clock_trunk_sys_C2_out` at x 101.5 um | 12 on three nets |
| lvs | 1 short, VSS to `clock_trunk_sys_C2_out` | 2 shorts |
| drc | 1 marker in 332 windows: an M7 bend at (101.53, 475.31) um on the same trunk | 1 marker |
| setup at SS | -44.7 ps at 111 of 20,321 endpoints, 1.838 ns | -109.5 ps, 3,520 endpoints, 163.4 ns |
| hold in func | met at SS, TT and FF | -14.7 ps at TT, -27.0 ps at FF |
| hold in shift | -3.8 ps at SS (2 endpoints, `scan_in`), met at TT and FF | -12.8, -10.0, -9.8 ps |
| electrical | slew over 0.32 ns at 59 pins at SS, 32 at TT, 47 at FF (0.400 ns) | 181 pins (0.574 ns) |
| clocks, sdc, constrained, exceptions | not run on t25: with signoff 1.6d on t24 the audit behind them passed about 23.5 ports a minute and was stopped unfinished (runs/24) | not reported |
| goals, record | not judged: a run in groups measures only its groups' figures | same |

The counter banks and the host clock gates are gone from the setup misses. What remains: `host_out_ready` into the output register (39 endpoints, -44.7 ps), the GCC collector's stages into its entries (29), the counters' request registers into the counters (21), and `fec_p*_valid` at five partitions (17, -11.8 ps). The flow read +13.3 ps at the tree stage and has no repair after it. t26 added slew repair with a 25% margin and setup repair with a 40 ps margin after the tree, and came out worse: setup -60.9 ps at 151 endpoints, hold in func -34.5 ps at FF at 68 endpoints, slew at 44 pins (build/signoff/t26-timing, runs/24). t25 stays the top of this pass, and the change was reverted (commit cc73e9a).

### The project's own checks

On the sign-off netlists and parasitics of t25 and r23 (build/checks_t25):

* Shift phase spacing (`make phase-spacing`) passes at SS, TT and FF with the selects SS 0, TT 10 and FF 20: steps of 1.181 to 1.250 ns at SS, 1.234 to 1.302 ns at TT and 1.212 to 1.274 ns at FF, phase 3 at 3.655, 3.791 and 3.710 ns after phase 0.
* Flat timing reads every loaded driver with parasitics. In func it misses setup by 36.7 ps at SS and meets hold (+0.4 ps at FF); in shift it meets setup (+950.0 ps at SS) and misses hold by 18.5 ps at SS and 0.5 ps at FF, from `scan_in[97]` to a retiming flop. The shift SDC now bounds only paths between phases (commit 585084c), which took the fec inputs out of the bound: on t24 over r21 shift setup read -3,026.9 ps before the fix and +944.0 ps after.
* Flat clock skew: `clk_sys` 126.1 ps at SS (104.8 inside a partition, 16.6 between the partitions' `clk` pins, 71.5 for the top's leaves against the partitions' mean) and 106.6 ps at FF. The shift phases read 104.6, 147.6, 108.2 and 110.6 ps at SS and 78.0, 104.0, 83.2 and 76.7 ps at FF (phases 0 to 3). The partition alone reads 103.8 ps at SS (`make partition-skew`, budget 60).
* Scan shift simulation on the final netlists passes: every partition chain alone, and every chain from the top's pins at the delay selects 10, 0 and 31.
* Load, capture in `func` and unload on the final netlists (`make scan-capture-sim`, new), held against a run that deposits the same state and pulses `clk_sys` once: the partition alone, 4 patterns over 20 chains (33,160 flop captures), and the top from its pins through all eight partitions, 2 patterns over 179 chains (147,264), with no mismatch and no unknown bit.
* BIST on all 80 memories passes on the final netlists of t25 and r23.
* The four-state reset check passes.
* Hold buffers are 7.24% of the partition's cell area and 11.92% of the top's (15,096 cells, over the limit of 8%): the top's hold margin of 25 ps, which cleared hold in func, doubled its bulk delay cells. SLVT cells are 5.34% and 10.10%. The partition's routed utilization is 59.51% (`scripts/cell_mix.tcl`).

### Targets

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload throughput, all eight ports | at least 25.3 words a cycle | 25.387 | 50db3c4, r23 and t25 sign-off bench (`test=workload,seed=1`) |
| Latency less the skew absorbed | at most 11 cycles | 8 | same runs |
| Bench at both levels | BENCH PASS | pass | build/signoff/port_r23-func, t25-function |
| Line and branch coverage | 90% each | partition: lines 99.8%, branches 99.7%; top: lines 99.6%, branches 99.4% | same runs |
| Mutants caught, top | 85%, 70% in control logic | 28 of 30, 19 of 20 in control | t25-function |
| Mutants caught, partition | 85%, 70% in control logic | 29 of 30, 20 of 20 in control | port_r23-func |
| Static IR drop at the measured power | 0.4% in the partition, 2.0% at the top | partition r23 0.367% (func), 0.116% (shift); top t25 1.946% (func), 1.257% (shift) | port_r23-func and -shift; t25-layout and t25-shiftpower |
| `ohp_port` utilization (floorplan's figure) | 53% | 53.5% after global placement; 57.8% routed (sign-off's figure), reported | r23 sign-off (`utilisation_pct`), floorplan as r21 (`make check-floorplan`) |
| Scan chains | at most 443 in a partition, 450 pin to pin | see `doc/handoff/shift_phase_plan.rst` | r23 and t25, `make scan-handoff` |
| Hold buffers | under 8% of cell area | 7.24% in the partition (r23); 11.92% at the top (t25), over | `scripts/cell_mix.tcl` (build/checks_t25) |
| SLVT cells | at most 25% | 5.34% (r23); 10.10% (t25) | same |
| `ohp_port` global and detailed routing | no overflow, no violation | none, none | r23 |
| `ohp_top` global routing | no overflow | 162, all on M3 | t25 |
| `ohp_top` detailed routing | no violation | 4; 6 at sign-off, one net | t25 |
| Flat skew, `clk_sys` and each shift phase | 100 ps | `clk_sys` 126.1 ps at SS, 106.6 ps at FF; phases 104.6 to 147.6 ps at SS, 76.7 to 104.0 ps at FF | t25 on r23, `make clock-skew` |
| Skew inside the partition, alone | 60 ps at SS | 103.8 ps | r23, `make partition-skew` |
| Shift phase steps | 1.10 to 1.40 ns, phase 3 within 3.90 ns of phase 0 | 1.181 to 1.302 ns, 3.655 to 3.791 ns | t25 on r23, `make phase-spacing` |
| Flat timing, both modes at SS and FF | met | func: setup -36.7 ps at SS, hold met; shift: setup met, hold -18.5 ps at SS, -0.5 ps at FF | t25 on r23, `make flat-timing` |
| Scan shift, every chain, four phases | passes | pass at selects 10, 0 and 31 | t25 on r23, `make scan-shift-sim` |
| Load, capture and unload | passes | pass, 33,160 captures in the partition and 147,264 at the top, no mismatch | t25 on r23, `make scan-capture-sim` |
| BIST on all 80 memories, final netlists | passes | pass, all 80 | t25 on r23, `make bist-gate-sim` |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make xprop-check` (build/checks_t25) |

The figures of `runs/signoff.csv` were written by `signoff run --record` on r23; the top has none there yet. The run records are in `runs/`.

## Building

The checks need these installed tools: the `signoff` command (the project's sign-off, `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in), Verilator, Icarus Verilog and KLayout with its Python module. `.ci/run` checks for them and installs the Debian packages it uses.

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,coverage` at both levels with mutants at the top, the partition through placement, the top's netlist, `signoff run --early` on both, and the floorplan and scan check |
| `make port-place`, `port-cts`, `port-route`, `port-final` | `ohp_port` stage by stage; a stage is redone only when the content of its inputs changes |
| `make top-synth`, `top-floorplan`, ... `top-final` | `ohp_top` over the partition's views |
| `make check-floorplan` | the placed partition against its floorplan and scan targets |
| `make port-eco PORT_VARIANT=NEW PORT_ECO_FROM=ROUTED` | a timing ECO on a routed partition variant, written as a variant of its own; its round r17k passed sign-off's routing and LVS (runs/20, ECO routing); r23 passes without it, and `make signoff` does not use it |
| `signoff run signoff/ohp_port.toml -D variant=V`, `signoff run signoff/ohp_top.toml -D variant=T -D port_variant=V -D port_views=DIR -D port_signoff=NAME` | sign-off of a flow variant; the defaults name `base`, `build/port/views` and the partition's run in `build/signoff/ohp_port-func` and `-shift` |
| `make own-checks` | the project's own scripts: four-state reset check, scan shift simulation at the typical delay select and both extremes, load, capture and unload simulation, flat timing, flat clock skew in its parts, the partition's own skew, the shift phase spacing, cell mix, BIST on all memories in a gate-level run, and the top's timing audit (`make timing-audit`), which stands in for sign-off's `clocks`, `sdc`, `constrained` and `exceptions` at the top where their audit does not end |
| `make own-checks-bad` | each of those scripts on a bad input, where it must fail |
| `make macro-views` | run-time copies of the memories' LEF and Liberty that both sign-off configurations name |
| `make scan-handoff` | writes the chain order of both levels and the shift phase plan into `doc/handoff/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in `build/handoff/`, listed in `doc/handoff/views.rst` |
| `make model` | regenerates the reference model's cases in `tests/cases/` and shows them unchanged |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` in both modes and the project's scripts |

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
