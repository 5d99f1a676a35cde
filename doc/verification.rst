Verification
============

The design is checked at three levels: a bit-accurate reference model of
the specification, unit benches run on each unit during design (outside
the repository), and the self-checking top-level testbench (``tb/tde_tb.sv``),
which was written from the specification and the interface page without
reading the RTL. The testbench is the one that the sign-off command runs on
the RTL and the netlists.

Reference model
---------------

``model/tde_model.py`` implements the specification at symbol level with
exact integer arithmetic: PN generators, transmitter, channel, frame sync,
correlation with averaging, threshold, replica, body samples, seeding, the
equalizer with its delayed LMS and the slicer. ``model/check_model.py``
runs 43 channel, sync, configuration and testbench scenarios and fails on
any wrong decision where none is expected. ``model/gen_cases.py`` writes
the three bit-exact cases in ``tests/cases`` and ``--check`` compares them
with the committed files.

Writing the model found five faults in the first specification, each with a
failing scenario. The specification now carries the fixes:

* ghost taps from lags whose correlation window runs past the header, fixed
  by the per-lag threshold;
* a pre-echo of 0.5 closing the 16QAM eye at every body start, fixed by
  seeding the precursor FFF taps;
* the next header's chips reaching the FFF after the body, fixed by the
  longer head replica;
* a false lock on the 217-chip prefix of a PN945 header, fixed by
  ``ACQ_MIN``;
* reads before the search base after a lock below lag ``P``, fixed by
  tracking from the next header.

Testbench runs
--------------

==================  ==================================================================
run                 what it shows
==================  ==================================================================
workload            PN945 64QAM, four frames, input offered ahead, three-path channel;
                    prints ``FIGURE cycles_per_symbol``; feedthrough delay and data
linerate            each header mode at 7.56 Msymbol/s: PN420 16QAM with an echo at
                    lag 250, PN595 32QAM, PN945 4QAM with a pre-echo of 0.5 five
                    symbols ahead; ``sym_in_ready`` never falls, occupancy below 5120
backpressure        random ``eq_out_ready``; nothing lost, reordered or changed while
                    held
cfgchange           wrong header mode with no lock, right mode written out of lock,
                    then PN420 16QAM to PN945 64QAM written at body symbol 2000
sync_loss           one symbol dropped; missed frames are not output, the block
                    re-acquires after ``max_miss`` misses; lock hold from release 1.1
main_reset          two main resets in mid-body, configuration kept, two ring writes
                    during reset with the later one in force, first-cycle access
ring_reset          ring reset in mid-traffic, edges one and two ignored, the third
                    taken, readback after the next snapshot
short_echo          PN945 64QAM with echoes of 0.35 at 20 symbols and 0.5+0.5j at
                    90 (feedback lane 5, both tap components against level 7);
                    first body symbols of each frame
far_echo            PN945 4QAM with an echo of 0.25 at 300 symbols, cancelled from
                    the body start through estimate taps 256 and up; frame 2 at 0.35
                    gain is dropped and frame 3 comes out; then PN420 32QAM with no
                    adaptation, where the echo left in both estimate sets must read
                    zero, with loud symbols that saturate the output and points
                    pushed into the 32QAM corners
case_pn420_qam16    bit-exact against the model, random ``eq_out_ready``
case_pn945_qam64    bit-exact against the model
case_pn595_qam32    bit-exact against the model
==================  ==================================================================

Every run checks the power-up configuration ``0x0301CF2E`` over the ring and
ends with a status readback. Outside the case runs the testbench compares
each decision with the transmitted symbol and checks that the decision
follows from the output value. A 32QAM output with both components at level
5 or beyond and one of them saturated is left out of the second check,
because the corner rule compares magnitudes that the 12-bit output no longer
carries.

The shaped 32QAM symbols of ``far_echo`` start at body symbol 512, after the
lags that the frame's own correlation reads. One in 32 points with one
component at level 5 sends that component at level 40, and its output must
be exactly 2047 or -2048. One in four of the others with a level-3 component
sends it at 4.5, which must decide as 3 under the corner rule. The run fails
if it sees no saturated output or no corner.

The channels of ``short_echo`` and ``far_echo`` are scenarios of
``check_model.py`` (testbench group), with no wrong decision in any body.

Release 1.1
-----------

Release 1.1 changes the testbench by a patch (``eco/eco1/tb.patch``) that
make applies to a copy, and keeps the twelve runs. ``sync_loss`` gains lock
hold at the full input rate: eight missed frames in a row with
``max_miss`` 0 (tracking kept, the status count held at 7, the next frame
out whole and the count cleared), two misses at the default ``max_miss`` 3
without re-acquisition, and a held count of 7 that a write of 3 alone does
not end and the next miss does. For each status read the input stops in a
header and the bench waits 6,000 cycles, longer than any correlation in
flight. ``cfgchange`` and ``main_reset`` run in lock hold, so a header-mode
change and a main reset must still leave it. The model has a scenario of
eight faded frames in lock hold.

``make eco-bench-release`` runs the patched testbench on the release 1.0
RTL, where ``sync_loss`` fails (tracking bit 0 and a count of 1 where 1 and
7 are expected, then the watchdog) and the other eleven pass. On the
patched RTL all twelve pass, coverage is 97.8% of lines and 96.1% of
branches, and 28 of 30 mutants and 20 of 20 control mutants are caught
(``runs/eco1.rst``).

Release 2.0 is a new layout of the release 1.1 source, so it is verified
with the release 1.1 testbench and checks, which are locked with it: the
twelve runs on its RTL and on its synthesized and routed netlists in the
sign-off run, the scan shift through its own 12 chains, the four-state run
and equivalence of its routed netlist with the patched RTL
(``runs/compact.rst``). No test changed, and this work looked for no new
weakness of the testbench beyond the gaps below.

Release 3.0 is the same source at 140 MHz, verified with the same locked
testbench and checks on its own netlists and chains (``runs/speed.rst``).
The sign-off command runs the twelve tests at the design file's 7.692 ns,
which makes no difference to a test of cycles, and the power workload at
7.143 ns. The testbench keeps the line rate in cycles (one symbol every
17.2 cycles) at any period, so at 7.143 ns it offers 8.1 Msymbol/s, 7.7%
above the line rate. The workload's activity, and with it release 3.0's
power figure, is therefore a little pessimistic. The testbench was not
changed for that, and no other weakness was found.

Release 3.1 keeps the release 1.1 function and testbench, and changes only
how the tap rings of the FBF and FFF lanes are stored (``changes/lp``). The
model works by symbol, so it did not change. The locked testbench runs on
the release 3.1 RTL and on its synthesized and routed netlists in the
sign-off run, where all twelve pass on each, coverage is 97.8% of lines
and 96.0% of branches, and 28 of 30 mutants and 20 of 20 control mutants
are caught, with the same two survivors as before (``runs/low_power.rst``).
The sky130 synthesis of the same source passes the twelve runs and
equivalence with the RTL (``make lp-checks``). Three weaknesses of the
testbench bear on this change:

* No test reads a tap register. A fault that turns a tap store's ring by a
  place shows only through the decisions, and only while the filter has an
  echo to cancel. The equivalence of the routed netlist with the RTL covers
  the netlist, but the RTL itself is held only by the case runs and by the
  store's own assertion on its pointer.
* The pointer of each store starts at the first place after a reset and is
  never cleared by a configuration load or a frame loss. The seeding unit
  loads every tap before a body reads one, so a stale pointer is harmless,
  but no test starts a body without a seeding pass.
* The workload runs at the line rate in cycles at any period, so the power
  of both releases is measured with 7.7% more symbols than the line rate
  gives at 140 MHz.

Known gaps
----------

These are weaknesses of the testbench and of the tests as they stand, found
while writing them or by reasoning:

* Bit-exact values of ``eq_out_i`` and ``eq_out_q`` are checked only in the
  three case runs. Elsewhere an error in the output value that does not flip
  a decision goes unseen.
* No run targets ``avg_shift`` 0, extreme thresholds or
  step sizes other than 0, 64QAM on PN420, a configuration arriving in the
  exact cycle a header starts, or two ring updates while tracking. Output
  saturation and the corner rule are reached only in ``far_echo``, with
  adaptation off.
* ``main_reset`` and ``sync_loss`` re-acquire from wherever the search
  lands. A peak below lag ``P`` (about one search in fifty) would skip a
  frame by design and fail the run, so a timing change in the controller can
  fail these runs without a fault.
* The occupancy in ``linerate`` is only bounded (945 to 5119); the RTL
  reaches 3,137 there against the specification's estimate of 2,369 for a
  steady PN945 stream.
* Lock hold is not tested with misses pending at a header-mode change, nor
  is a sync check in the same cycle as a configuration load. Re-acquisition
  at the third miss of ``max_miss`` 3 counted from 0 is not run (two misses
  and a held count are). ``cfgchange`` and ``main_reset`` pass on release
  1.0 too, since no frame misses in lock hold there. The last status read
  of ``sync_loss`` relies on the stream ending too soon after frame 20 for
  another search trial.
* ``scan_out`` is not checked by the testbench; the scan shift simulation
  covers the chains.
* The last ten decisions of the last PN595 frame in ``linerate`` are not
  checked: the channel changes there, and the next header's chips that reach
  them through the new pre-echo are outside what the frame's own estimate
  can cancel.
* An echo below about 0.19 of the main path is never seeded at lags above
  the clean range (PN420 above 93, PN945 above 227, every PN595 lag), and is
  left to the adaptation. At 64QAM an echo of 0.15 there gives decision
  errors in every body in the model.
* The acquisition search samples the stream. At the line rate a trial covers
  512 positions while about 990 symbols arrive, so lock took about five
  PN945 frames in a full-design simulation.
* Two mutants of the sign-off draw survive, because no port can show them:

  - ``u_rst_main`` stage 1 stuck at 1 releases the main domain one ``clk``
    edge early. No port shows main-domain state until the configuration
    reload has crossed from the ring, and that crossing is timed by
    ``ring_clk``, for which the interface gives only "about 10 cycles". In
    both releases of ``main_reset`` ``sym_in_ready`` rises on the same edge
    with and without the mutant.
  - ``u_est_bank1`` with its read enable stuck at 1 only adds a
    write-through read to every write. A bank is written only while its set
    is idle and read only while it is active, so a read always reloads the
    macro output before any user takes it.
