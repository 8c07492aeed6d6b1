Titicaca-MTI interface
======================

The block has two clocks: ``clk_core`` (100 MHz), which is the receiver's
sample clock and runs the echo input, the datapath and the video output, and
``pclk`` (40 MHz), asynchronous to it, which runs the APB register file. Each
clock has its own active-low asynchronous reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, rising edge
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``echo_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - sample valid
   * - ``echo_sweep``
     - in
     - 1
     - ``clk_core``
     - west
     - high with sample 0 of a sweep, counted only with ``echo_valid``
   * - ``echo_i``, ``echo_q``
     - in
     - 16 each
     - ``clk_core``
     - west
     - complex sample, two's complement
   * - ``video_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - high for every cell of a sweep, with no gap
   * - ``video_sweep``
     - out
     - 1
     - ``clk_core``
     - east
     - high with cell 0
   * - ``video_i``, ``video_q``
     - out
     - 16 each
     - ``clk_core``
     - east
     - residual, saturated, zero while ``video_valid`` is low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, rising edge
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - north
     - transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift clocks
     - south
     - chain 0 on ``pclk``, chains 1 to 7 on ``clk_core``

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (bits, reset value)
   * - 0x000
     - ID
     - read
     - identifier 0x4D544901
   * - 0x004
     - CONTROL
     - read, write
     - COMMIT (0, write 1 to commit the master copy, reads 0);
       RESTART (1, 0)
   * - 0x008
     - NCELLS
     - read, write
     - NCELLS (11:0, 2048); even, 2 to 2,048
   * - 0x00C
     - THRESHOLD
     - read, write
     - T (16:0, 4096)
   * - 0x010
     - BURST
     - read, write
     - N (4:0, 8), 1 to 16; FALLBACK (12:8, 0), 0 to 16
   * - 0x014
     - ESTIMATE
     - read, write
     - K (7:0, 224); AVG_SHIFT (9:8, 2)
   * - 0x018
     - STATUS
     - read, write 1 to clear bits 11:8
     - CORE_RESET (0); COMMIT_BUSY (1); READY (2); MISSED (8);
       GAP (9); EARLY (10); UNREADY (11)
   * - 0x01C
     - SWEEPS
     - read
     - accepted sweep count (15:0)
   * - 0x020
     - MISSED_COUNT
     - read
     - sweeps without a validated burst (15:0)
   * - 0x024
     - EARLY_COUNT
     - read
     - sweep starts ignored for spacing (15:0)
   * - 0x028
     - UNREADY_COUNT
     - read
     - sweep starts ignored before the first set arrived (15:0)
   * - 0x02C
     - GAP_COUNT
     - read
     - active samples with ``echo_valid`` low (15:0)
   * - 0x030
     - RANGE_ZERO
     - read
     - e (4:0), mu (13:8), FALLBACK_USED (16), of the last accepted sweep
   * - 0x034
     - PHASOR
     - read
     - P_I (11:0), P_Q (27:16), of the last accepted sweep

The fields of CONTROL bit 1 and of 0x008 to 0x014 form the master copy.
Writing 1 to COMMIT copies the master copy into the commit snapshot in the
same cycle; that snapshot is what the core applies. The counters wrap at
2^16.
