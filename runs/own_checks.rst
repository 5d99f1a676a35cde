Own checks in the layout tool, insertion delay at maximum RC
============================================================

The floorplan check and the insertion delay check used to run in OpenROAD
on DEF. They now run in the team's layout tool on the flow's own database,
as the flow's stages do, and a third check times the sky130 reference. Each
prints ``ok`` and ``FAIL`` lines, and ``make signoff`` collects them.

Insertion delay
---------------

The old check read 1.80 ns for the routed layout. It extracted the wires,
but the layout tool's timer keeps its estimates until a SPEF is read back,
and the script never did, so 131,011 drivers were timed with pin loads
alone. The new check reads the routed database at the slow corner (1.08 V,
125 C) with the parasitics at maximum RC and reports the latest, mean and
earliest arrival over every ``clk`` sink, the clock pins of the 11 SRAMs
included. It fails when the latest is over 3.0 ns, when a clock driver has
no parasitics, or when fewer than 11 SRAMs are found.

Maximum RC is taken as sign-off takes it for this kit: the flow's
extraction rules, with the capacitance scaled by 1.12. The check reads the
hand-off SPEF of that corner (``tde_max.spef``). We also extracted the same
layouts with the kit's own min, nom and max rule sets, which give 2.3 to 2.9
times the flow's capacitance on every net we compared (and a setup WNS of
-7 ns at the slow corner, which the sign-off timing does not see). We held
the tree to the budget at those too.

On the layout with the six-buffer trunk, the kit's max rules gave a latest
arrival of 3.32 ns, over the budget. The latest sinks were registers of the
correlator lanes behind their clock gates::

  0.84 ns   clk_trunk0..5 (sg13g2_buf_16), 300 um apart
  2.09 ns   clkbuf_leaf_9_clk_trunk_net022895/X (sg13g2_buf_16)
  2.38 ns   u_corr.u_cg_input.u_cell/GCLK (sg13g2_slgcp_1)
  2.93 ns   clkbuf_leaf_10__000642_/Y (sg13g2_inv_8)

The trunk stages took 0.14 ns each and were not needed for the wire: a 16x
buffer drives the whole 1.5 mm of double-width trunk. We tried the trunk at
three spacings and two tree options on the layout with spare cells, all at
four threads from the same placement:

=============================================  =============  ==========  ==========  ==========
trunk and tree options                         latest, kit    latest,     route WNS   route hold
                                               max rules      sign-off    (flow)      (flow)
                                                              max RC
=============================================  =============  ==========  ==========  ==========
6 buffers, 300 um                              3.22 ns                    +0.25       +0.10
4 buffers, about 500 um                        3.04 ns                    +0.25       +0.14
3 buffers, about 750 um                        3.01 ns                    +0.15       +0.14
3 buffers, no inverters in the tree            stopped
3 buffers, at most 400 um between tree cells   stopped
2 buffers, at the pin and at the centre        2.93 ns        1.95 ns     +0.25       +0.14
=============================================  =============  ==========  ==========  ==========

The two runs with other tree options were stopped after the clock tree
stage, where the latest arrival on the flow's placement estimates was 2.09
and 2.69 ns, against 1.88 ns for the same trunk with the stock options.

The flow now builds the trunk of two buffers. Sign-off's own clock report
gives the mean arrival from the whole run (``runs/release.rst``).

Failing inputs
--------------

===============================================  ============================================================
input                                            result
===============================================  ============================================================
clock nets' resistance times 10 in the SPEF      ``FAIL clk insertion 3.45 ns latest, 3.00 mean ...``
database without a tree (placement stage)        ``FAIL clk drives 5096 pins straight from its port``
database before routing (clock tree stage)       ``FAIL clk has no routed wire``
SPEF without the clock nets                      ``FAIL 4217 clock drivers without parasitics ...``
kit's max rules, six-buffer trunk                ``FAIL clk insertion 3.32 ns latest, 2.94 mean, 2.66 earliest``
===============================================  ============================================================

Floorplan check
---------------

The check reads the ``.odb`` of the scan and placement stages in 2 s (75 s
on DEF in OpenROAD) and gives the same lines. Spare cells (``spare_*``) are
counted apart from the scan flops, and a plain flip-flop that is not a
spare still fails::

  FAIL 21369 scan flops and 1 plain flops besides 3 spare cells, such as u_fix_dff

The scan shift check leaves the spare flip-flops out of its count of the
netlist's flip-flops and says how many it left out.

sky130 reference timing
-----------------------

``make timing-sky130`` times the synthesized sky130 netlist at
ss_100C_1v60 with the reference's constraints, ideal clocks and no wires
(the reference is never placed). The SRAM macros have only typical
Liberty, so their arcs are typical ones::

  ok   clk setup +0.834 ns, TNS 0.000 ns over 23234 endpoints, hold +0.039 ns, TNS 0.000 ns over 23200 endpoints
  ok   ring_clk setup +8.564 ns, TNS 0.000 ns over 303 endpoints, hold +0.285 ns, TNS 0.000 ns over 236 endpoints
  ok   25756 endpoints timed, none unconstrained

Synthesis's own estimate for this netlist was 0.14 ns of spare. Recovery
to the main reset is reported and not judged, because synthesis leaves the
reset's buffer tree to a layout that the reference never gets, so one
multiplexer drives 2,136 reset pins. With a period of 5 ns the check fails
(``FAIL clk setup -4.166 ns``), and so it does with the SRAM Liberty left
out or with the output delays of ``eq_out`` removed.
