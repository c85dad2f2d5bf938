Held vector through an APB reset, release 3.0
=============================================

In the first layouts of release 3.0 the enable of the crossing's held
vector gate (``u_cdc.u_held_gate``) was built from the send state's reset
values during an APB reset: idle, reload pending and no acknowledge, with
``core_alive`` high while the core runs. Every ``pclk`` edge of the reset
loaded the reload of the default configuration into the held vector, while
the core end still served the abandoned request for one to three ``clk``
cycles and could capture that vector, or a mix of it and the abandoned
write. The enable now also needs the synchronized APB reset released
(``ef29e01``), so the held vector keeps the abandoned write through the
reset and the core takes it whole or not at all.

Check
-----

``apb_resets`` gives every branch a steady sample and a frequency word of
whole quarter turns, cuts a ``BASE_FREQ2`` write by ``presetn`` at six
placements where the core captures after the next ``pclk`` edge, and
requires each output to be the one before turned by its branch's quarter
turns until the reload after the release. On the RTL before the mend it
fails, for example: "BASE_FREQ2 write cut by presetn 37.5 ns after its setup
phase, 102.5 ns after presetn fell: branch 3 output (56, 622) after (56,
622) is 0 quarter turns, expected 1". It passes on the mended RTL.
``tests/faults/held_gate_in_reset.patch`` plants the old enable, and
sign-off requires the bench to fail with it.

Layout and sign-off
-------------------

The RTL changed, so the block was laid out again from synthesis, from an
empty build folder of a clean checkout of ``ef29e01``, with the flow,
floorplan and settings of the five mends unchanged. No ECO or metal-change
script was written for this layout; the ECO stage's scripted repair ran as
usual. On that build, at ``e62b134`` (bench and sign-off fault added),
``signoff run signoff/iqc.toml -j 8 --record`` gave ``SIGNOFF PASS iqc: 30
passed`` (frozen, rebuilt, levels and record not applicable), and
``make signoff-checks`` passed every own check except ``power_em``, which
ran before sign-off's IR results existed and passed when run again on them
(``check_power_em: PASS``, worst Metal1 margin 13.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Record ``f69247f``
     - This layout (record at ``e62b134``)
   * - Cells after synthesis
     - 42,265
     - 41,560
   * - Setup, func, sign-off
     - +0.356 ns
     - +0.291 ns
   * - Setup at the start of the ECO stage
     - +0.324 ns
     - +0.344 ns
   * - Hold, sign-off
     - +0.088 ns
     - +0.120 ns
   * - ``clk`` insertion, slow, earliest / mean / latest
     - 2.018 / 2.142 / 2.599 ns
     - 1.763 / 1.903 / 2.316 ns
   * - Gated minus free ``clk`` registers, slow
     - +0.049 ns
     - +0.047 ns
   * - Global-route overflow, every route
     - 0
     - 0
   * - Cell area, wire length
     - 892,179 um2, 3.079 m
     - 869,700 um2, 3.078 m
   * - Power, workload, typical (sign-off)
     - 47.00 mW
     - 46.81 mW
   * - Power breakdown total
     - 48.233 mW
     - 48.026 mW

Synthesis of the changed RTL gave 705 fewer cells. The change itself is one
AND input; the rest is the synthesis optimizing a different netlist, so the
cell count is not a property of the mend. The tree builder gave ``clk`` a
trunk of two ``sg13g2_buf_8`` stages (0.56 ns) where the earlier layout had
two ``sg13g2_buf_4`` (0.69 ns), and the latest pin moved 0.28 ns further
inside the limit.

Not run
-------

The release run (``signoff run --release``) and CI in a fresh clone were
not run on this record. The handshake check's held-vector rule
(``6c91799``: no load while ``apb_rst_n`` is low or the core end sees a
request or acknowledge) failed on the RTL before the mend with 58 loads
("held vector loaded with apb_rst_n 0, request 0 and acknowledge 0 at the
pclk edge") and passes after it in ``make -f tools/sim.mk sim-handshake``,
but was added after the record and has not run in CI. Only its reset
condition has been seen to fail. The port-level check exposes the fault
only in a 4 ps band of clock phase at 6.668 ns.
