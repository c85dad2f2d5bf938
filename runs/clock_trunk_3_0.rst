Clock trunk of the mended 3.0 layout
====================================

The release layout of the five mends (record ``f69247f``) puts the latest
``clk`` pin at 2.599 ns at the slow corner, 0.10 ns inside the 2.7 ns limit,
and the mean at 2.142 ns, 0.54 ns later than the first 3.0 layout. This
record traces the cause, shows what a fix gains, and explains why the fix
is not in the release layout. Every figure below comes from the build of
that record (clean checkout, layout of ``63fb0a5``) or from trial builds
that took its synthesis, floorplan and placement databases unchanged and
ran the clock tree stage onwards with 4 threads.

Cause
-----

The path to the latest pin, from the views' slow SPEF of the release build
(late arrival with the 5% derate):

.. code-block:: text

   arrival  pin                        cell          place (um)   load
   0.120    clk_port23109/X            sg13g2_buf_8  (856, 11)    39 um to the root
   0.364    clkbuf_0_clk/X             sg13g2_buf_4  (819, 11)    796 um, one buffer
   0.811    clkbuf_1_0_0_clk/X         sg13g2_buf_4  (1054, 559)  886 um, one buffer
   1.113    clkbuf_2_0__f_clk/X        sg13g2_buf_16 (642, 699)   first branching
   1.365    clkbuf_leaf_3_clk/X        sg13g2_buf_16 (717, 911)
   1.585    u_window.u_w2_gate.u_cell/GCLK  sg13g2_slgcp_1
   2.097    clkbuf_leaf_6__00616_/X    sg13g2_buf_2  third level below the gate
   2.597    clock_delay23140/X         sg13g2_buf_4  fourth clock delay buffer
   2.599    u_window.w2_v[36] CLK

The latest pin is one of the window's late registers, whose clock the
clock tree stage delays on purpose by about 0.5 ns (specification, Clock
tree). The rest of the rise is in the trunk. The tree builder put two
``sg13g2_buf_4`` in a chain from the pin to the first branching, and they
drive 796 and 886 um of wire. Those two stages take 0.69 ns, which every
sink of ``clk`` sees.

With the same wires, a what-if in the timer that only gives both trunk
buffers the ``sg13g2_buf_16`` cell moves every pin alike:

.. list-table::
   :header-rows: 1

   * - Trunk cells
     - ``clk`` min / mean / max, slow (ns)
   * - ``buf_4``, ``buf_4`` (release layout)
     - 2.018 / 2.142 / 2.599
   * - ``buf_16``, ``buf_4``
     - 1.842 / 1.966 / 2.423
   * - ``buf_16``, ``buf_16``
     - 1.619 / 1.743 / 2.199

Trials
------

Four trial layouts changed only the clock tree stage, and the last one the
routing stage as well:

A. The tree builder's root buffer set to ``sg13g2_buf_16`` for both clocks.
   It built another tree, with 1,287 instead of 1,039 buffers on ``clk``.
B. After the tree is built, every buffer between a clock port and the first
   branching takes ``sg13g2_buf_16``. A fault in the trial script stopped
   the walk after the first buffer, so only the root changed.
C. As B with the walk mended, so both trunk buffers changed.
D. As C, and the routing stage routes the repaired netlist again in full
   instead of incrementally after its repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk`` slow, min / mean / max (ns)
     - ``clk`` fast, max (ns)
     - ``pclk`` slow, mean (ns)
     - Setup at routing, after ECO (ns)
     - Hold after ECO (ns)
     - Gcell edges over the adjusted capacity
   * - Release (``f69247f``)
     - 2.018 / 2.142 / 2.599
     - 1.059
     - 1.102
     - +0.345, +0.325
     - +0.104
     - 0
   * - A
     - 1.394 / 1.537 / 2.019
     - 0.849
     - 1.242
     - +0.284, +0.258
     - +0.136
     - 1, at both routes of the routing stage
   * - B
     - 1.859 / 1.975 / 2.437
     -
     -
     - +0.193, +0.242
     - +0.112
     - 2, after the routing stage's repair
   * - C
     - 1.608 / 1.738 / 2.212
     - 0.939
     -
     - +0.234, +0.251
     - +0.137
     - 1, after the routing stage's repair
   * - D
     - 1.605 / 1.738 / 2.201
     - 0.939
     - 1.103
     - +0.203, +0.250
     - +0.139
     - 2, after the routing stage's repair

The trunk buffers of C and D win 0.39 to 0.40 ns at every ``clk`` pin, as
the what-if predicted, and leave ``pclk`` alone. A moves ``pclk`` 0.14 ns
later as well, since its root rule applies to both trees.

Every trial fails ``make check-route-overflow``. The edges over the
adjusted capacity are horizontal, one or two tracks over, all at the west
ends of the gaps: at x = 792 to 799.2 um next to the lower correlation
row's gap (y = 892.8 to 900, 914.4 to 921.6 and 1,044 to 1,051.2 um, below
and above the SRAM of branch 2) and at x = 784.8 to 792 um above the east
end of the west history SRAM (y = 136.8 to 144 um). The release layout
routes these edges within capacity, but small changes of the tree and its
repair were enough to push one or two of them over. So the zero overflow of
the release layout holds with almost no margin at the west ends of the
gaps. Note also that the west edge of the lower row's gap is at 799.04 um,
0.16 um west of the gcell boundary, because the SRAM of branch 2 stands on
the site grid and its width is not a whole number of sites, while the east
edge (1,058.40 um) is on the gcell boundary.

Decision
--------

The release layout keeps its tree. Its latest pin stays 0.10 ns inside the
limit, and the requirements' zero overflow at global routing is met there
and was not met by any trial. A trunk of ``sg13g2_buf_16`` should be taken
together with a floorplan change that gives the west ends of the gaps
some horizontal margin, which these trials did not try.

The trial changes are not committed. Trial C's addition to
``flow/cts.tcl``, after the tree is built:

.. code-block:: tcl

   proc net_loads {net} {
       return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
   }
   set clock_trunk_buffer sg13g2_buf_16
   set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
   foreach port {clk pclk} {
       set net [[ord::get_db_block] findNet $port]
       while {[llength [net_loads $net]] == 1} {
           set inst [[lindex [net_loads $net] 0] getInst]
           set master [[$inst getMaster] getName]
           if {![string match sg13g2_buf_* $master]} {
               break
           }
           if {$master ne $clock_trunk_buffer} {
               $inst swapMaster $trunk_master
           }
           foreach iterm [$inst getITerms] {
               if {[$iterm isOutputSignal]} {
                   set net [$iterm getNet]
               }
           }
       }
   }

Trial D also replaced the incremental global route after the routing
stage's repair with a full, verbose one. Trial A added ``-root_buf
sg13g2_buf_16`` to the tree builder's command.

Not run
-------

The trials stopped at the hand-off views' insertion delay reports and the
overflow check. No sign-off check ran on them, and their power was not
measured.
