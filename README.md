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

The picture is drawn by `make ring-reach-picture PICTURE_RUN=r09` from the
routed GDS of release 1.1's ECO, without the supply mesh: the L, the 22
macros (queue `q`, checkpoint `c`, rename log `l`) and the signal layers. The
ECO's new cells sit at the west edge between `c5` and `l0`, and at this
scale the layout looks as release 1.0's does.

**Release 1.0** is commit 59b7f66, tagged `v1.0`. Its release run r08,
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build
folder, built every stage from committed files and ended **SIGNOFF PASS**
with 30 checks passed under the release bars, and every own script passed
(runs/r08_release.rst). Every database it built equals the one that r07
signed off. What remains open is listed at the end of this file.

**Release 1.1** is commit 5ac1f38, tagged `v1.1`. It widens the register
ring's hop count from 4 to 8 bits, as an ECO on release 1.0's signed-off
database. Its release run r11, `make signoff-ring-reach
SIGNOFF_FLAGS=--release` in a fresh clone, ended **SIGNOFF PASS** with 32
checks passed under the release bars, frozen and goals among them, and every
own script passed (runs/r11_release.rst, and Release 1.1 below).

## Targets and results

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

## Using the repository

The project needs the installed tools of its machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off
command. Only `signoff` judges sign-off, and only its SIGNOFF PASS counts.

The test command, which CI runs, is:

    make -j 8 ci

It runs `signoff run signoff/vector_rename.toml --only lock,design,bench,coverage,mutants`,
the same checks of release 1.1's patched copy (`make ring-reach-function`), the
ECO tools on inputs made to stop them (`make ring-reach-bad`),
the RTL assertion on a live checkpoint id, the bench's unknown-bit check in
Icarus on a micro-op with one unknown bit, the flow through global placement
with its constraint, macro and supply checks, the floorplan and scan check,
and `signoff run --early` on the placed database.

Other targets: `make place` (synthesis to placement), `make final gds`
(clock tree, global and detailed routing, final database and GDS), `make eco`
(the ECO stage on the routed database: timing and slew repair, port buffers,
a detailed route of the whole block from the repaired guides, a swap of RVT
cells on the last short paths for their LVT twins, and the GDS), `make
views` (hand-off views of the ECO database), `make picture` (the layout
picture), `make unit-size` (cells and area by unit), and `make signoff` (the
ECO and the views, then the whole `signoff` run on the ECO database beside
the project's own scripts, and last the bump-fed drop, `make
own-ir-bumps`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv), `make
own-ir-spec-macros` (the same drop with each macro at the specification's
power alone), and release 1.1's `make eco-ring-reach` and `make
signoff-ring-reach` (see Release 1.1). Every stage
keeps its database, and a stage runs again only when the content of its
inputs changes. Build results go to build/, which may be a link to a cache
folder. A detailed route takes about 70 minutes and 32 GB on eight threads:
run nothing large beside it.

The project's own scripts, run by `make own-checks` and `make signoff`, cover
the targets that `signoff` does not measure: a scan shift simulation through
every chain (scripts/scan_shift_sim.sh), a four-state reset simulation in
Icarus (scripts/reset_sim.sh), the utilization of the L and the floorplan and
scan targets (scripts/check_floorplan.tcl), clock skew, insertion delay and
the SRAM arrival table at both corners (scripts/clock_report.tcl), and the
hold-buffer and SLVT shares (scripts/cell_mix.tcl). `make own-checks-bad`
runs each on an input made to fail it.

## Hand-off

`make views` writes the hand-off views from the signed-off ECO database into
build/flow/views/, one OpenROAD session a corner: the GDS, the abstract LEF
with the pins in our own order, a Liberty timing model at each of SS, TT and
FF (written without driving cells), the netlist and SPEF, and the SDC of both
modes as timed. `make signoff` builds them before it runs the command. The
abstract and the three timing models are committed under views/, and every
whole sign-off run checks that the ones it builds equal them (`rebuilt`).
Release 1.1's are under views/ring_reach/, written by the same script from
the ECO database through `make eco-ring-reach`.
The GDS, netlist, SPEF and database stay build results. The integration
notes (doc/integration.rst) tell a chip team how to place, time, feed and
test an instance.

## Release 1.0

Release 1.0 is the tree at commit 59b7f66 (annotated tag `v1.0`), signed off
by release run r08. It contains:

- the frozen RTL (3c5b2ae) and our models of the two macros;
- the bench and the reference model;
- the constraints of both modes;
- the Yosys and OpenROAD flow with its ECO stage;
- the sign-off configuration with the locked limits and an empty pending list;
- the hand-off abstract and the SS, TT and FF timing models under views/;
- the specification, interface, integration notes and design review;
- the run records up to r07.

`make views` builds the GDS, netlist, SPEF and SDC. The SRAM arrival table,
the macros' power and every figure that rests on the macros' typical-only
Liberty are estimates. The items under Open items below stay open in the
release. Commits after 59b7f66 change the bench (a process a test phase, a
dispatch check at exceptions, the unknown-bit case in Icarus) and the
documents and runs, and they are not part of release 1.0.

## Release 1.1

Release 1.1 lets a ring request reach the 256th node downstream, for chips
with more than 16 cores on one register ring. The hop count has 8 bits, in
bits 31:28 and 24:21 of the packet, and the address keeps 5 bits (20:16).
Packets with bits 24:21 zero behave as in release 1.0. Every node on the ring
must take the new format, and a ring master must never send an address above
31 (interface and integration notes, Register ring).

The change is an ECO on release 1.0's routed database, and release 1.0's
RTL, bench, model, constraints, flow and views stay as they are, so `make
signoff` still builds release 1.0. Its parts:

- eco/ring_reach/: the RTL patch (`config_ring` only), the bench and model
  patches with the new ring checks, the ECO scripts and their make file;
- `make eco-ring-reach`: the patched copy under build/ring_reach/src, its
  synthesis by release 1.0's script, the output packet register's cone (188
  cells) copied into release 1.0's database with the dead gates removed (127),
  the new cells placed with every start cell locked, the changed nets routed
  alone with every other net held, the timing of both modes at both corners,
  the GDS and the views;
- signoff/vector_rename_ring_reach.toml, with release 1.0's locked limits, a
  `[frozen]` table against release 1.0's database, goals on the cells added
  and moved and the nets rerouted, and the six planted ring faults;
- views/ring_reach/: the abstract (equal to release 1.0's) and the SS, TT and
  FF timing models;
- `make signoff-ring-reach`: release 1.0's database if it is missing, the
  ECO and the views, then the command and the own scripts on the ECO
  database, and the bump-fed drops.

Figures of release 1.1 (run r10, beside release 1.0's r08 where they differ):

| Figure | Release 1.0 (r08) | Release 1.1 (r10) |
|---|---|---|
| Cells added, removed, resized, moved | | 188, 127, 0, 0 |
| Nets rerouted (sign-off's count) | | 410 (the 188 new, 95 start nets and the 127 removed) |
| Synthesised cells | 85,248 | 85,378 |
| Placed cells | 92,718 | 92,779 |
| Setup at SS, func | +11.2 ps | +11.2 ps |
| Hold at FF | +6.6 ps | +5.1 ps, on the scan path out of the leaf register `u_ring.log_copy[6]_reg` |
| Power on the workload at SS | 134.3 mW | 134.3 mW |
| Wire length | 670,596 um | 671,093 um |
| Bump-fed drop, VDD and VSS | 5.04%, 8.16% | 5.04%, 8.16% |

Release 1.1 is the tree at commit 5ac1f38 (annotated tag `v1.1`). Its
release run r11 was `make signoff-ring-reach SIGNOFF_FLAGS=--release` in a
fresh clone. Rebuilding release 1.0 first would not have ended within six
hours, so the build folder started with exactly the stages of r08's clean
build of release 1.0, each checked by SHA-256, and make found every stamp of
those stages unchanged. The run ended SIGNOFF PASS with 32 checks passed,
frozen, goals and record among them, every own script passed, and it took
57 minutes. Every file that its ECO wrote equals r10's (runs/r11_release.rst).
Run r10, with `--record`, wrote release 1.1's rows of runs/signoff.csv, and
r09 before it failed routing on 14 corner spacing violations that the ECO's
route had not seen (runs/r09_ring_reach.rst, review row R41). The release
run was started 3 h 40 min into its session, once r10 had recorded its
figures, and not at the session's beginning. Commits after 5ac1f38 change
only documents and runs.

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
| doc/ | specification, interface, integration notes, design review |
| views/ | the committed hand-off abstract and timing models (generated by `make views`; release 1.1's under views/ring_reach/) |
| eco/ring_reach/ | release 1.1: the patches of RTL, bench and model, and the ECO scripts |
| runs/ | the runs table and a record of each deciding run |
| tests/ | cases that the project's checks are run on |

## Open items

See signoff/pending, runs/ and the design review (rows R27 to R40 are the
reading of r06, R41 to R45 the review of the ring reach ECO). In short:

- Nothing stands in signoff/pending: release run r08 passed under the
  release bars.
- Fed from bumps alone (16 um at a 50 um pitch a rail), the block drops
  more than 2%. It drops 5.04% on VDD and 8.16% on VSS at sign-off's power,
  and still 3.28% and 4.95% with each macro at the specification's power
  alone (r08 database). VSS is bound by its feed, whose first column stands
  50 um from the west edge, and VDD by the rails at a row end beside the
  first queue bank. The 2% target holds with every M9 pin fed along its
  length, as the specification (Power) and the integration notes (Power)
  state.
- Release 1.1's ECO stage stops, rather than repairs, if a ring path misses
  hold or setup or a pin breaks a slew, capacitance or fanout limit. None
  did, so the repair branch has not been written or run. After the ECO the
  worst hold at FF is +5.1 ps (r08 +6.6 ps), on a scan path out of a
  register that the new logic reads.
- The router's check after the ECO's route still reports nine violations
  within two nets (`_064113_` and `_080724_`) that release 1.0 routed and
  the ECO did not touch; sign-off's routing check passes them, in release
  1.0 as in 1.1.
- Release 1.0 was not rebuilt from an empty folder after release 1.1's
  changes. Its RTL, bench model, constraints, flow, views and settings are
  unchanged, and in r11's clone make found every stamp of its stages
  unchanged.
- Sign-off's 134.3 mW counts each macro's Liberty clock energy and the
  specification's figure together, so it is an upper bound. With the
  specification's figure alone the block draws 57.5 mW (91 mA at 0.63 V).
- The block is 85,248 cells after synthesis and 92,718 placed, against the
  plan's 50,000. The specification (Size by unit) gives where they go.
- Four mutants survive, within the bars. Two lost resets of map restore
  selects (map_table.v:81) hold the reset off, and we take them as
  equivalent. The premark tag select (map_table.v:115) is pushed past its
  window, whose value is undefined. The bench fails on unknown bits, and
  that check fires in Icarus on a planted unknown bit (`make ci-negative`),
  but sign-off's simulations are two-state and the whole bench does not
  compile in Icarus, so the survivor stays. The queue read block in the
  committed restore (recovery_control.v:165) has no visible effect, since
  no instruction is in the queue then (specification, Rename log). The
  bench checks the premise that shows at the ports on every run, and the
  rest rests on a probe bound into the RTL.
- A mirrored instance would put pins off the routing tracks, so the block
  is placed at R0 only, and its timing models carry neither the derates
  nor the uncertainty (integration notes).
- CI took 16 min 21 s on a clean clone of 5ac1f38 with release 1.1's
  function checks added, beside release run r11's ECO stages, against the
  aim of 20. Before release 1.1 it took 29.7 minutes on a clean clone of
  6191d09 beside a detailed route (design review, R35). The loads differ, so
  the two figures only show that CI stays well within its limit.
