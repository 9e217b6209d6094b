Run signoff_1: ``make signoff`` from a clean clone, with the timing ECO
=======================================================================

What ran
--------

A clean clone of commit 51264fc built the frozen RTL from nothing to the routed, filled database and its final
report, on 8 threads (``make signoff NUM_CORES=8``; the flow's own stages took 88 min, detailed routing 53 min
with a 32.3 GB peak). Its databases were byte for byte those of :doc:`route_1` (sha1 prefixes
c4d83bdb01f72506b50f for 5_2_route and 5194ce183c0a5ca46182 for 6_1_fill). That run was stopped once the
flow's stages were done, and the first timing ECO was tried on its database (:doc:`eco_1`).

Commit e77ceff was then pulled into the same clone and ``make signoff NUM_CORES=8`` ran again. Make redid only the
stages whose inputs had changed: the names ECO, the timing ECO (``flow/eco_timing.tcl``), the final report and
the GDS under FLOW_VARIANT eco, then the whole ``signoff run signoff/snowstorm_che.toml -j 8 --record``, the
congestion check, the own checks and the hand-off views. This took 85 min, 50 of them in the ECO's detailed
route. The own checks' failure tests did not run in that pass, since make stopped at the failing x_check; commit
1e56f64 makes them run after a failure, and commit 505a6fb mends test-cut-chain, whose fault no longer applied to
the ECO netlist. ``make test-own-checks`` then ran in the same clone on the same database and passed.

``runs/signoff.csv`` is the record that this run wrote.

The timing ECO
--------------

The ECO extracts the routed wiring with OpenRCX and reads it at both corners. Before any change it read setup
-46.36 ps at the slow corner and hold -8.60 ps at the bank's ``wd_in[5]`` at the fast corner, the figures that
sign-off gave on the same database in run signoff_eco_1. Its log::

    ECO timing: clock net clknet_leaf_219_clock_trunk_5_regs split, 4 of 8 sinks to clkbuf_leaf_219_clock_trunk_5_regs_split
    [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
    [INFO RSZ-0051] Resized 97 instances: 12 up, 0 up match, 0 down, 85 VT
    ECO timing: 2340 new cells, 95 resized, 0 moved, 82195 removed (fill cells aside); 4911 nets to route again
    ECO timing: wires of 88343 signal nets removed for the detailed router
    ...
    ECO timing: after
      slow: setup WNS -3.92 ps, TNS -5.3 ps; hold WNS 12.62 ps, TNS 0.0 ps
      fast: setup WNS 219.14 ps, TNS 0.0 ps; hold WNS -5.12 ps, TNS -5.1 ps
      slew violations 28, capacitance violations 0
      worst clock slew at a register or bank 59.8 ps at bank[7].ram/wdata_q[0]$_DFF_P_/CLK (slow corner)

The count of removed cells counts the decap cells among the fill cells, which the script's filter (names that
start with FILLER) misses; ``remove_fillers`` took them and ``filler_placement`` put fill back. The hold
repair's own summary reports 15 buffers, while the database gained 2,340 cells, most of them hold delay cells.

The detailed router ended with 0 violations after its sixth iteration.

Results
-------

SIGNOFF FAIL: 23 checks passed; ``clocks`` failed only because its pending row no longer matched a miss (the clock
slew is now 56.3 ps at TT, within 60 ps); ``slack``, ``electrical`` and ``rtl`` are open. ``lock`` was N/A: the
clone's parent folder held no copy of the locked limits. ``signoff run --only lock,design`` in the project's own
checkout passes (see the README).

=============================  ====================================================  ===================
Check                          Result in signoff_1                                   signoff_eco_1
=============================  ====================================================  ===================
setup, func, SS                -12.05 ps, 7 of 23,391 endpoints (41.3 ps in all)      -46.4 ps, 54
setup, func, TT / FF           +158.5 ps / +228.8 ps                                  +152 / +229 ps
hold, func, SS / TT / FF       +12.6 ps / +17.5 ps / -5.12 ps (1 endpoint)            +13.5 / +6.2 / -8.6
setup, shift, SS               +6,443.7 ps                                            +6,502 ps
hold, shift, FF                -5.12 ps (1 endpoint)                                  -8.6 ps (77)
clock latency, skew            622 ps at SS, skew 95 ps, port skew 38.5 ps            623, 95, 39 ps
clock slew at TT               56.3 ps (limit 60)                                     71.1 ps
data slew                      SS and TT pass; FF 28 pins over, worst 0.339 ns         91 to 113 pins
power at the workload (TT)     52.94 mW, SRAMs 24.93 mW (3.1 mW each)                  52.87 mW
static IR drop                 2.03% on VSS (14.2 mV), 1.74% on VDD                    2.03%
placed cells                   93,259; SLVT 16.74% (own check)                        90,919 after CTS
wire                           477,060 um, 0 router violations                        475,272 um
DRC, LVS                       pass (0 violations), pass                              pass, pass
routing, grid, macros          pass                                                   pass
placement, size, equiv         pass (utilization 49.5% of the core)                   pass
gatesim, structure, crossings  pass                                                   pass
coverage, mutants, bench       99.12% lines, 98.42% branches; 28 of 30, 18 of 20       99.15%, 98.43%
rtl                            fail: m_axis_tuser[0], 792 registers                   the same
=============================  ====================================================  ===================

Own checks on the ECO database: congestion passes (overflow 0, at most 23.4% on M2 over the combining network,
global route of this run), the Vt check passes (SLVT 16.74% of 93,259 cells), the floorplan check passes
(utilization 46.28% by its own count, core 386.64 x 96.66 um, die 395.28 x 98.82 um, 11,354 scan flops,
93,275 routed signal nets), the scan shift simulation passes on 6_final.v (8 chains of 1,419 to 1,420 flops, 68 s),
and x_check passes on the RTL and fails on 6_final.v (unknown outputs in 2,636 of 3,246 cycles: scan_out in 584,
m_axis_tdata with m_axis_tvalid high in 2,054). Each failure test of ``make test-own-checks`` failed on its fault.

The hand-off views were written under ``build/views``: LEF, SS and FF Liberty in sessions of their own, netlist,
SPEF, GDS and both SDC files.

Worst paths
-----------

``runs/excerpts/signoff_1_*`` hold the worst setup and hold path at SS and FF in each mode. The worst setup path
starts at ``s_axis_tuser[1]`` and ends at ``ingress/cr_valid``. On it, ``ingress/hold20110``, an ``HB4xp67`` delay
cell that the ECO's hold repair added, takes 104 ps. The worst hold path runs from ``combiner/acc_i[30]`` to
``egress/in_i[30]``, at -5.1 ps at FF.

Diagnosis
---------

Routing every signal net again after the repair moved slack by up to about 30 ps on some paths, as the ECO's own
extraction shows (it read -3.92 ps after routing, where sign-off, with its own port budgets, reads -12.05 ps).
The ECO closed most of the previous misses (setup from 54 endpoints to 7, hold from 78 to 1, clock slew), but a
repair followed by a full detailed route cannot land every path within its margin in one round. The next step is
a second round on this database (:doc:`eco_2`), or an incremental detailed route that keeps the untouched wires.
