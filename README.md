# Bronzite-OHP

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It takes four OTUC slices per port from the FEC block as 128-bit words, finds frame and multiframe alignment, removes the skew between slices in register files, checks SM and PM BIP-8 and the PSI, follows ODUflex resizes, extracts the GCC bytes, and hands aligned payload tagged with its 5G tributary slot and owner to the ODU demapper. Each port is a hardened partition, `ohp_port`, placed eight times in the top, `ohp_top`, which holds the host stream decoder, the event counters, the GCC collector and the test controller. The kit is ASAP7, the clock 0.968 ns (1.033 GHz), and the flow OpenROAD-flow-scripts with the project's own Tcl hooks.

![ohp_port as routed, cells coloured by unit](doc/images/ohp_port.png)

`ohp_port` after detailed routing (commit 51e0c2e flow, run r13 of variant base, runs/13): aligners in blue on the west, deskew register files in two rows with their pin channels, resize tracker in red around the monitor keep-out, tagger in brown at the east edge, PSI and GCC memories on the south edge. Drawn by `make port-picture PORT_PICTURE_ODB=build/port/results/asap7/ohp_port/base/6_final.odb`.

## Status

The design is **not signed off**, and the first full pass is not finished. The partition, `ohp_port`, is routed and has a GDS and its abstract and timing views (slow, typical and fast, each written in a session of its own). Its sign-off runs in both modes (commit a52dbdd, build/signoff/ohp_port and ohp_port-shift) were still running when this commit was made. Of the checks finished by then, lvs and routing fail on the two shorts below; slack misses setup by 47 ps on the host read path and 11 ps on two tagger outputs at SS, and hold by up to 41 ps inside the resize tracker at every corner; electrical finds 160 pins over the 0.32 ns slew limit at SS; clocks finds a clock slew of 319 ps (limit 60 ps) at the resize tracker's rows, whose gated subtrees are built from BUFx4 since runs/10, and a port skew of 50.4 ps against 48.4; ir reads 0.56% drop against the partition's 0.4% with the func workload and passes with the shift workload; crossings found the scan chains' last registers driving `scan_out` with no entry, which is now listed; structure failed on unread configuration bits, the unread `test_mode` port and three constant tag bits, which are now allowed with their reasons. Placement, grid, size, design, equiv, bench, parasitics, corners, power, macros, coverage, sdc, constrained and exceptions passed; drc and gatesim had not reported, and structure has not been run again with the new entries. Every miss stands in `signoff/pending`. `ohp_top` has no routed database: its clock-tree step now starts from real hold misses instead of the -6.8 ns figure of runs/09, which came from the flow's own constraint handling, but its hold repair stops at a buffer cap with 5,336 endpoints missing by about 20 ps, and it has run only on trial views of the partition (runs/14). RTL freeze is not declared.

The partition (run r13, base, with the flow of commit 51e0c2e and the later route-repair stage) routed with no global-route overflow and two detailed-route shorts left, at the keep-out's north-west corner between two of the resize tracker's row clock nets and two signal nets (runs/13). Its setup misses at SS by 35.8 ps in the flow's final report, on the tagger's outputs, the tracker's row clock-gate enables and the host read data (runs/12 gives the paths of the run before, which has the same three groups).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload throughput, all eight ports | at least 25.3 words a cycle | 25.387 | 712773e, `make bench-top` (bench run `test=workload,seed=1`) |
| Latency less the skew absorbed | at most 11 cycles | 8 | 712773e, same run |
| Bench at both levels | BENCH PASS | pass, 8 runs, about 28 s | 712773e, `signoff --only lock,design,bench` on both configurations |
| Line and branch coverage | 90% each | 99.5% and 99.1% | 51e0c2e RTL, `signoff --only coverage` (build/signoff/cov_top) |
| Mutants caught, all modules | 26 of 30 | 25 of 30 | 712773e, CI run (build/signoff/ci_mutants); runs/04 |
| Mutants caught, control logic | 14 of 20 | 16 of 20 | 028f90b, build/signoff/top_mut1 |
| `ohp_port` size (plan 26,000 instances) | 52,000 x 1.5 synthesized | 35,221 cells at `RSZ_CONTEXTS` 8 (37,038 at 12) | afb36d8, `make port-synth`; runs/01 |
| `ohp_top` own size (plan 15,000) | 30,000 x 1.5 synthesized | 28,450 cells | 16bbafa, `make top-synth`; runs/01 |
| `ohp_port` utilization | 53% | 53.5% on a 182.52 x 91.26 um core (die 183.60 x 92.34 um) | 51e0c2e, r13, `make check-floorplan` |
| Scan chains | at most 443 in a partition, 450 pin to pin | partition chains of 409 or 410 flops; 377 to 443 from pin to pin at the top, retiming included | 51e0c2e, r13 (partition); dada30b, `doc/handoff/shift_phase_plan.rst` (top) |
| Hold buffers | under 8% of cell area | 3,367 after the tree (+3.8% of area) and 284 after global route | 51e0c2e, r13; runs/13 |
| `ohp_port` global routing | no overflow | no overflow | 51e0c2e, r13; runs/13 |
| `ohp_port` detailed routing | no violation | 2 M3 shorts after 40 iterations | 51e0c2e, r13; runs/13 |
| `ohp_port` setup at SS, routed, flow's report | met | -35.8 ps, TNS -310 ps | 51e0c2e, r13, `6_finish.rpt` |
| `ohp_port` IR drop, flow's report | 0.4% (the partition's share of 3%) | 0.54% worst, from the flow's own analysis with its default sources | 51e0c2e, r13, `6_finish.rpt` |
| `ohp_port` setup at sign-off, SS | met | -47.2 ps (host read), -11.0 ps (two outputs) | a52dbdd, r13, `signoff run` (shift configuration) |
| `ohp_port` hold at sign-off | met | -41.1 ps SS, -27.2 ps TT, -37.0 ps FF, in the resize tracker | a52dbdd, r13, same run |
| `ohp_top` sign-off, IR, skew and SLVT at both levels | the specification's | not measured | open |

Open items are listed in `signoff/pending`. The project's own scripts (`make own-checks`) have run only on placed netlists, apart from the four-state reset check, which passed on the RTL of this commit: the partition's 20 chains shift and capture correctly in simulation, SLVT is 4.7% of its cells (9c771c2), and BIST passes on all 80 memories in a gate-level run of the placed partition and top netlists (714843d, `make bist-gate-sim` on placed netlists). The run records are in `runs/`.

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
