Release 1.2: aborts of slots still in Q, drains after a commit
==============================================================

Release 1.2 mends two faults of release 1.1's RTL. Both need RTL changes, so
they are one patch, eco/queued_abort.patch, applied by make after
eco/error_status.patch to a copy of the frozen sources, and the block is laid
out once more by the unchanged flow from that copy.

Aborts of a slot whose group is still in Q
------------------------------------------

A branch abort, transaction abort or runahead exit could name a slot whose
group was still in Q: on the dispatch port with ``disp_ready`` at 0, or second
in Q. The abort flushed Q and D at E+1, that group included, and the restore
at E+2 loaded the slot's image, which holds the renames of the group's lanes up
to the checkpointing lane and an allocation count that includes them. Those
lanes never reached the core and never retired, so the tags that their
registers held before were never released: the free count stayed at 220 after
everything had retired, and an exception then returned four entries of the
retirement map's live tags, which rename handed out while r9 to r12 still read
them. The slot image cannot be exact for a group that the core never received,
so the mend makes such an abort illegal: ``rename_pipe`` compares the command
register's slot with the checkpoint slots of Q's two entries
(``slot_queued``), and ``slot_manager`` leaves the abort's apply terms at 0
when it matches. The abort then changes nothing and sets ``err_cmd``, still
holds stage R in cycle t+1 and still lowers ``ret_ready``, because both follow
the opcode alone. Commit and release of such a slot stay legal and restore
nothing.

Drains after a commit or an exception
-------------------------------------

A commit takes effect at E+1, but the pin bitmaps are cleared at E+2 from the
registered drop mask, which keeps the command check off those flops. The drain
term was ``held & ~pinned`` over every bitmap, so in cycle t+2 the committed
context's holds still counted as pinned, ``drain_pending`` stayed 0,
``err_tags`` read 1 in cycle t+3, and the drains, and with them the renaming
of a group waiting for tags, started a cycle late. The drain term now leaves
out the bitmaps of contexts that ended by commit or exception at the last
edge. An aborted context's bitmap stays in it, because the abort clears those
holds without release. The release check in T1 still reads every bitmap, so a
retire group accepted at E+1 keeps its documented one-cycle lag.

Why a new run and not an ECO
----------------------------

The drain term is one gate group per tag and context. Synthesis of the patched
copy gives 74,360 cells against 73,601 for release 1.1's sources with the same
recipe (``make synth``; the pin tracker grows by 1,289 cells before
flattening, ``rename_pipe`` by 26), while release 1.1's ECO added 9 cells by
query. A logic change of several hundred cells spread over the held map is not
an edit by query on the routed database, so the flow runs again on the patched
copy, with the frozen outline, pin placement, power grid and constraints.

Tests
-----

The bench of the patched copy gains eight directed tests in its last run
(``test=...,queued_branch_abort,queued_second_abort,queued_context_abort,
queued_runahead_exit,commit_drain,nested_commit_drain,exception_drain,
commit_retire_lag``), and the reference model judges an abort against the
edge at which the named slot's group was transferred. Each test fails on
release 1.1's RTL with the patched bench::

   BENCH FAIL branch abort of B on the dispatch port: err_cmd 0 in cycle t+2, expected 1 (test queued_branch_abort, cycle 29)
   BENCH FAIL branch abort of B behind H: err_cmd 0 in cycle t+2, expected 1 (test queued_second_abort, cycle 33)
   BENCH FAIL transaction abort of a begin on the dispatch port: err_cmd 0 in cycle t+2, expected 1 (test queued_context_abort, cycle 28)
   BENCH FAIL runahead exit of an entry on the dispatch port: err_cmd 0 in cycle t+2, expected 1 (test queued_runahead_exit, cycle 30)
   BENCH FAIL err_tags 1 in cycle t+3 after the commit, expected 0 (test commit_drain, cycle 147)
   BENCH FAIL err_tags 1 in cycle t+3 after the commit of X, expected 0 (test nested_commit_drain, cycle 147)
   BENCH FAIL disp_valid 0 lanes 111111 in cycle t+5 after the exception, expected G1 in t+4 and G2 in t+5 (test exception_drain, cycle 137)
   BENCH FAIL disp_valid 0 in cycle t+5 after the commit, expected 1 (test commit_retire_lag, cycle 146)

and passes on release 1.2's. A further test, ``slot_records`` (run
``test=slots,slot_records``), checks every slot's context record both ways; it
was added because the sign-off draw of mutants on the patched copy left one
survivor, an inverted bit of slot 27's record, which it now catches (30 of 30
and 20 of 20 mutants, 100% of 423 lines and 127 branches).

How the run was made
--------------------

A clean clone of commit 0c5c15a was made beside the main checkout, with build/
linked to a folder outside it, and ``make final THREADS=10`` built the patched
copy from synthesis to GDS. For 17 minutes of its detailed route the machine
also ran ``.ci/run`` of commit 5932226. The clone then took the later commits
(``git pull``), whose changes to the bench, model and documents leave the
synthesis and layout stages' inputs unchanged, and ``make signoff THREADS=10``
reused those stages and ran the command and the own checks. That first
sign-off failed on slew, so the slew stage was added (commit b887c21), and a
second ``make signoff THREADS=10`` in the same clone ran that stage and the
final database. Its exclusion check, which ran beside the command, listed a
file of the command's folder that the command then removed, and failed on
reading it (``check_exclusion: cannot read
build/signoff/flagfish_ckpt/activity/flat.sv``). That run was stopped, the
check now runs after the command (commit 759ade9), and a third ``make signoff
THREADS=10`` of commit 759ade9 in the same clone, which found every stage up to
date, is the run of record.

.. list-table:: Stages of the layout run (``make final``, commit 0c5c15a)
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 367 s
     - 74,360 cells with the ten macros (``synth_cells`` 74,350)
   * - floorplan, power grid
     - 29 s, 62 s
     - utilization 46.03% of the free area
   * - placement
     - 1,383 s
     - 73,689 cells, setup at SS +34.4 ps with ideal clocks
   * - clock tree, hold repair, scan re-stitch
     - 417 s
     - 1,461 hold buffers; setup +15.0 ps at SS, hold +15.0 ps at FF
   * - global route with repair
     - 603 s
     - no overflow (42.44% of the derated tracks), 824,770 um; setup +20.9 ps, hold +10.4 ps
   * - detailed route
     - 7,216 s
     - violations by pass 30,336, 7,614, 7,231, 326, 5, 0; 675,986 um, 987,916 vias
   * - SLVT stage
     - 252 s
     - setup at SS -23.9 ps on the extraction, 142 cells to SLVT, then +11.1 ps; 1 slew driver to SLVT
   * - final database and GDS
     - 69 s
     - 339,479 fill cells
   * - whole ``make final``
     - 2 h 53 min (10,399 s)
     - peak 27.3 GB (detailed route)

The first sign-off
------------------

The first ``make signoff`` of the clone ended ``signoff: 16 passed, 1 failed``:
the command failed one check, and every own check passed. Its lines::

   FAIL  electrical   11 of 13 items passed, 576 s
           fail slew/func/FF: 31 pins over; worst _119245_/A1 0.3283 ns (at most 0.32), _126051_/C 0.3283 ns (at most 0.32)
           fail slew/shift/FF: 31 pins over; worst _119245_/A1 0.3283 ns (at most 0.32), _126051_/C 0.3283 ns (at most 0.32)
   SIGNOFF FAIL flagfish_ckpt (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 31 pins are loads of one net, net8321, which a BUFx10 drives with 99 loads
over about 18 by 24 um: the pin tracker's ``alloc_valid[3]``, which sets the
allocation pins of every context's bitmap. The SLVT stage had already swapped
that buffer to its SLVT twin (``slew round 1: 1 drivers to SLVT``) and reported
the 31 pins without stopping. Trying stronger drivers in STA on the sign-off
parasitics showed that the wire sets the edge: the worst pin read 328.3 ps with
BUFx10 SLVT, 330.9 ps with LVT, 325.0 ps with BUFx12f and 320.6 ps with
BUFx16f, all over or at the 320 ps limit. The net had to be split.

The slew stage (flow/slew_eco.tcl, between the SLVT stage and the final
database) finds every net of more than eight loads with a load pin over 310 ps
at SS or FF on the route's extraction, gives it a copy of its driver fed from
the same inputs, and moves to the copy the loads beyond the median of their
spread along the longer side, so the path keeps its depth. The copies are
legalized with every other cell locked, and only the touched nets are routed
again by flow/eco_route.tcl, with every other net held as special wiring, as
release 1.1's ECO did. The stage then extracts and times the result at SS and
FF, and stops on any setup or hold miss or any net still over 310 ps. It
found two nets::

   slew_eco: net8251 worst 317.9 ps, 42 loads, 21 moved to a copy of place8251 (BUFx5_ASAP7_75t_L)
   slew_eco: net8321 worst 328.3 ps, 99 loads, 49 moved to a copy of place8321 (BUFx10_ASAP7_75t_SL)
   slew_eco: 2 cells added, 0 moved, 6 nets to route

The stage in the run of record took 1,147 s with the final database and GDS,
most of it in the route session (711 s). Its lines::

   eco_route: 6 nets routed, 465.70 um of wire, 973 vias, 0 DRC violations
   eco_route: 76747 nets compared, 0 differ from the route session
   after the repair, slow corner: setup WNS 12.4 ps TNS 0.0 ps, hold WNS 27.3 ps TNS 0.0 ps
   after the repair, fast corner: setup WNS 297.1 ps TNS 0.0 ps, hold WNS 1.7 ps TNS 0.0 ps

Sign-off
--------

The run of record's command lines::

   PASS  electrical   13 of 13 items passed, 538 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  ir           2 of 2 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1247 s
   PASS  routing      6 of 6 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1298 s
   figures: bench_uops_per_cycle=6 bench_checkpoints_per_cycle=1 bench_abort_latency_cycles=3 bench_cycles=3937 synth_cells=74350 die_area_um2=27209 core_area_um2=26459 cell_area_um2=9083 wire_length_um=6.7607e+05 power_mw=20.517 period_ns=1.111 setup_slack_ns=0.012374 hold_slack_ns=0.002542 timed_endpoints=24827 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS flagfish_ckpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the final database: latency, floorplan
(utilization 46.03% at floorplan and 50.51% as placed), SLVT share (393 of
76,838 cells, 0.51%), clocked registers (5,918 of 5,918 in both modes), scan
shift through all 8 chains and its two planted failures, four-state on the
RTL and the final netlist with planted failures, the views and their planted
faults, the clock report, and then the exclusion check (100 netlist, 29 LEF
and 126 Liberty files, no reference): ``signoff: 17 passed, 0 failed`` in 30
minutes (1,812 s) at a peak of 9.9 GB.

``signoff run signoff/flagfish_ckpt.toml --release -j 10`` on the clone's
database after the run of record compared the record it wrote::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flagfish_ckpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Release 1.1 (run of record of commit deb2219) against release 1.2 (commit 759ade9), sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells (``synth_cells``)
     - 73,591
     - 74,350
   * - cells in the final database
     - 77,048
     - 76,838
   * - setup at SS, ``func``
     - +12.8 ps
     - +12.4 ps
   * - hold at FF
     - +7.9 ps
     - +2.5 ps
   * - worst slew at SS
     - 308.4 ps
     - 305.5 ps
   * - hold buffers after the tree
     - 1,945
     - 1,461
   * - SLVT cells
     - 562 (0.73%)
     - 393 (0.51%)
   * - wire length, vias
     - 655,598 um, 970,766 vias
     - 676,068 um, 988,111 vias
   * - power at TT, static IR VDD and VSS
     - 20.57 mW, 0.508%, 0.380%
     - 20.52 mW, 0.380%, 0.360%
   * - bench cycles of the workload run
     - 3,932
     - 3,937

The release 1.1 column is that of runs/eco_status.rst except the wire length,
which is release 1.0's routed figure (655,208 um) plus the ECO's 389.74 um, and
its vias (970,057 plus 709).

Picture
-------

runs/route_b887c21.png is the final database's picture from flow/final.tcl
(build/flagfish_ckpt/7_final.png), scaled to 1,200 pixels wide with ImageMagick.

What failed or went unchecked
-----------------------------

- The first sign-off failed on slew at FF, and the second run's exclusion
  check failed on a race with the command; both are described above.
- Hold at FF is +2.5 ps, against +7.9 ps in release 1.1. Flat timing at the
  chip may read hold inside a block a few picoseconds worse than the block
  alone, so the margin is thin.
- The slew stage moved the worst slew from 328.3 ps to 305.5 ps. It touches
  only nets of more than eight loads, so a lone load over the limit would
  still stop only at sign-off.
- The mends are simulated at ``PIN_CONTEXTS`` = 4 only.
- The review's concern that the drain term lengthens the held map's paths
  was read on the held map only: its 256 endpoints have +137.4 ps of setup at
  SS in the flow's timing of the final extraction. The release registers were
  not read apart; the block's worst paths in the sign-off run end at the
  context bitmaps, from the staging register.


