r11: the release run of release 1.1
===================================

Run r11 is the release run of release 1.1. It is `make signoff-ring-reach
SIGNOFF_FLAGS=--release` at commit 5ac1f38, in a fresh clone, without
``--record``, so its record check compared the figures with release 1.1's
rows in runs/signoff.csv from r10. It ended **SIGNOFF PASS** under the release bars
with 32 checks passed (antenna and levels not applicable), frozen, goals and
record among them, and every own script passed. The whole target took 56 min
42 s of wall time at a peak of 22.4 GB.

Start
-----

The whole target from an empty folder would have rebuilt release 1.0 first,
about 4 h 10 min in r08, and could not have ended within six hours. So the
build folder started with exactly the stages of a clean build of release
1.0: a copy of build/flow from r08's release build, and nothing else. Each
of its 105 files was checked against r08's folder by SHA-256 before the run.
The stages are these:

.. code-block:: text

   1_synth.v              cd2b581ee6d6f9b3a69e493943b66c4d2470c335ffc9a9602033a21e32f09a82
   2_scan.odb             cec108ca6ae844eafd865d861fcac9573dbfababe4d5558229c65ad94a777ebf
   3_floorplan.odb        ef2be2dc49f2310fb17dfe6b406d516a83406f416e54e22b645b04f086d3d91f
   4_pdn.odb              526ee5e1f81d0233956f70f0832d6ccdd7cc316c3b1665cec65ca32df7934946
   5_1_global_place.odb   60db696a4c989f0e3db5accd35abf8fc364f3fae76cad2bf30fda9dd58f030aa
   5_place.odb            51d4a5f94f223808848366050173003c8f7418fccd09c4999654407e28602501
   6_cts.odb              9b6c621cf786efe572ab70a25ef24211d0db4d47a4691a4b57913c9a24515ae3
   7_1_global_route.odb   01f98a6722ed587fdc6194edaee1bb3593834ae742ebdf05619070eea0a04b8b
   7_route.odb            85096c109423500539f38b25845af92f448c74bc57eabd098bef6e87ab714959
   6_final.odb            6fc5912e8cecadeecaf0949798df14294a0e179399cd42249470f4806e01e61e
   9_1_eco.odb            f67d7e11cc22a6a9d838e5a89f22ec5250569bb26901fb5daa60b7d703c3f10c
   9_eco.odb              78fe66b2af92749dbea2a350120dc7b4ee1a08cae35f7a4883cf1c808722749a
   9_eco_vt.odb           c29debf903e30207476eb61880ae81c566441fd766a405c36d829589665566cc
   9_eco_vt.def           a4ce37bfa9d79b1d6652ea6d21c17476398e999fa877609b5e4a94fc27abd574
   9_eco_vt.v             63dcae93dbfdb531794f99326ea0d3ccec31091e7f343b6e0743b5092d01294a
   9_eco_vt.spef          1ebff81be671ee1f10efebb11ec126857a507db8a991d2e26d8dcf34f9a6ebec
   9_eco_vt.gds           cd8a281944fcf10c7a944d87c387c6aca2e9084873c8bfc8417d5758a8a77737

r08's record compared these files with r07's and found them equal, but did
not list the hashes; they were taken here from r08's own build folder.
Before the run, make recomputed every stamp of release 1.0's stages in the
clone and found all 15 unchanged, so no stage of release 1.0 ran again and
its flow, RTL and constraints are release 1.0's.

The run started at 05:22, 3 h 40 min after the session began, once r10 had
recorded the figures that the record check compares with. It was not
started at the beginning of a session.

Repeatability
-------------

Every file that the ECO wrote equals r10's byte for byte: the patched
synthesis, the cone, the list of nets to route, the three ECO databases,
the DEF and the netlist, and the abstract and the three timing models. The
SPEF differs only in its ``*DATE`` line, and the GDS in 906 bytes of time
stamps; KLayout's layout comparison found the two GDS files identical. The
route took the same three attempts and released the same 13 neighbours.

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Wall time
   * - patched copy, synthesis and cone
     - 2 min
   * - cone copy, sweep, placement and global route
     - 2 min
   * - detailed route, three attempts with the router's check
     - 9 min
   * - fill, extraction and timing of both modes at both corners
     - 3 min
   * - GDS and views
     - 2 min
   * - sign-off command and own scripts
     - 30 min
   * - bump-fed drops
     - 8 min

A clean-clone CI run shared the machine for the first 16 minutes.

Sign-off
--------

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS vector_rename_ring_reach: 32 passed; not applicable: antenna, levels

Its figures are r10's: 188 cells added, 127 removed, none resized or moved,
410 nets rerouted (goal at most 540), setup +11.2 ps at SS, hold +5.1 ps at
FF, 134.3 mW, a drop of 1.40% on VDD and 1.44% on VSS with every M9 pin fed,
671,093 um of wire, coverage 99.82% and 99.27%, mutants 27 of 30 and 19 of
20, and the six planted ring faults each caught.

Own scripts
-----------

The scan shift simulation shifted 256 or 257 bits through each of the 8
chains with no mismatch, the reset simulation found no unknown control
output in its four phases, the clock report gave 313.2 ps of insertion and
66.0 ps of skew at SS and 188.1 ps and 34.0 ps at FF, the cell mix 3.00% hold
buffers and no SLVT, and the floorplan check 50.9% utilization. Fed from the
bumps, the block drops 5.04% on VDD and 8.16% on VSS at sign-off's power and
3.28% and 4.95% with each macro at the specification's power alone, as in
r08 and r10.

CI
--

`.ci/run` on a clean clone of 5ac1f38 with an empty HOME passed in 16 min
21 s, beside this run's ECO stages. It now also runs the patched copy's
lock, design, bench, coverage and mutants and the ECO tools' failing
inputs. Before release 1.1, CI took 29.7 min on a clean clone of 6191d09,
beside a detailed route. The two figures were taken under different loads,
so they show no more than that CI stays well within its limit.
