Floorplan trial of release 3.0
==============================

The plan of release 3.0 (specification, Outline of release 3.0) was judged
at placement, at the clock tree and at global routing before any layout was
taken to sign-off. Each placement was timed by ``flow/trial_paths.tcl`` on
the placement estimate at the slow corner in functional mode: the worst path
of the block, of the window's write into the correlation SRAMs (``A_DIN``),
of their read (``A_DOUT`` to the capture registers), of the symbol-memory
inputs and of the tap loop. Global routing of the placed layout is the place
stage's own (``place.congestion.rpt``, ``GRT-9010``). Trials a to e ran on
the plan's netlist (40,929 cells), at ``FLOW_THREADS=4``, with release 2.1's
placement timed the same way for comparison.

Placement
---------

.. list-table:: Worst setup slack at placement, placement estimate (ns)
   :header-rows: 1

   * - Trial
     - What differs
     - Write
     - Read
     - Symbol inputs
     - Tap loop
     - Global route, edges over capacity
   * - release 2.1
     - square die, SRAMs in the corners
     - +0.084
     - +0.361
     - +0.021
     - +0.684
     - 2
   * - a
     - the plan as written (commit ``a5d293d``)
     - +0.366
     - +0.171
     - +0.197
     - +0.356
     - 143
   * - b
     - a, both row gaps and the channel between them filled to 40% at most,
       all read registers pinned
     - +0.377
     - +0.436
     - -0.065
     - +0.315
     - 22
   * - c
     - only the lower row's gap filled to 40% at most
     - +0.468
     - +0.377
     - +0.063
     - +0.526
     - 33
   * - d
     - c at 20% (commit ``20b95ac``)
     - +0.396
     - +0.419
     - +0.060
     - +0.064
     - 25
   * - e
     - d, and the update logic (1,325 cells) held in the channel by a region
     - -0.461
     - -0.144
     - -0.607
     - +0.344
     - 1,860

In trial a the placer filled the lower row's gap with cells, while every wire
between the channel and the middle of the die crosses the row there or round
its ends. Global routing then overflowed 143 gcell edges round that gap
(tightest 101% at (907, 965) um), with ``u_window.captured`` among the nets
of every congested edge. The read had only +0.171 ns because four read
registers of one SRAM were not pinned at their pins: timing-driven placement
had put an inverter pair on their ``A_DOUT`` nets, which the pinning's search
did not follow, and one of them sat under its SRAM at (512, 907) um behind a
chain of three cells (release 2.1 missed seven of one SRAM the same way).
From trial b on the search follows inverters and all 192 are pinned.

A partial blockage over both gaps (b) cleared most of the congestion but
took the correlator's operand logic away from the ``sym_*`` pins in the north
gap, and the symbol inputs fell to -0.065 ns. Over the lower gap alone (c,
d) the inputs keep +0.06 ns, about 2.1's figure, and 20% leaves 25 edges over
the adjusted capacity, none short of tracks (the tightest at 101%, in the
middle of the die). Trial d is the plan's first revision.

The update logic did not land in the channel. In trial d it sits under the
lower row at the mouth of its gap, around (830 to 1,070, 830 to 905) um, and
a bit runs from its read register in the channel down through the gap and
back up to the SRAMs. Trial e held the update in the channel with a region.
The placer then kept every other cell out of the channel and the gaps, and
every group lost (write -0.461 ns, symbol inputs -0.607 ns, 1,860 edges over
capacity), as the region of release 2.1 had (run record *Write path and
late clock of release 2.1*). The region was dropped.

Clock tree and routing
----------------------

Trial d was taken through the clock tree, routing and the ECO stage (trial
1, the flow of commit ``20b95ac``) and signed off for slack, electrical and
clocks (``build/so_trial1``):

.. list-table:: Trial 1, worst setup slack by group (ns)
   :header-rows: 1

   * - Point
     - Block
     - Write
     - Read
     - Symbol inputs
     - Tap loop
   * - clock tree, placement estimate
     - +0.168
     - +0.387
     - +0.168
     - +0.225
     - +0.254
   * - routed, maximum RC, before the ECO stage
     - -0.249
     - -0.097
     - +0.265
     - +0.172
     - -0.249
   * - after the ECO stage
     - +0.119
     - (not timed)
     - (not timed)
     - (not timed)
     - (not timed)
   * - sign-off
     - +0.132
     - +0.155
     - above +0.2
     - above +0.2
     - above +0.2

The global route of the route stage had 64 gcell edges over the adjusted
capacity (81 tracks), none short of tracks, and detailed routing ended with
no violation. Hold at sign-off was +0.093 ns, the port skew of ``clk``
0.056 ns in functional mode and 0.401 ns in shift mode (``u_window.w2_v[17]``,
on the late clock). The write word routed 64.8 mm on 315 nets (2.1: 168.0
mm on 589), with 102 hold cells on the write logic before the ECO stage
(``make write-word-length``, ``flow/write_path_report.tcl``). Sign-off's
worst paths were the APB read response (``u_window.corr_read_ack`` and
``u_cdc.held_index`` into ``u_cdc.response``, +0.132 ns), as in 2.1.

Between the tree and the routed layout the write lost 0.48 ns and the tap
loop 0.50 ns, and the block started the ECO stage at -0.249 ns, so the trial
missed the target of zero before the ECO stage. The guard bands (transition
limits and repair margins, specification section Guard bands) cover that
loss, and they came in next.

Trial 2: the plan with its revisions
-------------------------------------

Trial 2 is the flow of commit ``385e1cd``: the outline frozen from the
netlist with the transition limits (41,576 cells), the lower gap at 20%, the
correlation SRAMs on the tree's own clock, and the guard bands. It was taken
to the GDS and signed off for slack, electrical and clocks
(``build/so_trial2``).

.. list-table:: Trial 2, worst setup slack (ns)
   :header-rows: 1

   * - Point
     - Block
     - Write
     - Read
     - Symbol inputs
     - Tap loop
   * - placement (stage summary)
     - +0.364
     -
     -
     -
     -
   * - clock tree (stage summary)
     - +0.361
     -
     -
     -
     -
   * - routed, maximum RC, before the ECO stage
     - +0.053
     - +0.053
     - +0.295
     - +0.185
     - +0.408
   * - after the ECO stage
     - +0.194 (``u_gi_corr.b_add_q[19]``)
     -
     -
     -
     -
   * - sign-off
     - +0.247
     -
     -
     -
     -

Hold at sign-off was +0.106 ns, the port skew of ``clk`` 0.095 ns in
functional mode and 0.412 ns in shift mode. Sign-off's electrical check
failed on one item: five ``sym_data`` inputs met logic with no buffer
between, because setup repair with a margin above zero had taken their port
buffers off at placement. The port buffers are now kept from repair
(commits ``9a45c5a`` and ``743c2b2``). The global route had 204 gcell edges over the adjusted
capacity (273 tracks), none short of tracks, crowded round the channel's
mouth over the lower gap (x 800 to 1,000 um, y 1,000 to 1,100 um), and
detailed routing ended with no violation. The write word routed 79.6 mm on
312 nets.

A partial blockage of 40% over that mouth was tried at placement (commit
``49c6e2d``). It moved the crowding east of the blockage and doubled it (433
edges over the adjusted capacity against 250 at placement, tightest 116% at
(1,008, 1,080) um), and was taken out again (``fabf17d``).


Five layouts, and the update region
-----------------------------------

The plan as revised up to the port buffers (commit ``743c2b2``) was taken to
five full layouts that differ in placement density only
(``make -j3 layouts``, ``flow/layout_table.py``):

.. list-table:: Five layouts of the plan without the update region (flow of
   commit ``743c2b2``, ``make -j3 layouts``)
   :header-rows: 1

   * - Layout
     - Density
     - Block setup before / after ECO (ns)
     - Write before / after ECO (ns)
     - Hold cells on the write logic, before / after ECO
     - Global route edges over capacity
     - Sign-off setup, hold (ns)
     - Sign-off checks failed
   * - d056
     - 0.56
     - +0.257 / +0.257
     - +0.424 / +0.426
     - 93 / 108
     - 33
     - +0.243, +0.124
     - none
   * - d058
     - 0.58
     - +0.095 / +0.170
     - +0.109 / +0.267
     - 31 / 39
     - 68
     - +0.231, +0.103
     - none
   * - d060
     - 0.60
     - +0.096 / +0.193
     - +0.096 / +0.204
     - 4 / 11
     - 127
     - +0.154, +0.123
     - electrical
   * - d062
     - 0.62
     - -0.029 / +0.228
     - -0.029 / +0.256
     - 111 / 111
     - 55
     - +0.279, +0.119
     - none
   * - d064
     - 0.64
     - -0.423 / -0.416
     - -0.422 / -0.415
     - 130 / 136
     - 562
     - -0.359, +0.108
     - electrical, slack

The write before the ECO stage ranged from -0.422 to +0.424 ns, a spread of
0.846 ns, and at density 0.64 the block missed sign-off by 0.359 ns on the
write (``u_window.captured[64]`` to ``g_ram[2]`` ``A_DIN[22]``) with five
data edges over 0.5 ns. The update logic had landed in a different place
under the lower row in each layout. At density 0.60 sign-off read one pin at
0.500 ns against the 0.5 ns limit, where the ECO stage's own extraction read
it below.

Two changes followed. The repairs now aim at 0.45 ns data edges
(``repair_max_transition``, commit ``7665654``), and the update logic (1,341
cells, 15,934 um2) is held in a region of 280 x 114 um at half density right
under the lower row's gap (commit ``68c9935``). At densities 0.58 and 0.60
the write before the ECO stage then read +0.087 and +0.101 ns, and the
global route at placement had 48 gcell edges over the adjusted capacity
where it had 250. The final five layouts are in the run record *Layouts of
release 3.0*.

Revisions
---------

1. The lower row's gap is filled to 20% at most (trial d), for the global
   route round it.
2. Every read register is pinned at its pin, through inverter pairs too.
3. The correlation SRAMs take the tree's own clock. At the tree of trial 1
   the write had +0.387 ns and the read +0.168 ns, and the 0.13 ns later
   clock of release 2.1 took from the read what it gave the write. The
   registers that reach the write data through its last multiplexer keep
   their 0.40 ns later clock for the SRAMs' hold.
4. The transition limits and repair margins of the guard bands, and the
   outline frozen again from the netlist that the limits give (41,576
   cells).
5. The port buffers are kept from repair.
6. The repairs aim at 0.45 ns data edges.
7. The window's update logic is held in a region under the lower row's gap.
8. Each clock port drives one buffer. The first release build's views check
   failed: the tree builder had hung two buffers and two clock gates on the
   ``pclk`` port's net, and the model, written without the ports' driving
   cell, came out 20 to 30 ps later than the netlist on every bus output.
   With one ``sg13g2_buf_8`` at the port they agree within 3 ps
   (commit ``b5373c8``).

The trials of the dropped ideas (both gaps and the channel partly blocked,
the update held in the channel, the channel's mouth partly blocked) and the
first five layouts are
recorded above and were not judged against the targets.
