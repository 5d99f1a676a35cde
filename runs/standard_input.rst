Standard headers, header power, correlation floor and ring reads
================================================================

Releases 2.1 and 3.2 mend five faults that lost or spoiled data on input
that the DTMB standard (GB 20600-2006, frame header) and the interface
specification allow. All five change the RTL, so both current grades were
laid out again from the mended tree, and the sky130 reference was
synthesized again from it.

Faults and fixes
----------------

* **Header sequences.** The PN945 generator ran ``x^9 + x^4 + 1``, a
  different m-sequence, and the PN420 and PN595 generators ran the right
  polynomials in the wrong direction, so the standard's headers appeared in
  reverse order. A standard signal never locked (largest PN945 peak 638
  against ``ACQ_MIN`` 3072). The generators now run the standard's
  recurrence from its first header bits, and the testbench checks the first
  64 header bits of each mode against the standard's.
* **Header power.** The chip amplitude was taken as 256 in every mode and
  constellation. The standard sends the header at twice the body's power
  (PN595 at the body's), so with the body at odd multiples of ``D`` the
  amplitude runs from 64 (PN595, 4QAM) to 415 (PN420 and PN945, 64QAM). 4QAM
  never locked, and 64QAM bodies had the seeded FFF gain off by 415/256. The
  correlator now multiplies by ``G = round(2^28/(2LA))`` of the frame's mode
  and constellation, so 4096 stands for 1.0 everywhere, and the convolution
  scales each term by the frame's ``A``.
* **Correlation floor.** The far-lag threshold of four times
  ``est_threshold`` rested on a floor bound of 630 that body data and the
  header's partial correlation exceed. We derived the floor again for the
  standard's header power (specification, "Channel estimation") and now
  step the factor from 1 to 7 with the lag, each step 1.3 times or more above
  the largest floor tap of one path in a first frame.
* **Ring reads in acquisition.** Every configuration word restarted the
  search, so the word that each read sends back kept a polling user from
  ever locking. Only a word that differs from the one in use restarts it
  now.
* **First read after a ring reset.** The update sent the cleared
  ``sr[31:0]`` as configuration 0. An update before the first shift after a
  ring reset now sends nothing.

Tests
-----

Each fault has a part of a testbench run that fails on the release 3.1
source and passes on the mended one. The lines are from the simulator on
the old source.

=====================  ===============  ==============================================================
fault                  run (part)       failure on the old source
=====================  ===============  ==============================================================
header sequences       std_headers      ``body of frame 1 not at symbol 1000``, ``status shows no
                                        tracking``, in all three modes
header power           header_power     ``body of frame 0 not at symbol 100 by cycle 152036``, then the
                                        watchdog
correlation floor      std_headers      ``frame 0 (PN420) never came out whole``, ``status shows no
                       (floor)          tracking``
ring reads             cfgchange        ``no read of 103 showed tracking by source index 3789``
                       (ring_poll)
ring reset and read    ring_reset       ``configuration after the ring reset reads 00000000, expected
                       (reset_read)     0301cf2e``
=====================  ===============  ==============================================================

The first three fail on the old source because it locks on no standard
header. A copy of the testbench that sends the old headers at 256 passes
them on the old source, and still fails the two ring parts on their own
faults. The other way round, standard headers at a fixed 256 fail
std_headers, header_power, the floor part and linerate on the mended source.

The model's floor check (``python3 model/check_model.py --jobs 4``, 73
checks passed) runs 200 first frames per header mode at 64QAM and 50 at each
other constellation with one path of gain 1.0 and no noise, and its survey
(``--survey --floor-frames 1000``) 1,000 first frames per row. No frame had
a tap besides lag ``P``. The largest floor taps at 64QAM against their
thresholds, over the survey's rows at phases 0, 20 and 45 degrees:

=============  =========  =========  =========  =========  =========  ===========  ===========
mode, 64QAM    f = 1      f = 2      f = 3      f = 4      f = 5      f = 6        f = 7
=============  =========  =========  =========  =========  =========  ===========  ===========
PN420          70 / 192              408 / 576  615 / 768  750 / 960  809 / 1,152
PN595                                330 / 576  464 / 768  659 / 960  784 / 1,152  794 / 1,344
PN945          93 / 192   209 / 384  322 / 576  551 / 768
=============  =========  =========  =========  =========  =========  ===========  ===========

The smallest margin is 1.25 (PN420, f = 4, main path at 45 degrees). The
channel of the 320-tap case (echoes of 0.315 and 0.311 at lags 127 and 198,
word 0x0301DEBC) gives no wrong decision in four bodies, where the four-times
rule of release 3.1 seeded a floor tap.

Layouts
-------

Both grades were laid out from the mended tree with the flows of releases
2.0 and 3.1. Synthesis gives 122,350 cells for release 3.2 (release 3.1:
117,221), and the new pipeline stages add about 230 flops. The first
layouts routed with no overflow and no router violation, at +0.19 / +0.11
ns (release 3.2, after its timing ECO) and +0.14 / +0.10 ns (release 2.1)
in the flow's own report. The congestion maps of their first global route
(``runs/tde_140_lp_congestion.png``, ``runs/tde_compact_congestion.png``)
show 306 gcells over 85% for release 3.2, worst 105% of the horizontal and
103% of the vertical tracks (release 3.1: 89 gcells, 110%), and 61 gcells
for release 2.1 on release 2.0's pins, worst 93% and 97%. The route stage's own global route
reported no overflow in either, and the detailed router closed both
without a violation.

Sign-off's clocks check then failed release 3.2 on port skew::

    fail port_skew/func/slow_1p08V_125C/clk: 1.0198 ns (at most 0.5),
      u_fbuf.u_fb_bank2.rdata[0]$_DFF_P_/CLK at 3.151, mean 2.131

The serpentine order of the scan chains had put a capture flop of
``u_fb_bank2`` at the head of chain 0, and a capture flop hangs on its
macro's leaf, about 1 ns later than the mean arrival. As the first flop
after ``scan_in[0]`` it counts as a port register. The chains now start on
the first member that is not a capture flop and end on the last one that is
neither a capture flop nor a synchronizer's first stage. Both grades then
passed the clocks check, 16 of 16.

Release 3.2's first whole run then passed 28 checks and failed one::

    fail slow_1p08V_125C: 1 of 148070 loaded nets have no or partial
      parasitics (unrouted or open?): spare_023_low

The router counted no violation and the flow's own extraction joins every
pin of that spare tie net, but sign-off's extraction of the routed DEF left
the spare flop's ``D``, ``CLK`` and ``RESET_B`` apart from the rest, at the
stacked vias over the flop's pins. Extracting the DEF as sign-off does
reproduced it. Routing the net again alone gave the same pattern. Turning
the flop in place (same footprint) and routing the net again gave a net
that the same extraction reads whole, with no partial net left in the
layout, so the timing ECO stage of release 3.2 now does that for the flop
that the level settings name. Release 2.1's layout extracted whole, and its
whole run gave SIGNOFF PASS with 29 checks (166.5 mW, +0.053 / +0.081 ns).

The first ``make signoff`` then failed two of our own checks. The drop-in
check found 84 pins of release 3.2 away from release 2.1's::

    FAIL pin eq_out_dec[2] moved or changed: ('Metal3', 2817360, 736160,
      2818080, 736360) in the reference, ('Metal3', 2817360, 737840, 2818080,
      738040) in the layout

Release 3.2 reads release 2.0's pin table, but release 2.1 let the pin
placer place its pins again for the new netlist. The table now sits in
release 2.1's level settings, which release 3.2's read, so both keep
release 2.0's pins. Release 2.1 was laid out again (+0.23 ns in the flow's
report), the check passes, and release 3.2's routed DEF is unchanged
byte for byte. The sky130 timing estimate of release 3.2's reference
netlist missed by 0.213 ns::

    FAIL clk setup -0.213 ns, TNS -0.214 ns over 23802 endpoints

on ``sym_in_valid`` (3.1 ns input delay) into the frame buffer's fill
pointer, through a gate of fanout 27 that takes 2.1 ns. The RTL of that path
is unchanged, and release 2.1's reference netlist meets it by 0.796 ns. The
reference is synthesis only and the figure an estimate without wires, so it
stands in ``signoff/pending`` (``timing_sky130_lp``) and was not fixed.

Sign-off
--------

``make signoff`` on the main checkout of 553ed33 ran from 20:20 to 22:04
UTC and printed 37 verdict lines with 2 failed::

    build-compact          PASS            routed DEF md5 02b0219e2b35bdf8ae40d4350f6697b1
    build-lp               PASS            routed DEF md5 391535f01fc039bf3dee639a64bf0798
    lp-timing-sky130       PASS (pending)  pending: timing_sky130_lp ...
    signoff-sky130         FAIL            SIGNOFF FAIL tde_sky130 (not signed off): 6 passed; failed: record; ...
    release-compact        FAIL            SIGNOFF FAIL tde_compact (not signed off): 29 passed; failed: record; ...
    compact-check-current  PASS            CURRENT DENSITY PASSED
    release-lp             PASS            SIGNOFF PASS tde_140_lp: 30 passed; ...
    lp-check-current       PASS            CURRENT DENSITY PASSED

Every own check passed on both layouts. Release 2.1's release run failed
only ``fail setup_slack_ns: 0.22047, recorded as 0.053378``, since the pin
table moved its worst path, and the reference's run only ``fail
synth_cells: 93318, recorded as 89947``, since its source changed. Both
records were renewed afterwards (``--only slack --record``, and a whole
``--record`` run of the reference, which gave SIGNOFF OPEN with exactly the
listed checks open). Release 2.1's release run on the renewed record
(``make release-compact`` on 167196d, 22:58 to 23:39 UTC, alone on the
machine) then passed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tde_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its current density check on the currents of that run passed (Metal1 at
34.6% of the DC limit, the worst layer).

=====================================  =================  =================
figure (release run)                   release 3.2        release 2.1
=====================================  =================  =================
power on the workload                  142.6 mW           166.6 mW
setup, slow corner                     +0.162 ns          +0.220 ns
hold, fast corner                      +0.099 ns          +0.068 ns
port skew, slow corner                 0.184 ns           0.136 ns
static drop, VDD and VSS               0.33%, 0.30%       0.32%, 0.46%
current density, worst                 30.4%              34.6%
insertion delay, mean and latest       2.04, 2.35 ns      1.62, 1.79 ns
cells (buffers and ties aside)         117,610            109,960
coverage, lines and branches           97.9%, 96.0%       97.9%, 96.1%
mutants caught                         27 of 30, 18/20    27 of 30, 18/20
=====================================  =================  =================

Against release 3.1 (141.6 mW, +0.145 / +0.100 ns) and release 2.0 (170.0
mW, +0.239 / +0.096 ns), the new stages cost little power, and release 3.2
keeps more setup slack than release 3.1.

Limits
------

* A far echo below its threshold is not seeded, and at 64QAM an unseeded
  echo of 0.06 to 0.11 or more gives wrong decisions in every body (model
  survey). The gap runs from about 0.1 up to the threshold of the lag (0.14
  to 0.33 at the default). PN595 64QAM with one echo of 0.23 at delay 150 or
  230 gives about 2,500 wrong decisions a body. A body-free estimate for the far
  lags would close it. Correlating the last period of a cyclic header
  circularly, for example, takes every delay up to ``Lh - L`` without body
  data. That changes the correlator's schedule and was not done.
* A strong far echo also brings body data into the windows of the lags of
  factor 1. With echoes of 0.3 the margin there falls to 1.14 (PN420) and
  1.44 (PN945), and with the earlier factors an echo of 0.4 at delay 230
  gave ghost taps at PN420 in 651 of 1,000 first frames.
* The ``pn595_qam32`` case, whose echo of 0.15 at delay 70 lies below its
  threshold, makes 6 wrong decisions over two bodies (2 before), since the
  second body no longer learns that echo.
