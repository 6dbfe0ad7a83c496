Integration notes for vector_rename
===================================

``vector_rename`` is the vector register rename unit of the server core. It is
a flat ASAP7 block at 900 MHz on ``core_clk``, with 22 register-file macros in
an L-shaped outline whose north-east notch holds the scalar dispatch block.
Each core carries one instance, so the chip places 64. What the ports do is
specified in the Interface of vector_rename, and how the block works in the
Specification of vector_rename. These notes cover what the chip team needs to
place, time, feed and test one instance.

Every figure names the run that made it. Release 2.0 is commit 63c09bf, and
run r14 is its layout: the views delivered under views/ are r14's, and r14's
release run of the sign-off command ended SIGNOFF PASS under the release bars
with 31 checks passed. Run r15 built release 2.0 again from an empty folder
and gave the same four views byte for byte and the same flow and sign-off
figures wherever they were compared. The figures named r15 were
made on its database. r14 wrote the same abstract as release 1.0, which the
sign-off's ``rebuilt`` check compares with the committed one. The register-file macros have a typical
Liberty view only, and their delays carry a 10% derate in our constraints, so
every figure that rests on that view is marked as an estimate.

Hand-off views
--------------

``make views`` writes the views from the ECO database into
build/flow/views/, one OpenROAD session a corner, since a session with
several corners gives the fast model the slow clock-to-output. The abstract
and the three timing models are also committed under views/, and every whole
sign-off run builds them again and checks that they equal the committed ones
(the ``rebuilt`` check). The rest are build results and are not committed.

The views committed under views/ are release 2.0's, written by r14 from its
ECO database and signed off by its release run; release 1.1's stay under
views/ring_reach/.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - View
     - File
     - Committed
   * - Abstract, pins in our order
     - ``vector_rename.lef``
     - views/
   * - Timing models at SS, TT and FF
     - ``vector_rename_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - views/
   * - Layout
     - ``vector_rename.gds``
     - no
   * - Netlist and parasitics
     - ``vector_rename.v``, ``vector_rename.spef``
     - no
   * - Constraints of both modes as timed
     - ``vector_rename_func.sdc``, ``vector_rename_shift.sdc``
     - no
   * - Constraints by mode, as written
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - yes
   * - SRAM clock arrival table
     - ``runs/r14_sram_clock_arrival.csv``
     - yes

The committed constraints take ``at_mean_arrival`` from the sign-off command's
``sdc.tcl``. The views' SDC files have the reference registers written out
and need nothing else.

Placement
---------

.. list-table:: Outline (r14 abstract)
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Die
     - an L inside a 181.98 um square, 33,116.7 um2 (r14 sign-off), under the
       specification's ceiling of 33,117 um2
   * - Die polygon
     - (0, 0), (181.98, 0), (181.98, 110.16), (110.16, 110.16),
       (110.16, 181.98), (0, 181.98)
   * - Notch
     - 71.82 um square at the north-east corner, inner corner at
       (110.16, 110.16)
   * - Core
     - a 179.82 um box less a 71.82 um notch, 1.08 um inside the die edge
       all round, so each leg is 108 um wide
   * - Rows
     - none within 1.08 um of the die edge, none in the notch

The notch is left to the scalar dispatch block. The block has no cell, row,
supply strap or wire there, and the abstract's obstructions are cut to the L,
so the notch is free on every layer (r14 floorplan check).

Place the instance at R0 only. The notch must hold the dispatch block, with
``core_clk`` at its inner corner under the core clock spine, and each edge's
pins face one neighbour. The notch edges face the dispatch block, the south
edge the vector issue queues, and the west edge retire, branch resolution, the
register ring and scan. A quarter turn is ruled out, since it would turn the
M3 and M5 pins of the horizontal edges, the M4 and M6 pins of the vertical
edges and the vertical M9 supply straps across their layers' routing
directions. A mirror keeps the notch and the clock corner, but it shifts the
two pin layers of an edge against each other on the kit's track grid, so a
mirrored instance cannot be placed with all its pins on tracks. With the kit's
tracks at the top, MY leaves 608 of the 1,218 pins on the notch floor and the
south edge between M3 or M5 tracks, MX leaves 64 of the 129 pins on the notch
wall and the west edge between M4 or M6 tracks, and R180 both (r14 abstract).
The abstract has no SYMMETRY statement, so it declares no orientation but R0.
A mirrored core would need a mirrored build of the block, which is not
provided.

At R0 every signal pin lies on the kit's tracks when the instance's origin is
on a multiple of 0.144 um in x and 0.192 um in y (r14 abstract).

Keep a placement halo of at least 1.08 um around the whole outline, the notch
edges included. That is the margin the block keeps between its edge and its
own rows, and around its macros, and it keeps the top's cells off the pin
shapes, which reach 0.24 um into the block at pitches down to 0.127 um.

The top routes no signal over the block. The abstract obstructs M1 to M9
over the whole L and leaves the layer above M9 free, so that the chip can
reach the M9 supply pins from it. The layers are in use as follows.

.. list-table:: Layers over the block (r14 sign-off)
   :header-rows: 1
   :widths: 15 60 25

   * - Layers
     - Use in the block
     - Top routing over it
   * - M1 to M7
     - signals on M2 to M7, the clock tree on M4 to M7 and the signal pins
       on M3 to M6, with no net above M7 (sign-off routing check)
     - none
   * - M8, M9
     - supply mesh of 2.0 um straps at a 5.4 um pitch for each rail, M8
       horizontal and M9 vertical, whose M9 straps are the supply pins
     - none, but the top joins the M9 pins from above
   * - Pad
     - unused, not obstructed
     - the chip's supply feed to the M9 pins, no signal

Pins
----

The abstract lists the signal pins by edge, each edge in one direction, along
the notch floor from the inner corner eastward, up the notch wall from the
inner corner, along the south edge from west to east, and down the west edge
from north to south. The two supply pins follow. Pins alternate between two
layers along each edge, so every bus uses both. A pin shape is 0.24 um deep
and as wide as its layer's minimum width. Positions are pin centres along the
edge in um, from the block's origin at its south-west corner, and a bus row
gives the first and last bit in the listed order.

Every signal port has its own buffer inside the block (r14 sign-off found no
port that meets logic without one).

.. list-table:: Notch floor at y = 110.16, facing north, 557 pins at about 0.127 um (r14 abstract)
   :header-rows: 1
   :widths: 32 8 12 24 24

   * - Pins
     - Dir
     - Layer
     - First
     - Last
   * - ``core_clk``
     - in
     - M5
     - 110.412
     -
   * - ``dispatch_valid[0]``
     - in
     - M5
     - 110.700
     -
   * - ``dispatch_instr[0:137]``
     - in
     - M3, M5
     - 110.853
     - 128.172
   * - ``dispatch_valid[1]``
     - in
     - M3
     - 128.313
     -
   * - ``dispatch_instr[138:275]``
     - in
     - M3, M5
     - 128.412
     - 145.773
   * - ``dispatch_valid[2]``
     - in
     - M5
     - 145.884
     -
   * - ``dispatch_instr[276:413]``
     - in
     - M3, M5
     - 146.025
     - 163.356
   * - ``dispatch_valid[3]``
     - in
     - M3
     - 163.449
     -
   * - ``dispatch_instr[414:551]``
     - in
     - M3, M5
     - 163.596
     - 180.909

.. list-table:: Notch wall at x = 110.16, facing east, 23 pins at about 0.43 um (r14 abstract)
   :header-rows: 1
   :widths: 32 8 12 24 24

   * - Pins
     - Dir
     - Layer
     - First
     - Last
   * - ``core_rst_n``
     - in
     - M4
     - 110.412
     -
   * - ``dispatch_ready[0:3]``
     - out
     - M4, M6
     - 110.892
     - 112.144
   * - ``vl_result_rd[0:7]``
     - out
     - M4, M6
     - 112.620
     - 115.600
   * - ``vl_result_valid``
     - out
     - M4
     - 116.076
     -
   * - ``vl_result_vl[0:8]``
     - out
     - M4, M6
     - 116.496
     - 119.952

.. list-table:: South edge at y = 0, facing south, 661 pins at about 0.171 um (r14 abstract)
   :header-rows: 1
   :widths: 32 8 12 24 24

   * - Pins
     - Dir
     - Layer
     - First
     - Last
   * - ``uop_valid[0]``
     - out
     - M5
     - 9.228
     -
   * - ``uop_data[0:89]``
     - out
     - M3, M5
     - 9.405
     - 24.636
   * - ``uop_scalar_valid[0]``
     - out
     - M3
     - 24.813
     -
   * - ``uop_scalar_data[0:63]``
     - out
     - M3, M5
     - 24.972
     - 35.757
   * - ``uop_valid[1]``
     - out
     - M5
     - 35.916
     -
   * - ``uop_data[90:179]``
     - out
     - M3, M5
     - 36.081
     - 51.324
   * - ``uop_scalar_valid[1]``
     - out
     - M3
     - 51.489
     -
   * - ``uop_scalar_data[64:127]``
     - out
     - M3, M5
     - 51.660
     - 62.433
   * - ``uop_valid[2]``
     - out
     - M5
     - 62.604
     -
   * - ``uop_data[180:269]``
     - out
     - M3, M5
     - 62.757
     - 77.964
   * - ``uop_scalar_valid[2]``
     - out
     - M3
     - 78.165
     -
   * - ``uop_scalar_data[128:191]``
     - out
     - M3, M5
     - 78.300
     - 89.109
   * - ``uop_valid[3]``
     - out
     - M5
     - 89.244
     -
   * - ``uop_data[270:359]``
     - out
     - M3, M5
     - 89.433
     - 104.652
   * - ``uop_scalar_valid[3]``
     - out
     - M3
     - 104.841
     -
   * - ``uop_scalar_data[192:255]``
     - out
     - M3, M5
     - 104.988
     - 115.785
   * - ``writeback_tag[0:31]``
     - in
     - M3, M5
     - 115.932
     - 121.257
   * - ``writeback_valid[0:3]``
     - in
     - M3, M5
     - 121.404
     - 121.941
   * - ``uop_ready``
     - in
     - M5
     - 122.076
     -

.. list-table:: West edge at x = 0, facing west, 106 pins at about 0.46 um listed north to south (r14 abstract)
   :header-rows: 1
   :widths: 32 8 12 24 24

   * - Pins
     - Dir
     - Layer
     - First
     - Last
   * - ``ring_rst_n``
     - in
     - M6
     - 151.632
     -
   * - ``ring_out_valid``
     - out
     - M4
     - 151.164
     -
   * - ``ring_out_data[31:0]``
     - out
     - M6, M4
     - 150.736
     - 136.380
   * - ``ring_in_valid``
     - in
     - M6
     - 135.952
     -
   * - ``ring_in_data[31:0]``
     - in
     - M4, M6
     - 135.468
     - 121.168
   * - ``ring_clk``
     - in
     - M4
     - 120.684
     -
   * - ``scan_out[7:0]``
     - out
     - M6, M4
     - 120.208
     - 116.988
   * - ``scan_in[7:0]``
     - in
     - M6, M4
     - 116.560
     - 113.292
   * - ``scan_en``
     - in
     - M6
     - 112.848
     -
   * - ``retire_trim_vl[8:0]``
     - in
     - M4, M6
     - 112.380
     - 108.684
   * - ``retire_trim_valid``
     - in
     - M6
     - 108.240
     -
   * - ``retire_exception``
     - in
     - M4
     - 107.772
     -
   * - ``retire_count[2:0]``
     - in
     - M6, M4
     - 107.280
     - 106.384
   * - ``branch_valid``
     - in
     - M4
     - 105.900
     -
   * - ``branch_mispredict``
     - in
     - M6
     - 105.424
     -
   * - ``branch_id[4:0]``
     - in
     - M4, M6
     - 104.988
     - 103.116

.. list-table:: Supply pins, M9 (r14 abstract)
   :header-rows: 1
   :widths: 12 12 76

   * - Pin
     - Use
     - Shapes
   * - ``VSS``
     - ground
     - 33 vertical straps, 2.0 um wide at a 5.4 um pitch, the first at
       x = 2.08 to 4.08. Twenty run from y = 1.071 to 180.909, and the 13
       from x = 110.08 eastward stop at y = 109.16 under the notch.
   * - ``VDD``
     - power
     - 33 vertical straps, 2.0 um wide at a 5.4 um pitch, each 2.6 um east
       of a VSS strap, the first at x = 4.68 to 6.68. Nineteen run the full
       height, and the 14 from x = 107.28 eastward stop at y = 109.16.

Clocking
--------

``core_clk`` enters on M5 at the notch floor, 0.25 um east of the inner
corner, under the core clock spine, and ``core_rst_n`` on M4 on the notch wall
beside it. The top reaches both from the notch, so the dispatch block must
leave that corner open. Inside, buffered trunks run from the pin along both
legs on M6 and M7, and local trees hang from them. The 44 macro clock pins
were attached after the register tree and balanced to the mean register
arrival (Specification of vector_rename, Clocks and test). ``ring_clk``
enters on M4 on the west edge.

The block was timed with every input, the clock pins included, driven by a
``BUFx2_ASAP7_75t_R``, so drive ``core_clk`` with a cell no weaker. Its pin
capacitance is 2.5 fF in the SS model (r14 views).

.. list-table:: Clock figures of core_clk (r14 clock report, r14 sign-off)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - Insertion delay, latest arrival (limit 350 ps)
     - 339.5 ps
     - 201.8 ps
   * - Skew, spread of latest arrivals over flops and SRAM clock pins
       (limit 80 ps)
     - 58.0 ps
     - 37.6 ps
   * - 8,974 registers, earliest to latest, mean
     - 281.5 to 324.8, 294.9 ps
     - 164.2 to 199.4, 180.0 ps
   * - 44 SRAM clock pins, earliest to latest, mean (estimate)
     - 289.0 to 339.5, 311.6 ps
     - 167.1 to 201.8, 186.7 ps
   * - Mean arrival at the 8,974 registers, midway between early and late,
       which the port budgets count from (TT 205.8 ps)
     - 273.3 ps
     - 167.9 ps
   * - Largest distance of one of the 1,298 port registers from that mean
       (limit 55.6 ps)
     - 13.3 ps
     - 10.4 ps

The first four rows are from our clock report (scripts/clock_report.tcl) on
the ECO database of r14, and the last two from r14's sign-off, both with the
derates of the functional constraints. Both count arrivals from the edge at
the input of the ``BUFx2_ASAP7_75t_R`` that the constraints put before every
input, the clock pins included, so they hold a few ps that the models, which
count from the pin, leave out. The 1,298 port registers alone average 270.4 ps
at SS and 169.1 ps at FF. Sign-off's own skew measure is the largest spread of
its midway arrivals over every clock, mode and corner, which reads 74.4 ps, on
``ring_clk`` in ``shift`` at SS. For information, our clock report gives the
latest late arrival less the earliest early arrival of ``core_clk`` as 97.4 ps
at SS. The clock slew is at most 53.9 ps at TT (limit 60 ps). The mean arrival
at the 110 ``ring_clk`` registers, which the ring budgets count from, is
91.9 ps at SS, 67.1 ps at TT and 54.0 ps at FF (r14 sign-off).

Timing models
~~~~~~~~~~~~~

Each model was written by ``write_timing_model`` in a session of its own
corner, from the functional constraints without the input driving cells and
with a source latency of 0. The clock insertion is folded into every arc. An
input's setup and hold and an output's clock-to-output delay count from the
edge at the ``core_clk`` or ``ring_clk`` pin. The clock pins also carry
``min_clock_tree_path`` and ``max_clock_tree_path``, the span of the tree
inside the model.

.. list-table:: What the models hold, from the edge at the clock pin (r14 views)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` tree path, min and max (rising)
     - 241.7, 306.4 ps
     - 179.5, 227.8 ps
     - 143.5, 184.5 ps
   * - ``ring_clk`` tree path, min and max (rising)
     - 57.4, 134.7 ps
     - 44.2, 110.7 ps
     - 37.2, 97.3 ps
   * - Largest hold on a ``core_clk`` input (``dispatch_instr[548]``)
     - 218.9 ps
     - 161.3 ps
     - 132.9 ps
   * - Largest setup on a ``core_clk`` input (``branch_id[3]``)
     - 116.7 ps
     - 87.9 ps
     - 68.8 ps
   * - ``core_clk`` to output at 5 fF
     - 369.7 to 634.0 ps
     - 275.0 to 437.3 ps
     - 217.6 to 327.4 ps
   * - ``ring_clk`` to output at 10 fF
     - 183.0 to 250.0 ps
     - 133.2 to 176.3 ps
     - 103.9 to 134.3 ps

``python3 scripts/view_figures.py`` prints these figures from the models
under views/, or from the models in a folder given as its argument.

The installed OpenSTA adds neither tree path to the arcs. A one-instance test
netlist timed with propagated clocks showed no latency at the block's
``core_clk`` and the arcs as written, so the top must not add the block's
insertion again, for example with ``set_clock_latency`` on the pin. A tree
builder that reads the tree paths treats the pin as a sink with that delay
inside. We have not tried one on these views.

The models leave out the 5% derates and the uncertainty of our constraints.
Their arcs equal the block's paths without derates. ``uop_ready`` holds 116.4
ps in the FF model, which is its un-derated path, while the same path with the
derates needs 128.2 ps, and 138.2 ps with the 10 ps hold uncertainty. The
top's derate reaches a clock-to-output arc, as it does any cell delay, but not
a setup or hold arc, so the models read hold at the inputs about 12 ps better
at FF than timing with the derates does, and setup about 19 ps better at SS,
where ``uop_ready``'s setup is -112.1 ps in the model and -93.0 ps with the
derates (r15, timed as the models were written, from the edge at the pin
without a driving cell; without the derates the same timing gives the
models' 116.4 and -112.1 ps).

Balancing
~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
so the top should clock its registers that exchange data with the block at
the edge at ``core_clk`` plus that arrival, which is 273.3 ps at SS, 205.8 ps
at TT and 167.9 ps at FF (r14 sign-off). The offset shrinks by about 100 ps
from SS to FF, as a tree of the kit's buffers does, so a top tree of the same
kind of buffers keeps it at every corner. Our tree is built of the kit's LVT
buffers, ``BUFx12f`` trunks, ``BUFx4f`` to ``BUFx12f`` in the trees,
``BUFx16f`` at the macros and ``BUFx2`` as delay cells (flow/backend.mk).
Check the balance at each corner with that corner's model, or better in flat
timing with the netlist and parasitics.

Hold at the ports
~~~~~~~~~~~~~~~~~

The budgets let an input change at the mean register arrival (minimum input
delay 0), and let the top capture an output at the same point (minimum output
delay 0). Beyond that, the block keeps 8.4 ps at its worst input
(``dispatch_instr``) and 39.7 ps at its worst output (``vl_result_vl``) at FF
(r14 sign-off, every port in Port budgets below). Inside the block the worst
hold path has 5.4 ps at FF and ends on a register's scan input, and the worst
that ends on a macro has 6.2 ps, on a queue macro's write data pin (r14
sign-off, the latter an estimate). Flat timing of a hierarchy in this kit has
read hold inside a block 4 to 6 ps worse than the block alone. The top must
therefore keep 6 ps beyond the input budget, so that no input changes earlier
than 6 ps after the mean register arrival at FF, and close hold on the block's ports and inside it in flat
timing at FF with the block's netlist and parasitics, not on the models.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, at each
corner (sign-off's ``at_mean_arrival``). They assume every input driven by a
``BUFx2_ASAP7_75t_R``, in every mode. Setup uncertainty is 35 ps and hold
uncertainty 10 ps, with 5% derates, early and late, on cells and nets and 10%
on the macros.

.. list-table:: Budgets by interface and mode (ps, fF)
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Clock
     - ``func`` (core_clk 1,111 ps)
     - ``shift`` (both clocks 10 ns)
   * - ``dispatch_valid``, ``dispatch_instr``
     - core
     - input 445 max, 0 min
     - input 4,000 max, 0 min
   * - ``dispatch_ready``, ``vl_result_*``
     - core
     - output 500 max, 0 min, 5 fF
     - output 4,000 max, 0 min, 10 fF
   * - ``uop_valid``, ``uop_data``, ``uop_scalar_*``
     - core
     - output 500 max, 0 min, 5 fF
     - output 4,000 max, 0 min, 10 fF
   * - ``uop_ready``, ``writeback_*``
     - core
     - input 555 max, 0 min
     - input 4,000 max, 0 min
   * - ``retire_*``, ``branch_*``
     - core
     - input 500 max, 0 min
     - input 4,000 max, 0 min
   * - ``scan_in``, ``scan_out``
     - core
     - 500 each way, 0 min, 5 fF
     - 4,000 each way, 0 min, 10 fF
   * - ``scan_en``
     - core
     - held at 0 (input 500 max, 0 min)
     - held at 1
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - 4,000 each way, 0 min, 10 fF
     - 4,000 each way, 0 min, 10 fF
   * - ``core_rst_n``, ``ring_rst_n``
     - own
     - input 500 max, at most 1,000 to the synchroniser, no hold check
     - as in ``func``

In ``func`` the two clocks are asynchronous, and the crossings between them
are bounded by ``set_max_delay`` of 1,000 ps with no hold check. In ``shift``
both clocks come from one tester clock and are timed together in phase.

.. list-table:: Worst port slack against the budgets in func (r14 sign-off)
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Setup at SS
     - Hold at FF
   * - ``dispatch_valid``, ``dispatch_instr``
     - 334.3 ps
     - 8.4 ps
   * - ``dispatch_ready``
     - 188.2 ps
     - 56.2 ps
   * - ``vl_result_*``
     - 363.9 ps
     - 39.7 ps
   * - ``uop_valid``, ``uop_data``
     - 337.2 ps
     - 43.8 ps
   * - ``uop_scalar_*``
     - 394.8 ps
     - 41.5 ps
   * - ``uop_ready``
     - at least 261.4 ps
     - 23.0 ps
   * - ``writeback_*``
     - at least 256.3 ps
     - 10.5 ps
   * - ``retire_*``
     - at least 315.6 ps
     - 11.3 ps
   * - ``branch_*``
     - 141.1 ps
     - 20.6 ps
   * - ``scan_in``
     - 139.7 ps
     - 11.2 ps
   * - ``scan_out``
     - 313.9 ps
     - 60.6 ps
   * - ``ring_in_*``
     - 5,831.5 ps
     - 11.3 ps
   * - ``ring_out_*``
     - 5,770.4 ps
     - 46.1 ps

Sign-off lists only the worst path at each endpoint. The setup paths of
``uop_ready``, ``writeback_valid[3]`` and ``retire_count[0]`` end on
registers whose worst path starts at the core reset synchroniser, so for those
groups the table gives that path's slack as a bound. The worst listed setup
path of ``writeback_*`` has 288.1 ps and that of ``retire_*`` 327.1 ps. No
path from ``dispatch_valid[2]`` or ``dispatch_valid[3]`` is listed at all.

Input capacitance in the SS model is at most 8.8 fF on a functional input
(``dispatch_valid[3]``) and 11.6 fF on ``scan_in`` (r14 views).

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Each
rail's pins are the 33 M9 straps listed under Pins, fed from a mesh of M8 and
M9 straps (2.0 um wide at a 5.4 um pitch for each rail) through M7, M6 and M5
straps down to the M1 and M2 rails (flow/pdn.tcl). The macros are reached by
M5 straps over their M4 supply bars.

Sign-off treats each rail's 33 pin shapes as ideal sources along their whole
length and reads a static drop of 1.40% on VDD (8.84 mV) and 1.44% on VSS
(9.09 mV) at SS, both at the checkpoint macros on the west edge (r14
sign-off, estimate).

The draw depends on how the macros' power is counted. The kit's Liberty for
both macros gives each clock pin 1.345 pJ an edge, 4.8 mW a macro at 900 MHz
when its clocks never stop, and sign-off adds the specification's 1.2 mW for
each 32x46 and 2.0 mW for each 64x64 macro on top. Sign-off's 136.1 mW is
therefore an upper bound, and with each macro at the specification's figure
alone the block draws 59.4 mW. The current is the power divided by the
supply of the corner at which it was computed, 0.63 V at SS.

.. list-table:: Draw on the workload at SS (r14 sign-off, estimate)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro power taken
     - Standard cells
     - Macros
     - Block
     - Current
   * - Liberty and the specification's figure (sign-off)
     - 29.8 mW
     - 106.2 mW
     - 136.1 mW
     - 216 mA
   * - The specification's figure alone
     - 29.8 mW
     - 29.6 mW
     - 59.4 mW
     - 94 mA

The specification's limit is 2% per rail, and in a hierarchy the drops of the
levels add. For the block to stay within it, the chip must join every one of
the 33 M9 pin shapes of each rail, and its own drop from the supply to those
shapes, at any point along them, must stay within 0.60% (3.8 mV) on VDD and
0.56% (3.5 mV) on VSS at SS (r14 sign-off, estimate). These allowances rest on
sign-off's count of the macros' power, the upper bound above.

Feeding the straps only under bumps does not reach that. Our own analysis
(flow/ir.tcl) feeds each rail from 16 um bumps at a 50 um pitch, on sites of
25 by 50 um, with the VDD columns from 25 um and the VSS columns from 50 um
off the west edge. Each bump feeds the M9 straps of its rail that run under
it. The power is the workload's from the sign-off power table, with the
macros' stated power on top, 136.1 mW in all. VDD then drops 5.07% (31.93 mV)
at ``u_checkpoint.g_macro[2]`` and VSS 8.24% (51.94 mV) at
``u_checkpoint.g_macro[1]``, at (4.12, 43.25) and (4.12, 25.68) um on the
west edge (r14, estimate). The M9 straps run north to south, so the current
reaches the west edge from the first bump column across the M8 straps, and
the six checkpoint macros there draw 37 mW in this count. That is why VSS,
whose first bump column is 50 um from that edge, reads more than VDD. A
checkerboard of twice the bumps, on 25 by 25 um sites, still reads 4.86%
(30.60 mV) on VDD and 5.90% (37.17 mV) on VSS at the same two macros (r15,
estimate).

With each macro at the specification's figure alone (59.4 mW, ``make
own-ir-spec-macros``), the same bumps still give 4.28% (26.96 mV) on VDD and
5.04% (31.73 mV) on VSS (r14, estimate).

.. list-table:: Drop fed from bumps alone (estimate)
   :header-rows: 1
   :widths: 28 16 28 28

   * - Bumps
     - Power
     - VDD
     - VSS
   * - Columns, 25 by 50 um sites (r14)
     - 136.1 mW
     - 5.07%, checkpoint macro 2
     - 8.24%, checkpoint macro 1
   * - Columns, 25 by 50 um sites (r14)
     - 59.4 mW
     - 4.28%, queue channel at (132.1, 33.2) um
     - 5.04%, checkpoint macro 1
   * - Checkerboard, 25 by 25 um sites (r15)
     - 136.1 mW
     - 4.86%, checkpoint macro 2
     - 5.90%, checkpoint macro 1
   * - Checkerboard, 25 by 25 um sites (r15)
     - 59.4 mW
     - 3.42%, queue channel at (132.1, 33.2) um
     - 3.93%, queue channel at (132.1, 33.5) um

The profile below is read from the column bumps with the specification's
power (r15, estimate). On VSS the feed limits the drop. The first VSS bump
column stands 50 um from the west edge, and the drop climbs along the M8
straps from about 3 mV under it to a median of about 20 mV in the cells
within 15 um of the edge, up to 29 mV at the macro clock buffers beside the
checkpoint macros, and 29.3 to 31.7 mV at the six checkpoint macros. On VDD
the worst point is the west end of a cell row at y = 33.2 um in the channel
between queue macros, beside a macro clock buffer. That row's M1 and M2 rails
first reach M5 about 5 um east of the end: the grid and the macros' places
are release 1.0's, on whose layout the M5 strap that would lie nearer was
found inside the macro's halo. Cells under that M5 strap read 13
to 15 mV, and the row end adds up to 13 mV more. With twice the bumps the
row end still reads 21.6 mV against 8 to 9 mV under the strap, so that point
is bound by the rails rather than by the feed. For the block to stay within 2%, the chip must therefore feed
every M9 pin along its length, with a redistribution layer over the block.

Reset
-----

Both resets are active low and asynchronous at the pin. Each reaches its
logic through a two-flop reset synchroniser in its own domain, and the
registers use synchronous reset. No order is required between them, and
either may be asserted alone at any time. Our four-state reset simulation
released both from power-up with the core first, reset each alone in
mid-traffic and asserted both again in mid-run with the ring released first,
with no unknown control output (r14). A reset pin must stay low for at least
two cycles of its own clock.

.. list-table:: Core reset at the ports (Interface of vector_rename, Resets)
   :header-rows: 1
   :widths: 45 55

   * - When
     - What the ports do
   * - First two cycles after ``core_rst_n`` falls
     - instructions accepted are lost in the reset
   * - From the second cycle after it falls
     - ``dispatch_ready`` low
   * - From the third cycle after it falls
     - ``uop_valid`` and ``vl_result_valid`` low
   * - While low and for one cycle after it rises
     - no core port accepts a transfer, and writeback, retire and branch
       inputs are ignored
   * - After it rises
     - every core register but the copy of ``dispatch_hold`` is cleared, the
       queue, pipeline and rename log are empty and the map is as after reset
   * - Until the ring's ``MODE`` word has arrived again
     - ``dispatch_ready`` low, at most 7 ring cycles and 11 core cycles after
       ``core_rst_n`` rises while ``ring_clk`` runs and the ring is out of reset

A core reset forgets every instruction, micro-op and checkpoint, so the
dispatch block and the vector side must start from their own reset state with
it. Dispatch opens again only once the ring has resent its ``MODE`` word, so
``ring_clk`` must run for it. The ring keeps its ``MODE`` register and refuses accesses to core
registers while the core is in reset. The Interface of vector_rename (Resets)
bounds that refusal in ring and core cycles from the pin's edges.

A ring reset drops the packets that arrive from the ring cycle after
``ring_rst_n`` falls until the ring cycle after the one in which it rises, and
the ring registers return to zero. The counts then read zero for up to ten
ring cycles after the rise. The core keeps running on its copy of the mode
bits until the ring resends its ``MODE`` word, which reaches the core at most
seven ring cycles and three core cycles after the rise (Interface of
vector_rename, Resets).

Test
----

Scan is full and uses the ports ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]`` on the west edge. ``scan_en`` is also the test enable of
every clock gate and must be held low in function. The register-file macros
are not on the chains.

The flops are laid along a curve over the placement, and the chains take them
in turn along it, each running from its end nearer the west edge. Chain 7
starts with every ``ring_clk`` flop and takes its core flops after a lockup
latch. No chain ends on a synchroniser's first stage. Every scan flop is an
``SDFHx1``, which has only an inverting output, so a chain of even length
shifts data through unchanged and one of odd length inverts it. No scan flop
has an asynchronous reset.

.. list-table:: Chains (r14)
   :header-rows: 1
   :widths: 12 16 20 52

   * - Chain
     - Length
     - ``scan_out`` against ``scan_in``
     - Contents
   * - 0 to 2
     - 1,136
     - same
     - core flops
   * - 3 to 6
     - 1,135
     - inverted
     - core flops
   * - 7
     - 1,135
     - inverted
     - 109 ``ring_clk`` flops, the lockup latch, then 1,026 core flops

That is 9,083 scan flops, 8,974 on ``core_clk`` and 109 on ``ring_clk``. Our
scan shift simulation shifted 256 or 257 bits through every chain of the r14
netlist with no mismatch, without cell delays.

The lockup latch ``scan_lockup_latch`` is a ``DLLx1_ASAP7_75t_L`` on the
``ring_clk`` tree. It holds the last ring flop's bit while ``ring_clk`` is
high, so the first core flop of chain 7 cannot take it early, whatever the
skew between the two trees.

In ``shift`` both clocks run at 100 MHz in phase, ``scan_en`` is held high,
every port has 4 ns each way and the outputs carry 10 fF (Port budgets). The
worst setup slack in shift, 140.6 ps at SS, is on the core reset's path into
its synchroniser, and the worst hold slack, 5.4 ps at FF, is the scan input
path between two registers that is also the worst in the functional mode (r14
sign-off). The timing models cover the functional
mode only, so time shift with the netlist, the parasitics and
``constraints/shift.sdc``. No capture mode is constrained
or signed off. ``scan_en`` is held constant in both modes, and only the flow
bounds its own paths, at 4 ns.

Register ring
-------------

The block is one node of the daisy-chained register ring, on its own clock.
The packet format and the registers are given in the Interface of
vector_rename, Register ring.

.. list-table:: Ring ports (west edge)
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Timing
   * - ``ring_clk``
     - in
     - 10 ns, asynchronous to ``core_clk`` in ``func``
   * - ``ring_rst_n``
     - in
     - asynchronous, at least two ring cycles low
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - 4 ns input budget on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - 4 ns output budget on ``ring_clk``, 10 fF

Both the input and the output of the node are registered, so a packet passes
through it in two ring cycles. The hop count has 8 bits, low in bits 31:28
and high in bits 24:21, so hops 255 reaches the 256th node after the point
where the request enters the ring. The address has five bits (20:16).

Every node on one ring must use this packet format. A node of the earlier
format, with a 4-bit count, reads bits 24:21 as address bits, so it refuses a
request that reaches it with bits 31:28 zero and bits 24:21 not, instead of
passing it on. The ring master must never send an address above 31. The
earlier format refused such a request, but this node reads bits 24:21 as the
high count bits and passes it on, 16 nodes further for each step of those
bits, where it can write another core's ``MODE``.

The ``MODE`` crossing into the core domain assumes that ``ring_clk`` is at
least four times slower than ``core_clk``, which holds in ``func``. Crossings
between the two domains are bounded by 1,000 ps.

SRAM arrival table
------------------

``runs/r14_sram_clock_arrival.csv`` gives the clock arrival at each of the 44
macro clock pins (``wclk`` and ``rclk`` of the 22 macros) against the mean
arrival of the registers that launch to the pin and capture from it, at SS
and FF. It was made by scripts/clock_report.tcl on the r14 ECO database with
its parasitics and the functional constraints, derates included. Arrivals
count from the clock edge as in the clock figures above. Every figure in it is
an estimate, since the macros' typical view serves both corners.

.. list-table:: Columns
   :header-rows: 1
   :widths: 38 62

   * - Column
     - Contents
   * - ``instance``, ``clock_pin``
     - the macro and its clock pin
   * - ``launch_registers``
     - registers that drive the pin's inputs (write data, address and
       enable for ``wclk``, read address and enable for ``rclk``)
   * - ``capture_registers``
     - registers that take the read data (``rclk`` only)
   * - ``arrival_SS_ps``, ``arrival_FF_ps``
     - latest arrival at the clock pin
   * - ``launch_mean_*``, ``capture_mean_*``
     - mean arrival at those registers
   * - ``launch_difference_*``, ``capture_difference_*``
     - pin arrival less that mean

Every macro clock pin lies within 46.0 ps of its registers' mean at SS and
20.3 ps at FF (r14, estimate). A positive launch difference means that the
macro takes its inputs after they were launched, which eases setup and costs
hold. A positive capture difference means that the macro's clock comes after
that of the registers capturing its read data, which costs setup on the read
path and eases its hold. For example, in r14's sign-off the worst setup path
(10.6 ps at SS) reads queue macro ``u_queue.g_bank[0].g_slice[0]``, whose
``rclk`` comes 33.7 ps after its capture registers at SS. The worst hold path
that ends on a macro (6.2 ps at FF) writes the data of queue macro
``u_queue.g_bank[1].g_slice[0]``, whose ``wclk`` comes 19.7 ps after its
launch registers at FF (r14, estimates).

Every macro path lies inside the block, so the table is for checking rather
than for closing the chip. Add the top's arrival at ``core_clk`` to place the
rows on the chip's clock. When the chip times the block flat, or receives
macro views for each corner, the table is made again and compared row by row.
A row that has moved shows a tree changed by the top's clock driver or by an
ECO, and the change is what that macro's paths gain or lose.

What stays open
---------------

- The block meets its 2% drop only with every M9 pin fed along its length
  (Power). Fed from bumps alone it drops more than 2% on both rails.
- No mirrored build of the block exists, and the abstract allows R0 only.
- The timing models leave out the derates and the uncertainty (Timing
  models), and they cover the functional mode only.
- No capture mode is constrained or signed off, and the project has no test
  patterns or fault coverage for the block.
- Sign-off's DRC ran on part of the die's windows, and rules that stock
  blocks also break are not judged. The kit has no LVS deck, so the layout
  was traced from metal and vias to the cells' pins, with the macros as their
  LEF pins.
- The block is 92,199 cells after synthesis in runs r13 and r15, against the plan's estimate of
  50,000 (Specification of vector_rename, Size by unit).
- Four mutants survive, within the bars. The design review (rows R28 and
  R29) and the run records give each one's examination.
