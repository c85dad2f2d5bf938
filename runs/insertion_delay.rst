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

Layout of commit ``c089b81``, from ``make views
FLOW_BUILD=build/views/flow FLOW_THREADS=2`` (the same ``final.def`` as
``build/flow``). The figures are to be taken again on the release build.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - ``clk``, slow
     - 5,787
     - 1.420
     - 1.493
     - 1.578
   * - ``pclk``, slow
     - 619
     - 0.812
     - 0.839
     - 0.870
   * - ``clk``, fast
     - 5,787
     - 0.602
     - 0.638
     - 0.671
   * - ``pclk``, fast
     - 619
     - 0.315
     - 0.347
     - 0.362

The latest pins on ``clk`` are the logger's history banks behind their clock
gate, and on ``pclk`` the register file (``u_apb.committed``). The six SRAM
clock pins all hang on ``clk``. From
``build/views/flow/views/insertion_delay_slow.rpt``:

.. code-block:: text

   insertion_delay: slow clk 5787 pins, min 1.420 mean 1.493 max 1.578 ns at u_logger.g_branch[0].bank[10]$_DFFE_PP0P_/CLK
   insertion_delay: slow pclk 619 pins, min 0.812 mean 0.839 max 0.870 ns at u_apb.committed[176]$_DFFE_PP0P_/CLK
   insertion_delay: slow 6 SRAM clock pins

   SRAM clock pins
     clk       1.462 ns  u_logger.g_ram[0].u_ram.u_macro/A_CLK
     clk       1.426 ns  u_logger.g_ram[1].u_ram.u_macro/A_CLK
     clk       1.489 ns  u_window.g_ram[0].u_ram.u_macro/A_CLK
     clk       1.469 ns  u_window.g_ram[1].u_ram.u_macro/A_CLK
     clk       1.491 ns  u_window.g_ram[2].u_ram.u_macro/A_CLK
     clk       1.431 ns  u_window.g_ram[3].u_ram.u_macro/A_CLK

   insertion_delay: PASS slow (limit 2.7 ns)

At the fast corner the SRAM clock pins lie between 0.602 and 0.640 ns
(``insertion_delay_fast.rpt``).

Fault run
---------

With ``CHECK_LIMIT=0.65`` at the fast corner the check fails, since the
latest ``clk`` pin is at 0.671 ns (``insertion_delay: FAIL fast (limit 0.65
ns)``, exit 1, ``build/views/checks/insertion_fault.log``).

Not covered
-----------

The figures use the parasitics that ``make views`` extracts, not sign-off's.
The clock gates' own clock pins are not among the pins, since they are not
registers, and only the late arrival is reported.
