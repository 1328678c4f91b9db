.. ------------------------------------------------------------------
.. r2_partitions.rst
.. Routed partitions with the R1 fixes, and their sign-off
.. ------------------------------------------------------------------

R2: routed partitions
=====================

Both partitions were built again from synthesis with the fixes of run R1:
Booth multipliers, memory clock buffers balanced to the registers' mean
latency, and a buffer on each scan output (flow of commit ``17ca33b``, RTL of
``ce84c28``). Each then had a whole ``signoff`` run.

Memory clocks
-------------

Hung beside the nearest register leaf buffer, the memory clock pins came 43 to
80 ps after the registers' mean, because of the wire to the pins. The buffers
were moved up the tree a level at a time:

.. code-block:: text

   Memory u_accumulator.g_bank\[0\].u_regfile.u_macro: buffer moved above clkbuf_0_core_clk_regs, pin 303 to 252 ps
   Memory u_accumulator.g_bank\[0\].u_regfile.u_macro: pin 252 ps, registers 251 ps, 0 buffers
   Memory u_gain0_table.u_macro: buffer moved above clkbuf_0_core_clk_regs, pin 344 to 311 ps
   Memory u_gain0_table.u_macro: pin 311 ps, registers 326 ps, 1 buffers

Figures
-------

The table gives the flow's figures after the tree, after global routing and
in its final report, then the figures of the ``signoff`` run and of
``scripts/cell_mix.py`` on ``6_final.odb``.

=======================  ===============  ===============
Figure                   baseline_engine  jones_unit
=======================  ===============  ===============
Setup after tree         +0.05 ps         +5.97 ps
Hold after tree          +9.4 ps          +6.8 ps
Setup after GRT          -2.2 ps          +0.1 ps
GRT overflow (usage)     0 (23.6%)        0 (18.6%)
Antenna faults           0                0
Setup, signoff SS        +7.1 ps          -1.6 ps
Hold, signoff FF         +7.6 ps          -1.0 ps
Hold buffers (area)      3,541 (7.2%)     3,719 (5.7%)
SLVT cells               18.3%            15.4%
Cells after routing      27,476           36,101
Power (signoff)          54.0 mW          37.9 mW
Die                      112.51 x 76.43   100.42 x 172.35
=======================  ===============  ===============

Sign-off
--------

The engine passed every check of its own except two. Slew broke the 320 ps
limit at 39 pins (65 at FF), all loads of one inverter net:

.. code-block:: text

   fail slew/func/SS: 39 pins over; worst _43495_/A1 0.3418 ns (at most 0.32)
   Net _15800_   Number of loads: 59   driver _42974_/Y (INVx8_ASAP7_75t_L)   wire 40 um

The flow's repair met the limit on estimated wires and did not split the net.
A second build with ``SLEW_MARGIN = 20`` left the same net unsplit and lost
6 ps of setup, so it was dropped. The net needs a split by an ECO on the
routed database, which has not been written.

The Jones unit missed setup by 1.6 ps on one multiplier endpoint at SS and hold
by 1.0 ps on two scan-input endpoints at FF:

.. code-block:: text

   fail setup/func/SS: -0.00164 ns, u_beam_interpolator.point_weight[2] to g_lane[3].u_multiplier.part[0][16]
   fail hold/func/FF: -0.001003 ns, scan_in[0] to gain[15]$_DFFE_PP_/SI; 2 of 7577 endpoints miss

Both runs also failed the gate-level bench, because the top's RTL assertions
fired at the first edge of a run from a random state, before any reset. In a
trial the assertions were made to hold from the first reset on (a flag set by
the first reset, initialized in simulation only), and the gate-level bench of
the Jones unit then passed all 18 runs (``--only gatesim``). The same RTL
changed the synthesized netlists, though: the engine came out 112.33 x
76.31 um instead of 112.51 x 76.43 um in a CI build, because the assertion
logic is present while Yosys optimizes. The RTL was therefore left as it was
built, and the change waits for the next full build, with this failing test
as its reason.

DRC, LVS (net tracing, with ASAP7 having no device deck), antenna, power
grid, IR drop, equivalence with the RTL, crossings and clocks passed at both
levels. The whole runs recorded in ``runs/signoff.csv`` were repeated on the same
databases and RTL once ``signoff/pending`` listed the misses above; their
verdicts are in ``runs/README.rst``.
