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

![Placement of vector_rename](doc/images/place.png)

The picture is the placed design of run r03 (see runs/). The design is **not
signed off**: the whole sign-off run has not been made yet, and the open items
are listed below and in signoff/pending. The figures of r04 come from the
flow's own reports, not from signoff or the project's scripts.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, slow corner setup | 1.111 ns, WNS >= 0 | +1.0 ps placed; 0.0 ps after the tree; +0.06 ps after global route | r03, r04 |
| Throughput | 4.0 micro-ops a cycle | 4.0 (`FIGURE uops_per_cycle`) | bench workload |
| Dispatch to first micro-op | at most 7 cycles | 7 cycles | bench latency |
| Redirect to renaming resumed | at most 5 cycles | 4 cycles | bench latency |
| Size | about 50,000 cells | 84,367 synthesised, 89,107 placed | r03 |
| Utilization of the L | 46% at RTL freeze | 47.4% at floorplan, 48.6% placed | r03 |
| Clock skew, flops and SRAM pins | 80 ps | 28.9 ps SS, 26.5 ps FF (flow's report) | r04 |
| Clock insertion delay | 350 ps | 287 to 316 ps SS, 170 to 196 ps FF (flow's report) | r04 |
| Hold, fast corner | met | +4.7 ps after the tree, +5.0 ps after global route | r04 |
| Hold buffers | at most 10% of cell area | 141 inserted after global route; share not yet measured | r04 |
| SLVT cells | at most 25% of cells | 0% (LVT and RVT only) | r03 |
| Static IR drop per rail | 2% | 7.98% (own estimate at placement) | r03 |
| Routing | no overflow, no DRC | no overflow at global route; detailed routing not finished | r04 |
| Mutants | 85% of 30, 70% of 20 | 83% (25 of 30), 90% (18 of 20) | CI |
| Coverage | 90% of lines and branches | passed | CI |
| Whole sign-off | SIGNOFF PASS | not run | |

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

- detailed routing, fill, GDS, the hand-off views and a whole sign-off run
  on the committed netlist;
- static IR drop, 8.0% on VDD and 11.8% on VSS in the flow's own analysis
  at placement, against 2%;
- five surviving mutants over all modules, one more than the bar allows;
- review row R25, a cracking fault for memory accesses under a fractional
  LMUL with EEW above SEW;
- the cell count, 84,367 after synthesis, well above the planned 50,000
  even at the smallest allowed `PHYS_REGS` of 96;
- RTL freeze is not declared yet.
