.. ------------------------------------------------------------------
.. s4_rebuild.rst
.. Run S4: a clean rebuild of release 2.0
.. ------------------------------------------------------------------

S4: clean rebuild of release 2.0
================================

Run S4 is ``make signoff`` in a fresh clone of commit ``893fa69`` (release
2.0, the sources of ``83f85d5`` with later records and docs) with ``build/``
a link to an empty folder, on 15 cores, on another machine than S3. The
locked files were not beside the clone, so the lock check was not
applicable. It took about 7 hours, against 2 h 59 min for S3.

**Release 2.0 did not rebuild to SIGNOFF PASS.** The Jones unit failed on
slack, and the top failed on ``levels`` alone, which carries the Jones unit's
verdict. The record of S3 (``s3_release.rst``) stands as it was.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS baseline_engine
   SIGNOFF FAIL jones_unit          (slack)
   SIGNOFF FAIL visibility_predictor (levels: the Jones unit's verdict)

Figures, S4 beside S3
---------------------

Sign-off figures:

=======================  ==================  ==================  ====================
Figure                   baseline_engine     jones_unit          visibility_predictor
=======================  ==================  ==================  ====================
Setup at SS, S4          +9.7 ps             -0.8 ps (2 ends)    +23.7 ps
Setup at SS, S3          +5.2 ps             +2.7 ps             +18.6 ps
Hold at FF, S4           +5.5 ps             -0.2 ps (2 ends,    +9.6 ps
                                             func and shift)
Hold at FF, S3           +5.9 ps             +3.9 ps             +10.0 ps
Port-register skew, S4                                           23.4 ps
Port-register skew, S3   34.3 ps             32.1 ps             12.7 ps
IR drop, S4                                                      1.81%
IR drop, S3              0.48%               0.48%               1.81% VDD
=======================  ==================  ==================  ====================

The Jones unit's setup miss runs from ``u_beam_interpolator.point_weight[5]``
to ``u_beam_interpolator.g_lane[0].u_multiplier.part[0][32]``; its hold miss
from ``write_data[13]`` to ``u_beam1_table.u_macro/wd_in[13]``, where the
macro's clock arrives at 190 ps (through ``memclk_2_buf``, 45 ps) against
146 ps at the launching flop, with a library hold time of 50 ps.

The flow's figures on extracted wires (the ECO's report):

=======================  ======================  ======================
Step                     S4                      S3
=======================  ======================  ======================
Engine, routed           +9.7 / +3.0 ps          +5.2 / +5.6 ps
Engine, at sign-off      +9.7 / +5.5 ps          no round (+5.2 / +5.9)
Jones, routed            -3.5 / +1.2 ps          -1.0 / +1.5 ps
Jones, round 1           -0.1 / -0.2 ps          +2.7 / +3.9 ps (kept)
Jones, round 2           +5.1 / -0.2 ps
Jones, round 3           -0.8 / -0.2 ps (kept)
Top, routed              +5.9 / -5.5 ps, 2 slew  +15.7 / +3.4 ps
Top, after the ECO       +17.3 / +10.0 ps        +16.1 / +10.0 ps
=======================  ======================  ======================

Each pair is setup at SS and hold at FF. The Jones unit's round 3 changed no
cell, routed 2 nets again, and the whole design with them, and lost 5.9 ps
of setup; the ECO ended on its last round, not its best. The hold miss at
the macro's write-data pin stayed through all three rounds without a cell
added. Each Jones round took about 20 minutes, as long as a whole detailed
route, and the three rounds were a large part of the 7 hours.

Own checks on the S4 databases
------------------------------

- ``scan_shift.py``: every chain of every level shifts, PASS.
- ``reset_xcheck.py --netlist``: PASS.
- ``flat_timing.py``: PASS, insertion 501.5 ps at SS and 309.2 ps at FF,
  late skew 90.9 ps at SS and 66.6 ps at FF (S3: 85.4 and 63.1 ps), every
  partition pin met. The skew margin fell to 9.1 ps.
- Mutants at the top left a control survivor that S3 did not show,
  ``rtl/load_unit.sv:154`` (the core reset stuck at 0 in the logic of
  ``u_load.run_valid``); the bars still passed.

What S4 shows
-------------

- The routed figures before the ECO moved by 2.5 to 4.5 ps in setup and up to
  2.6 ps in hold between S3 and S4 at the same sources; the ECO margins did
  not cover that.
- The ECO kept its last round, and every round rerouted the whole design.
- The rebuild is the reason for the changes of release 2.0.1
  (``s5_release.rst``).
