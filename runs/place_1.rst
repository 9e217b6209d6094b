Global placement 1: first run on the full RTL
=============================================

This was the first ``make place`` on the full RTL, with the settings of ``flow/config.mk``: LVT, RVT and
SLVT cells, an empty adder map, ``SYNTH_ARGS = -noabc``, the ABC speed script, hierarchical synthesis at
the slow corner, and two analysis corners (slow and fast). The RTL was still being edited, so synthesis
ran on the files as they stood when the run began.

Synthesis and floorplan
-----------------------

Yosys reported 92,724 cells, among them 11,843 flops, 96 clock gates and the eight banks::

    92724 1.74E+04 snowstorm_che
    23023 2.86E+03 che_combiner$snowstorm_che.combiner
    22110 2.62E+03 che_correlator$snowstorm_che.correlator
    18554 2.47E+03 che_weight_gen$snowstorm_che.weight_gen
    12890 1.65E+03 che_drift_fit$snowstorm_che.drift_fit
    Chip area for top module '\snowstorm_che': 17357.337160

That is about twice the plan's 50,000 cells and 6,500 um2 of cells. The outline script counted the flops at
the area of their scan twins and sized the core for 46% with the banks::

    Outline: cells 12713.1 um2, banks 5617.9 um2, core 399.600 x 99.900 um, die 408.240 x 102.060 um
    Scan swap: 11840 flops replaced by SDFH
    Design area 18460 um^2 46% utilization.

Global placement
----------------

Global placement ended at a density overflow of 0.10, with 0.32% of the routing tiles over capacity in
the placer's own estimate::

    [INFO GPL-0042] Number of overflowed tiles: 405 (0.32%)
    [INFO GPL-1014] Final placement area: 13642.04 (+2.88%)

The flow leaves ``scan_en`` free, so its worst path runs from ``scan_en`` to the SE pins of 11,840 flops
at the functional budget. With ``scan_en`` held low, as sign-off's functional mode holds it, every
setup path met, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - flow, ``scan_en`` free
     - -109.31
     - -276,416
     - ``scan_en`` to ``drift_fit/result_c16[10]$_DFFE_PP_/SE``
   * - functional, ``scan_en`` held
     - +5.98
     - 0
     - ``reset_sync/stage1$_DFF_P_`` to ``m_axis_tdata[10]``
   * - functional, register to register
     - +23.83
     - 0
     - ``correlator/cordic_y[23]$_DFF_P_`` to ``correlator/cordic_x[23]$_DFF_P_``

The output path runs from the first reset stage, through the port quiet gate of the egress, to every
egress port, since the ports go quiet in the first cycle of reset. It crosses from the west edge to the
middle of the north edge and has 6 ps to spare before the clock tree.

Hold was -16.87 ps at the bank inputs (``bank[1].ram/ram/addr_in[5]``), whose Liberty asks for 50 ps.
This is before the tree, which the plan taps early for the banks.

The gate failed in the shift mode
---------------------------------

The gate after global placement passed in the functional mode and failed in the shift mode::

    FAIL timing setup: Warning: There are 9333 unconstrained endpoints. {bank[0].ram/wdata_q[0]$_DFF_P_/D} ...
    Placement gate: 1 failures for /work/main/constraints/shift.sdc

In the shift mode ``scan_en`` is held at 1. OpenSTA then passes no clock edge through the clock gates,
whose test enable is ``scan_en``, so the registers behind them have no clock in this tool. And the D pins
of the scan flops are deselected, so the paths from those registers end nowhere. Sign-off times the
gated registers itself. The gate was changed to count these two kinds apart and to fail on any other
unconstrained endpoint::

    note: 2701 D pins of scan flops with SE held at 1 have no check
    note: 6632 endpoints are on registers behind clock gates whose test enable is held at 1
    Placement gate: passed for /work/main/constraints/shift.sdc

Not checked
-----------

There was no routing, so no DRC count, and no clock tree, so hold is not meaningful yet.
``signoff run --early`` on this database passed lock, placement (taps), sdc, constrained and exceptions
(``SIGNOFF PARTIAL``, 2 minutes 32 seconds).

Run time on 8 threads: synthesis 6:42, floorplan 3:38, global placement 12:00 (of which the timing-driven
placer took 7:47), gate 1:49.
