Slack and electrical checks of the first routed layouts
=======================================================

Between layouts we ran sign-off's slack and electrical checks alone
(``signoff run signoff/tde.toml --only slack,electrical``, about 5 minutes
each), with both modes at the three corners on sign-off's own extraction.

First routed layout
-------------------

Slack passed in every mode and corner, but with little margin, and the
electrical check failed::

  fail slew/func/slow_1p08V_125C: 9 pins over; worst u_corr.u_est_bank0.u_macro/A_DIN[16] 0.8039 ns (at most 0.5952)
  fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[11], scan_in[2], scan_in[3], scan_in[4], scan_in[5]

* The slow inputs were estimate-bank write data. Hold repair had put a
  ``sg13g2_buf_1`` on each, next to the pin in the fenced channel between
  two facing banks. The channel rows were blocked, so legalization moved
  the buffer behind the facing bank (``hold25827`` at y = 788 um for a pin
  at y = 618 um), and its wire ran round that bank.
* The scan inputs drove nothing when the ports were buffered. Stitching
  then tied them straight to the first flip-flop of each chain, and only
  some got a buffer from repair.
* The flow timed its repairs on estimates and global routes, which read
  setup and hold better than the extracted layout.

Fixes
-----

* The clock tree stage removes the hard blockages of the pin channels after
  it has placed the SRAM clusters, so repair buffers can stand next to the
  SRAM pins.
* Repair keeps 30% of each slew limit in hand after hold repair.
* The place stage puts a buffer of its own on each scan input, under
  ``set_dont_touch`` because setup repair took out the one in front of the
  ring's first flip-flop.
* The route stage extracts the routed layout and runs one round of setup
  and hold repair on it before the final route.

==================================  ==========  ==========  ======================  ===========
layout                              setup WNS   hold WNS    slew over the limit     port buffers
==================================  ==========  ==========  ======================  ===========
first routed layout                 +0.066 ns   +0.007 ns   9 pins, worst 0.80 ns   5 missing
repair on extracted wires           +0.171 ns   +0.100 ns   12 pins, worst 0.96 ns  1 missing
pin channels opened                 +0.077 ns   +0.086 ns   none                    none
==================================  ==========  ==========  ======================  ===========

The worst setup path lies in the feedforward lane 0 multiplier
(``line[0][0]`` to ``product_ii[29]``), and the worst hold at the fast
corner is an estimate-bank write (``s5_word[5]`` to ``u_est_bank0``
``A_DIN[5]``). TNS was zero in every run. The clocks check passed on the
first layout with a mean ``clk`` arrival of 2.09 ns at the slow corner,
0.33 ns of skew, 0.094 ns of port skew and a clock slew of 66 ps.

The last row had a setup margin of 0.05 ns in the repair on extracted
wires. The flow now asks for 0.1 ns there and on global routes.
