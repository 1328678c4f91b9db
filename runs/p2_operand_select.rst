.. ------------------------------------------------------------------
.. p2_operand_select.rst
.. Engine with three multipliers and a registered operand select
.. ------------------------------------------------------------------

P2: three multipliers and a registered operand select
=====================================================

The engine was placed again after two RTL changes: ``COMPLEX_MULTIPLIERS`` at
3 and a register stage between the operand select and the partial products
(``1b8c23d``). The Jones unit was placed again with the corrected broadcast
selects (``75b8762``). Flow scripts as in ``cd4b39e`` before the aspect-ratio
change.

.. code-block:: text

   Threshold mix baseline_engine: LVT 7376, RVT 14980, SLVT 3411 of 25767 cells (SLVT 13.2%)
   Placed timing baseline_engine: setup WNS -5.5 ps, TNS -5.5 ps at slow, hold WNS -66.7 ps at fast (ideal clocks)
   Threshold mix jones_unit: LVT 9734, RVT 20787, SLVT 4097 of 34618 cells (SLVT 11.8%)
   Placed timing jones_unit: setup WNS 6.6 ps, TNS 0.0 ps at slow, hold WNS -71.9 ps at fast (ideal clocks)
   check_floorplan visibility_predictor: die 365.31 x 191.16 um, core 360.99 x 186.84 um, utilization 78.6%

The following table compares the engine before and after.

=====================  ==========  ==========
Figure                 P1          P2
=====================  ==========  ==========
Synthesized cells      27,335      22,987
Die (um)               119.70 x    113.36 x
                       79.15       75.00
Setup WNS at SS (ps)   -53.5       -5.5
Setup TNS at SS (ps)   -1,138      -5.5
SLVT share             20.7%       13.2%
=====================  ==========  ==========

Diagnosis
---------

The engine now meets the placement target (WNS no worse than -45 ps). The top
came out at 365.31 x 191.16 um, a ratio of 1.91, because the Jones unit
(178.63 um tall) was taller than the two engine rows and the spine, and so set
the die height. The next run sizes both partitions for a 2:1 top: with engine
die area about 8,500 um2 and Jones die area about 17,000 um2, engine rows of
76 um make the Jones unit 170.9 um tall and 99.6 um wide, and the top
366.6 x 183.3 um.

Hold at FF reads -67 to -72 ps with ideal clocks and no hold repair; it is not
a sign-off figure.
