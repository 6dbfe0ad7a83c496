Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
slack at the slow corner (SS, 0.63 V, 100 C) with the ``func`` constraints,
from the stage named. Hold is the worst hold slack at the fast corner once a
clock tree exists. Cells count every placed instance but taps and fill. A
record of each run that decided something sits beside this table.

The RTL was frozen at commit 3c5b2ae, before run r05. After freeze an RTL
change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 9 9 8 8 6 12 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - first full RTL, 160 registers
     - placement
     - -882
     - -2,997
     - none
     - none
     - none
     - 91,308
     - 13,700
   * - r02
     - cracker retimed, 160 registers (not kept)
     - placement, then clock tree and global route
     - +0.2 (placed), -17.2 (after the tree)
     - 0, -0.018
     - +5.0
     - see record
     - not run
     - not recorded
     - not recorded
   * - r03
     - retimed, 96 registers
     - placement
     - +1.0
     - 0
     - none
     - none
     - none
     - 89,107
     - 10,433
   * - r04
     - retimed, 96 registers (as r03)
     - clock tree and global route; detailed routing had not ended when this table was written
     - 0.0 (tree), +0.06 (global route)
     - 0, 0
     - +4.7 (FF, tree), +5.0 (global route)
     - 0
     - not reached
     - not recorded
     - not recorded

   * - r05
     - frozen RTL (3c5b2ae), denser grid above M5
     - every stage to GDS and the whole sign-off run; the ECO's detailed route did not finish
     - +0.3 (placed), -2.8 (global route), -22.75 (signoff, final database)
     - -0.88 (signoff)
     - -1.3 (signoff, FF)
     - 0
     - 0 router markers; signoff drc passed
     - 91,982
     - 10,876
   * - r06
     - frozen RTL (3c5b2ae), as r05
     - ECO on r05's final database (repair, whole-block detailed route, LVT swap) and the whole sign-off run: SIGNOFF PASS
     - -1.5 (ECO route, own extraction), +10.6 (after the swap; signoff +10.64)
     - 0 (signoff)
     - +6.1 (signoff, FF)
     - not reported by the incremental global route
     - 0 router markers; signoff drc passed
     - 92,718
     - 10,932
   * - r07
     - frozen RTL (3c5b2ae), as r05
     - ECO stage rebuilt with the port fix (repair, whole-block detailed route, LVT swap), hand-off views, and the whole sign-off run at 02bd95d: SIGNOFF PASS
     - -1.8 (ECO route, own extraction), +11.2 (after the swap; signoff +11.21)
     - 0 (signoff)
     - +6.6 (signoff, FF)
     - not reported by the incremental global route
     - 0 router markers; signoff drc passed
     - 92,718
     - 10,932
   * - r08
     - frozen RTL (3c5b2ae), as r05
     - release run: every stage from an empty build folder in a fresh clone of 59b7f66, the ECO, the views and the whole sign-off run with ``--release``: SIGNOFF PASS, every database equal to r07's
     - -1.8 (ECO route, own extraction), +11.2 (after the swap; signoff +11.21)
     - 0 (signoff)
     - +6.6 (signoff, FF)
     - not reported by the incremental global route
     - 0 router markers; signoff drc passed
     - 92,718
     - 10,932
   * - r09
     - release 1.1: ring reach patch of ``config_ring`` on the frozen RTL
     - the ring reach ECO on r08's database (cone copy, held-net route) and its whole sign-off run: SIGNOFF FAIL on 14 corner spacing violations that the route had not seen
     - +11.2 (signoff)
     - 0 (signoff)
     - +5.1 (signoff, FF)
     - not reported
     - 0 router markers; signoff routing failed (14 corner spacing)
     - 92,779
     - 10,936
   * - r10
     - as r09
     - the ECO again with the router's check after each route and the named neighbours released (3 attempts), and its whole sign-off run with ``--record``: SIGNOFF PASS
     - +11.2 (signoff)
     - 0 (signoff)
     - +5.1 (signoff, FF)
     - not reported
     - 0 router markers, 0 between nets in the router's check; signoff drc and routing passed
     - 92,779
     - 10,936
   * - r11
     - as r09
     - release run of release 1.1: the ECO from release 1.0's stages (r08's, checked by SHA-256) in a fresh clone of 5ac1f38 and the whole sign-off run with ``--release``: SIGNOFF PASS, every ECO output equal to r10's
     - +11.2 (signoff)
     - 0 (signoff)
     - +5.1 (signoff, FF)
     - not reported
     - 0 router markers, 0 between nets in the router's check; signoff drc and routing passed
     - 92,779
     - 10,936
   * - r12
     - as r09
     - release 1.2's ECO (eco-mirror-pins) at 9ba0266 from an empty build folder: release 1.0 and 1.1 rebuilt (equal to r08 and r11 but for the global route database), 672 pins moved, route stopped after six attempts on a violation between two routed nets; no sign-off run
     - not reached
     - not reached
     - not reached
     - not reported
     - 426 in the router's check (1 between two routed nets)
     - 92,779
     - 10,936 (the ECO changes no cell)
   * - r13
     - release 2.0: ring format in rtl/ and seven mends at the ports (7c6272e)
     - synthesis to the ECO database and views from an empty folder, then ``make signoff SIGNOFF_FLAGS=--record``: 29 checks passed, crossings failed on the scan lockup latch fed by a synchroniser's first stage
     - +10.7 (signoff)
     - 0 (signoff)
     - +5.2 (signoff, FF)
     - 0
     - 0 router markers; signoff drc and routing passed
     - 101,324
     - 12,057
   * - r14
     - as r13
     - release 2.0: the stages from global placement with the mended scan stitch and the whole of M6 and M7 at global route, ``make signoff`` with ``--record`` (SIGNOFF PASS, 30 checks) and then with ``--release`` at 63c09bf: SIGNOFF PASS, 31 checks, every own script passed
     - +10.6 (signoff)
     - 0 (signoff)
     - +5.4 (signoff, FF)
     - 0
     - 0 router markers; signoff drc and routing passed
     - 101,178
     - 12,047
   * - r15
     - as r13
     - release 2.0 again from an empty folder in a fresh clone at 63c09bf, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, 30 checks (``lock`` not applicable in the clone's folder, passed alone), every own script passed; views and figures equal r14's
     - +10.6 (signoff)
     - 0 (signoff)
     - +5.4 (signoff, FF)
     - 0
     - 0 router markers; signoff drc and routing passed
     - 101,178
     - 12,047
