Tarvos-ITP interface
====================

This page gives what is seen at the ports of ``tarvos_itp`` and in its registers, exactly enough to
verify the block from. The reasons behind the rules are in the specification (``doc/specification.rst``).
Widths are given for N = 7 tagged tables, where the metadata width ``M`` is 141.

Conventions
-----------

Cycle ``k`` of a clock ends at its rising edge ``E(k)``. An input "presented in cycle k" is stable before
``E(k)`` and is sampled there. An output "in cycle k" is the value driven after ``E(k-1)``. Every output
comes straight from a flop, so no output depends combinationally on an input.

The ``clk`` period must be at most 0.3 times the ``cfg_clk`` period (0.235 at the rated clocks), because the
register port expects the core to take a request within one ``cfg_clk`` cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 5.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``fetch_valid``
     - in
     - 1
     - clk
     - a fetch block is presented
   * - ``fetch_addr``
     - in
     - 48
     - clk
     - fetch-block address
   * - ``hist_valid``
     - in
     - 1
     - clk
     - a taken branch updates the history
   * - ``hist_pc``, ``hist_target``
     - in
     - 48 each
     - clk
     - the branch's address and target
   * - ``pred_valid``
     - out
     - 1
     - clk
     - a prediction is delivered
   * - ``pred_hit``
     - out
     - 1
     - clk
     - ``pred_target`` is a predicted target
   * - ``pred_target``
     - out
     - 48
     - clk
     - predicted target
   * - ``pred_meta``
     - out
     - M
     - clk
     - metadata, returned unchanged on ``resolve_meta``
   * - ``pred_ready``
     - out
     - 1
     - clk
     - the tables have been initialized for this prediction
   * - ``resolve_valid``
     - in
     - 1
     - clk
     - an indirect branch resolves
   * - ``resolve_addr``
     - in
     - 48
     - clk
     - fetch-block address of its prediction
   * - ``resolve_target``
     - in
     - 48
     - clk
     - resolved target
   * - ``resolve_mispredict``
     - in
     - 1
     - clk
     - the prediction did not give the resolved target
   * - ``resolve_meta``
     - in
     - M
     - clk
     - metadata of its prediction
   * - ``redirect_valid``
     - in
     - 1
     - clk
     - the fetch is redirected
   * - ``redirect_ckpt``
     - in
     - 6
     - clk
     - checkpoint identifier from the metadata of the redirecting fetch
   * - ``redirect_taken``
     - in
     - 1
     - clk
     - the redirecting branch was taken
   * - ``redirect_pc``, ``redirect_target``
     - in
     - 48 each
     - clk
     - its address and target, used when taken
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - register request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - write when high
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - high for one cycle when the request is done
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - held low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs (in functional mode they show the last flop of each chain and carry no meaning)

The fetch, history, resolve and redirect interfaces have no back-pressure. The block takes one fetch,
one history update, one resolve and one redirect in any cycle. The metadata layout is in the
specification and is needed only by a testbench that builds its own metadata.

Reset
-----

Each clock must run while its reset is asserted, because the domain's flops clear only at its rising edges.
With ``rst_n`` low in cycle k, the core's flops clear at E(k): its outputs are 0 from cycle k + 1 until the
first prediction after the reset, and its inputs have no effect from cycle k on. At power-up, keep ``rst_n``
low until ``cfg_clk`` has given a rising edge with ``cfg_rst_n`` low, and make no register request until
``clk`` has given a rising edge with ``rst_n`` low. After ``rst_n`` rises, the first rising edge sees
it in the synchronizer and the core leaves reset after the second: with ``rst_n`` high from cycle r on
(presented in cycle r), cycle r + 2 is the first cycle out of reset. ``cfg_rst_n`` behaves the same in the
``cfg_clk`` domain. In ``test_mode`` the synchronizers are bypassed.

Prediction
----------

A fetch presented in cycle f is answered in cycle f + 5 with ``pred_valid`` high and its ``pred_hit``,
``pred_target``, ``pred_meta`` and ``pred_ready``. In a cycle without a prediction, ``pred_valid`` is low and
``pred_hit``, ``pred_target`` and ``pred_meta`` keep the last prediction's values. ``pred_ready`` is defined
in every cycle (below).

The prediction is made from the tables as they stand at E(f+2), the history state as it stands in cycle
f+1, and the region table as it stands in cycle f+4. ``pred_hit`` is low when the provider's region entry
is not valid, when the base table provides with confidence 0, when predictions are disabled
(``CTRL.predict_enable`` low), in the cycle after a redirect (below) and during the init sweep.

Init sweep
^^^^^^^^^^

Let c0 be the first cycle out of core reset, or the cycle after the one in which the core carries out an
init command. A fetch presented in cycle f whose rows are read from cycle c0 to c0 + 128
(c0 <= f + 2 <= c0 + 128) gets a forced prediction: ``pred_hit``
low, ``pred_target`` 0, and in ``pred_meta`` provider 0, alternate 0, confidence 0, alternate-differs 0 and
every useful bit 1. Its indices, tags and checkpoint identifier are as usual. ``pred_ready`` in cycle k is
high exactly when a fetch presented in cycle k - 5 would not be forced, so it rises in cycle c0 + 132 and
is low during reset.

History updates
---------------

A history update presented in cycle u changes the history of fetches presented from cycle u + 1 on. It is
dropped (and counted in ``HIST_DROPS``) when a redirect is presented in cycle u or u - 1.

Redirects
---------

A redirect presented in cycle t names the checkpoint identifier of a fetch. The history is set back to the
state that the fetch was hashed with, provided that its ring slot is valid and the identifier differs from
the current pointer. Otherwise the current history is kept. When ``redirect_taken`` is high, the branch
(``redirect_pc``, ``redirect_target``) is then added as a history update. The new pointer is the identifier,
plus one when taken.

* Fetches presented from cycle t + 2 on are hashed with the new history and carry identifiers from the new
  pointer.
* The fetch presented in cycle t + 1 is answered with ``pred_hit`` low, and its identifier is the new
  pointer.
* History updates presented in cycles t and t + 1 are dropped.
* A redirect presented in cycle t + 1 is carried out one cycle after the one of cycle t and starts from
  the state that it left, so the later redirect wins.
* A redirect that names the identifier of the most recent history update is served with that update's
  state in every cycle offset, because a restore that reads a slot on the edge that saves it takes the
  saved state.
* Up to 32 history updates between a fetch and its redirect are served, counting every applied update since
  the fetch, also those that a later redirect undid: the identifier is six bits and is
  compared in all six with the pointer, so 32 updates (identifier equal to the pointer in its low five bits
  only) restore the slot, and 0 updates (equal in all six) keep the current state.
* After a core reset every slot is invalid, so a redirect naming an identifier from before the reset keeps
  the current history.

Resolves
--------

A resolve presented in cycle t is applied to the tables with writes stored at E(t+3). A fetch presented
in cycle f sees it when f >= t + 2. Two resolves to the same entry are applied in order, each computed
from its own metadata, so the later one wins. A prediction that reads a row in the cycle it is written
sees the old contents.

A resolve is dropped (counted in ``RESOLVE_DROPS``) when the init sweep loads rows in cycle t + 1 or when
``CTRL.update_enable`` is low in cycle t + 1. When the init sweep starts in cycle t + 2 (an init command
carried out in cycle t + 1), the resolve is counted as applied but its table writes are lost.

The region table is searched and replaced in cycle t + 1. A prediction whose P4 is in cycle t + 1 sees the
region table before the replacement, and one whose P4 is later sees it after, even if its table entry was
read earlier. An entry that points to a replaced region gives the new region's upper bits.

The aging sweep shares the table write ports with resolves. An update in U2 (cycle t + 2) wins a table's
port over the sweep, unless the sweep has been blocked on its current row for three consecutive cycles.
The sweep then takes every table it still needs for that row, and the resolve's writes to those tables are
lost and counted once in ``SWEEP_DROPS``.

Register port
-------------

A request is made by raising ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and holding them
until ``cfg_ack`` is high for one cycle. ``cfg_rdata`` carries the read data (0 for a write) in that
cycle and keeps it until the next acknowledge. The next request may be presented in the cycle of ``cfg_ack``.

Port state machine
^^^^^^^^^^^^^^^^^^

The port (``cfg_clk`` domain) has the states idle, wait, check, hold and retry. It drives a request level
``req`` and holds ``addr``, ``we`` and ``wdata``. Two two-flop synchronizers bring the core's acknowledge
level (``ack_sync``) and the core-in-reset flag (``core_reset_sync``, both of whose flops the configuration
reset sets to 1) into the ``cfg_clk`` domain. In each ``cfg_clk`` cycle:

.. list-table::
   :header-rows: 1

   * - State
     - Condition
     - Action at the edge
   * - idle
     - ``cfg_req`` high and ``core_reset_sync`` low
     - capture ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, raise ``req``, go to wait
   * - wait
     - ``core_reset_sync`` high
     - drop ``req``, go to retry
   * - wait
     - otherwise, ``ack_sync`` high
     - capture the core's read data, drop ``req``, go to check
   * - check
     - ``core_reset_sync`` high
     - discard the captured data, go to retry
   * - check
     - otherwise, at the third edge in check
     - set ``cfg_ack`` for one cycle with the captured data on ``cfg_rdata``, go to hold
   * - hold
     - ``ack_sync`` low
     - go to idle
   * - retry
     - ``core_reset_sync`` and ``ack_sync`` low
     - raise ``req`` with the held request, go to wait

The core (``clk`` domain) synchronizes ``req`` with two flops (``req_sync``) and keeps an acknowledge level
``ack`` and read data ``rdata``. In a core cycle with ``req_sync`` high and ``ack`` low it carries out the
access (a read takes the register's value in that cycle into ``rdata``, a write takes effect at the edge and clears
``rdata``) and raises ``ack``. In a cycle with ``req_sync`` low and ``ack`` high it drops ``ack``. The core reset clears
``req_sync``, ``ack`` and ``rdata``.

The core-in-reset flag is a core register. The core reset sets it, and it stays set after the reset until
``core_reset_sync`` has come back into the core through a two-flop synchronizer (reset to 0 by the core reset).
It clears at the edge of the first cycle out of reset in which that synchronized copy is high. A core reset
therefore always reaches the port, however short it is. A reset that clears the core's read data sets the flag
at the same edge, so the flag reaches ``core_reset_sync`` by the third ``cfg_clk`` edge after any capture of
that data, and the check state holds the acknowledge for exactly those three edges.

Outcomes around resets
^^^^^^^^^^^^^^^^^^^^^^

* While the core is in reset a request is not acknowledged. It is carried out once the core leaves reset.
* An acknowledge whose data was captured within three ``cfg_clk`` edges of the port seeing the core-in-reset
  flag is discarded, and the request is issued again after the reset. Every core reset that starts before
  the capture edge is seen this way, so a read is never answered with cleared data and a write is carried
  out again after such a reset. A write that the core carried out before a reset may be carried out up to
  twice more after the reset, which leaves the same result except for the ``CMD`` register, whose commands
  then act again.
* A core reset that starts after the capture edge, up to the edge that raises ``cfg_ack``, may or may not
  be seen. When it is not, the access is acknowledged as carried out before the reset, and the reset then
  clears the register as a reset after ``cfg_ack`` would.
* A configuration reset returns the port to idle with ``cfg_ack`` and ``cfg_rdata`` 0, and the core drops its
  acknowledge once it sees ``req`` low. A write already carried out by the core stays done. It also clears
  the held address, write flag and data. With a request held, a configuration reset must not start from one
  ``cfg_clk`` cycle before a core reset starts until four ``clk`` cycles after the core leaves reset.

Simulation timing
-----------------

The testbench and the reference model place the clocks so that no edge of one domain meets an edge or an
input change of the other. With P = 1,176 ps (from ``+period_ns``), ``clk`` cycle k runs from k x P to
(k + 1) x P, and E(k) is the rising edge at (k + 1) x P. Its inputs are applied at k x P + 100 ps (at time
0 as well for k = 0), and its outputs are compared at k x P + 50 ps for k >= 1. ``cfg_clk`` cycle j runs
from j x 5,000 + 3 ps to (j + 1) x 5,000 + 3 ps, its inputs are applied at j x 5,000 + 103 ps (and at time
0 for j = 0), and its outputs are compared at j x 5,000 + 53 ps for j >= 1. All these times are in whole
picoseconds, the ``clk`` times even and the ``cfg_clk`` times odd, so they never meet.
