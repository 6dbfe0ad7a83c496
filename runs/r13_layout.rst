r13: the first layout of release 2.0
====================================

Run r13 lays the block out again from the RTL of commit e733389 (7c6272e
changed the bench alone), which holds
the register ring's 8-bit hop count and the mends of seven faults at the
ports, with release 1.0's flow, constraints, floorplan and limits. It is
``make eco views`` in the working tree with an empty build folder, followed
by ``make signoff``.

A first start at 00:20 was stopped in the clock tree at 00:49. The
sign-off command's mutant check had failed its unmutated run
``recovery,old_region_mispredict`` on the design as Yosys reads it: a
micro-op transferred with no accepted instruction left to crack. A bench with
``recovery_control`` alone taken from Yosys and the rest as RTL showed the
region liveness differ from the RTL's, and the cause was the write of each
region's first log index, ``first_log_index[9*mark_rename_id +: 9]``, which
in Yosys's reading wrote entry 0 alone. The synthesis reads the RTL the same
way, so the netlist would have carried the fault. The write now loops over
constant indices. The flow started again from synthesis at 00:49.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 1.0 (r08)
     - r13
   * - Cells after synthesis (flow's report, with the 22 macros)
     - 85,248 (sign-off's count)
     - 92,221
   * - Utilization of the L at the floorplan
     - 47.6%
     - 50.7%
   * - Setup WNS at placement (SS)
     - not recorded
     - -14.9 ps
   * - After the tree: setup and hold WNS at SS
     - not recorded
     - +0.1 ps, +5.8 ps (FF hold +3.4 ps), 3,634 hold buffers
   * - Global route: overflow, wire length
     - 0
     - 0, 896,318 um
   * - After global route repair: setup WNS
     - +0.06 ps (r04)
     - +0.010 ps, 307 more hold buffers

The worst endpoints during repair at global route were
``u_free.free_count[6]_reg/D``, ``u_cracker.cr_scalar[79]_reg/D`` and
``u_cracker.vl_current[4]_reg/D``, the free list's count behind the new held
flags and the 64-bit AVL compare.

Detailed route and ECO
----------------------

The detailed route ended with 0 violations (28,194 after the first pass).
The ECO then behaved as release 1.0's: its repair changed 815 cells on 1,644
nets, 683 of them hold buffers, and routed all 101,196 signal nets again
from the repaired guides (28,097 violations after the first pass, 0 at the
end). The swap of 628 cells from RVT to LVT took setup at SS from -29.8 to
+10.7 ps.

.. code-block:: text

   eco.txt:     before SS: setup WNS -22.5 ps, TNS -666.0 ps, hold WNS -0.8 ps, TNS -0.8 ps
                before FF: setup WNS 298.7 ps, TNS 0.0 ps, hold WNS -2.3 ps, TNS -6.6 ps
                after SS: setup WNS -29.8 ps, TNS -1582.2 ps, hold WNS 13.2 ps, TNS 0.0 ps
                after FF: setup WNS 286.4 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
                detailed route: 0 violations
   eco_vt.txt:  628 cells swapped from RVT to LVT
                after SS: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 13.2 ps, TNS 0.0 ps
                after FF: setup WNS 286.4 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps

Release 1.0's ECO (r06) went from -22.7 ps before its repair to +10.6 ps
after its swap, so the new logic left the margin where it was. The
abstract written from the ECO database equals release 1.0's, and the three
timing models differ.

Times
-----

``make eco views`` took 3 h 19 min of wall time from 00:49 to 04:09,
beside two clean-clone CI runs and the helpers' bench runs.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Wall time
   * - synthesis, scan, floorplan, grid
     - 4 min
   * - global and detailed placement
     - 20 min
   * - clock tree
     - 13 min
   * - global route and its repair
     - 22 min
   * - detailed route, final database and GDS
     - 60 min
   * - ECO repair, its detailed route and the swap
     - 75 min
   * - GDS and views
     - 6 min
   * - sign-off command and own scripts, then the bump-fed drop
     - 33 min

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` ran from 04:10 to
04:43 on the ECO database, after the three timing models of r13's views were
copied to views/ (the abstract equals release 1.0's). ``--release`` cannot
be given with ``--record``, so this is not a release run. The command passed
29 checks and failed one, and every own script passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  placement    4 of 4 items passed, 90 s
   FAIL  crossings    6 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  bench        16 of 16 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 418 s
   PASS  grid         7 of 7 items passed, 443 s
   PASS  electrical   13 of 13 items passed, 513 s
   PASS  parasitics   3 of 3 items passed, 515 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  corners      11 of 11 items passed, 516 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 698 s
   PASS  macros       11 of 11 items passed, 732 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  power        4 of 4 items passed, 817 s
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  rtl          7 of 7 items passed, 954 s
   PASS  clocks       16 of 16 items passed, 1056 s
   PASS  constrained  19 of 19 items passed, 1056 s
   PASS  exceptions   3 of 3 items passed, 1056 s
   PASS  sdc          23 of 23 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  routing      6 of 6 items passed, 1353 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 388 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vector_rename (not signed off): 29 passed; failed: crossings

.. code-block:: text

   fail reset/ring_rst_n: ring_rst_n to u_ring_reset_sync.first_stage_reg: stage 1 of 2
        (u_ring_reset_sync.first_stage_reg) must feed one flip-flop of its own clock and
        nothing else, and feeds scan_lockup_latch, u_ring_reset_sync.second_stage_reg

The scan stitch orders the ring flops along the placement curve and puts
the lockup latch after the last of them. It kept synchroniser first stages
off the end of each chain, but not off the end of the ring flops, and in
r13's placement the ring reset synchroniser's first stage came last. Our
floorplan and scan check did not see it either, since it looked only at the
flop before ``scan_out``. flow/scan_stitch.tcl now applies the same rule to
the ring flops, and scripts/check_floorplan.tcl fails a chain whose lockup
latch a first stage feeds. On r13's placed database it now reports:

.. code-block:: text

   FAIL 8 chains from scan_in to scan_out, none ending on a synchroniser
        {chain 7: u_ring_reset_sync.first_stage_reg feeds the lockup latch}

Changing the stitch changes the global placement stage, so every later
stage must be built again. That run did not fit in this session, and the
failure stands in signoff/pending. A run of ``--only crossings`` with the
row in place reports the check open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff)
     - Release 1.0 (r08)
     - r13
   * - Setup slack at SS, TT, FF
     - +11.2, +233, +286 ps
     - +10.7, +231, +284 ps
   * - Hold slack at FF, TT, SS
     - +6.6, +11.7, +15.3 ps
     - +5.2, +9.7, +13.2 ps
   * - Synthesised cells
     - 85,248
     - 92,199
   * - Placed cells, cell area
     - 92,718, 10,931.6 um2
     - 101,324, 12,056.8 um2
   * - Wire length
     - 670,596 um
     - 724,873 um
   * - Power on the workload at SS
     - 134.3 mW
     - 136.1 mW
   * - Static drop, VDD and VSS (M9 pins fed)
     - 1.40%, 1.44%
     - 1.40%, 1.44%
   * - Drop fed from bumps, VDD and VSS
     - 5.04%, 8.16%
     - 5.07%, 8.24%
   * - Worst slew at SS
     - 284 ps
     - 318.1 ps
   * - Hold buffers (cell_mix.tcl)
     - 3.00%, 4,502 cells
     - 2.80%, 4,624 cells
   * - Clock insertion and skew at SS (clock_report.tcl)
     - 313.2 ps, 66.0 ps
     - 349.6 ps, 66.2 ps
   * - Mutants, coverage
     - 90% and 95%; 99.82% and 99.27%
     - 90% and 95%; 99.83% and 99.33%

The record check wrote 14 figures to runs/signoff.csv and compared none.
The insertion delay at SS stands 0.4 ps inside its 350 ps limit, and the
SRAM clock pins moved further from their flops (up to 46.7 ps at SS against
20.1 ps), so the next layout should be read for both before it is taken as
the release.
