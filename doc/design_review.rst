=========================
PAGOSA-L1D design review
=========================

The first plan was reviewed against the requirements alone, by reading and
arithmetic, three times: for ordinary traffic, for limits, errors and mode
changes, and for the budgets. Every finding below came with a failing case,
and the plan was changed as the fix column says. A later reading of the
corrected plan found six more cases (DR-15 to DR-20), and writing the
interface specification found one more (DR-21). The protocol models found
that the L2 partner must meet a progress rule (DR-22). All of them held for
the plan and are fixed in the specification. Placement, timing, the
project's own checks and the first routing found four more (DR-23 to
DR-26), and the fix of DR-23 changed the halt array's structure. Sign-off's
checks of the routed design found four faults of the scan stitch, the shift
mode's timing and the enable tree (DR-27 to DR-30). Reading the dirty-bit
queue while strengthening the testbench against surviving mutants found
DR-31. Reading release 1.0 found the error-log fault DR-32, which ECO 1
fixes, and the plan of ECO 1 was reviewed the same way against the
requirements, the released design and the sign-off command's documentation
(ECO-01 to ECO-05), as was the plan of the 1150 MHz grade (GR-01 to
GR-05). Tests at the ports of release 1.1's RTL found three faults, a
reading of the constraints found a bound that no layout timed, and laying
the repaired RTL out found four more (E2-01 to E2-08). Two more cases at the
ports found drain cycles that ECO 2's two offers still lost (E2-09), and
laying out its repair found a placement region that no longer fitted the
design (E2-10). A third case found the cycle that a new entry still lost
(E2-11).

The last column names the testbench runs, model runs and flow runs that
cover each finding. All twelve testbench runs (``workload``, ``random``
with seeds 1 to 3, ``evict``, ``order``, ``full``, ``tagerr``, ``mask``,
``reset``, ``preset`` and ``apb``) pass in the simulator on commit 5b66ddd
(``HALT_BITS`` 8), and on that commit sign-off's bench check passes all 16
of its runs and its mutant check passes its bars. A model entry
names the constant that switches the rule off (Protocol models, section
Rule switches). With every rule in place the models pass, and with the
named constant set the other way the model ends on the counterexample of
the finding (Protocol models, section Results). Flow runs are those of the
runs table, except the synthesis of a named commit, which is not in it. A check marked planned has not been run yet.
The rows of ECO 1 name runs of the ECO 1 testbench record, made with the
testbench and RTL patches of ECO 1 applied.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 31 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - A victim stayed valid until its refill. A store that hit it after it was read for write-back drained into the way and was then overwritten by the refill, so the store was lost.
     - The victim is invalidated when chosen, read only after every older access has left W and its stores have drained, and its dirty state is taken after that drain.
     - testbench ``evict``; pipeline model, ``FIX_VICTIM_INVALIDATE``
   * - DR-02
     - high
     - Matches in M missed entries allocated in W one or two cycles before. Three loads of one absent line took three miss entries, and two stores to one quarter opened two entries whose drains overwrote each other.
     - The final match is made in W against the tables as they stand and against the other pipe's W request, and a merged quarter takes the bytes of older stores still in T and W.
     - testbench ``order``; pipeline model, ``FIX_FINAL_MATCH_IN_W``
   * - DR-03
     - high
     - Forwarding ignored age. A load that missed, replayed after the refill and took the value of a younger store to its address.
     - One in-order request queue that nothing younger passes, later requests to a missing line join its miss entry in order, and forwarding comes only from older stores.
     - testbench ``order``; pipeline model, ``ISSUE_CHOICES``
   * - DR-04
     - high
     - Two new-quarter stores per cycle filled the store buffer in 16 cycles against a drain of one per cycle, and stores already accepted found it full in W and were lost.
     - A store-buffer entry is reserved when the store enters A. Two accesses per cycle are sustained by loads, merging stores and mixes that open at most one entry per cycle, and a new-quarter store stream runs at one per cycle.
     - testbench ``workload`` (``ops_per_cycle`` 2.000, ``store_stream_per_cycle`` 1.001) and ``full``
   * - DR-05
     - high
     - A hot way kept its tag macro busy in every cycle, so the dirty-bit write of a store never issued. Stores replayed without end, or a line was evicted as clean and its stores lost.
     - A dirty-bit write waits at most 8 cycles and then takes one issue cycle, and a line with one queued is never a victim.
     - testbench ``evict``
   * - DR-06
     - high
     - With the store buffer full and stores on both pipes, the stores accepted in the cycles before ready fell reached W with nowhere to go.
     - Every accepted request stays in the in-order queue until it leaves W, a blocked request is replayed with every younger one, and ready follows the queue's free count.
     - testbench ``full``
   * - DR-07
     - high
     - When a way was turned off, misses behind the sweep were still allocated in it. The new mask then hid their only copy, and turning the way on again gave two copies.
     - Allocation uses the new mask when the sweep starts, the sweep waits for the way's misses and drains its stores, and lookups switch when the sweep ends.
     - testbench ``mask``
   * - DR-08
     - high
     - A reset of ``clk`` alone left ready high until the edge that reset the logic, so a transfer was accepted and lost, and the L2 still owed beats for forgotten transactions.
     - Each ready and valid output is gated by the synchronized reset under a written timing exception, and the core's request side and the L2 channel state are reset with ``rst_n``.
     - testbench ``reset``
   * - DR-09
     - medium
     - The error toggle lost two events found in one cycle, cancelled events a few cycles apart, and logged an old event again after ``presetn``.
     - Each event is held until acknowledged from ``pclk``, later events are counted, and the edge detectors restart from the synchronized level.
     - testbench ``tagerr`` and ``preset``
   * - DR-10
     - high
     - The cut at HALT_BITS 2 is about 14%, not a third, and the halt array had no valid bits.
     - The array holds a reset valid bit per entry, the cell budget is taken from structure, HALT_BITS is set from synthesis nearest 84,000 cells without padding, and the planned size is corrected to the count.
     - runs synth-hb2 to synth-hb8, single array: 72,542 to 100,099 cells, cut of 27% from 8 to 2 bits; runs synth-banked-hb2 to synth-banked-hb8: 69,082 to 81,044 cells, cut of 14.8% from 8 to 2 bits, HALT_BITS 8 at 3.5% under 84,000, planned size corrected to about 81,000
   * - DR-11
     - medium
     - Static IR met 3% only with the straps near their allowed share, and the feed points were not placed.
     - Straps take 15% of tracks a rail on M6 and M7, and M7 feed points lie 50 um apart from the die edges.
     - strap-share check on the grid of run real3: M6 29.7%, M7 29.2% (DR-25); sign-off IR check of run hb8-final: 15.4% on VDD and 21.8% on VSS, over the 3% limit; with the M6 mesh joined over the macro rows and the macros at the specification's power, whole sign-off of run final-1: 2.63% and 2.61%
   * - DR-12
     - medium
     - The stage A budget held about 60 ps of margin in LVT, not 272 ps.
     - The budget uses SS Liberty figures, and the decode, read trees and compare are SLVT.
     - run synth-hb6, SS, ideal clocks: stage A +151 ps; run real3, placed: stage A +45.0 ps; run hb8-final2, routed: setup met at every corner in sign-off
   * - DR-13
     - medium
     - Stage T closed only with the 50 ps early macro clock.
     - The compare and hit broadcast are SLVT, and the macro clock pins get their own subtree whose offset is checked at every corner.
     - run synth-hb6, SS, ideal clocks: stage T +194 ps; run B2, placement parasitics: macro clock lead 59.2, 43.6 and 35.0 ps at SS, TT and FF; run hb8-final, extracted routing: lead 52.3, 39.5 and 33.0 ps, and sign-off's slack check passes setup at every corner
   * - DR-14
     - low
     - The macro rows filled the core height, leaving no room for the APB and scan logic, and the width left out the tag channel and halos.
     - APB, synchronizer and scan logic sit at the south ends of the strips, and the row width includes the tag channel and halos.
     - floorplan and scan check, passed in runs real2 and real3
   * - DR-15
     - high
     - A load to line X entered A just after X was chosen as victim, missed, and sent its read before X's write command. The L2 returned the old X, and the core read stale data.
     - The victim's tag is read before invalidation. A new miss that matches any entry's victim holds its read until the victim's write command has been sent or the victim is found to hold no store.
     - testbench ``evict``; message model, ``FIX_VICTIM_READ_HOLD``
   * - DR-16
     - high
     - A store-buffer entry drained between a load's macro read in M and its match in W. The load found no entry and returned old data, and a store in its place merged into the old quarter and erased the earlier store.
     - A drained entry stays matchable until every access that entered A up to its drain cycle has left W, and a store merging into it meanwhile makes it drain again.
     - testbench ``order``; pipeline model, ``FIX_DRAIN_HOLD``
   * - DR-17
     - high
     - A clean line was chosen as victim while a store in T was about to hit it. The store's dirty-bit write was still queued when the victim's dirty state was taken, so the line was dropped without a write-back.
     - Once earlier lookups have left W, a queued dirty-bit write for the victim is folded into its dirty state and cancelled before the write-back decision.
     - testbench ``evict``; pipeline model, ``FIX_DIRTY_FOLD``
   * - DR-18
     - high
     - Tag dirty bits survive ``rst_n`` because the macros have no reset. The first miss after the reset wrote an old or random line back to the L2.
     - A victim or swept line counts as dirty only if its halt valid bit was set when it was invalidated.
     - testbench ``reset``; message and pipeline models, ``FIX_VICTIM_HALT_VALID``
   * - DR-19
     - high
     - A store hit a way being turned off after the sweep had drained that line's stores. The sweep wrote back the line without it, and the store drained into an invalid line and was lost.
     - The sweep takes each line through the victim sequence: invalidate, wait for earlier lookups to leave W, drain its stores, resolve its dirty state, write back.
     - testbench ``mask``; pipeline model, ``FIX_SWEEP_SEQUENCE``
   * - DR-20
     - high
     - A reset of one domain while a crossing was in flight left the other side waiting for an edge that never came. The error log stopped, or mask changes never crossed again.
     - When either reset ends, both sides of each handshake return to idle, the ``clk`` side resends a held event and the ``pclk`` side resends its current mask.
     - testbench ``reset`` and ``preset``
   * - DR-21
     - high
     - A single write that turned way 2 on and way 0 off (0011 to 0110) allocated a miss in way 2 while lookups still used the old mask. The refilled line was never found, and the access missed again without end.
     - Ways that a new mask turns on join lookup and allocation at once. Only the turned-off ways wait for the sweep before leaving lookup.
     - testbench ``mask``, mask 0011 then 0110
   * - DR-22
     - high
     - Two misses evicted two dirty lines with one write-back line free. The L2 held reads ahead of the write command and took write data only for the command at its head, while the line buffer held a refill whose victim waited for the write-back line. Nothing could move.
     - The interface requires the L2 to take the write data of every accepted write command while earlier reads wait for their refill beats, and the cache to send write data without waiting for refills.
     - message model, ``FIX_EARLY_WRITE_DATA``; the testbench's L2 model takes write data early
   * - DR-23
     - high
     - With a single 256-set halt array a trial global route of the placed design (run real2, HALT_BITS 5) overflowed by 553k, at 72% to 76% average use of M2, M4 and M6. Of the 7,350 nets that crossed x = 40 um between y = 80 and 140 um, 6,100 belonged to the array, because each 256-to-1 read paired arbitrary sets. Flops placed in tiles by set and bit made it worse.
     - The array is eight banks of 32 sets, each with its own row decode, 32-to-1 reads, compares, fill and invalidate decode and one clock gate per entry, kept as a hierarchy in synthesis, and an 8-to-1 select for each pipe by set bits [7:5].
     - run real3: overflow 6,905, average use 37%, 50% and 47%; run B2: 1.1% of the die over capacity after global routing, signal nets clean after detailed routing except two M4 markers at tag macro pins
   * - DR-24
     - medium
     - Bounded at the port, the assertion of ``presetn`` had 952 ps less the 5 ns output delay of ``apb_pready`` and missed by 4,171 ps in run synth-hb6, which no layout could meet. The synthesized scan_mode bypass of the reset synchronizer took a consensus term, so holding scan_mode at 0 left the raw reset live in timing.
     - The reset gates are kit AND2 cells in ``reset_gate`` and the bypass is built from kit cells. Each assertion is bounded to one ``clk`` period at its gate's output pin, and the clocked paths through the gate keep the port's budget.
     - synthesis of commit d6b26f0: assertion at the gate outputs +695 ps (core), +723 ps (L2), +727 ps (``apb_pready``); sign-off's early run on the placed designs of runs real2 and real3: exceptions, constrained and sdc pass; testbench ``reset`` and ``preset``
   * - DR-25
     - low
     - The strap-share check read 30.2% to 30.3% of the M6 tracks at the most crowded position, over the 30% limit. A track at exactly the spacing from a strap, which is legal, was counted as taken through a rounding error.
     - The check rounds distances to 1 nm, and the grid is unchanged. Because 2.16 um is not a whole number of tracks, the VDD straps take slightly more than the planned 15% a rail.
     - strap-share check on the grid of run real3: M6 29.7% (VDD 15.2%, VSS 14.5%), M7 29.2%
   * - DR-26
     - medium
     - After detailed routing in run B2 the router reported 41,040 V6 cut spacing markers on VDD and VSS, 237 M6 markers of the rectangle-only rule on VSS and 2 M4 spacing markers at tag macro supply pins. The rail stacks from M2 to M7 and the M6 to M7 via arrays both cut V6 at each strap crossing over a rail, 8 nm apart. Stack pads stuck out past the ends of M6 straps, and the two tag macros of a pair abutted with pins of the two nets at the shared edge.
     - The stacks use a 78 nm cut pitch, a strap via is left out where a rail stack already cuts, strap ends are stretched over the stack pads, and the inner tag macro of each pair stands 2 um off the outer one.
     - router's checker on the grid alone and after detailed routing in runs hb8-route to hb8-route4: no marker
   * - DR-27
     - medium
     - The scan stitch moved each ``scan_out`` port to the last flop of its chain but left the buffer that drove it from the low tie, on a dangling net with the port's name. The routed netlist had two drivers on every scan output, and sign-off's structure check failed on them.
     - The stitch removes the tie buffers with their nets.
     - sign-off structure check on run hb8-route (fail, 8 nets) and on the whole sign-off of run hb8-route4 (pass)
   * - DR-28
     - medium
     - The pclk flops at the head of scan chain 0 ended on the first stage of the link reset's synchronizer, whose output then also fed the lockup latch. Sign-off's crossing check failed on it. The stitch's search for first stages looked three gates back and missed both link synchronizers.
     - The stitch keeps first stages off the end of each chain and off the end of the pclk head, and looks five gates back.
     - sign-off crossing check on run hb8-route (fail) and on the whole sign-off of run hb8-route4 (pass)
   * - DR-29
     - medium
     - In shift mode the D pins of the scan flops are checked, because the kit's checks carry no condition on SE. On the first route the crossing flops missed hold by 127 ps there and a reset path missed its 952 ps bound by 35 ps, because the layout's repair did not yet time the shift mode. Cutting the checks at those pins was tried and rejected by the early sign-off: a full cut left the crossings without a bound, and a hold cut left 409 ports without a hold check, as did a 10 ns reset bound over the 952 ps limit on every bound.
     - The constraints keep every D-pin check and the 952 ps reset bound in shift mode, and the layout's repair at global route and in the ECO stage times the shift mode with scan_en free, so that these paths are repaired there.
     - sign-off slack check on run hb8-route (fail); early sign-off of the clean-clone CI runs with the cut constraints (fail, constrained and sdc); the route of run hb8-final2 (shift setup met in sign-off, hold -3.8 ps at FF on scan hops) and its early sign-off in CI (pass); whole sign-off of run final-1 (slack 42 of 42, hold +0.8 ps at FF, constrained, sdc and exceptions pass)
   * - DR-30
     - medium
     - Both modes hold ``scan_en`` by case analysis, and the layout's timer gives such a net no slew, so repair never built its tree. Sign-off found 153 SE pins over the 320 ps slew limit (worst 369 ps).
     - Repair at global route also runs in shift mode with ``scan_en`` left free and keeps 30% of the slew and load limits in hand.
     - sign-off electrical check on run hb8-route (fail) and on the whole sign-off of run hb8-route4
   * - DR-31
     - high
     - Single-bit tag corrections enter the dirty-bit queue without asking for room. With one free entry, a correction and a store's dirty-bit write pending together made the queue's room wrap to 7, so stores of the next cycles were admitted with no entry left for their dirty-bit write. The write was dropped and the store lost at eviction. A store blocked for room also marked its way as a store, so a correction that its lookup queued could take the free entry ahead of a completed store.
     - The room reads zero while the pending requests outnumber the free entries, and only completed stores rank as stores. Stores rank ahead of corrections for the free entries, so a request that finds no entry is always a correction, which the next lookup finds again.
     - testbench ``tagerr``, dirty-bit queue case: fails on the RTL before the fixes (29 of 84 lines lost their stores) and with the room fix alone (one line), passes with both
   * - DR-32
     - high
     - Every delivered error event replaced ERR_LOG. An uncorrectable event with data lost, followed by a single-bit error elsewhere, was overwritten, so software that read the log later saw a correctable event and a count that did not say what had been lost.
     - ECO 1: a logged uncorrectable event is kept until a write to ERR_LOG or a reset of ``pclk``, and every event delivered meanwhile is counted in ERR_MISSED with the count that it carries. No register is added.
     - testbench ``tagerr``, ``reset``, ``preset`` and ``apb`` with the ECO 1 patch: pass on the patched RTL (run eco1-bench) and fail on the 1.0 RTL (run eco1-tb10)
   * - ECO-01
     - high
     - The bench already had twelve runs, the most that sign-off's design check allows, so a run for each case of the new rule fails the design check. Saturating ERR_MISSED needs at least 65,535 events, some 33,000 cycles at two events a cycle, against a bench near its 40 s budget.
     - The cases are phases of the ``tagerr``, ``reset``, ``preset`` and ``apb`` runs. Saturation is reached because the runs stay within the budget.
     - sign-off design check, 12 runs of at most 12, and bench 16 of 16 with the runs' processor time at 19.3 s, 22.3 s and 26.2 s of 40 s (runs eco1-bench, eco1-bench-final and eco1-bench-s2); ERR_MISSED reaches 0xFFFF after about 80,000 cycles in ``tagerr``
   * - ECO-02
     - high
     - Mutant survivors could not be answered by assertions inside the block. The bench may not reach into the design, and mutants are simulated without assertions. An equivalence run of one mutated module does not prove mutants 96 and 104 unobservable, because stage W and an invariant over several cycles mask them.
     - A survivor gets a port-level case where the interface fixes an outcome, a cycle count included, and otherwise a written reason.
     - run eco1-bench: the survivors are 5, 6, 91, 96 and 104 as in release 1.0, none in the APB registers, each with its reason in the ECO 1 testbench record; six hand-made mutants of the new error-log logic are each caught (run eco1-hand); a second draw fails both bars, and its one APB survivor has a written reason (run eco1-seed2); four of its other survivors get port-level cases and seven a written reason, after which it passes both bars (run eco1-seed2b)
   * - ECO-03
     - high
     - The restated count rule was false at resets and at a clear. A reset of ``clk`` alone drops a held event, so the events found exceed those logged and counted by one. After a reset of ``pclk`` alone the held event is sent again and lands after the clear. An event crossing at a clear may fall on either side. ERR_MISSED settles about 70 ns after a burst, later than the bench's quiet point.
     - The rule is stated per delivery with the two allowances of release 1.0 (PAGOSA-L1D interface, section Error log). The bench checks it only where it can predict the count, after reading ERR_MISSED until four reads agree.
     - testbench ``reset`` (event found one cycle before ``rst_n`` accepted as counted or dropped), ``preset`` (held event logged after ``presetn`` with ERR_MISSED at 0), ``apb`` (clear at each ``pclk`` edge around a delivery) and ``tagerr`` (runs eco1-bench and eco1-tb10)
   * - ECO-04
     - high
     - One hold repair ahead of routing cannot be shown to reach a 4 ps margin. In release 1.0 a repair to 5 ps ended at +3.3 ps after routing, and a detailed route moved clock leaf nets. In ECO 1 the patch's own route moved ``clkbuf_leaf_12_clk`` and made a scan hop 5.4 ps worse before any repair, and the layout's timer, with its own pick of the port references, read the L2 refill inputs 6 ps better than sign-off.
     - Hold is repaired in a session of the FF corner alone, against sign-off's port references of release 1.0, in rounds of repair, incremental route and extraction, until every end reaches 7 ps on the extracted routes: the 4 ps goal plus 3 ps, the largest gap measured between that session and sign-off at FF on release 1.0 (2.92 ps, run gap-2). The repair may only add buffers.
     - ``make eco1-gap`` against sign-off's slack run slack10 on release 1.0 (run gap-2); whole sign-off of run eco1-final: hold +4.7 ps at FF in both modes, +13.1 and +12.4 ps at SS and TT
   * - DR-33
     - medium
     - The patch placed a full adder of the new missed count near its sources, 38 um from its load. Sign-off read 0.362 ns of slew at the load against the 0.32 ns limit at SS (run eco1-a). The hold session at FF cannot see it, and a repair on placement estimates in the patch stage found nothing.
     - A session at SS alone repairs slews and loads on the extracted routes of the patch, with 10% in hand, before hold repair. It added two buffers.
     - sign-off electrical check on run eco1-a (fail, one pin) and on runs eco1-b and eco1-final (13 of 13)
   * - ECO-05
     - low
     - The ECO configuration's CI step left out mutants and coverage.
     - The ECO configuration's CI step runs lock, design, bench, mutants and coverage. The 1.0 configuration's step may drop mutants and coverage while its RTL and testbench are unchanged.
     - the same command run by hand on the ECO configuration, run eco1-bench: coverage 99.66% of lines and 99.35% of branches, mutants 93.3% and 85.0%, in 14 min
   * - GR-01
     - high
     - Static IR drop had under 1 mV of headroom on the fixed grid. At the grade's power, about 101.8 mW, the drop of release 1.0's layout scales to 20.2 mV against 21.0 mV, and a placement with clock buffers at a narrow-channel row end read 3.22% at release 1.0's power, about 3.5% when scaled.
     - The grade starts with the power and ir checks on release 1.1's layout at its period and macro draw, the row-end fix becomes an option of the grade's grid stage, and cell power at the workload is reported for each layout of the grade against about 57 mW.
     - run grade-m0: 20.1 mV (2.88%) at 101.7 mW on release 1.1's layout; run grade-a0: 3.26% at a clock buffer at a channel row end, cells 53.68 mW; the grid option in runs grade-a1 (M6 pieces, routing did not converge) and grade-a2 (M3 pieces, the channel cured, 3.05% at another row end, setup lost); run grade-so1 on grade-a4 (buffers moved): 3.25%, cells 53.74 mW; probe grade-p1: the ties cost no setup on a fixed placement, the loss came with the placements built over them; runs grade-a6 and grade-a7 (ties added at the start of routing, on grade-a4's placement and tree) and their whole sign-offs grade-so2 and grade-so3: VDD 2.95%, VSS 2.66% (1150 MHz grade record)
   * - GR-02
     - high
     - The stage A measures did not add up to the -56 ps that the grade needs. The flops are already LVT, a 50 ps later clock at the macro enable sets alone leaves -6 ps, and ``m_enable`` and ``dirty_issued`` capture the same chain.
     - The stage A ends are read from sign-off first. A later clock group takes every register that captures the stage A result, with the next stage's cost derived, and SLVT scan flops at launch and capture count in the 32%.
     - run grade-m0: the enable flops meet at 869 ps (``tag_enable`` +9.3, ``data_enable`` +3.7, ``m_enable`` +66.2 ps), stage A's misses lie on the store-buffer drain and the tag address; run grade-a0: stage A +20.2 ps with no clock offset and no added SLVT measure (PAGOSA-L1D specification, section 1150 MHz grade)
   * - GR-03
     - medium
     - The grade's 869 ps crossing bound collided with the released builds. The synthesis stamp hashes every constraint file, so changing the 952 ps bounds in place rebuilds 1.0 from changed constraints and fails the record check of 1.0 and ECO 1.
     - The grade has its own constraint entry files (constraints/1150/), which a released build reads no file of. ``make signoff`` compares the rebuilt routed DEFs of 1.0 and ECO 1 with the released ones by checksum.
     - every released stamp byte-identical before and after the grade's files were added (26 stamps compared); ``make released-defs-check``, and its test on a DEF with the die corner moved, which fails as it must; run grade-clean (clean checkout of release 1.2): both released DEFs equal the released checksums
   * - GR-04
     - medium
     - CI and ``make signoff`` grow past their aims without a plan: a second layout, early sign-off and function step push peak demand to about 36 threads on 15 cores.
     - The grade's CI step runs lock and design only (bench, mutants and coverage stay on the ECO configuration, with the same RTL and bench), and one clean-clone CI run is measured before landing.
     - CI run ci11 on a clean clone: 15 of 15 steps in 27 min 36 s, the grade's routed DEF equal to run grade-a4's (CI steps side by side record); CI run ci12 on a clean clone of a0e3787, with the row-end ties and the grade's repair stage: 15 of 15 steps in 26 min 33 s, the grade's routed DEF equal to run grade-a7's
   * - GR-05
     - low
     - The cells limit admits three times the planned size.
     - No change. The grade's record gives its synthesized count beside release 1.1's.
     - run grade-a0: 80,851 standard cells synthesized at 869 ps, against 82,274 from the same patched RTL at 952 ps and 82,268 for release 1.0, so the grade did not grow
   * - E2-01
     - high
     - A way-enable change whose sweep is cut by ``presetn`` is lost: ``way_sweep`` is reset by ``rst_n`` alone, and the end of the old sweep acknowledged the mask resent after the reset.
     - Only a change that ``clk`` took since the crossing left idle is acknowledged, so the resent mask is applied as a new change after the old sweep.
     - ``preset`` run: 9 failures on the released RTL, none on ECO 2 (run record ECO 2)
   * - E2-02
     - medium
     - First stores to clean lines in every cycle cost more than one cycle each: the dirty-bit queue made no offer after an issue, filled, and replayed stores.
     - The queue offers in every cycle, counts the entry that just issued as room, forces a write early when its offer met a busy tag macro, and holds six entries.
     - ``workload`` run: 256 pairs in 620 cycles on the released RTL, 405 on ECO 2 (bound 512)
   * - E2-03
     - medium
     - Stores that keep one quarter number drain at half rate, because the drain avoided a whole quarter number that a pipe used.
     - Stage A treats a data macro as busy only while a pipe's way enables read it (E2-09 gives the drain's choice).
     - ``workload`` run: 1.930 cycles a store and 1.024 accesses a cycle on the released RTL, 1.000 and 2.000 on ECO 2
   * - E2-04
     - medium
     - The one-period bound on the assertion of a reset at the ready and valid gates matched no path that the layout or sign-off timed in ``func``.
     - ``make reset-bound-check`` times the assertion through the synchronizers' clear arcs on every routed layout, at SS and FF.
     - run reset-1 on the routed layouts of 1.0, ECO 1 and the grade: worst +460.0 ps at 952 ps and +393.4 ps at 869 ps, and the check's bad inputs rejected
   * - E2-05
     - medium
     - The block's layout at 952 ps with the grade's flow left 14 to 84 router violations at the west strip's east edge, where wires climb to M6 to cross the macros.
     - A soft placement keepout of 2 um beside the west macro column, and no row-end ties in the block.
     - runs eco2-b0 and eco2-b1 (violations), eco2-b2 and eco2-b3 (no violation)
   * - E2-06
     - high
     - With the drain's choice in stage A, the late way enables selected 128 data address bits, and the grade at 869 ps missed setup by 187 ps after routing there.
     - The data and tag addresses are chosen in cycle M by a registered bit that says whether a pipe reads the macro.
     - run eco2-g2 (the miss); synthesis at 869 ps: 6 cells after the halt compare to the data address ends instead of 8, and 4 instead of 7 to the tag ends
   * - E2-07
     - medium
     - The equivalence of both routed netlists with the patched RTL ended with no answer. The six-entry dirty-bit queue reads its entries by a three-bit slot number, the reference holds x past the sixth entry, and the check asked the netlist to equal every value of that x.
     - An x of the reference, which the reference step reports, is taken as don't-care, since the language leaves that value free. The released RTL has no such x.
     - runs eco2-eq2 (the synthesized block: no answer, then proved) and eco2-eq3 (both routed netlists proved), and CI's equivalence steps
   * - E2-08
     - high
     - Sign-off read the L2 refill data inputs 9.6 ps (block) and 1.6 ps (grade) short of hold at FF. The repair stage counted the port budgets from a register that lies far from the mean clock arrival, where sign-off picks its own for each corner.
     - A hold stage after the repair rounds counts each corner's budgets from a register that a session of that corner alone picks, at FF the earliest within 5 ps of the mean, and repairs hold at FF with setup at SS in view.
     - runs eco2-b8s and eco2-g8s: hold +1.5 and +3.1 ps, setup +20.6 and +30.6 ps at SS
   * - E2-09
     - medium
     - A drain cycle was lost while entries waited for idle data macros: the two offers, chosen a cycle ahead, both fell on macros that the pipes read.
     - Every data macro offers one pending entry from flops, and stage A takes any offer whose macro no pipe reads and no slot uses. The drained entry's set and data reach the macro in M.
     - ``workload`` run: four-macro pairs 1.610 accesses a cycle before, 2.000 after; shared halt bits 1.066 cycles a store and 1.852 accesses a cycle at HALT_BITS 2 before, 1.000 and 2.000 after (``make eco2-workload-halt2``)
   * - E2-10
     - high
     - With the macro enables formed in M, stage A's placement region took the 512 refill write-data registers and left out the drain logic. The block's router stopped at about 250 violations at the west strip's east edge and the grade placed at -101 ps.
     - The region takes the fan-in of the drain and pipe-read flops and leaves the refill write-data registers out.
     - runs eco2-d3 (the fault) and eco2-d4 (placed +33.6 and +29.1 ps, routed with no violation)
   * - E2-11
     - medium
     - An entry was offered only from the second cycle after its store's W, because each macro's offer was chosen a cycle ahead from the pending set. In its first cycle in the buffer its idle macro took no drain, and pairs in three phases ran at 1.674 to 1.783 accesses a cycle in 12 of 24 choices of lines.
     - A macro is offered in every cycle in which it holds a pending entry, from the entry's first cycle, and chooses in that cycle the entry it would drain. Stage A asserts that a cycle in which an offered macro is used by no pipe and no slot drains one.
     - ``workload`` run, pairs in three phases: 1.674 to 1.783 accesses a cycle before, 2.000 in all 24 choices after, at HALT_BITS 8 and 2 (run eco2-c1)
