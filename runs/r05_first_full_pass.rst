r05: frozen RTL through every stage to GDS, ECO and sign-off
=============================================================

Run r05 is the first run of the frozen RTL (commit 3c5b2ae, with the signed
LMUL of review row R25) through every stage of the flow, from synthesis to
the ECO stage, followed by the whole sign-off run. It was made with `make
gds`, then `make signoff`, from committed files. Two things changed in the
flow before it started: the scan_out ports lost their second driver, and the
power grid was made denser above M5.

Power grid
----------

The flow's own static analysis of r03 read 8.0% on VDD and 11.8% on VSS
from bumps at a 50 um pitch. Trial grids were built on the floorplan of r03
with the cells of its placement (its 16,267 repair buffers left out, so the
figures are lower than a full run's) and analysed the same way.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as r03 (M5, M6 at 5.4 um, M7 to M9 at 10.8 um)
     - 7.00%
     - 9.92%
   * - M5 at 2.7 um
     - 6.82%
     - not run
   * - M5 and M6 at 2.7 um, M7 at 5.4 um
     - 4.69%
     - 7.12%
   * - M6 at 2.7 um, M7 to M9 at 5.4 um
     - 2.93%
     - 4.76%
   * - as above, M8 and M9 2.0 um wide (kept)
     - 2.61%
     - 4.03%

The worst points are the six checkpoint macros on the west edge, which lie
farthest from the VSS bumps. Denser M5 gained little, so the drop sits in
the upper straps and their vias. The kept grid, in the full placement of
r05, reads 2.84% on VDD and 4.64% on VSS in the flow's analysis
(reports/ir.txt and logs/ir.log).

Stages
------

.. code-block:: text

   synth_stat.txt:   85270 cells, 11,814 um2 with the macros
   floorplan.txt:    core area of the L 27177.1 um2, utilization of the L 47.6%
   place.txt:        setup WNS 0.3 ps, TNS 0.0 ps
                     89950 cells, 10398.6 um2, macros 2774.9 um2
                     utilization of the L 48.5% of 27177.1 um2
   6_cts.log:        core_clk SS: 8531 clock pins, insertion 248.0 to 304.9 ps, skew 56.9 ps
                     core_clk FF: 8531 clock pins, insertion 151.9 to 188.5 ps, skew 36.6 ps
                     ring_clk SS: 109 clock pins, insertion 76.3 to 116.0 ps, skew 39.7 ps
   cts.txt:          SS setup WNS 0.1 ps, hold WNS 7.5 ps; FF hold WNS 5.0 ps
                     hold buffers: 3722, 271.3 um2 of 10860.2 um2 (2.5%)
   7_route.log:      Total 3740820 1148954 30.71%  0 / 0 / 0 (no overflow)
                     GRT-0018 Total wirelength: 827793 um
   route.txt:        global route SS: setup WNS -2.8 ps, TNS -13.3 ps, hold WNS 15.4 ps
                     global route FF: hold WNS 5.0 ps

The first detailed route of r05 was killed by the kernel at 26 GB, ten
minutes into its first pass, while other jobs on the machine took the rest
of its memory. The routing stage was then split in two, global and
detailed, so that the detailed route started again from the saved global
route without repeating it.

Detailed route, final database and GDS
--------------------------------------

.. code-block:: text

   7_2_detail_route.log:  Total wire length = 669480 um, vias 989200
   detail_route.txt:      detailed route: 0 violations
   final.txt (own extraction with the platform's via resistances):
                          SS: setup WNS -22.7 ps, TNS -881.9 ps, hold WNS 5.7 ps
                          FF: setup WNS 299.0 ps, hold WNS -1.4 ps, TNS -14.9 ps
                          core_clk SS: 8531 clock pins, insertion 228.7 to 287.7 ps, skew 59.0 ps
                          core_clk FF: 8531 clock pins, insertion 143.4 to 174.5 ps, skew 31.1 ps
   8_final.log:           91,982 standard cells and 22 macros besides taps and fill,
                          10,876 um2 of standard cells

Setup lost about 20 ps from global route to the extracted layout, once the
vias were counted. The ECO stage exists for exactly these misses.

ECO
---

The ECO stage read the final database with the flow's parasitics, repaired
slew (15 buffers on 8 nets), setup (38 cells resized, no violating endpoint
left in its estimate) and hold (229 hold buffers), and gave 35 ports back
the buffer that the placer's repair had removed. It changed 314 cells and
left 628 nets to route again.

The first ECO routed those nets in the same session as the repair and was
killed by the kernel at 32.7 GB, in the first pass. The ECO was then split
like the routing stage: the repair writes 9_1_eco.odb and its guides, and a
session of its own routes them. That route peaked at 32.8 GB. It still had
727 markers in its second pass when the sign-off run had to start, and it
was killed by the kernel in its fourth pass (151 markers) once the sign-off
run took memory beside it. The whole sign-off run below was therefore made
on the final database of r05, before the ECO, and the ECO's result is not
measured.

Sign-off
--------

The whole run was `make signoff SIGNOFF_FLAGS=--record` with the
configuration pointed at the final database (6_final.odb and 6_final.gds),
and the project's own scripts beside it on the same database.

.. code-block:: text

   PASS  lock, size, structure, design, lvs, equiv, placement, crossings, grid,
         power, macros, parasitics, corners, rtl
   PASS  drc          73 of 361 windows; 108,489 markers in 18 rules that stock
                      blocks also break are not judged
   PASS  ir           VDD 1.40%, VSS 1.44% (fed at the M9 pins)
   FAIL  slack        setup/func/SS: -0.02275 ns, u_queue.g_bank[0].g_slice[0].u_sram.u_macro/rdata_out[14]
                      to u_cracker.region_table[343]_reg/D; 122 of 18556 endpoints miss, by 0.8819 ns in all
                      hold/func/FF: -0.001345 ns, u_log.write_data[21]_reg/QN to
                      u_log.g_bank[0].u_sram.u_macro/wdata_in[21]; 7 of 18545 endpoints miss
   FAIL  electrical   slew/func/SS: 91 pins over; worst _107495_/A2 0.3542 ns (at most 0.32)
                      port_buffers: 12 ports meet logic with no buffer or pad between
   ERROR coverage     test=reset_core of the line-coverage build does not pass
   FAIL  bench        14 of 16: test=reset_core and test=reset_ring
   FAIL  gatesim      22 of 24: the same two runs on the synthesised netlist
   ERROR mutants      test=reset_core does not pass with no mutant on

   own scripts:  reset_sim PASS (0 unknown in four phases)
                 scan_shift_sim PASS (8 chains, 256 or 257 bits each, no mismatch)
                 clock_report PASS: SS insertion 312.5 ps, skew 65.4 ps; FF 187.7 ps, 33.9 ps
                 SRAM clock against its flops within 20.9 ps (SS) and 15.9 ps (FF)
                 cell_mix PASS: hold buffers 2.56% of cell area, SLVT 0%
                 check_floorplan PASS: utilization of the L 50.7%

The bench, coverage, gatesim and mutant items ran on a working copy of the
testbench, which was being changed while the run started to remove the
coverage build's fault (random numbers drawn within one expression). That
copy fails the two reset runs, and the committed testbench does not: a
clean clone of the repository passes all 16 bench items. The verdicts of
those four items therefore stand for the working copy only. The failure of
the two reset runs is not yet explained.

The shift mode's hold misses of the trial routing, on the functional
crossings into the synchronisers, are gone with the exceptions of the shift
constraints.

.. code-block:: text

   PASS  routing, exceptions, constrained, clocks, sdc, goals
   figures: synth_cells=85248 cell_area_um2=10877 wire_length_um=6.6948e+05 power_mw=134.22
            setup_slack_ns=-0.02275 hold_slack_ns=-0.001345
   SIGNOFF FAIL vector_rename (not signed off): 22 passed; failed: bench, coverage,
   mutants, gatesim, slack, electrical

The run's figures are recorded in runs/signoff.csv.
