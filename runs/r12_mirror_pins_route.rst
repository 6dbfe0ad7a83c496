r12: release 1.2's ECO from an empty build folder, stopped in its route
=======================================================================

Run r12 was ``make eco-ring-reach`` and then ``make eco-mirror-pins`` at
commit 9ba0266, in the working tree, with an empty build folder on a machine
that had none of the earlier builds. It rebuilt release 1.0's stages and
release 1.1's ECO, moved release 1.2's pins and routed their nets. The route
stopped after six attempts, so the ECO wrote no final database, GDS or views
and no sign-off run followed. Release 1.2 is not built.

Release 1.0 and 1.1 rebuilt
---------------------------

Release 1.0's stages took 2 h 47 min (09:17 to 12:04). Each matches the
SHA-256 list of r08's clean build in the record of r11 except two files:

.. code-block:: text

   same as the list   1_synth.v 2_scan.odb 3_floorplan.odb 4_pdn.odb
                      5_1_global_place.odb 5_place.odb 6_cts.odb 7_route.odb
                      6_final.odb 9_1_eco.odb 9_eco.odb 9_eco_vt.odb
                      9_eco_vt.def 9_eco_vt.v
   differs            7_1_global_route.odb
                      525c476db1357b4b3bd68e96f5c06d4601024977f38385737f0604e299d96f62
   differs            9_eco_vt.spef, which carries its *DATE line
   not built          9_eco_vt.gds (release 1.1's target does not need it)

The global route database was made twice here from the same 6_cts.odb and
came out the same both times, with the same guides, global route figures
equal to r05's (827,793 um; SS setup -2.8 ps, FF hold 5.0 ps) and a detailed
route from it that equals r08's byte for byte. What differs inside the file
was not found. Release 1.1's ECO then wrote 10_2_ring_reach.odb and
10_ring_reach.odb equal to r11's (180b7c4c... and 86df7a6c...).

So release 1.0 has now been rebuilt from an empty folder after release
1.1's changes, up to its ECO database and netlist. Its GDS, views and
sign-off run were not rebuilt.

Pins
----

``eco/mirror_pins/pins.py`` on release 1.1's database (build/mirror_pins/flow/reports/eco_pins.txt):

.. code-block:: text

   south: 661 pins, 331 on M5 stay, 330 moved from M3 to M5, at most 69 dbu along the edge
   notch floor: 557 pins, 279 on M5 stay, 278 moved from M3 to M5, at most 45 dbu along the edge
   west: 106 pins, 53 on M4 stay, 53 moved from M6 to M4, at most 36 dbu along the edge
   notch side: 23 pins, 12 on M4 stay, 11 moved from M6 to M4, at most 12 dbu along the edge
   pins moved: 672
   nets to route: 670

Route
-----

Release 1.1's held-net route, with the ECO's 670 nets (logs/11_2_route.log).
Each attempt took 12 to 14 minutes, the route itself about 6 of them, at a
peak of 15 GB on eight threads.

.. code-block:: text

   attempt 1: 3 router violations; 3 held nets released
   attempt 2: 0 router violations; 407 in the router's check; 58 released
   attempt 3: 0; 429 in the check; 5 released
   attempt 4: 0; 428 in the check; 2 released
   attempt 5: 0; 427 in the check; 1 released
   attempt 6: 0; 426 in the check; none left to release: stopped

Most of the check's violations lie within single nets, or between nets that
the route left as they were, and were listed and not acted on, as the
script does. The one that stopped the route is a corner spacing violation on
M3 at (31.914, 18.568) um between ``net14918`` and ``net13827``, which were
both routed in attempt 6: ``net13827`` was released in attempt 3 and keeps
its wiring from then. The router reports no violation between them, and the
script can only release held nets, so it has nothing left to do.

What is open
------------

- The route needs a way to mend a violation between two nets that are
  both routed: for instance to remove the released net's wires, keeping its
  guides, so that the router routes it again. This is not written.
- The pre-existing violations that the check lists in the new wiring's
  tiles were not compared with release 1.1's; sign-off's routing check
  passed release 1.1.
- No final database, timing at both corners, views, GDS, orientation check
  on release 1.2's abstract or sign-off run exists for release 1.2.
