Interface of vector_rename
==========================

``vector_rename`` receives up to four decoded vector instructions a cycle from
the scalar dispatch block, cracks them into micro-ops and renames their vector
registers, and sends up to four renamed micro-ops a cycle to the vector issue
queues. This document gives everything that can be seen at its ports and in
its ring registers, in enough detail to write a checking model from it.

Cycles are counted on ``core_clk``. "Cycle n" is the interval between rising
edges n and n+1. A transfer "at edge n" uses the values on the pins in cycle
n-1. Sizes below are for ``PHYS_REGS`` = 96, the value chosen for the
implementation. Tag fields are 8 bits wide in every format, so at 96 bit 7
of every tag is zero.

Ports
-----

Every input is captured in a register before it is used, and every output is
driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - notch
     - core clock, 1.111 ns in ``func``
   * - ``core_rst_n``
     - in
     - notch
     - core reset, active low, asynchronous at the pin
   * - ``dispatch_valid[3:0]``
     - in
     - notch
     - lane i holds an instruction; lanes are filled from lane 0 upwards
   * - ``dispatch_instr[551:0]``
     - in
     - notch
     - lane i in bits 138*i+137 to 138*i, format below
   * - ``dispatch_ready[3:0]``
     - out
     - notch
     - lane i and all lanes below it can be accepted in this cycle
   * - ``vl_result_valid``
     - out
     - notch
     - a vl result for integer writeback is present
   * - ``vl_result_vl[8:0]``
     - out
     - notch
     - the new vl
   * - ``vl_result_rd[7:0]``
     - out
     - notch
     - integer destination tag, copied from the instruction
   * - ``uop_valid[3:0]``
     - out
     - south
     - slot i holds a micro-op; slots are filled from slot 0, oldest first
   * - ``uop_data[359:0]``
     - out
     - south
     - slot i in bits 90*i+89 to 90*i, format below
   * - ``uop_scalar_valid[3:0]``
     - out
     - south
     - slot i carries the scalar operand of its instruction
   * - ``uop_scalar_data[255:0]``
     - out
     - south
     - slot i in bits 64*i+63 to 64*i
   * - ``uop_ready``
     - in
     - south
     - issue credit for the next cycle (see Micro-op handover)
   * - ``writeback_valid[3:0]``
     - in
     - south
     - writeback port i carries a tag
   * - ``writeback_tag[31:0]``
     - in
     - south
     - port i in bits 8*i+7 to 8*i
   * - ``retire_count[2:0]``
     - in
     - west
     - number of micro-ops that retire in this cycle, 0 to 4, oldest first
   * - ``retire_exception``
     - in
     - west
     - the oldest micro-op that does not retire in this cycle takes an exception
   * - ``retire_trim_valid``
     - in
     - west
     - with ``retire_exception``: a fault-only-first load trimmed vl
   * - ``retire_trim_vl[8:0]``
     - in
     - west
     - the trimmed vl
   * - ``branch_valid``
     - in
     - west
     - a checkpoint id is resolved in this cycle
   * - ``branch_mispredict``
     - in
     - west
     - with ``branch_valid``: the resolution is a mispredict
   * - ``branch_id[4:0]``
     - in
     - west
     - the checkpoint id
   * - ``ring_clk``
     - in
     - west
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - west
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_valid``
     - in
     - west
     - a ring packet arrives
   * - ``ring_in_data[31:0]``
     - in
     - west
     - the packet, format below
   * - ``ring_out_valid``
     - out
     - west
     - a ring packet leaves towards the next node
   * - ``ring_out_data[31:0]``
     - out
     - west
     - the packet
   * - ``scan_en``
     - in
     - west
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - west
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - west
     - scan chain outputs

Port budgets in ``func``, counted from the mean clock arrival at the
registers: dispatch inputs 445 ps, writeback tags and ``uop_ready`` 555 ps,
retire and branch inputs 500 ps, outputs 500 ps, and ring ports 4 ns on
``ring_clk``. In ``shift`` every port has 4 ns at 100 MHz.

A field is ignored where the tables give it no meaning: ``eew`` outside the
memory and whole-register kinds, the configuration fields outside kind 13, the
register fields of kind 13, ``checkpoint_id`` without ``mark``, lanes beyond
``dispatch_valid``, ``branch_mispredict`` and ``branch_id`` without
``branch_valid``, ``retire_trim_valid`` and ``retire_trim_vl`` without
``retire_exception``, and the tags of idle writeback ports. Every output of a
slot without ``uop_valid`` is free.

Instruction format
------------------

One lane of ``dispatch_instr`` holds a decoded instruction of 138 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``operation``
     - operation code for the vector side, passed to every micro-op unchanged
   * - 15:12
     - ``kind``
     - how the instruction is cracked, table below
   * - 20:16
     - ``vd``
     - destination register (store data register for stores)
   * - 25:21
     - ``vs1``
     - first source register
   * - 30:26
     - ``vs2``
     - second source register (index register for indexed memory forms)
   * - 31
     - ``vd_write``
     - the instruction writes ``vd``
   * - 32
     - ``vd_read``
     - the instruction reads ``vd`` (multiply-add forms, store data)
   * - 33
     - ``vs1_read``
     - the instruction reads ``vs1`` (.vv forms)
   * - 34
     - ``vs2_read``
     - the instruction reads ``vs2``
   * - 35
     - ``masked``
     - vm = 0: the instruction is masked by ``v0``
   * - 38:36
     - ``eew``
     - element width of a memory access, encoded as ``vsew``; whole-register
       kind: log2 of the register count (0 to 3)
   * - 46:39
     - ``vtype``
     - configuration kind: the new vtype (``vlmul`` in 2:0, ``vsew`` in 5:3,
       ``vta`` in 6, ``vma`` in 7), from the immediate or from rs2
   * - 49:47
     - ``avl_form``
     - configuration kind: 0 AVL from the scalar operand, 1 AVL of all ones
       (rs1 = x0, rd not x0), 2 keep vl (rs1 = x0, rd = x0), 3 AVL from
       ``avl_imm``; 4 to 7 as 0 to 3 with the vtype marked illegal (vsetvl
       whose rs2 has reserved bits set)
   * - 54:50
     - ``avl_imm``
     - configuration kind: the 5-bit AVL of vsetivli
   * - 62:55
     - ``rd``
     - configuration kind: integer destination tag for the vl result
   * - 63
     - ``rd_valid``
     - configuration kind: rd is not x0, so a vl result is sent
   * - 64
     - ``scalar_valid``
     - the instruction carries a scalar operand
   * - 128:65
     - ``scalar``
     - the scalar operand: the x or f value, the stride of a strided access,
       or the AVL of a configuration instruction
   * - 129
     - ``mark``
     - the instruction is the first of checkpoint region ``checkpoint_id``
   * - 134:130
     - ``checkpoint_id``
     - the region's id, meaningful with ``mark``
   * - 137:135
     - ``reserved``
     - must be zero; ignored

Kinds and cracking
------------------

The cracker uses the vtype in effect for each instruction, which is the vtype
of the youngest older configuration instruction (or the reset vtype). Let L be
log2 of the register group size: ``vlmul`` 0 to 3 gives L = 0 to 3, and the
fractional settings 5 to 7 give L = 0. The reset vtype has ``vill`` set, and
an instruction under ``vill`` is cracked with L = 0. For memory kinds the
data group of a unit-stride or strided access is EMUL = LMUL * EEW / SEW, so
L_mem = S + ``eew`` - ``vsew``, clamped to 0 to 3, where S is the signed
log2 of LMUL (``vlmul`` 0 to 3 gives 0 to 3, and 5 to 7 give -3 to -1; S is 0
under ``vill``). A unit-stride load with EEW 16 under e8 and mf2, for example,
has L_mem = -1 + 1 - 0 = 0 and is one micro-op. Widening and narrowing kinds
use the wide group W = S + 1, clamped at 0, which is L + 1 for an integer
LMUL and 0 for a fractional one. A ``vwadd.vv`` under e16 and mf2 therefore
has W = 0 and is one micro-op that writes ``vd`` alone.

Each instruction gives 2^C micro-ops, numbered j = 0 to 2^C - 1. Each operand
has a group of 2^G registers. The register of an operand in micro-op j is its
base register plus (j >> (C - G)), except where the table says "j mod".

.. list-table::
   :header-rows: 1
   :widths: 5 16 8 10 10 10 41

   * - Code
     - Kind
     - C
     - G of vd
     - G of vs1
     - G of vs2
     - Notes
   * - 0
     - arithmetic
     - L
     - L
     - L
     - L
     - .vv, .vx, .vf and .vi forms
   * - 1
     - widening
     - W
     - W
     - L
     - L
     - L at most 2
   * - 2
     - widening .wv
     - W
     - W
     - L
     - W
     - vs2 is already wide
   * - 3
     - narrowing
     - W
     - L
     - L
     - W
     - two micro-ops write each vd register
   * - 4
     - mask result
     - L
     - 0
     - L
     - L
     - compares and carry-outs; every micro-op writes ``vd``
   * - 5
     - reduction
     - L
     - 0
     - 0
     - L
     - vs1 holds the start value
   * - 6
     - permutation
     - 2L
     - L
     - L
     - L, j mod
     - gathers, slides, compress: vd and vs1 take j >> L, vs2 takes j mod 2^L
   * - 7
     - unit-stride or strided load
     - L_mem
     - L_mem
     - none
     - none
     -
   * - 8
     - indexed load
     - max(L, L_mem)
     - L
     - none
     - L_mem
     - index EEW from ``eew``, data at SEW
   * - 9
     - unit-stride or strided store
     - L_mem
     - L_mem (read)
     - none
     - none
     - data register in ``vd`` with ``vd_read``
   * - 10
     - indexed store
     - max(L, L_mem)
     - L (read)
     - none
     - L_mem
     -
   * - 11
     - whole register
     - ``eew``
     - ``eew``
     - none
     - ``eew``
     - vl<n>r, vs<n>r, vmv<n>r, independent of vtype
   * - 12
     - single element
     - 0
     - 0
     - 0
     - 0
     - vmv.s.x, vmv.x.s and alike
   * - 13
     - configuration
     - 0
     - none
     - none
     - none
     - vsetvli, vsetivli, vsetvl
   * - 14, 15
     - reserved
     - 0
     - 0
     - 0
     - 0
     - cracked as kind 12

Every micro-op has four source slots:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Slot
     - Source
   * - 0
     - ``vs1`` register of micro-op j, when ``vs1_read``
   * - 1
     - ``vs2`` register of micro-op j, when ``vs2_read``
   * - 2
     - the old destination: the current mapping of micro-op j's ``vd`` register
       (rules below)
   * - 3
     - ``v0``, when ``masked``

Slot 2 is used when the instruction has ``vd_read``, or writes ``vd`` and any
of these holds:

* ``vta`` of the vtype in effect is 0 (tail undisturbed);
* ``masked`` and ``vma`` is 0 (mask undisturbed);
* the kind is 4 (mask result), whatever the policy, because each micro-op
  writes only its share of the mask register;
* micro-op j writes the same register as micro-op j-1 of the same instruction
  (in any kind, for example narrowing, reduction, permutation and indexed
  loads with L_mem above L), because the later micro-op adds to
  the partial result.

The old destination is the mapping that is current when micro-op j is
renamed, so within an instruction it is the tag that micro-op j-1 allocated
when both write one register. A micro-op that writes ``vd`` allocates a new
tag, and the rename log records its destination, the new tag and the old
tag.

Renaming rules
--------------

* Architectural register r maps to tag r after reset. Tags 32 to 95 are
  free, and are allocated in increasing order at first.
* Free tags are allocated in the order of a circular free list. A tag freed
  at retire joins the end of the list. So the allocation order is fully
  determined by the order of allocation, frees and recovery.
* A tag that is freed at retire before its writer's writeback is not
  allocated again until that writeback has arrived, and the tags behind it in
  the list wait with it. For a writeback in cycle c, the micro-op that takes
  the tag next transfers at edge c+5 or later, so the late writeback can
  never make the new owner ready.
* Micro-ops are renamed strictly in program order. A source reads the
  mapping after every older micro-op's write, including those renamed in the
  same cycle.
* Micro-ops take rename log entries in program order. After a core reset the
  first micro-op takes log entry 0, and after an exception the entry after the
  last retired one.
* Every physical register is ready after reset. A tag becomes busy when it
  is allocated and ready when it appears on a writeback port.
* A configuration instruction allocates the next of 16 vl/vtype registers in
  circular order, starting from register 1 after reset (register 0 holds the
  reset configuration, vl 0 with ``vill`` set). Every micro-op carries the tag
  of the vl/vtype register in effect for its instruction.
* A configuration instruction waits in the rename stage while all 16 vl/vtype
  registers are live, that is, while the next register in circular order is
  the committed one.
* A micro-op that writes ``vd`` waits in the rename stage while no free tag is
  left that may be allocated. Renaming never reorders micro-ops.
* A rename group waits whole until the free-list window, the vl/vtype
  registers and the 256-entry rename log have room for all of it. So with
  retire held the log fills to between 253 and 256 micro-ops.
* A rename group that holds the last micro-op of an instruction of 64
  micro-ops (a permutation at LMUL 8) holds no younger micro-op. So a vector
  side that retires each instruction once all its micro-ops have transferred
  never leaves a group waiting for tags that only the retire of one of its own
  instructions can free.

Configuration instructions
--------------------------

VLEN is 256 bits and ELEN 64. VLMAX = LMUL * VLEN / SEW, with LMUL from
``vlmul`` (0 to 3 give 1 to 8, 5 to 7 give 1/8 to 1/2) and SEW = 8 <<
``vsew``. The new vtype is illegal (``vill`` set, all other vtype bits zero,
and vl = 0) when ``avl_form`` is 4 or more, ``vlmul`` is 4, ``vsew`` is above
3, or LMUL is fractional and SEW is more than LMUL * ELEN.

Otherwise vl is min(AVL, VLMAX), with AVL taken by ``avl_form``: all 64 bits of the scalar
operand as an unsigned number, all ones, or ``avl_imm``. Form 2 keeps the vl in effect and changes
only vtype. The vl in effect is the vl of the youngest older configuration
instruction, or the trimmed vl after a trim (see Recovery).

A configuration instruction gives one micro-op of kind 13. Its destination
fields carry no tag. Its configuration tag field holds the newly allocated
vl/vtype register, and source slot 0 and 1 hold the new vl and vtype:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Micro-op bits
     - In a configuration micro-op
   * - 58:50
     - vl, in place of slot 0's tag, valid and ready bits
   * - 67:59
     - vtype as ``vill`` in 8, ``vma`` in 7, ``vta`` in 6, ``vsew`` in 5:3 and
       ``vlmul`` in 2:0, in place of slot 1's fields
   * - 89:68
     - zero

When ``rd_valid`` is set, the block also sends the new vl on ``vl_result_*``
for exactly one cycle, in program order, as the instruction enters the CR
register. On an empty block that is the cycle after edge t+4 for an
instruction accepted at edge t. The vl result does not wait for the micro-op
handover. A configuration instruction that a redirect or exception captured
at edge r discards sends no vl result after cycle r. The integer side accepts a vl result in
every cycle.

Micro-op format
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``operation``
     - from the instruction
   * - 15:12
     - ``kind``
     - from the instruction
   * - 21:16
     - ``index``
     - j, the micro-op's number within its instruction
   * - 22
     - ``last``
     - j is the instruction's last micro-op
   * - 23
     - ``region_start``
     - the micro-op is the first of its checkpoint region, set on micro-op 0
       of an instruction with ``mark`` and on no other
   * - 28:24
     - ``region``
     - checkpoint id of the region that holds the micro-op
   * - 36:29
     - ``log_index``
     - the micro-op's entry in the 256-entry rename log
   * - 40:37
     - ``config_tag``
     - vl/vtype register in effect, or the new one for kind 13
   * - 41
     - ``dest_valid``
     - the micro-op writes a vector register
   * - 49:42
     - ``dest_tag``
     - the new tag, zero when ``dest_valid`` is 0
   * - 89:50
     - sources
     - slot s in bits 50+10*s+9 to 50+10*s: tag in 7:0, valid in 8, ready in 9

An unused source slot is all zeros: tag 0, valid 0 and ready 0.

``region`` is the id of the youngest mark at or before the micro-op's
instruction; it is 0 until the first mark after reset or after an exception.
A configuration micro-op takes a rename log entry like any other micro-op and
retires in order.

Micro-op handover
-----------------

The block presents a group of micro-ops on ``uop_valid`` and ``uop_data``. The
group transfers at edge n when ``uop_valid`` is not zero in cycle n-1 and
``uop_ready`` was high in cycle n-2. In other words, ``uop_ready`` is a
credit for the following cycle, and the issue queues raise it one cycle
ahead. A group that does not transfer is held unchanged, except for the
source ready bits, which may rise.

The source ready bits of a micro-op that transfers at edge n reflect every
writeback on the writeback ports in cycles up to n-3 and none later. The
issue queues must therefore compare each micro-op that they accept with the
writeback tags of cycles n-2 and n-1 (the cycle before the handover cycle and
the handover cycle), as well as with every later writeback.

The scalar operand of an instruction leaves on ``uop_scalar_data`` in the slot
of its micro-op 0, with ``uop_scalar_valid`` set in that slot.

Dispatch
--------

A lane transfers at edge n when ``dispatch_valid[i]`` and ``dispatch_ready[i]``
are both high in cycle n-1. ``dispatch_ready`` is a thermometer code that
comes from registered occupancy, so the number of accepted lanes is the
number of leading ones of ``dispatch_valid & dispatch_ready``. It is held low
while the core domain is in reset, after a core reset until the core's copy of
the mode bits has been loaded again from the ring (see Resets), and while the
``dispatch_hold`` mode bit is set.

The first micro-op of an instruction that is accepted at edge t into an empty
block transfers at edge t+7 or earlier when ``uop_ready`` is high.

Checkpoints and the dispatch block's duties
-------------------------------------------

Checkpoint ids are allocated by the dispatch block in circular order. The
block relies on these rules, and asserts the third in its RTL:

#. All branches since the last vector instruction share one id, which marks
   the next vector instruction. So every region holds at least one
   instruction, and an instruction carries at most one mark.
#. A mispredict of any branch that holds id k names k. The dispatch block sends
   exactly one resolution for an id once all its branches have resolved
   correctly, and a mispredict for the first that does not. The resolution
   may come before, with or after the dispatch of the marked instruction. A
   branch holds an id again only after the id's earlier region has been
   retired or discarded in full, so its resolution comes in a later cycle
   than that retire. No resolution is sent after an exception for an id
   marked before it.
#. An id is marked again only when its earlier region has been retired or
   discarded in full. After a mispredict of k, the next vector instruction is
   marked k again while an older branch still holds k; that re-use is legal
   because region k was discarded.

Recovery
--------

A mispredict of id k, taken at edge r (``branch_valid`` and
``branch_mispredict`` high in cycle r-1), discards every instruction and
micro-op of region k and of every younger region, wherever it is: in the
queue, in the pipeline or in the rename stage. The map, the free-list head,
the vl/vtype map, the vtype and vl in effect and the rename log tail return
to their values before region k's first micro-op was renamed. Micro-ops that
have already transferred are the vector side's to discard, by ``region``. The
first micro-op of an older instruction that waits in the block transfers at
edge r+6 or earlier when ``uop_ready`` is high from cycle r-1 and the rename
stage has room for the group, so renaming resumes at most 5 cycles after the redirect.
A mispredict of a region that has not reached the rename stage discards the
queue entries from the region's mark onwards and changes no rename state.
Instructions dispatched in the cycle of the mispredict itself (accepted at
edge r) are discarded with it. No micro-op of a discarded region transfers
after edge r+1; the vector side discards, by ``region``, those that it
received up to and including edge r+1.

An exception at retire (``retire_exception``) first retires ``retire_count``
micro-ops, then discards every micro-op and instruction that has not retired.
Micro-ops that transfer at the edge that captures the exception and at the
next edge belong to the discarded stream. The vector side sends no writeback
for a micro-op that an exception discards after the cycle of the exception.
The dispatch block sends no
instruction in the cycle of an exception or in the two cycles after it.
The map, the free-list head, the vl/vtype map, and the vtype and vl in effect
return to their committed values. With ``retire_trim_valid``, the committed vl
becomes ``retire_trim_vl``: the block allocates a new vl/vtype register, which
becomes the committed one, and sends a configuration micro-op for it (with
the committed vtype, the trimmed vl, ``operation`` zero and ``region`` 0) ahead
of any later micro-op.

Retire
------

``retire_count`` micro-ops retire in log order. For each retiring micro-op
with a destination, its old tag is freed and the committed map takes its new
tag. A retiring configuration micro-op makes its vl/vtype register the
committed one. The vector side retires only micro-ops that have transferred.

A micro-op may retire in any cycle after the edge at which it transfers,
before or after its writeback. The scalar core commits a vector instruction
as soon as it can no longer fault, which is often before it executes. Retiring
does not make a destination ready: a retired micro-op's new tag stays busy
until its writeback arrives, and the vector side still sends that writeback,
also after an exception. After an exception the map returns to the committed
tags, so a younger micro-op that reads a register whose committed tag is
still busy is presented with that source busy until the writeback, and ready
after it. This holds for writebacks in the cycles of the restore too.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Writeback of a tag and its allocation in one cycle
     - Cannot happen. A tag freed at retire is allocated again only after its
       writer's writeback (see Renaming rules), and a discarded micro-op is
       written back no later than the cycle of its redirect or exception. A
       writeback of a free tag is ignored for the tag's next allocation,
       which sets it busy.
   * - A free at retire and an allocation in one cycle
     - The freed tag joins the end of the list at the edge, and is not
       allocated in that cycle.
   * - Two writes to one map entry in one rename group
     - The youngest wins, and each younger reader sees the write just older
       than itself.
   * - A queue entry written and read
     - An entry is read no earlier than the cycle after the edge that writes
       it.
   * - Redirect and retire in one cycle
     - Both act. The retiring micro-ops are older than the region.
   * - Redirect and writeback in one cycle
     - Both act. The vector side sends no writeback for a discarded micro-op
       after the cycle of its redirect.
   * - Redirect and exception in one cycle
     - The exception wins.
   * - Two resolutions in one cycle
     - Cannot happen: one port.
   * - A ring access to a core register during core reset
     - Refused: the response has its error bit set and the data is zero.

Register ring
-------------

The ring carries one packet a cycle on ``ring_clk``. Both the input and the
output of the node are registered, so a packet passes through it in two ring
cycles.

A packet has 32 bits. The hop count ``hops`` has 8 bits in two fields, and
the register address has 5.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``hops[3:0]``
     - nodes to pass before the target, low bits
   * - 27
     - ``response``
     - the packet is a response
   * - 26
     - ``error``
     - the request was refused
   * - 25
     - ``write``
     - the request writes
   * - 24:21
     - ``hops[7:4]``
     - nodes to pass before the target, high bits
   * - 20:16
     - ``address``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data in a response

A node takes a request when all eight bits of ``hops`` are zero. Any other
request is forwarded with the count reduced by one. The count is one 8-bit
number split over the two fields, so hops 16 (bits 31:28 zero, bits 24:21 one)
leaves the node as hops 15 (bits 31:28 all ones, bits 24:21 zero). Hops 15
reaches the sixteenth node downstream, and hops 255 the 256th. An answer has
``response`` set, every hop bit clear, the request's write bit and address,
``error`` set only when refused, and the read data (the write data for a
write). A response passes unchanged when its count is zero, and otherwise
with the count reduced by one.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Address
     - Register
     - Access
     - Contents
   * - 0
     - ``ID``
     - read
     - 0x5245
   * - 1
     - ``MODE``
     - read, write
     - bit 0 ``dispatch_hold``, bits 2:1 ``rename_width`` (0 means four
       micro-ops a cycle, 1 to 3 that many), bits 15:3 read as zero; core
       register. A new width applies to rename groups formed after the
       core's copy changes.
   * - 2
     - ``QUEUE_COUNT``
     - read
     - instructions in the queue, 0 to 128; core register
   * - 3
     - ``FREE_COUNT``
     - read
     - free tags, 0 to 64; core register
   * - 4
     - ``LOG_COUNT``
     - read
     - micro-ops in the rename log, 0 to 256; core register
   * - 5
     - ``STATUS``
     - read
     - bit 0 core domain in reset
   * - 6 to 31
     - none
     - none
     - answered with ``error`` set

A write to ``ID``, ``STATUS`` or a count register gets a normal response that
echoes the write data, and changes nothing. Every error response carries
data zero.

The node takes a request at the ring edge that captures it from
``ring_in_data``. Occupancy counts are sampled in the core domain on request
of the ring side, one sample every six ring cycles. A count read returns the
count of a core cycle that ended from three ring cycles less three core
cycles to eight ring cycles less two core cycles (26.7 to 77.8 ns) before its
request is taken. The core's copy of ``MODE`` takes a write from one ring
cycle and two core cycles to one ring cycle and three core cycles (12.2 to
13.3 ns) after the write is taken. After a core reset, ``STATUS`` bit 0 stays
set until a fresh count sample arrives. After a ring reset alone, a count
read taken up to eight ring cycles after ``ring_rst_n`` rises returns zero,
and one taken ten ring cycles or more after the rise returns a sampled count.
These bounds and those in Resets hold for any phase of the two clocks, and in
the laid-out block each crossing can add its wire delay of up to 1.0 ns. The
``MODE`` crossing assumes that ``ring_clk`` is at least four
times slower than ``core_clk``, which holds in ``func``.

Resets
------

Either reset may be asserted alone, at any time. A reset pin must stay low
for at least two cycles of its own clock. Each pin reaches its logic through a
two-flop synchroniser, so the ports close with a delay: ``dispatch_ready`` is
low from the second cycle after ``core_rst_n`` falls, and ``uop_valid`` and
``vl_result_valid`` from the third. Instructions accepted in the first two
cycles after the pin falls are lost in the reset. While ``core_rst_n`` is low
and for one cycle after, no core port accepts a transfer: ``dispatch_ready``,
``uop_valid`` and ``vl_result_valid`` are low, and writeback, retire and branch
inputs are ignored. A core reset clears every core register except the
core's copy of ``dispatch_hold``, which it sets. The queue, the pipeline and
the rename log are then empty and the map is as after reset. The ring keeps its ``MODE`` register and
refuses accesses to core registers while the core domain is in reset.

After a core reset ``dispatch_ready`` stays low until the ring node has sent
its ``MODE`` word to the core again, and the core then follows the mode bits
of that word, so a ``dispatch_hold`` or ``rename_width`` set in ``MODE`` holds
from the first instruction accepted after the reset. With ``ring_clk``
running and ``ring_rst_n`` high, the word arrives and ``dispatch_ready`` can
rise at most 7 ring cycles and 11 core cycles after ``core_rst_n`` rises.
``ring_clk`` may stop while the core runs, and the core keeps its copy of the
mode bits. A core reset while ``ring_clk`` is stopped or ``ring_rst_n`` is low
leaves dispatch closed until the ring runs out of reset and sends its word,
which then carries the ring's ``MODE`` register (zero after a ring reset).

A packet that arrives in the ring cycle in which ``ring_rst_n`` falls is still
answered, unless that cycle lies in the drop window of the reset before.
Packets that arrive from the next ring cycle until the end of the
ring cycle after the one in which the pin rises are dropped, and the ring
registers return to zero. The core keeps running with its copy of the mode bits.

At the end of either reset the ring node sends its ``MODE`` word to the core
once, within the bounds given here. In a core reset the ring refuses accesses to
core registers that it takes from two ring cycles and three core cycles
after ``core_rst_n`` falls until two ring cycles and two core cycles after it
rises. It answers them normally when taken up to one ring cycle and two core
cycles after the fall, or from eight ring cycles and one core cycle after the
rise. After a ring reset alone, the core's copy takes the ring's ``MODE`` word
(zero unless written since) from five ring cycles and two core cycles to
seven ring cycles and three core cycles (52.2 to 73.3 ns) after
``ring_rst_n`` rises.
