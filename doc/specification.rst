Specification of vector_rename
==============================

``vector_rename`` is the vector register rename unit of the server core. Each
core carries one instance, so the 64-core processor carries 64. The unit takes
up to four decoded vector instructions a cycle from the scalar dispatch
block, queues them, cracks each into one micro-op per register of its group,
renames the 32 architectural vector registers onto 96 physical registers,
and sends four renamed micro-ops a cycle to the vector issue queues. A
mispredicted branch restores the rename state from one of 32 checkpoints. The
block is flat, in ASAP7, at 900 MHz (1.111 ns) on ``core_clk``, with 92,199
cells after synthesis in run r13 and 22 SRAM macros (see `Size by unit`_).

What is visible at the ports is specified in the interface document
(Interface of vector_rename). This document gives the organisation behind it:
the pipeline, the units, the memories, recovery, resets, clocks, test and the
floorplan.

Pipeline
--------

Stages are counted from the edge that accepts a dispatch (edge t). Each stage
ends in a register, named after the stage.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage
     - Work in the cycle before the edge
   * - t
     - DI
     - dispatch lanes captured, with their queue positions
   * - t+1
     - QW
     - instruction i written to bank (tail + i) mod 4 through the write crossbar
   * - t+2
     - QR
     - up to four oldest unread entries read, one from each bank
   * - t+3
     - QD
     - read data rotated to age order and written to the instruction buffer
   * - t+4
     - CR
     - up to four micro-ops cracked from the buffer, with their architectural
       registers, in-group dependences, allocation slots and the vl of a
       configuration instruction
   * - t+5
     - RN
     - map reads and bypass, tag allocation, map and free-list head update,
       configuration rename, busy lookups, snapshot forming
   * - t+6
     - OUT
     - micro-op registers drive the south pins; rename log and checkpoint
       write registers loaded

An instruction accepted at edge t into an empty block has its first micro-op
on the pins in cycle t+6 and transferred at edge t+7, exactly the limit of 7
cycles, so the pipeline has no spare stage.

The queue head is a read pointer that runs ahead of the cracker. Entries leave
the queue when they are read in QR. Reads are credited from the space left in
the 12-entry instruction buffer, less the reads still in flight, so that four
instructions can be cracked in every cycle.

The one-cycle loop is the map table with the free-list head. The write
enables, bypass selects and allocation counts all come from the CR register,
so the loop holds only the map read multiplexers, the bypass multiplexer and
the head adder.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``vector_rename``
     - top: units, input and output registers, reset synchronisers
   * - ``dispatch_input``
     - DI lane registers, ``dispatch_ready`` from registered occupancy
   * - ``instruction_queue``
     - 128 entries in four banks of 32 (three ``sram_32x46`` each), write
       crossbar, read rotation, 9-bit head, tail and read pointer, the
       start-position table of the 32 regions, a write and a read clock gate
       for each bank
   * - ``cracker``
     - instruction buffer of 12 entries, vtype and vl in effect, the region
       vtype table, micro-op generation, in-group dependences and allocation
       slots
   * - ``map_table``
     - 32 tags in flops, 16 reads and 4 writes a cycle with bypass, the
       committed map, restore from a snapshot or the committed map, one clock
       gate for each entry
   * - ``free_list``
     - 64 free tags in a circular list of flops with a held flag for each
       place, a window of the next eight tags, speculative and committed
       heads, tail
   * - ``busy_table``
     - a busy bit for each of 96 tags, set on allocation, cleared by four
       registered writeback tags, 16 lookups
   * - ``config_rename``
     - 16 vl/vtype registers in circular order, the current and committed
       configuration tag, committed vl and vtype, the vl result register
   * - ``checkpoint_store``
     - six ``sram_32x46`` holding 32 snapshots of 276 bits, the write register,
       the restore register beside the map, a taken bit for each id
   * - ``rename_log``
     - four ``sram_64x64`` holding 256 micro-ops, micro-op n in bank n mod 4,
       the retire window and the committed updates
   * - ``recovery_control``
     - redirect and exception sequencing, the discard range, restore selects
   * - ``config_ring``
     - ring node on ``ring_clk``, ``MODE`` register, occupancy readback, the
       crossings to the core domain
   * - ``sram_32x46``, ``sram_64x64``
     - wrappers of ``fakeregfile_32x46`` and ``fakeregfile_64x64``, write mask
       tied high
   * - ``clock_gate``
     - ICG with its test enable on ``scan_en``
   * - ``synchronizer``, ``reset_synchronizer``
     - two-flop synchroniser and two-flop reset synchroniser

Instruction queue
-----------------

A queue position is 9 bits. Position p lives in bank p mod 4, row (p / 4) mod
32. Head, tail and read pointer are positions. The queue holds tail - head
entries (mod 512), at most 128. An entry leaves the queue (the head moves)
when it is read in QR, because from then on it is tracked by its position in
the pipeline.

Nine bits are needed because a region that a redirect can discard may start
far behind the tail. A redirect gives the positions of the instructions that
it discards back to the queue (see `Discard range`_), so the positions from
such a region's start to the tail belong to instructions that have not
retired. At most 256 of them have micro-ops in the rename log, 20 are in QR,
the buffer and CR, and 128 wait in the queue, so the region starts at most
404 positions behind the tail. Every instruction in the block lies within
156 positions behind the tail, so the range compares below never wrap. With
8 bits, a region that started 300 positions behind the tail would alias into
the occupied range.

Each instruction carries its position through QR, QD, the buffer, CR and RN.
When an instruction with a mark is accepted, the start-position table entry
of its id takes its position.

Discard range
-------------

A redirect of id k acts on region k only while the region is present. It is
present from the edge that writes its mark to the queue until a correct
resolution of k is taken, it is discarded, an exception is taken, or its
first micro-op retires. A resolution taken at the edge that writes the mark
wins, and a retire given in cycle c takes effect at edge c+2, so a redirect
captured at that edge or later finds the region gone. A region whose
resolution came before its mark stays present until its first micro-op
retires. No redirect of it can come, since its one resolution has been
sent, and it is gone before its id is given to a branch again.

A redirect of a present region names the range of positions from start(k)
up to the tail. Every instruction whose position lies in that range is
discarded, wherever it is:

* In the queue, the tail is set to start(k). If start(k) lies between head
  and tail and is not read in that cycle, the head moves on as usual.
  Otherwise the region has left the queue, every queued instruction is
  younger, and the head is set to start(k) as well, so the discarded
  positions are given out again.
* In QR, QD, the buffer, CR and RN, each instruction whose position p has
  (p - start(k)) mod 512 < (tail - start(k)) mod 512 is killed.

Instructions that DI captured at the edge that captures the redirect were
dispatched in the cycle of the mispredict. They are discarded whatever their
region. If the mark of k is among them, nothing else is discarded, since the
start-position entry of k is written only when the marked instruction is
written to the queue. A redirect of a region that is not present discards
these instructions alone and changes no rename state.

If the snapshot of k was taken, the rename state is restored from it.
Otherwise region k had not reached RN and no rename state changes. An
exception discards everything that is not retired.

Cracker
-------

The cracker resolves the vtype and vl in effect for each instruction as it
enters the instruction buffer, in age order. A configuration instruction that
enters changes them for the younger instructions that enter after it, and for
the younger instructions of the same entering group. The keep-vl form uses
the vl in effect.

The region vtype table holds, for each id, the vtype and vl in effect before
the region's first instruction, with a valid bit. The bit is cleared when an
instruction with that id's mark is accepted by DI and set when the table
entry is written, as the marked instruction enters the buffer. A redirect of k
loads the cracker's vtype and vl from the table only when the bit of k is
set. Otherwise the region had not reached the buffer and the vtype in effect
is left as it is. An exception loads the committed vtype and vl.

The cracker emits up to four micro-ops a cycle in program order, from one or
more instructions. A rename group ends before a second mark, so that one
snapshot a cycle is formed. It also ends after the last micro-op of an
instruction of 64 micro-ops. At 96 registers such an instruction can hold
every free tag until it retires, and a vector side may retire it only once
all its micro-ops have transferred, so a younger micro-op in the same group
could wait for tags that never come. One configuration instruction may stand anywhere
in a group; its new configuration tag is passed to the younger micro-ops of
the group in RN, as the map bypass does for tags. For each micro-op the
cracker computes the architectural registers of its four source slots and
destination, and for each slot which older micro-op of the group (if any)
writes that register, so that RN selects among the map read and up to three
older allocations without comparing register numbers.

Rename stage
------------

RN reads the map 16 times (four slots of four micro-ops; slot 2 reads the
destination mapping, which is also the old tag for the log). Bypass selects
from CR pick the newest older allocation in the group. The free-list window
gives the tags for the micro-ops that write, in order. The map writes the
youngest allocation for each register. The busy table is read for each
source; a source is also ready if its tag matches a registered writeback tag
in this cycle. RN and OUT compare their source tags with the registered
writeback tags in every cycle, held or not.

A micro-op may retire before its writeback, so retire can free a tag whose
writer has not yet been written back. Such a tag joins the end of the free
list as usual, with the held flag of its place set. The four places after the
window are registered with the busy bits of their tags, and a held flag is
cleared once its tag reads as not busy. The window refill stops at a held
place, so tags still leave the list in order and none is allocated while a
writeback for its earlier writer can come. A flag is set only for a retired
writer, whose writeback always comes. The tags of discarded micro-ops return
by the head restore and are never held, although their busy bits may stay set
until the next allocation.

The refill reads the held flags of the eight places after the window from a
register formed a cycle ahead, and the place where the window ends is formed
again from that register's own start and count. So the refill and the
one-cycle loop of the rename stage carry only a small priority select more,
and it meets the window counts before the allocation count picks one of them.

Snapshot
--------

A snapshot is the state before the first micro-op of a region. It is formed
in RN, registered at OUT, and written to the checkpoint macros at the next
edge. The 276-bit word is laid out for 8-bit tags, so that one layout serves
the whole allowed range of ``PHYS_REGS``. At 96 the map and the free list store
7-bit tags, and the bits marked zero below are constants at the macro inputs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 255:0
     - map, architectural register r in bits 8r+6 to 8r, bit 8r+7 zero
   * - 263:256
     - free-list head: position in 261:256, wrap bit in 262, bit 263 zero
   * - 267:264
     - configuration tag in effect
   * - 275:268
     - rename log tail; its wrap bit is derived from the committed log head

A packed word of 243 bits would still need six 46-bit macros, so nothing is
gained by packing it.

Word bits 46m+45 to 46m are held by checkpoint macro m. The log tail can be
restored without a wrap bit because the log holds at most 255 micro-ops when
a snapshot is formed, so (tail - head) mod 256 is the occupancy.

The taken bit of id k is set when its snapshot forms in RN. A redirect whose
snapshot is still in RN, in the OUT write register, or being written to the
macros takes it from the register that holds it, because the macros do not
hold it yet. A redirect clears the taken bit of the redirected id.

Redirect timing, counted from edge r that captures the branch:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - r
     - branch registered; start(k) and the taken bit read
   * - r+1
     - discard range applied to queue and pipeline; cracker vtype and vl
       loaded from the region vtype table; checkpoint macros read
   * - r+2
     - restore register loaded beside the map (or from the bypass registers)
   * - r+3
     - map, free-list head, configuration tag and log tail restored
   * - r+4
     - renaming resumes

Rename log
----------

Micro-op n of the log lives in bank n mod 4, row (n / 4) mod 64. An entry is
64 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 0
     - writes a vector register
   * - 1
     - configuration micro-op
   * - 6:2
     - destination register
   * - 14:7
     - new tag
   * - 22:15
     - old tag
   * - 26:23
     - configuration tag (the new one for a configuration micro-op)
   * - 35:27
     - vl of a configuration micro-op
   * - 44:36
     - vtype of a configuration micro-op
   * - 63:45
     - zero

At retire, the oldest entries are taken from a window of prefetched entries.
Each retiring entry with a destination frees its old tag to the free-list
tail and writes its new tag into the committed map. A configuration entry
sets the committed configuration tag, vl and vtype.

The committed restore after an exception waits until every retire before
it has reached the committed state. An entry is in the window by the cycle
in which a retire given in the first cycle that the interface allows (the
cycle after the micro-op's transfer) reaches the log, so at an exception at
most one cycle of retire work is outstanding, and the restore comes two or
three cycles after the registered exception. The dispatch block sends
nothing in the cycle of the exception or the two cycles after it, and an
accepted instruction is readable in the queue only after two more edges, at
the earliest four cycles after the registered exception. So no instruction
is in the queue during the committed restore, and the queue's read block in
that cycle (``restore_committed`` in ``read_block``) has no visible effect.
This rests on the RTL's timing as read and on a probe bound into the RTL,
which over the twelve bench runs counted 348 committed restores (125 two
cycles and 223 three cycles after the registered exception), none with a
queue entry waiting, and no new queue entry earlier than four cycles after
the exception (commit 02bd95d). Of the three premises, only the first can be
seen at the ports, and the bench checks it on every run: no instruction may
be dispatched in the cycle of the exception or in the two cycles after it.
The other two are internal timing, which the probe alone has seen.

Resets and crossings
--------------------

Both resets are asynchronous at the pin and reach their logic through a
two-flop reset synchroniser in their own domain. Registers use synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset.

The ring's ``MODE`` word crosses into the core domain as held data qualified
by a synchronised toggle. Occupancy counts cross the other way in the same
way. Each domain's reset state is synchronised into the other. The ring node
refuses packets for core registers while the core is in reset, and sends its
mode word once at the end of either reset, so the two copies agree a few
ring cycles later whatever the toggle's parity was. A core reset sets the
core's copy of ``dispatch_hold``, so dispatch stays closed until that word
has arrived and the width and hold bits in force are the ring's again. Crossings are bounded by
``set_max_delay`` of at most 1.0 ns.

Ring node
---------

The ring node registers each 32-bit packet on entry and on exit. Its hop
count has 8 bits, split over bits 31:28 (low) and 24:21 (high), so that a
request can reach the 256th node downstream on a ring of 64 cores or more.
The register address has the five bits 20:16. The node joins the two fields
into one count and answers a request whose count is zero. A packet with a
non-zero count leaves with the count less one, written back into both fields.
The borrow from the low field into the high one is combinational logic in
front of the output packet register. The ``MODE`` write (count zero, address
1) loads ``mode`` and, through the toggle and the held word, the core's copy.

Clocks and test
---------------

``core_clk`` enters at the notch's inner corner. Buffered trunks run from it
along both legs on M6 and M7 to the far macros, and local trees hang from the
trunks. Insertion delay is at most 350 ps and skew at most 80 ps across flops
and SRAM clock pins, at both corners. The 44 macro clock pins are left off
the register tree when it is built and attached afterwards, balanced to the
mean flop arrival at both corners. Clock gates stand on each queue bank's
write and read clock and on each map entry, with their test enable on
``scan_en``. Each gated branch is balanced against the ungated leaves beside
it.

Skew in this target is the spread of the latest clock arrivals at one corner,
the latest less the earliest, taken over every flop's clock pin and every
SRAM clock pin, with the derates of the ``func`` constraints. Insertion delay
is the latest of those arrivals. Both are measured on the routed database by
our clock report (scripts/clock_report.tcl), one corner a session. The
sign-off figure ``clock_skew_ns`` is a different measure. It takes the latest
late arrival less the earliest early arrival over the same pins, so it also
counts the late and early derates of 5% each on the clock path. In run
r06 the target's skew was 66.2 ps at SS and 34.5 ps at FF, while
``clock_skew_ns`` read 0.108 ns. Our clock report prints that figure as well,
for information, and the 80 ps target applies to the first measure only.

Scan is full, inserted after synthesis by our own script. Eight chains are
stitched by placement. Chains 0 to 6 hold core flops. Chain 7 holds the ring
flops, a lockup latch and then core flops, so that the chains are of nearly
equal length. No chain ends on a synchroniser's first stage.

Floorplan
---------

The outline is an L: a bounding box with its north-east corner cut out for
the scalar dispatch block. The notch takes about 40% of the box's width and
height.

The outline was fixed at RTL freeze from the starting utilization of 46%. It
is a square box of 179.82 um with a square notch of 71.82 um, so each leg is
108 um wide, and the core of the L (inside a 1.08 um margin) has 27,177 um2.
The first synthesis at ``PHYS_REGS`` = 96 gave 9,689 um2 of cells and 2,775
um2 of macros, which is 46% of that L. The frozen RTL synthesises to 9,039 um2
of cells (43.5% with the macros), and scan flops, ties and taps take it to
47.6% at the floorplan (run r05).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - Notch edges
     - dispatch pins, ``dispatch_ready``, vl result, ``core_clk`` and
       ``core_rst_n`` at the inner corner
   * - South leg, east end
     - the 12 queue macros as four bank columns of three, mirrored in pairs
   * - Centre of the L
     - cracker, map table, free list and busy table, restore register
   * - South edge
     - micro-op output registers, writeback and ``uop_ready`` pins
   * - West leg, west edge
     - six checkpoint macros in a column facing east, branch, retire, ring and
       scan pins
   * - West leg, north end
     - four rename-log macros in one row as two mirrored pairs

Macro pins are on M4 along one vertical edge, so macros stay at R0 or MY.
Signals route on M1 to M7. M8 and M9 carry only power.

Power
-----

The supply grid runs from the M1 and M2 rails through straps on M5, M6 and M7
to a mesh of 2 um straps on M8 and M9, with one VDD and one VSS strap every
5.4 um on each of the two top layers. The M9 straps are the block's supply
pins, 33 a rail. Macros take M5 straps over their M4 supply bars, joined to
the core grid's M6.

The static drop target of 2% assumes that the chip feeds every M9 pin shape
along its whole length, as a redistribution layer over the block does. That
is the feed of the sign-off figure. A chip that feeds the block from bumps
alone sees more, because current then runs along the M9 straps from each
bump. Our own analysis (flow/ir.tcl, ``make own-ir-bumps``) gives that figure
on the final database with the workload's power, for 16 um bumps on a 50 um
pitch a rail. The run records give its figures, and the integration notes
(Integration notes for vector_rename, Power) give what the chip must provide.

The static drop target is stated with 1.2 mW for each 32x46 macro and 2.0 mW
for each 64x64 macro, 29.6 mW for all 22. The kit's Liberty for both macros
also holds an energy of 1.345 pJ for each edge on each of the two clock pins,
which at 900 MHz comes to 4.8 mW for a macro whose clocks never stop, and
sign-off adds the specification's figure on top of that Liberty power. Its
134.3 mW on the workload therefore counts both for every macro and is an
upper bound. With each macro at the specification's figure alone, the block
draws 57.5 mW.

.. list-table:: Power on the workload at SS (r08, estimate)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro power taken
     - Standard cells
     - Macros
     - Block
     - Current at 0.63 V
   * - Liberty and the specification's figure (sign-off)
     - 27.9 mW
     - 106.4 mW
     - 134.3 mW
     - 213 mA
   * - The specification's figure alone
     - 27.9 mW
     - 29.6 mW
     - 57.5 mW
     - 91 mA

``make own-ir-spec-macros`` runs the bump-fed analysis at the second of these.
Fed from the same bumps, the block then drops 3.28% on VDD and 4.95% on VSS,
so the 2% target still needs every M9 pin fed along its length.

Sizes and margins
-----------------

A stage has 1111 ps at the slow corner. Setup uncertainty takes 35 ps, the
scan flop about 140 ps (clock-to-QN 97 to 118 ps, setup 27 to 36 ps) and
derate on the unshared clock path about 25 ps, which leaves about 860 ps for
logic and wire. A macro read costs 218 ps in its Liberty, 240 ps with the 10%
derate, so a stage launched from a macro keeps about 740 ps.

``PHYS_REGS`` is 96, the lowest value that the plan allows. The plan sets it
after the first synthesis to bring the design nearest its estimated size. At
160 the synthesised netlist held 92,663 cells and at 96 it held 84,367, so
the cell count stays well above the estimate at any allowed value. The
RTL synthesises to 92,199 cells in run r13 (`Size by unit`_). At 96 the free list holds
64 tags, which still sustains four micro-ops a cycle in the workload run.

Size by unit
------------

The RTL of commit 7c6272e synthesises to 92,199 standard cells of 10,224.7
um2 and the 22 macros of 2,400.7 um2 (run r13). The table shares them out by
unit. It comes from scripts/unit_size.tcl, ``make unit-size``, run at the
same commit. The script runs the flow's
synthesis twice. The first run keeps the hierarchy, so each module is mapped
alone. The second flattens as the flow does, which keeps the flow's flops and
the constants and unused outputs that it removes across units, and then maps
the logic of one unit at a time. That run gives 99,722 cells, 8.2% more than
the flow's single mapping, and the first gives 108,628, so the figures below
are shares of the block rather than exact counts.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 12 18 14

   * - Unit
     - Cells
     - Area (um2)
     - Flops
     - Cells, hierarchy kept
     - Macros
   * - ``cracker``
     - 36,726
     - 4,046.4
     - 3,455
     - 38,356
     -
   * - ``map_table``
     - 13,982
     - 1,403.9
     - 450
     - 16,988
     -
   * - ``rename_stage``
     - 9,371
     - 1,181.9
     - 1,321
     - 10,518
     -
   * - ``rename_log``
     - 8,660
     - 961.7
     - 991
     - 12,508
     - 4
   * - ``free_list``
     - 6,628
     - 733.3
     - 673
     - 6,609
     -
   * - ``recovery_control``
     - 6,107
     - 690.0
     - 411
     - 5,450
     -
   * - ``instruction_queue``
     - 6,066
     - 615.7
     - 344
     - 6,413
     - 12
   * - ``busy_table``
     - 5,651
     - 566.5
     - 132
     - 5,929
     -
   * - ``checkpoint_store``
     - 2,945
     - 358.8
     - 557
     - 3,551
     - 6
   * - ``dispatch_input``
     - 713
     - 177.2
     - 556
     - 1,259
     -
   * - ``config_ring``
     - 616
     - 82.6
     - 145
     - 621
     -
   * - ``config_rename``
     - 335
     - 38.9
     - 44
     - 380
     -
   * - two ``reset_synchronizer``
     - 6
     - 1.3
     - 4
     - 6
     -
   * - tie cells
     - 1,171
     - 51.2
     - 0
     - in the units
     -
   * - port buffers
     - 726
     - 52.9
     - 0
     - none
     -
   * - top level
     - 19
     - 0.8
     - 0
     - 40
     -
   * - Total
     - 99,722
     - 10,963.0
     - 9,083
     - 108,628
     - 22
   * - Flow, one mapping
     - 92,199
     - 10,224.7
     - 9,083
     -
     - 22

The plan's estimate came before the RTL, and the table shows where the RTL
needs more. Flops, inverters, buffers and tie cells make up 27,694 of the
flow's 92,199 cells, and the other 64,505 are logic gates. Three things
explain most of the difference.

The first is storage in flops. The block holds 9,083 flops, and most of them
bring cells of their own. The only flop with a scan twin that we may use,
DFFHQNx1, gives its output inverted, so 4,527 inverters follow a flop. ASAP7
has no flop with an enable, so a register that holds its value has a select
in front of every bit. The largest registers are the cracker's instruction
buffer (1,992 flops, 12 entries of 166 bits), the 64-bit scalar operand of
each lane, which the buffer, CR, RN and OUT carry (1,536 flops), the DI lane
registers (548), the rename log's retire window (528), the free list (448),
the three tables by checkpoint id, which hold the region vtype, the vl and
the start position (1,024), and the rename log index of each region's first
micro-op in recovery control (288).

The second is wide selects on every lane. The cracker alone is 37% of the
block. Each entry passes a four-way write crossbar into the buffer, a row
select and a rotation on the way out, and a choice among four owning
instructions for each micro-op slot, and each lane decodes its instruction
and computes a vl of its own. The map table takes 16 reads of 32 entries
with bypass from the four window tags, keeps the committed copy with four
write ports and forms the snapshot beside the map. The rename stage compares
source tags with the four registered writeback tags in every cycle, 16 tags
as they are renamed and 16 more in each of RN and OUT, which is 192
comparators of 8 bits. The busy table decodes eight tags into its 96 bits
and reads 16 of them. The retire window moves each of its 12 entries by up
to four places and fills them from four banks.

The third is buffering. The netlist holds 8,948 buffers, 10% of the cells.
Of them 726 drive ports, and the rest are ABC's buffering of nets with a high
fanout at 1.111 ns, such as a map tag bit, which feeds 16 read selects.

We found no logic that serves no function. Bits that no unit reads, and bits
that are constant at ``PHYS_REGS`` = 96 such as the zero bits of the
snapshot word, are removed by synthesis. That is why the flat run has 456
fewer flops than the one that keeps the hierarchy, 398 of them in the rename
log, whose window keeps 44 of the 64 bits of an entry. Some logic is there
only for timing, and a slower clock could spare it. The cracker decodes each
entering instruction once for every vtype that can be in effect for it, ten
``crack_decode`` instances of about 192 cells where four would do without the
timing, and it forms the registers of 16 candidate micro-ops beside the group
formation. The free list forms its next window for each of the five
allocation counts, and every map entry has its own registered restore
selects (64 flops). The 1,084 tie cells that hold the macros' write masks high
come from synthesis, which gives every constant pin its own tie cell.

In run r06, placement, the clock tree, timing repair and the ECO added 7,470
cells to that run's synthesis, 4,502 of them hold buffers, so that its routed
block held 92,718 cells.
