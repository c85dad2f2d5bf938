Verification
============

The IQC block is verified at its ports by one self-checking testbench,
``tb/iqc_tb.sv`` (top ``iqc_tb``, the block instantiated once as ``dut`` with
``TAPS`` at its default of 1). The expected values come from a bit-exact
Python model of :doc:`specification` and :doc:`interface`,
``model/iqc_model.py``, which was written from the documents alone. Short runs
are compared sample by sample with the model. Long runs, which would need too
much data, are generated inside the testbench and checked against properties
that follow from the specification.

The testbench runs from the repository root with ``+test=NAME``. Each run ends
with ``BENCH PASS`` or ``BENCH FAIL`` and a count of errors.

.. code-block:: text

   make -f tb/bench.mk bench            # every run in Verilator, logs in build/tb/
   make -f tb/bench.mk bench-workload   # one run
   make -f tools/sim.mk sim             # every run in the four-state simulator
   python3 model/make_cases.py          # regenerate tests/cases/

The commands of the simulator are kept in ``tools/`` with the other tool
settings.

Testbench
---------

``clk`` runs at ``+period_ns`` and ``pclk`` at 20 ns, started 3.1 ns off
the core clock. Sign-off, CI and the long runs give ``+period_ns=6.667``,
the period of release 2.0. The simulator rounds the half period to its 1 ps
precision, so ``clk`` runs at 6.668 ns there (edge 3,000 at 20,000.666 ns in
a check of the same clock process). Three core cycles then last 20.004 ns,
so each ``pclk`` edge comes 4 ps earlier against the core's rising edges
every bus cycle and meets one about every 1,670 bus cycles (33 us). Every
run passes at this ratio. Both resets start released
and fall after five ``pclk`` cycles, so that the synchronized resets also see
a falling edge in a simulator that starts every register at zero.

The testbench counts cycles from cycle 0 of the last core reset as
:doc:`interface` defines it, and drives every input on the falling edge of its
clock. It contains these parts:

- A symbol memory that stores every request per branch and answers exactly
  four cycles later with ``x[n-N]``, ``x[n-G]`` and ``x[n-N-G]`` of that branch.
  It can withhold the answer to a given request, answer in a cycle with no
  request, and keeps its contents across core resets, as a real memory would.
- An APB master with wait states, error responses and abandonment when
  ``presetn`` falls, and a monitor that checks in every ``pclk`` cycle that
  ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are zero outside the ending
  cycle of an access and that ``apb_slverr`` goes with zero data.
- A tracker driver that presents one-cycle words with and without
  ``trk_good``.
- A plan of samples and tracker words at given cycles, which the cycle
  process presents, for runs that need a sample in an exact slot.
- A signal generator with cyclic-prefix symbols of random QPSK and 16-QAM-like
  points, noise, DC offset, amplitude imbalance (an image), a carrier frequency
  offset and fades, one per branch.
- A slot checker that runs in every cycle of every run. It models the input
  registers and the slot rule, so it knows for every sample the cycle of its
  request (slot + 2) and of its output (slot + 9). It checks ``fft_valid`` and
  ``sym_req_valid`` in every cycle, the branch of every request, that
  ``fft_i``, ``fft_q``, ``sym_req_branch`` and ``sym_req_data`` hold between
  pulses, that the FFT data and the request's branch and data are zero in
  reset, and it measures the latency of every sample.
- A restore spacing check that runs in every cycle of every run (see Restore
  spacing below).
- A handshake check bound into the crossing, compiled with the testbench
  outside sign-off's bench (see Handshake check below).

Cases from the model
~~~~~~~~~~~~~~~~~~~~

``model/make_cases.py`` writes the cases into ``tests/cases/<case>/`` as
``$readmemh`` files. A case has one segment per core reset. For each segment
it holds the input events by cycle (samples, tracker words and unasked
answers), the APB writes (before the traffic, at a given cycle, or in a pause
of at least 1,000 cycles in the inputs where they change the configuration),
the requests whose answers are withheld, and the expected FFT outputs and
requests with their cycles. ``checks.hex`` lists the registers and SRAM words
read back at the end. The testbench compares every FFT sample and every
request with the model, and in the cycles between pulses it compares the held
values. The model places the samples by the slot rule, so overruns, the
tracker timing and the default configuration after a core reset come out as
the block should show them. A segment that ends in a core reset gives the
cycle of the reset and how long ``rst_n`` stays low: a given number of cycles
with quiet inputs, or by default ten cycles with noise.

The cases use the smallest legal sizes, ``NLOG2 = 11`` and ``GUARD = 64``, with
``WINDOW = 1900``, so that the correlation peak of a symbol sits at window
position 211.

From release 1.2 on ``ADAPT_EN`` resets to 0, so every case whose traffic
runs the corrector writes ``CTRL`` = 0x7F before its traffic. ``workload``
writes it last, after the rest of the configuration, as the firmware does.
With the bit set the model gives the same outputs and requests as in release
1.1, and only the APB writes and the read-back lists of these cases changed.
``first_cycle`` stays on the defaults, so its taps and moments now stay at
zero. Every case reads ``ID`` back at the end. The generated runs write
``CTRL`` = 0x7F with their sizes, and ``largest`` and ``broadcast`` with
their configuration.

Restore spacing
~~~~~~~~~~~~~~~

A restore is carried out at the end of the 8-sample hold that follows a fade,
and a fade that starts inside the hold drops it. The next restore of the same
branch needs a fade that starts on the first restored sample or later, at
least one sample in that fade and another hold, which makes 10 samples of the
branch. A branch enters the pipeline at most once every 4 cycles, so two
restores of one branch are at least 40 cycles apart. The reads of a restore
start at the fade end, and with ``AMP_SHIFT = 0`` a fade can start on the
first sample of the hold and end on the second, so two fade ends of one
branch are at least 2 samples, or 8 cycles, apart.

The claim is checked in every run by assertions in the logger itself
(``g_spacing`` in ``rtl/iqc_logger.sv``), because the testbench works at the
ports only. For each branch and each distance below the bound, one assertion
looks back that many cycles from a restore (``restore_valid`` and
``restore_branch``) or a fade end (``fade_end`` in the Y stage) and fails if
the same branch had one there. Only ``fade`` has fades, and two fade ends of
branch 2, and later of branch 1, come there exactly 8 cycles apart. The check
failed, as it should, in a scratch copy with the fade-end bound raised to 9
cycles ("two fade ends of branch 2 8 cycles apart", ``+test=fade``), and the
testbench's earlier form of the same check failed on a scratch logger that
carried out every restore a second time 8 cycles later.

Two fade ends 8 cycles apart leave the first restore too little time for its
four reads when other requests on the same history SRAM hold them back, so
the next fade end can come while a word of the dropped restore is still on
its way. The end of ``fade`` drives this on branch 1. Branches 0 and 1 fade
together, branch 1 fades again on the first sample of its hold, and branch
0's fade ends 3 cycles after branch 1's first. Branch 0's restore reads then
go first and hold back the last read of branch 1's first restore until the
cycle of branch 1's second fade end. DC, taps, estimate and logging are
stopped (``CTRL`` = 0x64), so we can read the restored state from the
registers and compare it with the record words read over APB. The double fade
is run three times:

.. list-table::
   :header-rows: 1

   * - ``RESTORE_DIST`` at the two fade ends
     - Required of branch 1
     - Result
   * - 3 and 3
     - record ``wp - 3``
     - pass
   * - 3 and 6
     - record ``wp - 6``, every word
     - pass (before DR20: taps and moments of record ``wp - 6`` but DC
       and estimate of record ``wp - 3``)
   * - 6 and ``valid + 1``
     - zero state, ``wp`` and ``valid`` kept
     - pass (before DR20: zero taps but DC and estimate of record
       ``wp - 6``)

The last two rows failed on the logger before DR20, in Verilator and in the
four-state simulator alike (``BENCH FAIL 4 errors``). The word that came back
after the second fade end was written into the staging register and marked
the restore as staged, so the later restore kept it and stopped reading.
With one distance at both fade ends the stray word belongs to the same
record, which is why only a change of ``RESTORE_DIST`` between the two fade
ends showed the fault. A fade end now drops its branch's history reads that
are still in flight, and all three rows pass. The fade run starts the write
of ``RESTORE_DIST`` 3 cycles before the slot of branch 1's first fade end. A
configuration write takes effect 8 to 10 cycles after the testbench starts
it, depending on the phase of ``pclk``, so the new distance is in force
between branch 0's fade end and branch 1's second. The pointers of the two
branches confirm this at the ports, and the run fails if they do not.

In release 1.0 the mutant check left a survivor in the logger's read grant
(``read_wanted`` stuck at 1), which could not differ from the design at the
ports once DR20 was fixed. Release 1.1 removed ``read_wanted``, because
``reads_left`` is never non-zero without it.

Handshake check
~~~~~~~~~~~~~~~

An APB reset must leave no core register half-updated. The registers of the
crossing's core end (``serve_state``, ``acknowledge``, both flops of the
request synchronizer, ``corr_read_req``, ``hist_read_req``,
``hist_answered``, the read memory and address, ``reloaded``, ``capture``,
``cfg_restart``, ``cfg_captured`` and the core's ``cfg``) feed ``clk``
registers that only ``rst_n`` resets. If one of them changed between two
``clk`` edges, for example by an asynchronous clear from ``presetn``, two
registers that sample it at the next edge could resolve differently, and a
read pipeline could wait for ever or a configuration word be half taken. A
zero-delay simulation cannot show that split, so we check the structure that
rules it out.

``iqc_tb_handshake_check`` in ``checks/handshake_check.sv`` is bound into
``iqc_cdc``. It notes the time of every rising ``clk`` edge and fails the run
through the testbench's ``fail()`` when any of these signals changes at
another time while ``rst_n`` is high, naming the signals that changed. For
each fall of ``presetn`` it prints the state of the core end. Sign-off's
design check counts a bind as reaching inside the design, so the file is not
part of the testbench's file list. ``make -f tools/sim.mk sim-handshake``
compiles it with the testbench in the four-state simulator and runs
``apb_resets`` and ``adapt_default``, and ``make check`` runs it as its
``handshake`` step. The target fails unless both runs pass and the printed
falls include one with the core end busy and one with it idle after a
reload, so a bind that has lost its target fails too (the simulator only
warns of it).

``apb_resets`` drops ``presetn`` between ``clk`` edges with the core end
idle and ``reloaded`` set, and while it serves a write, a status read and a
correlation SRAM read (2 to 17 ``clk`` cycles after the setup phase, 2 ns
after a ``clk`` edge). After each cut read, a ``TRK_INT`` read and an
``SRAM_LO`` read must end with OKAY, which the testbench checks in every
simulator. On the release 3.0 RTL the check fails 51 times in
``apb_resets`` (first "core end of the APB handshake changed between clk
edges, 3.774 ns after one: reloaded"), and the falls reach serve states 0,
1 and 2.

The check also watches the held vector (``held_reload``, ``held_kind``,
``held_index``, ``held_select`` and ``held_cfg``), which the core captures
and which has no reset. It takes ``apb_rst_n``, the synchronized request and
the acknowledge at every rising ``pclk`` edge, before the edge's own
updates, and fails the run when the vector changes after an edge at which
the bus side was in reset or either signal was high. Each printed fall of
``presetn`` also gives both request flops and the held kind, so the log
shows the falls that meet a configuration write in flight (six in
``apb_resets``, with the request in the first flop or in both). On the RTL
at commit ``f6aaf13`` the check fails 58 times in ``apb_resets`` (first
"held vector loaded with apb_rst_n 0, request 0 and acknowledge 0 at the
pclk edge: held_reload, held_index, held_select, held_cfg"), and it fails
the same way with ``tests/faults/held_gate_in_reset.patch``. Only the
``apb_rst_n`` term was seen to fail. No fault at hand loads the vector while
the request or the acknowledge is up.

Configuration write cut by presetn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core may capture a configuration write that ``presetn`` abandons, in
the one to three ``clk`` cycles after the fall, and it takes the whole
vector or none of it (:doc:`interface`, Reset and start-up). Up to commit
``f6aaf13`` the send state's reset values opened the held vector's clock
gate at every ``pclk`` edge of an APB reset. The vector then took the
defaults, and a core that captured after the first such edge ran on them
while ``presetn`` was still low.

At 6.668 ns this happens only in a narrow band of clock phases. The
crossing of a write starts at the second rising ``pclk`` edge after its
setup phase, and the core captures it at the third ``clk`` edge after that.
The capture comes after the next ``pclk`` edge only when the start edge
follows a ``clk`` edge by less than 3 x 6.668 - 20 = 0.004 ns. The bus clock
moves 4 ps against the core clock every bus cycle, so one bus cycle in
1,667 (33 us) has that phase, and the run waits for it before each write.

The outputs are judged without the model. Each branch gets one steady sample
every four cycles, ``CTRL`` is 0 (no DC removal, adaptation or fades), and
``BASE_FREQ`` is set from ``EST`` and ``TRK_INT`` so that ``f`` is a whole
number of quarter turns (1, 2, 3 and 1 on branches 0 to 3, read back in
``FREQ``). A step of a quarter turn moves the derotator's quadrant by one
and leaves the residual angle as it was, so each output is the one before
it with I and Q swapped and one of them negated, exactly. The write sets
``BASE_FREQ2`` to one quarter turn, and ``presetn`` falls 21.0, 32.5, 37.5,
43.0, 49.5 and 55.0 ns after the setup phase, for 2, 3 or 4 bus cycles.
Until the reload after the release can reach an output, branches 0, 1 and 3
must keep their turn, and branch 2 its old turn or, from one output on, the
new one. The reload's request rises at the third rising ``pclk`` edge after
the release at the earliest, and its capture reaches an output 15 ``clk``
cycles after that edge at the earliest, so the outputs are checked up to 10
cycles after it. Once the reload is done, ``BASE_FREQ2`` must read 0 and
each ``FREQ`` must read ``EST`` plus ``TRK_INT``, and the six writes must
show both outcomes.

With ``apb_rst_n`` in the enable of the gate, branch 2 keeps its value when
``presetn`` falls 21.0 and 32.5 ns after the setup phase, before the request
reaches the first synchronizer flop, and takes the write at the four later
placements. On the RTL at commit ``f6aaf13`` and with
``tests/faults/held_gate_in_reset.patch``, the run fails at 37.5, 43.0 and
49.5 ns on every branch, 12 errors in all, first "BASE_FREQ2 write cut by
presetn 37.5 ns after its setup phase, 102.5 ns after presetn fell: branch 3
output (56, 622) after (56, 622) is 0 quarter turns, expected 1". The
four-state simulator gives the same 12 errors, and at 7.3 ns the run fails
too (first at 37.5 ns, on branch 2).

Fade settings in traffic
~~~~~~~~~~~~~~~~~~~~~~~~

The logger keeps its own copies of the fade settings, each loaded through a
clock gate one or two cycles after the core captures a configuration, so
that the stage that uses it sees the value of the sample's slot cycle
(:doc:`interface`, Where requests meet). The end of ``fade`` writes ``FADE``
so that the capture falls among the slots of four deciding samples, one of
each branch, in four consecutive cycles. With ``AMP_SHIFT = 0`` the
amplitude is ``8 (|I| + |Q|)`` of the last sample alone, so one sample
between the old and the new threshold decides. The first write raises
``FADE_LOW`` from 200 to 1000 under samples of amplitude 600. The second,
with every branch in a fade, lowers ``FADE_HIGH`` from 4000 to 2000 under
samples of amplitude 3000.

The ports do not show in which cycle the core captures a write, so the run
finds that first. It starts a write of ``CTRL`` that clears ``TRK_EN`` at a
falling ``pclk`` edge and presents tracker words in the 16 cycles from the
second cycle on, with offsets 1, 2, 4 and so on and ``TRK_SHIFT = 0``. A
word is integrated only while ``TRK_EN`` is still in force, so ``TRK_INT``
gives the first cycle of the new value. The ``FADE`` write then starts at a
falling ``pclk`` edge at the same phase of ``clk``, and the crossing takes
the same number of cycles (7 for both writes in ``make -f tb/bench.mk
bench-fade``). A copy that loads one cycle early makes the sample whose slot
is one cycle before the capture decide with the new value, and one that
loads a cycle late makes the sample in the capture cycle decide with the old
one. Both fail the run.

Mutants
~~~~~~~

Sign-off's mutant check on the 1.1 RTL (``make signoff`` at ``cad047c``)
caught 27 of 30 mutants and 17 of 20 in control logic (90% and 85%, against
bars of 85% and 70%), with the testbench of release 1.0. Five survivors
called for runs that the testbench lacked, and release 1.2 adds a run for
each. Two of them are now caught. The other three reach the changed logic
but cannot change an output, or change only what the interface leaves open,
and stay in ``tb/pending`` with the reason. The sixth survivor, the
saturation compare against 2047 turned into 2046, cannot change an output,
since 2047 still saturates to itself.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant
     - Run
     - Result
   * - 20, ``u_gi_corr.stale[2]`` stuck at 0: a timing change marks branch
       2's bank stale for one cycle only
     - ``guard_change``, ``WINDOW`` changed between two samples
     - caught: branch 2's next sample goes on from position 10 and logs no
       record
   * - 90, ``u_gi_corr.waiting`` never reset (the mutant check takes the
       valid bit of wait stage 2)
     - ``apb_resets``, a pulse in test mode in each cycle of a request's
       wait
     - caught: after the pulse 3 cycles after the request, ``MISSING0``
       reads 1
   * - 103, restart of history memory 0 stuck off (logger)
     - ``fade``, the three double fades
     - survives, no output differs
   * - 23, ``~first_window`` stuck at 1 in the window's slot read
     - none
     - survives, only the wait states of an APB read can differ
   * - 107, ``u_window.r1_valid`` never reset
     - ``window_first``, core reset in an SRAM read
     - survives, no output differs
   * - 90 of the release 3.0 draw, the ``WIN_SCALE`` compare in
       ``u_gi_corr.request_enable`` stuck at 0
     - ``guard_change``, ``WIN_SCALE`` changed between two windows with
       ``GUARD`` 1
     - caught: word 0 of the next window is scaled with the old
       ``WIN_SCALE``
   * - 92 of the release 3.0 draw, ``cfg.freq_en`` stuck at 1 in
       ``u_window.update_now``
     - ``freq_loop``, a searched window with ``FREQ_EN`` clear
     - caught: ``EST`` moves 1,028 samples after the window

The release 3.0 draw numbers its mutants afresh, so its 90 is not the 90 of
the 1.1 draw above. Its mutant 90 lets the correlator's request registers
take a new ``WIN_SCALE`` only when the window position changes. The position
stays the same between two windows, and with ``GUARD`` 2 or more the add
phase moves it again before the window starts. With ``GUARD`` 1 the clear
is the sample just before window position 0, so that position is the first
request whose scale differs. ``guard_change`` therefore changes
``WIN_SCALE`` from 8 to 6 between two windows at ``GUARD`` 1 and checks
words 0 and 1 of the next window bit for bit. A change inside a window, with
the four branches at one position, shows the mutant only when the core
captures it between two of those branches' slots. The ``WIN_SCALE`` change
of ``freq_loop`` comes in a pause, in which the registers follow the
position of each slot's branch, and does not catch it.

Mutant 103 takes away the drop of a branch's history reads at its fade end
(DR20). In the double fades a word of branch 1's dropped restore then still
reaches the staging register, one or two cycles after the second fade end. The
restore that this fade end starts reads all four words of its record after
that word, and it is carried out in the last held sample, 8 samples or at
least 32 cycles later. The other branch cannot keep the memory busy for that
long, since its fade ends are at least 8 cycles apart, each with four reads,
and it logs no record while held. So the stray word is always overwritten
before it is used. Release 1.0 stopped reading once a restore was staged
(``read_wanted``), and there the stray word stayed, which is what DR20 found.

Mutant 23 makes the window read its word in first-window mode too. A search
never meets such a read of its own memory, because a search follows a
complete window, which clears first-window mode, and the branch's next
window begins at least a symbol later. So the extra read can only hold back
an APB read of that SRAM by one ``clk`` cycle, from the window's read to the
cycle after it. The window writes the word two cycles after its read, so
the APB read returns the same word either way, and the interface leaves the
number of wait states open. No check that accepts every allowed outcome can
catch it.

Mutant 107 can leave ``r1_valid`` set only in a core reset without a clock
edge, that is a pulse with ``test_mode`` set, since any clock edge in reset
loads it from the cleared read request. The SRAM reads of ``window_first``
give such pulses in every cycle of a read. The stray acknowledge that
follows comes two cycles after the pulse, when the crossing's core side,
cleared by the same pulse, serves nothing until the reload, so it is
ignored.

Each of these mutants, the two one-cycle slips of the logger's configuration
copies and a window whose read wait is never reset are kept as patches of
``rtl/`` in ``tests/faults/``, whose first lines name the fault and the run
that fails, if any. A patch is tried on a copy of ``rtl/`` in the build
folder, which ``BENCH_RTL_DIR`` gives to the bench:

.. code-block:: text

   mkdir -p build/fault && cp -r rtl build/fault/
   patch -p1 -d build/fault < tests/faults/mutant_gi_stale.patch
   make -f tb/bench.mk bench BENCH_RTL_DIR=build/fault/rtl BENCH_BUILD=build/fault
   make -f tools/sim.mk sim-guard_change BENCH_RTL_DIR=build/fault/rtl BENCH_BUILD=build/fault

.. list-table:: Each patch on a copy of ``rtl/``, ``make -f tb/bench.mk bench``
   :header-rows: 1
   :widths: 24 14 62

   * - Patch
     - Run that fails
     - First message
   * - ``mutant_gi_stale``
     - ``guard_change``
     - branch 2 status 00010108 after a WINDOW change between two samples,
       00010108 before: expected first-window mode, wp 2, valid 2
   * - ``mutant_gi_waiting``
     - ``apb_resets``
     - MISSING after a reset pulse 3 cycles after the request of branch 3:
       read 108 gave 00000001, expected 00000000
   * - ``logger_copy_early``
     - ``fade``
     - FADE_LOW from 200 to 1000: branch 2 with its slot -1 cycles from the
       capture, fade 1, expected 0
   * - ``logger_copy_late``
     - ``fade``
     - FADE_LOW from 200 to 1000: branch 3 with its slot 0 cycles from the
       capture, fade 0, expected 1
   * - ``window_read_waiting``
     - ``window_first``
     - APB access to 044 never ends (then: SRAM_LO after a reset pulse 8
       cycles into an SRAM read: read 044 gave 00000000, expected 57e3811e)
   * - ``mutant_logger_restart``, ``mutant_window_first``,
       ``mutant_window_r1``
     - none
     - every run passes

The five patches that fail give the same messages on the 1.2 copy. Sign-off's
mutant check with this testbench, run on the 1.1 RTL put in the place of the
1.2 copy (``signoff run signoff/iqc.toml --only mutants -j 4``), draws the
same mutants and catches 28 of 30 and 18 of 20 in control logic (93% and 90%).
Mutant 20 is caught by ``guard_change`` and 90 by ``apb_resets``, and 23, 30,
103 and 107 survive.

The two mutants of the release 3.0 draw and a planted fault for each rule
check of the runs table below are kept in the same way. The mutants were
run in Verilator with ``make -f tb/bench.mk bench-RUN``, the other faults in
the four-state simulator with ``make -f tools/sim.mk sim-RUN``, both with
``BENCH_RTL_DIR`` on a patched copy. The first message that belongs to the
fault is given.

.. list-table:: Faults of the release 3.0 mutants and of the rule checks
   :header-rows: 1
   :widths: 24 14 62

   * - Patch
     - Run that fails
     - First message
   * - ``mutant_request_scale``
     - ``guard_change`` (``freq_loop`` passes)
     - WIN_SCALE from 8 to 6 between windows, GUARD 1: branch 0 word 0 is
       ffffe0ffffdc, expected ffffc3ffffe0, before ffffe6ffffd6
   * - ``mutant_update_freq_en``
     - ``freq_loop``
     - EST of branch 0, 1,028 samples after a window with FREQ_EN clear:
       read 10c gave 00000668, expected 00000000
   * - ``corr_en_ignored``
     - ``freq_loop``
     - CORR_EN cleared inside the window: branch 0 status 00030304,
       expected first-window mode
   * - ``freq_shift_at_search``
     - ``freq_loop``
     - FREQ_SHIFT 2 to 0 after the search: branch 0 EST 716 after the
       1,024th sample, before 409, expected with the new shift 1636
   * - ``fade_end_enable``
     - ``fade``
     - FADE_EN clear, a sample at FADE_HIGH in a fade: branch 0 status
       0001010f, expected armed 1, fade 0, held 1
   * - ``fade_end_armed``
     - ``fade``
     - AMP_SHIFT 3, a sample at FADE_HIGH with the detector disarmed:
       branch 0 status 0001010b, expected armed 0, fade 0, held 1
   * - ``fade_arming_kept``
     - ``fade``
     - AMP_SHIFT 3, a sample at FADE_HIGH with the detector disarmed:
       branch 0 status 0001010d, expected armed 0, fade 0, held 1
   * - ``apb_access_phase``
     - ``apb_resets``
     - ID: read of 000 ended after 1 wait states, expected 0 (then every
       refused access, such as "NLOG2 below its range: access to 00c ended
       with slverr after 1 wait states, expected none")
   * - ``apb_reset_late``
     - ``apb_resets``
     - ID with its setup phase in bus cycle 3 after presetn: read of 000
       ended after 1 wait states, expected 0 (3 and 2 wait states in bus
       cycles 1 and 2)
   * - ``request_reset_kept``
     - ``core_reset``
     - sym_req_branch 0 and sym_req_data 35a341 in reset, expected zero
       (the four-state simulator also shows them unknown in the first
       reset)
   * - ``mom_index``
     - ``adapt_default``
     - ADAPT_EN set 500 samples later: MOM01: read 144 gave 001a0035,
       expected 00000000
   * - ``held_gate_in_reset``
     - ``apb_resets``
     - BASE_FREQ2 write cut by presetn 37.5 ns after its setup phase, 102.5
       ns after presetn fell: branch 3 output (56, 622) after (56, 622) is 0
       quarter turns, expected 1

``held_gate_in_reset`` is written against the crossing with ``apb_rst_n`` in
the enable of the held vector's gate, and it was tried on such a copy in
Verilator and in ``make -f tools/sim.mk sim-handshake``, where the handshake
check fails with it too (see Handshake check).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Case ``workload``: four branches at one sample every four cycles for
       7,500 samples each, every branch at all four arrival phases, DC, image,
       frequency offsets, base frequencies and tracker words. ``CTRL`` is
       written last, with ``ADAPT_EN`` set.
     - Bit-exact outputs and requests, all status registers, correlation and
       history words. Prints ``FIGURE samples_per_kcycle`` and ``FIGURE
       latency_cycles`` and checks that every branch shows latencies 10 to 13.
     - DR1, DR12
   * - ``dc_offset``
     - Generated, four branches, 50 symbols with DC offsets of 20 to 100 LSB
       (``DC_SHIFT = 14``).
     - Every fourth symbol and the last four: peak position 211 within 3,
       angle within 900 units, peak word within 20% of ``G P / 64 /
       2**WIN_SCALE``. At the end: estimates, DC estimates, no missing or
       unasked answers.
     - DR2
   * - ``missing_answer``
     - Case ``missing_answer``: branches 1 and 3 at irregular intervals, a
       withheld answer at position 100 of a window of branch 1 and one on
       branch 3, unasked answers, three samples on branch 3 too early.
     - Bit-exact outputs, ``MISSING``, ``OVERRUNS``, ``ANSWER_ERR``, the
       spoiled window unsearched and the next window correct (all 256 words of
       branch 1).
     - DR2
   * - ``core_reset``
     - Case ``core_reset``: four segments on branch 0. ``rst_n`` pulses in
       traffic 100 samples before a symbol boundary, after one write and after
       two writes of ``TRACK``, with noise on every input while it is low.
       The third reset is two cycles long, right after a request whose answer
       is withheld.
     - Bit-exact outputs after each reset, including ``BASE_FREQ0`` restored
       by the reload, status and SRAM words at the end. A request cut off by
       the reset is not counted in ``MISSING`` afterwards.
     - DR2, DR4
   * - ``guard_change``
     - Generated, two branches, ``GUARD`` 64 then 32 then 48 written in
       traffic. Then ten samples on each branch and a ``WINDOW`` change
       between two samples of every branch.
     - First-window mode set by the change and cleared by the next complete
       window, peak, angle and magnitude for the new length, no missing
       answers. After the ``WINDOW`` change, first-window mode, and the next
       sample of each branch at position 0, so it logs a record (``wp`` and
       ``valid`` one up). This catches mutant 20. Then, after a core reset,
       ``WINDOW`` at L (2112) and at 131,071 with four generated branches:
       first-window mode kept, ``PEAK`` and ``EST`` zero and ``FREQ`` equal
       to ``BASE_FREQ`` plus ``TRK_INT`` after 4,800 and 2,800 samples.
       Last, after a core reset, ``GUARD`` 1 with four generated branches in
       step, and ``WIN_SCALE`` from 8 to 6 between the windows of symbols 1
       and 2: words 0 and 1 of the second window bit for bit, averaged from
       the words before and the sum of ``t_add`` over the samples in the
       symbol memory. This catches mutant 90 of the release 3.0 draw.
     - DR2
   * - ``freq_loop``
     - Generated, four branches for 80 symbols: 0.2 spacing, 0.49 then 0.51
       spacing, -0.35 spacing with tracker words from the residual, and 0.2
       spacing with noise and image. Three changes in traffic: ``CORR_EN``
       cleared at position 128 of the first eligible window (symbol 1) and
       set after it, ``FREQ_SHIFT`` from 2 to 0 600 samples after the window
       of symbol 3 and back after its update, and ``WIN_SCALE`` from 8 to 6
       in a pause at position 200 of the window of symbol 5, after branch
       0's sample there and before those of the other branches.
     - Estimates within 3 LSB (24 with noise) from symbol 30, branch 1 only
       between the two offsets after the change, ``TRK_INT`` within 4,096.
       At the end, 32 valid records and no hold on every branch. Prints the
       estimates and ``TRK_INT`` at each check and the largest error. After
       the ``CORR_EN`` window, ``PEAK`` 0 and first-window mode on every
       branch. ``EST`` after the 1,024th sample equal to the update with the
       new ``FREQ_SHIFT`` from the angle in ``PEAK``. Word 200 of every
       branch bit for bit, branch 0's with the old ``WIN_SCALE`` and the
       others with the new one. The long run ``freq_loop_300`` is the same
       with ``+symbols=300``. Then, after a core reset, ``NLOG2`` 11,
       ``GUARD`` 41, ``WINDOW`` 1900, ``FREQ_SHIFT`` 0 and ``FREQ_EN``
       clear: ``EST`` stays 0 1,028 samples after the first searched window
       (its last position is sample 4,244), which catches mutant 92 of the
       release 3.0 draw. With ``FREQ_EN`` set again, branches 0
       and 2 stop 1,023 samples after the next window and branches 1 and 3
       after 1,022, and a ``WINDOW`` write in the pause is a timing change.
       ``EST`` reads 0 in the pause and after the 1,024th sample, and
       ``FREQ`` equals ``BASE_FREQ`` plus ``TRK_INT``, while the angle in
       ``PEAK`` would give a non-zero update.
     - DR3, DR13
   * - ``apb_resets``
     - Case ``first_cycle`` (samples from cycle 0 on the default
       configuration, ``ADAPT_EN`` clear), then register accesses and resets
       of either side.
     - In ``first_cycle``, taps and moments at zero. ``ID`` (0x49514302),
       ``PARAM``, defaults (``CTRL`` 0x7D), range, alignment, read-only and
       unmapped errors, reserved bits, sign extension. The local reads and
       every refused access end with no wait state. An ``ID`` read takes two
       wait states with its setup phase in the bus cycle in which
       ``presetn`` rises, one in the next and none in the third. Accesses
       during and
       right after a core reset, ``rst_n`` 0 to 3 cycles after a write or
       read starts, ``presetn`` 0 to 3 cycles after a write starts, the first
       access after each release, tracker words with and without
       ``TRK_EN``. With
       ``test_mode`` set, a ``rst_n`` pulse between two clock edges while a
       request waits for its withheld answer: ``MISSING`` and ``ANSWER_ERR``
       stay zero. The same with the pulse, and then with a reset of one
       cycle, in each of the seven cycles from the request to the end of its
       wait. This catches mutant 90. With the core running, ``presetn`` low
       for 1 to 5 bus cycles, then a read of ``STATUS0``, ``OVERRUNS1``,
       ``PEAK2`` or ``TRK_INT`` or a write of ``BASE_FREQ3`` with its setup
       phase in the first, second or third bus cycle after the release:
       every access waits for the reload and ends with OKAY, a read returns
       the core's word and the write is in force in ``BASE_FREQ3`` and
       ``FREQ3``. ``presetn`` falling between ``clk`` edges while the core
       end is idle or serves a status or SRAM read, after which the next
       accesses end with OKAY (see Handshake check). A ``BASE_FREQ2`` write
       cut by ``presetn`` at six placements, each at the clock phase at
       which the core captures after the next ``pclk`` edge: every branch's
       outputs keep their quarter-turn steps until the reload, branch 2's
       old or new ones, and the defaults are read back after it (see
       Configuration write cut by presetn).
     - DR4, DR17, DR18
   * - ``fade``
     - Case ``fade`` with random history contents at start (three fades on
       branch 0, in symbols 1, 5 and 6, and one on branch 1 in symbol 4 that
       restores record 1, its restore reads meeting a record write of branch
       0). Branch 2 logs eight records, then, after a pause in which
       ``AMP_SHIFT`` becomes 0 and ``RESTORE_DIST`` 3, three fades end and
       start again on the first, last and fourth sample of the restore hold,
       with a record logged between the second and the third. Then generated
       traffic on four branches with a 20-symbol fade on branch 1, and at
       the end three double fades on branches 0 and 1 whose restore reads
       overlap (see Restore spacing). Last, after a core reset, with
       ``AMP_SHIFT = 0``, two writes of ``FADE`` that the core captures two
       cycles and one cycle after, in, and one cycle before the slots of four
       deciding samples, one of each branch (see Fade settings in traffic).
       After the arming with ``AMP_SHIFT`` 0, every branch in a fade:
       ``FADE_EN`` cleared and a sample at ``FADE_HIGH``, then ``FADE_EN``
       set, a new fade, ``AMP_SHIFT`` raised to 3 after 16 samples, a
       sample at ``FADE_HIGH`` while the detector is disarmed, and low
       samples up to and past sample 32.
     - Bit-exact outputs and history words, ``wp`` and ``valid``, and on
       branch 2 the restored taps, DC and estimate through the outputs after
       each hold. In the generated part: branch 1 held, its estimate frozen
       during the fade and back near its offset afterwards, ``FREQ`` equal to
       the estimate, 32 records on the other branches. After each double
       fade, ``wp``, ``valid`` and the restored taps, moments, DC and
       estimate of both branches against the record words. A deciding
       sample starts (``FADE_LOW`` raised) or ends (``FADE_HIGH`` lowered) a
       fade exactly when its slot is the capture cycle or later. Last,
       with ``FADE`` 0xFFFFFFFF and ``AMP_SHIFT`` 0, 4 and 11, each after a
       core reset: ``STATUS`` bits 2 to 0 are 000 after ``2**(AMP_SHIFT +
       2) - 1`` samples, 100 after one more and 111 after the next. The
       sample that starts the fade still adapts the taps and moments, and
       the next one does not. After the last two steps, ``STATUS`` bits 2
       to 0 at each step: both fades end, the branch leaves the hold 8
       samples after the end, bit 2 keeps its value from the ``AMP_SHIFT``
       write until the branch's next sample and reads 0 from then until
       sample 31 has passed, and no fade starts before sample 32.
     - DR5, DR6, DR16
   * - ``window_first``
     - Case ``window_first``: windows of another signal, a core reset, then a
       first window cut short by a withheld answer. Then 64 generated symbols
       at the largest level that does not clip, with ``WIN_SCALE = 0``.
     - All 256 words after the reset bit-exact. In the generated part, peak,
       angle within 300 units, magnitude within 20% and no saturated word.
       At the end, ``presetn`` falls while an SRAM read waits behind the
       search of its branch: the read is abandoned, and the reload of the
       defaults sets first-window mode and makes ``FREQ`` equal ``EST`` plus
       ``TRK_INT`` on every branch. Then the core is reset 0 to 15 cycles
       after the start of a correlation SRAM read, by a 1 ns pulse with
       ``test_mode`` set and by 8 cycles of ``rst_n``: each read ends with
       OKAY and the stored word or with ``apb_slverr``, each sweep shows
       both, and the next read returns the word.
     - DR7, DR15
   * - ``frame_gap``
     - Case ``frame_gap``: frames of two symbols with a 700-sample gap. Then,
       after a core reset, case ``search_edge``: branch 2 with ``WINDOW`` at
       ``L - 1``, so that the largest word of each window is its first, and
       each search starts as the window's last word is written.
     - Bit-exact outputs, all 256 words, peak and estimate after each gap.
       In ``search_edge``, bit-exact outputs, ``PEAK`` and the words at both
       ends of the window.
     - DR14
   * - ``reset_sweep``
     - Both resets before every step, then ``BASE_FREQ0`` at an old value
       and ``ANSWER_ERR`` at a count of unasked answers. A write of
       ``BASE_FREQ0`` and a read of ``ANSWER_ERR`` begin at the same phase of
       both clocks, and ``rst_n`` falls from 70 ns before to 10 ns after the
       edge on which the same access ends without a reset, in steps of 0.5
       ns. Each access is swept twice: with ``rst_n`` low for 8 cycles, and
       low for 1 ns with ``test_mode`` set.
     - After the reload, an OKAY write reads the new value in ``BASE_FREQ0``
       and ``FREQ0`` and an ``apb_slverr`` write the old one. An OKAY read
       returns the count from before the reset, an ``apb_slverr`` read zero,
       and ``ANSWER_ERR`` reads zero afterwards. Each sweep must show both
       outcomes, and prints how many steps ended each way.
     - DR4, DR19
   * - ``adapt_default``
     - Four generated branches with an image, on the default sizes. Both
       resets released in one bus cycle, ``CTRL`` written with ``ADAPT_EN``
       set, ``presetn`` alone in traffic, ``CTRL`` written again, then
       ``rst_n`` alone. After each reset a ``CTRL`` read starts in the first
       bus cycle, and after both resets and after ``rst_n`` a sample of branch
       0 comes in cycle 0.
     - ``CTRL`` 0x7D and ``ID`` 0x49514302 after both resets and after
       ``presetn``, the written 0x7F after ``rst_n``. The sample of cycle 0
       gives its output. ``w[0]`` and ``mom[0]`` of every branch stay at zero
       under traffic until ``ADAPT_EN`` is set and move after it. After
       ``presetn`` they keep the values of the first read, which waits for the
       reload of the defaults, for 500 samples. After ``rst_n`` they adapt
       from zero with no new write. ``TAP_I``, ``TAP_Q`` and ``MOM`` of k = 1
       and 2 read zero on every branch while ``w[0]`` and ``mom[0]`` have
       adapted.
     - DR25
   * - (all)
     - The slot checker, the APB monitor and the restore spacing check run
       in every run.
     - Outputs in every cycle, protocol in every bus cycle, restore spacing.
       ``sym_req_branch`` and ``sym_req_data`` zero in every cycle of a
       core reset, so they read zero until the first request.
     -

The fade run adds ``+verilator+rand+reset+2`` in Verilator, so the history
SRAMs start with random contents. The four-state simulator starts them
unknown, so a restore of a record never written shows as unknown outputs.

The tolerances of the generated runs were set from the spread that the model
shows on the same kind of signal, not from the block's results. A single
window of 64 terms can put its largest word one to three positions from the
true boundary and its angle a few degrees off, so the checks of position and
angle start once a few windows have been averaged.

Checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~

The checks of the change were run on the frozen 1.1 RTL (``make -f
tb/bench.mk bench BENCH_RTL_DIR=rtl BENCH_BUILD=build/tb11``). The checks
that 1.1 passes, because its defaults or its reload already give the
expected value, were each seen to fail on a scratch copy of the 1.2 RTL with
one fault, built with ``BENCH_RTL_DIR`` pointing at the copy. The copies are
not kept.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Check
     - Run
     - Seen to fail on
   * - ``CTRL`` 0x7D and ``ID`` 0x49514302 after both resets and after
       ``presetn``, ``ID`` after ``rst_n``
     - ``adapt_default``, ``apb_resets``
     - 1.1: "CTRL in the first bus cycle after both resets: read 008 gave
       0000007f, expected 0000007d", "ID after both resets: read 000 gave
       49514301, expected 49514302"
   * - ``ID`` at the end of every case
     - every case run
     - 1.1, the only failure of ``workload``, ``missing_answer``,
       ``core_reset``, ``fade``, ``window_first`` and ``frame_gap``
   * - Outputs, taps and moments of ``first_cycle`` on the defaults
     - ``apb_resets``
     - 1.1: 2,183 mismatching cycles from case cycle 17, and "read 120 gave
       fffffd39, expected 00000000"
   * - Taps and moments at zero in traffic after both resets
     - ``adapt_default``
     - 1.1: "branch 0 taps and moment moved from 0000000000000000 to
       0303fc0f9567ef4b"
   * - Taps and moments kept after ``presetn`` in traffic
     - ``adapt_default``
     - 1.1: "ADAPT_EN clear by presetn, 500 samples later: branch 0 taps and
       moment moved from 0183f660014be381 to 009c02b0195bdf77"
   * - Taps and moments move once ``ADAPT_EN`` is set
     - ``adapt_default``
     - a corrector whose copy of ``ADAPT_EN`` keeps its reset value: "ADAPT_EN
       set: branch 0 taps and moment 0000000000000000, ..."
   * - ``CTRL`` keeps the written 0x7F across ``rst_n``
     - ``adapt_default``
     - a ``CTRL`` read that returns the reset value of ``ADAPT_EN``: "CTRL in
       the first bus cycle after rst_n: read 008 gave 0000007d, expected
       0000007f"
   * - Taps adapt after ``rst_n`` with no new write
     - ``adapt_default``
     - a reload after a core reset that sends the defaults: "reload after
       rst_n: branch 0 taps and moment 0000000000000000, ..."
   * - A sample in cycle 0 after both resets and after ``rst_n`` gives its
       output
     - ``adapt_default``
     - reset synchronizers with a third stage: "both resets: the sample of
       cycle 0 gave 0 outputs"

On the 1.1 RTL ``dc_offset``, ``guard_change``, ``freq_loop`` and
``reset_sweep`` pass, and ``freq_loop`` prints the same estimates as on the
1.2 RTL. The access in the first bus cycle after a reset was covered before
for ``presetn`` alone and for both resets in ``apb_resets``, and the sample
in cycle 0 after both resets by ``first_cycle``. ``adapt_default`` adds the
access after ``rst_n`` alone and the sample in cycle 0 after ``rst_n``
alone.

Lockstep against release 2.1
----------------------------

``make lockstep`` runs the current RTL against release 2.1's
(``LOCKSTEP_BASE`` is ``1d77fb6``, the tip of release 2.1). The RTL of
release 3.0's first layout was 2.1's, and eight seeds of 500,000 ``clk``
cycles passed on it. The current RTL differs from 2.1's by five specified
changes of behaviour (the fade detector's arming index, a ``WINDOW`` at L or
above, accesses in the first bus cycles after an APB reset, the frequency
update's deadline and the APB reset's clear of the crossing's core end), and
every seed meets one of them: seeds 1, 4 and 7 diverge at the arming index,
seed 5 at ``WINDOW`` at or above L, and seeds 2, 3, 6 and 8 after an APB
reset. The lockstep is therefore no longer part of CI or ``make signoff``.
The testbench checks each of the five behaviours against the specification
(Runs, above). The run against release 2.0 (``LOCKSTEP_BASE=c4c64c2``) is the
one that release 2.1 was judged by.

Release 2.1 changed registers for power: it gates many of them, rebuilds the
correlator's sample wait and the derotator's result wait as storage written
in place, and loads the window's capture registers only after a read. The
locked testbench checks the specified behaviour, and ``make lockstep
LOCKSTEP_BASE=c4c64c2`` checks that the ports did not change at all. It
takes release 2.0's RTL out of git, gives its modules a ``base_`` prefix
(``checks/prefix_modules.py``), and runs both designs side by side in
``checks/lockstep.sv`` on the same random inputs: both clocks with a random
phase, both resets long and short with pulses in test mode between edges,
branch samples in regular, sparse and too fast runs, symbol answers that are
correct, missing, unasked or random, tracker words, and APB traffic that
sets up configurations in which windows complete, reads every register and
the SRAM windows, and hits unmapped and read-only addresses. Every output is
compared 10 ps before each rising edge of ``clk`` and ``pclk``, and the run
stops at the first difference with the port, the edge and both values. A run
in which ``fft_valid``, ``sym_req_valid`` or ``apb_rdata`` never toggles
fails.

Eight seeds of 500,000 ``clk`` cycles each pass on the 2.1 RTL (about 50 s
with ``make -j3``). ``make lockstep-fault`` plants ``waiting_turn.patch``
into a copy of the RTL and must see the lockstep stop, and it does (at
``apb_rdata``, clock edge 1,264); ``derotator_wait_branch.patch`` stops it
at edge 21 and ``mutant_gi_waiting.patch`` at edge 58,913. A two-state start
needs the resets to fall once after time 0, because a register behind a
closed gate sees no clock edge and takes its reset value only from the
falling reset, so the harness starts with both resets low. The lockstep
leaves scan shift out, and the windows that complete vary from none to 64 a
seed.

Runs at full size
-----------------

The runs above keep ``NLOG2 = 11`` and ``GUARD = 64``, so the position, gap
and request counters and the running sum never come near their widths. Two
long runs drive all four branches at the largest sizes and at a broadcast
mode. They are kept out of CI and run with ``make -f tb/bench.mk
bench-long``, which ``make signoff`` also runs. In Verilator 5.046 on this
machine ``largest`` took 23 s and ``broadcast`` 20 s, and both passed (the
record is *Testbench runs at full size* among the run records).

.. list-table::
   :header-rows: 1

   * - Run
     - ``NLOG2``, ``GUARD``, L
     - ``WINDOW``
     - ``FRAME_SYMS``, ``FRAME_GAP``
     - Windows (searched, cut by a gap, not eligible)
   * - ``largest``
     - 16, 16384, 81920
     - 81791
     - 3, 131071
     - 4 (2, 1, 1)
   * - ``broadcast``
     - 14, 4096, 20480
     - 20351
     - 6, 4096
     - 19 (15, 3, 1)

``largest`` is 32K with guard 1/4, every size field at the top of its range,
and the largest gap that ``FRAME_GAP`` holds. ``broadcast`` is DVB-T2 8K with
guard 1/4. The range of ``NLOG2`` (11 to 16) is the FFT sizes 1K to 32K at
twice their rate, as is the 81,920-sample symbol memory of :doc:`integration`,
so the block takes two samples per elementary period T. For 8K that gives
N = 2 x 8192 = 16384 and G = N / 4 = 4096, the reset defaults. The P1 symbol
lasts 2048 T (ETSI EN 302 755, section on the P1 symbol), so the gap is 4,096
samples. A frame holds six symbols.

``WINDOW`` is L - 129 in both runs, so the last sample of a symbol falls at
window position 128 and the window ends 127 samples into the next symbol.
The first window has fewer than N + G requests at its clear and is not
eligible. The last window of each frame runs into the gap, so it writes words
0 to 128 and is not searched. The runs have a generator of their own (the
bench's generator keeps symbols of 2048 points) with the same kind of points,
offsets of -0.44 to +0.44 carrier spacings, noise, DC on two branches and an
image on one. Branch 3 of ``largest`` is QPSK at full scale with no offset,
so its running sum reaches 2**30.97, close to 2**31, the largest sum that G
terms of at most 2**17 can give. ``broadcast`` sets ``FREQ_SHIFT`` to 4, so
that every search still moves ``EST`` and a search of a cut window would show.

After each window the runs check:

- Words 0, 128 and 255 of every branch, bit for bit, against the sum of
  ``t_add`` over the G samples up to that position, computed from the samples
  the block sent to the symbol memory, then scaled, saturated and averaged
  into the word read after the previous window. A window cut by the gap must
  change words 0 and 128 and keep word 255. This ties the running sum and the
  symbol timing across every gap to the exact sample.
- After a searched window, ``PEAK`` within 8 positions of 128 (10 for the
  QPSK branch), its angle within 50 units of the offset, and the peak word
  within 20% of ``G P / 64 / 2**WIN_SCALE`` and not saturated. ``EST`` must
  be unchanged once the search is done, and after the 1,024th sample it must
  equal the update of :doc:`specification` computed from the angle in
  ``PEAK``. After the first searched window and the first after each gap,
  all 256 words are read, and ``PEAK`` must hold the largest ``|I| + |Q|``
  (lowest position among equals) and the angle of its word by the vectoring
  CORDIC.
- After a window that is not eligible or is cut by the gap, ``PEAK`` and
  ``EST`` unchanged, and first-window mode set or still clear.
- At the end, no overrun and no missing or unasked answer, no hold, ``wp``
  and ``valid`` equal to the number of symbols started (no record in a gap),
  and ``FREQ`` equal to ``EST``.

The position tolerance is wider than in the other runs because the checks
start at the first window, and the spread of a single window does not
shrink with G: only the few terms that enter and leave between neighbouring
positions decide it. ``peak_spread()`` in ``model/make_cases.py`` puts the
largest word more than 3 positions off in about 1% of windows, and more than
8 in 1 in 4,000 (more than 10 in 1 in 5,000 for QPSK with no offset, whose
sum lies on an axis, so three of the four products keep ``|I| + |Q|``).

The generator draws its random choices as bits of one ``$urandom`` word.
Verilator 5.046 merges neighbouring statements whose conditions are each
``$urandom % 2`` into one draw. The bench's own generator is written that
way, so in Verilator its points are either (-1, -1) or in the first quadrant,
which makes them strongly improper (the mean of I times Q was 0.91 in the
test of the record). The four-state simulator draws them independently.

Two and three taps
------------------

The block is built with one image tap, so the runs above never reach the tap
history or the larger product tree of the corrector (DR24), and a fault in
them cannot change an output of the block as built. ``make -f tb/bench.mk
bench-taps`` (or ``bench-taps2`` and ``bench-taps3``) covers them. CI runs
it as step ``taps`` of ``make check``, with both tap counts side by side,
and ``make signoff`` runs it among the own checks. Sign-off's bench and its
faults check build the block at one tap. For each tap count the target
copies the bench's RTL into the build folder with the default of ``TAPS``
changed, builds the testbench on the copy, and has ``model/make_cases.py --taps N --out FOLDER``
write case ``image_taps`` there (3 MB, not kept in the repository), which
``+test=taps +cases=FOLDER`` plays. The case writes ``CTRL`` with
``ADAPT_EN`` set and gives each branch images of its sample and of the two
before it, so every tap adapts to a value of its own. A fade on branch 0
restores a record of all taps, and a core reset starts a second segment. The
generator writes no case unless leaving out any one tap's product changes y
in more than half of each branch's samples (96% to 100% at three taps) and
the outputs differ from those at one tap fewer (69,264 of 69,974 at three
taps, ``build/tb/taps3/cases.log``). At ``e107b0f`` the runs pass in 2.4 s
(two taps) and 2.1 s (three taps), and the step takes 481 s in CI, nearly
all of it in the two builds (CI at ``2379195``).

The check was seen to fail three times. The three-tap build fails against
the case written for two taps from the first sample whose taps have moved (285,221
errors). ``TAPS_FAULT=tests/faults/taps_plan_height.patch`` brings back the
fault of DR24 in the copies, a plan sized for the 13 rows of one tap.
Verilator builds it with no warning beyond those of the correct RTL, the case
at one tap still passes, and the runs at two and three taps fail from the
first sample (``case cycle 13 branch 0: fft valid 1 I -3938 Q 3034, expected
valid 1 I -1800 Q 1552`` at three taps, ``BENCH_BUILD=build/taps_fault``).
``TAPS_FAULT=tests/faults/taps_y_history.patch`` leaves the I part of each
branch's y history undriven, so every tap after the first steps against a
moment formed from a wrong ``y[n-k]``. The line is built only at more than
one tap. Both runs fail from case cycle 21 (``case cycle 21 branch 0: fft
valid 1 I -1966 Q 405, expected valid 1 I -1964 Q 405`` at two and at three
taps, ``BENCH_BUILD=build/taps_fault``).

Results
-------

Runs in Verilator 5.046 on this machine, one after the other.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
   * - ``workload``
     - pass
     - 1.5
   * - ``dc_offset``
     - pass
     - 15.9
   * - ``missing_answer``
     - pass
     - 2.7
   * - ``core_reset``
     - pass
     - 2.7
   * - ``guard_change``
     - pass
     - 7.6
   * - ``freq_loop``
     - pass
     - 21.4
   * - ``apb_resets``
     - pass
     - 0.5
   * - ``fade``
     - pass
     - 13.6
   * - ``window_first``
     - pass
     - 19.3
   * - ``frame_gap``
     - pass
     - 3.4
   * - ``reset_sweep``
     - pass
     - 98.3
   * - ``adapt_default``
     - pass
     - 0.4

The times are those of ``make -f tb/bench.mk bench`` on the current RTL and
testbench (commit ``f78ed73``), 187 s for the twelve runs one after the
other, on a machine shared with other jobs. Repeated runs of one binary there vary by a factor of up to
two (``freq_loop`` from 13.7 to 25.6 s), so a change of a few seconds in
one run cannot be told from the load. The additions to ``guard_change``,
``freq_loop``, ``fade``, ``apb_resets`` and ``adapt_default`` simulate
about 0.2 ms in all, most of it the ``GUARD`` 1 part of ``guard_change``.
On the release 1.2 RTL (41.5 s for the twelve runs),
sign-off's bench check ran the same twelve runs with ``-j 4`` and recorded
37.5 s of simulation against its budget of 40 s (``signoff run
signoff/iqc.toml --only design,bench -j 4 --out build/so_bench``), so the
bench has little room left for more runs.

The write cut by ``presetn`` adds 174 us of simulated time to ``apb_resets``
(from 109 to 283 us), most of it the wait for the clock phase before each
write. On the crossing with ``apb_rst_n`` in the enable of the held
vector's gate, the lowest CPU time of three runs of ``apb_resets`` was 0.32 s
without it and 0.81 s with it, and the twelve runs of ``make -f tb/bench.mk
bench`` pass in 121.5 s together (``apb_resets`` 0.8 s, ``reset_sweep``
66.8 s), on a machine shared with other jobs.

In the four-state simulator (``make -f tools/sim.mk sim-NAME
BENCH_BUILD=build/sim12``) ``adapt_default``, ``apb_resets``, ``workload``
and ``core_reset`` pass on the 1.2 RTL, in 1.2 to 2.5 s each. The other runs
last ran there on release 1.1, with the same results as in Verilator, in 0.6
to 19 seconds a run. The long runs pass on the 1.2 RTL, ``freq_loop_300`` in
44.9 s, ``largest`` in 37.7 s and ``broadcast`` in 33.7 s (``make -f
tb/bench.mk bench-long BENCH_BUILD=build/tb12``, beside other runs). On
the current RTL ``guard_change``, ``freq_loop`` and ``adapt_default`` pass
in the four-state simulator with one thread (12.9, 48.0 and 3.0 s with the
build), and so do ``apb_resets`` (2.2 s) and ``fade`` (34.3 s) at commit
``f78ed73``. ``freq_loop_300`` passes on
the current RTL in Verilator (71.2 s beside a build).

The runs added to ``guard_change``, ``apb_resets``, ``fade`` and
``window_first`` in release 1.2 simulate less than 0.1 ms in all. We ran the
binary of ``make -f tb/bench.mk bench-build BENCH_RTL_DIR=rtl`` five times
before and five times after them, on a machine shared with other jobs: the
lowest CPU time of the eleven runs together was 38.3 s before and 36.4 s
after, so the cost is within the spread between repeated runs.

Long runs are kept outside CI and run with ``make -f tb/bench.mk bench-long``.
``freq_loop_300`` passes in 20 to 28 s, depending on the load of the machine,
and the run record "Frequency loop over 300 symbols" gives its figures.

In ``reset_sweep`` each of the four sweeps ends with ``apb_slverr`` when
``rst_n`` falls 60.5 ns or more before the ending edge, and with OKAY from
60.0 ns before it on (141 OKAY and 20 ``apb_slverr`` in 161 steps,
``build/bench_reset/reset_sweep.log``). The register that takes the core's
acknowledge, one ``pclk`` cycle before the end, decides from ``core_alive``,
which shows ``rst_n`` as it was two cycles earlier. A reset that falls after
the edge three cycles before the end therefore lets the access finish.

On the RTL before commit ``f9b9fef`` (its ``iqc_cdc.sv`` in a scratch file
list), the two 8-cycle sweeps pass, and the outcome changes at 0.0 ns. A
zero-delay simulation lets the ready register and the register update see
``access_done`` alike, so the race between them shows only if they see its
asynchronous clear at different times. With the ready register seeing it 1 ns
late, both sweeps fail at -1.0 and -0.5 ns:

.. code-block:: text

   write OKAY with rst_n at -1.0 ns: BASE_FREQ0 0001008a and FREQ0 0001008a, expected 0002008a
   read OKAY with rst_n at -1.0 ns: data 00000000, expected 00000015

The read sweep in test mode fails on that RTL as it stands, in 133 of 161
steps ("read in test mode OKAY with rst_n at -70.0 ns: data 00000000,
expected 00000003"). The 1 ns pulse cleared the bus side of the handshake but
never reached ``core_alive``, so the bus side sent the read again after the
reload, and the core answered it after its reset.

Two checks failed in their first form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rule checks of ``fade`` and ``apb_resets`` first failed on the release
3.0 RTL, on outcomes that the documents did not settle. The documents now
state what the block does, and the checks check that.

- ``fade`` expected ``STATUS`` bit 2 to read 0 right after a write that
  raises ``AMP_SHIFT`` above the count ("AMP_SHIFT raised from 0 to 3 after
  16 samples: branch 0 status 0001010f, expected armed 0, fade 1, held 1",
  on every branch). The block writes the bit with each sample of the
  branch, so it reads 0 from the branch's next sample on. The specification
  (Fade detection) now says so.
- ``apb_resets`` expected an ``ID`` read to take one wait state with its
  setup phase in the bus cycle in which ``presetn`` rises and none in the
  next ("ID with its setup phase in bus cycle 1 after presetn: read of 000
  ended after 2 wait states, expected 1", and "... bus cycle 2 ...: ended
  after 1 wait states, expected 0"). The interface spoke of the first
  ``pclk`` cycle after the release without saying which cycle that is. It
  now gives both cycles (APB).

Not covered
-----------

- The correlator's sample wait and the derotator's result wait of release
  2.1 differ from 2.0's in their registers, so no equivalence proof links
  them to 2.0. The testbench, the lockstep and three planted faults in
  sign-off's faults check stand behind them (specification, Power of
  release 2.1).
- Scan shift. The testbench leaves the scan ports alone, and ``test_mode``
  is only used with the short reset pulses of ``apb_resets``,
  ``window_first`` and ``reset_sweep``. The chains are shifted by ``checks/scan_shift.sv`` on the
  placed and final netlists.
- ``FREQ_EN`` or a timing change taking effect in the exact slot cycle of
  the 1,024th sample. ``freq_loop`` keeps ``FREQ_EN`` clear through the
  whole wait and makes its timing change in a pause before that sample, so
  the cycle boundary itself is not checked.
- ``FREQ_SHIFT`` changed near the 1,023rd sample. ``freq_loop`` changes it
  600 samples after the window, so the cycle in which the step takes it is
  not checked to the cycle.
- ``CORR_EN`` set again inside a window, and cleared in any window but the
  first eligible one. ``freq_loop`` clears it once, in first-window mode.
- The outputs of ``guard_change`` with ``WINDOW`` at L or above and of the
  dropped update in ``freq_loop`` are checked through ``EST`` and ``FREQ``,
  not sample by sample against the model.
- The resolution of a ``clk`` register that samples the handshake while
  ``presetn`` falls. The handshake check covers only the structure (changes
  at ``clk`` edges alone), and the crossing itself is left to the sign-off
  crossing check.
- The exact crossing behaviour of ``presetn`` against a capture of the
  configuration. ``apb_resets`` checks the outputs at the one clock phase
  at which the capture follows the first ``pclk`` edge of the reset, and
  the handshake check checks when the held vector is loaded. The timing of
  the crossing itself is left to the sign-off crossing check.
- A ``rst_n`` edge inside the setup window of a ``pclk`` register. The
  simulation has no such window, and where ``rst_n`` falls on a clock edge
  the simulator takes one order. ``reset_sweep`` checks which register
  decides the outcome, and the timing of the crossing is left to the
  sign-off crossing check.
- An SRAM read in ``reset_sweep``. The sweep covers a configuration write and
  a status read in steps of 0.5 ns. ``window_first`` resets the core across
  an SRAM read in steps of one ``clk`` cycle only.
- The samples between cycle 0 of a core reset and the capture of the
  reload, which run with ``ADAPT_EN`` clear. The capture is bounded (64
  cycles) but not fixed, so the cases start their traffic after it, and
  ``adapt_default`` checks only that the taps adapt once it is done.
- Whether the window reads a word in first-window mode, where it does not use
  it. The extra read only moves an APB read of that SRAM by a free cycle,
  which the specification leaves open (mutant 23).

The ``fade`` run found that the block moved ``wp`` and ``valid`` back when a
fade ended and kept the move when a new fade started inside the restore hold,
so the later restore went ``RESTORE_DIST`` records further back. The logger
now moves them only with the restore that is carried out.
