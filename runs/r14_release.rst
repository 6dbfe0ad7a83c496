r14: release 2.0 laid out with the mended scan stitch
=====================================================

Run r14 lays release 2.0 out again from the RTL of r13 (commit 7c6272e's
rtl/, unchanged since), with two changes to the flow:

- flow/scan_stitch.tcl keeps every synchroniser's first stage off the end
  of the ring flops, where r13 put the ring reset synchroniser's first stage
  ahead of the scan lockup latch (runs/r13_layout.rst).
- Global route keeps the whole capacity of M6 and M7 (``LAYER_ADJUSTMENTS``
  in flow/backend.mk, commit 4cccbd7), where it took 10% before.

It is ``make eco views`` in the working tree, whose build folder held r13's
stages. The stamps found synthesis, scan insertion, floorplan and grid
unchanged and ran every stage from global placement on. The run started at
05:34 and was stopped at 06:08 once the tree was built, to take the second
change, and went on from global route. ``make signoff
SIGNOFF_FLAGS=--record`` followed, and then ``make signoff
SIGNOFF_FLAGS=--release`` at commit 63c09bf.

Why M6 and M7
-------------

r13's clock report put the latest register 349.6 ps after the clock pin at
SS, 0.4 ps inside the 350 ps limit. All of the 40 latest registers were
``u_cracker.buffer`` flops on three leaves of one local tree of the east
part, 25 ps later than any other register. Their leaf buffers got the clock
with a 125 ps slew, against about 40 ps elsewhere, because the net that fed
them, ``clknet_3_1_0_clock_tap_9_clock``, ran from its buffer at (162, 9) um
up to y = 54 um round the top of the queue SRAM columns and down again to the
leaves at x = 137 to 142 um, about 90 um more than the direct way. The
detour was already in the global route's guides.

The queue SRAMs obstruct M1 to M4, so over them M6 is the only horizontal
layer. The global router's first pass overflowed there (capacity 8 against
a use of 9 in the GCells over the columns) and removed the overflow in eight
extra passes by detours. M6 and M7 carry 12% and 4% of their capacity, so
they lose nothing by keeping all of it. A trial global route of r13's tree
database with M6 and M7 at 0 needed three extra passes, gave 884,822 um of
wire against 896,318 um, and took the clock net straight across.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - r13
     - r14
   * - After the tree: setup and hold WNS at SS
     - +0.1 ps, +5.8 ps (FF hold +3.4 ps), 3,634 hold buffers
     - the same
   * - Global route: extra passes against overflow, wire length
     - 8, 896,318 um
     - 3, 884,847 um, no overflow at the end
   * - After global route repair: setup WNS at SS
     - +0.010 ps
     - -2.2 ps (TNS -8.8 ps), hold +5.3 ps at SS and +3.3 ps at FF

The clock tree equals r13's in its figures, as the stitch changes only the
scan nets.

Detailed route and ECO
----------------------

The detailed route ended with 0 violations (27,740 after the first pass).
The ECO repaired timing before the swap this time: its repair changed 777
cells on 1,533 nets, 642 of them hold buffers, and routed all 101,092 signal
nets again from the repaired guides (28,273 violations after the first pass,
0 at the end). The swap then took 338 cells from RVT to LVT, against 628 in
r13.

.. code-block:: text

   eco.txt:     before SS: setup WNS -13.9 ps, TNS -145.9 ps, hold WNS -3.5 ps, TNS -4.6 ps
                before FF: setup WNS 299.7 ps, TNS 0.0 ps, hold WNS -3.7 ps, TNS -11.1 ps
                after SS: setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps
                after FF: setup WNS 287.9 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps
                detailed route: 0 violations
   eco_vt.txt:  338 cells swapped from RVT to LVT
                after SS: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps
                after FF: setup WNS 287.9 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps

The abstract written from the ECO database equals r13's and release 1.0's.
The three timing models differ from r13's and are committed under views/.

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Wall time
   * - global placement with the scan stitch, detailed placement
     - 19 min
   * - clock tree
     - 14 min
   * - global route and its repair
     - 18 min
   * - detailed route and final database
     - 67 min
   * - ECO repair, its detailed route, the swap and GDS
     - 65 min
   * - views
     - 3 min
   * - sign-off command and own scripts, then the bump-fed drop
     - 28 min

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` ran from 08:47 to
09:14 on the ECO database, after the three timing models of r14's views were
copied to views/ and the crossings row left signoff/pending. It ended
SIGNOFF PASS with 30 checks, and every own script passed. The figures were
committed as runs/signoff.csv at 63c09bf, and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14`` at that commit ran from 09:16 to
09:47 on the same build folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 27 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  crossings    7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  gatesim      24 of 24 items passed, 382 s
   PASS  electrical   13 of 13 items passed, 464 s
   PASS  parasitics   3 of 3 items passed, 467 s
   PASS  slack        36 of 36 items passed, 468 s
   PASS  corners      11 of 11 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 475 s
   PASS  macros       11 of 11 items passed, 543 s
   PASS  drc          3 of 3 items passed, 713 s
   PASS  power        4 of 4 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 797 s
   PASS  rtl          7 of 7 items passed, 878 s
   PASS  constrained  19 of 19 items passed, 980 s
   PASS  clocks       16 of 16 items passed, 980 s
   PASS  exceptions   3 of 3 items passed, 980 s
   PASS  sdc          23 of 23 items passed, 981 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1130 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 362 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vector_rename: 31 passed; not applicable: frozen, antenna, levels

The record check compared all 16 figures with those of the run before. The
own scripts passed: 8 scan chains of 1,135 and 1,136 flops shifted, 0
unknown control outputs in the four reset phases, the floorplan and scan
check (8 chains, none ending on a synchroniser; the ring reset
synchroniser's first stage is no longer last before the lockup latch), the
clock report at SS and FF, and the cell mix.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r13
     - r14
   * - Setup slack at SS, TT, FF (signoff)
     - +10.7, +231, +284 ps
     - +10.6, +234, +286 ps
   * - Hold slack at FF, TT, SS (signoff)
     - +5.2, +9.7, +13.2 ps
     - +5.4, +12.1, +9.1 ps
   * - Placed cells, cell area (signoff)
     - 101,324, 12,056.8 um2
     - 101,178, 12,046.8 um2
   * - Wire length (signoff)
     - 724,873 um
     - 715,748 um
   * - Power on the workload at SS (signoff)
     - 136.1 mW
     - 136.1 mW
   * - Static drop, VDD and VSS, M9 pins fed (signoff)
     - 1.40%, 1.44%
     - 1.40%, 1.44%
   * - Drop fed from bumps, VDD and VSS (ir.tcl)
     - 5.07%, 8.24%
     - 5.07%, 8.24%
   * - Hold buffers (cell_mix.tcl)
     - 2.80%, 4,624 cells
     - 2.72%, 4,496 cells
   * - Clock insertion and skew at SS (clock_report.tcl)
     - 349.6 ps, 66.2 ps
     - 339.5 ps, 58.0 ps
   * - Clock insertion and skew at FF (clock_report.tcl)
     - 229.0 ps, 61.9 ps
     - 201.8 ps, 37.6 ps
   * - Latest register, latest SRAM clock pin at SS (clock_report.tcl)
     - 349.6 ps, 340.9 ps
     - 324.8 ps, 339.5 ps
   * - SRAM clock pin against its flops, SS and FF (clock_report.tcl)
     - 46.7 ps, 25.7 ps
     - 46.0 ps, 20.3 ps

The latest register now comes 324.8 ps after the pin, as r13's latest
register outside the detoured leaves did, and the insertion delay is set
by the SRAM clock pins at 339.5 ps. Those pins still stand up to 46.0 ps at
SS from the mean of their flops (runs/r14_sram_clock_arrival.csv), against
20.1 ps in release 1.0, which the macros' clock hook-up by arrival does not
pull in. The four mutants that survive are those of r13.

The release run read the working tree's build folder. Every stage from
global placement on was built in this run, and synthesis, scan insertion,
floorplan and grid were r13's, whose inputs the stamps found unchanged. The
release run from an empty folder is r15 (runs/r15_release.rst).
