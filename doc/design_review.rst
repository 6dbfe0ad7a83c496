Design review
=============

Before design work began, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it, reported only the faults that they could show with a failing
case, and the plan was then fixed.

Rows R1 to R18 come from that review, rows R19 to R24 from a second review
of the plan, and rows R25 and R26 from reading the cracking table against the
vector extension while the testbench was written. Each fix is given as built, with the section that states it in
the interface document (Interface of vector_rename) or in the specification
(Specification of vector_rename). Bench runs are named by their ``+test``
argument and listed at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The first micro-op of region k renames at edge e, and branch k
       mispredicts at e or e+1. The checkpoint macros are read at e+1 or e+2,
       before or at the edge that writes the snapshot, so the snapshot left by
       the previous user of id k is restored.
     - The taken bit of k is set when the snapshot forms in RN. A redirect
       whose snapshot is still in RN, in the OUT write register or being
       written takes it from the register that holds it (specification,
       Snapshot).
     - ``+test=recovery``, with mispredicts 0 to 3 cycles after a region's
       first micro-op renames.
   * - R2
     - serious
     - Source P is looked up busy in RN. Its writeback arrives in that cycle,
       or while the micro-op is held in OUT with ``uop_ready`` low. The issue
       queue receives P as busy after the broadcast has passed and never wakes
       the micro-op.
     - RN and OUT compare their source tags with the registered writeback
       tags in every cycle, whether held or not (specification, Rename stage).
       The interface states which writeback cycles the issue queues must
       still compare (R24).
     - ``+test=writeback_window``, with a writeback of each source tag in
       every cycle from RN to transfer and ``uop_ready`` low for 0 to 3
       cycles.
   * - R3
     - serious
     - A strip-mined loop at LMUL 1 (vsetvli, two loads, an add and a store)
       reaches only 2.5 micro-ops a cycle when every vsetvl must end its
       rename group.
     - One configuration instruction may stand anywhere in a group. The vtype
       in effect is resolved as instructions enter the buffer, and the new
       configuration tag is passed to younger micro-ops of the group in RN.
       A vsetvl takes one micro-op slot (specification, Cracker).
     - ``+test=workload``, which must report ``FIGURE uops_per_cycle`` of 4.0
       over loops at LMUL 1 to 8.
   * - R4
     - serious
     - Two branches with no vector instruction between them would take two
       ids. Region k is then empty, or one instruction needs two snapshots in
       one cycle, and a mispredict of the first branch restores a stale slot.
     - Every branch since the last vector instruction shares one id, which
       marks the next vector instruction (interface, Checkpoints and the
       dispatch block's duties, rule 1).
     - ``+test=checkpoint_ids``, with two and three branches before one
       vector instruction and each of them mispredicted in turn.
   * - R5
     - serious
     - Branch k resolves correctly while region k still waits in a full
       queue. If id k is given out again at once, a later mispredict of the
       new region k also discards regions k+1 to k+31, which are older, and
       frees tags that are still in use.
     - An id is marked again only after its earlier region has been retired
       or discarded in full, and the RTL asserts this (interface, Checkpoints
       and the dispatch block's duties, rule 3).
     - ``+test=checkpoint_ids`` reuses ids at the earliest legal edge. A case
       that marks a live id early must fail on the assertion.
   * - R6
     - serious
     - A region that starts with vsetvli e8, m8 is cracked and then
       discarded by a mispredict. The cracker keeps LMUL 8, and the correct
       path's add at LMUL 1 is cracked into eight micro-ops.
     - The region vtype table holds the vtype and vl in effect before each
       region, and a redirect loads them into the cracker. An exception loads
       the committed vtype and vl (specification, Cracker).
     - ``+test=recovery``, with a redirect and an exception after a vsetvl
       that changes LMUL, followed by correct-path instructions.
   * - R7
     - serious
     - A renamed vsetvl in a discarded region keeps its vl/vtype register,
       which is then neither free nor mapped. After fifteen such mispredicts
       every later vsetvl waits for ever.
     - The 16 vl/vtype registers are allocated in circular order. Recovery
       restores the configuration tag in effect, and the next allocation is
       the one after it (interface, Renaming rules and Recovery).
     - ``+test=config``, with twenty mispredicts that each discard a renamed
       vsetvl, followed by sixteen vsetvls renamed without a stall.
   * - R8
     - serious
     - After one domain is reset alone, the core takes or ignores the ring's
       mode bits depending on whether the toggle had seen an even or an odd
       number of writes. The ring also accepts writes to core registers while
       the core is in reset.
     - Each domain's reset state is synchronised into the other. The ring node
       refuses accesses to core registers during core reset and sends its
       ``MODE`` word once at the end of either reset (interface, Resets, and
       specification, Resets and crossings).
     - ``+test=reset_core`` and ``+test=reset_ring``, each after an even and
       an odd number of mode writes, in mid-traffic and with an access in the
       first cycle after the reset.
   * - R9
     - serious
     - A masked ``vfadd.vf`` at SEW 64 needs about 125 bits with its scalar
       operand, vl and vtype, which is more than the 90-bit micro-op holds.
     - The scalar operand leaves on ``uop_scalar_data`` in the slot of the
       instruction's micro-op 0. A micro-op carries only the configuration
       tag, and the configuration micro-op carries the new tag, vl and vtype
       (interface, Micro-op handover and Configuration instructions).
     - ``+test=workload``, whose .vx and .vf forms are checked with their
       operands at the south port.
   * - R10
     - serious
     - Scan flops (SDFHx1 clock-to-QN 97 to 118 ps, setup 27 to 36 ps) and the
       derate on the unshared clock path leave about 860 ps of logic a stage,
       not 940 ps. A stage closed at 940 ps misses by about 75 ps.
     - The budget is 860 ps of logic and wire a stage, and 740 ps in a stage
       launched from a macro read (specification, Sizes and margins).
     - Placed timing at SS with scan flops, clock gates, derates and
       uncertainty, with the worst paths through RN reported.
   * - R11
     - serious
     - A 40 ps lead on the macro clocks leaves only 40 ps of the 80 ps skew
       limit for every flop at SS. Built from cell delay, the lead shrinks to
       about 21 ps at FF, and a macro input driven from a register misses hold
       by up to 16 ps.
     - Macro clock pins are attached after the register tree is built and
       balanced to the mean flop arrival at both corners, with no lead. Hold
       at macro inputs is met by hold buffers inside the 10% area limit. Each
       clock-gated branch is balanced against the ungated leaves beside it
       (specification, Clocks and test).
     - The clock arrival table at both corners, the skew and insertion script
       and the hold-buffer area script.
   * - R12
     - minor
     - Counted from handshake to handshake, dispatch to first micro-op on an
       empty queue takes 7 cycles, which is the limit. No stage is spare.
     - The pipeline is left as it is, and the specification (Pipeline) states
       the count. A stage split for timing would need a bypass from DI into
       the instruction buffer for an empty queue.
     - ``+test=latency`` asserts at most 7 cycles from dispatch to first
       micro-op on an empty queue and at most 5 from redirect to renaming
       resumed.
   * - R13
     - minor
     - ``dispatch_ready`` is a flop with synchronous reset. It stays high for
       the first edge of reset, and a lane is accepted.
     - ``dispatch_ready`` is held low while the synchronised core reset is
       asserted and for one cycle after it (interface, Dispatch).
     - ``+test=reset_core``, with reset asserted while ``dispatch_valid`` is
       high and no lane accepted.
   * - R14
     - minor
     - If the queue is read at the head that the cracker moves, each read
       starts from the entries of the previous one, and four instructions are
       cracked only every other cycle.
     - A read pointer runs ahead of the cracker, credited from the space left
       in the 12-entry instruction buffer less the reads in flight
       (specification, Pipeline).
     - ``+test=workload`` at LMUL 1.
   * - R15
     - minor
     - The first instruction of region k has already left the queue when k
       mispredicts. Setting the tail to its start position puts the tail
       behind the head, and 7-bit pointers cannot tell a full queue from an
       empty one.
     - The tail is set to the head when the region has left the queue, and
       instructions in QR, QD, the buffer, CR and RN are killed by position.
       Positions are 9 bits, as R19 requires (specification, Discard range).
     - ``+test=recovery``, with mispredicts while the region's first
       instruction is in QR, QD and CR.
   * - R16
     - minor
     - With vl computed in RN, the vl result that the next iteration's AVL
       waits for leaves a cycle later than it needs to.
     - vl is computed in CR from the instruction and the vtype and vl in
       effect. The vl result leaves as the instruction enters the CR
       register (interface, Configuration instructions).
     - ``+test=latency``, which reports the vl result latency.
   * - R17
     - minor
     - With ``PHYS_REGS`` above 128, a snapshot that also holds a
       configuration free-list head and wrap bits needs 279 bits, more than
       the 276 bits of six macros.
     - The snapshot is laid out for 8-bit tags, so that one 276-bit layout
       serves every allowed ``PHYS_REGS``: the map, the free-list head with
       its wrap bit, the configuration tag and the rename log tail. The configuration free-list head follows from circular
       allocation, and the log tail's wrap bit is derived from the committed
       log head (specification, Snapshot).
     - Every bench run is at ``PHYS_REGS`` = 96, and ``+test=recovery``
       checks each restored field.
   * - R18
     - minor
     - The six checkpoint macros take 101 um of the west leg. A rename log two
       macros high (56 um) does not fit beside them on a leg of 148 um.
     - The four rename-log macros stand in one row, as two mirrored pairs, at
       the north end of the west leg (specification, Floorplan).
     - The placed floorplan picture and the floorplan check
       (scripts/check_floorplan.tcl).
   * - R19
     - serious
     - A live region can start more than 256 positions behind the tail. With
       head 200 and tail 328, an 8-bit tail reads 72, and a region that
       started at position 0 appears to be in the queue. The tail is set to
       0, and the 56 wrong-path instructions at positions 200 to 255 survive,
       stores among them.
     - Queue positions are 9 bits. A live region starts fewer than 384
       positions behind the head and cannot alias into the occupied range
       (specification, Instruction queue and Discard range).
     - ``+test=queue_alias``.
   * - R20
     - serious
     - ``vmseq.vv v1, v8, v16`` at SEW 8 and LMUL 8 gives eight micro-ops
       that each write 32 bits of ``v1``. With ``vta`` set and no mask, none
       of them reads the old ``v1``, and ``v1`` ends with only the last
       micro-op's 32 bits.
     - Every micro-op of a mask-result instruction reads the old destination
       in slot 2, whatever the policy. Narrowing, reduction and permutation
       micro-ops that write the same register as the micro-op before them
       read it as well (interface, Kinds and cracking).
     - ``+test=cracking``.
   * - R21
     - serious
     - Branches B1 and B2 share id k, which marks vector instruction V. B2
       mispredicts while V is still queued, so region k is discarded from the queue and
       no rename state changes. The next vector instruction W is marked k+1
       and renamed. When B1 then mispredicts k, there is no snapshot of k to
       restore, and W's renaming stays.
     - While an older branch still holds k, the dispatch block marks the next
       vector instruction with k again, and the assertion allows this re-mark
       (interface, Checkpoints and the dispatch block's duties, rule 3). A
       redirect clears the taken bit of its id (specification, Snapshot).
     - ``+test=checkpoint_ids``.
   * - R22
     - serious
     - The marked instruction of region k is still in the queue when k
       mispredicts. The region vtype table entry of k still holds the vtype
       of the last region that used id k (e8, m8 for example), and the
       cracker loads it, so the next add at LMUL 1 is cracked into eight
       micro-ops.
     - Each entry of the region vtype table has a valid bit. It is cleared
       when an instruction marked with that id is dispatched and set when the
       entry is written. A redirect loads the cracker from the entry only when
       the bit is set (specification, Cracker).
     - ``+test=recovery``.
   * - R23
     - serious
     - A fault-only-first load at vl 32 faults at element 5, so vl must
       become 5. The retire port has no field for the new vl, and the
       refetched instructions after the load are renamed with the committed
       vl of 32.
     - With ``retire_exception``, ``retire_trim_valid`` and
       ``retire_trim_vl`` carry the trimmed vl. The committed vl takes it, and
       the block allocates a new vl/vtype register, makes it the committed one
       and sends its configuration micro-op before renaming resumes
       (interface, Recovery).
     - ``+test=trim``.
   * - R24
     - serious
     - A writeback of source tag P in the handover cycle or the cycle before
       it is registered too late to reach the micro-op's ready bits. The issue
       queue compares only later writebacks, so neither side marks P ready and
       the micro-op is never woken.
     - The issue queues must compare each accepted micro-op with the
       writeback tags of the handover cycle and the cycle before it, as well
       as with every later writeback (interface, Micro-op handover). The
       bench's issue-queue model does so.
     - ``+test=writeback_window``.
   * - R25
     - serious, fixed
     - A unit-stride load with EEW 16 under vsetvli e8, mf2 has EMUL 1, but
       the cracking table took L as 0 for every fractional LMUL, so L_mem was
       0 + 1 - 0 = 1. The load was cracked into two micro-ops, and the second
       wrote vd+1, which the instruction does not touch.
     - The cracker and the reference model compute L_mem from the signed log2
       of LMUL and clamp it at 0 (Interface of vector_rename, Kinds and
       cracking). The bench now draws EEW above SEW under a fractional LMUL.
     - ``+test=cracking`` checks 60 memory accesses under fractional, whole
       and illegal LMUL for their group size.
   * - R26
     - minor, open
     - A whole-register move or load (kind 11) under a tail-undisturbed vtype
       reads the old destination in slot 2, which the instruction does not
       need, because it writes every element whatever vtype says.
     - None. The extra source only delays the micro-op's issue until the old
       register is written back, and the result is correct.
     - ``+test=cracking`` checks the slot as the interface states it.

Reading of run r06
------------------

Run r06 passed sign-off. Its records were then read as a chip team would
read them before taking the block, and the integration notes were written
from them. Rows R27 to R40 are what that reading found. Run r07 is the whole
sign-off run that followed the fixes (runs/r07_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R27
     - serious, fixed in the bench
     - The bench never had a committed destination still waiting for its
       writeback when an exception came, so a block that took every
       committed tag as ready after the restore would have passed. The
       interface did not say whether a micro-op may retire before its
       writeback.
     - The interface (Retire) now allows a micro-op to retire in any cycle
       after its transfer, before or after its writeback, and requires a
       committed tag that is still busy to be presented busy after the
       restore until its writeback. The bench retires micro-ops as they
       transfer, raises the exception with their destinations busy, sweeps
       each writeback from 3 cycles before the exception to 12 after it,
       and dispatches readers from the third cycle after it. The RTL passed
       unchanged: readers saw those sources busy 295 times and ready 3,207
       times, each as the interface requires.
     - ``+test=trim,early_retire`` (216 trials), in r07.
   * - R28
     - minor, open in part
     - The survivor at map_table.v:115 selects past the end of its window,
       which gives an unknown tag, and the bench compared only two-state
       values.
     - The bench now fails on any unknown bit in every interface-defined
       field of a transferred micro-op, the vl result and
       ``dispatch_ready``, from the first cycle after each reset. Sign-off
       runs the bench in Verilator, which is two-state, so the check cannot
       fire there and the survivor is not caught (r07, and again at
       6191d09). The bench does not compile in Icarus (unpacked structs,
       queues of classes and associative arrays are not supported), so the
       check now sits in tb/unknown_outputs.svh, which the bench includes
       unchanged and a short Icarus case also includes. In that case the
       check must report exactly one unknown bit of a transferred micro-op's
       destination tag, and nothing for known outputs or for a slot that
       holds no micro-op. It did, and it failed the case when the check was
       silenced or judged empty slots. Icarus 13 answers ``$isunknown``
       wrongly on an indexed part select, so each slot is copied first.
     - Every bench run, and ``make ci-negative``
       (tests/negative_unknown_bits.sh). A four-state run of the whole
       bench is still open.
   * - R29
     - minor, examined
     - The survivor at recovery_control.v:165 holds off the queue's read
       block in the cycle of the committed restore. No stimulus had been
       found that leaves an instruction in the queue then.
     - The specification (Rename log) now gives the argument: at an
       exception at most one cycle of retire work is outstanding, so the
       restore comes two or three cycles after the registered exception,
       and no new instruction is readable in the queue before the fourth.
       A probe bound into the RTL over the twelve bench runs counted 348
       restores, none with an entry waiting. The mutation therefore has no
       visible effect, and we take it as equivalent. The bench also runs on
       the flat netlists, where the RTL's internal names do not exist, so it
       checks at the ports the one premise that shows there: no instruction
       is dispatched in the cycle of the exception or the two cycles after
       it (Interface of vector_rename, Recovery). A bench copy that let
       dispatch resume one cycle early failed ``recovery`` and
       ``trim,early_retire`` on that check. The restore's timing and the
       queue's two edges stay internal, seen by the probe alone.
     - Every bench run (the dispatch check), the probe (not committed) and
       ``+test=trim,early_retire``, whose retires come in the first cycle
       allowed.
   * - R30
     - serious for a chip fed from bumps, open
     - Sign-off feeds each rail over its 33 M9 pin shapes and read 1.40% on
       VDD and 1.44% on VSS in r06. Fed instead from 16 um bumps on a 50 um
       pitch a rail, the routed database of r06 with the workload's power
       (134.3 mW, the macros' stated power on top of the table) drops 5.04%
       on VDD and 8.16% on VSS. The worst point of both rails is a
       checkpoint macro at the west edge (x = 4.1 um). VSS reads 1.6 times
       VDD because its first column of bumps stands 50 um from the west
       edge and VDD's 25 um, while the six checkpoint macros, about 37 mW,
       lie within 20 um of that edge. That power gives each macro its
       Liberty clock energy and the specification's figure together. With
       each macro at the specification's figure alone (57.5 mW), the
       release database still drops 3.28% on VDD and 4.95% on VSS from the
       same bumps (r08).
     - None in the block. The M9 straps already cover three quarters of the
       layer, and a checkerboard of twice the bumps (25 um sites) still
       drops 4.84% and 5.87%, and 2.78% and 3.43% at the specification's
       macro power, so no bump assignment on these sites meets 2%. VSS is
       bound by its feed, 50 um of M8 from the first VSS column to the
       checkpoint macros. VDD is worst at a row end beside the first queue
       bank, whose rails reach M5 only 5 um away because the nearer strap
       falls in the macro's halo. The specification (Power) now states that
       the 2% target assumes every M9 pin fed along its length, and the
       integration notes (Power) give what the chip must provide.
     - ``make own-ir-bumps`` in every whole run (flow/ir.tcl); r07 gives
       the figure on the final database. ``make own-ir-spec-macros`` gives
       it with the specification's macro power alone (r08 database).
   * - R31
     - minor, fixed
     - The specification and README planned about 50,000 cells. Synthesis
       of the frozen RTL gives 85,248 and the routed block 92,718, with no
       table of where they go.
     - The specification (Size by unit) gives the cells, area and flops of
       each unit from a synthesis mapped unit by unit, and the reason for
       the size. No logic without a function was found, only logic kept
       for timing (duplicate decoders in the cracker, precomputed free-list
       windows, duplicated restore selects). The RTL is unchanged.
     - ``make unit-size`` (scripts/unit_size.tcl).
   * - R32
     - minor, fixed
     - The ECO's port buffers moved each port onto a new net and left the
       port's name on the inner net, so the ECO wrote databases whose
       netlist gave 31 port nets two drivers. The swap stage renamed them
       back afterwards.
     - The ECO keeps each port on its own net and moves the cells to the
       new inner net, and it stops when any net but a port's own has the
       port's name or a port net has the wrong number of drivers. The swap
       stage's rename is gone. The check failed on r06's 9_1_eco.odb with
       31 faults and passed on its 9_eco_vt.odb.
     - The ECO stage of r07 (``9_eco.log``), and sign-off's structure and
       lvs checks in r07.
   * - R33
     - minor, fixed
     - The README's picture of the routed block was mostly the M8 and M9
       mesh, so the L, the macros and the logic could not be told apart.
     - flow/layout_picture.py draws the routed GDS without the supply nets
       and top layers, with the L, the cells, M1 to M7 and the 22 macros
       outlined and named (``make picture``).
     - doc/images/route.png, from r07.
   * - R34
     - minor, fixed
     - The skew target did not say which skew it meant. Our clock report
       read 66.2 ps in r06 and sign-off's ``clock_skew_ns`` 0.108 ns.
     - The specification (Clocks and test) defines it as the spread of the
       latest arrivals at one corner over flops and SRAM clock pins, and
       relates it to ``clock_skew_ns``, which takes the latest late less the
       earliest early arrival.
     - scripts/clock_report.tcl prints both figures.
   * - R35
     - minor, fixed in part
     - CI took 42 to 47 minutes. The live-id negative test spent 19 minutes
       compiling one 27 MB coroutine of the bench at the default
       optimisation, and ``make -j 3`` held synthesis and the Verilator
       builds back for a job slot.
     - The negative test builds without C++ optimisation, ``make -j 8`` runs
       every target at once, and the early sign-off run no longer waits for
       the flow checks. Global placement is not thread bound (its CPU time
       equals its wall time, mostly in timing-driven repair), so more threads
       would not shorten it. runs/r07_signoff.rst gives those times. Then
       the bench itself was split (6191d09): each ``+test`` phase is a
       process of its own and the random generators are methods of one
       object, so Verilator no longer inlines the whole bench into one
       coroutine. Its largest C++ function fell from 31.0 MB to 2.7 MB and
       the C++ build at ``-j 4`` from 30.6 to 1.9 minutes, with identical
       run logs. A clean clone of 6191d09 then passed ``.ci/run`` with an
       empty HOME in 29.7 minutes beside a detailed route, against 68
       minutes for 02bd95d. Sign-off's function group ended after about 10
       minutes, so CI is now bound by the flow through global placement.
       Sign-off's gatesim check with the split bench on the netlists of r07
       passed 24 of 24 runs in 641 s at ``-j 4``.
     - ``.ci/run``, and ``signoff run --only gatesim`` at 6191d09.
   * - R36
     - serious for integration, open
     - A mirrored instance does not put its pins on the routing tracks: MY
       leaves 608 of 1,218 pins off track and MX 64 of 129, measured with a
       script on the abstract against the kit's track grid. The abstract has
       no SYMMETRY statement.
     - The integration notes (Placement) allow R0 only. A mirrored core
       would need a mirrored build of the block.
     - The integration notes.
   * - R37
     - minor, fixed
     - The abstract obstructed the layer above M9 over the whole L, which
       stops the chip from reaching the M9 supply pins from above.
     - flow/views.tcl drops that obstruction from the abstract.
     - views/vector_rename.lef of r07, checked by sign-off's rebuilt check.
   * - R38
     - minor, open
     - The Liberty timing models carry neither the 5% derates nor the clock
       uncertainty. At FF the model reads input hold about 10 ps better than
       flat timing with derates (``uop_ready``: 105.4 ps in the model, 116.0
       ps derated), and setup about 18 ps better at SS.
     - The integration notes (Clocking) tell the top to close port hold in
       flat timing, with 6 ps beyond the input budget.
     - The integration notes.
   * - R39
     - minor, fixed
     - The reset simulation's last phase said that it released the resets
       in the other order, but the core reset was released first in every
       phase, so a ring released before the core was never simulated.
     - The last phase now holds the core reset for 45 cycles and releases
       the ring first.
     - ``make own-reset-sim`` (phase "both mid-run").
   * - R40
     - minor, fixed in release 1.1
     - The ring packet's ``hops`` field has 4 bits, so a request reaches at
       most the 16th node after the one where it enters. A chip with 64
       instances on one ring could not address them all from one point.
     - None in release 1.0, whose chip must place ring masters so that no
       target lies more than 16 nodes downstream. Release 1.1 has an 8-bit
       count, which reaches the 256th node (rows R41 to R45).
     - The integration notes (Register ring) and ``+test=ring_hops``.

Review of the ring reach ECO
----------------------------

Release 1.1 widens the ring's hop count as an ECO on release 1.0's routed
database (specification, Ring node). Its plan was reviewed by
a reviewer who had no part in it, given the requirements, the plan and the
released design. Rows R41 to R45 are what that review found, with the
review's own ids E1 to E5. Run r09 was the ECO's first whole sign-off run
and failed routing (runs/r09_ring_reach.rst), and run r10 passed with the
fix (runs/r10_ring_reach.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R41 (E1)
     - serious, fixed
     - The ECO routes only the changed nets on release 1.0's routed
       database. A detailed route there stops with DRT-1231 on a net that
       the change did not touch, and the fallbacks (moving neighbours, a
       route of the whole block) break a goal on ``nets_rerouted`` and move
       setup. We saw it too: with the changed nets' guides alone, the router
       still swept the whole die, ripped up nets far from the change and
       stopped after 36 minutes on ``u_cracker.buffer[1174]_reg/SI``.
     - The route holds every other net: its wire is detached and its shapes
       stand in as fixed special wiring, so the router routes the 270
       changed nets alone and cannot move the rest. The router does not
       check corner spacing against such wiring, which left 14 violations in
       r09, so after each attempt the held nets get their wires back and the
       router's own check runs over the new wiring. A held net that a
       violation names is released with its wires, and the next attempt
       mends from the last one's wiring. No route of the whole block is run.
       The goal on ``nets_rerouted`` is the 270 nets with as many again
       allowed.
     - The ECO stage's log (eco/ring_reach/route.sh) and run r10 (frozen,
       goals, slack, routing: 410 nets rerouted, 13 of them released
       neighbours).
   * - R42 (E2)
     - serious, fixed
     - A release 1.0 ring master writes data 1 to address 33 at hops 0.
       Release 1.0 refused it, but in release 1.1 bits 24:21 are
       ``hops[7:4]``, so the request travels 16 nodes and writes that
       node's ``MODE``, which stops its core, and the response looks like a
       good write. A 1.0 master does not work unchanged on a ring of more
       than 16 nodes.
     - The claim is dropped. Packets with bits 24:21 zero keep their
       meaning, and ring masters must never send an address above 31
       (interface, Register ring, and integration notes, Register ring).
     - ``+test=ring_hops`` forwards requests with bits 24:21 non-zero, and
       ``+test=ring_replay`` replays release 1.0's recorded requests and
       responses with those bits zero.
   * - R43 (E3)
     - minor, fixed
     - Copying the cones behind the ``MODE`` write would rewire
       ``mode_toggle`` and ``mode_held``, which are crossing sources, and
       inflate the goals, although "all eight hop bits zero and address 1"
       is the same set of packets as release 1.0's decode.
     - Only the output packet register's D logic is copied: 188 cells on 63
       register outputs (eco/ring_reach/cone.py).
     - The ``[frozen]`` and crossings checks of run r10.
   * - R44 (E4)
     - minor, fixed
     - The plan said that 8 bits reach 255 nodes. Hops 15 reaches the 16th
       node downstream, so hops 255 reaches the 256th.
     - The interface (Register ring) states it.
     - ``+test=ring_hops`` runs every count up to 255.
   * - R45 (E5)
     - minor, fixed
     - The removed cells of the old cone carried release 1.0's repair, the
       copied cone comes straight from synthesis, and the plan timed nothing
       before sign-off.
     - After its route the ECO times both modes at both corners on its own
       extraction (eco/ring_reach/finish.tcl and timing.tcl), and stops if a
       ring path misses hold or setup or any pin breaks a slew, capacitance
       or fanout limit. None did, so nothing was repaired or swapped, and
       the repair itself has not been written. The worst hold after the ECO
       is +5.1 ps at FF, on a scan path out of a leaf register.
     - The ECO stage's timing report and run r10 (slack, electrical).

Bench runs
----------

The runs above are these, named as the bench's ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives and checks
   * - ``workload``
     - a steady stream of strip-mined loops at LMUL 1 to 8 with ``uop_ready``
       high, measuring ``FIGURE uops_per_cycle``
   * - ``recovery``
     - mispredicts and exceptions at every distance from a region's first
       rename and at every stage, against the reference model
   * - ``checkpoint_ids``
     - shared ids, re-marks after a mispredict and id reuse at the earliest
       legal edge
   * - ``writeback_window``
     - writebacks of each source tag in every cycle around rename and
       handover, with ``uop_ready`` held low
   * - ``config``
     - configuration instructions, vl from AVL and vl/vtype register
       allocation across discards
   * - ``reset_core``
     - core reset alone in mid-traffic and an access in the first cycle after
       it
   * - ``reset_ring``
     - ring reset alone in mid-traffic and an access in the first cycle after
       it
   * - ``ring_hops``
     - release 1.1 only, in the run of ``reset_ring``: every hop count from 1
       to 255 forwarded with the count less one, every address from 0 to 31
       read and written at hops 0 with all hop bits clear in the answer and
       addresses 6 to 31 refused, and release 1.0 requests to addresses of
       32 and above forwarded with ``MODE`` unchanged
   * - ``ring_replay``
     - release 1.1 only, in the same run: 628 ring packets with bits 24:21
       zero, each answered as release 1.0 answered it (recorded from release
       1.0's RTL by tests/cases/ring_replay.py)
   * - ``ring_reset_hops``
     - release 1.1 only, in the same run: a ring reset alone, twice, with
       multi-hop packets in flight and the core busy, then forwarding and a
       ``MODE`` write after it
   * - ``latency``
     - dispatch to first micro-op, redirect to renaming resumed and vl result
       latency
   * - ``queue_alias``
     - mispredicts of regions that started more than 256 positions behind the
       tail
   * - ``cracking``
     - every kind at each LMUL and policy, against the reference model
   * - ``trim``
     - fault-only-first trims at retire and the configuration micro-op that
       follows
