r15: release run of release 2.0 from an empty folder
=====================================================

Run r15 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the repository, checked out at commit 63c09bf (release 2.0), with an empty
build folder and the default eight sign-off threads. It started at the
beginning of a session, at 16:20, and ran every stage from synthesis to the
views, then the sign-off command beside our own scripts, and last the drop
fed from bumps. It ended at 20:27 with SIGNOFF PASS and every own script
passing. Run r14 had built release 2.0's stages from global placement on,
over synthesis, scan, floorplan and grid left by r13; r15 asks whether a
build from nothing gives the same block, and it does.

The same block
--------------

Every figure that the flow's reports give came out as in r14: 92,199 cells
after synthesis; 3,634 hold buffers and setup +0.1 ps at SS after the tree;
884,847 um of global route with hold +5.3 ps at SS and +3.3 ps at FF and
setup -2.2 ps at SS after its repair; 0 detailed route violations; the ECO's
777 cells on 1,533 nets with 0 violations after its route, 338 cells swapped
from RVT to LVT, and setup +10.6 ps at SS and hold +5.4 ps at FF after the
swap. The abstract and the three timing models that r15 wrote equal the
committed ones (r14's) byte for byte, which ``rebuilt`` also checks, and our
clock report's SRAM arrival table equals runs/r14_sram_clock_arrival.csv.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         ...
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 65 s
   PASS  crossings    7 of 7 items passed, 109 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  bench        16 of 16 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  grid         7 of 7 items passed, 743 s
   PASS  coverage     3 of 3 items passed, 937 s
   PASS  power        4 of 4 items passed, 1029 s
   PASS  parasitics   3 of 3 items passed, 1063 s
   PASS  macros       11 of 11 items passed, 1063 s
   PASS  electrical   13 of 13 items passed, 1063 s
   PASS  slack        36 of 36 items passed, 1064 s
   PASS  corners      11 of 11 items passed, 1064 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  rtl          7 of 7 items passed, 1439 s
   PASS  ir           2 of 2 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 1541 s
   PASS  clocks       16 of 16 items passed, 1682 s
   PASS  exceptions   3 of 3 items passed, 1682 s
   PASS  constrained  19 of 19 items passed, 1682 s
   PASS  sdc          23 of 23 items passed, 1683 s
   PASS  routing      6 of 6 items passed, 1735 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 746 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vector_rename: 30 passed; not applicable: lock, frozen, antenna, levels

The ``lock`` line's reason, left out above, names the folder in which the
command looks for the locked limits; the clone lay elsewhere, so ``lock``
compared nothing and was not applicable, and 30 checks passed, against 31 in
r14's release run. ``signoff run signoff/vector_rename.toml --only lock`` in
a checkout of 63c09bf where the limits are found passed (2 of 2 items). The
record check compared all 16 figures with runs/signoff.csv (r14's) and passed;
report.json gives setup +10.6 ps at SS, hold +5.4 ps at FF, 101,178 placed
cells of 12,046.8 um2, 715,748 um of wire, 136.1 mW and 1.44% of static
drop, as r14.

The own scripts passed: the four reset phases with 0 unknown control
outputs, 8 scan chains of 1,135 and 1,136 flops shifted with 0 mismatches,
the floorplan and scan check, the clock report (insertion 339.5 ps at SS and
201.8 ps at FF, skew 58.0 and 37.6 ps), the cell mix (4,496 hold buffers,
2.72% of the area) and the utilization. The drop fed from bump columns read
5.07% on VDD and 8.24% on VSS.

Figures for the integration notes
---------------------------------

These ran after the sign-off on r15's ECO database, in the same clone, and
give the integration notes' r15 figures (estimates, since the macros' power
and timing views are typical only):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Command
     - VDD
     - VSS
   * - ``make own-ir-spec-macros`` (59.4 mW)
     - 4.28%, 26.96 mV
     - 5.04%, 31.73 mV
   * - ``make own-ir-bumps OWN_IR_BUMPS=checkerboard OWN_IR_SITE_Y_UM=25
       OWN_BUILD_DIR=build/own_checker`` (136.1 mW)
     - 4.86%, 30.60 mV
     - 5.90%, 37.17 mV
   * - ``make own-ir-spec-macros OWN_IR_BUMPS=checkerboard
       OWN_IR_SITE_Y_UM=25 OWN_BUILD_DIR=build/own_checker`` (59.4 mW)
     - 3.42%, 21.57 mV
     - 3.93%, 24.76 mV

The drop profile of the integration notes (Power) was read from the voltage
files of the first and third rows (``ir_spec_macros_VDD.csv`` and
``_VSS.csv``): medians of the cells in 5 um bands from the west edge, the
worst node of each macro, and the nodes of the cell row at y = 33.21 um from
its west end at x = 131.44 um eastwards, by a short Python reading that is
not committed.

The comparison of ``uop_ready``'s model arcs with timing under the derates
(integration notes, Timing models) was an OpenROAD session a corner, set up
as flow/views.tcl sets up the models' sessions (the ECO database and its
SPEF, the views' SDC without driving cells, source latency 0), with
``set_input_delay 0 -clock core_clk`` on ``uop_ready`` and the worst min
and max path from it read by ``find_timing_paths``. The script is not
committed. Each figure is the time from the edge at the pin by which the
input must hold or arrive, all ending at ``u_rename.uop_ready_q_reg/D``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Timing
     - Hold at FF
     - Setup at SS
   * - With the derates and the uncertainty
     - 138.2 ps
     - -58.0 ps
   * - With the derates
     - 128.2 ps
     - -93.0 ps
   * - Without either
     - 116.4 ps
     - -112.1 ps
   * - The model's arc
     - 116.4 ps
     - -112.1 ps

The last two rows agree, which shows that the session times the path as the
model was written.

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Wall time
   * - synthesis, scan, floorplan, grid
     - 3 min
   * - global placement with the scan stitch, detailed placement
     - 19 min
   * - clock tree
     - 12 min
   * - global route and its repair
     - 15 min
   * - detailed route and final database
     - 72 min
   * - ECO repair, its detailed route, the swap and GDS
     - 76 min
   * - views
     - 3 min
   * - sign-off command and own scripts, then the bump-fed drop
     - 47 min

The whole run took 4 h 07 min of wall time. A CI run of another commit
shared the machine for the first 21 minutes, and the timing probe above for
two minutes of the sign-off. The sign-off command took 47
minutes here against 28 in r14's release run, which had 14 threads.
