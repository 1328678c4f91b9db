.. ------------------------------------------------------------------
.. integration.rst
.. Rules for placing the block on the chip
.. ------------------------------------------------------------------

========================================
Visibility Predictor Integration Notes
========================================

The visibility predictor is delivered as a hardened block with its own power
mesh, clock tree and scan chains. It sits between the sky-model buffer, which
feeds its west edge, and the residual subtractor, which takes its east edge. The
rules below concern the logic and the chip around the block. Ports and timing
are specified in the Visibility Predictor Interface, sizes, latencies and
reset lengths in the Visibility Predictor Specification, and the port budgets
of every level in the Visibility Predictor Port Budgets (``doc/budgets.rst``).


1 Load sender
=============

The sender must be reset by the same ``core_rst_n`` as the block and must start
with zero credits. It sends a beat only while it holds a credit, and counts one
credit for every cycle in which ``load_credit`` is high, including a cycle in
which it sends a beat. The block grants 8 credits in the 8 cycles that begin at
edge E0 + 16 after the reset (E0 + 17 when the first synchronizer flop resolves
late), and one more for each beat that leaves its FIFO, so the sender never
holds more than 8 (Interface, section 2). Because the grant follows the reset
at a fixed cycle, a sender that shares the reset can neither miss a grant nor
keep stale credits. A beat sent without a credit is a protocol error, after
which the behaviour of the block is undefined.

After a core reset the contents of every table are undefined, so the sender
writes the source, beam and gain tables again before the next RUN. Tables may be
written for the next snapshot while the current one runs, since the block holds
the writes until they are safe.


2 Visibility receiver
=====================

The receiver must be reset by the same ``core_rst_n`` as the block. A core reset
discards a snapshot that is partly drained, so the receiver must discard the
beats of that snapshot that it has already taken. Every snapshot then starts
with beat 0 of baseline 0, and ``vis_last`` marks its end. The receiver may
lower ``vis_ready`` in any cycle.


3 Register ring
===============

The block's node is one node of the chip's daisy-chained register ring, and its
ring ports run in ``ring_clk``. The originator addresses the node by its
position in the chain. A word sent with hop count h is served by the (h + 1)-th
node it reaches, since every node in between reduces the count by one. The
latency of each node is given in the Interface, section 3.2. A word that comes
back still pending had a hop count beyond the end of the chain.

A CONTROL write can return BUSY, either because an earlier write is still
crossing into ``core_clk`` or because the core is in reset. It then has no
effect, and the originator sends it again until it returns OK. A retry served
more than 12 ``ring_clk`` cycles after the last OK write returns OK unless the
core is in reset. Around a core reset every access to CONTROL and STATUS
returns BUSY, from at most 5 ``ring_clk`` cycles after ``core_rst_n`` falls
until at most 5 cycles after it rises (Interface, section 3.4), so the
originator must keep retrying for the whole reset. IDENTITY is served in reset
as well. NO_REGISTER means that the address does not exist in the node that
served the word.


4 Clocks
========

``core_clk`` runs at 1.125 GHz and enters at the middle of the south edge.
``ring_clk`` runs at 200 MHz and enters on the north edge with the ring ports,
above the channel east of the Jones unit. The two clocks are asynchronous, so
the chip needs no phase relation between them. Both must run while either reset
is applied, and both run at 100 MHz in scan shift.

The block's own tree reaches every flop and macro clock pin within 595 ps of
the ``core_clk`` pin at SS (Specification, section 12). The Liberty views are
written with propagated clocks and no source latency, so their arcs count from
the pin and include the block's insertion delay, and the chip's clock tree
balances against the latency that they carry. The insertion delay of the routed
block at SS and FF is recorded with each run in ``runs/`` (release run S9,
497.4 ps at SS and 307.1 ps at FF, in ``runs/s9_release.rst``, measured by
``scripts/flat_timing.py``), and the
pin-to-sink latency of each partition in ``doc/latency_table.rst``. Clock
gates at every level sit inside the block's tree and are counted in that
latency, and each gate opens while ``scan_en`` is high.

The block is timed with 27 ps of setup and 10 ps of hold uncertainty on both
clocks and a 5% derate on cells and wires, or 10% on the memories, whose views
are typical only. Jitter of the chip's clocks beyond this uncertainty is not
covered.


5 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs on the
north edge and may be driven without a relation to any clock. Each is
synchronized by two flops in its own clock, and its paths from the pin are
bounded by one core period instead of being timed. The chip's reset controller
must hold each low for at least the length below, with both clocks running. At
power-up both resets must be applied. The derivation is given in the
Specification, section 10.2.

==============  ======================  ===========================================
Reset           Minimum low time        Set by
==============  ======================  ===========================================
``core_rst_n``  32 ``core_clk`` cycles  Ring handshake back to idle (27.5 cycles)
``ring_rst_n``  8 ``ring_clk`` cycles   Ring node registers cleared (2 cycles)
==============  ======================  ===========================================

Either reset may be applied alone, with the effects listed below.

==============  =============================================================
Reset           Effect on the chip around the block
==============  =============================================================
``core_rst_n``  Every ``core_clk`` register clears. A partly drained snapshot
                is discarded and ``vis_valid`` falls, so the visibility
                receiver, which shares the reset, discards the beats of that
                snapshot. The table contents are undefined, so the load
                sender, which shares it too, writes every table again. The
                ring keeps running, and CONTROL and STATUS return BUSY
                (section 3).
``ring_rst_n``  Only the ring node clears. ``ring_out_valid`` falls, words
                arriving during the reset are dropped and CONTROL reads back
                0. An open CONTROL write may or may not reach the core.
                STATUS is left alone. The core keeps running and its data
                are not disturbed. Words sampled before ring edge R0 + 4 may
                be dropped (Interface, section 6).
==============  =============================================================


6 Supply
========

The block's supply pins are its M9 straps, 2.0 um wide on a 6.0 um pitch for
each rail, VDD and VSS alternating. Its IR-drop analysis feeds them from a
model of the chip's bump array. The bumps assumed are listed below.

====================  ===========================================================
Item                  Assumption
====================  ===========================================================
Pitch                 50 um for each rail, in x and y
Pattern               Checkerboard, the VSS lattice 25 um from the VDD lattice in
                      x and y, a VDD bump at (170.54, 4.975) um
Pad                   Round, 25 um across, joined to every M9 strap of its net
                      under it
Count                 28 bumps for each rail
====================  ===========================================================

With these bumps the top's drop is 1.81% on VDD and 1.54% on VSS at the
sign-off workload power of 265 mW (Specification, section 14.4). The figures
hold only where the chip's bumps are at least this dense and this close to the
engines. A bump column of each rail must lie within about 12.5 um of each
engine column's middle line (x = 182.835 and 307.245 um), because the analysis
draws a partition's current along that line. Smaller pads raise the drop (2.26%
on VDD with 16 um pads, 3.34% with one point a bump). The drop in the chip's
grid and package above the bumps is not part of the block's budget. The feed
points are written by ``scripts/power_sources.py`` into
``signoff/visibility_predictor.toml``, and a chip with another bump map gives
its own there.


7 Scan
======

The block brings out 13 scan chains on ``scan_in[12:0]`` and ``scan_out[12:0]``
in the order of the Specification, section 11, and the chip's test controller
connects each bit pair to one chain. Bit 12 is the ``ring_clk`` chain and the
others are in ``core_clk``. During shift ``scan_en`` is high and both clocks run
at 100 MHz. No chain holds more than 2,000 flops, so every chain shifts in at
most 20 us. The order of the flops within each chain is set at placement and is
given by the stitched netlist of each level, and the lengths of the routed
chains are listed in the Specification, section 11. Every scan flop inverts, so
the polarity of a chain follows from its length and the buffers on it.

In shift mode ``scan_en`` is timed to the clock gates' SE pins, as an input at
the delay that the port budgets give. Its paths to the scan flops are timed in
neither mode, so the test controller must change it only while the clocks are
stopped, or early enough for it to settle at every scan flop before the next
edge.


8 Hand-off views
================

``make handoff`` collects the views of each of ``visibility_predictor``,
``jones_unit`` and ``baseline_engine`` in ``build/handoff/LEVEL/``, as listed
below. The views are never committed.

=========  ===================================  ======================================
View       File                                 Content
=========  ===================================  ======================================
GDS        ``6_final.gds``                      Final layout, the top's with the
                                                partitions' layouts merged in, with
                                                a fixed date (2000-01-01) in its
                                                library and structure records
LEF        ``LEVEL.lef``                        Abstract with pins, obstructions and
                                                supply pins
Liberty    ``LEVEL_slow.lib``,                  Timing model at SS, FF and TT, each
           ``LEVEL_fast.lib``,                  corner written in a session of its
           ``LEVEL_typical.lib``                own from the final database
Netlist    ``6_final.v``                        Final Verilog netlist with the scan
                                                chains stitched
SPEF       ``6_final.spef``                     Parasitics of the one extraction, with
                                                the kit's rules, used at every corner,
                                                with ``*DATE "none"``
SDC        ``LEVEL.func.sdc``,                  Constraints of each mode as the final
           ``LEVEL.shift.sdc``                  database reads them after the tree
=========  ===================================  ======================================

The same target checks the pins of the top's LEF by edge
(``scripts/check_lef_pins.py``), regenerates ``doc/latency_table.rst`` and
``doc/budgets.rst``, and writes ``build/handoff/MANIFEST.txt``
(``scripts/manifest.py``). The manifest gives the level, corner or mode, size
and SHA-256 checksum of every view, the commit of the sources with a note if the
work tree differed from it, and the run label set with ``RUN`` (``make handoff
RUN=T2``). It is removed at the start, and is written only when every view is
present. The GDS and SPEF carry no time of writing, so two builds of one
commit give the same checksum for every view (run D2 in
``runs/d2_repeat.rst`` for the partitions).

With the views come the port budgets of every level (``doc/budgets.rst``) and
the clock latency table of the partitions (``doc/latency_table.rst``).


9 Basis of the views
====================

The Liberty views are written with the final database's extracted parasitics
and propagated clocks, without the input driver, whose delay the model would
otherwise count into every arc. The scan ports are left out of the timing
models, because their arcs would hold in every mode. The chains through the
partitions are checked by the scan shift simulation and each level's shift
mode. The top's views rest on the partitions' views of the same corner.

The memories are the kit's placeholder models ``fakeram_256x128``,
``fakeram7_128x64`` and ``fakeregfile_128x64``. Their LEF and Liberty views are
estimates with one typical corner, which the constraints cover with the 10%
derate, and their cells are empty in the GDS. The chip must put real memories in
their place, and the block's timing, power and IR-drop figures must then be
checked again.

The static IR-drop limit of 3% per rail is split between the levels because
their drops add. It is 1% inside each partition, measured from its M6 pins, and
2% in the top, which is 7 mV and 14 mV at the TT supply of 0.7 V. The drop
analysis assumes the specified macro power of 67 mW (three ``fakeram_256x128``
at 4 mW, two ``fakeram7_128x64`` at 2.5 mW and twenty ``fakeregfile_128x64`` at
2.5 mW). Sign-off power adds 136 mW of macro clock energy from the kit's
Liberty (Specification, section 14). The figures of each routed run are kept in
its record in ``runs/``, and the open items in ``signoff/pending``.
