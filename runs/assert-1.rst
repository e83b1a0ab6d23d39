========================================================
The RTL's assertions in the sign-off bench, assert-1
========================================================

The open list said that the sign-off bench is compiled without
``--assert`` and so never evaluates the RTL's assertions. That was read off
the bench's command line, not tried. It was tried on ``3a26129``:

* The sign-off bench with one assertion made false: a scratch checkout with
  ``assert (forming[a] == forms[a])`` in ``rtl/cfr_sched.sv`` turned into
  ``!=``, then ``signoff run signoff/cfr.toml -j 3 --only bench``. Result:
  ``FAIL bench 0 of 12 items passed``, each run stopping with::

     %Error: cfr_sched.sv:1202: Assertion failed in cfr_tb.dut.u_sched.unnamedblk90: forms_soon did not foretell a cluster

  The bench's logged command line calls ``verilator`` with no ``--assert``.
* A ten-line module with a false immediate assertion, built with
  ``verilator --binary --timing`` and no ``--assert``: Verilator 5.046, the
  one on PATH, stops with ``Assertion failed`` and exit 1. Debian's
  Verilator 5.032 in ``/usr/bin`` leaves the same assertion out unless
  ``--assert`` is given.

So the bench in CI does check the RTL's assertions, all of which are
immediate assertions in ``always`` or ``initial`` blocks (Verilator counts
630 once loops and generate blocks are unrolled, from 41 ``assert`` lines).
It does so only because the installed Verilator enables them by default; a
Verilator that does not would drop them without a message. That dependence
is listed in the README. An own target that builds the bench again with
``--assert`` was written and seen to fail on the same false assertion, and
was not added to the project, because it would repeat the bench check.
