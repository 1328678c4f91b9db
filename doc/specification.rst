.. ------------------------------------------------------------------
.. specification.rst
.. Visibility predictor datasheet
.. ------------------------------------------------------------------

===================================
Visibility Predictor Specification
===================================

The visibility predictor forms the model visibilities of a 32-station radio
telescope for one frequency sub-band of the calibration ASIC. For every
snapshot it takes up to 256 sources with their coherency matrices, the beam
grids of two station classes and the gains of 32 stations in four calibration
clusters, and it returns the visibility of each of the 496 baselines. The block
is built in ASAP7 for ``core_clk`` at 1.125 GHz (888.9 ps at SS). The top level
``visibility_predictor`` holds one ``jones_unit`` partition (``u_jones``) and
four copies of the ``baseline_engine`` partition (``u_engine0`` to
``u_engine3``), each hardened separately.

The ports, ring registers and the outcome of every conflict on a shared
resource are specified in the Visibility Predictor Interface. The rules for
the system around the block are given in the Visibility Predictor Integration
Notes.


1 Function and data flow
========================

A snapshot passes through three phases. The load stream first writes the
source, beam and gain tables of the Jones unit. For each source in turn, the
Jones unit then computes one Jones matrix and one coherency product per
station and broadcasts them to the four engines, which multiply and accumulate
them into their baselines. Finally the drain reads every baseline once and
sends it out of the east port. Loading the next snapshot overlaps the last
sources and the drain of the current one.

1.1 Units
---------

The block is divided into the following units.

=======================  =========  ===============================================
Unit                     Level      Function
=======================  =========  ===============================================
Load unit                top        Parses the load stream, writes the Jones tables,
                                    starts snapshots, returns credits
Ring node                top        Register ring node in ``ring_clk`` with its
                                    handshake into ``core_clk``
Reset and clock root     top        Reset synchronizers, reset distribution
                                    registers, clock entry
Broadcast stations       top        Two register stages that carry Jones words and
                                    tags to the engines
Table credit tracker     top        Counts station-table buffers freed in all four
                                    engines
Drain                    top        Reads the engines in order through an output
                                    FIFO to the ``vis_*`` port
Jones unit               partition  Beam interpolation, gain, Jones matrix and
                                    coherency product per station
Baseline engine          partition  Station tables, complex multiply and
                                    accumulate, accumulator tables, drain read
=======================  =========  ===============================================

Every signal that crosses between the top and a partition leaves an output
register in the driver and enters an input register in the receiver, with only
buffers between the two.


2 Number formats
================

2.1 Operands and rounding
-------------------------

Every matrix in the datapath is a 2x2 complex matrix held in a 96-bit word. Its
eight parts are 12-bit two's complement values with 11 fraction bits, packed as
shown below with ``m00_re`` in bits [11:0].

============  ==========  ============  ==========
Bits          Part        Bits          Part
============  ==========  ============  ==========
[11:0]        m00_re      [59:48]       m10_re
[23:12]       m00_im      [71:60]       m10_im
[35:24]       m01_re      [83:72]       m11_re
[47:36]       m01_im      [95:84]       m11_im
============  ==========  ============  ==========

This format holds the coherency matrix C, the beam points B, the gains G and the
Jones words J and JC. Every rounding in the block adds half of the last kept
unit and then shifts right arithmetically (round half up), written here as
``rnd(x, s) = (x + 2^(s-1)) >>> s``. The saturating functions clamp ``sat12``
to [-2048, 2047] and ``sat24`` to [-2^23, 2^23 - 1].

2.2 Beam interpolation
----------------------

A source direction (u, v) is given in grid units as unsigned 4.4 values (8
bits, 0 to 255 in steps of 1/16). Each coordinate is first clamped to 15.0 and
then split into a cell index and a fraction, as follows for u (v gives j and fv
in the same way).

::

   u' = min(u, 240)
   i  = min(u' >> 4, 14)
   fu = u' - 16 * i                       (0 to 16)
   wu1 = fu,  wu0 = 16 - fu               (unsigned 1.4, units of 1/16)

The clamp to 15.0 comes before the split because a direction between 15 and 16
would otherwise give a fraction above 1.0. The cell index is held at 14, so a
direction of exactly 15.0 uses cell 14 with the weight 1.0 on grid point 15,
and no read wraps to the far side of the grid. Weights are unsigned with
one integer bit, so 1.0 is exact.

For each class c (0 or 1) the beam is interpolated from four grid points,
separately for each real and imaginary part of the matrix.

::

   w00 = wu0*wv0   w10 = wu1*wv0   w01 = wu0*wv1   w11 = wu1*wv1   (units of 1/256, 0 to 256)
   E(c) = sat12(rnd(w00*B(c,i,j) + w10*B(c,i+1,j) + w01*B(c,i,j+1) + w11*B(c,i+1,j+1), 8))

Grid point (i, j) of class c lies at beam table address ``16*j + i`` within
that class's table (section 4).

2.3 Jones matrices
------------------

Station p belongs to class ``class_map[p]`` and the source to cluster k. With
G the gain of (p, k) and E the beam of the station's class, the Jones unit
forms two matrix products. Each element is a sum of two complex products, which
is taken at 26 bits before it is rounded.

::

   J_p[r][c]  = sat12(rnd(sum over k of G[r][k] * E[k][c], 11))
   JC_p[r][c] = sat12(rnd(sum over k of J_p[r][k] * C[k][c], 11))

The Jones saturation flag is set when any ``sat12`` of sections 2.2 and 2.3
clamps. It stays set until a clear from the ring or a core reset.

2.4 Terms and accumulation
--------------------------

For baseline (p, q) with p < q, a term is ``T = JC_p x J_q^H``, so each element
is a sum of two products of a complex number by the conjugate of another.

::

   T[r][c] = sum over k of JC_p[r][k] * conj(J_q[c][k])

A full-scale product is 2^22, so an element of T needs 26 signed bits (a
component of -2048 everywhere gives 2^24). T is kept at 26 bits per part
without rounding. The 5-bit source exponent e then scales it down.

::

   t = T                 when e = 0
   t = rnd(T, e)         when e > 0
   A = sat24(t)          first source of the snapshot
   A = sat24(A + t)      every later source

The shift is exact at any width, so every term is 0 for e of 26 or more
(the rounding constant 2^(e-1) must not be truncated to the width of T). The
engine saturation flag is set when any ``sat24`` clamps, including that of a
first source, and is cleared like the Jones flag. The accumulator of one
baseline holds four complex values of 24 bits per part, 192 bits in all.

2.5 Visibility words
--------------------

Each baseline leaves as two 96-bit beats. The four polarization products are
XX = A[0][0], XY = A[0][1], YX = A[1][0] and YY = A[1][1], and each part takes
24 bits as listed below.

======  ===========  ===========  ===========  ===========
Beat    [23:0]       [47:24]      [71:48]      [95:72]
======  ===========  ===========  ===========  ===========
0       XX_re        XX_im        XY_re        XY_im
1       YX_re        YX_im        YY_re        YY_im
======  ===========  ===========  ===========  ===========

A snapshot with no sources drains zeros in every part.


3 Baseline order
================

Baseline b (0 to 495) is the station pair (p, q) with p < q, counted in row
order, so that b = 0 is (0, 1), b = 30 is (0, 31) and b = 31 is (1, 2). In
closed form ``b = 31*p - p*(p-1)/2 + (q - p - 1)``. Engine e owns the 124
baselines b = 124e to 124e + 123, known to it as local baselines 0 to 123. The
pairs at the ends of each engine's range are listed below.

========  ===========  =============  ============
Engine    Baselines    First pair     Last pair
========  ===========  =============  ============
0         0 to 123     (0, 1)         (4, 10)
1         124 to 247   (4, 11)        (9, 14)
2         248 to 371   (9, 15)        (15, 27)
3         372 to 495   (15, 28)       (30, 31)
========  ===========  =============  ============

The drain sends baselines 0 to 495 in this order.


4 Load stream
=============

The load stream is a sequence of 128-bit beats, executed strictly in order. A
command beat carries its opcode in bits [127:124], and the commands are listed
in the following table.

========  ========  ==========================================================
Opcode    Command   Fields
========  ========  ==========================================================
4'h1      WRITE     [113:104] first table address, [8:0] number of data beats
                    less one. 1 to 512 data beats follow, and the address rises
                    by one per beat, wrapping at 1024.
4'h2      RUN       [8:0] number of sources N, where values above 256 count as
                    256. [63:32] station class map, bit 32 + p giving the class
                    of station p.
other     none      The beat is consumed and ignored.
========  ========  ==========================================================

Bits that the table does not name are ignored.

The 10-bit table address space is mapped as shown below.

===============  ================  ==========================================
Address          Table             Entry
===============  ================  ==========================================
0x000 to 0x0FF   Sources           Source s at address s
0x100 to 0x1FF   Beam, class 0     Grid point (i, j) at 0x100 + 16*j + i
0x200 to 0x2FF   Beam, class 1     Grid point (i, j) at 0x200 + 16*j + i
0x300 to 0x37F   Gains             Station p, cluster k at 0x300 + 4*p + k
0x380 to 0x3FF   none              Data beats are consumed and ignored
===============  ================  ==========================================

Beam and gain words use bits [95:0] of the data beat. A source word is laid
out as follows.

============  ====================================================
Bits          Field
============  ====================================================
[95:0]        Coherency matrix C
[103:96]      u, unsigned 4.4
[111:104]     v, unsigned 4.4
[113:112]     Cluster
[118:114]     Exponent e
[127:119]     Ignored
============  ====================================================

A RUN starts a snapshot over sources 0 to N - 1. From the issue of a RUN until
the Jones unit reports that the snapshot's last word has left it, the load unit
holds the next WRITE data beat or RUN in its FIFO, so no table changes under a
running snapshot. The Jones unit holds the sources in one ``fakeram_256x128``,
the two beam classes in two more, and the gains in two ``fakeram7_128x64``
(bits [63:0] in the first, [95:64] in bits [31:0] of the second).


5 Broadcast
===========

For each source the Jones unit sends 64 words, J_p then JC_p for p = 0 to 31.
Each 96-bit word travels with a 15-bit tag whose fields are listed in the
following table. The source fields are the same on all 64 words of a source.

========  ==========================================================
Bits      Field
========  ==========================================================
[4:0]     Station p
[5]       Kind, 0 for J_p and 1 for JC_p
[10:6]    Source exponent e
[11]      Last word of the source (set on JC_31)
[12]      First source of the snapshot
[13]      Last source of the snapshot
[14]      Empty snapshot marker
========  ==========================================================

Each engine stores the tag with its word in the spare bits of the second
station-table macro and reads the exponent with JC_p. The exponent in use
therefore always belongs to the source being computed, even while the next
source is being written into the other buffer.


6 Snapshot sequence
===================

A snapshot of N sources (N of 1 to 256) runs as follows:

#. The load unit issues the RUN to the Jones unit.
#. For each source the Jones unit takes one buffer credit as it reads the source
   word, interpolates both beam classes and then, station by station, reads the
   gain and broadcasts J_p and JC_p. The first-source flag is set on source 0
   and the last-source flag on source N - 1.
#. Once the last word has left its output register, the Jones unit pulses
   ``snapshot_done`` and the load unit resumes table writes.
#. Each engine writes the words into its free station-table buffer. When the
   last word of a source is written the buffer is complete and the write
   pointer moves to the other buffer.
#. An engine starts a source once its buffer is complete. A first source also
   waits until the engine has served all 124 drain reads of the previous
   snapshot. For local baselines 0 to 123 the engine reads JC_p and then J_q,
   forms the term and updates the accumulator. The first source writes the
   accumulator without reading it.
#. After the last read of a source the engine releases the buffer. After the
   last accumulator write of the last source it pulses ``result_ready``.
#. The drain reads engine 0, 1, 2 and then 3, each for local baselines 0 to
   123, and sends two beats per baseline (Interface, section 4).

A RUN with N = 0 is legal. The Jones unit then takes one credit and broadcasts
a single marker word with data 0, station 0, kind 0, exponent 0, and the last
word, first source, last source and empty flags all set. The marker is written
like any last word and completes its buffer. Each engine takes up the marker
when it would start a source, waiting for the previous drain like a first
source. It reads nothing, releases the buffer exactly once, pulses
``result_ready`` and then drains zeros without reading its accumulators.
Several empty snapshots in a row each take and return one credit.


7 Table buffers and credits
===========================

Each engine holds its station words in two ``fakeregfile_128x64`` macros at
address {buffer, kind, station}, bits [63:0] of a word in the first and bits
[95:64] with the tag in the second. The write port takes the broadcast and the
read port serves the terms, one word per cycle. There are two buffers of 64
words, and the Jones unit never writes a buffer that an engine may still read,
because it broadcasts only against a credit.

The credit loop runs as follows. The Jones unit's counter is 2 after reset. It
takes one credit as it reads a source word or sends a marker, and waits while
the count is zero. Each engine pulses ``table_release`` once per buffer it
frees. The table credit tracker keeps one count of releases per engine, and
when all four counts are non-zero it decrements all four and sends one
``table_credit`` pulse to the Jones unit. Every counter handles a take and a
return in the same cycle as no change.

The accumulators use three further ``fakeregfile_128x64`` macros, addressed by
local baseline, with the 192 bits split as 3 x 64. A term reads the
accumulator, adds and writes it back through the two ports. The same baseline
recurs only once per source, so no bypass is needed, and a read and a write of
one address never fall in the same cycle.


8 Throughput
============

An engine has ``COMPLEX_MULTIPLIERS`` complex multipliers (default 3, legal 2 to
4), built from four times as many 12 x 12 real multipliers. A term needs eight
complex products, so the term interval is ceil(8 / ``COMPLEX_MULTIPLIERS``)
cycles and a source takes 124 times the interval. The resulting rates and the
engine sizes from ASAP7 synthesis in the project's flow are listed below.

=======================  ==============  ==================  ================
COMPLEX_MULTIPLIERS      Term interval   Cycles per source   Engine cells
=======================  ==============  ==================  ================
4                        2               248                 27,335
3 (default)              3               372                 23,124
2                        4               496                 not synthesized
=======================  ==============  ==================  ================

The default of 3 is the setting nearest the engine's planned size of 22,000
cells. The Jones unit needs 155 cycles per source, as measured by its own
testbench, so the engines set the rate. Its matrix products use four complex
multipliers, and the beam interpolation has its own four 12 x 10 weight
multipliers. The drain takes at least 992 cycles per snapshot, since each drain
read yields two beats and reads are issued at most every second cycle. Without
back-pressure, once all four engines hold their results, the 992 beats leave
in 992 consecutive cycles.

The testbench reports ``FIGURE source_cycles``, the marginal cycles per source
between two snapshots of different source counts in the workload run, and
``FIGURE planned_source_cycles``, which is 124 x ceil(8 /
``COMPLEX_MULTIPLIERS``). The measured figure must not exceed the planned one,
nor 496. The signoff bench check on the current RTL (run ``test=workload``)
measured 372 cycles against the planned 372.

The top level builds its engines at the default, and the sign-off bench
overrides no parameter, so neither runs an engine at 2 or 4. The engine's own
bench, ``tests/engine_rate_tb.sv`` (``make engine-rate``), builds the engine
alone at each legal setting, feeds it random station words at one per cycle
against the table credits, and checks every drained beat and the saturation
flag against the model and the cycles per source against the table above,
exactly. In run B2 it measured 496, 372 and 248 cycles per source at 2, 3 and
4, and every beat and flag matched.


9 Fixed latencies
=================

Broadcast latency counts from the edge at which a word enters the Jones output
register to the edge at which an engine's station table takes it. It is 4
cycles for every engine, one cycle inside the limit of 5, through the register
chain below.

=====  ==============================  ==========================================
Edge   Register                        Place
=====  ==============================  ==========================================
0      Jones output register           ``u_jones``, east edge
1      Station 1                       Top, west end of the spine
2      Station 2                       Top, spine, one register per engine at its
                                       broadcast pins
3      Engine input register           Engine, broadcast pins
4      Station table write             Engine, first station-table macro pair
=====  ==============================  ==========================================

Drain latency counts from the edge at which the accumulator read address is
taken (edge 0) to the edge at which the word appears on ``vis_data``. It is 3
cycles for beat 0 and 4 for beat 1 without back-pressure, inside the limit of 5.
The chain is listed below.

=====  ==============================  ==========================================
Edge   Register                        Content
=====  ==============================  ==========================================
0      Accumulator macros              Read address taken, all 192 bits read
1      Engine drain register           Beat 0
2      Engine drain register           Beat 1
2      Spine drain register            Beat 0
3      East output register            Beat 0 on ``vis_data``
4      East output register            Beat 1 on ``vis_data``
=====  ==============================  ==========================================

The spine drain register is one register per engine column, and the four are
merged after the registers, since only one engine drains at a time. The output
FIFO sits between the spine drain register and the east output register and
adds no cycle while it is empty. It holds 8 beats and the east output register
a ninth. Each drain read reserves two of these 9 places until its beats have
left on ``vis_data``, and a read is issued only while 7 or fewer are reserved.
The ``drain_read`` pulse that causes edge 0 leaves the top's output register at
edge -2 and the engine's input register at edge -1.


10 Clocks and resets
====================

10.1 Clocks
-----------

``core_clk`` runs at 1.125 GHz and clocks everything except the ring node.
``ring_clk`` runs at 200 MHz and is asynchronous to ``core_clk``. Every flop is
a rising-edge scan flop. Control registers have a synchronous reset. Datapath
registers have no reset, are qualified by valid bits and take the clock gates.
Signals cross between the clocks only through ``sync_2ff`` and the ring
handshake. In scan shift both clocks run at 100 MHz with ``scan_en`` high.

10.2 Resets
-----------

Both resets are asynchronous, active-low pins, and each is synchronized in its
own domain by ``sync_2ff``. The synchronized ``core_clk`` reset reaches every
partition through one distribution register in the top and one input register
in the partition, and the top's own logic through its own distribution
register. No port accepts a transfer while the logic behind it is in reset.

A reset must hold long enough for every handshake it interrupts to return to
idle on both sides before it ends. Register stages delay the start and the end
of a reset alike, so only the synchronizer's uncertainty of one edge shortens
it. The minimum length of ``core_rst_n`` is set by the ring handshake, as shown
in the following table (one ``ring_clk`` cycle is 5.6 ``core_clk`` cycles).

================  ==========================================================
core_clk cycles   Step
================  ==========================================================
1                 Synchronizer uncertainty at the pin
16.9              Core reset state into ``ring_clk`` (two flops and one extra
                  edge for a metastable first flop, 3 ring cycles)
5.6               Ring node abandons the open transfer and lowers its request
                  (1 ring cycle)
3                 Lowered request into ``core_clk`` (three edges)
1                 Core acknowledge cleared
27.5              Total
================  ==========================================================

The minimum low time of ``core_rst_n`` is 32 ``core_clk`` cycles with both
clocks running, which leaves 4 cycles of margin. Every pipeline in the core
clears in one edge of its reset, because only valid bits and control registers
are reset.

A ring reset interrupts no handshake, because the transfers into ``core_clk``
are reset by the core reset alone. The minimum length of ``ring_rst_n`` is
derived below.

================  ==========================================================
ring_clk cycles   Step
================  ==========================================================
1                 Synchronizer uncertainty at the pin
1                 Node input and output registers, CONTROL and the open or
                  waiting write cleared
2                 Total
================  ==========================================================

The minimum low time of ``ring_rst_n`` is 8 ``ring_clk`` cycles with both
clocks running, which leaves 6 cycles of margin.

A reset of one domain alone has the effects listed below.

================  =============================================================
Reset             Effect
================  =============================================================
``core_rst_n``    Clears every ``core_clk`` register: load FIFO and credits,
                  Jones unit, engines, credit tracker, drain and output FIFO.
                  A partly drained snapshot is discarded and ``vis_valid``
                  falls. Saturation flags and counters clear. Table SRAM
                  contents are undefined afterwards, so the sender reloads
                  every table. The ring node keeps running and answers CONTROL
                  and STATUS accesses with BUSY until the reset has ended.
``ring_rst_n``    Clears the ring node's word registers, CONTROL and its open
                  or waiting write. ``ring_out_valid`` falls, words arriving
                  during the reset are dropped and CONTROL reads back 0. The
                  transfers into ``core_clk`` and the STATUS sample run on, so
                  a write already in transfer still reaches the core and
                  STATUS keeps its age bound. The core keeps running and its
                  data are not disturbed.
================  =============================================================

The cycle-level behaviour at each port around a reset is given in the
Visibility Predictor Interface, section 6.


11 Scan and clock gating
========================

At every level, Yosys infers ``ICGx1_ASAP7_75t_R`` clock gates from
enables at synthesis. It gates only registers without a synchronous reset, so
the datapath registers carry no reset and take the gates while control
registers stay ungated. An enable that drives fewer than four register bits
keeps its feedback multiplexer. Yosys ties each gate's SE pin low. The scan
script reconnects every SE pin to ``scan_en``, so every gate is open during
shift.

The top has 32 gates after synthesis, one for each enable: a load-unit
FIFO entry, an output FIFO entry, a drain capture register, the word and tag
registers of each broadcast station, and the ring node's word registers.
Station 1 gives each station-2 copy a kept copy of its valid, so that each
copy's gate and registers stay in that copy's region. A gate whose registers
fall in more than one clock region (section 12.1) is cloned before the tree,
one copy for each region, and each copy stands at the centroid of its
registers. The cells of each unit before and after gating are listed below.
The scan flops, chain buffers and the gates' SE connections are added at
floorplan and are not in the table, which counts the synthesized netlist.

.. include:: top_units.rst

Scan flops are swapped in on the netlist at floorplan. After placement the
flops of each clock are ordered in a serpentine over bands of five rows and
split into equal runs, one for each chain of that clock. Every ``scan_out``
port is driven from the last flop through a buffer of its own. The first stage
of each synchronizer stays off the chains, with SI tied low, so that no scan
path leads into a synchronizer. SDFH has only a QN output, so every stage
inverts, and a chain's polarity follows from its length and the buffers on it.

The block has 13 chains, mapped to the scan ports as follows.

====================  ==============  =============  ==================
Scan port bits        Level           Clock          Chains
====================  ==============  =============  ==================
[1:0]                 ``u_jones``     ``core_clk``   2
[3:2]                 ``u_engine0``   ``core_clk``   2
[5:4]                 ``u_engine1``   ``core_clk``   2
[7:6]                 ``u_engine2``   ``core_clk``   2
[9:8]                 ``u_engine3``   ``core_clk``   2
[11:10]               top             ``core_clk``   2
[12]                  top             ``ring_clk``   1
====================  ==============  =============  ==================

No chain holds more than 2,000 flops and no chain mixes clocks. At 100 MHz a
chain of 2,000 flops shifts in 20 us. The chain lengths of the routed design
are listed below. In RTL the ``scan_out`` bits are tied to 0.

====================  ==========================  =======================
Chains                Flops per chain             Flops kept off chains
====================  ==========================  =======================
``u_jones``           1,756 and 1,757             0
Each engine           1,392 and 1,392             0
Top, ``core_clk``     1,663 and 1,664             5 (synchronizer first
Top, ``ring_clk``     153                         stages, both clocks)
====================  ==========================  =======================

``scripts/scan_shift.py`` traces every chain on the routed netlists and shifts
a random pattern through all of them at once in Icarus, with ``scan_en`` high
and every functional input low.

The shift mode is timed with every scan flop's SE pin held at 1 and every
gate's SE pin free. OpenSTA passes no clock edge through an ICG whose SE pin is
held at 1, so holding the ``scan_en`` port would leave every register behind
a gate without a clock. ``scan_en`` is timed to the gates' SE pins instead, at
each partition's input budget and at the top against each clock's own gates,
and the flow repairs hold on those paths. The hand-off shift SDC of each level
carries the same constraint.


12 Clock tree
=============

The ``core_clk`` tree is built per level by the OpenROAD tree builder with
``BUFx12_ASAP7_75t_L`` buffers, and clock wires are estimated on M5. Each
partition's tree starts at its ``core_clk`` pin, which faces the top's clock
branch. The memory clock pins are taken off the clock net before the tree is
built, since the builder would put them on a macro tree clocked well before the
registers. After the tree each memory is hung on the register tree through a
buffer of its own in its pin channel. The buffer is driven from the net that
feeds the nearest register leaf buffer, moved up the tree or followed by a
buffer chain until the memory's clock pin is within half a buffer delay of the
registers' mean latency at SS.

The tree builder moves a buffer that falls on a macro to the nearest free
rows, which put one Jones unit leaf 76 um from its ten registers in run S1 and
broke the clock slew limit there. After the tree, every leaf buffer that stands
more than 10 um from the centroid of its registers is moved to it, together
with its dummy loads.

In the Jones unit the branches of the tree are then balanced
(``flow/scripts/balance_branches.tcl``). A branch is the largest part of the
tree whose registers all sit behind one clock gate, or all behind none, and
that drives no memory. Each branch whose mean latency at SS is more than 14 ps
(about half a buffer delay) from the registers' mean moves by one stage, and
this is repeated up to four times. A late branch loses the chain buffer at its
root, or its root is moved above the buffer that drives it. An early branch
gets a ``BUFx4_ASAP7_75t_L`` ahead of its root. The memories are aligned after
this, to the new mean. In run S1 the Jones unit's branch means spread from 266
to 321 ps at SS, and the late ungated branch, which holds port registers, broke
the port skew limit. The engine's branches, which spread 40 ps in that run, are
left as built, because its latest branch captures the engine's worst setup path.

12.1 Top-level distribution
---------------------------

The top's own ``core_clk`` sinks are split by region before the tree is
built. A free register counts by its own place and a clock gate by its
registers. Each region gets a tap buffer (``BUFx12_ASAP7_75t_L``) at the
centroid of its registers, its gates' clock pins are moved onto the tap's
net, and its free registers onto the net of a ``BUFx4_ASAP7_75t_L`` below
the tap, so that they form one branch. The regions follow the floorplan of
section 13.3 and are listed below. The tree builder then builds a local tree
under each tap, each gate and each free buffer, and the ring clock's tree and
its gates' trees, and nothing above them
(``flow/visibility_predictor/clock_taps.tcl``).

============  =============================================  ==================
Tap           Region                                         Main contents
============  =============================================  ==================
west          West strip                                     Load unit
south         South strip                                    Load unit overflow
channel       Channel east of the Jones unit, off the spine  Ring node, resets
channel2      Channel between the engine columns             Spare
spine_west    Spine west of the east engine column           Stations 1 and 2
spine_east    Spine over the east engine column              Drain, output FIFO
east          East end                                       Output register
============  =============================================  ==================

In runs T4 to T6 and S7 the taps held the gates and free registers listed below.
Channel 2 held no register and got no tap. The gate copies in the south strip
and the east end are clones of load-unit FIFO gates and of an output-FIFO
gate whose registers spilled out of the west strip and the spine.

============  ==============  ===============  =========================
Tap           Gates           Free registers   Registers behind the tap
============  ==============  ===============  =========================
west          11              165              1,351
south         6 (clones)      0                43
channel       2               20               93
spine_west    5               25               491
spine_east    13              68               1,348
east          1 (clone)       0                6
============  ==============  ===============  =========================

A gate and its subtree put the gated registers 60 to 120 ps after the free
registers of the same tap at SS. The branches below each tap are therefore
balanced before the trunk is built, as in the Jones unit, against the mean of
the tap's own registers, and an early branch takes as many
``BUFx4_ASAP7_75t_L`` as its distance from the mean calls for, up to six a
pass, over up to six passes. Each region then reaches the trunk with its
gated and free registers within about 14 ps of one mean, which the trunk
aligns and from which the port window is measured.

After the tree a root buffer is placed at the mid-south pin, and a buffered
line of its own runs from it to each tap and to each partition's ``core_clk``
pin (``flow/visibility_predictor/clock_trunk.tcl``). A line follows the south
strip, then the west strip or one of the channels, and then the spine, with a
``BUFx12_ASAP7_75t_L`` every 45 um, so every trunk buffer stands in a row. The
Jones unit's pin is reached along the south strip and each engine's pin from
the spine. Each line is then delayed at its end, one ``BUFx4_ASAP7_75t_L`` at a
time, while its sinks are centered more than half a buffer delay before the
latest line's. A line's sinks are centered at the pin latency plus the middle
of the latencies of the registers behind a tap, gated ones through their
gates, or plus the middle of a partition's sink latencies from the latency
table (section 12.3). Regions, pins and lines
are found by query from the floorplan variables, so the scripts follow a
changed outline.

12.2 Clock budget
-----------------

Every flop and macro clock pin must be reached within 595 ps, with skew of at
most 100 ps across both levels, at SS and at FF. The budget below is at SS with
the late derate of 1.05 and is built from centers, so that every group of sinks
straddles one common latency.

=====================================  ==============  ============================
Part                                   Budget (ps)     Basis
=====================================  ==============  ============================
Pin and root buffer                    about 30        Port driver, one BUFx12
Trunk line to a partition pin          150 to 250      4 to 7 buffers, pads
Partition, pin to sink center          230 to 300      Latency table (section 12.3)
Trunk line to a region tap             170 to 370      Up to 8 buffers, pads
Local tree, tap to sink center         90 to 220       Tree builder, 6 to 1,351
                                                       sinks, a gate of 20 to
                                                       30 ps and its subtree, or
                                                       the free buffer and its
                                                       balance buffers
Common center                          at most 480     Largest line sets it
Half the widest group's spread         36              Jones unit, 72 ps late
Insertion, latest sink                 at most 560     35 ps below the limit
=====================================  ==============  ============================

The skew budget, late against late, is the widest group's spread (72 ps in
the Jones unit and 60 ps in an engine in run S1), plus the trunk's alignment
error after the driver trim (about 10 ps either way), plus 10 ps for the
difference between the estimated wires at which the trunk is aligned and the
extracted ones, which is 102 ps in the worst case and leaves no margin. A
center is the middle of the early and late arrivals, as the trunk measures
it for the taps and as the latency table gives it for the partitions. At FF every delay scales by about 0.6, and so does the skew. Early
against early, the derate of 0.95 scales every path alike and the budget is the
same. Hold across a boundary sees the early launch against the late capture,
which the port budgets of section 15 and the flat boundary check cover.

The release runs measured the figures below with ``scripts/flat_timing.py``
on the extracted parasitics of all three levels. In run S1 every line of the
trunk landed within 6 ps of its 450 ps target at SS in the tree step, and in
run S3 within 12 ps of its 451 ps target (439 to 455 ps).

=====================================  ============  ============  ============  ============  ==========
Figure                                 S1, SS        S1, FF        S3, SS        S3, FF        Limit
=====================================  ============  ============  ============  ============  ==========
Insertion, latest late arrival         492.4 ps      302.3 ps      496.9 ps      306.2 ps      595 ps
Skew, late against late                91.1 ps       59.4 ps       85.4 ps       63.1 ps       100 ps
Skew, early against early              84.7 ps       54.4 ps       81.8 ps       58.5 ps       100 ps
Jones unit's own late spread           72.3 ps       50.6 ps       50.0 ps       35.5 ps       n/a
=====================================  ============  ============  ============  ============  ==========

In S1 the Jones unit's own spread was most of the skew. With its branches
balanced (S3) its sinks spread 50.0 ps late at SS, and the skew is now the
distance from the Jones unit's earliest sinks (matrix-product multipliers) to
the engines' latest (term multipliers). The Jones unit's own spread is that of its flops in
the latency table of each run (section 12.3).

The top's gates add their own delay and a subtree to the gated registers of
a tap only, so they enter the budget through the balance below each tap.
After the balance, a tap's gated and free registers share one mean within
14 ps, the trunk aligns the tap's middle with the common center within about
11 ps, and the top's own registers then spread less than the partitions' do
(29 ps at SS in run T4, against 72 ps in the Jones unit). The skew across
both levels is therefore still the distance from the Jones unit's earliest
sinks to the engines' latest, and the gates take nothing from its budget.

The port window follows from the same spread. A port register is a free
register, at most 14 ps from its tap's mean after the balance, whose middle
lies within 11 ps of the common center, plus half its own group's spread
(3 ps in the west strip in run T4), so it lies within about 28 ps of the
mean arrival against the window of 44.4 ps.

After the tree the SDC is read again, so that port budgets follow the built
tree, and setup and then hold are repaired with 10 ps of setup margin at
both corners, and with 15 ps of hold margin in the partitions and 8 ps at
the top (section 15.4).

12.3 Partition latency
----------------------

The following table is generated from the routed partitions by
``scripts/flat_timing.py --latency-table`` (``make latency-table``). Each
partition is timed alone with its own extracted parasitics and SDC.

.. include:: latency_table.rst

13 Sizes and floorplan
======================

13.1 Macros
-----------

The macro sizes from the kit's LEF and their areas are listed below.

=======================  ================  ==========  =========  ================
Macro                    Size (um)         Area (um2)  Count      Total (um2)
=======================  ================  ==========  =========  ================
``fakeram_256x128``      16.72 x 84.0      1,404.48    3 (Jones)  4,213.44
``fakeram7_128x64``      16.72 x 21.6      361.15      2 (Jones)  722.30
``fakeregfile_128x64``   8.36 x 33.6       280.90      5 per      1,404.48 per
                                                       engine     engine
=======================  ================  ==========  =========  ================

The block holds 25 macros, 5 in the Jones unit and 20 in the engines.

13.2 Partition outlines
-----------------------

Each partition is sized for a starting utilization of 54%, where utilization
is the synthesized cell area plus the macro area over the core area. The
figures below come from ASAP7 synthesis with Booth multipliers in the project's
flow (run R2 for the partitions, T1 for the top), with ``COMPLEX_MULTIPLIERS`` =
3. Each core is surrounded by a 1.08 um margin, and its aspect ratio is chosen
so that the top comes out at 2:1 (section 13.3). ASAP7 rows are 0.27 um high
and sites 0.054 um wide.

===================  =======  ===========  ===============  ================
Region               Cells    Synthesized  Core (um)        Die (um)
                              area (um2)
===================  =======  ===========  ===============  ================
``baseline_engine``  23,768   4,397        110.32 x 74.25   112.51 x 76.43
``jones_unit``       32,343   8,910        98.23 x 170.10   100.42 x 172.35
Top (own cells)      15,937   n/a          strips, spine    369.90 x 184.95
===================  =======  ===========  ===============  ================

The synthesized area includes the macros. The block holds 4 x 23,768 + 32,343
+ 15,937 = 143,352 cells, 20% above the planned 119,000. The Jones unit is 62%
above its planned 20,000 cells, and the top's own count rose from 9,541 to
15,937 when its clock gates gave way to enable multiplexers (section 11). The
top's outline counts the partitions as macros.

The engine height h sets the die. The Jones unit spans both engine rows and
the spine, so it is 2h + 18.9 um tall, and its width follows from its area.
With engine and Jones die areas of about 8,500 and 17,000 um2, the die width
(margins, west strip, Jones unit, two channels, two engine columns, east end)
equals twice the die height (margins, south strip, two engine rows, spine) at
h = 76 um, which gives the outlines above.

13.3 Die and regions
--------------------

The outline is a 2:1 rectangle, wide east-west, with data flowing from west to
east: 369.90 x 184.95 um (68,413 um2), from the partitions of run R2 and the
floorplan of run T1. It is fixed at RTL freeze. From south to north the die
holds a 2.16 um margin, the south strip of 8.1 um (30 rows), the south engine
row, the spine of 18.9 um, the north engine row and a 2.16 um margin. From west
to east it holds a 2.16 um margin, the west strip of 12 um, the Jones unit, a
12 um channel, the west engine column, a 12 um channel, the east engine column,
the east end and the 2.16 um margin. The partitions start on multiples of
0.432 um, which is a multiple of both the site width and the M5 pitch, so that
their M5 pins lie on the top's tracks. The east end takes the width that the
2:1 outline leaves. The regions are listed below, with the origin at the die's
south-west corner.

================  ===========================  =======================================
Region            Lower left to upper          Contents
                  right (um)
================  ===========================  =======================================
South strip       (2.16, 2.16) to              Clock root at mid-south, clock branch
                  (367.74, 10.26)
West strip        (2.16, 10.26) to             Load unit, reset synchronizers
                  (14.26, 182.79)
``u_jones``       (14.26, 10.27), N            100.42 x 172.35
Channel           (114.68, 10.26) to           Ring node, north end
                  (126.58, 182.79)
Spine             (114.68, 86.69) to           Broadcast stations, credit tracker,
                  (367.74, 105.57)             drain and output FIFO
``u_engine0``     (126.58, 105.57), N          West column, north row
``u_engine1``     (126.58, 10.26), FS          West column, south row
``u_engine2``     (250.99, 105.57), N          East column, north row
``u_engine3``     (250.99, 10.26), FS          East column, south row
================  ===========================  =======================================

The south engines are mirrored about the x axis so that every engine's pin edge
faces the spine. The west strip, the south strip and the spine join through the
channels, so the top is one connected region with cell rows throughout.
Channels without logic are at most 12 um wide.

13.4 Macro placement
--------------------

Every macro keeps its M4 pins horizontal, so only the orientations N, FN, S and
FS are legal. In each engine the five macros stand in a row along the edge away
from the spine, station tables at the west end and accumulators at the east
end. They are placed FS or S so that their clock and control pins face the logic
band, and two neighbours share one pin channel of about 12 um. The row takes
41.8 um of macros and two channels within the 109.67 um core width, and leaves a logic
band of about 38 um that runs west to east from the broadcast pins through the
multipliers to the adders and the drain pins. In the Jones unit the three
``fakeram_256x128`` stand along the north edge, placed FS or S for the same
reason, and the two ``fakeram7_128x64`` along the south edge, placed N or FN.
This leaves a logic band of about 57 um at mid-height from the load port (west)
to the broadcast port (east).

13.5 Pins
---------

The pins are placed by edge as follows.

=========  ==============================================  =====================
Edge       Pins                                            Place
=========  ==============================================  =====================
West       ``load_valid``, ``load_data``, ``load_credit``  At the Jones unit's
           (130)                                           load port
East       ``vis_valid``, ``vis_ready``, ``vis_data``,     At the spine
           ``vis_last`` (99)
North      ``core_rst_n``, ``scan_en`` and the scan bits    Above the west strip
           of the Jones unit and the top's core chains
           (10)
North      ``ring_*`` and the scan bits of the engines      Above the channel east
           and the ring chain (118)                        of the Jones unit
South      ``core_clk``                                    Middle
=========  ==============================================  =====================

The north pins stand where rows lead away from them. There are no rows above
the partitions, so a wire from a pin above the Jones unit to the channel got
repair buffers that could not be placed (run T0). The 118 pins above the
channel take two M5 tracks (0.096 um) each, 11.3 um of its 12 um.


14 Power and routing
====================

Partitions route signals on M2 to M6. Their grid uses M1 and M2 rails, M5
straps (which also reach the macros' M4 supply pins) and M6 straps, and their
supply pins are on M6. The top routes signals up to M7. Its grid has M1 and M2
rails with M5 and M6 straps in the strips, channels and spine, M7 straps that
join the partitions' M6 pins, and a mesh on M8 and M9 that carries no signals.

The static IR-drop limit of 3% per rail is shared because the drops of the two
levels add. It is 1% inside each partition, measured from its M6 pins, and 2%
in the top. At the TT supply of 0.7 V this is 7 mV and 14 mV. The top's grid
aims at 1.5% (10.5 mV) to leave a margin.

14.1 Power and current
----------------------

The power behind the drop is built up as shown in the following table.

============  ==============  =====================================================
Power         Source          Item
============  ==============  =====================================================
12 mW         Specified       ``fakeram_256x128``, 3 macros at 4 mW
5 mW          Specified       ``fakeram7_128x64``, 2 macros at 2.5 mW
50 mW         Specified       ``fakeregfile_128x64``, 20 macros at 2.5 mW
136 mW        Kit Liberty     Macro clock energy, 1.345 pJ per edge per clock pin
                              (3.0 mW per pin, 6.1 mW per two-port macro)
about 60 mW   First estimate  Logic
about 263 mW                  Total
============  ==============  =====================================================

Both macro figures rest on the kit's placeholder macro views and are
estimates, and every power or IR figure reported names which of them it
includes. The grid is sized for the workload power of the sign-off of run T1,
which includes the Liberty clock energy. Its share by region and the current
that each rail carries are listed below.

==================  ==========  ===========  ============  ====================
Region              Power (mW)  Current per  Area (um2)    Density (W/mm2)
                                rail (mA)
==================  ==========  ===========  ============  ====================
Each engine         54.0        77.1         8,599         6.3
``u_jones``         37.9        54.1         17,307        2.2
Top's own cells     10.7        15.2         16,710        0.6
Block               264.7       378          68,413        3.9
==================  ==========  ===========  ============  ====================

The top's area is the die less the partitions, margins included.

14.2 Feed
---------

The supply is fed at points on the M9 straps that model the chip's bump array.
Each rail has bumps on a 50 um square lattice, and the two lattices are offset
by 25 um in x and y, so that the bumps form a checkerboard. The VDD lattice has
a bump at (170.54, 4.975) um. This puts every engine column's middle line
(x = 182.835 and 307.245 um) about 12.5 um from a VDD and from a VSS bump
column. Each bump has a round pad 25 um across, half the pitch, which lands on
every M9 strap of its net under it. Sign-off takes one point on each such strap
every 6 um along it, a square of the strap's width. The block has 28 bumps and
273 points per rail. The list in ``signoff/visibility_predictor.toml`` is
written by ``scripts/power_sources.py`` from the M9 straps of
``flow/scripts/pdn_top.tcl``, and must be written again when they change.

A bump carries 13.5 mA on average and about 22 mA over an engine (6.3 W/mm2 on
2,500 um2 at 0.7 V), and a point 1.4 mA on average.

14.3 Grid
---------

The top's straps are listed below. Pitches are those of one rail, and VSS comes
first in each pair.

=====  ===========  ============  ==========  ====================================
Layer  Width (um)   Spacing (um)  Pitch (um)  Where
=====  ===========  ============  ==========  ====================================
M1/M2  0.018        n/a           0.54        Rails of the top's rows
M5     0.12         0.072         5.4         Top's regions
M6     0.288        0.096         5.4         Top's regions
M7     0.544        0.544         10.8        Top's regions
M7     0.544        0.1           10.8        Partitions, one pair on the middle of
                                              the M6 pins
M8     2.0          1.0           6.0         Whole die
M9     2.0          1.0           6.0         Whole die
=====  ===========  ============  ==========  ====================================

M8 and M9 take the widest strap of the kit (2.0 um) at the spacing that such
straps need (1.0 um), which gives each rail 1.2 ohm per square on each layer
against 6.3 on the first grid (1.6 um straps at 25 um). The M7 straps take 15%
of the M7 tracks in the top's regions and 11% over the partitions. The core
straps end 0.5 um from each partition. With 1.0 um, the rail of the spine's
first row lost its vias to M5 (PDN-0195) and drew its current along 250 um of
M1 and M2, which was the 7.8% of run T1.

The via arrays are listed below, with the kit's resistances that sign-off uses
(0.401 ohm per square on M7 to M9, 0.38 on M6).

=====  ====================  ==========  =====  ====================
Cut    Between               Cut pitch   Cuts   Resistance (ohm)
=====  ====================  ==========  =====  ====================
V6     M7 and M6 pin         0.078       28     0.29
V7     M7 and M8             0.078       182    0.045
V8     M8 and M9             0.114       306    0.021
=====  ====================  ==========  =====  ====================

14.4 Drop
---------

The analysis, in sign-off as in the estimates below, gives each partition its
power as one instance and draws that current at the middle of each of its M6
supply pins. An engine's 77.1 mA thus leaves at 14 points on one line across
the engine, 5.5 mA each, where its own grid spreads it over the whole
partition. This is pessimistic for the top, which therefore has to carry the
current sideways from the bump columns to that line. On the first grid the M7
straps met the pins up to 1.2 um from the middle and M8 straps were 25 um
apart, so that the M6 pins and M7 straps carried the current there.

The drop at the worst engine (``u_engine2``, VDD) is made up as follows on the
new grid. The first three terms are the current times the resistance of the
path, and the last is the rest of the solved total.

=========================================  ==========  ============================
Term                                       Drop (mV)   Basis
=========================================  ==========  ============================
M6 pin, 0.322 um from the strap to the     2.3         5.5 mA, 1.32 ohm/um
middle
V6 array                                   1.6         5.5 mA, 0.29 ohm
M7, at most 3.0 um to an M8 strap          0.6         Path of the most current
V7 and V8 arrays                           below 0.1   As above
M8 and M9, 12.5 um sideways and 25 um      8.2         Rest of the total
along the bump column
Total                                      12.7        Routed-database estimate
=========================================  ==========  ============================

The results are compared below. The routed-database estimate runs OpenROAD's
``analyze_power_grid`` on the routed top of run T1, with the grid rebuilt by
pdngen, the instance powers of that run's sign-off and the feed points given as
sign-off gives them. The floorplan estimate runs it on the top's
``2_floorplan.odb`` from the flow, with 54 mW for each engine, 38 mW for the
Jones unit and 10.7 mW spread evenly over the top's cells (the tap cells). With
the first grid and sign-off's feed of T1, the first reproduces sign-off's 7.79%
exactly. Neither estimate is sign-off.

=====  ===================  ======================================  =================================  ==========================
Grid   Feed                 VDD                                     VSS                                Produced by
=====  ===================  ======================================  =================================  ==========================
First  Whole M9 straps      7.79%, ``delaybuf_1_core_clk`` (spine,  3.5%, ``u_engine1``                Sign-off, run T1
                            183.4, 87.8)
First  Bumps, 25 um pads    11.29%, ``delaybuf_1_core_clk``         8.45%, ``u_engine1``               Routed-database estimate
First  Bumps, 25 um pads    10.22%, ``u_engine1``                   8.42%, ``u_engine1``               Floorplan estimate
New    Bumps, 25 um pads    1.81%, ``u_engine2`` (top's cells       1.54%, ``u_engine1`` (top's cells  Routed-database estimate
                            1.16%)                                  0.77%)
New    Bumps, 25 um pads    1.81%, ``u_engine2`` (top's cells       1.54%, ``u_engine1`` (top's cells  Floorplan estimate
                            0.40%)                                  0.38%)
New    Bumps, 16 um pads    2.26%, ``u_engine2``                    1.97%, ``u_engine1``               Routed-database estimate
New    One point a bump     3.34%, ``u_engine2``                    n/a                                Routed-database estimate
New    Bumps, 25 um pads    1.81%, ``u_engine2`` (307.2, 142.6)     1.54%, ``u_engine1`` (182.8, 50)   Sign-off, run S1, 263.8 mW
New    Bumps, 25 um pads    1.81%, ``u_engine2`` (307.2, 142.6)     1.54%, ``u_engine1`` (182.8, 50)   Sign-off, run S3, 263.9 mW
=====  ===================  ======================================  =================================  ==========================

The new grid meets the 2% limit with 25 um pads, which sign-off confirmed in
runs S1 and S3 (maps of S3 in ``runs/pictures/visibility_predictor_ir_vdd.png`` and
``_vss.png``), and misses the 1.5% aim at the engines by 2.2 mV on VDD. The top's own cells stay below 1.2%. The drop
depends on the bumps: with 16 um pads it exceeds the limit, and a bump array
that leaves an engine's middle line more than about 12.5 um from both bump
columns of a rail raises it further. More M7 straps over the partitions (5.4 um
pitch) gained 0.9 mV in a trial and are left out to keep M7 free for signals.


15 Budgets and targets
======================

15.1 Partition ports
--------------------

A partition port sees the top's output or input register across the boundary
with only buffers between them. The partition budgets below are counted from
the mean clock arrival.

=====================  ===========  ===============================================
Constraint             Value        Reason
=====================  ===========  ===============================================
Input delay, max       355 ps       40% of 888.9 ps for the top's side
Output delay, max      355 ps       40% of 888.9 ps for the top's side
Input delay, min       -70 ps       The launching top register may be clocked
                                    44 ps early (5% port-register window) plus
                                    25 ps of OCV
Output delay, min      0 ps         The top repairs hold on partition outputs
=====================  ===========  ===============================================

The partition keeps 534 ps of each boundary path. With an input minimum of
-70 ps the partition repairs hold on its inputs, and the top repairs hold on
the partitions' outputs against their fast-corner views. Flat timing with
extracted parasitics across both levels confirms both.

15.2 Top ports
--------------

The top's port budgets are counted from the mean clock arrival at the port
registers and are listed below.

=========================  ==========  ===========  ============
Ports                      Mode        Max delay    Min delay
=========================  ==========  ===========  ============
``load_*`` (west)          func        360 ps       0 ps
``vis_*`` (east)           func        445 ps       0 ps
``ring_in_*`` (north)      func        2.5 ns       0 ps
``ring_out_*`` (north)     func        2.5 ns       0 ps
``scan_*`` (north)         shift       2.5 ns       0 ps
=========================  ==========  ===========  ============

Each budget applies to input and output delay alike. The resets are
asynchronous and are not timed at the pin.

15.3 Targets
------------

The targets of the block and the check that measures each are listed below.

=================================================  ==========================  ===================================
Target                                             Limit                       Measured by
=================================================  ==========================  ===================================
Setup at SS, hold at SS and FF                     0 ps slack, 27 ps and       ``signoff``
                                                   10 ps uncertainty, 5% OCV
Insertion delay, every flop and macro clock pin    595 ps                      ``scripts/flat_timing.py``
Skew across both levels                            100 ps                      ``scripts/flat_timing.py``
Hold and setup on every boundary bit, flat         0 ps slack                  ``scripts/flat_timing.py``
Hold buffer area                                   under 10% of cell area      ``scripts/cell_mix.py``
SLVT cells                                         at most 25% of cells        ``scripts/cell_mix.py``
Broadcast latency, equal in all engines            at most 5 cycles            Latency script on RTL
Drain latency without back-pressure                at most 5 cycles            Latency script on RTL
Throughput                                         at most 496 cycles per      Testbench figures, workload run
                                                   source, and at most
                                                   124 x term interval
Engine at COMPLEX_MULTIPLIERS 2, 3 and 4           124 x term interval         ``scripts/engine_rate.py``
                                                   cycles per source, beats
                                                   as the model gives
Saturation, grid edges, zero sources               sections 2 and 6            Testbench runs
Floorplan rules                                    sections 13 and 14          Floorplan check in CI
Scan rules                                         section 11                  ``scripts/scan_shift.py``
Control outputs known after reset                  no unknown bit              ``scripts/reset_xcheck.py``, RTL
                                                                               and routed netlists
Static IR drop                                     1% per partition, 2% top    ``signoff``
=================================================  ==========================  ===================================

The figures of the routed design are kept with the run records, each with the
run that made it. Flat timing of the release run S9 gave 497.4 ps of insertion
delay and 86.2 ps of skew at SS (307.1 ps and 63.4 ps at FF), and met hold and
setup on every boundary bit at SS and FF (S3: 85.4 and 63.1 ps of skew). Run T1, with one stock tree at the
top, had given 589.6 ps and 177.4 ps.

15.4 Run-to-run spread and the ECO's bars
------------------------------------------

Two clean runs of one commit must land on the same side of every limit. The
flow's routed figures before the ECO (on extracted wires, setup at SS and
hold at FF) moved between run S3 and its clean rebuild S4, on the same
sources, as listed below.

=====================  ==================  ==================  ==================
Level                  S3                  S4                  Spread
=====================  ==================  ==================  ==================
``baseline_engine``    +5.2 / +5.6 ps      +9.7 / +3.0 ps      4.5 / 2.6 ps
``jones_unit``         -1.0 / +1.5 ps      -3.5 / +1.2 ps      2.5 / 0.3 ps
Top                    +15.7 / +3.4 ps     +5.9 / -5.5 ps      9.8 / 8.9 ps
=====================  ==================  ==================  ==================

The top's spread includes that of the partition views under it. Two causes
were found and removed (run records S5 and D1):

- The scan insertion and stitching scripts removed unused tie cells in the
  order of their database handles, which sort by memory address. The order
  decided the ids of later objects, and two clean runs of the Jones unit on
  one machine differed from the floorplan on. The scripts now go by net
  name, and two clean runs matched at every stage result through the clock
  tree.
- Every ECO round routes the whole design again, since the detailed router
  has no mode that keeps the wires of unchanged nets. A round thus moves
  every figure by about the spread above, and the ECO kept its last round.
  It now keeps the best database by a stated order.

The bars below are the figures that the routed-database ECO must reach on
extracted wires before it stops; each lies above the spread of its level.
The repair of each round aims higher (the margins), and the repairs after
the tree and after global routing aim at 10 ps of setup and 15 ps of hold
on estimated wires in the partitions, above the 2.9 ps and 4.6 ps that
routing took from the Jones unit in S3, and at 10 ps and 8 ps at the top.

=====================  ===========  ==========  ==============  =============
Level                  Setup bar    Hold bar    Setup margin    Hold margin
=====================  ===========  ==========  ==============  =============
Partitions             5 ps         3 ps        10 ps           8 ps
Top                    10 ps        5 ps        10 ps           8 ps
=====================  ===========  ==========  ==============  =============

Run S6, a second clean run of the release commit on another machine, gave
S5's figures exactly at every step, the detailed route, the ECO and the top
included (``runs/s6_repeat.rst``), so the bars need no longer cover a
spread between clean runs. The top's hold bar keeps 5 ps for boundary
paths, whose hold read 5 ps worse in flat timing than against the
partitions' views (run T2). With the gates, most of the top's registers take
their data straight from the previous stage, and its shift and FIFO paths
read 10 to 14 ps of hold after the tree. The top therefore repairs hold
after the tree and after global routing with 8 ps of margin instead of
15 ps, which at 15 ps took a buffer on nearly every register (run T4).

Paths from a partition into the top's registers lost up to 11.5 ps of hold
from global to detailed routing in run S7, where the partition's clock pin
and the top's taps are wired apart. The registers that capture them carry
22 ps of hold uncertainty, 12 ps over the SDC's 10 ps, in the repairs after
the tree and after global routing. Detailed routing, the ECO and sign-off
judge the SDC's own uncertainty. The violations that a round's detailed
route leaves count as misses, so a round with violations is never kept over
a clean database.

In the release run S5, with these margins, the routed figures before the ECO
were +13.3 / +7.4 ps in the engine and +13.1 / +3.1 ps in the Jones unit,
which met the bars with no round, and +23.7 / -3.2 ps at the top, which
took two rounds to +23.7 / +10.1 ps. Run S6 repeated these figures.

In release run S9 the routed figures before the ECO were +13.7 / +8.8 ps in
the engine and +11.5 / +5.3 ps in the Jones unit, which met the bars with
no round, and +22.7 / +4.9 ps at the top, whose worst hold was a scan path
inside the channel region and no longer a boundary path. The top's round 1
left 348 spacing violations and was dropped, so the routed database was
kept below the 5 ps bar; sign-off read +3.7 ps of hold.
