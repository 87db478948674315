Fourth pass: frozen outline, clock leaves for scan, global-route margin
=======================================================================

The RTL is that of the freeze (commit a21052c). The layout scripts of commit 0d2b287,
unchanged at commit f3f3adc, differ from the third pass (commit 6ac5759) at five points,
each judged on the third pass's databases at the stage that shows it before it went into
this pass: the floorplan takes the frozen outline as input, placement runs without
routability rounds, the clock tree stage moves registers off branch nets and stitches the
scan chains again by clock leaf, and global route repairs setup to a 45 ps margin. The
commits between 0d2b287 and f3f3adc add the hand-off SDC and GDS views, the shift timing
models and the clock report, and change documents; none of them touches synthesis, the
floorplan or the layout stages.

The pass was built twice by ``make signoff THREADS=10``, each time in a fresh clone
placed beside the main checkout, so that the sign-off run also compared the locked
limits. The first build, of commit 0d2b287, reached SIGNOFF PASS, but the machine was
stopped while its own checks ran, and its databases were lost with it; only its
sign-off figures were kept. The second build, of commit f3f3adc, is the run of record.
The two builds gave the same figures at every stage, and only their times differ.

How the run was made
--------------------

The clone of commit f3f3adc was made at 06:04 beside the main checkout, with build/
linked to a folder outside it, and ``make signoff THREADS=10`` ran from it in one go. For
its first 25 minutes the machine also ran a CI run at 8 threads (commit 97cb430) and a
placement at 4 threads; for the rest it ran only short studies at 4 threads and,
once the final database was written, the release run at 5 jobs. Every stage gave the
same figures as the first build of commit 0d2b287, which ran at the same thread count
beside a CI run (placement 73,383 cells and -2.1 ps, 1,945 hold buffers, global route
802,353 um, detailed route 655,207 um, 107 SLVT swaps and the same 16 sign-off figures).

.. list-table::
   :header-rows: 1

   * - step
     - time (first build, 0d2b287)
     - time (run of record, f3f3adc)
   * - platform copy
     - 23 s
     - 11 s
   * - synthesis
     - 385 s
     - 290 s
   * - floorplan, power grid
     - 30 s, 74 s
     - 24 s, 61 s
   * - placement
     - 1,581 s
     - 1,234 s
   * - clock tree, hold repair and scan re-stitch
     - 837 s
     - 377 s
   * - global route with repair
     - 882 s
     - 508 s
   * - detailed route
     - 7,102 s
     - 3,732 s
   * - ECO (extraction, swaps)
     - 296 s
     - 167 s
   * - final database and GDS
     - 91 s
     - 57 s
   * - ``signoff run --record -j 10``
     - 1,272 s
     - 954 s
   * - own checks (latency, exclusion, floorplan, SLVT, clocked, scan shift, four-state,
       views, clock report, each planted failure)
     - not finished (machine stopped)
     - 1,343 s
   * - whole run (``/usr/bin/time``)
     - not finished
     - 8,766 s (2 h 26 min), peak 26.8 GB (26,836,328 kB of resident memory, detailed route)

Sign-off
--------

The run's own ``signoff run --record -j 10`` compared the locked limits and met every
goal::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_uops_per_cycle=6 bench_checkpoints_per_cycle=1 bench_abort_latency_cycles=3 bench_cycles=3954 synth_cells=74228 die_area_um2=27209 core_area_um2=26459 cell_area_um2=9092.6 wire_length_um=6.5521e+05 power_mw=20.254 period_ns=1.111 setup_slack_ns=0.012846 hold_slack_ns=0.007923 timed_endpoints=24827 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS flagfish_ckpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is the record that this run wrote; the first build of commit 0d2b287
wrote the same 16 figures.

.. list-table:: Worst slack by mode and corner (sign-off run)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +12.8 ps (TNS 0)
     - +243.9 ps
     - +332.1 ps
     - +24.3 ps
     - +16.1 ps
     - +7.9 ps
   * - shift
     - +4,451.3 ps
     - +4,584.9 ps
     - +4,649.8 ps
     - +24.3 ps
     - +16.1 ps
     - +7.9 ps

The worst setup path at SS runs from ``staged_map[120]_reg`` to a pin-tracker bitmap
register; the worst hold path at FF is a scan hop between two neighbouring rename
registers (``u_rename_pipe.waiting[1]_reg`` to ``waiting[0]_reg/SI``). Paths that touch
the macros rest on their typical-only view and are estimates.

.. list-table:: Electrical, clock, power and layout figures (sign-off run)
   :header-rows: 1

   * - check
     - figure
   * - slew, worst pin
     - 308.4 ps at SS, 288.1 ps at TT, 297.6 ps at FF (limit 320 ps), none over
   * - capacitance, worst pin
     - 19.7 fF at SS (limit 23.04 fF), none over
   * - clock pin slew at TT
     - 26.3 ps (limit 60 ps)
   * - port register clock arrival at SS
     - mean 275.5 ps, spread 22.0 ps to the latest (limit 55.6 ps)
   * - static IR from the M9 pins
     - VDD 0.514% (3.60 mV), VSS 0.384% (2.69 mV), limit 3%
   * - power at TT, workload run, macros at 0.5 mW each (estimate)
     - 20.25 mW
   * - routing
     - 0 opens of 76,938 signal nets, 0 shorts, 0 rule violations, nothing above M7
   * - DRC (the command's sample of 58 of 288 windows)
     - passed; 45,508 markers in 14 rules that the kit's own blocks also break were not
       judged
   * - taps
     - farthest cell 12.42 um from a tap (limit 30 um)

Clock tree and hold
-------------------

The clock tree stage moved no register off a branch net on this placement, since the
tree builder left none there. After the tree each of the eight chains was stitched again
by clock leaf::

    scan chain 0: 739 registers, 139 leaves, 629 hops between leaves before and 138 after
    ...
    scan chain 7: 738 registers, 100 leaves, 343 hops between leaves before and 99 after

Over all chains the hops between leaves fell from 3,184 to 890, one for each change of
leaf. Clock arrival by branch at placement parasitics, after the tree::

    gated branch u_free_list.g_bank\[6\].u_gate.u_cell: 224 registers, arrival 294.9 to 296.6 ps, spread 1.7 ps
    gated branch u_pin_tracker.g_context\[3\].u_gate.u_cell: 256 registers, arrival 300.2 to 310.2 ps, spread 10.0 ps
    ... every gated branch 1.4 to 14.0 ps
    free tree: 2256 registers, arrival 299.2 to 337.8 ps, spread 38.6 ps
    before hold repair, fast corner: hold WNS -41.9 ps TNS -7005.9 ps
    [INFO RSZ-0046] Found 1049 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1945 hold buffers.
    slow corner: setup WNS 10.2 ps TNS 0.0 ps, hold WNS 29.6 ps TNS 0.0 ps
    fast corner: setup WNS 216.7 ps TNS 0.0 ps, hold WNS 14.9 ps TNS 0.0 ps

On the routed database, with the extraction of the views, ``make clock-report`` gives
the spread within every gated branch as 2.2 to 14.8 ps at SS (free-list bank 6 2.3 ps,
pin-tracker context 3 11.5 ps, against 38.3 and 39.4 ps in the third pass) and 1.7 to
9.0 ps at FF. The free tree spreads 39.6 ps at SS (285.7 to 325.3 ps) and 21.4 ps at
FF, and the macros lie at 308.7 to 319.2 ps at SS.

The hold TNS before repair is larger than the third pass's (-7,005.9 against -4,005.5
ps), although fewer endpoints are under the 15 ps margin (1,049 against 2,478). The
421 endpoints with negative hold before repair were listed by running the stage up to
its hold repair on a copy of the placed database (runs/studies/hold_before_repair.tcl),
and the 1,945 hold buffers of the stage's database were traced to the pins their chains
serve (runs/studies/hold_chains.tcl):

.. list-table::
   :header-rows: 1

   * - endpoints
     - negative hold before repair (count, TNS)
     - hold buffers
   * - register D pins behind input ports
     - 228, -4,856.3 ps
     - 498
   * - register SI pins (scan hops)
     - 73, -832.4 ps
     - 655
   * - macro write data
     - 120, -1,317.2 ps
     - 82
   * - other register D pins and logic (short register paths)
     - 0 below zero
     - 709

So the scan hops, which took most of the third pass's 3,247 buffers, now take a third of
1,945. Most of the TNS lies behind input ports: their minimum input delay is 0 from the
mean clock arrival at the port registers, and the registers clocked after that mean, up
to 22 ps at SS, need hold delay on the port's path. Those buffers follow
from the port budgets, not from the tree.

Global route, detailed route and ECO
------------------------------------

Global route repaired setup to the 45 ps margin and split ten scan enable nets::

    [INFO GRT-0096] Final congestion report: 41.16% used, overflow 0 on every layer
    [INFO GRT-0018] Total wirelength: 802353 um
    slow corner: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 19.0 ps TNS 0.0 ps
    fast corner: setup WNS 208.0 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps

The 0.0 ps at SS lies on paths from ``scan_en`` to the clock gates' test enables, which
the flow's own constraints leave free and sign-off holds at 0 in ``func``.

Detailed routing converged in eight passes with no violation, in 58 minutes at 10
threads with a peak of 26.2 GB::

    violations by pass: 28,866, 6,647, 6,232, 240, 7, 2, 2, 0
    Total wire length = 655207 um.
    Total number of vias = 970057.

The ECO stage read the OpenRCX extraction and swapped cells to their SLVT twins::

    routed, slow corner: setup WNS -15.3 ps TNS -163.5 ps, hold WNS 24.5 ps
    routed, fast corner: setup WNS 294.8 ps TNS 0.0 ps, hold WNS 7.9 ps
    round 1, 107 cells to SLVT, slow corner: setup WNS 12.8 ps TNS 0.0 ps, hold WNS 24.5 ps

With the 45 ps margin at global route the routed database missed by 15.3 ps on
the worst path instead of 53.4 ps, and the ECO swapped 107 cells instead of 315.

Own checks on the final database
--------------------------------

::

    PASS latency: 8 of 8 cases within the architecture's 3 cycles (bound 4), worst 3
    check_exclusion: read 65 netlist, 27 LEF and 118 Liberty files under build
    check_exclusion: PASS, no file names fakeram7_64x256
    floorplan: die 232.20 x 117.18 um, notch 115.02 x 57.51 um
    floorplan: utilization at floorplan 45.96% of 19844.4 um2 (target 46%, tolerance 1.0 points)
    floorplan: utilization as placed 50.56% (cells, taps and macros, no fill)
    floorplan: scan chains of 739 739 739 739 738 738 738 738 registers
    slvt_share: 562 SLVT of 77039 cells in flagfish_ckpt, 0.73% (limit 25%)
    clocked: 5918 of 5918 register clock pins under flagfish_ckpt_func.sdc
    clocked: 5918 of 5918 register clock pins under flagfish_ckpt_shift.sdc
    PASS scan: 8 chains shift over 995 cycles, 5908 registers in listed order
    PASS xprop: ... (6 runs on the RTL and 6 on the final netlist, no unknown control output)
    views: abstract, GDS, constraints and models pass
    clock SS free tree                                     2256 pins, insertion  285.7 to  325.3 ps, spread  39.6 ps
    signoff: 17 passed, 0 failed

Each planted failure was reported as expected: a broken and a reordered scan chain, a
dropped reset in the RTL and a cut reset in the netlist, and the nine planted faults of the
views. The steps took 1,343 s in all, the views 535 s of it.

A later commit moved the Icarus set-up of the latency, four-state and scan benches into
one shared file (scripts/icarus_setup.tcl). From that commit, ``make scan-sim
test-scan-sim test-scan-order xprop xprop-final test-xprop test-xprop-final latency
test-latency`` ran again on this run's final netlist and scan order, and all passed with
the same lines as above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (6ac5759)
     - fourth pass (f3f3adc)
   * - setup at SS, ``func`` (sign-off)
     - +11.5 ps
     - +12.8 ps
   * - hold at FF, both modes (sign-off)
     - +3.0 ps
     - +7.9 ps
   * - hold at SS and TT (sign-off)
     - +24.0 ps, +14.0 ps
     - +24.3 ps, +16.1 ps
   * - scan hops between clock leaves
     - 3,178 (stitched at placement only)
     - 890
   * - spread within the two worst gated branches, routed, at SS
     - 38.3 ps (``g_bank[6]``), 39.4 ps (``g_context[3]``)
     - 2.3 ps (``g_bank[6]``), 11.5 ps (``g_context[3]``); every gated branch 2.2 to 14.8 ps
   * - hold WNS and TNS at FF before hold repair
     - -30.7 ps, -4,005.5 ps
     - -41.9 ps, -7,005.9 ps
   * - endpoints under the 15 ps hold margin
     - 2,478
     - 1,049
   * - hold buffers
     - 3,247
     - 1,945
   * - setup at SS before the ECO, after the ECO
     - -53.4 ps, +11.5 ps
     - -15.3 ps, +12.8 ps
   * - cells swapped to SLVT by the ECO
     - 315
     - 107
   * - SLVT share of the final database
     - 533 of 78,333 cells, 0.68%
     - 562 of 77,039 cells, 0.73%
   * - utilization of the free area, floorplan and final
     - 45.96%, 51.04%
     - 45.96%, 50.56%
   * - global route overflow, usage
     - 0, 40.96%
     - 0, 41.16%
   * - detailed route passes, wire length
     - 7, 653,138 um
     - 8, 655,207 um
   * - DRC, routing violations
     - 0, 0
     - 0, 0
   * - static IR, VDD and VSS
     - 0.39%, 0.38%
     - 0.514%, 0.384%
   * - power at TT
     - 20.27 mW
     - 20.25 mW
   * - CI (``.ci/run`` on a fresh clone)
     - 47 minutes
     - 11.4 minutes (commit 97cb430)
   * - ``make signoff``
     - 3 h 53 min, 25.8 GB, beside other work
     - 2 h 26 min, 26.8 GB, beside other work for its first 25 minutes

The static drop on VDD rose from 0.39% to 0.514%, with its worst point at a cell near the
south edge, at (68.7, 2.4) um; its cause was not examined, and it stays well inside the
3% limit.

CI time
-------

Before this pass, ``.ci/run`` took 47 minutes on a fresh clone of commit b3ccfa6. Without
the routability rounds it took 2,257 s (37.6 minutes) on a fresh clone of commit
0d2b287, passing 18 of 18 steps; placement was still 2,067 s of it. From commit 97cb430,
CI places without the placer's timing-driven mode (``PLACE_MODE=quick``, which runs
flow/place.tcl through flow/place_quick.tcl with that one option left out). On the same
netlist that placement took 2 min 58 s at 4 threads, against 20 minutes for the
timing-driven stage at 10 threads, and its stops passed. ``.ci/run`` then passed 18 of
18 steps on a fresh clone of commit 97cb430 in 683 s (11.4 minutes), with the
synthesis-to-placement step at 562 s, while the machine also ran this pass's clock tree
stage. On a fresh clone of commit 427022f, which adds only documents and records, it
passed 18 of 18 steps in 639 s (10.7 minutes), with the synthesis-to-placement step at
528 s, and on a fresh clone of commit 8f915a2 (the shared Icarus set-up) in 588 s (9.8
minutes). The sign-off flow runs the timing-driven stage unchanged.

Not run or still open
---------------------

* The first build of commit 0d2b287 reached SIGNOFF PASS with the figures above, but
  the machine was stopped while its own checks ran, and its databases were lost. Its
  figures are kept only as runs/signoff.csv (the same 16 values) and in this record.
* The static drop on VDD rose from 0.39% to 0.514% between the passes; the cause was not
  examined.
* The hold TNS before repair grew on this placement while the endpoints under the margin
  fell; the listing above shows where it lies, but the input-port share was not changed,
  since it follows from the port budgets.
* The DRC deck ran on the command's sample of 58 of the die's 288 windows, and 45,508
  markers in 14 rules that the kit's own blocks also break were not judged. The macros
  have no layout.
* The two study scripts of the hold listing are committed under runs/studies/ but are
  not part of the flow or of CI.
* ``signoff run --release -j 5`` on this run's final database, from the sign-off clone,
  ended SIGNOFF PASS with 29 checks passed and the record compared (18 of 18 items), in
  1,579 s. The project's own pending row ``planned_cells`` is not one of the command's
  checks and stays open.

Outline
-------

The floorplan stage now takes the outline frozen at RTL freeze (232.20 x 117.18 um
less a 115.02 x 57.51 um notch, margins of 1.08 um) as its input, instead of deriving
it from the synthesized area. On the freeze netlist it writes the same outline as
before (45.96% at floorplan). The floorplan check fails when the die differs from it,
seen on a planted die two rows taller::

    FAIL: die 232.20 x 117.72 um less a 115.02 x 58.05 um notch, frozen outline 232.20 x 117.18 um less 115.02 x 57.51 um

Hold at its cause
-----------------

The third pass inserted 3,247 hold buffers after the tree. Two causes were found on its
databases.

The tree builder left three registers on nets that also drive tree buffers, one level
above the leaves of their branch. Two of them sit behind clock gates, and they set the
spread of those branches. After the tree, at placement parasitics, the sinks of free-list
bank 6 were at depth 2 and 3 below their gate::

    u_free_list.g_bank[6].bank_clock                      ICGx1      regs 0 bufs 1
      clknet_0_...g_bank[6].bank_clock                    BUFx12     regs 0 bufs 2
        clknet_1_1__leaf_...g_bank[6].bank_clock          BUFx12     regs 1 bufs 12   arrival 271.3 ps
          clknet_leaf_11_...g_bank[6].bank_clock          BUFx8      regs 9           arrival 305.5 ps

    gated branch g_bank[6]      224 registers, spread 35.0 ps (depths 2 and 3)
    gated branch g_context[3]   256 registers, spread 39.7 ps (depths 2 and 3)
    every other gated branch    1.3 to 13.8 ps

On the routed third pass the same two branches had 38.3 and 39.4 ps of spread at SS
(``make clock-report`` on its final database). The clock tree stage now moves every
register that sits on such a branch net to the nearest leaf below it::

    register u_free_list.g_bank[6].entry[0][40]_reg moves from branch net clknet_1_0__leaf_u_free_list.g_bank[6].bank_clock to leaf clknet_leaf_24_u_free_list.g_bank[6].bank_clock, 2.6 um from its buffer
    register release_tag[2]_reg moves from branch net clknet_5_2__leaf_clk_regs to leaf clknet_leaf_276_clk_regs, 15.6 um from its buffer
    register u_pin_tracker.g_context[3].bitmap[76]_reg moves from branch net clknet_2_0_0_u_pin_tracker.g_context[3].context_clock to leaf clknet_leaf_43_u_pin_tracker.g_context[3].context_clock, 6.3 um from its buffer

The larger cause is the scan order. Chains were stitched by location at placement,
before the tree existed, so neighbours changed leaf at 3,178 of 5,900 hops. After the
tree each chain now keeps its registers and is stitched again leaf by leaf (leaves in
bands of 6.48 um, registers of a leaf nearest first), which leaves 913 hops between
leaves. Before hold repair, no scan hop within a leaf was short of the 15 ps margin at
FF, and 555 hops between leaves were.

Both changes were judged on the third pass's placement, through the tree and global
route, before the full run:

.. list-table::
   :header-rows: 1

   * - after the tree, third pass placement
     - third pass scripts
     - with both changes
   * - scan hops between leaves
     - 3,178
     - 913
   * - hold WNS and TNS at FF before repair
     - -30.7 ps, -4,005.5 ps
     - -29.7 ps, -3,276.9 ps
   * - endpoints under the hold margin
     - 2,478
     - 925
   * - hold buffers
     - 3,247
     - 1,438
   * - setup WNS at SS after repair
     - +10.2 ps
     - +10.0 ps
   * - hold WNS at FF after repair (estimate)
     - +14.8 ps
     - +14.9 ps

Setup margin at global route
----------------------------

The third pass's global-route estimate and its extraction were compared endpoint by
endpoint on the same netlist (18,296 endpoints, global route run again on its
global-route database, OpenRCX parasitics of its routed database). The estimate's
error is a spread, not a scale:

.. list-table::
   :header-rows: 1

   * - endpoints (slack after extraction)
     - count
     - median
     - 90th percentile
     - 95th percentile
     - largest
   * - below 0
     - 85
     - 59.1 ps
     - 109.8 ps
     - 111.0 ps
     - 114.3 ps
   * - below 100 ps
     - 5,096
     - 3.2 ps
     - 22.3 ps
     - 46.3 ps
     - 114.3 ps

(estimated slack less extracted slack). All 85 failing endpoints are pin-tracker bitmap
registers, and their estimated slack was +32 to +111 ps. On the worst of them the data
path grew from 968.7 to 1,074.4 ps, stage by stage on nets whose extracted capacitance
is up to twice the estimate (``hold12113`` 3.4 to 7.1 fF, ``_113770_`` 7.6 to 12.3 fF),
while both clock arrivals moved by the same 20 ps. Global route now repairs setup to a
margin of 45 ps, the 95th percentile over endpoints within 100 ps of failing. At global
route on the new tree this gave:

.. list-table::
   :header-rows: 1

   * - global route, third pass placement, new tree
     - 10 ps margin
     - 45 ps margin
   * - setup WNS at SS (estimate)
     - +7.7 ps
     - +40.3 ps
   * - cells resized, of which to SLVT
     - (not recorded)
     - 256, 224
   * - buffers added by setup repair
     - (not recorded)
     - 31
   * - stage time at 4 threads
     - 461 s
     - 670 s

Placement without routability rounds
-------------------------------------

In the third pass, placement ran ten routability rounds after iteration 296. Each read a
weighted congestion near 1.1 from the placer's RUDY estimate, inflated about 0.09% of
the cell area and fell back to the snapshot::

    [INFO GPL-0042] Number of overflowed tiles: 16639 (19.94%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1248
    ...
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1003] Routability mode iteration count: 772
    [INFO GPL-1005] Routability final weighted congestion: 1.0955
    [INFO GPL-1012] Total routability artificial inflation: 27.68 (+0.29%)

The RUDY map (runs/rudy_6ac5759.png) shows the demand spread over both legs, hottest in
the north-west leg and the middle of the south-east leg, and not at the inner notch
corner where the plan expected it. The global router, run with the flow's layer
reductions on the same placed database, found no overflow on any layer (40.1% of the
derated tracks, 782,821 um). The rounds therefore had nothing local to act on, and the
target was out of reach of an estimate that reads 20% of the bins over capacity on a
placement that routes. The screens at the notch corner, padding and target density were
left as they are, since no region overflows.

The rounds are now left off. Placement of the third pass's netlist without them, taken
through the third pass's tree and global route scripts:

.. list-table::
   :header-rows: 1

   * - third pass netlist and scripts
     - with routability rounds
     - without
   * - placement iterations
     - 1,155
     - 432
   * - worst slack after placement (ideal clocks)
     - -11.8 ps, TNS -36.5 ps
     - -17.6 ps, TNS -83.7 ps
   * - setup WNS at SS after the tree
     - +10.2 ps
     - +13.4 ps
   * - global route overflow
     - 0
     - 0
   * - global route wire length, usage
     - 799,185 um, 40.96%
     - 801,902 um, 41.12%
   * - setup WNS at SS at global route
     - -2.6 ps (scan enable paths)
     - -2.4 ps (same paths)

Leaving the rounds out saved less time than their iteration count suggests. The
placement step of CI (synthesis, floorplan, grid and placement) took 2,067 s on a fresh
clone of commit 0d2b287, against 2,152 s with the rounds. Most of the stage is the
timing-driven placer's own repair: at each of its two timing-driven points it removes
and inserts buffers over 68,503 pins, mostly on one thread, and the first of these took
about 8.5 minutes at 4 threads (timestamps in a copy of the stage). Two variants were
placed from the third pass's grid database at 3 threads, beside other work:

.. list-table::
   :header-rows: 1

   * - variant
     - global placement
     - worst slack after placement, TNS
   * - two timing-driven points (commit 0d2b287, this pass)
     - not timed alone; stage 1,581 s at 10 threads beside CI
     - -2.1 ps, -2.1 ps
   * - one timing-driven point at 30% overflow
     - 1,325 s
     - -43.5 ps, -161.8 ps
   * - two points, repair not kept (``-keep_resize_below_overflow 0``)
     - 2,737 s
     - -919.0 ps, -1,649 ns (no repair buffers kept)

The one-point variant loses 41 ps after placement, and without kept repairs the
placement is not timed at all, and takes longer. The placer's timing mode therefore
stays as it is in the flow. CI, whose checks on the placed database do not depend on
it, now places without it (see CI time below).
