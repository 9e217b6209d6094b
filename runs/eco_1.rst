Run eco_1: timing ECO with an incremental detailed route (failed)
==================================================================

The first timing ECO (``flow/eco_timing.tcl`` before commit e77ceff) ran on the routed database of the clean build
of commit 51264fc, whose detailed route again gave the 5_2_route database of :doc:`route_1` byte for byte (sha1
prefix c4d83bdb01f72506b50f), after the names ECO. It ran on 8 threads.

Extraction against sign-off
---------------------------

The script extracts the routed wiring with OpenRCX and the platform's rules, and reads the result at both corners.
Its first figures equal those of run signoff_eco_1 on the same database to the hundredth of a picosecond::

    ECO timing: before, 11458 clock pins at registers
      slow: setup WNS -46.36 ps, TNS -811.8 ps; hold WNS 13.53 ps, TNS 0.0 ps
      fast: setup WNS 217.99 ps, TNS 0.0 ps; hold WNS -10.35 ps, TNS -409.3 ps
      slew violations 122, capacitance violations 0
      worst clock slew at a register or bank 75.2 ps at bank[7].ram/wdata_q[0]$_DFF_P_/CLK (slow corner)

Sign-off read -46.36 ps of setup at SS and -8.60 ps of hold at FF at ``bank[7].ram/ram/wd_in[5]``; the script
reads -8.60 ps at the same pin. Its worst hold, -10.35 ps at ``ingress/cfg_wt_data[61]``'s scan input, is a shift
path, which the flow's view times with ``scan_en`` free. The clock pin that sign-off reads at 71.05 ps at TT reads
75.2 ps here at SS.

Repair
------

``repair_design`` added 7 buffers on 6 nets, ``repair_timing -setup -setup_margin 25`` resized 97 cells (85 of
them to a faster threshold voltage) and took setup to +25.1 ps, and ``repair_timing -hold -hold_margin 15``
left hold at +8.1 ps (RSZ-0064: not every endpoint reached the margin). With the hold buffers this made 2,340
new cells and 95 resized ones; 4,910 nets had changed pins. The clock driver of the slow pin was already a
``BUFx24``, the largest buffer, so the clock slew stayed.

Routing
-------

The script then destroyed the wires of those 4,910 nets, ended the incremental global route and ran
``detailed_route`` on the database, whose other wires were still in place. The router read guides for every
net, assigned tracks to all of them and ended its first iteration with 2,179,967 violations::

    Completing 100% with 2179967 violations.
    elapsed time = 00:16:10, memory = 36843.32 (MB).
    Error: correlator/_20050_ 2 pin not visited #guides = 33
    Error: checkConnectivity break, net acc_first
    ...
    Segmentation fault

The process then crashed, and no database was written.

What followed
-------------

The ECO now removes every signal wire after the incremental global route and routes the whole design again in
detail along that global route, as the flow's own routing stage does (commit e77ceff). A driver that is already the
largest buffer gets a copy that drives the farther half of its clock sinks. The run of that version is in
:doc:`signoff_1`.
