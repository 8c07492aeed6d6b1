Functional ECO for the reset window
===================================

Release 1.0 returned READY = 1 and the old counts to a read of STATUS or of
0x01C to 0x034 decoded in the first ``pclk`` cycle in which CORE_RESET reads
1. The register file's read multiplexer took CORE_RESET from the
synchronizer output, while ``core_ready`` and the status registers were
cleared by it only at the next ``pclk`` edge. Release 1.1 fixes the read path
by a functional ECO on the routed database of release 1.0, whose RTL and
scripts stay as they are.

The patch
---------

``eco/rtl.patch`` gates the read multiplexer of ``rtl/mti_regs.sv`` and
raises the ID, in a copy of the sources that ``make eco-sources`` writes:

.. code-block:: text

   -  localparam logic [31:0] ID_VALUE = 32'h4D54_4901;
   +  localparam logic [31:0] ID_VALUE = 32'h4D54_4902;
   -      ADDR_STATUS:    read_value = {20'd0, sticky, 5'd0, core_ready, ...
   +      ADDR_STATUS:    read_value = {20'd0, sticky, 5'd0, core_ready & ~core_in_reset, ...
   +    if (core_in_reset && word >= ADDR_SWEEPS) begin
   +      read_value = 32'd0;
   +    end

``eco/bench.patch`` adds the run ``dr_reset_status`` and extends ``dr_reset``
with a ``pclk`` reset alone, and ``eco/reset_bench.patch`` adds reads in the
reset window to the four-state reset simulation (verification plan, Bench of
the ECO).

Failing first
-------------

The patched bench on release 1.0's RTL (bench patch alone) fails in three
runs. ``apb`` and ``dr_reset`` fail only on the new ID. ``dr_reset_status``
fails on the fault, in every register from 0x018 to 0x034:

.. code-block:: text

   BENCH FAIL dr_reset_status: cycle 1426:  read 018 gave PRDATA 00000f07, expected 00000003 under mask fffff0ff
   BENCH FAIL dr_reset_status: cycle 1426: STATUS 00000f07 reads READY 1 and COMMIT_BUSY 1 with CORE_RESET 1
   BENCH FAIL dr_reset_status: cycle 2653: read 01c gave PRDATA 00000004 while CORE_RESET reads 1
   BENCH FAIL dr_reset_status: cycle 3886: read 020 gave PRDATA 00000001 while CORE_RESET reads 1
   BENCH FAIL dr_reset_status: cycle 8863: read 030 gave PRDATA 00003104 while CORE_RESET reads 1
   BENCH FAIL dr_reset_status: cycle 10121: read 034 gave PRDATA 0efd0812 while CORE_RESET reads 1
   reads in the first cycle of CORE_RESET: STATUS 5, 0x01C to 0x034 35
   reads in the first cycle after CORE_RESET: STATUS 5, 0x01C to 0x034 35
   BENCH FAIL dr_reset_status: 80 errors

The patched reset simulation fails on release 1.0's RTL, and on its
synthesized netlist with the same lines:

.. code-block:: text

   RESET FAIL at 228.3 ns: ID reads 4d544901
   RESET FAIL at 14403.3 ns: core reset 0: SWEEPS 00000004 read at 10753.3 ns, decoded at pclk edge 3 after rst_core_n fell, not zero while CORE_RESET is 1
   RESET FAIL at 14403.3 ns: core reset 2: STATUS 00000007 read at 12953.3 ns, decoded at pclk edge 3 after rst_core_n fell, READY is 1 while CORE_RESET is 1
   RESET FAIL rtl: 4 checks failed

On the patched RTL all twelve bench runs pass, and the reset simulation
passes on the RTL, on its new synthesis and on the ECO's routed netlist:

.. code-block:: text

   RESET PASS netlist: no unknown output in 1432 clk_core and 573 pclk cycles, 4 sweeps, 256 cells (128 nonzero),
   3014 macro and 2544 gated clock edges, 4 core resets, READY and SWEEPS 0 in the 24 reads from pclk edge 3 after the fall

The layout change
-----------------

``flow/eco.tcl`` runs on ``build/final/6_final.odb`` of release 1.0 as a
variant of the flow (``make eco-layout``). It finds the 28 read data
registers of bits 27 to 0 (``u_regs.apb_prdata*``), the output of the core
reset level's synchronizer (``u_settings_cdc.u_core_level.q``), the PREADY
register and the APB inputs behind their hold delay cells and input buffers,
all by query. Each register's D pin then takes a gate that clears it when a
transfer is decoded, CORE_RESET reads 1 and the word is SWEEPS or above
(STATUS for bit 2), and bits 0 and 1 also give the new ID. Each new cell
takes the run of fill cells nearest to the cells that it connects, and no
other cell moves. The touched nets lose their wires and are routed again
incrementally, and the flow's final report and GDS merge finish the variant.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - gates on the D pins (``and2``, ``and3`` for bit 0, ``a21o`` for bit 1)
     - 28
   * - address and transfer decode
     - 10
   * - enables, in four copies of seven loads for bits 27 to 0 and one for
       bit 2
     - 5
   * - ID of release 1.1
     - 2
   * - hold delay cells (``dlygate4sd3_1``)
     - 8

The first layout had no delay cells, and sign-off's slack check failed hold
at the fast corner on every read data register, by up to 0.596 ns from
``apb_pwrite``. The new loads had been joined to the port nets ahead of the
hold delays that release 1.0's repair had put there, and ``apb_paddr[11:5]``
have no such delays. With the loads moved behind the input buffers, the worst
was -0.408 ns from ``apb_paddr[8]``, then -0.256 ns from the PREADY register
and -0.004 ns from the synchronizer, because every new path is two or three
gates long against the 0.75 ns hold uncertainty of ``pclk``. One delay cell on
each decode output and on the page decode, and two each on the transfer
decode and on CORE_RESET, closed hold. The worst hold at the read data
registers is then +0.057 ns at the fast corner, from ``apb_paddr[8]``.

Of the 53,284 nets of release 1.0, 63 were rerouted, and 53 are new
(``scripts/eco_nets.py``). 95 of them had their pins changed. The other 21
lie beside the new wires and were moved by the router; two leaf nets of the
clock trees are among them (``clknet_leaf_30_pclk`` and
``clknet_leaf_15_clk_core``), which moves the APB delays of the SDC views,
which refer to a ``pclk`` register's clock pin, by 1 ps.

.. image:: eco_area.png
   :width: 600

The picture shows the new cells highlighted, above the APB pins on the north
edge and, at the lower left, the two delay cells on CORE_RESET.

Sign-off
--------

The layout is that of commit e1011c2. ``signoff run signoff/mti_eco.toml
--release`` ended in SIGNOFF PASS with nothing pending:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 219 s
   PASS  frozen       6 of 6 items passed, 226 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  lvs          11 of 11 items passed, 774 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 223 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti_eco: 33 passed; not applicable: levels

``signoff run signoff/mti.toml --release`` on the database of release 1.0,
in the same working copy, also ended in SIGNOFF PASS (32 passed, frozen and
levels not applicable).

.. list-table:: Frozen figures, against the configuration's goals
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells added
     - 53
     - 53
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
   * - nets rerouted
     - at most 116
     - 116

The frozen table keeps ports, pins, pin order, outline, clock tree and
placement, and needs no exception: the fill cells that gave way (181
``sg13g2_fill_*`` cells, with 43 new ones in the gaps that the new cells
left) are not compared.

.. list-table:: Slack before and after, in ns, each corner at its own extraction
   :header-rows: 1

   * - Path group
     - Corner
     - Release 1.0
     - Release 1.1
   * - worst setup, functional mode
     - slow
     - +1.610
     - +1.610
   * - worst hold, functional mode
     - fast
     - +0.041
     - +0.041
   * - worst setup, shift mode
     - slow
     - +2.884
     - +2.884
   * - read data registers, setup
     - slow
     - +6.876
     - +6.704
   * - read data registers, hold
     - slow
     - +1.397
     - +1.259
   * - read data registers, setup
     - fast
     - +10.785
     - +10.714
   * - read data registers, hold
     - fast
     - +0.138
     - +0.057

The first four rows are sign-off's figures, the read data rows come from
``make read-data-slack`` with the same constraints and derates. Power in the
workload rose from 66.637 to 66.638 mW, the wire length from 2,070,635 to
2,073,313 um and the vias from 355,709 to 356,129. The static drop stays at
0.074% on VDD, DRC has no marker and LVS is clean.

Equivalence of the routed netlist to the patched RTL ran in two steps with
the equivalence tool (``make eco-equivalence``): the patched RTL against its
new synthesis, and that netlist against the ECO's routed netlist. Both ended
EQUIVALENT. The direct proof of the routed netlist against the patched RTL,
guided by the new synthesis's hints, had no answer after 30 minutes and was
stopped. Sign-off's equivalence and RTL checks passed on their own.

The project's checks ran on the ECO's layout: the scan simulation of the
routed netlist (8 chains, 4,835 flops, 1,946 shifts), the reset simulation
of the patched RTL and of the routed netlist, and the floorplan check in its
routed mode, the GDS check and the abstract check. The abstract of the ECO
is byte for byte that of release 1.0.

Not run: the kit's extra DRC rules and its density rules, as for release
1.0. No metal fill was added.

One mishap on the way: a sub-make that named the ECO's design file without
its synthesis folder resynthesized release 1.0's netlist from the patched
RTL, and the flow rebuilt release 1.0's layout from it. The sign-off run
under way was stopped, the synthesis folder now follows the design file, and
release 1.0 was rebuilt from its own netlist, with views equal to the
committed ones.
