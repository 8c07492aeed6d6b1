SRAM read pins in placement repair
==================================

The first placement of the 10-stage netlist (RTL of commit 38b7456) read the
kit's Liberty of both SRAM macros. Every read data pin (``A_DOUT``) carries
``max_capacitance : "6.4e-14"`` there, which is the top of the pin's own load
table (0.064 pF) written in farads while the library counts in pF. No
register input is that small, so placement repair took all 320 read nets as
violations, buffered them and still reported them:

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met
   at 320 driver(s), such as u_align.u_ring.u_macro/A_DOUT[32].
   [INFO RSZ-0036] Found 322 capacitance violations.
   [INFO RSZ-0038] Inserted 777 buffers in 755 nets.

A buffer between a macro output and its capture register would also undo the
capture at the pins that the floorplan places by script, on the read path
that leaves the least of the period.

The flow now reads copies of the macros' slow and fast Liberty under
``build/lib``, written by ``scripts/macro_liberty.py``, which puts 0.064 pF in
place of that one value and refuses a file in which it does not find it
exactly once on the ``A_DOUT`` bus. The floorplan stage reruns when a copy
changes. Synthesis reads the kit's files unchanged, since it connects each
read pin straight to its register anyway.

.. list-table::
   :header-rows: 1

   * - Placement repair
     - Kit's Liberty
     - Corrected copies
   * - capacitance violations found
     - 322
     - 2, repaired
   * - read pins left over their limit
     - 320
     - 0
   * - cells between a read pin and its register
     - buffers on the read nets
     - none (all 320 nets run pin to register)

The sign-off reads the macros' Liberty by name and puts the same 0.064 pF in
its own copy, so its electrical check passed with no ``[[timing.macro_pin]]``
entry (19 of 19 items, on a run with ``--only electrical``). The maximum load
seen on a read pin there was 8.2 fF.
