=========================
PAIMPOL-CFR specification
=========================

PAIMPOL-CFR reduces the crest factor of two interleaved antenna streams. Each
sample is delayed by a programmed latency ``D`` while the block looks ahead for
peaks above a threshold. For every group of nearby peaks it solves for complex
weights so that the weighted copies of a short real pulse, subtracted from the
delayed stream, bring each peak down to the threshold amplitude. The block is
``cfr_top``, hardened flat in ASAP7 at 1.0625 GHz (941 ps).

The register map, port timing and the outcome of colliding requests are given in
the interface manual (``doc/interface.rst``). The review findings and the tests
that cover them are in ``doc/design_review.rst``.

Data flow
=========

.. code-block:: none

   in_* --> input stage --+--> delay line (2 x fakeram_256x64, slot ring) --+--> combine --> out_*
                          |                                                 ^
                          +--> peak detector --> scheduler --> weight solver |
                                                    |              |         |
                                                    +--> pulse generators ---+
                                                         (NUM_GEN x fakeram7_64x21)

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``cfr_input``
     - registers the port, drops contract breaches, numbers samples per antenna
   * - delay line
     - ``cfr_delay``, ``cfr_slot_ring``, ``cfr_sram_delay``
     - returns every sample exactly ``D`` cycles after it entered
   * - peak detector
     - ``cfr_peak``
     - squared magnitude, threshold and local-maximum test, window timing
   * - scheduler
     - ``cfr_sched``, ``cfr_excess``
     - ranks candidates, computes excess and target, books generators, forms clusters
   * - weight solver
     - ``cfr_solver``, ``cfr_givens``, ``cfr_backsub``
     - Gram matrix, Givens QR and back-substitution in CORDIC arithmetic
   * - pulse generators
     - ``cfr_pulse_gen`` (``NUM_GEN`` copies), ``cfr_sram_pulse``
     - pulse queues per antenna, pulse playback and weighting
   * - combine
     - ``cfr_combine``
     - subtracts the generator sum, rounds, saturates, drives the output port
   * - registers
     - ``cfr_apb``, ``cfr_regs``
     - APB slave in ``pclk``, settings and counters in ``clk_dsp``
   * - support
     - ``cfr_sync``, ``cfr_reset_sync``, ``cfr_clock_gate``
     - synchronizers, reset synchronizers, clock gates

``NUM_GEN`` is a parameter of ``cfr_top`` (range 3 to 6). Its value is set from
the cell count of the first full synthesis, as recorded in ``runs/``.

Sample stream
=============

A sample is presented on ``in_valid``, ``in_ant``, ``in_i`` and ``in_q`` for one
``clk_dsp`` cycle. ``in_i`` and ``in_q`` are 16-bit two's complement. At most
one sample enters per cycle. There is no backpressure.

Traffic contract
----------------

Each antenna runs at 491.52 Msps (one sample every 2.162 cycles on average) or at
245.76 Msps (4.324 cycles), locked to its nominal rate: sample ``k`` arrives
within 4 cycles of its nominal time. Two samples of one antenna are at least two
cycles apart. An antenna can therefore deliver at most 482 samples in any 1,040
cycles. A stream may stop and restart at any time.

Contract breaches
-----------------

The input stage accepts a sample unless one of the following holds. A refused
sample is not stored, not numbered and not seen by the peak detector. Its
cycle leaves the port ``D`` cycles later with ``out_valid`` low.

.. list-table::
   :header-rows: 1

   * - breach
     - condition at the port cycle ``t``
     - counter
   * - spacing
     - the previous accepted sample of the same antenna entered in cycle ``t - 1``
     - ``BREACH``
   * - overflow
     - 512 samples of the same antenna are in flight: accepted before cycle ``t`` and on the output port in cycle ``t`` or later
     - ``OVERFLOW``

Neither breach stops the block. Samples that were accepted leave at their own
time with their own value.

Numbering
---------

Every accepted sample of antenna ``a`` gets the next value of a 10-bit index
``n`` that starts at 0 after reset and after every delay-line restart, and wraps
from 1,023 to 0. Indices are compared modulo 1,024 as signed differences
``delta(x, y) = ((x - y + 512) mod 1024) - 512``. Every rule below keeps the two
indices it compares within 511 of each other.

Delay line
==========

Every accepted sample leaves on the output port exactly ``D`` cycles after the
cycle in which it was on the input port, with its antenna bit. ``out_valid`` is
high in exactly those cycles. When ``out_valid`` is low, ``out_ant``, ``out_i``
and ``out_q`` are 0.

``D`` is the DELAY register, from ``D_MIN = 16`` to 1,040. Each antenna has one
``fakeram_256x64`` that holds two samples per 64-bit word: sample ``n`` is in
word ``n[8:1]``, in bits 31:0 for even ``n`` and 63:32 for odd ``n``, with I in
the upper half of each 32-bit field. The macro has no write mask, so a word is
written once both of its samples are held. The macro is single-ported. Every
sample that leaves gets its own read. A write that meets a read in the same
cycle waits one cycle in a second holding word, which is always free because
pairs complete at least four cycles apart. A sample whose word has not been
written yet (its partner has not arrived, or the write is waiting) is taken from
the holding registers.

The valid and antenna bits of every port cycle travel through the slot ring, a
circular buffer of flip-flops in rows of 32 entries, each row behind its own
clock gate. The ring delays by ``D - F`` cycles, where ``F`` is the number of
fixed pipeline stages between the port and the ring and between the ring and
the output port. Its depth is ``1040 - F``.

Restart
-------

A DELAY write that is accepted restarts the delay line: the ring and holding
registers are cleared, both sample indices return to 0, samples in flight are
dropped and ``out_valid`` stays low for the new ``D`` cycles. DELAY is only
written with ENABLE low, so the detector, scheduler, solver and generators are
idle at the time.

Minimum delay
-------------

``D_MIN`` covers the port register, the holding-register path, the generator
lead (tap address one cycle ahead and two multiplier stages) and the combine
stages to the output register, with margin for pipelining found during timing
closure. Any split of the stages is allowed as long as the port-to-port latency
is exactly ``D``.

Peak detector
=============

For each accepted sample the detector forms the squared magnitude from the top
12 bits of I and Q:

.. code-block:: none

   I12 = in_i[15:4]   (signed)
   Q12 = in_q[15:4]   (signed)
   m   = I12*I12 + Q12*Q12      (24-bit unsigned)

Sample ``n`` of antenna ``a`` is a candidate when

.. code-block:: none

   m(n) > T*T   and   m(n) > m(n-1)   and   m(n) >= m(n+1)

with ``T`` the THRESHOLD register (12-bit unsigned) in force when the test is
made. ``m(n-1)`` is the previous accepted sample of the antenna since ENABLE
rose or the last restart, or 0. The test of sample ``n`` is made when sample
``n+1`` of the same antenna is accepted, or when its window times out, in which
case ``m(n+1)`` is taken as 0. Every candidate increments ``CAND``.

Windows
-------

A window of antenna ``a`` opens with the first sample tested after the previous
window of ``a`` closed. It closes when either

* the sample with ``n mod 32 = 31`` has been tested (that is, when sample
  ``n+1`` is accepted), or
* 160 cycles have passed since its first sample was on the port. If the cycle
  in which the first sample entered is ``t0``, the window closes in cycle
  ``t0 + 160`` unless it closed earlier. A sample accepted in cycle ``t0 + 160``
  is taken before the timeout. At the timeout the one untested sample is tested
  with ``m(n+1) = 0`` and belongs to the closing window.

At 491.52 and 245.76 Msps a window fills in at most 146 cycles, so the timeout
acts only when a stream stops. After a timeout the next accepted sample opens a
new window that ends at the next ``n mod 32 = 31``.

Ranking
-------

Each antenna keeps the four largest candidates of its open window, sorted by
``m`` with ties to the earlier sample. A new candidate enters at the position
after every kept candidate whose ``m`` is greater or equal. A candidate that
falls off the end, or does not enter, increments ``DROP``. Each kept candidate
carries its index, I, Q, ``m`` and the ``T`` used in its test.

Scheduler
=========

Excess and target
-----------------

At the close of a window the scheduler computes, for each kept candidate, its
excess over the threshold amplitude ``A = 16 T`` and the complex target ``c``
with the excess as magnitude and the peak's phase. The computation is exact as
written here. ``>>>`` is an arithmetic shift right (rounding towards minus
infinity), and all values are two's complement.

*Vectoring* (20-bit): ``x = 4 I``, ``y = 4 Q``, ``z = 0``. If ``x < 0`` the
vector is first turned by a quarter circle: for ``y >= 0``, ``(x, y, z) = (4 Q,
-4 I, +2^18)``, otherwise ``(x, y, z) = (-4 Q, 4 I, -2^18)``. Then for
``i = 0 .. 15``:

.. code-block:: none

   if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
   else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]

``MAG = x`` and ``PHI = z`` (modulo ``2^20``, a full circle) after the last
iteration. ``ATAN[i] = round(2^20 atan(2^-i) / 2 pi)``:

.. code-block:: none

   131072 77376 40884 20753 10417 5213 2607 1304 652 326 163 81 41 20 10 5

*Excess*: ``A4K = (T * 107922) >>> 10`` (``107922 = round(2^16 K)``, with
``K = 1.646760258`` the gain of 16 iterations) and ``E = MAG - A4K``. A
candidate with ``E <= 0`` is not booked.

*Target*: ``ES = (E * 48334) >>> 16`` (``48334 = round(2^17 / K^2)``). The
rotating CORDIC starts from ``(x, y, z) = (ES, 0, PHI)``. If ``z >= 2^18``
then ``(x, y, z) = (0, ES, z - 2^18)``; if ``z < -2^18`` then
``(x, y, z) = (0, -ES, z + 2^18)``. Then for ``i = 0 .. 15``:

.. code-block:: none

   if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]

The target is ``c = (x >>> (4 + SH), y >>> (4 + SH))``, 20-bit, where
``SH = 0`` for ``NUM_GEN <= 4`` and 1 above. With ``SH = 0`` it is half the
excess, in sample units, at the peak's phase, and at most 23,171 in magnitude.

Booking
-------

Each generator ``g`` keeps, for each antenna ``a``, the index ``LAST[g][a]`` and
target ``TGT[g][a]`` of its last booked peak and a countdown ``RECENT[g][a]``.
The countdown is loaded with 512 at a booking and counts down by one on every
sample of antenna ``a`` accepted afterwards, to 0. While it is non-zero, ``LAST``
lies within 512 samples of every index it is compared with, so the modular
comparison below never wraps. At 0 the generator is long free.

The kept candidates of the closing window are taken strongest first. For a
candidate at index ``n`` with ``E > 0`` a generator qualifies when its queue for
antenna ``a`` has room (fewer than five entries) and either ``RECENT[g][a] = 0``
or ``|delta(n, LAST[g][a])| >= 127``. Among the qualifying generators the
candidate takes

* the one with ``RECENT != 0`` and the smallest ``delta(n, LAST)``, which is the
  one booked latest, else
* the lowest-numbered one.

Booking sets ``LAST = n``, ``TGT = c``, loads ``RECENT`` and appends a queue
entry with the index and no valid weight. A candidate with ``E <= 0`` or with
no qualifying generator increments ``DROP``.

Clusters
--------

The cluster of a window holds its newly booked peaks and, for each generator
not booked in this window, its last booked peak on the same antenna when

* ``RECENT[g][a] != 0``,
* ``1 <= delta(n_new, LAST[g][a]) <= 63`` for at least one new peak ``n_new``,
  and
* that peak's queue entry has not started its pulse.

No generator books two pulses within 127 samples of each other and every
cluster lies within 95 samples, so a cluster holds at most one peak per
generator. Row ``g`` of the cluster belongs to generator ``g``. A window that
booked no peak forms no cluster. The earlier peaks are solved again together
with the new ones, and their queued weights are replaced.

Weight solver
=============

Clusters wait in one slot per antenna. The solver starts at most one cluster
per 32-cycle frame, the one that has waited longest, antenna 0 first on a tie.
One antenna closes a window at most once in 64 cycles, so a slot never holds
two clusters and no cluster waits more than 63 cycles. Clusters finish in the
order in which they started, so a replaced weight is always the later solve's.

Numerics
--------

The solver works on ``N = NUM_GEN`` rows in 20-bit two's complement. Arithmetic
wraps at 20 bits where this section does not say otherwise. The input scale
leaves four bits of growth, and the model checks the largest values over random
clusters. For an active row ``g`` with index ``n_g`` and target ``c_g``:

.. code-block:: none

   p(k)     = pulse tap k (16-bit signed) for 0 <= k <= 63, else 0
   dist(i,j)= |delta(n_i, n_j)|
   M[i][j]  = p(dist(i,j)) >>> SH      for j < N, both rows active
   M[i][i]  = p(0) >>> SH              for an inactive row
   M[i][j]  = 0                        for j < N, i != j, either row inactive
   M[i][N]  = Re c_i  (0 if inactive)
   M[i][N+1]= Im c_i  (0 if inactive)

*QR.* For ``k = 0 .. N-2`` and then ``i = k+1 .. N-1``, rotation ``(k, i)``
zeroes ``M[i][k]`` against ``M[k][k]``. The result is the same as this
sequential order under any schedule that respects its dependencies. If
``M[k][k] < 0`` both rows are first negated in columns ``k .. N+1``. The
vectoring lane then runs 16 iterations on ``(x, y) = (M[k][k], M[i][k])``:

.. code-block:: none

   s_i = +1 if y >= 0 else -1
   x, y = x + s_i (y >>> i), y - s_i (x >>> i)

and each rotation lane applies the same ``s_i`` to its pair
``(u, v) = (M[k][j], M[i][j])`` for ``j = k+1 .. N+1``:

.. code-block:: none

   u, v = u + s_i (v >>> i), v - s_i (u >>> i)

``M[k][k]`` becomes the final ``x`` and ``M[i][k]`` becomes 0. Both rows see the
same gain, so no gain correction is needed. The rotation unit has one vectoring
lane and ``N + 1`` rotation lanes, one iteration per register stage, and the
direction bits reach the rotation lanes through registers.

*Back-substitution.* With ``R = M`` after QR, for ``i = N-1`` down to 0 and for
each of the two right-hand sides ``b = M[i][N]`` and ``b = M[i][N+1]``:

.. code-block:: none

   acc = b - sum over j > i of ((R[i][j] * w_j) >>> 15)     exact, 24-bit
   y   = acc saturated to 20 bits
   d   = R[i][i]

The products use the already solved weight component of the same right-hand
side. If ``|d| < PIVOT_FLOOR`` both components of ``w_i`` are 0. Otherwise, with
``dd = |d|`` and ``yy = y`` (``-y`` when ``d < 0``): if ``|yy| >= 2 dd`` the
component is ``+65535`` or ``-65535`` with the sign of ``yy``. Otherwise the
linear CORDIC divides:

.. code-block:: none

   r = yy ; q = 0
   for i = 0 .. 15:
       if r >= 0:  r, q = r - (dd >>> i), q + 2^(15-i)
       else:       r, q = r + (dd >>> i), q - 2^(15-i)

and the component is ``q``. ``w_i = (q_re, q_im)`` is the weight, 18 bits a
component with 15 fractional bits. An inactive row gives no weight. A weight
that was zeroed by the floor or saturated in either component increments
``SOLVE`` once.

``W = w`` is sent to generator ``i`` with the row's antenna and index. With
``SH = 0`` one unit of ``W`` is two sample units, and the correction that the
pulse applies at sample ``n`` is ``W p(|n - n_i|) / 2^14``.

Schedule
--------

A cluster reads ``N (N-1) / 2 + 1`` distinct taps from the solver's own
``fakeram7_64x21`` pulse copy. The rotation steps follow the dependencies of the
sequential order: rotation ``(k, i)`` needs ``(k, i-1)`` and ``(k-1, i)``, so the
QR takes ``2N - 3`` dependent steps. Each cluster issues row pairs to the
rotation unit in cycles that are distinct modulo 32, so that clusters started in
different frames never meet in a lane. The same rule holds for the division and
multiplier lanes of the back-substitution. The latency from the start of a
cluster to its last weight, ``L_SOLVE``, is a fixed number of cycles, at most
216 for ``NUM_GEN <= 4``, and the solver holds ``ceil(L_SOLVE / 32)`` working sets,
one for each cluster in flight.

Pulse generators
================

Each generator holds the 64 taps ``p(0) .. p(63)`` of a 127-tap symmetric real
pulse in its ``fakeram7_64x21`` (tap ``k`` at address ``k``, bits 15:0, bits
20:16 written as 0), and one context per antenna. A context has a queue of five
entries in booking order, each with an index ``n_p``, an 18-bit complex weight
and a weight-valid flag.

A pulse spans the 127 samples ``n_p - 63 .. n_p + 63`` of its antenna as they
leave the delay line. When the head entry's start sample ``n_p - 63`` leaves, the
pulse starts if its weight is valid, else the entry is removed and ``LATE``
increments. If a leaving index is already past the start
(``1 <= delta(n, n_p - 63) <= 511``) the head entry is removed in the same way.
While the pulse runs, the generator reads tap ``|n - n_p|`` one cycle ahead and
multiplies it by the weight in two pipeline stages. After ``n_p + 63`` has left
the entry is removed.

A weight from the solver updates the entry of its generator, antenna and index
and sets weight-valid. A weight whose entry has started, or no longer exists, is
discarded and increments ``DISCARD``.

Combine
=======

For each component of a leaving sample ``x`` (I with the real parts of the
weights, Q with the imaginary parts):

.. code-block:: none

   S = (x << 14) - sum over generators with a running pulse of (W * p(|n - n_p|))
   y = (S + 2^13) >>> 14       rounds to nearest, ties up
   y saturated to 16 bits

A sample with either component saturated increments ``SAT``. With ENABLE low
or BYPASS high the output is the delayed input unchanged.

ENABLE and BYPASS
=================

With ENABLE low the peak detector, scheduler, solver and generators are held
idle and cleared: windows, rankings, bookings, queues and clusters in flight.
The delay line keeps running. When ENABLE rises, detection starts with the next
accepted sample. BYPASS only selects the delayed input at the combine, and the
rest of the block runs on, counters included.

Timing budget
=============

Let ``t(n)`` be the port cycle of sample ``n``. The last sample of a window is
tested when the next sample arrives. A cluster is formed at most ``L_FORM = 56``
cycles after the close (excess, target and booking), waits up to 63 cycles for a
frame, and its last weight reaches its generator at most ``L_SOLVE + 4 = 220``
cycles after the start.
A pulse starts when its start sample reaches the generators, ``L_LEAD = 8``
cycles before it leaves the port.

.. list-table:: Look-ahead at each rate (cycles, with 8 cycles of jitter)
   :header-rows: 1

   * - case
     - 491.52 Msps
     - 245.76 Msps
   * - new peak at window start ``w``: ``t(w+32) - t(w-63)``, 95 samples
     - 214
     - 419
   * - earlier peak at ``w - 63``: ``t(w+32) - t(w-126)``, 158 samples
     - 350
     - 692
   * - close to last weight: ``L_FORM + 63 + L_SOLVE + 4``
     - 339
     - 339
   * - pulse lead ``L_LEAD``
     - 8
     - 8

Every booked peak is cancelled when ``D >= 214 + 339 + 8 = 561`` at 491.52 Msps
and ``D >= 419 + 339 + 8 = 766`` at 245.76 Msps. Earlier peaks re-solved with
a new window keep their new weights when ``D >= 350 + 347 = 697`` at 491.52
Msps and ``D >= 692 + 347 = 1,039`` at 245.76 Msps, so at ``D = 1,040`` both
rates are fully cancelled. Below those values the late weights are counted,
never applied out of place.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - drives
   * - ``clk_dsp``
     - 941 ps
     - 10 ns
     - everything but the APB slave
   * - ``pclk``
     - 4.0 ns
     - 10 ns
     - ``cfr_apb``

The clocks are asynchronous. ``rst_dsp_n`` and ``presetn`` are active low,
asserted asynchronously and released through two-stage reset synchronizers;
``test_mode`` bypasses the synchronizers. Every other flip-flop has a
synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous
reset.

A ``clk_dsp`` reset alone returns the settings and counters to their reset
values (ENABLE low), clears the delay line and every queue, and leaves the pulse
taps in the macros. While it is asserted and until its synchronizer releases,
``in_valid`` is ignored and ``out_valid`` is low. A ``pclk`` reset alone resets
only the APB slave and the sample stream runs on unchanged.

Crossings
---------

An APB access reaches ``clk_dsp`` through a four-phase request and acknowledge
pair, each through a two-stage ``cfr_sync``. Address, direction and write data
are held in ``pclk`` registers while the request is high and are sampled in
``clk_dsp`` only when the synchronized request is seen. Read data and the error
flag return the same way, held in ``clk_dsp`` registers while the acknowledge is
high. ``rst_dsp_n`` is also synchronized into ``pclk`` so that the APB slave
knows when ``clk_dsp`` is in reset. The pair returns to idle from a reset of
either side. Every crossing and asynchronous input is bounded by
``set_max_delay`` of 941 ps with ``-ignore_clock_latency``. There is no false
or multicycle path inside a clock.

Test
====

Every flip-flop is a scan flip-flop except the reset synchronizers. Eight
chains are stitched by location after global placement, seven on ``clk_dsp``
and one on ``pclk``, and no chain ends on a synchronizer's first stage. Clock
gates are ``ICGx1_ASAP7_75t_R`` behind ``cfr_clock_gate``, with SE from
``scan_en``. ``scan_in[7:0]`` and ``scan_out[7:0]`` are ports of the RTL, with
outputs tied low until the chains are inserted. In shift mode both clocks run
at 100 MHz with ``scan_en`` and ``test_mode`` high.
