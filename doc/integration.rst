Kailash-TDE integration notes
=============================

The block is delivered as a routed layout of 3,043.68 x 1,912.68 um with
its lower-left corner at the origin. Signals use Metal1 to Metal5, the
supply grid ends on TopMetal1, and TopMetal2 is left empty for the chip.
The outline follows the synthesized area (see the specification's
floorplan), so the figures below hold for the current netlist and move a
few microns when it changes.

Views
-----

``make views`` writes the hand-off views into ``build/tde/views`` from the
routed database. Each timing model is written in a session with only its
own corner loaded, from the functional constraints without the ports'
driving cell, which the model would otherwise count into every arc.

=============================  ==============================================
file                           view
=============================  ==============================================
``tde.gds``                    layout, merged with the SRAM layouts
``tde.lef``                    abstract, with every layer in use blocked
``tde.v``                      routed netlist
``tde.spef``                   parasitics at nominal RC
``tde.sdc``                    functional constraints as read by the timer
``tde_slow_1p08V_125C.lib``    timing model, slow corner
``tde_typ_1p20V_25C.lib``      timing model, typical corner
``tde_fast_1p32V_m40C.lib``    timing model, fast corner
=============================  ==============================================

The timing models leave out path exceptions with ``-through`` or ``-to``,
so they can be tighter than the block. The routed database itself is
``build/tde/6_final.odb`` (and ``.def``), made by ``make route``.

Pins
----

Signal pins sit on the die edge as the interface specification lists them,
on Metal2 (``ft_in``, ``ft_out``) and Metal3 (all others). ``clk`` and
``ring_clk`` are at the middle of the west edge.

=========  ==========  ==========  ==========================================
net        layer       width       centre lines (x from the block's west edge)
=========  ==========  ==========  ==========================================
``VDD``    TopMetal1   4.0 um      65.52 + 100.8 k um, k = 0 to 29
``VSS``    TopMetal1   4.0 um      115.92 + 100.8 k um, k = 0 to 28
=========  ==========  ==========  ==========================================

The supply straps run north to south from y = 22.46 to 1,890.22 um. They
are the block's only supply pins, and every cell and SRAM reaches them
through the block's own grid.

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

Clocks
------

The main clock's insertion delay from the ``clk`` pin to the registers is
at most 3.0 ns at the slow corner, the chip's budget. Port budgets count
from the mean clock arrival at the registers, as the interface
specification states. The chip must balance its own tree to that mean, and
the sign-off figure ``clock_latency_ns`` gives it for each run (see
``runs/README.rst``).
