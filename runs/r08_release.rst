r08: the release run
====================

Run r08 is the release run of release 1.0. It is `make signoff
SIGNOFF_FLAGS=--release` at commit 59b7f66, in a fresh clone whose build
folder was empty, so make built every stage from committed files: synthesis,
scan, floorplan, grid, placement, clock tree, global and detailed routing,
the final database, the ECO with its route and swap, the GDS and the
hand-off views. The command ran with its release bars, under which nothing
may be open, and without ``--record``, so its record check compared every
figure with runs/signoff.csv from r07. It ended **SIGNOFF PASS** with
30 checks passed, and every own script passed.

The run repeats r07, whose database make had built in steps over several
commits. Between the two commits only documents and runs changed, so the
question was whether a build from nothing gives the same block.

Repeatability
-------------

Every database that the flow writes came out byte for byte as in the build
of r07, from the synthesised netlist to the swapped ECO database, and so
did the hand-off abstract, the three timing models and the constraints
(SHA-256 of each file). The SPEF files differ only in their ``*DATE`` line
and the GDS only in its time stamps: KLayout's layout comparison found the
two GDS files identical.

.. code-block:: text

   same  1_synth.v  2_scan.odb  3_floorplan.odb  4_pdn.odb
   same  5_1_global_place.odb  5_place.odb  6_cts.odb  7_1_global_route.odb
   same  7_route.odb  6_final.odb  9_1_eco.odb  9_eco.odb  9_eco_vt.odb
   same  views/vector_rename.lef  views/vector_rename_{SS,TT,FF}.lib
   same  views/vector_rename.v  views/vector_rename.spef  views/*.sdc
   same  6_final.spef  9_eco.spef  9_eco_vt.spef (without *DATE)
   same  9_eco_vt.gds (KLayout LayoutDiff; 604 bytes of time stamps differ)

The ECO logged what r07's did: 15 slew buffers, 144 resized cells, 688 hold
buffers and 33 ports buffered, a detailed route whose markers fell from
26,733 to 0 in 1 h 16 min at a peak of 31.8 GB, and 601 cells swapped to
LVT, which took the SS setup slack from -1.8 to +11.2 ps.

Times
-----

The whole of `make signoff` took 5 h 46 min of wall time at a peak of
32.5 GB. The flow ran alone for most of its length. A clean-clone CI run and a
gate-level check of the bench shared the machine during the first detailed
route, which took 1 h 30 min against 1 h 8 min for r05's.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Wall time
   * - synthesis, scan, floorplan, grid
     - 5 min
   * - global and detailed placement
     - 22 min
   * - clock tree
     - 16 min
   * - global route
     - 18 min
   * - detailed route
     - 1 h 30 min
   * - final database and GDS
     - 4 min
   * - ECO, its detailed route and the swap
     - 1 h 32 min
   * - GDS and views
     - 6 min
   * - sign-off command and own scripts
     - 1 h 32 min
   * - bump-fed drop
     - 3 min

Sign-off
--------

The command started at 20:30 and ended at 22:02, beside our own scripts.
Every figure that it reports equals r07's except the RTL simulation time,
and its record check compared 16 of them with runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 91 s
   PASS  crossings    7 of 7 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 1646 s
   PASS  grid         7 of 7 items passed, 1845 s
   PASS  placement    4 of 4 items passed, 3351 s
   PASS  electrical   13 of 13 items passed, 3475 s
   PASS  parasitics   3 of 3 items passed, 3476 s
   PASS  slack        36 of 36 items passed, 3478 s
   PASS  corners      11 of 11 items passed, 3478 s
   PASS  coverage     3 of 3 items passed, 3535 s
   PASS  macros       11 of 11 items passed, 3535 s
   PASS  bench        16 of 16 items passed, 3587 s
   PASS  power        4 of 4 items passed, 4874 s
   PASS  ir           2 of 2 items passed, 5062 s
   PASS  rtl          7 of 7 items passed, 5111 s
   PASS  gatesim      24 of 24 items passed, 5193 s
   PASS  drc          3 of 3 items passed, 5280 s
   PASS  routing      6 of 6 items passed, 5300 s
   PASS  mutants      2 of 2 items passed, 5412 s
   PASS  clocks       16 of 16 items passed, 5428 s
   PASS  exceptions   3 of 3 items passed, 5428 s
   PASS  constrained  19 of 19 items passed, 5428 s
   PASS  sdc          23 of 23 items passed, 5429 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vector_rename: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS outline is an L with its notch at the north-east
   PASS outline 179.82 um box, 71.82 um notch, as set (179.8, 71.8)
   PASS notch takes 40% of the side
   PASS utilization of the L 50.9% (cells 11046 um2, macros 2775 um2, L 27177 um2), band 44 to 56%
   PASS no cell in the notch 

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff unless named)
     - r07
     - r08 (release)
   * - Verdict, checks passed
     - SIGNOFF PASS, 29 (``--record``)
     - SIGNOFF PASS, 30 (``--release``; record compared)
   * - Setup slack, SS / TT / FF
     - +11.2 / +233.3 / +286.3 ps
     - +11.2 / +233.3 / +286.3 ps
   * - Hold slack, FF / TT / SS
     - +6.6 / +11.7 / +15.3 ps
     - +6.6 / +11.7 / +15.3 ps
   * - Static drop at the M9 pins, VDD / VSS
     - 1.40% / 1.44%
     - 1.40% / 1.44%
   * - Power on the workload, SS
     - 134.3 mW
     - 134.3 mW
   * - Die area (goal at most 33,117 um2)
     - 33,116.7 um2
     - 33,116.7 um2
   * - Synthesis cells, placed cells
     - 85,248, 92,718
     - 85,248, 92,718
   * - Wire length, vias
     - 670,596 um, 993,734
     - 670,596 um, 993,734
   * - Router markers, drc violations
     - 0, 0
     - 0, 0
   * - Coverage, lines / branches
     - 99.82% / 99.27%
     - 99.82% / 99.27%
   * - Mutants, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
   * - clock_skew_ns
     - 0.108
     - 0.108
   * - Clock insertion and skew, SS (clock_report.tcl)
     - 313.2 ps, 66.0 ps
     - 313.2 ps, 66.0 ps
   * - Clock insertion and skew, FF (clock_report.tcl)
     - 188.1 ps, 34.0 ps
     - 188.1 ps, 34.0 ps
   * - SRAM arrival table (clock_report.tcl)
     - runs/r07_sram_clock_arrival.csv
     - the same file, byte for byte
   * - Hold buffers, SLVT (cell_mix.tcl)
     - 3.00%, 0%
     - 3.00%, 0%
   * - Utilization of the L (check_floorplan.tcl)
     - 50.9%
     - 50.9%
   * - Scan chains and reset (own simulations)
     - 8 chains shift, 0 unknown
     - 8 chains shift, 0 unknown
   * - Bump-fed drop, VDD / VSS (flow/ir.tcl)
     - 5.04% / 8.16%
     - 5.04% / 8.16%

Not run or not judged: sign-off's drc covered 73 of the die's 361
windows and does not judge 18 rules that stock blocks also break. The
bench's unknown-bit check cannot fire in sign-off's two-state simulations.
The release ran the bench of 59b7f66, before the bench was split into a
process a phase and before its dispatch check at exceptions.
