Clock insertion delay
=====================

The chip's clock tree balances the block against the decimators and FFT
buffers on ``clk``, so the specification limits the insertion delay from the
clock pin to every register and SRAM clock pin to 2.7 ns.
``checks/insertion_delay.tcl`` measures it on the final layout, one corner a
session, with that corner's SPEF from the views. ``make views`` writes
``insertion_delay_slow.rpt`` and ``insertion_delay_fast.rpt`` into the views
folder, and ``make check-insertion-delay`` (run by ``make signoff``) judges
both corners. The figure is the late arrival of the rising edge, with the
constraints' 5% derate, so it is the one that setup sees.

Layout of commit ``c14f521``, from ``make signoff`` on a clean build, which
writes both reports with the views (``build/flow/views``).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - ``clk``, slow
     - 5,788
     - 1.442
     - 1.521
     - 1.601
   * - ``pclk``, slow
     - 620
     - 0.839
     - 0.865
     - 0.881
   * - ``clk``, fast
     - 5,788
     - 0.624
     - 0.657
     - 0.691
   * - ``pclk``, fast
     - 620
     - 0.332
     - 0.356
     - 0.366

The latest pins on ``clk`` are the correlator's answer registers
(``u_gi_corr.answer_err``, without a clock gate) at the slow corner and the
configuration capture behind its gate (``u_cdc.cfg``) at the fast one. On
``pclk`` they are the register file (``u_apb.committed``) and the held
configuration vector. The six SRAM clock pins all hang on ``clk``. From
``build/flow/views/insertion_delay_slow.rpt``:

.. code-block:: text

   insertion_delay: slow clk 5788 pins, min 1.442 mean 1.521 max 1.601 ns at u_gi_corr.answer_err[8]$_DFFE_PP0P_/CLK
   insertion_delay: slow pclk 620 pins, min 0.839 mean 0.865 max 0.881 ns at u_apb.committed[216]$_DFFE_PP0P_/CLK
   insertion_delay: slow 6 SRAM clock pins

   SRAM clock pins
     clk       1.529 ns  u_logger.g_ram[0].u_ram.u_macro/A_CLK
     clk       1.457 ns  u_logger.g_ram[1].u_ram.u_macro/A_CLK
     clk       1.472 ns  u_window.g_ram[0].u_ram.u_macro/A_CLK
     clk       1.529 ns  u_window.g_ram[1].u_ram.u_macro/A_CLK
     clk       1.519 ns  u_window.g_ram[2].u_ram.u_macro/A_CLK
     clk       1.499 ns  u_window.g_ram[3].u_ram.u_macro/A_CLK

   insertion_delay: PASS slow (limit 2.7 ns)

At the fast corner the SRAM clock pins lie between 0.629 and 0.654 ns
(``insertion_delay_fast.rpt``).

Fault run
---------

With ``CHECK_LIMIT=0.65`` at the fast corner the check fails, since the
latest ``clk`` pin is at 0.691 ns (``insertion_delay: FAIL fast (limit 0.65
ns)``, exit 1, ``build/refresh/faults/insertion_fault.log``).

Not covered
-----------

The figures use the parasitics that ``make views`` extracts, not sign-off's.
The clock gates' own clock pins are not among the pins, since they are not
registers, and only the late arrival is reported.

Release 2.0
-----------

Layout of commit ``a6c62e3``, from ``make signoff SIGNOFF_ARGS=--record`` on
a clean build (``build/flow/views/insertion_delay_slow.rpt`` and
``insertion_delay_fast.rpt``). The latest ``clk`` pins are now the window's
registers that the clock schedule delays by about 0.40 ns (specification,
Clock tree), and the correlation SRAMs' clock pins lie after the register
mean. Both corners stay within 2.7 ns.

.. code-block:: text

   insertion_delay: slow clk 5458 pins, min 1.530 mean 1.615 max 2.045 ns at u_window.w2_v[7]$_DFF_PP0_/CLK
   insertion_delay: slow pclk 624 pins, min 0.792 mean 0.818 max 0.836 ns at u_cdc.held_cfg[146]$_DFF_P_/CLK
     clk       1.590 ns  u_logger.g_ram[0].u_ram.u_macro/A_CLK
     clk       1.550 ns  u_logger.g_ram[1].u_ram.u_macro/A_CLK
     clk       1.672 ns  u_window.g_ram[0].u_ram.u_macro/A_CLK
     clk       1.726 ns  u_window.g_ram[1].u_ram.u_macro/A_CLK
     clk       1.706 ns  u_window.g_ram[2].u_ram.u_macro/A_CLK
     clk       1.686 ns  u_window.g_ram[3].u_ram.u_macro/A_CLK
   insertion_delay: fast clk 5458 pins, min 0.635 mean 0.687 max 0.847 ns at u_window.w2_v[7]$_DFF_PP0_/CLK
   insertion_delay: fast pclk 624 pins, min 0.321 mean 0.344 max 0.359 ns at u_cdc.held_cfg[146]$_DFF_P_/CLK
   insertion_delay: PASS at both corners
