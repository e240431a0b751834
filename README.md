# Bronzite-OHP

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It takes four OTUC slices per port from the FEC block as 128-bit words, finds frame and multiframe alignment, removes the skew between slices in register files, checks SM and PM BIP-8 and the PSI, follows ODUflex resizes, extracts the GCC bytes, and hands aligned payload tagged with its 5G tributary slot and owner to the ODU demapper. Each port is a hardened partition, `ohp_port`, placed eight times in the top, `ohp_top`, which holds the host stream decoder, the event counters, the GCC collector and the test controller. The kit is ASAP7, the clock 0.968 ns (1.033 GHz), and the flow OpenROAD-flow-scripts with the project's own Tcl hooks.

![ohp_port after placement, cells coloured by unit](doc/images/ohp_port.png)

`ohp_port` after detailed placement (commit a9a6232, variant chk): aligners in blue on the west, deskew register files in two rows with their pin channels, resize tracker in red around the monitor keep-out and its halo, tagger in brown at the east edge, PSI and GCC memories on the south edge. Drawn by `make port-picture`.

## Status

The design is **not signed off**, and the first full pass is not finished. Neither level has a routed database or GDS, neither has had a sign-off run of every check, and RTL freeze is not declared. The partition, `ohp_port`, meets setup and hold through its clock tree and routes globally with 20 tracks of overflow at the monitor keep-out's north-west corner; its detailed routing stopped three times on memory pins that no wire could reach, each cause now fixed in the flow, and the last placement left global routing 20 tracks over capacity, which the flow does not pass on to detailed routing (runs/06 to 08). `ohp_top` has been placed and its clock trunks balanced over trial views of the partition, but its timing repair after the tree met some 18,000 hold misses, one cause of which is not yet found (runs/09).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload throughput, all eight ports | at least 25.3 words a cycle | 25.387 | 712773e, `make bench-top` (bench run `test=workload,seed=1`) |
| Latency less the skew absorbed | at most 11 cycles | 8 | 712773e, same run |
| Bench at both levels | BENCH PASS | pass, 8 runs, about 28 s | 712773e, `signoff --only lock,design,bench` on both configurations |
| Line and branch coverage | 90% each | 99.5% and 99.1% | 028f90b, `signoff --only mutants,coverage` (build/signoff/top_mut1) |
| Mutants caught, all modules | 26 of 30 | 25 of 30 | 712773e, CI run (build/signoff/ci_mutants); runs/04 |
| Mutants caught, control logic | 14 of 20 | 16 of 20 | 028f90b, build/signoff/top_mut1 |
| `ohp_port` size (plan 26,000 instances) | 52,000 x 1.5 synthesized | 35,221 cells at `RSZ_CONTEXTS` 8 (37,038 at 12) | afb36d8, `make port-synth`; runs/01 |
| `ohp_top` own size (plan 15,000) | 30,000 x 1.5 synthesized | 28,450 cells | 16bbafa, `make top-synth`; runs/01 |
| `ohp_port` setup at SS after the clock tree, scan, gates, OCV, uncertainty | met | +1.24 ps, hold met (10 ps margin) | dada30b, `make port-cts` (base); runs/08 |
| `ohp_port` utilization | 53% | 53.3% on a 182.52 x 91.26 um core (die 183.60 x 92.34 um) | afb36d8, `make check-floorplan` |
| Scan chains | at most 443 in a partition, 450 pin to pin | partition chains of 409 or 410 flops; 377 to 443 from pin to pin at the top, retiming included | dada30b, `doc/handoff/shift_phase_plan.rst` |
| Hold buffers | under 8% of cell area | 3,324 buffers, 3.7% of area | dada30b, `make port-cts` (base); runs/08 |
| `ohp_port` global routing | no overflow | 20 tracks at the keep-out's north-west corner after 30 iterations (GRT-0116) | dada30b, base; runs/08 |
| `ohp_port` detailed routing | no violation | not reached with the current flow | open; runs/08 |
| Setup, hold, IR, skew and SLVT at sign-off, both levels and modes | the specification's | not measured | open |

Open items are listed in `signoff/pending`. The project's own scripts (`make own-checks`) have run only on placed netlists: the partition's 20 chains shift and capture correctly in simulation, SLVT is 4.7% of its cells (9c771c2), and BIST passes on all 80 memories in a gate-level run of the placed partition and top netlists (714843d, `make bist-gate-sim` on placed netlists). The run records are in `runs/`.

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
