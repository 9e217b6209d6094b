# Snowstorm-CHE

Snowstorm-CHE is the multi-slot joint channel estimator of a 5G base-station uplink SoC. It combines the DMRS
least-squares estimates of a bundle of up to eight PUSCH slots into one smoothed estimate per slot and subcarrier.
It checks each slot's phase continuity against the previous slot, fits a common phase and a linear drift across
the bundle, folds the derotation into an 8 × 8 Wiener table and combines the slots with four complex taps per
cycle. It is one flat ASAP7 hard macro, `snowstorm_che`, with one clock (`core_clk`, 1,105.92 MHz), AXI4-Stream
ports and eight 256 × 64 SRAM macros, implemented with OpenROAD-flow-scripts.

![Routed layout after the timing ECO, run signoff_9 (release 1.1)](doc/img/layout_routed.png)

Status: **release 1.1.1** (commit 9964797), signed off by run signoff_11 (`runs/signoff_11.rst`, **SIGNOFF
PASS**) and release run release_11 (`runs/release_11.rst`, **SIGNOFF PASS**: 30 passed, none open). It has
release 1.1's layout and views. Each SRAM bank's clock is gated by its registered request, which takes the block
from 54.20 to 36.56 mW at TT on the workload in the same outline, pins, clock and targets, with less cell area
(12,513.7 against 12,825.0 µm²). Run signoff_9 (`runs/signoff_9.rst`) built that layout for release 1.1, and run
signoff_10 (`runs/signoff_10.rst`) built it again from a clean clone of main, with every recorded figure equal to
signoff_9's; runs signoff_11 and release_11 judged commit 9964797 on signoff_10's build and recorded the same
figures. The targets below are signoff_9's unless named; the banks' figures are estimates from their typical-only
model.

Release 1.1.1 has three changes since release 1.1, none of them in the synthesized logic:

- The ingress port assertion (`s_axis_tvalid` withdrawn before its beat was taken) is quiet from the first cycle
  of a scan shift until the reset after it, and checks functional traffic after every reset. The testbench's reset
  run begins with a 200-cycle shift with every functional input at random. Synthesis gives a netlist equal to
  release 1.1's apart from the source paths in its attributes (run signoff_10).
- The interface specification, the specification and the integration notes are corrected (bank hold of a one-beat
  slot, close reason of a header inside a slot, CORDIC fold, pending tests of slot 0, egress outputs while
  `m_axis_tvalid` is low, functional ports during scan shift, the reset of both streams, when a slot start can
  wait for a held bank), and the close permit has its figures for every accepted COMBINE_TAPS, with the bank hold
  figure.
- Two checks in CI: `make port-assertion` and `make permit-figures`, each with a test that shows it failing.

## Release

Release 1.1.1 is commit 9964797, signed by run signoff_11 and release run release_11, which gave **SIGNOFF PASS**
on signoff_10's build at that commit (30 passed, rebuilt 7 of 7, goals 5 of 5, record 16 of 16, none open). Its
layout, views (`views/`) and figures are release 1.1's; its changes are listed above.

Release 1.1 is commit cc85a36, signed by run signoff_9 and release run release_9, which gave **SIGNOFF PASS** on
signoff_9's build at that commit (30 passed, rebuilt 7 of 7, goals 5 of 5, none open; `runs/release_9.rst`); its
views (`views/`) are signoff_9's. Against release 1.0 (runs signoff_7 and signoff_8;
`runs/power_1.rst`, `runs/power_2.rst`):

| figure (sign-off) | release 1.0 | release 1.1 |
| --- | --- | --- |
| power at TT on the workload | 54.20 mW | 36.56 mW (goal ≤ 38.0) |
| banks / clock tree buffers / clock gates | 24.94 / 10.73 / 1.16 mW | 6.01 / 12.05 / 1.21 mW |
| registers / hold cells / other buffers / other logic | 8.84 / 0.20 / 2.44 / 5.90 mW | 8.78 / 0.19 / 2.41 / 5.91 mW |
| cell area | 12,825.0 µm² | 12,513.7 µm² (goal ≤ 12,825) |
| cells placed (after synthesis) | 91,641 (84,255) | 91,192 (84,263) |
| hold cells | 8,839 (7,284 HB4xp67, about 860 µm²) | 7,441 (5,962 HB1xp67, about 454 µm²) |
| setup WNS at SS / hold WNS at FF | +4.28 / +4.85 ps | +13.45 / +7.26 ps |
| clock latency at SS, skew | 375.6 ps, 48.8 ps | 415.2 ps, 48.8 ps |
| IR drop, worst rail | 2.11% (14.8 mV) | 2.29% (16.0 mV) |

What changed: the bank clock gate in `che_bank_ram` (reviewed in `doc/design_review.rst`, rows 13 to 17); the tree
step taps each bank's gate and measures the lead at the macro pin; the ECO's hold repair uses `HB1xp67` with an
18 ps margin. Release 1.0 stays buildable: `git checkout d969ba1 && make signoff` (or 8d2c81a for 1.0.1's views).

Release 1.0.1 is commit 8d2c81a. It changes the hand-off constraints only. `make views` now writes each mode's
SDC at SS and at FF as plain SDC from the final database (`views/snowstorm_che_{func,shift}_{ss,ff}.sdc`, now
committed beside the LEF and Liberty and compared by sign-off's rebuilt check), and `make check-views` reads each
in a plain STA session without the sign-off installation and compares it with sign-off (see `doc/integration.rst`,
section Views). The LEF, the Liberty views and the layout are release 1.0's, from run signoff_8. The release run
on signoff_8's build at that commit gave **SIGNOFF PASS** (release_8: 30 passed, rebuilt 7 of 7, none open;
`runs/release_8.rst`).

Release 1.0 is commit d969ba1 (views from signoff_6 committed, no pending row). It ships `views/snowstorm_che.lef`,
`views/snowstorm_che_ss.lib` and `views/snowstorm_che_ff.lib`; the GDS, netlist, SPEF and SDC are rebuilt by
`make views` (see `doc/integration.rst`). The release run on signoff_6's build at that commit (`runs/release_6.rst`) gave SIGNOFF PASS: 30 checks passed, none open, four not applicable.

## Targets and results

Rows name their run: signoff_9 (`runs/signoff_9.rst`, release 1.1), signoff_11 (`runs/signoff_11.rst`, release
1.1.1, on the same layout) and place_3 (the frozen RTL, commit c544079).
Release 1.0's figures are in `runs/signoff_7.rst` and `runs/signoff_8.rst`. Earlier runs are in `runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk, setup at SS with OCV and 27 ps uncertainty | 904.22 ps, WNS ≥ 0 | +13.45 ps; TT +207.2 ps, FF +279.0 ps | signoff_9 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS ≥ 0 | SS +29.3 ps, TT +18.0 ps, FF +7.26 ps, both modes | signoff_9 |
| scan shift mode | 100 MHz, eight chains | setup +6,530.1 ps at SS; 8 chains of 1,416 or 1,417 flops, shift simulation passes on the final netlist | signoff_9 |
| clock tree | banks' clocks about 50 ps ahead of their registers | latency 415.2 ps at SS (375.6 in release 1.0); skew 48.8 ps, port skew 22.3 ps; clock slew 46.6 ps at TT (limit 60); banks 44.4 to 74.2 ps ahead at the tree step, measured at the macro pins behind their gates | signoff_9 |
| data slew | Liberty's 0.32 ns | passes at SS, TT and FF (electrical check) | signoff_9 |
| I/O budgets (in 360 ps, out 400 ps, reset 450 ps) | from the mean clock arrival | sdc, constrained and exceptions pass | signoff_9 |
| outline | 4:1, 46% starting utilization | core 386.64 × 96.66 µm, die 395.28 × 98.82 µm (39,062 µm²), 45.96% at the floorplan | place_3, signoff_7 |
| placed cells | about 50,000 planned (limit 100,000) | 84,263 after synthesis (sign-off's count); 91,192 placed after the ECO | signoff_9 |
| drain of an 8-slot bundle | ≤ 8,192 cycles | 8,191 | signoff_9 bench |
| first estimate after the closing beat | ≤ 200 cycles | 126 worst over all runs | signoff_9 bench |
| bit-exact against the model | every beat | bench passes; gatesim passes on the synthesized and final netlists from all four starting states | signoff_11 |
| coverage | 90% lines and branches | 99.13% lines, 98.45% branches | signoff_11 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | signoff_11 |
| routing layers | signals M1 to M7, power M8 and M9 | routing check passes, 0 router violations, 490,915 µm | signoff_9 |
| DRC and LVS | clean | both pass (the deck runs on a sample of windows) | signoff_9 |
| congestion over the combining network | zero overflow, ≤ 85% per layer | overflow 0, at most 23.6% (M2) at global route | signoff_9 |
| static IR drop | 3% per rail, 2.5 mW per SRAM | worst rail 2.29% (16.0 mV); SRAMs 0.75 mW each from Liberty at the workload (estimate) | signoff_9 |
| power | release 1.1 goal ≤ 38.0 mW | 36.56 mW at TT on the workload (54.20 in release 1.0), 13.58 mW of it in the clock | signoff_9 |
| SLVT share | ≤ 32% of cells | 14.06% of 91,192 cells | signoff_9 |
| RTL against the final netlist | proved or simulated equal | rtl and equiv pass | signoff_9 |
| four-state run | no control output unknown after reset | passes on the RTL and on the final netlist (3,245 cycles) | signoff_9 |
| hand-off views | LEF and Liberty at SS and FF as the SoC reads them; plain SDC per mode and corner | view check passes; SDC check passes: functional files within 0.05 ps of sign-off at SS and FF, shift files counted from another register than sign-off's (open item) | signoff_9 |

## Size

Synthesis gives 84,255 cells by sign-off's count (run signoff_3; 83,981 at RTL freeze, before the memory hook and
the three added resets), not the planned 50,000. The count is set by more than the combining
taps: the combiner holds 23,000 cells, the correlator 21,000 (six 16 × 16 products per estimate and the continuity
test), the weight generator 18,400 (a pipelined rotation CORDIC, the fold and 1,536 weight flops behind 64 clock
gates), the egress 7,900, the drift fit 5,300 and the configuration with its staging copy 3,300. COMBINE_TAPS is 4:
two taps would save about 8,000 cells but double the drain to 16,384 cycles, above the specification's 8,192.

## Use

The test command is `make ci`. It runs the reference model's unit tests, the sign-off command's lock, design, bench,
coverage and mutants checks, the port assertion and permit figure checks with their failure tests, the flow through global placement with its placement gate, the floorplan check and its
failure demonstration, and `signoff run --early` on the placed database. With an empty HOME it took 31.4 minutes on 6 threads at commit 109a171 with the machine otherwise idle, 38.4 at 9964797 beside a sign-off run, 37.1 at commit 5a287b0 with the machine otherwise idle, 40.8 at 1b90c3b and 35.2 at 107f29f beside a running detailed route, on the machine of runs signoff_10 and signoff_11, which ran the flow about two and a half times slower than earlier ones; 19.4 minutes at commit ff33a79 (release 1.1), 21.0 at 8a72b8b (beside a running detailed route), 20.1 on 8 threads at cfa4c3b, 16.5 at a440ca2 and 14.8 at f08ee9e,
and 18.0 minutes on 5 threads at 602460f.

| Target | What it does |
| --- | --- |
| `make ci` | everything above |
| `make model-test` | the reference model's unit tests, including a byte-for-byte regeneration of `tests/cases` |
| `make bench` | lock, design, bench, coverage and mutants in `signoff` |
| `make port-assertion`, `make test-port-assertion` | the ingress port assertion in functional operation, through a scan shift and after the reset that follows it, on the RTL; and the check's failure on two mutants of the assertion's enable |
| `make permit-figures`, `make test-permit-figures` | the close permit and bank hold figures at the ports for COMBINE_TAPS 2 to 6, against `tests/cases/permit_figures.txt`; and the comparison's failure on a changed value |
| `make synth`, `make floorplan`, `make place` | the flow in `build/flow`, through global placement and its gate |
| `make check-floorplan`, `make test-check-floorplan` | the floorplan and scan check, and its failure on a bad floorplan |
| `make early` | `signoff run --early` on the global placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route with the congestion check, detailed route, fill and the final report |
| `make eco`, `make gds` | the ECOs on the filled database, under `build/flow/results/asap7/snowstorm_che/eco`: names (`flow/eco_names.tcl`), then timing (`flow/eco_timing.tcl`: slew, clock slew, setup and hold repair with OpenRCX parasitics, then every signal net routed again, with V1 keep-outs around the clock gates' V1 shapes), then the final report and the GDS |
| `make check-congestion`, `make test-check-congestion` | overflow and track use over the combining network, and its failure on a lowered limit |
| `make own-checks`, `make test-own-checks` | scan shift simulation, four-state run, SLVT share and the floorplan check on the final database, and their failures on faulty inputs |
| `make signoff` | the flow to GDS with the ECOs, the hand-off views, the full `signoff` run with `--record`, then the views' check, the congestion check, and the own checks and their failure tests; 133 minutes on 8 threads from a clean checkout (run signoff_7), 329 on a slower machine beside two CI runs (run signoff_10) |
| `make views` | `make views-build`, then `make check-views` and `make test-check-views`, which compare with sign-off's timing reports of the same build |
| `make views-build` | the hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF (one session per corner), netlist, SPEF, and plain SDC for each mode and corner (one session each; see `doc/integration.rst`) |
| `make check-views`, `make test-check-views` | the LEF and Liberty read as the SoC reads them, in a fresh session per corner; each hand-off SDC read in a plain STA session per mode and corner without the sign-off installation, its worst setup and hold slack within 1 ps of sign-off's; and the check's failure on a moved pin, on a view of the wrong corner, on an SDC that sources an outside file and on one with a wrong clock period |
| `make commit-views` | copies the built LEF, Liberty and hand-off SDC into `views/`, which sign-off's rebuilt check compares with every build |
| `make power-table`, `make test-power-table` | sign-off's power of the build by kind of cell, unit and clock level, and the clock gates' enable duty (after `make signoff`), and the table's failure on a classification without the banks |
| `make routed-picture` | the routed layout picture `doc/img/layout_routed.png` from the final database |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, jq, and ImageMagick for
the pictures. `build/` holds every result and is not committed. `views/` holds release 1.1's LEF, Liberty and
hand-off SDC, generated by `make views` and `make commit-views` from run signoff_9 (release 1.0's are at its
commits d969ba1 and 8d2c81a).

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
| `tests/cases/` | generated bench vectors, the floorplan check's bad input and the expected permit figures |
| `tests/port_assertion/`, `tests/permit/` | testbenches of the port assertion and the permit figures; `tests/models/` holds their models of the clock gate and the bank macro |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings and Tcl hooks: outline, scan, floorplan, pins, power grid, checks; `flow/trials/` holds trial scripts that the flow does not run (run eco_7) |
| `scripts/` | the project's own checks: floorplan, congestion, scan shift, four-state run, SLVT share, views |
| `views/` | the block's LEF, Liberty at SS and FF, and SDC per mode and corner (generated, see `make commit-views`) |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Open items

Figures are from run signoff_9 (release 1.1) unless named. The project has no pending list, and none of these items is a sign-off check that fails.

- The close permit and bank hold figures (`make permit-figures`) are measured with `m_axis_tready` high and the
  egress idle before the drain only; with backpressure, or a report still queued ahead of the drain, they are not
  measured. That testbench reads internal RTL signals to tell which hold rule held a beat, so a renamed signal
  stops its build.
- The flag that quiets the port assertion during a shift is RTL under `ifndef SYNTHESIS`; the final netlist has
  no assertions, so the gate-level runs do not check the port rules of the ingress.
- The shift mode's hand-off SDC files count their port delays from other registers than sign-off's shift sessions
  did (runs signoff_8 and signoff_9). Each session picks the register nearest the mean clock arrival as it times it; sign-off's
  shift sessions picked the functional mode's registers and the flow's plain sessions others, for a reason not yet
  established. The files are therefore more optimistic than sign-off at `scan_in` by up to 12.5 ps of hold at FF
  (the file's worst shift hold +17.28 ps, sign-off's +4.80 ps). The functional files match sign-off within 0.05 ps.

- The DRC deck runs on a sample of the die's windows. The only markers found (V1.S.2 in signoff_3 and signoff_5)
  were router access vias 18.4 and 20.6 nm from an ICGx8DC clock pin's own V1, where the deck asks 23 nm and the
  technology LEF 18 nm. The timing ECO now keeps V1 23 nm clear of every clock gate's V1 shapes while it routes; the
  flow's first detailed route (before the ECO) does not, and its wiring is replaced by the ECO's.
- The timing ECO still routes every signal net again after its repair (77,368 nets, 31 minutes, 34 GB at the
  peak), although the repair changes only 14,620 of them. Routing only the changed nets crashed in run eco_1 (a
  connectivity break, then a segmentation fault). Run eco_7 tried again (`runs/eco_7.rst`, `flow/trials/`). With
  the guides of the kept nets removed, and the six kept clock nets with a non-default rule routed as well, the
  router routed only the changed nets to 0 violations, over kept wires that it had made itself. The same route
  inside the ECO, keeping the first route's wires, failed as eco_1 did (2.1 million violations, then a crash); the
  cause is not yet known. The first route also has no V1 keep-outs at the clock gates, so kept wires would keep
  its access vias beside them. The ECO's own extraction read setup within 0.01 ps of sign-off, and hold at FF
  0.73 ps above it (+5.58 against +4.85 ps). Its hold margin of 20 ps inserted 1,994 hold buffers.
- Release 1.1 gave back clock latency: 415.2 ps at SS against 375.6 in release 1.0, with the same 48.8 ps skew.
  The tree builder built the free registers' tree about 28 ps later relative to the gated branches than in release
  1.0, and the tree step then padded 816 gated branches with delay buffers (71 in release 1.0), which cost 2.6 mW
  of the clock tree's 12.05 mW (`runs/power_2.rst`). The cause of the later tree is not established; holding the
  tree builder's clustering at release 1.0's choice gave a deeper tree in a trial.
- Static IR drop was analysed at the workload's power, where each SRAM draws 0.75 mW from its Liberty model in
  release 1.1, below the specification's 2.5 mW per SRAM (release 1.0 drew 3.12 mW each and gave 2.11%).
  Sign-off's `macro_mw` would add the assumed power to the power figure as well, so the drop at 2.5 mW per SRAM
  has not been run for release 1.1; the grid is release 1.0's.
- The banks lead their interface registers by 44.4 to 74.2 ps at the tree step (planned 50), measured at the
  macro pins behind their gates. Each tap's feed buffer stands by its tree net's driver and drives the wire to the
  bank; the taps' inputs read up to 169.1 ps of slew at SS at the tree step and 103.3 ps after the ECO, against
  the ECO's own 60 ps target (sign-off's clock pin slew, 46.6 ps at TT, and the Liberty limit pass).
- The ECO's hold repair judges the nets it changes on placement estimates, and its own detailed route then took
  up to 11.2 to 14.4 ps from a repaired link; the 18 ps margin covers that but pads more scan links than the
  cells' own figures need (an abutted link has some 13 ps of hold slack at FF).
- Registers behind no clock gate draw 6.36 mW (weight generator, egress, drift fit; `runs/power_1.rst`); gating
  them needs an RTL change and is not in release 1.1.
- Two mutants survive, one in each draw, and neither can be seen at the ports. One inverts the clock of the weight
  gate at row 2, column 4, so its entry loads the same weight half a cycle early, and nothing reads that row at
  that edge. The other holds `test_delta`'s load enable at 1. It then takes extra values during a test, but at
  step 21, the last edge of every test, it loads the same value as before, and it is read only with `test_valid`.
- Timing and power of the SRAM macros rest on the kit's single typical view, derated by 10%, so every figure that
  includes them is an estimate. The GDS holds the SRAM cells empty, since the kit has only their abstract.
- The cell count is 1.7 times the plan (see Size).
- Signal slew at FF reads worse than at SS on long nets, because sign-off extracts once for every corner and the
  FF Liberty gives the loads 15 to 17% more input capacitance (NAND2x1 A pin, 1.079 fF against 0.925 fF). The
  Liberty limit is 0.32 ns at both corners.
