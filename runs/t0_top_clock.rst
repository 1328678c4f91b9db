.. ------------------------------------------------------------------
.. t0_top_clock.rst
.. Top-level clock tree trials before the routed top
.. ------------------------------------------------------------------

T0: top-level clock tree trials
===============================

The top was taken through the clock tree several times on the partitions'
placed and then routed views (R1), each time with the tree step alone, to
find how the tree builder treats the partitions, the clock gates and the ring
clock. None of these databases was routed.

Clock gates at the top
----------------------

With the synthesized clock gates the builder put 27 gates and the five
partition pins on one macro tree and built a separate tree below every gate.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 32 sinks.
    290.16         network latency u_engine0/core_clk
            657.78 network latency u_load.beat_valid$_SDFF_PP0_/CLK
   worst slack max -303.50    worst slack min -132.48
   [ERROR RSZ-0060] Max buffer count reached.

The top's flops came 370 ps after the partition pins, far beyond the 595 ps
insertion target once the partitions' own 200 to 260 ps are added, and hold
repair ran out of buffers. Without clock gates at the top (``SYNTH_CLOCK_GATES
= 0``) the same tree gave 142 to 213 ps at the partition pins and 415 to
509 ps at the top's flops, and the partition pins were then delayed by buffer
chains toward the top's mean latency (``flow/scripts/post_cts.tcl``).

Ring clock
----------

The placer put 122 ring flops in the channel east of the Jones unit and 34 in
the west strip. The builder stood the ring clock's root between them, over the
Jones unit, where there are no rows:

.. code-block:: text

   [INFO DPL-0035]  clkbuf_0_ring_clk      (at 64.95, 181.15)
   [ERROR DPL-0036] Detailed placement failed.

A placement region for the ring node, first in the west strip and then in the
channel, overfilled each place (194 and 241 cells could not be legalized),
because the legalizer keeps other cells out of a region. The top now moves
the west-strip ring flops to the channel at the same height before the tree
(``flow/visibility_predictor/pre_cts.tcl``).

Track alignment
---------------

Global routing stopped with ``DRT-0073 No access point for u_jones/core_clk``.
The Jones unit stood at x = 11.178 um, which is not a multiple of the M5 pitch
of 0.048 um, so its M5 clock pin lay off the top's tracks. Partitions now
start on multiples of 0.432 um, a common multiple of the site width and the
M5 pitch.

Outline
-------

The Booth netlists made the partitions larger (engine 112.51 x 76.42 um, Jones
unit 100.42 x 172.35 um), and the Jones unit then overran a die height that
was rounded down to the row grid. The height is now rounded up, the west
strip is 12 um wide, and the east end takes what a 2:1 outline leaves. The die
is 369.90 x 184.95 um.
