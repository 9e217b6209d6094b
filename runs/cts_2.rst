Clock tree 2: the frozen RTL through global route
=================================================

The frozen RTL (commit c544079) went through ``make place``, ``make cts`` and ``make grt`` with the flow of
commit 8939809 on 8 threads: scan stitching after global placement, the trunk, the branch balancing and the
early bank taps of :doc:`cts_1`, repair at the slow and fast corners after the tree, and repair again after
global route. Figures are in the flow's view (``scan_en`` free, its paths over two cycles) unless stated.

Scan chains
-----------

::

    Scan stitch: chain 0 holds 1419 flops
    ...
    Scan stitch: chain 7 holds 1420 flops

Clock tree
----------

::

    Clock tree: trunk of 5 BUFx16f_ASAP7_75t_L to 197.64 49.41
    Clock tree: round 0 added 170 delay buffers in the branch branches
    Clock tree: gated branches from -11.6 to 35.3 ps off the free registers' mean
    Clock tree: register latency at the slow corner, min 643.3 mean 687.6 max 728.8 ps, spread 85.4 ps
    Clock tree: bank bank\[3\].ram/ram clock at 600.4 ps, 79.3 ps ahead of its interface registers
    Clock tree: bank bank\[7\].ram/ram clock at 663.7 ps, 36.9 ps ahead of its interface registers

Every bank clock leads its 74 interface registers by 36.9 to 79.3 ps, against the 50 ps the plan aims at.
Repair after the tree found 3,404 hold misses and inserted 3,722 hold buffers, against 10,134 in
:doc:`cts_1`, since the chains now keep the flops of one clock gate together::

    [INFO RSZ-0046] Found 3404 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3722 hold buffers.
    worst slack max -1.16
    worst slack min -4.49

The stage took 890 s.

Global route
------------

Global route ended without overflow. The congestion check read the track use over the combining network
(x 101.3 to 294.0 um) from this database::

    overflow: 0
    M2: 23.4% of the tracks over the combining network in use (196417 of 838992)
    M3: 20.9% of the tracks over the combining network in use (186919 of 896280)
    M4: 17.0% of the tracks over the combining network in use (114484 of 674352)
    M5: 1.9% of the tracks over the combining network in use (12458 of 672336)
    M6: 7.3% of the tracks over the combining network in use (36950 of 505680)
    M7: 0.0% of the tracks over the combining network in use (110 of 504168)
    Congestion check: passed for 5_1_grt.odb

With global-route parasitics setup started at -22.8 ps on 283 endpoints, all in the correlator's
multiply-accumulate rows and magnitude registers, and repair ended at +0.065 ps. It found 1,099 hold misses and
inserted 455 hold buffers. No antenna violation was found. The stage took 1,603 s, 953 s of it in repair::

    final |       3 |     217 |       41 |      1 |    19 |    +0.0% |    0.065 |        0.0 |        0.0 |      0 | correlator/imag_rows\[21\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 1099 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 455 hold buffers.
    [INFO ANT-0001] Found 0 pin violations.

Not checked
-----------

The hold slack after the last repair was not read. Detailed route, fill and GDS did not run, so there is no
DRC count, no extracted timing and no sign-off result. The shift mode was not timed after the tree.
