.. ------------------------------------------------------------------
.. s10_release.rst
.. Release run S10: one clean make signoff of release 2.2
.. ------------------------------------------------------------------

S10: clean make signoff of release 2.2
======================================

Run S9 passed the sign-off command at every level, but its top's ECO
stage, sign-off and hand-off were run again by hand after three fixes
(``s9_release.rst``). S10 is one unattended ``make signoff`` of the commit
that carries them all, followed by ``make handoff RUN=S10``.

The run
-------

S10 is ``make signoff`` in a fresh clone of ``0deceef`` beside the locked
files, with ``build/`` a link to an empty folder, on 15 cores, from
08:43:58 to 11:45:03 (3 h 01 min), exit 0. Beside it ran only the CI
pre-check below, at the lowest priority, and file comparisons. Every level
passed with the lock applied:

.. code-block:: text

   SIGNOFF PASS baseline_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jones_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visibility_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ECO stage ran its first round as in S9, and rejected it without
help:

.. code-block:: text

   Routed, before the ECO   setup   +22.7 ps (0 failing)  hold    +4.9 ps (0 failing)  slew 0  cap 0
   Round 1: 18 new, resized or removed cells, 36 nets routed again
   Router violations: 348 (5_2_eco_1_drc.rpt)
   Kept: round 0, setup +22.7 ps, hold +4.9 ps, 0 misses, below the bars

Round 1's detailed route stopped again on DRT-1231 at
``u_drain_fifo.storage[2][17]/D`` and routed again after clearing that net; the round took 42.9 minutes.

Every own check in ``make signoff`` passed on S10's databases: scan shift
through all 13 chains of the top and both chains of each partition, the
four-state reset check on the routed netlists, flat timing and its
self-test, the cell mix, ``make clock-groups``, and the top's floorplan
check with its self-test. ``make handoff RUN=S10`` then exited 0 and wrote
29 views (``s10_handoff_manifest.txt``). ``doc/budgets.rst``,
``doc/latency_table.rst`` and ``runs/signoff.csv``, which the run writes
again, came out unchanged.

Release bars
------------

``signoff run signoff/NAME.toml --release`` then ran on S10's databases
in the same checkout, each level with its own ``--out`` under
``build/signoff/release/`` (partitions side by side with four threads
each, from 11:51; the top with eight). With ``--release`` the ``record``
check compares the figures with ``runs/signoff.csv``, which S10's
``--record`` runs had left unchanged:

.. code-block:: text

   SIGNOFF PASS baseline_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jones_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS visibility_predictor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's first two release runs failed ``levels`` and, with it,
``record`` (``power_mw: 3.7463, recorded as 258.23``, the top without its
partitions' power): ``no run of its own has judged this GDS``. The first
ran beside the partitions' release runs, which had not yet written their
reports; the second had its ``--out`` in a folder of its own, and
``levels`` finds a partition's run only in a folder beside the top's. With
``--out build/signoff/release/visibility_predictor``, beside the finished
partition runs, the third passed (12:57 to 13:18).

S10 against S9
--------------

``scripts/compare_builds.py`` compared S9's build (``d65be73``, with the
top's stages after ``b6c4d2a`` run by hand) with S10's, stage by stage.
Every stage result of the Jones unit and of the top is the same file, the
top's rejected round 1 included. The engine's differ only in
``5_1_grt.odb``, whose stored id list differed between clean runs before
(``d1_repeat.rst``); its routed, filled and final databases, netlist and
SPEF are the same. The 29 hand-off views are byte for byte S9's: the two
manifests differ only in the run and commit lines.

The ``signoff`` figures are S9's to the last digit at every level (only the
RTL simulation's run time differs), and so are the own checks': flat
insertion 497.4 ps at SS and 307.1 ps at FF, late skew 86.2 and 63.4 ps,
early 82.4 ps at SS; hold buffers 7.9, 7.1 and 7.4% of cell area, SLVT
16.5, 16.0 and 10.5%; gated against free latency in the channel region
+12.1 ps at SS and +2.1 ps at FF. The table of ``s9_release.rst`` therefore
holds for S10.

CI pre-check
------------

``.ci/run`` in a fresh clone of ``0deceef``, with an empty ``HOME`` and at
the lowest priority beside S10, exited 0 in 21 min 25 s.

Open
----

- The top's routed hold is +4.9 ps in the flow's view, below the ECO's own
  5 ps bar, and +3.7 ps at sign-off. Every ECO round on the gated top (S7,
  S8, S9, S10) stopped on DRT-1231 at a drain or load FIFO pin; the cause
  of the lost access points was not found.
- S10 repeats S9 on the same machine kind and thread counts; a run on
  another machine of this release was not made.
