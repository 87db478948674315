Release 1.1: error status as an ECO on release 1.0
===================================================

Release 1.1 makes ``err_parity`` and ``err_cmd`` hold until a clear command
(opcode 8) takes effect. The RTL, the reference model, the bench and the
four-state script change by one patch, eco/error_status.patch, which make
applies to a copy of the frozen sources in build/flagfish_ckpt_eco/tree/. The
layout changes by an ECO on release 1.0's final database: flow/status_eco.tcl
edits it by query, flow/eco_route.tcl routes the touched nets alone, and
flow/status_eco.tcl extracts, times and fills the result. The configuration
signoff/flagfish_ckpt_eco.toml signs it off with the locked limits, a frozen
table that starts from release 1.0's final database, and goals on the cells
added and moved and the nets rerouted.

The run of record is one ``make signoff THREADS=10`` of commit deb2219 in a
clean clone beside the main checkout, with build/ linked to a folder outside
it. It built release 1.0 from synthesis to GDS and signed it off, then built
and signed off the ECO on that database, and ran every own check on both
final databases: ``signoff: 36 passed, 0 failed`` in 2 h 41 min (9,664 s),
with a peak of 26.6 GB in release 1.0's detailed route. Release 1.0 came out
with the figures of its own run of record (commit f3f3adc) and left
runs/signoff.csv unchanged; the ECO's rows that the run recorded equal those
of the trials in the main checkout's build, and so does every figure below.

.. list-table:: Steps of the run of record
   :header-rows: 1

   * - step
     - time
   * - release 1.0, synthesis to GDS (place 17.6 min, clock tree 6.0, global
       route 8.5, detailed route 65.5, SLVT stage 2.8)
     - 6,402 s
   * - release 1.1: patched copy and its synthesis, beside release 1.0's
       sign-off run
     - 296 s
   * - release 1.1: ECO stage and its GDS, beside the same run
     - 385 s
   * - release 1.0: ``signoff run --record``
     - 946 s
   * - release 1.1: ``signoff run --record``, beside release 1.0's own checks
     - 790 s
   * - own checks of release 1.0, 15 steps
     - 1,344 s in all
   * - own checks of release 1.1, 16 steps
     - 1,526 s in all

The edit
--------

Both flags were already registers, so the change adds only next-state and
decode logic. The scan flops have only an inverted output, so the decode works
on the QN nets of the command registers. For each flag the new next state is
the old one (the release 1.0 set term, with opcode 8 taken out of the illegal
set for ``err_cmd``) or a hold term, which is the flag, not reset and not
cleared. The hold term of ``err_parity`` comes after the parity compare, so
the compare itself is as it was and the restore path gains one OR gate.

.. list-table:: Cells added, all LVT, placed by the detailed placer with every other cell locked
   :header-rows: 1

   * - cell
     - master
     - function
     - place (um)
   * - ``eco_clear_low``
     - AND3x1
     - opcode bits 0 to 2 at 0
     - 147.528, 29.700
   * - ``eco_clear_high``
     - NOR2x1
     - command valid and opcode bit 3
     - 147.204, 28.890
   * - ``eco_clear``
     - NAND2x1
     - clear command decoded (active low)
     - 147.204, 29.700
   * - ``eco_cmd_clear``
     - NOR2x1
     - clear with ``cmd_data[1]``
     - 146.232, 30.780
   * - ``eco_cmd_hold``
     - NOR3x1
     - ``err_cmd`` held
     - 146.394, 30.510
   * - ``eco_cmd_next``
     - AO21x1
     - ``err_cmd`` next state
     - 146.340, 30.240
   * - ``eco_parity_clear``
     - NOR2x1
     - clear with ``cmd_data[0]``
     - 147.204, 30.240
   * - ``eco_parity_hold``
     - NOR3x1
     - ``err_parity`` held
     - 134.946, 3.780
   * - ``eco_parity_next``
     - OR2x2
     - ``err_parity`` next state
     - 134.622, 3.510

The 22 touched nets are the QN nets of ``command_valid``, the four opcode
bits, ``command_slot[0]`` and ``[1]`` (``cmd_data[0]`` and ``[1]`` as
registered), ``err_cmd`` and ``err_parity``; the two buffered copies of reset
nearest the flag registers (``net9881`` and ``net9891``); the two old
next-state nets, which now end at the new gates; and the nine new nets
(build/flagfish_ckpt_eco/touched_nets.txt).

Two placements were changed after the first trials on a copy of release 1.0's
database, each for a cause read from the paths:

- The hold terms first took the root reset net, rst_n_registered's QN, which
  spans the block. Each now takes the buffered copy of reset nearest its
  register (3.4 um and 2.2 um away), so the root net keeps its wires.
- ``eco_parity_clear`` first sat beside ``err_parity``, 37 um from
  ``command_slot[0]``. The branch on that register's output cost the slot
  decode's paths, which start there, 9.7 ps: setup at SS read -9.7 ps (TNS
  -40.4 ps) at 11 endpoints in ``u_slot_manager.live``, and the SLVT round
  then swapped 145 cells to get back to +12.8 ps. The gate now sits by the
  command registers, the long wire is the new net to ``eco_parity_hold``, and
  setup at SS reads +12.8 ps with no swap.

Routing the touched nets alone
------------------------------

A detailed route of the edited database routes every net again and moves
clock trunks (the review's finding C1). The route session instead reads the
edited DEF, turns each of the other 76,925 signal nets into a special net
whose wires and vias become special wiring, and then runs global and detailed
route, which see only the 22 touched nets as routable. The new wiring is
written out as wire-encoder calls and replayed onto the edited database in a
session of its own, which then compares a checksum of every net's shapes with
the route session's.

The ECO stage's own lines in the run of record (build/flagfish_ckpt_eco/8_*.log),
each session timed by ``/usr/bin/time`` as well::

   eco: cmd hold term takes net9881, 3.4 um from its register
   eco: parity hold term takes net9891, 2.2 um from its register
   eco: 9 cells added, 0 removed apart from fill, 0 moved, 22 nets to route
   eco edit: 9 s, peak memory 0.59 GB
   eco_route held nets made special: 43.7 s, peak memory 1.31 GB
   eco_route: 22 nets routed, 389.74 um of wire, 709 vias, 0 DRC violations
   eco_route route: 170.9 s, peak memory 5.88 GB
   eco_route: 76947 nets compared, 0 differ from the route session
   eco_route: 22 nets rerouted, 389.74 um of wire, 709 vias added
   eco_route splice: 31.6 s, peak memory 0.69 GB
   eco extract: 50 s, peak memory 0.55 GB
   eco finish: 103 s, peak memory 3.03 GB
   eco stage: 369 s, peak memory 6024 MB

The whole stage took 6 minutes and at most 6.0 GB, against about an hour and
25 GB for a detailed route of the block.

Timing, before and after
------------------------

Sign-off figures, release 1.0 from the ``make signoff`` run of commit f3f3adc
and release 1.1 from the run of record. Extraction ran in its own session, and
the ECO read setup and hold on every path at SS and FF before filling. No
SLVT swap was needed.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (ps)
     - release 1.1 (ps)
   * - ``func`` setup SS / TT / FF
     - +12.8 / +243.9 / +332.1
     - +12.8 / +243.9 / +332.1
   * - ``shift`` setup SS / TT / FF
     - +4,451.3 / +4,584.9 / +4,649.8
     - +4,451.2 / +4,584.7 / +4,649.7
   * - hold, both modes, SS / TT / FF
     - +24.3 / +16.1 / +7.9
     - +24.3 / +16.1 / +7.9
   * - output hold SS / TT / FF
     - +92.4 / +61.9 / +44.8
     - +92.4 / +62.0 / +44.8
   * - port-register clock skew SS
     - 22.0
     - 22.1
   * - worst slew SS (limit 320)
     - 308.4
     - 308.4

On the paths of the new cells (the ECO's own timing, build/flagfish_ckpt_eco/8_finish.log):
the restore path into ``err_parity`` has +62.3 ps at SS (+97.7 ps in release
1.0, before the OR gate), the opcode decode into ``err_cmd`` +47.2 ps, and the
shortest hold paths through the new gates +48.8 ps into ``err_cmd`` and +50.4 ps
from ``err_parity`` to itself at FF.

.. list-table:: Other figures
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - cells in the final database
     - 77,039
     - 77,048
   * - hold buffers
     - 1,945
     - 1,945 (none added)
   * - SLVT cells
     - 562 (0.73%)
     - 562 (0.73%)
   * - signal nets
     - 76,938
     - 76,947
   * - wire length (the command's figure)
     - 655,208 um
     - 655,278 um
   * - DRC on the command's sample, routing check
     - passed, 0 violations, 0 opens, 0 shorts
     - passed, 0 violations, 0 opens, 0 shorts
   * - static IR VDD / VSS
     - 0.514% / 0.384%
     - 0.508% / 0.380%
   * - power at TT (estimate)
     - 20.25 mW
     - 20.57 mW
   * - synthesized cells (``synth_cells``)
     - 74,228
     - 73,591 (the patched RTL's synthesis, the reference for equivalence)

Power and IR come from each release's workload run. The patched bench draws
its random numbers in another order, so its workload is another stream of the
same mix (3,932 cycles against 3,954), which accounts for the 1.6% in power.

Sign-off
--------

Lines of the ECO's ``signoff run --record`` in the run of record::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  mutants      10 of 10 items passed, 220 s
   PASS  frozen       6 of 6 items passed, 300 s
   PASS  slack        36 of 36 items passed, 315 s
   PASS  gatesim      24 of 24 items passed, 372 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  routing      6 of 6 items passed, 679 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS flagfish_ckpt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures were cells_added 9, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 22. ``signoff run --release`` of the same
configuration on the clone's ECO database, with its own output folder, ended
SIGNOFF PASS with 30 checks passed and the record compared 18 of 18, in 25
minutes at 5 jobs; its first 16 minutes ran beside the end of the sign-off
run.

The frozen check compared the ECO's final database with release 1.0's
(``start`` under ``[frozen]``) and kept ports, pins, pin order, outline, clock
tree and placement. Fill changed only around the new cells and needed no
``except`` entry; the first configuration listed one and the check failed on
it as matching nothing, so it was taken out. The first run also failed its
own goal ``nets_rerouted``, whose bound of 21 predated the second reset copy;
the bound is now 22, the length of the touched list.

The own checks ran from the patched copy on the ECO's database::

   signoff step eco:latency passed in 2 s
   signoff step eco:test-latency passed in 3 s
   signoff step eco:check-exclusion passed in 11 s
   signoff step eco:check-floorplan passed in 15 s
   signoff step eco:check-slvt passed in 5 s
   signoff step eco:check-clocked passed in 73 s
   signoff step eco:scan-sim passed in 176 s
   signoff step eco:test-scan-sim passed in 186 s
   signoff step eco:test-scan-order passed in 164 s
   signoff step eco:xprop passed in 11 s
   signoff step eco:xprop-final passed in 110 s
   signoff step eco:test-xprop passed in 4 s
   signoff step eco:test-xprop-final passed in 39 s
   signoff step eco:layout-views passed in 546 s
   signoff step eco:test-views passed in 76 s
   signoff step eco:clock-report passed in 105 s

Picture
-------

runs/eco_status.png shows the layout around both groups of new cells, which
are marked in red over the cell outlines and M1 to M4; it is made from the
ECO's GDS by runs/studies/eco_picture.py. The seven cells of the decode and of
``err_cmd`` sit by the command registers (upper right), the two of
``err_parity`` by its register near the south edge (lower left).

What failed or went unchecked
-----------------------------

- The first trials above (the root reset net, ``eco_parity_clear`` beside its
  register) and the first sign-off run of the configuration (the ``except``
  entry and the goal bound) failed as described; none of their databases is
  kept.
- The route session's DRC figure is the scratch router's own check of the 22
  nets against the held wiring. The command's DRC sample and routing check then
  passed on the final database. No touched net runs beside a clock trunk, so
  spacing to the trunks' non-default rule was not tested apart.
- The route session reads the DEF with ``+ SOFT`` removed from the two soft
  placement blockages, because ``read_def`` rejects the DEF that ``write_def``
  writes for them (DEFPARS-6543).
- Mutant 98 of the control draw survives (README, Open items).
