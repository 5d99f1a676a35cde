Release 3.1: power recovery of the 140 MHz grade
================================================

Release 3.1 is release 3.0 (the release 1.1 function at 7.143 ns in release
2.0's outline, pins and feed points) with the tap rings of the FBF and FFF
lanes held in place (level ``tde_140_lp``, specification "Power of release
3.1", change set ``changes/lp``). It signs off at 141.6 mW on the workload
against release 3.0's 178.2 mW, 20.5% less, where the goal is 160.0 mW.
The first fix met the goal, so no further attempt was made.

Both figures are the power check of sign-off on a routed layout, with the
workload at 7.143 ns, the typical corner and release 2.0's feed points:

* release 3.0: ``signoff run signoff/tde_140.toml --only power`` on the
  layout of ``make speed``, which is release 3.0's routed DEF byte for byte
  (``runs/power_tde_140.rst``);
* release 3.1: the whole run ``make signoff-lp`` on the layout of ``make
  lp`` (``runs/power_tde_140_lp.rst``, ``runs/signoff.csv``).

Where the power went
--------------------

=====================================  ===========  ===========
figure, mW                             release 3.0  release 3.1
=====================================  ===========  ===========
total                                  178.2        141.6
internal / switching / leakage         133.1 /      102.9 /
                                       45.1 / 0.03  38.6 / 0.03
sequential                             115.9        81.8
clock network                          32.3         27.5
combinational                          24.9         27.2
SRAM macros                            5.1          5.1
FBF, slicer and decision loop          106.3        73.0
FFF                                    29.8         26.0
feedthrough                            9.8          11.1
FBF tap registers                      35.5         5.6
FFF tap registers                      4.6          0.8
=====================================  ===========  ===========

The FBF's 7,200 tap bits are now 6,720 place bits, clocked in 6% of the
cycles (2.8 mW), 480 head bits clocked at every advance (2.4 mW) and 60
pointer bits (0.4 mW).
Registers behind a clock gate stay at 75%, but they see the clock in 34.8%
of the cycles instead of 69.7%, through 270 gates instead of 34. The
logic rose by 2.3 mW, 1.4 mW of it in the FBF, where the heads' selectors
and the updated tap's fan-out to the places are new. The feedthrough's
logic rose from 2.0 to 3.7 mW, although the change does not touch it and
its registers' power stayed about the same (6.5 and 6.1 mW). Its hold
buffers rose from 125 to 292 in the new placement (see below), which may
account for part of it. This was not traced further.

Trials at placement and global route
------------------------------------

The placed and global-route figures are the flow's own. The release 3.0
column repeats its trial 2 (``runs/speed.rst``).

=======================================  =====================  =====================
figure                                   release 3.0            release 3.1
=======================================  =====================  =====================
synthesized cells, registers             109,661, 21,369        117,221, 21,437
cell area with scan twins, start         2,203,605 um2, 72.6%   2,290,713 um2, 74.5%
placed WNS, TNS (ideal clocks)           -1.98, -65.48 ns       -0.79, -64.29 ns
placed, planned advance, after repair    +0.32 ns               +0.324 ns, 0 failing
power estimate of the placed design      216.5 mW               217.3 mW
gcells over 85%, worst, first route      73, 100%               89, 110%
global route overflow                    0                      0
tree buffers, levels                     3,382, 12              3,385, 11
SRAM advance after the tree              0.46 to 0.60 ns        0.56 to 0.62 ns
WNS / hold after the tree                +0.17 / +0.10 ns       +0.26 / +0.10 ns
routed (flow's timing)                   +0.15 / +0.14 ns       +0.12 / +0.13 ns
=======================================  =====================  =====================

The placed design's two failing groups were the long enable net into
``u_est_bank3`` (-0.79 ns, unbuffered at placement, as in release 3.0) and
``u_fbf.multiple_i`` into ``step_q`` of an FBF lane (-0.02 ns), the first
sight of review finding P1. ``make placed-timing`` with the planned
advance left +0.324 ns after the setup repair, so the layout went on. The
congestion map (``runs/tde_140_lp_congestion.png``) has 89 gcells over
85% against release 3.0's 73, in the FBF's rows at the centre right where
the heads' selectors sit, and in the channel west of the gap beside
``u_fb_bank4`` as before, where the worst gcell's vertical tracks are
110% taken (release 3.0: 100%). The route stage's own global route, which
keeps no reserve, reported no overflow, and the detailed router closed
without a violation. The placement (``runs/tde_140_lp_placed.png``) keeps
release 3.0's arrangement of units. The first layout of the change had
146 gcells over 85%.

Power estimate at placement
---------------------------

``make placed-power`` (``scripts/placed_power.tcl``) sets the activity of
a simulation of the RTL on the workload on every register, clock gate,
SRAM output and input of a stage by name (98.7% of the registers; the
rest are the 280 bits of the FBF's three-dimensional ``held`` arrays,
which the activity file names otherwise), and the timer carries it
through the logic and the clock tree. The first form of
the estimate simulated each stage's own netlist, and had not finished the
workload after 110 minutes, so it was dropped. The RTL run takes 2.5
minutes and the estimate half a minute.

Against sign-off the estimate lies high, and the error is in the logic:

=======================  ========================  ========================  ========================
class, mW                release 3.0 routed,       release 3.1 routed,       release 3.1 routed,
                         estimate                  estimate                  sign-off
=======================  ========================  ========================  ========================
total                    242.0 (sign-off 178.2)    240.7                     141.6
clock buffers            31.5                      25.9                      25.5
clock gates              0.1                       0.7                       0.7
registers outside the    74.6                      74.0                      74.7
tap stores
tap registers            22.0                      20.1                      7.2
logic                    109.1                     116.3                     28.5
SRAM macros              4.7                       3.6                       5.1
=======================  ========================  ========================  ========================

The estimate gives release 3.1's clock network and its registers outside
the tap stores within 3% of sign-off. It puts the logic at four times
sign-off's figure, since the timer's propagated activity takes the inputs
of an adder or multiplier as independent, and with it release 3.1's tap
places, which take the adder's output, at three times. Release 3.0's tap
registers, whose inputs come from registers, it puts at 22.0 mW where
sign-off's breakdown gives 40.1 mW (``runs/power_tde_140.rst``); that
cause was not found. In all it lies 36% over sign-off on release 3.0's
routed layout, and it did not see this fix: 216.5 against 217.3 mW at
placement. The fix went ahead on the plan's arithmetic and was judged by
the whole run's power check. As it stands the estimate can't judge a
change of this kind. That needs the netlist's own activity, which was not
had at placement in useful time.

The estimate was seen to fail on bad input: with a scope that the
activity file does not hold it stops with ``FAIL the SAIF file has no
instance``, and with an activity table of 1,000 nets it stops with ``FAIL
the activity reaches 0.0% of the registers of 4_place (at least 95%)``.

Routing and sign-off
--------------------

The first whole run of the routed layout failed setup by 0.011 ns on two
endpoints, ``u_fbf.multiple_q[46]`` into ``step_i[3]`` and ``step_i[0]`` of
FBF lane 14 (review finding P1)::

    FAIL  slack  38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.010861 ns (at least 0),
          u_fbf.multiple_q[46]$_DFF_PN0_/Q to u_fbf.gen_lane[14].u_lane.step_i[3]$_DFF_P_/D

The route stage repairs setup on the extraction as written, while sign-off
times the slow corner with the capacitance times 1.12. The flow of release
3.1 therefore ends with a timing ECO on the routed database
(``flow/timing_eco.tcl``): it reads the extraction scaled as sign-off
scales it, takes out the fill, repairs setup to +0.05 ns, routes the
touched nets, reads hold back on the nominal extraction and fills again.
On the first layout it resized 13 cells (-0.045 to +0.057 ns). That run
also stopped in sign-off's RTL check, which read the store's unpacked
array of places as a memory that it cannot model, so the places became a
packed array. The netlist was the same but for the names of 6,720
registers, and the new names gave a new placement. On the released layout
the ECO resized 16 cells::

    0 |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.062 | -0.5 | 16 | u_fbf.gen_lane[14].u_lane.step_q[4]
    final |  0 | 16 | 0 | 0 | 0 | +0.0% |  0.056 |  0.0 |  0 | u_fbf.gen_lane[7].u_lane.step_q[2]
    ROUTE 0 router violations

The whole run of that layout gave SIGNOFF PASS with 29 checks passed and
the goals met::

    PASS  slack   39 of 39 items passed
    PASS  power   4 of 4 items passed
    PASS  rtl     7 of 7 items passed
          note: not a full proof: 698 of 67387 compare points rest on 20000 random cycles
    figures: power_mw=141.63 setup_slack_ns=0.14467 hold_slack_ns=0.099876 synth_cells=1.1722e+05
    SIGNOFF PASS tde_140_lp: 29 passed

Before and after
----------------

Release 3.0's figures are its whole run (``runs/speed.rst``,
``runs/signoff.csv``) and the own checks on the layout of ``make speed``;
release 3.1's are its whole run and ``make lp-checks``.

=========================================  =======================  =======================
figure                                     release 3.0              release 3.1
=========================================  =======================  =======================
power on the workload                      178.2 mW                 141.6 mW
setup, slow corner (WNS, TNS)              +0.090 ns, 0             +0.145 ns, 0
hold, fast corner                          +0.084 ns                +0.100 ns
hold, slow corner                          +0.310 ns                +0.364 ns
scan shift, setup / hold                   +14.49 / +0.084 ns       +14.87 / +0.100 ns
decision to the lanes (slow)               +0.451 ns                +0.232 ns
SRAM reads, 512x64 (slow)                  +0.20 to +0.33 ns        +0.30 to +0.38 ns
SRAM advance, routed                       0.44 to 0.58 ns          0.54 to 0.63 ns
port skew, ``clk`` (slow)                  0.284 ns                 0.189 ns
insertion delay, latest / mean             1.95 / 1.64 ns           2.31 / 2.11 ns
synthesized cells                          109,661                  117,221
registers                                  21,369                   21,437
clock gates                                34                       270
cell area (sign-off)                       2.397 mm2                2.516 mm2
standard-cell density                      68.4%                    71.8%
cells added: tree, hold, repair            3,529, 1,855, 17,686     3,522, 3,550, 20,148
wire length                                7.07 m                   7.62 m
static IR drop, VDD / VSS                  0.27% / 0.36%            0.37% / 0.63%
current density, worst                     26.2% of the limit       61.6% of the limit
scan chains                                1,778 to 1,781           1,780 to 1,787
=========================================  =======================  =======================

The decision loop keeps +0.23 ns, half of release 3.0's margin. Hold
repair nearly doubled (3,550 cells): 699 hold buffers end in the tap
stores, whose places are clocked a gate later than the head and take the
updated tap through an adder, and the feedthrough has 292 against 125.
The drop and the current density rose although the power fell. Their
worst points lie near x 1,030 to 1,070 um, y 1,058 um, where the
placement packed 104 of the feedthrough's output buffers (``output470``
to ``output508`` among them) into a window that holds 25 in release 3.0;
they drive ``ft_out`` on every cycle that its data changes. The current
density is 61.6% of the DC limit on a 0.44 um piece of Metal1 rail there
(``make check-current`` on the release run). The setup margin rose, since
the ECO repairs to sign-off's own capacitance.

The release run (``make release-lp``) gave SIGNOFF PASS with 30 checks
passed and the record 16 of 16::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tde_140_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

make signoff from a fresh clone
-------------------------------

``make signoff`` ran as one command on a fresh clone of 71c3f2a, started
at the beginning of a session, with an empty home folder, no build folder
and nothing else running. It is one make of four jobs: it built the five
layouts two at a time (release 1.0 in 4 minutes, then release 1.1 on it,
then release 3.0; release 2.0, then release 3.1; all five by 24 minutes),
started each own check as soon as the layout it reads was built, ran the
reference's whole run beside them, and ran the five whole runs one after
another, each with its current density check. It took 3 hours 35
minutes (215.6 minutes) and printed (the build lines and long lines are
shortened here)::

  started 2026-12-21 18:26:09 UTC
  ended 2026-12-21 22:01:42 UTC
  build-kit ... build-lp  PASS   (6 lines)
  check-floorplan        PASS    CHECK FLOORPLAN PASSED
  check-insertion        PASS    ok   clk insertion 1.95 ns latest, 1.84 mean, ...
  ...                            (59 own-check lines, all PASS)
  lp-check-insertion     PASS    ok   clk insertion 2.31 ns latest, 2.11 mean, ...
  lp-equiv               PASS    Verdict: EQUIVALENT (exit 0): ...
  lp-check-dropin        PASS    ok   216 VSS crossings as in the reference, ...
  lp-timing-classes      PASS    ok   timing classes at the fast corner
  lp-bench-sky130        PASS    12 of 12 runs passed on the sky130 netlist
  signoff-sky130         OPEN    SIGNOFF OPEN tde_sky130 (not signed off): 7 passed; open: ...
  signoff-tde            PASS    SIGNOFF PASS tde: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check-current          PASS    CURRENT DENSITY PASSED
  release-eco            PASS    SIGNOFF PASS tde_eco1: 31 passed; not applicable: rebuilt, levels, faults
  eco1-check-current     PASS    CURRENT DENSITY PASSED
  release-compact        PASS    SIGNOFF PASS tde_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  compact-check-current  PASS    CURRENT DENSITY PASSED
  release-speed          PASS    SIGNOFF PASS tde_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  speed-check-current    PASS    CURRENT DENSITY PASSED
  release-lp             PASS    SIGNOFF PASS tde_140_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  lp-check-current       PASS    CURRENT DENSITY PASSED
  0 failed, logs in build/signoff/checks

The reference's run is OPEN with exactly the checks that
``signoff/pending`` lists. The whole runs took 45, 38, 36, 39 and 43
minutes and gave the recorded figures (release 1.0 and 1.1 at 169.0 mW,
setup +0.249 ns, hold +0.109 ns; release 2.0 at 170.0 mW, +0.239 /
+0.096 ns; release 3.0 at 178.2 mW, +0.090 / +0.084 ns; release 3.1 at
141.6 mW, +0.145 / +0.100 ns), and each release run's record check
passed. The five routed DEFs equal the main build's byte for byte
(cec1848c, 5ee6c332, 63ed1592, 73e974d1, 74165250). The own checks
ended 40 minutes after the start, inside release 1.0's whole run, so the
whole runs one after another were the rest of the time.

Not checked
-----------

* The estimate's logic figures, as above. No second power-saving change
  was tried, since the first met the goal by 18 mW.
* The sign-off RTL check proved 20,785 of 21,483 registers' next states
  and covered the other 698 (starting with ``u_fbf.first_i``) with random
  runs only. The equivalence checks (sign-off's and ``make equiv``) prove
  the routed netlist equal to the synthesized one and to the RTL.
* The SRAM advance is still set from the tree's placement estimates and
  not trimmed after routing. What stops a trim: the clock tree stage can
  move an advance only by moving its bank's buffer to another net of the
  built tree, which is a whole tree level away (the stage log gives 0.559
  to 0.623 ns on the nets it chose, on leaf and level 3 and 4 nets), and on
  the routed database that move reroutes clock nets, so extraction, hold
  repair and the timing ECO would all run again. No such stage was
  written. The routed advances (0.54 to 0.63 ns) lie inside the stage's
  window of 0.40 to 0.65 ns, the reads keep +0.30 to +0.38 ns and the paths
  into the macros pass at sign-off. The port registers lie within 0.189 ns
  of the mean clock at the slow corner, against 0.284 ns in release 3.0;
  the release run's clocks check reads 0.1888 ns "(at most 0.5)".
