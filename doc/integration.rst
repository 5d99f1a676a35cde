Kailash-TDE integration notes
=============================

Release 3.5 and release 2.4 are the two current grades of the block, at
140 MHz and 130 MHz. Both are delivered as a routed layout of 2,818.08 x
1,769.04 um with its lower-left corner at the origin, with the same pins,
supply straps and feed points, so either drops into the same place in the
chip. Signals use Metal1 to Metal5, the supply grid ends on TopMetal1, and
TopMetal2 is left empty for the chip. They replace releases 3.4 and 2.3
(built from commit 1a37f84, signed off by ``make signoff`` of 1a37f84, with
at most 0.34% and 0.37% (release 3.4) and 0.30% and 0.40% (release 2.3) of
static drop on VDD and VSS), whose ports, outline, pins, straps and port
budgets they keep. Releases 3.5 and 2.4 are signed off (``make signoff`` of
17e1d06, README). The sections after the next one describe releases
3.1, 3.0, 2.0, 1.0 (3,043.68 x 1,912.68 um) and 1.1 as they were
delivered, built from commit 833aea5, with figures from the release runs
named in the README unless a line names another.

Releases 3.5 and 2.4
--------------------

The block takes the frame headers of the DTMB standard (GB 20600-2006,
frame header) at the standard's power. The synchronizer's gain control must
put the body at odd multiples of 64 on I and Q for every constellation and
scale the header with it, so that a PN420 or PN945 chip arrives at twice
the body's mean power and a PN595 chip at the body's (a chip amplitude of
64 to 415, specification, "Numbers and conventions").

Reading the ring does not restart the search: only a configuration that
differs from the one in use does, so a chip may poll the status while the
block acquires. A read after a ring reset sends no configuration
(interface specification, "Register ring" and "Resets at the ports").

The block removes the header's partial correlation from the channel
estimate, and judges each tap against ``est_threshold`` plus a bound of the
floor that the estimate's strongest taps can leave at its lag; the first
estimate after acquisition, which still holds the header term, is read
with the strongest tap's header term taken out of each tap (specification,
"Header floor", "Threshold" and "Coverage"). On noise-free channels at the
default configuration, echoes of 0.19 to 0.5 of the main path are seeded
from the first body at PN945, the second at PN595 and the third at PN420
(in all but one channel of the survey from the second), and near echoes
whose windows read no body data from the first body, at PN595 those of
about 0.2 at delays -10 to 100 among them. A chip that needs the first
body after acquisition at PN420 and PN595 should not rely on it where a
far echo of about 0.2 to 0.3 is expected. Nothing changes at the ports.

The ports, pin positions, outline, macro rows, supply straps, feed points
and port budgets are those of releases 3.1 and 2.0, and ``make check-dropin``
holds release 3.5's routed layout to release 2.4's DEF. The views are built
by ``make lp`` in ``build/tde_140_lp/views`` and by ``make compact`` in
``build/tde_compact/views``, with the files and corners below, and ``make
lp-checks`` and ``make compact-checks`` read them back. The netlists are
synthesized and laid out anew, so cell and net names differ from the
releases before.

=======================================  ===========  ===========  ===========
mean ``clk`` arrival at the port          slow         typical      fast
registers, from the pin
=======================================  ===========  ===========  ===========
release 3.3 (5fd5639)                    1.96 ns      1.27 ns      0.87 ns
release 2.2 (5fd5639)                    1.66 ns      1.09 ns      0.75 ns
=======================================  ===========  ===========  ===========

The arrivals of releases 3.5 and 2.4 were not measured at the three
corners. Their port registers lie within 0.151 ns (release 3.5) and
0.076 ns (release 2.4) of the mean arrival at the slow corner (release
runs), and the port budgets count from the mean arrival, so the chip sees
the budgets of the releases before. Power at the workload is 155.9 mW for
release 3.5 and 179.2 mW for release 2.4, which the same feed points carry
with at most 0.34% and 0.50% (release 3.5) and 0.37% and 0.81% (release 2.4) of static
drop on VDD and VSS (release runs).

Release 3.1
-----------

Release 3.1 is release 3.0 at 141.6 mW on the workload instead of 178.2
mW (``runs/low_power.rst``). Its function, ports, pin positions, outline,
macro rows, supply straps, feed points and port budgets are release 3.0's,
and ``make check-dropin`` holds the routed layout to release 2.0's DEF. The
views are built by ``make lp`` in ``build/tde_140_lp/views``, with the
same files and corners as below, and ``make lp-checks`` reads them back.
The tap rings of the filters are held in place inside the block, which
the chip does not see, and the netlist is synthesized and laid out anew,
so cell and net names differ from release 3.0's.

=======================================  ===========  ===========  ===========
``clk`` from the pin, release 3.1        slow         typical      fast
=======================================  ===========  ===========  ===========
mean arrival at the port registers       2.07 ns      1.34 ns      0.92 ns
=======================================  ===========  ===========  ===========

At the slow corner with maximum RC the latest ``clk`` sink sees its clock
2.31 ns after the pin and the mean sink 2.11 ns (``make
check-insertion``), against 1.95 and 1.64 ns in release 3.0. Port
registers lie within 0.189 ns of the mean arrival. The port budgets count
from the mean arrival, so the chip sees the same budgets as for release
3.0. Power at the workload is 141.6 mW (clock network 27.5 mW), which the
same feed points carry with 0.37% and 0.63% of static drop, and the worst
current density is 61.6% of the technology LEF's DC limit, on a Metal1
rail among the feedthrough's output buffers near x 1,050 um, y 1,058 um.
The block draws less current in total, but its worst drop is higher than
release 3.0's, so a chip grid that was sized for release 3.0's drop
should be checked again at the feed points near there.

Release 3.0
-----------

Release 3.0 runs the release 1.1 function (release 2.0's) with ``clk`` at
7.143 ns (``runs/speed.rst``). Its RTL, ports, pin positions, outline,
macro rows, supply straps and feed points are release 2.0's, and ``make
check-dropin`` holds the routed layout to release 2.0's DEF on each of
them. The views are built by ``make speed`` in ``build/tde_140/views``,
with the same files and corners as below, and ``make speed-checks`` reads
them back. The netlist is synthesized again at the faster clock, so cell
and net names differ from release 2.0's, and the spare clusters are placed
again.

=======================================  ===========  ===========  ===========
``clk`` from the pin, release 3.0        slow         typical      fast
=======================================  ===========  ===========  ===========
mean arrival at the registers            1.61 ns      1.05 ns      0.73 ns
=======================================  ===========  ===========  ===========

At the slow corner with maximum RC the latest ``clk`` sink sees its clock
1.95 ns after the pin (``make check-insertion``). The earliest sinks,
1.07 ns after the pin, are the clock pins of the seven 512x64 SRAMs, which
the block clocks about 0.5 ns ahead of their capture flops so that their
reads fit the shorter period. The chip sees none of that skew at the
ports, whose registers stay within 0.284 ns of the mean.

The port budgets are release 2.0's in nanoseconds, as the neighbours'
delays do not shrink with the clock. The chip keeps its share, and the
block's share of each path shrinks by 0.55 ns.

==================================  ============  ===========================  ===========================
port                                chip's share  block's share at 130 MHz     block's share at 140 MHz
==================================  ============  ===========================  ===========================
``sym_in_*`` in, ``sym_in_ready``   3.1 ns        4.59 ns                      4.04 ns
out
``eq_out_*`` out, ``eq_out_ready``  3.5 ns        4.19 ns                      3.64 ns
in
``ft_in`` in                        4.2 ns        3.49 ns                      2.94 ns
``ft_out`` out                      3.8 ns        3.89 ns                      3.34 ns
==================================  ============  ===========================  ===========================

The block's share is the period less the chip's, before uncertainty and
the registers' own setup and clock-to-output. The equalized link's latency
is release 1.1's in cycles, so in nanoseconds it is 7.7% shorter. Power at
the workload is 178.2 mW at 140 MHz (clock 32.3 mW), which the same 252
``VDD`` and 216 ``VSS`` feed points carry with 0.27% and 0.36% of static
drop (``signoff/tde_compact.power.toml``), and the worst current density
is 26.2% of the technology LEF's DC limit. Nothing else changes for the
chip.

Release 2.0
-----------

Release 2.0 has the function of release 1.1 (lock hold included) in a new
layout for the chip's 5.0 mm2 slot (``runs/compact.rst``). Every view is
new, and the chip must be floorplanned again for it: the outline, the pin
positions and the supply straps move. The edges of each interface, the
layers, the budgets, the clocks and resets and the feedthrough's x
positions are release 1.0's. The views are built by ``make compact`` in
``build/tde_compact/views``, with the same files and corners as below, and
``make compact-checks`` reads them back (146 items within 1% or 5 ps).

==================================================  ====  =========  ==================  ===========================
pins (release 2.0)                                  edge  layer      position (um)       budget
==================================================  ====  =========  ==================  ===========================
``sym_in_valid``, ``sym_in_i``, ``sym_in_q``        W     Metal3     y 795 to 815,       input 3.1 ns
                                                                     ``valid`` 1,160
``sym_in_ready``                                    W     Metal3     y 1,166             output 3.1 ns
``clk``, ``ring_clk``                               W     Metal3     y 880, 889          clocks
``rst_n``, ``ring_rst_n``                           W     Metal3     y 1,206, 1,208      asynchronous assert
``ring_sdi``, ``ring_shift``, ``ring_update``,      W     Metal3     y 1,208 to 1,211    40% of the ring period
``ring_sdo``
``scan_en``, ``scan_mode``, ``scan_in``             W     Metal3     y 791 to 1,207      20 ns in shift mode
``scan_out``                                        W     Metal3     y 866 to 962        20 ns in shift mode
``eq_out_valid``, ``_i``, ``_q``, ``_dec``,         E     Metal3     y 735 to 767        output 3.5 ns
``_first``
``eq_out_ready``                                    E     Metal3     y 751               input 3.5 ns
``ft_in``                                           N     Metal2     x 831 to 1,118      input 4.2 ns
``ft_out``                                          S     Metal2     x 831 to 1,118      output 3.8 ns
==================================================  ====  =========  ==================  ===========================

The supply pins are TopMetal1 straps, 4.0 um wide, from y = 22.46 to
1,746.58 um, at release 1.0's pitch. One more VDD strap stands in the
channel between ``u_rep_bank0`` and ``u_fb_bank1`` (x = 1,944.2 um, over
that channel's height), where the grid builder adds one because the
regular strap there falls on the macro.

=========  ==========  ==========================================
net        layer       centre lines (x from the block's west edge)
=========  ==========  ==========================================
``VDD``    TopMetal1   65.52 + 100.8 k um, k = 0 to 27
``VSS``    TopMetal1   115.92 + 100.8 k um, k = 0 to 26
=========  ==========  ==========================================

On the chip straps assumed below (each net every 200 um), the block has
252 feed points on ``VDD`` and 216 on ``VSS``
(``signoff/tde_compact.power.toml``).

=======================================  ===========  ===========  ===========
``clk`` from the pin, release 2.0        slow         typical      fast
=======================================  ===========  ===========  ===========
mean arrival at the registers            1.91 ns      1.24 ns      0.84 ns
=======================================  ===========  ===========  ===========

The port budgets count from these means, as below. At the slow corner with
maximum RC the latest ``clk`` sink sees its clock 2.10 ns after the pin and
the earliest 1.77 ns (``make check-insertion`` on release 2.0), and
``ring_clk`` arrives 0.99 ns after its pin. The feedthrough's two stages
are timed within the chip's 4.2 ns and 3.8 ns in release 2.0's whole
sign-off run, like every other port.

Against release 1.1 the function, the ports, the constraints, the scan
chains' count and balance and the reference netlist are unchanged. The
layout is new: the replica banks stand beside the feedthrough gap and
``u_fb_bank1``/``u_fb_bank3`` at the east ends of the rows, the SRAM pin
channels hold no repair cells, and the spare clusters are placed again
(230 clusters, 1,840 cells, all free).

Release 1.1
-----------

Release 1.1 changes the meaning of ``max_miss`` = 0 to lock hold (see the
interface specification). It is a metal-only change of release 1.0. No pin,
cell, place, base layer or clock tree cell changes, and the sign-off
command's frozen check holds the release 1.1 layout to that
(``runs/eco1.rst``). Only Metal1 to Metal5 and Via1 to Via4 differ, on 37
nets: the 23 that the change rewires and 14 neighbours that the router
moved. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. A chip that
integrated release 1.0 needs new masks for those nine layers only.

The views of release 1.1 differ from those of release 1.0 as below
(``make eco-view-shift`` on the ECO of commit bd744b0).

=============================  ============================================================
view                           change from release 1.0
=============================  ============================================================
``tde.lef``                    none
``tde.v``                      nine spare cells and seven loads rewired, nine new nets
``tde_slow_1p08V_125C.lib``    1,886 of 22,574 table values moved, at most 12.6 ps
``tde_typ_1p20V_25C.lib``      1,834 of 23,085 values moved, at most 6.7 ps
``tde_fast_1p32V_m40C.lib``    1,686 of 23,825 values moved, at most 3.7 ps
``tde_min/nom/max.spef``       nine new nets, one net gone, 631 nets with a new total
                               capacitance (coupling to the moved wires)
``tde_func/shift.sdc``         the port budgets' reference register (the one nearest the
                               mean clock arrival) is another flop
``tde_sky130.v``               resynthesized from the patched RTL
=============================  ============================================================

The largest shift of a model is on ``sym_in_ready`` from ``clk``. We did
not trace which of the moved wires causes it. Every model still agrees with
the release 1.1 layout's own timing within 1% or 5 ps (``make
check-views`` on the ECO).

Pins
----

Every signal pin sits on the die edge. The budgets are the interface
specification's and count from the mean clock arrival at the block's
registers at the slow corner. Inputs are timed from a ``sg13g2_buf_2``
driver and outputs into 20 fF.

==================================================  ====  =========  ==================  ===========================
pins                                                edge  layer      position (um)       budget
==================================================  ====  =========  ==================  ===========================
``sym_in_valid``, ``sym_in_i``, ``sym_in_q``        W     Metal3     y 1,158 to 1,194    input 3.1 ns
``sym_in_ready``                                    W     Metal3     y 1,197             output 3.1 ns
``clk``, ``ring_clk``                               W     Metal3     y 952, 961          clocks
``rst_n``, ``ring_rst_n``                           W     Metal3     y 1,351, 1,350      asynchronous assert
``ring_sdi``, ``ring_shift``, ``ring_update``,      W     Metal3     y 1,352 to 1,355    40% of the ring period
``ring_sdo``
``scan_en``, ``scan_mode``, ``scan_in``             W     Metal3     y 791 to 1,349      20 ns in shift mode
``scan_out``                                        W     Metal3     y 922 to 973        20 ns in shift mode
``eq_out_valid``, ``_i``, ``_q``, ``_dec``,         E     Metal3     y 968 to 1,014      output 3.5 ns
``_first``
``eq_out_ready``                                    E     Metal3     y 982               input 3.5 ns
``ft_in``                                           N     Metal2     x 831 to 1,118      input 4.2 ns
``ft_out``                                          S     Metal2     x 831 to 1,118      output 3.8 ns
==================================================  ====  =========  ==================  ===========================

The supply pins are TopMetal1 straps, 4.0 um wide, running north to south
from y = 22.46 to 1,890.22 um.

=========  ==========  ==========================================
net        layer       centre lines (x from the block's west edge)
=========  ==========  ==========================================
``VDD``    TopMetal1   65.52 + 100.8 k um, k = 0 to 29
``VSS``    TopMetal1   115.92 + 100.8 k um, k = 0 to 28
=========  ==========  ==========================================

Clocks
------

``clk`` (130 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other
in functional mode. In shift mode both come from one 20 MHz tester source.
Port budgets count from the mean arrival of each clock at the block's
registers, so the chip balances its own tree to that mean.

=======================================  ===========  ===========  ===========
``clk`` from the pin                     slow         typical      fast
=======================================  ===========  ===========  ===========
mean arrival at the registers            1.83 ns      1.20 ns      0.83 ns
=======================================  ===========  ===========  ===========

At the slow corner with maximum RC the latest of the 21,141 ``clk`` sinks
(the SRAM clock pins included) sees its clock 1.95 ns after the pin and
the earliest 1.64 ns, against the chip's budget of 3.0 ns
(``make check-insertion``). ``ring_clk`` arrives 0.97 ns after its pin at
the slow corner.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
Each leaves through a two-stage synchronizer of its own domain. They may be
released in either order, and either may be asserted alone in traffic (the
specification's section on resets gives what each domain does).

* At power-up, hold both resets low for at least two cycles of each clock
  with both clocks running. The held configuration then takes its
  defaults, so the block starts in PN945, 64QAM.
* After ``rst_n`` is released, ``sym_in_ready`` stays 0 until the main
  domain has reloaded the held configuration from the ring domain, a few
  ``ring_clk`` cycles. The synchronizer must not offer symbols earlier
  than the ready handshake allows.
* In shift mode ``scan_mode`` bypasses both synchronizers, and the tester
  holds both resets high while it shifts.

Feedthrough
-----------

The 300-bit bus from the deinterleaver to the SDRAM controller enters on
the north edge and leaves on the south edge, both inside the 300 um gap
between the SRAM rows (x = 831 to 1,118 um). It passes two register stages
on ``clk``, so ``ft_out`` is ``ft_in`` two cycles later, and both stages
are on the scan chains. The chip takes 4.2 ns of the period before ``ft_in``
and 3.8 ns after ``ft_out``. At the slow corner with maximum RC the worst
``ft_out`` path keeps 1.36 ns of slack in the whole sign-off run, and the
worst path from ``ft_in`` to the first stage 1.09 ns in the layout tool's
timing of the same layout on the hand-off parasitics. Hold from ``ft_in``
keeps 0.50 ns at the slow corner in the same timing. No other chip wiring
crosses the block.

Spare cells
-----------

The layout carries 269 clusters of spare gates, 2,152 cells in all, for
metal-only fixes (see the specification's section on spare cells). Each
cluster has an inverter, NAND2, NOR2, AND-OR, 2-input multiplexer, buffer
and reset flip-flop, named ``spare_NNN_inv`` and so on, with every input
on the tie net ``spare_NNN_low`` and the outputs open. They stand on a
200 um grid over the logic band and a 100 um grid over the feedback
filter and the controller. A fix reconnects them with new wires and cuts
on Metal2 to Metal5 and their vias. Release 1.1 uses nine of them (see
below), and 2,143 stay free.

Chip supply straps
------------------

We assume that the chip's TopMetal2 straps run east to west over the
block, 10 um wide, with each net repeating every 200 um: ``VDD`` centred
50 um and ``VSS`` 150 um above a multiple of 200 um from the block's lower
edge. The chip drops a TopVia2 array at every crossing with our TopMetal1
straps of the same net, which gives 300 feed points on ``VDD`` and 261 on
``VSS``. The sign-off drop of the block is computed with its sources at
exactly these points (``signoff/tde.toml``).

* A chip grid with a coarser pitch or other offsets feeds the block
  differently, and the block's drop must be computed again with those
  points.
* The 3% drop per rail is the block's own share. The chip's drop up to the
  TopMetal2 straps comes on top and must fit the chip's budget.
* No chip wiring may run on TopMetal1 or below over the block.

Views
-----

``make lp`` and ``make compact`` write the hand-off views of each grade
into its build folder's ``views`` from the routed database. Each timing model is written in a session with only its
own corner loaded, from the functional constraints without the ports'
driving cell, which the model would otherwise count into every arc. The
parasitics are extracted as sign-off extracts them: the flow's rules, with
the capacitance scaled by 1.12 for maximum RC and 0.88 for minimum RC in
the file's ``*C_UNIT`` line.

====================================  =====================================================
file                                  view
====================================  =====================================================
``tde.odb``, ``tde.def``              routed database and its DEF
``tde.gds``                           layout, merged with the SRAM layouts
``tde.lef``                           abstract: pins on their edges and layers, Metal1 to
                                      Metal5 and TopMetal1 blocked over the whole die
``tde.v``                             routed netlist
``tde_slow_1p08V_125C.lib``           timing model, slow corner, maximum RC
``tde_typ_1p20V_25C.lib``             timing model, typical corner, nominal RC
``tde_fast_1p32V_m40C.lib``           timing model, fast corner, minimum RC
``tde_max.spef``                      parasitics at maximum RC
``tde_nom.spef``                      parasitics at nominal RC
``tde_min.spef``                      parasitics at minimum RC
``tde_func.sdc``, ``tde_shift.sdc``   constraints of each mode as the timer reads them
``tde_model.sdc``                     the functional constraints that the models come from
``tde_sky130.v``                      sky130 reference netlist, synthesized at 10 ns
====================================  =====================================================

``make check-views`` reads the views back: the abstract's pins equal the
layout's in name, edge, layer and shape, and every clock-to-output, setup
and hold arc of each model lies within 1% (or 5 ps) of the routed layout's
own timing at that corner. The models carry no clock uncertainty and no
derate on their delay arcs, and leave out the two reset inputs, which the
block bounds only by ``set_max_delay``. The mode SDCs name internal
register pins for the port budgets, so they serve with the netlist and
SPEF, not with the models.

Rebuilding
----------

From a clean checkout with the installed tools, ``make compact`` builds
release 2.4 (synthesis of both kits, the layout flow to the GDS and the
views) and ``make lp`` builds release 3.5 from the tree with its change set,
each in about ten minutes on 8 threads. ``make signoff`` builds both and
runs the sign-off command on every level and every check of our own on
both layouts. Releases 3.4 and 2.3 are built at commit 1a37f84, releases
3.3 and 2.2 at commit 5fd5639, releases 3.2 and 2.1 at commit 84a066e, and
the releases before at commit 833aea5.

Not checked
-----------

* The kit's extra DRC rules and its density rules were not run, and the
  layout carries no metal fill. The chip's fill must respect the block's
  timing margins.
* Scan capture timing: shift mode is timed with ``scan_en`` at 1, and the
  functional mode with it at 0. Capture cycles at speed are not a mode of
  their own.
* Equivalence covers functional mode only. The scan chains are checked by
  a zero-delay shift simulation.
* The spare cells are not exercised by any test. Their connectivity (all
  inputs tied, outputs open) is read from the layout.
* The views are read back by our own check only. The sign-off command
  judges no view of a block that is not used as a hardened macro here.
* The block is timed on the flow's extraction rules, which agree with the
  kit's documented stack within a few percent between neighbours
  (0.267 fF/um against 0.26 fF/um for a minimum-width wire between two
  neighbours at minimum spacing). The kit's min, nom and max magic rule
  sets give 2.3 to 2.9 times that capacitance, mostly because they hold
  twice the coupling that magic itself extracts, and should not be used to
  time this block (``runs/extraction.rst``).
