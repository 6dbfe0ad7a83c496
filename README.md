# Karakol-REN: vector_rename

`vector_rename` is the vector register rename unit of the server core. It takes
up to four decoded vector instructions a cycle from the scalar dispatch block,
queues 128 of them, cracks each into one micro-op per register of its group
(RISC-V vector extension 1.0, groups of one to eight), renames the 32
architectural vector registers onto 96 physical registers and sends four
renamed micro-ops a cycle to the vector issue queues. A mispredicted branch
restores the rename state from one of 32 checkpoints. The block is flat, in
ASAP7, at 900 MHz, with 22 register-file macros in an L-shaped outline that
leaves the north-east corner to the scalar dispatch block.

![Routed layout of vector_rename](doc/images/route.png)

The picture is the routed GDS of run r05 (see runs/), with the M8 and M9
power mesh over the logic. The design is **not signed off**. The whole
sign-off run of r05 on its final database is summarised below, and its open
items are listed in signoff/pending and at the end of this file.

## Targets and results

Figures name the run and the tool that made them: `signoff` (the whole run
of r05, build/signoff/vector_rename/report.json), the project's own scripts
on the same database (build/own/), or the flow's own reports.

| Target (specification) | Limit | Measured | Run and source |
|---|---|---|---|
| Clock, slow corner setup | 1.111 ns, WNS >= 0 | -22.75 ps, 122 of 18,556 endpoints (before the ECO) | r05, signoff |
| Hold, every corner | met | -1.3 ps at FF, 7 endpoints into macro write data (before the ECO); met at SS and TT | r05, signoff |
| Throughput | 4.0 micro-ops a cycle | 4.0 (`FIGURE uops_per_cycle`) | bench workload |
| Dispatch to first micro-op | at most 7 cycles | 7 cycles | bench latency |
| Redirect to renaming resumed | at most 5 cycles | 4 cycles | bench latency |
| Size | about 50,000 cells | 85,270 synthesised, 91,982 routed (taps and fill left out) | r05, flow |
| Utilization of the L | 46% at RTL freeze | 47.6% at floorplan, 50.7% routed | r05, flow and check_floorplan.tcl |
| Clock skew, flops and SRAM pins | 80 ps | 65.4 ps SS, 33.9 ps FF | r05, clock_report.tcl |
| Clock insertion delay | 350 ps | 312.5 ps SS, 187.7 ps FF | r05, clock_report.tcl |
| SRAM clock against its flops | hand-off table | within 20.9 ps SS and 15.9 ps FF | r05, clock_report.tcl |
| Hold buffers | at most 10% of cell area | 2.56% (3,814 cells) | r05, cell_mix.tcl |
| SLVT cells | at most 25% of cells | 0% (LVT and RVT only) | r05, cell_mix.tcl |
| Static IR drop per rail | 2% | 1.40% VDD, 1.44% VSS (signoff, fed at the M9 pins); 2.84% and 4.64% in the flow's own analysis from bumps at a 50 um pitch, at placement | r05 |
| Routing | no overflow, no DRC | no global-route overflow, 0 router markers; signoff drc passed (73 of 361 windows; 18 rules that stock blocks also break are not judged) | r05 |
| Scan | 8 chains that shift | 8 chains of 1,077 to 1,078 shift 256 bits with no mismatch | r05, scan_shift_sim.sh |
| Reset | no unknown control output | 0 unknown in four reset phases | r05, reset_sim.sh |
| Mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 90% (18 of 20), committed bench | signoff --only mutants, build/bench_r25/mut2 |
| Coverage | 90% of lines and branches | open: the line-coverage build fails +test=recovery (see Open items) | r05, signoff |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL (see below) | r05, signoff |

## Using the repository

The project needs the installed tools of its machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off
command. Only `signoff` judges sign-off, and only its SIGNOFF PASS counts.

The test command, which CI runs, is:

    make -j 3 ci

It runs `signoff run signoff/vector_rename.toml --only lock,design,bench,coverage,mutants`,
the RTL assertion on a live checkpoint id, the flow through global placement
with its constraint, macro and supply checks, the floorplan and scan check,
and `signoff run --early` on the placed database.

Other targets: `make place` (synthesis to placement), `make final gds`
(clock tree, global and detailed routing, final database and GDS), `make eco`
(the ECO stage on the routed database: timing and slew repair, port buffers,
a detailed route of the changed nets and its GDS), `make views` (hand-off
views of the ECO database), and `make signoff` (the ECO, then the whole
`signoff` run on the ECO database beside the project's own scripts;
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv). Every stage keeps its
database, and a stage runs again only when the content of its inputs
changes. Build results go to build/, which may be a link to a cache folder.

The project's own scripts, run by `make own-checks` and `make signoff`, cover
the targets that `signoff` does not measure: a scan shift simulation through
every chain (scripts/scan_shift_sim.sh), a four-state reset simulation in
Icarus (scripts/reset_sim.sh), the utilization of the L and the floorplan and
scan targets (scripts/check_floorplan.tcl), clock skew, insertion delay and
the SRAM arrival table at both corners (scripts/clock_report.tcl), and the
hold-buffer and SLVT shares (scripts/cell_mix.tcl). `make own-checks-bad`
runs each on an input made to fail it.

## RTL freeze

The RTL is frozen at commit 3c5b2ae, which cracks memory groups with the
signed log2 of LMUL (review row R25). After freeze an RTL change needs a
reason from a report, a review or a failing test. The outline that the
freeze fixes is given in the specification (Floorplan).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of every unit, one module a file; rtl/macro_models/ holds our models of the two macros |
| tb/, model/ | self-checking testbench and the transaction-level reference model |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's own variant |
| flow/ | Yosys and OpenROAD scripts, one a stage, and their settings |
| scripts/ | the project's own checks of targets that `signoff` does not measure |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, design review |
| runs/ | the runs table and a record of each deciding run |
| tests/ | cases that the project's checks are run on |

## Open items

See signoff/pending, runs/ and the design review. In short:

- The whole sign-off run of r05 (`make signoff SIGNOFF_FLAGS=--record`, on
  the final database before the ECO) ended SIGNOFF FAIL with 22 checks
  passed, among them lvs, equiv, crossings, grid, ir, drc, routing, clocks,
  sdc, constrained and exceptions. It failed slack (setup -22.75 ps at SS, hold -1.3 ps
  at FF) and electrical (91 pins over the slew limit at SS, 12 ports without
  a buffer), which the ECO stage repairs, and coverage.
- The bench, gate-level and mutant items of that run failed on a working copy
  of the testbench that was being changed for the coverage fault (two reset
  runs); with the committed testbench the bench passes 16 of 16 and the mutant
  bars are met. Those failures of the working copy are not yet explained.
- The ECO stage (make eco) repaired setup, hold, slew and 35 bare ports on
  the final database of r05, but its detailed route did not finish in the
  session, so the sign-off run is on the database before the ECO.
- Three mutants survive over all modules and two in control logic, within
  the bars: the queue read block during the committed restore
  (recovery_control.v:165), a constant bit of the premark window slot
  (map_table.v:115), lost resets of two map restore selects (map_table.v:81,
  likely unobservable, since the select is written before it is used) and the
  vl table's write-id compare (cracker.v:948).
- The cell count, 85,270 after synthesis, stays well above the planned
  50,000 even at the smallest allowed `PHYS_REGS` of 96.
