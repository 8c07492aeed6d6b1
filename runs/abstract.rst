Abstract with the keep-out open
===============================

The hand-off abstract was written by the router's ``write_abstract_lef
-bloat_occupied_layers`` in the session of the slow timing model. It covers
the whole die on every layer from Metal1 to TopMetal1, so the chip could
neither place its process monitor in the keep-out nor reach it there, and
every pin lay under an obstruction of its own layer. The command's other
forms were written from the signed-off layout (``build/final/6_final.odb``)
and read by ``scripts/check_lef.py`` against ``build/final/mti.gds``:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Size
     - Obstruction rectangles
     - On Metal1 to Metal4 in the keep-out
     - Signal pins blocked
     - OVERLAP
   * - router, ``-bloat_occupied_layers``
     - 78 kB
     - 6
     - 4
     - 171 of 171
     - none
   * - router, default
     - 981 kB
     - 20,312
     - 91
     - 153 of 171
     - none
   * - router, with simplified edges
     - 107 kB
     - 709
     - 41
     - 153 of 171
     - none
   * - ``make build/views/mti.lef``
     - 86 kB
     - 209
     - 0
     - 0 of 171
     - 4 rectangles

All three of the router's forms also cover the 61 supply straps with a
TopMetal1 obstruction. The abstract now keeps only the pins and their antenna
figures from the router's default form (``flow/abstract.tcl``), in a session
of its own, and ``scripts/abstract_lef.py`` draws the obstructions again from
the GDS. Per layer it writes OVERLAP 4 rectangles, Metal1 4, Metal2 107,
Metal3 76, Metal4 4, Metal5 14 and TopMetal1 none. ``make check-lef`` on it:

.. code-block:: text

   parsed build/views/mti.lef: macro mti, 173 pins, 209 obstruction rectangles
   pass  CLASS BLOCK (found BLOCK)
   pass  SIZE (0,0;2330.4,1553.58) equals the GDS outline (0,0;2330.4,1553.58)
   keep-out (842.16,764.469;1022.16,944.469)
   pass  no Metal1 obstruction or pin in the keep-out (0 obstructions, 0 pins)
   pass  no Metal2 obstruction or pin in the keep-out (0 obstructions, 0 pins)
   pass  no Metal3 obstruction or pin in the keep-out (0 obstructions, 0 pins)
   pass  no Metal4 obstruction or pin in the keep-out (0 obstructions, 0 pins)
   pass  OVERLAP covers the die less the keep-out (4 rectangles, 0.000 um2 amiss)
   pass  signal pins match the netlist's 171 ports (0 missing, 0 extra, ...)
   pass  supply pins VDD (POWER) and VSS (GROUND), INOUT on TopMetal1 only (straps: VDD 30, VSS 31)
   pass  every pin shape lies on metal of its layer in the GDS (232 shapes, 0 not)
   pass  Metal2 signal pins clear of obstructions by 0.21 um up to the die edge (101 shapes, 0 blocked)
   pass  Metal3 signal pins clear of obstructions by 0.21 um up to the die edge (70 shapes, 0 blocked)
   pass  TopMetal1 supply pins clear of obstructions by 1.64 um (61 shapes, 0 blocked)
   pass  no Metal1 metal of the GDS left open, pins and their own wires aside (0 found)
   ...
   pass  no TopMetal1 metal of the GDS left open, pins and their own wires aside (0 found)

``make test-check-lef`` covers Metal1 to Metal4 over the whole die in a copy
and drops its OVERLAP rectangles, and the check refuses it:

.. code-block:: text

   FAIL  no Metal1 obstruction or pin in the keep-out (1 obstructions, 0 pins)
   FAIL  OVERLAP covers the die less the keep-out (no OVERLAP rectangles)
   FAIL  Metal2 signal pins clear of obstructions by 0.21 um up to the die edge (101 shapes, 101 blocked, first apb_paddr[0])

A first version kept a clearance of 0.24 um round each pin. The check then
found a 20 nm sliver of a neighbouring pin's wire inside one Metal3
clearance, 32 such pieces in all. The clearance is now the layer's minimum
spacing of 0.21 um, and the check finds no other net's metal inside it.

Use at the chip
---------------

The abstract was read into OpenROAD with the technology and cell LEFs in a
small test design that is not kept in the repository: the block at (120.00,
117.18) um in a 2,600 x 1,800 um die, a buffer in the keep-out between
``video_valid`` and a port on the west edge, and a buffer west of the block
driving ``apb_psel`` (Metal2, north edge) and ``echo_valid`` (Metal3, west
edge). No obstruction of Metal1 to Metal4 overlaps the keep-out.
``detailed_placement`` left the buffer in the keep-out, and
``check_placement`` reported only its padding check on the block
(DPL-0011), which it does not report with the buffer outside the block.
Global routing had no overflow, and detailed routing ended with no
violation. The buffer's nets drop through Via1 to Via4 inside the keep-out,
rise through its free Metal5 and TopMetal1 and cross the block on TopMetal2.
The two pins are reached along their own layers from outside the block.

With TopMetal1 covered outside the keep-out as well, the same design failed
global routing (GRT-0116), because the global router also takes capacity
from the layer above an obstruction:

.. list-table::
   :header-rows: 1

   * - TopMetal1 in the abstract
     - TopMetal1 capacity
     - TopMetal2 capacity
     - Overflow
   * - covered but for the keep-out and the straps
     - 63,778
     - 53,578
     - 213
   * - as drawn (straps only)
     - 128,741
     - 162,000
     - 0

TopMetal1 is therefore left as drawn. The chip's routes were not checked
against the block's GDS in a merged DRC. The antenna figures are those of
the router's abstract, on 153 of the 173 pins. The keep-out's edges at
764.469 and 944.469 um lie 1 nm off the 5 nm manufacturing grid, as the
floorplan computes them.

The check also refuses the abstract that the router writes with
``-bloat_occupied_layers``, rewritten from the layout of 9aa66b7:

.. code-block:: text

   FAIL  no Metal1 obstruction or pin in the keep-out (1 obstructions, 0 pins)
   FAIL  no Metal4 obstruction or pin in the keep-out (1 obstructions, 0 pins)
   FAIL  OVERLAP covers the die less the keep-out (no OVERLAP rectangles)
   FAIL  Metal2 signal pins clear of obstructions by 0.21 um up to the die edge (101 shapes, 101 blocked, first apb_paddr[0])
   FAIL  Metal3 signal pins clear of obstructions by 0.21 um up to the die edge (70 shapes, 70 blocked, first clk_core)
   FAIL  TopMetal1 supply pins clear of obstructions by 1.64 um (61 shapes, 61 blocked, first VDD)

