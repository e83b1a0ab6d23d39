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

``NUM_GEN`` is a parameter of ``cfr_top``. Its value, 4, was set from the cell
count of the first full synthesis, as recorded in ``runs/``. The solver with
outside pulses supports 4 only: at 5 its back-substitution lanes would
need 33 issues in a 32-cycle frame, and at 3 the issue tables do not fit
either, so an elaboration check refuses every other value (Sizes and
margins).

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

A sample that meets both conditions is counted in ``BREACH`` only. Neither
breach stops the block. Samples that were accepted leave at their own time
with their own value.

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
``SH = 0`` for ``NUM_GEN <= 4``, 1 for 5 and 2 for 6. With ``SH = 0`` it is half the
excess, in sample units, at the peak's phase, and at most 23,171 in magnitude.

Booking
-------

Each generator ``g`` keeps, for each antenna ``a``, the index ``LAST[g][a]`` and
target ``TGT[g][a]`` of its last booked peak and a countdown ``RECENT[g][a]``.
The countdown is loaded with 448 at a booking and counts down by one on every
sample of antenna ``a`` accepted afterwards, to 0. A booking is made at most 56
cycles after the close, so up to about 60 samples after its peak, and while the
countdown is non-zero every candidate lies less than 512 samples after ``LAST``.
The modular comparison below therefore never wraps. At 0 the generator is free
for every later candidate, which lies at least 448 - 60 samples after ``LAST``.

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

A candidate with ``E > 0`` that is not timely (Clusters) or whose start
sample ``n - 63`` was never accepted is refused before the generators are
tried. It is not booked, leaves ``LAST``, ``TGT`` and ``RECENT`` unchanged and
increments ``LATE``. A candidate whose start sample has already reached the
generators is one case of a peak that is not timely. The start sample was
never accepted when ``n < 63`` and the antenna's index has not wrapped since
the last restart. A refused peak could not get its weight before its pulse
starts, so no cluster counts on it, and every new peak of a cluster gets its
weight in time.

The test is made for the four kept candidates of the closing window and for
``LAST[g][a]`` of every generator in one cycle, ``L_TEST`` cycles after the
close, against the horizon of the cluster's own ``cl_valid``, which comes
exactly ``L_FORM`` cycles after the close. The scheduler keeps the results for
the booking and for the rows. The rows are taken from ``LAST`` as it was in that
cycle, so a booking made after it for a later window of the antenna does not
change them. That happens only when a window closed by the timeout is
followed within a few cycles by the next close: the earlier cluster may then
take a peak as a row whose generator the later window books again, and the
later cluster, which replaces it or follows it, has that peak as an outside
pulse. The index of the last sample of each antenna
that has passed the horizon's read point is 1,023 after a reset or restart,
so that a sample 0 that has not passed reads as such.

Clusters
--------

A cluster is the set of booked peaks whose weights one solve sets, its rows,
together with the other booked pulses that reach them, its outside pulses.
Row ``g`` belongs to generator ``g``, so a cluster holds at most one row per
generator. A window that booked no peak forms no cluster.

A booked peak ``P = LAST[g][a]`` is *open* while ``RECENT[g][a] != 0``, its
queue entry exists and its pulse has not started. It is *timely* when its
start sample ``n_P - 63`` reaches the generators (stage L0) more than
``H = 63 + L_SOLVE + 4`` cycles after the cluster's ``cl_valid``, 258 at the
RTL's ``L_SOLVE = 191``. The last weight of a cluster is on the solver's port
at most ``63 + L_SOLVE`` cycles after ``cl_valid`` (the wait for a frame and the
solve), and it updates its generator's entry ``L_TAKE`` cycles later, in
time if that is earlier than the pulse's start. ``L_TAKE`` is 1 in the RTL,
and the rule allows 4, as the timing budget does, so that up to three
registers can be added to the weight broadcast during timing closure without
a change of the rule.

The rows are taken in three steps, each only for generators that have no row
yet:

1. the peaks booked in the window, the new peaks, which are timely because
   the others were refused at booking;
2. when the cluster replaces a waiting one (Weight solver), every row of the
   replaced cluster that is still ``LAST`` of its generator, open and timely;
3. repeatedly, until no more join, ``LAST[g][a]`` of every generator without a
   row, when it is open, timely and within 63 samples of a row
   (``|delta(n_P, n_i)| <= 63`` for some row ``i``).

Only the last booking of a generator can join. An older booking lies at least
127 samples before the last one, and the last one lies before the new peaks, so
any chain of rows with steps of at most 63 samples that comes within 63 samples
of the older booking passes within 63 samples of the last one first. The last
one then joins, or it cannot because it has started or is not timely, and then
neither can the older one, which starts earlier. Each round of step 3 adds at
least one row, so at most ``N - 1`` rounds are needed, and with one candidate
per generator the rows do not depend on the order in which generators are
tried.

Every other queue entry of the antenna whose index lies within 63 samples of a
row is an outside pulse: a pulse that has started, a peak that is not timely,
or an older booking of a generator that has a row. Its weight is not solved
again and no weight is sent for it. Its contribution at each row enters the
solve at the weight that it will play (Weight solver, Outside pulses). At
``NUM_GEN = 4`` at most ``NUM_OUT = 3`` outside pulses reach one cluster, as
``model/check_outside.py`` proves over every arrangement of bookings; the
figures for other values of ``NUM_GEN`` are under Sizes and margins.

An outside pulse never becomes a row of a later cluster. A pulse that has
started stays started, a later cluster has a later horizon, so a peak that is
not timely here is not timely later, and an older booking never becomes
``LAST`` again. This is what makes the weight of an outside pulse final before
the solve ends.

Remaining error
---------------

Where the rule admits every booked peak within reach as a row, every row ends
at the threshold amplitude to within the numerics (Weight solver, Tolerance).
A peak ``P`` that is an outside pulse of later clusters keeps the weight of
its own last solve, which counted on the weights that its neighbours had then
and on 0 for pulses booked later. Its amplitude therefore moves by

.. code-block:: none

   e_P = sum over pulses i within 63 samples of P of (W_i - W'_i) p(dist(n_P, n_i)) / 2^14

in sample units at ``SH = 0``, with ``W_i`` the weight that pulse ``i`` plays
and ``W'_i`` the weight that ``P``'s last solve assumed for it (0 for a pulse
that was not booked then). The sum runs over every later cluster that has
``P`` as an outside pulse. For a
single new peak ``N`` this is the share ``W_N p(dist) / p(0)`` of ``N``'s own
correction, or ``p W`` of its excess in the terms of the review. At 245.76
Msps and ``D = 800`` a peak ``E`` whose pulse starts before the earliest
weight of a new neighbour ``N`` is fixed, and with ``p(56) = 0.5 p(0)`` and
both peaks at 1.3 A it ends at about 0.925 A. ``make overlap-check`` checks at every
fixed peak of its cases that the output misses ``A`` by no more than
``|e_P|``, computed from the model's trace, plus the tolerance.

Such a peak arises only when ``D`` is below the budget of the peak's position
in the chain (Timing budget), or when its generator already holds a row of the
cluster through a later booking. A peak that was refused at booking plays no
pulse and keeps its full excess.

Weight solver
=============

Clusters wait in one slot per antenna. The solver starts at most one cluster
per 32-cycle frame, the one that has waited longest, antenna 0 first on a tie.
One antenna closes a window at most once in 64 cycles, so a slot never holds
two clusters and no cluster waits more than 63 cycles. Clusters finish in the
order in which they started, so a replaced weight is always the later solve's.

The 64-cycle spacing does not hold after a stream stops. A window closed by
the timeout can be followed within a few cycles by the close of the next
window, when the restart begins just before an index with ``n mod 32 = 31``.
Both windows then lie in one aligned block of 32 indices, and their two
clusters are formed a few cycles apart. A cluster replaces its antenna's
waiting cluster when that one was formed less than 64 cycles earlier and has
not started in the cycle in which the new cluster's rows are taken, 5 cycles
before its ``cl_valid``. From that cycle on the waiting cluster is not
started, even if a frame begins before the new ``cl_valid``. Such a frame
starts no cluster at all: its start is not passed to the other antenna's
waiting cluster, which takes the next frame (bench case ``cancel``). The
cancelled frame lengthens no wait. It would have started the replaced
cluster, which has waited longer than the other antenna's, so that cluster
starts in the same frame as it would have after a start of the replaced one,
and the replacing cluster waits for a later frame like any new cluster.
Clusters formed 64 cycles or more apart never replace one another, because
the earlier one has started by then. The replaced cluster sends no weight, so the newer one
takes over its rows (Clusters, step 2). A row of the replaced cluster that is not taken over
because it has started or is no longer timely is an outside pulse of the newer
cluster when it reaches one of its rows.

``model/check_wait.py`` proves the wait of at most 63 cycles by a search of
every state of the slots, the frames and the hold, over every sequence of
rows cycles of both antennas with timeouts and replacements on either. It
also shows that 63 is reached, by a cluster that a cancelled frame passes
over as well. The proof relies on a timeout close coming at least 70 cycles
after the previous rows cycle of its antenna (it also holds with 67, not with
66). The timeout gives at least 159
(160 cycles from the window's first sample, less the cycle by which antenna
1's close is late when antenna 0 closes in the same cycle). With 66 a
waiting cluster can be overwritten by the second cluster of a timeout pair.

Outside pulses
--------------

An outside pulse ``P`` reaches row ``i`` with ``W_P p(dist(n_i, n_P))``, where
``W_P`` is the weight that ``P`` plays: the last weight that reached its
generator before its pulse started, or 0 when its entry was removed as late.
The rows' targets are therefore ``c_i - sum over P of W_P u_P[i] / 2^15`` with
``u_P[i] = p(dist(n_i, n_P))``, and by linearity

.. code-block:: none

   w = G^-1 c - sum over P of W_P G^-1 u_P

``W_P`` may come from a cluster of the same antenna that started up to one
frame earlier and finishes up to ``L_SOLVE - 32`` cycles after this one
starts, so it is not known when the solve starts. The solver carries each
``u_P`` as a real column of its working set through the rotations and the
back-substitution, which gives ``z_P = 2^(15 - S_U) G^-1 u_P``, and takes the
weighted sum at the end of the solve, before any weight is sent. No outside weight is
subtracted before the solve. Doing so for the weights that are already final
at the start would need their own read and multiply at the start, and would
not shorten the working sets, because all ``NUM_OUT`` outside pulses of a
cluster can still be waiting for their weights: at 245.76 Msps and
``D = 800``, the three new peaks of one window are outside pulses of the next
window's cluster, because their pulses start before its horizon, while their
own solve is still running.

Every ``W_P`` is final when the solver reads it. A weight for ``P`` can only
come from a cluster in which ``P`` is a row, which started before this one
(Clusters), and every such cluster has updated its generators by
``L_SOLVE - 32 + L_TAKE`` cycles after this one started. A read issued in
cycle ``r`` returns, two cycles later, the weight that the entry holds after
the updates of cycle ``r``, so the first read is issued
``L_READ >= L_SOLVE - 28`` cycles after the start, which allows the same 4
cycles for ``L_TAKE`` as the horizon (Schedule). The read goes to every
generator with the antenna and the index, and the one generator that holds
the entry answers, because a peak is booked in one generator only. It
returns the weight of the entry with index ``n_P`` on the cluster's antenna if
the entry exists and its weight is valid, else 0. An entry's weight no longer
changes once its pulse has started, and an entry removed as late reads 0.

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
``M[k][k] < 0`` both rows are first negated in columns ``k .. N+1+NUM_OUT``.
The vectoring lane then runs 16 iterations on
``(x, y) = (M[k][k], M[i][k])``:

.. code-block:: none

   s_i = +1 if y >= 0 else -1
   x, y = x + s_i (y >>> i), y - s_i (x >>> i)

and each rotation lane applies the same ``s_i`` to its pair
``(u, v) = (M[k][j], M[i][j])`` for ``j = k+1 .. N+1``:

.. code-block:: none

   u, v = u + s_i (v >>> i), v - s_i (u >>> i)

``M[k][k]`` becomes the final ``x`` and ``M[i][k]`` becomes 0. Both rows see the
same gain, so no gain correction is needed. The rotation unit has one vectoring
lane and ``N - 1`` rotation lanes, one iteration per register stage, and the
direction bits reach the rotation lanes through registers. Each rotation
passes the lanes three times (Schedule): the matrix columns right of the
pivot, the two right-hand sides, and the outside columns.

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
component with 15 fractional bits. No weight is sent for an inactive row, but
the value solved for it, one or two units from 0 after the rotations, enters
the products of the rows above it. A weight that was zeroed by the floor or
saturated in either component increments ``SOLVE`` once.

``W = w`` is sent to generator ``i`` with the row's antenna and index. With
``SH = 0`` one unit of ``W`` is two sample units, and the correction that the
pulse applies at sample ``n`` is ``W p(|n - n_i|) / 2^14``.

*Outside columns.* Column ``N + 2 + k`` holds ``u_P`` of the cluster's outside
pulse ``k`` (``k = 0 .. NUM_OUT - 1``): ``M[i][N+2+k] = p(dist(n_i, n_P)) >>>
SH`` for an active row, and 0 for an inactive row and in every row of an
unused column. The rotations apply to it as to the right-hand sides.
Back-substitution runs on it as on one component of a right-hand side, with
its own solved values ``z_j``, in units of ``2^(15 - S_U)``, ``S_U = 3``:

.. code-block:: none

   acc = M[i][N+2+k]
   for j = N-1 down to i+1:
       acc = acc - ((R[i][j] * z_j) >>> (15 - S_U))   exact, 24-bit
   y = (acc >>> S_U) saturated to 20 bits

and ``y`` divides as for a weight. ``S_U`` gives the outside values a range
of ``+-16`` times the ratio of a pulse to a row, against ``+-2`` for a weight:
rows that are close together make ``G^-1`` large, and two rows 2 samples
apart already give ``z`` of about 10 while their weights, solved from targets
of at most 0.7 ``p(0)``, stay in range. The shift is taken only at the
division, so that the QR and the sums keep the precision of the taps; taken
at the input instead it raised the worst miss of the model's sweep from
about 36 to 135 sample units.

The pivot floor and the division are those of the weights, so ``z_i`` is 0
where the floor zeroes ``w_i``, and it lies within ``+-65535``, that is
``+-16`` in units of ``2^(15 - S_U)``. An unused column gives a ``z`` of one
unit from the division of 0, and its weight is taken as 0, so it adds
nothing. The outside pulses fill the columns in generator order and, within
a generator, in queue order; the weights do not depend on the order.

*Correction.* For each active row ``i`` and each component, with ``W_k`` the
outside weight read for column ``k`` (0 for an unused column):

.. code-block:: none

   acc = w_i - sum over k of ((W_k * z_k,i) >>> (15 - S_U))   exact, 24-bit
   W_i = acc saturated to +-65535

``SOLVE`` increments once for a row whose weight was zeroed by the floor, or
saturated in either component by the division or by the correction, or one of
whose outside values ``z`` was saturated by the division or at the division's
input while its column is used.

*Tolerance.* Where every peak within reach is a row or an outside pulse, each
row ends at the threshold amplitude ``A`` to within 1% of ``A`` or 48 sample
units, whichever is larger, plus about ``2 (|W_k| / 2^12 + 1) p(0) / 2^14``
sample units for each outside pulse ``k`` of its cluster. That term comes
from the 12 fractional bits of ``z_k,i``, whose error the correction
multiplies by ``W_k``, so it grows with ``|W_k|`` and not with ``A``. The
error comes from the truncating shifts of the CORDIC iterations in the
excess, the QR and the division, the 15 fractional bits of the weights, the
12 of the outside values and the rounding of the output. It is roughly
constant in sample units and largest for a single row, where the truncations
add up on a small target: the model's sweep of 30,000 random clusters of one
to four rows with up to three outside pulses, whose weights reach 20,000 at
``T = 1024`` and scale with ``T``, gives 36.1 sample units at worst (0.22% of
``A`` at ``T = 1024``), excluding clusters with a ``SOLVE`` event.
One unit of a weight component moves its peak by ``p(0) / 2^14``, about 2
sample units. ``model/check_growth.py`` repeats the sweep against the
tolerance.

Schedule
--------

A cluster reads ``N (N-1) / 2 + 1 + N NUM_OUT`` taps from the solver's own
``fakeram7_64x21`` pulse copy, 19 at ``N = 4``, one per cycle in the first
cycles of its frame. The taps of rows 0 and 1 come first, the matrix taps and
then the outside taps, because the first rotation takes these two rows. The
words below the diagonal of column 0 are not kept in the working set: the
tap of each pair ``(0, i)`` is caught in a register as it is loaded, and read
again from the pulse copy where its rotation comes too late for that (pair
``(0, 3)`` at ``N = 4``), 20 reads in all.

The rotation steps follow the dependencies of the sequential order: rotation
``(k, i)`` needs ``(k, i-1)`` and ``(k-1, i)``, so the QR takes ``2N - 3``
dependent steps. Each rotation is issued three times to the ``N - 1``
rotation lanes: for the matrix columns right of the pivot, ``L_RHS = 3``
cycles later for the two right-hand sides, and ``L_SECOND = 6`` cycles after
the first for the outside columns of rows ``k`` and ``i``. Each stage's
direction bit reaches the later issues through registers, so the vectoring
lane runs once. The back-substitution issues each step for the two
components of ``c`` and, in two more cycles, for the outside columns, two at
a time in the two lanes. Each cluster issues to a lane only in cycles that
are distinct modulo 32, so that clusters started in different frames never
meet: at ``N = 4`` a cluster takes 18 of 32 cycles of the rotation unit, 21
of 32 of the back-substitution lanes and 20 of 32 of the pulse copy. An
elaboration check of the RTL refuses a ``NUM_GEN`` whose tables do not fit.

The solver reads the outside weights from the generators ``L_READ`` cycles
after the start, once every cluster started before has sent its last weight,
forms the corrections of all rows as their back-substitution ends and sends
the ``N`` weights in the last ``N`` cycles of the solve. ``L_SOLVE``, the
latency from the start of a cluster to its last weight on the weight port, is
a constant of the RTL's issue tables, and the solver holds
``ceil(L_SOLVE / 32)`` working sets, one for each cluster in flight. At
``N = 4`` the tables give ``L_SOLVE = 191`` cycles, six working sets, with
``L_READ = 163`` and the weight of row ``g`` on the port 191 - ``g`` cycles
after the start; the timing budget allows up to 217.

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

Each generator answers the solver's weight read (Weight solver, Outside
pulses): given an antenna and an index, it returns the weight of that
context's entry with that index if the entry exists and its weight is valid,
and 0 otherwise. It also shows the scheduler, for every entry of both
contexts, whether the entry exists, its index and whether its pulse has
started.

``LATE`` counts both the entries removed at their start without a valid
weight and the candidates refused at booking (Booking).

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
tested when the next sample arrives. A cluster is formed exactly ``L_FORM = 56``
cycles after the close (excess, target, booking and rows), waits up to 63
cycles for a frame, and its last weight reaches its generator at most
``L_SOLVE + 4`` cycles after the start, 196 for the target ``L_SOLVE = 192``.
The tables below are worked at that target, so the RTL's 191 leaves one cycle
in hand in each.
A pulse starts when its start sample reaches the generators, ``L_LEAD = 8``
cycles before it leaves the port.

A booked peak ``k`` steps of at most 63 samples before the window start ``w``
starts its pulse with sample ``w - 63 (k + 1)``, so the window's look-ahead to
it spans ``95 + 63 k`` samples.

.. list-table:: Look-ahead at each rate (cycles, with 8 cycles of jitter)
   :header-rows: 1

   * - case
     - samples
     - 491.52 Msps
     - 245.76 Msps
   * - new peak (``k = 0``): ``t(w+32) - t(w-63)``
     - 95
     - 214
     - 419
   * - earlier peak within 63 of a new one (``k = 1``)
     - 158
     - 350
     - 692
   * - peak joined through one earlier row (``k = 2``)
     - 221
     - 486
     - 964
   * - peak joined through two earlier rows (``k = 3``)
     - 284
     - 622
     - 1,236
   * - close to last weight: ``L_FORM + 63 + L_SOLVE + 4``
     -
     - 315
     - 315
   * - pulse lead ``L_LEAD``
     -
     - 8
     - 8

A peak at step ``k`` is timely at every ``D`` at or above its look-ahead plus
323 cycles:

.. list-table:: Smallest ``D`` at which a peak is timely
   :header-rows: 1

   * - step
     - 491.52 Msps
     - 245.76 Msps
   * - ``k = 0`` (new peak)
     - 537
     - 742
   * - ``k = 1``
     - 673
     - 1,015
   * - ``k = 2``
     - 809
     - 1,287
   * - ``k = 3``
     - 945
     - 1,559

At ``D = 1,040`` every peak of a cluster is timely at 491.52 Msps, and at
245.76 Msps every new peak and every earlier peak within 63 samples of a new
one, with 25 cycles to spare. The review's cases (R17, R18 and R19) lie
within these steps, so their peaks end at the threshold amplitude. A peak that
is not timely is an outside pulse with its weight fixed (Clusters, Remaining
error), and a new peak that is not timely is refused at booking and counted
as ``LATE`` (Booking).

Sizes and margins
=================

The sizes below follow from the traffic contract, the timing budget and the
numerics. Where a figure depends on ``NUM_GEN``, it is given for 4.

Delay range
-----------

The shortest path from the input port to the output port takes 11 cycles. The
port register (S1) is followed by one cycle in the holding register, from which
the read select loads L0, and by the eight stages from L0 to the output
register: tap address, tap, two multiplier stages and four combine stages.
``D_MIN = 16`` keeps five cycles in hand for registers that timing closure may
add on the holding-word read or on the generator sums.

The timing budget gives the smallest ``D`` at which each kind of peak is
timely. The reset value of DELAY, 1,040, meets it for earlier peaks within 63
samples of a new one at both rates, with 25 cycles to spare at 245.76 Msps
(1,015 needed at ``L_SOLVE = 192``). A register added between the input port
and the peak detector, or a fifth register on the weight broadcast, must
therefore be paid for within ``L_FORM`` or ``L_SOLVE``, and ``L_FORM +
L_SOLVE`` may not exceed 273.

Look-ahead
----------

A window that starts at sample ``w`` re-solves a booked peak within 63
samples of a new peak as early as ``w - 63``, whose pulse starts with sample
``w - 126``, and a peak joined through ``k - 1`` earlier rows as early as
``w - 63 k``. The window closes when sample ``w + 32`` arrives, so the
look-ahead spans ``95 + 63 k`` samples, 158 for ``k = 1``. That is at most 342
cycles at 491.52 Msps and 684 cycles at 245.76 Msps for ``k = 1``, or 350 and
692 with the 8 cycles of jitter used in the timing budget. Whether a deeper
peak joins is decided at each cluster by its horizon (Clusters), not by ``k``.

The horizon needs the index of the sample that reaches the generators ``H``
cycles later. The slot ring has a second read point ``H`` slots ahead of its
output for this, and the scheduler counts the samples of each antenna that pass
it. When ``D`` is too short for the point to lie inside the ring, every sample
in flight reaches the generators within ``H`` cycles, so no earlier peak is
timely and only new peaks are rows.

Slot ring
---------

The ring holds one entry of two bits (valid and antenna) for each port cycle of
the last ``D - F`` cycles, so it needs ``1040 - F`` entries. ``F`` is at most 16,
because ``D - F`` cannot be negative at ``D_MIN``. The entries form
``ceil((1040 - F) / 32)`` rows of 32, and only the row under the write pointer
is clocked in a given cycle.

Queue depth
-----------

A queue entry exists from its booking, which comes after sample ``n_p + 1`` has
arrived, until sample ``n_p + 63`` has left the delay line, ``D - 8`` cycles
after it arrived. The entries of one context are at least 127 samples apart.
Six live entries would put ``n_1`` and ``n_6`` at least 635 samples apart, so
sample ``n_6 + 1`` would have to arrive 573 samples after ``n_1 + 63`` and
within 1,032 cycles of it. The contract allows at most 482 samples in 1,040
cycles, so no more than five entries are ever live, and a queue of five never
refuses a booking under the contract. Five live entries need 446 samples within
1,032 cycles, which full-rate traffic delivers, so four entries would not be
enough.

Waiting slots
-------------

One antenna closes a window at most once in 64 cycles, because its 32 samples
arrive at least two cycles apart. A cluster waits longest, 63 cycles, when it is
formed just after a frame starts and the other antenna's cluster, formed no
later, takes the next frame. One slot per antenna is then enough, provided the
clusters of one antenna are formed at least 64 cycles apart. This holds because
every cluster is presented to the solver exactly ``L_FORM`` cycles after its
close, whatever the number of candidates or the other antenna's bookings. The
one exception is a timeout that closes both antennas' windows in the same
cycle, after which antenna 1's cluster is presented one cycle later. A
formation time that varied could let a cluster formed late and then passed over
still wait when the next cluster of its antenna is formed.

Working sets and solver latency
-------------------------------

.. list-table:: Path from the start of a cluster to its last weight (``NUM_GEN = 4``)
   :header-rows: 1

   * - step
     - cycles
   * - tap reads: the six matrix taps of rows 0 and 1 first, then their six outside taps, then the rest of the 19
     - about 10 to the first rotation
   * - QR: ``2N - 3 = 5`` dependent rotations of about 18 cycles (input stage, 16 iterations, write-back)
     - about 90
   * - outside columns: second issue of each rotation ``L_SECOND`` cycles later, set by the last outside taps of rows 0 and 1
     - about 7
   * - back-substitution: four rows of about 21 cycles (product, accumulate and saturate, pivot checks, 16 iterations, conversion), the outside columns behind the weights
     - about 84
   * - correction: product of the read weights, sum, saturation, weights sent
     - about 5
   * - total
     - about 196
   * - issue tables of the RTL, ``L_SOLVE``
     - 191
   * - bound
     - 217

The outside weights are read ``L_READ`` cycles after the start, at least
``L_SOLVE - 28`` so that the cluster started one frame earlier has updated its
generators (Weight solver, Outside pulses), and the read is over before the
last outside values of row 0 are ready, so it adds nothing to the path. The
steps above add up to about 196 cycles, and the issue tables of the RTL place
them in 191 (163 for the first read, row 0's value at the divider at 182 and
its outside values at 185 and 187), so six working sets suffice, as in
release 1.0; every cycle above 192 would cost a seventh set. The solver
starts at most one cluster per frame and keeps each one for ``L_SOLVE``
cycles.

A working set holds, for each of the ``N`` rows, the ``N`` matrix words of 20
bits, the ``NUM_OUT`` outside columns and the two right-hand sides of 24 bits,
and the row's index and active bit, and for each outside column the pulse's
index and a used bit. The ``N - 1`` words below the diagonal of column 0 are
not kept: they are taps that no rotation changes before ``(0, i)`` uses them,
so each is caught in one of ``N - 1`` registers shared by all sets as it is
loaded, or read again from the pulse copy (Schedule). A set therefore holds
``N (20 N + 24 NUM_OUT + 59) + 1 + 11 NUM_OUT - 20 (N - 1)`` bits, 818 at
``N = 4``, with the outside columns in 24 bits like the right-hand sides. The weights and the outside values ``z``
replace the right-hand sides and the outside columns as they are solved, so
the correction needs no storage of its own.

Outside pulses
--------------

.. list-table:: Outside pulses that can reach one cluster (``model/check_outside.py``)
   :header-rows: 1

   * - ``NUM_GEN``
     - ``NUM_OUT``
   * - 3
     - 2
   * - 4
     - 3

Rotation unit occupancy
-----------------------

A cluster issues ``N (N - 1) / 2`` row pairs to the rotation unit three
times, 18 issues at ``N = 4``, in table cycles that are distinct modulo 32.
All clusters use the same table and start on frame boundaries, so in any 32
consecutive cycles the unit takes at most ``3 N (N - 1) / 2`` issues, however
many clusters are in flight: 56% of its cycles at ``N = 4``. The
back-substitution lanes take ``3 (N (N - 1) / 2 + 1)`` issues per frame, 21
at ``N = 4`` and 33 at 5, which is why ``NUM_GEN`` is limited to 4, and the
pulse copy 20 reads.

Formats and guard bits
----------------------

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - largest magnitude
   * - vectoring input ``4 I``, ``4 Q``
     - 20
     - 131,072
   * - ``MAG``
     - 20
     - 305,253 (``K sqrt(2) 2^17``)
   * - target ``c`` (``SH = 0``)
     - 20
     - 23,171, half the excess in sample units
   * - Gram entry ``p(k) >>> SH``
     - 20
     - 32,767
   * - ``R`` and right-hand sides after QR, ``N = 4``
     - 20
     - about 292,700 for ``G`` and 207,000 for ``c`` by the bound below
   * - outside column ``u_P`` after QR, ``N = 4``
     - 20
     - about 292,700, as a Gram column
   * - outside value ``z``
     - 18
     - 65,535, which is 16 units of ``2^12``
   * - correction sum, before saturation
     - 24
     - 65,535 + 3 x 65,535 x 65,535 / 2^12, below 2^22
   * - corrected weight component
     - 18
     - 65,535
   * - back-substitution accumulator
     - 24
     - below ``2^22``
   * - weight component
     - 18
     - 65,535

Gram entries enter at the scale of the taps and targets at half the excess, so
both start below ``2^15`` and leave four bits of growth in the 20-bit format.
Every row takes part in ``N - 1`` rotations, three at ``N = 4``, each with the
CORDIC gain ``K``. A rotation keeps the norm of each column, which is at most
``sqrt(N) = 2`` times its largest entry. Together these give ``K^3 x 2 = 8.9``
as the growth of a column, within the factor of 16. The bound is not strict,
because a rotation can combine two rows that have passed through different
numbers of rotations. Over every possible sequence of directions the growth
could reach ``K^5 x 2 = 24``. The directions that Gram matrices produce stay
well below that, and ``model/check_growth.py`` checks the largest value over
random clusters. At five rows ``SH = 1`` halves both inputs, which gives
``K^4 sqrt(5) / 2 = 8.2``. At six rows the model found a cluster that reaches
758,555 with ``SH = 1``, above the 20-bit range, so ``SH = 2`` quarters both
inputs there.

In the back-substitution ``|b| < 2^19`` and each product term is below
``2^20``, so the sum of at most ``N - 1`` terms stays below ``2^22``, and below
``2^23`` at ``NUM_GEN = 6``.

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
high. The request synchronizer is outside the ``clk_dsp`` reset. A ``clk_dsp``
reset keeps an acknowledge and its data while the request stands, answers a
request that it sees during the reset at once with an error, and leaves the
``clk_dsp`` side idle once the request falls. ``rst_dsp_n`` is also
synchronized into ``pclk``, and the APB slave completes an access that starts
while it sees ``clk_dsp`` in reset with PSLVERR and raises no request. Every
other access waits for its acknowledge. A ``pclk`` reset drops the request,
and the slave takes a new access only once it sees the acknowledge low. Every
crossing and asynchronous input is bounded by ``set_max_delay`` of 941 ps
with ``-ignore_clock_latency``. There is no false or multicycle path inside a
clock.

Test
====

Every flip-flop is a scan flip-flop except the reset synchronizers. Eight
chains are stitched by location after global placement, seven on ``clk_dsp``
and one on ``pclk``, and no chain ends on a synchronizer's first stage. Clock
gates are ``ICGx1_ASAP7_75t_R`` behind ``cfr_clock_gate``, with SE from
``scan_en``. ``scan_in[7:0]`` and ``scan_out[7:0]`` are ports of the RTL, with
outputs tied low until the chains are inserted. In shift mode both clocks run
at 100 MHz with ``scan_en`` and ``test_mode`` high.

Scan insertion
==============

Synthesis maps every flip-flop to a non-scan cell. Afterwards each one except
the reset synchronizers is replaced by an ``SDFHx1_ASAP7_75t_R`` with SE from
``scan_en``. The ASAP7 scan flip-flops have only an inverted output (QN), so
every stage of a chain inverts the shifted data, and a chain of odd length
delivers its scan-in pattern inverted at ``scan_out``.

About 23,000 ``clk_dsp`` flip-flops are divided evenly among chains 0 to 6,
about 3,300 each, and chain 7 holds the roughly 90 ``pclk`` flip-flops of the
APB slave and its side of the crossing. A shift of the longest chain takes
about 33 µs at 100 MHz. The chain count, the clock-gate enables and the reset
bypass in shift mode are given under Test.

Every flip-flop captures on the rising edge and no chain mixes clocks, so a
lockup latch (``DLLx1_ASAP7_75t_R`` on the clock of the sending flip-flop) is
needed only where a chain passes from one clock or edge to another. Hold in
shift mode is repaired like any other path.

Size
====

The size is measured at ``NUM_GEN = 4`` on the synthesized netlist of the RTL
of commit ``3f08c09`` (run size-1). It has 144,009 cells, the 144,002
standard cells below and the seven macros, as in run rows-1. ``make
cell-count`` gives every cell to exactly one unit, by its hierarchical name
or by the named net that it drives. A logic cell that has neither goes to
the one unit that its fanout reaches, else to the one unit that drives its
inputs, and a cell that reaches several units is left unattributed. The
count must equal the cell count of the netlist.

The plan estimated the size before the first synthesis. It counted
flip-flops bit by bit and logic cells by rules of thumb, calibrated by
mapping the project's 20-bit prefix adder and a 20 x 18 multiplier alone to
the ASAP7 RVT cells with Yosys and ABC:

* a 20-bit parallel-prefix adder or subtractor takes about 110 cells, and each
  CORDIC iteration of a lane holds two or three of them;
* a multiplier takes about 4 cells per partial-product bit, so a 20 x 18
  multiplier takes about 1,400;
* a stored bit with its write select and read multiplexer adds about 2 cells;
* buffering, sizing and hold repair add 10% to the logic cells;
* a logic cell averages 0.12 µm², and every flip-flop becomes an
  ``SDFHx1_ASAP7_75t_R`` of 0.36 µm².

This gave 23,000 flip-flops and 89,600 logic cells, about 113,000 placed
cells and 19,100 µm², of which about 104,000 cells would come out of
synthesis.

Two effects reach every unit, and the plan counted neither. The flip-flop
that synthesis maps to, ``DFFHQNx1_ASAP7_75t_R``, has only an inverted
output, so 13,628 inverters are driven directly by a flip-flop (``DFFHQx4``,
which has a true output, is excluded because it has no scan twin).
Synthesis also inserts 7,867 buffers, which global placement removes and
replaces with its own. Together these are 21,495 cells, 15% of the netlist,
but only about 1,200 µm². The standard cells of the netlist take
19,107.6 µm² with the flip-flops still unscanned at 0.29 µm² each.

.. list-table:: Standard cells by unit at synthesis, ``NUM_GEN = 4`` (run size-1)
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - inverters at flip-flop outputs
     - buffers
     - plan
     - difference from the plan
   * - input stage
     - 526
     - 93
     - 76
     - 25
     - 390
     - Flip-flops as planned. The rest is the output inverters and buffers.
   * - delay line
     - 1,777
     - 364
     - 245
     - 106
     - 1,400
     - Flip-flops as planned. The rest is mostly the output inverters and buffers.
   * - slot ring
     - 4,624
     - 2,245
     - 87
     - 301
     - 6,160
     - Below the plan. A ring row is written whole from a 64-bit assembly row
       behind its own clock gate, so a stored bit needs no write multiplexer.
       The assembly row and the read row add 128 flip-flops to the 2,048 ring
       bits.
   * - peak detector
     - 5,017
     - 957
     - 594
     - 220
     - 2,350
     - The squares are pipelined in partial products of six-bit halves, the
       threshold is squared in three registered steps, and each antenna holds
       a waiting and a pending sample with its value, magnitude and index.
       The plan counted 400 flip-flops.
   * - scheduler
     - 14,587
     - 2,492
     - 1,171
     - 1,156
     - 5,650
     - Closed windows wait in two slots per antenna (864 bits against 632
       planned), because a window can close shortly after a timeout before the
       previous one has been booked. The rankings insert a candidate at any
       position, the slots and the booking state load from several sources,
       and each generator's distance is compared with every other generator's
       to find the one booked latest. The plan gave this logic 2 cells a bit.
   * - excess
     - 15,136
     - 2,278
     - 1,327
     - 276
     - 13,150
     - One lane for both antennas, as planned. The excess over the plan is the
       output inverters.
   * - solver control
     - 3,366
     - 797
     - 352
     - 230
     - 1,920
     - The waiting slots hold 408 bits, and the write-back stages carry the set
       and both rows of a rotation for 16 cycles (112 bits).
   * - working sets
     - 18,971
     - 3,696
     - 2,645
     - 1,782
     - 14,050 with the reads
     - Six sets of 557 bits (``L_SOLVE = 179``) instead of seven of 670, of
       which synthesis keeps 3,270 bits. Every row has a registered copy of
       each write select for each word that it writes (426 flip-flops) and its
       own clock gate (24). A matrix word or right-hand side takes one of four
       sources, so its write multiplexer is about 3 cells a bit.
   * - working-set reads and selects
     - 6,411
     - 273
     - 567
     - 682
     - in the working sets
     - AND-OR multiplexers read the rotation unit's inputs and the
       back-substitution's operands from all six sets. Their one-hot selects
       are registers, with a copy per word: 216 read selects, 12 slot-choice
       copies and 45 operand selects.
   * - rotation unit
     - 25,973
     - 4,110
     - 2,400
     - 426
     - 26,100
     - As planned, six lanes of 16 stages.
   * - back-substitution
     - 11,753
     - 1,764
     - 1,132
     - 345
     - 9,500
     - Flip-flops as planned. The two 20 x 18 multipliers take 3,712 cells
       against the 2,800 of the rule, and the two division lanes 6,579.
   * - pulse generators (four)
     - 30,608
     - 3,620
     - 2,332
     - 2,080
     - 18,350
     - A generator takes 7,652 cells. Its two 18 x 16 Booth multipliers take
       1,403 cells each with their registered digits and carry-save rows. The
       queues shift forward when a pulse ends, so each of the 470 queue bits
       has a multiplexer for booking, shift and weight update, and every entry
       compares its index with each arriving weight. The queues and the
       playback take 4,846 cells a generator, against about 2,300 planned.
   * - combine
     - 2,010
     - 555
     - 267
     - 17
     - 2,170
     - As planned.
   * - registers and APB
     - 3,101
     - 563
     - 433
     - 169
     - 3,290
     - As planned, with the crossings and reset synchronizers.
   * - not attributed
     - 142
     - 0
     - 0
     - 52
     -
     - The scan outputs tied low through eight buffers, the test-mode gate of
       the reset, and 132 solver cells that select the chosen slot's indices
       for both the working sets and the tap loader.
   * - total
     - 144,002
     - 23,807
     - 13,628
     - 7,867
     - 104,480 before repair
     - 38% above the plan.

The solver holds 66,606 cells, 46% of the netlist, and its rotation unit
alone 18%. Of the 39,522 cells above the plan, the working sets with their
reads and selects, the scheduler and the generators account for 32,527,
and the slot ring is 1,536 below its plan.

Estimate with outside pulses
----------------------------

The outside pulses (Clusters, Weight solver) were sized per unit before their
RTL was written, from the figures of run size-1 and the rules of thumb above,
with the working sets at 7.6 cells a bit including their reads and selects.

.. list-table:: Estimated standard cells at synthesis with outside pulses, ``NUM_GEN = 4``
   :header-rows: 1

   * - unit
     - size-1
     - estimate
     - what is added
   * - delay line
     - 1,777
     - 1,850
     - the index at L0 and a wrap flag per antenna, for the refusal at booking
   * - slot ring
     - 4,624
     - 6,300
     - a second read row of 64 bits with its own row pick, a 32-to-1 AND-OR
       multiplexer of 64 bits, and the horizon's sample counters
   * - scheduler
     - 14,587
     - 18,500
     - the refusal, three rounds of the joining rule (16 distance and 4
       horizon tests), the distance tests of the 20 queue entries against the
       rows over four cycles, the choice of three outside pulses, the carried
       rows
   * - solver control
     - 3,366
     - 4,300
     - the outside pulses in the waiting slots (78 bits), the weight read and
       the correction's control
   * - working sets with their reads and selects
     - 25,382
     - 37,300
     - six sets of 818 bits instead of 557: twelve outside words of 24 bits
       and three pulse references of 11 bits in each, less the three words
       below the diagonal of column 0
   * - rotation unit
     - 25,973
     - 26,600
     - 112 direction-bit registers for the second issue, and its inputs
   * - back-substitution
     - 11,753
     - 12,500
     - the issue control of the outside columns and their 20-bit saturation
   * - correction
     - 0
     - 3,600
     - two 18 x 18 multipliers, the sums and the saturation
   * - pulse generators (four)
     - 30,608
     - 32,600
     - the weight read, five index comparisons a context and a 36-bit select
   * - other units
     - 25,932
     - 25,932
     - unchanged
   * - total
     - 144,002
     - 169,482
     -

The estimate, about 169,500 cells, is 18% above size-1 and under the size
bar of 180,000 cells, with 17,800 of the 25,500 added cells in the solver. A
seventh working set, if the issue tables cannot reach ``L_SOLVE = 192``, adds
about 6,200 cells, to about 175,700. At the placement growth of release 1.0
(Placement growth) the standard cells of six sets would take about
30,400 µm² placed, and with the macros about 82% of the fixed core against
70.4% in release 1.0, so the form was chosen for the least storage:

* The outside pulses are real columns, one per pulse, and only ``NUM_OUT =
  N - 1`` of them, the proven largest number.
* The outside weights are read from the generators at the end of the solve,
  not kept in the solver, and the read overlaps the last back-substitution, so
  that ``L_SOLVE`` can stay within the six working sets of release 1.0.
* An outside pulse is referred to by its index alone, since the generator
  that holds it answers the read.
* The words below the diagonal of column 0 are caught in three registers or
  read again from the pulse copy instead of being kept, which saves 360 bits.
* No outside weight is subtracted before the solve, because that would add a
  read and a multiplier at the start and save no column (Weight solver).
* The values ``z`` and the weights replace the columns from which they are
  solved, so the correction has no storage of its own.

The RTL as built (run size-2) has 168,698 cells at synthesis, 23,689 µm²
with the macros, 60.5% of the core at the floorplan. It came to 188,775
cells before the reductions of that run, of which the three rotation lanes
(below, Schedule) and the slot ring's shared row multiplexer were not in the
estimate. The correction, at 6,301 cells, and the scheduler, at 22,039, came
out above it.

The correction keeps two multipliers of its own. Its 24 products a cluster
would need 12 cycles of both multiplier lanes of the back-substitution, which
have 11 free cycles a frame at ``N = 4``.

Placement growth
----------------

Global placement removes the synthesis buffers and buffers the netlist
again for fanout and slew. In run rows-1 it removed 7,867 buffers and
inserted 27,966 in 30,271 nets, with 52 tie cells. The repair after
placement then added 167 port buffers, about 1,250 repair buffers and 170
hold buffers. rows-1 counts 165,731 standard cells after placement
(23,857.0 µm² with the tap cells) and 181,809 after the clock trees, whose
database holds 10,223 hold buffers. The plan allowed 8,150 cells for
repair, while placement adds 21,729 cells to the synthesized netlist and the
clock trees another 16,078.

Size against ``NUM_GEN``
------------------------

Each step of ``NUM_GEN`` adds a generator (7,652 cells and a
``fakeram7_64x21``) and a rotation lane (4,329 cells, a sixth of the
rotation unit). It also changes the working sets, which hold
``N (20 N + 59) + 1`` bits each, at about 7.6 cells a bit with their reads
and selects as measured. The other units are taken at their size for
``NUM_GEN = 4``, so the rows other than 4 are estimates.

.. list-table:: Cells at synthesis against ``NUM_GEN``
   :header-rows: 1

   * - ``NUM_GEN``
     - working sets
     - standard cells
     - area (µm²)
     - pulse macros
   * - 3
     - 4 of 358 bits
     - 117,500
     - 15,700
     - 4
   * - 4 (measured)
     - 6 of 557 bits
     - 144,002
     - 19,107.6
     - 5
   * - 5
     - 8 of 796 bits
     - 179,000
     - 23,600
     - 6
   * - 6
     - 10 of 1,075 bits
     - 224,000
     - 29,300
     - 7

The step from 4 to 5 therefore adds about 35,000 cells at synthesis, about
four fifths of them in the solver, because the working sets grow both in
number and in size. At ``NUM_GEN = 3``, which would leave six of the seven
macros, the netlist would still hold about 117,500 cells, so the hand-off
estimate of about 50,000 placed cells is out of reach through ``NUM_GEN``.

Floorplan and clocking
======================

Outline
-------

At 53% utilization, counting standard cells and macros over the core, the
estimated 19,100 µm² of cells and 1,713 µm² of macros need a core of about
39,300 µm². As a 4:1 rectangle with its long edges north and south this is
397.44 x 99.36 µm (368 rows of 0.27 µm). The first plan's 250 x 62 µm would
hold the same content at 134% and is too small. The outline is derived again
from the cell area of the first full synthesis.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (µm)
     - placement
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - sample spine, flush south, pins toward the channel
   * - ``fakeram7_64x21``
     - 5
     - 5.51 x 11.2
     - one per generator, flush north or south, and the solver's copy flush south

Both macros have their signal pins on the left edge on M4 and their supply
stripes on M4 across their width. They are placed only in R0 or MX (pins west)
or MY (pins east), with a halo of 2.16 µm.

Placement
---------

.. list-table:: From west to east
   :header-rows: 1

   * - x (µm)
     - region
     - content
   * - 0 to 11
     - west end
     - APB slave, registers, crossings, reset synchronizers, test control, all west pins
   * - 11 to 192
     - solver
     - rotation unit in the west part, working sets in the middle, back-substitution and Gram setup in the east part, with the pulse copy flush south (MY)
   * - 192 to 267
     - scheduler
     - excess lanes and cluster assembly toward the solver, peak detector, ranking and booking toward the generators
   * - 267 to 299
     - generators 0 and 1
     - macro of generator 0 flush north (MX), of generator 1 flush south (R0), both with their pins west toward their logic
   * - 299 to 365
     - sample spine
     - delay-line macro of antenna 0 (MY), a channel of about 24 µm with the input stage, delay control and combine, delay-line macro of antenna 1 (R0), and the slot ring above the two macros
   * - 365 to 397
     - generators 2 and 3
     - as generators 0 and 1 (generator 2 in MX, 3 in R0), with the macros at the east end

Generators 4 and 5, if ``NUM_GEN`` grows, are placed east of generators 2 and 3.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - placement
   * - north
     - ``in_valid``, ``in_ant``, ``in_i[15:0]``, ``in_q[15:0]``
     - M5
     - above the spine channel, in this order from west to east
   * - south
     - ``out_valid``, ``out_ant``, ``out_i[15:0]``, ``out_q[15:0]``
     - M5
     - below the channel, each at the x of its input
   * - west
     - clocks, resets, APB, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (103 pins)
     - M4
     - clocks near the middle of the edge
   * - east
     - none
     -
     -

Long connections
----------------

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - length
     - registers on the way
   * - weights ``wt_*`` (51 bits)
     - back-substitution to every generator
     - up to about 200 µm
     - one about every 60 µm, at most four including the generator's input register, within the four cycles of the timing budget
   * - generator products ``ct_*``
     - generators to the combine
     - about 20 to 50 µm, across a delay-line macro
     - none beyond L4 and L5
   * - accepted samples ``acc_*``
     - input stage to peak detector
     - about 60 to 130 µm
     - one, counted in ``L_FORM``
   * - leaving samples ``lv_*``
     - delay line to the generators
     - up to about 75 µm
     - none, because the generators address their taps one cycle after L0
   * - bookings and status (``bk_*``, ``gen_room``, ``gen_last_open``)
     - scheduler to the generators and back
     - up to about 180 µm
     - none, because a booking must be seen in the status one cycle later, so the logic on this path is kept shallow

Clocks
------

``clk_dsp`` enters near the middle of the west edge. One tree reaches every
``clk_dsp`` flip-flop, every clock gate and the clock pins of all seven macros,
which are balanced as leaves of the same tree as the registers. The tree spans
the whole strip, so its insertion delay is long. The port budgets are measured
from the mean arrival, and the port registers in the spine must be clocked close
to that mean. Clock gates sit at the head of the storage they gate (ring rows,
working sets, queues, ranking lists), and the tree is built through them.
``pclk`` reaches only the APB slave and its side of the crossing in the west
end, about 90 flip-flops, so its tree is small. The trees use LVT buffers, and
serve both clocks at 100 MHz in shift mode as well.

The ``clk_dsp`` tree's insertion delay at SS must stay well under 500 ps. The
reset input carries the 350 ps input budget from the mean clock arrival, and
its bound of one period ignores clock latency on the capturing side only, so
the tree's insertion is taken from the reset path's period. An RVT tree gave
550 ps and missed this path by 15 ps (run cts-1).

Layers
------

Signals are routed on M2 to M7, and M1 is used only inside cells. M8 and M9
carry only power, and the block's supply pins are its M9 straps.

Power and IR drop
=================

Power is estimated from the planned size (see Size) at 0.7 V and TT for peak-dense traffic
at full rate on both antennas. The energies are taken from the RVT TT Liberty
(clock pin and output internal energy, pin capacitance) with an allowance for
wires and the clock tree:

* a clocked flip-flop takes 1.2 fJ per cycle for its clock, tree included;
* a flip-flop output toggle takes 1.5 fJ and a logic cell output toggle 0.5 fJ;
* flip-flops and logic cells toggle 0.15 times per cycle on average;
* the slot ring clocks one row per cycle, working sets are clocked a fifth of
  the time, and queues and ranking lists a tenth, behind their clock gates.

.. list-table:: Power estimate at ``NUM_GEN = 4``
   :header-rows: 1

   * - part
     - basis
     - mW
   * - clock of flip-flops
     - about 14,400 clocked flip-flops
     - 18.4
   * - flip-flop data
     - 23,000 flip-flops
     - 5.5
   * - logic
     - 89,600 cells
     - 7.1
   * - leakage at TT
     - Vt mix at its limits
     - 0.3
   * - macros
     - 2 x 1.5 mW and 5 x 0.4 mW
     - 5.0
   * - total
     -
     - 36

The block draws about 52 mA through each rail, on average 1.3 µA/µm² over the
core. A ``fakeram7_64x21`` draws about 9 µA/µm² over its own area and a
``fakeram_256x64`` about 3 µA/µm².

The static drop limit is 3% per rail, 21 mV at 0.7 V, counted from the M9
supply pins to the cells. The grid keeps the platform's M1 and M2 rails and its
M5 and M6 straps, and adds M7, M8 and M9 straps at a pitch of 21.6 µm, four
times that of M5 and M6.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width (µm)
     - pitch of a VDD and VSS pair (µm)
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 21.6
   * - M8
     - horizontal
     - 1.0
     - 21.6
   * - M9
     - vertical
     - 1.0
     - 21.6

The drop is estimated for each segment as a uniformly loaded strap fed from both
ends, with the platform's RC table for M1 to M7 and its via resistances (11.8
Ω per V5 cut, 8.2 Ω per V6 and V7 cut, 6.3 Ω per V8 cut). The table gives
no resistance for M8 and M9, so they are taken at the 0.4 Ω per square of M7.

.. list-table:: Static drop estimate per rail at average current density
   :header-rows: 1

   * - segment
     - mV
   * - M7 straps between M8 straps
     - 1.2
   * - M8 straps between M9 straps
     - 0.7
   * - M5 and M6 between M7 straps
     - 0.6
   * - vias V5 to V8
     - 1.5
   * - rails and stacked vias to M5
     - 0.2
   * - total
     - 4.2

The solver and the excess lanes hold most of the clocked flip-flops at about
twice the average density, which gives about 8 mV there, within the 21 mV. A
pitch of 43.2 µm would give about 22 mV at the average density alone, so the
upper straps stay at 21.6 µm. M7 straps take about 6% of the M7 tracks. Over
each ``fakeram7_64x21`` the M5 straps are placed at half pitch, so that at least
two VDD and two VSS straps reach its M4 stripes. All of these figures are
estimates, and the sign-off analysis uses the power of the routed netlist on
the workload.

Threshold voltages
==================

Synthesis maps to RVT cells, and the flip-flops stay RVT. The clock tree
buffers are LVT (see Clocks). Timing repair at SS and FF may swap logic cells
to LVT and SLVT. SLVT may be at most 25% and RVT must be at least 35% of the
standard cells, counted without fill, tap, decap and tie cells and macros.

The synthesized netlist has about 145,000 cells, so the mix allows about
36,000 SLVT cells and needs about 51,000 RVT cells. The 23,000 flip-flops give
a sixth of the cells. Repair after placement leaves about 99% of the cells in
RVT (run place-2), and the routed databases have kept the mix with room, so
the recovery stage serves leakage rather than the mix.

The recovery stage follows the ECO round. It swaps LVT and SLVT cells back to
their RVT twins on the ECO database and times them on its extraction, so no
cell moves and no wire changes. A twin must have the same outline and pin
shapes. Cells with a pin on the clock network keep their Vt. After the swaps
every endpoint keeps 10 ps of setup slack at SS and 10 ps of hold slack at FF,
and an endpoint that starts below either margin loses no slack. The stage times
with the extraction rules that sign-off uses, and on signoff-4 the two agreed
within 0.1 ps, so the setup margin (about 1% of the period) is not an
allowance for correlation. The hold margin is the one
that repair after placement keeps. The stage fails if an endpoint ends below
its limit, if setup WNS at SS or hold WNS at FF ends worse than it began, or if
the mix ends outside its limits.

Shift mode is not timed in the stage. Its only paths shorter than the 10 ns
shift clock are the 941 ps bounds on the clock crossings, which functional
mode times alike, and on the resets through the ``test_mode`` bypass, whose
cells behind the bypass multiplexer carry about 140 ps less slack in
functional mode, from the reset synchronizers.

The Vt mix and the TT leakage are recorded in the run records for the first
routed database that meets timing and for the signed-off one. At the limits of
the mix the TT leakage is estimated at about 0.3 mW, nearly all of it in the
SLVT cells (a ``NAND2x1`` leaks about 8.5 nW in SLVT, 0.85 nW in LVT and
0.09 nW in RVT).
