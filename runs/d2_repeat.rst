.. ------------------------------------------------------------------
.. d2_repeat.rst
.. Run D2: third clean build of the partitions
.. ------------------------------------------------------------------

D2: third clean build of the partitions
=======================================

Run D2 built both partitions once more, with ``make -j 2 part-baseline_engine
part-jones_unit`` in a fresh clone of commit ``12e9a15`` with ``build/`` a
link to an empty folder, on the machine of run S5, from 13:04 to 14:55 beside
the top's trial runs T4 to T6. Commit ``12e9a15`` holds release 2.0.1's
sources and flow (later commits to it changed records only). Each stage
result was compared with S5's by ``scripts/compare_builds.py``, and the GDS
and SPEF after ``scripts/fixed_dates.py`` had set their dates.

=========================================  ==================================
Result                                     D2 against S5, both partitions
=========================================  ==================================
Synthesis to the clock tree (every stage)  equal
``5_1_grt.odb``                            differs, as in run D1
Routed database before the ECO, its SPEF   equal
ECO, fill and final databases              equal
Final netlist and SPEF                     equal
GDS and SPEF with fixed dates              equal (SHA-256)
GDS and SPEF as written                    differ in their dates only
Liberty views (SS, FF, TT) and LEF         equal
=========================================  ==================================

The global-route database differs in one stored id list, as found in D1,
while the detailed route read from it gives the same database. With the
dates set, the partitions' hand-off GDS and SPEF are equal byte for byte,
which S6 could not show.
