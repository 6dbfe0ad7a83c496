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

Figures come from run r13, release 2.0's layout at commit 7c6272e, and name
the tool that made them: `signoff` (`make signoff SIGNOFF_FLAGS=--record`,
build/signoff/vector_rename/report.json), the project's own scripts on the
same ECO database (build/own/), or the flow's own reports. The sign-off run
passed 29 checks and failed one, `crossings`, which stands in signoff/pending
(Open items).

| Target (specification) | Limit | Measured | Run and source |
|---|---|---|---|
| Clock, slow corner setup | 1.111 ns, WNS >= 0 | +10.7 ps at SS (+231 ps TT, +284 ps FF) | r13, signoff |
| Hold, every corner | met | +5.2 ps at FF, +9.7 ps at TT, +13.2 ps at SS | r13, signoff |
| Throughput | 4.0 micro-ops a cycle | 4.0 (`FIGURE uops_per_cycle`) | r13, signoff bench (workload) |
| Dispatch to first micro-op | at most 7 cycles | within 7 cycles (the bench checks the bound) | r13, signoff bench (test=latency) |
| Redirect to renaming resumed | at most 5 cycles | r+4 at worst | r13, signoff bench (test=latency) |
| Size | the plan's 50,000 cells, corrected in the specification (Size by unit) | 92,199 synthesised, 101,324 placed (taps, fill and decaps left out) | r13, signoff and cell_mix.tcl |
| Die area | at most 33,117 um2 (goal) | 33,116.7 um2, an L in a 181.98 um square | r13, signoff |
| Utilization of the L | band 44 to 56% | 50.7% at floorplan, 55.0% routed | r13, check_floorplan.tcl |
| Clock skew, flops and SRAM pins | 80 ps (spread of latest arrivals, specification, Clocks and test) | 66.2 ps SS, 61.9 ps FF; sign-off's `clock_skew_ns` 0.073 ns | r13, clock_report.tcl and signoff |
| Clock insertion delay | 350 ps | 349.6 ps SS, 229.0 ps FF | r13, clock_report.tcl |
| SRAM clock against its flops | hand-off table | within 46.7 ps SS and 25.7 ps FF (runs/r13_sram_clock_arrival.csv) | r13, clock_report.tcl |
| Hold buffers | at most 10% of cell area | 2.80% (4,624 cells) | r13, cell_mix.tcl |
| SLVT cells | at most 25% of cells | 0% (LVT and RVT only) | r13, cell_mix.tcl |
| Static IR drop per rail | 2% | 1.40% VDD, 1.44% VSS (signoff, every M9 pin fed along its length); fed from 16 um bumps at a 50 um pitch a rail, 5.07% VDD and 8.24% VSS at sign-off's power (`make own-ir-bumps`), open | r13, signoff and flow/ir.tcl |
| Electrical | slew 320 ps, no bare port | 0 pins over (worst 318.1 ps at SS), every port buffered | r13, signoff |
| Routing | no overflow, no DRC | 0 overflow, 0 router markers, 0 opens or shorts; signoff drc passed (73 of 361 windows; rules that stock blocks also break are not judged) | r13, signoff |
| Power | for information | 136.1 mW on the workload at SS with each macro's Liberty clock energy and the specification's figure | r13, signoff |
| Scan | 8 chains that shift | 8 chains of 1,135 to 1,136 shift 256 or 257 bits with no mismatch | r13, scan_shift_sim.sh |
| Reset | no unknown control output | 0 unknown in four reset phases | r13, reset_sim.sh |
| Clock-domain crossings | every crossing by a listed scheme | failed: the ring reset synchroniser's first stage also feeds the scan lockup latch | r13, signoff (pending) |
| Mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | r13, signoff |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.33% of branches | r13, signoff |
| Whole sign-off | SIGNOFF PASS | 29 checks passed and `crossings` failed, SIGNOFF FAIL (the pending row was written after the run began; `--only crossings` then reports the check open); release 1.0: SIGNOFF PASS under `--release`, 30 checks (r08); release 1.1: 32 checks (r11) | r13, signoff |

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
  7c6272e and passed 29 of sign-off's 30 checks. It is not signed off: its
  scan stitch fed the scan lockup latch from the ring reset synchroniser's
  first stage. The flow's stitch is mended, and the next layout run from it
  is the release run ([runs/r13_layout.rst](runs/r13_layout.rst)).
- **Release 1.2**, mirror-capable pins (metal-only ECO on release 1.1's
  database, `make signoff-mirror-pins`): not built. Run r12 moved the 672
  pins, and its route stopped after six attempts on a violation between two
  routed nets ([runs/r12_mirror_pins_route.rst](runs/r12_mirror_pins_route.rst)).

## Open items

The design review, runs/ and doc/releases.rst give the details.

- signoff/pending holds one row: in r13's layout the ring reset
  synchroniser's first stage feeds the scan lockup latch as well as its
  second stage, which `crossings` fails. flow/scan_stitch.tcl now keeps
  every first stage off the end of the ring flops, and
  scripts/check_floorplan.tcl fails r13's placed database on it, but no
  layout has been built from the mended stitch yet.
- The integration notes still give release 1.0's figures (r08) for the
  timing models, port timing, power and drop, where they name r08.
- Fed from bumps alone, the block drops more than 2%: 5.07% on VDD and
  8.24% on VSS at sign-off's power (r13), and in release 1.0 3.28% and 4.95%
  with each macro at the specification's power alone (r08). The 2% target
  holds with every M9 pin fed along its length (specification, Power, and
  integration notes, Power).
- A mirrored instance would put pins off the routing tracks, so the block is
  placed at R0 only, and its timing models carry neither the derates nor the
  uncertainty (integration notes, Placement and Timing models). Release 1.2,
  which would move the pins, is not built: its route cannot mend a violation
  between two nets that it has both routed (r12).
- r13's clock tree reaches its flops 349.6 ps after the pin at SS, 0.4 ps
  inside the 350 ps limit, and its SRAM clock pins stand up to 46.7 ps from
  their flops' mean (20.1 ps in release 1.0).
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
