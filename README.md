# PAGOSA-L1D

PAGOSA-L1D is a 64 KB, four-way, write-back L1 data cache for one 64-bit
real-time core, with 64-byte lines, 256 sets and 40-bit physical addresses.
Two load/store pipes share one set a cycle. A flop-based halt-tag array, read
in the same cycle as the address add, decides which of the four tag macros
and sixteen data macros are enabled, so a way whose low tag bits differ from
the address is never read. The block is built flat on ASAP7 with its signals
on M2 to M7, for 1.05 GHz at SS (0.63 V, 100 C).

![Routed layout](doc/layout.png)

The picture shows the cell placement of the routed design of run hb8-final: the request queue, address
units and halt banks in the west strip, the four quarter groups of data macros
in the north and south rows with the tag macros between them, the way select
and store buffer in the middle band, and the miss and L2 channel logic in the
east strip.

## Targets and measured results

The block is **not signed off**. Each figure names the run that gave it (see
runs/runs.rst) and the commit it was run on. Figures on paths through the
SRAMs are estimates, because the macros have typical timing views only.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 952 ps at SS with OCV and uncertainty | routed and extracted, the layout's timer: setup WNS +28.4 ps, TNS 0, both modes | hb8-final2, ca243b5 |
| hold | met at every corner | -2.1 ps at FF on scan hops between halt flops (open, listed) | hb8-final2, ca243b5 |
| sign-off timing | setup and hold in both modes at SS, TT and FF | setup met in both modes at every corner; hold -3.8 ps at FF on 13 scan hops (open, listed) | sign-off slack check of hb8-final2 |
| stage A in one cycle | add, halt read and compare end at the enable flops | within the setup WNS above | hb8-final2 |
| accesses a cycle | at least 1.98 | 2.000 | bench workload, ca243b5 |
| load latency | at most 5 cycles | 5 | bench workload, ca243b5 |
| store stream | one new quarter a cycle | 1.001 | bench workload, ca243b5 |
| size | about 84,000 cells, HALT_BITS 2 to 8 | 82,268 standard cells synthesized at HALT_BITS 8 | hb8-final2, RTL ed12c23 |
| SLVT share | at most 32% of instances | 9.5% synthesized, 13.3% placed | hb8-final |
| utilization | 66% at the start | 66.08% before repair, 68.3% placed, 71.3% routed | hb8-final2 |
| outline | 1.25 to 1 | die 276.075 x 220.860 um | hb8-final2 |
| scan | 8 chains within 10% | 8 chains of 2,517 to 2,518 flops | hb8-final |
| SRAM clock lead | about 50 ps | 52.3 ps SS, 39.5 ps TT, 33.0 ps FF | hb8-final |
| strap share | at most 30% of M6 and M7 tracks | M6 29.7%, M7 29.3% | hb8-final |
| router violations | none | 0 | hb8-final2 |
| GDS | no M8, M9 or their vias | none | hb8-final |
| static IR drop | at most 3% a rail | VDD 15.4%, VSS 21.8% (open, listed) | whole sign-off of hb8-final |
| coverage | 90% of lines and branches | lines 99.49%, branches 98.91% | whole sign-off of hb8-final |
| mutants | the locked bars | 28 of 30 and 17 of 20 caught | mut2, 0cbdba8 |

Run hb8-final2 is the committed flow, which CI rebuilds. Run hb8-final is
the layout of the frozen RTL with the shift constraints of commit 334fbd3
and the whole sign-off; the two differ in the shift constraints and in the
port buffers (runs/route-final.rst).

## Status

Closed: the specification and interface (doc/), the RTL at full size, the
testbench with its reference model (all twelve runs pass in the sign-off's
bench check, on the RTL and on the synthesized and routed netlists), the
two protocol models (`make model`), the constraints of both modes,
synthesis, and the flow through placement, clock trees, routing, an ECO
stage on the routed database, the GDS and the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC). The router is clean, setup
is met in both modes at every corner, and CI passes on a clean clone in
about 39 minutes.

Open, each in signoff/pending with its figure: hold at FF on 13 scan hops
between halt flops (-3.8 ps in sign-off, -2.1 ps in the layout's timer),
static IR drop on both rails (15.4% and 21.8% against 3%), and 144 markers
of one DRC rule (M5.W.3) that stock blocks do not break. The records are
runs/route-final.rst and runs/signoff-final.rst. The sign-off's timing uses
typical-only SRAM views, so every path through a macro is an estimate.

## RTL freeze

The RTL is frozen at commit ed12c23 (HALT_BITS 8). The frozen netlist
gives a die of 276.075 by 220.860 um (1.25 to 1) at 66.08% utilization
before timing repair, as the floorplan and scan check (`make layout-check`)
measured it in run hb8-final. After freeze an RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs, in order and up to the first failure: the
sign-off command's lock, design, bench, mutant and coverage checks; the
layout flow through detailed routing and the ECO stage; the early sign-off
of the placed design; the floorplan and scan check; the equivalence of the
routed netlist with the RTL; the routed slack and the router's violations
against signoff/pending; and the project's own checks of the routed design
(scan shift through every chain, four-state reset, GDS layers, strap share)
each with the bad input that it must reject. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds from a clean checkout to GDS and the hand-off views,
runs the whole sign-off (`signoff run signoff/pagosa_l1d.toml`, about
106 minutes on 6 cores and 36 GB) and every own check. It runs outside CI. `make model`
runs the two Murphi models (about 3 minutes) and also stays outside CI.

The project needs the installed `signoff` command, which is its sign-off,
the four tools named in tools/README.rst (synthesis, place and route,
simulation and equivalence, with their versions and the step each runs),
OpenROAD, KLayout with its Python module, Verilator, Python 3 and GNU make.
`make model` also needs Debian's rumur package, which it installs when
missing. The kit is ASAP7 as installed with the flow scripts; `make kit`
trims it to M1 through M7 under build/. build/ may be a link to a folder
elsewhere.

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | testbench, reference model, L2 and macro models |
| model/ | Murphi models of the L2 messages and of the pipeline |
| constraints/ | constraints of the functional and shift modes |
| flow/ | technology set-up, layout stages and their make include |
| tools/ | everything that names the team's four tools |
| scripts/, tests/ | the project's own checks and their bad inputs |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review |
| runs/ | runs table and run records |
