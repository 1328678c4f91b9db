.. ------------------------------------------------------------------
.. s9_release.rst
.. Release run S9: ring reset, shift-mode timing, channel bound
.. ------------------------------------------------------------------

S9: release run of the repairs to the gated top
===============================================

Run S9 lays out and signs off three repairs on the gated top of release
2.1, as release 2.2:

- The ring node's reset. A ring reset alone cleared the node's STATUS
  sample and abandoned its transfer, so STATUS reads served at R0 + 4 and
  R0 + 5 returned 0 until the first transfer after the reset was done. The
  transfers and the sample are now reset by the core reset alone
  (``6eb4cb0``).
- Shift-mode timing. The shift SDCs held ``scan_en`` at 1 at its port. It
  reaches every ICG's SE pin, and OpenSTA then disables the gate's CLK to
  GCLK arc, so every register behind a gate had no clock in shift mode. The
  shift SDCs now hold the scan flops' SE pins, leave the gates' SE pins
  free and time ``scan_en`` to them; the flow repairs those paths, and the
  constraint check in CI judges unconstrained endpoints in shift mode too.
- The floorplan check bounds the top's partition channels at 10 to 12 um
  and pairs neighbours by shared height.

The top also carries the cause-level fix for S7's routed hold miss: the
registers that capture a path from a partition get 22 ps of hold
uncertainty, 12 ps over the SDC's, in the repairs after the tree and after
global routing (``50c976c``).

Checks before the layout
------------------------

The bench test ``ring_reset_status`` (seeds 5 and 8) applies 36
minimum-length ring resets over the STATUS transfer with the core idle and
checks every STATUS read sampled from R0 + 4 to R0 + 7 and one later. On the
node of ``97df2dd`` it failed at R0 + 4 and R0 + 5 for every reset (72
errors a seed); on the mended node the whole bench passed, 15 of 15 items:

.. code-block:: text

   ERROR at 3642.385 ns: after a STATUS read, offset 0: STATUS read at R0 + 4 returned status 0 data 00000000, expected OK and 0000011f (R0 0.214 ns after a core_clk edge)
   PASS  bench        15 of 15 items passed, 16 s

``make xcheck`` passed on the mended RTL (414 ``core_clk`` and 72
``ring_clk`` cycles). ``make top-equiv``, with the ring node taken from
the work tree on both sides, proved the rest of the top equal to release
2.0.1 (7,481 matched signals) and the gated logic equal to the ungated
(32 gates on 3,150 flops); its self-test caught both planted faults.

The CI pre-check (``.ci/run`` in a fresh clone of ``c7ce18f``, empty
``HOME``, lowest priority, beside S9's partitions) passed. Its constraint
check of the engine's placement passed in both modes on the new SDCs and
failed, as it must, with ``scan_en`` held at the port again:

.. code-block:: text

   Constraints of baseline_engine.shift.sdc are clean on 3_3_place_gp
   [ERROR FLW-0932] 654 unconstrained endpoints in mode shift

The pre-check of ``44fcbab`` had stopped in the floorplan check's self-test
(ODB-0359, a LOCKED macro moved); ``c7ce18f`` frees it first, and the
self-test then found the widened channel (``pin channel between ... is
15.00 um``).

The first attempt
-----------------

The first start of S9 (``50c976c``) ran both partitions to detailed
routing, and their ECO stopped in round 0:

.. code-block:: text

   Error: eco_round.tcl, 302 list element in quotes followed by "]" instead of space

``set_false_path`` calls OpenSTA's ``sdc_file_line``, which reads the
calling command's text as a Tcl list, and the inline ``-filter
"lib_pin_name == SE"`` broke it where ``eco_round.tcl`` is the session's
main script. The SE pins are now collected first (``d65be73``), and S9 was
started again from an empty build.

S9: make signoff from a clean checkout
--------------------------------------

S9 is ``make signoff`` in a fresh clone of ``d65be73`` beside the locked
files, with ``build/`` a link to an empty folder, on 15 cores, from 03:39.
Both partitions passed with the lock applied:

.. code-block:: text

   SIGNOFF PASS baseline_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jones_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their routed databases met the ECO's bars before any round (engine setup
+13.7 ps, hold +8.8 ps; Jones setup +11.5 ps, hold +5.3 ps). Shift-mode hold
at FF now covers the registers behind the gates and equals the functional
mode's, since the worst paths are scan paths in both (engine +9.5 ps, Jones
+5.3 ps).

The top placed the boundary uncertainty on 533 register clock pins. Hold
repair after the tree found 1,168 endpoints and put in 1,919 buffers (T6:
513 and 1,076), and global routing ended with no overflow (7.47%), setup
+15.5 ps and 254 more hold buffers. The routed top read:

.. code-block:: text

   Routed, before the ECO   setup   +22.7 ps (0 failing)  hold    +4.9 ps (0 failing)  slew 0  cap 0

The worst hold path was no longer a boundary path but a scan path inside
the channel region, from ``u_ring_port.saturation_clear[0]`` to the SI pin of
``u_ring_port.status_sample[2]``, 0.1 ps under the ECO's 5 ps bar. Round 1
put in 18 hold buffers, and its detailed route stopped on DRT-1231
(``u_drain_fifo.storage[2][17]/D``), routed again after clearing that net,
and ended after 64 iterations with 348 metal spacing violations, mostly
clock nets with the tree's non-default rule against the rails. The round
read hold +7.3 ps and was kept, since the ECO ordered its databases by
timing and electrical misses only:

.. code-block:: text

   After round 1            setup   +21.9 ps (0 failing)  hold    +7.3 ps (0 failing)  slew 0  cap 0

The run was stopped before the top's sign-off. The ECO now counts the
violations that a round's route leaves as misses (``b6c4d2a``). Its stage
was run again by hand on S9's routed top with that change. Round 1 came out
as before, deterministically, and was dropped:

.. code-block:: text

   Router violations: 348 (5_2_eco_1_drc.rpt)
   Round 1 is not better than round 0 and is dropped, no further round
   Kept: round 0, setup +22.7 ps, hold +4.9 ps, 0 misses, below the bars

``make top-route`` then finished the top (06:40). Its first sign-off failed
two checks on the new shift SDC:

.. code-block:: text

   fail crossings/shift: core_clk to ring_clk: no bound on the paths to _14198_/SE, _14212_/SE; ring_clk to core_clk: no bound on the paths to _14181_/SE, _14181__south/SE and 37 more
   fail paths: 2 of 20 exceptions match no path in any mode: set_false_path at constraints/visibility_predictor.shift.sdc:123, set_false_path at constraints/visibility_predictor.shift.sdc:125

The two false paths that kept ``scan_en``'s delays against each clock apart
removed the crossing bound. ``scan_en`` now carries its ``core_clk`` delay
only, and its crossing into the ``ring_clk`` gates is bounded by one shift
period (``5b57764``). No layout input changed, and the top's sign-off was
run again on the same databases (07:00 to 07:25):

.. code-block:: text

   SIGNOFF PASS visibility_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks ran on the same databases beside the first sign-off and all
passed: scan shift through all 13 chains of the top (153 to 1,757 flops)
and both chains of each partition, the four-state reset check on the routed
netlists (414 ``core_clk`` and 72 ``ring_clk`` cycles), flat timing and its
self-test, the cell mix, ``make clock-groups`` and the top's floorplan check
with its self-test (``pin channel between u_engine1 and u_engine3 is 13.00
um`` found). ``make handoff RUN=S9`` first stopped in ``make budgets``,
whose SDC reader could not read the new lookup of the SE pins (``8cf78a6``),
and then wrote the 29 views (``runs/s9_handoff_manifest.txt``). The hand-off
shift SDCs hold the SE pins of every scan flop (2,784, 3,513 and 3,488) and
leave ``scan_en`` free.

Results
-------

The figures of S9 against release 2.0.1 (S5) are listed below. Sign-off
figures are the ``signoff`` runs', flat figures ``scripts/flat_timing.py``'s
and the cell mix ``scripts/cell_mix.py``'s.

==============================================  ====================  ====================
Figure                                          2.0.1 (S5)            2.2 (S9)
==============================================  ====================  ====================
Setup at SS: engine, Jones, top (ps)            +13.3, +13.1, +28.6   +13.7, +11.5, +38.0
Hold at FF: engine, Jones, top (ps)             +8.5, +3.2, +9.3      +9.5, +5.3, +3.7
Shift-mode hold covers gated registers          no                    yes
Port-register skew: engine, Jones, top (ps)     32.6, 32.6, 18.3      33.2, 30.8, 16.7
Clock-pin slew at TT: engine, Jones, top (ps)   27.3, 28.5, 39.7      26.2, 27.8, 25.5
IR drop, top, VDD                               1.81%                 1.81% (VSS 1.53%)
Top power (mW)                                  264.5                 258.2
Insertion, flat, SS / FF (ps)                   496.9 / 306.1         497.4 / 307.1
Skew, flat, late, SS / FF (ps)                  86.8 / 63.9           86.2 / 63.4
Hold buffers: engine, Jones, top (% of area)    7.9, 7.1, 6.6         7.9, 7.1, 7.4
SLVT cells: engine, Jones, top                  16.5%, 16.0%, 18.3%   16.5%, 16.0%, 10.5%
Top cells after synthesis                       15,937                9,574
All levels, cells after synthesis               144,830               127,927
Top mutants caught, all and control             29/30, 19/20          29/30, 20/20
==============================================  ====================  ====================

The routed top's worst hold sits on a port path (``vis_ready`` into the
drain's ``reserved[0]`` at FF, +3.7 ps), which the flow's view, with
``scan_en`` free, did not rank first. Every partition pin met setup and
hold at SS and FF in flat timing, the broadcast bits into station 1 by 38.9
ps of hold or more. In every region of the top the gated and free registers'
mean latencies lie within 12.1 ps at SS and 2.1 ps at FF, and every gate
drives registers of its own region only (``make clock-groups``).

Open
----

- S9 is not one unattended ``make signoff``: the top's ECO stage and its
  sign-off were run again by hand on the same databases after the fixes
  above, and the hand-off after the reader's fix. A clean run of the final
  commit from an empty build was not made. The changes after ``d65be73``
  touch the ECO's choice of database, the top's shift SDC and the budget
  reader, so such a run should give S9's databases, which was not shown
  here; run S10 later showed it (``s10_release.rst``).
- The top's routed hold is +4.9 ps in the flow's view, below the ECO's own
  5 ps bar, and +3.7 ps at sign-off. Every ECO round on the gated top so far
  (S7, S8, S9) stopped on DRT-1231 at a drain FIFO or load FIFO pin, and
  the route that followed either did not finish or left spacing violations.
- The boundary uncertainty raised the top's hold buffers after the tree
  from 1,076 to 1,919 (7.4% of its cell area).
- The bench's background ring checker lets the word sampled at R0 + 4 go
  unanswered, so the ``resets`` and ``sweep`` tests would miss a drop
  there; ``ring_reset_status`` checks those answers itself. Its resets
  change only at ``ring_clk`` falling edges, so a synchronizer that resolves
  one edge late is not exercised, and only an idle core's STATUS is checked
  exactly.
- A ring reset alone at power-up would leave the ring node's handshake
  unknown, since only the core reset clears it. The integration notes
  (section 5) require both resets at power-up.
