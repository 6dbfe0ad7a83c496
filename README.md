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

Release 2.0, routed after the ECO in run r13 and drawn from the GDS by `make picture PICTURE_RUN=r13`.
Macros: queue `q`, checkpoint `c`, rename log `l`.

## Targets and results

Release 2.0's layout, run r13, met setup by +10.7 ps at SS and hold by
+5.2 ps at FF in the flow's own timing after its ECO, with no router
violation. Its sign-off run had not ended when this table was written, so
the table still gives release 1.0's figures
([runs/r13_layout.rst](runs/r13_layout.rst)).

Figures name the run and the tool that made them: `signoff` (release run
r08 at commit 59b7f66, build/signoff/vector_rename/report.json), the
project's own scripts on the same database (build/own/), or the flow's own
reports.

| Target (specification) | Limit | Measured | Run and source |
|---|---|---|---|
| Clock, slow corner setup | 1.111 ns, WNS >= 0 | +11.2 ps at SS (+233 ps TT, +286 ps FF) | r08, signoff |
| Hold, every corner | met | +6.6 ps at FF, +11.7 ps at TT, +15.3 ps at SS | r08, signoff |
| Throughput | 4.0 micro-ops a cycle | 4.0 (`FIGURE uops_per_cycle`) | r08, signoff bench (workload) |
| Dispatch to first micro-op | at most 7 cycles | within 7 cycles (the bench checks the bound) | r08, signoff bench (test=latency) |
| Redirect to renaming resumed | at most 5 cycles | r+4 at worst | r08, signoff bench (test=latency) |
| Size | 85,248 cells synthesised (the plan's 50,000 corrected, specification, Size by unit) | 85,248 synthesised, 92,718 placed (taps, fill and decaps left out) | r08, signoff and cell_mix.tcl |
| Die area | at most 33,117 um2 (goal) | 33,116.7 um2, an L in a 181.98 um square | r08, signoff |
| Utilization of the L | 46% at RTL freeze | 47.6% at floorplan (r05), 50.9% routed | r08, check_floorplan.tcl |
| Clock skew, flops and SRAM pins | 80 ps (spread of latest arrivals, specification, Clocks and test) | 66.0 ps SS, 34.0 ps FF; sign-off's `clock_skew_ns` 0.108 ns | r08, clock_report.tcl and signoff |
| Clock insertion delay | 350 ps | 313.2 ps SS, 188.1 ps FF | r08, clock_report.tcl |
| SRAM clock against its flops | hand-off table | within 20.1 ps SS and 16.4 ps FF (runs/r07_sram_clock_arrival.csv, equal in r08) | r08, clock_report.tcl |
| Hold buffers | at most 10% of cell area | 3.00% (4,502 cells) | r08, cell_mix.tcl |
| SLVT cells | at most 25% of cells | 0% (LVT and RVT only) | r08, cell_mix.tcl |
| Static IR drop per rail | 2% | 1.40% VDD, 1.44% VSS (signoff, every M9 pin fed along its length); fed from 16 um bumps at a 50 um pitch a rail, 5.04% VDD and 8.16% VSS at sign-off's power (`make own-ir-bumps`) and 3.28% VDD and 4.95% VSS with each macro at the specification's power alone (`make own-ir-spec-macros`), open | r08, signoff and flow/ir.tcl |
| Electrical | slew 320 ps, no bare port | 0 pins over (worst 284 ps at SS), 0 ports without a buffer | r08, signoff |
| Routing | no overflow, no DRC | 0 router markers, 0 opens or shorts; signoff drc passed (73 of 361 windows; 18 rules that stock blocks also break are not judged) | r08, signoff |
| Power | for information | 134.3 mW on the workload at SS with each macro's Liberty clock energy and the specification's figure; 57.5 mW with the specification's figure alone (specification, Power) | r08, signoff and scripts/macro_power_table.py |
| Scan | 8 chains that shift | 8 chains of 1,077 to 1,078 shift 256 or 257 bits with no mismatch | r08, scan_shift_sim.sh |
| Reset | no unknown control output | 0 unknown in four reset phases | r08, reset_sim.sh |
| Mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | r08, signoff |
| Coverage | 90% of lines and branches | 99.82% of lines, 99.27% of branches | r08, signoff |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 30 checks passed; release 1.1: SIGNOFF PASS under `--release`, 32 checks passed | r08 and r11, signoff |

## Building and testing

The project needs the installed tools of its machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off
command. Only `signoff` judges sign-off, and the design is signed off only
when it reports SIGNOFF PASS.

CI runs .ci/run, which installs any Debian package that it lacks, checks the
installed tools and the ASAP7 platform, and calls the test command:

    make -j 8 ci

It runs `signoff run signoff/vector_rename.toml --only lock,design,bench,coverage,mutants`,
the RTL assertion on a live checkpoint id, the bench's unknown-bit check in
Icarus, the four-state reset check, the flow through global placement with
its constraint, macro and supply checks, the floorplan and scan check, each
of those two on an input made to fail it, and `signoff run --early` on the
placed database.

| Target | What it does |
|---|---|
| `make place` | synthesis to placement |
| `make final gds` | clock tree, global and detailed routing, final database and GDS |
| `make eco` | the ECO stage on the routed database: timing and slew repair, port buffers, a detailed route of the whole block from the repaired guides, RVT cells on the last short paths swapped for their LVT twins, and the GDS |
| `make views` | the hand-off views of the ECO database (integration notes, Hand-off views) |
| `make signoff` | the ECO and the views, then the whole `signoff` run beside `make own-checks`, and last `make own-ir-bumps`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks`, `make own-checks-bad` | the own scripts (scan shift, four-state reset, floorplan, clock report, cell mix), and each on an input made to fail it |
| `make own-ir-bumps`, `make own-ir-spec-macros` | the drop fed from bumps, at sign-off's power and with each macro at the specification's power alone |
| `make picture`, `make unit-size` | the layout picture of the ECO database, and cells and area by unit |

Every stage keeps its database and runs again only when the content of its
inputs changes. Build results go to build/, which may be a link to a cache
folder. A detailed route takes about 70 minutes and 32 GB on eight threads.

The ECOs of releases 1.1 and 1.2 (eco/ring_reach/ and eco/mirror_pins/, with
their configurations in signoff/ and their views in views/ring_reach/) stay in
the tree outside the build and CI. They run at commit d9ff281, whose Makefile
includes them and whose rtl/ is release 1.0's.

## Releases

Each release is named by its commit, and [doc/releases.rst](doc/releases.rst)
gives its contents, figures and release run.

- **Release 1.0** is commit 59b7f66. Release run r08 (`make signoff
  SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder)
  ended **SIGNOFF PASS** with 30 checks, and every own script passed
  ([runs/r08_release.rst](runs/r08_release.rst)).
- **Release 1.1** is commit 5ac1f38, an ECO on release 1.0's database that
  widens the register ring's hop count from 4 to 8 bits. Release run r11
  (`make signoff-ring-reach SIGNOFF_FLAGS=--release` in a fresh clone) ended
  **SIGNOFF PASS** with 32 checks, and every own script passed
  ([runs/r11_release.rst](runs/r11_release.rst)).
- **Release 2.0** is the block laid out again from RTL that holds release
  1.1's ring format and mends seven faults at the ports (held tags until
  their writer's writeback, groups that end a 64-micro-op instruction,
  widening under a fractional LMUL, 64-bit AVL, discard range, region
  liveness and the mode bits over a core reset). Run r13 laid it out at
  commit 7c6272e; its sign-off run had not ended when this was written.
- **Release 1.2**, mirror-capable pins (metal-only ECO on release 1.1's
  database, `make signoff-mirror-pins`): not built. Run r12 moved the 672
  pins, and its route stopped after six attempts on a violation between two
  routed nets ([runs/r12_mirror_pins_route.rst](runs/r12_mirror_pins_route.rst)).

## Open items

Nothing stands in signoff/pending. The design review, runs/ and
doc/releases.rst give the details.

- Release 2.0 has no sign-off verdict yet, and its figures in the
  integration notes are still release 1.0's (r08) where they name r08.
- Fed from bumps alone, release 1.0 drops more than 2%: 5.04% on VDD and
  8.16% on VSS at sign-off's power, and 3.28% and 4.95% with each macro at
  the specification's power alone (r08). The 2% target holds with every M9
  pin fed along its length (specification, Power, and integration notes,
  Power).
- A mirrored instance would put pins off the routing tracks, so the block is
  placed at R0 only, and its timing models carry neither the derates nor the
  uncertainty (integration notes, Placement and Timing models). Release 1.2,
  which would move the pins, is not built: its route cannot mend a violation
  between two nets that it has both routed (r12).
- The block is 92,199 cells after synthesis (r13), against the plan's
  50,000. The specification (Size by unit) gives where they go.
- Four mutants survive, within the bars. Two lost resets of map restore
  selects (map_table.v:81) and the queue read block in the committed restore
  (recovery_control.v:222, design review, R29) are taken as equivalent. The
  premark tag select (map_table.v:115) gives an unknown tag, which sign-off's
  two-state simulations cannot see (design review, R28).
- The rename group rule that keeps a vector side that retires whole
  instructions from stalling the block is argued for 96 registers
  (specification, Cracker), not for every PHYS_REGS.
