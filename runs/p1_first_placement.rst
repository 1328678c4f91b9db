.. ------------------------------------------------------------------
.. p1_first_placement.rst
.. First placement of every level
.. ------------------------------------------------------------------

P1: first placement of every level
==================================

The first full-size synthesis and placement of all three levels, with
``COMPLEX_MULTIPLIERS`` at 4 in the engine, scan flops swapped in at
floorplan, inferred clock gates, 5% OCV and 27 ps setup uncertainty. The flow
scripts were those later committed as ``cd4b39e``; the RTL was that of
``1709279`` with the engine parameter at 4. Timing is at SS with ideal clocks
and placement parasitics.

The flow's placed timing report gave:

.. code-block:: text

   Placed timing baseline_engine: setup WNS -53.5 ps, TNS -1138 ps at slow
   Placed timing jones_unit: setup WNS 14.0 ps, TNS 0.0 ps at slow
   Placed timing visibility_predictor: setup WNS 135.5 ps, TNS 0.0 ps at slow

The following table lists the figures of each level.

====================  ===========  ==============  ===========  =========  =======
Level                 Synth cells  Die (um)        WNS (ps)     Placed     SLVT
                                                                 util.
====================  ===========  ==============  ===========  =========  =======
baseline_engine       27,335       119.70 x 79.15  -53.5        61.4%      20.7%
jones_unit            31,263       95.47 x 178.99  +14.0        56.4%      16.2%
visibility_predictor  9,541 (own)  378.22 x 191.43 +135.5       n/a        14.8%
====================  ===========  ==============  ===========  =========  =======

Diagnosis
---------

Every failing engine path started at the term multiplier's phase counter
(``u_term_multiplier.operand_phase``), fanned out through about 240 ps of
buffers to the operand multiplexers, and ended in a 12 x 7 partial product in
the same stage. A setup repair pass after detailed placement gained about
55 ps (from -109 ps) and could not remove the rest.

A synthesis of the engine with ``COMPLEX_MULTIPLIERS`` at 3 gave 23,124 cells
against 27,335 at 4. Three multipliers come nearest the engine's planned
22,000 cells, so the parameter was set to 3 (term interval 3 cycles, 372
cycles a source).

The Jones netlist of this run is not valid: Yosys read two computed
part-selects of ``jones_broadcast`` differently from Verilator (found by the
mutant check, whose run without mutants failed). Fixed in ``75b8762``.

Not run: clock tree, hold repair, routing, sign-off.
