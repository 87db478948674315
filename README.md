# FLAGFISH-CKPT

FLAGFISH-CKPT is the integer rename map and checkpoint unit of the server core. It sits
between decode and the integer scheduler, renames six micro-ops a cycle from 32 logical
registers onto 256 physical tags, and saves or restores the whole map on branches,
transaction begins and runahead entries, with 64 checkpoint slots held in ten
`fakeram7_64x28` macros. It is one flat block on ASAP7 at 900 MHz at the slow corner (SS,
0.63 V, 100 C) with 5% OCV.

![routed layout](runs/route_b887c21.png)

The L-shaped outline leaves the north-east quarter to the scheduler's wakeup array. Decode
enters on the west edge, dispatch leaves on both inner notch edges, retire, commands, reset
and scan enter on the south edge. The five macros of each leg sit at its outer end.

## Release 1.2

Release 1.2 mends two faults of release 1.1. An abort (branch abort, transaction abort or
runahead exit) that named a slot whose group was still in Q restored the map after lanes
that never reached the core, so their old tags were lost and later handed out while
mapped; such an abort is now illegal, changes nothing and sets `err_cmd`. After a commit
or exception, the released held tags were counted as pinned for one more cycle, so
`err_tags` fell a cycle late and the drains started a cycle late; they now drain from the
cycle after the command takes effect. The interface gives the rules (sections Commands,
Requests that meet, Retirement, Pins and tag exhaustion).

The frozen sources of release 1.0 stay in rtl/, model/ and tb/. Two patches in eco/,
error_status.patch (release 1.1) and queued_abort.patch (release 1.2), change the RTL,
the reference model, the bench and the four-state script, and make applies them in
order to a copy under build/flagfish_ckpt_patched/tree/. The layout is a new run of the
unchanged flow on that copy, with the frozen outline, pins and constraints, because the
drain mend is a term per tag: synthesis gives 74,360 cells against release 1.1's 73,601,
where release 1.1's ECO added 9. The run record is runs/queued_abort.rst.

**Status: SIGNOFF PASS.** The run of record is `make signoff THREADS=10` of commit
759ade9 in a clean clone beside the main checkout. Its layout stages come from `make
final THREADS=10` of commit 0c5c15a in the same clone (2 h 53 min, peak 27.3 GB), and its
slew stage and final database from `make signoff` of commit b887c21 (19 minutes). In the
run of record make found every stage up to date. The command ended **SIGNOFF PASS** with
28 checks passed and the lock compared, and every own check passed on the final database
(`signoff: 17 passed, 0 failed`, counting the final stage and the command), in 30 minutes
at a peak of 9.9 GB. `signoff run --release` of the same configuration on the clone's
database then ended **SIGNOFF PASS** with 29 checks passed and runs/signoff.csv compared
item by item (18 of 18), in 21 minutes at 10 jobs. The slew stage splits a net of more
than eight loads with a load pin over 310 ps of slew at SS or FF; the failed first
sign-off that led to it is in runs/queued_abort.rst. The figures below come from the run
of record unless the row names another.

| target (specification) | release 1.2 | run |
|---|---|---|
| 6 micro-ops a cycle | 6.0 | sign-off bench, test=workload |
| 1 checkpoint a cycle | 1.0 | same |
| abort to first renamed group at most 4 cycles, unchanged from the architecture's 3 | 3 cycles in the workload; 3 cycles for each of the four abort kinds, with and without a group in stage R (8 of 8 cases) | same; `make latency` |
| 900 MHz at SS, no negative slack | `func` SS +12.4 ps (TNS 0), TT +234.8 ps, FF +314.8 ps; `shift` SS +4,490.5 ps, TT +4,612.0 ps, FF +4,670.3 ps; paths through the macros rest on their typical-only view and are estimates | sign-off run |
| hold at SS and FF | `func` and `shift`: +27.3 ps at SS, +14.2 ps at TT, +2.5 ps at FF | same |
| slew at most 320 ps (Liberty) | no pin over; worst 305.5 ps at SS, 291.9 ps at TT, 292.7 ps at FF | same |
| clock-pin slew at most 60 ps at TT | 26.1 ps, no pin over | same |
| port registers within 55.6 ps of their mean arrival | 25.4 ps at SS, 17.0 ps at TT, 12.1 ps at FF | same |
| utilization 46% of the free area of the L | 46.03% at floorplan; 50.51% on the final database (cells, taps, macros, no fill) | `make check-floorplan` |
| SLVT at most 25% of cells | 393 of 76,838 cells, 0.51% | `make check-slvt` on the final database |
| static IR within 3% per rail | VDD 0.380% (2.66 mV), VSS 0.360% (2.52 mV), at 20.52 mW at TT with 0.5 mW a macro (estimates) | sign-off run |
| routing on M1 to M7, clean | global route without overflow (42.44% of the derated tracks); detailed route clean after six passes; 676,068 um and 988,111 vias after the slew stage; routing check passed | runs/queued_abort.rst, sign-off run |
| DRC and LVS | DRC passed (kit deck on the command's sample of 58 of 288 windows, macros as LEF pins); LVS passed (metal and vias traced to the cells' pins, ASAP7 has no LVS deck) | sign-off run |
| logic equal to the RTL and the synthesis | equivalence passed for 5,908 registers, 212 outputs and 370 macro inputs against the patched copy's synthesis, and against the RTL | sign-off run |
| gate-level simulation | every bench run on the synthesized and the final netlist from three random starts and from all ones | sign-off run |
| withdrawn fakeram7_64x256 absent from every netlist, LEF and Liberty | no reference in 100 netlist, 29 LEF and 126 Liberty files under build/, read after the command and the views | `make check-exclusion` |
| every register clocked in both modes | 5,918 of 5,918 register clock pins in `func` and `shift` | `make check-clocked` on the final database |
| scan shift through every chain | 8 of 8 chains shift on the final netlist with every register in its listed place (738 or 739 registers, 5,908 in all) | `make scan-sim` |
| no unknown control output after reset (four-state) | RTL and final netlist pass, 6 of 6 runs each (seeds 1 to 3, idle inputs at x and at 0) | `make xprop`, `make xprop-final` |
| hand-off views | GDS, LEF (cut back to the L), SPEF, netlists, SDC of both modes, timing models of both modes at SS and FF; the check passes, and reports each of its planted faults | `make views`, `make test-views` |
| clock tree | insertion at SS 261.2 to 311.6 ps at the registers and 278.6 to 298.4 ps at the macros; spread within each gated branch 1.8 to 13.2 ps, over the free tree 42.3 ps | `make clock-report` |
| about 48,000 cells (estimate) | 74,360 synthesized cells with the ten macros (the command's `synth_cells` counts 74,350 without them), 1.55 times the estimate (open, see below); 76,838 cells in the final database | `make synth`, sign-off run |
| bench coverage 90% lines and branches | 100% of lines (423) and branches (127) | sign-off run |
| mutants | 30 of 30 and 20 of 20 caught | sign-off run |
| outline frozen at RTL freeze | die area of the L 20,594.4 um2; the command's `die_area_um2` figure is the bounding box, 27,209 um2, within the locked goal | sign-off run |

## Releases

| release | commit | change | layout |
|---|---|---|---|
| 1.0 | a91832e | the block as frozen (RTL of commit a21052c) | full flow, `make signoff` of commit f3f3adc (runs/pass4_f3f3adc.rst) |
| 1.1 | deb2219 | `err_parity` and `err_cmd` held until cleared by opcode 8 | ECO on release 1.0's routed database: 9 cells added, 22 nets rerouted (runs/eco_status.rst) |
| 1.2 | 759ade9 | aborts of slots still in Q illegal; holds drain from the cycle after a commit or exception | new run of the flow on the patched sources, and a slew stage (runs/queued_abort.rst) |

Each release rebuilds from its own commit. The main checkout builds release 1.2, and the
later commits change no source, script or constraint that make builds from. Release
1.1's ECO script `flow/status_eco.tcl` and configuration `signoff/flagfish_ckpt_eco.toml`
are kept outside make and CI, and they run at commit deb2219, where make builds release
1.1.

## RTL freeze

The RTL is frozen at commit a21052c. Later changes reach it only as patches in eco/,
each with a reason from a report, a review finding or a failing test. The outline was
frozen with it: 232.20 x 117.18 um less a 115.02 x 57.51 um notch, a die area of 20,594.4 um2 and a free area of 19,844.4 um2. It
was sized from the synthesized area at 46% utilization of the free area (45.96% at
floorplan), and `flow/floorplan.tcl` now takes it as a fixed input, so that no later
netlist change moves it; `make check-floorplan` fails on any other die.

## Building and testing

The project needs the machine's `signoff` command (sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, `tclsh`, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the landing test (what CI runs): the patched copy, its function checks, the flow through placement (without the timing-driven mode), own checks on the placed database |
| `make signoff` | the patched copy from synthesis to GDS, then `signoff run --record` beside the own checks on the final database, and the exclusion check once the command is done; prints time and peak memory |
| `make tree` | the frozen sources copied to build/flagfish_ckpt_patched/tree/ with the patches in eco/ applied in order, and the design file that signoff/flagfish_ckpt.toml reads |
| `make platform` | run-time copy of the ASAP7 platform without the withdrawn fakeram7_64x256, with a macro Liberty without placeholder energy |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `slew`, `final` | flow stages; synthesis reads the patched copy; each saves its database in build/flagfish_ckpt/; `grt` also splits scan enable nets that reach over 30 um; `eco` swaps cells on the routed database to their SLVT twins by extracted timing; `slew` gives a net over 310 ps a copy of its driver and routes only the touched nets again (flow/slew_eco.tcl, flow/eco_route.tcl); `final` also streams the GDS |
| `make views` | hand-off views in build/flagfish_ckpt/views/ (GDS, abstract LEF, SPEF, netlists with and without supplies, SDC and timing models at SS and FF of each mode), with their check |
| `make bench`, `function` | `signoff run --only lock,design,bench`, and the same with coverage and mutants |
| `make early` | `signoff run --early` on the placed database |
| `make check-exclusion`, `check-floorplan`, `check-slvt`, `check-clocked` | own checks on `CHECK_ODB` (placed database by default); `check-exclusion` reads every netlist, LEF and Liberty file under build/ for the withdrawn `fakeram7_64x256`, which `flow/setup_platform.tcl` leaves out of the run-time platform copy |
| `make test-place-stops` | the placement stage's stops on planted unconstrained and untimed ports, five illegal macros and a disconnected supply pin |
| `make clock-report` | clock insertion delay and spread at SS and FF by branch (free tree, each clock gate, macros) on the final database, from the views' extraction |
| `make latency` | abort-to-rename latency of every abort kind, with and without a group in stage R at the abort, on the RTL |
| `make scan-sim`, `xprop`, `xprop-final` | scan shift through every chain on the final netlist, with each register's place checked, and the four-state reset simulation with random traffic on the RTL and the final netlist |
| `make test-*` | each own check seen failing on a planted bad input from tests/cases/ |

Stages run again when the content of their inputs changes, not their dates. `build/`
may be a link to a folder outside the checkout. `make ci` runs three lanes side by side:
the patched copy with its function, four-state and latency checks; the flow through
placement, without the placer's timing-driven mode (`PLACE_MODE=quick`,
flow/place_quick.tcl), which none of its checks needs; and the checks of the placed
database. `make signoff` and `make place` run the timing-driven stage. `.ci/run` (`make
ci` at 8 threads, with an empty HOME) passed 19 of 19 steps on a fresh clone of commit
759ade9 in 826 s (13.8 minutes) on an otherwise idle machine, against the specification's
aim of 20 minutes, and on a fresh clone of commit 5932226 in 1,009 s beside the layout
run's detailed route at 10 threads.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog as frozen, one module per file; top `flagfish_ckpt` |
| sim/ | behavioural model of `fakeram7_64x28` (the kit ships an empty stub) |
| model/, tb/ | reference model, self-checking testbench and the directed abort latency bench |
| constraints/ | SDC of the `func` and `shift` modes and of the flow |
| flow/ | platform set-up, synthesis, floorplan, power grid, scan, placement, clock tree, routing, SLVT swap and slew stages, final database, hand-off views, release 1.1's ECO stage |
| scripts/ | the project's own checks |
| tests/cases/ | planted bad inputs for the own checks |
| eco/ | the patches of releases 1.1 and 1.2 to the frozen sources |
| signoff/ | sign-off configurations of the block and of release 1.1's ECO, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, records, sign-off record, layout pictures, study scripts (runs/studies/) |

## Open items

Release 1.2 is signed off (SIGNOFF PASS in the run of record of commit 759ade9). What
stays open or unchecked in it:

- Hold at FF is +2.5 ps, against +7.9 ps in release 1.1, on the path from `dec_uop[6]`
  to its port register. Flat timing at the chip may read hold inside a block a few
  picoseconds worse than the block alone.
- The slew stage splits only nets of more than eight loads with a pin over 310 ps; in
  this run it split two (runs/queued_abort.rst).
- Release 1.2 is built and tested at `PIN_CONTEXTS` = 4 only. The bench cannot set the
  parameter, so the mends are not simulated at 8, although neither depends on the count
  beyond the width of the context masks.
- No test sends a commit or release of a slot whose group is second in Q, because the
  reference model does not see that slot until the group reaches the dispatch port; the
  port case is tested (`test=queued_context_abort`).
- The four-state stimulus judges a command's legality from `err_cmd`, so with the flag
  held it sends no two judged commands on consecutive edges. Clears after a command are
  still sent.
- The bench also sends clears of flags that read 0 and clears with both mask bits at 0,
  which the interface allows, although the core is described as clearing only what it
  has read set.
- The `slot_queued` term takes `disp_valid` into the port entry's match. A hand mutant
  that drops it survives the bench; it is argued to be equivalent, because a slot seen on
  the port while `disp_valid` is 0 is stale and never live and untransferred, but this
  was not proved.

Open or unchecked throughout:

- Size: 74,360 synthesized cells against the requirement's estimate of about 48,000, with
  `PIN_CONTEXTS` at its lowest accepted value (row `planned_cells` in signoff/pending).
  Delay-oriented mapping adds about 30%, and the map-to-bitmap conversion, the read ports
  and the younger-slot search came out over their first estimates; the specification's
  plan gives the size by unit (runs/synthesis.rst). The design was neither padded nor cut
  to meet the estimate.
- CI places without the timing-driven mode, so a fault that shows only in that mode (its
  repair buffers, their legality, the slack after placement) is first seen in
  `make signoff`. With the timing-driven placement, `make ci` took 37.6 minutes on a
  fresh clone of commit 0d2b287 (runs/pass4_f3f3adc.rst).
- 1,461 hold buffers remain after the tree. In release 1.0's run, whose 1,945
  were traced by the chain each serves, 655 sat on scan hops, mostly between clock
  leaves, 498 behind input ports, whose registers are clocked after the mean arrival at
  the port registers, from which the minimum input delay of 0 counts, 709 on other short
  paths between registers and 82 at the macros' write data inputs
  (runs/pass4_f3f3adc.rst); release 1.2's were not traced.
- The free (ungated) tree spreads 42.3 ps at SS over its registers, against at most
  13.2 ps within any gated branch (`make clock-report`). The port budgets count from the
  mean arrival at the port registers, so the spread comes out of the block's own paths.
- The DRC deck ran on 58 of the die's 288 windows, as the command samples them, and
  45,962 markers in 14 rules that the kit's own blocks also break were not judged.
  The macros have no layout and are taken as their LEF pins in DRC and LVS.
- An incremental detailed route on the routed database routes every net again (about
  two hours and 25 GB), so fixes after detailed routing either swap cells to their SLVT
  twins (142 for setup and 1 slew driver in release 1.2's run) or route only the nets
  they touch with every other net held, as the slew stage does. That router keeps the
  held nets' wiring, but its spacing to the clock trunks' non-default rule was not tested
  apart, and the route session reads the DEF with `+ SOFT` taken off two soft placement
  blockages, because `read_def` rejects the DEF that `write_def` wrote (DEFPARS-6543).
- Static IR and power rest on a workload run without cell delays and on the macros taken
  at 0.5 mW each, so they are estimates. Paths through the macros rest on their
  typical-only view at every corner.
- The placement stops are seen failing on every kind of fault they check. The off-grid
  stop can fail only on a coarsened grid in its test, because the kit's manufacturing
  grid is one database unit. `check_power_grid` reports a macro moved off the straps but
  not a disconnected cell supply pin (the floating-pin count does). An input that drives
  nothing passes the timed-port stop without a delay (17 unloaded `cmd_data` bits).
- The timing models leave out the SDC's derates (the parent applies its own) and rest on
  the macro's typical-only view. The LEF's size is the bounding rectangle of the L, with
  obstructions cut back to the L.
- The bench drives the block from module variables, because Verilator 5.046 miscompiled
  the gate-level build when the inputs were written only through the virtual interface
  (commit 3bda23e). Other benches built by the same Verilator may be exposed to it.
- The model tells from `dec_ready` whether the oldest group not yet at the dispatch port
  waits in D or sits behind the port group. When both places leave D with fewer than two
  groups it cannot, and it then checks `err_context` against that group's rename edges
  instead of exactly. A branch slot cannot fall in
  the transaction range after a split change, because a configuration is legal only with
  every slot free; test=split_change covers the other direction.
- The four-state simulation holds a retire offer waiting only in the two cycles after an
  abort opcode (7 to 12 cycles a run), never across an exception, and its netlist planted
  failure uses one seed. With the shortest reset (two edges) the lane and checkpoint
  flags are unknown in cycle 1 while `disp_valid` is 0, which the specification allows;
  the stricter check with idle inputs at 0 starts at cycle 2 in that case.
- `make latency` restores the reset map only, with no retirement and dispatch always
  ready, and runs on the RTL alone. Restores of other maps and the latency under
  backpressure are checked by the model in the sign-off bench, which also fails a
  restore that meets the bound of 4 cycles but misses the 3 of the interface.
- `count_ones` and the free-list pointer step are written out in more than one module,
  and the port declarations of the latency, four-state and scan benches in each bench.
