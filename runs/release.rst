Release 1.0: whole and release sign-off runs
============================================

The release layout is the flow of commit 653a377 on the RTL frozen at
a5c002f, with the spare cells (``spare_cells.rst``) and the two-buffer
clock trunk (``own_checks.rst``). The outline goal of the limits
(die area at most 5,822,000 um2) joined the sign-off configuration with
it.

Whole run
---------

``signoff run signoff/tde.toml --record`` took 43 minutes, with other
checks running beside it, and passed::

  PASS  slack        39 of 39 items passed, 692 s
  PASS  clocks       16 of 16 items passed, 1246 s
  PASS  ir           2 of 2 items passed, 1971 s
  PASS  lvs          11 of 11 items passed, 2282 s
  PASS  drc          3 of 3 items passed, 2571 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS tde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures into ``runs/signoff.csv``, since the spare cells
and the trunk moved them.

===================================  ==========================  ==========================
figure                               first whole run             release layout
===================================  ==========================  ==========================
setup WNS, func, slow                +0.193 ns                   +0.249 ns
hold WNS, func, fast                 +0.035 ns                   +0.109 ns
hold WNS, func, slow                 +0.309 ns                   +0.391 ns
setup WNS, shift, slow               +13.04 ns                   +13.98 ns
mean ``clk`` arrival, slow           2.25 ns                     1.83 ns
clock skew, port skew                0.27 ns, 0.081 ns           0.28 ns, 0.084 ns
clock slew, typical                  59 ps                       58 ps
power, workload, typical             171.6 mW                    169.0 mW
static drop, VDD and VSS             0.29%, 0.38%                0.27%, 0.34%
cell area, utilization               2,377,666 um2, 65.1%        2,394,896 um2, 65.4%
wire, vias                           7.21 m, 960,524             7.21 m, 959,724
router and deck violations           0 and 0                     0 and 0
die area (goal at most 5,822,000)    5,821,586 um2               5,821,586 um2
===================================  ==========================  ==========================

The shorter trunk moved every clock arrival about 0.4 ns earlier at the
slow corner. The port budgets count from the mean arrival, so they moved
with it. The fast hold margin grew from 35 to 109 ps. Its worst path is
now an address into a replica SRAM (``u_tc.rep_wr_row[8]`` to
``u_tc.u_rep_bank1.u_macro/A_ADDR[8]``); we did not trace which paths
held the old minimum.

Our own checks on this layout
-----------------------------

==========================  ==============================================================
check                       result
==========================  ==============================================================
``check-floorplan``         passed at the start and after placement
``check-insertion``         1.95 ns latest, 1.84 mean, 1.64 earliest over 21,141 sinks
``check-current``           24.3% of the DC limit at worst (Metal1)
``check-views``             146 items within 1% or 5 ps over three corners
``scan-shift``              12 chains of 1,778 to 1,781 flip-flops, 2,152 spare cells set
                            apart
``xprop``, ``equiv``        pass, proved equal to the RTL
``check-kit``,              no sky130 cell
``check-kit-layout``
``timing-sky130``,          +0.834 ns setup, 12 of 12 runs, proved equal to the RTL
``bench-sky130``,
``equiv-sky130``
==========================  ==============================================================

Release run
-----------

``make release`` (``signoff run signoff/tde.toml --release``) judged the
same layout with nothing allowed open. It took 53 minutes, with a second
whole run beside it for part of the time, and passed with the recorded
figures::

  PASS  slack        39 of 39 items passed, 673 s
  PASS  lvs          11 of 11 items passed, 2876 s
  PASS  drc          3 of 3 items passed, 3196 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release with no check left out. The kit's
extra DRC rules and its density rules are the only parts of the decks that
it does not run.

make signoff from a fresh clone
-------------------------------

``make signoff`` ran as one command on a fresh clone of commit 77a198e
with an empty home folder and no build folder. It rebuilt both kits, the
layout (the routed DEF came out byte for byte as in the runs above), the
GDS and the views, and printed one line a check (the two equivalence lines
are shortened here)::

  check-floorplan  PASS            CHECK FLOORPLAN PASSED
  check-insertion  PASS            ok   clk insertion 1.95 ns latest, 1.84 mean, 1.64 earliest over 21141 sinks (11 SRAM) ...
  check-kit        PASS            check_kit_cells: no sky130_ cells in build/tde/synth/tde.v
  check-kit-layout PASS            check_kit_cells: no sky130_ cells in build/verify/netlist/tde.v
  scan-shift       PASS            SCAN SHIFT PASSED
  xprop            PASS            XPROP PASS
  equiv            PASS            Verdict: EQUIVALENT (exit 0): ...
  equiv-sky130     PASS            Verdict: EQUIVALENT (exit 0): ...
  bench-sky130     PASS            12 of 12 runs passed on the sky130 netlist
  timing-sky130    PASS            TIMING SKY130 PASSED
  check-views      PASS            ok   views: 146 items agree across 3 corners
  signoff-tde      PASS            SIGNOFF PASS tde: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check-current    PASS            CURRENT DENSITY PASSED
  signoff-sky130   PASS            SIGNOFF OPEN tde_sky130 (not signed off): 7 passed; open: gatesim, equiv, rtl, ...
  0 failed, logs in build/signoff/checks

It took 97 minutes, 11 of them paused while the release run needed the
memory. The whole run of ``tde`` gave the recorded figures, so its record
check passed. The reference's run is OPEN, with exactly the checks that
``signoff/pending`` lists. Since then the verdict column shows a sign-off
run's own verdict (OPEN here), in place of the exit status.
