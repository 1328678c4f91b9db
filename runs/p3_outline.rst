.. ------------------------------------------------------------------
.. p3_outline.rst
.. Partitions sized for a 2:1 top outline
.. ------------------------------------------------------------------

P3: partitions sized for a 2:1 top
==================================

Both partitions were floorplanned again from their synthesized areas at 54%
starting utilization, with core aspect ratios chosen so that the Jones unit
spans exactly the two engine rows and the spine (engine 0.673, Jones 1.732,
commit ``cd4b39e``). Their placed views were written again, one session per
corner, and the top was synthesized and placed on them. RTL as in
``1b8c23d``.

.. code-block:: text

   Placed timing baseline_engine: setup WNS -17.7 ps, TNS -17.7 ps at slow, hold WNS -58.7 ps at fast (ideal clocks)
   check_floorplan baseline_engine: die 111.86 x 75.99 um, core 109.67 x 73.71 um, utilization 58.4%
   Placed timing jones_unit: setup WNS 14.9 ps, TNS 0.0 ps at slow, hold WNS -71.9 ps at fast (ideal clocks)
   check_floorplan jones_unit: die 99.57 x 170.87 um, core 97.36 x 168.48 um, utilization 56.5%
   Placed timing visibility_predictor: setup WNS 141.0 ps, TNS 0.0 ps at slow, hold WNS -444.3 ps at fast (ideal clocks)
   check_floorplan visibility_predictor: die 366.66 x 183.33 um, core 362.34 x 179.01 um, utilization 81.7%

The following table gives the figures of each level. Utilization is the
placed figure that the floorplan check reads (cells, taps and macros over the
core); the starting utilization of each partition is 54%.

====================  ===========  ===============  ========  ======  ======
Level                 Synth cells  Die (um)         WNS (ps)  Util.   SLVT
====================  ===========  ===============  ========  ======  ======
baseline_engine       22,987       111.86 x 75.99   -17.7     58.4%   13.3%
jones_unit            30,989       99.57 x 170.87   +14.9     56.5%   11.9%
visibility_predictor  9,541 (own)  366.66 x 183.33  +141.0    81.7%   15.1%
====================  ===========  ===============  ========  ======  ======

The summed all-level count is 4 x 22,987 + 30,989 + 9,541 = 132,478 cells,
11% above the planned 119,000. The Jones unit (30,989 against 20,000) and the
engine's flops account for most of it.

Diagnosis
---------

The top is now exactly 2:1 (366.66 x 183.33 um), and every level is within
the placement target of -45 ps WNS at SS. The engine's worst path moved into
the multiplier: ``u_term_multiplier.g_slot[1].a_imaginary[3]`` to
``ir_low[17]``, a 12 x 7 partial product in one stage. The engine grew 3.2 um
taller than in P2 and lost 12 ps on that path. The top's utilization counts
the five partitions as macros; its own cells sit in the strips and the spine.

Hold at FF with ideal clocks and no hold repair (-59 to -444 ps) is not a
sign-off figure: the top's figure is dominated by the ring and reset paths
into unbuffered partition pins.

Not run: clock tree, hold repair, routing, sign-off.
