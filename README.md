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

Release 2.0, routed after the ECO in run r14 and drawn from the GDS by `make picture PICTURE_RUN=r14`.
Macros: queue `q`, checkpoint `c`, rename log `l`.

## Targets and results

Figures come from run r14, release 2.0's layout, and name the tool that
made them: `signoff` (the release run `make signoff SIGNOFF_FLAGS=--release`
at commit 63c09bf, build/signoff/vector_rename/report.json), the project's
own scripts on the same ECO database (build/own/), or the flow's own
reports. The release run ended SIGNOFF PASS with 31 checks, and every own
script passed.

| Target (specification) | Limit | Measured | Run and source |
|---|---|---|---|
| Clock, slow corner setup | 1.111 ns, WNS >= 0 | +10.6 ps at SS (+234 ps TT, +286 ps FF) | r14, signoff |
| Hold, every corner | met | +5.4 ps at FF, +12.1 ps at TT, +9.1 ps at SS | r14, signoff |
| Throughput | 4.0 micro-ops a cycle | 4.0 (`FIGURE uops_per_cycle`) | r14, signoff bench (workload) |
| Dispatch to first micro-op | at most 7 cycles | within 7 cycles (the bench checks the bound) | r14, signoff bench (test=latency) |
| Redirect to renaming resumed | at most 5 cycles | r+4 at worst | r14, signoff bench (test=latency) |
| Size | the plan's 50,000 cells, corrected in the specification (Size by unit) | 92,199 synthesised, 101,178 placed (taps, fill and decaps left out) | r14, signoff and cell_mix.tcl |
| Die area | at most 33,117 um2 (goal) | 33,116.7 um2, an L in a 181.98 um square | r14, signoff |
| Utilization of the L | band 44 to 56% | 50.7% at floorplan, 55.0% routed | r13 and r14, check_floorplan.tcl |
| Clock skew, flops and SRAM pins | 80 ps (spread of latest arrivals, specification, Clocks and test) | 58.0 ps SS, 37.6 ps FF; sign-off's `clock_skew_ns` 0.074 ns | r14, clock_report.tcl and signoff |
| Clock insertion delay | 350 ps | 339.5 ps SS, 201.8 ps FF | r14, clock_report.tcl |
| SRAM clock against its flops | hand-off table | within 46.0 ps SS and 20.3 ps FF (runs/r14_sram_clock_arrival.csv) | r14, clock_report.tcl |
| Hold buffers | at most 10% of cell area | 2.72% (4,496 cells) | r14, cell_mix.tcl |
| SLVT cells | at most 25% of cells | 0% (LVT and RVT only) | r14, cell_mix.tcl |
| Static IR drop per rail | 2% | 1.40% VDD, 1.44% VSS (signoff, every M9 pin fed along its length); fed from 16 um bumps at a 50 um pitch a rail, 5.07% VDD and 8.24% VSS at sign-off's power (`make own-ir-bumps`), open | r14, signoff and flow/ir.tcl |
| Electrical | slew 320 ps, no bare port | 0 pins over (worst 284.4 ps at SS), every port buffered | r14, signoff |
| Routing | no overflow, no DRC | 0 overflow, 0 router markers, 0 opens or shorts; signoff drc passed (73 of 361 windows; rules that stock blocks also break are not judged) | r14, signoff |
| Power | for information | 136.1 mW on the workload at SS with each macro's Liberty clock energy and the specification's figure | r14, signoff |
| Scan | 8 chains that shift | 8 chains of 1,135 to 1,136 shift 256 or 257 bits with no mismatch | r14, scan_shift_sim.sh |
| Reset | no unknown control output | 0 unknown in four reset phases | r14, reset_sim.sh |
| Clock-domain crossings | every crossing by a listed scheme | passed, 7 of 7 items | r14, signoff |
| Mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | r14, signoff |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.33% of branches | r14, signoff |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 31 checks (r14), and 30 from an empty folder with `lock` not applicable (r15); release 1.0: 30 checks (r08); release 1.1: 32 checks (r11) | r14, signoff |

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
  liveness and the mode bits over a core reset), and is commit 63c09bf.
  Run r14 laid it out with the mended scan stitch, and its release run
  (`make signoff SIGNOFF_FLAGS=--release` on the working tree's build
  folder, whose stages from global placement on r14 built) ended
  **SIGNOFF PASS** with 31 checks, and every own script passed
  ([runs/r14_release.rst](runs/r14_release.rst)). Run r15 made the release
  run again in a fresh clone at 63c09bf with an empty build folder: SIGNOFF
  PASS with 30 checks (`lock` not applicable in that clone's folder, and
  passed when run alone at 63c09bf), every own script passed, and the views
  and figures equal r14's ([runs/r15_release.rst](runs/r15_release.rst)).
  The layout before it, r13,
  failed `crossings` ([runs/r13_layout.rst](runs/r13_layout.rst)).
- **Release 1.2**, mirror-capable pins (metal-only ECO on release 1.1's
  database, `make signoff-mirror-pins`): not built. Run r12 moved the 672
  pins, and its route stopped after six attempts on a violation between two
  routed nets ([runs/r12_mirror_pins_route.rst](runs/r12_mirror_pins_route.rst)).

## Open items

The design review, runs/ and doc/releases.rst give the details.

- Fed from bumps alone, the block drops more than 2%: 5.07% on VDD and
  8.24% on VSS at sign-off's power, and 4.28% and 5.04% with each macro at
  the specification's power alone (both r14). The 2% target
  holds with every M9 pin fed along its length (specification, Power, and
  integration notes, Power).
- A mirrored instance would put pins off the routing tracks, so the block is
  placed at R0 only, and its timing models carry neither the derates nor the
  uncertainty (integration notes, Placement and Timing models). Release 1.2,
  which would move the pins, is not built: its route cannot mend a violation
  between two nets that it has both routed (r12).
- r14's SRAM clock pins stand up to 46.0 ps at SS from their flops' mean
  (20.1 ps in release 1.0), and the latest of them sets the insertion delay,
  339.5 ps at SS against the 350 ps limit.
- The block is 92,199 cells after synthesis (r13 and r15), against the plan's
  50,000. The specification (Size by unit) gives where they go.
- Four mutants survive, within the bars. Two lost resets of map restore
  selects (map_table.v:81) and the queue read block in the committed restore
  (recovery_control.v:222, design review, R29) are taken as equivalent. The
  premark tag select (map_table.v:115) gives an unknown tag, which sign-off's
  two-state simulations cannot see (design review, R28).
- The rename group rule that keeps a vector side that retires whole
  instructions from stalling the block is argued for 96 registers
  (specification, Cracker), not for every PHYS_REGS.
