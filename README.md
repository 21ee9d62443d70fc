# PAGOSA-L1D

PAGOSA-L1D is a 64 KB, four-way, write-back L1 data cache for one 64-bit
real-time core, with 64-byte lines, 256 sets and 40-bit physical addresses.
Two load/store pipes share one set a cycle. A flop-based halt-tag array, read
in the same cycle as the address add, decides which of the four tag macros
and sixteen data macros are enabled, so a way whose low tag bits differ from
the address is never read. The block is built flat on ASAP7 with its signals
on M2 to M7, for 1.05 GHz at SS (0.63 V, 100 C).

![Routed layout](doc/layout.png)

The picture shows the cell placement of the routed design of run final-1,
whose routed DEF run final-2 rebuilt byte for byte:
the request queue, address units and halt banks in the west strip, the four
quarter groups of data macros in the north and south rows with the tag
macros between them, the way select and store buffer in the middle band,
and the miss and L2 channel logic in the east strip. The supply straps of
the same GDS, M6 in blue and green and M7 in red and orange by rail, are in
doc/layout_straps.png (with a detail of the first macro channel in
doc/layout_straps_detail.png), and the static IR drop of both rails in
doc/ir_map.png.

## Targets and measured results

Every figure below comes from run final-2: `make signoff` on a clean
checkout of commit c995d94, which rebuilt the design from the RTL and ran
the whole sign-off (`signoff run signoff/pagosa_l1d.toml --record -j 6`),
the project's own checks and those of the hand-off views
(runs/signoff-pass.rst). Run final-1 (commit ac89c26) built the same layout
and gave the same figures. Figures on paths through the SRAMs are
estimates, because the macros have typical timing views only.

| target | specification | measured in run final-2 |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks passed, 7 not applicable (lock, frozen, antenna, rebuilt, levels, faults, record), pending list empty; lock was not applicable because the build's clone did not stand beside the locked copy, and run release-1 compared it (2 of 2 passed) |
| clock | 952 ps at SS with OCV and uncertainty | setup +26.8 ps (func) and +240.2 ps (shift) at SS; +154.1 and +207.6 ps at TT and FF (func) |
| hold | met at every corner | +13.1, +9.9 and +0.8 ps at SS, TT and FF, both modes |
| stage A in one cycle | add, halt read and compare end at the enable flops | within the setup slack above |
| accesses a cycle | at least 1.98 | 2.000 |
| load latency | at most 5 cycles | 5 |
| store stream | one new quarter a cycle | 1.001 |
| size | about 84,000 cells, HALT_BITS 2 to 8 | 82,268 standard cells synthesized at HALT_BITS 8 |
| SLVT share | at most 32% of instances | 9.5% synthesized, 14.2% placed |
| utilization | 66% at the start | 66.08% before repair, 68.05% placed, 71.0% routed |
| outline | 1.25 to 1, the frozen die | 276.075 x 220.860 um (60,974 um2) |
| scan | 8 chains within 10% | 8 chains of 2,517 to 2,518 flops, shifted through in simulation |
| SRAM clock lead | about 50 ps | 53.3 ps SS, 40.7 ps TT, 34.3 ps FF (the layout's timer) |
| strap share | at most 30% of M6 and M7 tracks | M6 29.7%, M7 29.3% |
| static IR drop | at most 3% a rail | VDD 2.63% (18.4 mV), VSS 2.61% (18.3 mV), at 92.9 mW |
| DRC | no class of error beyond a stock block's | 0 markers outside the stock rules, in the sample that the drc check judges (129 of 644 windows a draw; markers of the stock rules are not judged: 237,736 in this draw). A second draw (`--seed 2`, run drc-seed2) also gave 0, with 230,870 stock-rule markers |
| router violations | none | 0 |
| GDS | no M8, M9 or their vias | none |
| coverage | 90% of lines and branches | lines 99.66%, branches 99.13% |
| mutants | the locked bars | 93.3% and 85.0% caught |

## Status

The block is **signed off**: the whole sign-off of run final-2, a clean
checkout of commit c995d94 with an empty pending list, ends in SIGNOFF PASS
(runs/signoff-pass.rst, figures in runs/signoff.csv), and every own check
and view check of `make signoff` passed. The static drop, the M5.W.3
markers and hold at FF, which earlier runs missed, were fixed at their
causes (runs/signoff-closure.rst, runs/grid-ir.rst, runs/hold-eco.rst).

Closed: the specification and interface (doc/), the RTL at full size, the
testbench with its reference model (all twelve runs pass in the sign-off's
bench check, on the RTL and on the synthesized and routed netlists), the
two protocol models (`make model`), the constraints of both modes (their
exceptions counted in runs/constraints-exceptions.rst), synthesis, and the
flow through placement, clock trees, routing, the ECO stage on the routed
database, the GDS and the hand-off views. CI passes on a clean clone in
17 min 28 s (run ci7), 19 min 43 s (run ci8, of commit eb810e5) and, with
the ECO 1 steps, 16 min 17 s (run ci9, of commit 2d2777b) and 13 min 54 s
with the environment cleared to PATH and HOME (run ci10b, of commit
8c79ecc).

Weak points of run final-2: hold at FF is +0.8 ps in sign-off against
+5.0 ps in the layout's timer, on L2 refill data inputs whose port budget
reference the layout's timer picks for all corners at once (runs gap-1 and
eco-hold8 in runs/hold-eco.rst), and a session of the layout's timer at FF
alone reads one of them, `l2_rfl_data[15]`, 1.3 ps short of hold, where
sign-off reads it at +5.2 ps (not traced further); the IR margin on VDD is 2.6 mV with a known
weak spot at the row ends of the narrow macro channels; and every path
through a macro rests on the SRAMs' typical-only timing views. The worst
setup path at SS (`u_tag_lookup.w_address[46]` to `u_stage_w.ret_data[101]`,
+26.8 ps) carries three hold buffers (92 ps at SS) between its register and
an inverter with 19 loads, and `w_address[26]` to `ret_data[58]` (+41.6 ps)
carries five (123 ps) ahead of a similar fanout (read in sign-off's report
of run eco1-b). Hold repair buffered the shared trunk where only a short
branch, likely a macro pin, needed the delay. That is the first thing to try for a
faster grade, and ECO 1 does not change it.

**Release 1.0** is commit c995d94: signed off by run final-2 (`make
signoff` on its clean checkout) and released by run release-1 on the same
build (`signoff run signoff/pagosa_l1d.toml --release`, SIGNOFF PASS, 29
checks passed, lock and record compared, nothing open). Every figure in
the table above was compared with that run's report and with the output
of `make signoff`, and none differs (runs/signoff-pass.rst). The commits
after c995d94 add records, documents and a diagnosis target
(`make timing-gap`) that no build or sign-off step reads.

**Release 1.1** is commit 5033413, which carries ECO 1 (below). It was
signed off by run eco1-clean, `make signoff` on a clean checkout beside the
locked copy (122 min 25 s, `make signoff: every step passed`: SIGNOFF PASS
for both configurations, with lock compared, and every own check of both
layouts), and released by run release-1.1 on the same build (`signoff run
signoff/pagosa_l1d_eco1.toml --release`, SIGNOFF PASS, 30 checks passed,
lock and record compared, nothing open, 53 min 17 s). Its routed DEFs
equal those of runs eco1-final and slack10 byte for byte, and every figure
of the release report equals run eco1-final's but the simulator's run time
(runs/eco1.rst, section Release 1.1). Since 1.0 it changes the error log's
rule and raises hold at FF from +0.8 to +4.7 ps, with 253 cells added, 81
removed and none moved; its abstract keeps 1.0's footprint and pins, and
its timing models differ on the APB ports and the L2 refill inputs. Release
1.0's row above stands. The commits after 5033413 add bench cases for the
survivors of a second mutant draw (runs eco1-seed2b and eco1-bench-s2,
and on the ECO netlist eco1-gatesim-s2, 24 of 24 passed), a default for
FLOW_HOME, and records; they change no RTL, constraint or flow script, and
release 1.1's layout and views stay as built.

## ECO 1

ECO 1 is the block's first change after release 1.0. A logged uncorrectable
error event now stays in ERR_LOG until software clears it or resets `pclk`,
and every event delivered meanwhile is counted in ERR_MISSED (PAGOSA-L1D
interface, section Error log); in 1.0 a later correctable event erased it.
The same ECO raises hold at FF, which was +0.8 ps in 1.0. It is made as an
ECO on the routed, hold-repaired database of release 1.0: rtl/ (now locked),
constraints/ and the 1.0 flow are untouched, and make still rebuilds 1.0.

- The RTL and bench changes are the patches in eco/, which `make eco1-src`
  applies to copies under build/eco1/src.
- `make eco1` synthesizes the patched RTL, copies the cones of the 31
  changed registers into the routed 1.0 database (84 cells added, 81
  removed, no cell moved), repairs slews at SS alone and hold at FF alone
  against sign-off's port references, and routes each change incrementally.
- `make eco1-backend` writes its GDS and views into build/eco1, and `make
  eco1-checks` runs the project's own checks on them, with the comparison of
  its abstract and timing models against 1.0's.
- signoff/pagosa_l1d_eco1.toml is its sign-off configuration, with a frozen
  table that starts from the 1.0 database and the ECO's own goals.

| figure | release 1.0 (run final-2) | ECO 1 (run eco1-final) |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed (lock 2 of 2 included), 5 not applicable (antenna, rebuilt, levels, faults, record, whose figures the run wrote), pending list empty |
| setup at SS, TT, FF (func) | +26.8, +154.1, +207.6 ps | +26.8, +160.6, +207.5 ps |
| hold at SS, TT, FF (both modes) | +13.1, +9.9, +0.8 ps | +13.1, +12.4, +4.7 ps |
| cells added, removed, moved | | 253, 81, 0 (goals: at most 400, 100, 0) |
| nets rerouted | | 783 (goal: at most 1,200) |
| abstract | 814 signal pins | footprint and pins equal 1.0's |
| coverage | lines 99.66%, branches 99.13% | lines 99.66%, branches 99.35% |
| mutants | 93.3% and 85.0% | 93.3% and 85.0% |
| static IR drop | VDD 2.63%, VSS 2.61% | VDD 2.63%, VSS 2.61%, at 92.9 mW |
| DRC, router violations | 0, 0 | 0 (237,740 stock-rule markers in the same 129 windows), 0 |

Run eco1-final is `signoff run signoff/pagosa_l1d_eco1.toml --record -j 6`
on the build of this checkout's ECO (commit 2d2777b's flow and patches),
beside the locked copy, after `make eco1-backend`; `make eco1-checks` passed
on the same layout (run eco1-b, whose routed DEF is byte-identical). The
record is runs/eco1.rst, with the bench's part in runs/eco1-bench.rst.
Release 1.1 (above) repeats these figures from a clean checkout. Weak
points of ECO 1: at release 1.1 a second draw of mutants (`--seed 2`, run
eco1-seed2) failed both bars (83.3% and 65%); the later bench cases of
runs eco1-seed2b and eco1-bench-s2 catch four of its survivors and bring it
to 90.0% and 75.0%, and eight survivors rest on written reasons that are
readings of the RTL, not proofs; the port
references of the hold repair are sign-off's picks on the 1.0 layout, and
sign-off picked other registers on the ECO layout (within 0.1 ps of the same
arrival); the count that `clk` keeps while it holds an event is never driven
to its own saturation, and no run requires that a reset of `clk` alone drop
the event found just before it (runs/eco1-bench.rst, Not checked). A reading
of the interface, not checked by a run, found that its throughput paragraph
does not set aside the first store to a clean line, whose dirty-bit write
takes a cycle from the pipes.

## RTL freeze

The RTL is frozen at commit ed12c23 (HALT_BITS 8). The frozen netlist
gives a die of 276.075 by 220.860 um (1.25 to 1) at 66.08% utilization
before timing repair, as the floorplan and scan check (`make layout-check`)
measured it in run hb8-final. After freeze an RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Hand-off

`make views` builds every hand-off file into build/views from the routed
design, and `make handoff` adds their checks. Nothing of it is committed.
doc/integration.rst is the integrator's guide to them, and
doc/technology.rst describes the trimmed technology that the flow writes.

| file | content | target |
|---|---|---|
| pagosa_l1d.gds | routed layout on M1 to M7, the SRAMs as the kit's abstracts | views-gds |
| pagosa_l1d.lef | abstract: 814 pins on the interface's edges (west and east on M4, south on M5), clk and pclk as clock pins, VDD and VSS on the M7 straps, obstructions over the block on M1 to M7 | views-lef |
| pagosa_l1d_ss.lib, _tt.lib, _ff.lib | timing models of the functional mode, one corner a session | views-liberty |
| pagosa_l1d_ss_clocks.txt, _tt_, _ff_ | early and late arrival of the register that the port budgets count from | views-liberty |
| pagosa_l1d.v, pagosa_l1d_physical.v | routed netlist as signed off, without and with the decap, filler and tap cells | views-netlist |
| pagosa_l1d.spef | extracted parasitics | views-netlist |
| pagosa_l1d_func.sdc, pagosa_l1d_shift.sdc | constraints of each mode, self-contained, with the block-only lines marked | views-sdc |
| pagosa_l1d.sdc | functional constraints as the layout tool writes them from the routed block | views-sdc |
| pagosa_l1d_scan.txt | the eight scan chains in shift order, the lockup latch, the polarity of every stage, and the shift and capture settings | views-scan |
| technology set-up | M1 to M7 technology LEF, tracks, RC set-up, GDS layer map and KLayout technology (flow/tech_setup.py) | kit |

The read-back of the LEF and Liberty abstracts in a wrapper top and the
load of the scan description in the simulator are recorded in
runs/views-lef.rst, runs/views-liberty.rst and runs/views-scan.rst (run
views-1, on the layout of run hb8-final2). The checks of the views (pin
sides and layers, arcs and checks at every used port, the scan load), each
with its bad input, passed on the views of run final-2 within `make
signoff`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. Its steps are the sign-off command's lock, design
and bench checks on the 1.0 configuration, and its lock, design, bench,
mutant and coverage checks on the ECO 1 configuration (mutants and coverage
run on the ECO's RTL and bench only, because rtl/ and tb/ stand as released
in 1.0, whose runs passed them); the layout flow through detailed routing
and the ECO stage; the early sign-off of the placed design; the floorplan
and scan check; the equivalence of the routed netlist with the RTL; the
routed slack and the router's violations against signoff/pending; the
project's own checks of the routed design (scan shift through every chain,
four-state reset, GDS layers, strap share), each with the bad input that it
must reject; and ECO 1 on the routed database, with the equivalence of its
netlist with the patched RTL and its slack and router violations against
signoff/pending.
The steps run side by side as soon as their inputs are built, each with its
log in build/ci/, and a step whose inputs failed is skipped. The logs of the
failed steps are printed, and the run ends with a line `N passed, N failed`.

`make signoff` rebuilds release 1.0 and ECO 1 from a clean checkout to GDS
and the hand-off views, and runs the whole sign-off of both configurations
one after the other (`signoff run signoff/pagosa_l1d.toml --record -j 6`,
then `signoff/pagosa_l1d_eco1.toml`), with every own check and the checks of
the views on both layouts. Run eco1-clean, on a clean checkout of release
1.1, took 122 min 25 s: 49 min for the 1.0 sign-off, 56 min for the ECO's,
and the rest for the builds and own checks, with 18 GB left in the build
folder. Both configurations' sign-offs therefore stay in this one target.
It runs outside CI. `make model` runs the two Murphi models (about 3 minutes) and
also stays outside CI.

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
| eco/ | the patches of ECO 1 to the RTL and the testbench |
| model/ | Murphi models of the L2 messages and of the pipeline |
| constraints/ | constraints of the functional and shift modes |
| flow/ | technology set-up, layout stages and their make include |
| tools/ | everything that names the team's four tools |
| scripts/, tests/ | the project's own checks and their bad inputs |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, technology set-up, integration notes |
| runs/ | runs table and run records |
