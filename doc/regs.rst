Register port crossing
======================

The register port (``prx_regs``) takes accesses on ``rclk`` and carries them
out on ``gclk``. The two clocks are asynchronous, so every access crosses
twice, by a four-phase handshake. The requester sees the protocol given in
*Sagamore-PRX interface*, section Register port. This page describes how the
port implements it and what you can rely on when you integrate or test it.

Handshake
---------

The ``rclk`` side captures the access into holding registers and raises a
request level. The ``gclk`` side synchronizes that level, carries out the
access in one cycle and raises an acknowledge. The ``rclk`` side synchronizes
the acknowledge, pulses ``reg_ack``, and drops the request. The ``gclk`` side
then drops the acknowledge, and the port is free once the ``rclk`` side sees
it low.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Reset
     - Function
   * - ``req_open``
     - ``rclk``
     - ``rrst_n``, to 0, synchronous
     - Access in progress, 1 from acceptance until the acknowledge is seen
   * - ``req_level``
     - ``rclk``
     - ``rrst_n``, to 0, asynchronous
     - Request to ``gclk``, set and cleared with ``req_open``
   * - ``hold_write``, ``hold_addr``, ``hold_wdata``
     - ``rclk``
     - none
     - The access, loaded only when an access is accepted
   * - ``u_req_sync``
     - ``gclk``
     - none
     - Two-flop synchronizer of ``req_level``
   * - ``ack``
     - ``gclk``
     - none
     - Set when the access is carried out, cleared when the request drops
   * - ``response``
     - ``gclk``
     - none
     - Read data, loaded in every cycle in which a read waits for its
       acknowledge
   * - ``u_ack_sync``
     - ``rclk``
     - ``rrst_n``, to 1
     - Two-flop synchronizer of ``ack``
   * - ``reg_rdata``
     - ``rclk``, through ``u_rdata_gate``
     - none
     - Loaded from ``response`` (0 for a write) in the cycle that raises
       ``reg_ack``

The ``rclk`` side has three states, given by ``req_open`` and the
synchronized acknowledge. The port is free when both are 0, waits for the
``gclk`` side while the request is 1, and drains while only the acknowledge is
1. No separate state register is needed.

The ``gclk`` side carries out an access in the cycle in which the synchronized
request is 1, the acknowledge is 0 and ``grst_n`` is released. A write updates
its register at the end of that cycle. A map write raises ``map_write``, and a
``BASE_TOKEN`` write raises ``base_load``, for the following cycle, in which
``base_token`` already holds the new value. A read loads ``response``. The map word for a read or a write is selected directly by
``hold_addr`` through ``map_word``, and the write data goes to the map on
``map_wdata``. Both are stable for the whole access.

Latency
-------

The figures below come from ``tests/unit/regs_run.sh`` (the port testbench at
``MAP_PERIOD`` 16, seeds 1 to 5), at ``gclk`` 741 ps and ``rclk`` 10 ns, with
``rclk`` started at a random phase for each seed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
   * - ``rclk`` edges from the edge that accepts an access to the edge that
       raises ``reg_ack``
     - 3, in every access without a reset
   * - ``rclk`` cycles from raising ``reg_req`` at a free port to ``reg_ack``
     - 4
   * - ``rclk`` cycles between acknowledges with ``reg_req`` held at 1
     - 6
   * - ``rclk`` cycles from raising ``reg_req`` in the first cycle after an
       ``rclk`` reset to ``reg_ack``
     - 6

The latency does not depend on the phase, because the ``gclk`` leg (at most
three ``gclk`` periods, 2.2 ns) always ends within one ``rclk`` period. A
slower ``gclk`` adds ``rclk`` cycles.

Registers without reset
-----------------------

Every other register resets synchronously with the reset of its domain. Each
reset is asserted asynchronously, and its net reaches its loads at different
times, so registers that must agree never sample it separately. On ``gclk``,
``ack`` alone samples ``grst_n`` for the handshake. ``response`` loads in every
cycle in which a read waits, without ``grst_n``, so whichever side of an edge
``ack`` sees the reset on, the read that it acknowledges is loaded. On
``rclk`` the holding registers load from ``req_open`` and the synchronized
acknowledge, which change only at ``rclk`` edges. ``reg_rdata`` must not load
once ``rrst_n`` is asserted, so its load follows ``req_level``, which the
reset clears at once. It is clocked through a clock gate of its own
(``u_rdata_gate``), whose latch is the one element that samples that load, so
the 32 flops take the word whole or keep theirs.

.. list-table::
   :header-rows: 1

   * - Register
     - Reason
   * - Holding registers
     - The ``gclk`` side may still be reading them when an ``rclk`` reset
       arrives. They change only when a new access is accepted, and by then
       the previous one has finished.
   * - ``u_req_sync``
     - A ``gclk`` reset that forced it to 0 would clear the acknowledge of an
       access that was already carried out. After the reset the request would
       be seen again and the access would be carried out twice.
   * - ``ack``
     - During a ``gclk`` reset it can fall (when the request drops) but never
       rise. An access carried out just before the reset is therefore
       acknowledged exactly once.
   * - ``response``
     - A read whose acknowledge is crossing back when ``gclk`` is reset still
       completes with the data read before the reset.
   * - ``reg_rdata``
     - It keeps its value until the next ``reg_ack``, also through either
       reset.

The acknowledge synchronizer resets to 1 rather than 0. After an ``rclk``
reset the port therefore starts out draining, and accepts a request only once
the ``gclk`` side has dropped the acknowledge of any abandoned access. With
``gclk`` running at 741 ps that acknowledge has dropped long before a
four-cycle ``rclk`` reset ends. The reset value matters when ``gclk`` is
stopped or much slower during the ``rclk`` reset. A port that started free
would then accept a new access and complete it with the stale acknowledge and
the abandoned access's read data.

Resets during an access
-----------------------

.. list-table::
   :header-rows: 1

   * - Event
     - What the port does
   * - ``grst_n`` asserted before the access is carried out
     - The request waits. The access is carried out in the first ``gclk``
       cycle after the reset ends, and is acknowledged as usual. A reset
       that falls just before the edge that would carry out the access may
       not be seen there, and the access is then carried out at that edge
       with the values from before the reset.
   * - ``grst_n`` asserted after the access is carried out
     - The acknowledge stays high, so the access completes. A read returns
       the value read before the reset. A written register then takes its
       reset value, and the write is not repeated.
   * - ``rrst_n`` asserted
     - ``reg_ack`` falls at once, because it is gated by the reset after its
       flop. The request falls at once, because ``rrst_n`` clears it
       asynchronously. The ``gclk`` side
       either has carried out the access, will still carry it out from the
       unchanged holding registers, or never sees it. A write therefore takes
       full effect or none. ``reg_rdata`` keeps its value.
   * - First access after ``rrst_n`` ends
     - The request can be raised in the first cycle. It is accepted when the
       synchronized acknowledge reads 0, two ``rclk`` edges after the
       ``gclk`` side has dropped any abandoned acknowledge, and then proceeds
       as usual.

Power-up
--------

The request level powers up at a random value. ``rrst_n`` clears it
asynchronously, so it is 0 from the moment the pin is asserted, whether or
not ``rclk`` runs. ``grst_n`` and ``rrst_n`` can then be released in either
order, and ``gclk`` can leave reset before ``rclk`` has had an edge: the
``gclk`` side sees a request level of 0 and carries out nothing. The
interface's start-up rule still asserts both resets together.

Crossing paths
--------------

Three kinds of path cross between the clocks. Give each one a maximum delay
rather than leaving it unconstrained:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Margin
   * - ``req_level``, ``ack``
     - First synchronizer stage
     - One period of the receiving clock
     - Synchronizer
   * - Holding registers
     - ``gclk`` registers and the map, through the decode and ``map_word``
     - 741 ps
     - The holding registers are stable at least two ``gclk`` periods before
       the access is carried out.
   * - ``response``
     - ``reg_rdata``
     - 10 ns
     - ``response`` is stable at least two ``rclk`` periods before it is
       captured.

Registers
---------

Register addresses, reset values and field behaviour are exactly as
*Sagamore-PRX interface*, section Registers, gives them. The specification does
not say which error bits a write sets when it is out of range and also
dropped because the block is busy. The port then sets both ``CONFIG_BUSY`` and
``BAD_VALUE``, because each condition alone drops the write. The unit tests
check this behaviour.

Unit tests
----------

Run ``tests/unit/regs_run.sh``. It builds the testbenches with Verilator into
``build/unit-regs/`` and runs the port testbench at ``MAP_PERIOD`` 16 (five
seeds), 8 and 4 (two seeds each), the reset skew testbench (three seeds) and
the wrapper testbench once. It then
checks line and branch coverage of ``prx_regs``, ``prx_sync`` and
``prx_reset_sync`` against a 90% goal. Each seed moves the phase of ``rclk``
against ``gclk``. ``tests/unit/regs_mutants.py`` builds the testbenches with
one fault at a time in the RTL and reports any fault that the testbenches do
not detect.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - Reset values
     - Every register, every drain pointer and map word, ``STATUS`` with
       ``idle`` at 0 and 1
   * - Writes
     - Read-back, unused bits, address bits 1:0 ignored, read-only and
       unlisted addresses, map words beyond the period, ``base_load`` and
       ``map_write`` pulses
   * - Out-of-range values
     - ``WINDOW_SIZE`` 0, 129, 255 and 256, ``RAS_CREDITS`` 0 and 1
   * - Configuration while enabled or busy
     - ``BASE_TOKEN``, ``RAS_CREDITS`` and ``MAP`` dropped with
       ``CONFIG_BUSY``, ``WINDOW_SIZE`` still taken
   * - Error bits
     - Each source's duplicate and late drops, partial clears, an event in the
       cycle of the clearing write
   * - ``gclk`` reset during a read
     - The read returns the value from before the reset
   * - ``gclk`` reset after a write
     - One acknowledge, register at its reset value afterwards
   * - ``gclk`` reset while a request waits
     - No acknowledge until the reset ends, then the write takes effect
   * - ``rclk`` reset during a write
     - Twenty reset points from before acceptance to after the acknowledge, a
       read in the first cycle after each reset, the write taking full effect
       or none
   * - ``rclk`` reset with ``reg_ack`` high
     - ``reg_ack`` falls at once
   * - ``rclk`` reset while ``gclk`` is stopped with an acknowledge pending
     - The first access after the reset waits for ``gclk`` and returns its
       own data
   * - ``rclk`` reset with a new request held before the carry
     - ``gclk`` stopped once the request has crossed, the reset asserted
       while ``reg_req`` stays 1 with new data; the abandoned write takes
       its own value
   * - Back-to-back accesses and 400 random accesses
     - Read data against a model of the registers

Throughout every run the testbench also checks that ``reg_ack`` lasts one
cycle, that each acknowledged access was carried out exactly once, and that
no acknowledge rises during a ``gclk`` reset. It stops with a failure after
500 us of simulated time, so a hang fails rather than stalls.

A zero-delay simulation shows every register taking a reset at once, so the
reset skew testbench (``regs_reset_edge_tb``) models the skew instead. It runs
copies of the port side by side with the same accesses: in copy A the reset
pin falls 20 ps before the edge that carries out (``gclk``) or completes
(``rclk``) a read, in copy B 20 ps after it. Right after the edge it builds
mixed copies, each taking every element that samples the reset on its own from
A or from B, and runs them on. On ``gclk`` these are ``ack`` and each bit of
``response``, in 32 mixes. The read must complete once, with ``DRAIN_PTR3``'s
value from before the reset or after it, never the previous read's word or a
mix. On ``rclk`` the gate's latch takes ``reg_rdata`` whole from A or B, in 16
mixes; ``reg_rdata`` must be whole, and in copy A, where no ``reg_ack`` comes,
it must keep the old word. With ``+define+RTL_BEFORE_MEND`` the testbench
models the register port as it was before each reset had one sampler (each bit
of ``response``, ``reg_rdata`` and the holding registers sampling on its own),
and ``regs_run.sh edge FOLDER`` runs it on the RTL of another folder. The
testbench states which elements sample the reset, through the define; it does
not derive them from the design.

.. list-table:: Results of ``tests/unit/regs_run.sh``
   :header-rows: 1

   * - Item
     - Result
   * - Port testbench, ``MAP_PERIOD`` 16, 8 and 4, nine runs
     - All pass
   * - Reset skew testbench, three seeds
     - All pass: on ``gclk`` 16 of 32 mixes complete with the value from
       before the reset and 16 with the value after it, and on ``rclk``
       ``reg_rdata`` keeps the old word in 8 of 16 and takes the new word
       in 8
   * - Wrapper testbench
     - Pass
   * - ``prx_regs`` line and branch coverage
     - 90 of 90 lines, 183 of 183 branches
   * - ``prx_sync`` branch coverage
     - 25 of 25, with the three reset branches of the request synchronizer
       waived because its reset is tied off
   * - ``prx_reset_sync`` line and branch coverage
     - 2 of 2 lines, 14 of 14 branches

``tests/unit/regs_mutants.py`` applies 37 faults, one at a time. A fault in
``prx_regs`` that survives at ``MAP_PERIOD`` 16 is run again at 4. Every
fault is detected except one, which no test can detect. Loading ``response``
on writes as well as reads is not visible at the ports, because the read in
flight is always captured on ``rclk`` before another access is carried out,
and a write returns 0 through ``hold_write``. This equivalence rests on the
reasoning given here and has not been proved formally. Three faults put a
reset back on a second sampler: ``response`` loaded only when an access is
carried out, ``reg_rdata`` loaded by a plain ``rclk`` enable, and the
holding registers loaded from ``req_level``. The first two are detected by
the reset skew testbench, and the third by the held-request test of the port
testbench. The skew testbench cannot tell the clock gate of ``reg_rdata``
from a plain enable of the same signal, since both act alike without delays;
that the gate's latch alone samples the load rests on the design.

The port testbench was also run in a four-state simulator from an unknown
start state (seeds 1 to 5) and passes there. That run is not part of the
script.
