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

The detailed router again routed every signal net and ended with 0 violations after its fourth iteration, in
50 min with a 36.2 GB peak. The trial's own extraction after routing::

    ECO timing: after
      slow: setup WNS 1.04 ps, TNS 0.0 ps; hold WNS 17.50 ps, TNS 0.0 ps
      fast: setup WNS 219.76 ps, TNS 0.0 ps; hold WNS 9.72 ps, TNS 0.0 ps
      slew violations 16, capacitance violations 0
      worst clock slew at a register or bank 59.4 ps at bank[7].ram/wdata_q[0]$_DFF_P_/CLK (slow corner)

``signoff run --only slack,electrical,clocks,parasitics`` on the trial's routed database (6_1_fill.odb, with a
scratch copy of the configuration that named that database and no pending rows; no final report, GDS or other
check) gave::

    FAIL  electrical   11 of 13 items passed, 216 s
            fail slew/func/FF: 16 pins over; worst combiner/_43837_/A 0.3257 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 220 s
    FAIL  slack        35 of 36 items passed, 220 s
            fail setup/func/SS: -0.006032 ns (at least 0), m_axis_tready to egress/out_user[1]$_SDFFE_PP0P_/D;
            1 of 23391 endpoints miss, by 0.006032 ns in all
    PASS  clocks       10 of 10 items passed, 382 s
    figures: period_ns=0.90422 setup_slack_ns=-0.006032 hold_slack_ns=0.013201

Hold then passes at every corner in both modes (+13.2 ps), the clock checks pass, one input path misses setup by
6.0 ps and 16 pins miss the slew limit at FF by up to 5.7 ps. These figures are from a trial outside the build,
not from a sign-off run.

Diagnosis for the next round
----------------------------

- Port paths read 7 to 8 ps better in the ECO than in sign-off (+1.04 against -6.03 ps here, -3.92 against
  -12.05 ps in signoff_1). The ECO reads the SDC before any parasitics are loaded, so its port budgets, which
  follow the mean clock arrival at the registers, come from a clock tree without wires. Reading the SDC again
  after the extraction should bring the two together.
- The slew misses at FF are the 112 loads of ``combiner/net19197``, which one ``BUFx24`` (``combiner/wire19198``)
  drives. The largest buffer cannot be sized up, so the net needs its loads split, as the ECO already does for
  clock nets.
