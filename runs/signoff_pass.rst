Whole sign-off from a clean build
=================================

``make signoff SIGNOFF_ARGS=--record`` at commit ``54b12ba`` removed
``build/flow``, rebuilt the level from RTL to GDS and its views (4 threads,
about 3 minutes), ran ``signoff run signoff/iqc.toml`` (19 minutes, 8 jobs)
and then the project's own checks. It was recorded in
``runs/signoff.csv``, and the run after the logger fix below replaced it.

The run before it, at commit ``2d3c2b0``, failed one item:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail recovery/shift/slow_1p08V_125C: -0.20594 ns (at least 0),
           rst_n to u_gi_corr.b_add_i[14]$_DFF_PP0_/RESET_B; 58 of 6091
           endpoints miss, by 5.021 ns in all

In shift mode ``test_mode`` bypasses both reset synchronizers, so ``rst_n``
drives every core register's reset through the reset tree alone. The SDC had
given the reset pins an input delay in shift mode, so that a synchronizer's
data pin that they reach through the bypass would be timed, and kept the
bound of one core period (7.30 ns) on them. Recovery through the whole
unsynchronized tree does not fit that bound, while the tester runs shift at
40 ns. The fix times the reset pins on both shift clocks with the limits'
shift-mode budget (1.0 ns) and keeps their removal check, and leaves the
bound of 7.30 ns to the functional mode, where the synchronizers are in use.
A first try that also cut the removal check was refused by sign-off (a
clocked port keeps its hold check). The next run passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS iqc: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``2d3c2b0``)
     - After (``54b12ba``)
   * - Setup slack, func, slow corner
     - +0.498 ns
     - +0.498 ns
   * - Setup slack, shift, slow corner (recovery included)
     - -0.206 ns
     - +0.372 ns
   * - Hold slack, func, fast corner
     - +0.119 ns
     - +0.119 ns
   * - Hold slack, shift, fast corner
     - (reset pins not timed)
     - +0.034 ns
   * - Clock latency, skew, port skew (slow)
     - 1.35, 0.20, 0.09 ns
     - 1.35, 0.20, 0.10 ns
   * - Power on the workload, typical corner
     - 59.5 mW
     - 59.5 mW
   * - Static IR drop
     - 0.05%
     - 0.05% (0.6 mV)
   * - Cell area, placed cells, die
     - 884,021 um2, 56,707, 2,659,504 um2
     - the same
   * - Lines, branches, mutants (all, control)
     - 98.4%, 97.7%, 93%, 95%
     - the same

The own checks after the run:

.. code-block:: text

   check_floorplan  pass  check_floorplan: all passed
   scan_shift       pass  scan_shift: all 8 chains shift
   four_state       pass  four_state: control outputs known in 1500 core and 547 bus cycles
   loop_slack       pass  loop_slack: taps 0.732 ns
   insertion_delay  pass  clk 5763 pins, largest 1.528 ns; pclk 619 pins, largest 0.856 ns; 6 SRAM clock pins
   views            pass  check_views: clock-to-output fast 0.902 ns against slow 2.107 ns

The layout is the same in both runs: the SDC change touches only the shift
mode, which the layout flow does not use, and the wire length (3,280,838 um)
and cell area are equal to the last digit. The GDS was checked by the kit's DRC deck without its extra rules, as
sign-off does above 10,000 cells, and the extra rules were not run.

After the logger fix
--------------------

A new case of the ``fade`` run drove fades that start again inside the
restore hold, and failed: the logger moved the write pointer and the valid
count back when a fade ended and kept the move when the restore was dropped
(branch 2 read ``wp`` and ``valid`` 1 where the model gives 3). Commit
``c089b81`` moves them only with the restore that is carried out. The whole
``make signoff SIGNOFF_ARGS=--record`` was then run again from a clean build,
and this is the run in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS iqc: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record
   check_floorplan  pass  check_floorplan: all passed
   scan_shift       pass  scan_shift: all 8 chains shift
   four_state       pass  four_state: control outputs known in 1500 core and 547 bus cycles
   loop_slack       pass  loop_slack: taps 0.631 ns, corrector 0.599 ns
   insertion_delay  pass  clk 5787 pins, largest 1.578 ns; pclk 619 pins, largest 0.870 ns
   views            pass  check_views: clock-to-output fast 0.944 ns against slow 2.181 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ``54b12ba``
     - ``c089b81``
   * - Cells after synthesis, registers
     - 49,004, 6,376
     - 49,364, 6,400
   * - Die
     - 1628.64 x 1632.96 um
     - 1631.52 x 1636.74 um
   * - Setup slack, slow corner, func and shift
     - +0.498, +0.372 ns
     - +0.410, +0.481 ns
   * - Hold slack, fast corner, func and shift
     - +0.119, +0.034 ns
     - +0.124, +0.041 ns
   * - Clock latency, skew, port skew (slow)
     - 1.35, 0.20, 0.10 ns
     - 1.41, 0.15, 0.08 ns
   * - Power, static IR drop
     - 59.5 mW, 0.05%
     - 59.7 mW, 0.04%
   * - Wire length, placed cells
     - 3,280,838 um, 56,707
     - 3,345,337 um, 57,494
   * - Lines, branches, mutants (all, control)
     - 98.4%, 97.7%, 93%, 95%
     - 98.4%, 97.7%, 93%, 95%

The fix adds 24 registers to the logger, so the core grew by about 3 um on
each side, as the floorplan sizes it from the synthesized area.

RTL freeze
----------

The RTL was frozen at commit ``447cd48``. The logger fix of ``c089b81`` came
after it and answers a failing testbench run. The outline is taken at
``c089b81`` and kept from now on by ``frozen_core`` in ``flow/settings.tcl``:
die 1631.52 x 1636.74 um (2.6704 mm2), core 1611.36 x 1614.06 um. The
floorplan check holds the core to it, and a rebuild with it gave the same
final DEF, byte for byte. A later RTL change needs a reason from a report, a
review or a failing test. The changes since the first layout and the
reports that asked for them:

- ``7a4de4a``: the APB slave lost an access that began right after a bus
  reset (``+test=apb_resets``: "APB access to 034 never ends").
- ``447cd48``: the angle table of the peak search was read past its end,
  and the equivalence proof needed ``golden_x: dont_care`` to close.
- ``c089b81``: the history pointers moved with a dropped restore
  (``+test=fade``, branch 2 ``STATUS`` 00010104 against 00030304).
