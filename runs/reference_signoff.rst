Whole sign-off run of the sky130 reference
==========================================

Until now the reference netlist went through the sign-off command only with
``--only lock,design,bench,coverage,mutants,size``, which prints SIGNOFF
PARTIAL and leaves every other check out of its report. We ran it whole
once on the synthesized netlist (``signoff run signoff/tde_sky130.toml``,
15 minutes) to see what each check does with a design that by the
specification is synthesized and never laid out::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  size         2 of 2 items passed, 53 s
  PASS  bench        16 of 16 items passed, 100 s
  PASS  coverage     3 of 3 items passed, 121 s
  ERROR gatesim      12 of 13 items passed, 778 s
          error final/build: the configuration has no files.odb (the routed database; files.def serves too)
  PASS  mutants      2 of 2 items passed, 836 s
  ERROR equiv        0 of 1 items passed, 53 s
          error run: the configuration has no files.odb (the routed database; files.def serves too)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tde_sky130: run once with --record, and commit it
  SIGNOFF FAIL tde_sky130 (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
  electrical, sdc, constrained, exceptions, record; not applicable: frozen, rebuilt, levels, goals, faults

What each check did
-------------------

===================================  ===========================================================
check                                on the synthesized sky130 netlist
===================================  ===========================================================
lock, design, size                   pass; 89,467 logic cells of 210,000 planned
bench, coverage                      pass; 16 cycles a symbol, 97.8% lines, 96.2% branches
mutants                              pass; 96.7% of all and 95% of control mutants caught
gatesim                              every synthesized-netlist item passes (12 runs, from three
                                     random starts and from all ones); the final-netlist item
                                     stops, since there is no routed database
equiv, rtl                           stop: both read the netlist of a routed database
structure, crossings                 stop: both read the netlist of a routed database
placement to lvs, corners to         stop: no DEF, GDS or extracted wires (the corners' files
exceptions                           themselves pass)
record                               no row yet; written with ``--record`` (cells and cycles)
===================================  ===========================================================

Rows in signoff/pending
-----------------------

Each check that stops only because the reference has no layout now has a
row under ``tde_sky130`` in ``signoff/pending``. Three of them start with
``tool:``, because there the specification asks something of the reference
that the command cannot judge without a layout: its netlist on the top
testbench (``gatesim:final/build``, whose synthesized-netlist items pass,
with ``bench-sky130`` standing in) and its equivalence with the RTL
(``equiv`` and ``rtl``, with the equivalence run ``equiv-sky130`` standing
in). The other rows give the reason that the specification makes the
reference synthesis only.

The reference's routine run in ``make signoff`` is now the whole run, so
its report shows those checks as open, and its verdict is SIGNOFF OPEN. Its
timing at the slow corner is covered by our own ``make timing-sky130``,
which times the synthesized netlist with ideal clocks and no wires (see
``runs/own_checks.rst``).
