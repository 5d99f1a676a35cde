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
runs 79 self-checks, a floor check and channel, sync, configuration, echo
and testbench scenarios, and fails on any wrong decision where none is expected. ``model/gen_cases.py`` writes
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

The testbench holds thirty-two tests, called parts below. The sign-off
command allows a bench at most twelve runs, so a run names its parts in
order with commas between them (``+test=cfgchange,ring_poll``). Every part
can also run alone under its own name, and ``+test=cases`` runs the three
case parts in turn.

========================  ==================================================================
part                      what it shows
========================  ==================================================================
workload                  PN945 64QAM, four frames, input offered ahead, three-path channel;
                          prints ``FIGURE cycles_per_symbol``; feedthrough delay and data
linerate                  each header mode at 7.56 Msymbol/s: PN420 16QAM with an echo of
                          0.4+0.2j at lag 250, PN595 32QAM, PN945 4QAM with a pre-echo of
                          0.5 five symbols ahead; ``sym_in_ready`` never falls, occupancy
                          below 5120
backpressure              random ``eq_out_ready``; nothing lost, reordered or changed while
                          held
cfgchange                 wrong header mode with no lock, right mode written out of lock,
                          then PN420 16QAM to PN945 64QAM written at body symbol 2000
sync_loss                 one symbol dropped; missed frames are not output, the block
                          re-acquires after ``max_miss`` misses; lock hold with ``max_miss`` 0
main_reset                two main resets in mid-body, configuration kept, two ring writes
                          during reset with the later one in force, first-cycle access
ring_reset                ring reset in mid-traffic, edges one and two ignored, the third
                          taken, readback after the next snapshot
short_echo                PN945 64QAM with echoes of 0.35 at 20 symbols and 0.5+0.5j at
                          90 (feedback lane 5, both tap components against level 7);
                          first body symbols of each frame
far_echo                  PN945 4QAM with an echo of 0.25 at 300 symbols, cancelled from
                          the body start through estimate taps 256 and up; frame 2 at 0.35
                          gain is dropped and frame 3 comes out; then PN420 32QAM with no
                          adaptation, where the echo left in both estimate sets must read
                          zero, with loud symbols that saturate the output and points
                          pushed into the 32QAM corners
std_headers               a power cycle in each header mode with its 16QAM word written
                          during the main reset, then three frames at the full input rate
                          on one path; lock from the first frame, the first body whole and
                          the second up to symbol 1000
header_power              PN595 4QAM and 16QAM, PN420 4QAM, PN945 4QAM and 64QAM in turn
                          at the full input rate, with an echo of 0.35+0.25j at 20 symbols;
                          lock in each new mode, every body out with right decisions
floor                     PN420 64QAM (``0x0301CF2C`` written during the main reset) from
                          the first frame at the full input rate on one path; three bodies
                          with no wrong decision, the first on an estimate without averaging
floor_echo                as ``floor`` with an echo of -0.485+0.108j at lag 228, whose body
                          data reach the windows of the near lags; no wrong decision from
                          the first body
settle_pn595              PN595 64QAM (``0x0301CF2D`` written during the main reset), five
                          frames at the full input rate, an echo of 0.202 at lag 174;
                          every body whole, no wrong decision from the third body on
settle_pn420              the same with PN420 (``0x0301CF2C``) and an echo of 0.255j at lag
                          225
floor_two_echoes          PN420 64QAM (``0x0301CF2C``), 93 body symbols ahead of the first
                          header with data of its own seed, five frames, echoes of
                          -0.026-0.446j and 0.330+0.311j at lags 14 and 85; no wrong
                          decision from the third body on
near_pn595                PN595 64QAM (``0x0301CF2D``), five frames, an echo of 0.155j at
                          lag 47; no wrong decision from the first body
near_pn420                the same with PN420 (``0x0301CF2C``) and an echo of 0.132 at lag
                          81
depth_schedule            PN420 64QAM at ``avg_shift`` 3, eight frames, an echo of -0.20 at
                          lag 230, below the threshold of the second frame (one frame
                          averaged, depth 0, with the main path's header bound) and above
                          that of depth 1; body 2 must have wrong decisions, bodies 3 to 8
                          none, and body 1 is only counted
ring_poll                 PN945 64QAM at the line rate under status reads back to back from
                          the first symbol, each sending the word in use again; lock seen
                          by a read and bodies out; PN420 sent by the reads in a body, then
                          PN945 sent again in acquisition must be taken and find frame 2
ring_reset_read           ring reset in a PN945 body, then a read whose update comes before
                          any shift; it must send no word, so the readback of a later read
                          is the word in use and the next frame comes out
case_pn420_qam16          bit-exact against the model, random ``eq_out_ready``
case_pn945_qam64          bit-exact against the model
case_pn595_qam32          bit-exact against the model
case_pn420_qam4_loud      bit-exact against the model; a loud input
                          whose main tap saturates, so the first average saturates too
case_pn420_qam64_bound    bit-exact against the model with ``est_threshold`` 0, so that the
                          floor bound alone decides which small taps are used
case_pn945_qam64_learn    bit-exact against the model with an echo left to the FBF's
                          adaptation (``est_threshold`` 640)
case_pn945_qam64_bound    bit-exact against the model at PN945 with ``est_threshold`` 0,
                          where the body weights of small body counts decide which small
                          taps are used
case_pn420_qam64_quiet    bit-exact against the model on a quiet input with
                          ``est_threshold`` 0 and an echo at its depth-0 threshold to the
                          unit, so the rounding of a weak slot's norm decides its seeding
case_pn595_qam64_near_a   bit-exact against the model, PN595 64QAM at the default
                          configuration, one frame after 127 body symbols, an echo of -0.22
                          at delay 100 that the first body must use
case_pn595_qam64_near_b   the same after 82 symbols, an echo of 0.21 at delay 40
case_pn595_qam64_near_c   the same after 234 symbols, a pre-echo of 0.22 at delay -10
========================  ==================================================================

The testbench builds each header from the recurrence and first bits of the
DTMB standard and, at the start of each part, compares its first 64 bits
with the standard's check values given in the specification (Header modes),
so every part fails on a wrong sequence. Each header is sent at the chip
amplitude of its own frame's header mode and constellation.

Every part checks the power-up configuration ``0x0301CF2E`` over the ring
and ends with a status readback. Outside the case parts the testbench
compares each decision with the transmitted symbol and checks that the
decision follows from the output value. A 32QAM output with both components at level
5 or beyond and one of them saturated is left out of the second check,
because the corner rule compares magnitudes that the 12-bit output no longer
carries.

The shaped 32QAM symbols of ``far_echo`` start at body symbol 512, after the
lags that the frame's own correlation reads. One in 32 points with one
component at level 5 sends that component at level 40, and its output must
be exactly 2047 or -2048. One in four of the others with a level-3 component
sends it at 4.5, which must decide as 3 under the corner rule. The part
fails if it sees no saturated output or no corner.

The channels of ``short_echo`` and ``far_echo`` are scenarios of
``check_model.py`` (testbench group), with no wrong decision in any body.
The echo of ``linerate`` (0.4+0.2j at lag 250) lies where the PN420
threshold is 960 at depth 0 and 480 at depth 3, against a tap of about
2,450. The reference model run on this channel, on the channel of
``header_power`` in each of its five pairs and on the single PN420 64QAM
path of ``floor`` gives no wrong decision from the first body out and no tap
away from a true path. The model's testbench group does not hold the
``linerate`` channel. The channels of ``floor_echo``, ``settle_pn595`` and
``settle_pn420`` are scenarios of its echo group.

On the source before the header floor correction, ``floor_echo`` gave 5
wrong decisions in its first body, and ``settle_pn595`` and ``settle_pn420``
about 2,300 and 2,700 in each judged body. With the floor bound, no body of
the two settle parts has a wrong decision, the unjudged ones included.

On the source before the floor bound (thresholds by lag range and depth),
``floor_two_echoes`` gave 1,914 wrong decisions in its third body, from a
floor tap at lag 222 (593 against the depth-2 threshold of 576), and
``near_pn595`` and ``near_pn420`` gave 596 and 979, and 82 and 96, in their
first two bodies. Its data seed is one of two found in about 45,000 that
put a floor tap over the former thresholds in that channel, and the
testbench's default data do not. The channels of the near parts and the
channel of ``floor_two_echoes`` (with the model's data) are scenarios of the
model's echo group. ``depth_schedule`` with a frame count one ahead, put
into a copy of the RTL, leaves its second body right and fails.

On the source of releases 3.4 and 2.3 (71e3f6b), the three parts
``case_pn595_qam64_near_a`` to ``_c`` each fail on all 3,780 outputs; the
model of that source loses 2,496, 2,266 and 2,364 decisions of their one
body (``runs/near_echo.rst``).

Runs and parts
~~~~~~~~~~~~~~

The design files list twelve runs:

=====================================================================  =========  =========
run (``+test=``)                                                       simulated  processor
=====================================================================  =========  =========
``workload``                                                           2.32 ms    1.5 s
``linerate,case_pn945_qam64_learn``                                    9.59 ms    5.1 s
``backpressure,settle_pn420,case_pn595_qam64_near_c``                  8.08 ms    4.3 s
``cfgchange,ring_poll,near_pn420``                                     6.65 ms    4.0 s
``sync_loss,floor_two_echoes``                                         6.63 ms    3.9 s
``main_reset,ring_reset,ring_reset_read,case_pn945_qam64_bound``       10.88 ms   5.8 s
``short_echo,far_echo,case_pn420_qam64_bound,case_pn420_qam64_quiet``  14.51 ms   8.1 s
``std_headers,floor,floor_echo,case_pn595_qam64_near_b``               8.38 ms    5.0 s
``header_power,near_pn595,case_pn595_qam64_near_a``                    7.66 ms    4.7 s
``case_pn420_qam16,case_pn420_qam4_loud``                              10.07 ms   4.9 s
``case_pn945_qam64,depth_schedule``                                    7.71 ms    4.5 s
``case_pn595_qam32,settle_pn595``                                      6.46 ms    3.6 s
all twelve                                                             98.9 ms    55.5 s
=====================================================================  =========  =========

The times are those of release 2.4's bench in its release run of ``make
signoff`` at 17e1d06, with the reference's whole run beside it. Release
3.5's source took 133 s for the same runs in its own release run.

Each part after the first in a run starts from a full power-up. Both
resets fall together and the testbench's source, scoreboard, ring and
polling state return to their start values, the two random generators
included, so the part sends the same symbols as it does alone. Each part
has its own watchdog, which stops only that part, so the parts after one
that hangs still run. Every error line names its part, each part ends with
a line of its bodies and errors, and a failing run names its failed parts
in its last line.

The three case parts would take 12.4 ms as one run, almost three times
``linerate``, and the netlist runs and mutants would then wait on that one
run. They keep a run each, and two other groups are made instead:
``main_reset`` with the two ring-reset parts, and ``short_echo`` with
``far_echo``.

No part was shortened, because each one ends at the status read after the
last body that it checks and sends no frame beyond the ones that its checks
need. Grouping the parts saves no time either, so the twelve runs take as
long as the seventeen did. That is above the 40 s that the sign-off command
aims at, and the table above gives 77 s. The parts ``case_pn420_qam16``,
``case_pn945_qam64`` and ``case_pn595_qam32`` take 12.4 ms of the
simulated time. With ``eq_out_ready`` held high they would
take 4.9 ms, so most of their time goes to the stalls of the random
``eq_out_ready``.

The release runs above ran coverage, mutants and the netlist runs on this
grouping. Runs that hold one part behave as before to the cycle. Each later
part gives the same bodies and status words as its own run did, with the
ring clock at another phase to ``clk``, which moves its events by less
than a ``clk`` cycle.

Source and netlists
-------------------

The tree holds the source of release 2.2, and release 3.3 adds the change
set ``changes/lp``, which holds the tap rings of the FBF and FFF lanes in
place. The testbench runs on both sources and on their synthesized and
routed netlists in the sign-off runs, and the sky130 reference of each
source passes the twelve runs and equivalence with its RTL (``make
compact-checks``, ``make lp-checks``). The testbench keeps the line rate in
cycles (one symbol every 17.2 cycles) at any period, so at the 7.143 ns of
release 3.3 it offers 8.1 Msymbol/s, 7.7% above the line rate, and that
release's power figure is a little pessimistic.

Known gaps
----------

These are weaknesses of the testbench and of the tests as they stand, found
while writing them or by reasoning:

* Bit-exact values of ``eq_out_i`` and ``eq_out_q`` are checked only in the
  three case runs. Elsewhere an error in the output value that does not flip
  a decision goes unseen.
* No run targets ``avg_shift`` 0 or a change of ``avg_shift`` in tracking
  (the model has the latter), extreme thresholds or step sizes other than
  0, a configuration arriving in the exact cycle a header starts, or two
  ring updates in tracking before the first has been sent. Output
  saturation is reached only in ``far_echo``, with adaptation off, and the
  corner rule there and in ``case_pn595_qam32``.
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
  and a held count are). ``cfgchange`` and ``main_reset`` would pass without
  lock hold too, since no frame misses in lock hold there. The last status read
  of ``sync_loss`` relies on the stream ending too soon after frame 20 for
  another search trial.
* ``scan_out`` is not checked by the testbench; the scan shift simulation
  covers the chains.
* The last ten decisions of the last PN595 frame in ``linerate`` are not
  checked: the channel changes there, and the next header's chips that reach
  them through the new pre-echo are outside what the frame's own estimate
  can cancel.
* An echo below its threshold at every depth is never seeded and is left
  to the adaptation, which at 64QAM cannot learn one of about 0.1 or more
  (specification, Coverage). No run has such an echo, and no run has an
  echo that stays below its depth-0 bound only, apart from
  ``depth_schedule``.
* The settle parts take a body that matches no sent frame by its first
  1,024 decisions as the next frame, so the alignment of an unjudged body
  with many wrong decisions is assumed, not shown. Judged bodies are
  compared symbol by symbol.
* The acquisition search samples the stream. At the line rate a trial covers
  512 positions while about 990 symbols arrive, so lock took about five
  PN945 frames in a full-design simulation.
* A part after the first in its run starts with the memories and the
  registers without reset as the part before left them. The netlist runs
  from random and all-ones starts therefore give such a start only to the
  first part of each run.
* No test reads a tap register. A fault that turns a tap store's ring by a
  place shows only through the decisions, and only while the filter has an
  echo to cancel. The equivalence of the routed netlist with the RTL covers
  the netlist, but the RTL itself is held only by the case runs and by the
  store's own assertion on its pointer.
* The pointer of each store starts at the first place after a reset and is
  never cleared by a configuration load or a frame loss. The seeding unit
  loads every tap before a body reads one, so a stale pointer is harmless,
  but no test starts a body without a seeding pass.
* ``ring_poll`` shows that a changed word in acquisition is taken (readback
  and status mode) and that frame 2 comes out, which a restart at the
  stopped input gives at lag 412. A search that took the word without
  restarting could still find frame 2 in a later trial, so the restart is
  not shown at the ports. Only header-mode changes arrive in acquisition,
  and a word that differs in another field or in the reserved bits alone
  is not run (the model has both).
* The seeding divides by the estimate, so a uniform error of the estimate
  scale shows only through ``ACQ_MIN``, ``SYNC_MIN``, the thresholds and
  the replica's amplitude. With one path the replica reaches only the ten
  samples after the body, so ``std_headers`` and ``floor`` do not hold the
  replica's amplitude.
* A weight of the floor bound one step too low shows in ``floor``,
  ``floor_echo``, ``floor_two_echoes`` or the settle parts only in a frame
  whose floor passes the lower bound, and one too high only where an echo
  then drops below it. The weight tables are held to the model bit for bit
  by the three case parts only at the buckets that their channels reach.
* ``std_headers`` keeps only the first body of each mode whole and checks
  the second up to symbol 1000, to stay shorter than ``linerate``.
* ``std_headers``, ``header_power`` and ``floor`` rely on the first search
  trial after a reset or a mode change finding the first header. The
  specification leaves the time to acquire free, so a change of the
  search's timing can fail them without a fault.
* ``header_power`` stops the input at each header whose frame takes a new
  word until the word has arrived, so no word reaches a frame at the full
  input rate without that pause.
* Four mutants of the sign-off's main draw survive on both grades (26 of
  30 caught, against the bar of 26), and one of its control draw on release
  3.5 and two on release 2.4 (19 and 18 of 20, against 14). No better test
  was written for them, because none changes what the interface lets a port
  show:

  - ``u_corr.est_rd_req`` stuck at 1 at the floor bound's read input runs
    its read pipeline in every cycle without a job. Each reader takes the
    bound six cycles after its own read, so no output changes. The mutation
    check's own proof did not decide it.
  - ``u_rst_main`` stage 1 stuck at 1 releases the main domain one ``clk``
    edge early. No port shows main-domain state until the configuration
    reload has crossed from the ring, and that crossing is timed by
    ``ring_clk``, for which the interface gives only a bound of 10 cycles.
  - ``u_ring.status_copy`` without its reset keeps the last status through a
    ring reset alone. The interface leaves readback and status free around
    a ring reset, so no port may show it.
  - ``u_est_bank1``'s write enable stuck at 0 in the logic of its read data
    changes only what the wrapper returns while the bank is written. A bank
    is written only while its set is idle and read only while it is active,
    so no user takes that data.
  - ``u_corr.s6_valid`` stuck at 1 in the peak update (control draw, both
    grades) changes no output.
    The result pipeline loads on every ``clk`` edge, and a slot that holds
    no lag enters it as zero (the lane sums are masked by ``final_lane``),
    so stage 6 carries a magnitude of 0 whenever ``s6_valid`` is low. The
    strict compare then keeps ``peak`` and ``peak_lag`` as they are. Only a
    main reset shorter than six edges could leave old data in the stages,
    and the controller reads the peak only after the next ``accept`` has
    cleared it. A copy of the RTL with two checks added (the mutant's peak
    update would differ, and an empty stage 6 holds a nonzero magnitude)
    ran all twelve runs on the release 2.1 source, with about 6.6 million
    empty stage-6 cycles, and neither check fired. The mutation check's own
    proof did not decide it.

  The other survivor of release 2.4's control draw inverts the write enable
  of bit 2 of estimate set 0's frame count (``set_averaged``). That bit then takes the next count in every
  cycle in which set 0 is not being written, so it toggles while set 0 is
  active, and a later swap reads either value. At ``avg_shift`` 2 the depth
  is 3 from the fourth frame on either way. At 3 or more the depth can step
  up early on some timings, which a port shows as an echo seeded a frame or
  two early. ``depth_schedule`` was written for it and catches a count that
  runs ahead and stays ahead, but in the testbench's timing the toggling bit
  read the right value at each swap, so the mutant survives and is listed.
