.. ------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ------------------------------------------------------------------

Runs
====

Each row is one run that decided something. Timing is setup at SS in mode
``func`` with scan flops, 5% OCV and 27 ps uncertainty. For the placed runs
(P) it uses ideal clocks and placement parasitics, and hold is at FF before any
hold repair, for reference only. For the routed runs (R, T) setup and hold are
the figures of the ``signoff`` run on extracted parasitics, or of the flow's
final report where no ``signoff`` run was made. Rows at stage ``cts`` or
``grt`` give the flow's own figures after that stage's repair on estimated
wires. DRC is the count of markers that ``signoff`` judges.

===  ====================  =======  ========  ========  ======  ========  ===  ======  ==========
Run  Level                 Stage    WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Cells   Area (um2)
===  ====================  =======  ========  ========  ======  ========  ===  ======  ==========
P1   baseline_engine       placed   -53.5     -1,138    n/a     n/a       n/a  27,335  4,858
P1   jones_unit            placed   +14.0     0         n/a     n/a       n/a  31,263  8,791
P1   visibility_predictor  placed   +135.5    0         n/a     n/a       n/a  9,541   n/a
P2   baseline_engine       placed   -5.5      -5.5      -66.7   n/a       n/a  22,987  4,345
P2   jones_unit            placed   +6.6      0         -71.9   n/a       n/a  30,989  8,750
P2   visibility_predictor  placed   +136.3    0         -444.4  n/a       n/a  9,541   n/a
P3   baseline_engine       placed   -17.7     -17.7     -58.7   n/a       n/a  22,987  4,345
P3   jones_unit            placed   +14.9     0         -71.9   n/a       n/a  30,989  8,750
P3   visibility_predictor  placed   +141.0    0         -444.3  n/a       n/a  9,541   n/a
R1   baseline_engine       routed   -25.4     -66.4     n/a     0         n/a  n/a     n/a
R1   jones_unit            routed   -9.3      -13.7     n/a     0         n/a  n/a     n/a
R2   baseline_engine       signoff  +7.1      0         +7.6    0         0    23,768  4,397
R2   jones_unit            signoff  -1.6      -1.6      -1.0    0         0    32,343  8,910
T1   visibility_predictor  signoff  +22.7     0         -26.5   0         0    15,942  n/a
R3   baseline_engine       routed   +8.6      0         +6.5    0         n/a  23,148  4,337
R3   jones_unit            routed   +5.4      0         +3.2    0         n/a  33,050  8,965
T2   visibility_predictor  signoff  +27.5     0         +4.0    0         0    15,942  n/a
S1   baseline_engine       signoff  -0.4      -0.4      +3.8    0         0    23,148  4,337
S1   jones_unit            signoff  +7.0      0         +3.5    0         0    33,050  8,965
S1   visibility_predictor  signoff  +23.8     0         +10.0   0         0    15,942  n/a
S2   baseline_engine       signoff  -2.0      n/a       +6.3    0         0    23,148  4,337
S2   jones_unit            signoff  +3.7      0         +3.5    0         0    33,050  8,965
S2   visibility_predictor  signoff  +19.1     0         +10.0   0         0    15,942  n/a
E3   baseline_engine       signoff  +5.6      0         +6.0    0         0    23,967  4,422
S3   baseline_engine       signoff  +5.2      0         +5.9    0         0    23,967  4,422
S3   jones_unit            signoff  +2.7      0         +3.9    0         0    33,050  8,965
S3   visibility_predictor  signoff  +18.6     0         +10.0   0         0    15,942  n/a
S4   baseline_engine       signoff  +9.7      0         +5.5    0         0    23,967  4,422
S4   jones_unit            signoff  -0.8      n/a       -0.2    0         0    33,050  8,965
S4   visibility_predictor  signoff  +23.7     0         +9.6    0         0    15,942  n/a
S5   baseline_engine       signoff  +13.3     0         +8.5    0         0    23,967  4,422
S5   jones_unit            signoff  +13.1     0         +3.2    0         0    33,050  8,965
S5   visibility_predictor  signoff  +28.6     0         +9.3    0         0    15,942  n/a
S6   baseline_engine       signoff  +13.3     0         +8.5    0         0    23,967  4,422
S6   jones_unit            signoff  +13.1     0         +3.2    0         0    33,050  8,965
S6   visibility_predictor  signoff  +28.6     0         +9.3    0         0    15,942  n/a
T4   visibility_predictor  cts      n/a       n/a       n/a     n/a       n/a  9,543   n/a
T5   visibility_predictor  grt      -174.0    -174.0    +8.0    0         n/a  9,543   n/a
T6   visibility_predictor  grt      +13.6     0         +8.0    0         n/a  9,543   n/a
S7   baseline_engine       signoff  +13.3     0         +8.5    0         0    23,967  4,422
S7   jones_unit            signoff  +13.1     0         +3.2    0         0    33,050  8,965
S7   visibility_predictor  routed   +24.5     0         -3.5    0         n/a  9,543   n/a
S9   baseline_engine       signoff  +13.7     0         +9.5    0         0    23,962  4,422
S9   jones_unit            signoff  +11.5     0         +5.3    0         0    33,045  8,965
S9   visibility_predictor  signoff  +38.0     0         +3.7    0         0    9,574   n/a
S10  baseline_engine       signoff  +13.7     0         +9.5    0         0    23,962  4,422
S10  jones_unit            signoff  +11.5     0         +5.3    0         0    33,045  8,965
S10  visibility_predictor  signoff  +38.0     0         +3.7    0         0    9,574   n/a
===  ====================  =======  ========  ========  ======  ========  ===  ======  ==========

Cells and area are those of synthesis (``synth_stat.txt``), macros included in
the area. The records:

- ``p1_first_placement.rst``: first placement, engine misses by 53.5 ps, parameter set to 3.
- ``p2_operand_select.rst``: registered operand select, engine at -5.5 ps, top 1.91:1.
- ``p3_outline.rst``: partitions sized for a 2:1 top, all levels within -45 ps.
- ``b1_function.rst``: bench, coverage, mutants, latency and reset checks on the RTL.
- ``b2_engine_rate.rst``: B2, the baseline engine alone at ``COMPLEX_MULTIPLIERS`` 2, 3 and 4, beats and cycles per source, and the check's self-test.
- ``r1_first_route.rst``: first routed partitions; the memory clock fault found by sign-off.
- ``r2_partitions.rst``: routed partitions with Booth multipliers and balanced memory clocks.
- ``t0_top_clock.rst``: top-level clock tree, ring clock, track and outline trials.
- ``t1_top.rst``: routed top, its sign-off, flat timing and the project's own checks.
- ``t2_top_trunk.rst``: the top's own clock trunk on the R3 partitions, flat skew 93 ps.
- ``s1_release.rst``: release run, ``make signoff`` from a clean checkout, with the partitions (R3 is the same flow in the working tree).
- ``s2_closure.rst``: S2, ``make signoff`` from a clean checkout with the S1 fixes (engine 2.0 ps short, one slew pin at the top); E3, the engine after its range-check change, SIGNOFF PASS; T3, the top on E3, lost before its sign-off.
- ``s3_release.rst``: release run S3, ``make signoff`` from a clean checkout of ``83f85d5``: SIGNOFF PASS at all three levels, every own check passed.
- ``s3_signoff_top.txt``: the summary lines of the top's sign-off in S3.
- ``s3_handoff_manifest.txt``: views handed off from S3, with their sums.
- ``s4_rebuild.rst``: S4, the clean rebuild of release 2.0 (``893fa69``): Jones unit failed on slack, the top on ``levels``.
- ``d1_repeat.rst``: D1, two clean runs of the Jones unit compared stage by stage; the tie-cell order found and removed.
- ``s5_release.rst``: release run S5 (release 2.0.1), ``make signoff`` from a clean checkout of ``c9a4815``.
- ``s5_signoff_top.txt``: the summary lines of the top's sign-off in S5.
- ``s5_handoff_manifest.txt``: views handed off from S5, with their sums.
- ``s6_repeat.rst``: S6, a second clean run of release 2.0.1 on another machine, which repeated S5's figures at every step.
- ``d2_repeat.rst``: D2, a third clean build of the partitions of release 2.0.1, equal to S5 at every stage but the global-route database, and in its GDS and SPEF with fixed dates.
- ``s7_release.rst``: S7, ``make signoff`` from a clean checkout of the gated top (``4a4751e``): partitions SIGNOFF PASS, the top without a final database after DRT-1231 in its ECO round; S8, the ECO again on S7's routed top, not finished.
- ``s9_release.rst``: release run S9 (release 2.2), ``make signoff`` from a clean checkout of ``d65be73`` with the ring-reset, shift-mode and channel repairs: SIGNOFF PASS at every level, after the top's ECO stage, sign-off and hand-off were run again by hand on its databases.
- ``s9_handoff_manifest.txt``: views handed off from S9, with their sums.
- ``s10_release.rst``: release run S10 (release 2.2), one unattended ``make signoff`` from a clean checkout of ``0deceef``: SIGNOFF PASS at every level, every own check passed, every stage result and view equal to S9's.
- ``s10_handoff_manifest.txt``: views handed off from S10, with their sums.
- ``t4_top_gating.rst``: T4 to T6, the top with clock gates through global routing; the RTL change and its proofs, hold repair stopped at its buffer limit (T4), chains by gate and the top's hold margin (T5, T6), run U1 (cells by unit).

The pictures in ``pictures/`` are drawn by ``scripts/layout_picture.py``
(cells coloured by unit, clock buffers red, macros and partitions in grey):
``*_placed.png`` from the P3 databases, ``*_routed.png`` from S9, and
``visibility_predictor_gated_grt.png`` from S7's gated top after global routing. ``*_clock.png`` are drawn by
``scripts/clock_picture.py`` (``make clock-pictures``) from S3: each clock sink coloured by its late latency
at SS, tree buffers black. ``visibility_predictor_ir_*.png`` are drawn by ``scripts/ir_map.py`` from the
voltage files of the top's S3 sign-off.
