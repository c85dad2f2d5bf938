Clock schedule of release 2.0
=============================

At 6.667 ns the first layout of release 2.0 met timing with +0.132 ns, and
one group of paths stood well below the rest: the write of the window's
read-modify-write into the four correlation SRAMs (``word + rnd(v - word,
k)`` in ``rtl/iqc_window.sv``, from ``u_window.captured`` to ``A_DIN``). The
read of the same SRAMs into ``u_window.captured`` had about 0.25 ns more. Every
SRAM clock pin was driven at the depth of the ungated registers. This record covers
the clock delays that the clock tree stage now adds, and why they take the
form they do.

Runs
----

All runs use the RTL and synthesis of commit ``b127191``, without the grid
change of ``1f3fff5`` and ``c6a3de3``. Each variant changed
``flow/cts.tcl`` and ``flow/settings.tcl`` only, ran ``make views
FLOW_THREADS=4``, then ``signoff run signoff/iqc.toml --only
slack,electrical -j 4`` into the folder named below and ``make
grade-timing``. Write and read figures per SRAM come from a timing session
of our own on ``build/flow/final/final.def`` with ``iqc_slow.spef`` (setup)
or ``iqc_fast.spef`` (hold) of that run's views, which is what the grade
report reads too. Sign-off extracts with nominal RC, the views with the
slow corner at maximum RC, so the grade figures lie up to 0.07 ns below
sign-off's on these paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock change
     - Worst SRAM write, read (grade)
     - Sign-off setup, hold
     - Shift recovery
   * - ``so_base``, commit ``b127191``
     - none
     - +0.065, +0.324
     - +0.132, +0.116
     - +0.478
   * - ``so_clk1``
     - SRAMs 0.13 ns later
     - +0.086, +0.198
     - +0.119, +0.115
     - -0.490
   * - ``so_clk2``
     - SRAMs and the late registers 0.13 ns later
     - +0.108, +0.209
     - +0.152, +0.114
     - -0.084
   * - ``so_clk3``, commit ``672e585``
     - SRAMs 0.13 ns, late registers 0.40 ns later
     - +0.487, +0.211
     - +0.213, +0.109
     - -0.286
   * - ``so_clk4``
     - late registers 0.27 to 0.37 ns later, SRAMs unchanged
     - +0.076, +0.329
     - +0.127, +0.109
     - +0.315
   * - ``so_clk6``, commit ``6361d32``
     - as ``so_clk3``, shift scenes ahead of the repair
     - +0.092, +0.192
     - +0.161, +0.113
     - +1.619
   * - ``so_clk7``, commit ``7342166``
     - as ``so_clk6``, delay buffers bounded in slew
     - +0.192, +0.258
     - +0.249, +0.112
     - +1.586

The late registers are ``u_window.w2_v``, ``w2_first`` and the leak
setting's delay line ``leak_delay``; in ``so_clk2`` the pattern also took
``w2_valid``. One more variant, ``so_clk5``, ran a second full setup repair
after the shift scenes instead of moving them (+0.121 ns at sign-off), and
was dropped for the churn it caused (5,953 cells resized a second time).

Derivation
----------

A later clock at an SRAM gives its write paths that much more time and
takes it from its read paths. Balancing the two sets the delay at half
their difference. On the first layout:

.. list-table:: SRAM slacks of ``so_base`` (views' parasitics)
   :header-rows: 1

   * - SRAM
     - Write (``A_DIN``)
     - Read (``A_DOUT``)
     - Balance
     - Hold at ``A_DIN``, fast
   * - ``u_window.g_ram[0]``
     - +0.065
     - +0.424
     - 0.180
     - +0.170
   * - ``u_window.g_ram[1]``
     - +0.096
     - +0.385
     - 0.145
     - +0.173
   * - ``u_window.g_ram[2]``
     - +0.137
     - +0.324
     - 0.094
     - +0.167
   * - ``u_window.g_ram[3]``
     - +0.079
     - +0.360
     - 0.141
     - +0.165

The four share one master and one setting, so we balanced the worst write
(+0.065) against the worst read (+0.324) and took 0.13 ns, which leaves
about +0.195 ns on both. One ``sg13g2_buf_4`` or ``sg13g2_buf_8`` ahead of the
clock pin gives 0.123 to 0.127 ns at the slow corner and about 0.05 ns at the
fast one. The address, enable and select pins gain the same on setup and had
+0.54 ns or more. Their hold at the fast corner (+0.148 ns at the least, on
``A_ADDR``) costs nothing to pad, because those paths have setup to spare.

The history SRAMs (``u_logger.g_ram``) read with +0.47 ns and write with
+0.58 to +0.69 ns. Their balance would want an earlier clock, which a buffer
cannot give and which their address hold (+0.137 ns at the fast corner)
would not allow, so they stay where the tree puts them.

Hold decides the write
----------------------

``so_clk1`` took 0.126 ns from the read and gave the write only 0.02 ns. The
write data of all four SRAMs is one multiplexer, ``keep_value ? value :
sum``, followed by the buffers that carry it to the four corners. The
SRAM's hold time at the fast corner is 0.33 to 0.40 ns, while the paths from
``w2_v``, ``w2_first`` and ``leak_delay`` through the select and ``value``
side of that multiplexer are far shorter. Hold repair pads them where they
end, on the part that the late sum shares. Summed along the worst setup path into each ``A_DIN`` bit,
hold cells already took 0.24 to 0.50 ns on average in ``so_base``. The later
SRAM clock only raised that.

.. list-table:: Mean delay of hold cells on the worst setup path into each
   ``A_DIN`` bit, slow corner
   :header-rows: 1

   * - SRAM
     - ``so_base``
     - ``so_clk1``
     - ``so_clk7``
   * - ``u_window.g_ram[0]``
     - 0.245
     - 0.385
     - 0.133
   * - ``u_window.g_ram[1]``
     - 0.497
     - 0.589
     - 0.345
   * - ``u_window.g_ram[2]``
     - 0.242
     - 0.434
     - 0.165
   * - ``u_window.g_ram[3]``
     - 0.361
     - 0.536
     - 0.225

The registers on that short side have time to spare on their long paths,
through the subtraction and the adder (+0.91 ns from ``w2_v`` in
``so_clk2``). Moving them with the SRAMs (``so_clk2``) kept the hold as it
was. On that layout the hold at ``A_DIN`` without its hold cells would have
been -0.150 ns at the least and +0.049 ns in the median, against the
flow's margin of 0.1 ns. A further 0.27 ns at the slow corner (about 0.1 ns
at the fast one) lifts the median above the margin, so they take 0.40 ns in
all. In ``so_clk3`` the write rose to +0.487 ns and the read, at +0.211 ns,
became the worst path of the block. In ``so_clk7`` the late registers' own
paths into the write data keep +0.94 ns from ``w2_v`` and +0.35 ns from the
last stage of ``leak_delay``, whose shift amount runs through the adder.

With that much on the write, the balance would put the SRAMs back at zero.
``so_clk4`` tried it, with the late registers 0.27 ns behind the SRAMs as
before, and the write fell to +0.076 ns. Its worst path ends in an
``sg13g2_buf_1`` driving 0.18 pF in 0.91 ns. The write data crosses the
die twice, and repair after the tree sizes those nets on placement
estimates. On the first layout the routed write came out 0.10 to 0.32 ns
below the tree stage's estimate. The 0.13 ns at the SRAMs stays as margin
against that loss.

Shift mode and slew
-------------------

Every changed layout rebuilt the reset net differently. The layout's mode
bounds ``rst_n`` and ``presetn`` from the pins, while shift mode counts them
from the tester's bus clock, 1.8 ns later. The repair after the tree never
saw shift mode, and the first layout met its recovery by chance (+0.083 ns at
the tree stage's estimate). The shift scenes are now defined before that
repair, and the estimate reads +0.848 ns in ``so_clk7``.

Sign-off's clock check on ``so_clk6`` read 146.7 ps of clock slew at the
typical corner, against 150 ps allowed, at a late register behind an
``sg13g2_buf_1`` driving eight clock pins. Each link of a delay chain now
takes only cells that leave no slower edge than the tree's own worst.

Before and after
----------------

Before is ``so_base`` and ``so_base_clocks`` (the layout of ``b127191``,
kept in ``build/base``), after is ``so_clk7`` and ``so_clk7_clocks`` (commit
``7342166``). The clock figures come from ``signoff run --only clocks``,
insertion delay and loop slack from the views' reports of each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off setup, slow, functional mode
     - +0.132 (SRAM write)
     - +0.249 (``u_window.w2_branch`` to ``A_DIN`` of
       ``u_window.g_ram[1]``)
   * - Sign-off hold, fast, both modes
     - +0.116 (``presetn`` removal)
     - +0.112 (``presetn`` removal)
   * - Shift-mode recovery, slow
     - +0.478
     - +1.586
   * - Grade report, worst SRAM write and read
     - +0.065, +0.324
     - +0.192, +0.258
   * - Grade report, worst path of the block
     - +0.065 (SRAM write)
     - +0.192 (SRAM write)
   * - Hold at the correlation SRAMs' inputs, fast (views)
     - +0.148 (``A_ADDR``)
     - +0.159 (``A_DIN``)
   * - Insertion delay ``clk``, slow (min, mean, max)
     - 1.518, 1.585, 1.655
     - 1.500, 1.578, 2.009
   * - Insertion delay ``clk``, fast (max)
     - 0.716
     - 0.835
   * - Correlation SRAM clock pins, slow
     - 1.522 to 1.541
     - 1.643 to 1.681
   * - Clock latency, skew, port skew (sign-off, slow, both modes)
     - 1.500, 0.133, 0.068
     - 1.490, 0.483, 0.409
   * - Clock slew at the typical corner
     - 62.5 ps
     - 73.0 ps
   * - Tap loop slack, taps and corrector
     - +0.452, +0.323
     - +0.516, +0.432
   * - Delay buffers added by the clock step
     - 0
     - 77 (9 ``sg13g2_buf_8``, 40 ``_4``, 12 ``_2``, 16 ``_1``)

From ``build/flow/cts/cts.sram_clock.txt`` of ``so_clk7`` (arrivals on
placement estimates):

.. code-block:: text

   u_window.g_ram[0].u_ram.u_macro clock pin: slow 1.611, fast 0.668 ns
   u_window.g_ram[0].u_ram.u_macro 294 registers that write it: slow 1.490 to 1.953, fast 0.613 to 0.791 ns
   u_window.g_ram[0].u_ram.u_macro 48 registers that read it: slow 1.514 to 1.536, fast 0.626 to 0.643 ns
   u_window.g_ram[0].u_ram.u_macro: sg13g2_buf_8 adds 0.123 ns to 1 clock pins, now slow 1.611 to 1.611, fast 0.668 to 0.668 ns
   clknet_leaf_253_clk: sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 adds 0.401 ns to 5 clock pins, now slow 1.914 to 1.914, fast 0.783 to 0.783 ns

From the views' reports and sign-off of ``so_clk7``:

.. code-block:: text

   insertion_delay: slow clk 5458 pins, min 1.500 mean 1.578 max 2.009 ns at u_window.w2_v[7]$_DFF_PP0_/CLK
   insertion_delay: fast clk 5458 pins, min 0.624 mean 0.664 max 0.835 ns at u_window.leak_delay[6]$_DFF_PP1_/CLK
   loop_slack: taps 0.516 ns
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        42 of 42 items passed, 154 s
   figures: period_ns=6.667 setup_slack_ns=0.24929 hold_slack_ns=0.11201
   PASS  clocks       16 of 16 items passed, 274 s

Not checked, and weaknesses
---------------------------

- Only slack, electrical and clocks were run on the new layout. The rest of
  sign-off was not, equivalence and gate-level simulation among them.
- The write path after routing moves by up to 0.4 ns between layouts with the
  same clock schedule (+0.487 in ``so_clk3``, +0.092 in ``so_clk6``, +0.192
  in ``so_clk7``, grade figures), because its long nets are sized on
  placement estimates. Where it falls below the ECO's margin of 0.1 ns, the
  ECO round lifts it to that margin and no further, so a run can end near
  +0.12 ns at sign-off with the same schedule.
- The whole leak delay line moves, 36 registers where only its last stage
  reaches the write data. ``u_window.leak_delay[1]`` ends scan chain 4, and
  the port skew of ``clk`` in functional mode rose there from 0.061 to
  0.320 ns (limit 0.5 ns). Taking only the last stage would avoid that, and
  was not run.
- The step lives in ``flow/cts.tcl`` itself, because the stage's content
  key lists only the scripts that the make include names.
- The delays are set at the slow corner on placement estimates. The
  routed arrivals at the fast corner were not compared with them one by one.
