FLAGFISH-CKPT design review
===========================

The plan was checked against the requirements before design work by working
concrete cases through it and recomputing its budgets. Each finding below
gives the case that fails, its severity, the fix now in the plan or the reason
for none, and the run that covers it. Runs named ``test=...`` are testbench
runs (``test=random`` with seeds 1 to 3). A run may chain several tests,
each from its own reset, because the bench is limited to twelve runs. Every one of them also checks in
every cycle that each of the 256 tags is exactly once mapped, in flight, held,
draining or free. R10, R11 and R16 rest on the sign-off run of the fourth
routed pass, one ``make signoff`` of commit f3f3adc from a clean checkout
(runs/pass4_f3f3adc.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A transaction begin takes branch sequence 0. Inside it, 129 branches
       resolve and are released, and branch 129 mispredicts. Since (0 - 129)
       mod 256 = 127, the transaction slot looks younger and is freed with
       its context.
     - high
     - Each slot records the contexts active at its allocation. Sequence
       numbers order branches only within a live span of at most 127, and a
       new branch waits beyond it.
     - ``test=longtx``, a transaction and a runahead episode with 300 branch
       checkpoints each, then a branch abort and the commit or exit.
   * - R2
     - Inside a transaction, r5 is written with tag 100 and retires. The
       abort restores r5 to tag 40, but the retirement map keeps tag 100,
       which is allocated again, and a later exception maps two registers to
       it.
     - high
     - When retirement has passed the checkpoint, the abort also loads the
       retirement map, commit head and commit count from the slot.
     - ``test=longtx``, retire inside a context, abort it, raise an
       exception, check every mapping and the free count. ``test=aborts``,
       transaction abort and runahead exit after retirement has passed the
       checkpoint.
   * - R3
     - The retire group at t releases old tag X, pinned only by context c,
       and commit(c) also arrives at t. The commit releases the holds as they
       stood before X was held, so X stays held with no pin.
     - high
     - Retire groups accepted at or before a command's edge are older than
       the command. A commit releases their holds, and an abort's clear wins
       over a hold set in the same cycle.
     - ``test=pins``, a commit, abort, exception or exit on the same edge as
       the last retire group. Tag conservation in every run.
   * - R4
     - After reset, lanes 1 to 5 allocate behind a branch in lane 0, which
       then mispredicts. Head equals tail and 224 tags must be free. In the
       mirror case, with the last five tags allocated, none must be.
     - high
     - The history pointer is the allocation count modulo 256 and the free
       list keeps a free count. The difference of the counts gives the tags
       returned, exact because at most 224 tags are allocated after a live
       checkpoint.
     - ``test=aborts``, an abort that returns 224 tags, one with the list
       empty, and one after a transaction that used all 224 tags.
   * - R5
     - Lanes 0 and 1 write r3, lane 2 begins a transaction and lane 3 writes
       r5. Pinning from the next cycle misses lane 3's tag, and pinning the
       whole group pins lane 0's tag by mistake.
     - medium
     - In the cycle of the begin, the context pins the checkpoint image and
       the allocations of later lanes only.
     - ``test=pins``, a begin in every lane position with writes before and
       after it.
   * - R6
     - An exception at t is followed by a branch abort of a squashed slot at
       t+1. The slot still reads live and its map is restored.
     - high
     - Slot, context and held-map changes take effect at the edge after the
       command is registered, from flop state. Commands naming a free slot or
       a slot whose recorded class or context kind does not fit are ignored
       and pulse ``err_cmd``.
     - ``test=commands``, every ordered pair of command kinds on consecutive
       edges.
   * - R7
     - A transaction of about 224 writes holds every release. The free list
       empties before the end of the transaction is renamed, so the commit
       never comes.
     - high
     - ``err_tags`` is raised when rename waits for tags that only an abort
       can return, and the core aborts its oldest context.
     - ``test=exhaust``, a context that uses up the tags, ``err_tags``, the
       abort, then full throughput again.
   * - R8
     - ``rst_n`` falls while ``dec_ready`` is high. With the ready flop
       reset together with the logic, ``dec_ready`` stays high in the first
       cycle of the logic's reset, and a group taken there is cleared
       without trace.
     - medium
     - The logic resets from a registered copy of ``rst_n`` and the ready
       flops are cleared from the port directly, so no ready is high while
       the logic is in reset. The cycles around reset, and the first cycle
       after it, are specified.
     - ``test=parity,reset`` (the reset part), eight resets in mid-traffic, with every port used in
       the first cycle after each.
   * - R9
     - Reset left 16 transaction slots with only 4 to 8 contexts to use them.
     - medium
     - Reset sets ``PIN_CONTEXTS`` transaction slots (4).
     - ``test=commands``, the split at reset read back through the
       allocation limits, then configuration commands.
   * - R10
     - ``scan_en`` held at 1 in the flow's shift constraints. OpenSTA passes
       no clock edge through an ASAP7 clock gate with its test enable at 1,
       so about 3,700 gated flops get no hold repair in shift.
     - high
     - The flow leaves ``scan_en`` free, and the sign-off modes set it by
       case analysis.
     - Sign-off run of the fourth routed pass: ``shift`` hold +7.9 ps at FF
       and +24.3 ps at SS. The flow's SDC leaves ``scan_en`` free.
   * - R11
     - Static IR adds the macro view's own 1.345 pJ per clock edge and its
       leakage, about 2.55 mW per macro, to the specification's 0.5 mW. Ten
       macros then draw about 30 mW against the stated 5 mW.
     - medium
     - The 0.5 mW is each macro's whole power. Power analysis reads a copy
       of the macro's Liberty with zero internal and leakage power.
     - Sign-off run of the fourth routed pass, with the run-time macro
       Liberty without placeholder energy: 20.25 mW at TT, static drop
       0.514% (3.60 mV) on VDD and 0.384% (2.69 mV) on VSS.
   * - R12
     - The map-to-bitmap conversion at a begin alone is about 12,000 cells
       and the macro hold buffers about 1,800, so the block is nearer 55,000
       cells than 46,000.
     - medium
     - Planned unit sizes corrected to 54,500 in all before the RTL. The
       first synthesis gave 79,266 cells at six contexts and 74,245 at four,
       so ``PIN_CONTEXTS`` is 4, the accepted value nearest 48,000. The plan
       now takes the synthesized size by unit, 74,600 in all, with the
       causes (delay-oriented mapping, map-to-bitmap conversion, read ports,
       younger-slot search). No padding and no function cut.
     - First synthesis, cell counts by unit in ``runs/synthesis.rst``; the
       own pending row ``planned_cells`` keeps the gap to the requirement's
       estimate open.
   * - R13
     - The same abort reads 2, 3 or 4 cycles under three readings of the
       requirement.
     - medium
     - The span runs from the edge that loads the command register to the
       edge that loads the first renamed group into the dispatch register. It
       is 3 cycles against the bound of 4.
     - ``test=workload``, ``FIGURE abort_latency_cycles`` reports 3.
       ``make latency``: 3 cycles for each abort kind, with and without a
       group in stage R, and ``make test-latency`` sees 4, 5 and no rename
       fail.
   * - R14
     - The locked cell limit of 96,000 is twice the planned size and lets
       144,000 synthesized cells pass.
     - medium
     - None. The limit is twice the estimate so that synthesis settings alone
       do not fail the size check. The project's own count holds the block
       to its planned size.
     - First synthesis cell count.
   * - R15
     - A transaction ends and its context is reused by a later begin while a
       branch allocated inside the first transaction is still live. If the
       slot records kept the old context bit, an abort of the new
       transaction would free the older branch, and an abort of the branch
       would keep the new context.
     - high
     - Already handled. A context that ends leaves every slot record and
       every context record one cycle later, including a record written in
       the cycle it ends, and a freed context can be taken no earlier than
       that cycle.
     - ``test=context_reuse``: the older branches outlive the new
       transaction's abort, and each branch abort drops the new context.
   * - R16
     - In shift sign-off ``scan_en`` was held at 1 on its port. OpenSTA then
       passes no clock through the gates, so about 3,700 gated flops have no
       clock in shift and no scan-input path in ``func``. Their shift hold
       would be timed in neither mode.
     - high
     - The ``shift`` constraints hold the scan enable pin of each scan flop
       at 1 and leave the gates' test enables free. A check fails on any
       register clock pin that no clock reaches in either mode.
     - ``make check-clocked`` on the placed and final databases, which the
       old ``shift`` constraints fail (``make test-clocked``). Shift hold at
       FF in the sign-off run.
   * - R17
     - A transaction with 200 writes pins every tag before its end can
       retire. The core answers ``err_tags`` with an abort, and every retry
       is aborted the same way, although waiting would let the commit
       release the held tags.
     - high
     - The core answers ``err_tags`` by the age of its oldest context's
       end. It waits when that end was accepted by rename ahead of the
       waiting group, and aborts the context otherwise.
     - ``test=tag_wait``: the core waits, the commit comes and rename goes
       on. With the end still behind the waiting group, the context is
       aborted.
   * - R18
     - A nested begin or runahead entry with no free enabled context, or no
       free transaction slot, waits in D in front of the end that would free
       one. Tags remain, so ``err_tags`` stays low, and rename stops for good.
     - high
     - New output ``err_context``, high while a begin waits for a context or
       a transaction slot. The core answers it as it answers ``err_tags``.
     - ``test=context_wait``: one enabled context with a nested entry, the
       fifth nested begin with four contexts, and a begin waiting for a
       transaction slot. Each is answered and rename goes on.
   * - R19
     - The core is not told which context a begin received, yet commit,
       transaction abort and runahead exit named a context.
     - medium
     - Already handled. Every command names the slot of the begin or
       runahead entry, which ``disp_ckpt_slot`` reports, and the slot
       manager finds the context by that slot.
     - ``test=context_naming``: commands naming each begin's slot act on
       its context under two splits and enable sets, and the slot of a
       committed begin is illegal.

Release 1.1: error status
-------------------------

The change that turns ``err_parity`` and ``err_cmd`` into held status flags
was checked against the requirements, the architecture and the block as
signed off in release 1.0. The change is an ECO on release 1.0's routed
database, with the RTL, model, bench and own scripts changed by one patch
(eco/error_status.patch). The ``status`` test runs in the last bench run
(``test=context_reuse,tag_wait,context_wait,context_naming,split_change,status``).
Figures are those of the ECO run record (runs/eco_status.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - About ten cells are added to the routed database of 76,938 nets. A
       detailed route of the edited database reroutes every net, which
       takes about an hour here, and moves clock trunks against hold at FF
       of +7.9 ps and setup that reached +12.8 ps only with 107 SLVT swaps
       chosen for the old wires.
     - high
     - The touched nets are routed alone in a scratch session in which every
       other net is special wiring, and their wiring is spliced back. The
       touched-net list is written and bounds ``nets_rerouted``. Extraction
       runs in its own session, every path is timed at SS and FF, and the
       SLVT round stays as the repair.
     - ECO stage: 21 nets rerouted, equal to the touched list, 76,947 nets
       compared with 0 changed. The frozen check with ``cells_moved`` 0 and
       ``nets_rerouted`` 21, and setup and hold before and after at SS, TT
       and FF in the run record.
   * - C2
     - The plan said that no event is lost. With ``err_cmd`` at 1, an
       illegal command sets it again at E, and a clear sampled at E takes
       effect at E+1 and removes both events. No illegal command can set the
       flag at E+1, because the command at E is the clear.
     - high
     - The flags count no events. A set landing at E+1 or later survives the
       clear, and an earlier event is reported by the flag that the clear
       removes. The core reads, clears and reads again (the interface,
       section Error status).
     - ``test=status``: a parity restore whose set lands at the clear's
       effect edge, one landing an edge earlier and one an edge later, each
       with the flag low and high before; an illegal command on the edge
       after a clear and one on the edge before it.
   * - C3
     - The four-state simulation decides legality from ``err_cmd`` two
       edges later. With the flag held, a legal release is taken as illegal,
       the stimulus loses track of a live slot and prints FAIL (reproduced
       with release 1.0's script on the patched RTL: "stimulus lost track,
       slot reported for a group without a checkpoint at edge 26").
     - medium
     - The patch carries every own script and case that depends on the
       pulse or on opcode 8 being illegal. The four-state stimulus sends a
       judged command only when ``err_cmd`` reads 0 and no judged command
       was on the edge before, and sends clears. The ECO's own checks run
       from the patched copy.
     - ``make xprop`` on the patched RTL and ``make xprop-final`` on the ECO
       netlist, both from the patched copy, with their planted failures.

Release 1.2: aborts of slots still in Q, drains after a commit
--------------------------------------------------------------

The change makes an abort (opcodes 1 to 3) illegal while the named slot's group
is still in Q, and forms the drain term without the bitmaps of contexts ended by
a commit or exception at the last edge. It was checked against the requirements,
the interface and the patched RTL by working cases cycle by cycle and by
simulating them, and by a logic-only timing estimate of the synthesized
netlist. The block is laid out by a new run of the unchanged flow from the
patched sources (eco/error_status.patch and eco/queued_abort.patch).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The core's answer to ``err_context`` (abort the oldest active context)
       can now be illegal. With two enabled contexts or a split of two
       transaction slots, a begin waits on the dispatch port with
       ``disp_ready`` at 0 and a second begin waits in D with
       ``err_context`` at 1. The abort of the first begin's slot is refused
       with ``err_cmd``, and ``err_context`` rises again.
     - medium
     - The core aborts the oldest context only once that context's begin
       group has been transferred on dispatch, and accepts the group first
       (the interface, section Pins and tag exhaustion; the specification,
       section Free list, pins and restore). No RTL change.
     - ``test=queued_context_abort``: a transaction abort of a begin on the
       dispatch port is refused with ``err_cmd`` and changes nothing, a
       commit of it is legal, and the slot and context are reused;
       ``test=queued_runahead_exit`` likewise for a runahead entry.
   * - D2
     - The drain term masks each bitmap with its registered commit drop, so
       each of those flops drives about 256 gates. In a logic-only estimate
       the worst path into the held map grows from 650 to 675 ps, and the
       release tag and valid registers by 46 to 50 ps, against the +12.8 ps
       that release 1.1 signed off with at SS.
     - low
     - None in the RTL before the layout run shows a failing path. Setup at
       SS on the held map, the release registers and the held map's clock
       gate enable is read in the run's report.
     - Sign-off run of commit 759ade9: setup at SS +12.4 ps, worst path
       from the staging register to a context bitmap. The 256 held-map
       endpoints have +137.4 ps at SS in the flow's timing of the same
       database's extraction.
   * - D3
     - The change costs more cells than first estimated: the pin tracker
       grows by over a thousand cells before flattening, against the frozen
       outline sized for 46% utilization of the free area within one point.
     - low
     - The cost is recorded and the floorplan utilization is checked before
       the run goes on.
     - Synthesis of the patched sources: 74,360 cells against 73,601 for
       release 1.1's (+759 after flattening, +1,289 in the pin tracker
       before it); floorplan utilization 46.03% of the free area
       (``make check-floorplan``).

