# FLAGFISH-CKPT

FLAGFISH-CKPT is the integer rename map and checkpoint unit of the server core. It sits
between decode and the integer scheduler, renames six micro-ops a cycle from 32 logical
registers onto 256 physical tags, and saves or restores the whole map on branches,
transaction begins and runahead entries, with 64 checkpoint slots held in ten
`fakeram7_64x28` macros. It is one flat block on ASAP7 at 900 MHz at the slow corner (SS,
0.63 V, 100 C) with 5% OCV.

![routed layout](runs/route_f3f3adc.png)

The L-shaped outline leaves the north-east quarter to the scheduler's wakeup array. Decode
enters on the west edge, dispatch leaves on both inner notch edges, retire, commands, reset
and scan enter on the south edge. The five macros of each leg sit at its outer end.

## Release 1.1

Release 1.1 turns `err_parity` and `err_cmd` from one-cycle pulses into status flags
that stay set until the core clears them with the new clear command (opcode 8); the
interface's section "Release 1.1: error status" gives the rules. Ports, pins, outline,
clock tree and scan chains are those of release 1.0. Release 1.1 is commit deb2219: the
change is one patch, eco/error_status.patch (RTL, reference model, bench and the
four-state script), that make applies to a copy of the frozen sources, and an ECO stage
on release 1.0's routed database (flow/status_eco.tcl with flow/eco_route.tcl) that adds
nine cells by query and routes only the 22 nets it touched while every other net keeps
its wiring. It is signed off under its own configuration, signoff/flagfish_ckpt_eco.toml,
with the same locked limits, a frozen table and its own goals.

**Status: SIGNOFF PASS for both releases.** One `make signoff THREADS=10` of commit
deb2219, run in a clean clone placed beside the main checkout, built release 1.0 from
synthesis to GDS and signed it off, then applied the patch, synthesized the patched RTL,
ran the ECO on release 1.0's routed database and signed that off, in 2 h 41 min (9,664 s)
with a peak of 26.6 GB (runs/eco_status.rst). Both configurations ended **SIGNOFF PASS**
with the lock compared: release 1.0 with 28 checks passed and its figures in
runs/signoff.csv unchanged, the ECO with 29, its frozen check and goals included. Every
own check passed on both final databases, release 1.1's from the patched copy
(`signoff: 36 passed, 0 failed`). `signoff run --release` of
signoff/flagfish_ckpt_eco.toml on the clone's ECO database: **SIGNOFF PASS** with 30
checks passed and runs/signoff.csv compared item by item (18 of 18), in 25 minutes at 5
jobs. The figures below come from the ECO's sign-off run in that clone unless the row
names another run.

The commits after deb2219 add the run record, documents and the picture script, and
commit 78a6a81 takes out of the ECO's finish step a `select` command that printed only
that it needs the GUI; the stage was not run again after it.

| target | release 1.1 | run |
|---|---|---|
| frozen ports, pins, pin order, outline, clock tree, placement | all kept; 9 cells added, 0 removed, 0 resized, 0 moved | sign-off run, `frozen` |
| cells added, at most 30 (the plan's estimate: 10 to 30) | 9 | goal `cells_added` |
| cells moved 0 | 0 | goal `cells_moved` |
| nets rerouted equal to the ECO's touched list | 22 of 22 (13 existing, 9 new); the other 76,925 nets compared unchanged with release 1.0's wiring | goal `nets_rerouted`, ECO stage |
| logic equal to the patched RTL's synthesis | equivalence passed, register by register | sign-off run, `equiv` |
| 900 MHz at SS, no negative slack | `func` SS +12.8 ps, TT +243.9 ps, FF +332.1 ps; `shift` SS +4,451.2 ps; within 0.2 ps of release 1.0 at every corner, with no SLVT repair | sign-off run |
| hold at SS and FF | +24.3 ps at SS, +16.1 ps at TT, +7.9 ps at FF, as in release 1.0 | same |
| slew, capacitance | no pin over; worst slew 308.4 ps at SS, 19.7 fF | same |
| static IR within 3% per rail | VDD 0.508%, VSS 0.380% at 20.57 mW at TT (estimates, from the patched bench's workload run) | same |
| SLVT at most 25% of cells | 562 of 77,048 cells, 0.73% | `make check-slvt` on the ECO's database |
| bench, coverage, mutants of the changed modules | 12 runs pass on the patched RTL and both netlists; 100% of lines (421) and branches (127); 30 of 30 and 19 of 20 caught (one survivor, see Open items) | sign-off run |
| own checks from the patched copy | 16 of 16 pass on the ECO's database: latency and its planted failures, exclusion, floorplan, SLVT share, clocked registers, scan shift through all 8 chains and its two planted failures, four-state on the patched RTL and the ECO netlist with planted failures, views and their planted faults, clock report | `make signoff` |
| abort latency at most 4 cycles | 3 cycles, 8 of 8 cases, on the patched RTL | `make latency` from the patched copy |

The run record is runs/eco_status.rst, the picture of the new cells runs/eco_status.png,
and the ECO's figures stand in runs/signoff.csv under the name `flagfish_ckpt_eco`, beside
release 1.0's rows, which the record check keys by configuration name and figure.

## Release 1.0

Release 1.0 is commit a91832e. Its RTL is that of the freeze (commit a21052c), and its
layout scripts, constraints and checks are those of commit f3f3adc, whose `make signoff`
run gives every figure of release 1.0 below. The `make signoff` run of commit deb2219
rebuilt it with the same figures.

**Status: SIGNOFF PASS.** One `make signoff THREADS=10` of commit f3f3adc, run in a
clean clone placed beside the main checkout, built the block from synthesis to GDS, ran
`signoff run --record` with the locked limits compared, and ran every own check on the
final database, in 2 h 26 min (8,766 s) with a peak of 26.8 GB (runs/pass4_f3f3adc.rst). The
command ended **SIGNOFF PASS** with 28 checks passed: setup and hold in both modes at
every corner, slew, capacitance, routing, DRC, LVS, gate-level simulation, logic
equivalence, power, IR, and the locked goals including the frozen outline
(`die_area_um2` 27,209). All 15 own steps passed on the final database: the checks, their
planted failures and the clock report (`signoff: 17 passed, 0 failed`, counting the flow
and the command). The one pending row is the
project's own cell-count estimate (`planned_cells`), which is not one of the command's
checks.

The commits after f3f3adc up to a91832e add CI's placement mode
(`PLACE_MODE=quick`, which `make signoff` does not use: every stage script that it runs
is unchanged), a shared Icarus set-up for the latency, four-state and scan benches
(scripts/icarus_setup.tcl; those checks and their planted failures passed again on the
signed-off netlist), two study scripts under runs/studies/, documents and run records.

- Signed off by the command: the block at 900 MHz at SS in both modes, hold at every
  corner, the electrical limits, routing, DRC on the command's sample, LVS, simulation,
  equivalence, IR and power, and the locked goals. Passed on the same database: the own
  checks (floorplan and scan targets, SLVT share, clocked registers, scan shift,
  four-state reset, exclusion of the withdrawn macro, hand-off views, abort latency).
- `signoff run --release` on the signed-off database, from the sign-off clone: **SIGNOFF
  PASS** with 29 checks passed and runs/signoff.csv compared item by item (18 of 18), in
  26 minutes at 5 jobs.
- Hand-off: `make views-1.0` writes the GDS, the abstract LEF, the netlists with and
  without supplies, the SPEF, the SDC of `func` and `shift`, and timing models of both
  modes at SS and FF (doc/integration.rst).
- Open: see Open items below.

## RTL freeze

The RTL is frozen at commit a21052c. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline was frozen with it: 232.20 x 117.18 um less
a 115.02 x 57.51 um notch, a die area of 20,594.4 um2 and a free area of 19,844.4 um2. It
was sized from the synthesized area at 46% utilization of the free area (45.96% at
floorplan), and `flow/floorplan.tcl` now takes it as a fixed input, so that no later
netlist change moves it; `make check-floorplan` fails on any other die.

## Targets and results of release 1.0

Figures come from the `make signoff` run of commit f3f3adc (runs/pass4_f3f3adc.rst,
runs/signoff.csv), unless the row names another run.

| target (specification) | result | run |
|---|---|---|
| 6 micro-ops a cycle | 6.0 | sign-off bench, test=workload |
| 1 checkpoint a cycle | 1.0 | same |
| abort to first renamed group at most 4 cycles, unchanged from the architecture's 3 | 3 cycles in the workload; 3 cycles for each of the four abort kinds, with and without a group in stage R at the abort (8 of 8 cases) | same; `make latency` |
| 900 MHz at SS, no negative slack | `func` SS: +12.8 ps (TNS 0), TT: +243.9 ps, FF: +332.1 ps; `shift` SS: +4,451.3 ps, TT: +4,584.9 ps, FF: +4,649.8 ps; paths through the macros rest on their typical-only view and are estimates | sign-off run |
| hold at SS and FF | `func` and `shift`: +24.3 ps at SS, +16.1 ps at TT, +7.9 ps at FF | same |
| slew at most 320 ps (Liberty) | no pin over; worst 308.4 ps at SS, 288.1 ps at TT, 297.6 ps at FF; the long scan enable nets are split at global route | same |
| clock-pin slew at most 60 ps at TT | 26.3 ps at TT, no pin over (sign-off clock check) | same |
| utilization 46% of the free area of the L | 45.96% at floorplan; 50.56% on the final database (cells, taps, macros, no fill) | `make check-floorplan` |
| SLVT at most 25% of cells | 562 of 77,039 cells, 0.73% (107 swapped by the ECO) | `make check-slvt` on the final database |
| static IR within 3% per rail | VDD 0.514% (3.60 mV), VSS 0.384% (2.69 mV), at 20.25 mW at TT with 0.5 mW a macro (estimates) | sign-off run |
| routing on M1 to M7, clean | global route without overflow (41.16% of the derated tracks); detailed route clean after eight passes (655,207 um, 970,057 vias); routing check passed | runs/pass4_f3f3adc.rst, sign-off run |
| DRC and LVS | DRC passed (kit deck on the command's sample of 58 of 288 windows, macros as LEF pins); LVS passed (metal and vias traced to the cells' pins, ASAP7 has no LVS deck) | sign-off run |
| gate-level simulation | every bench run on the synthesized and the final netlist from three random starts and from all ones | sign-off run |
| withdrawn fakeram7_64x256 absent from every netlist, LEF and Liberty | no reference in 65 netlist, 27 LEF and 118 Liberty files under build/ in the sign-off run, and in 81, 29 and 126 files once the views were written | `make check-exclusion` |
| every register clocked in both modes | 5,918 of 5,918 register clock pins in `func` and `shift` | `make check-clocked` on the final database |
| scan shift through every chain | 8 of 8 chains shift on the final netlist with every register in its listed place (738 or 739 registers, 5,908 in all) | `make scan-sim` |
| no unknown control output after reset (four-state) | RTL and final netlist pass, 6 of 6 runs each (seeds 1 to 3, idle inputs at x and at 0, resets in mid-traffic, retire offers held waiting while `ret_ready` is 0) | `make xprop`, `make xprop-final` |
| hand-off views | GDS, LEF (cut back to the L), SPEF, netlists, SDC of both modes, timing models of both modes at SS and FF; own check passes, and reports each of its nine planted faults (12 expected lines) | `make views-1.0`, `make test-views` |
| clock tree | insertion at SS 281.0 to 325.3 ps at the registers and 308.7 to 319.2 ps at the macros; spread within each gated branch 2.2 to 14.8 ps, over the free tree 39.6 ps; port registers within 22.0 ps of their mean (limit 55.6 ps, sign-off clock check) | `make clock-report` |
| about 48,000 cells (estimate) | 74,238 synthesized cells with the ten macros at `PIN_CONTEXTS` = 4 (the command's `synth_cells` counts 74,228 without them), 1.55 times the estimate (open, see below); 77,039 cells in the final database | `make synth`, runs/synthesis.rst |
| bench coverage 90% lines and branches | 100% of lines (419) and branches (127) | sign-off run |
| mutants | 30 of 30 and 20 of 20 caught | sign-off run |
| outline frozen at RTL freeze | die area of the L 20,594.4 um2; the command's `die_area_um2` figure is the bounding box, 27,209 um2, within the locked goal of 27,209 to 27,210 | `make floorplan`, sign-off run |

The synthesized count is 1.55 times the requirement's estimate of about 48,000 cells, with
`PIN_CONTEXTS` at 4, the accepted value nearest the estimate. Delay-oriented mapping adds
about 30%, and the map-to-bitmap conversion, the read ports and the younger-slot search
came out over their first estimates. The specification's plan now gives the synthesized
size by unit, 74,600 cells in all (runs/synthesis.rst); the design was neither padded nor
cut to meet the estimate.

## Building and testing

The project needs the machine's `signoff` command (sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, `tclsh`, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the landing test (what CI runs): function checks of both releases, flow through placement (without the timing-driven mode), own checks on the placed database |
| `make signoff` | release 1.0 from synthesis to GDS, `signoff run --record` and the own checks on its final database; then release 1.1: the patched copy and its synthesis, the ECO on release 1.0's routed database, `signoff run --record` of the ECO's configuration and the own checks from the patched copy on the ECO's database; prints time and peak memory |
| `make platform` | run-time copy of the ASAP7 platform without the withdrawn fakeram7_64x256, with a macro Liberty without placeholder energy |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each saves its database in build/flagfish_ckpt/; `grt` also splits scan enable nets that reach over 30 um; `eco` swaps cells on the routed database to their SLVT twins by extracted timing; `final` also streams the GDS |
| `make views`, `views-1.0` | hand-off views of release 1.1 in build/flagfish_ckpt_eco/views/, and of release 1.0 in build/flagfish_ckpt/views/ (GDS, abstract LEF, SPEF, netlists with and without supplies, SDC and timing models at SS and FF of each mode), each with its check |
| `make eco-tree`, `eco-synth`, `eco-layout` | release 1.1: the frozen sources copied to build/flagfish_ckpt_eco/tree/ with eco/error_status.patch applied, that copy's synthesis (the reference for equivalence), and the ECO stage on release 1.0's routed database with its GDS |
| `make eco-function`, `eco-ci` | release 1.1's function checks (`signoff run --only lock,design,bench,coverage,mutants` of signoff/flagfish_ckpt_eco.toml, mutants drawn from the changed modules), and its four-state and latency checks with their planted failures from the patched copy |
| `make bench`, `function` | `signoff run --only lock,design,bench`, and the same with coverage and mutants |
| `make early` | `signoff run --early` on the placed database |
| `make check-exclusion`, `check-floorplan`, `check-slvt`, `check-clocked` | own checks on `CHECK_ODB` (placed database by default); `check-exclusion` reads every netlist, LEF and Liberty file under build/ for the withdrawn `fakeram7_64x256`, which `flow/setup_platform.tcl` leaves out of the run-time platform copy |
| `make test-place-stops` | the placement stage's stops on planted unconstrained and untimed ports, five illegal macros and a disconnected supply pin |
| `make clock-report` | clock insertion delay and spread at SS and FF by branch (free tree, each clock gate, macros) on the final database, from the views' extraction |
| `make latency` | abort-to-rename latency of every abort kind, with and without a group in stage R at the abort, on the RTL |
| `make scan-sim`, `xprop`, `xprop-final` | scan shift through every chain on the final netlist, with each register's place checked, and the four-state reset simulation with random traffic on the RTL and the final netlist |
| `make test-*` | each own check seen failing on a planted bad input from tests/cases/ |

Stages run again when the content of their inputs changes, not their dates. `build/`
may be a link to a folder outside the checkout. `make ci` runs four lanes side by side:
release 1.0's function checks; release 1.1's patched copy with its function checks,
four-state and latency checks; the flow through placement, without the placer's
timing-driven mode (`PLACE_MODE=quick`, flow/place_quick.tcl), which none of its checks
needs; and the checks of the placed database. `make signoff` and `make place` run the
timing-driven stage. `.ci/run` (`make ci` at 8 threads) passed 21 of 21 steps on a fresh
clone of commit 45c443d in 589 s (9.8 minutes), against the specification's aim of 20
minutes, while the machine also ran release 1.1's ECO studies, and on a fresh clone of
commit 78a6a81 in 766 s (12.8 minutes) beside the sign-off build's detailed route at 10
threads, and on a fresh clone of commit 9ca3dd6 in 569 s (9.5 minutes) on an otherwise
idle machine; release 1.0's 18 steps took 588 s on a fresh clone of commit 8f915a2.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `flagfish_ckpt` |
| sim/ | behavioural model of `fakeram7_64x28` (the kit ships an empty stub) |
| model/, tb/ | reference model, self-checking testbench and the directed abort latency bench |
| constraints/ | SDC of the `func` and `shift` modes and of the flow |
| flow/ | platform set-up, synthesis, floorplan, power grid, scan, placement, clock tree, routing, SLVT swap stage, final database, hand-off views, release 1.1's ECO (status_eco.tcl, eco_route.tcl) |
| scripts/ | the project's own checks |
| tests/cases/ | planted bad inputs for the own checks |
| eco/ | release 1.1's patch to the frozen sources |
| signoff/ | sign-off configurations of both releases, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, records, sign-off record, layout pictures, study scripts (runs/studies/) |

## Open items

Both releases are signed off (SIGNOFF PASS). What stays open or unchecked in release 1.1:

- The ECO adds 9 cells, one under the plan's estimate of 10 to 30; the goal bounds
  `cells_added` at 30 and sets no floor, because the estimate is not a limit.
- Mutant 98 of the control draw (`group_valid & has_checkpoint` stuck at 1 in the
  staging register's enable, on an unchanged line of the top) survives. It only loads
  the staging register in extra cycles, and every use of the register reads a value
  loaded at the same edge with or without it; this was argued, not proved, and 19 of 20
  control mutants are caught against the bar of 14.
- The four-state stimulus judges a command's legality from `err_cmd`, so with the flag
  held it sends no two judged commands on consecutive edges (about 40 judged commands
  in 400 cycles, against 80 in release 1.0). Clears after a command are still sent.
- The bench also sends clears of flags that read 0 and clears with both mask bits at 0,
  which the interface allows, although the core is described as clearing only what it
  has read set.
- The ECO's router checked its own 22 nets against the held wiring (0 violations), and
  the command's DRC sample and routing check passed on the result. Whether the router
  keeps double spacing to the held clock trunks' non-default rule was not tested apart,
  because no touched net runs beside one. The scratch session reads the DEF with the two
  soft placement blockages' `+ SOFT` removed, because `read_def` rejects the DEF that
  `write_def` wrote (DEFPARS-6543); placement blockages play no part in routing.
- Power is 20.57 mW against release 1.0's 20.25 mW on the same command. The workload
  run sets no clear or parity traffic, but the patched bench draws its random numbers in
  another order, so the run is another stream of the same mix (3,932 cycles against
  3,954); IR follows the activity.
- The specification's release 1.1 section is in the interface document in doc/, beside
  the release 1.0 text, and not in the patch, which carries the RTL, the model, the
  bench and the four-state script.

Open or unchecked in both releases:

- Size: 74,238 synthesized cells against the requirement's estimate of about 48,000, with
  `PIN_CONTEXTS` at its lowest accepted value (row `planned_cells` in signoff/pending; the
  cause is given under Targets and results).
- CI places without the timing-driven mode, so a fault that shows only in that mode (its
  repair buffers, their legality, the slack after placement) is first seen in
  `make signoff`. With the timing-driven placement, `make ci` took 37.6 minutes on a
  fresh clone of commit 0d2b287 (runs/pass4_f3f3adc.rst).
- 1,945 hold buffers remain after the tree, against 3,247 in the third pass. By the chain
  each serves: 655 on scan hops, mostly between clock leaves; 498 behind input ports,
  whose registers are clocked after the mean arrival at the port registers, from which
  the minimum input delay of 0 counts; 709 on other short paths between registers; and
  82 at the macros' write data inputs (runs/pass4_f3f3adc.rst).
- The free (ungated) tree spreads 39.6 ps at SS over its registers, against at most
  14.8 ps within any gated branch (`make clock-report`). The port budgets count from the
  mean arrival at the port registers, so the spread comes out of the block's own paths.
- The DRC deck ran on 58 of the die's 288 windows, as the command samples them, and
  45,508 markers in 14 rules that the kit's own blocks also break were not judged.
  The macros have no layout and are taken as their LEF pins in DRC and LVS.
- An incremental detailed route on the routed database routes every net again (about
  two hours and 25 GB), so fixes that move cells belong before detailed routing. The last
  stage therefore only swaps cells to their SLVT twins (107 in this pass, 315 in
  the third).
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
- `count_ones` and the free-list pointer step are written out in more than one module,
  and the port declarations of the latency, four-state and scan benches in each bench.
