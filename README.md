# Snowstorm-CHE

Snowstorm-CHE is the multi-slot joint channel estimator of a 5G base-station uplink SoC. It combines the DMRS
least-squares estimates of a bundle of up to eight PUSCH slots into one smoothed estimate per slot and subcarrier.
It checks each slot's phase continuity against the previous slot, fits a common phase and a linear drift across
the bundle, folds the derotation into an 8 × 8 Wiener table and combines the slots with four complex taps per
cycle. It is one flat ASAP7 hard macro, `snowstorm_che`, with one clock (`core_clk`, 1,105.92 MHz), AXI4-Stream
ports and eight 256 × 64 SRAM macros, implemented with OpenROAD-flow-scripts.

![Routed layout after the timing ECO, run signoff_1](doc/img/layout_routed.png)

The design is **not signed off**. The RTL is frozen (commit c544079) and passes its testbench bit-exact against the
reference model. `make signoff` ran from a clean clone (run signoff_1, flow and ECO of commit e77ceff, own-check
tests of commit 505a6fb): the frozen RTL routes with zero router violations, its GDS passes DRC and LVS, and 23
`signoff` checks pass. The verdict is SIGNOFF FAIL. Setup at SS misses by 12.05 ps on 7 endpoints, hold at FF by
5.12 ps on one endpoint, 28 pins exceed the slew limit at FF, and the rtl check does not pair every register. The
`clocks` check failed only on a pending row that no longer matched a miss; that row is now removed. Every miss is
listed in `signoff/pending`, and `runs/signoff.csv` is the run's record.

## Targets and results

Rows that name signoff_1 come from `runs/signoff_1.rst`: the whole `signoff run` and the own checks of
`make signoff` in a clean clone, flow of commit 51264fc and ECO of commit e77ceff. Rows that name place_3 or cts_2
come from those run records, on the frozen RTL (commit c544079) with the flow of commit 8939809. The flow's view
times `scan_en` as a free input; sign-off holds it by case analysis.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk, setup at SS with OCV and 27 ps uncertainty | 904.22 ps, WNS ≥ 0 | -12.05 ps (7 endpoints, from `s_axis_tuser[1]`); TT +158.5 ps, FF +228.8 ps | signoff_1 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS ≥ 0 | SS +12.6 ps, TT +17.5 ps, FF -5.12 ps (1 endpoint), both modes | signoff_1 |
| scan shift mode | 100 MHz, eight chains | setup +6,443.7 ps at SS; 8 chains of 1,419 to 1,420 flops, shift simulation passes on the final netlist | signoff_1 |
| clock tree | banks' clocks about 50 ps ahead of their registers | latency 622 ps at SS, skew 95 ps, port skew 38.5 ps; clock slew 56.3 ps at TT (limit 60); banks 37 to 79 ps ahead | signoff_1, cts_2 |
| data slew | Liberty's 0.32 ns | SS and TT pass; FF 28 pins over, worst 0.339 ns | signoff_1 |
| I/O budgets (in 360 ps, out 400 ps, reset 450 ps) | from the mean clock arrival | sdc, constrained and exceptions pass | signoff_1 |
| outline | 4:1, 46% starting utilization | core 386.64 × 96.66 µm, die 395.28 × 98.82 µm, 45.96% at the floorplan | place_3 |
| placed cells | about 50,000 planned (limit 100,000) | 83,973 after synthesis (sign-off's count); 93,259 placed after the ECO | signoff_1 |
| drain of an 8-slot bundle | ≤ 8,192 cycles | 8,191 | signoff_1 bench |
| first estimate after the closing beat | ≤ 200 cycles | 124 worst over all runs | signoff_1 bench |
| bit-exact against the model | every beat | bench and gatesim pass | signoff_1 |
| coverage | 90% lines and branches | 99.12% lines, 98.42% branches | signoff_1 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff_1 |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, routing check passes, 0 router violations, 477,060 µm | signoff_1 |
| congestion over the combining network | zero overflow, ≤ 85% per layer | overflow 0, at most 23.4% (M2) at global route | signoff_1 |
| static IR drop | 3% per rail, 2.5 mW per SRAM | 2.03% on VSS (14.2 mV), 1.74% on VDD; SRAMs 3.1 mW each from Liberty at the workload | signoff_1 |
| power | none set | 52.94 mW at TT on the workload | signoff_1 |
| SLVT share | ≤ 32% of cells | 16.74% of 93,259 cells | signoff_1 |
| DRC and LVS | clean | both pass | signoff_1 |
| RTL against the final netlist | proved or simulated equal | fails: m_axis_tuser[0] and 792 register next states (149 RTL registers unpaired) | signoff_1 |
| four-state run | no control output unknown after reset | passes on the RTL, fails on the final netlist (`scan_out`, `m_axis_tdata`) | signoff_1 |

## Size

Synthesis of the frozen RTL gives 83,981 cells, not the planned 50,000. The count is set by more than the combining
taps: the combiner holds 23,000 cells, the correlator 21,000 (six 16 × 16 products per estimate and the continuity
test), the weight generator 18,400 (a pipelined rotation CORDIC, the fold and 1,536 weight flops behind 64 clock
gates), the egress 7,900, the drift fit 5,300 and the configuration with its staging copy 3,300. COMBINE_TAPS is 4:
two taps would save about 8,000 cells but double the drain to 16,384 cycles, above the specification's 8,192.

## Use

The test command is `make ci`. It runs the reference model's unit tests, the sign-off command's lock, design, bench,
coverage and mutants checks, the flow through global placement with its placement gate, the floorplan check and its
failure demonstration, and `signoff run --early` on the placed database. On 5 threads it took 15.0 minutes at
commit 505a6fb and 13.6 minutes at commit 37a90a1.

| Target | What it does |
| --- | --- |
| `make ci` | everything above |
| `make model-test` | the reference model's unit tests, including a byte-for-byte regeneration of `tests/cases` |
| `make bench` | lock, design, bench, coverage and mutants in `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow in `build/flow`, through global placement and its gate |
| `make check-floorplan`, `make test-check-floorplan` | the floorplan and scan check, and its failure on a bad floorplan |
| `make early` | `signoff run --early` on the global placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route with the congestion check, detailed route, fill and the final report |
| `make eco`, `make gds` | the ECOs on the filled database, under `build/flow/results/asap7/snowstorm_che/eco`: names (`flow/eco_names.tcl`), then timing (`flow/eco_timing.tcl`: slew, clock slew, setup and hold repair with OpenRCX parasitics, then every signal net routed again), then the final report and the GDS |
| `make check-congestion`, `make test-check-congestion` | overflow and track use over the combining network, and its failure on a lowered limit |
| `make own-checks`, `make test-own-checks` | scan shift simulation, four-state run, SLVT share and the floorplan check on the final database, and their failures on faulty inputs |
| `make signoff` | the flow to GDS with the ECOs, the full `signoff` run with `--record`, the congestion check, the own checks and their failure tests, and the hand-off views; about 3 hours on 8 threads from a clean checkout |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF (one session per corner), netlist, SPEF and SDC (see `doc/integration.rst`) |
| `make routed-picture` | the routed layout picture `doc/img/layout_routed.png` from the final database |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, jq, and ImageMagick for
the pictures. `build/` holds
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

Figures are from run signoff_1 unless stated.

- Setup at SS: -12.05 ps on 7 endpoints, worst from `s_axis_tuser[1]` to `ingress/cr_valid`, where a 104 ps delay
  cell that the timing ECO's hold repair added now costs setup. The ECO took setup from -46.4 ps (54 endpoints) to
  this, but it routes every signal net again after its repair, which moved some paths by up to about 30 ps.
- Hold at FF: -5.12 ps on one endpoint (`combiner/acc_i[30]` to `egress/in_i[30]`) in both modes. The banks'
  write-data misses of the first sign-off run are closed.
- Slew at FF: 28 pins over 0.32 ns, worst 0.339 ns; SS and TT pass.
- A second ECO round on the routed ECO database stopped at its first repair with EST-0104 (`runs/eco_2.rst`): the
  script reads the parasitics again only when it changed a clock driver. A trial of the fix (start the incremental
  global route before the first extraction), outside the build, routed clean, and sign-off's slack, electrical and
  clocks checks on it read hold +13.2 ps at every corner, setup -6.0 ps on one input path and 16 slew misses at FF
  (up to 5.7 ps over). The fix is not yet in `flow/eco_timing.tcl`, because committing it would change the round
  whose figures are above. The same record names the two causes left: the ECO reads its port budgets before any
  parasitics are loaded, and one `BUFx24` drives 112 loads in the combiner.
- The rtl check pairs 149 RTL registers with no netlist register and fails on `m_axis_tuser[0]` and 792 register
  next states, while equivalence (final against synthesized netlist) and gate-level simulation pass. Not yet
  traced to a cause.
- The four-state check passes on the RTL and fails on the final netlist: `scan_out` is unknown after reset
  because each chain ends on a datapath flop without reset, and `m_axis_tdata` shows unknowns spread from unreset
  datapath registers of the drift fit, although two-state runs of the placed netlist from zeros, ones and random
  starts match the model on every beat (run cts_1).
- The ECO's clock slew limit (`ECO_CLOCK_SLEW`, 70 ps at SS) is looser than sign-off's 60 ps at TT scaled by the
  6% that one pin showed between the corners; it held this time (56.3 ps at TT) only because the one split net was
  the worst.
- The cell count is 1.7 times the plan (see Size).
- Two mutants of the 'all' draw survive: an inverted clock on one weight clock gate (no functional test can see a
  half-cycle-early load of a weight that is read much later) and an inverted bit of a carry-lookahead term in the
  correlator's bound logic. Two control mutants survive: a stuck condition in the correlator's test step and an
  off-by-one in the close permit's read threshold, which the specification does not state exactly enough at the
  ports to test.
- Timing and power of the SRAM macros rest on the kit's single typical view, derated by 10%, so every figure that
  includes them is an estimate. The GDS holds the SRAM cells empty, since the kit has only their abstract.
- `lock` was N/A in run signoff_1 because the clone had no copy of the locked limits beside it; in this checkout
  `signoff run --only lock,design` passes (commit 505a6fb).
