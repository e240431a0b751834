# Bronzite-OHP

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It takes four OTUC slices per port from the FEC block as 128-bit words, finds frame and multiframe alignment, removes the skew between slices in register files, checks SM and PM BIP-8 and the PSI, follows ODUflex resizes, extracts the GCC bytes, and hands aligned payload tagged with its 5G tributary slot and owner to the ODU demapper. Each port is a hardened partition, `ohp_port`, placed eight times in the top, `ohp_top`, which holds the host stream decoder, the event counters, the GCC collector and the test controller. The kit is ASAP7, the clock 0.968 ns (1.033 GHz), and the flow OpenROAD-flow-scripts with the project's own Tcl hooks.

![ohp_port as routed, cells coloured by unit](doc/images/ohp_port.png)

`ohp_port` after detailed routing and its ECO round with the clock trim (variant `base-eco`, flow of commit 2ad07e5, runs/35): aligners in blue on the west, deskew register files in two rows with their pin channels, resize tracker in red north of the keep-out, tagger in brown at the east edge, PSI and GCC memories on the south edge. Drawn by `make port-picture PORT_PICTURE_ODB=build/port/results/asap7/ohp_port/base-eco/6_final.odb`.

## Status

The design is **not signed off**. The figures below come from two layouts, and each row says which:

* The last layout that was signed off is the partition `base-eco` under the top `base-mend`, made by the flow of commit e3fa1dd with the top's ECO rounds of commit 0d8b638 and routing mend of 91edcfa, and signed off by `make signoff` at commit e4fb5d9 (runs/32). Its top `func` run ended FAIL only on a pending row that was mended after the run. Its `shift` run was stopped in its last audit and has no verdict. Every figure of the top and of the project's own checks below is of this layout.
* The flow on main has changed since. The partition's ECO round trims the clock tree on routed parasitics (commits db835f8 and 2ad07e5), and a mend after it repairs hold on the routed parasitics (commit 073dfbb). The top's ECO rounds take the shift phases' input references at FF and read the host and fec inputs with the later references of the project's flat timing (commit 867fe5e). The top's M8 and M9 straps are 1.5 um wide and 1.0 um apart (commit 46383fb). The partition was built again from a clean checkout at 2ad07e5 (runs/35). Its ECO round, `base-eco`, meets r23's clock-pin spread in its Liberty views, but routed it misses hold by 34.6 ps at SS and 25.9 ps at FF and left 4 routing violations. Its mend, `base-mend` (commit 073dfbb), meets setup and hold with no routing violation and keeps the spread within r23's. `base-mend` is the variant that `make signoff` signs off. The partition was built once more from an empty build folder at commit dccf629 (runs/37), and `base`, `base-eco` and `base-mend` gave the figures of runs/35 again. Its sign-off in both modes had passed every group that had reported when this status was written, and `clocks`, which holds the port-register skew, had not reported, so it has no verdict. The top's ECO and grid scripts have not been laid out, and no top has been built over the rebuilt partition.

Misses of the signed-off layout: the partition's port-register skew (68.9 ps against 48.4 ps), the top's hold in `shift` at FF (-0.35 ps), its IR share in `func` (2.50% of VDD, 2.19% of VSS), setup in the project's flat timing (-4.1 ps), and clock skew at both levels (205.9 ps inside the partition against its 60 ps, 234.8 ps flat for `clk_sys` at SS against 100 ps). Each stands in `signoff/pending` with its figure and run, so no release is declared.

### `ohp_port`

`make signoff` (`signoff run --record` on the earlier `base-eco` in both modes, runs/32): **SIGNOFF OPEN** in both modes, 27 checks passed, `clocks` open on the port skew; `runs/signoff.csv` holds its figures. The rebuilt partition has flow and view figures (runs/35, built again with the same figures in runs/37) and the groups of an unended sign-off (runs/37).

| Partition item | Limit | `base-eco` of runs/32, sign-off | `base-mend` at 073dfbb, flow (runs/35) | r23 (RTL before the PSI mend, SRAM clock pins not balanced) |
|---|---|---|---|---|
| setup at SS | met | +6.2 ps | +3.5 ps | +20.9 ps |
| hold at SS, at FF | met | met, +6.0 ps at FF | +12.5 ps, +6.9 ps | met, +1.9 ps at FF |
| routing violations | none | none | none | none |
| clock pins of the Liberty view, earliest to latest, SS / FF | r23's 174.3 ps / 108.6 ps | 212.4 ps / 148.3 ps (miss) | 154.3 ps / 103.4 ps | 174.3 ps / 108.6 ps |
| port-register skew (`clocks`) | 48.4 ps | 68.9 ps at SS, 55 of 1,350 port registers over (miss) | not measured | met |
| data slew, clock slew | sign-off limits | met | met (`electrical`, both modes, unended sign-off of runs/37) | met |
| IR drop, func / shift | 0.4% | 0.338% / 0.116% | not measured | 0.367% / 0.116% |
| power, func / shift | | 37.5 mW / 24.1 mW | not measured | 36.3 mW / 23.4 mW |
| mutants, lines, branches | 85%, 90%, 90% | 100%, 99.8%, 99.7% | the RTL is unchanged | 29 of 30, 99.8%, 99.7% |
| clock skew inside the partition, every sink (`make partition-skew`) | 60 ps at SS | 205.9 ps (miss) | not measured | 103.8 ps, SRAMs left out |
| utilization, routed (sign-off's figure) | reported | 58.8% | not measured | 57.8% |
| DRC, LVS, antennas, equivalence, crossings, gatesim, bench, every other check | pass | pass | in both modes LVS, equivalence, crossings, bench, routing, slack, corners, parasitics, electrical, lock, placement, size, grid, structure and design pass, coverage and power in func, macros in shift (unended sign-off of runs/37); DRC, antennas, gatesim, mutants and `clocks` had not reported | pass |

`base-mend`'s setup and hold are the mend's own reading of its routed database, on the flow's SDC with extracted parasitics (FLW-1131 in build/port/logs/asap7/ohp_port/base-mend/5_6_mend.log), and its clock-pin figures are from its Liberty views (`make port-views`, build/port/views), runs/35. The spread came from clock nets that route round the keep-out and the SRAMs after the tree was balanced on placement parasitics (runs/31). The ECO round now moves the trunk of the registers east of the south memories to a feed north of them, shortens late gated rows of the resize tracker, and delays early leaves of port registers. Its hold repair timed the trimmed nets on estimates, which the mend redoes on the routed parasitics.

### `ohp_top`

`make signoff` signed off `base-mend`: the top `base` (runs/30), two ECO rounds (`base-eco`, `base-eco2`, runs/31) and the routing mend, which routes one placement buffer's net across `u_port4` again along an M7 column (runs/31, runs/32).

`make signoff` (`signoff run --record` on `base-mend` in both modes, build/signoff/ohp_top-func and ohp_top-shift, runs/32): **SIGNOFF FAIL** in `func`; the `shift` run was stopped in its last audit and has no verdict. The func run failed only its `record` check, because nothing failed any more under the pending row for the top's missing record. The shift run failed `ir`, because the IR row's key covered the shift run, whose drop passes. After these checks the record row was removed and the IR row narrowed to `ohp_top-func`. Neither check was run again. Every other failing item is on the pending list: IR in func, hold in shift at FF, and the four checks behind sign-off's port audit, which stopped at its 180-minute time-out in the func run ('tool:' rows, with `make timing-audit` standing in and passing).

| Top item | Limit | `base-mend` over `base-eco` (sign-off, runs/32) | t25m over r23 (sign-off, RTL before the PSI mend) |
|---|---|---|---|
| setup, `func` at SS | met | +6.6 ps | +12.2 ps |
| hold, `func` at SS and FF | met | +6.4 ps, +7.8 ps | +6.8 ps at FF |
| hold, `shift` at FF | met | -0.35 ps at 2 of 20,313 endpoints, from `fec_p0_valid[2]` (miss) | met |
| static IR drop, `func`, VDD / VSS | 2.0% | 2.50% / 2.19% (miss) | 1.946% / 1.632% on the earlier bump plan |
| static IR drop, `shift`, VDD / VSS | 2.0% | 1.61% / 1.41% | |
| DRC, LVS and routing | no violation | pass, DRC on 332 of the die's 1,660 windows | pass |
| mutants, all and control | 85%, 70% | 93.3%, 95.0% | |
| lock, placement, size, design, structure, grid, equivalence, crossings, macros, power, bench, coverage, parasitics, electrical, corners, gate simulation, RTL against netlist | pass | pass | pass |
| audit behind `clocks`, `sdc`, `constrained`, `exceptions` | pass | stopped at the 180-minute time-out ('tool:' rows); `make timing-audit` passes | not run |
| bumps | one 50 um array | 34 VDD and 34 VSS bumps | 64 and 51 on two offset grids |

The drop misses because the partitions' load reaches the top's grid only through two M7 stubs of each rail near the partition's centre line, where sign-off joins each partition's current. 55 to 60% of the drop lies in the partition's M6 straps between those stubs and the centre line, and most of the rest in the M8 and M9 mesh (runs/33). Wider M8 and M9 straps with the bump array moved 9.6 um east read 1.96% in trials on a copy of the layout, and one more M7 stub pair on the partitions' centre line read 1.45%. Neither has been built. In this layout the M8 and M9 straps stand 0.9 um apart where the technology LEF asks 1.0 um between shapes that wide, a rule that sign-off's DRC does not judge (pending row `upper_grid_spacing`, runs/33); main's grid sets them 1.0 um apart, which has not been built. The hold miss in `shift` is an input path whose minimum delay is referenced to a scan retiming flop's clock pin: the second ECO round took the phase's reference at both corners at once, a register 14.6 ps later at FF than sign-off's, and main's ECO takes it at FF (runs/35), which has not been built.

![ohp_top base-mend as routed: partitions as their M6 supply pins in grey, M7 stubs and routes in orange, M7 blockages over the keep-outs and the monitor band in red](doc/images/ohp_top.png)

`ohp_top` `base-mend` as routed (runs/31), drawn by `make top-picture TOP_VARIANT=base-mend`.

### The project's own checks

Under `make signoff` the scripts ran on `base-mend`'s sign-off netlist and SPEF and ended at 01:21 (build/checks, runs/32). The four-state reset check, the shift simulation of the partition and of the top at delay selects 10, 0 and 31, the load, capture and unload simulation, the shift phase spacing, the hold buffer and SLVT shares, BIST of the 80 memories on the netlists and the top's timing audit (`make timing-audit`) pass. Flat timing misses setup in `func` at SS by 4.1 ps, from `host_in_valid` to `u_host_rx/ready_q`, where sign-off over the partition's Liberty views reads +6.6 ps. Flat skew over every sink misses for every clock, `clk_sys` at 234.8 ps at SS and 170.8 ps at FF and the shift phases at 207.5 to 231.2 ps at SS. 207.1 ps of it at SS lies inside a partition.

### Targets

Rows name their run. The layout is commit e3fa1dd's flow with the top's ECO rounds of commit 0d8b638 and the routing mend of 91edcfa: `base-eco` for the partition and `base-mend` for the top. `make signoff` below is the run of runs/32 at e4fb5d9.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload throughput, all eight ports | at least 25.3 words a cycle | 25.387 | 5c34a9c, build/signoff/rtl-top-bench and ohp_port-func (`test=workload,seed=1`) |
| Latency less the skew absorbed | at most 11 cycles | 8 | same runs |
| Bench at both levels | BENCH PASS | pass, with `psi_soft_reset` and `psi_bist_end` at the top | make signoff: ohp_top-func (15 of 15), ohp_port-func (12 of 12) |
| Line and branch coverage | 90% each | partition: lines 99.8%, branches 99.7%; top: lines 99.6%, branches 99.4% | ohp_port-func; rtl-top-bench |
| Mutants caught, partition | 85%, 70% in control logic | 100%, 100% in control | make signoff: ohp_port-func |
| Mutants caught, top | 85%, 70% in control logic | 93.3%, 95.0% in control | make signoff: ohp_top-func |
| Static IR drop at the measured power | 0.4% in the partition, 2.0% at the top | partition 0.338% (func), 0.116% (shift); top 2.50% of VDD and 2.19% of VSS in func (miss), 1.61% and 1.41% in shift | make signoff: ohp_port-func and -shift, ohp_top-func and -shift |
| `ohp_port` setup and hold, both modes, SS, TT and FF | met | setup +6.2 ps at SS, hold +6.0 ps at FF | make signoff: ohp_port-func |
| `ohp_port` global and detailed routing | no overflow, no violation | none, none | `base` flow, `base-eco` ECO and sign-off |
| `ohp_top` global routing | no overflow | 324, 162 on each of M3 and M5 | `base`, `make top-final` at e3fa1dd |
| `ohp_top` detailed routing, DRC and LVS | no violation | none | make signoff: ohp_top-func and -shift, `base-mend` |
| `ohp_top` setup and hold, `func` and `shift` | met | setup +6.6 ps at SS; hold +6.4 ps at SS and +7.8 ps at FF in `func`, -0.35 ps at FF in `shift` (miss) | make signoff: ohp_top-func |
| Flat skew, `clk_sys` and each shift phase, every sink | 100 ps | `clk_sys` 234.8 ps at SS and 170.8 ps at FF, phases 207.5 to 231.2 ps at SS and 148.1 to 193.9 ps at FF (miss) | make signoff: build/checks |
| Skew inside the partition, every sink | 60 ps at SS | 205.9 ps (miss) | make signoff: build/checks/partition-skew |
| Four-state reset, scan shift at three delay selects, scan capture | as in the requirements | pass | make signoff: build/checks |
| Flat timing, both netlists with every SPEF | met | setup -4.1 ps in `func` at SS (miss); `func` at FF and `shift` at SS and FF pass | make signoff: build/checks/flat-timing |
| Hold buffers, SLVT cells, phase spacing, BIST on the netlists | as in the requirements | partition 7.52% of cell area and 5.34% of cells, top 5.57% and 12.03%; phase spacing and BIST pass | make signoff: build/checks |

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
| `make port-eco PORT_VARIANT=NEW PORT_ECO_FROM=ROUTED` | a timing ECO on a routed partition variant, written as a variant of its own: the clock tree trimmed on the routed parasitics, slew repair, setup repair by sizing where `PORT_ECO_SETUP_MARGIN` is given, hold repair, and every net routed again; `make port-release` runs it on `base` as `make signoff` does |
| `make port-mend PORT_VARIANT=NEW PORT_MEND_FROM=ECO` | hold repaired on an ECO variant's routed parasitics, the drivers of the nets that its routing left with a violation taken off and put back for the incremental global route, and every net routed again, written as a variant of its own; `make port-release` runs it on `base-eco` as `make signoff` does |
| `signoff run signoff/ohp_port.toml -D variant=V`, `signoff run signoff/ohp_top.toml -D variant=T -D port_variant=V -D port_views=DIR -D port_signoff=NAME` | sign-off of a flow variant; the defaults name `base`, `build/port/views` and the partition's run in `build/signoff/ohp_port-func` and `-shift` |
| `make own-checks` | the project's own scripts: four-state reset check, scan shift simulation at the typical delay select and both extremes, load, capture and unload simulation (both from a phase plan of the variant's own chains, `make checks-plan`), flat timing, flat clock skew in its parts, the partition's own skew, the shift phase spacing, cell mix, BIST on all memories in a gate-level run, and the top's timing audit (`make timing-audit`), which stands in for sign-off's `clocks`, `sdc`, `constrained` and `exceptions` at the top where their audit does not end |
| `make own-checks-bad` | each of those scripts on a bad input, where it must fail |
| `make macro-views` | run-time copies of the memories' LEF and Liberty that both sign-off configurations name |
| `make scan-handoff` | writes the chain order of both levels and the shift phase plan into `doc/handoff/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in `build/handoff/`, listed in `doc/handoff/views.rst` |
| `make model` | regenerates the reference model's cases in `tests/cases/` and shows them unchanged |
| `make signoff` | every level from a clean checkout to GDS, the partition through one round of its ECO (variant `base-eco`, clock tree trimmed, setup repaired by sizing) and its mend (`base-mend`), the top over the mend's views and through two rounds of its ECO on 12 threads (`base-eco`, `base-eco2`, the second keeping every hold cell and repairing slew at a 20% margin) and the routing mend (`base-mend`), then `signoff run --record` in both modes and the project's scripts. The partition's two runs go side by side beside the top's layout, the top's runs start once the partition's have ended, the top's shift run once its func run has passed the routing check, and the scripts once both func runs have written their parasitics. The parts' logs are in `build/signoff-logs` |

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
