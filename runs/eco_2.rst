Run eco_2: a second round of the timing ECO
============================================

A second round ran the same ``flow/eco_timing.tcl`` on the routed database of the first round (run
:doc:`signoff_1`), under FLOW_VARIANT eco2 (commit e763eb9, in the clean clone of that run).

It stopped at its first repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_timing.tcl, 258 EST-0104

Line 258 is ``repair_design``. In the first round the clock slew repair changed a driver and so estimated and
extracted the parasitics again after ``remove_fillers`` and ``global_route -start_incremental``. In the second
round no clock pin was over the limit, the loop ended at once, and the repair met parasitics read before the
incremental global route had started. Commit 1e56f64 took the second round out of the Makefile again, so that the
committed flow is the one whose figures the README gives.

Trial of the fix
----------------

A copy of the script with ``remove_fillers`` and ``global_route -start_incremental`` moved ahead of the first
extraction ran on the same database, outside the project's build (8 threads). It read, before any change, the
figures that the first round had read after its routing::

    ECO timing: before, 11458 clock pins at registers
      slow: setup WNS -3.92 ps, TNS -5.3 ps; hold WNS 12.62 ps, TNS 0.0 ps
      fast: setup WNS 219.14 ps, TNS 0.0 ps; hold WNS -5.12 ps, TNS -5.1 ps
      slew violations 28, capacitance violations 0

and repaired far less than the first round::

    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    [INFO RSZ-0051] Resized 33 instances: 7 up, 0 up match, 0 down, 26 VT
    [INFO RSZ-0032] Inserted 190 hold buffers.
    ECO timing: 212 new cells, 30 resized, 0 moved, 0 removed (fill cells aside); 494 nets to route again
