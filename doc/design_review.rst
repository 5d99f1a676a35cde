Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was worked against the
plan later. Each row below is a failing case that held for the plan, the fix
that the specification now carries, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument. Whether each of them
passes today is in the README's results table and in ``signoff/pending``.

First review
------------

===  ========  ==============================================================  ==============================================================  ===============================
id   severity  failing case                                                    fix                                                             covered by
===  ========  ==============================================================  ==============================================================  ===============================
R1   high      The cyclic PN header repeats inside 512 lags (PN945 every 511,  The estimate is windowed per header mode (PN420 lags 0 to 254,   model scenarios; bench
               PN420 every 255), so one path shows a ghost near the far end.   PN595 0 to 511, PN945 0 to 510). FBF taps past the usable span   ``linerate`` (PN420 echo near
               The canceller and the FBF seed take it for an echo.             are seeded with zero.                                           its period)
R2   high      The first frame after reset averages with a never-written       ``old`` comes from the active set, ``new`` goes to the idle      four-state run; bench
               bank and the SRAM models start at X, so every later frame       set, and a valid flag per set (cleared by reset, acquisition    ``main_reset``; gate runs from
               stays X.                                                        and a mode change) makes the first frame write ``corr``.         random starts
R3   high      A ring reset or a main reset alone loses or replays the         Toggle request and acknowledge, held register that changes only  bench ``ring_reset`` and
               configuration update, so the block runs on defaults while the   when both agree, ring reset clears only the shift side, and the  ``main_reset`` with readback
               ring reads back programmed values.                              main side asks for a reload after its reset.
R4   high      The 512x64 read path has about 0.05 ns left once the macro's    Each SRAM and its capture register share one leaf buffer, and   placed and routed timing,
               real clock-to-output, scan-flop setup and derates on the        a useful-skew stage on the macro clock is used if placed slack  read paths in the run record
               unshared clock latency are counted.                             is under 0.15 ns.
R5   medium    A mid-frame update from PN420 16QAM to PN945 64QAM slices the   Configuration is copied into a per-frame record at each header   bench ``cfgchange``
               rest of the body wrongly and reads the next header late.        start and applied at that frame's body. A mode change starts
                                                                               acquisition with a clean estimate.
R6   medium    The ring's reset synchronizer drops the first two shifted bits  The ring leaves reset on the second edge after release, earlier  bench ``ring_reset``
               without notice, so the next update loads every field out of     shifts and updates are ignored with ``ring_sdo`` low, and the
               place.                                                          first later shift is taken.
R7   medium    Tracking by frame length never leaves lock, so a one-symbol     Every frame's correlation checks the peak at lag ``P``, and      bench ``sync_loss``
               slip reads every later header one symbol off.                   ``max_miss`` misses return to acquisition.
R8   medium    Seeding reloads taps only, so the first body symbols see the    The decision history and the FFF delay line are cleared at      model scenario; bench
               previous body's decisions (0.35 RMS at a 20-symbol echo).       every body start.                                               ``short_echo``
R9   medium    A per-frame throughput figure reads 21.5 at line rate whatever  The figure is the mean interval between output transfers inside  bench ``workload`` and the
               the design does.                                                a body. Line-rate runs check ``sym_in_ready`` and occupancy.    line-rate runs
R10  high      The channel between ``u_fb_bank4`` and ``u_fb_bank2`` opens     The channel is at least 80 um.                                  global-route overflow map of
               only to the east and needs about 216 wires in 190 tracks.                                                                      the first routed layout
R11  medium    With 64 um2 scan flops and no full adder the cells need about   The first outline is 2,784 x 1,740 um and is recomputed from    utilization in the run record
               1.64 mm2, so a 4.43 mm2 core starts at 65%.                     the synthesized area.
R12  medium    A stock tree from the mid-west pin reaches about 3.3 ns of      A placed trunk of large buffers to the centre of the logic      insertion-delay script on every
               insertion at the slow corner.                                   band, clock gates high in the tree.                             layout with a tree
R13  medium    The gap column was to hold the correlator, the canceller and    The gap is 300 um and holds only the bank multiplexer register,  placement density map of the
               both feedthrough stages at about 98% density.                   the subtraction stage and the feedthrough stages.               first placed layout
===  ========  ==============================================================  ==============================================================  ===============================

Second review
-------------

===  ========  ==============================================================  ==============================================================  ===============================
id   severity  failing case                                                    fix                                                             covered by
===  ========  ==============================================================  ==============================================================  ===============================
S1   high      A header-mode write made out of lock waits for a header start   In acquisition a received configuration applies at once and     bench ``cfgchange`` (correct
               that only a peak can give, so the search runs in the wrong      restarts the search. Only tracked frames wait for a header      mode written out of lock)
               mode for good.                                                  start.
S2   medium    The held configuration has no value after power-up, since       While both resets are asserted the held register takes the      bench ``ring_reset`` (both
               neither reset may touch it, so the first reload can carry       documented defaults on ``ring_clk``. Either reset alone leaves  resets, default readback)
               random fields or the unused header-mode code.                   it as it is. Code 3 behaves as PN945.
S3   high      A change applied at the input's header start reaches the        Each frame carries its own configuration record, used by its    bench ``cfgchange``
               slicer while the previous body (still 730 symbols long at       own CORR, CONV, SEED and BODY. A mode change lets the bodies in
               PN945 line rate) is being equalized.                            progress finish before acquisition.
S4   high      With the peak placed at lag 0, a path five symbols ahead of     The main path is placed at lag ``P`` = 10, and correlation,     model scenario; bench
               the main one folds to lag 506 of the cyclic header, and the     canceller, seeding and body start all use that offset. The      ``linerate`` (PN945 pre-echo)
               canceller subtracts a false echo 6 dB below the signal.         head of the next header is cancelled from the last body
                                                                               symbols too.
S5   medium    A second ring update while the main side is in reset finds      Every update loads the shadow and sets pending. The newest       bench ``main_reset`` (two
               request and acknowledge apart and is lost without notice.       shadow goes out when request and acknowledge next agree.        updates during reset)
S6   medium    With the FFF cursor ten samples late, the last ten body         After the body the FFF takes the next header's first ``C``      model scenario (pre-echo);
               symbols lose their main path if the filter is flushed with      samples unchanged, and is cleared only at the next body start.  bench ``case_pn945_qam64``
               zeros.
===  ========  ==============================================================  ==============================================================  ===============================

Checked without a fault in the first review: the decision loop fits its
slot, both kit wrappers give a two-cycle read, the occupancy stays below
5,120, port windows and pin counts fit, and the shift-mode lockup latch has
margin. The first review did not work the IR drop, since the plan gave no
strap widths. The grid is sized and the drop shown in the power section of
the specification.
