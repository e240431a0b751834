# Bronzite-OHP

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It takes four OTUC slices per port from the FEC block as 128-bit words, finds frame and multiframe alignment, removes the skew between slices in register files, checks SM and PM BIP-8 and the PSI, follows ODUflex resizes, extracts the GCC bytes, and hands aligned payload tagged with its 5G tributary slot and owner to the ODU demapper. Each port is a hardened partition, `ohp_port`, placed eight times in the top, `ohp_top`, which holds the host stream decoder, the event counters, the GCC collector and the test controller. The kit is ASAP7, the clock 0.968 ns (1.033 GHz), and the flow OpenROAD-flow-scripts with the project's own Tcl hooks.

![ohp_port as routed, cells coloured by unit](doc/images/ohp_port.png)

`ohp_port` after detailed routing (run r15 of variant base, flow of commit d628fdc, runs/15): aligners in blue on the west, deskew register files in two rows with their pin channels, resize tracker in red around the monitor keep-out, tagger in brown at the east edge, PSI and GCC memories on the south edge. Drawn by `make port-picture PORT_PICTURE_ODB=build/port/results/asap7/ohp_port/base/6_final.odb`.

## Status

The design is **not signed off**. The first full pass has reached a routed database and a GDS at both levels. `signoff run` has finished on the partition in both modes and on the top in func but for its clocks check, and the top's shift-mode run had reported only its first checks when this commit was made; every miss that has been reported stands in `signoff/pending`, and the pass stays open until the top's runs have ended.

**RTL freeze** is declared as of this commit. The RTL last changed in commit 16bbafa, and none of this pass's reports asked for an RTL change that could be made and rebuilt in it: the timing misses below are being closed in the layout first. From here on an RTL change needs a report, a review finding or a failing test that asks for it, named in its commit.

### `ohp_port`, run r15

Run r15 (variant base, flow of commit d628fdc, 7 threads) split the tree's wide leaves and delayed the host read branch (runs/15), and routed with no global overflow and three detailed-route violations left, all at the monitor keep-out's north-west corner against its routing obstruction. Its die is 183.60 x 92.34 um, its core 182.52 x 91.26 um, and its utilization 53.5% at placement (cells and macros over the core less the keep-out, `make check-floorplan`) and 58.95% in the routed database (`scripts/cell_mix.tcl`, 3,853 hold buffers, tree and split buffers added), against the plan's 53% within 3 points.

`signoff run` on the partition (commit e5e98f7, `--record`, build/signoff/ohp_port and ohp_port-shift) ends **SIGNOFF OPEN** with the func workload: 21 check groups pass, among them lvs, drc (38 of the die's 190 windows), equiv, gatesim, bench, coverage, power (87.4 mW), crossings, sdc, constrained and exceptions, and every failing item is listed. The shift-workload run ends **SIGNOFF FAIL** only because the two IR rows, which the func run needs, cover every variant of the configuration, and with the shift workload the drop passes.

| Partition item | Limit | Measured (r15, sign-off) |
|---|---|---|
| setup at SS | met | -37.6 ps, `cfg_addr[0]` to `cfg_rdata[3]`, 7 endpoints |
| hold at FF | met | -12.6 ps inside the resize tracker, 16 endpoints (met at SS and TT) |
| clock slew at TT | 60 ps | 166.7 ps, 240 of 8,185 clock pins, on leaves that carry a memory's clock pin |
| port skew | 48.4 ps | met |
| data slew | 0.32 ns | 0.390 ns at SS, 147 pins |
| IR drop | 0.4% | 0.559% VDD, 0.552% VSS at a north-row register file, func workload; met with shift |
| routing | no violation | 3 at the keep-out corner (2 shorts of net `_00154_` and a spacing of `tag_data[208]` against the obstruction) |
| mutants | 85% caught | 73.3% (22 of 30) |

The project's own scripts on the partition's final netlist (this commit's scripts, r15): the scan shift simulation flushes and captures all 20 chains (409 or 410 flops; `make scan-shift-sim`), hold buffers are 6.05% of cell area and SLVT 5.06% of cells (`scripts/cell_mix.tcl`), and its utilization misses as above.

### `ohp_top`, run t16

![ohp_top as routed: partitions as their M6 supply pins in grey, spine fences in blue, M7 stubs and routes in orange, M7 keep-out blockages in red](doc/images/ohp_top.png)

`ohp_top` as routed (run t16, flow of commit cb761ca, runs/16), drawn by `make top-picture`: the M7 crossings of the partitions bunch over their east halves.

Run t16 (variant base, 6 threads) placed the top's own cells in the channels and edge strips of a die of **195.696 x 822.69 um** (core 195.696 x 822.15 um), balanced its trunks against the partition's routed views, repaired hold in bulk with 5,741 of the kit's delay cells (runs/16), and routed. Global routing first did not fit: with M7 as the top routing layer the router treats M7 over each partition as a blocked shelf, and 151,393 overflow was left; with M8 added at no capacity for global routing only, 6,257 was left after 5 rounds. Detailed routing ran 4 iterations and left 11,112 violations; no wire lies on M8. The GDS was written. The route is the first pass's and is not clean: the crossings need room in the floorplan, and more rounds of both routers.

`signoff run` on the top (at commit df4d2d9, `--record`, build/signoff/ohp_top and ohp_top-shift) passes lock, placement, size, design, grid, power, bench, coverage, equiv, corners, parasitics and ir (the bump plan's 64 VDD and 48 VSS bumps as 1,600 points), and fails structure (the lockup latches and `host_in_last` not yet listed as allowed), macros (the abstract against the LEF the layout used), crossings (364 scan and reset crossings not listed), gatesim (the partition's tag-commit assertion fires at time 0 in every run), lvs (434 shorts), routing, electrical and slack, and drc, with 18 of its 21 rules broken where detailed routing left its violations (332 of the die's 1,660 windows); clocks had not reported when this commit was made, and the shift-workload run had reported only lock, placement, size, design, grid, bench, coverage and power (pass) and structure, crossings and macros (fail, as in func). Setup misses by 483 ps at SS on the test controller's `bist_start` into the partitions (3,596 endpoints; the top's flow repairs no setup after its tree), hold by 68.9 ps at SS on lockup-latch paths and by 22.0 ps at FF.

The project's own scripts on the final netlists of t16 and r15: BIST passes on all 80 memories (`make bist-gate-sim`, 25 s); hold cells are 5.10% of the top's cell area and SLVT 11.15% of its cells; flat timing with both levels' extracted parasitics (`make flat-timing`) misses setup by 467.7 ps and hold by 118.5 ps at SS in func, hold by 35.2 ps at FF, and in shift setup by 5,950 ps (the phase spacing of `shift_phase_spacing` in the pending list) and hold by 141.8 ps at SS, and at FF setup by 1,711 ps and hold by 73.3 ps; flat clock skew (`make clock-skew`) is 361.6 ps for `clk_sys` at SS and 194.6 ps at FF, and 195 to 296 ps for the shift phases at SS, against 100 ps; the scan shift simulation (`make scan-shift-sim`) flushes all 160 partition chains through the top's retiming and lockup latches and the top's own 18 chains, up to 443 stages from pin to pin, in the four phases; its count of stages for the top's own chains, read from the shift phase plan, is new in this commit and has not yet been seen to fail on a bad plan. Flat timing annotates 12,797 drivers with no parasitics and 4,497 in part, which it reports and has not yet been traced.

### Targets

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload throughput, all eight ports | at least 25.3 words a cycle | 25.387 | e5e98f7, partition sign-off bench (`test=workload,seed=1`) |
| Latency less the skew absorbed | at most 11 cycles | 8 | e5e98f7, same run |
| Bench at both levels | BENCH PASS | pass | e5e98f7 (partition), df4d2d9 (top), sign-off runs |
| Line and branch coverage | 90% each | lines 99.755% (814 of 816), branches 99.448% (360 of 362) in the partition's bench; the top's passes, its figures in its report | e5e98f7 (partition), df4d2d9 (top), sign-off runs |
| Mutants caught, top | 85% (26 of 30) | 25 of 30 (83.3%) | df4d2d9, top sign-off run |
| Mutants caught, partition | 85% | 22 of 30 (73.3%) | e5e98f7, partition sign-off run |
| `ohp_port` utilization | 53% within 3 points | 53.5% placed, 58.95% routed | r15; `make check-floorplan`, `scripts/cell_mix.tcl` |
| Scan chains | at most 443 in a partition, 450 pin to pin | partition chains of 409 or 410 flops; 377 to 443 from pin to pin at the top, retiming included | r15 and t16, `make scan-handoff` (`doc/handoff/shift_phase_plan.rst`) |
| Hold buffers | under 8% of cell area | 6.05% in the partition; 5.10% at the top (5,741 delay cells) | r15 and t16, `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | 5.06% in the partition; 11.15% at the top | same runs |
| `ohp_port` global routing | no overflow | none | r15 |
| `ohp_port` detailed routing | no violation | 3 at the keep-out corner | r15 |
| `ohp_top` global routing | no overflow | 6,257 after 5 rounds | t16; runs/16 |
| `ohp_top` detailed routing | no violation | 11,112 after 4 iterations | t16 |
| Flat skew, `clk_sys` and each shift phase | 100 ps | `clk_sys` 361.6 ps at SS, 194.6 ps at FF; phases 195.4 to 296.0 ps at SS | t16 on r15, `make clock-skew` |
| Flat timing, both modes at SS and FF | met | func: setup -467.7 ps, hold -118.5 ps at SS, hold -35.2 ps at FF; shift: setup -5,950 ps, hold -141.8 ps at SS, setup -1,711 ps, hold -73.3 ps at FF | t16 on r15, `make flat-timing` |
| Scan shift, every chain, four phases | passes | pass: 20 partition chains alone, 178 from the top's pins | t16 on r15, `make scan-shift-sim` |
| BIST on all 80 memories, final netlists | passes | pass, all 80 | t16 on r15, `make bist-gate-sim` |
| Control outputs known after reset (Icarus) | none unknown | none unknown | this commit, `make xprop-check` |

The figures of `runs/signoff.csv` were written by `signoff run --record`. The run records are in `runs/`.

## Building

The checks need these installed tools: the `signoff` command (the project's sign-off, `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in), Verilator, Icarus Verilog and KLayout with its Python module. `.ci/run` checks for them and installs the Debian packages it uses.

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench` at both levels with mutants at the top, the partition through placement, the top's netlist, `signoff run --early` on both, and the floorplan and scan check |
| `make port-place`, `port-cts`, `port-route`, `port-final` | `ohp_port` stage by stage; a stage is redone only when the content of its inputs changes |
| `make top-synth`, `top-floorplan`, ... `top-final` | `ohp_top` over the partition's views |
| `make check-floorplan` | the placed partition against its floorplan and scan targets |
| `make own-checks` | the project's own scripts: four-state reset check, scan shift simulation, flat timing, clock skew, cell mix, BIST on all memories in a gate-level run |
| `make scan-handoff` | writes the chain order of both levels and the shift phase plan into `doc/handoff/` |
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
