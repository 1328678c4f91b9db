.. ------------------------------------------------------------------
.. s6_repeat.rst
.. Run S6: second clean run of release 2.0.1
.. ------------------------------------------------------------------

S6: second clean run of release 2.0.1
=====================================

Run S6 is ``make signoff`` in a fresh clone of commit ``c9a4815`` (release
2.0.1) on a second machine of the same kind as S5's (15 cores), with
``build/`` a link to an empty folder and the locked limits beside the
clone, so that ``signoff``'s lock check applied. Nothing else ran on its
cores. It took 3 h 35 min and exited with status 0. ``make handoff`` in the
same clone took 4 minutes. The figures below are those reported with the
run. Its build folder is not at hand here, so no view or database of S6
was read for this record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS baseline_engine: 28 passed
   SIGNOFF PASS jones_unit: 28 passed
   SIGNOFF PASS visibility_predictor: 29 passed

The one more check passed at each level than in S5 is the lock check. Scan
shift, the four-state reset check, flat timing with its self-test and the
cell mix passed on the same databases.

Repeat of S5
------------

Every flow figure of S6 equals S5's, which makes S6 the first run that shows
the whole flow repeating, detailed route, ECO rounds and the top included,
and on another machine.

=====================================  ===============  ===============
Figure                                 S5               S6
=====================================  ===============  ===============
Engine after the tree, setup / hold    +9.86 / +11.85   +9.86 / +11.85
Jones unit after the tree              +10.42 / +14.65  +10.42 / +14.65
Engine routed, before the ECO          +13.3 / +7.4     +13.3 / +7.4
Jones unit routed, before the ECO      +13.1 / +3.1     +13.1 / +3.1
Top routed, before the ECO             +23.7 / -3.2     +23.7 / -3.2
Top hold after ECO round 1, round 2    +8.5, +10.1      +8.5, +10.1
=====================================  ===============  ===============

All figures are in ps. The ``runs/signoff.csv`` and ``doc/latency_table.rst``
that S6 wrote equal the ones committed from S5.

Hand-off views
--------------

Of the 29 views of the manifest, 25 were reported with S5's sums, and the
GDS and SPEF of every level with S5's sizes but other sums. The two counts
do not agree (six views of three levels would leave 23), and the manifest
of S6 is not at hand to settle it. Each of those views carries its time of
writing
(the SPEF ``*DATE`` line, the GDS library and structure dates). They were
not compared byte for byte with S5's, since S5's files were not at hand on
the second machine, so the claim that the dates are their only difference
rests on the equal sizes and was not shown. The hand-off copy now writes
both views with a fixed date (``scripts/fixed_dates.py``), so that a rebuild
gives every sum of the manifest.
