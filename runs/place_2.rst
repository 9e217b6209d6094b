Placement 2: the revised drift fit, through detailed placement
==============================================================

The RTL had changed since the first run, the drift fit most (12,890 cells before, 8,689 now). ``make place`` ran with the gate changes of the first run, then the flow's own resize and
detailed placement steps on the same database.

Synthesis and floorplan
-----------------------

::

    87780 1.67E+04 snowstorm_che
    22837 2.85E+03 che_combiner$snowstorm_che.combiner
    21033  2.5E+03 che_correlator$snowstorm_che.correlator
    19026  2.5E+03 che_weight_gen$snowstorm_che.weight_gen
    11448 3.34E+03   DFFHQNx1_ASAP7_75t_L
       96   25.194   ICGx1_ASAP7_75t_R
    Chip area for top module '\snowstorm_che': 16690.943680

    Outline: cells 12017.0 um2, banks 5617.9 um2, core 392.040 x 98.010 um, die 400.680 x 100.170 um
    Scan swap: 11445 flops replaced by SDFH

The clock gates are the RTL's own ``ICGx1_ASAP7_75t_R`` instances, kept through synthesis. The floorplan
check read 46.21% at the floorplan, taps included, and an aspect of 4.000 for both the core and the die.

Placement
---------

Global placement ended at a density overflow of 0.10, with 0.28% of the routing tiles over capacity in the
placer's estimate. Detailed placement moved cells by 0.2 um on average and 17.3 um at most, and found no
overlap::

    [INFO GPL-0042] Number of overflowed tiles: 350 (0.28%)
    [INFO GPL-1014] Final placement area: 13044.37 (+3.98%)
    [INFO DPL-0311] Found 0 overlaps between adjacent cells.
    [INFO DPL-0022] HPWL after           355093.5 u
    Design area 17779 um^2 46% utilization.

Timing at the slow corner, with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - stage and view
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - global placement, flow (``scan_en`` free)
     - -94.07
     - -139,498
     - -16.63
   * - global placement, functional (``scan_en`` held)
     - -66.27
     - -2,888
     - -16.63
   * - detailed placement, flow
     - -95.42
     - -143,973
     - -16.55
   * - detailed placement, functional
     - -64.07
     - -2,826
     - -16.55

In the flow's view the worst path still runs from ``scan_en`` to SE pins
(``config_registers/weight_beat[3].weights[24]$_DFF_P_``). In the functional view the worst paths are all
in the new drift fit, from ``drift_fit/fit_len[2]$_DFFE_PP_`` to ``drift_fit/sum_p[19]$_DFF_P_`` through 25
cells, and the next eleven end on ``sum_p`` and ``sum_q`` as well::

    drift_fit/sum_p[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  854.54  920.81  -66.27 (VIOLATED)
    drift_fit/sum_p[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  854.56  919.88  -65.32 (VIOLATED)
    drift_fit/sum_q[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  849.29  904.26  -54.97 (VIOLATED)

This is a logic depth that the placement cannot repair. The first run's drift fit, with the same flow,
met timing by 23 ps at every register. The hold figures are the banks' 50 ps input hold before the tree.

Gate and checks
---------------

The gate passed in both modes::

    Placement gate: passed in the func mode
    note: 2749 D pins of scan flops with SE held at 1 have no check
    note: 6648 endpoints are on registers behind clock gates whose test enable is held at 1
    Placement gate: passed in the shift mode

The gate was then given a broken copy of this database (one bank turned to R90 and left unfixed, a second moved
onto the rows, the VDD special wiring removed) and a copy of ``func.sdc`` with a misspelt port and a missing
output delay. Every fault was caught::

    FAIL bank bank\[0\].ram/ram: orientation R90, allowed R0 and MY
    FAIL bank bank\[1\].ram/ram: row ROW_70 runs under it
    FAIL supply: the VDD grid is not connected
    FAIL supply: bank bank\[2\].ram/ram has no via onto its VDD pins
    FAIL constraints: [WARNING STA-0366] port 'm_axis_ready' not found.
    FAIL timing setup: Warning: There is 1 output port missing set_output_delay. s_axis_tready
    FAIL timing setup: Warning: There is 1 unconstrained endpoint. s_axis_tready

``make check-floorplan`` passed on the placed design, and ``make test-check-floorplan`` saw the check fail
on every miss of ``tests/cases/floorplan_misses.def``. ``signoff run --early`` on the global placement
passed lock, placement (taps), sdc, constrained and exceptions::

    figures: timed_endpoints=47214 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL snowstorm_che (not signed off): 5 passed; ...

Not checked: routing, DRC, hold after the tree, the scan chains (not stitched yet).

Run time on 8 threads: synthesis 6:33, floorplan 4:22, global placement 9:55, gate 1:50 (``make place``
22:58 in all), resize and detailed placement 8:53, ``signoff run --early`` 2:06.
