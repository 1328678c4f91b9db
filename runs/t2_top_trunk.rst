.. ------------------------------------------------------------------
.. t2_top_trunk.rst
.. Top level with its own clock trunk, on the R3 partitions
.. ------------------------------------------------------------------

T2: top level with the clock trunk
==================================

The top was built from synthesis on the routed partitions of run R3 with the
clock distribution of specification section 12.1, the new grid of section 14
and the routed-database ECO, in the working tree at commit ``d9ab0f9`` with
four threads. Run R3 is the partitions' flow at the same commit, seven threads
each. Both were made to judge the structure before the clean run S1.

Clock trunk
-----------

The tree step split the top's 3,329 ``core_clk`` flops over six region taps
and built a local tree under each. The trunk report of the tree step follows,
with each line's sinks centered at SS on estimated wires.

.. code-block:: text

   Clock tap west        1064 sinks at (6.8, 67.3) um
   Clock tap spine_east  1327 sinks at (315.2, 96.0) um
   Clock tap spine_west   484 sinks at (163.6, 94.3) um
   Clock tap east          28 sinks at (365.4, 80.0) um
   Clock tap south        333 sinks at (28.6, 5.8) um
   Clock tap channel       93 sinks at (120.5, 106.8) um
   Clock trunk at SS, target 461 ps:
     clock_tap_east        7 trunk buffers, pin 388 ps, behind  74 ps, total 461 ps
     clock_tap_spine_east  5 trunk buffers, pin 302 ps, behind 158 ps, total 460 ps
     u_engine0             5 trunk buffers, pin 216 ps, behind 245 ps, total 461 ps
     clock_tap_channel     4 trunk buffers, pin 366 ps, behind 101 ps, total 467 ps
     clock_tap_spine_west  5 trunk buffers, pin 326 ps, behind 126 ps, total 452 ps
     clock_tap_south       4 trunk buffers, pin 343 ps, behind 117 ps, total 461 ps
     clock_tap_west        6 trunk buffers, pin 306 ps, behind 155 ps, total 461 ps
     u_jones               3 trunk buffers, pin 175 ps, behind 286 ps, total 462 ps

The engines 1 to 3 lines match ``u_engine0``. Every line landed within 9 ps
of the target, against 13.5 ps for padding alone, once the driver of each
line's load was sized. After the tree, one path from the load unit into the
Jones unit's ``table_write_data`` pins stayed 13.1 ps short, because the
repair after the tree does not buffer. The repair after global routing met it
(+0.6 ps), global routing had no overflow (8.45% usage), and the routed
database read +18.1 ps of setup and +4.0 ps of hold on extracted wires, so the
ECO stage made no round.

Flat timing
-----------

``scripts/flat_timing.py`` read the three netlists and their extracted
parasitics flat, one corner a session.

================================  ===========  ===========  =========
Figure                            SS           FF           Limit
================================  ===========  ===========  =========
Insertion, largest late latency   505.6 ps     311.4 ps     595 ps
Skew, late against late           93.0 ps      65.9 ps      100 ps
Skew, early against early         83.1 ps      58.1 ps      100 ps
Boundary pins below zero          0 of 1,166   1 of 1,166   0
================================  ===========  ===========  =========

Against run T1 the insertion fell by 84 ps and the skew by 84 ps at SS. The
latest sink is in ``u_engine0`` and the earliest late one in the Jones unit's
beam interpolator, whose own late spread is 67 ps in run R3. The one boundary
miss is hold at FF from the Jones unit's ``bcast_tag[4]`` to station 1
(-1.2 ps), where the top's sign-off against the Jones unit's view read the
path a few ps better. The top's ECO now keeps 10 ps of hold instead of 3
(``flow/visibility_predictor/config.mk``), which run S1 uses.

Sign-off
--------

``signoff`` on the T2 top, four threads, with the R3 partitions by their views,
passed every check but two: ``levels``, since the partitions of the working
tree had no whole run of their own on record, and ``record``, whose figures
were compared with those of run T1. Setup was +27.5 ps at SS and hold +4.0 ps
at FF. Clocks (port-register skew and clock slew), electrical, IR drop,
power, the gate-level bench, equivalence, crossings, DRC, LVS and mutants all
passed. The top's power was 10.0 mW here, since a partition without a run of
its own on record adds no power, so this IR result does not stand for the
block; run S1 has the partitions' power in it. The run was not made with
``--record``.
