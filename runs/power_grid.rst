Power grid with Metal5 straps across the core
=============================================

The first grid had Metal5 straps over the SRAMs only. Metal5 straps across
the core, centred on rails of their own net and joined to TopMetal1 where
they cross it, stopped the grid builder::

  [WARNING PDN-0178] Remaining channel (2920.3200, 1772.6000) - (3035.5200, 1791.9400) on Metal1 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The rail under each strap meets TopMetal1 with its own via stack at the
same place as the strap's via, and the builder dropped one of the two. In
the short rows of the macro gaps that left rails with no connection at
all, and the builder could not add straps to reach them.

Fix
---

* Each Metal5 strap lies midway between two rails (offset 1.89 um), in
  pairs every 16 rows. The rail stacks pass beside the straps and every
  shape of both nets is connected (``check_power_grid``).
* TopMetal1 straps of 2.0 um took no via from a 2.0 um Metal5 strap, and
  the grid fell apart into the SRAM rows. They are 4.0 um wide.
* The rail stacks have two cuts on each via layer, for room on Metal2 and
  Metal4 (see the global route record).

Drop and current before sign-off
--------------------------------

Before the first whole sign-off run we fed the routed grid at the crossings
with the chip's assumed TopMetal2 straps (``signoff/tde.toml``) in the layout tool's
drop analysis, with a toggle rate of 0.2 on every net. The power came to
0.186 W at the slow corner.

=====  ===============  ===================  =====================
net    worst drop       largest segment      worst share of the
                        current              DC limit
=====  ===============  ===================  =====================
VDD    5.6 mV (0.52%)   0.53 mA              10.4% (Metal5 strap)
VSS    10.0 mV (0.93%)  0.59 mA              11.3% (rail stack via)
=====  ===============  ===================  =====================

``scripts/check_current_density.py`` holds each segment of the currents to
the technology LEF's DC limits, with the widths and cut counts of the DEF.
It failed on a copy of the sign-off currents with one Metal5 segment set
to 10 mA::

  FAIL Metal5     250.0% of the DC limit, worst build/flow2/VDD.bad.csv at (46.0, 24.6), 10.000 mA in 2.00 um
  CURRENT DENSITY FAILED on 1 layers

It also fails when a currents file is missing, and when more than 1% of the
segments lie on no supply shape of the DEF. The SRAMs' own supply metal up
to Metal4 is left to the macro, and the cells' own Metal1 between pin and
rail to the cell library.

Sign-off
--------

The whole sign-off run fed the grid at the same points with the workload's
activity at the typical corner (171.6 mW).

=====  =================  ====================================
net    worst drop         where
=====  =================  ====================================
VDD    3.46 mV (0.29%)    feedforward lanes (926.5, 940.9)
VSS    4.54 mV (0.38%)    feedthrough output buffer (834.8, 174.1)
=====  =================  ====================================

On the same currents our check found 26.5% of the DC limit on a Metal1
rail and 12.1% on a rail stack as the worst shares.

Both rails keep 2.6 points of the 3% limit, so the grid could be sparser.
We kept it, since the chip's drop comes on top and its strap pitch is
only assumed.

A drop analysis on a placed layout with no tree is misleading here: a clock
gate that drives 8,768 registers took the whole net's switching power and
showed a local drop of 0.27 V on VSS.
