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
are specified in the Visibility Predictor Interface, and sizes, latencies and
reset lengths in the Visibility Predictor Specification.


1 Load sender
=============

The sender must be reset by the same ``core_rst_n`` as the block and must start
with zero credits. It sends a beat only while it holds a credit, and counts one
credit for every cycle in which ``load_credit`` is high. Because the block grants
its credits at a fixed cycle after the reset (Interface, section 2), a sender
that shares the reset can neither miss a grant nor keep stale credits.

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
effect, and the originator sends it again until it returns OK. NO_REGISTER means
that the address does not exist in the node that served the word.


4 Clocks
========

``core_clk`` enters at the middle of the south edge. The block's insertion delay
counts from this pin, and the chip's clock tree balances against the block's
published latency. ``ring_clk`` enters on the north edge with the ring ports. The
two clocks are asynchronous, so the chip needs no phase relation between them.
Both must run while either reset is applied.


5 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs on the
north edge and may be driven without a relation to any clock. The chip's reset
controller must hold each for at least its minimum length (Specification,
section 10.2), with both clocks running. Either may be applied alone.


6 Supply
========

The block's supply pins are its M9 straps. Its IR-drop analysis feeds every
rail at points on those straps on a 50 um pitch, as a model of the chip's bump
array. The block's IR-drop figures hold only where the chip feeds the M9 mesh at
that pitch or finer. The drop in the chip's grid above the feed points is not
part of the block's budget.


7 Scan
======

The block brings out 13 scan chains on ``scan_in[12:0]`` and ``scan_out[12:0]``
in the order of the Specification, section 11, and the chip's test controller
connects each bit pair to one chain. Bit 12 is the ``ring_clk`` chain and the
others are in ``core_clk``. During shift ``scan_en`` is high and both clocks run
at 100 MHz. The order of the flops within each chain is set at placement and is
given by the stitched netlist of each level.


8 Hand-off views
================

The Makefile builds the following views for each of ``jones_unit``,
``baseline_engine`` and ``visibility_predictor``.

=================  ================================================================
View               Content
=================  ================================================================
GDS                Final layout
LEF                Abstract with pins, obstructions and supply pins
Liberty            Timing model, one file for each corner (SS, FF)
Netlist            Final Verilog netlist with scan chains stitched
SPEF               Extracted parasitics for each corner
SDC                Constraints for the modes ``func`` and ``shift``
=================  ================================================================

With the views come each partition's port budgets (Specification, section 15.1)
and clock latency table (Specification, section 12).
