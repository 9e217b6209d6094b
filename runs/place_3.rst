Placement 3: the frozen RTL
===========================

This run took the frozen RTL (the drift fit with running sums and a shared multiplier) through synthesis,
floorplan and global placement with the settings of run 2, on 6 threads. The scan stitching hook was still being
written, so it was left out of this run (``POST_GLOBAL_PLACE_TCL`` empty); every flop is a scan flop, unstitched.

Synthesis and outline
---------------------

::

    83981 1.62E+04 snowstorm_che
    22973 2.87E+03 che_combiner$snowstorm_che.combiner
    21033  2.5E+03 che_correlator$snowstorm_che.correlator
    18441 2.43E+03 che_weight_gen$snowstorm_che.weight_gen
     7890  996.587 che_egress$snowstorm_che.egress
     5339  660.984 che_drift_fit$snowstorm_che.drift_fit
     3266   573.65 che_config$snowstorm_che.config_registers
     1698  167.437 che_bank_ctrl$snowstorm_che.bank_ctrl
      966  129.062 che_ingress$snowstorm_che.ingress
    Outline: cells 11559.1 um2, banks 5617.9 um2, core 386.640 x 96.660 um, die 395.280 x 98.820 um
    Scan swap: 11354 flops replaced by SDFH

The drift fit fell from 8,689 to 5,339 cells. This outline was then fixed in ``flow/outline.tcl``.

Global placement
----------------

::

    [INFO GPL-0042] Number of overflowed tiles: 594 (0.50%)
    [INFO GPL-1014] Final placement area: 12393.29 (+2.80%)

Timing at the slow corner in the functional view (``scan_en`` held low), ideal clocks, placement parasitics,
read in a separate OpenSTA session from ``constraints/func.sdc``::

    worst slack max 14.07
    tns max 0.00
    worst slack min 11.46

The worst paths are now in the correlator's multiply-accumulate rows
(``correlator/lane_operands[13]`` to ``correlator/energy_rows[18]``, 20 cells, +14.07 ps). The drift fit,
which missed by 66 ps in run 2, no longer appears among the worst paths.

Vt mix, from ``scripts/check_vt.tcl`` on the placed database::

    Vt check: passed, SLVT 18.59% of 81422 cells (15133 SLVT, 16839 LVT, 49450 RVT) in 3_3_place_gp.odb, the limit is 32%

Not checked
-----------

No clock tree, no routing and no stitching in this run, so hold and the shift mode are not meaningful yet.
