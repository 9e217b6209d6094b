# Snowstorm-CHE

Snowstorm-CHE is the multi-slot joint channel estimator of a 5G base-station uplink SoC. It combines the DMRS
least-squares estimates of a bundle of up to eight PUSCH slots into one smoothed estimate per slot and subcarrier.
It checks each slot's phase continuity against the previous slot, fits a common phase and a linear drift across
the bundle, folds the derotation into an 8 × 8 Wiener table and combines the slots with four complex taps per
cycle. It is one flat ASAP7 hard macro, `snowstorm_che`, with one clock (`core_clk`, 1,105.92 MHz), AXI4-Stream
ports and eight 256 × 64 SRAM macros, implemented with OpenROAD-flow-scripts.

![Routed layout after the timing ECO, run signoff_3](doc/img/layout_routed.png)

The design is **not signed off**. Two full `make signoff` runs from clean clones came close, each failing on
different items (all in `signoff/pending`):

- Run signoff_3 (commit 07c9356) passed setup (+16.77 ps) and hold (+3.62 ps) at every corner in both modes, and
  the rtl, equivalence, gate-level simulation, clocks, IR drop, LVS and power checks. It failed on one DRC marker
  in the ECO's routing and one clock buffer input at 0.3225 ns of slew at SS. Its release run, with its views
  committed, passed 27 checks and failed only drc and electrical. The picture and the committed views come from
  this run.
- Run signoff_4 (commit 80010c5) fixed both: DRC and slew pass. Its ECO then split a single-load trunk net,
  and hold missed by 2.41 ps at FF on 49 bank write-data endpoints. The ECO no longer splits such nets; that change
  has not run through a layout. The own four-state run reads `scan_out` unknown only in the first three cycles
  after reset is sampled, while the reset passes its synchronizer.

`runs/signoff.csv` is signoff_4's record.

## Targets and results

Rows that name signoff_3 come from `runs/signoff_3.rst`, the whole `signoff run` and the own checks of `make signoff`
in a clean clone of commit 07c9356, and rows that name signoff_4 from `runs/signoff_4.rst`, the same in a clean clone
of commit 80010c5. Rows that name place_3 come from that run record on the frozen RTL (commit
c544079). The RTL of signoff_3 is the frozen RTL with synchronous resets on three datapath registers (commit
932402b).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk, setup at SS with OCV and 27 ps uncertainty | 904.22 ps, WNS ≥ 0 | +16.77 ps; TT +142.2 ps, FF +200.8 ps | signoff_3 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS ≥ 0 | SS +18.5 ps, TT +17.2 ps, FF +3.62 ps, both modes (signoff_4: FF -2.41 ps on 49 endpoints) | signoff_3, signoff_4 |
| scan shift mode | 100 MHz, eight chains | setup +6,536.4 ps at SS; 8 chains of 1,416 or 1,417 flops, shift simulation passes on the final netlist | signoff_3 |
| clock tree | banks' clocks about 50 ps ahead of their registers | latency 385.7 ps at SS (622.7 in signoff_1), skew 45.8 ps, port skew 15.0 ps; clock slew 35.4 ps at TT (limit 60); banks 60.6 to 78.0 ps ahead at the tree step | signoff_3 |
| data slew | Liberty's 0.32 ns | passes at SS, TT and FF in signoff_4; one clock buffer input at 0.3225 ns at SS in signoff_3 | signoff_4, signoff_3 |
| I/O budgets (in 360 ps, out 400 ps, reset 450 ps) | from the mean clock arrival | sdc, constrained and exceptions pass | signoff_3 |
| outline | 4:1, 46% starting utilization | core 386.64 × 96.66 µm, die 395.28 × 98.82 µm (39,062 µm²), 45.96% at the floorplan | place_3, signoff_3 |
| placed cells | about 50,000 planned (limit 100,000) | 84,255 after synthesis (sign-off's count); 91,329 placed after the ECO | signoff_3 |
| drain of an 8-slot bundle | ≤ 8,192 cycles | 8,191 | signoff_3 bench |
| first estimate after the closing beat | ≤ 200 cycles | 126 worst over all runs | signoff_3 bench |
| bit-exact against the model | every beat | bench and gatesim pass | signoff_3 |
| coverage | 90% lines and branches | 99.13% lines, 98.44% branches | signoff_3 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | signoff_3 |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, routing check passes, 0 router violations, 486,683 µm | signoff_3 |
| DRC and LVS | clean | both pass in signoff_4; signoff_3 had one V1.S.2 marker | signoff_4, signoff_3 |
| congestion over the combining network | zero overflow, ≤ 85% per layer | overflow 0, at most 24.0% (M2) at global route | signoff_3 |
| static IR drop | 3% per rail, 2.5 mW per SRAM | 1.70% on VDD (11.9 mV), 1.61% on VSS; SRAMs 3.12 mW each from Liberty at the workload | signoff_3 |
| power | none set | 54.00 mW at TT on the workload, 12.09 mW of it in the clock | signoff_3 |
| SLVT share | ≤ 32% of cells | 15.23% of 91,329 cells | signoff_3 |
| RTL against the final netlist | proved or simulated equal | rtl and equiv pass; 66 of 35,095 compare points rest on random cycles | signoff_3 |
| four-state run | no control output unknown after reset | passes on the RTL; on the final netlist `m_axis_tdata` is known while valid, `scan_out` unknown in the first 3 cycles after reset is sampled (583 in signoff_3) | signoff_4 |
| hand-off views | LEF and Liberty at SS and FF as the SoC reads them | view check passes | signoff_3 |

## Size

Synthesis gives 84,255 cells by sign-off's count (run signoff_3; 83,981 at RTL freeze, before the memory hook and
the three added resets), not the planned 50,000. The count is set by more than the combining
taps: the combiner holds 23,000 cells, the correlator 21,000 (six 16 × 16 products per estimate and the continuity
test), the weight generator 18,400 (a pipelined rotation CORDIC, the fold and 1,536 weight flops behind 64 clock
gates), the egress 7,900, the drift fit 5,300 and the configuration with its staging copy 3,300. COMBINE_TAPS is 4:
two taps would save about 8,000 cells but double the drain to 16,384 cycles, above the specification's 8,192.

## Use

The test command is `make ci`. It runs the reference model's unit tests, the sign-off command's lock, design, bench,
coverage and mutants checks, the flow through global placement with its placement gate, the floorplan check and its
failure demonstration, and `signoff run --early` on the placed database. On 5 threads with an empty HOME it took
15.7 minutes at commit 2e4e9a4, 15.0 at 505a6fb and 13.6 at 37a90a1.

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
| `make signoff` | the flow to GDS with the ECOs, the hand-off views and their check, the full `signoff` run with `--record`, the congestion check, and the own checks and their failure tests; about 2 hours 20 minutes on 8 threads from a clean checkout (run signoff_3) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF (one session per corner), netlist, SPEF and SDC (see `doc/integration.rst`), then `make check-views` and `make test-check-views` |
| `make check-views`, `make test-check-views` | the LEF and Liberty read as the SoC reads them, in a fresh session per corner, and the check's failure on a moved pin and on a view of the wrong corner |
| `make commit-views` | copies the built LEF and Liberty into `views/`, which sign-off's rebuilt check compares with every build |
| `make routed-picture` | the routed layout picture `doc/img/layout_routed.png` from the final database |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, jq, and ImageMagick for
the pictures. `build/` holds every result and is not committed. `views/` holds the committed LEF and Liberty
views, generated by `make views` and `make commit-views` from run signoff_3.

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
| `scripts/` | the project's own checks: floorplan, congestion, scan shift, four-state run, SLVT share, views |
| `views/` | the block's LEF and Liberty at SS and FF (generated, see `make commit-views`) |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Open items

Figures are from runs signoff_3 and signoff_4 as named.

- Hold at FF in signoff_4: -2.41 ps on 49 bank write-data endpoints, in both modes, after the ECO split the
  single-load trunk net `clock_trunk_2`. The ECO now leaves such a driver alone (not yet run). Setup was +9.94 ps
  at SS.
- Four-state run on the final netlist (signoff_4): `scan_out` is unknown in the first three cycles after reset is
  sampled, since every chain ends on a flop that the reset clears and the reset takes three cycles through its
  synchronizer. The check stays as strict as it is and fails.
- The committed views come from signoff_3; a later layout differs from them until they are committed again.
- The DRC marker of signoff_3 (V1.S.2, via corner spacing) did not recur in signoff_4, whose deck also ran on a
  sample of 80 of 400 windows. Its cause was not traced.
- The timing ECO still routes every signal net again after its repair, and its hold margin of 20 ps inserted
  3,227 (signoff_3) and 5,079 (signoff_4) hold buffers. Routing only the changed nets crashed with 2.18 million
  violations in run eco_1 and was not tried again. Its own extraction after routing read setup and hold within
  0.01 ps of sign-off in signoff_3.
- The bank taps lead their interface registers by 60.6 to 78.0 ps at the tree step, against the 50 ps planned, and
  a tap's feed buffer stands far from its tap, which caused the slew miss of signoff_3.
- Two mutants survive, one in each draw, and neither can be seen at the ports. One inverts the clock of the weight
  gate at row 2, column 4, so its entry loads the same weight half a cycle early, and nothing reads that row at
  that edge. The other holds `test_delta`'s load enable at 1. It then takes extra values during a test, but at
  step 21, the last edge of every test, it loads the same value as before, and it is read only with `test_valid`.
- Timing and power of the SRAM macros rest on the kit's single typical view, derated by 10%, so every figure that
  includes them is an estimate. The GDS holds the SRAM cells empty, since the kit has only their abstract.
- The cell count is 1.7 times the plan (see Size).
- Signal slew at FF reads worse than at SS on long nets, because sign-off extracts once for every corner and the
  FF Liberty gives the loads 15 to 17% more input capacitance (NAND2x1 A pin, 1.079 fF against 0.925 fF). The
  Liberty limit is 0.32 ns at both corners. A session of our own with a different set of FF libraries read the
  opposite order on one pin of the database of run eco_2 (0.285 ns at FF, 0.304 ns at SS); the two were not reconciled.
