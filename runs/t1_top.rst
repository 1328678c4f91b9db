.. ------------------------------------------------------------------
.. t1_top.rst
.. Routed top level, its sign-off and the flat checks
.. ------------------------------------------------------------------

T1: routed top level
====================

The top was built from synthesis on the routed partitions' views of run R2
(LEF, and Liberty for SS, FF and TT, each written in a session of its own
without the input driver) with the fixes of run T0, then routed, streamed to
GDS with the partitions' layouts, and run through ``signoff`` and the
project's own checks. The finish and GDS steps were run with ``do-finish``
and ``do-gds`` on the routed database, because restoring the RTL files' dates
had made the flow start again from synthesis.

Clock tree
----------

.. code-block:: text

   Partition u_engine0: pin 150 ps, view 224 ps, registers 426 ps, 2 buffers
   Partition u_engine2: pin 127 ps, view 224 ps, registers 426 ps, 3 buffers
   Partition u_jones: pin 183 ps, view 269 ps, registers 426 ps, 0 buffers
   Clock pin u_engine2/core_clk now at 245 ps

After the tree and repair, setup was +2.7 ps and hold +10.0 ps on estimated
wires, with 1,627 hold buffers. Global routing had no overflow (8.8% usage)
and +2.8 ps of setup, and detailed routing left no antenna fault.

Flat timing
-----------

``scripts/flat_timing.py`` read the three netlists and their extracted
parasitics flat, one corner a session, with the top's functional SDC.

================================  ===========  ===========  =========
Figure                            SS           FF           Limit
================================  ===========  ===========  =========
Insertion, largest late latency   589.6 ps     395.4 ps     595 ps
Skew, late against late           177.4 ps     147.8 ps     100 ps
Skew, early against early         155.7 ps     129.8 ps     100 ps
Boundary pins below zero          0 of 1,166   0 of 1,166   0
================================  ===========  ===========  =========

The latest sinks are the load unit's input registers at the west strip's
south end (``u_load.beat_data[121]``, 589.6 ps) and the earliest are in the
broadcast stations in the spine (``u_station2.out_data[15]``, 412.2 ps late).
The top's own registers spread from 363 ps (early) to 590 ps (late), against
119 to 124 ps inside each partition, so the skew target needs the top's tree balanced across its
strips, which the tree builder does not do from one root.

Sign-off
--------

.. code-block:: text

   OPEN  electrical  slew/func/SS: 2 pins over; worst clkbuf_5_9__f_core_clk_regs/A 0.3354 ns (at most 0.32)
                     port_buffers: scan_in[10]
   OPEN  slack       hold/func/FF: -0.026504 ns, u_load.fifo_data[1][112] to u_load.fifo_data[1][108]/SI; 58 of 7604
   OPEN  clocks      port_skew/func/SS/core_clk: 0.10706 ns (at most 0.044445), u_load.beat_data[121]
   OPEN  ir          drop/VDD: 7.7914 % (at most 2); drop/VSS: 3.5371 %
   OPEN  gatesim     engine_accumulator.sv:63: Assertion failed ... drain_apart

Bench, coverage, mutants, crossings, equivalence with the RTL, structure,
placement, macros, grid, routing, parasitics, corners, power, LVS, SDC,
constraints and exceptions passed. A first run failed crossings on the name of
its own entry, which gave the RTL register ``core_reset[0]`` and not the
netlist's ``u_core_reset.reset[0]``; the entry was corrected and the run on
record was made with it and with every miss above listed in
``signoff/pending``. The run's verdict is SIGNOFF OPEN on gatesim, ir, slack,
clocks, electrical and levels. DRC passed on 141 of the die's 703 windows,
with 74,507 markers in 18 rules that stock blocks also break, which it does
not judge.

Own checks
----------

=====================================  ==========================================  ======
Check                                  Result                                      Time
=====================================  ==========================================  ======
``scan_shift.py`` (13 chains)          every chain PASS, lengths 153 to 1,757      450 s
``scan_shift.py`` (engine, Jones)      both chains PASS at each level              37, 66 s
``reset_xcheck.py --netlist``          no control output unknown, 414 cycles       30 s
``cell_mix.py``                        hold buffers 7.2%, 5.7%, 4.5%; SLVT 18.3%,  20 s
                                       15.4%, 19.5% (engine, Jones, top)
``flat_timing.py``                     FAIL on skew (table above)                  10 min
=====================================  ==========================================  ======

Each of these checks was seen to fail on a planted fault: ``scan_shift.py
--selftest`` (an SI tied low, two links swapped, an SE tied low) on the routed
partitions and a stitched stand-in of the top, ``reset_xcheck.py --no-reset``,
``cell_mix.py --selftest`` (limits of zero) and ``flat_timing.py --selftest``.
The self-tests were not repeated on the T1 top. ``flat_timing.py --selftest``
passed on the top after the tree (``4_1_cts``) with the routed partitions; a
run on the T1 databases was stopped by its 20-minute time-out before a verdict,
so it counts as not run.
