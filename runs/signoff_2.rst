Run signoff_2: the new clock tree through detailed route (stopped in the ECO)
=============================================================================

``make signoff NUM_CORES=8`` ran in a clean clone of commit 2e4e9a4, beside the locked limits, with the bench
changes of commit fa5bc98 pulled in before its sign-off step. It stopped in the timing ECO, so there is no
sign-off result.

Stages
------

================================  ========================================================================
stage                             result
================================  ========================================================================
synthesis (memory hook)           84,263 cells, 16,242.55 um², 2 min 41 s
global placement                  179 nets over the fanout limit of 48 split by its repair
clock tree                        latency 390.6 / 414.7 / 485.2 ps at SS, 283 gates, 508 clock buffers,
                                  921 hold buffers, setup +0.14 ps, hold +10.01 ps at FF, 4 min 38 s
global route                      overflow 0, 619,355 um, setup -0.1 ps (1 endpoint), 236 hold buffers
detailed route                    0 violations, 482,173 um, 33 min 13 s, 30.5 GB peak
timing ECO                        stopped at its clock slew repair
================================  ========================================================================

Cause
-----

The ECO's first extraction read::

    ECO timing: before, 11622 clock pins at registers
      slow: setup WNS -7.21 ps, TNS -7.2 ps; hold WNS 14.30 ps, TNS 0.0 ps
      fast: setup WNS 191.06 ps, TNS 0.0 ps; hold WNS -2.75 ps, TNS -2.8 ps
      slew violations 243, capacitance violations 0
      worst clock slew at a register or bank 138.1 ps at config_registers/cfg_table[677]$_SDFF_PP0_/CLK (slow corner); 2949 pins over 60 ps
    Error: eco_timing.tcl, 260 invalid command name "NULL"

The gate copies of :doc:`cts_3` drive up to 24 registers each with no buffer behind them. Routed, an
``ICGx4`` copy reaches 138 ps of slew at SS, and 2,949 clock pins are over 60 ps. The tree step's placement
estimate had not shown it, and the step did not report clock slew. The ECO's clock slew repair knew only the
buffer family, so on a gate it took the split path, which looked for a pin ``A`` and stopped.

At TT the Liberty gives ``ICGx4`` 47 ps of output slew into 23 fF and 90 ps into 46 fF, and ``ICGx8DC`` 25 and
46 ps.

Fix
---

Commit 8e27e9c: gate copies clock at most 16 registers and are ``ICGx8DC``, the tree step reports the worst
clock-pin slew, and the ECO sizes clock gates within their family (up to ``ICGx8DC``) and splits a gate by
copying every input. The next run is :doc:`signoff_3`.

A trial of the fixed ECO script on this run's routed database, outside the build and stopped before detailed
routing, sized 243 clock gates up one step and split one buffer. Clock pins over 60 ps at SS fell from 2,949 to
51 (worst 67.7 ps), and the repair then left setup at +1.03 ps and hold at +20.0 ps at FF in the ECO's
placement-based view, with 7,118 new cells, most of them hold buffers after the gates' latency changed. That
count is why the tree itself now keeps the clock slew (run signoff_3) rather than leaving it to the ECO.
