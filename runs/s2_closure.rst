.. ------------------------------------------------------------------
.. s2_closure.rst
.. Closure runs S2, E3 and T3
.. ------------------------------------------------------------------

S2, E3 and T3: closure of the S1 misses
=======================================

Run S1 left one miss at each level: the engine's setup (-0.4 ps), the Jones
unit's clock-pin slew and port-register skew, and a slew miss at the top. Run
S2 is ``make signoff`` from a clean checkout with the fixes for all three. It
closed the Jones unit and the top's net, and left the engine 2.0 ps short and
one new slew pin at the top. Run E3 is the engine alone after an RTL change
for its path, and run T3 the top on the E3 engine and the S2 Jones unit, with
a fix for the new pin. T3 was lost before its sign-off (below), and run S3
(``s3_release.rst``) repeats the whole flow from a clean checkout instead.

S2: make signoff from a clean checkout
--------------------------------------

``make signoff`` was run once in a fresh clone of commit ``f1d26d9`` with
``build/`` an empty folder, on 15 cores, and nothing was pulled into it. It
took 2 h 42 min and ran every step to the end (exit status 2, for the
verdicts below). A first attempt at ``3db8528`` was stopped after 37 minutes,
when ``scripts/check_floorplan.py`` failed the Jones unit's placement on the
saturation pins, which that commit had moved to the east edge without telling
the check.

The fixes in S2, each at the cause that S1 showed:

- **Jones clock-pin slew.** The tree builder had moved a leaf buffer that fell
  on a macro 76 um away from its ten registers. After the tree, every leaf
  buffer more than 10 um from its registers' centroid now moves to it
  (``flow/scripts/post_cts.tcl``). The step moved 28 leaves in the Jones unit
  and 30 in the engine.
- **Jones port-register skew.** The branch means behind the clock gates
  spread from 266 to 321 ps at SS, and the late ungated branch held the
  broadcast tag registers. ``flow/scripts/balance_branches.tcl`` moves each
  branch that is more than 14 ps off the register mean by one stage a pass.
  In S2 it made four passes (4, 1, 2 and 7 moves) and left the branches
  from 293 to 331 ps on estimated wires.
- **Top slew.** The Jones unit's saturation pins moved from its west edge to
  its east edge, which faces the ring port, and the ECO sets the dont-use list
  of the flow.
- **Engine setup.** The ECO repairs to 10 ps of setup margin (3 before), and
  stops when a round changes no figure.

The sign-off verdicts of S2 follow.

=======================  ===============  ===============  ====================
Figure                   baseline_engine  jones_unit       visibility_predictor
=======================  ===============  ===============  ====================
Verdict                  OPEN (slack)     FAIL (pending)   OPEN (electrical,
                                                           levels)
Setup at SS              -2.0 ps          +3.7 ps          +19.1 ps
Hold at FF               +6.3 ps          +3.5 ps          +10.0 ps
Port-register skew, SS   26.9 ps          31.8 ps (46.8)   11.2 ps
Clock-pin slew, TT       50.0 ps          26.4 ps (73.1)   36.8 ps
IR drop, VDD / VSS       0.47% / 0.48%    0.47% / 0.48%    1.81% / 1.53%
Power                    53.9 mW          38.0 mW          263.5 mW
=======================  ===============  ===============  ====================

Figures in parentheses are those of S1. The Jones unit met every check, and
its FAIL comes only from its S1 row in ``signoff/pending``, which the command
requires to be removed once nothing fails under it. The engine's ECO made
three rounds on the path into the saturation flag and gained less each time
than the last:

.. code-block:: text

   Routed, before the ECO       setup    -27.5 ps  hold     +6.3 ps
   After round 1                setup    -13.1 ps  hold     +6.3 ps
   After round 2                setup     -8.7 ps  hold     +6.3 ps
   After round 3                setup     -2.0 ps  hold     +6.3 ps

The top's saturation net was clean. One new slew pin failed instead: the SI
pin of the core reset synchronizer's first stage, 436 ps at SS. The stitcher
keeps that flop off the chains with SI tied low, and its tie cell had been
placed among the sixteen flops that it served at floorplan, 230 um away. The
ECO's round criterion now stopped after the round that changed nothing.

The project's own checks ran in the same command and all passed:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
``scan_shift.py``                      13 chains at the top and 2 in each partition,
                                       PASS
``reset_xcheck.py --netlist``          PASS
``flat_timing.py``                     PASS: insertion 490.5 ps at SS, 303.0 ps at
                                       FF; late skew 79.9 and 53.9 ps; early skew
                                       75.5 and 50.0 ps; every boundary pin met
``flat_timing.py --selftest``          PASS, the delayed Jones clock pin fails
``cell_mix.py``                        hold buffers 6.2%, 5.3%, 3.1%; SLVT 16.0%,
                                       16.4%, 19.8% (engine, Jones, top); PASS
=====================================  ==============================================

The flat skew fell from 91.1 ps in S1 to 79.9 ps, because the Jones unit's
sinks now lie 259 to 310 ps behind its pin at SS (262 to 332 ps in S1).

E3: the engine after the range-check change
-------------------------------------------

The path that S1 and S2 missed runs from the term scaler through a lane's
27-bit sum into the saturation flag. Each lane tested the sum against the two
24-bit bounds with two 27-bit constant comparisons, and the flag ORs the eight
lanes. Three ECO rounds of sizing and Vt swaps could not make up the depth of
that logic, so the second post-freeze RTL change is in
``rtl/engine_accumulator.sv`` (commit ``3424d61``). A 27-bit sum fits 24 bits
exactly when its top four bits are equal, so the test now reads those bits,
and the clamp selects of the write data use the same two signals.

The change leaves the function as it was. Yosys proved the changed module
equal to the previous one (``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct -seq 2`` over both copies, the register file wrapper held as a
black box): all 26,679 equivalence cells proven. The same script on a copy
with one constant changed (``3'b000`` to ``3'b001``) did not prove it and ran
into its 15-minute limit. The bench, coverage and mutant figures below are
those of the engine's sign-off run.

``make -f flow/Makefile final-baseline_engine views-baseline_engine`` was run
in a fresh clone of ``3424d61`` with an empty ``build/``, seven threads. The
sign-off ran in the project checkout at ``83f85d5`` on the same database
(``make signoff-baseline_engine SIGNOFF_JOBS=4``), with the engine's pending
row removed.

=========================  ===================  ===================
Figure                     S2                   E3
=========================  ===================  ===================
Setup after the tree       -44.3 ps             -0.3 ps
Setup after global route   -22.5 ps             +0.0 ps
Setup routed, before ECO   -27.5 ps             +5.6 ps
ECO rounds                 3                    0
Setup at SS, sign-off      -2.0 ps              +5.6 ps
Hold at FF, sign-off       +6.3 ps              +6.0 ps
Port-register skew, SS     26.9 ps              33.8 ps
Clock-pin slew, TT         50.0 ps              26.0 ps
IR drop, VSS               0.48%                0.48%
Cells after synthesis      23,143               23,962
Mutants, all / control     29 of 30, 18 of 20   29 of 30, 18 of 20
Verdict                    OPEN (slack)         SIGNOFF PASS
=========================  ===================  ===================

The netlist has 819 more cells than before. The cause was not looked into:
with ABC off, Yosys maps the new test and the unchanged adders as they are
written.

The Jones unit's S2 database was signed off again in the same way, with its
pending row removed: SIGNOFF PASS, with the figures of S2.

T3: the top on the E3 and S2 partitions (lost)
----------------------------------------------

``make latency-table`` and ``make -f flow/Makefile final-visibility_predictor``
ran in the project checkout at ``83f85d5`` on copies of the E3 engine and the
S2 Jones unit databases. The scan stitcher's log showed the three tie cells
moved to the flops that they serve, and the flow reached its final report.
The build host was then lost, with the database, before the top's sign-off or
the project's own checks had run, so T3 has no figure. ``doc/latency_table.rst``
in this commit is the table that ``make latency-table`` wrote in T3, from the E3
engine and the S2 Jones unit; run S3 writes it again from its own databases.
