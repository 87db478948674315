First pass to GDS
=================

The RTL, synthesis and placement are those of commit a21052c, the clock tree and
routing scripts those of commit 6271971, all at 8 threads. This is the first run past
placement. It was run to see every class of violation once, so it stopped for no miss.

Synthesis and placement
-----------------------

Synthesis gave 74,238 cells (8,996 um2 with the ten macros). The outline is the one
fixed at RTL freeze, 232.20 x 117.18 um less a 115.02 x 57.51 um notch, 20,594.4 um2 of
die and 19,844.4 um2 of free area. Placement left 73,448 cells at 48.5% of the L and
5,908 scan registers in eight chains of 738 or 739. Placement does no timing repair, and
the slow corner with ideal clocks read::

    slow corner: worst slack -11.8 ps, TNS -36.5 ps
    Startpoint: group[89]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_rename_map.map[98]_reg

The misses are stage R paths from the decode register into the map, the path that the
specification's budget gives the least room.

Clock tree
----------

The tree builder placed 936 clock nets. The macros' clock pins were joined to the free
tree after it was built, each on the leaf whose buffer is nearest::

    macro u_snapshot_store.g_bank\[0\].u_sram.u_macro clock on clknet_leaf_34_clk_regs, 37.8 um from its buffer
    macro u_snapshot_store.g_bank\[4\].u_sram.u_macro clock on clknet_leaf_34_clk_regs, 11.9 um from its buffer
    macro u_snapshot_store.g_bank\[9\].u_sram.u_macro clock on clknet_leaf_160_clk_regs, 14.2 um from its buffer

All five west macros landed on one leaf, up to 38 um away, and that leaf's load put
them late::

    425.3 source latency u_snapshot_store.g_bank[0].u_sram.u_macro/clk ^
   -262.6 target latency retire_map[10]_reg/CLK ^
    195.6 setup skew

A macro about 160 ps behind its neighbours costs its read path that much and asks for
hold buffers on its inputs. Setup repair after the tree cleared 299 endpoints to
+11.0 ps, and hold repair inserted 4,062 buffers (3.0% of the area) against 2,510
endpoints, from -98 ps at the macros' write data. Most of the rest are scan paths
between neighbouring flops, which the flow times at the functional clock. The fix for
the macros is a leaf of their own for each column, which was not tried in this run::

    slow corner: setup WNS 9.9 ps TNS 0.0 ps, hold WNS 15.8 ps TNS 0.0 ps
    fast corner: setup WNS 173.1 ps TNS 0.0 ps, hold WNS 13.4 ps TNS 0.0 ps

Global route
------------

Global routing with the platform's 0.25 reduction on M2 to M7 ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              507170        283046           55.81%             0 /  0 /  0
    M3              678767        355281           52.34%             0 /  0 /  0
    M4              521763        231591           44.39%             0 /  0 /  0
    M5              507157        130270           25.69%             0 /  0 /  0
    M6              335466         90350           26.93%             0 /  0 /  0
    M7              336091         15010            4.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 794182 um

Global-route parasitics opened 568 setup misses, which repair closed with 116 resizes
(102 of them threshold-voltage swaps) and 16 buffers, and hold took 31 more buffers::

    slow corner: setup WNS 6.2 ps TNS 0.0 ps, hold WNS 24.1 ps TNS 0.0 ps
    fast corner: setup WNS 123.1 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps

Detailed route
--------------

The first detailed route (8 threads, up to 64 passes) did not converge::

    pass 0: 37,216 violations (about 40 minutes)
    pass 1: 12,527
    pass 2: 11,942
    pass 3: 12,131 a fifth of the way in (about 25 minutes a pass)

It was stopped, and the route was run again at 14 threads with three passes
(``route_passes`` 2 in flow/route.tcl), which gave the same counts after each pass
(37,216, 12,527 and 11,942). Its report holds 12,131 markers, with 653,914 um of wire and 1,030,008 vias. The antenna
check found nothing, as ASAP7 has no antenna rules. The report
(build/flagfish_ckpt/6_route_drc.rpt) reads:

.. list-table::
   :header-rows: 1

   * - type
     - count
     - mostly on
   * - Lef58EolKeepOut
     - 6,312
     - M2 (4,062), M3, M4
   * - Metal Spacing
     - 1,948
     - M3 (1,262)
   * - Short
     - 1,653
     - M2 (847), M3 (469); 278 with VDD or VSS
   * - Lef58SpacingEndOfLine
     - 1,479
     - M2 (926)
   * - Lef58CutSpacingTable
     - 471
     -
   * - Recheck, Cut Short
     - 268
     -

Most of the misses are end-of-line rules on M2 and M3. M2 carries the supply rails
twice (M1 and M2 follow the rows, as in the kit's own grid) and global routing had
already filled 56% of it with the platform's 0.25 reduction, so the detailed router has
too little room there for pin access. The next pass reduces M2 and M3 more for global
routing, which moves wire up to M4 to M6 (26% to 44% used), before any other change.

Sign-off
--------

``signoff run --only timing,layout`` on the final database (layout scripts of commit
7506f72, 12 jobs). Placement, grid, macros, parasitics, corners, power and IR passed;
antenna is not applicable on ASAP7.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - -62.5 ps (203 endpoints, TNS -2.782 ns)
     - +273.9 ps
     - +22.5 ps
     - +4.9 ps
   * - shift
     - +4,450.6 ps
     - +4,606.1 ps
     - +22.5 ps
     - +4.9 ps

::

    fail setup/func/SS: -0.062461 ns (at least 0), staged_map[64]_reg/QN to u_pin_tracker.g_context[2].bitmap[167]_reg/D; 203 of 12185 endpoints miss, by 2.782 ns in all
    fail slew/func/SS: 71 pins over; worst retire_map[197]_reg/SE 0.3643 ns (at most 0.32), retire_map[198]_reg/SE 0.3643 ns (at most 0.32)
    VDD Worstcase IR drop: 3.30e-03 V  Percentage drop  : 0.47 %
    VSS Worstcase IR drop: 2.81e-03 V  Percentage drop  : 0.40 %
    Total power      : 2.03e-02 W

Global-route estimates had read +6.2 ps, so the extracted wires of the unclean route
cost about 70 ps on the staging-register to pin-bitmap paths (the begin's map-to-bitmap
conversion). The slew misses are mostly the scan enable tree into the retirement map
flops, which no repair after the clock tree saw, since the flow leaves ``scan_en`` free
and its net is buffered only at placement. Hold holds in both modes at both corners.
The own checks on the final database passed: every register clocked in both modes, scan
shift through all eight chains, the four-state reset simulation on the final netlist,
the floorplan and scan targets (51.32% placed utilization), SLVT 0.25% and the exclusion
check. The routing check failed on the same classes as the router's report, and function,
logic and decks were not part of the run. Its last lines::

    figures: die_area_um2=27209 core_area_um2=26459 cell_area_um2=9244 wire_length_um=6.5391e+05 power_mw=20.303 period_ns=1.111 setup_slack_ns=-0.062461 hold_slack_ns=0.004928
    SIGNOFF FAIL flagfish_ckpt (not signed off): 10 passed; failed: routing, slack, clocks, electrical; not applicable: antenna, record

Its die and core areas are those of the bounding box (232.20 x 117.18 um), not of the L.
