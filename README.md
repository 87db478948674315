# FLAGFISH-CKPT

FLAGFISH-CKPT is the integer rename map and checkpoint unit of the server core. It sits
between decode and the integer scheduler, renames six micro-ops a cycle from 32 logical
registers onto 256 physical tags, and saves or restores the whole map on branches,
transaction begins and runahead entries, with 64 checkpoint slots held in ten
`fakeram7_64x28` macros. It is one flat block on ASAP7 at 900 MHz at the slow corner (SS,
0.63 V, 100 C) with 5% OCV.

![routed layout](runs/route_6ac5759.png)

The L-shaped outline leaves the north-east quarter to the scheduler's wakeup array. Decode
enters on the west edge, dispatch leaves on both inner notch edges, retire, commands, reset
and scan enter on the south edge. The five macros of each leg sit at its outer end.

**Status: SIGNOFF PASS.** The third pass (RTL of commit a21052c, layout scripts of
commit 6ac5759) was built by `make signoff` from a clean checkout, from synthesis to GDS,
the sign-off run and the own checks, in 3 h 53 min with a peak of 25.8 GB (the clone
was fast-forwarded from 17a4009 to 6ac5759 during placement, before the one changed
script ran; runs/pass3_6ac5759.rst). The full
`signoff run --record` on its final database, run from the main checkout at commit
73f4d69, ends **SIGNOFF PASS** with 28 checks passed: setup and hold in both modes at
every corner, slew, capacitance, routing, DRC, LVS, gate-level simulation, logic
equivalence, power and IR. The only pending row is the own cell-count estimate
(`planned_cells`). Every own check passed on the same database. The sign-off step of
that `make signoff` run itself ended SIGNOFF FAIL on one line only: the pending list
still held the slew row of the second pass, which its checks no longer needed. A whole
`make signoff` of commit 73f4d69, which removes the row, has not been run.

## RTL freeze

The RTL is frozen at commit a21052c. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline was fixed with it, from the synthesized area
at 46% utilization of the free area: 232.20 x 117.18 um less a 115.02 x 57.51 um notch,
a die area of 20,594.4 um2 and a free area of 19,844.4 um2 (45.96% used at floorplan).

## Targets and results

Figures come from the third pass (RTL of commit a21052c, layout scripts of commit
6ac5759, built by `make signoff` from a clean checkout) and the full `signoff run
--record` on its final database from commit 73f4d69, unless the row names another run
(runs/pass3_6ac5759.rst, runs/signoff.csv).

| target (specification) | result | run |
|---|---|---|
| 6 micro-ops a cycle | 6.0 | sign-off bench, test=workload |
| 1 checkpoint a cycle | 1.0 | same |
| abort to first renamed group at most 4 cycles | 3 cycles in the workload; 3 cycles for each of the four abort kinds, with and without a group in stage R at the abort (8 of 8 cases) | same; `make latency` |
| 900 MHz at SS, no negative slack | `func` SS: +11.5 ps (TNS 0), TT: +245.0 ps, FF: +307.4 ps; `shift` SS: +4,432.1 ps, TT: +4,544.6 ps, FF: +4,605.2 ps; paths through the macros rest on their typical-only view and are estimates | full sign-off run |
| hold at SS and FF | `func` and `shift`: +24.0 ps at SS, +14.0 ps at TT, +3.0 ps at FF | same |
| slew at most 320 ps (Liberty) | no pin over; worst 309.2 ps at SS, 290.3 ps at TT, 288.7 ps at FF; the five long scan enable nets are split at global route | same |
| clock-pin slew at most 60 ps at TT | passed (sign-off clock check) | same |
| utilization 46% of the free area of the L | 45.96% at floorplan; 51.04% on the final database (cells, taps, macros, no fill) | `make check-floorplan` |
| SLVT at most 25% of cells | 533 of 78,333 cells, 0.68% (315 swapped by the ECO) | `make check-slvt` on the final database |
| static IR within 3% per rail | VDD 0.39% (2.73 mV), VSS 0.38% (2.64 mV), at 20.3 mW at TT with 0.5 mW a macro | full sign-off run |
| routing on M1 to M7, clean | global route without overflow; detailed route clean after seven passes (0 violations, 653,138 um, 979,659 vias); routing check passed | runs/pass3_6ac5759.rst, full sign-off run |
| DRC and LVS | DRC passed (kit deck on the command's sample of 58 of 288 windows, macros as LEF pins); LVS passed (metal and vias traced to the cells' pins, ASAP7 has no LVS deck) | full sign-off run |
| gate-level simulation | every bench run on the synthesized and the final netlist from three random starts and from all ones | full sign-off run |
| withdrawn fakeram7_64x256 absent from every netlist, LEF and Liberty | no reference in 281 netlist, 34 LEF and 158 Liberty files under build/, views included | `make check-exclusion` |
| every register clocked in both modes | 5,918 of 5,918 register clock pins in `func` and `shift` | `make check-clocked` on the final database |
| scan shift through every chain | 8 of 8 chains shift on the final netlist with every register in its listed place (738 or 739 registers, 5,908 in all) | `make scan-sim` |
| no unknown control output after reset (four-state) | RTL and final netlist pass, 6 of 6 runs each (seeds 1 to 3, idle inputs at x and at 0, resets in mid-traffic, retire offers held waiting while `ret_ready` is 0) | `make xprop`, `make xprop-final` |
| hand-off views | GDS, LEF (cut back to the L), SPEF, netlists, SDC of both modes, timing models of both modes at SS and FF; own check passes | `make views` |
| about 48,000 cells (estimate) | 74,238 synthesized cells at `PIN_CONTEXTS` = 4, 1.55 times the estimate (open); 78,333 cells in the final database | `make synth`, runs/synthesis.rst |
| bench coverage 90% lines and branches | 100% of lines (419) and branches (127) | full sign-off run |
| mutants | 30 of 30 and 20 of 20 caught | full sign-off run |
| die area at freeze | 20,594.4 um2 (L outline); the command's `die_area_um2` figure is the bounding box, 27,209 um2 | `make floorplan` |

## Building and testing

The project needs the machine's `signoff` command (sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, `tclsh`, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the landing test (what CI runs): function checks, flow through placement, own checks |
| `make signoff` | flow to GDS, `signoff run --record`, and the own checks on the final database; prints time and peak memory |
| `make platform` | run-time copy of the ASAP7 platform without the withdrawn fakeram7_64x256, with a macro Liberty without placeholder energy |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each saves its database in build/flagfish_ckpt/; `grt` also splits scan enable nets that reach over 30 um; `eco` swaps cells on the routed database to their SLVT twins by extracted timing; `final` also streams the GDS |
| `make views` | hand-off views in build/flagfish_ckpt/views/ (GDS, abstract LEF, SPEF, netlists with and without supplies, SDC and timing models at SS and FF of each mode) and their check |
| `make bench`, `function` | `signoff run --only lock,design,bench`, and the same with coverage and mutants |
| `make early` | `signoff run --early` on the placed database |
| `make check-exclusion`, `check-floorplan`, `check-slvt`, `check-clocked` | own checks on `CHECK_ODB` (placed database by default) |
| `make test-place-stops` | the placement stage's stops on planted unconstrained and untimed ports, five illegal macros and a disconnected supply pin |
| `make latency` | abort-to-rename latency of every abort kind, with and without a group in stage R at the abort, on the RTL |
| `make scan-sim`, `xprop`, `xprop-final` | scan shift through every chain on the final netlist, with each register's place checked, and the four-state reset simulation with random traffic on the RTL and the final netlist |
| `make test-*` | each own check seen failing on a planted bad input from tests/cases/ |

Stages run again when the content of their inputs changes, not their dates. `build/`
may be a link to a folder outside the checkout. `.ci/run` (`make ci` at 8 threads)
passed 16 of 16 steps on a fresh clone of commit b3ccfa6 in 47 minutes, against the aim
of 20 minutes; synthesis and placement are 36 minutes of it. `make signoff THREADS=8` took 3 h 53 min with a peak of
25.8 GB (detailed route) on a fresh clone of the third pass, while the machine also ran
other work; detailed routing alone takes 2 hours.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `flagfish_ckpt` |
| sim/ | behavioural model of `fakeram7_64x28` (the kit ships an empty stub) |
| model/, tb/ | reference model, self-checking testbench and the directed abort latency bench |
| constraints/ | SDC of the `func` and `shift` modes and of the flow |
| flow/ | platform set-up, synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, final database, hand-off views |
| scripts/ | the project's own checks |
| tests/cases/ | planted bad inputs for the own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, records, sign-off record |

## Open items

The design is signed off (SIGNOFF PASS, third pass). What stays open or unchecked:

- The DRC deck ran on 58 of the die's 288 windows, as the command samples them, and
  44,627 markers in 14 rules that the kit's own blocks also break were not judged. The
  macros have no layout and are taken as their LEF pins in DRC and LVS.

- The flow's estimate reads the worst routed paths about 60 ps short, so repair after
  the tree and at global route leaves them to the ECO (315 SLVT swaps in the third
  pass). On average the estimate matches the extraction, and scaling the wire
  capacitance by 1.1 already gives 2,112 ps of false TNS at global route; a larger setup
  margin at global route is the next step (runs/pass3_6ac5759.rst).
- An incremental detailed route on the routed database routes every net again (about
  two hours and 25 GB), so fixes that move cells belong before detailed routing.
- 3,247 hold buffers serve scan paths between neighbouring registers. Chains that follow
  the clock tree's leaves would need fewer.
- `AO221x1` drew a router marker at 15% of its instances in the first pass; the later
  passes routed clean without a change to the cell list.
- Static IR and power rest on a workload run without cell delays and on the macros taken
  at 0.5 mW each, so they are estimates.
- Size: 74,238 synthesized cells against the estimate of 48,000 with `PIN_CONTEXTS` at its
  lowest accepted value (row `planned_cells` in signoff/pending).
- `make ci` takes 47 minutes against the aim of 20. Timing- and routability-driven
  global placement spends most of it in eight routability rounds that each fall back to
  a snapshot at a weighted congestion near 1.1.
- The placement stops are seen failing on every kind of fault they check. The off-grid
  stop can fail only on a coarsened grid in its test, because the kit's manufacturing
  grid is one database unit. `check_power_grid` reports a macro moved off the straps but
  not a disconnected cell supply pin (the floating-pin count does). An input that drives
  nothing passes the timed-port stop without a delay (17 unloaded `cmd_data` bits).
- The timing models cover `func` only, leave out the SDC's derates (the parent applies
  its own), and rest on the macro's typical-only view. The LEF's size is the bounding
  rectangle of the L, with obstructions cut back to the L.
- The bench drives the block from module variables, because Verilator 5.046 miscompiled
  the gate-level build when the inputs were written only through the virtual interface
  (commit 3bda23e). Other benches built by the same Verilator may be exposed to it.
- The model tells from `dec_ready` whether the oldest group not yet at the dispatch port
  waits in D or sits behind the port group. When both places leave D with fewer than two
  groups it cannot, and it then checks `err_context` against that group's rename edges
  instead of exactly. The present runs have 27 cycles in which the place is in doubt, and
  `dec_ready` decides all of them. A branch slot cannot fall in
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
- `count_ones` and the free-list pointer step are written out in more than one module.
