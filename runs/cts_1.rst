Clock tree 1: scan chains and the clock tree on the placement of run 2
======================================================================

The scan stitching and the clock tree stage were built on the database of :doc:`place_2` (87,780 cells
after synthesis, the drift fit before its fix), so that the later stages were ready when the frozen RTL
landed. The run used ``flow/scan_stitch.tcl`` after global placement, then the flow's own resize and
detailed placement, then ``flow/clock_tree_setup.tcl``, the tree builder and ``flow/clock_tree_finish.tcl``.
Figures are at the slow corner with placement parasitics and M5's resistance for clock wires, unless
another corner is named.

Scan chains
-----------

The hook stitched every scan flop into eight chains, each in one of eight bands of equal flop count::

    Scan stitch: chain 0 holds 1430 flops
    Scan stitch: chain 1 holds 1431 flops
    ...
    Scan stitch: chain 7 holds 1431 flops

The chains added 22.4 mm of wire between neighbouring flops, and detailed placement then ended at
369.1 mm of HPWL against 355.1 mm without chains. ``check_floorplan.tcl`` traced all eight chains, 11,445 flops,
from ``scan_out`` back to ``scan_in``.

The placement gate then failed in the shift mode::

    FAIL timing setup: Warning: There are 9397 unconstrained endpoints. {scan_out[0]} ...
      {bank[0].ram/read_q$_SDFF_PP0_/SI} ...

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so a chain link or a
``scan_out`` port whose data comes from a register behind such a gate has no launching clock. The gate
already counted the registers behind these gates apart, and now counts the endpoints fed by them too::

    note: 2749 D pins of scan flops with SE held at 1 have no check
    note: 6648 endpoints are on, or take their data from, registers behind clock gates whose test enable is held at 1
    Placement gate: passed in the shift mode

Clock tree
----------

The stock tree builder was tried first, with the banks' clock pins taken off the net. It puts the 96 clock
gates on a tree of their own and balances that against the register tree with delay buffers, but only
roughly. With the project's trunk from the west pin to the middle of the core in front of it, it added 49 delay
buffers and still left the gated branches 60 ps before to 45 ps after the free registers:

.. list-table::
   :header-rows: 1

   * - tree
     - register latency (ps)
     - spread (ps)
   * - stock, no trunk
     - 211 to 494
     - 283
   * - trunk, then the tree builder
     - 284 to 667
     - 384
   * - trunk, tree builder, own branch and bank taps (the flow)
     - 620 to 684, mean 656
     - 64

The flow therefore brings every gated branch, and the root of the register tree, to the latest branch with
delay buffers, and taps each bank's clock from the register tree near it::

    Clock tree: free registers at 613.7 ps, the latest gated branch at 653.7 ps
    Clock tree: round 0 added 233 delay buffers in the branch branches
    Clock tree: gated branches from -14.6 to 13.1 ps off the free registers' mean
    Clock tree: register latency at the slow corner, min 620.4 mean 656.4 max 683.9 ps, spread 63.6 ps

The bank clocks ended 37 to 51 ps ahead of their 74 interface registers each. The first attempts tapped them
with one buffer at the feeding net's driver, or with one long branch from a higher net. The first put 100 to
200 ps of wire on the bank's 25 fF clock pin, and the second slowed the register tree under that net by
up to 46 ps. A tap is now a small buffer by the feeding net's driver and a strong one by the bank.

Repair
------

.. list-table::
   :header-rows: 1

   * - flow view, after the tree
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - before repair
     - -98.6
     - -10,056
     - -90.7
   * - after repair
     - -22.8
     - -103.8
     - +6.2

The setup misses were the drift fit of run 2 and a few correlator rows. Repair took 17 minutes, the stage 29,
and inserted 10,134 hold buffers (+4.0% of cell area) for 5,614 hold misses. Most of them were chain links::

    SI links: same group 7890 (bad 665), cross group 3547 (bad 3421), from port or buffer bad 7

A link between the branches of two clock gates, or a gate and the free registers, sees the spread of both
branches, and nearly every such link missed hold by 10 to 80 ps at the fast corner. The chains now keep the
flops behind one clock gate together within every 20 um of their path, which cuts the cross links from
3,547 to 1,430 for 9.3 mm more chain wire.

Global route
------------

Global route on this database ended without overflow after one extra iteration::

    M2              886827        288800           32.57%             0 /  0 /  0
    M3             1186223        283702           23.92%             0 /  0 /  0
    M4              916844        167582           18.28%             0 /  0 /  0
    M5              925886         25732            2.78%             0 /  0 /  0
    M6              653916         70497           10.78%             0 /  0 /  0
    M7              657952           309            0.05%             0 /  0 /  0
    Total          5227648        836622           16.00%             0 /  0 /  0

Setup started at -53.1 ps on 235 endpoints, again in the old drift fit. The run was stopped during that
repair, since the frozen RTL had landed, so this run has no routed database.

Not checked
-----------

No detailed route, no DRC and no shift-mode timing after the tree. The congestion check had not been
written yet.
