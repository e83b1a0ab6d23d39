==============================
PAIMPOL-CFR microarchitecture
==============================

This manual gives the signals between the units of ``cfr_top`` and the pipeline
stages that they are aligned to. The function of each unit is in the
specification. Every signal below is in ``clk_dsp`` unless its name starts with
``p``, every flip-flop outside the synchronizers has a synchronous reset or
none, and ``rst`` is the synchronized, active-high ``clk_dsp`` reset.
``NUM_GEN`` is written ``N``.

Pipeline stages
===============

A sample that is on the input port in cycle ``t`` leaves on the output port in
cycle ``t + D``. The stages are named after the cycle in which a register
holds the sample.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - content
   * - S1
     - ``t + 1``
     - port register in ``cfr_input``; accepted sample with its index
   * - L0
     - ``t + D - 8``
     - the sample leaves the delay line; generators see its index
   * - L1
     - ``t + D - 7``
     - tap address in the generator's macro
   * - L2
     - ``t + D - 6``
     - tap registered from the macro output
   * - L4
     - ``t + D - 4``
     - generator products ``W * p`` after two multiplier stages
   * - L8
     - ``t + D``
     - output port register in ``cfr_combine``

Unit signals
============

.. list-table:: Settings and control from ``cfr_regs``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_enable``, ``cfg_bypass``
     - 1
     - CTRL fields in force
   * - ``cfg_threshold``
     - 12
     - THRESHOLD
   * - ``cfg_delay``
     - 11
     - DELAY
   * - ``cfg_pivot_floor``
     - 20
     - PIVOT_FLOOR
   * - ``restart``
     - 1
     - one-cycle pulse on an accepted DELAY write, in the cycle after ``cfg_delay`` changes
   * - ``pl_we``
     - 1
     - one-cycle pulse: write ``pl_wdata`` to tap ``pl_addr`` of every pulse macro
   * - ``pl_re``
     - 1
     - one-cycle pulse: read tap ``pl_addr`` of every pulse macro
   * - ``pl_addr``, ``pl_wdata``
     - 6, 16
     - pulse load address and data
   * - ``pl_rdata``
     - 21 per macro
     - from each generator, valid two cycles after ``pl_re``, and from the solver three cycles after it

``cfg_enable`` low holds ``cfr_peak``, ``cfr_sched``, ``cfr_solver`` and every
``cfr_pulse_gen`` in their cleared state. Pulse load is accepted only then, so
the macros are never read by the datapath while ``pl_we`` or ``pl_re`` is high.

.. list-table:: Accepted samples from ``cfr_input`` (stage S1)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``acc_valid``
     - 1
     - a sample was accepted
   * - ``acc_ant``
     - 1
     - its antenna
   * - ``acc_idx``
     - 10
     - its index
   * - ``acc_i``, ``acc_q``
     - 16 each
     - its value
   * - ``ev_breach``, ``ev_overflow``
     - 2 each
     - refused sample, one bit per antenna

``cfr_input`` keeps the in-flight count of each antenna from ``acc_valid`` and
the output port's ``out_valid`` and ``out_ant``. It resets its indices on
``restart``. Every port cycle, accepted or not, is written to the slot ring.

.. list-table:: Leaving samples from ``cfr_delay`` (stage L0)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``lv_valid``, ``lv_ant``
     - 1 each
     - a sample leaves the delay line
   * - ``lv_idx``
     - 10
     - its index
   * - ``lv_i``, ``lv_q``
     - 16 each
     - its value

.. list-table:: Tested samples from ``cfr_peak``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ts_valid``
     - 1
     - a tested sample that is a candidate or closes its window
   * - ``ts_ant``, ``ts_idx``
     - 1, 10
     - which
   * - ``ts_cand``
     - 1
     - it is a candidate
   * - ``ts_close``
     - 1
     - its window closes with it (``n mod 32 = 31``, or the timeout)
   * - ``ts_i``, ``ts_q``
     - 16 each
     - its value
   * - ``ts_m``, ``ts_t``
     - 24, 12
     - its squared magnitude and the threshold it was tested against

.. list-table:: Bookings and status between ``cfr_sched`` and the generators
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bk_valid``
     - N
     - one-hot: book a pulse in this generator (at most one per cycle)
   * - ``bk_ant``, ``bk_idx``
     - 1, 10
     - the pulse's antenna and peak index
   * - ``gen_room``
     - N x 2
     - the generator's queue for the antenna has fewer than five entries
   * - ``gen_last_open``
     - N x 2
     - the last booked entry for the antenna is queued and has not started

A booking made in cycle ``c`` is seen in ``gen_room`` and ``gen_last_open``
from cycle ``c + 1``.

.. list-table:: Clusters from ``cfr_sched`` to ``cfr_solver``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cl_valid``
     - 1
     - a cluster is formed (one-cycle pulse)
   * - ``cl_ant``
     - 1
     - its antenna
   * - ``cl_active``
     - N
     - row ``g`` is in the cluster
   * - ``cl_idx``
     - N x 10
     - peak index of row ``g``
   * - ``cl_c_re``, ``cl_c_im``
     - N x 20 each
     - target of row ``g``

Only candidates and closing samples are passed on, closes first, so that a
close reaches the scheduler a fixed 6 cycles after its port cycle.
``cfr_sched`` presents a cluster exactly 56 cycles after its window closed. The
solver holds one waiting slot per antenna.

The kept candidates of a closed window pass one by one, strongest first,
through the excess lane that both antennas share. The lane takes antenna 0 in
the cycle after the first one with ``cfg_enable`` high and in every second
cycle from then on, and antenna 1 in the cycles between. ``gen_room`` and
``gen_last_open`` are registered where they enter ``cfr_sched``, so every
decision sees the generators' state of the cycle before. The model runs at
these latencies when it is given ``RTL_TIMING``.

.. list-table:: Latencies from the close of a window in port cycle ``t_c`` (``N = 4``)
   :header-rows: 1

   * - event
     - cycle
   * - close reaches ``cfr_sched``
     - ``t_c + 6``
   * - candidate of rank ``k`` enters the excess lane
     - ``x_0 + 2k``, with ``x_0`` the first cycle from ``t_c + 8`` in which the lane takes the antenna
   * - test of the kept candidates and of ``LAST`` of every generator (``L_TEST``)
     - ``t_c + 41``
   * - test result of that candidate looked up
     - lane entry ``+ 34``
   * - booking decision or refusal of that candidate
     - lane entry ``+ 35``, from ``t_c + 43`` to ``t_c + 50``
   * - RECENT and LAST of the booked generator loaded
     - decision ``+ 1``
   * - entry counted in the generator's queue
     - decision ``+ 3``
   * - queue view of the antenna taken
     - ``t_c + 50``
   * - rows taken: new peaks, carried rows, the test results, first distance test of the queue entries
     - ``t_c + 51``
   * - ``cl_hold`` of the antenna, when the cluster replaces a waiting one
     - ``t_c + 51`` to ``t_c + 56``
   * - rounds of joining
     - ``t_c + 52``, ``t_c + 53`` and ``t_c + 54``
   * - distance tests of the queue entries against the rows of generators 1, 2 and 3
     - ``t_c + 52``, ``t_c + 53`` and ``t_c + 54``
   * - outside pulses marked
     - ``t_c + 54``
   * - outside pulses chosen
     - ``t_c + 55``
   * - ``cl_valid``
     - ``t_c + 56`` (``t_c + 57`` for antenna 1 when both antennas time out together)
   * - cluster start
     - the first frame start after ``cl_valid``, the cluster that has waited longest first
   * - ``wt_valid`` of row ``g``
     - start ``+ 179``, ``159``, ``139`` and ``119`` for ``g = 0`` to 3
   * - weight taken by the generator
     - ``wt_valid + 1``, if that cycle comes before the start of its pulse at L0

The cycles from the test to ``cl_valid`` are counted from the cycle in which
the close reached ``cfr_sched``, so antenna 1 takes each of them a cycle later
when both antennas close together, and its test is still made 15 cycles before
its own ``cl_valid``. The rows are taken one cycle after
the last possible booking decision, and the formation takes the five cycles
left before ``cl_valid``, so ``L_FORM = 56`` holds at ``N = 4``. Above ``N =
4`` the rows cycle and the three cycles after it each compare the queue entries
with two generators, and the first cycles take two rounds each, so that the
``N - 1`` rounds end in the third cycle.

.. list-table:: Weights from ``cfr_solver`` to the generators
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wt_valid``
     - N
     - one-hot: a weight for this generator (at most one per cycle)
   * - ``wt_ant``, ``wt_idx``
     - 1, 10
     - the pulse it belongs to
   * - ``wt_re``, ``wt_im``
     - 18 each
     - the weight

.. list-table:: Generator products to ``cfr_combine`` (stage L4)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ct_re``, ``ct_im``
     - N x 34 each
     - ``W * p`` of the running pulse for the sample at L4, 0 when none runs

.. list-table:: Counter events to ``cfr_regs``
   :header-rows: 1

   * - signal
     - width
     - from
   * - ``ev_cand``, ``ev_drop``
     - 2 each
     - ``cfr_peak`` (candidates), ``cfr_sched`` (drops, at most one per cycle per antenna)
   * - ``ev_late``, ``ev_discard``
     - N x 2 each
     - generators
   * - ``ev_solve``
     - 2
     - ``cfr_solver``
   * - ``ev_sat``
     - 2
     - ``cfr_combine``
   * - ``ev_breach``, ``ev_overflow``
     - 2 each
     - ``cfr_input``

``cfr_regs`` adds the generators' events of one antenna in one cycle, so a
counter can step by more than one.

Outside pulses
==============

The signals below carry the cluster rule and the outside pulses (specification,
Clusters and Weight solver). ``K`` is ``NUM_OUT``, 3 at ``N = 4``.

.. list-table:: Horizon from ``cfr_slot_ring`` through ``cfr_delay``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``hz_valid``, ``hz_ant``
     - 1 each
     - the slot at the ring's second read point, ``L_HORIZON`` cycles before it reaches L0
   * - ``hz_inside``
     - 1
     - the read point lies inside the ring for the ``D`` in force; when low no sample is timely

``cfr_sched`` keeps for each antenna the index of the last sample that has
passed the read point, ``horizon_last[a]``. It is 1,023 after a reset or a
restart and steps by one for every sample of the antenna that the read point
passes. A peak ``n`` is timely when its start sample lies after that index,
that is when ``delta(n, horizon_last[a])`` lies between 64 and 511. A start
sample that was never accepted (``n < 63`` before the index first wraps) reads
as passed, so no wrap flag is kept.

``hz_valid`` and ``hz_ant`` are registered in the ring and again in
``cfr_delay``, and ``L_HORIZON`` is counted from the register in ``cfr_delay``.
A sample that the scheduler counts in cycle ``c`` reaches L0 in cycle ``c +
L_HORIZON``, and the count shows it from cycle ``c + 1``. The test is made
in one cycle, ``L_TEST = 41`` cycles after the close, 15 cycles before
``cl_valid``, so it equals the rule when

.. code-block:: none

   L_HORIZON = H + 16 = L_SOLVE + 83      (275 at L_SOLVE = 192, H = 259)

The read point trails the ring's write pointer by ``D - 12 - L_HORIZON``
slots, and it is read like the output: from the slot register at 0, from the
row being assembled up to 32, and from its own read row above that.
``hz_inside`` is high for ``D >= L_HORIZON + 12`` (287). Below that every
sample in flight reaches L0 within ``L_HORIZON`` cycles of being counted, so
no peak is timely and every candidate is refused. After a restart ``hz_valid``
stays low until the point has refilled.

.. list-table:: Queue view from each generator to ``cfr_sched``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``gen_entry_valid``
     - N x 2 x 5
     - the entry of the generator, antenna and queue position exists
   * - ``gen_entry_idx``
     - N x 2 x 5 x 10
     - its index

``gen_last_open`` keeps its meaning. The view of an entry is the
generator's own queue register (``count`` and the entry's index), and
``cfr_sched`` registers the view of one antenna where it enters, in the cycle
before that antenna's rows are taken, behind a clock gate of its own. The
indices and targets of the rows cycle are copied behind a second gate. The outside pulses are therefore the
entries as they stand then. An entry booked in that cycle or the cycle before
is not in the view, and it is a row.

.. list-table:: Refusal and replacement
   :header-rows: 1

   * - signal
     - width
     - from, meaning
   * - ``ev_refuse``
     - 2
     - ``cfr_sched`` to ``cfr_regs``: a candidate refused at booking, added to ``LATE``
   * - ``slot_held``
     - 2
     - ``cfr_solver`` to ``cfr_sched``: the antenna's slot holds a cluster that has not started
   * - ``cl_hold``
     - 2
     - ``cfr_sched`` to ``cfr_solver``: the antenna's waiting cluster will be replaced; the solver does not start it

In the test cycle the scheduler tests the kept candidates of the closing
window and ``LAST`` of every generator of the antenna against ``horizon_last``,
and keeps the results for the window. A candidate's result is looked up as it
leaves the excess lane, and a candidate with ``E > 0`` that is not timely is
refused in its decision cycle. ``LAST`` counts as open when its ``RECENT`` is
not 0 and ``gen_last_open`` is high, or when the generator was booked in one
of the two cycles before the test, which ``gen_last_open`` does not show yet.
The rows use ``LAST`` as it was in the test cycle, with its index and target.

Two windows of an antenna can close a few cycles apart after a timeout, and
then the bookings of one fall between the test and the rows cycle of the
other. The test also tests the kept candidates of the antenna's other window
slot for this. A booking of the other slot made from the test cycle on, while
the window has made no decision of its own, comes from the earlier window: it
is ``LAST`` at the rows cycle and takes its candidate's result from this test.
A booking of the other slot after the window's own decisions comes from the
later window: the rows keep the booking it replaced, which ``cfr_sched`` holds
for each generator and antenna as ``PRIOR``, and the new booking is an outside
pulse of the cluster when it is in the queue view and within reach.

The scheduler decides in the cycle in which it takes the rows whether its new
cluster replaces the waiting one, from ``slot_held``, and keeps ``cl_hold``
high from that cycle until ``cl_valid``, so the waiting cluster cannot start in
between. ``slot_held`` is the solver's slot register, and ``cl_hold`` is
raised for the rows cycle itself before the decision, so the two agree in that
cycle. A cluster replaces only one whose rows were taken less than 64 cycles
before its own, that is after a timeout. A cluster formed at least 64 cycles
after the one before leaves it to start, because a cluster waits at most 63
cycles. The replaced cluster is the one waiting in the slot, or one still
being formed: a cluster whose rows are taken 5 cycles after the one before is
presented and then replaced, and one taken 2 to 4 cycles after it takes the
rows of the earlier one as its rounds have left them, and the earlier one is
not presented.

The outside pulses of a cluster are given in queue order (generator, then
position), at most ``NUM_OUT`` of them, and an assertion checks the bound.
The weight read is registered where it enters the generator and the answer is
registered before it leaves, so ``rd_re`` and ``rd_im`` hold the weight of the
entry as it stood one cycle after ``rd_valid``, and 0 in the cycles without a
read.

.. list-table:: Outside pulses from ``cfr_sched`` to ``cfr_solver``, with the cluster
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cl_out_valid``
     - K
     - outside pulse ``k`` exists
   * - ``cl_out_gen``
     - K x ``clog2(N)``
     - its generator
   * - ``cl_out_idx``
     - K x 10
     - its index

.. list-table:: Weight read from ``cfr_solver`` to the generators
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rd_valid``
     - N
     - one-hot: read this generator (at most one read per cycle)
   * - ``rd_ant``, ``rd_idx``
     - 1, 10
     - the entry to read
   * - ``rd_re``, ``rd_im``
     - N x 18 each
     - from each generator, two cycles after ``rd_valid``: the entry's weight, 0 when it does not exist or has no valid weight


Solver
======

The solver starts a cluster only on cycle 0 of a 32-cycle frame counted from
reset. Each cluster in flight has its own working set: the ``N x (N + 2)``
matrix of 20-bit values. The rotation unit takes one row pair per cycle; each
cluster uses a fixed table of issue cycles, relative to its start, whose values
are distinct modulo 32, so that two clusters never issue in the same cycle.
The back-substitution lanes follow the same rule. The tables are constants of
the RTL, derived for the value of ``N``.

A cluster starts from the waiting slot that ``chosen`` names, the one that has
waited longest. In the start cycle the slot's targets, indices and active bits
are written into every row of the frame's working set, and the tap loader takes
the indices and active bits. Each word of a row passes one multiplexer between
the two slots, shared by all working sets, whose select is a copy of ``chosen``
for that word alone, because a single register cannot drive the selects of all
words in one cycle. The copies are registered from the next values of
``slot_valid`` and ``older``, so each equals ``chosen`` in every cycle.
Synthesis must keep them, and an assertion in the RTL compares each with
``chosen`` in simulation.

.. list-table:: Copies of the slot choice, one set for each row (``N = 4``)
   :header-rows: 1

   * - copy
     - words selected
     - registers
   * - ``row_chosen[row][0]``
     - real target, with the row's active bit
     - 4
   * - ``row_chosen[row][1]``
     - imaginary target, with the row's active bit
     - 4
   * - ``row_chosen[row][2]``
     - index and active bit, for the working sets and the tap loader, and the antenna in row 0
     - 4

The rotation unit reads its two rows from the working sets through AND-OR
multiplexers, one per input word, whose row selects are registered in the
cycle before the read and hold between issues. A select register drives the
20 bits of one word alone, so row k and row i have one register for each word
that the multiplexers take from that row. Synthesis must keep these copies.

.. list-table:: Row select registers (``N = 4``, six working sets)
   :header-rows: 1

   * - select
     - words of one row
     - registers
   * - ``pick_k`` (row k)
     - ``x``, the columns right of the row, both right-hand sides
     - 90
   * - ``pick_i`` (row i)
     - columns 1 to ``N - 1``, both right-hand sides
     - 90
   * - ``pick_y`` (entry below the pivot)
     - ``y``, one register for each row and column
     - 36

A row of a working set is written by its rotations (as row k or row i), by the
tap loads, by the start of its cluster and by the back-substitution updates of
its right-hand sides. Each of these write selects is registered in the cycle
before the write, from the next values of its decodes. These come from the
last stages of the write-back and load pipelines, from the next frame set and
slot state, and from the update's valid and tag, which the back-substitution
unit gives a cycle ahead of the value. A row has its own copies for every word that it writes, so that no
select register drives more than one 20-bit matrix word or one 24-bit
right-hand side, and a register of its own for the enable of its clock gate.
The copies equal the selects decoded in the write cycle, so the row clock opens
in the same cycles, and an assertion in the RTL checks every copy in
simulation. Synthesis must keep them.

.. list-table:: Write select registers of the working sets (``N = 4``, six working sets)
   :header-rows: 1

   * - register
     - words of one row
     - registers
   * - ``loaded``
     - each matrix word, for a tap load
     - 96
   * - ``from_x``, ``from_u``
     - the diagonal and the columns right of it, written as row k
     - 24, 36
   * - ``from_v``
     - columns 1 to ``N - 1`` of rows 1 to ``N - 1``, written as row i
     - 54
   * - ``from_start``, ``from_update``
     - each right-hand side
     - 48, 48
   * - ``from_u``, ``from_v`` (right-hand side)
     - each right-hand side of rows 0 to ``N - 2`` and 1 to ``N - 1``
     - 36, 36
   * - ``row_start``
     - index, active bit and antenna
     - 24
   * - ``row_open``
     - enable of the row's clock gate
     - 24
