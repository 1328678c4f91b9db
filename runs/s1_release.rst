.. ------------------------------------------------------------------
.. s1_release.rst
.. Clean-checkout make signoff of release 1.0
.. ------------------------------------------------------------------

S1: make signoff from a clean checkout
======================================

``make signoff`` was run once in a fresh clone of commit ``193a8a0`` with
``build/`` an empty folder, on 15 cores: both partitions from synthesis side
by side (seven threads each), the latency table, the top's flow beside the
partitions' ``signoff`` runs (four threads each), then the top's ``signoff``
and the project's own checks. While it ran, three later commits were pulled
into the clone, each before the step that reads it: ``f32760b`` (the top's
ECO keeps 10 ps of hold, after run T2), ``1b2670b`` and ``d1030b0`` (pending
rows for the partitions' misses, and up to three ECO rounds). The engine's
flow ran at ``193a8a0``. The Jones unit's ECO step read ``flow/scripts/eco.tcl``
of ``f32760b``, which makes a round until hold has its margin, and made one
round at +0.2 ps of hold. The top's flow and every ``signoff`` run read
``d1030b0``. A first attempt at ``d9ab0f9`` stopped in the floorplan,
where ORFS ran in parallel under the parallel make and lost
``2_1_floorplan.sdc``; ``193a8a0`` runs each ORFS call serially.

Post-freeze changes
-------------------

The RTL differs from the freeze point ``ce84c28`` only in its assertions.
The gate-level bench of runs R2 and T1 failed at every level because RTL
assertions fired in the first cycles of a run from a random state, before any
reset. Each assertion now holds only once its reset has been seen for eight
cycles, which a reset pulse out of a random start never lasts, and the
register file wrapper gains a reset port for its own assertion. The netlists
changed with it (engine 23,768 to 23,148 cells after synthesis, Jones unit
32,343 to 33,050), so the partitions keep the frozen outline by their die
area instead of a utilization. The gate-level bench passed at both
partitions in run R3 and in this run.

Partitions
----------

=======================  ===============  ===============
Figure                   baseline_engine  jones_unit
=======================  ===============  ===============
Verdict                  FAIL (slack)     FAIL (clocks)
Setup at SS              -0.4 ps          +7.0 ps
Hold at FF               +3.8 ps          +3.5 ps
Port-register skew, SS   26.5 ps          46.8 ps (44.4)
Clock-pin slew, TT       49.2 ps          73.1 ps (60)
IR drop, VDD / VSS       0.47% / 0.48%    0.39% / 0.38%
Power                    53.9 mW          38.0 mW
Hold-buffer area         6.1%             5.4%
SLVT cells               16.2%            16.4%
Die                      112.51 x 76.43   100.42 x 172.35
=======================  ===============  ===============

Every other check passed at both partitions, the gate-level bench, slew,
DRC and LVS among them. The engine's routed database read -35.7 ps of setup on
extracted wires, and the two ECO rounds took it to -0.4 ps (16 cells resized
and 12 pins swapped in the first). Run R3, from the same sources, had met
setup by 8.0 ps without a round, so placement differs from run to run here
even at a fixed thread count. The Jones unit's clock misses are at one leaf of
the tree behind a clock gate and at four broadcast tag registers, 2.3 ps over.
Both verdicts are FAIL because the pending rows were added after the
partitions' runs had judged them.

Top level
---------

The tree step split the top's flops over six taps and centered every line
within 6 ps of the target:

.. code-block:: text

   Partition baseline_engine: sinks 204 to 264 ps behind its pin at SS
   Partition jones_unit: sinks 262 to 332 ps behind its pin at SS
   Clock trunk at SS, target 450 ps:
     clock_tap_east        7 trunk buffers, pin 385 ps, behind  70 ps, total 455 ps
     clock_tap_spine_east  5 trunk buffers, pin 298 ps, behind 157 ps, total 455 ps
     u_engine0             5 trunk buffers, pin 216 ps, behind 234 ps, total 450 ps
     clock_tap_channel     4 trunk buffers, pin 349 ps, behind 101 ps, total 450 ps
     clock_tap_spine_west  5 trunk buffers, pin 320 ps, behind 132 ps, total 451 ps
     clock_tap_south       4 trunk buffers, pin 335 ps, behind 117 ps, total 452 ps
     clock_tap_west        6 trunk buffers, pin 290 ps, behind 156 ps, total 446 ps
     u_jones               3 trunk buffers, pin 154 ps, behind 297 ps, total 451 ps

Global routing had no overflow (8.41% usage). The routed database read
+14.3 ps of setup and +0.0 ps of hold on extracted wires, and the ECO made
three rounds (119, 8 and 3 cells) to +10.0 ps of hold. Its round criterion
also counted two slew items that its repair did not change:

.. code-block:: text

   Routed, before the ECO       setup    +14.3 ps  hold     +0.0 ps  slew 1
   After round 1                setup    +14.2 ps  hold     +6.7 ps  slew 2
   After round 2                setup    +14.2 ps  hold    +10.0 ps  slew 2
   After round 3                setup    +14.2 ps  hold    +10.0 ps  slew 2

``signoff`` at the top:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 2 pins over; worst _27377_/B 0.5484 ns (at most 0.32),
                     wire4365/Y 0.5158 ns (at most 0.32)
   OPEN  levels      jones_unit and baseline_engine report.json say FAIL
   PASS  slack       setup/func/SS 0.023805 ns, hold/func/FF 0.010016 ns
   PASS  clocks      port_skew/func/SS/core_clk 0.0202 ns (at most 0.044445); slew/func/TT 32.835 ps
   PASS  ir          drop/VDD 1.8069 % (at most 2) at u_engine2; drop/VSS 1.535 % at u_engine1
   SIGNOFF FAIL visibility_predictor (not signed off): 26 passed; failed: electrical; open: levels

The power was 263.8 mW with the partitions' own runs in it. The slew miss is
one 106 um net from the Jones unit's saturation pins on its west edge, over the
unit, to the ring port in the channel. The ECO's ``repair_design`` drove it
with an ``HB1xp67_ASAP7_75t_R`` delay cell, because the routing stage sets no
dont-use list; ``flow/scripts/eco.tcl`` now sets it. DRC (no judged marker,
125,198 stock markers), LVS, the gate-level bench, coverage, mutants,
crossings and equivalence passed. The voltage maps are
``pictures/visibility_predictor_ir_vdd.png`` and ``_vss.png``, drawn by
``scripts/ir_map.py`` from sign-off's voltage files.

Own checks
----------

``make signoff`` stopped after the partitions' sign-off, because their FAIL
verdicts ended its second step before the top's sign-off. The top's sign-off
was then run by hand in the same checkout (``make -k
signoff-visibility_predictor``), and the own checks with their make targets in
a second clone of ``d1030b0`` whose ``build/flow`` is the release run's.
``make signoff`` now runs every step and fails at the end.

=====================================  =============================================  ======
Check                                  Result                                         Time
=====================================  =============================================  ======
``scan_shift.py`` (13 chains)          every chain PASS, 153 to 1,757 flops           512 s
``scan_shift.py`` (engine, Jones)      both chains PASS at each level                 31, 55 s
``reset_xcheck.py --netlist``          PASS, 414 core_clk and 72 ring_clk cycles      30 s
``cell_mix.py``                        hold buffers 6.1%, 5.4%, 3.5%; SLVT 16.2%,     20 s
                                       16.4%, 19.6% (engine, Jones, top); PASS
``flat_timing.py``                     PASS at SS and FF                              12 min
``flat_timing.py --selftest``          PASS, a 1,190 ps delay on the Jones unit's     13 min
                                       clock pin fails the check (skew 1,288.7 ps)
=====================================  =============================================  ======

Flat timing at SS: insertion 492.4 ps (``u_engine1``), late skew 91.1 ps,
early skew 84.7 ps; at FF 302.3 ps, 59.4 ps and 54.4 ps. Every one of the
1,166 boundary pins met hold and setup at both corners, the Jones unit's
``bcast_tag`` paths among them, which the 10 ps hold margin of the top's ECO
now covers.

Hand-off
--------

``make handoff RUN=S1`` then ran in the release checkout (4 min, as the
partitions' views were current): 29 files, the LEF pin check (PASS, 360 pins)
and the manifest, kept as ``s1_handoff_manifest.txt``. The manifest marks the
work tree as differing from the commit, since the run had regenerated
``doc/latency_table.rst`` and recorded ``runs/signoff.csv``; both are
committed as the run wrote them.
