Third pass: scan enable nets split at global route, built from a clean checkout
================================================================================

The RTL is that of the freeze (commit a21052c). The layout scripts differ from the
second pass (commit 327bc28, ECO of commit 618c5ec) only at global route, where long
scan enable nets are now split before detailed routing. The whole pass was built by
``make signoff THREADS=8`` in a fresh clone, from synthesis to the sign-off run and the
own checks, in 3 h 53 min (13,978 s) with a peak of 25.8 GB (25,841,908 kB of resident memory) (``/usr/bin/time``, build/signoff_time.txt).

How the clean run was made
--------------------------

The clone was made from commit 17a4009 at 19:38 and fast-forwarded to commit 6ac5759 at
20:16, while placement was running. The only script that changed between the two is
``flow/global_route.tcl``, which had not yet run, so the result is that of a clean
checkout of 6ac5759. Because ``make`` had already written the stage stamps from the old
script, the global-route stamp was rewritten by hand with the new script's hash, so that
the later steps of the same run did not route the block again. Synthesis, placement and
the clock tree gave the same figures as the second pass (placement -11.8 ps and TNS
-36.5 ps with ideal clocks, 73,448 cells, 3,247 hold buffers, +10.2 ps at SS and +14.8 ps
at FF after the tree).

The run shared the machine's 15 cores with other work for most of its time (checks of
the project's own scripts, a CI run at 6 threads, and a wire-model study at 3 threads),
so its time is an upper bound.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - platform copy to final database and GDS (synthesis, floorplan, grid, placement,
       tree, global route, detailed route, ECO, final)
     - 11,363 s (3 h 9 min), of which detailed route 2 h 0 min
   * - ``signoff run --record -j 8``
     - 1,741 s
   * - own checks (exclusion, floorplan, SLVT, clocked, scan shift, four-state, views)
     - 874 s

Cause: a scan enable net over the slew limit
--------------------------------------------

In the second pass one net of the scan enable's tree missed the 320 ps slew limit at 18
pins at SS, up to 332.1 ps, after the ECO had given its driver the SLVT twin. The
driver's output slew was 156 ps, and the nearest load read 182 ps, so most of the edge
was lost along the wire to the farthest loads::

    place10164/Y  BUFx6f_ASAP7_75t_SL     slew 156.2 ps   61 loads, 17.4 fF of wire, 64.2 fF of pins
    retire_map[130]_reg/SE   (near)       slew 181.8 ps
    retire_map[197]_reg/SE   (farthest)   slew 332.1 ps   39.5 um from the driver

Its loads spread 25 um by 17 um south-east of the driver, and the wire to them runs on
the thin lower layers, whose resistance the flow's estimate reads low. No other enable
net came near the limit (the next was 257.1 ps).

An ECO on the routed database did not serve. A buffer was inserted for the 30 farthest
loads with every other cell locked, the two nets lost their wires, and global routing
ran incrementally. Detailed routing, started in a new session on that database, routed
every net again: track assignment handled 415,725 vertical wires, as in the full route,
and the first pass advanced at the full route's rate (10% in 8 minutes at 3 threads).
On this block an ECO route therefore costs as much as the route itself, about two hours
and 25 GB, and it was stopped.

Fix
---

``flow/global_route.tcl`` now splits every net whose loads are all ``SE`` pins and whose
farthest load lies more than 30 um (Manhattan) from its driver. The farther half of its
loads moves to a new buffer of the driver's type at their centre, before legalization
and the incremental global route of that stage::

    scan enable net net10216 reaches 43.8 um: 17 of 35 loads to a BUFx12f_ASAP7_75t_SL at (97.8, 29.7) um
    scan enable net net10221 reaches 35.6 um: 15 of 31 loads to a BUFx24_ASAP7_75t_SL at (50.9, 38.9) um
    scan enable net net10152 reaches 38.5 um: 14 of 28 loads to a BUFx5_ASAP7_75t_L at (85.4, 110.5) um
    scan enable net net10164 reaches 39.5 um: 30 of 61 loads to a BUFx6f_ASAP7_75t_L at (91.3, 42.3) um
    scan enable net net10250 reaches 53.3 um: 5 of 11 loads to a BUFx16f_ASAP7_75t_SL at (111.7, 13.6) um

In the flow's own timing, which leaves ``scan_en`` free, the paths from ``scan_en`` to
the clock gates' enables lose about 13 ps, and global route ends at -2.6 ps (TNS -6.0
ps) on them at SS. Sign-off holds ``scan_en`` at 0 in ``func``, and ``shift`` keeps
several nanoseconds of slack, so these paths cost nothing there.

Detailed route and ECO
----------------------

Detailed routing converged after seven passes with no violation, in 2 h 0 min at 8
threads with a peak of 25.2 GB::

    pass 0: 28,687 violations (32 minutes)
    pass 1:  7,082 (39 minutes)
    pass 2:  6,163 (31 minutes)
    pass 3:    182 (17 minutes)
    pass 4:      8 (2 minutes)
    pass 5:      1
    pass 6:      0
    Total wire length = 653138 um.
    Total number of vias = 979659.

The ECO stage then read the extraction and swapped cells to their SLVT twins::

    routed, slow corner: setup WNS -53.4 ps TNS -985.4 ps, hold WNS 23.9 ps
    routed, fast corner: setup WNS 307.4 ps TNS 0.0 ps, hold WNS 3.1 ps
    round 1, 315 cells to SLVT, slow corner: setup WNS 11.5 ps TNS 0.0 ps, hold WNS 23.9 ps
    slew round 1: 1 drivers to SLVT

After the swaps no pin was over the slew or capacitance limit.

Sign-off
--------

The clean run's own ``signoff run --record -j 8`` (29 minutes) passed every item of
every check, but ended SIGNOFF FAIL on one line, because the pending list still held the
slew row of the second pass::

    FAIL  electrical   13 of 14 items passed, 670 s
            fail pending/slew/*: nothing fails under the pending row flagfish_ckpt:electrical:slew/*: remove the row

With the row removed (commit 73f4d69), the same database was signed off from the main
checkout (``signoff run signoff/flagfish_ckpt.toml --record -j 8 -D
layout=FOLDER``, 28 minutes), which also compared the locked limits::

    figures: ... synth_cells=74228 die_area_um2=27209 core_area_um2=26459 cell_area_um2=9188.2 wire_length_um=6.5219e+05 power_mw=20.271 period_ns=1.111 setup_slack_ns=0.011511 hold_slack_ns=0.002974 timed_endpoints=24827 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS flagfish_ckpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +11.5 ps (TNS 0)
     - +245.0 ps
     - +307.4 ps
     - +24.0 ps
     - +14.0 ps
     - +3.0 ps
   * - shift
     - +4,432.1 ps
     - +4,544.6 ps
     - +4,605.2 ps
     - +24.0 ps
     - +14.0 ps
     - +3.0 ps

.. list-table::
   :header-rows: 1

   * - check
     - second pass after its ECO (618c5ec)
     - third pass (6ac5759)
   * - setup at SS, ``func``
     - +11.9 ps
     - +11.5 ps
   * - hold at FF
     - +1.7 ps
     - +3.0 ps
   * - worst slew at SS
     - 332.1 ps, 18 pins over 320 ps
     - 309.2 ps, none over
   * - SLVT cells
     - 547 of 78,328 (0.70%)
     - 533 of 78,333 (0.68%)
   * - static IR, VDD and VSS
     - 0.39%, 0.38%
     - 0.39% (2.73 mV), 0.38% (2.64 mV)
   * - power at TT
     - 20.27 mW
     - 20.27 mW
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS

The DRC deck ran on 58 of the die's 288 windows, as the command samples them, and 44,627
markers in 14 rules that the kit's own blocks also break were not judged. The macros
have no layout and were taken as their LEF pins in DRC and LVS. The own checks passed on
the clean run's final database: floorplan and scan targets (45.96% at floorplan, 51.04%
placed), SLVT share, every register clocked in both modes (5,918 of 5,918), scan shift
through all eight chains, the four-state simulation on the RTL and the final netlist,
the exclusion of the withdrawn macro, the hand-off views, and each planted failure.

Wire model study
----------------

The second pass's record proposed raising the flow's signal capacitance by about a fifth.
This was checked on the second pass's routed database (commit 327bc28, before its ECO)
in one session: global route with the flow's layer reductions, then timing with the
global-route estimate at the platform's layer capacitance and at 1.1, 1.2 and 1.3 times
it, against the OpenRCX extraction that the ECO stage reads.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS at SS
     - TNS at SS
     - estimated slack less extracted slack, mean over the estimate's 300 worst endpoints
   * - global route, platform values
     - +9.6 ps
     - 0
     - -2.3 ps
   * - global route, capacitance x1.1
     - -28.8 ps
     - -2,112 ps
     - -35.7 ps
   * - global route, capacitance x1.2
     - -68.0 ps
     - -19,735 ps
     - -69.4 ps
   * - global route, capacitance x1.3
     - -108.0 ps
     - -51,570 ps
     - -103.5 ps
   * - extraction (OpenRCX)
     - -51.2 ps
     - -963 ps
     -

On average the estimate at the platform's values already matches the extraction. The 60
ps that the worst paths lose comes from a spread over single paths, and a uniform
capacitance scale would make repair chase thousands of paths that meet timing once
routed. A larger setup margin at global route, or a repair on the routed database,
serves better than a new wire model.

Not run or still open
---------------------

* The stale pending row made the clean run's own sign-off verdict SIGNOFF FAIL, with
  every check's items passing. The run from the main checkout named above was made
  after the row was removed.
* The clean clone sits outside the project's parent folder, so its sign-off run could
  not compare the locked limits (lock N/A). The run from the main checkout compared them.
* The scan-order and netlist four-state checks of commit 9cf6c18 were not yet in the
  clean run's list of steps. They were run on its final database afterwards: the scan shift with the order check
  (8 of 8 chains, 5,908 registers in listed order, 168 s), test-scan-order (fails on
  the swapped pair as planted), the four-state simulation on the RTL and the final
  netlist (6 of 6 runs each), test-xprop-final (fails on the cut reset as planted), and
  test-place-stops with the new timed-port stop on the placed database (14 FAIL lines as
  planted). All passed.
