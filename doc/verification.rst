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

``clk`` runs at ``+period_ns`` (7.3 ns) and ``pclk`` at 20 ns, started 3.1 ns
off the core clock so that the two never line up. Both resets start released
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
- A signal generator with cyclic-prefix symbols of random QPSK and 16-QAM-like
  points, noise, DC offset, amplitude imbalance (an image), a carrier frequency
  offset and fades, one per branch.
- A slot checker that runs in every cycle of every run. It models the input
  registers and the slot rule, so it knows for every sample the cycle of its
  request (slot + 2) and of its output (slot + 9). It checks ``fft_valid`` and
  ``sym_req_valid`` in every cycle, the branch of every request, that
  ``fft_i``, ``fft_q``, ``sym_req_branch`` and ``sym_req_data`` hold between
  pulses, that the FFT data are zero in reset, and it measures the latency of
  every sample.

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
       frequency offsets, base frequencies and tracker words.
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
       traffic.
     - First-window mode set by the change and cleared by the next complete
       window, peak, angle and magnitude for the new length, no missing
       answers.
     - DR2
   * - ``freq_loop``
     - Generated, four branches for 80 symbols: 0.2 spacing, 0.49 then 0.51
       spacing, -0.35 spacing with tracker words from the residual, and 0.2
       spacing with noise and image.
     - Estimates within 3 LSB (24 with noise) from symbol 30, branch 1 only
       between the two offsets after the change, ``TRK_INT`` within 4,096.
       At the end, 32 valid records and no hold on every branch.
     - DR3, DR13
   * - ``apb_resets``
     - Case ``first_cycle`` (samples from cycle 0 on the default
       configuration), then register accesses and resets of either side.
     - ``ID``, ``PARAM``, defaults, range, alignment, read-only and unmapped
       errors, reserved bits, sign extension. Accesses during and right after
       a core reset, ``rst_n`` 0 to 3 cycles after a write or read starts,
       ``presetn`` 0 to 3 cycles after a write starts, the first access after
       each release, tracker words with and without ``TRK_EN``. With
       ``test_mode`` set, a ``rst_n`` pulse between two clock edges while a
       request waits for its withheld answer: ``MISSING`` and ``ANSWER_ERR``
       stay zero.
     - DR4, DR17, DR18
   * - ``fade``
     - Case ``fade`` with random history contents at start (three fades on
       branch 0, in symbols 1, 5 and 6, and one on branch 1 in symbol 4 that
       restores record 1, its restore reads meeting a record write of branch
       0). Branch 2 logs eight records, then, after a pause in which
       ``AMP_SHIFT`` becomes 0 and ``RESTORE_DIST`` 3, three fades end and
       start again on the first, last and fourth sample of the restore hold,
       with a record logged between the second and the third. Then generated
       traffic on four branches with a 20-symbol fade on branch 1.
     - Bit-exact outputs and history words, ``wp`` and ``valid``, and on
       branch 2 the restored taps, DC and estimate through the outputs after
       each hold. In the generated part: branch 1 held, its estimate frozen
       during the fade and back near its offset afterwards, ``FREQ`` equal to
       the estimate, 32 records on the other branches.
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
       ``TRK_INT`` on every branch.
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
   * - (all)
     - The slot checker and the APB monitor run in every run.
     - Outputs in every cycle, protocol in every bus cycle.
     -

The fade run adds ``+verilator+rand+reset+2`` in Verilator, so the history
SRAMs start with random contents. The four-state simulator starts them
unknown, so a restore of a record never written shows as unknown outputs.

The tolerances of the generated runs were set from the spread that the model
shows on the same kind of signal, not from the block's results. A single
window of 64 terms can put its largest word one to three positions from the
true boundary and its angle a few degrees off, so the checks of position and
angle start once a few windows have been averaged.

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
     - 0.5
   * - ``dc_offset``
     - pass
     - 4.0
   * - ``missing_answer``
     - pass
     - 1.0
   * - ``core_reset``
     - pass
     - 0.7
   * - ``guard_change``
     - pass
     - 1.5
   * - ``freq_loop``
     - pass
     - 6.6
   * - ``apb_resets``
     - pass
     - 0.1
   * - ``fade``
     - pass
     - 4.5
   * - ``window_first``
     - pass
     - 7.4
   * - ``frame_gap``
     - pass
     - 1.4

The ten runs take about 28 seconds together. The four-state simulator gives
the same results and takes 0.6 to 19 seconds a run.

Not covered
-----------

- Scan shift. The testbench leaves the scan ports alone, and ``test_mode``
  is only used in the reset pulse of ``apb_resets``. The chains are shifted by
  ``checks/scan_shift.sv`` on the placed and final netlists.
- Two and three taps. The testbench keeps ``TAPS`` at its default, and the
  model takes the tap count as an argument.
- A ``WINDOW`` at ``L`` or above and ``CORR_EN`` cleared in traffic. The model
  follows the specification for both, but no case drives them.
- The exact crossing behaviour of ``presetn`` against a capture of the
  configuration. The run checks that both sides return to the defaults and
  that an abandoned write is never carried out, and the crossing itself is
  left to the sign-off crossing check.
- The frequency loop over 300 symbols. The run uses 80 symbols to stay within
  the time budget of the runs.
- Whether the window reads a word in first-window mode, where it does not use
  it. The extra read only moves an APB read of that SRAM by a free cycle,
  which the specification leaves open.

The ``fade`` run found that the block moved ``wp`` and ``valid`` back when a
fade ended and kept the move when a new fade started inside the restore hold,
so the later restore went ``RESTORE_DIST`` records further back. The logger
now moves them only with the restore that is carried out.
