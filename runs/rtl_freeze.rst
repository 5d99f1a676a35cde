RTL freeze
==========

The RTL is frozen at commit a5c002f, the commit that set the feedback span
to 240 taps. Every unit was then in place, the testbench passed all its
runs on it, and the whole sign-off run of its routed layout passed
(``signoff_first.rst``). A later RTL change needs a reason from a report, a
review or a failing test.

The outline that 62% starting utilization gives from the frozen synthesized
area, with flip-flops counted at their scan-twin area:

==========================  ========================
figure                      value
==========================  ========================
standard-cell area          2,199,617 um2
macro area                  1,248,671 um2
core                        2,983.20 x 1,867.32 um
core aspect ratio           1.598
starting utilization        61.9%
die width                   3,043.68 um
die height                  1,912.68 um
``die_area_um2``            5,821,586
==========================  ========================

The figures are from the floorplan stage's log and the whole sign-off run
of that layout. The die margins are 22.68 um north and south, 20.16 um east
and 40.32 um west (see the specification's floorplan).
