Floor bound of the channel estimate
===================================

Releases 2.3 and 3.4 mend two faults of the estimate's threshold on
noise-free channels inside the specification's coverage. Both change the
RTL, so both grades were laid out again from the mended tree and the sky130
reference was synthesized again from it.

Faults
------

* **Floor taps inside the coverage.** The half factors of releases 2.2 and
  3.3 were fitted a few percent above the largest floor tap of 2,000
  streams a channel, and rarer data put floor taps over them: PN420 with
  echoes of -0.026-0.446j and 0.330+0.311j at delays 4 and 75 kept a tap of
  593 against 576 at lag 222 in its third frame, with 1,914 of 3,780
  decisions of that body wrong (``floor_two_echoes`` on the release 2.2
  source, with the data seed that shows it).
* **Near echoes lost in the first bodies.** The near-lag factors of depths
  0 and 1 had been raised for the body data that two strong far echoes
  bring into those windows, and applied to every channel. PN595 0.155j at
  delay 37 lost 596 and 979 decisions in its first two bodies, and PN420
  0.132 at delay 71 lost 82 and 96 (``near_pn595``, ``near_pn420``), where
  release 3.2 decided them right.

Fix
---

A tap is now used when it reaches ``est_threshold`` plus a floor bound of
its lag, computed from the four strongest taps of the active set. For each
slot the bound counts the body symbols that its path brings into the lag's
window and takes a body weight (six spreads of the body term, by depth) and
at depth 0 a header weight, or the partial table itself for the strongest
slot. The slots' body bounds combine as the largest plus 3/8 of the others
(specification, "Threshold"). A lag whose window reads no body data through
a strong path is judged against ``est_threshold`` and the header terms
alone. The first average over a set written without averaging now also
takes the header term out of the old value, so from depth 1 on the floor is
body data only.

The bound leaves a register six cycles after a read of the estimate, and
both readers compare two cycles later than before. On the way to timing,
placement at 140 MHz missed by 1.4, 1.3, 2.0 and 0.8 ns on the products,
the combination, the rounding of the slot copies and the averaging sum,
each mended by another pipeline step. The first record runs gave 189.9 mW
and 163.3 mW, 15 and 13 mW above releases 2.2 and 3.3 and over the 160 mW
goal at 140 MHz, from about 1,400 registers of the bound clocked every
cycle; clock gates on the slot copies and the lag pipeline followed. A
review of the change (design review, F1 to F6) found that the first
average could leave 16 bits for a loud input, which is now saturated and
held by the case ``pn420_qam4_loud``.

Model runs
----------

``python3 model/check_model.py --jobs 3 --coverage 100 --survey``: 126
checks pass. Echo coverage at 64QAM with no noise, channels of 300 per
header mode with a wrong decision in each body:

=====================  =============  =============  =============
header                 body 1         body 2         body 3 and on
=====================  =============  =============  =============
PN420                  46             1              0
PN595                  46             0              0
PN945                  0              0              0
=====================  =============  =============  =============

On releases 2.2 and 3.3 the same survey gave 57, 20 and 0 at PN420 and
162, 22 and 1 at PN595. The floor check at 20,000 streams a channel
(``--floor-streams 20000``, 375,000 streams) had no floor tap; the smallest
margin was 1.09 (PN595, one echo, depth 1).

Layouts and sign-off
--------------------

``make compact`` and ``make lp``, then a run of each grade's record checks
(``signoff run ... --only size,placement,routing,power,slack,sdc,
constrained,exceptions,clocks --record``), all passed:

=========================  ================  ================  ================  ================
figure                     release 2.2       release 2.3       release 3.3       release 3.4
=========================  ================  ================  ================  ================
synthesized cells          124,600           138,382           131,771           145,965
utilization after routing                    86.5%                               88.9%
setup WNS (slow)           +0.216 ns         +0.201 ns         +0.152 ns         +0.011 ns
hold WNS                   +0.107 ns         +0.081 ns         +0.100 ns         +0.095 ns
power on the workload      175.1 mW          182.2 mW          149.9 mW          158.0 mW
timed endpoints            99,106            105,980           99,986            106,860
router violations          0                 0                 0                 0
=========================  ================  ================  ================  ================

Release 3.4's first record run missed setup by 0.093 ns on the partial
table's decode (``u_corr.f1_offset`` to ``u_corr.f2_partial``), where two
``nor2`` of drive 1 drove 44 and 75 fF::

    fail setup/func/slow_1p08V_125C: -0.093491 ns (at least 0), u_corr.f1_offset[0]$_DFF_P_/Q to u_corr.f2_partial[5]$_DFF_P_/D; 8 of 50131 endpoints miss

The timing ECO's repair left that path. Taking every gate of drive 1 on the
failing paths to drive 2 slowed the paths that feed them (down to -2.15 ns
in the ECO's own check); only gates over 30 fF on a path that misses now
change (13 gates), and the next record run passed at +0.011 ns.

``make signoff`` (from 16:26 UTC) passed every own check on both layouts
and the sky130 reference's testbench and equivalence for both sources. It
was stopped after release 2.3's release run::

    FAIL  mutants      1 of 2 items passed, 4823 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

That run passed its other 29 checks (bench, gatesim, coverage, equiv, rtl,
drc, lvs, slack, power and the rest). The sky130 reference's whole run
failed its mutants the same way (24 of 30), beside the pending checks.
Three survivors sit in the floor bound (the read clock gate's enable stuck
at 1, which changes no output; one bit of a rounding shift; one bucket bit
of the body-weight table), one inverts the FBF update's sign of the first
tap, and three are older (a reset synchronizer's first stage, the status
copy's reset, an SRAM wrapper's read enable during writes).

Two bit-exact cases followed: ``pn420_qam64_bound`` with ``est_threshold``
0 and ``pn945_qam64_learn``, where an echo of 0.12j is left to the FBF's
adaptation and a copy of the RTL with the first tap's update sign inverted
fails with 11,198 wrong outputs. The draw, run again with them
(``--only bench,mutants``), caught 24 of 30 on both grades: the FBF's
update sign was caught, the bucket bit and the rounding shift were not.

The sign-off's mutated netlist shows where the two act. The bucket bit is
bit 4 of slot 1's bucket in the PN945 body-weight table only, and no case
with a threshold of the floor bound alone ran PN945. The rounding fault
inverts bit 0 of the shift in slot 0's norm alone, and only for a norm
below 256, which no first estimate has beside a main path of 1.0, because
its floor taps reach 250 to 540 at depth 0. Two cases were added for them:

* ``pn945_qam64_bound``: PN945 64QAM, ``est_threshold`` 0, (0, 1.0),
  (60, 0.11j), (84, 0.07).
* ``pn420_qam64_quiet``: PN420 64QAM, ``est_threshold`` 0, a main path of
  0.56 at 45 degrees (L1 norm 3,240, just above ``ACQ_MIN``), a pre-echo of
  0.02 at 45 degrees at delay -2 and an echo of 0.0178 at delay 60, whose
  first estimate reaches its depth-0 threshold to the unit.

Both pass on the RTL. Run with the sign-off's own mutant bench of the
previous draw (``+signoff_mutant=16`` and ``+signoff_mutant=3``), the first
fails with 6,945 wrong outputs and the second with 3,780. The model with
each fault put in gave the same counts, and the model had found the two
channels among random ones (the second by a scan of the echo's gain in
steps of 0.0001). The draw, run again on the tree with the two cases
(``signoff run ... --only bench,mutants``):

================  ================  ================  ========
grade             all (bar 85%)     control (70%)     time
================  ================  ================  ========
release 3.4       26 of 30, 86.7%   19 of 20, 95%     1,004 s
release 2.3       26 of 30, 86.7%   18 of 20, 90%     834 s
================  ================  ================  ========

The four survivors of the main draw are the same on both grades: the read
clock gate's enable stuck at 1 (no output changes, and the command's proof
did not decide it), the main reset synchronizer's first stage stuck at 1,
the status copy without its reset, and the read enable of one estimate
bank during writes. The last three are older, and the verification notes
give why no port shows them.

Sign-off of both grades
-----------------------

``make signoff`` of 1a37f84 ran from 21:20 to 22:53 UTC on the layouts
above (routed DEFs e7d3fc55... and d37c3292..., the same as the record
runs'). Every step passed::

    release-compact        PASS            SIGNOFF PASS tde_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    compact-check-current  PASS            CURRENT DENSITY PASSED
    release-lp             PASS            SIGNOFF PASS tde_140_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lp-check-current       PASS            CURRENT DENSITY PASSED
    signoff-sky130         OPEN            SIGNOFF OPEN tde_sky130 (not signed off): 7 passed; open: gatesim, equiv, rtl, ...
    0 failed, logs in build/signoff/checks

=================================  ================  ================
figure                             release 2.3       release 3.4
=================================  ================  ================
mutants, all (bar 85%)             26 of 30          26 of 30
mutants, control (bar 70%)         18 of 20          19 of 20
static drop VDD / VSS              0.30% / 0.40%     0.34% / 0.37%
port skew of ``clk`` (slow)        0.068 ns          0.137 ns
current density, worst layer       28.1% (Metal1)    34.1% (Metal1)
bench, processor time              77 s              153 s
record                             16 of 16          16 of 16
=================================  ================  ================

Setup, hold, power, size and utilization equal the record runs' above.
The sky130 reference's whole run caught 27 of 30 and 18 of 20 mutants (one
set aside by the command's rule for a RAM's idle pins) and passed its
record, bench, coverage and size. Its open checks are the rows of
``signoff/pending``; the three ``tool:`` rows still stop for want of a
routed database. Its timing estimate of our own now gives -0.238 ns on the
tree's netlist (the pending row had -0.095 ns from a synthesis before the
clock gates and the saturation went into the RTL) and +0.093 ns on release
3.4's.

Not checked or left open
------------------------

* Of the survivors of the sign-off draw, only the bucket bit and the
  rounding shift were run one by one with the command's mutant bench. The
  copies of the RTL above carry faults of the same kind as the others.
