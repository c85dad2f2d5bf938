Taps runs in CI
===============

The corrector's y and x histories, and the product trees of the taps after
the first, are built only when ``TAPS`` is above 1. The block is built at one
tap, so every step of ``make check`` up to ``e107b0f`` ran the corrector
without them, and no fault in those lines could fail a step. The runs at two
and three taps (``make -f tb/bench.mk bench-taps``) reach them, but ran only
among the own checks of ``make signoff``.

``tests/faults/taps_y_history.patch`` leaves the I part of each branch's y
history undriven, so every tap after the first steps against a moment formed
from a wrong ``y[n-k]``. The taps runs fail on it at both counts from the
same output:

.. code-block:: text

   make -k -j 2 -f tb/bench.mk bench-taps BENCH_BUILD=build/taps_fault \
       TAPS_FAULT=tests/faults/taps_y_history.patch BENCH_JOBS=4
   taps2            FAIL     3.1 s
   taps3            FAIL     3.8 s
   BENCH FAIL 2513.8 ns taps: case cycle 21 branch 0: fft valid 1 I -1966 Q 405, expected valid 1 I -1964 Q 405

``make check`` now has step ``taps``, which builds and runs both tap counts
side by side (``5a659cb``). CI in a fresh clone with an empty home folder at
``2379195``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``function``
     - pass
     - 847
   * - ``handshake``
     - pass
     - 4
   * - ``taps``
     - pass (2.0 s at two taps, 4.5 s at three)
     - 481
   * - ``flow``
     - pass
     - 347
   * - ``place-check``
     - pass
     - 70
   * - ``equivalence``
     - pass
     - 15
   * - ``early``
     - pass
     - 50
   * - ``floorplan``
     - pass
     - 14
   * - ``scan-shift``
     - pass
     - 1

``check: 9 passed, 0 failed``, 1,829 s in all, against the 20 minutes that
CI aims at. The ``function`` step ran beside the fault run above. The
``handshake`` step ran the held-vector rule of ``6c91799`` for the first
time in CI (``handshake: PASS, presetn fell 23 times with the core end busy
and 38 times idle after a reload``). The layout, sign-off and the release run
were not run again, because the RTL and flow did not change.
