.. ------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their coverage
.. ------------------------------------------------------------------

====================================
Visibility Predictor Design Review
====================================

The design definition of the visibility predictor was reviewed before any
design work, by working concrete cases through it and recomputing its budgets.
Findings R1 to R11 came from that review, and C1 to C4 from the same review of
later changes to the architecture. K1 to K5 came from the same review of the
top's clock distribution (specification section 12.1), which replaced one
stock tree from the clock pin. R12 to R14 were found while the figures of
the Visibility Predictor Specification were derived. A1, A2, G1 and G2 came
from a review of the two changes considered after release 2.0.1: a Jones
unit with fewer multipliers, which was not taken, and the clock gating of
the top's registers. F1 to F3 are faults found in the laid-out design after
release 2.0.1. Each finding is listed
below with its failing case, the fix now in the specification, and the test or
run that covers it. Testbench runs are named as the signoff bench check prints
them, and a case that no run contains yet is marked as not yet tested.

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 7 23 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Source exponent and source flags could not reach the engines
     - The broadcast carried only the 96-bit matrix. With one exponent register
       per engine, the next source's words arrive about 30 cycles into the
       current source, so baselines 15 to 123 were scaled by the wrong
       exponent.
     - high
     - Each word carries a tag with station, kind, exponent and source flags.
       The engine stores it in the spare bits of the second station-table
       macro and reads the exponent with JC_p.
     - ``test=sources256`` (exponents 0 to 31 in shuffled order),
       ``test=stalls`` (exponents 9, 11, 0 and 5)
   * - R2
     - Term and accumulator overflow
     - With every component at -2048 one term element is 2^24, which needs 26
       signed bits and wraps to 0 in 24. Eight half-scale sources at one
       exponent wrap a 24-bit accumulator. Jones products need 26 bits before
       they return to 12.
     - medium
     - Terms are kept at 26 bits, shifted by the exponent with rounding and
       added with ``sat24``, which sets a sticky flag readable on the ring.
       Jones products round and saturate to 12 bits.
     - ``test=edges`` (full-scale operands), ``test=sources256`` (256
       full-scale sources)
   * - R3
     - A snapshot of no sources drained stale data
     - With 3 sources in one snapshot and none in the next, no first-source
       write cleared the accumulators, so the drain sent the earlier snapshot
       again, or SRAM contents after reset.
     - medium
     - A snapshot of zero sources is legal. A marker on the broadcast makes
       every engine drain zeros.
     - ``test=edges`` (3, 0, then 1 source)
   * - R4
     - Credits lost or doubled around a core reset
     - Credits were granted as soon as the synchronizer released, so a sender
       one register slower missed the first grant and deadlocked. A core reset
       with 3 credits left at the sender gave it 11 for 8 FIFO entries.
     - medium
     - Credits are granted at a fixed cycle after ``core_rst_n`` rises. The
       sender shares ``core_rst_n`` and starts at zero.
     - ``test=resets,seed=3``, ``test=resets,seed=4`` (core reset of minimum
       length in mid-load, with a sender that checks its credit count)
   * - R5
     - Bilinear read wrapped at the grid edge, and a weight of 1.0 could not be
       represented
     - At u = 15.5 point i + 1 addressed column 0, the far side of the beam. At
       an exact grid point the weight 1.0 became -2048 in a signed 12-bit
       fraction.
     - low
     - Cell index clamped to 14, so the last cell reaches fraction 1.0. Weights
       are unsigned 1.4 values.
     - ``test=edges`` (u and v of 0, 15.0, and 15.0 less one step)
   * - R6
     - Clock gating and scan
     - Yosys converted none of 8 flops that had a synchronous reset and an
       enable, so gating reached only registers without reset. It tied each
       gate's SE low, so a closed gate stopped its chain in shift.
     - medium
     - Datapath registers carry no reset and take the gates. The scan script
       connects every SE pin to ``scan_en``. The four-state reset simulation
       runs on the RTL and on the routed netlists.
     - ``scripts/scan_shift.py`` through every chain of the routed netlists
       with the functional enables low (runs R2 and T1).
       ``scripts/reset_xcheck.py`` on the RTL and, with ``--netlist``, on the
       routed netlists (run T1).
   * - R7
     - The west strip was cut off from the rest of the top
     - A full-height Jones unit left only 2 um margins without rows between the
       west strip and the spine. Clock, reset, control and scan crossed more
       than 80 um with no place for a buffer.
     - medium
     - An 8.1 um south strip runs under the Jones unit and the south engines
       and joins the west strip to the spine. The clock root stands in it at
       the mid-south pin.
     - The routed top (run T1): the clock, reset and scan nets of the west
       strip route through the south strip with no overflow.
       ``scripts/check_floorplan.py`` checks the pin sides of the placed top
       but not its regions.
   * - R8
     - Partition budgets left no room for skew or OCV at the fast corner
     - 355 ps outside and 534 ps inside used the whole period with an input
       minimum of 0. A launch 50 ps early, a capture 50 ps late and 25 ps of
       OCV gave about -35 ps of flat hold on every broadcast and drain bit.
     - medium
     - Partition input minimum of -70 ps, so the partition repairs hold on its
       inputs. The top repairs hold on partition outputs against their
       fast-corner views.
     - ``scripts/flat_timing.py``: hold on every boundary bit at SS and FF
       with extracted parasitics across both levels (run T1)
   * - R9
     - Macro clock pins far from the logic and not balanced
     - The ``fakeram_256x128`` clock pin lies 0.4 um below its top edge. Placed
       N on the Jones unit's north edge it was over 80 um from the logic band,
       with 50 to 130 ps of unbalanced latency and up to 295 ps of slew.
     - medium
     - Macros on a north edge are placed FS or S so that their pins face the
       logic. Macro clock pins are balanced with the registers and listed in
       the latency table.
     - ``scripts/check_floorplan.py`` (macro orientations). Memory clock
       pins are hung on the register tree after the tree and delayed to the
       registers' mean latency (``flow/scripts/post_cts.tcl``, runs R1 and
       R2). The latency table (specification section 12.3) and flat skew
       across both levels come from ``scripts/flat_timing.py`` (run T1).
   * - R10
     - Power estimate about half of what the macro views give
     - The kit's macro Liberty charges 1.345 pJ per clock edge on each clock
       pin, about 6 mW for a two-port macro against the 2.5 mW stated for the
       drop.
     - medium
     - The stated macro power sets the drop. Sign-off power adds the Liberty
       clock energy. Every macro figure is marked as an estimate.
     - ``signoff`` power and IR at each level (runs R2 and T1). Each macro
       figure is marked by ``signoff`` as an estimate from Liberty.
   * - R11
     - Engine outline missed 54% and was not a whole number of rows
     - 110 x 75 um gave 51.7% and 277.8 rows.
     - low
     - 110 x 71.82 um, 266 rows, 54.0% on the first estimate. The flow sizes
       the engine from its synthesized area at 54%.
     - The outline was fixed at RTL freeze (R2 sizes, 54% on the frozen
       netlists) and ``scripts/check_floorplan.py`` checks it in CI
   * - R12
     - North pins did not fit above the west strip
     - The 128 north pins need 12.3 um at two M5 tracks per pin, and the
       margin and west strip give 11 um.
     - low
     - The north pins are split: ten above the west strip, and the ring
       pins with the engines' and ring chain's scan bits, 118 in all at two
       M5 tracks each (11.3 um), above the 12 um channel east of the Jones
       unit, where rows lead away from them (run T0).
     - ``scripts/check_floorplan.py`` (pin sides and spans) on the routed top
       of run T1, which the flow placed without error.
   * - R13
     - Jones unit outline and die width did not add up
     - 85.9 x 162.5 um is 601.85 rows. The widths from west to east summed to
       346.9 um, short of the 349.28 um that a 2:1 die of 174.64 um height
       needs.
     - low
     - Jones unit 85.86 x 162.54 um (602 rows, set by the vertical stack). The
       east end takes the remaining 8.42 um.
     - The outline is now derived in the flow (``flow/visibility_predictor/plan.tcl``):
       partition sizes from synthesis, partitions on a 0.432 um grid, the die
       height rounded up to the rows and the east end taking what 2:1
       leaves, which gave 369.90 x 184.95 um in run T1. Since RTL freeze
       ``scripts/check_floorplan.py`` checks every level's die against the
       frozen outline, and ``signoff`` judges its area as a goal.
   * - R14
     - Rounding constant wider than the term for large exponents
     - For e of 27 to 31 the constant 2^(e-1) does not fit the 26 bits of T.
       Truncated, it leaves a negative term at -1 instead of 0.
     - low
     - The shift is defined at full precision, so every term is 0 for e of 26
       or more.
     - ``test=sources256`` (every exponent 0 to 31 on random terms of both
       signs)
   * - C1
     - An empty snapshot had no buffer accounting
     - Markers were sent without a credit while the engines still released a
       buffer for them, so after an empty snapshot the Jones unit counted more
       credits than free buffers and overwrote a buffer in use.
     - medium
     - One marker word with the empty flag takes one credit, and every engine
       releases its buffer exactly once.
     - ``test=edges`` (three empty snapshots, then one of five sources)
   * - C2
     - A core reset during the drain misaligned the receiver
     - A receiver on its own reset kept the beats of the discarded snapshot and
       took the next snapshot's first beats as their continuation.
     - medium
     - The receiver shares ``core_rst_n`` and discards the partial snapshot.
     - ``test=resets,seed=3``, ``test=resets,seed=4`` (core reset in
       mid-drain, with a receiver that discards its partial snapshot)
   * - C3
     - Back-to-back ring accesses were lost
     - A second CONTROL write served while the first was still crossing into
       ``core_clk`` was dropped without any sign to the originator.
     - medium
     - The second write returns BUSY and has no effect, and the originator
       retries it.
     - ``test=ring`` (two CONTROL writes and a read in consecutive cycles)
   * - C4
     - Directions between 15 and 16 gave wrapped weights
     - At u of 241 to 255 the cell index stayed at 14 with a fraction of 17 to
       31 sixteenths, so the weight 16 - fu went negative.
     - low
     - The coordinate is clamped to 15.0 before the split into cell and
       fraction.
     - ``test=edges`` (15.0, the next code and the largest code)
   * - K1
     - Partition lines aligned on the wrong latency
     - The trunk took each partition's sinks at the middle of its view's
       minimum and maximum clock tree paths (224 ps for an engine, 269 ps for
       the Jones unit), where the routed partitions' sinks are centered at
       265 and 320 ps late. With the trial's pin latencies the flat skew came
       to 101 ps.
     - high
     - The trunk reads each partition's early and late sink range from the
       latency table of the routed partitions (``make latency-table``) and
       centers it with the same measure as the taps.
     - ``scripts/flat_timing.py`` on the routed levels: skew 93.0 ps in run
       T2, 91.1 ps at SS in run S1 and 85.4 ps in run S3
   * - K2
     - Partition scan flops counted as top port registers
     - With 355 ps budgets on the scan ports in ``func``, the first and last
       flops of each partition chain would be on port paths, up to 84 ps from
       the mean of the top's port registers.
     - low
     - None needed. ``signoff`` times the top flat with the partitions by
       their Liberty views, so its port registers are the top's own (250 on
       ``core_clk`` in run T1). Each partition's chain ends are judged in the
       partition's own run.
     - ``signoff`` clocks at the top (250 port registers, 20.2 ps in run S1,
       12.7 ps in run S3) and in each partition (runs S1 and S3)
   * - K3
     - Pad error wider than budgeted
     - A ``BUFx4_ASAP7_75t_L`` pad adds about 27 ps at SS, so a line could end
       up to 14 ps either side of the target, 28 ps in all against 25.
     - low
     - The first step is the measured pad delay, and the buffer that drives
       each line's load is then sized from ``BUFx2`` to ``BUFx12`` to the
       strength nearest the target.
     - Trunk report of the tree step: every line within 9 ps in run T2,
       6 ps in run S1 and 12 ps in run S3
   * - K4
     - One extra stage on every line
     - Each line starts with a buffer at the root, so the root drives one
       buffer per line and every line pays a stage of about 35 ps.
     - low
     - Kept on purpose. The root then drives twelve short inputs instead of
       twelve long wires. The stage is inside the insertion budget.
     - Insertion from ``scripts/flat_timing.py``: 492.4 ps at SS (run S1), 496.9 ps
       (run S3)
   * - K5
     - Hold repair stalled after the tree
     - In the trial 330 hold buffers went in while the worst hold slack
       stayed at -17.1 ps, which costs area against the 10% hold-buffer limit.
     - low
     - The routed database is repaired again on extracted wires, each round
       aiming at 10 ps of hold margin at the top and keeping the best
       database (``flow/scripts/eco.tcl``), and the hold-buffer share is
       checked.
     - ``scripts/cell_mix.py`` on the final databases: hold buffers 3.5% of
       the top's cell area (run S1), 3.2% (run S3), 6.6% (run S5, with
       15 ps of hold margin after the tree)
   * - A1
     - Area recovery in the Jones unit gains almost no die area
     - A Jones unit with two complex multipliers (about 23,600 cells) needs a
       core about 87 um wide instead of 98, but the two engine rows set the
       die's height, so the 2:1 outline stays 369.90 x 184.95 um.
       Re-aspecting the engines gains at most 3.5% and moves the engine
       columns up to 23 um off the bump columns on which the top's IR drop
       (1.81% of 2%) rests. Keeping the 125 um column pitch gains 0.7%.
     - high
     - Not taken. The Jones unit keeps four multipliers, and its outline and
       the die stay as frozen.
     - None needed
   * - A2
     - A smaller Jones unit breaks throughput at four engine multipliers
     - With two multipliers the Jones unit delivers a source every 303 cycles
       or so, against 248 at the legal ``COMPLEX_MULTIPLIERS`` = 4, so the
       source cycle ratio would be 1.22 against 1.0.
     - high
     - Not taken. Any later change to the Jones unit's rate must hold it to
       the engines' term interval (P + 17 at most 124 x interval).
     - None needed
   * - G1
     - Gated and free registers of one region split apart
     - About 3,040 of the top's 3,329 registers take a gate, and the rest,
       with the port registers among them, do not. A gate and its subtree
       add 45 to 80 ps at SS. The trunk centres a region on the mean of its
       sinks and the port window counts from the mean arrival, so the port
       registers would land 50 to 90 ps from it against 44.4 ps, and the
       top's spread would push flat skew past 100 ps.
     - high
     - The free registers of each region hang on a buffer below the tap,
       and the gated and free branches below each tap are balanced to
       within 14 ps of the tap's mean before the trunk is built; the trunk
       counts a gate by the registers behind it (specification, section
       12.1). The clock budget and the port window are derived again from
       the balanced spread (section 12.2).
     - Run T4: every region's gated and free groups within 8 ps at SS
       (``runs/t4_top_gating.rst``). Run S9 on the routed gated top (``make
       clock-groups``): gated against free means within 12.1 ps at SS and
       2.1 ps at FF in every region; ``signoff`` port-register skew at the
       top and flat skew and insertion at SS and FF in
       ``runs/s9_release.rst``
   * - G2
     - One station-2 gate spans two regions
     - The four station-2 copies load on one valid, so Yosys makes one gate
       for 444 registers from x = 127 um to x = 251 um, and the registers
       that launch into all four engines become the top's latest sinks.
     - high
     - Station 1 keeps a copy of its valid for each station-2 copy, so that
       each copy gets a gate of its own, proven equal to release 2.0.1
       (``make top-equiv``). A gate whose registers still fall in two regions
       is cloned before the tree, one copy for each region.
     - Run T4: gates by region after the tree (``runs/t4_top_gating.rst``).
       Run S9: every ``core_clk`` gate drives registers of its own region
       only, from the routed database (``make clock-groups``), and every
       partition pin, the broadcast bits into every engine among them, met
       setup and hold at SS and FF in flat timing (``runs/s9_release.rst``)
   * - F1
     - A STATUS read just after a ring reset returned 0
     - The ring reset cleared the node's STATUS sample and abandoned the
       transfer. With the core idle and STATUS at 0x0200, reads served from
       R0 + 4 and R0 + 5 returned OK with 0 until the first transfer after
       the reset completed at about R0 + 6.
     - high
     - The transfers and the STATUS sample are reset by the core reset alone.
       A ring reset clears CONTROL, the word registers and the open or
       waiting write (interface, sections 3.4 and 6; specification, section
       10.2).
     - test=ring_reset_status (seeds 5 and 8): 36 minimum-length ring resets
       over the STATUS transfer, reads at R0 + 4 to R0 + 7; fails on the old
       node with 0 at R0 + 4 and R0 + 5. Passes in run S9 on the RTL and in
       ``gatesim`` on the synthesized and routed netlists
   * - F2
     - Shift mode left every register behind a clock gate unclocked
     - The shift mode held ``scan_en`` at 1 at the port, which reaches every
       ICG's SE pin. OpenSTA then disables the gate's CLK to GCLK arc, so the
       shift paths of about 80% of an engine's registers and of the top's
       3,150 gated registers had no setup or hold check.
     - high
     - The shift mode holds the scan flops' SE pins at 1 and leaves the gates'
       SE pins free, with ``scan_en`` timed to them (specification, section
       11). The flow repairs those paths, and the constraint check judges
       unconstrained endpoints in shift mode too.
     - CI constraint check in shift mode, and its self-test with ``scan_en``
       held at the port (``flow/faults/scan_en_held.sdc``), which must fail;
       shift-mode setup and hold at SS and FF in every level's sign-off
   * - F3
     - The floorplan check accepted channels up to 14 um
     - The check bounded the gaps between neighbouring partitions at 10 to 14
       um against the specification's 12 um, and paired only partitions of
       equal height, so the channel east of the Jones unit went unchecked.
     - low
     - The top's channels are bounded at 10 to 12 um, and neighbours are
       paired by shared height (``scripts/check_floorplan.py``).
     - ``check_floorplan.py --selftest`` widens one channel past its bound,
       which must fail
