========================================
Release 1.0 built again, rebuild-1
========================================

Release 1.0 must stay buildable from its commit, because the next release
changes the RTL and the floorplan script on main. Its commit ``62c4f7a`` was
cloned into an empty folder and built with an empty build folder on the
present machine (15 cores, eight threads)::

  git clone <repository> rel10 && cd rel10 && git checkout 62c4f7a
  time make gds views THREADS=8

The run took 2 h 09 min (``real 129m2.118s``) and ended with every stage
written, from synthesis to the hand-off views (GDS, LEF, netlist, SPEF,
Liberty at SS, TT and FF, ``func`` and ``shift`` SDC, Vt mix report).
``signoff run`` was not part of it.

.. list-table:: rebuild-1 against signoff-6 (release 1.0's sign-off run)
   :header-rows: 1

   * - figure
     - rebuild-1
     - signoff-6
   * - routed and extracted, before the Vt recovery
     - setup +42.0 ps at SS, hold +3.2 ps at FF
     - +42.0 ps, +3.2 ps
   * - after the Vt recovery
     - setup +10.0 ps, hold +3.2 ps
     - +10.0 ps, +3.2 ps
   * - Vt mix after the recovery, 182,702 cells
     - RVT 96.7%, LVT 2.7%, SLVT 0.6%
     - the same
   * - TT leakage before and after the recovery
     - 1,016.76 and 956.34 uW
     - 1,016.76 and 956.34 uW
   * - utilization, final
     - 70.4% (cells 25,862.1 um2, macros 1,713.0 um2)
     - 70.4%

Lines of the log::

  routed, extracted: setup at slow WNS 42.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
  after:  setup at slow WNS 10.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
  Vt mix after, 182702 cells: RVT 176725 (96.7%), LVT 4847 (2.7%), SLVT 1130 (0.6%)
  PASS  leakage: 956.34 uW at TT, 54.04 uW of it in standard cells, recorded without a limit

Its final DEF is the source of the table of outline, macros and pins that the
floorplan now reads (``floorplan-table-1.rst``). The databases of signoff-6
went with the former machine, so the rebuild was compared with it by these
figures only, not file by file.
