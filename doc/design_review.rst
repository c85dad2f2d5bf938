Design review
=============

The plan was reviewed against the statement of work before any design work,
and again in three later rounds: when the derotator changed, on cases worked
through the plan step by step, and on the finished design's reset handling
and history reads (DR19, DR20). Rows DR21 to DR24 were found while the area
of release 1.1 was recovered and its outline laid out, DR25 in the
review of release 1.2's change of the ``ADAPT_EN`` default, and DR26 to
DR31 in the review of release 2.0's speed grade (clock schedule, grid,
views and budgets at 6.667 ns), and DR32 to DR35 in the review of release
2.1's storage changes (the correlator's sample wait written in place, the
derotator's result wait held in one entry a branch, the window's capture
registers loaded only after a read), and DR36 to DR48 in the review of
release 3.0's floorplan plan, before its first layout. Each row below was
shown with a failing case. The test or run named in the last column covers it, and a row whose
test fails is marked open.

Runs named ``+test=NAME`` are runs of the testbench ``tb/iqc_tb.sv``, listed
in :doc:`verification`. Runs named ``runs/NAME`` are layout runs recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A sample presented just after its branch's slot waits until cycle 4
       and leaves P9 in cycle 13, the FFT's limit, while the plan claimed 12.
       P9 also held gain compensation, a 20-bit add, rounding and saturation,
       6.1 to 6.8 ns against 5.8 ns.
     - high
     - Latency is stated at the ports as 13 and no stage may be added. P9
       keeps only saturation and the output register. The fallback is to
       bypass the input register in the sample's own slot.
     - ``+test=workload`` prints ``FIGURE latency_cycles`` over all four
       arrival phases (limit 13). Trial synthesis reports the P8 and P9
       paths.
   * - DR2
     - The correlator added the DC-corrected sample but removed raw samples
       from the symbol memory. With 2% DC offset the error reached 0.23 of
       the peak after 10 symbols. A missing answer, a core reset or a change
       of G left a permanent error.
     - high
     - The block sends its own corrected 12-bit sample with each request, so
       every term uses the same stored numbers. The sum is cleared ``G``
       samples before each window and adds only for those samples. Answers
       are taken only four cycles after a request, and the arithmetic wraps.
     - ``+test=dc_offset``, ``+test=missing_answer``, ``+test=core_reset``,
       ``+test=guard_change``
   * - DR3
     - The correlator measures before the derotator, so an integrating loop
       passed the right word after 16 symbols and was a carrier spacing
       beyond it after 96.
     - high
     - Each branch smooths the angle as an absolute estimate. The tracker's
       residual is integrated in one common register. The NCO word is the
       base plus both.
     - ``+test=freq_loop`` over 80 symbols in CI, and over 300 symbols in
       the long run ``freq_loop_300``, which ``make signoff`` runs
   * - DR4
     - A toggle handshake idle after an even number of writes ignored a core
       reset, and after an odd number reloaded. An APB read in flight during
       ``rst_n`` completed with a stale value or ran after the reset.
     - high
     - Each domain's reset is synchronized into the other, and either reset
       clears both ends of the handshake. An access in flight ends with
       ``apb_slverr``, and the core asks for the whole configuration after
       its reset.
     - ``+test=apb_resets``, ``+test=core_reset``
   * - DR5
     - After ``rst_n`` the power estimate is zero, so a fade is flagged at
       once, and the logger later restores never-written history.
     - high
     - A count of valid records per branch, and reset values when the record
       asked for is older. The fade detector is armed only once its estimate
       has settled.
     - ``+test=fade``
   * - DR6
     - During a 20-symbol fade the window kept accumulating noise and the
       frequency word random-walked about 0.16 carrier spacing.
     - medium
     - A fade holds the branch's window, frequency estimate and logging too,
       and the record holds the frequency estimate.
     - ``+test=fade``
   * - DR7
     - The first window after reset added into words never written. With a
       constant angle the real part saturated after 4 symbols and the angle
       drifted from 10 to 45 degrees in 23 symbols.
     - medium
     - Each word is a rounded leaky average. The first window after a reset
       or a timing change writes instead of averaging.
     - ``+test=window_first``
   * - DR8
     - The scan flop ``sg13g2_sdfrbpq_1`` has 0.34 to 0.36 ns setup at the
       slow corner, not 0.15 ns, so the stage budget is 5.8 ns, not 6.1 ns.
       P5 lacked the rounding of its step-size shift.
     - medium
     - Budget 5.8 ns, rounding in P5, three taps only if P2 and P5 meet
       timing.
     - ``runs/trial_synthesis.rst``: the corrector at two and three taps,
       and the tap loop's slack by ``checks/loop_slack.tcl``
   * - DR9
     - A history SRAM standing on the south row covers 52 of the 266 pins of
       the correlation SRAM under it.
     - medium
     - Each history SRAM starts at least 40 um above the south row.
     - ``flow/check_floorplan.tcl`` and the global route of
       ``runs/first_layout.rst``
   * - DR10
     - 0.53 mm2 for 31,000 cells leaves room for at most 3,900 scan flops.
     - low
     - The first floorplan is sized for 0.62 mm2 of cells.
     - ``runs/trial_synthesis.rst``: 720,299 um2 of cells at one tap, and
       the core sized from it
   * - DR11
     - A combinational APB read path had 1.4 ns between 9 ns budgets.
     - low
     - APB outputs come from ``pclk`` registers and the address is decoded
       in the setup phase.
     - ``pclk`` port paths in sign-off's timing, ``runs/first_layout.rst``
   * - DR12
     - Micro-rotations on carry-save data shift the carry vector, whose sign
       extension is lost whenever the two vectors' sum wraps, and four
       carry-propagate rotations do not fit one 5.8 ns stage.
     - high
     - The derotator multiplies by ``C + jS`` from a seven-stage CORDIC on
       the phase alone, fed with the phase register's next value so that it
       is ready at P4. The multiply is exact.
     - ``+test=workload`` against the bit-exact model, and the placed timing
       of P4 to P9
   * - DR13
     - An offset of +0.49 carrier spacing drifting to +0.51 flips the angle
       from +176 to -176 degrees, and smoothing toward the raw angle moves
       the estimate a full spacing through zero.
     - high
     - The estimate moves by a fraction of the angle difference wrapped to
       half a turn, and may go beyond half a spacing.
     - ``+test=freq_loop``
   * - DR14
     - The P1 symbol of each DVB-T2 frame moves every later boundary by 4,096
       samples, out of the 256-position window.
     - high
     - ``FRAME_SYMS`` and ``FRAME_GAP``. Symbol timing pauses over the gap
       and keeps the average, and a window touched by the gap is not used.
     - ``+test=frame_gap``
   * - DR15
     - A first window cut short by a missing answer leaves words 100 to 255
       at power-up contents, which the next window averages into.
     - high
     - A spoiled window stops its updates and is not searched, and
       first-window mode stays until one window was written whole.
     - ``+test=window_first``
   * - DR16
     - A second fade soon after the first restores, four records back, a
       record written while the signal was already failing.
     - medium
     - A restore moves the write pointer to just after the restored record
       and drops the records after it from the valid count.
     - ``+test=fade``
   * - DR17
     - ``presetn`` asserted just before the core captures a configuration
       word changes some source bits, or the core's capture enable, at once,
       so the core can take a mix of old and new bits.
     - medium
     - The crossing data is held in ``pclk`` registers without reset, loaded
       only while the handshake is idle and the synchronized APB reset is
       released. The APB reset reaches the core side
       of the handshake only through the synchronized ``apb_alive``, as a
       synchronous clear, so no ``clk`` register is cleared by ``presetn``
       and the capture changes only on ``clk`` edges.
     - ``+test=apb_resets``, and the crossing check of sign-off
   * - DR18
     - A write of ``GUARD`` that ended with ``apb_slverr`` because of a core
       reset was sent to the core by the reload after the reset.
     - medium
     - The APB register takes a written value only when the core has
       captured it. A failed write leaves it unchanged.
     - ``+test=apb_resets``
   * - DR19
     - ``rst_n`` falling on the ``pclk`` edge that ends a core access
       cleared the bus side's ``access_done`` and read data asynchronously
       while the bus side sampled them, so the access could end OKAY without
       its register update, or with zero read data. A short reset pulse in
       test mode could also leave a request that the core served after its
       reset.
     - high
     - The core reset reaches the bus side of the handshake only through
       the synchronized ``core_alive``, as a synchronous clear, so one
       ``pclk`` register decides the outcome. The core side serves nothing
       after its reset until the reload of the committed configuration.
     - ``+test=reset_sweep``
   * - DR20
     - Branch 1's fade ends 3 cycles after branch 0's, so branch 0's restore
       reads hold back branch 1's, and branch 1's fade ends again 8 cycles
       later with ``RESTORE_DIST`` changed in between. The last word of the
       dropped restore comes back after the new fade end, lands in the
       staging registers and ends the new restore's reads early, so DC and
       estimate come from the wrong record (or are not zero when no record
       is old enough).
     - medium
     - A fade end drops the branch's history reads still in flight, so only
       the words of the restore that follows reach its staging registers.
     - ``+test=fade`` (three double fades on branches 0 and 1)
   * - DR21
     - The reset pins' removal check in shift mode, against the shift clocks,
       read +12 ps at the fast corner on the 1.0 layout. The layout's own mode
       bounds ``rst_n`` and ``presetn`` by a maximum delay only, so hold repair
       never saw the check.
     - medium
     - The clock-tree stage repairs hold in shift-mode scenes with the flow's
       0.1 ns margin, without taking setup-type slack below the worst there.
     - sign-off's slack check (removal items); ``runs/reset_removal_and_spares``
   * - DR22
     - A write path from a correlation SRAM's capture register back into the
       SRAM read +0.19 ns in the ECO stage and -0.03 ns at sign-off, because
       the ECO extracted both corners with the nominal rules.
     - medium
     - The ECO extracts each corner at its RC corner, as the views do, and
       repairs setup to a 0.1 ns margin.
     - sign-off's slack check; ``make check-views``
   * - DR23
     - At the flow's vectorless estimate a flop beside a via stack sent about
       70% of its 0.4 mA into one Metal1 rail segment, up to 1.15 mA against
       the 0.44 mA a 0.44 um rail may carry.
     - medium
     - TopMetal1 straps every 9 um a net with two-cut rail stacks, so the
       current spreads over the stacks on both sides.
     - ``make power-em-vectorless``; ``runs/grid_em``
   * - DR24
     - With two or three image taps, the carry-save tree plan of the package
       was sized for one tap, and synthesis built a wrong corrector without a
       warning (found by a unit equivalence run at two taps).
     - low (one tap is built)
     - The plan's limits are sized for up to three taps.
     - ``make -f tb/bench.mk bench-taps`` runs case ``image_taps`` bit-exact
       at two and three taps in CI and ``make signoff``, not in sign-off
       (simulation of the RTL; no synthesis at two or three taps is
       checked)
   * - DR25
     - Release 1.2 resets ``ADAPT_EN`` to 0. The generated cases assumed
       adaptation on from reset, and on the 1.2 RTL seven of the eleven runs
       failed from case cycle 17 to 73. The change can also break the reload
       after a core reset (a written 1 must come back), the first samples
       after a reset (they run with adaptation off until the reload, at most
       64 cycles after cycle 0), an APB reset alone (its default
       configuration now stops adaptation in traffic), and the power
       workload, which measures a corrector that never adapts unless it
       writes the bit.
     - medium
     - Every case and generated run writes ``CTRL`` = 0x7F before its
       traffic, and ``workload`` writes it last as firmware does. The
       interface and integration notes give the new default and what
       firmware must do.
     - ``+test=adapt_default`` (both resets, ``presetn`` alone, ``rst_n``
       alone with the reload, an access in the first bus cycle and a sample
       in cycle 0 after each), ``+test=apb_resets`` (``first_cycle`` on the
       defaults), the ``ID`` read of every case; power by sign-off's power
       check on ``+test=workload``. The samples between cycle 0 and the
       reload's capture are not compared exactly.
   * - DR26
     - The timing models scale only the clock-to-output arcs by the 5%
       derate, so the setup arc of ``sym_data`` (about 2.0 ns of data path
       against 1.5 ns of capture clock) would miss 0.17 ns of derate at the
       chip.
     - none (not a fault)
     - The model writer already derates the setup and hold arcs of every
       input (0.044 to 0.294 ns at the slow corner); only the delay arcs
       lacked it. The clock-tree arcs stay underated on purpose, as the
       insertion delay that the chip balances to.
     - ``make check-views`` (every port's setup and hold slack and every
       output's clock-to-output against the derated netlist),
       ``make check-views-fault``; run record *Hand-off views and their
       read-back*
   * - DR27
     - At 150 MHz the vectorless estimate grows by 7.30/6.667, so release
       1.2's worst rail segment (0.425 mA) becomes about 0.465 mA against the
       0.44 mA limit, and halving the stack pitch alone leaves about 45% of
       a hot pin finger's current in the next segment.
     - medium
     - Every rail meets a stack of its net every 4.5 um, and each 4.5 um
       stretch whose cells draw over 0.2 mA at the estimate gets one more
       stack at its middle, joined by a Metal5 bridge to the full stacks
       (specification, Power grid).
     - ``make power-em-vectorless`` at 6.667 ns (run record *Rail stacks of
       release 2.0 at the vectorless estimate*, release run)
   * - DR28
     - The 150 MHz netlist has 635,882 um2 of cells, which starts at 46.5% in
       the frozen core instead of 46%.
     - low
     - No change: the outline is frozen and is the drop-in target of the
       grade. The floorplan check holds the frozen core to a 46% start of
       the netlist that froze it and lets a later one fill it by up to the
       5% growth in cells that the grade allows (48.3%).
     - ``make check-floorplan`` (fails at 50% in
       ``check-floorplan-fault``), global-route overflow 0 at the route
       stage
   * - DR29
     - The plan gave the symbol memory inputs 2.45 ns (6.667 - 0.22 - 4.0)
       for the logic ahead of their register, leaving out the flop's setup
       and the derate, which leave 2.0 ns.
     - low (a figure of the plan)
     - The plan gives (6.667 - 0.22 - 4.0 - 0.35) / 1.05 = 2.0 ns. The
       operand sums stay ahead of the answer registers, since the group
       meets it after synthesis at the grade.
     - sign-off slack (``sym_data`` inputs), ``make grade-timing``
   * - DR30
     - Scan chain 4 ends on ``u_window.leak_delay[1]``, one of the
       registers clocked about 0.40 ns late, so the functional-mode
       ``scan_out[4]`` budget, counted from the mean clock arrival, loses
       0.41 ns and the port skew reaches 0.41 ns.
     - low
     - No change in 2.0: the scan output keeps its quarter-period budget
       with the late launch, and the port skew stays under sign-off's
       limit. Restricting the late clock to the last ``leak_delay`` stage,
       or ending the chain elsewhere, is left open.
     - sign-off slack and clocks (port skew), ``checks/scan_shift.sv``
   * - DR31
     - The plan gave the SRAM read access as 5.3 ns in one place and 5.6 ns
       in another, and 5.6 ns with the derate on top would leave the read
       path no room at 6.667 ns.
     - low (a figure of the plan)
     - The plan gives the model's 5.3 ns at the slow corner and 5.6 ns with
       the 5% derate, in both places.
     - sign-off slack (``A_DOUT`` paths), ``make grade-timing``
   * - DR32
     - Nothing compares the ports of release 2.0 and 2.1 cycle by cycle. The
       locked bench checks specified behaviour, and the equivalence check
       compares the netlist with the new RTL only, so a difference on
       ``fft_i`` while ``fft_valid`` is low, or after a short reset pulse in
       test mode, would pass both.
     - medium
     - A lockstep run of the 2.0 RTL against the current RTL on the same
       random inputs (random valid bubbles, answers, APB accesses to the
       registers and memory windows, resets of both pins at random, short
       reset pulses in test mode), comparing every output before each clock
       edge (verification plan, Lockstep against release 2.0).
     - ``make lockstep``, ``make lockstep-fault``
   * - DR33
     - The estimate for the window's capture registers took 1.1 uW a bit for
       a running clock, while the same group reads 5.7 uW a bit with data
       that moves in under 6% of cycles, and the derotator's estimate took a
       valid sample in every cycle where the workload has one in about half
       of a branch's slots.
     - low (estimates only)
     - The specification gives each change's estimate as it was made and
       the saving measured on the 2.1 layout by register group
       (specification, Power of release 2.1).
     - ``make power-breakdown`` on the 2.0 and 2.1 layouts
   * - DR34
     - The specification still described release 2.0's derotator wait
       (P6 to P8 in registers), the capture registers and the clock gate
       list.
     - low
     - Pipeline, Memories and the clock gates in the specification describe
       2.1.
     - this review
   * - DR35
     - ``u_window.captured`` ends the SRAM read path and starts the write
       path around which the clock schedule was set, and it now sits behind
       clock gates, while ``p5_result`` and the correlator's request now
       drive four entries. No 2.1 timing figure was given with the change.
     - low (open until the layout is timed)
     - None in the RTL. The clock tree balances the gated leaves, and the
       ECO stage repairs what the layout leaves.
     - sign-off slack and clocks on the 2.1 layout,
       ``flow/write_path_report.tcl`` (run record *Write path and late
       clock of release 2.1*)
   * - DR36
     - The plan argues that a shorter write word gives a smaller spread of the
       write slack between layouts but gives no timing figure. Scaling 2.1's
       spread of 0.32 ns by the plan's lengths gives 0.097 to 0.127 ns,
       at or above the 0.1 ns target, and the 900 um span bound is the
       arrangement's own geometry, not derived from timing.
     - high
     - The span bound is stated as geometric. The write's slack and spread are
       measured on five layouts that differ in placement settings only, and
       the plan names the fallback (a copy of the update's last stage for
       each column of two SRAMs, proved by the equivalence checker).
     - ``runs/layouts_3_0``
   * - DR37
     - Rounding the rows down widens the core: for netlists whose exact
       height lies 2.4 um or more above a row, the die aspect passes 1.40
       (1.4013 at 3.0 um, 1.4029 at 3.78 um), and rounding up falls below
       1.39.
     - medium
     - ``derived_core`` caps the width at the 1.40 aspect after rounding. The
       floorplan stage stops and the floorplan check fails on a die outside
       1.39 to 1.40 or over 2,670,375 um2.
     - ``make check-floorplan-fault`` (square die, die of aspect 1.41)
   * - DR38
     - The plan keeps 2.1's clock schedule (SRAMs 0.13 ns and 52 write
       registers 0.40 ns late), set for a 2.8 mm write. The read leaves only
       0.85 ns after the SRAM's derated access, and a short write gets hold
       cells on the shared word that feed its spread.
     - medium
     - The schedule is set again from the trial's read and write slacks and
       the hold cells on ``A_DIN``, which the layout table reports.
     - ``runs/floorplan_trial_3_0``, ``runs/layouts_3_0``
   * - DR39
     - The ``sym_*`` pins stand 418.9 um above the lower row's bottom, where
       the correlator was planned, against a 2.0 ns budget that 2.0 met by
       +0.203 ns and 1.2 missed by 0.418 ns.
     - medium
     - The plan expects the operand registers in the gaps or the channel, and
       the ``sym_data`` slack is a figure of the first placement.
     - ``runs/floorplan_trial_3_0``
   * - DR40
     - About 270 nets must cross the lower correlation row through its
       120 um gap or round its ends, on Metal2 and Metal4 only, less the
       grid's via stacks. The plan gave no track count.
     - medium
     - The plan gave the gap's capacity and asked for no overflow at global
       routing. The layouts showed about 430 crossing nets and edges over
       the adjusted capacity round a 140 um gap, so the gap is now 259.36 um
       wide, on the gcell grid, without cells or rows, and the read words'
       users sit with the update under it. The overflow check reads every
       global route of the layout.
     - ``runs/floorplan_trial_3_0``, ``runs/overflow_3_0``,
       ``make check-route-overflow``
   * - DR41
     - The floorplan check covered the core, utilization and span but not
       the pins' order along each edge, their stretches, the SRAMs'
       orientations, keep-outs or the partners' equal x. 2.1's bus orders
       were not recorded.
     - medium
     - The check holds every edge to the order of release 2.1 (read from 2.1's
       layout by the same check), every branch pin to its stretch, each
       correlation SRAM to its orientation and partner, the history SRAMs to
       their corners, and every cell to the keep-outs.
     - ``make check-floorplan``, ``make check-floorplan-fault``
   * - DR42
     - The 3.0 write-word length (50.7 mm) was an ideal Steiner tree set
       against 2.1's measured route with buffers and hold cells, the reach of
       about 0.6 mm assumed a central last gate, and the read data ignored
       the 20 um keep-out (at least 4.05 mm, about 5.5 mm).
     - low
     - Estimates are scaled as 2.1's route was (55.3 mm), marked as estimates,
       the last gate's place is stated, and the read data is 5.5 mm. The
       routed figures of 3.0 replace them.
     - ``runs/layouts_3_0``
   * - DR43
     - The channel's free middle was given as 87.7 um. On the row grid it is
       23 rows, 86.94 um.
     - low
     - Corrected in the specification.
     - this review
   * - DR44
     - The gap between the history SRAMs is 269.92 um (249.92 um inside the
       halos), not 269.88 um, and the track pitch behind two and four tracks
       a pin was not stated.
     - low
     - Corrected, with the 0.48 um Metal4 pitch.
     - this review
   * - DR45
     - The plan's TopMetal1 straps started 4.0 um inside the core where the
       grid it keeps has 4.5 um, and the Metal5 SRAM straps' ranges were not
       given.
     - low
     - The straps keep 4.5 um (``VDD`` x = 14.58 um), and the specification gives
       the SRAM straps' ranges. Every SRAM supply pin must hang on the grid
       (``check_power_grid`` in the floorplan stage).
     - floorplan stage, sign-off power checks
   * - DR46
     - Two sentences contradicted the coordinates: the ends of the rows
       (y above 911.66 um) are not beside the branch pins (up to 901.66 um),
       and the edges are free up to the lower row, not the channel.
     - low
     - Reworded.
     - this review
   * - DR47
     - "Shown to one decimal" accepts 45.95% to 48.35%, and "the frozen core
       is the one its netlist gives" read literally rejects any later
       netlist.
     - low
     - The rule is the shown figure, on purpose, because the frozen start is
       only 0.01 point above 46%, so a later netlist a few cells smaller
       still passes. The second rule now says that ``frozen_core`` must equal
       the core of ``frozen_netlist``.
     - ``make check-floorplan-fault`` (overfull and underfull netlists)
   * - DR48
     - The east SRAMs of the rows stood 0.33 site off the site grid (x =
       999.52 um), so the documented place would not be the built one if
       snapped.
     - low
     - Both rows sit on the site grid, the east SRAMs at x = 1,058.40 um
       (gap 259.36 um, span 1,016.74 um), and the check reads the placed
       coordinates.
     - ``make check-floorplan``
