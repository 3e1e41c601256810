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
     - Enters at the south-west corner. The block's tree adds at most 350 ps of insertion delay.
   * - ``cfg_clk``
     - register port clock, 5.0 ns
     - Asynchronous to ``clk``, and enters beside it on the west edge. The ``clk`` period must be at most 0.3
       times the ``cfg_clk`` period (0.235 at the rated clocks), because the register port expects the core to
       take a request within one ``cfg_clk`` cycle.
   * - ``rst_n``
     - core reset, active low
     - Acts at the next ``clk`` rising edge, so ``clk`` must run while it is low. At power-up, hold it low until
       ``cfg_clk`` has given a rising edge with ``cfg_rst_n`` low. The block synchronizes the release.
   * - ``cfg_rst_n``
     - register port reset, active low
     - Acts at the next ``cfg_clk`` rising edge, so ``cfg_clk`` must run while it is low. At power-up, make no
       register request until ``clk`` has given a rising edge with ``rst_n`` low. The block synchronizes the
       release.

Either reset can be asserted alone. After the core reset the block runs an init sweep of 128 cycles, and
``pred_ready`` rises with the first prediction made from initialized tables. Predictions made before then have
``pred_hit`` low, so the fetch unit can run through the sweep without waiting. Register accesses made while the core
is in reset are held by the port and carried out afterwards.

Clock at the block pin
----------------------

The block's own tree starts at a BUFx16f root buffer next to the ``clk`` pin in the south-west corner, so the
core's spine must deliver only the edge at that pin. The block's figures in the table below are timed from the
pin with the slew of a ``BUFx2_ASAP7_75t_R`` driver, and they are in the timing models. Balance the spine to the
pin and add the block's insertion delay from the model, not a figure of your own.

.. list-table::
   :header-rows: 1

   * - Figure, run base-19
     - SS
     - FF
   * - insertion delay, latest flop
     - 313.0 ps
     - 197.3 ps
   * - mean flop arrival
     - 290.0 ps
     - 179.7 ps
   * - skew over the flops
     - 60.0 ps
     - 40.9 ps
   * - port registers from the mean
     - -29.5 to +17 ps
     - -18.4 to +16 ps
   * - macro clocks ahead of the mean
     - 10.8 to 37.5 ps
     - 5.3 to 25.2 ps

The port budgets above count from the mean flop arrival, so a core register that launches into the block or
captures from it should see the block's mean arrival as its own clock edge. ``cfg_clk`` enters beside ``clk``
and clocks 94 flops of the register port.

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

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the 94 ``cfg_clk`` flops, and chains 0
to 6 the ``clk`` flops, 634 or 635 each. The chains use ``SDFH`` flops, whose only output is inverted, so a chain inverts its data once
for every flop on it. Hold ``scan_en`` and ``test_mode`` low in functional operation. In ``test_mode`` the reset
synchronizers are bypassed and both resets follow their pins. Shift runs at 100 MHz on both clocks.

Power and routing over the block
--------------------------------

The block's supply pins are its M9 straps, over a mesh on M8 and M9. Fed at those pins with ideal supplies, the
block's own static IR drop is 1.10% on VDD and 1.00% on VSS (run base-19, 147.8 mW at TT with the workload
test), and the core level's drop adds to it, so the core grid must keep its own share within the rest of the
2% limit. Both figures are estimates, because the macros' 134.8 mW comes only from their typical Liberty and
the power stated for each macro in the limits. Signals and clocks inside the block use M1 to M7. Every fourth track of M6 and M7 carries no shape of
the block over its whole area, and the LEF abstract shows those tracks open, so the core can route over the block
on them.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into ``build/views/``. It reads the
database of the ``eco`` variant, which is the routed ``base`` run after its timing ECO, and ``FINAL_ODB``
names another one, with its GDS beside it. Each corner's timing runs in an openroad session of its own,
and ``make -j3 views VIEWS_THREADS=1`` runs the three at once on three threads in all, in about three
minutes. The target fails when a step fails, when
a check of the abstract fails, or when any file below is missing or empty.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tarvos_itp.gds``
     - layout of the block, as streamed by the flow
   * - ``tarvos_itp.lef``
     - abstract with the signal pins, the M9 supply pins and the obstructions described below
   * - ``tarvos_itp.v``
     - netlist without fill, tap and decap cells
   * - ``tarvos_itp_power.v``
     - netlist of every instance, with ``VDD`` and ``VSS`` connected
   * - ``tarvos_itp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner
   * - ``tarvos_itp_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed block at each corner
   * - ``tarvos_itp_func.sdc``, ``tarvos_itp_shift.sdc``
     - the block's constraints of the functional and the scan shift mode
   * - ``tarvos_itp_layers.txt``
     - layer report, with the clock wire by layer and the routed wire on reserved tracks
   * - ``tarvos_itp_arcs.txt``
     - a few arcs of the three timing models side by side
   * - ``tarvos_itp_models.txt``
     - every port arc of the models against the routed block's own timing, by interface and corner

Abstract
~~~~~~~~

The obstructions cover the whole block on M1 to M5. On M6 and M7 they cover it too, except for an
opening over every reserved track that runs from edge to edge. An opening is as wide as one wire plus the
layer's spacing on both sides, so 0.032 + 2 x 0.032 = 0.096 um, centred on the track. The strips between
the openings are declared with ``DESIGNRULEWIDTH 0.032``, because the block's shapes next to an opening
are single wires and a router must not hold your wire to the wide-metal spacing of 0.072 um. On M8 the
obstructions are the block's supply straps, and M9 holds only the supply pins, so your grid can land on
them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserved tracks (um from the block's origin)
     - Count
   * - M6
     - horizontal
     - y = 0.016 + 0.256 k, up to 112.656
     - 441
   * - M7
     - vertical
     - x = 0.016 + 0.256 k, up to 168.208
     - 658

The openings fall on your M6 and M7 tracks when the block is placed unmirrored (R0) with its origin on a
multiple of 0.064 um in both directions, since the platform's tracks on both layers start at 0.016 um
with a pitch of 0.064 um.

``make views`` checks the abstract in three ways. A fresh openroad session reads it with the platform's
technology LEF and compares it with the database: the outline, every pin shape, the supply pins on M9,
the cover of M1 to M5, and every track of M6 and M7, which must be open over the reserved tracks and
covered elsewhere. A KLayout script then compares the GDS with the abstract. No shape on M6 or M7 may
reach into an opening, any shape within 0.040 um of an opening must be a single wire, and every shape on
M8 and M9 must lie under an obstruction or a pin. The same script reads the routed wire on reserved
tracks from the layer report, which must be zero on both layers. Last, a copy of the abstract with one
reserved M6 track covered is read back, and the first check must report that track and nothing else.

Timing models
~~~~~~~~~~~~~

The models are written by ``write_timing_model`` from the routed database, with the parasitics that the
same session extracts and the functional constraints read through ``tarvos_itp_views.sdc``. That file
drops ``set_driving_cell``, because the model would otherwise count the buffer's delay into every arc
from an input, the clock's included (about 15 ps on ``clk`` to ``pred_valid`` at the slow corner). Your
own drivers and loads then apply at the top level. The models hold neither the block's on-chip derate nor
its clock uncertainty, so apply your own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Voltage
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The register file macros have only a typical view, which serves all three corners. Every path that starts
or ends at a macro pin is therefore timed with typical macro delays and checks at SS and FF, derated by 10%,
so the block's setup and hold slack are estimates. In base-19 the worst setup path at SS starts at a checkpoint
macro's read data (+14.9 ps) and the worst hold path at FF ends at a table macro's write data (+3.5 ps). The
port arcs of the models pass through no macro. The kit's extraction
rules describe one process corner, so the three SPEF files hold the same values. Setup times at the
inputs are negative, because they are counted at the ``clk`` pin and the clock tree's insertion delay is
longer than the path from an input to its flop. A check compares the three models and fails unless the
output delays and the clock insertion delay grow from fast to slow.

A second check reads each model back and compares its port arcs with the routed block's own timing at the
same corner: setup and hold at every fetch, history, resolve, redirect and register port input, and clock to
output at every prediction output and at ``cfg_ack`` and ``cfg_rdata``. The block is timed in a session of its
own, from the same SPEF and SDC, without derates, and any arc more than 2 ps or 2% apart (whichever is
larger) fails ``make views``. On run base-19 the worst difference was 1.98 ps, at ``pred_target[23]`` rising at
the slow corner, against a bound of 7.3 ps.

The LEF and the slow and fast models of the signed-off run are committed in ``views/``, and every sign-off
run compares them with the ones that ``make views`` has just built, so a change to the block that moves
them fails sign-off until they are committed again.

The SDC files are copies of the block's own constraints. Their port budgets come from the sign-off
tool's helper, which they source, so they need that tool on ``PATH``. The models cover the functional
mode only. For the scan shift mode, time the netlist and SPEF with ``tarvos_itp_shift.sdc``.
