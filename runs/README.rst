Runs
====

Each row is one run of the IHP flow on the full design at 130 MHz, or at
140 MHz for the release 3.0 to 3.5 rows. Slacks
are at the slow corner for setup and over all corners for hold, in
nanoseconds. Overflow is the global route's count of tracks over capacity,
and DRC counts the router's violations (and, in a whole sign-off run, the
kit deck's markers). The records named in the last column give the
failing paths or report lines, the cause and the fix.

==================================  ============  ========  =======  ========  ==========  =========  =================  ==========================
run                                 stage         WNS       TNS      hold      overflow    DRC        area               record
==================================  ============  ========  =======  ========  ==========  =========  =================  ==========================
placement of the first synthesis    placed        +0.37     0        open                             3.62 mm2, 64%
tree on named nets                  clock tree    +0.06     0        +0.10                            3.74 mm2, 66%      ``clock_tree.rst``
tree built below the trunk          clock tree    +0.24     0        +0.10                            3.68 mm2, 65%      ``clock_tree.rst``
first global route                  global        -1.12     -3.36    -0.57     20,781                 3.68 mm2, 65%      ``routing_congestion.rst``
ties under their pins               routed                                     1,705       0                             ``routing_congestion.rst``
first routed flow                   routed        +0.066    0        +0.007    0           0          3.61 mm2, 65%      ``slack_electrical.rst``
repair on extracted wires           routed        +0.171    0        +0.100    0           0          3.61 mm2, 65%      ``slack_electrical.rst``
pin channels opened                 routed        +0.077    0        +0.086    0           0          65%                ``slack_electrical.rst``
first whole sign-off                GDS           +0.193    0        +0.035    0           0 and 0    2.38 mm2, 65.1%    ``signoff_first.rst``
spare cells, six-buffer trunk       routed        +0.25     0        +0.10     0           0          3.64 mm2, 65%      ``spare_cells.rst``
trunk of four buffers               routed        +0.25     0        +0.14     0           0                             ``own_checks.rst``
trunk of three buffers              routed        +0.15     0        +0.14     0           0                             ``own_checks.rst``
trunk of two buffers                routed        +0.249    0        +0.109    0           0                             ``own_checks.rst``
release layout, whole sign-off      GDS           +0.249    0        +0.109    0           0 and 0    2.39 mm2, 65.4%    ``release.rst``
release 1.1 ECO stage               routed        +0.25     0        +0.14     0           0          unchanged          ``eco1.rst``
release 1.1, whole sign-off         GDS           +0.249    0        +0.109    0           0 and 0    2.39 mm2, 65.4%    ``eco1.rst``
release 2.0 trial, placed           placed        -0.20     -0.39    open                             3.57 mm2, 75.2%    ``compact.rst``
release 2.0 trial, clock tree       clock tree    +0.24     0        +0.10                            3.63 mm2, 76%      ``compact.rst``
release 2.0 trial, global route     global                                     0                                         ``compact.rst``
release 2.0 first routed, sign-off  GDS           +0.177    0        +0.069    0           0 and 13   2.41 mm2, 76.9%    ``compact.rst``
release 2.0 slew repair after hold  routed        +0.24     0        +0.12     0           0                             ``compact.rst``
release 2.0 SRAM input buffers      GDS           +0.239    0        +0.096    0           0 and 0    2.41 mm2, 77.0%    ``compact.rst``
release 2.0, release run            GDS           +0.239    0        +0.096    0           0 and 0    2.41 mm2, 77.0%    ``compact.rst``
release 3.0 trial 0, placed         placed        -0.93     -65.72   open                             3.58 mm2, 75%      ``speed.rst``
release 3.0 trial 0, clock tree     clock tree    +0.14     0        +0.10                            3.64 mm2, 77%      ``speed.rst``
release 3.0 trial 2, placed         placed        -1.98     -65.48   open                             3.58 mm2, 75%      ``speed.rst``
release 3.0 trial 2, clock tree     clock tree    +0.17     0        +0.10                            3.63 mm2, 76%      ``speed.rst``
release 3.0 trial 2, global route   global                                     0                                         ``speed.rst``
release 3.0 trial 2, routed         routed        +0.15     0        +0.14     0           0          3.65 mm2, 77%      ``speed.rst``
release 3.0 first whole sign-off    GDS           +0.090    0        +0.084    0           0 and 0    2.40 mm2, 76.7%    ``speed.rst``
release 3.0 whole sign-off          GDS           +0.090    0        +0.084    0           0 and 0    2.40 mm2, 76.7%    ``speed.rst``
release 3.0, release run            GDS           +0.090    0        +0.084    0           0 and 0    2.40 mm2, 76.7%    ``speed.rst``
release 3.1 first layout, routed    routed        +0.14     0        +0.12     0           0          79%                ``low_power.rst``
release 3.1 first layout, sign-off  routed        -0.011    -0.015                                                       ``low_power.rst``
release 3.1 first layout, ECO       routed        +0.057    0        +0.12     0           0          79%                ``low_power.rst``
release 3.1 first ECO, sign-off     GDS           +0.074    0        +0.084    0           0 and 0    2.52 mm2           ``low_power.rst``
release 3.1 placed                  placed        -0.79     -64.29   open                             3.67 mm2, 77%      ``low_power.rst``
release 3.1 clock tree              clock tree    +0.26     0        +0.10                            79%                ``low_power.rst``
release 3.1 routed, ECO             routed        +0.056    0        +0.13     0           0          79%                ``low_power.rst``
release 3.1 whole sign-off          GDS           +0.145    0        +0.100    0           0 and 0    2.52 mm2, 79.2%    ``low_power.rst``
make signoff, fresh clone, 3.1      GDS           +0.145    0        +0.100    0           0 and 0    2.52 mm2, 79.2%    ``low_power.rst``
release 3.2 first layout, ECO       routed        +0.19     0        +0.11     0           0          81%                ``standard_input.rst``
release 3.2 first layout, sign-off  routed        +0.160    0        +0.084                                              ``standard_input.rst``
release 2.1 first layout, routed    routed        +0.14     0        +0.10     0           0          78%                ``standard_input.rst``
release 2.1 chains, sign-off slack  routed        +0.053    0        +0.081                                              ``standard_input.rst``
release 3.2 chains, first whole     GDS           +0.162    0        +0.099    0           0 and 0    2.59 mm2           ``standard_input.rst``
release 2.1 whole sign-off          GDS           +0.053    0        +0.081    0           0 and 0    2.46 mm2           ``standard_input.rst``
release 2.1 on release 2.0's pins   routed        +0.23     0        +0.11     0           0          78%                ``standard_input.rst``
release 2.1, release run            GDS           +0.220    0        +0.068    0           0 and 0    2.46 mm2           ``standard_input.rst``
release 3.2, release run            GDS           +0.162    0        +0.099    0           0 and 0    2.59 mm2           ``standard_input.rst``
release 2.1, release run again      GDS           +0.220    0        +0.068    0           0 and 0    2.46 mm2           ``standard_input.rst``
release 2.2 first layout, routed    routed        +0.23     0        +0.13     0           0          80%                ``header_floor.rst``
release 3.3 first layout, routed    routed        +0.18     0        +0.13     0           0                             ``header_floor.rst``
release 2.2 routed                  routed        +0.23     0        +0.11     0           0          80%                ``header_floor.rst``
release 3.3 routed, ECO             routed        +0.19     0        +0.12     0           0          84%                ``header_floor.rst``
release 2.2 whole sign-off          GDS           +0.216    0        +0.107    0           0 and 0    2.61 mm2           ``header_floor.rst``
release 3.3 whole sign-off          GDS           +0.152    0        +0.100    0           0 and 0    2.74 mm2           ``header_floor.rst``
release 2.2, release run            GDS           +0.216    0        +0.107    0           0 and 0    2.61 mm2           ``header_floor.rst``
release 3.3, release run            GDS           +0.152    0        +0.100    0           0 and 0    2.74 mm2           ``header_floor.rst``
release 2.3 routed                  routed        +0.201    0        +0.081    0           0          86.5%              ``floor_bound.rst``
release 3.4 routed, first ECO       routed        -0.093    -0.515   -           0           0                             ``floor_bound.rst``
release 3.4 routed, ECO             routed        +0.011    0        +0.095    0           0          88.9%              ``floor_bound.rst``
release 2.3, release run            GDS           +0.201    0        +0.081    0           0 and 0    2.86 mm2           ``floor_bound.rst``
release 2.3, release run again      GDS           +0.201    0        +0.081    0           0 and 0    2.86 mm2           ``floor_bound.rst``
release 3.4, release run            GDS           +0.011    0        +0.095    0           0 and 0    2.98 mm2           ``floor_bound.rst``
release 2.4 routed                  routed        +0.219    0        +0.078    0           0          86.2%              ``near_echo.rst``
release 3.5 routed, ECO             routed        +0.264    0        +0.092    0           0          88.8%              ``near_echo.rst``
release 2.4 first whole sign-off    GDS           +0.219    0        +0.078    0           0 and 0    2.85 mm2           ``near_echo.rst``
release 3.5 whole sign-off          GDS           +0.264    0        +0.092    0           0 and 0    2.97 mm2           ``near_echo.rst``
release 2.4 whole sign-off          GDS           +0.219    0        +0.078    0           0 and 0    2.85 mm2           ``near_echo.rst``
release 2.4, release run            GDS           +0.219    0        +0.078    0           0 and 0    2.85 mm2           ``near_echo.rst``
release 3.5, release run            GDS           +0.264    0        +0.092    0           0 and 0    2.97 mm2           ``near_echo.rst``
==================================  ============  ========  =======  ========  ==========  =========  =================  ==========================

Notes on the table:

* The first three rows are on the layout tool's placement estimates with the
  flow's single functional mode (first row, ideal clocks, hold not yet
  repaired) or both modes (clock tree rows). The global route row is on
  global-route estimates. From the first routed flow on, the figures are
  sign-off's, extracted at maximum RC, both modes at three corners.
* Area is the cell area over the core as the layout tool reports it
  (cells and macros, before fill) until the last row, which gives
  sign-off's cell area without macros and its utilization with them.
* The row with ties under their pins was routed only to see that the
  detailed router closes such a layout; it was not timed.
* The tree on named nets met timing after repair but reached 3.43 ns of
  insertion delay, over the 3.0 ns budget.
* The ECO stage row gives the flow's own figures after the ECO, on eight
  threads; the ECO moves no cell, so its area is release 1.0's.
* The release 2.0 rows are the layouts of level ``tde_compact``. The trial
  rows give the flow's own figures at placement, after the tree and at the
  first global route (the congestion map's route shows the same). The
  first routed layout's whole sign-off failed on 21 SRAM input slews
  (electrical) and 13 NWell spacing markers. The slew repair row gives the
  flow's figures, and its sign-off electrical check still found one SRAM
  input over the slew limit. The last row is the whole sign-off run of the
  released layout (flow of 3eab8e0), SIGNOFF PASS.
* The release 3.0 rows are the layouts of level ``tde_140``, timed at
  7.143 ns. The placed rows give the placement stage's own figures with
  ideal clocks and without the SRAMs' clock advance, which the tree adds.
  Trial 0 placed the pins with the pin placer, trial 2 from release 2.0's
  table. The flow with the review's advance window built trial 2's routed
  DEF byte for byte, so the sign-off rows are of that layout. The first
  whole run failed only its power and drop checks, since the workload ran
  at the design file's 130 MHz period.
* The release 3.1 rows are the layouts of level ``tde_140_lp``, timed at
  7.143 ns. The first layout's sign-off row is the slack check of a whole
  run stopped after it (two endpoints missed). Its ECO row gives the ECO
  stage's own figures on the extraction scaled to sign-off's maximum
  capacitance, and its sign-off row the whole run of that layout, which
  met every figure (141.9 mW) but stopped in the RTL check on the tap
  store's array. The later rows are the layout of the packed array, which
  placed differently, and its whole run gave SIGNOFF PASS at 141.6 mW.
* The rows on spare cells and on the four- and three-buffer trunks give
  the flow's own figures after routing, on four threads. The two-buffer row gives
  sign-off's slack check (``--only clocks,electrical,slack``) on that
  layout, and the release row the whole run of the same flow on eight
  threads.

The whole flow from the RTL to the GDS takes about 5 minutes on 8 threads,
and the whole sign-off run 28 minutes. ``runs/tde_layout.png`` shows the
signed-off layout. ``make picture`` draws it from the routed layout, with
``runs/tde_placement.png`` (cells by unit, macros and the feedthrough gap)
and ``runs/tde_clock_tree.png`` (both clock trees as routed).

CI from an empty build folder (with the sky130 netlist already built) took
30 minutes and passed: synthesis and the flow to the routed layout 7
minutes, the floorplan and early checks 4, the insertion delay check 3,
the project's own verification 5, sign-off's function checks 5 and its
layout checks of the routed layout 10. The routed layout came out the same
as in the whole sign-off run, with the same slacks.

Rehearsals of CI on fresh clones of commits 44c7b5c and 917fffd, with an
empty home folder and no build folder at all (``bash .ci/run``), passed in
30 minutes 50 seconds and 28 minutes 34 seconds and reproduced the sign-off figures of the whole run (setup
+0.193 ns, hold +0.035 ns, die 5,821,586 um2).

A rehearsal of CI on a fresh clone of b7d962f, the release layout's flow,
passed in 40 minutes 36 seconds, with the reference's whole sign-off run
beside it for its first ten minutes. Its slack check gave the release
run's figures (setup +0.249 ns, hold +0.109 ns). The insertion check now
writes the slow corner's view first, which adds about a minute.

A rehearsal of CI on a fresh clone of 8341bb9, which runs its parts side
by side and adds the release 1.1 function run and ECO stage, passed in 33
minutes 49 seconds: synthesis 1 minute, the flow to the routed layout 8,
the ECO stage half a minute, and the sign-off command's checks of the
routed layout 22 (its constraint check alone 19), which then started only
after the other checks of the routed layout, about 4 minutes after routing
ended. They now start as soon as the layout is routed.

A rehearsal of the changed CI on a fresh clone of 31b9741 passed in 53
minutes 17 seconds, with ``make signoff`` running its reference and
release 1.0 whole runs beside it the whole time. The sign-off checks of
the routed layout started as soon as routing ended, and routing (16.5
minutes from the start) and those checks (37 minutes) both took about
twice their time on a quiet machine. From the quiet rehearsal of 8341bb9,
the changed order gives about 31 minutes. The routed DEF of both
rehearsals equals the main build's byte for byte.

A second rehearsal of 31b9741, with only the last 11 minutes of the
release 1.1 release run beside it, passed in 26 minutes 40 seconds:
synthesis 1 minute, the flow to the routed layout 7, the ECO stage half a
minute after it, and the sign-off checks of the routed layout started at
once and ended last. Both routed DEFs again equal the main build's byte
for byte.

A rehearsal of CI on a fresh clone of 6bfa33e, which adds release 2.0's
layout beside release 1.0's, passed in 38 minutes (2,280 seconds) on a
quiet machine: synthesis of both layouts 1 minute, both flows to the routed
layout side by side 12 minutes, the ECO stage half a minute after, the
equivalence checks of the three routed netlists by 16 minutes, and the
sign-off command's checks of the two routed layouts, side by side, 25
minutes, which were the tail. All three routed DEFs equal the main
build's byte for byte. The later commits change only pictures, picture
scripts (the pictures redrawn byte for byte) and documents.

CI now takes only release 3.0's layout, with the function checks of its
source, the sky130 synthesis with its testbench and equivalence, and the
early checks of the other four levels on their synthesized netlists. A
rehearsal on a fresh clone of 4f817f4 passed in 52 minutes (3,142
seconds) with release 3.0's second whole sign-off run, the pictures and
own checks beside it the whole time. A rehearsal of 69f19f2, which splits
the routed layout's sign-off checks into two runs side by side, passed in
35.7 minutes (2,141 seconds) with only the end of a whole run beside it:
routing ended at 11.5 minutes, the constraint checks of the routed layout
took 17.4 minutes, and sign-off's checker of the routed wires ran through
all 24 minutes of the layout run and was the tail. CI now reads the router's
own violation count in its place (``make check-router``), and whole runs
keep the checker. A rehearsal of b457e7d, in that form, passed in 51
minutes (3,076 seconds) with release 3.0's release run beside it the whole
time: routing ended at 22.6 minutes and the routed layout's constraint
checks took 28 minutes after it, both about twice their time in the quiet
rehearsal. A quiet rehearsal of 852c094 (the same code) passed in 30.8
minutes (1,847 seconds): routing ended at 11.5 minutes and the routed
layout's constraint checks, the tail, took 19 minutes after it. The routed
DEFs of the first, third and fourth rehearsals equal the main build's byte
for byte.

CI now takes release 3.1's layout, with the timing ECO, and the early
checks of every other level, release 3.0 included. A rehearsal on a fresh
clone of cfc40e6 ran every step and failed only the drop-in check, which
needs release 2.0's routed layout and so went back to ``make signoff``.
It took 34 minutes beside the end of release 3.1's whole run and the
start of its release run, and the routed layout's constraint checks (21.5
minutes) were its tail. A rehearsal of f2a5523, with that fixed, passed
in 41.5 minutes (2,491 seconds) with the release run and the rebuilds of
releases 1.0 to 3.0 beside it. Both routed DEFs equal the main build's
byte for byte.

CI's own run of 0e4a400, on a fresh checkout of main, passed in 28.9
minutes (1,731 seconds). A rehearsal of d54571e on a fresh clone, on a
quiet machine, passed in 25.9 minutes (1,555 seconds), and its routed DEF
equals the main build's byte for byte.

``make signoff`` ran as one command on a fresh clone of 71c3f2a in 3
hours 35 minutes and gave SIGNOFF PASS for all five releases, every own
check passing and the reference OPEN as listed; its release 3.1 row above
is that release run (``low_power.rst``, "make signoff from a fresh
clone").

A rehearsal of CI on a fresh clone of fc9651e (releases 3.4 and 2.3, with
the cases added for the mutant draw), on a quiet machine, passed in 19.5
minutes (1,169 seconds). Its mutant check caught 26 of 30 and 19 of 20,
and its routed DEF of release 3.4 equals the main build's byte for byte
(d37c3292...). Its lock check found no lock beside the clone and compared
nothing.

A rehearsal of CI on a fresh clone of 73cb571 (releases 3.5 and 2.4, with
an empty home, after ``make signoff`` had ended) passed in 16.7 minutes
(1,003 seconds). Its mutant check caught 26 of 30 and 19 of 20, and its
routed DEF of release 3.5 equals the main build's byte for byte
(62b7e89d...). The lock check had no lock beside the clone and read N/A
there.
