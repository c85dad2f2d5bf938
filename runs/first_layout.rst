First layout at one tap
=======================

The RTL of commit ``7a4de4a`` (one image tap) went through the whole flow,
``make gds``, on 4 threads in about 2.5 minutes: synthesis, floorplan with
scan swap and grid, placement with chain stitching, clock tree, routing with
repair on extracted wires, fill and GDS. The sign-off command then ran on the
routed layout and the GDS.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 49,199 (6,376 registers), 720,299 um2 of cells
   * - Core and die
     - 1608.48 x 1610.28 um and 1628.64 x 1632.96 um, 45.9% start
       utilization, aspect 1.00
   * - Placed
     - 54,944 cells, every register a scan flop, 438 port buffers, 51.4%
       of the core with the SRAMs
   * - Placed setup slack, ideal clocks (target -0.37 ns or better)
     - clk +0.66 ns, pclk +6.1 ns, no negative paths
   * - Tap loop (``checks/loop_slack.tcl`` on the placed DEF)
     - +0.93 ns to the tap banks
   * - Global route of the placement
     - Metal2 23%, Metal3 26%, Metal4 36%, Metal5 25%, no gcell over 100%

The worst placed paths were the SRAM read of ``u_logger.g_ram[1]`` into its
capture register (+0.66 ns) and two stages of the NCO's phase CORDIC (+0.81
and +0.82 ns). The SRAM read paths had missed by 0.14 ns after the clock tree
in an earlier trial, because the placer spread the capture registers away
from the pins. The flow now places every register on an ``A_DOUT`` in the rows
just in front of its SRAM's pin edge (``flow/macro_registers.tcl``), which
turned that miss into the +0.66 ns above.

Routing and sign-off
--------------------

Sign-off run ``build/signoff_full1`` (``signoff run signoff/iqc.toml``, both
modes, three corners, extracted parasitics) on the routed DEF:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  gatesim      19 of 20 items passed
           fail final/test=apb_resets: ... scan_out not zero
   FAIL  structure    5 of 6 items passed
           fail unread_input: ... apb_enable
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 765 crossings with no [[crossing]] entry

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, func
     - +0.725 ns
   * - Hold slack, fast corner
     - +0.096 ns
   * - Clock latency, skew, port skew (slow)
     - 1.39 ns, 0.18 ns, 0.09 ns
   * - Power on the workload, typical corner
     - 59.6 mW
   * - Static IR drop, fed over the TopMetal1 pins
     - 0.05% (0.6 mV)
   * - Router violations, wire length
     - 0, 3.29 m

DRC (kit deck, extra rules off) and LVS passed on the GDS in separate runs of
the same layout, in 10.5 and 11 minutes.

The three misses were not in the layout. The gate-level run failed because the
testbench checked ``scan_out`` for zero, which holds only in the RTL, where
the chains are not stitched yet. The slave no longer reads ``apb_enable``
since commit ``7a4de4a`` (the access is taken in its first selected cycle),
which is now listed with its reason. The crossings had no entries yet: the
handshake's request and acknowledge are now listed as synchronizers, the held
configuration, index and response words as qualified by them, and the reset
pins and the cross-domain resets as resets. A run of ``--only
crossings,structure`` then passed both.

The drop figure rests on sign-off's feed over every TopMetal1 pin shape along
its whole length. The flow's own vectorless estimate at the slow corner, with
0.34 W and the same feed, read 1.5% on VDD and 1.6% on VSS after placement.
A chip grid that meets the straps only at a few points would give more, and
the chip's share of the 3% must allow for it.
