Frequency loop over 300 symbols
===============================

Design review row DR3 asks for the frequency loop to hold its word over 300
symbols, where an integrating loop had drifted a carrier spacing by symbol
96. The CI run ``+test=freq_loop`` stops at 80 symbols to keep the runs
short, so the same run with ``+symbols=300`` is kept as a long run outside
CI:

.. code-block:: text

   make -f tb/bench.mk bench-freq_loop_300 BENCH_BUILD=build/bench_reset

It ran on the RTL of commit ``f9b9fef`` in Verilator 5.046 and passed in
19.6 s of wall time for 19 ms of simulated time (``make -f tb/bench.mk
bench-long``, which ran the long runs one after the other). Earlier runs of
the same target on a busier machine took 24 to 28 s. The log is
``build/bench_reset/freq_loop_300.log``.

The run drives four branches with the sizes of the cases (``NLOG2 = 11``,
``GUARD = 64``): branch 0 at 0.2 carrier spacing, branch 1 at 0.49 moving to
0.51 at symbol 120, branch 2 at -0.35 with a tracker word every symbol from
its residual, and branch 3 at 0.2 with noise, DC and image. From symbol 30,
every fifth symbol, it checks each ``EST`` against the offset (3 LSB, 24 with
noise, and branch 1 only between the two offsets after the move) and
``TRK_INT`` within 4,096. The targets are 1638, 4014 then 4178, -2867 and
1638.

.. code-block:: text

   freq_loop symbol 30: EST 1637 4013 -2865 1637, TRK_INT -172
   freq_loop symbol 80: EST 1639 4014 -2867 1638, TRK_INT -7
   freq_loop symbol 120: EST 1639 4014 -2867 1635, TRK_INT -7
   freq_loop symbol 125: EST 1639 4049 -2867 1637, TRK_INT -7
   freq_loop symbol 155: EST 1639 4176 -2868 1640, TRK_INT -6
   freq_loop symbol 300: EST 1639 4178 -2867 1635, TRK_INT -6
   freq_loop: 300 symbols, largest EST error from symbol 30 1 1 2 9, TRK_INT from -172 to -6
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 symbols (``bench-freq_loop``)
     - 300 symbols (``bench-freq_loop_300``)
   * - Largest ``EST`` error from symbol 30, branches 0 to 3 (LSB)
     - 1, 2, 2, 9
     - 1, 1, 2, 9
   * - ``TRK_INT`` from symbol 30
     - -172 to -7
     - -172 to -6
   * - Branch 1 after the move to 0.51
     - moves at symbol 32, 4176 at symbol 80
     - 4014 at symbol 120, 4178 by symbol 210, and between the two
       throughout
   * - Records and hold at the end
     - 32 records, no hold
     - 32 records, no hold

The estimates stop moving once the smoothing has settled, near symbol 50,
and the three branches without noise stay within 1 LSB of their offsets for
the remaining 250 symbols. ``TRK_INT`` settles at -6 by symbol 130 and stays
there, so the common register does not wander either. Nothing drifts over the
longer run, which is what DR3 asked to see.

Branch 1 moves smoothly from 4014 to 4178 across half a carrier spacing
(4096) in about 90 symbols, without a step through zero, as DR13 requires.

The run checks ``EST`` and ``TRK_INT`` but not the ``FREQ`` words themselves.
``FREQ`` equal to the base plus ``EST`` plus ``TRK_INT`` is checked by the
``fade`` and ``window_first`` runs. The first 30 symbols are not checked,
since the smoothing takes them to settle.
