.. ------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ------------------------------------------------------------------

Runs
====

Each row is one run that decided something. Timing is setup at SS in mode
``func`` with scan flops, clock gates, 5% OCV and 27 ps uncertainty, ideal
clocks and placement parasitics. Hold is at FF with ideal clocks and before
any hold repair, so it is shown for reference only. Overflow and DRC are empty
because no run has been routed yet.

=====  ====================  =========  =========  ========  ========  ========  ========  =====  =========
Run    Level                 Stage      WNS (ps)   TNS (ps)  Hold      Overflow  DRC       Cells  Area (um2)
=====  ====================  =========  =========  ========  ========  ========  ========  =====  =========
P1     baseline_engine       placed     -53.5      -1,138    n/a       n/a       n/a       27,335 4,858
P1     jones_unit            placed     +14.0      0         n/a       n/a       n/a       31,263 8,791
P1     visibility_predictor  placed     +135.5     0         n/a       n/a       n/a       9,541  n/a
P2     baseline_engine       placed     -5.5       -5.5      -66.7     n/a       n/a       22,987 4,345
P2     jones_unit            placed     +6.6       0         -71.9     n/a       n/a       30,989 8,750
P2     visibility_predictor  placed     +136.3     0         -444.4    n/a       n/a       9,541  n/a
P3     baseline_engine       placed     -17.7      -17.7     -58.7     n/a       n/a       22,987 4,345
P3     jones_unit            placed     +14.9      0         -71.9     n/a       n/a       30,989 8,750
P3     visibility_predictor  placed     +141.0     0         -444.3    n/a       n/a       9,541  n/a
=====  ====================  =========  =========  ========  ========  ========  ========  =====  =========

Cells and area are those of synthesis (``synth_stat.txt``), macros included in
the area. The records:

- ``p1_first_placement.rst``: first placement, engine misses by 53.5 ps, parameter set to 3.
- ``p2_operand_select.rst``: registered operand select, engine at -5.5 ps, top 1.91:1.
- ``p3_outline.rst``: partitions sized for a 2:1 top, all levels within -45 ps.
- ``b1_function.rst``: bench, coverage, mutants, latency and reset checks on the RTL.

The pictures in ``pictures/`` are drawn from the P3 databases by
``scripts/layout_picture.py`` (cells coloured by unit, macros and partitions
in grey).
