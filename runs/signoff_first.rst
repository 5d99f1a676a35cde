First whole sign-off run of the routed layout
=============================================

We ran the whole sign-off command once on the routed layout of the RTL at
240 feedback taps (``signoff run signoff/tde.toml --record``), after the
fixes of the slack and electrical record. It took 28 minutes and passed::

  PASS  ir           2 of 2 items passed, 1494 s
  PASS  lvs          11 of 11 items passed, 1593 s
  PASS  drc          3 of 3 items passed, 1664 s
  SIGNOFF PASS tde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

===================================  ==========================================
figure                               value
===================================  ==========================================
setup WNS, func, slow                +0.193 ns (TNS 0)
hold WNS, func, fast                 +0.035 ns (slow +0.309, typical +0.129)
setup and hold WNS, shift            +13.04 ns, +0.035 ns
mean ``clk`` arrival, slow           2.25 ns, skew 0.27 ns, port skew 0.081 ns
clock slew, typical                  59 ps
power, workload, typical             171.6 mW (clock 35.2 mW, SRAMs 4.7 mW)
static drop                          VDD 3.46 mV (0.29%), VSS 4.54 mV (0.38%)
router and deck violations           0 and 0 (590 KLayout rules)
utilization                          65.1% (cells 2,377,666 um2 on a core of
                                     5,570,589 um2)
wire                                 7.21 m, 960,524 vias
===================================  ==========================================

The worst drop on VSS lies at an output buffer of the feedthrough south
stage, the worst on VDD in the feedforward lanes.

Our own checks
--------------

``make check-current`` held the currents of this run to the technology
LEF's DC limits::

  ok   Metal1      26.5% of the DC limit, worst build/signoff/tde/ir/VSS.current.csv at (842.8, 945.0), 0.117 mA in 0.44 um
  ok   Via1        12.1% of the DC limit, worst build/signoff/tde/ir/VSS.current.csv at (922.3, 173.9), 0.097 mA in 2 cuts
  ok   TopMetal1    1.1% of the DC limit, worst build/signoff/tde/ir/VSS.current.csv at (1023.1, 149.3), 0.647 mA in 4.00 um
  CURRENT DENSITY PASSED

Its first run on these files failed, because 69,000 of 1.4 million
segments on Metal1 lay on no rail of the DEF. They were the cells' own pin
metal between the pin and the rail, which the check now leaves to the cell
library as it leaves the SRAMs' own metal to the macro.

``make check-insertion`` read 2.41 ns on the clock tree layout with
OpenROAD's global routes and 1.80 ns on the routed layout with nominal RC.
Sign-off's mean arrival of 2.25 ns is higher than our latest one on the same
layout. Its slow corner takes the rules' capacitance 12% higher, which does
not explain all of the difference, so we read the 3.0 ns budget against
sign-off's figure as well.

Not checked
-----------

* The kit's extra DRC rules and the density rules did not run
  (``[decks] extra_rules = false``, as at a release of a block over 10,000
  cells). The layout has no metal fill.
* The SRAMs are the kit's black boxes in DRC and LVS.
* The record check only wrote ``runs/signoff.csv``, so a later run compares
  with these figures.
* Equivalence and the RTL check compare functional mode only, and 694 of
  67,183 compare points of the RTL check rest on random cycles.
