Power of release 2.1
====================

Release 2.0 drew 53.70 mW on the workload at the typical corner by
sign-off, 11% above the 48.25 mW of release 1.2 at 137 MHz that release 2.1
must come back to. This record covers the breakdown that found where the
power goes, the changes it led to, and the layouts that measured them.

Breakdown
---------

``make power-breakdown`` simulates the sign-off workload on the final
netlist, writes the activity of every pin as SAIF, and reads each
instance's power in openroad at the typical corner with the final layout's
wires extracted at nominal RC. Its first version read the power in the
layout tool and gave 45.26 mW on 2.0's layout: that tool books half the
internal power of a register's clock pin (3.196 against 6.446 uW for
``u_window.leak_delay[21]``, whose data never changes), so the power step
moved to openroad, which books 6.444 uW and gives 54.88 mW in all, 2.2%
above sign-off. Internal power agrees with sign-off to 0.02% (34.933 against
34.94 mW), and switching reads 6% higher. ``make
check-power-breakdown-fault`` feeds six bad activity files (none, empty, cut
in half, without ``u_wlc``, of another design, with a clock at 7.3 ns) and
each one fails the breakdown.

.. list-table:: By class, mW (``make power-breakdown``)
   :header-rows: 1

   * - Class
     - 2.0 (``c4c64c2``)
     - 2.1 (``95a591c``)
   * - Registers, internal
     - 23.35
     - 17.43
   * - Combinational logic
     - 13.79
     - 13.76
   * - Clock tree with the clock pins
     - 9.04 (1,191 cells)
     - 7.22 (1,220 cells)
   * - Other buffers and inverters
     - 5.17 (10,031 cells)
     - 5.39 (10,754 cells)
   * - Registers, output switching
     - 2.12
     - 1.95
   * - SRAMs
     - 1.09
     - 1.09
   * - Clock gates
     - 0.31 (81)
     - 0.40 (113)
   * - Total
     - 54.88
     - 47.25
   * - Registers on the ungated ``clk``
     - 2,251 (18.90 mW)
     - 1,282 (12.64 mW)

Registers that hold their data on a free-running clock were the largest
item. A register whose data never changes costs 4.9 to 6.4 uW in its own
clock pin and about 2 uW of tree, against about 1 uW behind a closed gate,
and about 1,000 of the 2,251 registers on the ungated clock held nearly
constant data on the workload. So the changes were, largest first: clock
gates for those registers (window, correlator, logger and smaller groups),
the correlator's sample wait and the derotator's result wait written in
place, the window's capture registers loaded only after a read, and the late
clock kept to the registers that need it. Each change's estimate, made
before the change, and the measured saving of its register group are in
the specification, Power of release 2.1.

Two ideas were dropped before any RTL change:

- Synthesis with its own clock gating and a power weight, given the
  workload's activity, found 42 bits with an enable left to gate and built
  no gate, at 1,436 more cells (42,486 against 41,050).
- A clock tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only (2.0's
  placement, clock tree stage) read 7.67 mW of clock power at the stage's
  vectorless estimate against 8.63 mW, but its insertion delay reached
  2.83 ns (limit 2.7) and its setup slack fell from +0.249 to +0.058 ns. A
  list without ``sg13g2_buf_16`` gave no saving (8.73 mW).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Cells after synthesis
     - Breakdown (mW)
     - Sign-off power (mW)
     - Sign-off setup, hold (ns)
   * - 2.0, release run
     - ``c4c64c2``
     - 41,044
     - 54.88
     - 53.70
     - +0.265, +0.106
   * - ``so_int1``
     - ``afc0383``: both waits, capture registers, first round of gates
       in the correlator, logger, crossing, window and NCO
     - 41,317
     - 49.00
     - not run
     - +0.167, +0.086
   * - ``int2``
     - ``5c733f2``: and the DC step shift
     - 41,372
     - 48.41
     - not run
     - not run
   * - ``so_int3``
     - ``53395da``: and the corrector's settings, the second round in the
       correlator and logger
     - 40,929
     - 47.25
     - 46.11
     - +0.085, +0.092
   * - record run, ``make signoff``
     - ``95a591c`` (the RTL of ``53395da``)
     - 40,923
     - 47.25
     - 46.11
     - +0.085, +0.092

The corrector's and the second round's gates took 1.16 mW off the
breakdown between ``int2`` and ``so_int3``, against estimates of 0.15 and
1.46 mW. By unit, the window fell from 6.24 to 3.00 mW, the
correlator from 11.90 to 9.45, the clock trunk above the units from 3.61 to
2.81, the derotator from 6.14 to 5.65 and the logger from 3.62 to 3.18.

The cost is setup margin: sign-off setup fell from +0.265 to +0.085 ns.
The worst path of ``so_int3`` runs from ``u_window.corr_read_ack`` to the
crossing's response register, and before the ECO stage the symbol memory
inputs (``sym_data`` to ``u_gi_corr.a_operand``) and the window's write stood
lowest, both with a capture clock about 0.2 ns before the registers' mean.

Not run, and weaknesses
-----------------------

- The breakdown's unit column gives each cell without a unit name to the
  unit of its loads, a heuristic, and clock cells that serve several units
  stay at the top.
- openroad carries no activity forward from an SRAM's outputs, so the 320
  read-data nets and their buffers read no switching (about 1.3 uW in the
  layout tool).
- The averaging window of the breakdown is the whole run, setup included.
