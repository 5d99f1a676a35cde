Kailash-TDE interface
=====================

The block has two clock domains, a symbol link in from the synchronizer, an
equalized link out to the demapper, a configuration ring, a 300-bit
feedthrough and the scan ports. Everything here is seen at the ports, so a
testbench can be written from this page and the function in the
specification (doc/spec.rst).

Ports
-----

===================  =====  =====  ====  ==============================================
port                 dir    width  edge  function
===================  =====  =====  ====  ==============================================
``clk``              in     1      W     main clock, 130 MHz
``rst_n``            in     1      W     main reset, active low, asynchronous assert
``ring_clk``         in     1      W     register-ring clock, 20 MHz
``ring_rst_n``       in     1      W     ring reset, active low, asynchronous assert
``sym_in_valid``     in     1      W     symbol offered
``sym_in_i``         in     12     W     symbol I, two's complement
``sym_in_q``         in     12     W     symbol Q, two's complement
``sym_in_ready``     out    1      W     symbol accepted when valid and ready, from a register
``eq_out_valid``     out    1      E     equalized symbol offered
``eq_out_i``         out    12     E     ``sat_12(y_I)``
``eq_out_q``         out    12     E     ``sat_12(y_Q)``
``eq_out_dec``       out    6      E     Q level index in 5:3, I level index in 2:0
``eq_out_first``     out    1      E     first body symbol of a frame
``eq_out_ready``     in     1      E     demapper takes the symbol, lands in a register
``ft_in``            in     300    N     feedthrough in
``ft_out``           out    300    S     ``ft_in`` two ``clk`` cycles later, also while ``rst_n``
                                         is low (the stages have no reset)
``ring_sdi``         in     1      W     ring serial data in
``ring_shift``       in     1      W     shift the ring by one bit
``ring_update``      in     1      W     load the written configuration
``ring_sdo``         out    1      W     ring serial data out
``scan_en``          in     1      W     scan shift enable
``scan_mode``        in     1      W     test mode: reset synchronizers bypassed
``scan_in``          in     12     W     chain inputs
``scan_out``         out    12     W     chain outputs (low in the RTL)
===================  =====  =====  ====  ==============================================

A level index is ``(lev + 7) / 2``, so 64QAM levels -7 to +7 give 0 to 7 and
4QAM levels -1 and +1 give 3 and 4.

Port timing
-----------

Budgets count from the mean clock arrival at the registers, at the slow
corner. Inputs are driven by ``sg13g2_buf_2`` and outputs load 20 fF.

==============================================  =====  =========  ==========
ports                                           clock  input      output
==============================================  =====  =========  ==========
``sym_in_valid``, ``sym_in_i``, ``sym_in_q``    clk    3.1 ns
``sym_in_ready``                                clk               3.1 ns
``eq_out_ready``                                clk    3.5 ns
``eq_out_*`` outputs                            clk               3.5 ns
``ft_in``                                       clk    4.2 ns
``ft_out``                                      clk               3.8 ns
``ring_sdi``, ``ring_shift``, ``ring_update``   ring   20 ns
``ring_sdo``                                    ring              20 ns
``scan_in``, ``scan_en`` (shift mode)           clk    20 ns
``scan_out`` (shift mode)                       clk               20 ns
==============================================  =====  =========  ==========

``scan_mode`` and ``scan_en`` are static in ``func`` (both 0) and
``scan_mode`` is static in ``shift`` (1).

Symbol links
------------

A symbol moves on a rising ``clk`` edge where valid and ready are both 1.
Valid must stay up and the data stable until the transfer. Symbols are
taken in order into the frame buffer. ``sym_in_ready`` is 0 while the
occupancy is 5116 or more (see the specification's frame buffer).

Bodies leave in stream order, symbol 0 first with ``eq_out_first`` set.
Inside a body a symbol leaves every 16 cycles while ``eq_out_ready`` is 1.
While it is 0 the offered symbol and its data are held, and the equalizer
pauses between slots. Headers, the bodies of frames that miss the sync
check and frames before the one that acquisition finds do not leave. When
the peak that acquisition finds lies below lag ``P``, the body of that frame
does not leave either, and the first body out is the next frame's.

Register ring
-------------

The ring is a 96-bit shift register ``sr`` on ``ring_clk``. Signals are
sampled and ``ring_sdo`` launched on the rising edge.

==========================  ==================================================================
at a rising edge with       effect
==========================  ==================================================================
``ring_shift`` = 1          ``sr <= {ring_sdi, sr[95:1]}``. ``ring_sdo`` is a register that
                            takes the outgoing ``sr[0]`` at each shift edge and holds it
                            otherwise, so a block adds 97 stages to a chain
``ring_update`` = 1 alone   ``sr[63:32] <=`` readback, ``sr[95:64] <=`` status; shadow
                            ``<= sr[31:0]`` and pending set, except before the first accepted
                            shift after a ring reset, when no configuration is sent. While
                            ``rst_n`` is high a sent word reaches the main side's
                            ``cfg_pending`` within 4 ``ring_clk`` and 6 ``clk`` cycles of the
                            update edge
both 1                      the shift alone
==========================  ==================================================================

A write shifts 96 bits in, LSB first, so the first bit sent ends in
``sr[0]``, and then pulses ``ring_update``. A read pulses ``ring_update``
(which writes ``sr[31:0]`` again) and shifts 96 bits out, ``sr[0]`` first,
while the next word shifts in. The readback field is the main side's
``cfg_pending``, and both it and the status are the newest snapshots that
have crossed to the ring domain. They are at most 6 ``ring_clk`` and 3
``clk`` cycles old at the update edge, provided ``ring_clk`` has run for the
6 cycles before it. Resets at the ports lists the exceptions.

``ring_clk`` may stop between accesses, once it has run for 4 cycles after
the last update edge. The reload after a main reset, the default after both
resets and the snapshots wait for it.

Configuration, ``sr[31:0]``:

=======  =================  =======  ======================================================================
bits     field              default  meaning
=======  =================  =======  ======================================================================
1:0      ``header_mode``    2        0 PN420, 1 PN595, 2 PN945, 3 as PN945
3:2      ``constellation``  3        0 4QAM, 1 16QAM, 2 32QAM, 3 64QAM
6:4      ``avg_shift``      2        estimate averaging, 0 takes each frame alone, less the header floor of
                                     the previous estimate
10:7     ``mu_ff``          14       FFF step as a shift, 0 stops adaptation. Stable from 7 at 4QAM,
                                     9 at 16QAM, 11 at 32QAM and 12 at 64QAM, up to 15
14:11    ``mu_fb``          9        FBF step as a shift, 0 stops adaptation. Stable from 3 at 4QAM,
                                     5 at 16QAM, 6 at 32QAM and 8 at 64QAM, up to 15
17:15    ``max_miss``       3        misses before re-acquisition, 0 holds lock
29:18    ``est_threshold``  192      noise allowance of the threshold that a used tap's ``|h_I|+|h_Q|``
                                     reaches, to which the floor bound of the lag is added
31:30    reserved           0        write 0, read as written
=======  =================  =======  ======================================================================

The default word is ``0x0301CF2E``.

The stable ranges of the two steps were measured with the reference model
on PN945 at 30 dB SNR, on a single path and two multipath channels, with at
least four bodies on each. One shift below each range gave wrong decisions.
Near the lower ends the slicer error is up to 6 dB above that with
adaptation stopped, and 11 dB above it at 4QAM with ``mu_fb`` of 3 or 4.

Status, ``sr[95:64]``:

=======  =====================================================================================
bits     field
=======  =====================================================================================
0        1 while tracking, 0 in acquisition
2:1      header mode in use (code 3 shows as 2)
4:3      constellation of the last body started (0 until the first body after a main reset)
7:5      miss count, saturating at 7
15:8     bodies finished since the main reset, modulo 256
28:16    largest frame-buffer occupancy since the main reset
31:29    zero
=======  =====================================================================================

Resets at the ports
-------------------

==================================  ===============================================================
event                               seen at the ports
==================================  ===============================================================
``rst_n`` low                       ``sym_in_ready`` and ``eq_out_valid`` 0 at once; ring unaffected
``rst_n`` rises                     ``sym_in_ready`` rises once the held configuration has crossed
                                    (at most 10 ``ring_clk`` cycles, never before the third ``clk``
                                    edge); a symbol offered in its first cycle is taken. The reload
                                    needs ``ring_clk`` running and ``ring_rst_n`` high, and
                                    ``sym_in_ready`` stays 0 until it arrives
``ring_rst_n`` low                  ``ring_sdo`` 0; ``clk`` domain and configuration in use unaffected
``ring_rst_n`` rises                ring inputs on the first two ``ring_clk`` edges are ignored;
                                    the third edge takes its shift or update
both low                            held configuration set to ``0x0301CF2E`` at a ``ring_clk`` edge
==================================  ===============================================================

After a main reset the main side takes the held configuration again without
any ring access, so the configuration in use survives a main reset. Until
the reload arrives, ``cfg_pending`` holds the default word.

While ``rst_n`` is low, and until the first snapshot after its release has
crossed, readback and status are free. They may show the state before the
reset, tracking included.

A ring reset alone keeps the configuration in use. An update before the
first accepted shift sends nothing, so the read that follows the ring reset
keeps it too. Readback and status read 0 until a snapshot has crossed, and
in a read whose update edge is among the first 9 ``ring_clk`` edges after
``ring_rst_n`` rises they may also show a snapshot taken before the ring
reset ended.

Where requests meet
-------------------

=================================================  ==============================================================
requests                                           outcome
=================================================  ==============================================================
input write, body read, correlator read on one     write first, then body, then correlator; the loser repeats
frame-buffer bank in one cycle                     next cycle. A reader never asks for a symbol not yet written
two reads of one word                              each gets the stored word; order free
CORR reading one estimate set, writing the other   never the same bank; CONV and SEED read only after CORR
CONV writing a replica bank, BODY reading          always different banks; they swap at body start
``ring_update`` and ``ring_shift`` on one edge     the shift alone
two ``ring_update`` before the first is sent       the newest shadow is sent; the older one is never sent
``ring_update`` while ``rst_n`` is low             held and sent once the main side leaves reset
``ring_rst_n`` falling soon after ``ring_update``  if it falls before the word has reached ``cfg_pending`` (up to
                                                   4 ``ring_clk`` and 6 ``clk`` cycles after the update edge), the
                                                   update may be lost or applied only at the next main reset;
                                                   write the word again after the ring reset
configuration arriving in the cycle a header       applies to that frame or from the next header start; which
starts                                             one is free
configuration with a new header mode               bodies in progress finish; acquisition in the new mode
                                                   starts at that header start
configuration arriving in acquisition              a word that differs from ``cfg_pending`` in any bit applies at
                                                   once and restarts the search at the write pointer; an equal
                                                   word (such as the one that every read sends back) changes
                                                   nothing, and the search and its trial go on
sync check in the cycle in which a new word is     the check uses the previous ``max_miss``; the new one applies
loaded                                             from the next check
non-zero ``max_miss`` written in lock hold         no re-acquisition at the write; the next miss re-acquires if
                                                   the count then reaches the new value
``eq_out_ready`` low during a body                 the body pauses between slots; no symbol is lost
=================================================  ==============================================================
