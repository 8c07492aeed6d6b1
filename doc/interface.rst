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
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift clocks
     - west, east, south
     - chain 0 on ``pclk``, chains 1 to 7 on ``clk_core``; each chain's ports
       beside it (specification, section "Pin plan")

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
     - identifier 0x4D544902 (0x4D544901 in release 1.0)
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

APB transfers
-------------

The register file is an APB slave on ``pclk`` without wait states. Each
transfer is decoded in its setup phase. PRDATA and PSLVERR are loaded into
registers at the end of the setup phase, and PREADY is high in the first cycle
of the access phase, so every transfer takes exactly two cycles. A write
takes effect at the end of its setup phase, and a read returns the register
contents at that time. PRDATA is zero for writes and for refused transfers.
PSLVERR stays valid until the next transfer is decoded. A ``pclk`` reset
clears PSLVERR and PRDATA, so PSLVERR reads 0 from the fall of ``presetn``
until the first transfer after the reset is decoded.

PENABLE is not read. The slave tells a setup phase from an access phase by
its own PREADY, so a cycle with PSEL high that follows an access phase is the
setup phase of the next transfer. Transfers can follow back to back with PSEL
held high.

PREADY is low while the ``pclk`` logic is in reset. This lasts from the fall
of ``presetn`` until the second rising edge of ``pclk`` after ``presetn``
rises. A transfer whose setup phase fell in reset is decoded in the first
access-phase cycle after the reset ends, with PREADY low in that cycle. It
then completes in the next cycle like any other transfer: the read data is
loaded and a write takes effect. A transfer whose setup phase lies in the
first cycle after the reset ends has no wait state.

.. list-table::
   :header-rows: 1

   * - Transfer
     - PSLVERR
     - Effect
   * - read or write at 0x038 to 0xFFC
     - 1
     - none, PRDATA is zero
   * - write to ID or to 0x01C to 0x034
     - 1
     - none
   * - write to NCELLS with bits 11:0 zero, odd or above 2,048
     - 1
     - NCELLS is kept
   * - write to BURST with N zero or above 16, or with FALLBACK above 16
     - 1
     - both fields are kept
   * - any other read or write
     - 0
     - as described under Register behaviour

Register behaviour
------------------

**Master copy and commit.** The master copy only holds what software writes,
and the core never reads it. A write to CONTROL with COMMIT set copies the
master copy, with the RESTART value of the same write, into the commit
snapshot and marks the snapshot pending. The settings crossing takes a pending
snapshot whenever it is idle and carries it to ``clk_core``. A commit made
while the previous snapshot is still pending replaces it, so the last commit
wins and an earlier one can be skipped. A RESTART of a skipped snapshot is
ORed into the one that replaces it, so a later commit never drops it. A
``pclk`` reset drops a pending RESTART with the rest of the snapshot. No write
waits for the crossing. RESTART stays set in the master copy until software
clears it, and every commit made while it is set restarts the history.

A commit reaches the core at most 400 ns after the ``pclk`` edge that ends its
setup phase. The core
applies the set at the first accepted sweep start after it has arrived, and a
running sweep keeps the settings it started with.

**STATUS.**

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE_RESET
     - The core reset as seen through a ``pclk`` synchronizer. It rises at
       most 4 ``pclk`` cycles after ``rst_core_n`` falls and falls at most 4
       ``pclk`` cycles after the core leaves reset. It also reads 1 during the
       first two ``pclk`` cycles after the ``pclk`` reset ends.
   * - 1
     - COMMIT_BUSY
     - A snapshot is pending or in transfer. It reads 1 while CORE_RESET is
       1, because the last snapshot is sent again after a core reset. While
       neither reset is active it reads 0 at most 640 ns after the last
       commit.
   * - 2
     - READY
     - The core has received a set since its last reset. It is carried back
       with the status and reads 0 while CORE_RESET is 1.
   * - 8
     - MISSED
     - Sticky, set when MISSED_COUNT changes.
   * - 9
     - GAP
     - Sticky, set when GAP_COUNT changes.
   * - 10
     - EARLY
     - Sticky, set when EARLY_COUNT changes.
   * - 11
     - UNREADY
     - Sticky, set when UNREADY_COUNT changes.

A sticky bit is set whenever a status update brings a count that differs from
the count held in the register file. Writing 1 to a sticky bit clears it, and
a bit that is set and cleared in the same cycle stays set. Writes to the other
STATUS bits are ignored.

**Counters and last sweep.** The core counts in 16 bits with wrap-around and
sends its counts, the last range zero, the last phasor and READY to ``pclk``
in one status snapshot. Each of the registers 0x01C to 0x034 shows an event
at most 500 ns after the cycle of its sample at the ports, or after cycle 36
(RANGE_ZERO, MISSED_COUNT) or cycle 60 (PHASOR) of its sweep.

.. list-table::
   :header-rows: 1

   * - Register
     - Updated in the core
   * - SWEEPS
     - at every accepted sweep start
   * - MISSED_COUNT
     - at the burst decision of every accepted sweep without a validated
       crossing
   * - EARLY_COUNT
     - at every sweep start refused for spacing
   * - UNREADY_COUNT
     - at every sweep start refused because no set has arrived since the core
       reset
   * - GAP_COUNT
     - at every active sample with ``echo_valid`` low
   * - RANGE_ZERO
     - at the burst decision of every accepted sweep (FALLBACK_USED is 1 when
       no crossing was validated and e is the programmed fallback)
   * - PHASOR
     - when the burst phasor of every accepted sweep is ready

The core reset clears the counts and the last sweep. While CORE_RESET is 1 the
registers 0x01C to 0x034 read zero, from the first cycle in which it reads 1,
so the restart of the core's counts sets no sticky bit. Release 1.0 returns
the old values of READY and of 0x01C to 0x034 in that first cycle. After a
``pclk`` reset alone they read zero until the first status update, which
comes at most 500 ns after ``presetn`` rises and sets the sticky bit of every
count that is not zero.

Resets
------

Each reset is asserted asynchronously and must be held low for at least the
minimum length given in the Resets section of the Titicaca-MTI
specification. A core reset alone ignores the echo input and holds
``video_valid`` low, while the APB port stays available. A ``pclk`` reset
alone holds PREADY low and returns the register file to its reset values,
the commit snapshot included, which is marked pending. The core goes on with
the set it has applied until the ``pclk`` side has seen it running and has
sent the snapshot with the reset values, and applies that set at its next
accepted sweep start. Software that wants to keep its settings writes and
commits them again after the reset.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - COMMIT and an accepted sweep start
     - The order is free. The set applies at the first accepted sweep start
       after it has reached the core.
   * - a set reaches the core in the same cycle as an accepted sweep start
     - The sweep runs with the previous set. The new set, with its RESTART,
       applies at the next accepted sweep start.
   * - two sets reach the core between two accepted sweep starts
     - The later set applies. A RESTART in either of them restarts the
       history.
   * - commits in quick succession
     - Every write completes without a wait. The last commit reaches the
       core, an intermediate one may be skipped, and the RESTART of a skipped
       commit is carried by the commit that replaced it.
   * - a commit in the cycle in which the crossing takes the previous
       snapshot
     - The crossing carries the previous snapshot. The new one stays pending
       and follows.
   * - a write of NCELLS with 0, an odd value or a value above 2,048
     - PSLVERR. NCELLS keeps its value, and a later commit carries the kept
       value.
   * - a write to BURST with one field in range and the other out of range
     - PSLVERR. Neither field changes.
   * - a write of 1 to a sticky STATUS bit in the cycle of a status update
       that sets it
     - The bit stays set.
   * - a read in the cycle of a status update
     - The read returns the value before the update.
   * - an APB access during a core reset
     - Served as usual. Writes and commits are kept, COMMIT_BUSY reads 1, and
       the last commit snapshot is sent after the core leaves reset.
   * - a core reset while a set is in transfer
     - The transfer is abandoned and the last commit snapshot is sent again
       after the core leaves reset. Its RESTART is not repeated, because the
       core reset restarts the history itself.
   * - a sweep start before a set has arrived after a core reset
     - Refused and counted in UNREADY_COUNT.
   * - a sweep start less than ncells + 128 cycles after the last accepted one
     - Refused and counted in EARLY_COUNT. The running sweep is not
       disturbed.
   * - a transfer whose setup phase falls in the ``pclk`` reset
     - PREADY stays low until one cycle after the reset ends, then the
       transfer completes as usual.
   * - a transfer in its access phase when ``presetn`` falls
     - The reset undoes the transfer. If the master holds it, it is decoded
       again after the reset ends and completes one cycle later, so a write
       takes effect after the reset.
   * - an APB access in the first cycle after the ``pclk`` reset ends
     - Served without a wait state. A commit then replaces the reset values
       before they are sent.
   * - a ``pclk`` reset alone, with the core running
     - The running sweep and any sweep accepted before the snapshot with the
       reset values arrives keep the applied set. The core applies the reset
       values at the next accepted sweep start after their arrival.
   * - a ``pclk`` reset while a set is in transfer
     - The set may still reach the core. The snapshot with the reset values
       is then sent, and the core applies it at its next accepted sweep
       start.
   * - both resets at once, in either order and with any overlap
     - Each side treats the other as in reset until it has seen it running.
       The core accepts no sweep start until the set with the reset values
       (or a later commit) has arrived.
