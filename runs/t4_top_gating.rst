.. ------------------------------------------------------------------
.. t4_top_gating.rst
.. Runs T4 to T6: clock gates at the top
.. ------------------------------------------------------------------

T4 to T6: clock gates at the top
================================

Release 2.0.1 left the top's 3,329 ``core_clk`` registers ungated, each with
a feedback multiplexer, because the first-pass tree hung every gate on the
partitions' tree. The release's region taps build a local tree under each
region, so the top now gates its enabled datapath registers as the
partitions do. Runs T4 to T6 took the gated top, on the routed partitions of
release 2.0.1 (run S5, equal to S6), through global routing in the working
tree. Each run had 7 threads.

RTL change after freeze
-----------------------

The change is one of structure, not function. Yosys gives one gate to each
enable, and all four station-2 copies loaded on station 1's valid, so their
444 word and tag registers, from the west engine column's broadcast pins to
the east column's, would have shared one gate. Station 1 now keeps one copy
of its valid for each station-2 copy (``broadcast_station``, parameter
``VALID_COPIES``), and each copy gets its own gate.

``make top-equiv`` (``scripts/top_equiv.py``) ran the following proofs, and
its self-test planted one fault in each, which both caught.

=========================================  ========  ==========================================
Proof                                      Result    Scope
=========================================  ========  ==========================================
Work tree RTL against release ``c9a4815``  proven    Yosys ``equiv_make``, ``equiv_simple -seq
                                                     2``, ``equiv_induct -seq 2`` on 7,481
                                                     matched signals, partitions as black
                                                     boxes whose inputs are compared. Holds
                                                     from any state in which matched registers
                                                     agree, which reset gives.
Gated against ungated logic                proven    Flow's generic synthesis with and without
                                                     ``clockgate`` (32 gates, 3,150 flops), gate
                                                     modelled as latch and AND, ``clk2fflogic``,
                                                     6-step check from the all-zero state and
                                                     an induction step that closed
=========================================  ========  ==========================================

Neither proof covers the library's ICG cell or its timing, the SE pins once
they are tied to ``scan_en``, the mapping after ``clockgate``, or the
partitions. The gate-level bench of the release run covers the mapped
netlist. On the gated RTL, the locked top-level bench passed unchanged
(13 of 13 items, 372 cycles a source), coverage read 99.6% of lines and
99.0% of branches, and 29 of 30 mutants (19 of 20 control) were caught. The
two survivors are the ones of release 2.0.1 (``runs/b1_function.rst``).

Cells by unit
-------------

``make top-units`` (run U1) synthesized the top with its hierarchy kept,
before and after the change. The gates removed 3,150 of the 3,260 enable
multiplexers and 6,777 of 16,435 cells. The table is in the specification
(section 11). The flow's flat synthesis gave 9,543 cells after the change,
against 15,942 in release 2.0.1.

T4: hold repair stops at the buffer limit
-----------------------------------------

T4 placed 15,694 cells (+33.1 ps setup on ideal clocks). The clock taps
split four load-unit FIFO gates, station 1's gate and one output-FIFO gate
across two regions each, so the flow cloned them (40 gates in all). After
the branch balance and the trunk, the registers' latency at SS and FF, midway
between early and late arrival on estimated wires, was as follows.

===========  =====  =====  ==========================  ==========================
Region       Group  Flops  SS min / mean / max (ps)    FF min / mean / max (ps)
===========  =====  =====  ==========================  ==========================
west         free   165    449.4 / 452.6 / 455.6       272.5 / 274.4 / 276.4
west         gated  1186   445.1 / 453.0 / 461.7       266.1 / 271.4 / 275.4
south        gated  43     447.3 / 448.6 / 451.8       266.1 / 266.7 / 267.9
channel      free   20     445.5 / 446.9 / 448.9       268.6 / 270.0 / 271.7
channel      gated  73     433.3 / 444.9 / 448.0       258.5 / 264.7 / 266.4
spine_west   free   25     444.6 / 446.6 / 447.8       267.5 / 269.3 / 270.7
spine_west   gated  466    445.3 / 452.2 / 457.1       265.6 / 270.0 / 273.9
spine_east   free   68     445.2 / 446.7 / 449.2       267.3 / 268.7 / 270.7
spine_east   gated  1280   437.8 / 449.1 / 460.8       261.9 / 268.2 / 276.5
east         gated  6      442.0 / 442.0 / 442.1       265.7 / 265.7 / 265.8
===========  =====  =====  ==========================  ==========================

Every region's gated and free groups lie within 8 ps of each other at SS,
and every register within 29 ps. The clock was not the problem. Hold repair,
at the flow's 15 ps margin, then found 3,520 endpoints and stopped with
``RSZ-0060`` (buffer limit) after 3,264 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 3521 endpoints with hold violations.
   ...
       final |       0 |    3264 |            0 |    +0.4% | -24.066 | -2709.306 | u_load.beat_data[120]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

The endpoints below 15 ps on T4's database before repair were 2,700 scan-in
pins, 1,017 of them in load-unit FIFO entries, and the data inputs of the
stations and the drain. With the gates, the feedback multiplexers are gone,
so a register's input is most often wired straight to the previous stage's
output, and the 29 ps clock-to-output at FF, less the 10 ps uncertainty and
5.4 ps hold time, leaves about 14 ps even where both clock pins share a leaf.
The chains also ran by place only, so most shift paths crossed from one
gate's branch to another's, where the uncommon part of the two clock paths
(a gate and two buffers, about 60 ps) added derate and skew. One such path
read +4.1 ps.

T5 and T6: chains by gate, hold margin 8 ps
-------------------------------------------

The top's chains now take the flops of one gate, or the free flops of one
region, in a run (``SCAN_GROUP_BY_GATE``). In a first try, whose runs did not
yet alternate in direction, 2,112 of the hold endpoints read 10 to 15 ps
before repair, nearly all of them shift paths, and 25 shift paths read below
8 ps. In T5 every other run of a chain goes backwards. The top's
hold margin after the tree and after global routing is 8 ps, against the
partitions' 15 ps, and its ECO aims at 8 ps with a bar of 5 ps (specification,
section 15.4). In T5 the chain split fell in the drain FIFO, 320 um from the
north-west scan ports, and ``scan_out[10]`` missed setup by 174 ps at global
routing, which no repair mended. Runs of a chain now go to the chain with
fewer flops so far, so that both chains cross the die from south to north
and end in the north rows, and each chain's last run goes forwards (T6).

=========================================  ==============  ==============  ==============
Figure                                     T4              T5              T6
=========================================  ==============  ==============  ==============
Hold margin after the tree                 15 ps           8 ps            8 ps
Hold endpoints after the tree              3,520           512             513
Hold buffers after the tree                3,264, stopped  1,075           1,076
Setup, hold after the tree                 not reached     -37.4, +7.9     +13.4, +7.9
Chains (flops)                             1,665, 1,665    1,665, 1,665    1,651, 1,679
Global routing overflow                    not reached     0               0
Setup at global routing                    not reached     -174.0          +13.6
Hold buffers at global routing             not reached     236             265
=========================================  ==============  ==============  ==============

Setup and hold are in ps, on estimated wires at SS and FF. T6 is the flow of
commit ``4a4751e``, which the release run S7 rebuilds from a clean checkout.
Its gates, each with its registers in its own tap's region
(``make clock-groups``), are listed in the record of S7.
