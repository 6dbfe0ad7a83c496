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
