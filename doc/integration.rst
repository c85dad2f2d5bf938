Integration notes
=================

The IQC block is delivered as a hard macro with its GDS, LEF, a gate netlist,
parasitics, Liberty timing views at the slow and fast corners, and the SDC of
both modes. This note lists what the chip top must provide and what it can
rely on. Port functions and the register map are in :doc:`interface`.

Placement and pins
------------------

The block expects the decimators on its west side, the FFT buffers on its
east side, the symbol memory to the north and the pilot tracker, the APB
bridge, clocks, resets and test ports to the south. Branch pins use the upper
part of the west and east edges. The pin order on each edge follows the
branch number, so the four streams can be routed without crossing.

Signals use Metal1 to Metal5 inside the block. Its supply pins ``VDD`` and
``VSS`` are TopMetal1 stripes across the block, and TopMetal2 is free for the
chip's grid, which should join the block's TopMetal1 stripes with vias along
their length.

Clocks
------

``clk`` is the 137 MHz core clock and ``pclk`` the APB clock of up to 50 MHz.
They are asynchronous, and the block contains its own synchronizers. The
insertion delay from the ``clk`` pin to every register and SRAM clock pin is
at most 2.7 ns at the slow corner, so the top-level tree can balance the
block against the decimators and FFT buffers on the same clock. The routed
block measures 1.53 ns at most on ``clk`` and 0.86 ns on ``pclk`` at the slow
corner (``checks/insertion_delay.tcl``). The Liberty views are written with
the propagated clocks, so their arcs already hold that delay: a
clock-to-output of 2.1 ns at the slow corner and 0.9 ns at the fast one for
the FFT outputs.

Port budgets are given from the mean clock arrival at the block's registers:
3.3 ns for the decimator inputs, 2.9 ns for the FFT outputs, 4.0 ns for the
symbol memory and the pilot tracker, and 9.0 ns for APB on ``pclk``. Every
input is registered at the edge, and every output comes from a register.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and released
asynchronously. The block synchronizes both. The core runs on its default
configuration from the first cycle after ``rst_n`` is released until the APB
side has sent the programmed values again, at most 64 cycles later. Software
that needs the programmed values from the first sample should hold the
decimators off for that time.

Symbol memory
-------------

The symbol memory stores the samples the block sends on ``sym_req_*`` for
each branch and answers every request exactly four cycles later with three
older samples of that branch. It must be sized for the longest ``N + G`` in
use (81,920 samples a branch in 32K mode with guard 1/4 at the block's rate).
Its contents are not valid for ``N + G`` samples after the block's core reset
or after a change of ``NLOG2`` or ``GUARD``, and the block does not correlate
during that time.

Test
----

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at
25 MHz and eight scan chains shift from ``scan_in`` to ``scan_out``. Chains
are clocked by one domain each, so no chain crosses between ``clk`` and
``pclk``. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``presetn`` reset the block directly during test.

Power
-----

The static IR drop budget of the block is 3% of the supply on each rail,
measured from the block's TopMetal1 pins. The chip's own grid drop adds to
it, so the chip budget must leave the block its share.

Hand-off views
--------------

``make views`` writes them into ``build/flow/views/`` from the final layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``iqc.gds``
     - the layout, with fill cells
   * - ``iqc.lef``
     - the abstract: pins on their layers, Metal1 to Metal5 blocked over
       the block, ``VDD`` and ``VSS`` as TopMetal1 pins
   * - ``iqc.v``
     - the final netlist, with the scan chains
   * - ``iqc_slow.spef``, ``iqc_fast.spef``
     - parasitics at the maximum and minimum RC corners
   * - ``iqc_slow.lib``, ``iqc_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, each written with
       only its own corner loaded
   * - ``iqc_func.sdc``, ``iqc_shift.sdc``
     - the constraints of each mode, as the block is timed
