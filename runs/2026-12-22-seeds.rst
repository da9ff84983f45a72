=====================================
Hash seed repeats of the late stages
=====================================

Release 1.2's commit 6163b67 built two layouts. Runs X1 and R2 mapped the
fix onto 12 and 11 spares, because ``flow/fix_map.py`` took the first of
several equal released decode nets (``_046006_`` and ``_046046_``) in
the order of a Python set, which follows the process's hash seed. Run K1
repeats the spare stage and the fix stage under several seeds after the
fix below, and compares what they write.

Cause and fix
=============

- ``flow/fix_map.py`` walks the frontier of its search for released
  products in sorted order, so the same equal net is found first under
  every seed.
- ``flow/fix_route.py`` creates the scratch die's macro obstructions in
  sorted layer order. They came from a set of layer names.
- ``PYTHONHASHSEED`` is pinned to 0 in the Makefile, as a guard on top of
  the fix. A seed given on the command line or in the environment takes
  its place, which is how this run varies it.
- The other Python stages (``flow/fix_edit.py``, ``flow/fix_source.py``,
  ``flow/spare_place.py``, ``flow/spare_route.py``,
  ``flow/spare_sites.py``) were read for sets and dicts whose order
  decides a result. Their dicts are filled in a fixed order and their
  sets are only tested for membership or sorted first.

The GDS writer stamps the library and every structure with the time of
the run, so no two runs gave the same GDS. Release 1.0's and 1.1's final
GDS from runs R1 and R2 differed in 1,074 bytes, all in those dates, and
were equal once the dates were set to zero (checksums
``c34bf7bc...`` for release 1.0 and ``94386bc5...`` for release 1.1).
``flow/gds_dates.py`` now writes every stage's final GDS with zero dates,
which is what KLayout writes when its timestamps are off. It fails on a
record that does not fit the file (seen on a GDS cut at 1,000 bytes).

What was run
============

``scripts/seed_repeat.sh STAGE SEED START OUT`` copies the stage's start
into an empty folder, marks it old and runs the stage through make at 8
threads, with ``PYTHONHASHSEED`` set to the seed. The start was run R2's
build folder: release 1.1's final database for the fix stage and release
1.0's for the spare stage. Commit 5440287 with the checksum step of
``scripts/seed_repeat.sh`` as in the commit that follows it.

- Fix stage: seeds 1, 2 and 3 (about 316 s each), and seed 0 in the
  development run X2, which ran the same stage on a copy of run R2's
  build folder.
- Spare stage: seeds 1 and 2 (624 s and 600 s), and seed 0 in run X2,
  which ran it again because release 1.0's GDS had changed.

Results
=======

Every file below was byte-identical across the seeds. The synthesized
netlist names its sources by path, which holds the run's folder, so its
checksum is taken with that folder name masked. In run X2 the netlist was
R2's, not synthesized again, and its masked paths name R2's folder, so it
is the one checksum not repeated there.

.. list-table:: Fix stage, seeds 0 (run X2), 1, 2 and 3
   :header-rows: 1

   * - File
     - MD5
   * - ``fix/1_2_yosys.v`` (folder masked, seeds 1 to 3)
     - e84f645d61730bb44d7731b0f7599e97
   * - ``fix/patch.v``
     - 25ab430184cb042f1de0a49a38cd7a85
   * - ``fix/patch_mapped.v``
     - d504d5398cae5e8f868127bbbbae00f3
   * - ``fix/fix_edits.json``
     - 59fc2268de6800d8ee4ff2b3cf8cd722
   * - ``fix/changed_nets.txt``
     - c9ffeddc0db37a6adbda7ebcbd8b2646
   * - ``fix/spares_used.txt``
     - ade70fa763e4971dd940ef243e6d98c4
   * - ``fix/6_final.def``
     - 008b27988b1bb127889fd4bb970395fe
   * - ``fix/6_final.v``
     - b34310f311667cce49b186bac02f6837
   * - ``fix/6_final.gds``
     - fe20d178b8e307360d2bfa8a820e4e8c

.. list-table:: Spare stage, seeds 0 (run X2), 1 and 2
   :header-rows: 1

   * - File
     - MD5
   * - ``spare/released_routing.txt``
     - 2015bda5b3de530a5a70484316002fa3
   * - ``spare/released_fill.txt``
     - b9423ddc280680699275a5d777e612ea
   * - ``spare/reports/spare_place.rpt``
     - a443a95adfbdcfd4efcee7b14872e3fb
   * - ``spare/6_final.def``
     - 8df9ebdeedbcbe18a17ce1966c653c7e
   * - ``spare/6_final.v``
     - e957020483703b980330d8766abcd9f8
   * - ``spare/6_final.gds``
     - 94386bc5c715e830f37d919d32898bb8

The spare stage's DEF equals run R2's, and its GDS equals R2's once R2's
dates are set to zero, so release 1.1's scripts did not vary and were
left as they were. The GDS rule that zeroes the dates is the one change
to what builds releases 1.0 and 1.1.

The fix stage now maps 12 spares (c27: invx4; c34: aoi21, invx1_2, oai21;
c35: aoi21, invx1_0 to 3, invx4, nand2_1, oai21) and reroutes 25 nets.
That is run X1's mapping: the fix GDS, with dates zeroed, equals X1's
(``fe20d178...``), and differs from R2's (``adc69500...``), from which
release 1.2's views were written.

Not checked
===========

- Thread counts other than 8.
- Release 1.0's stages under set seeds. Runs R1 and R2 ran them under
  Python's random seeds and gave the same final DEF.
