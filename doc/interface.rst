FLAGFISH-CKPT interface
=======================

FLAGFISH-CKPT renames up to six integer micro-ops per cycle from 32 logical
registers onto 256 physical tags and keeps up to 64 checkpoints of the whole
map. Decode delivers groups of six lanes, the block delivers them renamed to
dispatch, retirement returns the overwritten tags, and a command channel
restores the map from a checkpoint, commits or releases checkpoints, sets the
configuration and clears the error status. This document gives every port,
field and command as seen from outside the block, with the cycle in which each
takes effect.

The top module is ``flagfish_ckpt`` with one parameter, ``PIN_CONTEXTS``
(4, legal from 4 to 8). It sets the number of pin contexts, and so the
number of transactions and runahead episodes that can be open at once.

Edges are rising edges of ``clk``. A request "at edge E" is one that is
present at the port in the cycle that ends at edge E. Cycle t is that cycle,
and cycle t+k is the cycle that ends at edge E+k.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz in functional mode, scan shift clock in shift mode.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, sampled at every rising edge.
   * - ``dec_valid``
     - in
     - 1
     - A decode group is offered.
   * - ``dec_ready``
     - out
     - 1
     - The block accepts a decode group. Driven from a flop.
   * - ``dec_uop``
     - in
     - 108
     - Six decode lanes, lane i at bits 18i+17 to 18i.
   * - ``disp_valid``
     - out
     - 1
     - A renamed group is offered to dispatch. Driven from a flop.
   * - ``disp_ready``
     - in
     - 1
     - Dispatch accepts the group.
   * - ``disp_uop``
     - out
     - 192
     - Six dispatch lanes, lane i at bits 32i+31 to 32i.
   * - ``disp_lane_valid``
     - out
     - 6
     - Bit i is the valid bit of decode lane i.
   * - ``disp_ckpt_valid``
     - out
     - 1
     - The group took a checkpoint.
   * - ``disp_ckpt_slot``
     - out
     - 6
     - Slot of that checkpoint. It has no meaning while ``disp_ckpt_valid``
       is 0.
   * - ``ret_valid``
     - in
     - 1
     - A retire group is offered.
   * - ``ret_ready``
     - out
     - 1
     - The block accepts a retire group. Driven from a flop.
   * - ``ret_uop``
     - in
     - 126
     - Six retire lanes, lane i at bits 21i+20 to 21i.
   * - ``cmd_valid``
     - in
     - 1
     - A command is present. There is no backpressure.
   * - ``cmd_data``
     - in
     - 32
     - Command word.
   * - ``err_parity``
     - out
     - 1
     - Set when a restore reads a slot with a parity mismatch, and held
       until a clear command removes it.
   * - ``err_cmd``
     - out
     - 1
     - Set when a command is illegal and ignored, and held until a clear
       command removes it.
   * - ``err_tags``
     - out
     - 1
     - High while rename waits for tags that only a command can return.
   * - ``err_context``
     - out
     - 1
     - High while a begin waits for a transaction slot or a context.
   * - ``scan_en``
     - in
     - 1
     - Test enable of every clock gate, and scan shift enable after scan
       insertion.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Unread in the RTL.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Driven 0 in the RTL, chain ends in the netlist.

Every output is driven from a flop (``scan_out`` is tied to 0 in the RTL).
``clk``, ``rst_n`` and ``scan_en`` are not captured, and their use is given
under Reset and under Scan and test. ``ret_uop`` and the other ``cmd_data``
bits that the block reads are captured in flops at their ports with no logic
in front of them. The inputs below reach logic before their first flop, and
the port budgets of the specification time these paths to the flops that they
reach.

.. list-table:: Inputs with logic before their first flop
   :header-rows: 1
   :widths: 28 72

   * - input
     - logic before the first flop
   * - ``dec_valid``
     - AND with ``dec_ready`` into the valid bits of D and the next state of
       ``dec_ready``.
   * - ``dec_uop``
     - Select between the port and the second entry of D, into the head
       entry.
   * - ``disp_ready``
     - Load and hold of Q (the ``disp_*`` output flops and the second
       entry's valid bit) and the next state of ``disp_valid``.
   * - ``ret_valid``
     - AND with ``ret_ready`` into the valid bit of T1.
   * - ``cmd_valid``, ``cmd_data[31:28]``
     - Abort-opcode decode into the ``ret_ready`` flop. The command register
       also captures them directly.

``disp_uop``, ``disp_lane_valid``, ``disp_ckpt_valid`` and ``disp_ckpt_slot``
carry no meaning while ``disp_valid`` is 0.

Transfers
---------

A decode, dispatch or retire group is transferred at an edge when valid and
ready are both 1 in the cycle that ends at that edge. ``dec_ready`` and
``ret_ready`` never depend on the valid of the same cycle, and ``disp_valid``
never depends on ``disp_ready``. Decode and retirement may change or
withdraw a group that has not been transferred.

Once offered, a dispatch group stays on the port unchanged until it is
transferred. The only exception is an abort, which can discard a group that is
on the port (see Command timing). ``disp_valid`` then falls without a
transfer.

Every cycle with ``cmd_valid`` at 1 delivers exactly one command, which the
block always takes.

The decode register (D) and the dispatch register (Q) hold two groups each.
Outside reset, ``dec_ready`` is 1 in a cycle exactly when D holds fewer than
two groups in that cycle, and ``disp_valid`` is 1 exactly when Q holds at
least one. A group accepted at edge a is renamed
in cycle a+1 at the earliest and loaded into Q at edge a+1, so it is offered
on dispatch from the cycle after edge a+1. Groups are renamed and dispatched
in the order of acceptance. With ``disp_ready`` at 1 and no stall, one group
is accepted and one dispatched in every cycle, which is six micro-ops and one
checkpoint per cycle.

Outside reset, ``ret_ready`` is 1 except in the two cycles after a command
with an abort opcode (1 to 4, legal or not). Six lanes can retire in each of
the other cycles.

Lane fields
-----------

.. list-table:: Decode lane (18 bits)
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 17
     - ``valid``
     - The lane holds a micro-op.
   * - 16:15
     - ``ckpt_kind``
     - 0 none, 1 branch, 2 transaction begin, 3 runahead entry.
   * - 14:10
     - ``dst``
     - Logical destination register.
   * - 9:5
     - ``src2``
     - Second logical source register.
   * - 4:0
     - ``src1``
     - First logical source register.

.. list-table:: Dispatch lane (32 bits)
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 31:24
     - ``old_tag``
     - Tag that ``dst`` mapped to before this lane.
   * - 23:16
     - ``dst_tag``
     - New tag of ``dst``.
   * - 15:8
     - ``src2_tag``
     - Tag of ``src2``.
   * - 7:0
     - ``src1_tag``
     - Tag of ``src1``.

.. list-table:: Retire lane (21 bits)
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 20:13
     - ``old_tag``
     - The dispatched ``old_tag``, to be released.
   * - 12:5
     - ``new_tag``
     - The dispatched ``dst_tag``.
   * - 4:0
     - ``ldst``
     - The logical destination. 0 marks an idle lane.

Logical register 0 always reads tag 0 and is never renamed. A valid decode
lane with ``dst`` 0 allocates and writes nothing, and its ``dst_tag`` and
``old_tag`` are 0. A decode lane with ``valid`` 0 is empty, its other fields
are ignored, and its dispatch lane is all zeros. A group with ``dec_valid`` at
1 and no valid lane is still accepted and dispatched in order as an empty
group.

At most one lane of a group should carry a checkpoint kind. If more do, only
the lowest-numbered valid lane with a nonzero kind takes a checkpoint, and the
others rename as plain lanes.

Renaming
--------

The map is read, bypassed within the group and written in one cycle, in the
manner of the RAM-based map with dependence check and latest-match priority
select described in "An Application Specific Multi-Port RAM Cell Circuit for
Register Renaming Units in High Speed Microprocessors", Section 2 and Fig. 1.
For lane i:

* ``src1_tag`` and ``src2_tag`` are the new tag of the latest earlier lane
  j < i of the group that is valid and has ``dst`` equal to that source and
  nonzero. Without such a lane they are the map's entry.
* ``old_tag`` is found the same way for ``dst``, so it can be the new tag of
  an earlier lane of the same group. A lane never sees its own new tag.
* Valid lanes with nonzero ``dst`` take tags from the free list in lane
  order.
* For each register written by several lanes, the latest lane's tag is
  written to the map.

The free list is a queue of 224 entries, and tags are allocated in the order
in which they entered it. After reset it holds tags 32 to 255 in that order.
Held tags enter it in an order that is not part of the interface (see
Retirement), so which tag a lane receives is not part of the interface either.
A verifier checks that every tag allocated is free and unique.

A group is renamed whole or not at all. It waits in D while any of these
holds:

* the free count is below the number of allocating lanes (held tags and tags
  waiting to drain are not counted free),
* its checkpoint is a branch, and either no branch-class slot is free or
  (counter - seq) mod 256 is 127 for a live branch slot (see Checkpoints and
  slots), so that at most 126 branch checkpoints follow the oldest live one,
* its checkpoint is a transaction begin or runahead entry and no
  transaction-class slot or no enabled context is free,
* Q is full,
* a command with an abort opcode is in the command register (cycle t+1,
  legal or not), or a legal abort is restoring (cycle t+2).

Checkpoints and slots
---------------------

There are 64 slots. With T transaction slots (set by configuration), slots 0
to 63-T are branch class and slots 64-T to 63 are transaction class. A branch
takes the lowest-numbered free branch-class slot. A transaction begin or
runahead entry takes the lowest-numbered free transaction-class slot and the
lowest-numbered free enabled context.

A slot's class, and for a transaction slot the kind of its context
(transaction or runahead), are recorded when the slot is allocated. Commands
are judged by the recorded class and kind, not by the slot's index under the
current split. The split and the context enables steer only new allocations.
The slot is reported on ``disp_ckpt_slot`` with the group, and the core names
a context by the slot of its begin or runahead entry (the context slot).

A slot is live from the edge at which its checkpoint is renamed (loaded into
Q) until a command frees it, and a context is active over the same span of its
context slot. A slot holds the state after the checkpointing lane's own write
and allocation. Lanes after it in the same group are younger than the
checkpoint.

.. list-table:: Slot contents (280 bits)
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - banks
     - content
   * - 255:0
     - 0 to 9
     - Map, register r at bits 8r+7 to 8r. Register 0 is 0.
   * - 263:256
     - 9
     - Free-list head after the lane's allocation, as the entry index 0 to
       223.
   * - 271:264
     - 9
     - History pointer, the count of tags allocated since reset, modulo 256,
       after the lane's allocation.
   * - 279:272
     - 9
     - Even parity, bit 272+k the XOR of map bits 32k+31 to 32k.

The ten snapshot macros hold one slot per word, bank i holding slot bits
28i+27 to 28i.

Each branch checkpoint takes the present value of an 8-bit branch counter as
its sequence number seq. The counter is 0 after reset, counts up by one after
every branch checkpoint and is never restored. A branch slot x is younger than
branch slot b when (seq_x - seq_b) mod 256 is between 1 and 127.

Each slot records the set of contexts that were active when it was allocated,
not counting the context that the slot itself begins. When a context ends, it
is removed from every record. A transaction slot t of context c is younger
than branch slot b when c is active and not in the record of b. Any slot x is
younger than context c when c is in the record of x.

Commands
--------

``cmd_data[31:28]`` holds the opcode and ``cmd_data[5:0]`` the slot where one
is named. Other bits are ignored unless listed.

.. list-table::
   :header-rows: 1
   :widths: 8 20 22 50

   * - opcode
     - command
     - argument
     - legal when
   * - 1
     - branch abort
     - slot
     - The slot is live and holds a branch checkpoint, and its group has
       been transferred on dispatch.
   * - 2
     - transaction abort
     - context slot
     - The slot is live and holds a transaction begin, and its group has
       been transferred on dispatch.
   * - 3
     - runahead exit
     - context slot
     - The slot is live and holds a runahead entry, and its group has been
       transferred on dispatch.
   * - 4
     - exception
     - none
     - Always.
   * - 5
     - commit
     - context slot
     - The slot is live and holds a transaction begin. A runahead context
       cannot be committed.
   * - 6
     - release
     - slot
     - The slot is live and holds a branch checkpoint.
   * - 7
     - configuration
     - ``cmd_data[6:0]`` T, ``cmd_data[15:8]`` context enables
     - No slot is live, and T is between 1 and 63.
   * - 8
     - clear error status
     - ``cmd_data[1:0]`` mask
     - Always.
   * - 0, 9 to 15
     - none
     - none
     - Never.

An abort (opcodes 1 to 3) names only a slot whose group the core has accepted
on dispatch, that is, a group transferred at or before the edge that samples
the abort. The slot holds the renames of its group's lanes up to the
checkpointing lane, and those lanes reach the core only with the group. The
block judges the abort illegal when, in cycle t+1, the named slot is that of
the group on the dispatch port (``disp_valid`` and ``disp_ckpt_valid`` at 1)
or of the second group in Q.

A command that names the slot allocated at the edge that sampled the command
is illegal, because the core cannot yet have seen that slot. Legality is judged
against the state left by every earlier command. A configuration sampled at
edge E is judged against the slots live in cycle t+1, so a slot allocated at E
makes it illegal and a checkpoint renamed at E+1 does not. An illegal command
changes nothing and sets ``err_cmd``. Enable bits at or above ``PIN_CONTEXTS``
are ignored.

The core never retires a lane younger than an unresolved branch, so a branch
abort never follows retirement past its slot, and the contexts that it drops
hold no held tags. The block cannot check this rule, and it relies on it to
restore the map and the free list exactly.

.. list-table:: Effects of legal commands
   :header-rows: 1
   :widths: 18 30 18 34

   * - command
     - map, head and counts
     - slots
     - contexts, pins and held tags
   * - branch abort (slot b)
     - From slot b.
     - b and every younger slot are freed.
     - Contexts younger than b (active and not in the record of b) are
       dropped and their pins cleared.
   * - transaction abort, runahead exit (slot t, context c)
     - From slot t. When retirement has passed the checkpoint, the
       retirement map, commit head and commit count are also loaded from
       slot t.
     - t and every younger slot are freed.
     - c and every context whose slot record holds c are dropped. Held tags
       in the pin sets of the dropped contexts are cleared without release.
   * - exception
     - Map from the retirement map, head and allocation count from the
       commit head and commit count.
     - All freed.
     - All contexts dropped, every held tag released.
   * - commit (slot t, context c)
     - Unchanged.
     - t is freed.
     - The pins of c are cleared and c is dropped. Held tags that no other
       active context pins are released.
   * - release (slot b)
     - Unchanged.
     - b is freed.
     - None.
   * - configuration
     - Unchanged.
     - The class split becomes T.
     - The context enables are loaded.
   * - clear error status
     - Unchanged.
     - Unchanged.
     - None. The flags change as given under Error status.

Retirement has passed the checkpoint of slot t when (alloc_count -
commit_count) mod 256 < (alloc_count - slot_hist) mod 256. A restore from a
slot returns (alloc_count - slot_hist) mod 256 tags to the free list, sets the
head to the slot's head and the allocation count to the slot's history
pointer. An exception returns (alloc_count - commit_count) mod 256 tags in the
same way from the commit head.

Parity is formed from the staging register in the cycle in which the slot is
written. On every restore read from the macros, the eight parity bits are
recomputed from the 256 map bits read. Any mismatch sets ``err_parity``, and
the restore completes with the data as read. A restore from a slot whose write
still waits in the staging register takes its data from that register and
cannot set ``err_parity``.

Retirement
----------

The core retires every dispatched lane with nonzero ``dst`` exactly once and
in order, as ``{old_tag, dst_tag, dst}``. Within a retire group the lanes are
in program order by lane index, and idle lanes (``ldst`` 0) may sit anywhere.
An idle lane releases nothing, writes nothing and is not counted.

For a retire group accepted at edge a, cycle a+1 is its first retire stage
(T1) and cycle a+2 its second (T2):

* in cycle a+1 the retirement map entry of each ``ldst`` is written with
  ``new_tag`` (the latest lane wins), the commit head and commit count
  advance by the number of non-idle lanes, and each ``old_tag`` is checked
  against the pin set of every active context,
* in cycle a+2 a pinned ``old_tag`` is held, and the others enter the free
  list in lane order. They count as free from the cycle after edge a+2.

Held tags that a commit or exception sampled at edge E releases wait to drain
from cycle t+2. From then on they drain into the free list through the release
lanes that T1 leaves idle, up to six tags per cycle with the retire releases.
An idle lane i drains the lowest waiting tag among tags 43i to 43i+42 (lane 5
covers tags 215 to 255). The drain order is therefore not part of the
interface, and a verifier must accept any order.

Two cases can lag the rules above by one cycle. The committed context's pins
are cleared at edge E+2, so a release checked in T1 in cycle t+2 (a retire
group accepted at E+1) whose old tag only that context pinned is still held,
and it then drains instead of entering the free list directly. An abort's
clear of held tags can land one cycle after the edge given in Command timing.
No tag is lost in either case, and neither is seen at the ports except through
the timing of the free count.

Pins and tag exhaustion
-----------------------

A transaction begin or runahead entry renamed at edge e pins every tag of its
checkpoint image and the tags allocated by later lanes of the same group. From
the next group on, the context pins every tag allocated while it is active. A
released ``old_tag`` that any active context pins is held instead of freed.

``err_tags`` is driven from a flop. It is 1 in the cycle after a cycle in
which the group at the head of D waits for free tags, no abort holds renaming,
the allocation count equals the commit count, no held tag waits to drain, T1
holds no non-idle lane and T2 holds no lane that is being freed or held. No release can then come
without a command. After a commit or exception at edge E that releases held
tags, ``err_tags`` reads 0 from cycle t+3.

``err_context`` is driven from a flop. It is 1 in the cycle after a cycle in
which the group at the head of D holds a transaction begin or runahead entry
that waits for a free transaction-class slot or a free enabled context, and no
abort holds renaming. Contexts and their slots are freed only by commands, and
the command that would free one can belong to an end that is younger than the
waiting begin.

A configuration with every enable bit at 0 is legal, and the core then sends
no transaction begin or runahead entry. Such a begin would wait with
``err_context`` at 1 until an exception discarded it, because there is no
active context for the core to abort.

The core answers either flag by looking at its oldest active context. If that
context is a transaction whose end was accepted by rename ahead of the waiting
group, the core waits, because the end retires and its commit frees the
context, its slot and its held tags. Otherwise the core sends a transaction
abort or runahead exit naming that context's slot, as soon as the group of the
context's begin has been transferred on dispatch. While that group is still in
Q the abort would be illegal, so the core first accepts it (``disp_ready`` at
1). The answer is the same on a retry, which then finds the tags and contexts
that the first try left behind.

Command timing
--------------

.. list-table:: Legal abort (opcodes 1 to 4) sampled at edge E
   :header-rows: 1
   :widths: 14 86

   * - edge
     - effect
   * - E
     - The command is loaded into the command register. Groups accepted at E
       or earlier are older than the command.
   * - E+1
     - Slots and contexts change. D and Q are flushed. A group transferred
       on dispatch at E+1 is delivered, and every older group not yet
       transferred is discarded. No retire group is accepted.
   * - E+2
     - Map, head and counts (and the retirement map where the effects table
       says so) are restored. No retire group is accepted.
   * - E+3
     - The earliest edge at which the first group accepted at E+1 or later
       is loaded into Q, renamed on the restored map. That group needs to be
       at the head of D, with room in Q and free tags and slots.

The abort latency is counted from the edge that loads the command register to
the edge that loads the first group renamed on the restored map into Q. It is
3 cycles, against the specification's bound of 4.

``ret_ready`` is 0 in cycles t+1 and t+2 after any command with opcode 1 to 4
at edge E, legal or not. ``dec_ready`` and ``disp_valid`` follow D and Q
occupancy.

An illegal command with an abort opcode holds renaming in cycle t+1 only,
because stage R waits on the opcode before its legality is known. It discards
no group and restores nothing.

A commit, release, configuration or clear sampled at edge E takes effect at
edge E+1. A checkpoint renamed at edge E+1 still sees the state before the
command, so it cannot take the slot that a release frees, and it is allocated
under the old class split and enables.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - Two legal aborts at E and E+1.
     - The second restarts the sequence. Groups accepted at E+1 are
       discarded too, the restore of the second wins (map load at E+3), and
       the first renamed group reaches Q at E+4 at the earliest.
       ``ret_ready`` is 0 in cycles t+1 to t+3. Each restore from a slot is
       checked for parity, and either can set ``err_parity``.
   * - Legal abort at E, illegal abort at E+1 (for example a branch abort of
       a slot that the first freed).
     - The second changes nothing and sets ``err_cmd`` in cycle t+3. The
       first sequence completes as if alone. ``ret_ready`` is 0 in cycles
       t+1 to t+3.
   * - Commit or release at E+1 naming a slot that an abort at E freed, or a
       context that it dropped.
     - Illegal, ``err_cmd`` in cycle t+3, no change.
   * - Commit at E+1 of a context that an abort at E kept.
     - Legal. It takes effect at E+2 and its released tags drain from cycle
       t+3.
   * - Exception at E, configuration at E+1.
     - Legal, because the exception freed every slot at E+1. The new
       configuration holds from E+2.
   * - Configuration while any slot is live, including a slot allocated at
       the same edge E.
     - Illegal, ``err_cmd``, no change.
   * - Configuration at E and a transaction begin renamed at E+1.
     - The configuration is legal. The begin takes its slot and context
       under the old split and enables and keeps its recorded class and
       kind, so commands naming it stay legal after the configuration.
   * - A command naming the slot allocated at the same edge.
     - Illegal, ``err_cmd``, no change.
   * - Branch abort, transaction abort or runahead exit at E naming a slot
       whose group is still in Q in cycle t+1 (on the dispatch port or
       second in Q).
     - Illegal, ``err_cmd``, no change. A group on the port in cycle t with
       ``disp_ready`` at 1 is transferred at E, so an abort at E that names
       its slot is legal. A commit or release of a slot whose group is still
       in Q is legal.
   * - Release at E and a checkpoint renamed at E+1.
     - The checkpoint cannot take the released slot. A checkpoint renamed at
       E+2 can.
   * - Retire group accepted at E with a command at E.
     - The group is older than the command. A commit at E releases the holds
       that the group sets, and an abort's clear of held tags wins over
       them. An exception at E restores from a retirement map that includes
       the group.
   * - Retire group offered in cycles t+1 and t+2 of an abort opcode.
     - Not accepted. The core keeps offering it, and it is accepted from
       edge E+3.
   * - Dispatch backpressure at an abort.
     - With ``disp_ready`` at 1 in cycle t+1, the group at the head of Q is
       delivered at E+1. Every other older group is discarded. Backpressure
       changes only which older groups are delivered.
   * - Decode groups at an abort.
     - A group accepted at E or earlier and not dispatched by E+1 is
       discarded. A group accepted at E+1 or later is kept and renamed on
       the restored map.
   * - Branch abort, transaction abort or runahead exit while a checkpoint
       write is staged.
     - The abort's read takes the macros in cycle t+1 and the staged write
       waits. If the abort names the staged slot, the write is done in that
       cycle and the restore takes its data from the staging register.
       Otherwise the write is done in the next cycle after an illegal abort
       and dropped after a legal one, which frees the staged slot.
   * - Held tags released by several commands.
     - They drain as given under Retirement, in any order.

Error status
------------

``err_parity`` and ``err_cmd`` are status flags. Each is set by its event and
stays set until a clear command removes it, so the core can read both when its
error logic is free and no event is lost to a busy logger.

.. list-table:: Error flags
   :header-rows: 1
   :widths: 16 60 24

   * - flag
     - set by
     - reads 1 from
   * - ``err_parity``
     - A legal abort at edge E whose restore from the macros reads a parity
       mismatch. The flag is set at edge E+2.
     - cycle t+3
   * - ``err_cmd``
     - An illegal command at edge E. The flag is set at edge E+1.
     - cycle t+2

A clear (opcode 8) sampled at edge E takes effect at edge E+1. ``cmd_data[0]``
at 1 clears ``err_parity`` and ``cmd_data[1]`` at 1 clears ``err_cmd``, so a
cleared flag reads 0 from cycle t+2. The other bits are ignored, and a clear
with both mask bits at 0 changes nothing. A clear holds no renaming, does not
lower ``ret_ready`` and restores nothing.

A set that lands at edge E+1 or later wins over the clear and keeps the flag
at 1. The flags count no events, so a second event whose set lands while the
flag is already 1, up to edge E, is reported by the same flag and removed with
it by the clear. No illegal command can set ``err_cmd`` at edge E+1, because
the command at E is the clear itself.

.. list-table:: Clear sampled at edge E
   :header-rows: 1
   :widths: 46 54

   * - case
     - ``err_parity`` or ``err_cmd`` in cycle t+2
   * - Flag 1, its mask bit 1, no new event
     - 0
   * - Flag 1, its mask bit 0
     - 1
   * - Parity mismatch whose set lands at E+1 (abort at E-1)
     - 1, and it stays set
   * - Parity mismatch whose set lands at E (abort at E-2)
     - 0, the event is reported by the flag that the clear removes
   * - Illegal command at E+1
     - 0, then 1 from cycle t+3

The core reads a flag, clears it only after it has read it at 1, and reads it
again after the clear has taken effect. A second event that came before the
clear shows only as the one flag that was read.

Reset
-----

Reset is synchronous and covers the whole block, which has one clock. Edge R
is the first edge that samples ``rst_n`` at 0, and edge H the first edge that
samples it at 1 again.

* At edge R, ``dec_ready``, ``ret_ready`` and ``disp_valid`` are cleared. A
  transfer at edge R is accepted and then lost to the reset.
* From edge R+1 to edge H the logic is held in reset, and ``dec_ready``,
  ``ret_ready`` and ``disp_valid`` stay 0. They are still 0 in the cycle
  that ends at edge H, although ``rst_n`` is already 1 in it.
* Commands sampled at edges R to H are ignored, without ``err_cmd``, and do
  not lower ``ret_ready``.
* The error flags are 0 from the cycle after edge R+1. In the cycle after
  edge R they can still read 1 from a set that landed at edge R or earlier.
* The first cycle after reset is the one after edge H. ``dec_ready`` and
  ``ret_ready`` can be 1 in it, a transfer in it is accepted, and a command
  in it is executed (configuration is legal, a branch abort is illegal and
  sets ``err_cmd``).

``rst_n`` must be 0 at two consecutive edges at least, so that the logic's own
reset acts before the ready flops are released.

.. list-table:: State after reset
   :header-rows: 1
   :widths: 30 70

   * - state
     - value
   * - map and retirement map
     - Register r maps to tag r.
   * - free list
     - Tags 32 to 255 in order, free count 224.
   * - allocation and commit counts
     - Both are 0.
   * - branch counter
     - Set to 0.
   * - slots
     - All free.
   * - class split T
     - ``PIN_CONTEXTS`` (4).
   * - contexts
     - All enabled and inactive, no pins, no held tags.

Scan and test
-------------

Every clock gate takes ``scan_en`` on its test enable. In functional mode
``scan_en`` is held at 0. Scan flops and the eight chains are inserted and
stitched in layout, so ``scan_in`` is unread and ``scan_out`` is 0 in the RTL.
In the netlist each chain starts behind a ``BUFx2_ASAP7_75t_R`` on its
``scan_in`` bit and ends behind another on its ``scan_out`` bit, so with
``scan_en`` at 0 ``scan_out`` follows the last register of each chain and
carries no meaning. The chains
invert at every flop, because the kit's scan flop has only an inverted output.
