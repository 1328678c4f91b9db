.. ------------------------------------------------------------------
.. s7_release.rst
.. Release runs S7 and S8 of the gated top (release 2.1)
.. ------------------------------------------------------------------

S7 and S8: release runs of the gated top
========================================

S7: make signoff from a clean checkout
--------------------------------------

Run S7 is ``make signoff`` in a fresh clone of commit ``4a4751e`` beside the
locked files, with ``build/`` a link to an empty folder, on 15 cores. It
started at 14:42:29 and ended at 18:26:38 (3 h 44 min) with exit status 2.
A pre-check of ``.ci/run`` on the same commit, in a fresh clone with an empty
``HOME`` at the lowest priority, passed beside it (14:42 to 15:25), and run
D2 finished its last partition stages until 14:55.

.. code-block:: text

   SIGNOFF PASS jones_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baseline_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL visibility_predictor (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals; not applicable: frozen, rebuilt, faults, record

Both partitions passed with the lock check applied, and their figures equal
S5's (setup +13.3 and +13.1 ps, hold +8.5 and +3.2 ps). Their stage results
equal S5's at every stage but the global-route database, as in run D2
(``scripts/compare_builds.py``). The top equals run T6 at every stage through
global routing.

The top had no final database. Its routed database read +24.5 ps of setup
and -3.5 ps of hold with two failing endpoints, below the ECO's 5 ps bar:

.. code-block:: text

   Routed, before the ECO   setup   +24.5 ps (0 failing)  hold    -3.5 ps (2 failing)  slew 0  cap 0

The worst is the Jones unit's ``bcast_tag[10]`` into station 1's
``out_tag[10]`` at FF, a boundary path that read 8 ps after global routing.
The first ECO round put in 122 hold buffers, and its detailed route then
stopped eight minutes in on a pin that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_drain_fifo.storage\[6\]\[42\]$_DFFE_PP_/D does not have access point
   Error: eco_round.tcl, 251 DRT-1231

The ECO script stopped on the failed round, so the top got no
``5_2_route.odb``, and every check of its sign-off that reads the layout
failed with a missing file. The checks that read the RTL or the synthesized
netlist passed on the gated top, with the lock applied: the locked bench (13
of 13 items, 372 cycles a source), coverage, mutants (29 of 30 and 19 of 20
control, the survivors of release 2.0.1), the cell count (9,538 cells of the
top's own) and the gate-level bench on the synthesized netlist (9 of the 10
items of ``gatesim``; the tenth, on the final netlist, failed for the missing
file). Of the own checks, scan shift passed in both partitions and every
check that reads the top's final netlist failed for the missing file. The ECO round now reads the pin from its log,
destroys that net's wires and routes again, up to five times (``ce07e87``).
The cause of the miss is the top's 8 ps hold margin against the routing
drop on boundary paths, which the ECO then had to repair; a margin of its
own for boundary endpoints after the tree would remove it and was not made.

S8: the top's ECO again on S7's routed database
-----------------------------------------------

Run S8 continued S7's clone at ``ce07e87``, whose changes since ``4a4751e``
touch the ECO round's routing, one log line of the branch balance and
records only. It ran the ECO stage again on
S7's routed top from 18:32, with the fill, final, sign-off, own checks and
hand-off to follow. Round 1 again put in its hold buffers, and its detailed
route stopped on DRT-1231 twice: first on the same pin as in S7, then, in the
second optimization iteration of the route that followed, on the ``SE`` pin
of a load-unit FIFO flop, whose net (``scan_en``'s tree) then lost its wires
too:

.. code-block:: text

   Detailed route stopped at u_drain_fifo.storage\[6\]\[42\]$_DFFE_PP_/D without an access point; net beat_data\[42\] loses its wires
   [ERROR DRT-1231] Pin u_load.fifo_data\[1\]\[0\]$_DFFE_PP_/SE does not have access point
   Detailed route stopped at u_load.fifo_data\[1\]\[0\]$_DFFE_PP_/SE without an access point; net net2077 loses its wires

Each attempt routes the whole top again (about 40 minutes here). S8 was
stopped in its third attempt, at the end of the session, so it has no final
database, no sign-off and no own check of the gated top.

Release 2.1 against 2.0.1
-------------------------

Only the figures that exist for both are compared. Power, sign-off margins,
insertion and skew across both levels, port-register skew, IR drop and the
hand-off sums of the gated top were not measured, since no routed final
database of it exists.

==============================================  ====================  ====================
Figure                                          2.0.1 (S5)            2.1 (U1, T6, S7)
==============================================  ====================  ====================
Top cells, flat synthesis                       15,942                9,543
Top cells, by unit (hierarchical)               16,435                9,658
Top cell area, by unit (um2)                    2,156.9               1,556.3
Enable multiplexers                             3,260                 110
Clock gates, gated registers                    0, 0                  32 (40 after
                                                                      cloning), 3,150
Placed cells                                    19,133                15,694
Hold buffers after the tree                     2,207                 1,076
Hold buffers after global routing               141                   265
Routed, before the ECO: setup, hold             +23.7, -3.2 ps        +24.5, -3.5 ps
Partitions' sign-off                            PASS, PASS            PASS, PASS (equal)
==============================================  ====================  ====================

Open
----

- No routed final database of the gated top exists, so release 2.1 is not
  signed off and release 2.0.1 stays the signed-off release.
- The routed top misses hold on the Jones unit's ``bcast_tag`` into station
  1 by 3.5 ps, after reading 8 ps at global routing. The cause is the top's
  8 ps hold margin against the routing drop on boundary paths; a margin of
  its own for boundary endpoints after the tree was not made.
- An ECO round at the top reroutes the whole design and has twice stopped on
  DRT-1231, on pins next to its new cells. Retrying after clearing the net
  works but costs a whole route each time. Avoiding the ECO round at the
  top, by the boundary margin above, is the cause-level fix.
