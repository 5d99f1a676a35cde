Spare cells
===========

The placement stage now adds clusters of spare gates for metal-only fixes,
on the grid that the specification's section on spare cells derives: a
200 um grid over the logic band and a 100 um grid where most flip-flops
belong to the feedback filter or the controller. The first run placed::

  SPARE 269 clusters of 7 cells and a tie, 174 of them on the dense grid

That is 2,152 cells and 32,700 um2. We ran the flow to the routed layout
with the clusters and compared it with the same flow without them, both
from the same power grid stage on four threads.

==============================  ================  ================
figure                          without spares    with spares
==============================  ================  ================
start of placement              63.9%             64.5%
placement WNS (estimates)       +0.33 ns          +0.34 ns
route WNS, hold (flow)          +0.23, +0.11 ns   +0.25, +0.10 ns
router violations               0                 0
==============================  ================  ================

Sign-off's logic and layout checks on the routed layout with spares
(``--only`` structure, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, slack, electrical, clocks, constrained, sdc) raised
nothing about them::

  PASS  placement    3 of 3 items passed, 65 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  equiv        6 of 6 items passed, 182 s
  PASS  slack        39 of 39 items passed, 419 s

The gates carry ``set_dont_touch``, so repair does not size or remove
them. The flip-flops do not, since the tree builder stops on a register
that may not be touched. Their clock pins are tied low like every other
input, so the tree builder does not see them as sinks.

Two of our own checks counted every plain flip-flop as a fault: the
floorplan check (``21369 scan flops and 269 plain flops``) and the scan
shift check (``the chains hold 21369 different flip-flops, the netlist
21638``). Both now set the ``spare_*`` cells apart and still fail on a
plain flip-flop that is not a spare.

The whole sign-off runs of the release layout are in ``runs/release.rst``.
