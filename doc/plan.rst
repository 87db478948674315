FLAGFISH-CKPT specification
===========================

FLAGFISH-CKPT is the integer rename map and checkpoint unit of the server
core. It sits between decode and the integer scheduler, renames six micro-ops
per cycle from 32 logical registers onto 256 physical tags, and saves or
restores the whole map on branches, transaction begins and runahead entries.
The block is flat, with ten ``fakeram7_64x28`` snapshot macros and an
estimated 48,000 cells, and closes at 900 MHz at the slow corner of ASAP7 (SS,
0.63 V, 100 C) with 5% OCV. Hold also closes at the fast corner. The chip has
96 cores with one instance each.

The ports, fields, commands and their cycle timing are specified in the
interface document. This document gives the structure, the sizes and the
margins behind them.

Function
--------

The live map translates each logical register to an 8-bit tag. Per cycle it
serves twelve source reads, six old-destination reads and six writes, which is
the 3N read and N write ports of the RAM-based map for N = 6 ("An Application
Specific Multi-Port RAM Cell Circuit for Register Renaming Units in High Speed
Microprocessors", Section 2). As in that section and its Fig. 1, each source
and destination of a lane is compared with the destinations of the earlier
lanes of its group, the latest match supplies the tag, and where several lanes
write one register the latest writer wins. Six lanes need 45 five-bit
comparators (30 for sources, 15 for old destinations). Map read, in-group
bypass and priority select complete in one cycle. The same paper's Table 1
puts the multi-write management and output multiplexers at a quarter to a
third of the whole unit's access time, so the select logic is budgeted
together with the read in stage R.

The map is held in flops, because the kit has no 18-read, 6-write memory.
Where the paper gives each map cell a stack of shadow cells for checkpoints,
this block keeps the checkpoints in a separate snapshot store of 64 slots and
restores all 256 map bits from one slot in a single cycle. Renaming then
resumes without undoing the younger renames one at a time, in the way the
instruction reorder buffer of "A Quad-Issue Out-of-Order RISC CPU"
flash-invalidates wrongly fetched instructions and resumes without patch-up
cycles.

Tags come from a free list of 224 entries in flops, six allocations and six
releases per cycle. A tag is released only when the micro-op that overwrote
its register retires, as the note on the active list in Section 2 of "An
Application Specific Multi-Port RAM Cell Circuit for Register Renaming Units
in High Speed Microprocessors" describes. Pin contexts keep tags that an open
transaction or runahead episode may need from being released. A retirement
map, written by retirement, covers exceptions.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - D
     - Decode port register, two entries, so that ``dec_ready`` comes from a
       flop.
   * - R
     - Map read, in-group dependence check and latest-writer select, tag
       allocation from a six-tag window at the free-list head, map write,
       checkpoint image and slot allocation.
   * - Q
     - Dispatch port register, two entries, popped by ``disp_ready``.
   * - S
     - Checkpoint staging register beside each macro column, written to all
       ten macros in the next cycle.
   * - T1
     - Retire port register, retirement-map write, pin check of the six old
       tags against every context.
   * - T2
     - Compaction of the releases and free-list tail write.

A group spends one cycle in R between D and Q. With one group renamed per
cycle, the block sustains six micro-ops and one checkpoint per cycle. The pin
check and the free-list write are split over T1 and T2 because every release
is checked against every pin bitmap, which would otherwise load the free-list
write path.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - module
     - contents
     - first estimate
     - planned cells
   * - ``rename_map``
     - 32 x 8 live map, 18 read ports, bypass and select, writes, restore mux
     - 9,000
     - 15,900
   * - ``free_list``
     - 224 x 8 circular list in eight banks of 28 entries, six-tag head
       window, six releases a cycle, head restore, allocation and commit
       counts
     - 12,000
     - 10,200
   * - ``pin_tracker``
     - ``PIN_CONTEXTS`` x 256 pin bitmaps, 256-bit held map, map-to-bitmap
       conversion at a begin, release check, six drain lanes
     - 17,000
     - 26,100
   * - ``retire_unit``
     - Retire register, 32 x 8 retirement map, commit head and count
     - 3,000
     - 4,300
   * - ``slot_manager``
     - 64 slots, branch and transaction classes, branch sequence numbers,
       context records, younger-slot search
     - 5,000
     - 13,200
   * - ``snapshot_store``
     - Staging registers, parity, ten ``ckpt_sram``, restore data and parity
       check, macro hold buffers
     - 4,000
     - 1,800
   * - ``abort_sequencer``
     - Command register, decode, configuration registers, restore control
     - 1,500
     - 500
   * - ``rename_pipe``
     - D and Q registers, handshakes, stall and flush
     - 3,000
     - 2,600
   * - ``flagfish_ckpt``
     - Top
     - 54,500 in all
     - 74,600 in all

The first estimates were made before any RTL and already added up to more
than the requirement's estimate of 48,000. The planned cells are those of the
synthesized RTL with four pin contexts, mapped by the project's recipe with
the hierarchy kept (74,624 cells at commit 689f364, whose flat synthesis gave
74,245, and 74,238 at the RTL freeze). They replace the first estimates as the
plan. Three causes account for the difference, and none of them adds or
removes function:

* The delay-oriented mapping, which the clock needs at SS, gives about 30%
  more cells than the default script on the same RTL (74,121 against 57,044).
  At the default script's density the block would be about 57,000 cells.
* The map-to-bitmap conversion at a begin (about 12,000 cells) and the
  eighteen read ports of the map with their in-group bypass were
  underestimated, since each read port is a 32-way 8-bit select and each
  bypass compares against up to five earlier destinations.
* The slot manager's younger-slot search and span check over 64 slots came
  to about 13,000 cells against 5,000.

The snapshot store and the abort sequencer came out below their estimates,
because the hold buffers on the macro inputs are added at the clock tree and
are not counted here. Per-unit figures and the mapping study are recorded in
``runs/synthesis.rst``.

Snapshot store
--------------

A slot holds the map after the checkpointing lane's write (256 bits), the
free-list head (8 bits), the history pointer (8 bits) and one even parity bit
per 32 map bits (8 bits):

::

   256 + 8 + 8 + 8 = 280 bits = 10 x 28 bits

The store is therefore exactly ten ``fakeram7_64x28`` macros read and written
in parallel, with no unused bit. Bank i holds slot bits 28i+27 to 28i, so
banks 0 to 8 hold map bits 0 to 251 and bank 9 holds the top four map bits,
the head, the history pointer and the parity. The slot layout is tabled in the
interface document. Parity is formed from the staging register in the cycle
in which the slot is written, so any single flipped map or parity bit in the
macros is seen on restore. The head and the history pointer are not covered
by parity.

All ten macros take the same address, chip enable and write enable in the same
cycle, so the rebanked store keeps the restore latency of the withdrawn 64x256
and 64x28 pair. A branch abort, transaction abort or runahead exit reads its
slot in the cycle after it is registered, before its legality is known, and
a staged write waiting in that cycle is held back. A legal abort then drops
the staged write, because the staged slot is younger than the named one and
is freed with it. After an illegal abort the write is done in the next cycle.
When the abort names the staged slot itself, the write is done in the read
cycle and the restore takes its data from the staging register, so no parity
check applies to that restore.

The 64 x 280 = 17,920 bits would need about 5,200 um2 of flops alone
(DFFHQNx1, 0.29 um2 each), close to three quarters of the planned cell area.
The ten macros take 10 x 14.63 x 6.00 = 878 um2.

Free list, pins and restore
---------------------------

The free list is a circular buffer of 224 entries with a head (allocation) and
a tail (release). Entry k sits in bank k mod 8 at row k div 8 of eight banks
of 28 entries, so six consecutive entries never share a bank and the six-tag
head window reads each bank once. Head and tail are entry indices 0 to 223,
and a slot's head field holds such an index. Tags are allocated in the order
of entry. The list also keeps a free count, the allocation count since reset
modulo 256, and the same pair (head and count) at the commit point. Restoring
a slot sets the head back to the slot's head, and the entries between the two
heads become free again.

The history pointer is the allocation count at the checkpoint. Restoring
returns (alloc_count - slot_hist) mod 256 tags, and this number is exact for
the following reason. Let c be a checkpoint that can still be restored.

* No tag allocated after c re-enters the free list while c is live. For a
  transaction or runahead checkpoint, the context pins every such tag, so its
  release is held. For a branch checkpoint, no lane younger than the branch
  retires before the branch is resolved (a rule of the interface), so no
  such tag is released.
* None of the 32 tags of the map image of c is allocated after c, for the
  same reasons, since each of them is either still mapped, pinned or held.
* The tags allocated after c are therefore distinct and lie outside the
  image. At most 256 - 32 = 224 tags can be allocated after a live
  checkpoint.

The true count lies between 0 and 224, below 256, so the difference of the
8-bit counts equals it. The free tags F and the tags A allocated after c are
disjoint and both lie outside the image, so F + A <= 224. The tail, which
stands F entries beyond the head, therefore never reaches the A entries
between the slot's head and the current head, and those entries still hold
exactly the tags that the restore returns. A full list and an empty list have
equal head and tail, and the counts tell them apart (0 or 224 tags returned).

The same argument covers an exception, which restores from the commit head and
commit count, and a transaction abort after retirement has passed its
checkpoint, which also reloads the retirement map, commit head and commit
count from the slot.

The slot holds the renames of its own group's lanes up to the checkpointing
lane, and those tags are released only when the lanes retire, so a restore is
exact only once that group has reached the core. An abort may therefore name
only a slot whose group has been transferred on dispatch. In the cycle after
the command register is loaded, the named slot is compared with the checkpoint
slots of both Q entries, and a match makes the abort illegal, so it changes
nothing. Every group that a legal abort discards is then younger than the
checkpoint, and the restore returns its tags. A commit or release restores
nothing and needs no such check.

A transaction begin or runahead entry takes a transaction-class slot and a
free enabled context. In the cycle of the begin, the context pins the tags of
the checkpoint image and those allocated by later lanes of the group, and from
then on every tag allocated while it is active. A retire release whose old tag
any active context pins is set in the held map instead of entering the free
list. Released held tags drain through the release lanes that T1 leaves
idle. Lane i takes the lowest waiting tag among tags 43i to 43i+42 (lane 5
takes 215 to 255), which keeps each search to 43 tags and leaves the drain
order to the implementation.

Pin bitmaps are cleared one cycle after their context ends, from registered
drop masks, to keep the command check off the bitmap flops. A release checked
in that cycle against the pins of a committed context is therefore held and
then drains, and an abort's clear of held tags can land one cycle late. Both
only delay tags, and neither loses one. The drain term leaves out the bitmap
of a context that ended by commit or exception at the last edge, so its held
tags start to drain in the cycle after the end takes effect, and ``err_tags``
falls in the next cycle. An aborted context's bitmap stays in the term,
because the abort clears those holds without release.

When every remaining tag is held or pinned and rename waits for tags, only a
commit or an abort can return tags, so ``err_tags`` is raised. A begin that
waits for a context or a transaction slot raises ``err_context``, because the
end that would free one can be younger than the begin. For either flag the
core waits for the commit of its oldest context if that context's end was
renamed ahead of the waiting group, and otherwise aborts it once the begin's
group has been transferred on dispatch.

Slot age is kept in flops in the slot manager. Each slot records the contexts
active at its allocation, other than the one it begins, so a branch abort
drops exactly the contexts begun after it and a context abort frees exactly
the slots allocated inside it. Branch slots also carry an 8-bit sequence
number, the present value of a branch counter that counts up by one after
every branch checkpoint. A new branch waits while the counter is 127 ahead of
a live branch slot, so at most 126 branch checkpoints follow the oldest live
one. The wait cannot deadlock, because the oldest branch resolves without
further renaming.

Pin contexts and size
---------------------

``PIN_CONTEXTS`` is 4, and 4 to 8 are accepted. Each context adds a 256-bit
pin bitmap with its set and clear logic, one bit in each of the 64 slot
records, a few bits of state (active, kind, slot), its share of the six-lane
release check and of the commit drain, and its own clock gate. The
map-to-bitmap conversion and the held map are shared and do not scale with
the count. Throughput does not change with the count, because contexts only
limit how many transactions and runahead episodes are open at once.

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - ``PIN_CONTEXTS``
     - cells
     - against 48,000
   * - 6
     - 79,266
     - 1.65
   * - 4
     - 74,245
     - 1.55

About 2,500 cells go with each context, against about 1,400 in the estimate,
so 4 is set as the accepted value nearest the planned size. The block remains
about 1.55 times that size. The excess is spread over the map-to-bitmap
conversion, the younger-slot search and the delay-oriented mapping, and no
function was added or removed to move the figure. The figures and the mapping
recipe are recorded in ``runs/synthesis.rst``. Reset sets ``PIN_CONTEXTS``
transaction slots (4), so that no transaction slot is left without a
context.

Abort timing
------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - t
     - Command at the port, loaded into the command register at edge E.
   * - t+1
     - Decode, legality, macro address and enable to all ten macros,
       renaming held on the opcode alone, D and Q flushed, slots freed and
       contexts dropped at E+1.
   * - t+2
     - Macro data through the restore mux into the map flops (and the
       retirement map where required), head and counts restored at E+2.
   * - t+3
     - The first group accepted at E+1 or later is renamed on the restored
       map and loaded into Q at E+3.
   * - t+4
     - That group is on the dispatch port.

The latency runs from the edge that loads the command register (E) to the edge
that loads the first renamed group into Q (E+3), which is 3 cycles against the
bound of 4. The command cannot reach the macros before t+1, because it is
registered at its port. The macros deliver their data 240 ps after
E+1 (see Timing budget), which leaves most of t+2 for the route to the map.
Renaming then needs its own full cycle in t+3. The spare cycle is kept as
margin. If the macro-to-map path could not close in one cycle, a register at
the map inputs would use it and still meet the bound. The testbench measures
the span and reports the largest value it sees.

Clocks, reset and test
----------------------

There is one clock, ``clk``. In ``func`` mode it runs at 1.111 ns. In
``shift`` mode the same port carries the 100 MHz scan shift clock, with
``scan_en`` at 1 and ``rst_n`` held inactive. There are no asynchronous clocks
and no crossings.

Flops that need a reset use a synchronous one, because ASAP7's scan flops have
no asynchronous reset. The logic resets from a registered copy of ``rst_n``,
while the ready flops and ``disp_valid`` are cleared from the port's ``rst_n``
directly. No ready output is therefore high in a cycle in which the logic
behind it is in reset.

Clock gates (``clock_gate`` around ``ICGx*_ASAP7_75t_*``) sit on the free-list
banks, each pin bitmap, the held map, the retirement map, the staging
registers and the configuration registers, about 3,700 flops in all with four
contexts. Their test enable is ``scan_en``, in the manner of the clock gaters
of "A Quad-Issue Out-of-Order RISC CPU" (Figure 3), which qualify the local
clock of a register set. The flow's constraints leave ``scan_en`` free,
because OpenSTA passes no clock edge through an ASAP7 clock gate whose test
enable is held at 1, and the gated flops would lose their hold repair in
shift. The ``func`` mode holds ``scan_en`` at 0 on its port. The ``shift``
mode holds the scan enable pin of every scan flop at 1 and leaves the gates'
test enables free, so that every register keeps its clock in both modes and
the shift paths behind the gates are timed for hold. A check reads each
mode's constraints on the placed and on the final database and fails on any
register clock pin that no clock reaches.

After synthesis every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same size and
threshold voltage. Scan uses eight chains of equal length, 738 or 739
registers (5,908 in all). The chains are first stitched by location after
global placement. The registers are split into eight strips of equal count
from west to east, and each strip is walked in bands of four rows, alternately
east and west. Every ``scan_in`` and ``scan_out`` bit passes through a
``BUFx2_ASAP7_75t_R`` placed next to its end of the chain, so that the wire to
the pin never loads a register output. The kit's scan flop has only an
inverted output, so the chains invert at each stage.

Once the clock tree is built, each chain is stitched again with the same
registers, leaf by leaf. The leaves of a chain are taken in bands of 6.48 um
from south to north, alternately east and west, and the registers of a leaf
nearest first, so that neighbours share a leaf buffer wherever they can. The
port buffers move to the new ends, and the order is written again for the
shift simulation. A chain stitched by location changes leaf at about half of
its hops, and each such hop between two leaves whose clocks differ needs hold
buffers in the flow, which times the shift path at the functional clock.

Timing budget
-------------

Flops are mapped to LVT, the first flavour named in synthesis. The fixed terms
at SS come from the kit's Liberty:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - term
     - value
     - with derate
   * - Period at 900 MHz
     - 1,111 ps
     -
   * - Setup uncertainty
     - 33 ps
     -
   * - Flop clock-to-output (SDFHx1 LVT, 40 ps clock slew, about 4 fF)
     - 85 ps
     - 89 ps (5%)
   * - Flop setup (SDFHx1 LVT, data pin, 20 to 40 ps slews)
     - 30 ps
     -
   * - Clock OCV on unshared branches (about 100 ps at each end)
     - 10 ps
     -
   * - Macro clock-to-output (typical-only view)
     - 218 ps
     - 240 ps (10%)
   * - Macro setup and hold (typical-only view)
     - 50 ps
     -

The macro has only a typical view (0.7 V, 25 C), so it gets a 10% derate in
place of the 5% OCV, and every figure that passes through it is an estimate.

.. list-table:: Allowance for logic and wire at SS, before the 5% derate
   :header-rows: 1
   :widths: 40 40 20

   * - path
     - fixed terms
     - allowance
   * - Flop to flop (stage R, T1, T2)
     - 33 + 10 + 89 + 30
     - 904 ps
   * - Macro output to map flop (restore, t+2)
     - 33 + 10 + 240 + 30
     - 760 ps
   * - Flop to macro input (address, data, enables)
     - 33 + 10 + 89 + 50
     - 885 ps

The allowance is (1,111 ps minus the fixed terms) / 1.05. Stage R carries the
longest logic. It starts at D on the west edge, about 100 um from the map at
the inner corner, and ends at Q along the notch edges, or at the staging
registers about 130 um away for the checkpoint image. With the platform's wire
estimate (32 ohm and 0.17 fF per um), 130 um of route is about 50 ps of
distributed RC, and about 150 ps is allowed for it with repeaters. The restore
route from either macro column to the map is about 130 um, well inside its 760
ps, since only the restore mux at the flop input lies on it. The macro inputs
need 50 ps of hold at every corner, about five buffers per input at FF. Those
buffers cost about 100 ps of the 885 ps at SS.

Port budgets
------------

Every output leaves from a port register, and the data inputs are captured
in port registers. A few inputs also reach logic before their first flop:
``dec_valid`` the valid bits of D and ``dec_ready``, ``dec_uop`` the head
entry of D through the select with its second entry, ``disp_ready`` the load
and hold of Q and ``disp_valid``, ``ret_valid`` the valid bit of T1, and
``cmd_valid`` with ``cmd_data[31:28]`` the ``ret_ready`` flop through the
abort-opcode decode. The budgets below cover these paths to the flops that
they reach, and count from the mean clock arrival at the registers. What is
left inside the block at SS is the period less the outside delay, the
uncertainty, and the setup (inputs) or clock-to-output (outputs) of the port
register, before the 5% derate on the inside path:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - outside delay
     - inside
     - direction
   * - ``dec_valid``, ``dec_uop``
     - 500 ps
     - 548 ps
     - in
   * - ``dec_ready``
     - 500 ps
     - 489 ps
     - out
   * - ``disp_*`` outputs
     - 445 ps
     - 544 ps
     - out
   * - ``disp_ready``
     - 445 ps
     - 603 ps
     - in
   * - ``ret_valid``, ``ret_uop``
     - 610 ps
     - 438 ps
     - in
   * - ``ret_ready``
     - 610 ps
     - 379 ps
     - out
   * - ``cmd_valid``, ``cmd_data``
     - 555 ps
     - 493 ps
     - in
   * - ``rst_n``
     - 556 ps (50%)
     - 492 ps
     - in
   * - ``err_*``
     - 556 ps (50%)
     - 433 ps
     - out

Each interface's budget holds in both directions, so a ready output is held to
its interface's input budget as an output delay. Minimum delays are 0, so
every input needs enough delay to its port register for 8 ps of hold
uncertainty and the port register's own hold at FF. In ``shift`` mode every
port has half of the 10 ns period. The port registers must be clocked within
sign-off's port skew window of the mean clock arrival.

Floorplan
---------

The outline is an L, a rectangle of 2:1 with its north-east quarter removed
for the scheduler's wakeup array. The die is a true six-vertex polygon, and
the core is the same L set in by 1.08 um on every side. The outline was sized
from the synthesized netlist of the RTL freeze (commit a21052c,
``PIN_CONTEXTS`` 4), so that its cells and the ten macros fill 46% of the free
area, which is the core area of the L. With a core width W = 2H and a notch of
W/2 by H/2, the free area is 1.5 H squared:

::

   A_free = W x H - (W/2) x (H/2) = 1.5 H^2
   H      = 0.54 um x round(sqrt(A_synth / 0.46 / 1.5) / 0.54 um)
   W      = 0.108 um x round(2 H / 0.108 um)
   die    = (W + 2.16 um) x (H + 2.16 um), less a notch of W/2 x H/2

A_synth is the area of every instance of the synthesized netlist, the macros
included. H is a whole number of row pairs (0.270 um rows) and W of site
pairs (0.054 um sites), which keeps the notch corner on the row and site grid.

The outline has been given to integration, so it is fixed.
``flow/floorplan.tcl`` takes the frozen sizes below as its input and does not
derive them, so a change of the netlist (an RTL patch or a synthesis setting)
cannot move the die. The floorplan check fails when the die differs from them,
and the sign-off limits hold the bounding box (``die_area_um2``) to 27,209
um2. The utilization at floorplan is then a result, checked against 46% within
one point. The scan swap, the port buffers and the repair buffers are added
after the floorplan, so the placed utilization comes out higher.

.. list-table:: Outline frozen at RTL freeze (commit a21052c)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 232.20 x 117.18 um (bounding box 27,209 um2)
   * - notch
     - 115.02 x 57.51 um
   * - die area of the L
     - 20,594 um2
   * - free area (core of the L)
     - 19,844 um2
   * - A_synth
     - 9,121 um2 (45.96%)

The planned outline of 210 x 105 um with a 105 x 52 um notch has 16,590 um2
of free area, room for 7,631 um2 at 46%, and was too small for the
synthesized area.

The RTL stays frozen at commit a21052c. Changes after the freeze reach it as
patches in eco/, which make applies in order to a copy of the frozen sources
under build/. The block is synthesized from that copy and laid out by a full
run of the flow, with the floorplan, pin, outline and constraint scripts of the
frozen design, so the outline, the pins and the port budgets stay as given
here.

The data flow runs from decode on the west edge to dispatch on the two inner
notch edges, so the map, its read ports and the Q registers sit around the
inner corner. The dispatch pins spread along the full length of both notch
edges, and density screens on both sides of the corner keep the read-port
logic from crowding it. The retire and command registers, the retirement map,
the free list, the pin tracker and the slot manager sit along the south edge.

Five macros stand in a column against the west edge at the top of the
north-west leg, and five in a column against the east edge of the south-east
leg, away from the notch. The macro's signal pins all lie on one edge of its
LEF (M4), so the west column is mirrored to face east and the east column
faces west, both toward the logic. Each column has its staging register beside
it. Both columns are about 130 um from the inner corner.

Pins are placed one at a time on positions snapped to the routing tracks,
spread evenly in index order along their edges. Pins on the west and the
vertical notch edge are on M4, and pins on the south and the horizontal notch
edge on M3, so that no pin lands on a grid strap. Spans on the south edge are
given as shares of the die width, and lengths are those of commit 6c301d6.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 36 28 12 24

   * - edge
     - ports
     - pins
     - length
   * - West, below the macro column
     - ``dec_*``
     - 110
     - 83 um
   * - Both inner notch edges
     - ``disp_*``
     - 207
     - 177 um
   * - South, 2% to 46%
     - ``ret_*``
     - 128
     - 105 um
   * - South, 47% to 62%
     - ``clk``, ``rst_n``, ``cmd_*``
     - 35
     - 36 um
   * - South, 62% to 66%
     - ``err_*``
     - 4
     - 10 um
   * - South, 68% to 88%
     - ``scan_*``
     - 17
     - 48 um

The block has 501 signal pins, 281 inputs and 220 outputs. The densest edge is
the west edge with one pin per 0.76 um, nearly 16 M4 tracks per pin. Signals
route on M2 to M7 (M1 stays inside the cells), and M8 and M9 carry only the
supply straps.

Clocking
--------

The clock enters at the middle of the south edge. One tree serves every flop,
the clock gates and the ten macros, with a ``BUFx12`` root and LVT ``BUFx4``,
``BUFx8`` and ``BUFx12`` buffers, and the branches behind clock gates balanced
in levels with the free ones. The macros' clock pins are taken off the clock
net before the tree is built, so that the tree builder does not give them a
tree of their own. Each macro then gets a ``BUFx4`` of its own beside its
clock pin, fed from the net one level above the free tree's nearest leaf
buffer, which clocks it at the registers' mean arrival (296 to 305 ps against
302.9 ps at SS after the tree). The tree is estimated on M5 and routes on M4 to M7.
Common path pessimism removal leaves only the unshared branches under OCV,
which is the 10 ps in the budget.

The tree builder can leave a single register on a branch net, a level above
the leaves of its branch, where it is clocked 30 to 40 ps ahead of the rest.
Three registers were left so, two of them behind clock gates (a free-list bank
and a pin context, whose spread at the registers was 35 and 40 ps), and each
is moved to the nearest leaf below its branch net. The flow prints the
arrival spread at the registers of every gated branch and of the free tree.

The constraints are read again once the tree is built, so that the port
budgets count from the propagated mean arrival, and setup and hold are then
repaired at the slow and fast corners together. The macros' inputs need about
50 ps of hold at every corner. Scan hops between two leaves need hold
buffers as well, because the flow times them at the functional clock with
``scan_en`` free.

Power grid and IR drop
----------------------

The block carries its own grid up to M9, where ``VDD`` and ``VSS`` are its
pins. Each strap row of the table is a ``VDD`` and ``VSS`` pair per pitch.

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 20 20

   * - layer
     - use
     - width
     - pitch
     - direction
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
     - horizontal
   * - M5
     - straps
     - 0.120 um
     - 5.4 um
     - vertical
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
     - horizontal
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
     - vertical
   * - M8
     - straps
     - 1.6 um
     - 10.8 um
     - horizontal
   * - M9
     - straps, block pins
     - 1.6 um
     - 10.8 um
     - vertical

M2 doubles the M1 rails as in the kit's own grid. M6 and M8 are both
horizontal, so the M7 straps are needed to join them, and they take about a
tenth of the M7 tracks from the signals. The default via arrays between M6
and M7 and between M8 and M9 break the cut spacing rules, so those vias use
cut pitches of 0.078 um and 0.114 um. The macros' supply pins on M4 join M5
straps (0.120 um wide, 1.2 um pitch) laid over each macro, which connect to
the M6 straps.

Static IR drop is held to 3% of the supply on each rail, 21 mV at the 0.70 V
of the power corner, measured from the block's M9 pins. The drop of the chip's
grid up to those pins is the chip's own share, and the two add.

Each macro is taken at the specification's 0.5 mW, with all ten reading in the
same cycle, since a restore and a checkpoint write both use every macro at
once. That is 0.71 mA per macro and 7.1 mA for the ten, drawn in two columns
at the ends of the legs. The 0.5 mW is each macro's whole power. The macro
view carries placeholder energy of its own (1.345 pJ per clock edge, 0.013 pJ
per input toggle and 129 uW of leakage), which at 900 MHz would add about 2.55
mW per macro and bring the ten to about 30 mW against the stated 5 mW. The
power analysis must therefore read a run-time copy of the macro's Liberty in
which the internal and leakage power are zero and the timing is unchanged, so
that the 0.5 mW added per instance is all that the macros draw.

Routing and closure
-------------------

Global routing reduces the routing resources by 0.5 on M2, which also carries
the row rails, 0.4 on M3, 0.25 on M4 and 0.15 on M5 to M7, so that wire moves
up from the two lowest layers. Detailed routing runs until it is clean, at
most 30 passes. Timing after the tree is repaired with a 10 ps setup margin
and a 15 ps hold margin, and at global route with a 45 ps setup margin and a
10 ps hold margin. ``repair_design`` keeps a 20% margin to the slew and
capacitance limits.

The setup margin at global route comes from the third pass, whose global-route
estimate and extraction were compared endpoint by endpoint on the same
netlist (18,296 endpoints). The difference is a spread, not a scale: over the
5,096 endpoints within 100 ps of failing after extraction the estimate was
optimistic by 3.2 ps at the median, 22.3 ps at the 90th percentile and 46.3 ps
at the 95th. The 85 endpoints that failed after extraction (all in the pin
tracker's release and bitmap logic) had estimated slack of +32 to +111 ps, so
no margin that the repair can reach covers them all, and the last swaps stay
with the ECO stage.

The flow's wire estimate reads routed paths about 10% short, so the last
setup misses are closed on the routed database. The ECO stage extracts the
routed wires with OpenRCX and gives every cell on a path within 10 ps of setup
at SS, and the driver of every net over the slew limit, its SLVT twin. The
twins share the layout apart from the implant, so no wire changes. A net
whose slew the swap does not cure goes to the slew stage that follows: every
net of more than eight loads with a load pin over 310 ps at SS or FF on the
route's extraction gets a copy of its driver, fed from the same inputs and
placed at the centre of the loads beyond the median of their spread, which it
takes over. Only the touched nets are routed again, with every other net held
as special wiring, and the result is extracted and timed at SS and FF. On a
net of 99 loads over about 18 by 24 um the wire set the edge at FF, and no
stronger driver brought it under the limit.

Scan enable nets are split before detailed routing, at global route. Their
loads are the ``SE`` pins of a cluster of registers and clock gates, and the
wire to the farthest of them runs long on the thin lower layers, whose
resistance the wire estimate reads low. One such net (61 loads, 39.5 um from
its driver to the farthest) reached 332 ps of slew at SS after extraction,
against the 320 ps limit, while the estimate passed it. Every net whose loads
are all ``SE`` pins and whose farthest load lies more than 30 um (Manhattan)
from its driver hands the farther half of its loads to a new buffer of the
driver's type, placed at their centre. ``scan_en`` is held at 0 in ``func``
and has about 4 ns of setup slack in ``shift``, so the buffers cost nothing
that sign-off times. The flow's own constraints leave ``scan_en`` free, and
there the paths from ``scan_en`` to the clock gates' enables lose about 13 ps.
An incremental detailed route on a routed database of this size routes every
net again (about two hours), so the split is made before detailed routing.

Cell mix
--------

SLVT cells are at most 25% of the standard cells of the routed block, counted
by instance with physical-only cells (taps, fill, decap) left out. Synthesis
maps to LVT and RVT, and SLVT enters only in timing repair. LVT is not
restricted.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - target
     - value
     - checked by
   * - Clock
     - 900 MHz at SS, no negative slack, hold also at FF
     - sign-off timing
   * - Uncertainty
     - 33 ps setup, 8 ps hold
     - sign-off timing
   * - OCV
     - 5% early and late, 10% on the macro
     - sign-off timing
   * - Port budgets
     - decode 500, dispatch 445, retire 610, command 555 ps, others 50%
     - sign-off timing
   * - Throughput
     - 6 micro-ops and 1 checkpoint per cycle
     - testbench workload
   * - Abort latency
     - at most 4 cycles, 3 planned
     - testbench workload
   * - Utilization
     - 46% of the free area of the L at the floorplan, macros included
     - project check
   * - SLVT share
     - at most 25% of cells
     - project check
   * - Static IR drop
     - at most 3% per rail
     - sign-off IR
   * - Routing layers
     - signals on M2 to M7, supply pins on M9
     - sign-off routing
   * - Size
     - estimated 48,000 cells (74,245 at the first synthesis), ceiling
       96,000
     - first synthesis, sign-off
