# Snowstorm-CHE

Snowstorm-CHE is the multi-slot joint channel estimator of a 5G base-station uplink SoC. It combines the DMRS
least-squares estimates of a bundle of up to eight PUSCH slots into one smoothed estimate per slot and subcarrier.
It checks each slot's phase continuity against the previous slot, fits a common phase and a linear drift across
the bundle, folds the derotation into an 8 × 8 Wiener table and combines the slots with four complex taps per
cycle. It is one flat ASAP7 hard macro, `snowstorm_che`, with one clock (`core_clk`, 1,105.92 MHz), AXI4-Stream
ports and eight 256 × 64 SRAM macros, implemented with OpenROAD-flow-scripts.

![Routed layout after the names ECO, run route_1](doc/img/layout_routed.png)

The design is **not signed off**. The RTL is frozen (commit c544079) and passes its testbench bit-exact against the
reference model. The frozen RTL is routed with zero router violations, and its GDS passes DRC and LVS in `signoff`
(run route_1). Sign-off still fails on setup at SS (-46.4 ps), hold at FF (-8.6 ps), slew, one clock pin's slew and
the rtl check (run signoff_eco_1, commit 4f55e54). Every miss is listed in `signoff/pending`. The hand-off LEF and
Liberty views, a whole `signoff` run with `--record`, and the own checks on the final database are open.

## Targets and results

Implementation figures in rows that name route_1 or signoff_eco_1 come from `runs/route_1.rst` (flow of commit
8939809, names ECO and sign-off settings of commit 4f55e54). Bench figures are from `signoff run signoff/snowstorm_che.toml --only lock,design,bench,coverage,mutants` in the CI
run of commit 8939809. Implementation figures are from runs place_3 and cts_2 (`runs/`) on the frozen RTL
(commit c544079) with the flow of commit 8939809. The flow's view times `scan_en` as a free input; sign-off holds
it by case analysis.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk, setup at SS with OCV and 27 ps uncertainty | 904.22 ps, WNS ≥ 0 | -46.4 ps extracted (54 endpoints); TT +152 ps, FF +229 ps | signoff_eco_1 |
| hold at SS and FF, 8 ps uncertainty | WNS ≥ 0 | SS +13.5 ps, FF -8.6 ps (78 endpoints, bank write data), both modes | signoff_eco_1 |
| clock tree | banks' clocks about 50 ps ahead of their registers | register latency 643 to 729 ps at SS (spread 85 ps); banks 37 to 79 ps ahead | cts_2 |
| scan shift mode | 100 MHz, eight chains | 8 chains of 1,419 to 1,420 flops; shift simulation passed on the stitched netlist of cts_1; not timed after the tree | cts_1, cts_2 |
| I/O budgets (in 360 ps, out 400 ps, reset 450 ps) | from the mean clock arrival | `signoff --early` passes sdc, constrained, exceptions | CI |
| outline | 4:1, 46% starting utilization | core 386.64 × 96.66 µm, die 395.28 × 98.82 µm, 45.96% at the floorplan | place_3 |
| placed cells | about 50,000 planned (limit 100,000) | 83,981 after synthesis; 90,919 placed after the tree and repair | cts_2 |
| drain of an 8-slot bundle | ≤ 8,192 cycles | 8,191 | bench, test=workload |
| first estimate after the closing beat | ≤ 200 cycles | 124 worst over all runs | bench |
| bit-exact against the model | every beat | 12 of 12 runs pass | bench |
| coverage | 90% lines and branches | 99.15% lines, 98.43% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, routing check passes | route_1 |
| congestion over the combining network | zero overflow, ≤ 85% per layer | overflow 0, at most 23.4% (M2) at global route | cts_2 |
| static IR drop | 3% per rail, 2.5 mW per SRAM | 2.03% (14.2 mV); SRAMs 3.1 mW each from Liberty at the workload; total 52.9 mW at TT | signoff_eco_1 |
| SLVT share | ≤ 32% of cells | 18.59% of 81,422 cells at global placement | place_3 |
| DRC and LVS | clean | DRC and LVS pass; router 0 violations; 475,272 µm of wire | route_1 |

## Size

Synthesis of the frozen RTL gives 83,981 cells, not the planned 50,000. The count is set by more than the combining
taps: the combiner holds 23,000 cells, the correlator 21,000 (six 16 × 16 products per estimate and the continuity
test), the weight generator 18,400 (a pipelined rotation CORDIC, the fold and 1,536 weight flops behind 64 clock
gates), the egress 7,900, the drift fit 5,300 and the configuration with its staging copy 3,300. COMBINE_TAPS is 4:
two taps would save about 8,000 cells but double the drain to 16,384 cycles, above the specification's 8,192.

## Use

The test command is `make ci`. It runs the reference model's unit tests, the sign-off command's lock, design, bench,
coverage and mutants checks, the flow through global placement with its placement gate, the floorplan check and its
failure demonstration, and `signoff run --early` on the placed database. It took 28 minutes on 5 threads.

| Target | What it does |
| --- | --- |
| `make ci` | everything above |
| `make model-test` | the reference model's unit tests, including a byte-for-byte regeneration of `tests/cases` |
| `make bench` | lock, design, bench, coverage and mutants in `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow in `build/flow`, through global placement and its gate |
| `make check-floorplan`, `make test-check-floorplan` | the floorplan and scan check, and its failure on a bad floorplan |
| `make early` | `signoff run --early` on the global placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route with the congestion check, detailed route, fill and the final report |
| `make eco`, `make gds` | the names ECO on the filled database, then its final report and GDS under `build/flow/results/asap7/snowstorm_che/eco` |
| `make check-congestion`, `make test-check-congestion` | overflow and track use over the combining network, and its failure on a lowered limit |
| `make own-checks`, `make test-own-checks` | scan shift simulation, four-state run, SLVT share and the floorplan check on the final database, and their failures on faulty inputs |
| `make signoff` | the flow to GDS, the full `signoff` run and the own checks |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and jq. `build/` holds
every result and is not committed.

The block is one flat level, so there is no hierarchy, no budget split between levels and no flat-timing script.

## Contents

| Path | Contents |
| --- | --- |
| `doc/plan.rst` | the specification: function, arithmetic, bundles, latency, floorplan and clocking |
| `doc/interface.rst` | ports, packets, framing, hold rules, where requests meet, reset counts |
| `doc/design_review.rst` | the review table of the plan |
| `doc/integration.rst` | views, pins, budgets, clock, reset, test and power for the SoC |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model, its unit tests and the vector generator |
| `tests/cases/` | generated bench vectors and the floorplan check's bad input |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings and Tcl hooks: outline, scan, floorplan, pins, power grid, checks |
| `scripts/` | the project's own checks: floorplan, congestion, scan shift, four-state run, SLVT share |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Open items

- Detailed route, fill, GDS, the hand-off views (LEF, Liberty at SS and FF, SPEF) and the ECO stage have not run.
  Global route of the frozen RTL is clean, so detailed routing is the next run.
- `make signoff` has not run to the end, so there is no extracted timing in either mode, and no power, IR drop,
  DRC, LVS, equivalence or crossing result. `signoff/pending` lists the one measured miss of the own checks.
- The four-state check fails on the stitched placed netlist (`signoff/pending`): `scan_out` is unknown after reset
  because each chain ends on a datapath flop without reset, and `m_axis_tdata` shows unknowns spread from unreset
  datapath registers of the drift fit, although two-state runs of that netlist from zeros, ones and random starts
  match the model on every beat. It passes on the RTL.
- Hold after the global-route repair and the shift mode after the tree were not read.
- The cell count is 1.7 times the plan (see Size).
- Two mutants of the 'all' draw survive: an inverted clock on one weight clock gate (no functional test can see a
  half-cycle-early load of a weight that is read much later) and a carry term of the fit's final adder that the
  prover did not settle in time. Two control mutants survive: an equivalent one in the correlator and an
  off-by-one in the close permit's read threshold, which the specification does not state exactly enough at the
  ports to test.
- CI takes about 30 minutes on 5 to 6 threads, above the 20-minute aim, mostly synthesis and global placement.
- Timing of the SRAM macros rests on the kit's single typical view, derated by 10%, so every figure that includes
  them is an estimate.
