Global route of the first routed layouts
========================================

The first global route of the placed design after the clock tree ended far
over capacity. The router's report and its log pointed at the mouth of the
channel between ``u_fb_bank2`` and ``u_fb_bank4``::

  [WARNING GRT-9016] 8615 gcell edges exceed the adjusted capacity by 20781 tracks, and 300 have more wires than free tracks; the tightest area is near (734.4, 187.2) um.
  [INFO GRT-9011] Tightest area (734.4, 187.2) (763.2, 216.0) um: 170% of what detailed routing can fill; 2.2% of the die is above 100%.

Cause
-----

The netlist has two tie cells for about 1,970 constant SRAM inputs (byte
mask, BIST port, ``A_DLY``). Repair after global placement gave each pin a
tie of its own, and legalization then put 877 of them more than 50 um from
their pins, outside the fenced pin channels. Each tie wire ran back along
the channel to its pin, so the channel between two facing banks carried
about 650 wires at its mouth where it has room for about 240.

Fixes
-----

We took the causes one at a time and judged each at global route.

* The place stage makes a tie cell for each constant SRAM input and fixes
  it in the capture fence under its pin, with the capture flip-flops.
* The via stacks from the rails to TopMetal1 got two cuts a layer in place
  of a full array under the 4 um strap. Each stack had closed 9 of the 15
  vertical tracks of a gcell on Metal2 and Metal4.
* The cell density beside the open end of each channel between facing
  SRAMs is held to half.
* The west die margin is 40.32 um. Est bank read wires went north through
  the 20 um margin beside the banks and left it one track over.
* The capacity reserves for the detailed router are zero. With 0.3 on
  Metal2 and Metal3 and 0.15 above, one to seven gcell edges at macro
  corners stayed one or two tracks over the reserve, with free tracks left.

===========================================  ==============  ==================  ==================
layout                                       reserves        overflow (tracks)   tightest gcell
===========================================  ==============  ==================  ==================
placement of the first full synthesis        0.65/0.5/0.15   20,781              170%
ties fixed under their pins                  0.65/0.5/0.15   1,705               110%
ties fixed under their pins                  0.3             209                 108%
two cuts a layer in the rail stacks          0.3             98                  108%
half density at the channel mouths           0.3/0.15        4                   112%
wider west margin                            0.1/0.05        1 (after repair 2)  
wider west margin                            0               0 (after repair 0)
===========================================  ==============  ==================  ==================

The tie fix also cut the global route's wire length from 11.3 to 9.6 m.

Detailed route
--------------

The detailed router closed every layout that we gave it with no violation,
also the one with 1,705 tracks over, in 17 to 25 s on 8 threads. On the
final layout it went from 989 violations after its first pass to none,
inserted 364 jumpers and 88 diodes for antennas, and left no antenna
violation (``check_antennas``). The repair round on extracted wires
rerouted what it touched in 3 s, again with no violation.

The reserves were chosen on one placement. A later netlist may leave a
track or two over at a macro corner, and the route stage then stops before
the detailed route.
