Closure at the frozen outline
=============================

The locked limits now carry the frozen outline as a goal, ``die_area_um2`` at
most 2,670,375 um2. Three changes reached the design after the first
sign-off at ``c089b81``, and this run signs off the result of all three from
a clean build.

- ``f9b9fef``, RTL: a core reset falling on the ``pclk`` edge that ends an
  access no longer clears the bus side of the handshake asynchronously
  (DR19). ``+test=reset_sweep`` covers it.
- ``1ee562a``, layout: the clock trunk is routed on Metal3 to Metal5 at
  double spacing (run record *Clock tree routing rule*).
- ``39d085d``, RTL: a fade end drops its branch's history reads still in
  flight, found by the better test for the logger's surviving mutant
  (DR20). ``+test=fade`` covers it.

The logger also gained simulation assertions on restore spacing
(``efd752a``), which synthesis does not see.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record      # at c14f521, build/ empty

A first whole run on the RTL of ``f9b9fef`` (in a build folder beside the
flow's, with the testbench as it stood then) failed in design, mutants, gatesim, power,
ir and record, all for one cause:

.. code-block:: text

   FAIL  design  fail bench/inside: 5 places where the bench reaches inside the design:
                 tb/iqc_tb.sv:657 dut.u_logger, ...
   ERROR mutants error run: the bench does not build: Can't find definition of 'u_logger'

The restore spacing check then read the logger's signals from the
testbench, which sign-off refuses and which a netlist cannot build. The
check moved into the logger as simulation assertions (``efd752a``). Every
other check of that run passed, setup at +0.380 ns and hold at +0.038 ns.

Result
------

``SIGNOFF PASS iqc: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` in 1,045 s, and every own check passed
(``build/signoff/summary.txt``):

.. code-block:: text

   signoff          pass  1045 s  SIGNOFF PASS iqc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan  pass     5 s  check_floorplan: all passed
   scan_shift       pass     1 s  scan_shift: all 8 chains shift
   four_state       pass     1 s  four_state: control outputs known in 1500 core and 547 bus cycles (1375 with output samples, 9 APB transfers ended)
   loop_slack       pass    33 s  loop_slack: PASS
   insertion_delay  pass    61 s  insertion_delay: PASS at both corners
   views            pass   138 s  check_views: PASS
   pin_table        pass     0 s  pin_table: PASS doc/pins.rst matches build/flow/views/iqc.lef (443 pins)
   power_sources    pass     3 s  check_power_sources: PASS
   power_em         pass     2 s  check_power_em: PASS
   bench_long       pass   175 s  bench_long: PASS, 3 runs

Lines of the sign-off report:

.. code-block:: text

   goals        die_area_um2 | 2.6704e+06 (at most 2.6704e+06)
   slack        setup/func/slow_1p08V_125C 0.64816 ns, u_window.captured[169] to u_window.g_ram[1] A_DIN[38]
   slack        recovery/shift/slow_1p08V_125C 0.3909 ns, rst_n to u_gi_corr.waiting[42] RESET_B
   slack        hold/func/fast_1p32V_m40C 0.12291 ns, u_nco.g_branch[0].bank_phase[22] to u_nco.cordic_phase[23] SCD
   slack        removal/shift/fast_1p32V_m40C 0.012498 ns, rst_n to u_core_reset.second RESET_B
   ir           drop/VDD 0.033833 %, drop/VSS 0.041667 % (at most 3), fed at 748 and 688 crossings
   power        total 59.86 mW on the run test=workload, mode func, corner typ_1p20V_25C
   mutants      all 28 of 30 caught, control 20 of 20 caught
   size         47727 cells (at most 93000), buffers and ties aside

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``c089b81``
     - ``c14f521``
   * - Setup slack, slow corner (worst item)
     - +0.410 ns (func)
     - +0.391 ns (shift, recovery from ``rst_n``), +0.648 ns func setup
   * - Hold slack, fast corner (worst item)
     - +0.041 ns (shift)
     - +0.012 ns (shift, removal from ``rst_n``), +0.123 ns func hold
   * - Tap update loop
     - +0.63 ns
     - +0.877 ns
   * - Insertion delay, ``clk`` slow / fast
     - 1.578 / 0.671 ns
     - 1.601 / 0.691 ns
   * - Insertion delay, ``pclk`` slow / fast
     - 0.870 / 0.362 ns
     - 0.881 / 0.366 ns
   * - Static IR drop, worse rail
     - 0.04%, fed over the whole TopMetal1 pins
     - 0.042%, fed at the chip grid's crossings
   * - Cells after synthesis
     - 49,364
     - 49,472
   * - Scan flops
     - 6,400
     - 6,402
   * - Wire
     - 3.29 m
     - 3.29 m
   * - Mutants, all / control
     - 93% / 95%
     - 93% / 100%

The thinnest item is the removal check of the ``rst_n`` pin at the core's
reset synchronizer in shift mode at the fast corner, met by 12 ps. In shift
mode ``test_mode`` passes the pin straight to the registers, so this is a
tester-driven path with no functional use. The functional hold figure is
+0.123 ns.

The record check was not judged in this run, because ``--record`` wrote the
figures into ``runs/signoff.csv``. The release run from a clean checkout
compares with them (run record *Release 1.0*).
