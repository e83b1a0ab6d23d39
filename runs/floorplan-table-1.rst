========================================================
Outline, macros and pins from a table, floorplan-table-1
========================================================

The chip's top level is built on release 1.0's abstract, so the block keeps
release 1.0's outline, macro positions and pin positions whatever its netlist
becomes. Up to release 1.0, ``flow/floorplan.tcl`` cut the core into regions
by the synthesized area of each unit, placed the macros by those regions and
spread the sample pins over the channel between the delay-line macros. A
netlist with other areas therefore moved macros and pins (a delay-line macro
by 0.108 um and the sample pins by 0.048 um between signoff-4 and signoff-5).

The floorplan now reads ``flow/pins_macros.tsv``, a table of release 1.0's die
and core, its seven macros (instance, master, origin, orientation), its 171
signal pins (layer, centre, size, edge) and the 38 M9 shapes of its supply
pins. ``scripts/pins_macros.tcl`` writes the table from a DEF or a database
(``make pins-macros``), and ``flow/pins_macros.tcl`` reads it in database
units, so that every comparison is exact. The floorplan places every macro
and every signal pin at its row, found by instance or port name, and stops on
a macro or port without a row, a row without a macro or port, a pin layer
other than the edge's setting, or a placement that lands anywhere else. The
region spans are gone, because nothing after the floorplan used them. The
supply pins are still made by the power grid stage, so the table holds them
only for the check. Tap cells, routing layers and the later stages are
unchanged.

``scripts/check_floorplan.tcl`` compares the die, the core, every macro and
every signal pin and supply pin shape of the checked database with the table
(checks ``release_units``, ``release_die``, ``release_core``,
``release_macros``, ``release_pins`` and ``release_supply_pins``).

Table
=====

The release was built again from ``62c4f7a`` in an empty build folder with
eight threads, and the table was written from its stitched database
(``3_2_scan_stitch.odb``), since macros and pins are placed in the floorplan
stage alone. Its final DEF came two hours later, with
setup at SS of +10.0 ps and hold at FF of +3.2 ps as in signoff-6, and the
table was written again from it::

  make pins-macros TABLE_SOURCE=<its build folder>/final.def \
    TABLE_RELEASE="release 1.0 (commit 62c4f7a)"

Only the first line changed, which now names ``final.def``. A scratch Python
script that reads the DEF's ``DIEAREA``, ``ROW``, ``COMPONENTS`` and ``PINS``
sections without OpenROAD found the die, the core (from the rows), the seven
macros, the 171 signal pins and the 38 supply pin shapes equal to the table,
and found ``in_i[7]`` different in the DEF of the first bad database below.
The six new items of the floorplan check also pass on the rebuild's
``final.odb``. Its chain items fail there, as on every final database,
because they follow the chains of the stitched database only.

Release 1.0's RTL on the table
==============================

Synthesis, floorplan, power grid, scan swap, global placement, scan stitching
and the floorplan check ran on the RTL of ``47b9422`` (release 1.0's RTL and
flow) with the new floorplan, in an empty build folder with four threads::

  make synth settings THREADS=4
  make floorplan THREADS=4
  make check_floorplan THREADS=4

Each stage's database was written out as DEF by ``write_def`` in a separate
session, for this run and for the rebuild of release 1.0, and compared with
``cmp``.

.. list-table:: this run against the rebuild of ``62c4f7a`` (eight threads)
   :header-rows: 1

   * - result
     - DEF
     - database
   * - ``1_synth.v``
     - identical netlist
     - \-
   * - ``2_1_floorplan.odb``
     - identical, 31,727,049 bytes
     - 1,232 bytes differ
   * - ``2_2_pdn.odb``
     - identical, 38,971,577 bytes
     - 1,232 bytes differ
   * - ``2_3_scan_swap.odb``
     - identical, 44,250,724 bytes
     - 1,232 bytes differ
   * - ``3_1_global_place.odb``
     - identical, 52,615,033 bytes
     - 1,232 bytes differ
   * - ``3_2_scan_stitch.odb``
     - identical, 52,612,086 bytes
     - 1,232 bytes differ

The DEF files are identical including their header. The databases differ
only in the numbering of the pin shapes: the old script placed the pins in
the order ``in_valid``, ``out_valid``, ``in_ant``, ``out_ant`` and so on,
then the west edge, and the new one places them in the netlist's port order.
A dump of every port's shape, position and placement status from both
floorplan databases is equal, and only the ids differ. The floorplan stage
run a second time in a scratch build folder wrote a database identical to the
first. ``make pins-macros`` on this run's stitched database wrote the table
again without a change. After the table was written from the final DEF,
``make check_floorplan`` ran the floorplan again (its table had changed in
the first line) and wrote a database identical to the one above, so the
later stages were up to date and the check passed again in 21 s.

The floorplan check passed all 76 items, including the six new ones::

  PASS  release_units: 1000 database units a micron, 1000 in the table
  PASS  release_die: (0.000 0.000) (411.804 102.951), table (0.000 0.000) (411.804 102.951)
  PASS  release_core: (2.160 2.160) (409.644 98.280), table (2.160 2.160) (409.644 98.280)
  PASS  release_macros: 7 macros at their master, origin and orientation
  PASS  release_pins: 171 signal pins at their layer, centre, size and edge
  PASS  release_supply_pins: 38 shapes, every one in the table
  floorplan check: all passed

Synthesis took 3 min 57 s, the floorplan 6 s, and the power grid through the
check 3 min 46 s.

Failures on bad inputs
======================

Each bad database is a copy of this run's stitched database, changed by one
OpenROAD session and checked with the committed script::

  cp build/flow/3_2_scan_stitch.odb build/scratch/bad_pair.odb
  openroad -exit -no_init -threads 4 <(echo 'read_db build/scratch/bad_pair.odb;
    place_pin -pin_name {in_i[7]} -layer M5 -location {339.564 102.831} -pin_size {0.024 0.24} -force_to_die_boundary;
    place_pin -pin_name {out_i[7]} -layer M5 -location {339.564 0.12} -pin_size {0.024 0.24} -force_to_die_boundary;
    write_db build/scratch/bad_pair.odb')
  CHECK_ODB=build/scratch/bad_pair.odb FLOW_BUILD=$PWD/build/flow \
    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

Moving ``in_i[7]`` and ``out_i[7]`` one M5 track east (0.048 um) keeps the
order and the alignment of the sample pins, and release 1.0's check passes
it. The new check exits with status 1:

.. code-block:: none

   FAIL  release_pins: 2 differ: in_i[7] M5 (339.564 102.831) 0.024 x 0.240 north, table M5
   (339.516 102.831) 0.024 x 0.240 north; out_i[7] M5 (339.564 0.120) 0.024 x 0.240 south, table
   M5 (339.516 0.120) 0.024 x 0.240 south
   floorplan check: 1 failed

Moving ``in_i[7]`` alone fails ``pin_alignment`` and ``release_pins`` (2
failed). Moving ``gen_gen[3].u_gen/ram.ram`` one site east (0.054 um) and
turning ``u_solver/pulse_copy.ram`` from MY to R0 in place fails the
orientation item, ``halos`` and ``release_macros``:

.. code-block:: none

   FAIL  release_macros: 2 differ: gen_gen[3].u_gen/ram.ram fakeram7_64x21 at (387.342 2.160) R0,
   table fakeram7_64x21 at (387.288 2.160) R0; u_solver/pulse_copy.ram fakeram7_64x21 at (13.068
   2.160) R0, table fakeram7_64x21 at (13.068 2.160) MY
   floorplan check: 3 failed

A copy of the check read with a table whose ``out_ant`` row has the x
``336.06x`` stops before
any item with ``FAIL  read: .../pins_macros.tsv:51: "336.06x" is not a
number`` and status 1. The floorplan stage itself, run from a scratch copy of
``flow/`` on four bad tables, stopped with status 1 each time:

.. code-block:: none

   port pready has no place on the outline
   macro u_solver/pulse_copy.ram (fakeram7_64x21) has no row in fp_tree/flow/pins_macros.tsv
   fp_tree/flow/pins_macros.tsv has a row for port in_extra, which the netlist does not have
   port in_valid is on M4 at the north edge, which has no pins on that layer

Abstract
========

``write_abstract_lef -bloat_occupied_layers`` obstructs each layer up to the
bounding box of the block's shapes. The west, north and south edges carry
pins, but the east edge has none, so the box and every obstruction ended at
the core's east end (409.644 um) and left the strip of 2.16 um to the die's
edge open on every layer. ``flow/abstract.tcl`` now widens every OBS
rectangle to the die after writing. A scratch script read the OBS section
of each written LEF and compared every rectangle with the LEF's ``SIZE``.
On the rebuild's ``final.odb``, the old script wrote a LEF identical to
the rebuild's own ``cfr_top.lef``, with all 15 OBS rectangles (LVTN, LVTP,
RVTN, RVTP, SLVTN, SLVTP and M1 to M9) from (0, 0) to (409.644, 102.951)
against a ``SIZE`` of 411.804 by 102.951, and the script exited with
status 1. The new script widened the 15 rectangles to (411.804, 102.951),
the script exited with status 0, and no other line of the LEF changed. On
this run's stitched database the two scripts differed in the same way, on
13 rectangles.

What was not run
================

Placement after stitching, the clock trees, routing, the final database, the
views and ``signoff run`` were not run with the new floorplan, and neither
was CI (``bash .ci/run``). They start from a floorplan DEF identical to
release 1.0's. The rebuild's databases were not compared with signoff-6's,
which are gone, only its final slacks. ``make views`` was not run; the abstract was written with
``flow/abstract.tcl`` in a scratch build folder. This run used four threads
against the rebuild's eight, and the DEFs agree at both.

The table and the check hold positions only. They do not hold the macros'
halos, the tracks, the rows or the power grid, which still come from
``flow/config.mk``, ``flow/floorplan.tcl`` and ``flow/pdn.tcl``. The macro
rows are matched by instance name, so an RTL that renames a macro instance,
or a ``NUM_GEN`` other than 4, stops the floorplan until the table is
changed. ``check_floorplan``'s ``utilization`` item still expects 53% within
0.5 at the floorplan, which a netlist of another size on the fixed outline
will miss. Nothing checks the abstract's obstruction in CI.
