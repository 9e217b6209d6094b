Run eco_7: the timing ECO with only the changed nets routed again (three trials on signoff_7's databases)
=========================================================================================================

The timing ECO routes every signal net again after its repair (77,368 nets in signoff_7, 30.8 minutes, 34.0 GB at
the peak). Routing only what the repair changed would keep the other wires and the slack that sign-off reads on
them. In run eco_1 that crashed: the router read a guide for every net, routed each one again over the kept
wires, ended its first iteration with 2,179,967 violations and then failed with a segmentation fault.

Cause of eco_1: after the global route, every net in the database has guides (91,990 of 92,012 nets in
signoff_7's final database), and the detailed router routes every net that has guides, whether or not it is
already wired. The trials therefore remove the guides of each net whose wire is kept (``dbNet clearGuides``) and
keep the guides only of the nets to route. None of the trials changed the flow; each ran on 8 threads on a copy of
signoff_7's databases.

Trial 1: kept wires from the ECO's own route
--------------------------------------------

``flow/trials/eco_route.tcl`` reads signoff_7's final database (after the ECO). It finds the nets of the cells
that the ECO added, resized or moved, by comparing every cell with the ECO's input database (7,333 new, 46
resized: 14,615 of 92,012 signal nets). It removes the wires of those nets and the guides of all others (77,397
wires kept), puts in the ECO's 8,721 V1 keep-outs and runs the router as the ECO runs it.

The kept wires here are the ECO's own full route, so this trial asks only whether the router keeps untouched
wiring and converges. It did not converge. The violations were 4,803 after iteration 0, 108, 57, 27, and then 21
from iteration 4 on. From the later rip-up iterations they rose again, to 341 at the 34th, and the trial was
stopped there. A repeat up to iteration 6, with a report after each, ran the detailed route in 1,538 s at 36.9 GB at the
peak and found all 21 on six kept clock nets with a
non-default rule (the tree's ``CTS_NDR_0`` and ``CTS_NDR_1``): ``clock_trunk_3``, ``clknet_0_clock_trunk_3``,
``clknet_1_0_1_clock_trunk_3``, ``clknet_1_1_1_clock_trunk_3`` and their two ``_regs`` branches. Each marker is
M1 (6) or M2 (15) spacing to a VDD or VSS rail. The same wires had no violation when the router
routed them itself, so the router judges a kept wire of a non-default rule net differently from one that it
routes. 12 of the kept wires were changed by the router.

Trial 2: the non-default rule nets routed as well
-------------------------------------------------

With ``TRIAL_REROUTE_NDR`` set, every net with a non-default rule is also routed again. Only the six nets above
were not already among the changed nets (14,621 nets routed, 77,391 kept). The violations were 4,825, 89, 28, 6, 6
and then 0 after iteration 5. The detailed route took 1,325 s (22.1 minutes against 30.8 for the full route) at
30.4 GB at the peak, and 6 of the kept wires were changed.

Trial 3: the ECO itself, keeping the first route's wires
--------------------------------------------------------

``flow/trials/eco_timing_partial_route.patch`` changes the ECO's route step as trial 2 does: the changed nets and
the nets with a non-default rule are routed, and every other net keeps its wire from the flow's first detailed
route and loses its guides. The trial ran the patched ECO on signoff_7's input database (``6_0_names.odb``).

The repair was the same as in signoff_7 (7,333 new cells, 46 resized, 14,620 changed nets). Six nets with a
non-default rule were added, so 14,626 nets were routed and 77,386 kept their wires from the first route. Their
guides were removed. The router read 110,651 guides, as in trial 2 (110,498), and still failed as eco_1 did::

    Error: acc_i\[14\] 3 pin not visited #guides = 22
    Completing 100% with 2105432 violations.
    elapsed time = 00:13:25, memory = 35830.00 (MB).
    Error: checkConnectivity break, net scan_in[3]
    Segmentation fault

There were 9,276 "pin not visited" errors, 278 connectivity breaks and no database. Clearing the guides of the
kept nets therefore does not explain eco_1. Trials 1 and 2 kept wires that the router had made around the ECO's
cells. Trial 3 kept wires from the first route, made before the 7,333 new cells were placed. That difference was
not examined further: no violation report was written before the crash, and this trial does not show where the
markers lie.

Outcome
-------

The ECO still routes every signal net again (the flow is unchanged). Two causes were found for a route of only
the changed nets: guides on kept nets (removed in these trials) and kept wires of non-default rule nets (trial 2
routes them again). A third cause is still unknown: it appears only when the kept wires come from the first
route. Trial 2 took 22.1 minutes against 30.8 for the full route. The router's iterations still sweep the whole
die, so at most the slack on the kept nets would be saved, not much time. That saving was not measured, because
trial 3 gave no database.
