Near echoes in the first body, and the sky130 reference's input path
====================================================================

Releases 3.5 and 2.4 mend two defects of releases 3.4 and 2.3. The first
changes the RTL, so both grades were laid out again from the mended tree
and the sky130 reference was synthesized again from it.

Defects
-------

* **Near echoes of about 0.2 lost in the first body at PN595.** The first
  body after acquisition reads a set written without averaging, which
  still holds the main path's header term. Its floor bound added that
  term's magnitude, ``(R(n_s) * |P(m)|) >> S`` (230 to 250 at delays -10,
  40 and 100), and an echo opposite in phase to the term read about 0.06
  low. On PN595 64QAM at the default configuration, after 12 to 311 body
  symbols, the previous model lost the first body in 832 of 1,000 draws of
  the body data with an echo of -0.22 at delay 100, 69 with 0.21 at delay
  40 and 38 with a pre-echo of 0.22 at delay -10 (table below), with about
  2,250 to 2,550 of its 3,780 decisions wrong; from the second body on every
  decision was right.
* **The sky130 reference's setup estimate.** ``make timing-sky130`` on
  release 2.3's tree gave -0.238 ns (TNS -0.376 ns) on ``sym_in_valid``
  (3.1 ns input delay) into the frame buffer's fill point, whose increment
  the synthesis mapped behind a gate of fanout 25 and a 14-gate ripple.

Fix
---

The read port of the estimate now takes the header term of the active
set's strongest slot out of each tap of the window while that set was
written without averaging, ``h_r = sat_16(h - ((t_s * P(k - k_s)) >>> S))``,
and the floor bound leaves that slot's header term out there
(specification, "Header floor" and "Threshold"). The correlator's floor
multipliers and partial table, idle between jobs, compute the term three
cycles after the request, beside the data's first register in CONV and
SEED; CONV subtracts it before its magnitude and rotation, SEED in the
register after the data, and SEED's divider takes the corrected main tap.
The stored set keeps ``h``, so the averaging is unchanged.

The frame buffer's fill point now forms both sums (a symbol accepted or
not) from registers, and the input's valid bit picks one.

Model runs
----------

The issue's channels, PN595 64QAM at the default configuration, a lead of
12 to 311 body symbols, five frames, no noise:

=================================  ===========================  ===========================
channel, 1,000 draws each          previous model (71e3f6b)     mended model
=================================  ===========================  ===========================
(0, 1.0), (100, -0.22)             832 lose the first body      none
(0, 1.0), (40, 0.21)               69 lose the first body       none
(-10, 0.22), (0, 1.0)              38 lose the first body       none
=================================  ===========================  ===========================

On both models no later body had a wrong decision and no frame used a tap
away from a path. Draw ``d`` of channel ``n`` (``a``, ``b`` or ``c`` in the
order of the table) is, for (a) and draw 0::

    python3 -c "import sys, zlib, numpy as np; sys.path.insert(0, 'model'); import check_model as c; n, d = 'a', 0; lead = int(np.random.default_rng(zlib.crc32(f'{n} {d}'.encode())).integers(12, 312)); print(c.evaluate(c.Scenario(f'near {n} {d}', 1, 3, ((0, 1.0), (100, -0.22)), frames=5, skip=0, lead=lead)).bodies)"

which prints the wrong decisions of the five bodies, ``[0, 0, 0, 0, 0]``
on the tree.

``python3 model/check_model.py --jobs 3 --coverage 100 --survey``: 129
checks pass (three near-echo scenarios added: -0.22 at delay 100, 0.21 at
delay 40, 0.22 at delay -10). Echo coverage at 64QAM, channels of 300 per
header mode with a wrong decision in each body:

=====================  =============  =============  =============
header                 body 1         body 2         body 3 and on
=====================  =============  =============  =============
PN420                  24             1              0
PN595                  12             0              0
PN945                  0              0              0
=====================  =============  =============  =============

On releases 3.4 and 2.3 the same survey gave 46, 1 and 0 at PN420 and 46,
0 and 0 at PN595. Pre-echoes of 0.16 and 0.18 at delay -10 at PN595,
which lost 159 and 1,075 decisions of the first body there, now lose none.

``python3 model/check_model.py --jobs 6 --floor-streams 20000`` (375,000
streams, 44 minutes): no frame had a floor tap. The smallest margin fell
from 1.09 to 1.06 (PN420 16QAM, one path, depth 0, lag 216: 727 against
774), since the first estimate's threshold no longer holds the main path's
header bound, which had padded the body term at lags where the header term
itself was small; the next are 1.09 (PN595, one random echo, depth 1, as
before) and 1.13 (PN420, two strong far echoes, depth 0).

A copy of the model whose first-estimate bound leaves the strongest slot's
header term out while its read leaves the term in the taps fails the floor
check (a floor tap at PN420, depth 0, margin 0.97).

Testbench
---------

Three bit-exact cases were generated on draws that lose the first body on
the previous model (``model/gen_cases.py``), one frame each:

=========================  =========================  =====  =====  ===================
case                       channel                    seed   lead   previous model
=========================  =========================  =====  =====  ===================
``pn595_qam64_near_a``     (0, 1.0), (100, -0.22)     595    127    2,496 wrong
``pn595_qam64_near_b``     (0, 1.0), (40, 0.21)       610    82     2,266 wrong
``pn595_qam64_near_c``     (-10, 0.22), (0, 1.0)      606    234    2,364 wrong
=========================  =========================  =====  =====  ===================

On the mended model each decides every symbol right. The bench of the
previous RTL (71e3f6b) with the new cases and testbench failed all three
(``signoff run signoff/tde.toml --only bench``)::

    ERROR case_pn595_qam64_near_a: output 0: got first 1 dec (7,-5) y (387,-259), expected first 1 dec (5,-5) y (322,-325)
    header_power,near_pn595,case_pn595_qam64_near_a: 11 bodies checked, 3780 errors
    std_headers,floor,floor_echo,case_pn595_qam64_near_b: 10 bodies checked, 3780 errors
    backpressure,settle_pn420,case_pn595_qam64_near_c: 8 bodies checked, 3780 errors

The bench of the mended RTL passed 16 of 16 items. Its ``depth_schedule``
part had relied on the main path's header term to hold an echo of -0.22
at lag 230 out of the first body; it now uses -0.20, judges body 2 wrong
(one frame averaged, depth 0 with the main path's bound) and bodies 3 to 8
right, and only counts body 1. With the frame count one ahead put into a
copy of the RTL, its body 2 comes out right and the part fails::

    ERROR depth_schedule: body of frame 1 has no wrong decision, so the echo was seeded before depth 1 (depth min(n >> 1, 3) at avg_shift 3 for n frames averaged, n = 1 here)

Layouts and sign-off
--------------------

``make signoff-build-compact signoff-build-lp`` laid out both grades from
9bafae9 (routed DEFs 061f9459... for release 2.4 and 62b7e89d... for
release 3.5). Release 3.5's timing ECO found no path under its margin on
wires at 1.12 times their capacitance, took no gate to a larger drive, and
turned its spare flop as before::

    ECO spare_023_dff turned to MX, spare_023_low to be routed again
    ECO 0 gates taken to drive 2

The sky130 reference of each source now meets the 10 ns estimate (``make
timing-sky130``)::

    ok   sky130 reference at ss_100C_1v60, ideal clocks and no wires (not placed): setup +0.973 ns, hold +0.039 ns
    ok   sky130 reference at ss_100C_1v60, ideal clocks and no wires (not placed): setup +1.013 ns, hold +0.039 ns

(release 2.4's source, then release 3.5's), so its pending row is gone.

Whole runs with ``--record``: release 2.4's first caught 25 of 30 mutants
and failed on them alone (28 passed)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The new survivor was the rounding fault of slot 0's norm below 256, which
``pn420_qam64_quiet`` had held: the read now lifts that case's echo to 71
against a floor bound of 57, off its threshold. With ``est_threshold`` 14
the echo sits at its threshold to the unit again; the model with the fault
changes 3,780 of the case's outputs, and the sign-off's mutant bench with
``+signoff_mutant=28`` fails the case while the unmutated bench passes it
(b396a8a). Release 3.5's whole run then gave SIGNOFF PASS (29 passed), and
release 2.4's again SIGNOFF PASS (29 passed, 26 of 30 mutants).

``make signoff`` of 17e1d06 ran from 20:43 UTC on those layouts::

    release-compact        PASS            SIGNOFF PASS tde_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    compact-check-current  PASS            CURRENT DENSITY PASSED
    release-lp             PASS            SIGNOFF PASS tde_140_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lp-check-current       PASS            CURRENT DENSITY PASSED
    signoff-sky130         OPEN            SIGNOFF OPEN tde_sky130 (not signed off): 7 passed; open: gatesim, equiv, rtl, ...
    0 failed, logs in build/signoff/checks

It ended at 22:00 UTC. Every own check passed on both layouts (floorplan,
insertion, kit, scan shift, four-state run, equivalence, views, router,
drop-in, timing classes, and the sky130 reference's bench, equivalence and
timing estimate for both sources).

=================================  ================  ================
figure                             release 2.4       release 3.5
=================================  ================  ================
synthesized cells                  139,050           146,776
setup WNS (slow)                   +0.219 ns         +0.264 ns
hold WNS                           +0.078 ns         +0.092 ns
power on the workload              179.2 mW          155.9 mW
utilization after routing          86.2%             88.8%
static drop VDD / VSS              0.37% / 0.81%     0.34% / 0.50%
port skew of ``clk`` (slow)        0.076 ns          0.151 ns
current density, worst layer       41.3% (Metal1)    31.3% (Metal1)
mutants, all (bar 85%)             26 of 30          26 of 30
mutants, control (bar 70%)         18 of 20          19 of 20
bench, processor time              56 s              133 s
record                             16 of 16          16 of 16
=================================  ================  ================

Against releases 2.3 and 3.4 (``runs/floor_bound.rst``), setup gained
0.018 and 0.253 ns and power fell by 3.0 and 2.1 mW. Release 2.4's worst
VSS drop (0.81% against 0.40% before, at the repair buffer
``rebuffer7489``) and worst current density (41.3% of the DC limit against
28.1%, 0.182 mA in a 0.44 um piece of Metal1) both lie near x 922 to
957 um, y 1,640 um, at the top of the feedthrough gap, under their
limits. No cause was looked for beyond the reports' lines.

The sky130 reference's whole run gave SIGNOFF OPEN with exactly the rows
of ``signoff/pending``, and passed its record, bench, coverage, size and
mutants (27 of 30, one set aside by the command's rule for a RAM's idle
pins, and 18 of 20). Its three ``tool:`` rows (gatesim's final netlist,
equiv, rtl) were tried again with sign-off 1.6d and still stop for want
of a routed database.

Not checked or left open
------------------------

* The floor check's smallest margin fell to 1.06 (above); no frame had a
  floor tap.
* The four surviving mutants of each main draw are the same as before and
  change nothing a port shows (verification notes); the draw is at its bar.
* The bench took 56 s (release 2.4) and 133 s (release 3.5) of
  processor time against the command's aim of 40 s.
