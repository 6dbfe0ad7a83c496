r08: bump-fed drop at the specification's macro power
=====================================================

Sign-off's power on the workload is 134.3 mW, of which 106.4 mW is in the 22
macros. The kit's Liberty gives each macro clock pin 1.345 pJ an edge, which
comes to 76.8 mW for the macros on the workload (73.9 mW of clock energy,
2.8 mW of leakage, 0.1 mW of switching), and sign-off adds the
specification's 1.2 mW for each 32x46 and 2.0 mW for each 64x64 on top,
29.6 mW in all. The bump-fed drop of review row R30 was taken at that power.
We ran it again with each macro at the specification's figure alone, to see
whether the row closes at the power that the target was stated with.

The run used release 1.0's final database and sign-off power table from r08,
unchanged. ``scripts/macro_power_table.py`` writes a copy of the table with
every macro row at its figure from the locked limits, and a second copy with
the macro rows at zero for flow/ir.tcl, which adds the specification's figure
to each macro itself. The target then checks that flow/ir.tcl took the block
at the generator's total. Both sessions ran on two threads.

.. code-block:: text

   make own-ir-spec-macros NUM_THREADS=2 \
     OWN_FINAL_DB=<r08 build>/flow/9_eco_vt.odb \
     OWN_IR_POWER=<r08 build>/signoff/vector_rename/power/instances.tsv \
     OWN_BUILD_DIR=build/own_spec

   fakeregfile_32x46: 18 macros at 1.2 mW each, 56.92 mW in the table
   fakeregfile_64x64: 4 macros at 2.0 mW each, 19.91 mW in the table
   standard cells: 549482 rows, 27.89 mW
   block: 57.49 mW with the macros at the specification's power alone, 134.32 mW with the table's macro power as well
   power: 57.5 mW over 549504 instances from build/own_spec/spec_macros/ir_instances.tsv
   VDD: 12 bumps with 40 feed points, worst drop 20.66 mV (3.28% of 0.63 V) at FILLER_121_2425 at (132.0840, 33.7500) um
   VSS: 10 bumps with 30 feed points, worst drop 31.21 mV (4.95% of 0.63 V) at u_checkpoint.g_macro\[1\].u_sram.u_macro at (4.1200, 25.6800) um

``make own-ir-bumps`` on the same files first gave r08's figures again
(5.04% and 8.16%). A second run of the new target with
``OWN_IR_BUMPS=checkerboard OWN_IR_SITE_Y_UM=25`` fed each rail from twice the
bumps.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Bumps
     - Power
     - VDD
     - VSS
   * - Columns, 25 by 50 um sites (r08)
     - 134.3 mW
     - 5.04% (31.76 mV), checkpoint macro 2
     - 8.16% (51.42 mV), checkpoint macro 1
   * - Columns, 25 by 50 um sites
     - 57.5 mW
     - 3.28% (20.66 mV), row end at (132.1, 33.8) um
     - 4.95% (31.21 mV), checkpoint macro 1
   * - Checkerboard, 25 by 25 um sites
     - 57.5 mW
     - 2.78% (17.54 mV), checkpoint macro 2
     - 3.43% (21.58 mV), checkpoint macro 1

The drop falls by a third on VDD and by two fifths on VSS, but neither rail
meets 2% with either pattern, so R30 stays open.

Where the drop lies
-------------------

The voltage files give the M1 supply pin of every instance. On VSS the drop
rises steadily westward from about 6 mV under the first VSS column, 50 um from
the west edge, to 22 to 27 mV in the cells 10 to 20 um from that edge and
29 to 31 mV at the six checkpoint macros and the BUFx16f macro clock buffers
at x = 9 um beside them. The M9 straps run north to south, so that current
crosses the leg on the M8 straps. VSS is therefore bound by its feed.

On VDD the worst point is no longer the west edge (14 to 19 mV there) but the
west end of a row in the channel east of the first queue bank, where the
BUFx16f macro clock buffer ``macro_clock_buffer_716688`` sits beside the
filler that the report names.
The row's M1 and M2 rails start at x = 131.4 um and first reach M5 at the
strap at 136.6 um, because the strap at 131.2 um falls inside the bank's
1.08 um halo. A VDD bump sits over the bank, with a feed strap at 129.9 um.
The cells under the M5 strap at 136.6 um read 9.9 to 14.7 mV and the row ends
at 131.4 to 132.4 um read up to 20.7 mV. With twice the bumps the cells under
the strap fall to 4.8 to 7.6 mV while the row end still reads 15.4 mV, and
the queue macros going from 41.5 mW in sign-off's count to 14.4 mW took that
point only from 23.6 to 20.7 mV. That part of the drop lies in the rails at the row end, not
in the feed.

Checks and what was not run
---------------------------

``make own-ir-spec-macros-bad`` (part of ``make own-checks-bad``) runs the
generator on two tables under tests/cases, and it fails on each as intended:

.. code-block:: text

   macro_power_table: FAIL (no macro row in tests/cases/macro_power_table_no_macro.tsv)
   macro_power_table: FAIL (no figure under [power] macro_mw in signoff/vector_rename.limits.toml for fakeram7_64x256)

Fed the copy with the macro rows at their figures instead, flow/ir.tcl took
the block at 87.1 mW (each macro at twice its figure), and the total check
stopped the run with ``flow/ir.tcl did not take the block at 57.5 mW``. That
run was made from a scratch make file and is not a target.

OpenROAD writes no voltage by layer in batch mode (its IR drop heat map
reports that it holds no data without the GUI), so the layers named above
are read from where the worst points lie, not from a voltage on each layer.
Sign-off's own drop at the specification's power was not run, since the
command's configuration stays as it is. The figures rest on the macros'
typical-only Liberty and on the specification's macro power, and are
estimates.
