Kailash-TDE specification
=========================

Kailash-TDE is the time-domain decision-feedback equalizer of the DTMB
single-carrier demodulator. It takes timing-recovered symbols from the
synchronizer, finds the PN header of each frame, estimates the channel from
it, cancels the header's tail from the first body symbols and equalizes the
body with an adaptive feedforward filter (FFF) and feedback filter (FBF).
Equalized symbols and hard decisions leave to the demapper.

One RTL tree serves two kits. The IHP SG13G2 build tapes out and is closed at
130 MHz. The sky130 build is a reference netlist at 100 MHz that is only
synthesized. Kit cells appear only in the wrappers under ``rtl/ihp`` and
``rtl/sky130``.

Ports, ring registers and the outcome of colliding requests are given in the
interface specification (doc/interface.rst). This document gives the
function, the schedule, the sizes and the floorplan.

Numbers and conventions
-----------------------

We use these constants throughout. Every shift written ``>>>`` is arithmetic
(floor), and ``sat_N`` clamps to the N-bit two's-complement range.

=============================  =======  ==============================================
name                           value    meaning
=============================  =======  ==============================================
``D``                          64       body level unit at the input and output
``A``                          64-415   PN chip amplitude on I and Q, by header mode and constellation
``P``                          10       lag at which the main path is placed
``C``                          10       FFF cursor tap (future samples in the FFF)
``NB``                         3780     body symbols per frame
``FB_TAPS``                    240      feedback span, 96 to 320, a multiple of 16
``SYNC_MIN``                   2048     least peak (L1 norm) of a tracked header
``ACQ_MIN``                    3072     least peak (L1 norm) that acquisition accepts
``FB_DEPTH``                   5120     frame-buffer symbols
=============================  =======  ==============================================

A body symbol has I and Q levels that are odd multiples of ``D``:
4QAM uses +-1, 16QAM +-1 and +-3, 64QAM +-1 to +-7, and 32QAM is the cross
constellation of levels +-1, +-3 and +-5 without the four corners where both
magnitudes are 5. The synchronizer's gain control sets this scale for every
constellation.

A PN chip ``c`` is +1 for a sequence bit of 0 and -1 for a bit of 1, and is
sent as ``A*c*(1+j)``. The DTMB standard (GB 20600-2006, frame header) sends
the header of PN420 and PN945 at twice the body's mean power and that of
PN595 at the body's. The gain control scales header and body alike, so with
the body at the levels above (mean power 2, 10, 20 and 42 ``D^2`` for 4, 16,
32 and 64QAM) the chip amplitude is ``A = round(sqrt(R*P/2)*D)``:

=================  ======  =======  =======  =======
header mode        4QAM    16QAM    32QAM    64QAM
=================  ======  =======  =======  =======
PN420, PN945       91      202      286      415
PN595              64      143      202      293
=================  ======  =======  =======  =======

Each frame uses the ``A`` of its own header mode and constellation.

The channel estimate, FFF taps and FBF taps are complex with 16-bit I and Q,
where 4096 stands for 1.0. Equalizer samples ``u`` and outputs ``y`` are
14-bit I and Q in input units.

Header modes
------------

Each header mode uses the m-sequence ``a`` of the DTMB standard (GB
20600-2006, frame header). Header bit ``i`` is ``a[i]``. The first ``N``
bits are given below, and every later bit is
``a[n] = a[n-t1] xor a[n-t2] xor ...`` over the terms ``x^t`` (t >= 1) of the
polynomial.

=========  =====  =====================  ===================  =======  ====  ========  ===========  ===  =====
mode code  name   polynomial             a[0] to a[N-1]       period   Lh    L (corr)  ref offset   W    frame
=========  =====  =====================  ===================  =======  ====  ========  ===========  ===  =====
0          PN420  1+x+x^5+x^6+x^8        1 0 1 1 0 0 0 0      255      420   255       82           255  4200
1          PN595  1+x^3+x^10             0 0 0 0 0 0 0 0 0 1  1023     595   511       0            512  4375
2          PN945  1+x^2+x^7+x^8+x^9      1 1 1 1 1 0 1 1 1    511      945   511       217          511  4725
=========  =====  =====================  ===================  =======  ====  ========  ===========  ===  =====

Code 3 behaves exactly as code 2. Header chip ``i`` (0 to Lh-1) is
``chip(a[i])``. Since ``a`` repeats with its period, the PN420 and PN945
headers hold one whole period from their reference offset on, with a cyclic
prefix and postfix. PN595 is the first 595 bits of a 1023-bit period. As
hex with ``a[0]`` first, the first 64 header bits are B0A5E9FEA1CF0D9A
(PN420), 004934D7CC7C8EFC (PN595) and FB946DFF3259AD7E (PN945). The local
correlation sequence is ``c[n] = chip(a[offset + n])`` for n = 0 to L-1.
Every frame's header has the same phase, and the standard's headers of
varying phase are not taken.

The reference point of a frame is ``pr = hs + offset``, where ``hs`` is the
frame-buffer address of the first header symbol. Lag ``k`` of the estimate
stands for a path delay of ``k - P`` symbols, so a path up to ``P`` symbols
ahead of the strongest one still lies inside the estimate window and is not
folded to the far end by the cyclic header.

Frame buffer
------------

The frame buffer is a circular store of 5120 symbols in five 512x64
single-port banks. Symbol address ``s`` (0 to 5119) lives in word ``s>>1``,
bank ``(s>>1) >> 9``, row ``(s>>1) & 511``. An even symbol takes bits 23:0
(I in 11:0, Q in 23:12), an odd symbol bits 47:24, and bits 63:48 are written
zero. Accepted symbols are packed in pairs, so the write pointer ``wp``
advances by two at each word write, and a symbol is readable once its word
is written.

Every unit that still needs stored symbols holds a pointer to the oldest
one. The tail is the oldest of them, or ``wp`` when none is held, and the
occupancy is ``(wp - tail) mod 5120`` plus the symbol waiting for its pair.
``sym_in_ready`` is 0 when the occupancy is 5116 or more.

Three requesters share the banks: the input write, the body reader and the
correlator. Each bank takes one access a cycle, granted in that order of
priority, and a request that loses is repeated in the next cycle. Read data
reaches its requester three cycles after the grant (two in the memory
wrapper and one in the bank multiplexer's register).

Channel estimation
------------------

For a frame with reference point ``pr`` the correlator forms, for every lag
``k`` from 0 to 511,

``corr[k] = sum_{n=0}^{L-1} c[n] * r[pr - P + k + n]``

over I and Q separately with 22-bit accumulators. It runs 16 lags at a time
(one accumulator lane each), so a frame takes 32 passes of L+15 cycles for
PN595 and PN945 and 16 passes for PN420. The raw estimate rotates the
(1+j) chip phase out and divides by 2LA, so that 4096 stands for a path
gain of 1.0 in every header mode and constellation:

``h_I = sat_16(((corr_I + corr_Q) * G) >>> 16)``, ``h_Q = sat_16(((corr_Q - corr_I) * G) >>> 16)``

with ``G = round(2^28 / (2LA))`` for the frame's header mode and
constellation:

=============  ======  =======  =======  =======
header mode    4QAM    16QAM    32QAM    64QAM
=============  ======  =======  =======  =======
PN420          5784    2606     1840     1268
PN595          4104    1837     1300     896
PN945          2886    1300     918      633
=============  ======  =======  =======  =======

The rounding of ``G`` leaves a gain error below 1/2000. Lags ``k >= W`` are set to zero: this is the window of each
header mode (PN420 0 to 254, PN595 0 to 511, PN945 0 to 510), which keeps
the repeat of the cyclic header out of the estimate.

The estimate is kept in two sets of 512 taps, A (banks 0 and 1) and B
(banks 2 and 3), tap ``k`` in bank ``k >> 8`` of its set, row ``k & 255``,
I in bits 15:0 and Q in bits 31:16. One set is active. The averaging reads
``old`` from the active set and writes the idle set:

``new = old + ((h' - old) >>> avg_shift)`` when the active set is valid, else ``new = h``.

Here ``h'`` is ``h`` less the header floor, below. After the last tap the
idle set becomes active and valid. Both valid flags are cleared by the main
reset, by every entry into acquisition, and so by a header-mode change.

The peak of a correlation is the largest ``|h_I| + |h_Q|`` of the raw
estimate ``h`` over the window, at the lowest lag that has it. Users of the
estimate read it through a threshold: a tap whose ``|h_I| + |h_Q|`` is below
the threshold of its lag reads as zero. We write ``hq`` for the thresholded
estimate. A set written without averaging still holds the header term, and
its read takes the strongest slot's part of it out of each tap first
("Header floor").

Header floor
~~~~~~~~~~~~

Away from the paths, a lag's window holds two other terms. The header
correlates partly with the reference at every path offset where the window
runs past the header's ends, and the window reads body data through every
path whose delay takes it past those ends. The first term is fixed for a
given channel, so averaging keeps it. The second changes with the data and
averaging lowers it. Up to lag ``Lh - offset - L + P`` (93 for PN420 and 227
for PN945) the main path's window lies inside the header, but a path at
delay ``d`` reads the previous body in the windows of lags below
``d + P - offset``, so a strong far echo reaches the near lags as well.

When the active set is valid, CORR removes the header term before the
averaging, using the four strongest taps of the active set:

``D(k) = sum_s ((t_s * P(k - k_s)) >>> S)``, for I and Q, with ``S`` = 8 for PN420 and 9 otherwise

``h' = sat_16(h - D)`` for ``k < W``, and ``h' = h`` beyond the window.

``P(m)`` is the correlation of the reference with the header when the header
is offset by ``m`` lags, counted only where the window overlaps the header:

``P(m) = sum c[n] * a[offset + m + n]`` over the ``n`` from 0 to L-1 with ``0 <= offset + m + n < Lh``, and ``P(0) = 0``

with chips ``c`` of the reference and ``a`` of the header, both +1 or -1. A
path of estimate ``t`` at lag ``k_s`` adds about ``t * P(m) / L`` at lag
``k_s + m``, and ``2^S`` stands for ``L``. Within the window ``P`` lies within
+-17 (PN420), +-42 (PN595) and +-27 (PN945). The table is generated from the
reference model (``model/gen_partial_table.py``).

Each set keeps four slots ``(k_s, t_s)`` of its strongest taps. A job that
writes a set first clears that set's slots to zero. Each tap it writes, in
lag order, then replaces the slot with the smallest ``|t_I| + |t_Q|`` (the
lowest slot on a tie) if the same norm of the value it writes is larger.
The slots count as the set's when it becomes active.

A set written without averaging (the first after acquisition) still holds
the header term. The first average over it takes ``D`` out of the old value
as well:

``new = sat_16(old + ((h - old) >>> avg_shift) - D)`` when the active set was written without averaging,

so that from the second frame on the estimate holds no header term, and
what remains of the floor is body data.

The first body after acquisition reads such a set. The read takes the
header term of the set's strongest slot (the largest ``|t_I| + |t_Q|``, the
lowest slot on a tie) out of each tap before the threshold:

``h_r = sat_16(h - ((t_s * P(k - k_s)) >>> S))``, for I and Q, for ``k < W``, and ``h_r = h`` beyond the window,

and CONV and SEED use ``h_r`` in place of ``h``. The header terms of the
other slots stay in the tap, and their bounds in its threshold. The stored
set keeps ``h``.

Threshold
~~~~~~~~~

The threshold of lag ``k`` is ``est_threshold + F(k)``. ``est_threshold``
is the allowance for noise, and ``F`` bounds what the header and the body
data can leave at ``k`` through the four slots of the active set.

Through a slot at lag ``k_s`` the window of lag ``k`` reads ``nb`` body
symbols, with ``m = k - k_s``:

``nb(m) = min(max(-m - offset, 0) + max(m - (Lh - offset - L), 0), L)``

Their sum has a spread of ``|t_s| * sqrt(nb) * sigma`` per component. The
spread of one symbol is ``sigma = sqrt(E|x|^2 / 2A^2) / (sqrt(2) L)``,
taken at the largest value over the four constellations. Averaging lowers
it by ``rho``, the largest spread that the first frame and the later ones
leave over every ``avg_shift`` at the set's depth: 1, 0.791, 0.644 and
0.587 for depths 0 to 3. Each set records the avg_shift of the job that
wrote it and n, the frames averaged into it: 0 when it was written without
averaging, the active set's n plus one (at most 15) when the job's
avg_shift equals the active set's, and 1 when it differs. Its depth is 0
when avg_shift is 0, else min(n >> max(avg_shift - 2, 0), 3). At depth 0
the estimate still holds the header term ``t_s * P(m) / L`` as well.

Counts below 16 have a bucket each, and above that eight counts share one
(bucket ``(nb >> 3) + 14``, at most 77). Each bucket has two weights in
1/256, taken at its largest count:

* the body weight by depth, ``ceil(256 * 1.03 * 6 * rho * sigma * sqrt(nb))``,
  six spreads, where 1.03 covers the modulus estimate below,
* the header weight, ``ceil(256 * max|P(m)| / L)`` over the ``m`` of the
  bucket inside the window (``|m| < W``, ``m`` not 0).

With ``n_s = |t_I| + |t_Q|`` and the modulus estimate
``mod_s = max(|t_I|, |t_Q|) + (min >> 2) + (min >> 3)``, both rounded up to
six significant bits (``R``), each slot gives at every lag but its own:

* a body bound ``b_s = (R(mod_s) * body weight) >> 8``,
* at depth 0, a header bound ``h_s = (R(n_s) * header weight) >> 8``. The
  strongest slot (the largest ``n_s``, the lowest on a tie) takes
  ``(R(n_s) * |P(m)|) >> S`` from the partial table instead, for ``|m| < W``,
  and nothing in a set written without averaging, whose read has taken that
  term out of the tap.

``F`` is the sum of the ``h_s`` plus the body bounds combined as a root of a
sum of squares: the largest ``b_s`` plus ``(o >> 2) + (o >> 3)``, where
``o`` is the sum of the other three. The weights are generated from the
reference model (``model/gen_partial_table.py``).

The body term of a window is a sum of bounded symbols, whose tail is no
heavier than a Gaussian's of the same spread. Six spreads of one component
are only about 4.4 spreads of ``|h_I| + |h_Q|`` where the term lies on the
diagonal, and ``F`` leaves out what the header correction leaves at depths
1 to 3 and the terms of paths outside the slots. ``est_threshold`` covers
those as well, and the bound is not a proof on its own. The margins that
the whole threshold leaves in the model's floor check are given under
"Coverage".

Coverage
~~~~~~~~

With a main path and up to two echoes of 0.19 to 0.5 at any lag of the
feedback span, no noise, the default configuration and 64QAM, the model's
echo coverage survey (model notes, "Survey") gives:

* no tap away from a path above its threshold in any frame,
* at PN945, no wrong decision from the first body after acquisition,
* at PN595, no wrong decision from the second body on,
* at PN420, no wrong decision from the third body on, and in all but one of
  the 300 channels from the second.

The first body uses depth-0 bounds, which hold the undecayed body term
and the header bounds of the slots other than the strongest, whose header
term its read takes out of each tap. A far echo of 0.19 to about 0.3
whose lag reads body data through the main path can lose the first body at
PN420 and PN595 (24 and 12 of the 300 channels). A near echo whose window
reads no body data through any strong slot is judged against
``est_threshold`` and the other slots' header bounds alone, so one of 0.13
to 0.22 is seeded from the first body (PN420 0.132 at delay 71, PN595
0.155 at delay 37, and at PN595 an echo of -0.22 at delay 100, one of 0.21 at delay 40 and a pre-echo of
0.22 at delay -10 in each of 1,000 draws of the body data). An echo that stays below its
threshold at every depth is never seeded, and at 64QAM one of about 0.1 or
more then gives wrong decisions in every body.

The floor check (model notes, "Survey") runs 5,000 to 20,000 streams of
each of its channels. Its smallest margin, the threshold over the largest
floor tap, is 1.06 (PN420 16QAM, one path, depth 0, lag 216), and 1.09 or
more for every other channel. No frame of the 375,000 streams had a floor
tap.

Frame sync
----------

The controller is in acquisition or in tracking.

**Acquisition.** The search starts at a base ``sb``, the write pointer at
entry (or the expected header start after a header-mode change). A trial
waits until ``wp - sb >= 511 + L`` and correlates lags 0 to 511 at
``r[sb + k + n]``, with no window. If the peak is at least ``ACQ_MIN`` the
header is found at ``pr = sb + k_peak`` and ``hs = pr - offset``, and the
controller tracks from that frame. If ``k_peak`` is below ``P`` the frame's
own correlation would read symbols before ``sb``, which may never have been
stored, so tracking starts with the next header instead. ``ACQ_MIN`` is
above ``SYNC_MIN`` because a window that holds only the 217-chip prefix or
postfix of a PN945 header reaches 2,455 for a main path at 45 degrees, which
would lock on the wrong chip. Otherwise ``sb`` moves on by 512, or
jumps to ``wp`` when ``(wp - sb - 512) mod 5120`` is above 2048. A
configuration received in acquisition that differs from ``cfg_pending`` is
applied at once and restarts the search at ``wp``. An equal word, such as
the one that every ring read sends back, leaves the search running. Trials
use the header mode and constellation of ``cfg_pending``. No body leaves in
acquisition.

The time to acquire is free. At the line rate a trial takes about 980
symbol times, so the search of PN595 and PN945 covers 1,536 of every 3,959
symbols and drifts against the frame, and a lock can take several frames.
With input offered ahead the search jumps a whole buffer after each failed
trial and covers fewer positions.

**Tracking.** Each frame's correlation is also its sync check. A frame hits
when its peak lies at lag ``P`` and is at least ``SYNC_MIN``. A hit clears
the miss count. A miss drops the frame (no estimate update, no body out) and
adds one to the count, which saturates at 7. When the count after a miss has
reached a non-zero ``max_miss``, the controller returns to acquisition with
``sb = wp``. The next header is expected at ``hs + Lh + 3780``.

**Lock hold.** With ``max_miss`` = 0 misses never end tracking. Missed
frames are still dropped and counted, the count stays at 7 once it gets
there, and the next hit clears it and lets that frame's body out. Only a
header-mode change (see Configuration per frame) or a main reset leaves
tracking. This serves a receiver whose header position is fixed, which must
not restart its search on a fade.

``max_miss`` is not part of a frame's record. Each sync check reads it from
``cfg_pending`` in the cycle in which that frame's CORR ends, so a new value
applies to the first check after the word has been loaded. A check in the
cycle in which a new word is loaded (the word is taken at the clock edge
that ends that cycle) still uses the previous value. Writing a non-zero
``max_miss`` ends lock hold without a re-acquisition of its own: the count
keeps its value, and the next miss returns to acquisition if the count then
reaches the new value. A count held at 7 therefore re-acquires at the first
miss after any non-zero value is written. In acquisition the count keeps the
value that ended tracking, and it is cleared when tracking starts.

Frame schedule
--------------

Every frame passes through five jobs, in order, each on its own unit:

1. CORR: correlation, averaging into the idle estimate set and peak check.
   It starts once ``r[pr - P + 511 + L - 1]`` is stored, the correlator is
   free and the previous frame's SEED has finished.
2. CONV: convolution of the header chips with ``hq`` into the idle replica
   bank.
3. SEED: once CONV is done and the previous body has finished, the seeding
   unit loads the FFF and FBF taps.
4. BODY: the replica banks swap, and the equalizer runs ``NB + C`` slots.
5. Output of the body through ``eq_out``.

CORR and CONV of a frame overlap the previous frame's BODY. They use the
idle estimate set and the idle replica bank, which the body in progress does
not read. CORR waits for the previous SEED because the swap at its end
changes the active set that SEED reads.

At PN945 and the line rate (7.56 Msymbol/s, 17.2 cycles a symbol) the header
and the 283 body symbols that the largest lags read are stored 21,100 cycles
after the header starts. CORR then takes 32 x 526 = 16,830 cycles, CONV
34 x 529 = 17,990 plus up to 230 to place its chip generators, and SEED
about 750. The body starts some 57,000 cycles after its header and runs
3,790 x 16 = 60,640 cycles, ending about 36,400 cycles before the next body
can start. The equalizer is busy 75% of the time.

Frame-buffer occupancy is highest just before a body starts, when the
body's first symbol is the tail and ``wp`` has run 57,000 / 17.2 = 3,314
symbols past the header start: 3,314 - 945 = 2,369 symbols. During the body
the reader gains 1.2 cycles a symbol on the writer. With input offered ahead
the input stops at 5,116 and the body then runs without a gap between
slots. The tail is never closer than 5,116 to the write pointer, so
``sym_in_ready`` does not fall at the line rate of any header mode.

Configuration per frame
-----------------------

The main domain keeps the newest configuration it received
(``cfg_pending``). At the start of each tracked frame's header it copies
the header mode and the five fields that its jobs use (``avg_shift``,
``est_threshold``, ``constellation``, ``mu_ff`` and ``mu_fb``) from
``cfg_pending`` into that frame's record. The copy is made a few cycles
after ``wp`` passes ``hs``, and the exact cycle is free, so a word that
reaches ``cfg_pending`` within those cycles may apply to this frame or to
the next. The frame that acquisition finds takes the configuration that the
search ran with. ``max_miss`` is read at the sync check instead (see Frame
sync). CORR, CONV, SEED and BODY of the frame use only its record: the
constellation in all four (it sets the header's amplitude), ``avg_shift``
and ``est_threshold`` in CORR, CONV and SEED, and ``mu_ff`` and ``mu_fb`` in
BODY. A body in progress therefore keeps its constellation to its last
symbol.

If the copied header mode differs from the mode in use, the frame is not
tracked. Jobs of earlier frames finish (a body in progress leaves whole),
and acquisition starts in the new mode with ``sb`` at that header start. A
changed configuration that arrives in acquisition applies at once (see
Frame sync).
After a main reset the received configuration is the first, not a change.

Tail cancellation
-----------------

The replica is the header as received through ``hq``:

``rep(t) = sum_{k=0}^{511} hq[k] * x(t - k + P)``

where ``x(i) = A*chip_i*(1+j)`` for ``0 <= i < Lh`` and 0 elsewhere. In
integers, with ``sg`` the chip sign,

``rep_I = sat_16((sum sg*(((hq_I - hq_Q)*A) >>> 8)) >>> 4)``, ``rep_Q = sat_16((sum sg*(((hq_I + hq_Q)*A) >>> 8)) >>> 4)``

with the frame's ``A``. Each term is scaled before the sum, so the lanes
add at most 501 terms of up to 106,237 in 28-bit accumulators.

CONV computes the tail ``t = Lh + m`` for m = 0 to 511 (replica index m)
and the head of the next header ``t = -P + i`` for i = 0 to P+C-1 (replica
index 512 + i), 34 passes of 16 outputs in all. It runs 16 outputs at a time (lanes), with ``hq[k]``
broadcast from k = 511 down to 0 and each lane's chip taken from a shifting
window of the chip generator. A replica word holds two samples: the even
index in bits 31:0 and the odd one in 63:32, I below Q, 16 bits each.

The body reader forms the equalizer's samples from the body at
``bs = hs + Lh``:

==============================  ===========================================
body index m                    ``u[m]``
==============================  ===========================================
0 to 511                        ``sat_14(r[bs+m] - rep(m))``
3780 - P to 3780 + C - 1        ``sat_14(r[bs+m] - rep(512 + m - 3780 + P))``
other m                         ``r[bs+m]``
==============================  ===========================================

The head term removes the next header's chips that arrive early through a
path ahead of the main one, and the header itself from the ``C`` samples
after the body. Those samples let the FFF finish the last body symbols with
the body's own echoes rather than zeros, and are never output.

Tap seeding
-----------

SEED reads ``hq[P]`` and forms its reciprocal in the tap scale with a
sequential divider:

``g_I = sat_16(trunc(hq_I[P] * 2^24 / |hq[P]|^2))``, ``g_Q = sat_16(trunc(-hq_Q[P] * 2^24 / |hq[P]|^2))``

where ``trunc`` rounds toward zero and ``g = 0`` if ``|hq[P]|^2 = 0``. The
FFF cursor tap ``f[C]`` gets ``g``. The ``P`` taps ahead of it get the
first-order inverse of the pre-echoes, for j = 1 to P:

``q_j = (hq[P-j] * g) >>> 12`` (exact, per component of the complex product),
``f[C-j] = sat_16(-((q_j * g) >>> 12))``

and the other FFF taps get zero. Without these taps a pre-echo of 0.5 closes
the 16QAM eye at every body start, and the decision-directed adaptation
cannot open it. Each FBF tap is the post-cursor echo over the main path:

``b[k] = sat_16((hq[P+k] * g) >>> 12)`` for k = 1 to FB_TAPS, per component of the complex product,

and ``b[k] = 0`` where ``P + k >= W``, so taps beyond the usable span of
the header mode start at zero.

Equalizer
---------

Body slot ``n`` runs from n = -C to NB-1. In slot n the sample ``u[n+C]``
enters the FFF delay line, which is cleared at body start together with the
FBF decision history. Slots below 0 only fill the delay line. From n = 0 on:

``Z[n] = sum_{j=0}^{31} f_j * u[n + C - j]`` (``u`` below index 0 is zero)

``F[n] = sum_{k=1}^{FB_TAPS} b_k * d[n - k]`` (``d`` below index 0 is zero)

``y[n] = sat_14((Z[n] >>> 12) - (F[n] >>> 6))`` per component,

where ``d`` is a decision as signed levels (I and Q each an odd integer),
so ``b * d`` needs only shifts and adds. The products and sums are exact.

**Slicer.** Per component ``lev = clamp(2*(y >>> 7) + 1, -M, M)`` with
``M`` = 1, 3, 5 and 7 for 4QAM, 16QAM, 32QAM and 64QAM. For 32QAM, a
decision with both magnitudes 5 is moved to 3 in the component with the
smaller ``|y|`` (I when equal). The error is ``e[n] = y[n] - D*lev[n]``. The
output carries ``sat_12(y)`` and the level indices ``(lev + 7) / 2``.

**Adaptation.** The taps that slot n uses are those left after slot n-1.
During slot n each tap is updated with the error of symbol n-2, which is
ready by then:

``f_j -= rnd(e[n-2] * conj(u[n-2+C-j]), mu_ff)``, ``b_k += rnd(e[n-2] * conj(d[n-2-k]), mu_fb)``

with ``rnd(x, s) = (x + 2^(s-1)) >>> s`` per component, ``sat_16`` on the
result, and no update when the step is 0 or n-2 is below 0.

**Decision loop.** Each lane holds 16 taps and their decisions in rotating
registers and does one complex shift-add product and one update a cycle.
The schedule of symbol n, with cycle 0 the first after the edge that starts
its slot, is below for spans up to 256 taps.

=======  ====================================================================
cycle    work
=======  ====================================================================
start    ``u[n+C]`` enters the delay line, the FBF histories move one place
         from lane to lane, and both filters take ``e[n-2]``
0-15     FFF lanes multiply taps c and 16+c, FBF lane L multiplies tap
         16L+1+c by ``d[n-16L-1-c]`` (tap 1 masked in cycle 0), and the same
         tap is updated with the sample or decision two places on
0        copy of ``b_1`` before its update
5        ``d[n-1]`` and ``e[n-1]`` arrive: ``d[n-1]`` enters lane 0 and the
         ``b_1 * d[n-1]`` terms start
6        ``b_1 * d[n-1]`` complete
1-16     lane accumulation
17       ``Z >>> 12``, adder tree levels 1 and 2
18       tree levels 3 and 4, ``V = 64*(Z >>> 12) + 63 - b_1*d[n-1]``
19       ``y[n] = sat_14((V - F') >>> 6)``, with ``F'`` the sum of taps 2 and up
20       slicer: ``d[n]`` and ``e[n]`` registered
21       result into ``eq_out``, ``eq_out_valid`` from cycle 22
=======  ====================================================================

Folding ``b_1 * d[n-1]`` into the feedforward term gives exactly the
``y[n]`` of the formula above, because ``(Z >>> 12) - (F >>> 6)`` equals
``(64*(Z >>> 12) - F + 63) >>> 6`` for integers. ``d[n]`` is registered at
cycle 20 and is needed at cycle 5 of slot n+1, which is the same edge when
slots run back to back, so the loop from the slicer through ``b_1`` to
``y[n+1]`` has no spare cycle but each of its steps has a whole cycle. At
272 to 320 taps the adder tree takes one more cycle and every step from
cycle 19 on moves one later. The error and decision registers feed every
lane and are replicated by lane group if placement needs it.

Output stage
------------

``eq_out`` is a registered valid/ready stage with a two-entry buffer. A slot
starts only when its input sample is available and the output stage can
take every result in flight, so back-pressure pauses the body between
slots and never inside one. ``eq_out_first`` marks body symbol 0.
Throughput inside a body is one symbol per 16 cycles, 8.125 Msymbol/s
against the line rate of 7.56.

Register ring
-------------

Configuration and status cross between ``ring_clk`` and ``clk`` as held
registers qualified by toggle request and acknowledge signals, each through
a two-stage synchronizer.

* Each ``ring_update`` alone loads the shadow register and sets a pending
  flag, except before the first shift after a ring reset.
  When pending is set and request equals the synchronized acknowledge, the
  held register takes the newest shadow value and the request toggles. A
  second update during a main reset therefore reaches the main side after
  it leaves reset.
* The main side loads ``cfg_pending`` from the held register when the
  synchronized request differs from its acknowledge, then toggles the
  acknowledge.
* Status and the main side's ``cfg_pending`` return the same way, refreshed
  whenever the previous snapshot has been acknowledged.
* While the main side has received nothing since its reset it raises a
  reload request, and the ring side sends the held value again.

Resets
------

Both resets are asserted asynchronously and leave through a two-stage reset
synchronizer of their own domain, so each domain leaves reset on the second
edge of its clock after release. ``scan_mode`` bypasses both synchronizers.

* **Main reset alone.** The datapath, controller, frame buffer pointers,
  estimate valid flags and output stage are cleared, ``sym_in_ready`` and
  ``eq_out_valid`` are 0 until the domain is out of reset, and the
  controller then acquires. ``cfg_pending`` takes the defaults and the main
  side requests a reload of the held configuration. ``sym_in_ready`` stays
  0 until that reload has arrived, so that acquisition starts in the
  configured mode and no symbol taken after the reset is thrown away by a
  restart of the search. The ring domain keeps running and keeps its
  registers.
* **Ring reset alone.** The shift register, the pending flag, the request
  and the status copy are cleared. The shadow and held registers keep their
  values, so the configuration in use is kept. Shifts and updates before
  the domain leaves reset are ignored and ``ring_sdo`` is 0; the first
  shift after it is accepted. Until that first shift the shift register
  holds no written word, so an update sends nothing (it still loads
  readback and status), and a read after a ring reset leaves the
  configuration in use alone. The held word that the ring sends again after
  its reset equals the word in use and restarts nothing. The main domain
  keeps running.
* **Both resets.** While both are asserted the held register takes the
  defaults on ``ring_clk``, so the first configuration after power-up is
  the documented one.

Clocks and modes
----------------

============  =====================  ==========================  ==============
clock         func                   shift                       source
============  =====================  ==========================  ==============
``clk``       7.692 ns (130 MHz)     50 ns                       port ``clk``
``ring_clk``  50 ns, asynchronous    50 ns, in phase with clk    port ``ring_clk``
============  =====================  ==========================  ==============

Release 3.0 runs ``clk`` at 7.143 ns (140 MHz) in ``func`` and is otherwise
clocked alike (see "Speed grade of release 3.0").

Uncertainty is 0.23 ns for setup and 0.05 ns for hold on every clock, with
5% OCV on cells and nets. Setup is judged at slow_1p08V_125C and hold at the
slow and fast_1p32V_m40C corners. Main-clock insertion delay is at most
3.0 ns at the slow corner.

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and both clock ports
run at 20 MHz from one tester source. The 12 chains are balanced within 10%
over every flip-flop of both domains. Chain 11 starts with the ring
domain's flip-flops, followed by a lockup latch. No chain ends on a
synchronizer's first stage. Clock gates pass the clock while ``scan_en`` is
1.

Clock gates (``tde_clock_gate``) are used where a register group has a
clear enable: the correlator lanes, the convolution lanes, the seeding unit,
the FFF and FBF lanes' rotating registers and the ring's shadow register.
IHP has no enable flip-flop, so a gate per register group replaces a
multiplexer per bit.

Floorplan
---------

The outline follows from the synthesized area. With flip-flops counted at
the area of their scan twins, the standard cells take 2,199,617 um2 and the
eleven macros 1,248,671 um2 at 240 feedback taps. At 62% starting
utilization the core is 5.56 mm2, and a 1.6:1 core is then 2,983.2 x
1,867.3 um (whole sites and rows). With margins of 22.68 um north and
south, 20.16 um east and 40.32 um west the die is 3,043.7 x 1,912.7 um,
5.82 mm2, inside the 7 mm2 slot of the chip. The west margin is wider
because the SRAMs against the west core edge block vertical wires on Metal2
to Metal4 along most of its height, and the margin is the only way past
them on that side. The plan's first outline of 4.84 mm2 assumed 12,700 flip-flops;
the design has about 22,000, because every tap, decision and sample of the
equalizer lanes is a register with a reset pin.

The seven 512x64 macros (784.48 x 191.34 um) stand in a north row (R0) and a
south row (MX) along the core edges, pins toward the logic band. Three banks
and the 300 um feedthrough gap take 2,653 um of a row, and the remaining
330 um go two thirds between ``u_fb_bank1``/``u_fb_bank3`` and the replica
banks and one third east of the replica banks.

============================  ==================  ==================
x from the core's west edge   north row (R0)      south row (MX)
============================  ==================  ==================
0 to 784                      ``u_fb_bank0``      ``u_fb_bank2``
784 to 1,084                  feedthrough gap     feedthrough gap
1,084 to 1,869                ``u_fb_bank1``      ``u_fb_bank3``
2,089 to 2,873                ``u_rep_bank0``     ``u_rep_bank1``
============================  ==================  ==================

``u_fb_bank4`` stands on the west edge above ``u_fb_bank2``, facing it
across an 80 um channel that opens only to the east and carries both banks'
wires. The four 256x32 estimate banks stand in two facing pairs on the west
edge, one pair above ``u_fb_bank4`` and one under the north row. Channels
under pin edges are 40 um. The capture flip-flops of each SRAM are fenced
into the four rows under its pin edge, so the read wire stays a few microns
long, and soft blockages keep logic out of the narrow channels between
macros. Each constant SRAM input (byte mask, BIST port, ``A_DLY``) has a
tie cell of its own in the same fence, which keeps about 1,970 tie wires
out of the channels. Where two SRAMs face each other, the cell density
beside the channel's open end is held to half, since both banks' wires
leave the channel there. Global placement puts the correlator,
the controller and the ring beside the estimate banks in the west, the
seeding unit and the FFF on both sides of the gap column, the canceller
beside the replica banks in the north-east and the FBF over the rest of
the east half. The slicer and the output stage sit together at the centre
of the FBF, which keeps the decision's fan-out to the lanes short, and the
port buffers take ``eq_out`` to the east edge. The placement picture
(``runs/tde_placement.png``) shows each unit in a colour of its own.

Pins follow the chip's neighbours: clocks, resets, the symbol input, the
ring and scan on the west edge around its middle, ``eq_out`` on the east
edge, ``ft_in`` on the north edge and ``ft_out`` on the south edge, both
inside the feedthrough gap. Signals route on Metal1 to Metal5.

Floorplan of release 2.0
------------------------

Release 2.0 lays out the release 1.1 logic (release 1.0 with lock hold,
``FB_TAPS`` = 240) in the chip's smaller slot. The slot keeps the 1.6:1
shape and the sides of release 1.0 and takes a die of at most 5,000,000 um2.
Release 1.0's standard cells cover only about 55% of the room that its
macros leave, so the area comes out of the logic band, not out of the
macros. The floorplan below is laid out again from the data flow, not
scaled from release 1.0.

Outline
~~~~~~~

Synthesis of the release 1.1 source gives 2,201,406 um2 of standard cells
(flip-flops at the area of their scan twins) and the same 1,248,671 um2 of
macros. The margins are release 1.0's (22.68 um north and south, 20.16 um
east, 40.32 um west, for the same reasons). The largest 1.6:1 core in whole
rows and sites whose die fits the slot has 456 rows and 5,745 sites. One
more row would give a die of 5,007,011 um2.

=======================================  ===========================
item                                     release 2.0
=======================================  ===========================
core                                     2,757.60 x 1,723.68 um
die                                      2,818.08 x 1,769.04 um
die area                                 4,985,296 um2
starting utilization (cells and macros)  72.6%
cells over the room macros leave         62.8% at the start
expected density after routing           about 69%
=======================================  ===========================

The requirements ask for 62% starting utilization for die cost. At this
synthesized area that gives release 1.0's 5.82 mm2, and the slot of 5.0 mm2
needs 72.6%. At 62% the slot would take the cells of only about 128
feedback taps. Release 2.0 keeps the release 1.1 function, so it keeps 240
taps and the higher utilization, and is held to every other target of
release 1.0.

The room after the macros is 3.50 mm2. At 69% it holds 2.41 mm2 of cells,
which leaves 0.21 mm2 beyond the synthesized cells for the clock tree,
repair and hold cells and the spare clusters. Release 1.0 added 0.20 mm2 of
those (2.39 mm2 routed against 2.20 mm2 synthesized), so the room is about
what release 1.0 used and no more. The pin channels stay closed to the end
(below) and take about 0.15 mm2 of the room beyond their fence cells, so
the rest of the logic sits at about 72% once routed.

Macros
~~~~~~

The header replica and the frame buffer are read together at the
canceller's subtraction, which sits in the feedthrough gap ahead of the
FFF. In release 1.0 the replica banks stood at the east ends of the rows,
1.0 to 1.8 mm from that point, and the canceller spread from the gap to
the east edge between its two write ports. In release 2.0 each replica bank
stands right beside the gap, east of it, and the two frame-buffer banks that
lose their place go to the east ends of the rows.

============================  ==================  ==================
x from the core's west edge   north row (R0)      south row (MX)
============================  ==================  ==================
0 to 784                      ``u_fb_bank0``      ``u_fb_bank2``
784 to 1,085                  feedthrough gap     feedthrough gap
1,085 to 1,869                ``u_rep_bank0``     ``u_rep_bank1``
1,939 to 2,723                ``u_fb_bank1``      ``u_fb_bank3``
============================  ==================  ==================

The rows leave 104 um of the core's width over. Two thirds of it goes
between the replica bank and ``u_fb_bank1``/``u_fb_bank3`` (69 um, a soft
blockage like the other channels between macros) and one third east of
them. ``u_fb_bank4`` and the two estimate pairs stand on the west edge as in
release 1.0, which keeps the correlator beside the estimate banks and the
frame buffer's input side at the west edge where the symbols enter. The
west column, from the south core edge:

========================================  ====================  ======
west column                               y in the core (um)    facing
========================================  ====================  ======
``u_fb_bank2`` (MX)                       0 to 191              north
capture channel                           191 to 272
``u_fb_bank4`` (R0)                       272 to 464            south
``u_est_bank0`` (MX), ``u_est_bank1``     476 to 595, 639 to    pair
(R0)                                      758
west pin window (die y 790 to 1,211)      768 to 1,188
``u_est_bank2`` (MX), ``u_est_bank3``     1,198 to 1,317,       pair
(R0)                                      1,361 to 1,480
``u_fb_bank0`` (R0)                       1,531 to 1,722        south
========================================  ====================  ======

The move trades read distances. The replica words (64 bits from each bank)
now leave their capture fences 0 to 784 um east of the gap, where they were
1,000 to 1,800 um, and the canceller's convolution writes into banks beside
it. The frame buffer's reads from ``u_fb_bank1`` and ``u_fb_bank3`` (48
bits each) now start 850 to 1,640 um east of the gap. The two rows' fences
are 1,311 um apart, so the subtraction and the bank multiplexer's register
near the middle of the column are up to 655 um from a row, and the longest
read is about 1.4 mm for a replica word and 2.3 mm for a frame-buffer word.
The correlator reads headers from every frame-buffer bank, about 3.3 mm
from ``u_fb_bank1``/``u_fb_bank3``, and the symbol input writes all five
banks from the west edge. Each of these paths runs from a register to a
register, or from a register to SRAM inputs, with a whole cycle between
(7.46 ns less the repair margin). At about 0.4 ns for each millimetre of
buffered Metal3 wire at the slow corner the longest costs about 1.3 ns, so
none of them sets the clock. The SRAM read into its capture register stays
the fenced 0.34 ns path of release 1.0.

Channels
~~~~~~~~

The channel widths follow from the wires that each SRAM sends along its pin
edge. A 512x64 bank has 348 signal pins. The read data (64) ends on capture
flip-flops in the fence rows, and the byte mask, BIST and ``A_DLY`` pins
(207) on tie cells in the same rows, so their wires never leave the fence.
The rest are write data (64), address (9), three enables and the capture
flip-flops' outputs (48 or 64), about 140 wires. A 40 um channel holds 95
horizontal tracks each on Metal3 and Metal5. A bank whose channel is open
to the logic band sends its wires straight up into the band on Metal2 and
Metal4, so 40 um is enough. The ``u_fb_bank4``/``u_fb_bank2`` channel opens
only to the east and carries about 280 wires out at its mouth, so it stays
80 um (380 tracks, less up to 26 under the Metal5 straps). An estimate pair
carries about 150 wires (32 data in, 8 address, 3 enables and 32 capture
outputs a bank) out of a 40 um channel of 190 tracks.

Release 1.0 opened the pin channels after the clock tree so that repair
could put buffers beside the SRAM pins, and later repairs then moved 362
other cells into them (mostly inverters and hold delay cells). Release 2.0
keeps the hard blockages of the channels until the end, so the routed
layout holds only capture flip-flops, the SRAM ties and buffers placed in
the fence rows there. Those are the clock buffers of each SRAM's cluster
and one ``sg13g2_buf_2`` for each SRAM input that logic drives (address,
write data and enables), beside its pin. Repair and hold buffers then stand
outside the channel, on the far side of that input buffer. Where the
channel opens to the band they are at most 40 um from the pin, but in the
channels that open at one end only (the ``u_fb_bank4``/``u_fb_bank2``
channel and the estimate pairs) they stand at the mouth, up to 781 um
away, and without the input buffer their wire would end on an SRAM pin
whose slew limit is 0.6 ns. The capture flip-flops there drive up to about
0.1 pF of wire unbuffered (about 0.75 ns from the clock at the slow
corner), which their paths and the slew limits take. The fence blockages
are given up only for the fill, so that the fill closes the gaps between
the fenced cells.

Feedthrough
~~~~~~~~~~~

``ft_in`` and ``ft_out`` keep release 1.0's x positions on the die (830.88
to 1,117.92 um, one pin every 0.96 um on Metal2), so only their y positions
change for the chip. Stage one stands in the north part of the gap column
and stage two in the south part, with a whole cycle between them over about
1.3 mm of the column. The pin-to-stage paths keep their budgets (3.26 ns
from ``ft_in``, 3.66 ns to ``ft_out``) over about 200 to 400 um. The gap
column is 300 um wide and gives 627 vertical tracks on each of Metal2 and
Metal4, about 24 of them under the TopMetal1 straps. The 300 feedthrough
wires take a quarter of them, and the rest serves the subtraction, the
bank multiplexer register and the FFF cells that spread into the column.

Pins
~~~~

The edges are release 1.0's. Clocks enter at the middle of the west edge
(y = 884.52 um), the symbol input, resets, ring and scan ports lie on the
west edge between the estimate pairs (y = 790 to 1,211 um), ``eq_out``
lies on the east edge within 150 um of the middle, and the feedthrough lies
in the gap as above. Pins are on Metal2 (north and south) and Metal3
(west and east).

Power grid
~~~~~~~~~~

The grid keeps release 1.0's pitches (TopMetal1 straps every 100.8 um,
Metal5 pairs every 16 rows). Release 1.0 signed off at 0.34% static drop
on the worse rail against 3%, and at 24.3% of the technology LEF's DC
current limit. The logic draws the current, and its room shrinks from
4.32 to 3.50 mm2, so at the same power the current of each strap and via
stack rises by about 23%. That gives about 0.42% drop and 30% of the
current limit, both far inside. A wider Metal5 pitch would free about 4.5%
of that layer's tracks, and it is held in reserve for congestion over the
feedback lanes should global routing need it.

Spare cells
~~~~~~~~~~~

The spare clusters follow release 1.0's rule (a 200 um grid over the logic
band and a 100 um grid where the FBF or the controller hold most flops), so
the density of spare gates is release 1.0's. The smaller band gives about
230 clusters.

Density by region
~~~~~~~~~~~~~~~~~

The room of each region is net of macros, halos and the closed pin
channels, and the units' areas are taken from release 1.0's routed layout,
so that the regions hold all of its 2.41 mm2 of cells.

===================================  ========  =========================================  ========
region (x from the die's west edge)  room      units placed there                         expected
===================================  ========  =========================================  ========
west, 0 to 825 um                    0.64 mm2  correlator, controller, ring, input,       about
                                               seeding, part of the canceller             68%
gap column, 825 to 1,125 um          0.52 mm2  subtraction, feedthrough, seeding, part    about
                                               of the FFF                                 68%
east, 1,125 um to the east edge      2.21 mm2  FBF, slicer, output, most of the FFF,      about
                                               canceller beside the replica banks         74%
===================================  ========  =========================================  ========

The FBF (1.21 mm2 of cells) fills most of the east band with the slicer and
the output stage at its centroid, and its lanes lie within about 0.9 mm of
the slicer, so the decision's fan-out stays inside its one cycle. The FFF
lies between the gap column and the FBF, and the canceller beside the
replica banks around the gap.

Spare cells
-----------

The layout carries spare gates so that a late functional fix can be made
in the metal layers alone. They are added by the placement stage, not the
RTL, and take no part in the function, so equivalence and the RTL check see
the same logic as before.

A cluster holds one inverter (``sg13g2_inv_2``), NAND2, NOR2, AND-OR
(``sg13g2_a21o_1``), 2-input multiplexer, buffer (``sg13g2_buf_2``) and
flip-flop with reset (``sg13g2_dfrbp_1``), plus one tie-low cell that drives
every input, the flip-flop's clock and reset included. The outputs stay
open. A cluster is 32.2 um of one row and 122 um2. Its cells are named
``spare_NNN_inv``, ``_nand2``, ``_nor2``, ``_ao21``, ``_mux2``, ``_buf``,
``_dff`` and ``_tie``, with the tie net ``spare_NNN_low``.

The clusters stand at the centres of 100 um bins over the core:

* every other bin in both directions, a 200 um grid, over the whole logic
  band, so that no cell is more than 141 um from a cluster;
* every bin in which more than half of the flip-flops belong to the
  feedback filter (with the slicer) or the controller, a 100 um grid, so
  that a fix there finds a cluster within 71 um. These units hold the
  decision loop and the frame schedule, where a late fix is most likely.

A bin takes a cluster only when cells cover a quarter of it after global
placement, which keeps clusters out of the macros and the narrow channels
between them. On the frozen netlist this gives 269 clusters, 174 of them on
the dense grid, or 2,152 cells and 32,700 um2 (0.6% of the core). The
utilization at the start of placement rises from 63.9% to 64.5%, and the
outline is unchanged. The gates are marked don't-touch so that repair
leaves them alone. The flip-flops are not, because the clock tree builder
stops on a register that may not be touched, and they stay off the scan
chains.

Clock tree
----------

``clk`` enters at the middle of the west edge. A 16x buffer beside the pin
drives the trunk along that row to a second 16x buffer at the centre of the
core (x = 1,532 um), and the tree fans out from there. No register is then
more than half the core's width and height from the root of the tree. The
trunk is routed at twice the width and spacing, and every clock net that
reaches no register routes on Metal4 and Metal5. A chain of six buffers at
300 um had been used first, but each stage cost about 0.13 ns and the wire
needs none of them. The tree below the trunk has four buffer levels to a
leaf, and a clock gate and up to four more levels behind it, so the
registers behind the correlator's lane gates are the latest. At the slow
corner with maximum RC the latest register sees its clock 1.95 ns after the
pin and the mean is 1.84 ns, inside the chip's budget of 3.0 ns
(``make check-insertion``).

The tree below the trunk has at most eight loads a buffer (the kit's fanout
limit, which binds clock nets too). It balances the branches of the 34
clock gates against the rest, so a gate with a deep branch stands near the
top of the tree. ``ring_clk`` has a tree of its own from its pin beside
``clk``.

Each SRAM's clock pin and its capture flip-flops hang below one leaf
buffer, eight sinks at most to each last-stage buffer, so the read path
shares all of its clock but the last stage (review finding R4). A replica
bank has 65 sinks, one more than a leaf can reach at a fanout of eight, so
its last-stage buffers are split over two leaves under one root buffer.

==================  =============  ==================  ========================================
bank                capture flops  last-stage buffers  clock shared by macro and capture flop
==================  =============  ==================  ========================================
``u_fb_bank0..4``   48             7 on one leaf       all but the last stage
``u_est_bank0..3``  32             5 on one leaf       all but the last stage
``u_rep_bank0..1``  64             9 on two leaves     all but the last two stages for the 25
                                                       flip-flops on the macro's other leaf
==================  =============  ==================  ========================================

Power grid
----------

Metal1 rails (0.44 um) follow the rows. TopMetal1 straps run north to south,
4.0 um wide, one of each net every 100.8 um, and are the block's supply
pins. The rails reach TopMetal1 through via stacks where they cross a strap
of their net. Metal5 straps run east to west in pairs, 2.0 um wide, one pair
every 16 rows (60.48 um), each midway between two rails so that the stacks
pass beside it. They join TopMetal1 where they cross it and cross the
SRAMs' Metal4 supply pins (VDD!, VDDARRAY!, VSS!), which they feed. TopMetal2
is left to the chip, whose straps drop onto ours at a pitch that the
integration notes give.

The static drop is held to 3% per rail (36 mV at 1.2 V) at the typical
corner with the workload's activity. At 0.17 W (sign-off's power of the
workload) the block draws 143 mA a rail, 0.19 uA for each micron of rail.

=====================================================  ==============================  =======
part                                                   what sets its drop              drop
=====================================================  ==============================  =======
rail between two stacks of its net, 100.8 um           0.31 ohm/um, fed at both ends   0.07 mV
via stack, two cuts on Via1 to Via4 (20 ohm a cut)     42 ohm, 19 uA                   0.8 mV
and on TopVia1 (4 ohm a cut)
TopMetal1 strap between two chip straps, 200 um        5.3 mohm/um, 2.6 uA/um          0.07 mV
=====================================================  ==============================  =======

The mean drop is about 1 mV, and dense flip-flops and clock buffers draw
several times the mean locally, so the grid keeps a wide margin. The stacks
have two cuts a layer because each carries about 19 uA against 0.8 mA for
two cuts. That keeps a stack 0.6 um wide, so it takes two Metal2 and Metal4
tracks under each strap rather than nine. The current density of every
segment of the grid stays below the technology LEF's DC limits.

Memories
--------

Every SRAM sits behind a kit wrapper with one interface. A read issued in
cycle n returns its word on ``rdata`` in cycle n+2 from a capture register
inside the wrapper, which holds it until the next read returns. On IHP the
macro output goes straight into that register. On sky130 the 1RW+1R
macros give data after the falling edge and the same register takes it.
Each macro makes one access per cycle and write-through is never used.

==================  ===================  ===========================  ==========================
store               instances            IHP macro                    sky130 macros
==================  ===================  ===========================  ==========================
frame buffer        ``u_fb_bank0..4``    RM_IHPSG13_1P_512x64_c2      2 x 2kbyte 32x512 each
channel estimate    ``u_est_bank0..3``   RM_IHPSG13_1P_256x32_c2      1 x 1kbyte 32x256 each
header replica      ``u_rep_bank0..1``   RM_IHPSG13_1P_512x64_c2      2 x 2kbyte 32x512 each
==================  ===================  ===========================  ==========================

On IHP the BIST inputs are tied inactive, the byte mask is all ones and
``A_DLY`` is tied to 1.

Speed grade of release 3.0
--------------------------

Release 3.0 runs the release 1.1 function at 140 MHz (7.143 ns) at the slow
corner, in release 2.0's outline, macro rows, pins and feed points, so that
it drops into release 2.0's place in the chip. Every other target of
release 2.0 stands: 0.23/0.05 ns uncertainty, 5% OCV, the port budgets in
nanoseconds, 3.0 ns insertion delay, 12 chains, 3% drop a rail, Metal1 to
Metal5, 16 cycles a symbol, 240 feedback taps and 11 SRAMs.

Period budget
~~~~~~~~~~~~~

A register-to-register path at the slow corner loses the setup
uncertainty, the setup time of a scan flip-flop and its clock-to-output,
and the rest is derated by 5%.

====================================  ==========  ==========
item                                  130 MHz     140 MHz
====================================  ==========  ==========
period                                7.692 ns    7.143 ns
setup uncertainty                     0.23 ns     0.23 ns
setup of ``sg13g2_sdfrbpq_1`` (D)     0.33 ns     0.33 ns
clock-to-output, derated              0.50 ns     0.50 ns
logic and wire, derated               6.63 ns     6.08 ns
library delay of logic and wire       6.32 ns     5.79 ns
====================================  ==========  ==========

The ports keep their budgets in nanoseconds, since the neighbours' delays
do not shrink with the clock. The block's own share shrinks by 0.55 ns at
every port: ``sym_in`` has 3.48 ns to its first register (4.03 at 130 MHz),
``ft_in`` 2.38 ns, and ``eq_out`` and ``ft_out`` about 2.9 and 2.6 ns from
the clock at the register.

Paths that miss at 7.143 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized the release 1.1 source with the main clock at 7.143 ns and
placed it with release 2.0's floorplan and pins (``make speed-place``,
trial 2 in ``runs/speed.rst``). Synthesis gives 109,672 cells, 21,369 of
them registers, and 2,203,605 um2 of cells with flip-flops at the area of
their scan twins (2,201,406 um2 at 130 MHz), so the core starts at the same
72.6% utilization as release 2.0. ``make placed-timing`` times the placed
design at the slow corner with ideal clocks, scan flip-flops, clock gates,
OCV and uncertainty, groups the failing endpoints by their registers, and
then runs the setup repair that the flow runs after the tree.

==================================================  =========  =========  =====================================
group                                               endpoints  placed     cause
==================================================  =========  =========  =====================================
``u_tc.step`` to ``u_est_bank3`` ``A_MEN``          1          -1.98 ns   one unbuffered net of about 1.3 mm,
                                                                          whose slew runs off the end of the
                                                                          SRAM's setup table (2.09 ns read)
SRAM reads (``A_DOUT`` to ``rdata``), 7 banks       368        -0.18 ns   the macro's clock-to-output
==================================================  =========  =========  =====================================

After the setup repair the reads stay at -0.18 ns, and the repair leaves
two paths beside them: ``u_fbuf.wp`` to the write enable of ``u_fb_bank4``
(-0.17 ns) and ``u_ff.step_error`` to the tap update product of an FFF lane
(-0.04 ns). With the reads fixed the repair closes both (below). A first
placement with the pin placer's own pins (trial 0) had the same groups and
also the product bits of FFF lane 0 at -0.25 ns (3.5% of the period), which
the repair after the tree closed (+0.14 ns over the whole design).

No group calls for an RTL change. The long control net is a matter of
buffering, which the repair does. The multiplier of an FFF lane is within
5% of the period before any repair and met after it in both trials. The
read is set by the macro, and the read schedule has the room to fix it
(below). With the planned advance on the SRAMs, the placed design meets
7.143 ns after the setup repair with +0.32 ns (``make placed-timing``),
and trial 2, taken through the tree and routing with propagated clocks,
OCV and maximum RC, kept +0.15 ns of setup and +0.14 ns of hold over both
corners. The budget above leaves nothing for the tree, so these routed
figures, not the budget, are what the decision rests on. The RTL therefore stays frozen, and release 3.0 is the release 1.1
source with its own constraints (``constraints/tde_140_func.sdc``) and
level settings (``flow/levels/tde_140.tcl``). Releases 1.0, 1.1 and 2.0
build from the same files as before. No register or cell is added to the
logic, and the output cadence, the feedthrough's two stages, the one-cycle
slicer and the equalized link's latency are those of release 1.1.

SRAM read path
~~~~~~~~~~~~~~

The 512x64 macro gives ``A_DOUT`` 6.42 ns after its clock at the slow
corner with a sharp clock (8 ps) and a short wire (0.8 fF), 6.47 ns with a
0.19 ns clock slew and 6.50 ns into 34 fF. The capture flip-flop stands
under the pin, so the read is the macro and the flop alone.

=============================================  ==========  ==========
item                                           130 MHz     140 MHz
=============================================  ==========  ==========
clock-to-output 6.42 ns, late derate 1.05      6.74 ns     6.74 ns
setup of the capture flip-flop                 0.33 ns     0.33 ns
setup uncertainty                              0.23 ns     0.23 ns
sum                                            7.30 ns     7.30 ns
slack at equal clock arrival                   +0.39 ns    -0.16 ns
=============================================  ==========  ==========

Release 2.0's tree gives the macro its clock about 0.05 ns after its capture
flops (the last stage is not shared), which with OCV left 0.24 to 0.28 ns at
130 MHz and would leave -0.27 to -0.30 ns at 140 MHz. The 256x32 estimate
banks read in 5.13 ns (5.38 ns derated), which leaves them +1.2 ns at equal
arrival, and they keep their clusters.

We clock the seven 512x64 macros 0.5 ns ahead of their capture flops
(scheduled skew). After the tree is built, each macro's clock pin leaves
its cluster for a ``sg13g2_buf_8`` of its own in the capture fence. The
buffer is tried on the lowest tree net of the clock's polarity whose
arrival is 0.62 ns ahead of the capture flops' mean clock, and on the nets
above it while the advance falls more than 0.05 ns short, and it stays on
the net whose advance comes nearest 0.5 ns. An advance outside 0.40 to
0.65 ns stops the stage: below it the read keeps less than about 0.15 ns,
and above it the paths into the macro lose more than they had to spare.
The capture flops keep their cluster. The read then has about +0.2 to
+0.3 ns. The cost falls on three kinds of path:

* Paths into the macros (address, write data, enables) get the advance
  less, and a little more because the new buffer sharpens the clock edge,
  which raises the setup of ``A_MEN`` and ``A_WEN`` by up to 0.15 ns. The
  SRAM's setup grows steeply with the data slew (``A_MEN`` 0.32 ns at sharp
  edges, 0.85 ns at a 0.6 ns data slew), so these inputs must stay
  buffered. On release 2.0's routed layout timed at 7.143 ns their worst
  slack was 0.73 ns (``A_MEN`` of ``u_fb_bank2``). At placement with the
  advance, three of them miss by up to 0.39 ns (``u_fb_bank4`` address,
  ``u_fb_bank2`` and ``u_fb_bank4`` write enables), all in the one-ended
  ``u_fb_bank4``/``u_fb_bank2`` channel, and the setup repair closes them.
* Hold: the read's hold check loses the advance, which is about 0.25 ns at
  the fast corner against a clock-to-output of 2.35 ns (2.23 ns with the
  early derate), so it keeps about 1.9 ns. The paths into the macros gain
  the advance in hold, against hold times of up to 0.85 ns (``A_ADDR``) and
  1.05 ns (``A_DIN``) at the slow corner. The estimate banks keep their
  clock and their hold repair.
* Insertion delay: only the macros' clock pins move, and earlier, so the
  latest arrival stays with the registers.

Paths out of the capture registers keep their clock, and their worst slack
on release 2.0's layout at 7.143 ns was 0.83 ns.

A read over two cycles was the other choice. A frame-buffer bank grants an
access every cycle to one of three requesters, and read data reaches the
requester three cycles after the grant. A read held for two cycles would
need the bank idle in the cycle after each read and a fourth cycle of
latency in the body reader, the correlator and the canceller, an RTL change
in four units with a multicycle path to prove. The skew needs no RTL change
and costs paths that have the time.

Decision loop and feedthrough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision loop keeps its schedule: ``d[n]`` is registered at cycle 20
and used at cycle 5 of the next slot on the same edge, each step with a
whole cycle, and the slicer takes one cycle. Its paths are register to
register within the FBF and the slicer and have whole-cycle budgets of
6.08 ns at 140 MHz, less the tree's skew. Should a routed layout miss on
the decision's fan-out, the fix is the one that the Equalizer section
allows, replicated decision and error registers by lane group, at the cost
of an RTL change with its testbench and equivalence runs. Trial 2 did not
need it: routed, with the decision register's paths to the lanes at
+0.45 ns and the equalized sample's path into the slicer at +2.14 ns at
the slow corner with maximum RC (``make timing-classes``). The feedthrough keeps its two stages. From ``ft_in``
(4.2 ns outside) to stage one there are 2.38 ns for 200 to 400 um of wire,
and stage one to stage two has a whole cycle for about 1.3 mm. The routed
figures of both are in ``runs/speed.rst``.

Room, power and drop
~~~~~~~~~~~~~~~~~~~~

The cell area is that of release 2.0 within 0.1%, so the outline, the macro
rows, the channels, the pins and the spare clusters stay. The repair at
140 MHz is larger, and its room was not estimated beforehand but measured:
release 2.0 routed at 77.0% utilization with 2.41 mm2 of cells, and trial 2
routed at 77% with no global-route overflow. Dynamic power grows with the
clock, so release 2.0's 170.0 mW becomes about 183 mW at 140 MHz. Release
2.0 signed off at 0.36% static drop and 27.2% of the DC current limit, so
both grow by the same 7.7% to about 0.39% and 29%, far inside their
limits.

Power of release 3.1
--------------------

Release 3.1 is the release 3.0 grade (the release 1.1 function at 7.143 ns
at the slow corner, in release 2.0's outline, pins and feed points) at no
more than 160.0 mW on the workload, 10% below release 3.0's 178.2 mW. Every
other target of release 3.0 stands. Power is the whole sign-off run's
figure on the routed layout: the testbench's workload at 7.143 ns, the
typical corner, release 2.0's feed points and the SDC's port loads and
drivers, none of which change.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We ran the power check of sign-off again on release 3.0's routed layout
(``signoff run signoff/tde_140.toml --only power``) and took its instance
table apart by unit and class with ``make power-table``
(``runs/power_tde_140.rst``). Cells without a unit in their name take the
unit of most of their loads, and clock tree cells that of the registers
below them. The class totals equal the report's.

=========================  =========  ==========  =====  =====  =====  ======
unit                       registers  sequential  clock  logic  macro  total
=========================  =========  ==========  =====  =====  =====  ======
FBF, slicer and loop       12,806     73.7        19.1   13.5   0      106.3
FFF                        2,951      18.4        4.7    6.7    0      29.8
feedthrough                600        6.5         1.3    2.0    0      9.8
PN correlator              1,403      5.1         2.3    0.7    1.1    9.1
tail cancellation          1,540      5.0         2.0    0.5    0.2    7.7
frame buffer               401        2.1         0.9    0.1    3.8    6.9
control, ring, output      1,336      4.9         1.9    1.2    0      8.0
tap seeding                567        0.3         0.1    0.1    0      0.5
total                      21,604     115.9       32.3   24.9   5.1    178.2
=========================  =========  ==========  =====  =====  =====  ======

The control row holds the controller, the configuration ring, the output
stage, the reset synchronizers and the cells of the top level (ports, ties
and spares), and the rows are rounded. Internal power is 133.1 mW,
switching 45.1 mW and leakage 0.03 mW. Two
thirds of the total is in the registers themselves, and nearly all of that
is the clock edge inside each flip-flop: a register clocked on every cycle
costs about 6 uW at 140 MHz whether its data changes or not. 75% of the
registers sit behind one of the 34 clock gates, which are open in 70% of
the cycles on the workload.

Each unit works in its own part of a frame:

* The FBF and FFF work in the body. Each slot of 16 cycles forms every
  product and updates every tap, and the body takes about 95% of the
  workload's time, so their gates are open in 81% of the cycles. Their
  results (the decision and the equalized sample) are used in every slot.
  They are idle in the header and tail, where their gates are already shut.
* The feedthrough moves the SDRAM bus on every cycle. It has no valid
  qualifier, and its two stages are required, so its 9.8 mW stays.
* The correlator works in the header's CORR job (its lane gates are open in
  27% of the cycles) and its estimate is used at the frame start. The
  canceller works in the CONV job after the header and reads the replica in
  the body. Both are gated already and small.
* The SRAMs are selected only on an access (``A_MEN`` follows the
  request), so the macros take 5.1 mW and there is nothing to gain there.

The waste is in the tap rings of the two filters. A lane keeps its sixteen
taps in a ring that advances once a cycle in a slot, so every tap register
is clocked at every advance to move values that change once a slot: on the
workload the tap registers' outputs change in 0.2% of the cycles.

====================================  =====  =======  ======  ======
register group                        bits   mW       clock   data
====================================  =====  =======  ======  ======
FBF tap rings (``taps``)              7,200  35.5     0.81    0.002
FBF decision history (``history``)    1,530  11.9     0.80    0.100
FFF sample lines (``line``)           952    7.5      0.80    0.100
FFF tap rings (``taps``)              896    4.6      0.81    0.001
FBF product terms (``term_*``)        1,140  9.9      1.00    0.098
====================================  =====  =======  ======  ======

The clock and data columns are the share of cycles with a clock edge and
with a change at the output. The tap rings' registers also hang on 1,086
of the 3,013 tree cells that drive register clock pins in release 3.0's
routed layout, and these switch with them.

Fixes
~~~~~

Each fix is judged on the placed design, with the power estimate of
``make placed-power`` (the workload run on the placed netlist, placement
parasitics) and placed slow-corner timing, before it is routed.

* **Tap rings held in place (taken).** In each FBF and FFF lane the ring
  becomes a head register and one word a place (``tde_tap_store``). In an
  advance only the head and one place load: the head takes the place that
  holds ``taps[1]``, and that place takes the updated tap, which is the new
  last tap. A pointer names that place and steps round the ring at each
  advance. Each place has its own clock gate, behind the lane's tap gate,
  enabled while the pointer names it, so a tap register is clocked once a
  revolution (14 or 13 advances) instead of at every advance. The lane's
  ports (``chain_out``, the products, the tap update) see exactly the
  ring's values in every cycle. Expected saving: the tap registers fall
  from 40.1 to about 5.3 mW, their leaf buffers save about 6 mW, and the
  pointers, 236 gates and the head's selector add about 2.5 mW, so about
  -38 mW.
* **History and sample lines held in place (not taken).** They move real
  data (10% of the cycles), so holding them in place would save about
  15 mW, but a line's insert, write, peek and shift to the next lane would
  all have to follow a pointer. This is the next attempt should the taken
  fix fall short.
* **Product terms on a gate (not taken).** The FBF terms are on the free
  clock, and their inputs stand still outside a slot, so a gate would save
  their clock in the 19% idle cycles, about 2 mW.
* **Layout.** The tree keeps release 3.0's settings. The new gates sit
  beside their 32 registers, since each place's registers are local to
  their lane, and the tree builder gives each gate its own small tree. The
  lane's tap gate stays high in its branch. Repair buffers (15,419
  ``rebuffer`` cells, 1.9 mW) and hold cells (1,855, 0.8 mW) are too small
  a share to pursue, and the clock network falls with the gated leaves.

Expected total: 178.2 - 38 = about 140 mW, 20 mW under the goal.
The whole sign-off run of the released layout measured 141.6 mW, with the
FBF's tap stores at 5.6 mW and the FFF's at 0.8 mW (``runs/low_power.rst``).

Cost at 140 MHz
~~~~~~~~~~~~~~~

Synthesis of the release 3.1 source at 7.143 ns gives 117,221 cells
(+7,560) and 21,437 registers (+68, the pointers) for 2,290,713 um2 of
cells with scan twins (+87,100 um2, +4.0%), so the core starts at 74.5%
utilization instead of 72.6%. Nearly all of the new cells are the head's
selectors (a 14- or 13-way choice of 32 bits in each of 17 lanes).

* Timing: the multiplier paths start at the head register as they started
  at ``taps[0]``. The new paths stay inside a lane: place to head through
  the selector (a whole cycle for about 1.5 ns), the updated tap into its
  place (one more fan-out of 14), and the pointer to each gate's enable,
  which the gate's latch takes in the low phase of the clock. The placed
  design with the planned SRAM advance times at +0.324 ns after setup
  repair, as release 3.0 did.
* The updated tap comes from a lane's step registers (``step_i``,
  ``step_q``) through the tap adder. In release 3.0 it loaded one register,
  and now it loads all the places of the lane, so placement draws the step
  registers towards the store and away from their update logic. In the
  first routed layout the path from the error multiples (``multiple_q``)
  into ``step_i`` of FBF lane 14 grew from 4.15 to 6.16 ns and missed the
  period by 0.011 ns at sign-off (review finding P1). The flow closes such
  paths with a setup ECO on the routed layout at sign-off's maximum
  capacitance, which resized 16 cells in the released layout.
* Clock tree: each place's registers are one gate further from the root,
  so the tree must balance 236 small gated branches against the rest. The
  plan expected the tap registers' insertion delay to rise by one gate
  stage (0.2 to 0.3 ns). In the layout the tree builder balanced the whole
  tree against the new branches instead. The mean insertion delay rose
  from 1.64 to 2.11 ns and the latest from 1.95 to 2.31 ns at maximum RC,
  against the 3.0 ns limit (``make check-insertion``), with 3,385 tree
  buffers against release 3.0's 3,382. A first layout of the change had
  4,386 buffers and reached 2.33 ns.
* Hold: the place registers are clocked a gate later than the head that
  reads them, which adds to hold margin on that path and takes it from the
  path from the updated tap into the place, which has an adder.
* Scan: the place registers are scan flip-flops as before, and each new
  gate takes ``scan_en`` on its test enable, so every chain shifts through
  them. The 68 pointer registers join the chains, which the flow still
  balances to 12 within 10%.
* IR drop and current density were expected to fall with the power. The
  drop rose instead, from 0.27% to 0.37% on VDD and from 0.36% to 0.63% on
  VSS, and the worst current density from 26.2% to 61.6% of the DC limit
  on a Metal1 rail. Both worst points lie near x 1,030 to 1,070 um, y
  1,058 um, where the new placement packed 104 of the feedthrough's output
  buffers (release 3.0: 25 in the same window), which drive ``ft_out`` at
  140 MHz. Both stay inside their limits (3% and 100%).

Source
~~~~~~

The release 3.1 source is the release 1.1 source with the change set of
``changes/lp``: ``tde_tap_store.sv`` is added, and its patch changes the
two lanes, the two filters' lane instances (``scan_en``) and the design
lists. Releases 1.0 to 3.0 build from the same files as before. The model
works by symbol and does not follow the ring's cycles, so it is unchanged.
No register holds a value where release 3.0 would have loaded it: a place
that keeps its tap holds the tap that the ring would have moved to the
next register, and is read only in the advance that reloads it. The store
checks that its pointer stays inside the ring. After a reset the pointer
starts at the first place, which turns the ring's contents by some places
against release 3.0. The seeding unit loads every tap before a body, and
nothing reads a tap before that, so this is not seen at the ports.
