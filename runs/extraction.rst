Wire capacitance of the extraction rule sets
============================================

The block is extracted, timed and signed off with the flow's OpenRCX rules
(``IHP_rcx_patterns.rules``). The kit ships the same file, and the
platform's ``rcx_patterns.rules`` is a link to it (same checksum).
Sign-off scales their capacitance by 1.12 for maximum RC and by 0.88 for
minimum RC. The kit also ships min, nom and max rule sets made with magic
(``ihp-sg13g2.*.magic.rules``), which gave 2.3 to 2.9 times the flow's
capacitance on our layouts. We compared the capacitance per micrometre of
minimum-width wires on Metal1 to Metal5 from every source, found where the
factor comes from, and checked both sets against the kit's documented
stack.

Reading the rules
-----------------

A table such as ``Metal 2 OVER 1`` (a Metal2 wire over Metal1; ``OVER 0``
is over substrate) has one row per spacing to the neighbours. A row holds
the spacing in um, the coupling to one neighbour, the ground capacitance
and the resistance. Both capacitances are for one side of the wire, in
pF/um (numerically fF/nm). The extractor adds the two sides, and a side
without a neighbour takes the ground figure of the table's last row. This
is how OpenRCX's reader treats the rows in OpenROAD's source
(``extRCmodel.cpp``), whose rule writer also folds the coupling of the
last row into its ground figure.

We checked this reading on 100 um test wires (alone, three at minimum
spacing, over a plane on the layer below) extracted with each set by
OpenROAD 26Q2, which is what sign-off runs, and by the layout tool. Both
tools gave the figures of the table below within 0.4%. For example, a lone
Metal2 wire on the flow's rules reads 0.0817 fF/um, twice the last row's
4.08e-5 pF/um. All four sets have their tables at the LEF's minimum width,
with the first row at the LEF's minimum spacing. Units, widths and the
count of sides are the same in all of them, so the factor is not a format
error.

Results
-------

Capacitance per um of wire in fF/um, both sides of the wire, coupling to
both neighbours:

======  ===================  =====  =====  =====  =======  =======  =======  =====  =====  ========  ======  ========  ======
layer   configuration        flow   x0.88  x1.12  kit min  kit nom  kit max  magic  LEF    estimate  min/lo  nom/flow  max/hi
======  ===================  =====  =====  =====  =======  =======  =======  =====  =====  ========  ======  ========  ======
Metal1  alone                0.086  0.075  0.096  0.100    0.112    0.124    0.085  0.069  0.091     1.320   1.304     1.291
Metal1  neighbours at 0.18   0.267  0.235  0.299  0.807    0.906    1.006    0.473  -      0.304     3.441   3.398     3.369
Metal1  of which coupling    0.000  0.000  0.000  0.796    0.893    0.992    0.467  -      0.213     -       -         -
Metal1  over substrate only  0.086  0.075  0.096  0.100    0.112    0.124    0.085  -      0.091     1.320   1.304     1.291
Metal2  alone                0.082  0.072  0.091  0.092    0.104    0.116    0.073  0.093  0.079     1.280   1.276     1.274
Metal2  neighbours at 0.21   0.268  0.236  0.300  0.829    0.928    1.026    0.467  -      0.309     3.521   3.466     3.421
Metal2  of which coupling    0.235  0.207  0.263  0.823    0.920    1.017    0.463  -      0.230     3.974   3.911     3.861
Metal2  over Metal1 plane    0.118  0.103  0.132  0.165    0.188    0.211    0.113  -      0.115     1.597   1.598     1.600
Metal3  alone                0.078  0.069  0.087  0.074    0.086    0.097    0.065  0.092  0.071     1.084   1.107     1.109
Metal3  neighbours at 0.21   0.267  0.235  0.299  0.782    0.901    0.998    0.459  -      0.304     3.329   3.375     3.338
Metal3  of which coupling    0.236  0.208  0.265  0.777    0.896    0.992    0.457  -      0.233     3.739   3.791     3.750
Metal3  over Metal2 plane    0.097  0.086  0.109  0.157    0.181    0.203    0.113  -      0.115     1.836   1.858     1.864
Metal4  alone                0.075  0.066  0.085  0.086    0.098    0.109    0.060  0.092  0.066     1.302   1.294     1.291
Metal4  neighbours at 0.21   0.267  0.235  0.299  0.857    0.957    1.057    0.465  -      0.289     3.645   3.581     3.534
Metal4  of which coupling    0.234  0.206  0.262  0.854    0.953    1.053    0.463  -      0.223     4.143   4.070     4.016
Metal4  over Metal3 plane    0.094  0.083  0.106  0.173    0.196    0.220    0.113  -      0.115     2.082   2.081     2.084
Metal5  alone                0.074  0.065  0.083  0.088    0.099    0.110    0.056  0.089  0.062     1.343   1.327     1.321
Metal5  neighbours at 0.21   0.268  0.235  0.300  0.876    0.936    1.034    0.461  -      0.269     3.722   3.499     3.450
Metal5  of which coupling    0.236  0.207  0.264  0.874    0.933    1.030    0.460  -      0.206     4.215   3.963     3.906
Metal5  over Metal4 plane    0.093  0.082  0.104  0.177    0.200    0.224    0.112  -      0.115     2.156   2.149     2.151
======  ===================  =====  =====  =====  =======  =======  =======  =====  =====  ========  ======  ========  ======

The table was made with ``PDK_ROOT`` and ``FLOW_HOME`` set as for the
flow::

  python3 scripts/wire_capacitance.py --rst

The columns are:

* flow, x0.88, x1.12: the flow's rules, and sign-off's minimum and maximum
  RC.
* kit min, nom, max: the kit's magic rule sets.
* magic: the nominal figures of the kit's magic technology file (extract
  section), that is area and perimeter capacitance, sidewall coupling as
  cap / (spacing + offset), and overlap and side overlap to the layer
  below. Between neighbours the perimeter is taken as fully shielded.
* LEF: CPERSQDIST x width + 2 x EDGECAPACITANCE. The LEF gives one figure
  per layer, which fits a lone wire only.
* estimate: Sakurai and Tamaru's closed form for a line over a plane and
  between two neighbours, on the documented stack (next section). It does
  not reduce ground for the neighbours, so its totals between neighbours
  are on the high side.
* min/lo, nom/flow, max/hi: kit min over flow x0.88, kit nom over flow,
  kit max over flow x1.12.

The flow's Metal1 table keeps all coupling in its ground column, and on
Metal2 to Metal5 it keeps the coupling beyond the first one or two rows
(0.42 um at most) there too. Totals are unaffected. Only the split
between coupling and ground is coarse, which would matter for a crosstalk
analysis, and sign-off makes none.

Where the factor comes from
---------------------------

Three effects in the kit's sets add up. None of them is a unit error.

* The coupling is doubled. We drew the same test wires in magic with the
  kit's technology file and extracted them with its nominal style. On every
  layer the kit's nom coupling to one neighbour is 2.02 times what magic
  itself extracts, at minimum spacing and on Metal2 also at 0.42, 1.05 and
  2.1 um (Metal2 at 0.21 um: 0.460 against 0.228 fF/um). In effect the
  sets hold the coupling to both neighbours in the column that the
  extractor applies to each neighbour.
* Magic's sidewall model is high at close spacing. Its coupling,
  cap / (spacing + offset), is 1.7 to 1.9 times a field solution of the
  documented stack at minimum spacing and comes close to it from about
  1 um. For a
  Metal2 pair (magic against field solution) it is 0.228 and 0.131 fF/um
  at 0.21 um, 0.105 and 0.077 at 0.42 um, 0.040 and 0.037 at 1.05 um, and
  0.0198 and 0.0196 at 2.1 um.
* Lone sides carry a phantom neighbour. The last row of every table
  holds the coupling at the table's largest spacing (2.16 to 2.52 um)
  added to its ground figure, and the extractor gives that row to every
  side without a neighbour. With the doubled 1/spacing coupling that is
  about 0.03 fF/um per side, to a neighbour that a lone wire does not have.
  A lone wire then reads 1.1 to 1.3 times the flow's, and a wire over a
  plane 1.6 to 2.2 times.

Between neighbours the kit's nom set gives 3.4 to 3.6 times the flow's
total and 3.8 to 4.1 times its coupling. On a routed layout the blend of
configurations gives the 2.3 to 2.9 of earlier runs. As an optional
check we extracted the routed release 2.0 database with each set in the
layout tool (7 s each).
Sums are over all 131,465 nets, with each coupling counted on both of its
nets:

=============================  =========  =========  ==========  ==========  ===========
rule set                       total, pF  ground,    coupling,   total over  net median
                                          pF         pF          flow        over flow
=============================  =========  =========  ==========  ==========  ===========
flow (equal to the
layout's own SPEF)             1113       535        579         1.00        1.00
kit min                        2582       648        1934        2.32        2.19
kit nom                        2926       747        2179        2.63        2.51
kit max                        3262       845        2418        2.93        2.80
kit nom, coupling halved       1755       681        1074        1.58        1.57
=============================  =========  =========  ==========  ==========  ===========

For the last row we wrote a copy of the nom set outside the repository with
every coupling halved and, in each last row, half the coupling at that
spacing taken off the ground figure. That undoes the doubling alone, and
the rest (1.58) is magic's sidewall model and the phantom neighbour.
Coupling accounts for 88% of the difference between kit nom and flow.

The sky130 kit shows the same pattern. Its magic-derived nom set gives
0.333 fF/um of Metal1 coupling per neighbour at 0.17 um, where its
Calibre-derived set gives 0.080 and the flow's sky130 rules 0.086.
Sign-off times sky130 on the Calibre-derived sets.

The documented stack
--------------------

The SG13G2 Process Specification (Rev. 1.2) documents area capacitance
only. Section 2.17, Parasitic Capacitances, gives 37 aF/um² from Metal1 to
substrate and 68 aF/um² between adjacent metals (targets). Section 2.16,
Layer Thickness Values, gives 420 nm for Metal1, 490 nm for Metal2 to
Metal5 and 540 nm of isolator between adjacent metals. The kit's ITF has
the same metal thicknesses and a relative permittivity of 4.1 for every
oxide between them. With 4.1, 540 nm gives 67.2 aF/um², so the two
documents agree, and 37 aF/um² puts the bottom of Metal1 0.98 um above
the substrate. The ITF's gap between Metal1 and Metal2 is 500 nm, 40 nm
less than the specification's.

On that stack we solved the wire cross-sections in 2D (finite volumes on a
10 nm grid near the wires, homogeneous permittivity 4.1, substrate
grounded). The solver is a numpy script outside the repository and not
part of ``wire_capacitance.py``. Going from a 20 nm to a 10 nm grid moved
every figure by 1% or less.

======  =====  ================  ==============  ==========
layer   alone  neighbours,       of which        over plane
               total             coupling
======  =====  ================  ==============  ==========
Metal1  0.086  0.261             0.237           (substrate)
Metal2  0.073  0.262             0.243           0.111
Metal3  0.064  0.261             0.246           0.111
Metal4  0.059  0.261             0.247           0.111
Metal5  0.055  0.260             0.248           0.111
======  =====  ================  ==============  ==========

Against this solution (fF/um as in the main table):

* The flow's rules are within 3% between neighbours (3 to 5% low on
  coupling). Over a plane they are 6% high on Metal2 and 13 to 16% low on
  Metal3 to Metal5. A lone wire reads 0 to 35% high, rising with the layer,
  most likely because its last rows carry the flow's smaller coupling at
  2.5 um in the same way.
* The kit's nom set is 3.4 to 3.7 times the solution between neighbours,
  1.6 to 1.8 times over a plane and 1.3 to 1.8 times alone.
* The magic technology file's own area, perimeter and overlap figures are
  within 3% of the solution for lone wires and wires over a plane, so the
  kit's layer data agree with each other. What is wrong is the coupling in
  the magic rule sets.
* The closed-form estimate is within 18% of the solution in every
  configuration, and high on totals between neighbours as expected.
* The LEF's lone-wire figures (0.069 to 0.093 fF/um) lie around all the
  sets and say nothing about coupling, so the LEF cannot decide between
  them. Its THICKNESS values (0.40 and 0.45 um) are below the
  specification's. The extractor does not use them when it has rules.

Answer
------

The flow's rules are the right set for timing this kit, and sign-off,
which times IHP on them with the capacitance scaled by 0.88 and 1.12,
times the block on the right set. The kit's min, nom and max magic rule
sets give 2.3 to 2.9 times the capacitance because they hold twice the
coupling that magic itself extracts (2.02 times on every layer). Magic's
own sidewall model is already 1.7 to 1.9 times a field solution of the
documented stack at minimum spacing, and the last row of each table gives
every lone wire side about 0.03 fF/um of coupling to a neighbour that is
not there. Between neighbours at minimum spacing the kit's sets read 0.78
to 1.06 fF/um, the flow's rules 0.267 fF/um, and a field solution of the
stack in the SG13G2 Process Specification (sections 2.16 and 2.17) gives
0.26 fF/um. The setup miss of 7.05 ns at the kit's max set is therefore an
artefact of those sets and not a margin that the block lacks. Sign-off's
±12% is a little wider than the kit's own spread (its min and max sets are
about 0.9 and 1.1 times nom).

Failing input
-------------

The script stops with a message and exit status 1 when a file is missing,
when a table, layer or LEF field that it needs is absent, and when a line
does not parse. With a copy of the nom set without its ``Metal 3 OVER 0``
table::

  wire_capacitance: .../nom_without_m3.rules: no 'Metal 3 OVER 0' table

With one table row of the flow's rules spoilt (``1.6e-05x``), and with
one table header misspelt::

  wire_capacitance: .../flow_bad_row.rules:702: '1.6e-05x' is not a number
  wire_capacitance: .../flow_bad_header.rules:716: cannot read 'Metal 3 OVR 2'

Not checked
-----------

* No measured data. The kit documents no fringe or coupling figures, so
  coupling was checked against a field solution of the documented stack
  only. The solution is 2D with one permittivity, and it has no
  passivation, etch-stop or liner layers and no metal above the wires.
* Only minimum-width wires in the three configurations were compared
  table by table. Wide wires, the UNDER, OVERUNDER and diagonal tables,
  vias and the top metals were compared only through the totals of the
  block extraction.
* Resistance was not compared.
* The block was extracted with the layout tool only. OpenROAD's extractor
  ran on the test wires only.
* Release 2.0 was not timed at any of the kit's sets, and no timing was
  run for this record.
* Only magic's nominal style was extracted. Where the flow's rules were
  generated is not known to us, and they were not regenerated.
