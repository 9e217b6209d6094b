Run route_1 and signoff_eco_1: detailed route, GDS and the first sign-off results
===================================================================================

Detailed routing of the frozen RTL ran from the global route of cts_2 (flow of commit 8939809, 8 threads). It took
1 h 57 min with a peak of 31.7 GB, and the router ended with 0 violations after its sixth iteration. Fill, the final
report and the GDS followed (``make final``). A ``make gds`` from a clean clone of commit 3b8c8dc reproduced the
routed and filled databases byte for byte (sha1 prefixes c4d83bdb01f72506b50f for 5_2_route and
5194ce183c0a5ca46182 for 6_1_fill in both builds), in 2 h 42 min.

The first sign-off runs on that database failed to read the final netlist. The clock tree scripts name 203 buffers
like the nets they drive, so Yosys rejected the Verilog and 193 clock nets lost their parasitics in SPEF. A
names ECO (``make eco``, ``flow/eco_names.tcl``) now renames those buffers and writes the final report and GDS again
under FLOW_VARIANT eco. Sign-off now reads that database.

Results
-------

The checks ran as partial runs with their own output folders. Run signoff_eco_1 is
``signoff run --only gatesim,equiv,rtl,structure,crossings,power,ir,parasitics,slack,electrical,clocks`` on the ECO
database (commit 4f55e54). The layout and deck checks ran on the database before the names ECO, whose geometry is the
same; they were not repeated on the ECO GDS.

==========================  ===========================================  =====================================
Check                       Result                                       Run
==========================  ===========================================  =====================================
setup, func, SS             -46.4 ps, 54 of 23,391 endpoints              signoff_eco_1
setup, func, TT and FF      +152 ps, +229 ps                              signoff_eco_1
hold, func, SS / TT / FF    +13.5 ps / +6.2 ps / -8.6 ps (78 endpoints)   signoff_eco_1
setup, shift, SS            +6,502 ps                                     signoff_eco_1
hold, shift, FF             -8.6 ps (77 endpoints)                        signoff_eco_1
clock latency and skew      623 ps at SS, skew 95 ps, port skew 39 ps     signoff_eco_1
slew                        91 to 113 pins over 0.32 ns; clock 71 ps      signoff_eco_1
power (workload, TT)        52.9 mW, SRAMs 24.9 mW (3.1 mW each)          signoff_eco_1
static IR drop              2.03% (14.2 mV), limit 3%                     signoff_eco_1
equiv, gatesim, structure   pass                                          signoff_eco_1
crossings, parasitics       pass                                          signoff_eco_1
rtl                         fail: m_axis_tuser[0], 792 registers          signoff_eco_1
placement, grid, macros     pass                                          before the names ECO
routing                     pass, 475,272 um of wire                      before the names ECO
DRC, LVS                    pass (DRC 39 min)                             before the names ECO
==========================  ===========================================  =====================================

Each SRAM draws 3.1 mW from its Liberty clock energy at the workload, above the 2.5 mW that the drop analysis must
assume, so no ``power.macro_mw`` is set. The drop uses the feed points of doc/integration.rst.

The flow's own final report read an 11.5% worst drop at SS with its default activity (319 mW); that figure is not
sign-off's and uses no workload.

Worst paths at SS and FF in each mode are in ``runs/excerpts``. The worst setup path runs inside the correlator's
shift stage. The worst hold paths end on the banks' write-data pins, whose 50 ps hold the early bank clock does not
fully cover at FF.

Not done
--------

A whole ``signoff run`` in one go, ``--record`` and ``runs/signoff.csv``; the own checks on the final database;
the hand-off LEF and Liberty views; a timing ECO for the setup, hold and slew misses; the trace of the rtl check's
mismatches.
