=========================
PAIMPOL-CFR design review
=========================

The first plan of the block was reviewed against the requirements before
design work began. Each finding
below gives the case that fails, its severity, the change made to the plan or
the reason for making none, and what covers it. Rows R13 to R15 record later
changes of the plan made in the specification, each with the case that made it
necessary. Rows R16 to R18 come from a second review of the plan, whose other
cases were already answered by R13 to R15. Rows R19 to R21 come from the review of the
plan for release 1.1, which puts the outside pulses into the solve, and rows
R22 to R32 from the review of its specification, held before its RTL was
written, by reviewers who had only the requirements and the plan.

A finding is high when it corrupts the output or loses peaks in normal traffic,
and medium when it does so at a limit, after a mode change or in a rare
pattern. Bench runs are named by their plusarg (``test=...``), model checks by
their script, and placement runs by their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Peaks of 1.2 A at samples 31 and 33 fall in two windows and were solved
       one at a time. Each pulse also reaches the other peak
       (``p(2) = 0.755 p(0)``), so both ended near 0.85 A instead of A.
     - high
     - A cluster also takes the antenna's earlier booked peaks within 63
       samples whose pulses have not started. They are solved again with the
       new peaks and their queued weights are replaced. The look-ahead grows
       to 158 samples.
     - ``test=review``, ``model/gen_cases.py``
   * - R2
     - A four-peak cluster needs at least 88 dependent cycles in the solver.
       With windows closing every 32 cycles and one cluster solved at a time,
       four clusters in ten were lost.
     - high
     - A cluster starts on every 32-cycle frame, and several are in flight,
       each with its own working set, finishing in the order they started.
       The number of working sets is revised in R13.
     - ``test=workload``
   * - R3
     - Sample ``2k`` could leave before ``2k+1`` arrived (a gap of 600 cycles,
       or a burst ending on an even index). It read a word that was not yet
       written, and ``2k+1`` was never read.
     - high
     - Every leaving sample gets its own read, and a sample whose word is not
       written yet is taken from the holding registers. ``D_MIN`` is
       specified.
     - ``test=delayline`` at ``D_MIN`` and at 1,040
   * - R4
     - A ``pclk`` reset alone cleared the APB copy of the settings while the
       stream ran on the applied ones. Software then read ENABLE low, and a
       DELAY write passed the guard on a live stream.
     - high
     - The settings live in ``clk_dsp``. Every access is carried across with
       wait states and applied or refused there against the settings in force.
     - ``test=resets``
   * - R5
     - A DELAY change in mid-traffic dropped or repeated about 93 samples per
       antenna and broke the two-cycle spacing at the output.
     - medium
     - An accepted DELAY write restarts the delay line. ``out_valid`` stays low
       for the new ``D`` cycles and the samples in flight are dropped.
     - ``test=config``
   * - R6
     - DELAY = 1,040 overran a slot ring of 1,024 entries, and the fixed
       stages made the latency about 1,047 cycles.
     - medium
     - DELAY is the port-to-port latency, from ``D_MIN`` to 1,040, and other
       values are refused. The ring has ``1040 - F`` entries.
     - ``test=workload`` at DELAY = 1,040, ``test=config``
   * - R7
     - The Givens QR grew past three guard bits. Peaks at 0, 2, 4 and 6 gave
       ``R[0][0]`` of 8.6 times the largest input, and a right-hand side
       reached 15.3 times its target in the column order used.
     - medium
     - A fixed column order, and inputs scaled to leave four bits of growth,
       checked by the model over random clusters.
     - ``model/check_growth.py``, ``test=numeric``
   * - R8
     - Two CORDIC iterations per 941 ps stage met timing at SS only on SLVT
       (about -210 ps on RVT). More than 10,000 lane cells on SLVT cannot fit
       under the 25% cap.
     - medium
     - One iteration per register stage, registered direction bits and
       parallel-prefix adders.
     - placement run records in ``runs/`` (SS timing and Vt mix after the
       first synthesis and placement)
   * - R9
     - The look-ahead assumed even arrival at full rate. At 122.88 Msps it
       needed 1,171 cycles, and a stream that paused kept a window open
       without limit.
     - medium
     - The traffic contract names 491.52 and 245.76 Msps, locked within 4
       cycles. A window also closes 160 cycles after it opened, and a pulse
       whose weight is late is skipped and counted.
     - ``test=rate245``, ``test=review``
   * - R10
     - The lowest-numbered free generator was taken. With last pulses at 0,
       20, 100 and 110 and candidates at 150 and then 130, generator 0 took 150
       and 130 found no generator.
     - medium
     - Among the qualifying generators the one booked latest is taken, ties to
       the lowest number.
     - ``test=review``
   * - R11
     - The free test compared 10-bit indices, which wrap. After 1,000 quiet
       samples a candidate at index 930 found all four generators busy.
     - medium
     - A countdown per generator and antenna marks the generator free. The
       countdown is revised in R14.
     - ``test=review``
   * - R12
     - When both antennas closed a cycle apart, the second cluster waited 62
       cycles, not one frame, and a budget of 320 cycles from close to weights
       was short.
     - medium
     - The budget allows 63 cycles of waiting in a slot per antenna. The
       timing budget of the specification carries it with ``L_FORM`` and
       ``L_SOLVE``.
     - ``test=review``, ``test=workload``
   * - R13
     - With one iteration per stage (R8) a four-peak cluster takes ``2N - 3 =
       5`` dependent rotations of about 18 cycles and four divisions of about
       21 cycles, close to 190 cycles with the Gram setup. Four working sets
       cover 128 cycles at one start per frame, so under full load the fifth
       cluster in a row found no working set.
     - high
     - ``L_SOLVE`` is bounded at 216 cycles and the solver holds
       ``ceil(L_SOLVE / 32)`` working sets, six at the 179 cycles that the
       issue tables give.
     - ``test=workload``, ``test=burst``
   * - R14
     - A countdown of 127 loaded at booking counts the samples after the
       booking, which is decided up to 56 cycles after the close while samples
       keep arriving. A peak at 31 was booked at once, and a candidate at 150
       was decided 56 cycles after its window closed. About 150 samples had
       passed since the first booking, so the generator read free and took two
       pulses 119 samples apart.
     - medium
     - The free test compares the candidate's own index with ``LAST`` modulo
       1,024 (``|delta(n, LAST)| >= 127``). The countdown is loaded with 448
       and only marks ``LAST`` as recent enough to compare. A load of 512 still
       let a candidate lie up to about 570 samples after ``LAST`` while the
       countdown ran, so its difference wrapped and the oldest generator was
       taken for the latest.
     - ``test=review``, ``test=booking``
   * - R15
     - The plan booked a peak before its excess was known and released the
       booking when ``e <= 0``. A candidate with I = -15,985 and Q = -1 at
       T = 1,000 has ``m = 1,000,001 > T^2`` but ``E = -95``. While it held a
       generator, a weaker candidate of the same window was turned away and
       stayed dropped after the release.
     - medium
     - The excess and target are computed after the close for the four kept
       candidates, before any booking, and a candidate with ``E <= 0`` is
       never booked.
     - ``test=numeric``, ``test=booking`` (the same samples with the other antenna idle and loaded), ``model/gen_cases.py``
   * - R16
     - A pulse started only when its own start sample left. An antenna that
       stopped after sample 99 and restarted 2,000 cycles later booked a peak
       at 120 whose start sample 57 had long left, so the entry waited for
       index 57 to recur and played a full pulse 1,024 samples late. A peak in
       the first 63 samples after reset had a start sample that never existed.
     - high
     - A head entry is also removed and counted as ``LATE`` when a leaving
       index is already past its start, so no pulse plays out of place. A DELAY
       write is accepted only with ENABLE low, which clears every queue.
     - ``test=restart``
   * - R17
     - Peaks at 20, 40 and 100 with equal targets, ``p(20) = 0.5 p(0)`` and
       ``p(60) = 0``. The window of 100 re-solves 40 with it but leaves out 20,
       whose pulse still reaches 40. Peaks of 1.3 A end at 0.95 A (at 20) and
       0.90 A (at 40) instead of A.
     - high
     - Release 1.1: a cluster takes as rows, until no more join, the last
       booked peak of every free generator within 63 samples of a row whose
       pulse starts after the cluster's latest weight, and the solve takes
       the other pulses that reach its rows at the weights they play.
     - ``make overlap-check``, ``test=r17``
   * - R18
     - At 245.76 Msps and ``D = 800``, an earlier peak 56 samples before a new
       one, with ``p(56) = 0.5 p(0)``. The earlier peak joins the new cluster,
       but its pulse starts before the joint solve ends and keeps its first
       weight, while the new peak's weight assumes the joint one. Peaks of
       1.3 A end at 0.90 A (earlier) and 0.95 A (new), and ``DISCARD``
       counts the late weight.
     - medium
     - Release 1.1: the earlier peak is not timely at ``D = 800`` and stays
       an outside pulse at its played weight, so the new peak ends at A and
       the earlier one at its stated bound (R20). At ``D = 1,040`` both are
       rows and end at A.
     - ``make overlap-check``, ``test=r18``
   * - R19
     - Peaks at 20, 40 and 84 with ``p(20) = 0.5 p(0)``, ``p(44) = 0.2 p(0)``
       and ``p(64) = 0``. The cluster of 84 takes 40 but not 20, which is 64
       samples away. Under a rule that only subtracts outside pulses, 40 and
       84 end at A, but 20 was solved against the old weight of 40 and ends
       at 1.027 A.
     - high
     - Rows join by closure, and a cluster replaced after a timeout passes
       its rows to the newer one. Where a peak cannot join, the
       specification states its remaining error and bound (Clusters,
       Remaining error).
     - ``test=r19`` (at 491.52 Msps, ``D = 1,040``), ``make overlap-check``
   * - R20
     - The R18 case at 245.76 Msps and ``D = 800`` cannot end at A: the
       earlier pulse starts before the new peak's earliest weight, so it is
       fixed and ends at 0.925 A whatever the new peak gets.
     - medium
     - Exact cancellation is required only where the rule admits every peak;
       a fixed peak is held to the share ``p W`` of a later correction.
     - ``test=r18`` (``D = 800`` bound and ``D = 1,040`` exact), ``make overlap-check``
   * - R21
     - The correction used a pulse's solved weight, not the weight it plays.
       After a restart a peak whose start sample had left was solved and
       removed as late, yet subtracted at its neighbour, which ended at
       1.105 A.
     - medium
     - The solve uses the weight each pulse plays, read from its generator
       after every earlier cluster has updated it, and 0 for an entry removed
       as late. A peak whose start sample has left or never existed is
       refused at booking and counted as ``LATE``.
     - ``test=r21`` (stop and restart, first samples after reset and after a
       DELAY write, low ``D``), ``test=enable``
   * - R22
     - The horizon and the weight read counted one cycle from the weight
       port to the generator, while the budget allowed four. With three
       broadcast registers, a row whose pulse starts 257 cycles after
       ``cl_valid`` would be timely but get its weight at 259, and a cluster
       started one frame after another would read an outside weight two
       cycles before it arrives.
     - high
     - The rule allows four cycles in both places: ``H = 63 + L_SOLVE + 4``
       and ``L_READ >= L_SOLVE - 28``.
     - ``test=carry``, ``test=r18``, the model's check of its latencies
   * - R23
     - Outside values ``z`` were limited like weights to ``+-2``, while close
       rows need more: 1.3 A peaks at 104, 132 and 140 at ``D = 800`` gave a
       true ``z`` of 2.8 and rows ending at 0.84 A with nothing counted.
     - high
     - ``z`` is solved in units of ``2^12`` (range ``+-16``) with the shift
       taken at the division, and any saturation of ``z`` counts ``SOLVE``.
     - ``model/check_growth.py``, ``model/cfr_numeric.py``
   * - R24
     - A new peak whose pulse starts before the horizon was still a row.
       With peaks at 130 and 158 at ``D = 500`` and a long wait for a frame,
       130 got no weight and 158, solved with it, ended at 1.1 A.
     - medium
     - A candidate that is not timely is refused at booking and counted as
       ``LATE``, so every new peak gets its weight.
     - ``test=r21`` (low ``D`` segment)
   * - R25
     - At ``NUM_GEN = 6`` six outside pulses can reach a cluster, and at 5
       the back-substitution lanes would need 33 issues in a 32-cycle frame.
     - medium
     - Release 1.1 supports ``NUM_GEN`` 3 and 4 only, refused otherwise at
       elaboration. The largest number of outside pulses is proven: 2 at
       ``NUM_GEN = 3`` and 3 at 4.
     - ``model/check_outside.py``
   * - R26
     - A fixed peak can be an outside pulse of several later clusters (97,
       130 and 160 at ``D = 800``), so a bound taken per cluster misses a
       term.
     - medium
     - The remaining error is summed over every pulse within 63 samples of
       the fixed peak.
     - ``make overlap-check``
   * - R27
     - Review cases at indices below 63 are refused after a reset, so runs
       written at those indices would test the refusal instead.
     - low
     - Every case is placed at 64 or later after a reset or DELAY write.
     - ``test=r17``, ``test=r19``, ``test=review``
   * - R28
     - R17's chain at 245.76 Msps has its far peak outside the horizon at
       ``D = 1,040``.
     - low
     - The specification states which steps of a chain are timely at each
       rate, and the far peak is checked against its bound there.
     - ``make overlap-check``
   * - R29
     - A last-index register reset to 0 would treat sample 0 as already
       passed and refuse a peak at 63.
     - low
     - The horizon's index resets to 1,023.
     - ``test=r21`` (indices 62 and 63 after a reset)
   * - R30
     - The steps of the solve add up to about 196 cycles, which needs seven
       working sets, not six.
     - medium
     - The issue tables must save four cycles; the estimate gives both
       sizes.
     - the solver's issue tables (``L_SOLVE``), ``make cell-count``
   * - R31
     - The chosen form did not have the least storage: the sub-diagonal words
       of column 0 are unchanged taps until their rotation, and the read
       needs no generator number.
     - low
     - Both taken: the words are read again from the pulse copy, and the
       read goes to every generator by antenna and index.
     - ``make cell-count``
   * - R32
     - A tolerance of 1% of A fails at low thresholds, because the error is
       about constant in sample units.
     - low
     - The tolerance is 1% of A or 48 sample units, whichever is larger.
     - ``model/check_growth.py``
