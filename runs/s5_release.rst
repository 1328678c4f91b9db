.. ------------------------------------------------------------------
.. s5_release.rst
.. Release run S5: make signoff from a clean checkout (release 2.0.1)
.. ------------------------------------------------------------------

S5: make signoff from a clean checkout
======================================

Run S5 is ``make signoff`` in a fresh clone of commit ``c9a4815`` with
``build/`` a link to an empty folder, on 15 cores, with nothing pulled in
during the run. It carries the changes that run S4 (``s4_rebuild.rst``)
called for:

- the scan scripts remove unused tie cells by net name, not in the order of
  database handles, so that two clean runs repeat (``d1_repeat.rst``);
- the routed-database ECO runs each round in a session of its own, keeps
  the best database by a stated order, and stops when a round changes no
  cell or when the kept database meets its bars (5 ps setup and 3 ps hold
  in the partitions, 10 and 9 ps at the top);
- the repairs after the tree and after global routing aim at 10 ps of setup
  and 15 ps of hold on estimated wires (0 and 10 ps before).

The clone stood where no locked files lie beside it, so ``signoff``'s lock
check was not applicable in S5 (as in S4); it was run in the project
checkout instead (below).

It started at 03:09:54 and ended at 08:42:17 (5 h 32 min), exit status 0. Two
other jobs shared the cores for parts of the run: the last detailed route
and ECO round of run D1 until 03:43, and a pre-check of ``.ci/run`` in a
fresh clone at the lowest priority from 04:36 to 05:20. The partitions'
flows ran side by side (both with views by 04:40), then the top's flow
beside the partitions' sign-off, then the top's sign-off, then the
project's own checks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS baseline_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jones_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visibility_predictor: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures
-------

=======================  ===============  ===============  ====================
Figure                   baseline_engine  jones_unit       visibility_predictor
=======================  ===============  ===============  ====================
Setup at SS              +13.3 ps         +13.1 ps         +28.6 ps
Hold at FF               +8.5 ps          +3.2 ps          +9.3 ps
Port-register skew, SS   32.6 ps          32.6 ps          18.3 ps
Clock-pin slew, TT       27.3 ps          28.5 ps          39.7 ps
IR drop                  0.48%            0.48%            1.81%
Power (workload)         54.1 mW          38.0 mW          264.5 mW
DRC, LVS                 pass, pass       pass, pass       pass, pass
Cells after synthesis    23,962           33,045           15,937
Placed cells             28,578           38,228           19,133
Utilization              62.4%            59.3%            82.6%
Coverage, lines/branch   99.3% / 99.2%    99.3% / 99.3%    99.6% / 99.0%
Mutants, all / control   29 of 30, 18/20  29 of 30, 19/20  29 of 30, 19/20
=======================  ===============  ===============  ====================

The top's sign-off ran 55 minutes, DRC the longest (54 min). Run S3 had setup +5.2, +2.7 and +18.6 ps and hold +5.9, +3.9 and +10.0 ps;
run S4 failed the Jones unit at -0.8 and -0.2 ps.

Flow figures
------------

.. code-block:: text

   baseline_engine  tree, repaired          setup  +9.9 ps  hold +11.9 ps
                    routed, before the ECO  setup +13.3 ps  hold  +7.4 ps  meets the bars, no round
   jones_unit       tree, repaired          setup +10.4 ps  hold +14.7 ps
                    routed, before the ECO  setup +13.1 ps  hold  +3.1 ps  meets the bars, no round
   visibility_pred. routed, before the ECO  setup +23.7 ps  hold  -3.2 ps  (1 failing)
                    after round 1           setup +23.7 ps  hold  +8.5 ps  below the 9 ps bar
                    after round 2           setup +23.7 ps  hold +10.1 ps  kept, meets the bars

The figures after the tree are the flow's own, on estimated wires, from the
tree step's log; those after routing are the ECO's, on extracted wires. The
engine's hold repair after the tree stopped at 11.9 ps, short of its 15 ps
margin. No partition needed an ECO round, so the ECO's kept database is the
routed one. The Jones unit's worst setup path is again the beam
interpolator's weight multiplier (``point_weight[7]`` to
``g_lane[3].u_multiplier.part[0][31]``), now +13.1 ps; its worst hold path
runs from the ``table_write_valid`` port to ``write_valid``.

The macro write-data pins that failed hold in S4: on the S5 Jones unit's
routed database with its extracted parasitics, the worst hold slack at any
macro's ``wd_in`` pin at FF is +11.4 ps (``write_data[1]`` to
``u_gain0_table``), and +13.1 ps at ``u_beam0_table`` (an own STA session
on ``5_2_eco_0.odb``). Why S4's ECO added no cell there was not found: the
database of S4 was not at hand, and neither D1 nor S5 repeated the miss.
The hold margin after the tree (15 ps) now keeps those pins clear of it.

Own checks on the same databases
--------------------------------

All ran in the same command, on the S5 databases, and passed.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
``scan_shift.py``                      2 chains in the engine (1,392 flops each), 2
                                       in the Jones unit (1,756 and 1,757), 13 at the
                                       top (153 to 1,757), PASS
``reset_xcheck.py --netlist``          414 core_clk and 72 ring_clk cycles, PASS
``flat_timing.py``                     PASS: insertion 496.9 ps at SS, 306.1 ps at
                                       FF; late skew 86.8 and 63.9 ps; early skew
                                       83.4 and 59.4 ps; every partition pin met in
                                       setup and hold at both corners
``flat_timing.py --selftest``          PASS: 1,190 ps planted on the Jones unit's
                                       clock wire fails the check
``cell_mix.py``                        hold buffers 7.9%, 7.1%, 6.6% of cell area;
                                       SLVT 16.5%, 16.0%, 18.3% of cells (engine,
                                       Jones, top); PASS
=====================================  ==============================================

The hold-buffer shares rose from S3's 6.4%, 5.3% and 3.2% with the 15 ps
hold margin after the tree. Flat timing at SS, latency of each level's
sinks from the ``core_clk`` port:

.. code-block:: text

    Level          Flops  Macros   Early min    Late max
    top             3329       0    388.4 ps    487.3 ps
    u_jones         3513       5    352.7 ps    461.1 ps
    u_engine0       2784       5    363.8 ps    488.9 ps
    u_engine1       2784       5    370.6 ps    496.9 ps
    u_engine2       2784       5    367.5 ps    493.3 ps
    u_engine3       2784       5    361.7 ps    486.9 ps

The skew margin to the 100 ps limit is 13.2 ps at SS (14.6 ps in S3, 9.1 ps
in S4). ``s5_signoff_top.txt`` holds the summary lines of the top's
sign-off.

Hand-off
--------

``make handoff RUN=S5`` ran in the same clone once the top's final database
was written (06:53 to 07:08, exit status 0), beside the top's sign-off.
``scripts/check_lef_pins.py`` passed on the top's LEF (360 pins on 369.90 x
184.95 um, 0 failures), and the manifest of the 29 views with their SHA-256
sums is ``s5_handoff_manifest.txt``. It says that the work tree differed from
the commit: ``make signoff`` had regenerated ``doc/latency_table.rst`` and
``runs/signoff.csv`` in the clone, as it does in every run.

What this run does not show
---------------------------

- A second clean run of ``c9a4815``. Run D1 showed that, with the tie-cell
  fix, two clean runs of the Jones unit on one machine give the same
  databases from synthesis through the clock tree, the same DEF and guides
  after global routing, and the same router violation counts; the second
  run stopped there. The flow is not shown to repeat exactly beyond that,
  on another machine, or at the top.
- ``signoff``'s LVS traces the GDS's metal and vias to the cells' pins and
  extracts no device, since the kit has no LVS deck, and at the top it does
  not look inside the partitions.
- The mutant survivors stand listed as in ``b1_function.rst``.
