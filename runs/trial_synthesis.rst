Trial synthesis and the number of image taps
============================================

The whole block was synthesized at 7.30 ns at the slow corner (1.08 V, 125 C)
with the SRAMs' slow Liberty, before scan insertion, once for each accepted
value of ``TAPS``. The RTL is that of commit ``4cce60d``, with ``TAPS`` set on
the command line (``tools/synth.tcl``, 3 threads). The planned size is about
31,000 cells.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Buffers, inverters, ties
     - Area (um2, SRAMs included)
     - Estimated slack at 7.30 ns
     - Latest path
   * - 1
     - 49,168
     - 6,376
     - 7,040
     - 1,189,840
     - +0.06 ns
     - phase CORDIC stage 2 to 3 (``u_nco``)
   * - 2
     - 60,723
     - 7,330
     - 8,036
     - 1,340,275
     - +0.06 ns
     - angle CORDIC of the search (``u_window``)
   * - 3
     - 72,238
     - 8,278
     - 9,404
     - 1,490,943
     - +0.12 ns
     - running sum of the correlator (``u_gi_corr``)

Each tap adds about 11,500 cells, nearly all in the corrector's products and
tap update. One tap comes nearest the plan, so ``TAPS`` is 1. The block is
still about 18,000 cells above the planned 31,000: the correlator, window and
logger with their SRAM capture registers take about 21,000 cells and 4,000
registers, where the plan had assumed about half of that. The floorplan is
sized from the measured area, as design review row DR10 foresaw, and the cell
ceiling of the limits (62,000) holds.

The slack is the synthesis tool's estimate with the layout's wires, clock tree
and port buffers. It is near zero at every width because spare time is spent
on area. A separate synthesis of the corrector alone at 7.00 and 6.50 ns met
both with under 1% more cells, so the tap loop has at least 0.8 ns in hand at
7.30 ns before scan. The same runs at three taps met 7.00 ns, so design
review row DR8 would also allow three taps on timing.

Release 1.1
-----------

After the area recovery (run record *Area recovery for release 1.1*) the
rule was applied again on the 1.1 RTL (``cad047c``) with the 1.1 synthesis
(``tools/synth.tcl`` at maximum effort, ``SYNTH_TAPS`` set for two and three
taps, 2 threads; one tap is the flow's own synthesis at 4 threads).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - Estimated slack at 7.30 ns
   * - 1
     - 39,774
     - 6,041
     - 1,093,344
     - +0.03 ns
   * - 2
     - 51,767
     - 6,997
     - 1,248,489
     - +0.04 ns
   * - 3
     - 61,788
     - 7,949
     - 1,386,636
     - +0.006 ns

One tap is still the nearest to the planned 31,000 cells (8,774 above it,
against 20,767 at two taps), so ``TAPS`` stays 1. Each tap now adds about
11,000 cells.
