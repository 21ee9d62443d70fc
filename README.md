# PAGOSA-L1D

PAGOSA-L1D is a 64 KB, four-way, write-back L1 data cache for one 64-bit
real-time core, with 64-byte lines, 256 sets and 40-bit physical addresses.
Two load/store pipes share one set a cycle. A flop-based halt-tag array, read
in the same cycle as the address add, decides which of the four tag macros
and sixteen data macros are enabled, so a way whose low tag bits differ from
the address is never read. The block is built flat on ASAP7 with its signals
on M2 to M7, for 1.05 GHz at SS (0.63 V, 100 C).

![Routed layout](doc/layout.png)

Cell placement of the routed design of run final-1 (release 1.0, whose
routed DEF run final-2 rebuilt byte for byte): request queue, address units
and halt banks in the west strip, data macros in the north and south rows
with the tag macros between them, way select and store buffer in the middle
band, miss and L2 channel logic in the east strip. The supply straps of the
same GDS are in doc/layout_straps.png, M6 in blue and green and M7 in red
and orange by rail, with a detail of the first macro channel in
doc/layout_straps_detail.png. The static IR drop of both rails is in
doc/ir_map.png.

## Targets and measured results

The release 1.1 column gives run eco1-final, the whole sign-off of the ECO
configuration, whose figures the release run release-1.1 repeated on a clean
checkout. Cells marked (1.0) give run final-2 of release 1.0, on the layout
that ECO 1 patched, where no 1.1 run records the figure. Figures on paths
through the SRAMs are estimates, because the macros have typical timing
views only.

| target | specification | release 1.1 (run eco1-final) | 1150 MHz grade, release 1.2 (runs grade-a7, grade-so3) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, lock and record compared, pending list empty (run release-1.1) | SIGNOFF PASS, 29 checks passed, pending list empty (run grade-so3, repeated by run grade-clean); release run SIGNOFF PASS, 30 checks passed, lock and record compared (run release-1.2) |
| clock | 952 ps (1.1), 869 ps (grade), at SS with OCV and uncertainty | setup +26.8 ps at SS, +160.6 and +207.5 ps at TT and FF (func); +240.2 ps at SS (shift, 1.0) | setup +19.3 ps at SS, +111.8 and +145.8 ps at TT and FF (func); +100.5 ps at SS (shift) |
| hold | met at every corner | +13.1, +12.4 and +4.7 ps at SS, TT and FF, both modes | +18.2, +10.3 and +2.2 ps at SS, TT and FF, both modes |
| stage A in one cycle | add, halt read and compare end at the enable flops | within the setup slack above | met, stage A's worst end +19.3 ps |
| accesses a cycle | at least 1.98 | 2.000 | 2.000 (bench at 869 ps) |
| load latency | at most 5 cycles | 5 | 5 |
| store stream | one new quarter a cycle | 1.001 | 1.001 |
| size | about 84,000 cells, HALT_BITS 2 to 8 | 82,268 cells synthesized at HALT_BITS 8 (1.0), 82,274 from the patched RTL | 80,851 standard cells synthesized at 869 ps (run grade-a0), against 82,274 from the same RTL at 952 ps |
| SLVT share | at most 32% of instances | 9.5% synthesized, 14.2% placed (1.0) | 18.2% placed, 23.6% of the routed netlist |
| utilization | 66% at the start | 66.08% before repair, 68.05% placed, 71.0% routed (1.0) | 65.84% before repair, 67.77% placed, 71.1% routed |
| outline | 1.25 to 1, the frozen die, kept by the grade | 276.075 x 220.860 um | 276.075 x 220.860 um, frozen check passed |
| die area | grade: at most 60,974 um2 | 60,974 um2 | 60,974 um2 |
| pins | core west, L2 east, APB and test south; grade: 1.1's pins | 814 signal pins (1.0), footprint and pins equal 1.0's | ports, pins and pin order frozen against 1.1's DEF (4 of 4); abstract footprint and 816 pins equal 1.1's |
| scan | 8 chains within 10% | 8 chains of 2,517 to 2,518 flops (1.0), shifted through (run eco1-clean) | 8 chains of 2,517 to 2,518 flops, shifted through |
| SRAM clock lead | about 50 ps | 53.3, 40.7 and 34.3 ps at SS, TT and FF (1.0, the layout's timer) | 46.5, 35.3 and 29.7 ps at SS, TT and FF (the layout's timer) |
| strap share | at most 30% of M6 and M7 tracks | M6 29.7%, M7 29.3% (1.0) | M6 29.7%, M7 29.3% (release 1.1's grid, with M3 ties and stacks at 21 far row ends) |
| static IR drop | at most 3% a rail | VDD 2.63% (18.4 mV), VSS 2.61%, at 92.9 mW | VDD 2.95% (20.6 mV), VSS 2.66%, at 103.7 mW |
| DRC | no class of error beyond a stock block's | 0 markers outside the stock rules in 129 of 644 windows (237,740 stock-rule markers, not judged) | 0 markers outside the stock rules in 129 of 644 windows (232,086 stock-rule markers, not judged) |
| router violations | none | 0 | 0 |
| GDS | no M8, M9 or their vias | none (run eco1-clean) | none |
| coverage | 90% of lines and branches | lines 99.66%, branches 99.35% | lines 99.66%, branches 99.35% |
| mutants | the locked bars | 93.3% and 85.0% caught | 93.3% and 85.0% caught |

## Status

Release 1.2 (commit 7e8de83) adds the 1150 MHz grade and is **signed
off**: `make signoff` on its clean checkout (run grade-clean) gave SIGNOFF
PASS for releases 1.0 and 1.1 and for the grade with every own check
passed, rebuilt the routed DEFs of 1.0 and 1.1 byte for byte, and run
release-1.2 released the same build (SIGNOFF PASS, 30 checks passed, lock
and record compared). The grade is release 1.1's RTL built again from
synthesis with `clk` at 869 ps on release 1.1's die, pins and grid; its
figures in the table are those of run grade-so3. Release 1.1 (commit
5033413, release 1.0 with ECO 1; runs eco1-clean and release-1.1) and
release 1.0 (commit c995d94, runs final-2 and release-1) stay buildable and
signed off.

Tests at the ports found three faults that releases 1.0 to 1.2 share: a
way-enable change cut by `presetn` is lost, first stores to clean lines in
every cycle cost more than one cycle each, and stores that keep one quarter
number drain at half rate (doc/releases.rst, section Faults of releases 1.0
to 1.2). ECO 2 repairs them, and its store buffer drains into any data
macro that neither pipe reads and no slot uses, from an entry's first cycle
in the buffer, so drains keep pace where halt bits match in several ways or
the pipes read the macros of recent stores. Its RTL and testbench changes are patches in eco/, its tests at the
ports fail on the RTL before each repair and pass on ECO 2 (at HALT_BITS 8,
and at 2 through `make eco2-workload-halt2`), and `make eco2-TARGET` and
`make eco2-grade-TARGET` lay it out again from synthesis for the block and
the grade (flow/eco2.mk, run record ECO 2). ECO 2 is **signed off** in both:
`make signoff` on a clone of commit 36d677b gave SIGNOFF PASS for the block
and the grade (runs eco2-clean3, eco2-so6 and eco2-so7), with the workload
at HALT_BITS 2 and every own check and view check of both passed (`make
signoff: every step passed`, 149 min 21 s). CI builds both. It is not yet released. Its figures are below,
and pictures of its routed placement are in doc/layout_eco2.png (block) and
doc/layout_eco2_1150.png (grade).

| target | specification | ECO 2 block, 952 ps (run eco2-so6) | ECO 2 grade, 869 ps (run eco2-so7) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, pending list empty | SIGNOFF PASS, 29 checks passed, pending list empty |
| clock | at SS with OCV and uncertainty | setup +21.7, +148.9 and +206.7 ps at SS, TT and FF (func); +209.1 ps at SS (shift) | setup +11.3, +110.6 and +154.4 ps at SS, TT and FF (func); +202.6 ps at SS (shift) |
| hold | met at every corner | +16.3, +10.7 and +3.2 ps at SS, TT and FF | +16.9, +11.7 and +3.3 ps at SS, TT and FF |
| accesses a cycle | at least 1.98 | 2.000, and 2.000 in the four-macro, three-phase (all 24 choices) and shared-halt-bit cases | 2.000, and 2.000 in the three cases |
| load latency | at most 5 cycles | 5 | 5 |
| store stream | one new quarter a cycle | 1.001, and 1.000 cycles a store with shared halt bits | 1.001, and 1.000 |
| first stores to clean lines | at most one lost cycle each | 256 pairs in 431 cycles (bound 512) | 256 pairs in 431 cycles |
| size | about 84,000 cells | 82,791 cells synthesized | 84,024 cells synthesized |
| SLVT share | at most 32% of instances | 17.2% of the routed netlist | 21.6% of the routed netlist |
| static IR drop | at most 3% a rail | VDD 2.41% (16.8 mV), VSS 2.55% (17.8 mV), at 96.8 mW | VDD 2.71% (19.0 mV), VSS 2.66% (18.6 mV), at 106.8 mW |
| DRC | no class of error beyond a stock block's | 0 markers outside the stock rules | 0 markers outside the stock rules |
| router violations | none | 0 | 0 |
| outline and pins | the released die, pins and order | frozen check 4 of 4 | frozen check 4 of 4 |
| coverage | 90% of lines and branches | lines 99.51%, branches 98.93% | the same |
| mutants | the locked bars | 93.3% and 75.0% caught (bars 85% and 70%) | the same |

The release history, with 1.0's figures and the RTL freeze, is in
doc/releases.rst, ECO 1 in runs/eco1.rst, the grade in runs/grade-1150.rst
with the picture of its routed placement in doc/layout_1150.png, the weak
points in doc/weak-points.rst, and the hand-off views in
doc/integration.rst.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It builds ECO 2, the
current RTL, in the 1.05 GHz block and in the 1150 MHz grade, and its steps
run side by side as soon as their inputs are built:

- the sign-off command's lock, design, bench, mutant and coverage checks on
  the block's configuration, and its lock and design checks on the grade's
  (the grade has the same RTL and bench)
- the bench's workload run on a copy of the patched RTL with two halt bits
  (`make eco2-workload-halt2`), since the bench uses the default of eight
- for each of the two, the layout flow through detailed routing, the early
  sign-off of the placed design, the floorplan and scan check, the
  equivalence of the routed netlist with the patched RTL, and the routed
  slack, router violations and reset bound at the ready and valid gates
  against signoff/pending
- the project's own checks of the block's routed design (scan shift through
  every chain, four-state reset, GDS layers, strap share), each with the bad
  input that it must reject

Each step logs to build/ci/, and a step whose inputs failed is skipped. The
logs of failed steps are printed, and the run ends with `N passed, N
failed`. A clean clone passed all fourteen steps in 17 min 57 s with the
environment cleared to PATH and HOME (run ci19, run record CI steps side by
side).

`make signoff` rebuilds both configurations of ECO 2 from a clean checkout to
GDS and the hand-off views, and runs the whole sign-off of each in turn
(`signoff run signoff/pagosa_l1d_eco2.toml --record -j 6`, then
signoff/pagosa_l1d_1150_eco2.toml), with the workload at HALT_BITS 2 and
every own check and view check on both layouts (`make eco2-checks`, `make
eco2-grade-checks`). `make
eco2-TARGET` and `make eco2-grade-TARGET` make TARGET of either under
build/eco2 (flow/eco2.mk). `make model` runs the two Murphi models in about
3 minutes. Both targets run outside CI. `make eco2-views` writes the
block's hand-off views into build/eco2/block/views, and `make eco2-handoff`
adds their checks.

Releases 1.0 to 1.2 are built and signed off by `make signoff` at release
1.2's commit 7e8de83, where `make ci` also builds them. Their scripts stay
in the tree (flow/eco1.mk with the ECO 1 stages, flow/grade.mk, the released
floorplan stage that both ECO 2 layouts start from), and the current make
files no longer include the first two.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools listed
in tools/README.rst with their versions and the step each runs. It also
needs OpenROAD, KLayout with its Python module, Verilator, Python 3 and GNU
make. `make model` needs Debian's rumur package, which it installs when
missing. The kit is ASAP7 as installed with the flow scripts, and `make
kit` trims it to M1 through M7 under build/, which may be a link to a
folder elsewhere.

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | testbench, reference model, L2 and macro models |
| eco/ | the patches of ECO 1 and ECO 2 to the RTL and the testbench |
| model/ | Murphi models of the L2 messages and of the pipeline |
| constraints/ | constraints of the functional and shift modes; constraints/1150/ those of the grade |
| flow/ | technology set-up, layout stages and their make include |
| tools/ | everything that names the team's four tools |
| scripts/, tests/ | the project's own checks and their bad inputs |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, technology set-up, integration notes, releases, weak points |
| runs/ | runs table and run records |
