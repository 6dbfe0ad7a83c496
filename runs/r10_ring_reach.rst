r10: the ring reach ECO, signed off
===================================

Run r10 is `make signoff-ring-reach SIGNOFF_FLAGS=--record` in the working
tree at commit 368058c, on the same start database as r09 (release 1.0's
``9_eco_vt.odb`` from r08). It ended **SIGNOFF PASS** with 31 checks passed
(antenna, levels and record not applicable, the last because ``--record``
wrote the figures), and every own script passed. Its figures are release
1.1's rows in runs/signoff.csv.

What changed from r09
---------------------

r09 failed routing on 14 corner spacing violations between new wiring and
held nets, which the router had not checked (runs/r09_ring_reach.rst). The
route stage now gives the held nets their wires back after each attempt and
runs the router's own rule check (``drt::check_drc``) over the area of the
new wiring with every net regular. A violation between two nets releases the
held one, which keeps its wires, and the next attempt starts from the wiring
of the one before, so the router only mends what the check named.

.. code-block:: text

   detailed route, attempt 1, 0 held nets released
   attempt 1: 1 violations
   released: u_ring.out_packet\[5\]
   detailed route, attempt 2, 1 held nets released
   attempt 2: 0 violations
   attempt 2: 17 violations in the router's check with every net regular
   released: _000029_ _000114_ _000120_ _080585_ _080592_ _080661_ _080666_ clknet_3_5_0_ring_clk
     net8557 ring_in_data[22] ring_in_data[28] u_ring.out_packet\[6\] u_ring.out_packet\[8\]
   detailed route, attempt 3, 14 held nets released
   attempt 3: 0 violations
   attempt 3: 9 violations in the router's check with every net regular
   violations within one net, not acted on: _064113_ _080724_

The nine that remain lie within two nets that release 1.0 routed and the ECO
did not touch. Release 1.0's sign-off passed with them, and so did r10's
routing check. Two attempts of an earlier form, which routed the ECO's nets
afresh in every attempt, did not converge in six: each new route met other
held nets. The three attempts took 12 minutes in all.

One released net, ``clknet_3_5_0_ring_clk``, is a leaf net of the
``ring_clk`` tree. Its wire was mended where the check named it, and the
tree's cells, places and sinks are unchanged (``[frozen]`` clock_tree). The
ring's port skew at SS is 6.6 ps against its 500 ps limit.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r08 (release 1.0)
     - r10 (release 1.1)
   * - cells added, removed, resized, moved
     -
     - 188, 127, 0, 0
   * - nets rerouted (sign-off)
     -
     - 410 (goal at most 540)
   * - synthesised cells
     - 85,248
     - 85,378
   * - placed cells
     - 92,718
     - 92,779
   * - setup, func, SS / TT / FF
     - +11.2 / +233.3 / +286.3 ps
     - +11.2 / +233.3 / +286.3 ps
   * - hold, func, SS / TT / FF
     - +15.3 / +11.7 / +6.6 ps
     - +15.3 / +11.7 / +5.1 ps
   * - power on the workload, SS
     - 134.3 mW
     - 134.3 mW
   * - drop, sign-off (every M9 pin fed)
     - 1.40% VDD, 1.44% VSS
     - 1.40% VDD, 1.44% VSS
   * - drop from bumps, sign-off's power
     - 5.04% VDD, 8.16% VSS
     - 5.04% VDD, 8.16% VSS
   * - drop from bumps, the specification's macro power
     - 3.28% VDD, 4.95% VSS
     - 3.28% VDD, 4.95% VSS
   * - wire length
     - 670,596 um
     - 671,093 um
   * - coverage, lines and branches
     - 99.82%, 99.27%
     - 99.82%, 99.27%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The 410 nets rerouted are the 188 new nets, the 82 start nets whose pins
changed, the 13 neighbours released by the check and the 127 nets removed
with the dead gates, which sign-off counts as well. Hold at FF is the scan
path from the leaf register ``u_ring.log_copy[6]_reg`` to
``u_ring.free_copy[1]_reg/SI``, +5.1 ps. The stage's own timing reads the
same figure for the paths out of the leaf registers, and hold into the
output packet register is +24.5 ps at FF.

The bench on the patched copy passed 16 of 16 items, gate-level simulation
24 of 24, and all six planted ring faults were caught by the run
``test=reset_ring,ring_hops,ring_replay,ring_reset_hops``. Equivalence with
the patched synthesis, crossings, frozen, goals, drc and lvs passed.

What was not run
----------------

The stage stops rather than repairs if a ring path misses hold or setup or a
pin breaks a slew, capacitance or fanout limit. None did here, so the repair
branch that the plan describes has not been written or run. Release 1.0 was
not built again in this run: its stages came from the working build, whose
``9_eco_vt.odb`` equals r08's byte for byte, and make found every stamp
unchanged.
