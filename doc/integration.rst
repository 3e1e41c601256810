Integration notes
=================

``tarvos_itp`` is delivered as one hardened block for the fetch unit. This page lists what you need to place it,
connect it and time it at the core level. The port behaviour is in the interface description, and the plan behind
it is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Requirement
   * - ``clk``
     - core clock, 1.176 ns
     - enters at the south-west corner; the block's tree adds at most 350 ps of insertion delay
   * - ``cfg_clk``
     - register port clock, 5.0 ns
     - asynchronous to ``clk``; beside ``clk`` on the west edge
   * - ``rst_n``
     - core reset, active low
     - asynchronous assertion; the block synchronizes the release
   * - ``cfg_rst_n``
     - register port reset, active low
     - asynchronous assertion; the block synchronizes the release

Either reset can be asserted alone. After the core reset the block runs an init sweep of 128 cycles, and
``pred_ready`` rises with the first prediction made from initialized tables. Predictions made before then have
``pred_hit`` low, so the fetch unit can run through the sweep without waiting. Register accesses made while the core
is in reset are held by the port and carried out afterwards.

Port budgets
------------

Each budget is the time that the logic outside the block may take, counted from the mean clock arrival at the
block's registers (an input delay or an output delay at the block's pins). Every input must be driven by a cell no
weaker than ``BUFx2_ASAP7_75t_R``, and every output is timed into 4 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Delay outside the block
   * - north
     - ``fetch_*``
     - 420 ps input delay
   * - north
     - ``hist_*``
     - 470 ps input delay
   * - north
     - ``pred_*``
     - 530 ps output delay
   * - south
     - ``resolve_*``, ``redirect_*``
     - 640 ps input delay
   * - west
     - ``cfg_*``
     - 2.5 ns each way on ``cfg_clk``
   * - west
     - ``scan_*``, ``test_mode``
     - 2.5 ns each way in the shift mode

Every fetch, history, resolve and redirect input goes straight into a flop at its edge, and every prediction
output comes straight from a flop, so the core level can budget the wires on its own side.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the ``cfg_clk`` flops, and chains 0 to 6
the ``clk`` flops. The chains use ``SDFH`` flops, whose only output is inverted, so a chain inverts its data once
for every flop on it. Hold ``scan_en`` and ``test_mode`` low in functional operation. In ``test_mode`` the reset
synchronizers are bypassed and both resets follow their pins. Shift runs at 100 MHz on both clocks.

Power and routing over the block
--------------------------------

The block's supply pins are its M9 straps, over a mesh on M8 and M9. The block's own static IR drop stays within
its share of the 2% limit, and the core level's drop adds to it, so the core grid must leave the rest of the 2% for
the block. Signals and clocks inside the block use M1 to M7. Every fourth track of M6 and M7 carries no shape of
the block over its whole area, and the LEF abstract shows those tracks open, so the core can route over the block
on them.

Hand-off views
--------------

The block is handed over as a GDS, a LEF abstract with the reserved tracks open, a Liberty timing model for each
corner, the netlist, the SPEF, the SDC of both modes, and the layer report (clock wire length by layer, and the
block's wire length on reserved tracks, which is zero).
