Testbench runs at full size
===========================

Every earlier testbench run used ``NLOG2 = 11`` and ``GUARD = 64``. Two long
runs were added, ``+test=largest`` and ``+test=broadcast``, which drive all
four branches at the largest legal sizes and at DVB-T2 8K with guard 1/4, each
with frame gaps. Both pass. The RTL is that of commit ``5aa257e`` with the
logger's restore-spacing assertions, which only simulation reads.
The runs and their checks are described in :doc:`../doc/verification`
(section Runs at full size).

.. code-block:: text

   make -f tb/bench.mk bench-long BENCH_BUILD=build/bench_sizes

   freq_loop_300    pass    29.4 s
   largest          pass    23.1 s
   broadcast        pass    20.3 s

The binary takes about 70 s to build. The runs simulate 14 ms and 12 ms of
the block, well inside the testbench's 50 ms watchdog, and all eleven short
runs still pass in the same build (``make -f tb/bench.mk bench
BENCH_BUILD=build/bench_sizes``).

The four-state simulator, one thread, printed ``BENCH PASS`` for both runs in
41.1 s and 36.7 s, build included. It exited with 1 all the same, because
the logger's restore spacing assertions, then new, failed 2,576 times in the
first cycles, before the testbench first lowers ``rst_n``, while the restore
signals were unknown. The assertions now count an unknown as no event
(``efd752a``), and the four-state runs of ``fade`` and ``workload`` pass
with them. Repeated at ``c14f521``, both long runs end with ``BENCH PASS``
and exit with 0 in the four-state simulator, as do all eleven short runs
(``make -f tools/sim.mk sim``).

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - ``largest``
     - ``broadcast``
   * - ``NLOG2``, N
     - 16, 65,536
     - 14, 16,384
   * - ``GUARD``, L = N + G
     - 16,384, 81,920
     - 4,096, 20,480
   * - ``WINDOW`` (L - 129, boundary at position 128)
     - 81,791
     - 20,351
   * - ``FRAME_SYMS``, ``FRAME_GAP``
     - 3, 131,071
     - 6, 4,096
   * - ``LOOP``
     - 0x2308_0C0A (defaults)
     - 0x4308_0C0A (``FREQ_SHIFT`` 4)
   * - Samples a branch
     - 476,217
     - 418,874
   * - Symbols started a branch
     - 5
     - 20

The broadcast sizes follow from the ``NLOG2`` range, 1K to 32K at twice the
OFDM rate: 8K gives N = 16,384 and guard 1/4 gives G = 4,096. The P1 symbol
of 2048 elementary periods is 4,096 samples at the block's rate.

Log
---

``largest`` (``build/bench_sizes/largest.log``):

.. code-block:: text

   largest window 0.0: not eligible, not searched
   largest window 0.1 branch 0: peak 129, angle 11141 against 11141
   largest window 0.1 branch 2: peak 128, angle 28843 against 28835
   largest window 0.1 branch 3: peak 125, angle 1 against 0
   largest window 0.1: searched, words 0, 128 and 255 checked, search checked over all words
   largest window 0.2: cut by the gap, words 0 and 128 written, word 255 kept, not searched
   largest window 1.0 branch 3: peak 130, angle 1 against 0
   largest window 1.0 branch 1: EST -24 to -42
   largest window 1.0: searched, words 0, 128 and 255 checked, search checked over all words
   largest: 36 window words exact, running sum up to 2109263907 (2**30.97), words up to 8208312, angle error up to 8
   BENCH PASS

``broadcast`` (``build/bench_sizes/broadcast.log``):

.. code-block:: text

   broadcast window 0.0: not eligible, not searched
   broadcast window 0.5: cut by the gap, words 0 and 128 written, word 255 kept, not searched
   broadcast window 1.0: searched, words 0, 128 and 255 checked, search checked over all words
   branch 1: 418875 samples, 20 symbols, peaks at 129 129 129 129 128 128 128 128 128 128 128 128 128 128 129
   branch 2: 418875 samples, 20 symbols, peaks at 127 128 128 128 129 129 129 129 129 128 128 128 128 128 128
   broadcast: 216 window words exact, running sum up to 95569861 (2**26.51), words up to 371956, angle error up to 4
   BENCH PASS

In ``largest`` the position counter reaches 81,919, the gap counter 131,070,
the request count N + G = 81,920, the add phase 16,384 terms, and the running
sum 2,109,263,907 (98% of 2**31, the most that 16,384 terms can give). The
window words reach 8,208,312, 98% of the 24-bit range, and ``EST`` is updated
with u = 8, its largest shift. In Verilator every peak lies within 3
positions of 128 and every angle within 8 units of the applied offset. The
four-state runs, whose random draws differ, put every peak at 127 to 129.

Checks seen to fail
-------------------

Each check was run once against a fault in a scratch copy under
``build/bench_sizes/faults`` (``run.sh``, results in ``summary.txt``). Two
faults are in the testbench and two in a copy of ``rtl/iqc_gi_corr.sv``
compiled in place of the real one.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
     - First failure
   * - Expected peak at 140, not 128
     - ``broadcast``
     - FAIL, 60 errors
     - ``window 0.1: branch 0 peak at 128, expected 140``
   * - Bench expects each gap one sample longer
     - ``broadcast``
     - FAIL, 145 errors
     - ``window 1.0: branch 0 word 0 is 047521fe3bda, expected 047533fe3bd2``
   * - RTL ends each gap one sample early
     - ``broadcast``
     - FAIL, 146 errors
     - ``window 1.0: branch 0 word 0 is 04751cfe3be0, expected 047521fe3bda``
   * - RTL keeps the running sum in 31 bits
     - ``largest``
     - FAIL, 14 errors
     - ``window 0.1: branch 3 peak at 255, expected 128``
   * - The same
     - ``window_first``
     - pass
     -

A gap that is one sample off moves neither the peak nor the angle of the
averaged windows, so it is caught only by the exact words. A running sum one
bit short passes every short run, including ``window_first``, which has the
largest sums of those runs, and fails only at full size.

Tolerances
----------

A single window can put its largest word several positions from the
boundary, whatever G is, because neighbouring positions differ only by the
few terms that enter and leave the sum. ``largest`` has only two searched
windows, so its checks see single windows. ``peak_spread()`` in
``model/make_cases.py`` gives, for 20,000 windows each
(``build/bench_sizes/peak_spread.txt``):

.. code-block:: text

   python3 -c 'import sys; sys.path.insert(0, "model"); import make_cases
   for qpsk, spacing, noise in ((False, 0.17, 0.01), (False, -0.44, 0.01), (True, 0.0, 0.001)):
       print(qpsk, spacing, make_cases.peak_spread(qpsk=qpsk, spacing=spacing, noise=noise))'


.. list-table::
   :header-rows: 1

   * - Points, offset
     - More than 3 off
     - More than 8 off
     - More than 10 off
   * - QPSK and 16-QAM-like, 0.17
     - 0.93%
     - 0.005%
     - 0
   * - QPSK and 16-QAM-like, -0.44
     - 1.19%
     - 0.025%
     - 0.010%
   * - QPSK, no offset
     - 7.0%
     - 0.115%
     - 0.020%

So the runs allow 8 positions, and 10 on the QPSK branch. The exact words
and the check of the search over all 256 words make up for the wider window:
the block's sums and its search are checked bit for bit, and the tolerance
only bounds where the signal puts the largest word.

The Verilator generator
-----------------------

The first ``broadcast`` run failed on the angle of branch 1 by about 100 units
in every window, while its words were exact. The words' own angle (atan2 of
the word at the peak) agreed with the block's CORDIC, so the fault was in the
stimulus. The generator drew the signs of I and Q with ``$urandom % 2`` in two
neighbouring statements, and Verilator 5.046 merges such statements into one
condition with a single draw. In the generated C++ both signs come from one
call, and the following ``if ($urandom % 2)`` takes the same draw, so every
point is either (-1, -1) or in the first quadrant. Such a signal is improper
(the mean of I times Q was 0.91 in 200,000 points), and an image term
then turns the correlation by about the image ratio instead of its square. The
generator now takes its choices as bits of one ``$urandom`` word (mean of I
times Q -0.003 in 400,000 points), and the angle errors dropped to 8 units or
less. Both small tests are in ``build/bench_sizes/draws``.

The bench's own generator (``gen_sample``) is written the same way and is
merged the same way, so in Verilator the generated short runs see these
diagonal points. Its image, DC and frequency checks still pass, but they do
not exercise a proper signal there. The four-state simulator does not merge
the draws.

Not checked
-----------

- The frame symbol counter reaches 5 of its 8 bits (``FRAME_SYMS`` 3 and 6).
  A frame of 255 symbols at either size would outrun the watchdog.
- The samples come every four cycles, the block's full rate, not at the 18.3
  MHz of an 8 MHz DVB-T2 channel at twice its rate.
- No fade, hold, missing answer or tracker word occurs, and the P1 gap holds
  random points, not a P1 symbol.
- One seed. The position tolerance rests on the spread above.
- ``freq_loop_300``, the other long run, was not run here, and sign-off was
  not run.
