r09: the ring reach ECO, first whole run
========================================

Run r09 is the first whole run of release 1.1, `make signoff-ring-reach
SIGNOFF_FLAGS=--record` in the working tree at commit cb16b48. It started
from release 1.0's routed database, the same file that r08 built
(``9_eco_vt.odb``, SHA-256 c29debf9...). It ended **SIGNOFF FAIL** on the
routing check alone, with 30 checks passed and every own script passing.
The fix went into the next run, r10 (runs/r10_ring_reach.rst).

Goals
-----

The goals were set in the sign-off configuration before the ECO first ran,
from the patch and the start database. The patched RTL differs from release
1.0 in ``config_ring`` alone. Its synthesis, by release 1.0's script and
settings, gives the D pins of the 32 output packet flops a fan-in cone of 188
cells that reads 63 register outputs and no port or constant
(eco/ring_reach/cone.py, build/ring_reach/flow/reports/cone.txt). No repair
cell was planned, so ``cells_added`` is 188 exactly and ``cells_moved`` 0.
The route takes the cone's 188 new nets and the 82 start nets whose pins
change (63 leaf nets that gain loads and 19 more that lose a pin of a removed
gate), 270 nets in all. We allowed as many again for neighbours that the
route might release, so ``nets_rerouted`` is at most 540.

The ECO stage
-------------

.. code-block:: text

   added 188 cells and 188 nets of the patched cone
   32 registers' D pins moved to the new cone
   removed 127 cells that no longer drive anything, and 127 nets left without pins
   new cells placed in x 1.2 to 8.3 um, y 111.5 to 149.3 um; no start cell moved
   270 nets to route: 188 new, 63 leaves, 77 that lost a pin; wires of 82 removed
   detailed route, attempt 1, 0 held nets released
   attempt 1: 1 violations
   released: u_ring.out_packet\[5\]
   attempt 2: 0 violations

The route first ran as the plan had it, with guides for the 270 nets alone
on the routed database. The router still swept the whole die, found 276
violations in its first pass, most of them far from the change, ripped up
untouched nets to repair them and stopped after 36 minutes with DRT-1231 on
``u_cracker.buffer[1174]_reg/SI`` at (120.3, 32.7) um, far from the ring
node. That is review row R41's failing case. We then held every other net:
its wire is detached and its shapes stand in as fixed special wiring, so the
router can neither move nor rip it up. Each attempt then took about three
minutes and 5 GB. The router's write-back of access points crashed on the
ones that release 1.0's route had stored, so the route session removes them
first, as a database read from DEF would have none. After the route the held
nets get their own wires back, and a comparison of the two DEF files found
every one of them unchanged: 271 nets have new wiring (the 270 and the
released ``u_ring.out_packet[5]``).

After the route the stage times both modes at both corners on its own
extraction. Nothing missed, so no cell was added, resized or swapped.

.. code-block:: text

   func SS: setup WNS 11.2 ps, hold WNS 15.3 ps; output packet register setup 9348.6 ps, hold 64.6 ps
   func FF: setup WNS 289.7 ps, hold WNS 5.1 ps; output packet register setup 9665.3 ps, hold 24.5 ps
   shift SS: setup WNS 138.5 ps, hold WNS 15.3 ps
   shift FF: setup WNS 289.7 ps, hold WNS 5.1 ps

Sign-off
--------

Every check but routing passed, among them frozen (188 added, 127
removed, 0 resized, 0 moved, 398 nets rerouted), goals, equivalence with the
patched synthesis, crossings, slack, electrical, drc, lvs, the bench on the
patched copy (16 of 16), coverage, mutants and the six planted ring faults.
Sign-off counts the 127 removed nets as rerouted too, so its 398 is the 271
routed nets and the 127 removed ones.

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1376 s
           fail rules/Corner_Spacing/M2: 7 in .../routing/violations.txt: _000029_ and ring_reach_net_7
             at 2.909 148.905 um, _000120_ and ring_reach_net_90 at 5.713 120.051 um, ...
           fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _000042_ and
             clknet_3_5_0_ring_clk at 2.763 129.391 um, ...

All 14 lie in the ECO's area, and each pairs a net that the route made with
a held net (for example the VIA12 of ``ring_reach_net_7`` and the VIA23 of
``_000029_``, 8 nm apart in x and 11 nm in y against a corner spacing of
20 nm). The router checks spacing against fixed special wiring but not
corner spacing, so it reported none of them. Its own check
(``drt::check_drc``) on the restored database, where every net is regular
again, found the same 14 and five more on one held net, ``_080724_``.

The fix: after each route the stage restores the held nets, runs the
router's check over the area of the new wiring with a margin of 1 um, and
releases every held net that a violation names for the next attempt
(eco/ring_reach/route.sh and check_route.tcl).

Hold at FF fell from r08's +6.6 ps to +5.1 ps, on the scan path from
``u_ring.log_copy[6]_reg`` to ``u_ring.free_copy[1]_reg/SI``. That register
is a leaf of the cone, and its output now drives more pins. The stage's
timing now also reports the paths out of the leaf registers, which it had
not.

Own scripts and drop
--------------------

The scan shift simulation (8 chains, no mismatch), the reset simulation,
the clock report at both corners, the cell mix (hold buffers 3.00%, no SLVT)
and the floorplan and utilization check (50.9%) all passed on the ECO
database. The bump-fed drop is r08's to the digit: 5.04% on VDD and 8.16% on
VSS at sign-off's power, and 3.28% and 4.95% with each macro at the
specification's power alone.
