Release 3.0: the release 1.1 function at 140 MHz
================================================

Release 3.0 runs the release 1.1 source at 7.143 ns in release 2.0's
outline, macro rows, pins and feed points (level ``tde_140``). The plan is
the specification's section "Speed grade of release 3.0", and its review
findings S1 to S4 are in the design review table. The RTL is unchanged.
The grade differs from release 2.0 in its constraints
(``constraints/tde_140_func.sdc``), in its pins, which are placed from
release 2.0's table (``flow/levels/tde_140_pins.txt``), and in the clock of
the seven 512x64 SRAMs, which the tree gives them about 0.5 ns ahead of
their capture flops (``flow/levels/tde_140.tcl``, the clock tree stage's
scheduled skew).

The 140 MHz target and the 5,000,000 um2 die were met by the first outline
and the first fix tried, so no further attempt was needed and neither
target is pending.

Trials at placement and global route
------------------------------------

All trials ran on 8 threads from the release 1.1 source synthesized at
7.143 ns (109,672 cells, 2,203,605 um2 with scan twins, 72.6% at the
start). The placed figures are the placement stage's own (ideal clocks,
no timing repair yet), and ``make placed-timing`` groups them by register
and repeats them after the setup repair that follows the tree.

=======================================  =====================  ===================  ===================
figure                                   trial 0: pin placer,   trial 2: release     released flow
                                         first skew             2.0's pins
=======================================  =====================  ===================  ===================
placed WNS, TNS (no advance)             -0.93, -65.72 ns       -1.98, -65.48 ns     as trial 2
failing endpoints at placement           381                    369
placed, planned advance, after repair                           +0.32 ns, 0 failing
SRAM advance after the tree              0.38 to 0.56 ns        0.46 to 0.57 ns      0.46 to 0.60 ns
                                                                                     against the flops
WNS after the tree                       +0.14 ns               +0.17 ns
hold after the tree                      +0.10 ns               +0.10 ns
first global route                                              no overflow
routed (flow's timing)                                          +0.15 / +0.14 ns,    same DEF byte for
                                                                0 router violations  byte
=======================================  =====================  ===================  ===================

Trial 0 placed the west and east pins with the pin placer, which put them
in another order than in release 2.0, because the netlist synthesized at
7.143 ns differs. Its failing endpoints fell into three groups: the SRAM
reads (368 endpoints at -0.17 to -0.18 ns), a long control net from the
canceller to an estimate bank's enable (-0.93 ns, unbuffered at placement)
and the product bits of FFF lane 0 (-0.25 ns on six bits). After the tree
and its repair only the reads were left near the limit, at +0.14 to
+0.30 ns with the advance. The three banks west of the gap (``u_fb_bank0``,
``2`` and ``4``) got only 0.38 to 0.44 ns, because the wire to the tree net
that was chosen cost part of the advance, so the stage now moves the
buffer up a level when the advance falls short.

Trial 2 placed the pins from release 2.0's table. Its placed groups are in
the specification (the enable net at -1.98 ns, the reads at -0.18 ns), and
the FFF products met at placement. With the planned advance the placed
design met the period after the setup repair (+0.32 ns), so routing went
ahead. The review's finding S2 then had the advance measured against the
capture flops' mean clock and held to a window of 0.40 to 0.65 ns. The
stage chose the same tree nets, and the routed DEF came out byte for byte
as trial 2's.

The placement picture (``runs/tde_140_placed.png``) shows the units where
release 2.0 had them. The congestion map of the first global route
(``runs/tde_140_congestion.png``) reads 93% of the horizontal and 100% of
the vertical tracks in the worst gcells and 73 gcells over 85%, against
93%, 100% and 70 for release 2.0, at the same places: the mouths of the
one-ended SRAM channels, the west margin beside the estimate banks and
around the slicer.

Whole sign-off runs
-------------------

The first whole run (``signoff run signoff/tde_140.toml --record``, 53
minutes) passed 27 checks and failed two::

    FAIL  power        3 of 4 items passed
          fail period/clk: the workload test=workload runs clk at 7.692 ns, and the mode func signs it off
          at 7.143 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed
          error run: the workload's power is not known

The testbench takes the clock period from ``+period_ns``, and sign-off adds
the design's 130 MHz period last. The grade's configuration now names the
workload with ``+period_ns=7.143`` ahead of it, and the testbench takes the
first value it is given. The second whole run on the same layout
(72 minutes, beside other runs) gave SIGNOFF PASS with 29 checks passed and
both goals met, and wrote the record (``runs/signoff.csv``)::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: ... power_mw=178.2 period_ns=7.143 setup_slack_ns=0.089823 hold_slack_ns=0.084279 ...
    SIGNOFF PASS tde_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run (``signoff run signoff/tde_140.toml --release``, 72
minutes beside CI and the own checks) gave SIGNOFF PASS with 30 checks
passed and the record 16 of 16 within 2%, with the same figures.
``make check-current`` on its currents reads 26.2% of the DC limit at
worst, on a Metal1 rail in the gap column.

Timing classes
--------------

``make timing-classes`` times the released layout from its hand-off
parasitics, setup at the slow corner with maximum RC and hold at the fast
corner with minimum RC. The skew is the capture flop's clock arrival less
the macro's.

==============================  =================  ===============  ==============  ==============
path                            setup slack, slow  skew, slow       hold slack,     skew, fast
                                                                    fast
==============================  =================  ===============  ==============  ==============
read, ``u_fb_bank0..4``         +0.28 to +0.33 ns  0.52 to 0.58 ns  +2.00 to +2.02  0.20 to 0.22
read, ``u_rep_bank0..1``        +0.20, +0.31 ns    0.44, 0.56 ns    +2.04, +2.01    0.18, 0.22
read, ``u_est_bank0..3``        +1.08 ns           -0.05 ns         +1.80 ns        0.00
into ``u_fb_bank0..4``          +0.37 to +0.68 ns                   +0.16 to +0.52
into ``u_rep_bank0..1``         +2.78 ns                            +0.14, +0.22
into ``u_est_bank0..3``         +0.96 to +2.08 ns                   +0.12 to +0.18
decision to the lanes           +0.45 ns                            +0.17 ns
sample into the slicer          +2.14 ns                            +0.18 ns
``ft_in`` to stage one          +1.02 ns                            +0.13 ns
stage one to stage two          +5.21 ns                            +0.16 ns
stage two to ``ft_out``         +0.97 ns                            +0.18 ns
==============================  =================  ===============  ==============  ==============

The reads keep 0.20 to 0.33 ns and the paths into the skewed macros 0.37
ns or more. The worst of them are the memory enables of the frame-buffer
banks. The decision reaches the lanes with 0.45 ns to spare, so no
decision register needs a copy.

Before and after
----------------

Release 2.0's figures come from its whole run (``runs/compact.rst``) and
the own checks named there, release 3.0's from the second whole run and
the same own checks on its layout (``make speed-checks``).

==================================  =====================  =====================  =====================================
figure                              release 2.0            release 3.0            run
==================================  =====================  =====================  =====================================
period                              7.692 ns (130 MHz)     7.143 ns (140 MHz)     sign-off
setup WNS / TNS, slow corner        +0.239 ns / 0          +0.090 ns / 0          sign-off
hold, fast / slow corner            +0.096 / +0.382 ns     +0.084 / +0.310 ns     sign-off
worst path group                    FFF lane 0 products    FFF lane products and  sign-off (slack report)
                                    and SRAM reads         tap-update products
SRAM read slack, 512x64             +0.24 to +0.28 ns      +0.20 to +0.33 ns      ``make timing-classes``
skew used by the reads              -0.05 ns               0.44 to 0.58 ns        ``make timing-classes``
registers and cells added to the    none                   none (7 clock buffers  sign-off (size), clock tree stage log
logic                                                      in the tree)
synthesized cells                   109,196 at 7.692 ns    109,661 at 7.143 ns    sign-off (size)
standard-cell area                  2.409 mm2              2.397 mm2              sign-off
starting utilization                72.6%                  72.6%                  ``make check-floorplan`` (start)
routed utilization, with macros     77.0%                  76.7%                  sign-off
standard-cell density               68.7%                  68.4% (west 68.3, gap  ``make density``
                                                           68.3, east 73.0)
wire length                         7,036,721 um           7,072,035 um           sign-off
repair buffers and inverters        17,316 (0.119 mm2)     17,686 (0.121 mm2)     ``make density``
hold cells                          3,076 (0.026 mm2)      1,855 (0.017 mm2)      ``make density``
clock tree cells                    3,402 (0.059 mm2)      3,529 (0.050 mm2)      ``make density``
first global route overflow         none                   none                   route stage log
insertion, latest / mean            2.10 / 1.96 ns         1.95 / 1.64 ns         ``make check-insertion``
(slow corner, max RC)
clock skew, port skew               0.30 / 0.108 ns        0.42 / 0.284 ns        sign-off
power at the workload               170.0 mW (clock 34.2)  178.2 mW (clock 32.3)  sign-off (power)
static IR drop, VDD / VSS           0.29% / 0.36%          0.27% / 0.36%          sign-off (ir)
current density, worst              27.2% of the limit     26.2% of the limit     ``make check-current``
==================================  =====================  =====================  =====================================

Power rose by 4.8%, less than the 7.7% of the clock, because the tree
and the hold repair are smaller (clock power 32.3 against 34.2 mW). The
drop stayed at 0.36% on ``VSS``, at a clock buffer in the south of the gap
column, and the worst current density, on a Metal1 rail in the gap column,
fell to 26.2%: both worst points are local and moved with the new layout,
so neither grew by the plan's 7.7%.

The worst setup paths of release 3.0 are the FFF lanes' multipliers
(``u_ff.gen_lane[1].u_lane.product_iq[27]`` at +0.090 ns, lane 0's
``product_qq`` at +0.133 ns) and the tap update's error product
(``update_iq``, +0.141 ns). Those of release 2.0 were lane 0's product bits
and the reads. With the reads moved off the limit, the 16 by 14 bit
product of an FFF lane sets the block's clock at about 141 MHz. The tree of release
3.0 is earlier on average (1.64 ns against 1.96 ns mean insertion), and
its hold repair needed 40% fewer cells. The port skew rose from 0.108 to
0.284 ns. Sign-off holds registers on port paths to 3% of the period or
0.5 ns of the mean where a design has macros, and its report gives the
bound it used (``0.28413 ns (at most 0.5)``, item
``port_skew/func/slow_1p08V_125C/clk`` of the whole run). An earlier
version of this record named 0.300 ns, the bound for a design without
macros.
Both clock skew figures include the SRAMs' scheduled advance.

New checks seen failing
-----------------------

The drop-in check (``make check-dropin``) passes on release 2.0's own DEF
and failed on a copy with one pin (``eq_out_dec[0]``) moved by one track::

    FAIL pin eq_out_dec[0] moved or changed: ('Metal3', 2817360, 734480, 2818080, 734680) in the reference,
         ('Metal3', 2817360, 734060, 2818080, 734260) in the layout

On release 1.0's DEF it fails on the outline, the pins and the feed
points. The advance window of the clock tree stage stopped the stage when
it was narrowed to 0.60 to 0.65 ns in a scratch level::

    Error: cts.tcl, 328 the clock of u_fb_bank0 is 0.595 ns ahead of its capture flops, outside 0.60 to 0.65 ns

What was not checked
--------------------

* The advance is chosen on the tree's placement estimates and is not
  trimmed after routing. Routed, it reads 0.44 to 0.58 ns at the slow
  corner, inside the window.
* No attempt was made at a faster grade or a smaller die, since neither
  target is pending.
