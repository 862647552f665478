Zenith-ICAL design review
=========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each finding below has the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Findings DR-1 to DR-10 come from the review of the first
plan. DR-11 to DR-26 come from the review of the specification, which
also covers the change to the divided clocks. DR-27 to DR-31 come from a
second review of the plan, each run on the design as it then stood, and
DR-32 from a testbench probe that followed them. DR-33 to DR-42 come from a
review of the change to 20 engines and of the lag search, made from the
requirements and the changed sections of the specification alone. DR-43 to
DR-47 come from the review of release 1.0 against the requirements.
TH-1 to TH-3 come from the review of the plan of the trim hold change of
release 1.2, made from the released RTL and documents without running
anything.
SG-1 to SG-5 come from the review of the plan of the 1.6 GHz grade
(release 1.3), made from the released records, RTL, constraints and
floorplan script without running anything. SG-6 and SG-7 come from the
grade's first sign-off run (R18).
PR-1 to PR-4 come from the review of the plan of the low-power derivative
(release 1.4), made from the requirements, the plan, release 1.1's RTL,
memory models and records, the kit's memory and clock gate views and the
sign-off's power and clock checks, without running anything.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A record started only after a commit, so fold, despread, write-out
       and tracker ran in series: about 5,330 clk_div4 cycles from commit
       to commit at 16 engines, and after reset no commit ever came.
     - serious
     - Record r + 1 is folded into the free half while set r is despread,
       starting after both the start of set r and commit r - 1. Sets run
       back to back. The tracker keeps the last two commits' settings.
     - Bench run ``workload`` (FIGURE estimate_cycles over two commit
       intervals, first commit from reset); sign-off goal
       estimate_cycles_at_16_engines.
   * - DR-2
     - With 20 engines a set is 26 rounds, and the period scaled from 16
       engines would be 4,160 cycles. Every count but 4, 8 and 16 leaves
       engines idle in the last round.
     - serious
     - First fixed by allowing only 4, 8 and 16. The throughput goal is now
       an estimate set at least every 4,096 cycles, so every count from 4
       to 20 elaborates, a set is ceil(512 / ENGINES) rounds, and the
       engines with no job in the last round are gated. The block is built
       at 20 engines (3,328 cycles).
     - Bench run ``workload`` (FIGURE estimate_cycles 3328, FIGURE engines
       20); ``make check-engines`` (3 and 21 fail, 4, 12 and 20 elaborate,
       a short run at 12 prints 5,504).
   * - DR-3
     - The tracker memories were read before anything wrote them, so the
       first commit's coefficients were unknown.
     - serious
     - An initialization sequencer writes every state and covariance after
       reset; the loop waits for it.
     - Four-state simulation from power-up through two commits
       (``scripts/run_xcheck``); bench reset runs.
   * - DR-4
     - rst_n stopped the divided clocks, so no divided flop was reset and a
       trim_update pulse could last through a whole reset.
     - serious
     - The divided clocks come from clock gates whose enables are forced on
       during reset, so the divided domains are clocked and reset in every
       clk_tx cycle of it (see DR-11). All three domains leave reset on one
       fixed divider state.
     - Four-state simulation with rst_n at its minimum length from time 0;
       bench resets in each clk_tx phase of a trim_update cycle; a ring
       read during the reset.
   * - DR-5
     - A channel delay and a sub-DAC skew gave the same measurements, so the
       skew-minus-delay variance grew until the covariance overflowed.
     - serious
     - Skew is measured against the channel's mean timing, and the delay
       measurement is that mean, formed once sub-DAC 4c + 3 is complete.
     - Model run of 1,000 sets (``scripts/run_model``); bench cases with a
       pure channel delay and with one sub-DAC's skew.
   * - DR-6
     - Offsets never reach the despread results, and in the summed record
       +3 LSB on lane 0 and -3 LSB on lane 4 cancel.
     - serious
     - After each record obs_select picks one channel, and the fold unit
       adds four slot sums over 16 pilot periods; each channel's offsets are
       measured every fourth set.
     - Bench case with +3 and -3 LSB on lanes 0 and 4 against the model;
       model run.
   * - DR-7
     - dac_phase came from the divider flops at the clock root, about 300 ps
       ahead of the balanced port registers at SS.
     - serious
     - Two clk_tx flops beside the east-edge pins, on the balanced tree,
       copy the divider phase.
     - Sign-off timing in func at SS and FF (port-register clocks, output
       hold on dac_phase).
   * - DR-8
     - Static IR drop of 3.4 to 4% with one feed point a bump, at about
       2 W/mm2 and 12 mW in the fold corner.
     - serious, on estimated power
     - Each feed point is a bump footprint on wide M8 and M9 straps at the
       specification's bump pitch, with finer M5 and M6 straps over the
       fold buffers.
     - Sign-off IR check with the bump map and the workload's activity.
   * - DR-9
     - A ring write of a code or the lag base landed inside a record or a
       set at an unpredictable cycle.
     - minor
     - Codes, pilot and lag base wait in clk_div4 shadow registers and act
       at the loop enable or the next commit.
     - Bench run that writes a code and the lag base at random points and
       checks the next two commits against the model.
   * - DR-10
     - Crossing hold at FF: the two directions of crossing want opposite
       skew, and balance alone left -2 to -60 ps.
     - minor
     - The divider gates sit on the first clk_tx tree stage, shared with the
       main tree, and the flow repairs hold on crossing endpoints with about
       25 ps of margin at FF.
     - FF hold in func after the clock tree; the crossing-skew script at SS
       and FF.
   * - DR-11
     - The divide-by-flop of DR-4's fix cannot both clear and run during a
       reset that starts unknown: in a four-state simulation with rst_n low
       from time 0 the divider stays unknown, and so do the divided domains.
     - serious
     - The divided clocks are clk_tx gated by two clock-gate cells, enabled
       by a clk_tx phase counter and forced on during reset. They are
       generated clocks with edges 1, 2, 5 and 1, 2, 9 of clk_tx. The high
       time of a divided clock is one clk_tx high phase.
     - Four-state simulation (``scripts/run_xcheck``); sign-off pulse-width
       and clock checks in func.
   * - DR-12
     - In sum mode one slot carries four pilots, and the difference sum of code a against code b is not zero when a XOR b has odd weight: codes 16 to 31 gave timing errors up to 2 clk_tx periods with every tau at 0.
     - serious
     - Timing is measured only while the four codes of each position have equal weight parity. Replaced by the code rule of DR-28.
     - Bench run with mixed-parity codes (no timing update); model run.
   * - DR-13
     - The lag came from the untrimmed delay state, so a channel delayed by more than 1/8 period read the next position's slot, lost every valid measurement and never recovered.
     - serious
     - The lag follows the delay state plus the delay trim in force, which is the delay the trim leaves.
     - Bench DR-5 case with a channel delay of 0.2 period; model run.
   * - DR-14
     - The observation model described an early sample as positive tau, against the trim's polarity, so the timing loop would run away on silicon.
     - serious
     - The model uses y(k) - tau y'(k), and the measured residual is negated.
     - Model and bench DR-5 cases converge with trims of the right sign.
   * - DR-15
     - A ring write started its handshake at byte 3, before its data bytes had arrived.
     - serious
     - A write starts at byte 6, a read at byte 3.
     - Bench ring run: write then read back.
   * - DR-16
     - A loop enable raised again within a running set started record 0 in the half that the set was reading.
     - serious
     - A rising loop enable waits until no record, window or set is in progress.
     - Bench ring run with disable and enable inside a set.
   * - DR-17
     - Functional clock gates were not enabled during reset, so the fold, despread and tracker flops never saw it.
     - serious
     - Every functional gate is enabled while its domain's reset is asserted.
     - Four-state simulation; bench mid-traffic resets.
   * - DR-18
     - The offset correction ignored gain: G = 1.10 and O = 40 LSB left -4 LSB for ever.
     - serious
     - o = -O / G, from the staged gain coefficient.
     - Bench DR-6 case with a gain error; model run.
   * - DR-19
     - The forced divided edge came one clk_tx cycle before the divided resets, and reset cleared the trims without a trim_update.
     - serious
     - The gates are forced from the registered domain reset, and trim_update pulses once after the release with zero trims.
     - Four-state simulation; bench reset runs check trim_update after reset.
   * - DR-20
     - A rounding-down ADC biased the offset measurement by 2 LSB.
     - minor
     - The observation path rounds to nearest.
     - Bench DR-6 case.
   * - DR-21
     - A record could start within the path latency after a commit or loop enable and mix two settings.
     - minor
     - A record starts no earlier than the second period boundary after the change.
     - Bench workload against the model.
   * - DR-22
     - The reset figures were wrong (outputs known at the fourth edge, 3 cycles is 2.1 ns).
     - minor
     - Corrected in the specification and the interface.
     - Four-state simulation.
   * - DR-23
     - A ring request pending across a clk_tx reset could be served after it while the status said not made.
     - minor
     - The reset status now says the write may still be made.
     - Bench ring run with a reset during an access.
   * - DR-24
     - One set of window registers is overwritten before the tracker uses it.
     - minor
     - The tracker keeps window sums for each channel.
     - Bench DR-6 case over four sets.
   * - DR-25
     - The tracker's arithmetic budget was not derived; a one-bit divider needs about 1,100 cycles a channel.
     - minor
     - The RTL sizes its divider and multiplier to the update bound, now 768 cycles at 20 engines (DR-40); the bench checks the commit bound.
     - Bench workload.
   * - DR-26
     - The clk_tx stage budget left out the 60 ps of allowed skew.
     - minor
     - The budget is 440 ps.
     - Placement timing.
   * - DR-27
     - Set k despreads record k after commit k - 1 has changed the pilot or
       the codes, so the tracker would divide old correlations by a new
       pilot amplitude (every gain 2.0) or despread with new codes.
     - serious
     - Already in the specification: each record keeps the codes, pilot
       exponent, lag base and trims in force while it was folded, and the
       engines and tracker use that copy for the whole set.
     - Bench run ``dr9``: pilot halved, then the codes of two channels
       swapped, each through APPLY while the loop runs; gains within 2% and
       trims within 3 LSB over the next three commits.
   * - DR-28
     - Pilots leak between codes. With codes 2 and 3 in two channels, one
       sub-DAC's timing error moves the other's gain by the same fraction,
       and a channel whose lag differs from another's by a chip reads its
       pilot at full strength. The parity rule of DR-12 left both open.
     - serious
     - A code rule by class (highest set bit): no two channels use codes of
       one class. Codes of different classes sum to zero against each
       other at every chip shift, so no leakage remains at any delay
       spread. Gain and timing are measured only under the rule, and
       STATUS reports it (interface, *Code rule*).
     - Bench run ``dr5``: codes 2 and 3 in channels 0 and 1 give no update
       and STATUS bit 3, then the example table converges with gains within
       2% while channel 2 is 0.3 period late. Run ``lag_search`` keeps
       every gain within 2% with a channel a whole sample late (see DR-32).
   * - DR-29
     - Offset updates that reuse an old window with the coefficients now in
       force would commit -40 for a +20 offset, and one set of slot sums
       cannot hold channel 1's window while channel 2's is collected.
     - serious
     - Already in the specification: the offset measurement uses the
       transmitted slot sums, which carry the coefficients that were in
       force, each channel keeps its own window sums (DR-24), and a window
       is used by exactly one update.
     - Bench run ``dr6``: +20 LSB on channel 0 with near-full correction
       settles at -20 without overshoot.
   * - DR-30
     - A read reply returns several ring cycles after the request and would
       collide with the next frame on ring_out, and a second write during
       the handshake would be lost.
     - serious
     - Already in the interface: a read returns its data in its own frame's
       bytes 4 to 6, every byte passes with the fixed 8-cycle delay, an
       access that meets a busy node leaves with busy, and one made during
       a clk_tx family reset leaves with the reset bit.
     - Bench run ``ring``: back-to-back frames, two writes in a row, a read
       during reset.
   * - DR-31
     - A commit between two code writes of a swap put two sub-DACs of a
       position on one code for a whole record, and both gains were
       measured near 2.0.
     - serious
     - An APPLY register: shadow values go into force together at the
       first commit after the APPLY write, and later shadow writes cannot
       change the waiting set.
     - Bench run ``dr9``: two channels swap codes with a commit between the
       writes, then APPLY; no record holds two equal codes at a position,
       and the run fails on the RTL without APPLY.
   * - DR-32
     - A channel whose untrimmed delay puts its samples a whole channel
       sample away from the starting lag is read in its neighbours' slots.
       None of its sub-DACs is valid, its delay state never moves, and the
       lag that would follow it never comes (found by a testbench probe
       after DR-28).
     - serious
     - A lag search: an update of a searching channel scores all 32 lags
       of the record and, on a clear peak with all four sub-DACs valid,
       sets the channel's delay states to that lag. STATUS bits 7:4 show
       the acquired channels. The acquisition range is the 32-lag window.
     - Bench run ``lag_search``: channels near lag 1 and lag 30 are acquired
       in set 0, and channel 1 a whole channel sample late converges to
       trim_delay[1] -77 (it stayed 0 before the search). Run ``dr5``:
       channel 2 at -81 against -81.
   * - DR-33
     - Legal codes give false or tied peaks in the window: codes 2, 3, 2, 3
       repeat every 16 channel samples, four equal codes score equally at
       four neighbouring lags, and codes 16, 20, 28, 24 give a second peak
       of 160 against 256. The lowest-lag rule then locks on a copy.
     - serious
     - A channel is acquired only when its best score is at least twice
       that of every other lag, so an ambiguous channel stays searching.
       The specification states which codes give a single peak.
     - Run ``dr5``: channel 3 on codes 16, 20, 28, 24 stays searching and held
       for 7 commits while the others acquire. Run ``reset_tx``: channel 0
       on four codes of 130 stays searching. Both fail on a model without
       the rule.
   * - DR-34
     - A channel outside the window can pass the search on a shifted copy
       of its code (example channel 0 at 33 samples before the window
       scores 192 at lag 31), against the plan's claim that it never does.
     - moderate
     - The claim is narrowed to what holds: with the example table a
       channel up to 24 channel samples outside the window is not acquired,
       and the lag base must put every channel well inside it.
     - Run ``lag_search``: a channel 8 to 20 channel samples outside the
       window stays searching, with STATUS showing it and its states,
       coefficients and trims held.
   * - DR-35
     - After a lag base change an acquired channel keeps its delay state,
       two of its sub-DACs stay valid at the wrong lag, and their gains are
       pulled toward 2.1 and 3.8.
     - serious
     - An update of an acquired channel with any sub-DAC not valid makes
       no measurement and returns the channel to searching. Gain is
       measured only when all four are valid.
     - Run ``dr5``: after a lag base move of one chip every channel searches,
       re-acquires at the new lag and keeps every gain coefficient within
       2%; it fails on a model with the old rule.
   * - DR-36
     - A channel 8 samples from ``lag_base + 16`` gets a delay state of two
       periods and a delay trim at its limit, which moves its DAC half a
       period.
     - moderate
     - No design change: the delay trim is the only timing output, and the
       lag follows the rest. The specification states the trim's range and
       that the lag carries what the trim cannot.
     - Specification, Lag search.
   * - DR-37
     - The plan said both that a set in progress is committed when the loop
       enable falls and that channels completing with the enable at 0 are
       skipped. A rising enable just after such a set could start a record
       that a late commit then changes.
     - moderate
     - The set is committed only if the enable is still 1 when its channel
       3 completes. A rising enable waits while a commit is due, which
       STATUS bit 1 shows.
     - Run ``restart``: the enable falls after channel 3 of a set and rises
       before its commit. STATUS bit 1 stays 1, the commit comes, and the
       new run starts after it.
   * - DR-38
     - The window lag was taken from the delay state when obs_select
       changes, 2,240 cycles into a set at 20 engines, while the channel's
       own update may be running, so the lag depended on update timing.
     - moderate
     - The window lag comes from the delay state and trim of the last
       commit, which no update in progress can change.
     - Run ``lag_search``: channel 0's window 0 keeps the enable's lag and
       is used up without an offset measurement. Run ``window_lag``: no
       offset is measured from a window whose lag the channel no longer
       has, and the offsets end within 1 LSB of the plant's.
   * - DR-39
     - obs_select changes one clk_div4 cycle after the boundary, so the
       settling period is 1,008 channel samples, not the stated 1,024.
     - minor
     - No design change: the largest path latency the lag window allows is
       991 channel samples. The specification states both figures.
     - Specification, Record and window timing.
   * - DR-40
     - The 768-cycle budget for a channel update was stated, not derived
       from the work, which the review puts at 740 to 820 cycles with a
       search.
     - moderate
     - The acquiring update makes no measurement, so a search and a full
       update never share one budget. The worst update measured on the RTL
       is stated in the specification.
     - Run ``workload``: STATE and COV reads just after each update's latest
       end (768 cycles after its start) match the model bit for bit.
   * - DR-41
     - The acquisition time left out channel 3's write-out (12 to 48
       cycles), and the estimate period is not exactly inverse to the
       engine count except at 4, 8 and 16.
     - minor
     - Corrected to 5,296 cycles (14.4 us), and the period is stated as
       whole rounds, ``128 * ceil(512 / ENGINES)``.
     - Specification, Lag search and Despread.
   * - DR-42
     - A sub-DAC on code 0 or 1 keeps its whole channel from being
       acquired.
     - minor
     - Stated in the interface's Code rule. Codes 0 and 1 carry no pilot
       timing, so such a channel cannot be timed.
     - Run ``restart``: channels with a sub-DAC on code 0 or 1 keep STATUS
       bits 7:6 at 0 and their states, coefficients and trims at reset.
   * - DR-43
     - The ring pins stood on the west edge, while the requirements put the
       ring on the north edge. The floorplan check held them there by its
       own rules, so it passed a layout that the requirements reject. The
       clock pins also stood over a memory pin channel.
     - serious
     - The ring pins stand on the north edge at the west end of the gap
       between the tracker and engine memories, with the ring node in a
       region right under them, and the clock pins over a back gap. The
       specification's pin edge table is the one statement of each port's
       edge, and the floorplan and abstract checks read it.
     - ``make check-floorplan``: fails on the 1.0 layout and on a copy with
       ring_in_valid on the west edge, passes on release 1.1 (run R14).
   * - DR-44
     - The layout had no spare cells, so a fault found after tape-out could
       not be mended in the metal layers alone.
     - moderate
     - 108 groups of spare cells on a grid over the standard-cell area,
       inputs tied, outputs open, fixed from placement on.
     - ``make check-spares`` on the final layout, and its bad case (runs R14 and R15).
   * - DR-45
     - The clock skew margin fell from 44.4 ps in a domain and 49.8 ps at
       crossings (R9) to 54.0 and 58.7 ps (R12), against 60 ps.
     - moderate
     - The divided trees pass one or two clock gates more and reached
       their registers about 30 ps after the main tree, and the memory
       leaves were chosen on wire estimates that priced the long memory
       clock wires at about twice their extracted delay. A chain of tree
       buffers now delays the main tree by the difference, and the memory
       leaves are chosen on estimates that foretell extraction.
     - ``make clock-report`` at SS and FF (runs R13 and R15).
   * - DR-46
     - The README named a tag that the repository did not hold, and the
       hold report was held to 6.6 ps while the flow repaired to 8 ps.
     - minor
     - The README lists each release by the commits of its sign-off and of
       its records. The hold margin is set once in the flow settings, and
       the hold report reads it.
     - ``make hold-report`` (run R15) and the README's table of releases.
   * - DR-47
     - Two builds of one commit gave GDS files that differed in their header
       dates, so the published checksum could not be repeated.
     - minor
     - The GDS is written with zero header dates.
     - Two builds of the release commit with the same GDS checksum (run R15).
   * - TH-1
     - The offset window lag follows the staged delay trim. With the hold
       set together with the loop enable and channel 1 one channel sample
       late, set 0 stages a delay trim of -64 codes and lag 16. At the held
       commit trim_delay stays 0 but the lag takes 16 while the samples sit
       at lag 17, so a window sums sub-DAC p - 1 into slot p, and offsets
       of +20 and -20 LSB on sub-DACs 0 and 1 drive sub-DAC 1 to about
       -40 LSB.
     - serious
     - A lag from the trim in force cannot be made from the spares, so an
       update makes no offset measurement while either of the two sets
       before its own was held (interface, Trim hold).
     - Bench run th1 and the model over three commits with the hold, and
       the offsets after its release (trim hold bench, run R17).
   * - TH-2
     - The trim enable muxes take the enable in both polarities. Gating
       only the true select clears the trims at a held commit, because
       AO22(0, stage, 0, q) is 0, and the gated nets carry 320 pins, not
       160.
     - serious
     - Both selects of all 160 trim muxes move to gated nets, each
       driven in four clusters of at most 43 pins by an OA21x2.
     - The sign-off command's equivalence of the changed netlist with the
       patched synthesis, its electrical check at SS, and the bench's held
       commits on the changed netlist (gate simulation), run R17.
   * - TH-3
     - A CONTROL write applied at the edge at which a set takes the hold
       value has no stated outcome.
     - minor
     - The interface states the edge (the end of the first cycle of the
       set's channel 0 update) and that a write applied at that edge counts
       from the next set, with a row in Where requests meet.
     - Bench run hold_timing: writes applied at, one edge before and one
       edge after the sampling edge, each against the model (run R17).
   * - SG-1
     - The period costs 51.4 ps on every clk_tx path and on every transfer
       into clk_tx, counted from release 1.1's own slacks, so the lane
       carry path would end near -30 ps and the sample inputs near -42 ps.
     - serious
     - The grade is budgeted from release 1.1's slacks, with about 390 ps
       a lane stage.
     - Run R18, path classes against release 1.1's: lane stages +25.9 ps,
       sample inputs +51.4 ps on layout B.
   * - SG-2
     - The code, pilot, commit, phase 0 and chip index transfers go from
       the north band straight into lane clk_tx registers, and were the
       worst class twice.
     - serious
     - A class of its own with a one-period budget, its sources held at
       the lane band's north edge in placement.
     - Run R18: +40.4 ps at placement and +0.5 ps routed on layout A,
       +29.6 ps routed on layout B.
   * - SG-3
     - A new synthesis moves the core, the lane band and the lane pins.
     - serious
     - The grade takes release 1.1's rows, sites and band height as fixed
       values, and its synthesis adds at most about 2% of cell area.
     - make grade-1g6-outline (die, rows, memories and pins line for
       line), make grade-1g6-check-released-abstract, make area-report in
       the grade's build (63.2%), run R18. The grade's own abstract
       differs in merged via enclosures (signoff/pending).
   * - SG-4
     - Hold repair with only FF loaded cannot see SS setup.
     - serious
     - Hold is padded on the routed layout at FF alone, and each round is
       followed by an SS session in both modes that takes back padding on
       any path below zero.
     - Run R18: 848 hold buffers on the sample paths in release 1.1, 286
       in the grade, none taken back; SS setup +24.0 ps and FF hold
       +6.7 ps at sign-off.
   * - SG-5
     - The grade drops the trim hold without notice.
     - minor
     - The interface and the README state that the grade has release
       1.1's function.
     - Interface, section Releases; README, section Release 1.3.
   * - SG-6
     - The workload reads its 64 STATE words after each commit in a fixed
       channel order, over the ring at its own 10 ns period, and drops each
       read that meets an update of its channel. At 625 ps a set is 7.8%
       shorter in time, so seed 1 compares 159 words against the bench's
       floor of 160 (seed 4 compares 156), although none differs from the
       model. The strength of the bench depends on the clk_tx period.
     - serious
     - The workload reads a channel's words only while a read of 30
       clk_ring cycles still ends before the channel's next update and the
       next commit, taking first the channel whose quiet time ends first
       (commit 5a4bc27). Every word of its four sweeps is compared, and no
       check, floor, run or seed changes.
     - Run R19: 280 to 286 STATE words compared with seeds 1 to 7 at
       677.966 and 625 ps, against 178 to 192 and 156 to 168 before; the
       twelve runs pass at both periods.
   * - SG-7
     - The chip uses release 1.1's abstract with the grade, which leaves a
       strip of M4 to M6 open at each pin. The grade's router put 50 M4
       via landings under the east M6 pins and 8 M5 wire ends into those
       strips outside release 1.1's pin shapes, where the chip's router
       may route and short to them.
     - serious
     - Before detailed routing, the grade blocks each open strip except
       for the pins on its layer, at the layer's minimum spacing from
       them, and takes the blockages out before the final database.
     - make grade-1g6-abstract-cover: 58 shapes outside on layout B, none
       on layout C (run R19).
   * - PR-1
     - The memory wrappers have no test enable, test_mode reaches only the
       clock unit and the ring, and the read phase lives in the fold unit,
       so the wrappers, the fold, despread and tracker units and the top
       must change. All are in release 1.1's design description, so its
       netlist and GDS, and the grade's, would move.
     - serious
     - The derivative's RTL is two patches on a copy of release 1.1's
       sources (lp/, make lp-src), and lp/README.rst lists the files that
       they touch.
     - Release 1.1's GDS, final netlist and hand-off netlist rebuilt with
       the derivative in the tree keep their checksums (make
       trim-hold-base); make lp-compare runs release 1.1's RTL and the
       derivative's side by side on the twelve bench runs (run R21).
   * - PR-2
     - A drive-2 gate in front of a memory clock pin is about 79 ps at SS
       and 38 ps at FF, with about 88 ps of output slew at TT against the
       60 ps limit. Where the pin was, it moves the capture of about 1,030
       memory inputs 38 ps later at FF, against a worst memory hold of
       +6.1 ps in the grade.
     - serious
     - The gate takes the place of the pin's leaf buffer in the tree, with
       a drive paired with that buffer's (ICGx8DC for BUFx12f), and the tap
       is chosen for the arrival at the memory pin. The clock report
       counts the memory pins, and the hold report has a memory input
       class.
     - make lp-checks (clock report, hold report by class) and the
       sign-off's clocks and slack checks on the derivative (run R21).
   * - PR-3
     - The sign-off adds the stated memory power (26.0 mW) to each memory
       in power_mw, not only in the drop check, so that share cannot fall,
       and the plan took it for data pin power.
     - serious
     - The breakdown is 26.0 mW stated, 1.8 mW leakage and 29.8 mW of
       memory clock pins, gated to about 7 mW (5 mW with the read phase),
       for a budget of 76 mW (74 mW).
     - make power-breakdown on the sign-off's power table and make
       lp-activity on the workload, before and after (run R21).
   * - PR-4
     - The engines' read address is read at the mid-cycle clk_div2 edge. A
       qualifier that kept the clk_div4-aligned edges would capture the
       previous word, one on the whole read enable would halve the fold's
       own reads, and one from the clock unit's divider phase would add a
       clk_tx crossing.
     - serious
     - Only the engines' share of the read enable is qualified, to the
       mid-cycle edge, with word_q[0] low, a fold clk_div2 register that
       leaves reset with the dividers.
     - make lp-compare, which stops on a qualifier of the wrong phase
       (tests/cases/lp_read_phase_wrong.patch) and on a gate enabled one
       cycle late (run R21).
