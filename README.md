# FLAGFISH-CKPT

FLAGFISH-CKPT is the integer rename map and checkpoint unit of the server core. It sits
between decode and the integer scheduler, renames six micro-ops a cycle from 32 logical
registers onto 256 physical tags, and saves or restores the whole map on branches,
transaction begins and runahead entries, with 64 checkpoint slots held in ten
`fakeram7_64x28` macros. It is one flat block on ASAP7 at 900 MHz at the slow corner (SS,
0.63 V, 100 C) with 5% OCV.

![routed layout](runs/route_a21052c.png)

The L-shaped outline leaves the north-east quarter to the scheduler's wakeup array. Decode
enters on the west edge, dispatch leaves on both inner notch edges, retire, commands, reset
and scan enter on the south edge. The five macros of each leg sit at its outer end.

**Status: not signed off.** The first pass to GDS (RTL of commit a21052c, layout scripts of
commit 7506f72) has been judged by `signoff run --only timing,layout --record` in both modes (figures in
runs/signoff.csv): in the timing and layout groups, setup at SS in `func` misses by 62.5 ps, slew misses at 71 pins, and the router leaves 12,131 markers. Every miss is listed with its figure in signoff/pending and
below. The other groups of the full run have not been run on the routed design. Detailed routing was stopped after three passes with 12,131 router markers left,
so the layout is not clean. The routing check counts the same classes as the router (4,062
end-of-line markers on M2 and more on M3 to M5, cut spacing near the supply straps).

## RTL freeze

The RTL is frozen at commit a21052c. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline was fixed with it, from the synthesized area
at 46% utilization of the free area: 232.20 x 117.18 um less a 115.02 x 57.51 um notch,
a die area of 20,594.4 um2 and a free area of 19,844.4 um2 (45.96% used at floorplan).

## Targets and results

| target (specification) | result | run |
|---|---|---|
| 6 micro-ops a cycle | 6.0 | `signoff run --only bench`, test=workload, commit 3bda23e |
| 1 checkpoint a cycle | 1.0 | same |
| abort to first renamed group at most 4 cycles | 3 cycles | same |
| 900 MHz at SS, no negative slack | `func` SS: WNS -62.5 ps, TNS -2.782 ns (203 of 12,185 endpoints); `func` FF: +273.9 ps; `shift` SS: +4,450.6 ps, FF: +4,606.1 ps (open) | `signoff run --only timing,layout`, layout of commit 7506f72 (runs/route_a21052c.rst) |
| hold at SS and FF | `func` and `shift`: +22.5 ps at SS, +4.9 ps at FF | same |
| utilization 46% of the free area of the L | 45.96% at floorplan; 51.32% on the final database (cells, taps, macros, no fill) | `make check-floorplan`, runs/route_a21052c.rst |
| SLVT at most 25% of cells | 194 of 79,131 cells, 0.25% | `make check-slvt` on the final database |
| static IR within 3% per rail | VDD 0.47% (3.3 mV), VSS 0.40% (2.8 mV), at 20.3 mW at TT with 0.5 mW a macro | `signoff run --only timing,layout`, same |
| routing on M1 to M7, clean | global route without overflow (M2 at 56%); detailed route stopped after three passes with 12,131 markers, mostly end-of-line rules on M2 and M3 | runs/route_a21052c.rst |
| DRC and LVS | not run in this pass | |
| withdrawn fakeram7_64x256 absent from every netlist, LEF and Liberty | no reference in 161 netlist, 26 LEF and 120 Liberty files | `make check-exclusion` |
| every register clocked in both modes | 5,918 of 5,918 register clock pins in `func` and `shift` on the placed database; the same on the final database | `make check-clocked` |
| scan shift through every chain | 8 of 8 chains shift on the final netlist (738 or 739 registers, 5,908 in all) | `make scan-sim` |
| no unknown control output after reset (four-state) | RTL: pass, 73 cycles; final netlist: pass | `make xprop`, `make xprop-final` |
| about 48,000 cells (estimate) | 74,238 synthesized cells at `PIN_CONTEXTS` = 4, 1.55 times the estimate (open) | `make synth`, commit a21052c, runs/synthesis.rst |
| bench coverage 90% lines and branches | 100% of lines (419) and branches (127) | `signoff run --only coverage`, commit 3bda23e |
| mutants | 30 of 30 and 20 of 20 caught | `signoff run --only mutants`, commit 3bda23e |

## Building and testing

The project needs the machine's `signoff` command (sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, `tclsh`, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the landing test (what CI runs): function checks, flow through placement, own checks |
| `make signoff` | flow to GDS, `signoff run --record`, and the own checks on the final database; prints time and peak memory |
| `make platform` | run-time copy of the ASAP7 platform without the withdrawn fakeram7_64x256, with a macro Liberty without placeholder energy |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each saves its database in build/flagfish_ckpt/; `final` also streams the GDS |
| `make bench`, `function` | `signoff run --only lock,design,bench`, and the same with coverage and mutants |
| `make early` | `signoff run --early` on the placed database |
| `make check-exclusion`, `check-floorplan`, `check-slvt`, `check-clocked` | own checks on `CHECK_ODB` (placed database by default) |
| `make scan-sim`, `xprop`, `xprop-final` | scan shift through every chain on the final netlist, and the four-state reset simulation on the RTL and the final netlist |
| `make test-*` | each own check seen failing on a planted bad input from tests/cases/ |

Stages run again when the content of their inputs changes, not their dates. `build/`
may be a link to a folder outside the checkout. `make ci` passed (15 of 15 steps) on a
fresh clone of commit 3bda23e in 41 minutes at 6 threads, 30 of them in placement, against
the aim of 20 minutes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `flagfish_ckpt` |
| sim/ | behavioural model of `fakeram7_64x28` (the kit ships an empty stub) |
| model/, tb/ | reference model and self-checking testbench |
| constraints/ | SDC of the `func` and `shift` modes and of the flow |
| flow/ | platform set-up, synthesis, floorplan, power grid, scan, placement, clock tree, routing, final database |
| scripts/ | the project's own checks |
| tests/cases/ | planted bad inputs for the own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, records, sign-off record |

## Open items

The design is not signed off. What stands open:

- The full `signoff run` of the routed design has not been made. This pass recorded the
  timing and layout groups (`signoff run --only timing,layout` on the final database; placement, grid, macros, parasitics, corners, power, IR, constrained, exceptions and sdc passed; routing, slack, clocks and electrical failed). The function group passed at commit 3bda23e
  (bench, coverage, mutants), and the logic group on the clock-tree database at commit
  78c96e1 (size, equivalence, RTL against netlist, crossings; structure then failed on the
  command word's reserved bits, now allowed). Gate-level simulation, DRC and LVS have not
  been run on the routed design.
- Detailed routing was stopped after three passes (about 12,000 violations from the third
  pass on in the first attempt, at about 25 minutes a pass). Most markers are end-of-line rules on M2 and M3, where the supply rails take M2 twice and global routing already used 56%; the next pass reduces M2 and M3 further for global routing.
- The macros' clock pins were hung on the nearest free-tree leaf, which put all five west
  macros on one leaf about 160 ps behind the registers (runs/route_a21052c.rst). Hold
  repair then inserted 4,062 buffers. Each macro column needs a leaf of its own.
- Static IR read 0.47% in the sign-off run, well under the scratch estimate of 3.38% that an earlier session listed; the power behind it rests on a workload run without cell delays and on the macros taken at 0.5 mW each, so it is an estimate.
- The LEF, Liberty and SPEF hand-off views have no make target yet.
- Size: 74,238 synthesized cells against the estimate of 48,000 with `PIN_CONTEXTS` at its
  lowest accepted value (row `planned_cells` in signoff/pending).
- `make ci` takes about 41 minutes against the aim of 20.
- The placement stage stops on an unconstrained endpoint, an illegal macro or an
  unconnected supply, but only the unmatched-constraint stop has been seen to fail on a
  planted input (`make test-sdc`).
- The bench drives the block from module variables, because Verilator 5.046 miscompiled
  the gate-level build when the inputs were written only through the virtual interface
  (commit 3bda23e). Other benches built by the same Verilator may be exposed to it.
- The reference model judges command legality by the slot's index under the current
  split, not by the class recorded at allocation; no bench run reaches the one case where
  they differ. In 31 cycles over all runs the model cannot see the head of the decode
  register and checks `err_context` against the rename window instead.
- The scan check covers chain membership, length and inversion, not the order within a
  chain. The four-state simulation uses one fixed stimulus, and its planted failure is in
  the RTL only.
- `count_ones` and the free-list pointer step are written out in more than one module.
