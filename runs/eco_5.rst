Run eco_5: the timing ECO of commit ccbafc7 on the routed database of signoff_4
===============================================================================

The ECO stage alone (``make eco NUM_CORES=8``) ran again in the clone of run signoff_4, checked out at commit
ccbafc7, on signoff_4's filled database, which is unchanged. Only ``flow/eco_timing.tcl`` differs: the clock slew
repair leaves a driver alone when it is already the largest of its family and drives a single pin, where signoff_4
split the trunk net ``clock_trunk_2``. ``signoff run signoff/snowstorm_che.toml --only timing -j 6`` then read the
result. It is a trial of the ECO, not a sign-off run.

===================================  ======================================  ======================================
figure                               eco_5                                   signoff_4
===================================  ======================================  ======================================
setup WNS at SS, func                +6.29 ps                                +9.94 ps
hold WNS at FF, func and shift       +3.33 ps                                -2.41 ps (49 endpoints)
hold WNS at SS / TT                  +40.39 / +24.18 ps                      +29.7 / +12.7 ps
hold buffers inserted by the ECO     6,265                                   5,079
trunk net ``clock_trunk_2``          buffer sized to BUFx24, net not split   split, its copy took the only load
===================================  ======================================  ======================================

The tool's lines::

    ECO timing: clock driver clock_trunk_2_buffer is the largest of its family and drives one pin, left as it is
    ECO timing: after
      slow: setup WNS 6.29 ps, TNS 0.0 ps; hold WNS 40.39 ps, TNS 0.0 ps
      fast: setup WNS 203.02 ps, TNS 0.0 ps; hold WNS 3.33 ps, TNS 0.0 ps
    PASS  electrical   13 of 13 items passed, 229 s
    FAIL  slack        36 of 38 items passed, 230 s
            fail pending/hold/func/FF: nothing fails under the pending row snowstorm_che:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row snowstorm_che:slack:hold/shift/FF: remove the row
    PASS  clocks       10 of 10 items passed, 373 s
    figures: period_ns=0.90422 setup_slack_ns=0.00629 hold_slack_ns=0.003328 timed_endpoints=47498

Every timing item passed; ``slack`` failed only on the two pending rows for the hold miss of signoff_4, which this
ECO removes. The worst hold path at FF is ``bank[1].ram/wdata_q[27]`` to the bank's ``wd_in[27]``, the class that
missed in signoff_4. The ECO's own extraction read setup and hold equal to sign-off's, as in signoff_3 and
signoff_4.

The ECO's clock slew target (60 ps at SS on every clock pin, buffer inputs included) is stricter than sign-off's
(60 ps at TT on the registers' clock pins, and the Liberty's 0.32 ns on every pin). It is not met: the bank taps'
feed buffers read up to 206.7 ps at their inputs at SS after five rounds, since the feed wire is long (see the
open items in the README). Sign-off's clocks and electrical checks passed.

The GDS, DRC and the other checks were not run on this database; the next full run (signoff_5) carries the same ECO.
