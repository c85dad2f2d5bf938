Area recovery for release 1.1
=============================

Release 1.0 had 49,472 cells after synthesis where the plan expected about
31,000, and its die was sized from that. For release 1.1 the RTL was brought
down toward at most 40,000 cells without cutting function: the ports, the
cycle behaviour at them, the arithmetic, every unit, the six SRAMs and the
constraints stay as in 1.0, and the testbench is the locked one of 1.0.

Where the area is
-----------------

``make area-breakdown`` synthesizes the block again with the units kept as
modules (``SYNTH_KEEP_UNITS`` in the synthesis script) and
``flow/area_breakdown.py`` counts cells, registers and area of each unit by
kind. Registers are split into per-branch state (behind a branch's clock
gate), SRAM capture registers (their ``D`` comes straight from an
``A_DOUT`` bit) and the rest. AND-OR and multiplexer cells with an input from
per-branch state count as the selection of that state by slot; the other
AND-OR cells are mostly partial products and wide multiplexers. The kinds
are read from the netlist's structure, not from names, so per-branch state
that sits on the free clock with an enable counts among the other registers.
Untouched units move by up to about 100 cells between two syntheses of
different RTL, so smaller differences are not results.

Release 1.0 (``make area-breakdown`` at ``f99ace7``, the 1.0 RTL and
synthesis settings):

.. code-block:: text

   unit            cells       area registers  reg. area  share
   iqc_gi_corr     10891     155411      1303      63838  21.8%
   iqc_wlc          8681     107975       570      27942  17.4%
   iqc_window       7061     102916       939      46013  14.1%
   iqc_logger       6670     113414      1329      65115  13.4%
   iqc_nco          5871      78643       543      26608  11.8%
   iqc_derotator    3993      54042       351      17195   8.0%
   iqc_cdc          2544      47634       590      28903   5.1%
   iqc_dc           1740      26645       256      12556   3.5%
   iqc_apb          1423      25435       320      15676   2.9%
   iqc_ingress       841      15610       197       9654   1.7%
   total           49923     729500      6402     313697

   branch_reg    1772 cells      86808 um2   11.9% of cell area
   capture        320 cells      15676 um2    2.1%
   other_reg     4310 cells     211212 um2   29.0%
   gates           43 cells       1326 um2    0.2%
   slot_sel      1763 cells      19141 um2    2.6%
   xor           5263 cells      76393 um2   10.5%
   and_or       13807 cells     141726 um2   19.4%
   buf_inv       7338 cells      50188 um2    6.9%
   other        15307 cells     127028 um2   17.4%

Registers take 43% of the cell area, and the correlator, window and logger
hold 24,600 of the 49,900 cells. The causes, largest first, were registers
that held the same information twice (the logger's four staging banks of a
whole record, the configuration built twice on the bus side, the correlator's
request counter and wait line), state held by feedback multiplexers instead
of clock gates (window estimates and peaks, derotator results, ingress), and
arithmetic wider or more duplicated than the numbers need (four real
products a complex product, 36-bit running sums, 27-bit angle CORDIC, a
rounding adder beside each leak and running sum).

Changes
-------

Each change group is one commit. Figures at synthesis are the flow's flat
synthesis at high effort; figures at placement and the workload power come
from the whole 1.1 flow (outline sized from each netlist, grid, spares) on
that commit's RTL, in one worktree a row (``make gds``, then ``signoff run
signoff/iqc.toml --only power``; 3 threads).

.. list-table::
   :header-rows: 1

   * - RTL
     - Change
     - Cells after synthesis
     - Registers
     - Cells placed
     - Cell area placed (um2)
     - Setup at placement (ns)
     - Workload power (mW)
   * - ``fb4723a``
     - release 1.0 RTL
     - 48,122
     - 6,402
     - 54,382
     - 854,078
     - +0.577
     - 59.61
   * - ``4957274``
     - correlator: no request counter or copied wait stage, 34-bit sums with
       the rounding as carry-in, three exact products a complex product,
       only the output bits of the scaling shift, stale flags at a restart
     - 46,471
     - 6,317
     - 52,785
     - 833,332
     - +0.396
     - 56.90
   * - ``aaf9b01``
     - window and NCO: clock gates on per-branch estimates, peaks and read
       data, the best word loaded straight into the angle CORDIC, leak update
       without a separate rounding adder, 25-bit angle and 17-bit phase
       CORDICs, a table for four rotations
     - 44,274
     - 6,226
     - 50,607
     - 809,745
     - +0.472
     - 54.18
   * - ``36e40eb``
     - corrector, derotator, DC and ingress: Dadda trees, clock gates on the
       derotator's result stages and the ingress, a narrower P5, no DC
       saturation that cannot act
     - 43,596
     - 6,233
     - 49,928
     - 804,440
     - +0.507
     - 53.30
   * - ``558a268``
     - logger, crossing and APB bank: record's first word from the live
       registers, one configuration build, gated branch state, one amplitude
       shifter, history reads from the capture register
     - 41,463
     - 6,072
     - 47,616
     - 774,154
     - +0.470
     - 49.52
   * - ``e8256ba``
     - correlator, window and NCO, second round: configuration read at the
       restart instead of kept copies, one shared low bit of the pre-added
       operands, the C-stage sum in a register behind a clock gate, the
       NCO's second direction from the first
     - 40,732 (this commit alone)
     - 6,093
     -
     -
     -
     -
   * - ``606e295``
     - logger, crossing and ingress, second round: no ``read_wanted``, one
       SRAM read address register, the P1 branch from the slot counter,
       the logger's configuration copies behind a clock gate
     - 40,332 (both second-round commits)
     - 6,041
     -
     -
     -
     -
   * - ``bea5d74``
     - synthesis at maximum effort
     - 39,774
     - 6,041
     - 46,157
     - 762,883
     - +0.542
     - 48.26

The first row is the 1.0 RTL through the synthesis at high effort, which
alone took it from 49,478 to 48,122 cells (it also builds at medium effort
and keeps the better). The placement figures include the spare cells, port
buffers and repair buffers, and the setup slack is the placement stage's
estimate. The fifth row's power is that of a trial sign-off on the same
layout (``make signoff-report``, 49.525 mW). The second-round rows were
measured at synthesis only, on the flow's netlist at high effort, in the
worktrees that made them. The last row is the release: synthesis at maximum
effort, which also builds at high and medium effort and keeps the best, on
the RTL of ``606e295``; its figures are those of ``make signoff`` at
``cad047c``, at the placement stage like the rows above (the final layout
has 48,595 cells and 796,716 um2 with the tree, hold buffers and ECO).

Three attempts
--------------

The target of 40,000 cells was reached on the third attempt. The first round
of RTL changes at the causes above (four commits) took the flow's netlist
from 48,122 to 41,463 cells at high effort. Synthesis at high effort had
already taken 1,356 cells off the 1.0 RTL, and a trial with the register
merging allowed showed only 37 registers that synthesis would fold. A second
round of RTL changes on what remained took it to 40,332, and maximum effort
to 39,774, 226 cells under the target. Sign-off counts 39,768.

The same breakdown on the 1.1 RTL at maximum effort (``make area-breakdown``
at ``cad047c``; keeping the units apart costs about 1,400 cells against the
flat netlist):

.. code-block:: text

   unit            cells       area registers  reg. area  share
   iqc_gi_corr      8929     134413      1242      60868  21.7%
   iqc_wlc          8206     102498       581      28464  19.9%
   iqc_window       5523      86189       857      42003  13.4%
   iqc_logger       4607      87294      1125      55125  11.2%
   iqc_nco          4401      64893       531      26020  10.7%
   iqc_derotator    3566      49795       347      16999   8.7%
   iqc_cdc          2521      47094       583      28560   6.1%
   iqc_dc           1796      26973       256      12586   4.4%
   iqc_apb           851      20583       320      15676   2.1%
   iqc_ingress       568      13290       195       9556   1.4%

The correlator, window and logger now hold 19,100 cells, against 24,600.
The correlator's six exact 13 x 12 products (about 3,600 cells) and the
registers, 47% of the cell area after synthesis, are what remains large. The
clock gates that replaced the feedback multiplexers also cut the registers
clocked in every cycle, and the workload power fell from 59.6 to 48.3 mW.

How function was shown
----------------------

The locked bench (11 runs) and its three long runs pass on every commit. A
change that keeps every register was also given to the equivalence checker
against the RTL before it. What that proved, and what it did not decide:

.. list-table::
   :header-rows: 1

   * - Change
     - Equivalence run
   * - correlator C stage, clear-position reduction, merged saturation
     - proved (exit 0), each against the step before
   * - correlator stale flags
     - undecided after 900 s (exit 2)
   * - window and NCO changes that keep their registers
     - undecided after 1,800 s, 90 points open at the leak's SRAM inputs
       (exit 2); without the leak rewrite undecided after 1,500 s, 78 points
       of one CORDIC stage open
   * - ingress, DC, derotator (without the P9 branch change), corrector at
       one tap
     - proved unit by unit (exit 0)
   * - whole block after the corrector group
     - undecided after 1,793 s (exit 2)

The logger, crossing and APB changes alter registers or what a kept register
loads, so the bench is their proof. Beside the bench, each change group was
run side by side with the 1.0 RTL in a simulation that compared every output
bit at every clock edge (a throw-away harness, not part of the project):
the correlator 24 seeds of a million cycles and 12 long seeds, the window
and NCO 6 million cycles of the whole block, the logger group under every
bench run, with no difference. Each harness was seen to fail on a planted
fault.

Sign-off's function checks on the release RTL (``make signoff`` at
``cad047c``): lines 98.5%, branches 97.9%, mutants 27 of 30 and 17 of 20 in
control logic (90% and 85%, bars 85% and 70%). 1.0 had 28 of 30 and 20 of
20, from another draw. The survivors are listed in the verification plan
and in ``tb/pending``.

The second round's changes were shown the same way: the locked bench and
long runs, the window changes proved against the first round's RTL (exit 0),
the whole netlist undecided after 600 s (exit 2), side-by-side simulations of
the correlator (60 seeds) and the NCO (12 seeds of two million cycles), and a
lockstep run of the logger group under every bench run. The correlator's
configuration reads at a restart and the logger's gated configuration copies
are exact by argument: a copy that loads one cycle early passed the bench and
the lockstep, since no run writes a fade setting within a cycle of a sample
that it decides. (Release 1.2's ``fade`` run does, and fails with such a
copy, early or late; run record *Release 1.2*.)

Ideas that did not pay
----------------------

.. list-table::
   :header-rows: 1

   * - Idea
     - Figure
   * - Correlator: each pair of products written as one sum
     - no change; synthesis already builds the pair as one tree
   * - Correlator: a registered running sum for the C stage
     - about 210 cells fewer, but 68 more flops clocked each active sample
   * - Correlator: relaxing the unit's clock to 10 ns
     - 240 cells fewer only; the exact products, about 540 cells each at
       any clock, set its size
   * - Window: leak as three adders in series
     - became the latest path and was built for speed, no gain
   * - Window: a clock gate on the window counters
     - 50 cells fewer in the unit, none in the block
   * - NCO: phase registers turned as a ring every cycle
     - about 110 cells fewer, 48 more flops clocked every cycle; not done
   * - Corrector: three-multiplier complex products
     - the trees get no smaller, since the shared product enters both
   * - Corrector: one shared restore multiplexer a bank type
     - a restore and another branch's update meet in one cycle; about 800
       cells stay in the per-bank multiplexers
   * - Logger: restore bus straight from the staging registers
     - 174 cells fewer, but the tap loop fell from +0.926 to +0.648 ns
   * - Synthesis allowed to merge registers equal from reset
     - 37 registers of 6,072; not worth losing the register match that the
       RTL check needs
