FLAGFISH-CKPT integration notes
===============================

FLAGFISH-CKPT is a flat hard block on ASAP7, one instance per core, placed
between decode and the integer scheduler. Its outline is an L whose north-east
notch holds the scheduler's wakeup array. Decode enters on the west edge,
dispatch leaves on the two notch edges facing the scheduler, and retire,
commands, clock, reset and test enter on the south edge. The functional
interface is specified in the interface document, and the structure and
budgets in the specification.

Outline and pins
----------------

The die is a true six-vertex polygon, a rectangle of about 2:1 less its
north-east quarter. The outline was fixed at RTL freeze (commit a21052c,
``PIN_CONTEXTS`` 4), sized so that the synthesized cells and macros fill 46%
of the free area (the core area of the L), and ``flow/floorplan.tcl`` takes it
as a fixed input. The floorplan check fails on any other die.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die, bounding box
     - 232.20 x 117.18 um (27,209 um2), origin at the south-west corner
   * - notch, north-east corner
     - 115.02 x 57.51 um, inner corner at (117.18, 59.67) um
   * - die area of the L
     - 20,594.4 um2
   * - core
     - the L set in by 1.08 um on every side, 19,844.4 um2

Pins are placed one at a time on track-snapped positions along their edges,
in index order.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - edge
     - ports
     - pins
     - layer
   * - West, below the macro column
     - ``dec_valid``, ``dec_ready``, ``dec_uop``
     - 110
     - M4
   * - Both notch edges, over their full length
     - ``disp_valid``, ``disp_ready``, ``disp_uop``, ``disp_lane_valid``,
       ``disp_ckpt_valid``, ``disp_ckpt_slot``
     - 207
     - M4 on the vertical edge, M3 on the horizontal edge
   * - South, west half
     - ``ret_valid``, ``ret_ready``, ``ret_uop``
     - 128
     - M3
   * - South, middle
     - ``clk``, ``rst_n``, ``cmd_valid``, ``cmd_data``
     - 35
     - M3
   * - South, east of the middle
     - ``err_parity``, ``err_cmd``, ``err_tags``, ``err_context``
     - 4
     - M3
   * - South, east half
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - M3

The block has 501 signal pins, and its signals route on M2 to M7. Its supply
straps use M5 to M9, and ``VDD`` and ``VSS`` are pins on M9, where the chip's
grid joins the block.

Every output leaves from a port register, and every data input is captured
in one. ``dec_valid``, ``disp_ready``, ``ret_valid``, ``cmd_valid`` and
``cmd_data[31:28]`` also reach handshake logic before their first flop, and
``dec_uop`` passes a select into the head entry of D. The interface document
lists these inputs under Ports, and the port budgets time those paths. ``clk``, ``rst_n`` and ``scan_en`` are not captured. The budgets assume
a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - mode
     - clock
     - conditions
   * - ``func``
     - ``clk``, 1.111 ns
     - ``scan_en`` at 0. Uncertainty 33 ps setup and 8 ps hold. 5% OCV on
       cells and nets, 10% on the snapshot macros.
   * - ``shift``
     - ``clk``, 10 ns
     - ``scan_en`` at 1, ``rst_n`` held at 1. Every port has 50% of the
       period.

There is no other clock and no asynchronous input. The constraints are
``constraints/flagfish_ckpt_func.sdc`` and
``constraints/flagfish_ckpt_shift.sdc``.

.. list-table:: Functional port budgets, outside the block
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - input delay
     - output delay
   * - ``dec_*``
     - 500 ps
     - 500 ps
   * - ``disp_*``
     - 445 ps
     - 445 ps
   * - ``ret_*``
     - 610 ps
     - 610 ps
   * - ``cmd_*``
     - 555 ps
     -
   * - ``rst_n``, ``err_*``, ``scan_*``
     - 50% of the period
     - 50% of the period

Minimum delays are 0. The delays count from the mean clock arrival at the
block's port registers, so the chip's tree must balance the block's own
insertion delay, which its Liberty view states, against the registers of the
neighbouring blocks. The timing views are written from constraints without a
driving cell on ``clk``, so that the chip's clock driver is counted once, at
the top.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` reads the final database with the views' SPEF, both
corners loaded, and gives the clock arrival at every register and macro clock
pin from the ``clk`` port, by branch: the free tree, each clock gate's branch,
and the macros. With both corners loaded the late arrival is that of SS and the
early arrival that of FF. On the signed-off database (``make signoff`` of
commit 759ade9):

.. list-table:: Clock arrival from the ``clk`` port (``make clock-report``, final database)
   :header-rows: 1
   :widths: 40 10 25 25

   * - branch
     - pins
     - SS: insertion, spread
     - FF: insertion, spread
   * - ``u_abort_sequencer`` gate
     - 68
     - 292.9 to 298.8 ps, 5.9 ps
     - 143.6 to 149.2 ps, 5.6 ps
   * - ``u_free_list.g_bank[0]`` gate
     - 224
     - 284.1 to 286.3 ps, 2.2 ps
     - 138.2 to 139.9 ps, 1.7 ps
   * - ``u_free_list.g_bank[1]`` gate
     - 224
     - 288.1 to 291.5 ps, 3.4 ps
     - 141.2 to 143.8 ps, 2.6 ps
   * - ``u_free_list.g_bank[2]`` gate
     - 224
     - 293.1 to 298.5 ps, 5.4 ps
     - 143.8 to 148.0 ps, 4.2 ps
   * - ``u_free_list.g_bank[3]`` gate
     - 224
     - 290.0 to 296.9 ps, 6.9 ps
     - 141.1 to 146.4 ps, 5.3 ps
   * - ``u_free_list.g_bank[4]`` gate
     - 224
     - 291.0 to 293.1 ps, 2.1 ps
     - 142.7 to 144.4 ps, 1.7 ps
   * - ``u_free_list.g_bank[5]`` gate
     - 224
     - 284.5 to 286.3 ps, 1.8 ps
     - 137.6 to 139.0 ps, 1.5 ps
   * - ``u_free_list.g_bank[6]`` gate
     - 224
     - 290.1 to 292.3 ps, 2.2 ps
     - 141.3 to 142.9 ps, 1.7 ps
   * - ``u_free_list.g_bank[7]`` gate
     - 224
     - 284.9 to 289.4 ps, 4.5 ps
     - 138.1 to 141.3 ps, 3.2 ps
   * - ``u_pin_tracker.g_context[0]`` gate
     - 256
     - 299.7 to 311.6 ps, 11.9 ps
     - 146.7 to 154.5 ps, 7.8 ps
   * - ``u_pin_tracker.g_context[1]`` gate
     - 256
     - 298.2 to 310.2 ps, 11.9 ps
     - 145.6 to 154.4 ps, 8.8 ps
   * - ``u_pin_tracker.g_context[2]`` gate
     - 256
     - 301.4 to 307.4 ps, 6.0 ps
     - 147.5 to 151.7 ps, 4.2 ps
   * - ``u_pin_tracker.g_context[3]`` gate
     - 256
     - 298.5 to 306.0 ps, 7.6 ps
     - 146.1 to 151.0 ps, 4.9 ps
   * - ``u_pin_tracker.u_held_gate`` gate
     - 256
     - 284.8 to 293.7 ps, 8.8 ps
     - 141.0 to 146.2 ps, 5.2 ps
   * - ``u_retire_unit`` gate
     - 248
     - 294.6 to 306.1 ps, 11.6 ps
     - 144.6 to 152.5 ps, 7.9 ps
   * - ``u_snapshot_store.u_east_gate`` gate
     - 132
     - 293.7 to 300.8 ps, 7.1 ps
     - 144.1 to 148.9 ps, 4.8 ps
   * - ``u_snapshot_store.u_west_gate`` gate
     - 132
     - 294.8 to 308.0 ps, 13.2 ps
     - 144.0 to 154.6 ps, 10.6 ps
   * - free tree (no clock gate)
     - 2,256
     - 261.2 to 303.5 ps, 42.3 ps
     - 134.6 to 157.7 ps, 23.1 ps
   * - snapshot macros
     - 10
     - 278.6 to 298.4 ps, 19.8 ps
     - 143.0 to 155.4 ps, 12.4 ps

The port registers, against whose mean arrival the port budgets count, are
clocked 270.6 ps after ``clk`` at SS on average and lie
within 25.4 ps of that mean (sign-off clock check, limit
55.6 ps). The timing models are written with
propagated clocks, so their arcs already hold the insertion delay, and the
chip's tree is balanced against the models rather than against this table.
The spread within the block, that of the free tree included, is timed with
the block's own paths and signed off with them.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must be low at two
consecutive rising edges at least. The edge that first samples it low clears
``dec_ready``, ``ret_ready`` and ``disp_valid``, and the logic resets from a
registered copy one edge later. The first cycle after the edge that samples
``rst_n`` high again accepts transfers and commands. The interface document
gives every cycle of this. A reset of the block alone, in mid-traffic, leaves
no transfer half taken except the one at the first low edge, which is accepted
and lost.

Scan
----

The block has full scan in eight chains of 738 or 739 ``SDFHx*`` registers,
5,908 in all. The chains are stitched by location after global placement and
again by clock leaf after the clock tree, so that neighbours share a leaf
buffer wherever they can. ``scan_en`` also drives the test enable of every
clock gate. Each ``scan_in`` and ``scan_out`` bit passes through a
``BUFx2_ASAP7_75t_R`` port buffer next to its end of the chain. The kit's scan
flop has only an inverted output, so a chain inverts at each stage. The order
of every chain is written by the flow to build/flagfish_ckpt/scan_chains.txt,
and ``make scan-sim`` shifts through each chain of the final netlist in that
order. Shift runs at 100 MHz with ``scan_en`` at 1 and ``rst_n`` held at 1.

Hand-off views
--------------

The final database is built from a copy of the frozen sources under
build/flagfish_ckpt_patched/tree/, to which make applies the patches in eco/
in order. A full run of the flow synthesizes and lays out that copy with the
floorplan, pin, outline and constraint scripts of the frozen design, so the
outline, pins, pin order, modes and port budgets are those given above.

``make views`` writes every view of the final database into
build/flagfish_ckpt/views/ and then checks them. Times are in ps and
capacitances in fF, the units of the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - view
     - file
     - make target
     - content
   * - GDS
     - ``flagfish_ckpt.gds``
     - ``final``, copied by ``views``
     - The routed block with the kit's cells, top cell ``flagfish_ckpt``,
       with a label on every pin. The kit ships no layout for
       ``fakeram7_64x28``, so its ten instances are references to an empty
       cell of that name, and the chip's merge must accept it.
   * - LEF
     - ``flagfish_ckpt.lef``
     - ``views``
     - Abstract of the bounding rectangle (232.20 x 117.18 um), since the
       technology LEF has no overlap layer. Its obstructions cover the L only,
       every layer from the implants to M9, so the notch stays free for the
       scheduler and the dispatch pins on the notch edges are reached from the
       notch. Signal pins are on M3 and M4, the supply pins on M9.
   * - Liberty
     - ``flagfish_ckpt_func_ss.lib``, ``flagfish_ckpt_func_ff.lib``,
       ``flagfish_ckpt_shift_ss.lib``, ``flagfish_ckpt_shift_ff.lib``
     - ``views``
     - Timing model of each mode at SS and at FF.
   * - Netlist
     - ``flagfish_ckpt.v``, ``flagfish_ckpt_pg.v``
     - ``views``
     - Final Verilog with scan, clock tree, repair buffers, the SLVT
       swaps of the flow's ECO stage and the driver copies of its slew
       stage, without and with supply pins (the first leaves out fillers and
       taps). The snapshot macro is a black box. The project's
       model ``sim/fakeram7_64x28.sv`` serves simulation, since the kit ships
       an empty stub.
   * - SPEF
     - ``flagfish_ckpt.spef``
     - ``views``
     - Parasitics of the final database, extracted with OpenRCX and the
       platform's rules, for SS, TT and FF alike.
   * - SDC
     - ``flagfish_ckpt_func.sdc``, ``flagfish_ckpt_shift.sdc``
     - ``views``
     - Constraints of each mode as plain SDC.

Between the corners only the cells' Liberty differs. The ASAP7 extraction
rules hold a single RC model, with no minimum or maximum set and no
temperature term, so the parasitics at SS, TT and FF are the same and one SPEF
is written, named without a corner. The snapshot macro has a typical view only,
which every corner reads, so paths through it are estimates at every corner.

The committed constraints take the port delays from a procedure of the
sign-off command, which the chip's tools do not have. The hand-off SDC is therefore the
mode's constraints as read on the final database with propagated clocks and
written back by ``write_sdc``. It holds the clock, uncertainty, derates,
driving cells, loads and case analysis, and each port delay of the budget
table above as a number with ``-reference_pin`` naming the clock pin of the
register nearest the mean clock arrival at SS and FF.

Each timing model is written in a session of its own, because with several
corners loaded the fast model took the slow clock-to-output. The models are
written from constraints without driving cells, because a driving cell on
``clk`` is counted into every arc of the model (31 ps more clock-to-output at
SS), and the parent times the drive of its own nets. They carry no derate, so the parent applies its own OCV. In
both modes the 17 unread command bits have no arc. The ``func`` models have no
arc on ``scan_en``, which the mode holds at 0. The ``shift`` models add a setup
and a hold arc on ``scan_en``, which reaches the clock gates' test enables, and
are otherwise the same arcs, because the kit's scan flop checks D and SI
whatever SE holds.

The check of the views fails on any of the following:

- An abstract pin that differs from its port in direction, use or box, a port
  missing from the abstract, or an obstruction over the notch.
- A GDS with more than one top cell or a top cell named other than the
  abstract's macro, a pin of the abstract without a text label, a label that
  names no pin, or a label that is not on a pin shape of its metal inside the
  abstract's pin.
- An SDC line that is not a plain SDC command or query, or that calls the
  sign-off command's procedure.
- In a fresh OpenSTA session of each mode, on the netlist without supplies,
  the SPEF and the kit's SS Liberty, a constraint that matches nothing, an
  error while reading, any finding of ``check_setup -verbose`` (unconstrained
  endpoints, ports without delays, unclocked registers, loops), a loaded driver
  without parasitics, or a line of output that the check does not recognize.
- A model that does not read back with every port, a mode whose SS and FF
  models carry different arcs, or an SS model whose clock-to-output or worst
  setup is not longer than at FF.

``make test-views`` plants faults in a copy of the views and requires the
check to report each: a missing abstract pin, an obstruction over the notch,
the SS model in place of the FF one, an SDC port that does not exist, a call
of the sign-off procedure, a port without output delay, a renamed top cell, and a missing
and an extra label. Cell count, area and slack are recorded
with the runs, not here.

On the signed-off database (``make signoff`` of commit 759ade9)
the check printed::

   views: abstract 232.200 x 117.180 um, 503 pins, 503 ports
   views: GDS top cell flagfish_ckpt, 503 pin labels
   views: func SDC in OpenSTA at SS, setup WNS 12.4 ps, hold WNS 27.3 ps, 659 drivers without loads or parasitics
   views: shift SDC in OpenSTA at SS, setup WNS 4490.7 ps, hold WNS 27.3 ps, 659 drivers without loads or parasitics
   views: func_ss model, clock to output up to 566.1 ps at 220 outputs, setup up to 168.9 ps at 262 inputs
   views: func_ff model, clock to output up to 361.6 ps at 220 outputs, setup up to 86.2 ps at 262 inputs
   views: shift_ss model, clock to output up to 566.1 ps at 220 outputs, setup up to 168.9 ps at 262 inputs
   views: shift_ff model, clock to output up to 361.6 ps at 220 outputs, setup up to 86.2 ps at 262 inputs
   views: func models hold 746 arcs, shift models 748; only in shift: 2 (scan_en), only in func: 0 ()
   views: abstract, GDS, constraints and models pass

The drivers without loads or parasitics are cell outputs that drive no load,
which the check counts and allows; a loaded driver without parasitics
fails it. ``make test-views`` saw every
planted fault reported.

Library set-up and the withdrawn macro
--------------------------------------

The memory release withdrew ``fakeram7_64x256``. ``flow/setup_platform.tcl``
builds a run-time copy of the ASAP7 platform under ``build/platform/asap7``,
which every stage reads. Files named after the withdrawn macro are left out,
text files that name it are copied with those entries removed, and the script
fails if the copy still names the macro anywhere. The kit itself is never
changed.

``scripts/check_exclusion.tcl`` reads every netlist, LEF and Liberty file
under a folder (``build`` by default) and fails if any names
``fakeram7_64x256``. It exits 1 when it finds a reference and 2 when it cannot
run, for example on a folder with no such file. The chip's build can be
checked the same way:

::

   tclsh scripts/check_exclusion.tcl build
   tclsh scripts/check_exclusion.tcl <chip build folder>

In the signed-off run (``make signoff`` of commit 759ade9), which runs it
after the sign-off command and the views, it read 100 netlist, 29 LEF and 126
Liberty files under build/ and found no reference.

Power
-----

The block's grid has M1 and M2 rails and straps on M5 to M9, with the block's
``VDD`` and ``VSS`` pins on M9. The M7 straps (0.544 um wide at a 10.8 um
pitch) are needed to join the M6 and M8 straps, which are both horizontal. The
vias between M6 and M7 use a cut pitch of 0.078 um and those between
M8 and M9 one of 0.114 um. The snapshot macros' M4 supply pins are joined by
M5 straps over the macros.

Static IR drop inside the block is held to 3% of the supply on each rail,
measured from the M9 pins at the typical corner (21 mV at 0.70 V). The drop of
the chip's grid up to those pins is the chip's share and adds to it.

Each snapshot macro counts 0.5 mW, with all ten reading in the same cycle,
which is 5 mW for the block's macros in all. The macro view's own placeholder
energy is left out of the block's power figures.

The signed-off run (``make signoff`` of commit 759ade9) gives
20.52 mW at TT for the sign-off workload, and a static drop of
0.380% (2.66 mV) on VDD and
0.360% (2.52 mV) on VSS from the M9 pins.
These are estimates: the power is read from a workload run without cell
delays, and each macro is counted at the specification's 0.5 mW, since its
view is typical-only and its placeholder energy is left out.

Abort latency
-------------

The abort latency is counted from the edge that loads the command register to
the edge that loads the first group renamed on the restored map into the
dispatch register. The plan gives 3 cycles and the bound is 4. The testbench
measures it in its workload run (``test=workload``) and reports the largest
value seen as ``FIGURE abort_latency_cycles``, which the sign-off results list
as ``bench_abort_latency_cycles`` against the bound.

A directed bench (``tb/abort_latency_tb.sv``, run by ``make latency`` with
Icarus on the RTL) measures every abort kind from its own reset, once with
decode idle at the command and once with a group accepted at the command's
edge, so that stage R holds it when the command is decoded. Each case takes a
checkpoint of the reset map, moves r1 to r12 to new tags and offers a probe
group from the cycle after the command. Every kind here restores the reset
map, so the probe must read tag r for register r. A case fails when it takes
more than 4 cycles, when no group is renamed within 24 cycles, when the
command is judged illegal, or when a group older than the abort reaches
dispatch, and also when it takes longer than the architecture's 3 cycles,
since the latency is to stay unchanged from the architecture. The bench prints
one line per case and exits non-zero if any case fails.

.. list-table:: Abort latency in cycles (``make latency``)
   :header-rows: 1
   :widths: 40 30 30

   * - command (opcode)
     - decode idle
     - group in stage R
   * - branch abort (1)
     - 3
     - 3
   * - transaction abort (2)
     - 3
     - 3
   * - runahead exit (3)
     - 3
     - 3
   * - exception (4)
     - 3
     - 3

In the signed-off run (``make signoff`` of commit 759ade9)
``make latency`` printed ``PASS latency: 8 of 8 cases within the architecture's 3 cycles (bound 4), worst 3``, and the sign-off bench's
workload run gave 3 cycles. In every case the
probe is accepted at E+1. ``make test-latency`` runs the bench on copies of
the RTL in which renaming waits 1, 2 or 30 more cycles after each restore
(``tests/cases/latency/late_restore.tcl``), and each must fail: over the
architecture's 3 cycles, over the bound of 4, and with no group renamed.

What is not signed off
----------------------

The following rest on models, samples or the project's own estimates and are
not signed off beyond what they state:

- Paths into and out of the snapshot macros rest on the macro's typical-only
  Liberty view at every corner, so their slack at SS and FF is an estimate.
- Power and static IR are estimates (see Power), and the drop of the chip's
  grid up to the block's M9 pins is not part of them.
- DRC ran the kit's deck on the command's sample of 58
  of the die's 288 windows. Markers in
  14 rules that the kit's own cells also break were
  not judged. The macros have no layout and count as their LEF pins in DRC and
  LVS, and the GDS holds an empty cell for each.
- LVS traced metal and vias to the cells' pins; the kit has no LVS deck.
- The timing models carry no derate and no driving cell on ``clk``; the parent
  applies its own OCV and clock drive. A model is an abstract of the block's
  paths at one corner and does not replace flat timing of the chip.
- The clock insertion delay and its spread are measured by the project's own
  script, not by the sign-off command.
- The synthesized cell count, 74,360, is
  1.55 times the requirement's estimate of about 48,000
  cells with ``PIN_CONTEXTS`` at 4, and the project keeps this open.
- No layout-level ATPG or fault grading was run. Scan is checked by shifting
  every chain of the final netlist.
