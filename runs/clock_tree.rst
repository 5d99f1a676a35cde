Clock tree with a trunk, SRAM clusters and gated branches
=========================================================

The clock tree stage places a trunk of seven ``sg13g2_buf_16`` from the
``clk`` pin at the middle of the west edge to the centre of the core, hangs
each SRAM with its capture flip-flops on a cluster of its own, and then has
the tree builder fan out below the trunk. Our first attempt named the nets
to build on (the trunk's end, ``ring_clk`` and the 34 gated clocks), so
that the builder would leave the trunk alone.

Gated branches out of balance
-----------------------------

With the nets named, the builder treated each clock gate as a leaf of the
main tree and built the gated branch below it on its own, so the largest
branches came late. The FBF history gate (2,023 registers) sat behind a leaf
buffer at 2.05 ns, and its registers at 3.40 ns::

   0.18    2.05 ^ clkbuf_leaf_82_clk_trunk025440/X (sg13g2_buf_4)
   0.15    2.20 ^ u_fbf.u_history_gate.u_cell/GCLK (sg13g2_slgcp_1)
   ...
   0.07    3.40 ^ clkbuf_leaf_211__000620_/Y (sg13g2_inv_8)

Without named nets, and with the trunk and the SRAM clusters under
``set_dont_touch``, the builder kept both and built the tree below the
trunk. It balanced every gated branch against the rest, and the large gates
moved up the tree.

======================  ==============  ==========  ==========  ==========
tree                    latest arrival  skew        WNS         hold WNS
======================  ==============  ==========  ==========  ==========
nets named              3.43 ns         2.57 ns     -0.88 ns    -0.93 ns
built below the trunk   2.23 ns         0.41 ns     +0.24 ns    +0.10 ns
======================  ==============  ==========  ==========  ==========

All figures are on the layout tool's placement estimates at the slow corner, the
hold WNS over both corners. The first row's slacks are those before the
stage's timing repair, the second row's after it.

SRAM clusters
-------------

The leaf buffers and last-stage buffers of the SRAM clusters stand in the
capture fences. A replica bank has 65 sinks, so its nine last-stage buffers
are split over two leaves under a root buffer. The read paths at the slow
corner after the clock tree, on estimates:

=========================  ===========
bank                       read slack
=========================  ===========
``u_fb_bank0..4``          0.26 to 0.27 ns
``u_rep_bank0..1``         0.24 ns
``u_est_bank0..3``         1.62 ns
=========================  ===========

Placement had 0.37 ns with ideal clocks. The plan's limit for adding a
useful-skew stage on the macro clock is 0.15 ns, so none was added.

Insertion delay
---------------

``scripts/clock_insertion.tcl`` reads a layout as DEF in OpenROAD and
reports the latest ``clk`` arrival at the slow corner with the late
derate. It failed on the placed layout, which has no tree::

  FAIL clk drives 5096 pins straight from its port: the layout has no clock tree

========================  ========================  ===============  ==============
layout                    parasitics                latest arrival   earliest sink
========================  ========================  ===============  ==============
first layout, tree only   OpenROAD's global routes  2.23 ns          1.77 ns
first layout, routed      extracted, nominal RC     1.73 ns          1.21 ns
signed-off, tree only     OpenROAD's global routes  2.41 ns          1.92 ns
signed-off, routed        extracted, nominal RC     1.80 ns          1.38 ns
========================  ========================  ===============  ==============

OpenROAD's flat placement estimate read 3.37 ns for the first tree, because
it prices the Metal5 trunk like a Metal2 leaf wire, so the script routes a
layout that has no wires first. Sign-off times the slow corner with its own
extraction at maximum RC and gave a mean arrival of 2.09 ns on the first
routed layout and 2.25 ns on the signed-off one, higher than the script's
latest arrival. We read the 3.0 ns budget against sign-off's figure too,
and both stay under it.
