Five mends of release 3.0
=========================

Release 3.0 broke five rules of its own specification and interface, in
RTL that it kept from release 2.1. Each is mended at its cause, has a check
in the testbench that fails on the 3.0 RTL and passes on the mended one, and
the block was laid out once for all of them, together with the floorplan
change that brings global routing to zero overflow (run record *Global-route
overflow of release 3.0*).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Check, and what it gave on the 3.0 RTL
   * - A ``WINDOW`` at L or above still ran windows (specification, Running
       sum)
     - ``iqc_gi_corr.sv`` reduced the window position by repeated
       subtraction of the period, so the window acted as ``WINDOW`` mod L.
       The clear position is now set in the cycle after a restart, with a
       flag for no window (``c19fbf8``).
     - ``guard_change``: "branch 0 status 00030304, expected first-window
       mode kept, as no window is run" and ``PEAK`` 0ce30000 where 0 was
       due, at ``WINDOW`` 2112 and 131,071
   * - The fade detector was armed one sample early (specification, Fade
       detection)
     - ``iqc_logger.sv`` compared the count that already held the current
       sample. The decision now uses the count of the samples before it
       (``3e0a306``).
     - ``fade``: "AMP_SHIFT 0: branch 0 status 0001010f after 4 samples,
       expected armed 1, fade 0, held 0", also at ``AMP_SHIFT`` 4 and 11
   * - Accesses that need the core ended with ``apb_slverr`` for three bus
       cycles after an APB reset (interface, APB reset)
     - ``u_core_alive`` was itself cleared by the APB reset. It is now
       cleared only while both sides are in reset (``a38e5ba``).
     - ``apb_resets``: "STATUS0 read with its setup phase in bus cycle 1
       after presetn ... ended with slverr", all 15 accesses, and the
       ``BASE_FREQ3`` write lost
   * - A timing change just before the 1,024th sample kept the frequency
       update (specification, Frequency loop)
     - ``iqc_window.sv`` wrote the new ``est`` at the end of the 1,023rd
       sample. The update now waits and takes effect in the 1,024th
       sample's slot cycle, where a restart or a cleared ``FREQ_EN`` drops it
       (``37503fb``).
     - ``freq_loop``: "EST of branch 0 after 1023 samples of the window's
       1,024: read 10c gave fffffc18, expected 00000000"
   * - An APB reset cleared the core's end of the handshake asynchronously
       (interface, APB reset)
     - The core end was reset by ``rst_n & apb_rst_clk_n``. The APB reset
       now reaches it as data through ``u_cdc.u_apb_alive`` and clears it
       synchronously; its registers are reset by the core reset alone
       (``d4ec214``). The crossing list, DR17 and the specification say so
       (``822aa97``).
     - ``make -f tools/sim.mk sim-handshake`` with
       ``checks/handshake_check.sv`` bound into ``iqc_cdc``: "core end of
       the APB handshake changed between clk edges, 3.774 ns after one:
       reloaded", 51 times in ``apb_resets``

On the mended RTL all twelve runs pass, and the handshake check saw
``presetn`` fall 20 times with the core end busy and 32 times idle after a
reload. The bound check sits beside the testbench, because sign-off's design
check counts a bind in the bench as reaching into the design.

Other results on the mended RTL, before the layout:

- Sign-off's function checks: coverage 98.72% of lines and 97.87% of
  branches, mutants 93.3% overall and 80% in control logic (bars 85% and
  70%). Mutant 92, ``cfg.freq_en`` stuck at 1 in the update's commit,
  survives: no run clears ``FREQ_EN`` while an update waits. The release
  run's draw also leaves mutant 90 (the ``WIN_SCALE`` compare in the
  correlator's ``request_enable`` stuck at 0) beside those in
  ``tb/pending`` (24, 29, 102, 108).
- The lockstep against release 2.1 diverges on all eight seeds, each at one
  of the five changed behaviours (verification plan, Lockstep against
  release 2.1), so CI and ``make signoff`` no longer run it.
- The equivalence checker proves ``iqc_nco`` equal to the 3.0 unit. The
  correlator, logger, crossing and window units differ from 3.0's, as their
  function changed.
- The window's pending update costs 96 registers and four more of state,
  with five clock gates. Synthesis gives 654,416 um2 of cells (3.0:
  643,370), 46.46% of the frozen core at the start.

Layout and sign-off
-------------------

The layout was built once for the mends and the overflow fix, from a clean
checkout with an empty build folder (design of ``63fb0a5``, built at
``609cd15`` from the same design files). ``make signoff
SIGNOFF_ARGS=--record`` on that build:

.. code-block:: text

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: synth_cells=42265 cell_area_um2=8.9218e+05 wire_length_um=3.0792e+06
     power_mw=46.998 period_ns=6.667 setup_slack_ns=0.3563 hold_slack_ns=0.087564

The own checks of that build, as far as they had run when this record was
written:

.. code-block:: text

   check_floorplan  pass  check_floorplan: all passed
   route_overflow   pass  route_overflow: PASS
   scan_shift       pass  scan_shift: all 8 chains shift
   four_state       pass  four_state: control outputs known in 1500 core and 547 bus cycles
   loop_slack       pass  loop_slack: PASS (taps +0.712 ns, corrector +0.630 ns)
   insertion_delay  pass  insertion_delay: PASS at both corners
   clock_balance    pass  clock_balance: PASS at both corners
   views            pass  check_views: PASS
   chip_route       pass  chip_route: PASS nets 441, connected 441, opens 0, violations 0
   pin_table        pass  pin_table: PASS (443 pins)
   spare_table      pass  spare_table: PASS (520 cells)
   power_sources    pass  check_power_sources: PASS
   power_em         pass  check_power_em: PASS (workload margin 12.0)
   power_em_vectorless pass  check_power_em: PASS (385 mW, Metal1 margin 1.3)
   bench_long       pass  bench_long: PASS, 3 runs

``bench_taps`` and ``power_breakdown`` had not ended when the release run
was made. Both were run later on the same build (clean checkout at
``f69247f``) and pass:

.. code-block:: text

   bench_taps: PASS, 2 runs
   power_breakdown: PASS, 48.233 mW, build/flow/power/breakdown/breakdown.txt

``signoff run signoff/iqc.toml --release -j 8`` at ``f69247f`` on the same
build:

.. code-block:: text

   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, rebuilt, levels
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The first record attempt, at ``609cd15``, failed sign-off's design check
(the bound handshake check then sat inside the bench) and was stopped.

CI (``make check``) in a fresh clone with an empty home folder at
``6864571``: 8 passed, 0 failed, 1,931 s (function 1,419 s, handshake 6 s).

.. list-table:: First 3.0 layout against this one
   :header-rows: 1

   * - Figure
     - First layout (``db424f5``)
     - This layout (``f69247f``)
   * - Global-route edges over the adjusted capacity
     - 43 at the trial route, up to 102 at routing
     - 0 at every route
   * - Setup func at sign-off, at the ECO stage's start
     - +0.293, +0.134 ns
     - +0.356, +0.324 ns
   * - Hold, fast corner
     - +0.116 ns
     - +0.088 ns
   * - ``clk`` insertion, slow, mean / latest
     - 1.607 / 2.134 ns
     - 2.142 / 2.599 ns
   * - Cells after synthesis, cell area
     - 41,570, 856,406 um2
     - 42,265, 892,179 um2
   * - Wire length, write word routed
     - 2.986 m, 73.4 mm
     - 3.079 m, 77.5 mm
   * - Workload power
     - 46.33 mW
     - 47.00 mW

Power against the first 3.0 layout
-----------------------------------

``make power-breakdown`` on the same build (clean checkout at ``f69247f``,
4 threads) passes and puts the workload at 48.233 mW at the typical corner,
against 47.561 mW on the first 3.0 layout (run record *Release 3.0*). The
difference, +0.672 mW, matches sign-off's +0.67 mW (47.00 against
46.33 mW).

.. code-block:: text

   power_breakdown: PASS, 48.233 mW, build/flow/power/breakdown/breakdown.txt
   Registers on clk: 5546, of which 1284 ungated (12.147 mW) and 4262 behind 115 clock gates

.. list-table:: Breakdown by class and unit (mW)
   :header-rows: 1

   * - Part
     - First layout (``db424f5``)
     - This layout (``f69247f``)
     - Change
   * - Other buffers and inverters
     - 9.105
     - 9.498
     - +0.393
   * - Combinational
     - 12.898
     - 13.063
     - +0.165
   * - Registers, output switching and internal
     - 18.690
     - 18.777
     - +0.087
   * - Clock tree and clock gates
     - 5.769
     - 5.795
     - +0.026
   * - ``u_gi_corr``
     - 9.818
     - 10.288
     - +0.470
   * - ``u_logger``
     - 2.929
     - 3.143
     - +0.214
   * - ``u_dc``
     - 2.926
     - 3.058
     - +0.132
   * - ``u_wlc``
     - 11.321
     - 11.435
     - +0.114
   * - ``u_nco``
     - 7.861
     - 7.953
     - +0.092
   * - ``u_derotator``, ``u_window``, ``u_ingress``, ``u_apb``, ``u_cdc``,
       resets
     - 10.288
     - 10.245
     - -0.043
   * - Clock tree root (``top``)
     - 2.418
     - 2.110
     - -0.308

Most of the rise sits in buffers and inverters (+0.39 mW) and in the
correlator (+0.47 mW) and the logger (+0.21 mW), two of the units whose RTL
the mends changed (the window, also changed, draws 0.03 mW less). The
breakdown of the first layout was kept by unit and class
only, so the rise of each unit cannot be split here between its RTL and
the new placement around the lower gap. The clock tree as a whole draws
about the same, with less in its root and more in the units' branches.

