IQC block interface
===================

The block has four functional interfaces on ``clk`` (decimators, FFT buffers,
symbol memory, pilot tracker), an APB slave on ``pclk``, and the scan ports.
The arithmetic behind the ports is in :doc:`specification`.

Ports
-----

Branch ``b`` of a packed bus occupies bits ``[W*b +: W]``. The budget is the
external share of the period, counted from the mean clock arrival at the
block's registers. Every functional port is driven by ``sg13g2_buf_4`` and
loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - south
     -
     -
     - core clock, 6.667 ns (150 MHz)
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     -
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - south
     -
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - async
     -
     - APB reset, active low
   * - ``dec_valid``
     - in
     - 4
     - west
     - ``clk``
     - 3.3 ns
     - a sample of branch ``b`` is presented
   * - ``dec_i``, ``dec_q``
     - in
     - 48 each
     - west
     - ``clk``
     - 3.3 ns
     - 12-bit I and Q of each branch
   * - ``fft_valid``
     - out
     - 4
     - east
     - ``clk``
     - 2.9 ns
     - a corrected sample of branch ``b`` is presented
   * - ``fft_i``, ``fft_q``
     - out
     - 56 each
     - east
     - ``clk``
     - 2.9 ns
     - 14-bit I and Q of each branch
   * - ``sym_req_valid``
     - out
     - 1
     - north
     - ``clk``
     - 4.0 ns
     - a sample is sent to the symbol memory
   * - ``sym_req_branch``
     - out
     - 2
     - north
     - ``clk``
     - 4.0 ns
     - its branch
   * - ``sym_req_data``
     - out
     - 24
     - north
     - ``clk``
     - 4.0 ns
     - ``x`` of the sample, Q in bits 23:12, I in bits 11:0
   * - ``sym_valid``
     - in
     - 1
     - north
     - ``clk``
     - 4.0 ns
     - the symbol memory answers
   * - ``sym_data``
     - in
     - 72
     - north
     - ``clk``
     - 4.0 ns
     - ``x[n-N]`` in 23:0, ``x[n-G]`` in 47:24, ``x[n-N-G]`` in 71:48
   * - ``trk_valid``, ``trk_good``
     - in
     - 1, 1
     - south
     - ``clk``
     - 4.0 ns
     - tracker word presented, and usable
   * - ``trk_offset``
     - in
     - 20
     - south
     - ``clk``
     - 4.0 ns
     - signed residual frequency offset, NCO units
   * - ``apb_addr``
     - in
     - 12
     - south
     - ``pclk``
     - 9.0 ns
     - byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - south
     - ``pclk``
     - 9.0 ns
     - APB controls
   * - ``apb_wdata``
     - in
     - 32
     - south
     - ``pclk``
     - 9.0 ns
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - south
     - ``pclk``
     - 9.0 ns
     - read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - south
     - ``pclk``
     - 9.0 ns
     - transfer ends, with an error
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - static
     -
     - test mode (bypasses the reset synchronizers), scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - tester
     -
     - eight scan chains, ``shift`` mode only

Sample streams
--------------

A decimator may assert its ``dec_valid`` bit at most once in any four
consecutive cycles. A faster branch loses samples, as the overrun flag and
count show. ``fft_valid[b]`` is a one-cycle pulse, and ``fft_i`` and ``fft_q``
of branch ``b`` hold their last value between pulses (zero after a core
reset). The latency from ``dec_valid`` to ``fft_valid`` is 10 to 13 cycles,
set by the arrival phase against the branch's slot. Samples of a branch leave
in the order they came.

For every sample that enters the pipeline the block presents
``sym_req_valid`` for one cycle with ``sym_req_branch`` and ``sym_req_data``,
which otherwise hold their last value (zero after a core reset). The symbol memory must answer with
``sym_valid`` exactly four cycles after the request, with the three samples of
that branch. An answer with no request four cycles before is ignored and
counted in ``ANSWER_ERR``. A request with no answer counts as a missing
answer of its branch (``MISSING``), and spoils that branch's window.

A tracker word is one cycle of ``trk_valid``. It may come in any cycle.

Reset and start-up
------------------

``rst_n`` resets the core, and ``presetn`` the APB side. Both are asynchronous
in assertion and synchronized in release.

Core reset (``rst_n`` alone)
  Every ``clk`` register of the core returns to its reset value, including the
  core's copy of the configuration, which takes the defaults below. The
  committed configuration on the APB side is kept. While the core is in
  reset, ``dec_*``, ``sym_*`` and ``trk_*`` are ignored, ``fft_valid`` and
  ``sym_req_valid`` are low, and APB accesses that need the core end at once
  with ``apb_slverr``. The APB side learns of the core's reset and of its
  release through a synchronizer. It treats the core as in reset from at
  most 3 ``pclk`` cycles after ``rst_n`` falls until at most 6 ``pclk``
  cycles after ``rst_n`` rises, so an access that needs the core and starts
  in that time ends with ``apb_slverr`` and changes nothing.
  An access that needs the core and is in flight when ``rst_n`` falls ends
  in one of two ways, decided by one ``pclk`` register. If the core's answer
  reached the APB side before the APB side treats the core as in reset, the
  access ends with OKAY: a configuration write has updated its register, and
  the core receives the value with the reload after its reset, and a status
  or SRAM read returns the word that the core sampled before the reset.
  Otherwise the access ends with ``apb_slverr``, the register is unchanged
  and the read data are zero. The core never carries out such an access
  after its reset, so the response and the register always agree.
  Cycle 0 is the cycle that ends with the third rising ``clk`` edge at which
  ``rst_n`` is high. A sample presented in cycle 0 is taken, and cycle 0 has
  slot 0. When the core leaves reset it asks for the whole configuration, and
  the APB side sends the committed values. They are in force from the cycle
  in which the core captures them, at most 64 cycles after cycle 0 while
  ``pclk`` runs at 20 ns. Until then the core runs on the defaults.

APB reset (``presetn`` alone)
  Every ``pclk`` register returns to its reset value, so the committed
  configuration takes the defaults. While ``presetn`` is low ``apb_ready``
  is low and no transfer is accepted. An access in flight when ``presetn``
  falls is abandoned. It does not end, and no APB register takes its value.
  The core sees the reset one to three ``clk`` cycles after ``presetn``
  falls and may capture an abandoned configuration write until then. It
  takes such a write whole or not at all, and the defaults only from the
  reload after the release. After
  the release the APB side sends the whole (default) configuration to the
  core, so the core's copy again equals what APB reads return. Accesses that
  need the core wait until that transfer is done and then end with OKAY,
  from the first ``pclk`` cycle after the release on. The core keeps running
  throughout, and its status is kept.

Both resets
  Both sides start from their reset values, and the core runs on the
  defaults from cycle 0.

The access in the first cycle after a reset ends is served: a sample in cycle
0, and an APB setup phase in the ``pclk`` cycle in which ``presetn`` rises
(with wait states, see APB).

APB
---

The slave follows the AMBA APB protocol with wait states and error responses.
Addresses are byte addresses of 32-bit registers, and an address with
``apb_addr[1:0]`` not zero ends with ``apb_slverr``. ``apb_ready``,
``apb_slverr`` and ``apb_rdata`` come from registers. They are high, or carry
data, only in the cycle that ends the access, and are zero otherwise.
``apb_slverr`` goes with zero read data and no side effect.

Local accesses (``ID``, ``PARAM``, reads of the configuration registers, and
``SRAM_SEL``) end in the first access cycle, with no wait state, and so does
an access that ends with ``apb_slverr`` because of its address, its
alignment, a read-only register or a value out of range. Accesses that need
the core (writes of the configuration, and reads of core status and SRAMs)
cross to ``clk`` and back and take about 8 ``clk`` and 4 ``pclk`` cycles.
The APB side leaves its synchronized reset at the second rising ``pclk``
edge after ``presetn`` rises. So a local or refused access whose setup
phase is in the cycle in which ``presetn`` rises (the cycle that ends with
the first rising edge after the release) takes two wait states, and one
whose setup phase is in the next cycle takes one. Accesses that need the
core wait for the reload after the APB reset (see Reset and start-up).

A configuration write sends the whole configuration vector with the written
field changed. The APB register takes the new value only when the core has
captured it, and only then does the access end with OKAY. A write that ends
with ``apb_slverr`` leaves the register unchanged, so a later reload sends the
old value. A write of a value outside a field's range ends with
``apb_slverr`` and changes nothing. Writes to read-only or unmapped addresses
and reads of unmapped addresses end with ``apb_slverr``.

Register map
~~~~~~~~~~~~

Signed fields are read sign-extended to 32 bits, and reserved bits read as
zero and ignore writes. Counters saturate at 65,535 and are cleared only by a
core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (default)
   * - 0x000
     - ``ID``
     - RO, local
     - [31:8] 0x495143 ("IQC"), [7:0] hardware revision (0x49514302)
   * - 0x004
     - ``PARAM``
     - RO, local
     - [1:0] ``TAPS``
   * - 0x008
     - ``CTRL``
     - RW
     - [0] ``DC_EN``, [1] ``ADAPT_EN``, [2] ``CORR_EN``, [3] ``FREQ_EN``,
       [4] ``LOG_EN``, [5] ``TRK_EN``, [6] ``FADE_EN`` (all 1 but
       ``ADAPT_EN``, which is 0, so the register reads 0x7D)
   * - 0x00C
     - ``NLOG2``
     - RW
     - [4:0] ``NLOG2``, 11 to 16 (14)
   * - 0x010
     - ``GUARD``
     - RW
     - [14:0] ``GUARD``, 1 to 16384 (4096)
   * - 0x014
     - ``WINDOW``
     - RW
     - [16:0] ``WINDOW``, first window position (0)
   * - 0x018
     - ``FRAME``
     - RW
     - [7:0] ``FRAME_SYMS``, symbols a frame, 0 for no frames (0)
   * - 0x01C
     - ``FRAME_GAP``
     - RW
     - [16:0] ``FRAME_GAP``, samples between frames (0)
   * - 0x020
     - ``LOOP``
     - RW
     - [3:0] ``DC_SHIFT`` (10), [12:8] ``MU_SHIFT`` (12), [20:16]
       ``WIN_SCALE`` (8), [26:24] ``WIN_LEAK`` (3), [30:28] ``FREQ_SHIFT`` (2)
   * - 0x024
     - ``TRACK``
     - RW
     - [3:0] ``TRK_SHIFT`` (4), [11:8] ``AMP_SHIFT``, 0 to 11 (6), [20:16]
       ``RESTORE_DIST``, 1 to 31 (4)
   * - 0x028
     - ``FADE``
     - RW
     - [15:0] ``FADE_LOW`` (64), [31:16] ``FADE_HIGH`` (128)
   * - 0x030 + 4b
     - ``BASE_FREQ``\ b
     - RW
     - [23:0] signed base frequency word of branch ``b`` (0)
   * - 0x040
     - ``SRAM_SEL``
     - RW, local
     - [7:0] word, [10:8] memory 0 to 5: 0 to 3 correlation of branch 0 to
       3, 4 and 5 history of branches 0-1 and 2-3 (0)
   * - 0x044
     - ``SRAM_LO``
     - RO
     - bits 31:0 of the selected word
   * - 0x048
     - ``SRAM_HI``
     - RO
     - bits 63:32 of the selected word (47:32 for a correlation SRAM)
   * - 0x04C
     - ``TRK_INT``
     - RO
     - [23:0] signed tracker integral ``trk``
   * - 0x050
     - ``ANSWER_ERR``
     - RO
     - [15:0] answers with no request
   * - 0x100 + 0x80b
     - ``STATUS``\ b
     - RO
     - [0] held, [1] fade, [2] armed, [3] first-window mode, [4] overrun seen,
       [12:8] ``wp``, [21:16] ``valid``
   * - 0x104 + 0x80b
     - ``OVERRUNS``\ b
     - RO
     - [15:0] samples lost to overrun
   * - 0x108 + 0x80b
     - ``MISSING``\ b
     - RO
     - [15:0] missing answers
   * - 0x10C + 0x80b
     - ``EST``\ b
     - RO
     - [23:0] signed frequency estimate
   * - 0x110 + 0x80b
     - ``FREQ``\ b
     - RO
     - [23:0] signed frequency word ``f[b]``
   * - 0x114, 0x118 + 0x80b
     - ``DC_I``\ b, ``DC_Q``\ b
     - RO
     - [19:0] signed DC estimate
   * - 0x11C + 0x80b
     - ``PEAK``\ b
     - RO
     - [7:0] position and [31:16] angle of the last search
   * - 0x120 + 0x80b + 8k
     - ``TAP_I``\ bk
     - RO
     - [17:0] signed I of ``w[k]``, k = 0 to 2 (zero for ``k >= TAPS``)
   * - 0x124 + 0x80b + 8k
     - ``TAP_Q``\ bk
     - RO
     - [17:0] signed Q of ``w[k]``
   * - 0x140 + 0x80b + 4k
     - ``MOM``\ bk
     - RO
     - [13:0] I and [29:16] Q of ``mom[k]``, each sign-extended in its
       half-word (zero for ``k >= TAPS``)

An address is "local" when the APB side answers it alone. The other readable
addresses are sampled by the core in the cycle in which it sees the request.

``ADAPT_EN`` is 0 after either reset, so the corrector keeps its taps (zero
after a core reset, restored ones after a fade) and does not adapt until
software sets the bit. This lets the tuners' gain control settle before
blind adaptation starts. A value written to ``CTRL`` is kept by the APB
register through a core reset and reaches the core with the reload, as for
every other field, while an APB reset returns it to 0x7D and sends that to
the core. The low byte of ``ID`` is the hardware revision. It is 2 in
release 1.2 and grows with every release that changes function. Release 1.1
read 0x49514301 and had ``ADAPT_EN`` set after reset (``CTRL`` 0x7F).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB read of an SRAM word against the window, search, logger or restore
     - The functional access goes first and the APB read waits for a free
       cycle. It returns the whole word as stored in that cycle, so it sees
       an update of the same word either wholly or not at all. Which one is
       free. ``SRAM_LO`` and ``SRAM_HI`` are separate reads and may see
       different updates.
   * - APB read of a core status register against its update
     - The value of the cycle in which the core sees the request. Which
       update that includes is free.
   * - Restore against a tap update
     - The branch is held from the fade on, so no tap update is in flight.
       The restored state is in force from the first sample after the hold.
   * - APB read of ``EST`` or ``FREQ`` while a frequency update waits for
       the 1,024th sample
     - The old estimate, however long the branch pauses. The new one is
       read from the cycle after that sample's slot cycle.
   * - Tracker word during a fade
     - Integrated as usual, since the tracker is common to the branches. The
       held branch's ``f`` follows it, while its ``est`` stays frozen.
   * - Configuration write in traffic
     - In force from the cycle in which the core captures the vector. A
       sample uses the value in force in its slot cycle. A change of a timing
       field restarts symbol timing, sets first-window mode and drops
       pending frequency updates of every branch.
   * - Two configuration writes
     - Carried out in APB order, one handshake each.
   * - Reload after a reset against an APB access
     - The reload goes first, and the access waits for it.
   * - A second sample of a branch before the first entered the pipeline
     - The first is lost and counted in ``OVERRUNS``.
