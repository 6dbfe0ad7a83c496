r13: the first layout of release 2.0
====================================

Run r13 lays the block out again from the RTL of commit e733389, which holds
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
