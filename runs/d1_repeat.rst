.. ------------------------------------------------------------------
.. d1_repeat.rst
.. Run D1: where two clean runs of one commit differ
.. ------------------------------------------------------------------

D1: two clean runs of the Jones unit
====================================

Run S4 (``s4_rebuild.rst``) did not repeat S3 at the same sources. Run D1
looks for the first stage at which two clean runs of one commit differ. Each
pair is two fresh clones of one commit in folders of different names and
path lengths, each with its own empty ``build/``, started at the same time
on one machine (15 cores), each level at the flow's fixed seven threads.
``scripts/compare_builds.py`` compares every stage result in flow order by
SHA-256. Netlists and SDC are compared with the build's folder replaced by
a fixed word (Yosys writes the source path into each cell's ``src``
attribute), and an SDC as a set of lines (below).

D1a: release 2.0 flow
---------------------

``make -f flow/Makefile route-jones_unit`` in two clones of ``893fa69``:

.. code-block:: text

   synthesis        1_2_yosys.v              same (after the folder name)
   synthesis        1_synth.odb              same
   floorplan        2_1_floorplan.odb        DIFFERS
   FIRST DIFFERENCE: floorplan, 2_1_floorplan.odb

The two databases wrote the same DEF; they differed in 42 bytes, the order
of some linked objects. The floorplan step's only project script is
``flow/scripts/scan_insert.tcl``. It removed the tie cells left without a
load in the order of ``lsort -unique`` over a list of database handles.
A handle's text holds its memory address, which changes from run to run,
so the order of removal, and with it the ids given to later objects,
changed too. ``flow/scripts/scan_stitch.tcl`` removed its unused tie cells
the same way. Both now sort the nets by name (commit ``8d8ddcd``). The
pair was stopped once the cause was found.

D1b: with the fix
-----------------

``make -f flow/Makefile final-jones_unit`` in two clones of ``8d8ddcd``:

.. code-block:: text

   synthesis        1_2_yosys.v, 1_2_yosys.sdc, 1_synth.odb, 1_synth.sdc     same
   floorplan        2_1 ... 2_4, 2_floorplan.odb, 2_floorplan.sdc             same
   placement        3_1 ... 3_5, 3_place.odb, 3_place.sdc                     same
   clock tree       4_1_cts.odb, 4_cts.odb, 4_cts.sdc                         same
   global route     5_1_grt.sdc                                               same
   global route     5_1_grt.odb                                               DIFFERS

Every database from synthesis to the clock tree was the same, byte for
byte. The global-route databases wrote the same DEF (placement, nets and
their pins) and held the same guides on every net, layer and box. They
differed from a stored list of object ids on, of 839 entries in one run and
838 in the other, and in length by 20 bytes; what the list holds was not
identified. The detailed router then reported the same number of
violations after each of its first two iterations in both runs (9,969 and
1,531). The second run was stopped there, to free the cores for the
release run S5.

The first SDC comparison showed ``2_floorplan.sdc`` different in order
only: OpenSTA writes the derates of library cells
(``set_timing_derate -cell_delay ... [get_lib_cells ...]``) in the order of
their memory addresses. The commands are independent of each other, so the
script compares an SDC as a set of lines.

Engine, through global placement
--------------------------------

``make -f flow/Makefile ci-place`` and then ``ci-repeat`` in the project
checkout (the repeat builds the engine a second time in
``build/repeat/``): every stage result from synthesis to
``3_3_place_gp.odb`` matched. The repeat read the repair margins of
``c9a4815``, the first build those of ``8d8ddcd``; the only stage
before global placement that reads them is the floorplan's setup repair,
which gave the same database in both. ``make ci`` now runs this repeat
on every change.

What D1 does not show
---------------------

- Whether the flow repeats on another machine. Only one machine was
  available; S3 and S4 ran on two, and the tie-cell order above differs
  between any two runs, so S4's difference is explained without a machine
  effect, but one is not excluded.
- The detailed route, the ECO rounds, fill and the final database of the
  second run (stopped), and the top level, whose own clock scripts were
  not run twice.
