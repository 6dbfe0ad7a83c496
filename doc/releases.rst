Releases of vector_rename
=========================

A release of ``vector_rename`` is one commit of this repository that a
release run has signed off. A release run is the whole sign-off target with
``SIGNOFF_FLAGS=--release``. With that flag ``signoff`` applies its release
bars, under which nothing may stay open. Release 1.0 is the block built from
the frozen RTL, and release 1.1 an ECO on its signed-off database. Release
2.0 is the block laid out again from RTL that holds release 1.1's ring change
and the mends of seven faults at the ports. A checkout of the tree now builds
release 2.0 with ``make signoff``. Releases 1.0 and 1.1 are built at their
own commits, and the ECO scripts of releases 1.1 and 1.2 run at commit
d9ff281.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 20 20

   * - Release
     - Commit
     - Change
     - Release run
     - Result
   * - 1.0
     - 59b7f66
     - the block built from the RTL frozen at 3c5b2ae
     - r08, ``make signoff``
     - SIGNOFF PASS, 30 checks
   * - 1.1
     - 5ac1f38
     - the register ring's hop count widened from 4 to 8 bits, as an ECO on
       release 1.0's database
     - r11, ``make signoff-ring-reach``
     - SIGNOFF PASS, 32 checks
   * - 1.2
     - d9ff281
     - pins moved for mirrored placement, as a metal-only ECO on release
       1.1's database
     - none
     - not built
   * - 2.0
     - 63c09bf
     - a new layout of RTL with the ring change and seven mends at the ports
     - r14, ``make signoff``; r15 from an empty folder
     - SIGNOFF PASS, 31 checks; r15: SIGNOFF PASS, 30 checks, ``lock`` not
       applicable in its folder and passed alone

What stays open is listed in the README under Open items.

Release 1.0
-----------

Release 1.0 is the tree at commit 59b7f66, signed off by release run r08. It
contains the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - rtl/
     - the RTL frozen at 3c5b2ae, one module a file, and our models of the
       two macros under rtl/macro_models/
   * - tb/, model/
     - the self-checking testbench and the transaction-level reference model
   * - constraints/
     - the SDC of both modes (``func``, ``shift``) and the flow's own variant
   * - flow/
     - the Yosys and OpenROAD scripts, one a stage, with the ECO stage and
       the settings
   * - scripts/
     - the project's own checks of the targets that ``signoff`` does not
       measure
   * - signoff/
     - the sign-off configuration with the locked limits and an empty
       pending list
   * - views/
     - the hand-off abstract and the SS, TT and FF timing models
   * - doc/
     - the specification, interface, integration notes and design review
   * - runs/
     - the runs table and the run records up to r07
   * - tests/
     - the cases that the project's checks are run on

The SRAM arrival table, the macros' power and every figure that rests on the
macros' typical-only Liberty are estimates. The commits after 59b7f66 change
the bench (a process a test phase, a dispatch check at exceptions, the
unknown-bit case in Icarus), add the drop analysis at the specification's
macro power and release 1.1, and change documents and runs. None of them is part of
release 1.0.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3c5b2ae, which cracks memory groups with the
signed log2 of LMUL (design review, R25). After freeze an RTL change needs a
reason from a report, a review or a failing test. The outline that the
freeze fixes is given in the specification, Floorplan.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the hand-off views from the signed-off ECO database
into build/flow/views/, one OpenROAD session a corner: the GDS, the abstract
LEF with the pins in our own order, a Liberty timing model at each of SS, TT
and FF (written without driving cells), the netlist and SPEF, and the SDC of
both modes as timed. ``make signoff`` builds them before it runs the
command. The abstract and the three timing models are committed under
views/, and every whole sign-off run checks that the ones it builds equal
them (the ``rebuilt`` check). The GDS, netlist, SPEF and database stay build
results. How a chip team places, times, feeds and tests an instance is given
in the integration notes.

Release run r08
~~~~~~~~~~~~~~~

Run r08 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
59b7f66 whose build folder was empty, so make built every stage from
committed files. It ended SIGNOFF PASS with 30 checks passed under the
release bars, and every own script passed. The run repeats r07, whose
database make had built in steps over several commits. Every database that
r08 built equals the one that r07 signed off, byte for byte, and so do the
abstract, the three timing models and the constraints. The SPEF files differ only in their ``*DATE`` line, and KLayout's
layout comparison found the two GDS files identical. The whole target took
5 h 46 min. Its figures are those of the README's Targets and results, and
the record of r08 lists them beside r07's.

Power and drop
~~~~~~~~~~~~~~

Sign-off's 134.3 mW on the workload at SS counts each macro's Liberty clock
energy and the specification's figure together, so it is an upper bound.
With the specification's figure alone the block draws 57.5 mW (91 mA at
0.63 V). ``make own-ir-spec-macros`` found this on r08's database with r08's
power table (run record r08, Bump-fed drop at the specification's macro
power).

Sign-off treats every M9 pin of a rail as fed along its whole length. Our
own analysis (flow/ir.tcl) feeds each rail from 16 um bumps at a 50 um pitch
instead, and with that feed the block misses the 2% target.

.. list-table:: Static drop (r08 database, estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Feed
     - Power
     - VDD
     - VSS
   * - every M9 pin along its length (``signoff``)
     - 134.3 mW
     - 1.40%
     - 1.44%
   * - bumps (``make own-ir-bumps``)
     - 134.3 mW
     - 5.04%
     - 8.16%
   * - bumps (``make own-ir-spec-macros``)
     - 57.5 mW
     - 3.28%
     - 4.95%

VSS is bound by its feed, whose first bump column stands 50 um from the west
edge, and VDD by the rails at a row end beside the first queue bank. The 2%
target therefore holds only with every M9 pin fed along its length, as the
specification and the integration notes state under Power.

Release 1.1
-----------

Release 1.1 lets a ring request reach the 256th node downstream, for chips
with more than 16 cores on one register ring. The hop count has 8 bits, in
bits 31:28 and 24:21 of the packet, and the address keeps 5 bits (20:16).
Packets with bits 24:21 zero behave as in release 1.0. Every node on the
ring must take the new format, and a ring master must never send an address
above 31 (the interface and the integration notes, Register ring, and the
specification, Ring node).

Release 1.1 is the tree at commit 5ac1f38, signed off by release run r11.

The ECO
~~~~~~~

The change is an ECO on release 1.0's routed database. Release 1.0's RTL,
bench, model, constraints, flow and views stay as they are, so ``make
signoff`` still builds release 1.0. The ECO consists of these parts:

- eco/ring_reach/ holds the RTL patch (``config_ring`` only), the bench and
  model patches with the new ring checks, the ECO scripts and their make
  file.
- ``make eco-ring-reach`` applies the patches to a copy under
  build/ring_reach/src and synthesises it with release 1.0's script. The
  output packet register's cone (188 cells) is copied into release 1.0's
  database, and the gates left dead are removed (127). The new cells are
  placed with every start cell locked, and the changed nets are routed alone
  with every other net held. The stage then times both modes at both
  corners and writes the GDS and the views.
- signoff/vector_rename_ring_reach.toml keeps release 1.0's locked limits,
  with a ``[frozen]`` table against release 1.0's database, goals on the
  cells added and moved and the nets rerouted, and the six planted ring
  faults.
- views/ring_reach/ holds the abstract and the SS, TT and FF timing models,
  written by the same script as release 1.0's. No pin moved, so the abstract
  equals release 1.0's.
- ``make signoff-ring-reach`` builds release 1.0's database if it is
  missing, then the ECO and the views, runs the command and the own scripts
  on the ECO database, and last the bump-fed drops.

The new cells are placed at the west edge, between the checkpoint macro
``c5`` and the rename log macro ``l0`` (x 1.2 to 8.3 um, y 111.5 to 149.3 um
in r09), so at the scale of the whole block the layout looks as release
1.0's does.

The stage stops, rather than repairs, if a ring path misses hold or setup or
a pin breaks a slew, capacitance or fanout limit. None did, so the repair
branch has not been written or run. The router's check after the route
still reports nine violations within two nets (``_064113_`` and
``_080724_``) that release 1.0 routed and the ECO did not touch. Sign-off's
routing check passes them, in release 1.0 as in 1.1.

Runs r09 and r10
~~~~~~~~~~~~~~~~

Run r09, the first whole run of the ECO, failed routing on 14 corner spacing
violations between the new wiring and held nets, which the ECO's route had
not checked (the record of r09, and design review, R41). The route now gives
the held nets their wires back after each attempt, runs the router's own
check over the new wiring, and releases a held net that the check names for
the next attempt. Run r10, ``make signoff-ring-reach SIGNOFF_FLAGS=--record``
in the working tree at commit 368058c, converged in three attempts with 13 neighbours released
and ended SIGNOFF PASS with 31 checks, frozen and goals among them. Every own
script passed. It wrote release 1.1's rows of runs/signoff.csv, and its
figures stand beside release 1.0's below.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.0 (r08)
     - Release 1.1 (r10)
   * - Cells added, removed, resized, moved
     -
     - 188, 127, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 410 (the 188 new nets, 82 start nets whose pins changed, 13
       neighbours released by the check and the 127 removed nets)
   * - Synthesised cells
     - 85,248
     - 85,378
   * - Placed cells
     - 92,718
     - 92,779
   * - Setup at SS, ``func``
     - +11.2 ps
     - +11.2 ps
   * - Hold at FF
     - +6.6 ps
     - +5.1 ps, on the scan path out of the leaf register
       ``u_ring.log_copy[6]_reg``, which the new logic reads
   * - Power on the workload at SS
     - 134.3 mW
     - 134.3 mW
   * - Wire length
     - 670,596 um
     - 671,093 um
   * - Bump-fed drop, VDD and VSS
     - 5.04%, 8.16%
     - 5.04%, 8.16%

Release run r11
~~~~~~~~~~~~~~~

Run r11 was ``make signoff-ring-reach SIGNOFF_FLAGS=--release`` in a fresh
clone of 5ac1f38. Rebuilding release 1.0 first (about 4 h 10 min in r08)
would not have let the run end within six hours. The build folder therefore
started with exactly the stages of r08's clean build of release 1.0, each
checked by SHA-256, and make found every stamp of those stages unchanged.
The run was started once r10 had recorded the figures that its record check
compares with. It ended SIGNOFF PASS with 32 checks passed under the release
bars, frozen, goals and record among them, and every own script passed. It
took 56 min 42 s. Every file that its ECO wrote equals r10's, and its figures
are r10's (the record of r11). The commits between 5ac1f38 and the record of
r11 change only documents and runs.

Release 1.0 was not rebuilt from an empty folder after release 1.1's
changes. Release 1.1 leaves its RTL, bench, model, constraints, flow, views
and settings as they were, and in r11's clone make found every stamp of its
stages unchanged.

CI took 16 min 21 s on a clean clone of 5ac1f38 with release 1.1's function
checks added, beside release run r11's ECO stages, against the aim of 20
minutes. Before release 1.1 it took 29.7 minutes on a clean clone of 6191d09
beside a detailed route (design review, R35). The loads differ, so the two
figures only show that CI stays well within its limit.

Release 1.2
-----------

Release 1.2 makes the block placeable at MY, MX and R180 as well as R0, as
a metal-only ECO on release 1.1's routed database: every M3 pin of the south
edge and the notch floor moves to the nearest free M5 track, and every M6
pin of the west edge and the notch side to the nearest free M4 track, with
the order along each edge kept. It is not built.

What exists:

- eco/mirror_pins/pins.py moves the pins (672 in run r12: 330 on the south
  edge and 278 on the notch floor from M3 to M5, 53 on the west edge and 11
  on the notch side from M6 to M4, at most 69 nm along the edge) and routes
  their 670 nets globally. Release 1.1's held-net route then routes them.
- eco/mirror_pins/finish.tcl and timing.tcl extract the routed database and
  time both modes at both corners; symmetry.py adds SYMMETRY X Y to the
  abstract. None of them has run on a routed release 1.2 database.
- scripts/check_floorplan.tcl checks pins on track at R0, MX, MY and R180
  with the origins of the plan. On release 1.0's abstract it finds 608 pins
  off track at MY, 64 at MX and 672 at R180.
- signoff/vector_rename_mirror_pins.toml, with release 1.1's limits, a
  ``[frozen]`` table against release 1.1's database and goals of no cell
  added, removed, resized or moved and at most 1,340 nets rerouted (the 670
  nets of the moved pins and as many again for released neighbours).

Run r12 (runs/r12_mirror_pins_route.rst) built release 1.0 and 1.1 from an
empty folder and ran the ECO. Its route stopped after six attempts on one
corner spacing violation between two nets that it had both routed, which
the route's script cannot release. No view, GDS or sign-off run of release
1.2 exists, and the orientation check has not run on a release 1.2
abstract.

Release 2.0
-----------

Release 2.0 is the block laid out again from its RTL, with the same flow,
constraints, floorplan and limits as release 1.0. The RTL holds release 1.1's
ring format (an 8-bit hop count in bits 31:28 and 24:21, and a 5-bit
address) and mends seven faults that the earlier releases show at their
ports:

- A tag freed at retire before its writer's writeback is held in the free
  list until that writeback arrives, so a late writeback can no longer make
  the tag's next owner ready.
- A rename group that ends an instruction of 64 micro-ops takes nothing
  younger, so a vector side that retires whole instructions cannot stall the
  block at 96 registers.
- Widening and narrowing instructions under a fractional LMUL crack to one
  micro-op, which writes the destination alone.
- vsetvl compares all 64 bits of the scalar AVL.
- A redirect gives the queue positions of what it discards back to the
  queue, so a region that can be discarded never starts 512 positions behind
  the tail, however many younger regions were discarded.
- A region stops being discardable at its correct resolution, even one that
  comes with or before its mark, and at the retire of its first micro-op,
  so a reused id can no longer restore a stale snapshot.
- A core reset keeps dispatch closed until the ring has resent its ``MODE``
  word, so ``dispatch_hold`` and ``rename_width`` hold over a core reset.

The Interface, the Specification and the reference model state the mended
rules, and the bench has a run for each fault that fails on the earlier RTL.
The synthesis grows to 92,199 cells (r13), most of the growth in
``recovery_control`` (the first log index of each region), ``free_list``
and ``busy_table`` (the held flags and their lookups). The ECO scripts and patches of releases 1.1 and 1.2 stay under
eco/, outside the build and CI, and run at commit d9ff281.

Run r13 (runs/r13_layout.rst) laid release 2.0 out at commit 7c6272e and
ran the whole sign-off target with ``--record``. Setup at SS is +10.7 ps and
hold at FF +5.2 ps, against +11.2 and +6.6 ps in release 1.0, and 29 checks
passed. ``crossings`` failed: the scan stitch ended the ring flops of chain
7 on the ring reset synchroniser's first stage, which then fed the scan
lockup latch as well as its second stage. flow/scan_stitch.tcl now keeps
every first stage off that end, and scripts/check_floorplan.tcl fails r13's
placed database on it.

Run r14 (runs/r14_release.rst) laid release 2.0 out again with the mended
stitch, and with the global router keeping the whole of M6 and M7, whose
10% reserve had sent a clock net round the queue SRAMs in r13. ``make
signoff SIGNOFF_FLAGS=--release`` at commit 63c09bf ended SIGNOFF PASS with
31 checks, and every own script passed. Setup at SS is +10.6 ps, hold at
FF +5.4 ps, and the clock insertion delay at SS 339.5 ps against r13's
349.6 ps. The release run read the working tree's build folder, in which
every stage from global placement on was built in r14 and the earlier ones
were r13's, built from the same inputs. Run r15 (runs/r15_release.rst) made
the release run again in a fresh clone at 63c09bf with an empty build
folder. It ended SIGNOFF PASS with 30 checks and every own script passing,
gave r14's views byte for byte and r14's figures, and took 4 h 07 min.
``lock`` was not applicable in that clone's folder, where the command found
no locked limits to compare, and passed when run alone in a checkout of
63c09bf.
