.. ------------------------------------------------------------------
.. r1_first_route.rst
.. First routed partitions and their first sign-off run
.. ------------------------------------------------------------------

R1: first routed partitions
===========================

Both partitions were taken from the P3 placement through scan stitching, the
clock tree, hold repair, routing and GDS (commit ``ce84c28`` without the Booth
multipliers, the memory clock buffers and the scan output buffers, which came
from this run). The engine then had a whole ``signoff`` run.

Clock tree and repair
---------------------

The first tree run repaired setup with every move of ``repair_timing``. On the
engine it strung 30 ``BUFx2`` rebuffers in series on one multiplier path:

.. code-block:: text

   rebuffer6023/Y (BUFx2_ASAP7_75t_L) ... rebuffer5988/Y (BUFx2_ASAP7_75t_L)
   u_term_multiplier.term_data[27]$_DFFE_PP_/D    -48.8   slack (VIOLATED)

With the rebuffer move left out (``unbuffer,sizeup,swap,vt_swap,clone``) the
engine reached -33.7 ps after the tree. Hold repair also stalled at -87.7 ps on
the SE pins behind ``scan_en``, which both signed-off modes hold constant; the
flow now leaves those paths out after the tree.

=================  ===========  ==========  ===========  ============  ==========
Level              Setup, tree  Hold, tree  Hold bufs    Setup, GRT    Setup, 6
=================  ===========  ==========  ===========  ============  ==========
baseline_engine    -33.7 ps     +9.1 ps     3,026 (6.1%)  -39.1 ps     -25.4 ps
jones_unit         +0.04 ps     +8.6 ps     3,382 (5.3%)  -11.5 ps     -9.3 ps
=================  ===========  ==========  ===========  ============  ==========

Global routing had no overflow on either level (usage 22.7% and 18.2%), and
neither had an antenna fault after routing. The last column is the flow's own
final report on its extracted parasitics.

Sign-off of the engine
----------------------

The run found three faults of the flow and one timing miss.

.. code-block:: text

   OPEN  power   error run: the workload test=workload fails on the final netlist: BENCH FAIL,
                 snapshot 0 baseline 0 beat 0 expected 006bf505f15401c1f100832c got 000000000000000000000000
   OPEN  equiv   fail macros: 10 of 730 macro inputs differ from the synthesised netlist:
                 u_station_table.u_table1.u_macro/rclk, ...
   OPEN  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   OPEN  clocks  fail slew/func/TT: 68.565 ps (at most 60), bcast_data_q[58]$_DFFE_PP_/CLK; 13 of 2784 pins over
   OPEN  slack   fail setup/func/SS: -0.025376 ns, u_term_multiplier.g_slot[1].a_imaginary[3] to ii_low[16]

The memory clock pins had been hung on the nearest leaf net of their clock,
and the search for that leaf passed through clock gates. The accumulator and
station-table memories were therefore clocked behind a gate of the term
scaler, and the netlist lost every accumulation. The leaf they loaded was also
the one whose pins broke the clock slew limit. The search now follows tree
buffers only, and each memory gets a buffer of its own. The scan output port
was joined straight to the last flop's output net and is now driven through a
buffer.

Fixes carried into R2
---------------------

- Memory clock pins on buffers of their own, moved up the tree or delayed
  until they meet the registers' mean latency at SS.
- A buffer between the last flop of each chain and its ``scan_out`` port.
- Booth multipliers in synthesis: in a trial placement of the engine the
  multiplier path went from -17.7 to +6.5 ps, for 23,768 cells instead of
  22,987.
- Hand-off views without the scan ports' arcs, which would hold in the top's
  functional mode.

Not run on R1: sign-off of the Jones unit, the top, flat timing.
