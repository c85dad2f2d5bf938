Release 3.0
===========

Release 3.0 is release 2.1's block in an outline of aspect 1.4:1 for a chip
with a lower, wider slot: the same RTL, function, clocks and port behaviour,
a floorplan laid out from the data flow, and views named ``iqc_3_0``. This
record covers the release build from a clean checkout. The plan, its review
and trials, the guard bands and the five layouts are in the run records
*Floorplan trial of release 3.0*, *Guard bands for release 3.0*, *Clock gates
and the free clock, before release 3.0*, *Layouts of release 3.0* and
*Chip-level route of the abstract*.

Release build
-------------

A clean checkout of ``db424f5`` (the flow of ``b5373c8``, with documents and
records after it) with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. It removed ``build/flow``, built the layout and the
views again, ran sign-off and wrote its figures to ``runs/signoff.csv``,
which was then committed (``33c706b``). The final DEF is byte for byte that
of the layout at density 0.60 in the record *Layouts of release 3.0*.

.. code-block:: text

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: synth_cells=41570 cell_area_um2=856406 wire_length_um=2986472
     power_mw=46.335 period_ns=6.667 setup_slack_ns=0.293035 hold_slack_ns=0.116362

The first pass of the own checks in that build failed one check: the spare
cell table (``doc/spares.rst``) had been generated from the layout before
the clock port buffer, whose spares stand elsewhere. The table was generated
again from the release layout and committed with the record (``33c706b``),
the checkout was brought to that commit, and ``make signoff-checks`` ran every
own check again on the same build:

.. code-block:: text

   check_floorplan  pass  check_floorplan: all passed
   scan_shift       pass  scan_shift: all 8 chains shift
   four_state       pass  four_state: control outputs known in 1500 core and 547 bus cycles
   loop_slack       pass  loop_slack: PASS
   insertion_delay  pass  insertion_delay: PASS at both corners
   clock_balance    pass  clock_balance: PASS at both corners
   views            pass  check_views: PASS
   chip_route       pass  chip_route: PASS nets 441, connected 441, opens 0, violations 0, global route overflows 0
   pin_table        pass  pin_table: PASS doc/pins.rst matches build/flow/views/iqc_3_0.lef (443 pins)
   spare_table      pass  spare_table: PASS doc/spares.rst matches build/flow/final/final.def (520 cells)
   power_sources    pass  check_power_sources: PASS
   power_em         pass  check_power_em: PASS
   power_em_vectorless pass  check_power_em: PASS
   bench_long       pass  bench_long: PASS, 3 runs
   bench_taps       pass  bench_taps: PASS, 2 runs
   lockstep         pass  lockstep: PASS against 1d77fb6, 8 seeds of 500000 clk cycles
   power_breakdown  pass  power_breakdown: PASS, 47.561 mW

Then ``signoff run signoff/iqc.toml --release -j 8 --out build/release``
in the same checkout, at ``33c706b``, on the same build:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, rebuilt, levels

The report gives ``release: true`` and nothing unrun, with the same figures
(setup +0.293 ns, 46.33 mW). CI (``make check``) passed at ``db424f5`` in a
fresh clone with an empty home folder: 8 steps, 1,291 s (function 728 s,
lockstep 84 s, flow 307 s, place check 65 s, equivalence 46 s, early 50 s,
floorplan 10 s, scan shift 1 s), with the release build running beside it.

An earlier release build, from a clean checkout of ``1cf14fc``, also signed
off (``SIGNOFF PASS iqc: 30 passed``, setup +0.257 ns), but its views check
failed on the model's bus outputs, 20 to 30 ps later than the netlist. The
cause was the ``pclk`` port's net, which the tree builder had given two
buffers and two clock gates. Commit ``b5373c8`` gives each clock port one
buffer, and this build is the one after it.

Figures
-------

The worst setup path in functional mode is +0.293 ns and in shift mode
+0.922 ns. Hold is +0.116 ns at the fast corner in both modes
(``u_apb.sram_select[4]`` into ``u_cdc.held_select[4]``), and the least
removal +0.128 ns, ``rst_n`` into the core's reset synchronizer in shift
mode. The clocks check reads a port skew of ``clk`` of 0.088 ns in
functional mode and 0.504 ns in shift mode (``u_window.w2_v[19]``, on the
late clock), within 0.5 and 1.2 ns. The tap loop has +0.569 ns to the tap
registers and +0.311 ns in the whole corrector. The ECO stage started at
+0.134 ns and ended at +0.253 ns with no miss left, and the write into the
correlation SRAMs had +0.135 ns before it and +0.262 ns after it.

.. list-table:: Release 2.1 against 3.0, release builds
   :header-rows: 1

   * - Figure
     - 2.1 (``95a591c``)
     - 3.0 (``db424f5``)
   * - Die, aspect
     - 1562.40 x 1564.92 um, 1.00
     - 1864.80 x 1334.34 um, 1.3975
   * - Setup func before the ECO stage, after it, at sign-off
     - -0.187, +0.140, +0.085 ns
     - +0.134, +0.253, +0.293 ns
   * - Setup shift, hold func, least removal
     - +0.172, +0.107, +0.092 ns
     - +0.922, +0.116, +0.128 ns
   * - Insertion ``clk`` slow, mean and latest
     - 1.781, 2.198 ns
     - 1.607, 2.134 ns
   * - Insertion ``pclk`` slow, mean and latest
     - 0.796, 0.812 ns
     - 0.940, 0.971 ns
   * - Cells after synthesis, placed cells, cell area
     - 40,923, 50,297, 814,566 um2
     - 41,570, 55,363, 856,406 um2
   * - Wire length
     - 2.937 m
     - 2.986 m
   * - Workload power, sign-off, typical corner
     - 46.11 mW
     - 46.33 mW
   * - Vectorless estimate, slow corner
     - 345 mW
     - 374 mW
   * - IR drop, worse rail, workload
     - 0.026%
     - 0.020%
   * - Electromigration margin, vectorless / workload
     - 1.22 / 14.4
     - 1.2 / 14.3

Power breakdown
---------------

``make power-breakdown`` reads the workload's power on each release layout
in openroad at the typical corner, with the layout's own extraction, and
splits it without overlap. It reads 47.56 mW on 3.0 against 47.25 mW on 2.1,
0.31 mW more, where sign-off reads 0.23 mW more (46.33 against 46.11 mW).

.. list-table:: By class (mW)
   :header-rows: 1

   * - Class
     - 2.1
     - 3.0
     - Change
   * - Clock tree (buffers, inverters, nets)
     - 7.222
     - 5.386
     - -1.836
   * - Clock gates
     - 0.399
     - 0.383
     - -0.016
   * - Registers, internal
     - 17.426
     - 17.371
     - -0.055
   * - Registers, output switching
     - 1.950
     - 1.319
     - -0.631
   * - Combinational
     - 13.760
     - 12.898
     - -0.862
   * - Other buffers and inverters
     - 5.394
     - 9.105
     - +3.711
   * - SRAMs
     - 1.086
     - 1.086
     - 0.000
   * - Total
     - 47.248
     - 47.561
     - +0.313

.. list-table:: By unit (mW)
   :header-rows: 1

   * - Unit
     - 2.1
     - 3.0
   * - ``u_wlc``
     - 11.120
     - 11.321
   * - ``u_gi_corr``
     - 9.446
     - 9.818
   * - ``u_nco``
     - 7.671
     - 7.861
   * - ``u_derotator``
     - 5.654
     - 5.759
   * - ``u_logger``
     - 3.181
     - 2.929
   * - ``u_window``
     - 2.997
     - 3.147
   * - ``u_dc``
     - 2.798
     - 2.926
   * - ``u_ingress``, ``u_apb``, ``u_cdc``, resets
     - 1.573
     - 1.382
   * - clock tree root (``top``)
     - 2.807
     - 2.418

The reason for the rise is the guard bands. The transition limit of 0.5 ns
and the repair margins put 4,425 more buffers and inverters into the layout
(15,179 against 10,754), which draw 3.71 mW more. The wider, lower die's
clock tree draws 1.84 mW less, since its registers are reached with shorter
trunks (mean insertion 1.607 against 1.781 ns), and the registers' own
outputs and the logic switch 1.49 mW less into the shorter nets that the
limits leave. Every data unit draws a little more in its buffers, the most
in the correlator (+0.37 mW) and the corrector (+0.20 mW), where the limits
buffered the longest nets.

What was not run
----------------

The kit's extra DRC rules and the density check are left out by sign-off at
this size, as in earlier releases. Crosstalk is not analysed.
