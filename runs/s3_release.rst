.. ------------------------------------------------------------------
.. s3_release.rst
.. Release run S3: make signoff from a clean checkout
.. ------------------------------------------------------------------

S3: make signoff from a clean checkout
======================================

Run S3 is ``make signoff`` in a fresh clone of commit ``83f85d5`` with
``build/`` a link to an empty folder, on 15 cores, with nothing pulled in
during the run. It carries every fix of S2, E3 and T3 (``s2_closure.rst``):
the leaf-buffer relocation and branch balancing of the clock trees, the
Jones unit's saturation pins on its east edge, the ECO's 10 ps setup margin,
the engine's range check by the sum's top four bits, and the scan tie cells
moved to the flops that they serve.

It started at 14:19:57 and ended at 17:19:24, 2 h 59 min, with exit status 0.
The partitions' flows ran side by side (engine 6_final at 14:58, Jones unit at
15:15, views included), then the top's flow beside the partitions' sign-off,
then the top's sign-off (29 checks, DRC the longest at 24 min), and then the
project's own checks one after another.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS jones_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baseline_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visibility_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at every level (0 of 3 locked files missing or
changed). ``signoff/pending`` was empty. The checks that were not applicable
have nothing to judge in this project: the configuration freezes nothing, no antenna
rules in the kit, no committed views to compare, no planted sign-off faults,
and ``record``, which wrote 17 figures a level to ``runs/signoff.csv`` without
comparing them (this file's ``signoff.csv`` is that output).

=======================  ===============  ===============  ====================
Figure                   baseline_engine  jones_unit       visibility_predictor
=======================  ===============  ===============  ====================
Setup at SS              +5.2 ps          +2.7 ps          +18.6 ps
Hold at FF               +5.9 ps          +3.9 ps          +10.0 ps
Port-register skew, SS   34.3 ps          32.1 ps          12.7 ps
Clock-pin slew, TT       26.6 ps          26.1 ps          47.9 ps
Worst data slew, SS      within 320 ps    within 320 ps    277.1 ps
IR drop                  0.48%            0.48%            1.81% VDD, 1.54% VSS
Power (workload)         54.0 mW          38.0 mW          263.9 mW
DRC, LVS                 pass, pass       pass, pass       pass, pass
Cells after synthesis    23,962           33,045           15,937
Placed cells             27,706           36,981           17,797
Utilization              61.6%            58.7%            82.5%
Coverage, lines/branch   99.3% / 99.2%    99.3% / 99.3%    99.6% / 99.0%
Mutants, all / control   29 of 30, 18/20  29 of 30, 19/20  29 of 30, 20/20
Gate-level bench         pass             pass             pass, from three
                                                           random starts and
                                                           all ones
=======================  ===============  ===============  ====================

The top's worst data slew is the SI pin of a load-unit FIFO flop; the core
reset synchronizer's SI pin that failed in S2 is no longer among the worst.
The scan stitcher's log shows the three tie cells moved at the top and none in
the partitions, so the partitions were built as in E3 and S2.

Flow figures
------------

.. code-block:: text

   baseline_engine  tree, repaired          setup  -0.3 ps  hold  +8.0 ps  (E3: -0.3)
                    routed, before the ECO  setup  +5.2 ps  hold  +5.6 ps  no round
   jones_unit       tree, repaired          setup  +1.9 ps  hold  +6.1 ps
                    routed, before the ECO  setup  -1.0 ps  hold  +1.5 ps
                    after round 1           setup  +2.7 ps  hold  +3.9 ps
   visibility_pred. tree, before repair     setup -16.1 ps  hold -57.1 ps
                    tree, repaired          setup  +0.6 ps  hold  +9.8 ps
                    routed, before the ECO  setup +15.7 ps  hold  +3.4 ps
                    after round 1           setup +16.1 ps  hold  +9.9 ps
                    after round 2           setup +16.1 ps  hold +10.0 ps

The figures after the tree are the flow's own, on estimated wires, from the
tree step's log; those after routing are the ECO's, on extracted wires. Every
line of the top's clock trunk landed within 12 ps of its 451 ps target at SS
in the tree step (439 to 455 ps).

The top's detailed route took 15.5 minutes, each partition's about 25.

Own checks on the same databases
--------------------------------

All ran in the same command, on the S3 databases, and passed.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
``scan_shift.py``                      2 chains in the engine (1,392 flops each), 2
                                       in the Jones unit (1,756 and 1,757), 13 at the
                                       top (153 to 1,757), PASS
``reset_xcheck.py --netlist``          414 core_clk and 72 ring_clk cycles, PASS
``flat_timing.py``                     PASS: insertion 496.9 ps at SS, 306.2 ps at
                                       FF; late skew 85.4 and 63.1 ps; early skew
                                       81.8 and 58.5 ps; every partition pin met in
                                       setup and hold at both corners
``flat_timing.py --selftest``          PASS: 1,190 ps planted on the Jones unit's
                                       clock wire fails insertion and both skews
``cell_mix.py``                        hold buffers 6.4%, 5.3%, 3.2% of cell area;
                                       SLVT 16.5%, 16.4%, 19.7% of cells (engine,
                                       Jones, top); PASS
=====================================  ==============================================

Flat timing at SS, latency of each level's sinks from the ``core_clk`` port:

.. code-block:: text

    Level          Flops  Macros   Early min    Late max
    top             3329       0    387.2 ps    480.1 ps
    u_jones         3513       5    354.1 ps    460.7 ps
    u_engine0       2784       5    367.1 ps    495.4 ps
    u_engine1       2784       5    368.0 ps    496.9 ps
    u_engine2       2784       5    365.7 ps    494.1 ps
    u_engine3       2784       5    359.0 ps    486.7 ps

  Insertion (largest late latency)         496.9 ps  limit 595
  Skew, late against late                    85.4 ps  limit 100
  Skew, early against early                  81.8 ps  limit 100

The skew is 5.5 ps wider than in S2 (79.9 ps). The earliest sinks are still
the Jones unit's matrix-product multipliers, and the latest the engines' term
multipliers; the margin to the 100 ps limit is 14.6 ps at SS.

Pictures
--------

``pictures/*_routed.png`` (``scripts/layout_picture.py``),
``pictures/*_clock.png`` (``make clock-pictures``) and
``pictures/visibility_predictor_ir_vdd.png`` and ``_ir_vss.png``
(``scripts/ir_map.py`` on sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) are drawn from the S3 databases and reports.

Hand-off
--------

``make handoff RUN=S3`` ran afterwards in the same checkout on the S3
databases. ``scripts/check_lef_pins.py`` passed on the top's LEF (360 pins on
369.90 x 184.95 um, 0 failures), and the manifest of the 29 views with their
SHA-256 sums is ``s3_handoff_manifest.txt``.

Release bars
------------

``signoff run signoff/NAME.toml --release`` then ran at each level in the same
checkout on the S3 databases, each with its own ``--out`` (partitions with
three threads each, then the top with eight). With ``--release`` the
``record`` check compares the run's figures with ``runs/signoff.csv``, which
the S3 sign-off had just written, and passed (17 of 17 items at each
partition, 19 of 19 at the top).

.. code-block:: text

   SIGNOFF PASS baseline_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jones_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS visibility_predictor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What this run does not show
---------------------------

- ``signoff``'s LVS traces the GDS's metal and vias to the cells' pins and
  extracts no device, since the kit has no LVS deck, and at the top it does
  not look inside the partitions.

- The mutants that survive at each level stand listed as in ``b1_function.rst``.
