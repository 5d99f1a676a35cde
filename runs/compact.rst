Release 2.0: the release 1.1 function in a 5.0 mm2 slot
=======================================================

Release 2.0 lays out the release 1.1 source (the frozen RTL with
``eco/eco1/rtl.patch``) afresh in the outline that the specification's
section "Floorplan of release 2.0" derives: a die of 2,818.08 x 1,769.04 um
(4,985,296 um2) at 72.6% starting utilization, the replica banks beside the
feedthrough gap and the SRAM pin channels closed to the end. Its review
findings C1 to C8 are in the design review table. The level's settings are
``flow/levels/tde_compact.tcl``, and the flow is release 1.0's.

The goal of 5,000,000 um2 was met by the first outline tried, so no other
attempt was needed.

Trial layout at placement and global route
------------------------------------------

The first layout of the new floorplan (flow of commit d4d4f7d, 8 threads)
was judged at placement and global route before any detailed route.

=============================  ===================  ========================
figure                         release 2.0 trial    release 1.0, same flow
=============================  ===================  ========================
utilization at placement       75.2%                64.3%
placed WNS, slow corner        -0.20 ns             +0.34 ns
placed TNS                     -0.39 ns             0
WNS after the clock tree       +0.24 ns             +0.18 ns
hold after the clock tree      +0.10 ns             +0.10 ns
first global route             no overflow          no overflow
=============================  ===================  ========================

The four placed endpoints that missed are the top product bits of FFF lane
0 (``u_ff.gen_lane[0].u_lane.product_iq[26..29]``), a multiplier path that
the placement estimate reads slow and that repair after the tree closed,
so timing was nearly met and routing went ahead.

``runs/tde_compact_placed.png`` shows the placed units:
the canceller sits around the north end of the gap beside ``u_rep_bank0``
(it was spread to the east corners in release 1.0), the FFF fills the gap
column and the band east of it, and the FBF fills the east band with the
slicer and output stage at its centroid. The congestion map of the
trial's first global route (``make picture``) gave its worst gcell 99% of
its horizontal and 100% of its vertical tracks, with 99 of 95,795 gcells
over 85%; the map of the released layout (``runs/tde_compact_congestion.png``)
reads 93%, 100% and 70 gcells. They lie at the mouths of the closed estimate-pair channels
and of the ``u_fb_bank4``/``u_fb_bank2`` channel (in the gap column's south
part), at the west die margin beside the estimate banks, and around the
slicer, where the decision fans out to the lanes. No region is crowded as a
whole, so the Metal5 reserve of the plan was not used.

First routed layout and its sign-off
------------------------------------

The trial routed with no router violation (setup +0.24 ns and hold +0.12
ns in the flow's own timing) at 68.7% standard-cell density. Its whole
sign-off run (``signoff run signoff/tde_compact.toml --record``) took 49
minutes and failed two checks of 29::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 21 pins over; worst u_fbuf.u_fb_bank0.u_macro/A_DIN[17]
          0.9133 ns (at most 0.5952), u_corr.u_est_bank0.u_macro/A_DIN[13] 0.8591 ns (at most 0.5952)
    FAIL  drc          3 of 4 items passed
          fail rule/NW.b: 13 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
          at (1369.92, 229.76) in tde, (490.56, 282.29) in tde, (302.40, 647.20) in tde and 10 more

Both came from the closed pin channels. Every one of the 21 pins is an SRAM
input in a channel that opens at one end only (the estimate pairs and the
part of ``u_fb_bank0``'s channel above the upper pair). Their drivers are
hold buffers (``sg13g2_buf_1``, ``sg13g2_dlygate4sd2_1``) that the last
hold repair, on the extracted wires, put at the channel's mouth or behind
the facing bank, up to 400 um of wire from the pin; in release 1.0 such
buffers stood in the open channels beside the pins. The route stage now
repairs slew after that hold repair where the channels stay closed (review
finding C6). The 13 NWell markers lie in the fence rows under the SRAM
pins: the blockages that close the channels also kept fill out of the
one- and two-site gaps between the fenced flops and ties, and the wells of
two cells with such a gap between them break the spacing rule. The fill
step now takes those blockages away first. Release 1.0 gave both up after
its clock tree, so its layout is unchanged (rebuilt byte for byte).

Second and third routed layouts
-------------------------------

The second layout (flow of the slew repair and the fill change) routed
clean, and sign-off's electrical check then found one pin left, an
estimate bank's write data driven by a delay cell that the hold repair had
put south of the bank while the pin faces north, with the wire round the
bank::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_corr.u_est_bank2.u_macro/A_DIN[20]
    0.8511 ns (at most 0.5952)

Sizing after the hold repair cannot reach every such wire, because the
router can take a longer way round than the estimate did. The third
layout removes the cause: every SRAM input that logic drives (624 pins:
address, write data and enables) now gets an ``sg13g2_buf_2`` of its own in
the fence rows beside its pin, placed by the clock tree stage in the same
windows as the SRAM clock buffers. Hold and repair buffers then stand on
the far side of it, and no long wire ends on an SRAM pin. The third layout
(commit 3eab8e0) routed with no router violation and passed the electrical,
slack and DRC checks (``--only electrical,slack,drc``: setup +0.239 ns,
hold +0.096 ns), and then the whole run below.

Whole sign-off run
------------------

The whole run of the third layout, ``signoff run signoff/tde_compact.toml
--record`` (48 minutes, layout of commit 3eab8e0, record committed in
6bfa33e), gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 252 points of power.sources; VSS at the 216 points
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tde_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on the same layout (``make compact-checks``): the
floorplan check at the start, at placement and on the routed layout (pin
channels hold only capture flops, SRAM ties and buffers), insertion delay,
the kit-cell checks, the scan shift through 12 chains of 1,778 to 1,781
flops, the four-state run of the patched RTL, equivalence of the routed
netlist with the patched RTL, and the views read back (146 items within 1%
or 5 ps over three corners). The current density check on the whole run's
currents gave 27.2% of the DC limit at worst, on a Metal1 rail.

Release run and make signoff
----------------------------

``make signoff`` as one command on the main checkout at commit fe3c28e
(the three releases already built, so no stage ran again) took 2 hours 28
minutes and ended with 0 failed. Its release 2.0 lines::

    compact-check-floorplan PASS            CHECK FLOORPLAN PASSED
    compact-check-floorplan-routed PASS     CHECK FLOORPLAN PASSED
    compact-check-insertion PASS            ok   clk insertion 2.10 ns latest, 1.96 mean, 1.77 earliest over 21141 sinks
    compact-scan-shift     PASS             SCAN SHIFT PASSED
    compact-xprop          PASS             XPROP PASS
    compact-equiv          PASS             Verdict: EQUIVALENT (exit 0) ...
    compact-check-views    PASS             ok   views: 146 items agree across 3 corners
    release-compact        PASS             SIGNOFF PASS tde_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    compact-check-current  PASS             CURRENT DENSITY PASSED

The release run's record check passed 16 of 16 against the whole run's rows,
and the current density on its currents is 27.2% of the DC limit at worst.
In the same command release 1.0's whole run gave SIGNOFF PASS (30) and
release 1.1's release run SIGNOFF PASS (31); the reference stayed SIGNOFF
OPEN on its pending rows.

Before and after
----------------

Release 1.0's figures come from its release run (``runs/release.rst``) and
its flow logs, release 2.0's from the whole run above, its flow logs and
the own checks named. Both are built by the flow as it stands (release 1.0
byte for byte as released).

==================================  =====================  =====================  =====================================
figure                              release 1.0            release 2.0            run
==================================  =====================  =====================  =====================================
die                                 3,043.68 x 1,912.68    2,818.08 x 1,769.04    sign-off (goals)
                                    um, 5,821,586 um2      um, 4,985,296 um2
core                                2,983.2 x 1,867.3 um,  2,757.6 x 1,723.7 um,  sign-off
                                    5.571 mm2              4.753 mm2
starting utilization                61.9%                  72.6%                  ``make check-floorplan`` (start)
routed utilization, with macros     65.4%                  77.0%                  sign-off
standard-cell area                  2.395 mm2              2.409 mm2              sign-off
standard-cell density               55.4%                  68.7%                  ``make density``
(cells over core less macros)
density outside closed channels     57.4% (west 52.4,      71.8% (west 68.1,      ``make density``
                                    gap 53.3, east 59.5)   gap 68.5, east 73.6)
wire length                         7,207,642 um           7,036,721 um           sign-off
vias                                959,724                956,794                sign-off
repair buffers and inverters        16,898 (0.119 mm2)     17,316 (0.119 mm2)     ``make density``
hold cells                          1,878 (0.015 mm2)      3,076 (0.026 mm2)      ``make density``
SRAM input buffers                  none                   624 (0.006 mm2)        ``make density``
clock tree cells                    3,657 (0.056 mm2)      3,402 (0.059 mm2)      ``make density``
first global route overflow         none                   none                   route stage log
setup WNS, slow corner              +0.249 ns              +0.239 ns              sign-off
hold, fast / slow corner            +0.109 / +0.391 ns     +0.096 / +0.382 ns     sign-off
scan shift setup / hold             +13.98 / +0.109 ns     +14.49 / +0.096 ns     sign-off
mean clk arrival, slow corner       1.83 ns                1.91 ns                sign-off
insertion, latest / mean            1.95 / 1.84 ns         2.10 / 1.96 ns         ``make check-insertion``
(slow corner, max RC)
clock skew, port skew               0.28 / 0.084 ns        0.30 / 0.108 ns        sign-off
power at the workload               169.0 mW (clock 32.7)  170.0 mW (clock 34.2)  sign-off (power)
static IR drop, VDD / VSS           0.27% / 0.34%          0.29% / 0.36%          sign-off (ir)
current density, worst              24.3% of the limit     27.2% of the limit     ``make check-current``
==================================  =====================  =====================  =====================================

The wires are 2.4% shorter, but the power did not fall: the workload draws
170.0 mW against 169.0 mW. The 64% more hold cells, the larger clock tree
cells (buffers where release 1.0's tree used inverters at its leaves) and
1.5 mW more clock power outweigh the shorter signal wires. The drop and
the current density rose by 6% and 12%, less than the plan's 23%: both
worst points are local (the feedthrough's second stage and a clock buffer
at the south end of the gap column for the drop, a Metal1 rail in the gap
column for the current) and did not follow the mean density. The clock arrives 0.08 ns later on
average, well inside the 3.0 ns budget, with the trunk 113 um shorter.

New rules seen failing
----------------------

The floorplan check's rules for a slot were run on release 2.0's starting
design against two wrong slots: at 4,900,000 um2 it failed ("die 4985296
um2, over the slot of 4900000 um2"), and at 5,100,000 um2 it failed ("die
4985296 um2 leaves a row of the slot of 5100000 um2 unused"). Its routed
stage fails on release 1.0's routed layout ("362 cells in pin channels or
halos"), which is why only release 2.0 is held to it. The congestion
picture stops with an error on a missing, empty, cut or malformed guide or
grid file.

What was not checked
--------------------

* The kit's extra DRC rules and density rules were not run, as for release
  1.0, and the layout has no metal fill.
* Release 2.0 was not timed at the kit's own extraction rule sets.
* Only one outline was tried; the 5,000,000 um2 goal was met by it, so no
  smaller outline was sought.
