Sagamore-PRX interface
======================

Sagamore-PRX (top module ``prx``) takes primitives from eight geometry engines
and delivers each one to the raster engines that own its screen tiles, in API
order at every raster. This page gives what you see at the ports and in the
registers. It is the reference for the testbench and for the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``gclk``
     - in
     - Main clock, 741 ps. Every port but the register port is timed on it.
   * - ``grst_n``
     - in
     - Reset of the ``gclk`` domain, active low. Asserted asynchronously,
       released inside through a two-flop synchronizer.
   * - ``rclk``
     - in
     - Register port clock, 10 ns, asynchronous to ``gclk``.
   * - ``rrst_n``
     - in
     - Reset of the ``rclk`` domain, active low, asserted asynchronously and
       released through a two-flop synchronizer.

Both resets must be asserted together at power-up. ``grst_n`` must be held for
at least four ``gclk`` cycles and ``rrst_n`` for at least four ``rclk``
cycles.

``gclk`` and ``rclk`` may each be stopped. A register access then completes
once both run.

When each reset ends
~~~~~~~~~~~~~~~~~~~~

Each reset is released through a two-flop synchronizer, so the block leaves
reset at the second rising edge of its domain's clock after the pin rises.
Count the rising edges from the first one after the rise: E1, E2, E3 on
``gclk`` and R1, R2, R3 on ``rclk`` (a rise too close to E1 or R1 may count
from the next edge).

.. list-table::
   :header-rows: 1

   * - Reset
     - Still in reset at
     - First edge that takes an input
   * - ``grst_n``
     - E1 and E2
     - E3: a credit pulse, a register access (carried out on ``gclk``), and
       a source beat while ``ENABLE`` is 1
   * - ``rrst_n``
     - R1 and R2
     - R5: a register request

After ``grst_n``:

* A credit pulse sampled at E1 or E2 is ignored, as one while the pin is
  low. A pulse sampled at E3 or later counts. The reset sets the port's
  count of outstanding beats (Raster ports) to 0, and the raster engines,
  reset by the same ``grst_n``, have none to return, so the first pulse
  after a reset comes only after a beat. A pulse that finds this count at 0
  is a protocol error: it is counted, the count wraps, and that raster port
  starts no primitive until the next ``grst_n``. A pulse between a start
  and its beat 0 is taken as that primitive's credit.
* A register access that was requested during the reset is carried out at
  E3.
* ``ENABLE`` is 0 after the reset, so no source beat is taken until it is
  written. ``src{s}_ready`` rises at the edge after the one that carries
  out the write, and a beat is taken at the edge after that. For a write of
  ``ENABLE`` requested during the reset: carried out at E3, ready from E4,
  the first beat taken at E5.

After ``rrst_n``:

* ``reg_ack`` stays 0 until a new access is acknowledged.
* The port takes a request from R5 on. It uses R3 and R4 to see that the
  ``gclk`` side has dropped the acknowledge of any abandoned access (if
  that access is still being carried out, later). A request that is already
  held at 1 then, also one raised while ``rrst_n`` was low, is taken at
  R5. With ``gclk`` running and out of reset, its ``reg_ack`` comes at R8.

Source ports
------------

There are eight source ports, ``s`` = 0 to 7, one for each geometry engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``src{s}_valid``
     - in
     - A beat is offered. The source may drop ``src{s}_valid`` before the
       beat is taken.
   * - ``src{s}_ready``
     - out
     - The port takes the beat. A beat transfers on a ``gclk`` edge at which
       both are 1. Registered, and forced to 0 while ``grst_n`` is asserted.
   * - ``src{s}_data[127:0]``
     - in
     - Beat data.
   * - ``src{s}_side[31:0]``
     - in
     - Beat sideband.

A primitive is two beats, the attribute beat and then the header beat. The
port counts beats: the first beat after reset is an attribute beat and the
beats alternate after that. ``side[31]`` must be 0 on the attribute beat and 1
on the header beat, but the port does not check it.

.. list-table:: Beat format
   :header-rows: 1

   * - Beat
     - ``data[127:0]``
     - ``side[31:0]``
   * - 0, attributes
     - attributes
     - ``{1'b0, 7'b0, draw_state[7:0], token[15:0]}``
   * - 1, header
     - ``{64'b0, header[63:0]}``
     - ``{1'b1, 7'b0, draw_state[7:0], token[15:0]}``

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``x0``
     - First tile column, inclusive
   * - 19:10
     - ``x1``
     - Last tile column, inclusive
   * - 29:20
     - ``y0``
     - First tile row, inclusive
   * - 39:30
     - ``y1``
     - Last tile row, inclusive
   * - 55:40
     - ``token``
     - API sequence token
   * - 63:56
     - ``draw_state``
     - Draw state

The port uses the token and draw state of the header beat. The sideband of the
source beats is not stored, because the raster port rebuilds it from the
header.

Tokens are 16 bits and wrap from 0xFFFF to 0. Across all sources the tokens
must be consecutive, and within one source they must increase. A source may
send a token up to 65,407 (2^16 - 129) ahead of the oldest drain pointer, and
it then waits (see Admission).

The sources share ``grst_n`` with this block, so no half primitive survives a
reset on either side.

Raster ports
------------

There are eight raster ports, ``r`` = 0 to 7, one for each raster engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ras{r}_valid``
     - out
     - A beat is delivered in this cycle. Registered, and forced to 0 while
       ``grst_n`` is asserted.
   * - ``ras{r}_data[127:0]``
     - out
     - Beat data, in the source beat format.
   * - ``ras{r}_side[31:0]``
     - out
     - Beat sideband, rebuilt from the stored header in the source format.
   * - ``ras{r}_credit``
     - in
     - One pulse (one cycle at 1) for each beat that the raster frees.

Each primitive goes out as beat 0 and then beat 1 in two consecutive cycles.
The raster must accept every beat. The port keeps a count of outstanding beats
(two for each primitive from the edge that starts it, two edges before its
beat 0 is driven, until each beat is credited), resets it to 0, and starts a
primitive only when at least two more beats fit under ``RAS_CREDITS``. Credit
pulses received while ``grst_n`` is asserted, and at the first two ``gclk``
edges after it rises, are ignored (see When each reset ends). The raster
engine shares ``grst_n`` and so forgets its own buffer at the same time. A
credit pulse must free a beat that was sent after the last reset.

Between beats ``ras{r}_data`` and ``ras{r}_side`` keep the value of the last
beat, for as long as ``grst_n`` stays high. A reset may change them.

Every raster sees every token in order. A raster that owns the primitive gets
its two beats. A raster that does not own it gets nothing for it, and its
drain pointer steps over the token.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request. Held at 1, with ``reg_write``, ``reg_addr`` and
       ``reg_wdata`` stable, until ``reg_ack`` is 1.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - One ``rclk`` cycle at 1 when the access has completed. Registered, and
       forced to 0 while ``rrst_n`` is asserted.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid in the cycle in which ``reg_ack`` is 1. Reads 0 for a
       write. Keeps its value until the next ``reg_ack``, also through
       ``rrst_n`` and ``grst_n``.

All ports are timed on ``rclk``. An access starts on the first ``rclk`` edge
at which ``reg_req`` is 1 while the port is free. The port ignores
``reg_req`` from then until the cycle after ``reg_ack``. In that cycle the
requester can keep ``reg_req`` at 1 for a new access or drop it. The access is
carried out on ``gclk``, so ``reg_ack`` comes a few ``rclk`` cycles later
(typically three to five). A write has taken effect in the ``gclk`` domain
when ``reg_ack`` is 1. A read returns the value that the register held at one
``gclk`` edge between the request and the acknowledge.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Must be 0 in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs.

In functional operation both enables are 0 and ``scan_in`` is not used.
While ``scan_en`` is 1, while ``test_mode`` is 1 and while ``grst_n`` is
asserted, every SRAM read and write enable is held at 0.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. An address
that is not listed reads 0 and ignores writes, and its access is acknowledged
as usual.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. While it is 0 the source ports take no new
       primitive.
   * - 0x004
     - ``STATUS``
     - RO
     - 1
     - Bit 0 ``IDLE``: no primitive, nor the attribute beat of one, is
       anywhere in the block.
   * - 0x008
     - ``WINDOW_SIZE``
     - RW
     - 128
     - Bits 7:0, the window size ``W``, 1 to 128.
   * - 0x00C
     - ``BASE_TOKEN``
     - RW, configuration
     - 0
     - Bits 15:0, the token at which every drain pointer starts.
   * - 0x010
     - ``RAS_CREDITS``
     - RW, configuration
     - 8
     - Bits 5:0, beats that each raster can hold, 2 to 63.
   * - 0x014
     - ``ERROR``
     - RW1C
     - 0
     - Sticky error bits (see below). Writing 1 clears a bit.
   * - 0x018
     - ``MAP_PERIOD``
     - RO
     - 8
     - Bits 4:0, the interleave-map period in tiles per side.
   * - 0x01C
     - ``CREDIT_STATUS``
     - RO
     - 0x100
     - The 1.5 GHz grade from release 1.3 on (see Credit status). Bits 7:0
       ``NO_CREDIT``, bit 8 ``PRESENT``. Releases 1.0, 1.1, 1.2 and 1.4 do
       not list this address, so it reads 0 there.
   * - 0x020 + 4r
     - ``DRAIN_PTR{r}``
     - RO
     - 0
     - Bits 15:0, raster r's drain pointer: the next token that it will
       deliver or skip.
   * - 0x100 + 4w
     - ``MAP{w}``
     - RW, configuration
     - see below
     - Interleave-map entries 8w to 8w+7. Entry ``8w+e`` is in bits
       ``4e+2:4e``, and bit ``4e+3`` reads 0.

.. list-table:: ``ERROR`` bits
   :header-rows: 1

   * - Bits
     - Name
     - Set when
   * - 0
     - ``DUP_TOKEN``
     - A primitive was dropped as a duplicate.
   * - 1
     - ``LATE_TOKEN``
     - A primitive was dropped because its token lies behind the window.
   * - 2
     - ``CONFIG_BUSY``
     - A configuration write was dropped because the block was enabled or not
       idle.
   * - 3
     - ``BAD_VALUE``
     - A write to ``WINDOW_SIZE`` or ``RAS_CREDITS`` was dropped because its
       value is out of range.
   * - 15:8
     - ``DROP_SOURCE``
     - Bit ``8+s`` is set when a primitive of source s was dropped.

When an error event and a clearing write meet in one cycle, the bit stays set.

Range checks
~~~~~~~~~~~~

The range checks of ``WINDOW_SIZE`` and ``RAS_CREDITS`` look at the field
bits only (7:0 and 5:0), and the bits above the field are ignored. So
0xFFFFFF05 written to ``WINDOW_SIZE`` sets 5, while 0x100 (field 0) is out
of range, and 0x41 written to ``RAS_CREDITS`` (field 1) is out of range.

.. list-table:: Writes that are checked
   :header-rows: 1

   * - Write
     - ``ENABLE`` 0 and ``STATUS.IDLE`` 1
     - ``ENABLE`` 1 or ``STATUS.IDLE`` 0
   * - ``RAS_CREDITS``, field 2 to 63
     - Takes effect
     - Dropped, ``CONFIG_BUSY``
   * - ``RAS_CREDITS``, field 0 or 1
     - Dropped, ``BAD_VALUE``
     - Dropped, ``CONFIG_BUSY`` and ``BAD_VALUE``
   * - ``WINDOW_SIZE``, field 0 or 129 to 255
     - Dropped, ``BAD_VALUE``
     - Dropped, ``BAD_VALUE``
   * - ``MAP{w}`` past the last word (w from P * P / 8 to 31)
     - Ignored, no flag
     - Ignored, no flag

Configuration writes
~~~~~~~~~~~~~~~~~~~~

``MAP{w}``, ``BASE_TOKEN`` and ``RAS_CREDITS`` are configuration registers. A
write to one takes effect only while ``ENABLE`` is 0 and ``STATUS.IDLE`` is 1.
Otherwise the write is dropped, acknowledged as usual, and sets
``ERROR.CONFIG_BUSY``. This keeps every primitive in flight on the map that it
was checked against, and every drain pointer on the token stream that it is
following. A write to ``BASE_TOKEN`` that takes effect loads every drain
pointer with the new value.

``WINDOW_SIZE`` and ``CONTROL`` may be written at any time. A new window size
applies to tokens admitted from a few cycles after the write. Tokens that were
admitted under a larger window stay admitted.

Interleave map
~~~~~~~~~~~~~~

The map has ``MAP_PERIOD`` x ``MAP_PERIOD`` entries (P = ``MAP_PERIOD``). Tile
(x, y) belongs to the raster in entry ``(y mod P) * P + (x mod P)``. At P = 16
the map fills ``MAP0`` to ``MAP31``; at P = 8, ``MAP0`` to ``MAP7``; at P = 4,
``MAP0`` and ``MAP1``. Map addresses beyond the last word read 0 and ignore
writes. They are not configuration registers, so a write to one sets no
``ERROR`` bit, also while the block is enabled or busy. The reset value of
the entry for tile (x, y) is ``(x mod 4) + 4 * (y mod 2)``.

Credit status
~~~~~~~~~~~~~

The 1.5 GHz grade has ``CREDIT_STATUS`` from release 1.3 on (releases 1.3 and
1.5), so that you can tell why a raster port has stopped. When the block stops
delivering, ``DRAIN_PTR{r}`` shows which raster is behind, and ``NO_CREDIT``
shows whether that raster waits for credit from its raster engine or for a
token from a source.

.. list-table:: ``CREDIT_STATUS`` bits
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Value
   * - 7:0
     - ``NO_CREDIT``
     - 0
     - Bit r is the inverse of raster r's registered credit check. It is 1
       when, at the previous ``gclk`` edge, the port's outstanding beats after
       that edge's credit return, plus 2, exceeded ``RAS_CREDITS``. A
       primitive that the port started in that same cycle is left out. After
       a credit pulse with no beat outstanding the port starts nothing, and
       the bit reads 1 until the next ``grst_n``, from the value after the
       edge that follows the one that samples the pulse.
   * - 8
     - ``PRESENT``
     - 1
     - Always 1 on releases 1.3 and 1.5.
   * - 31:9
     - Reserved
     - 0
     - Read 0.

The register is read-only. A write to it is ignored and sets no ``ERROR``
bit. Like every register, a read returns the value at one ``gclk`` edge
between the request and the acknowledge.

``NO_CREDIT`` is a snapshot of the check that decides whether the port may
start its next primitive. It reads 0 after reset and in a drained block. The
check runs a cycle ahead and leaves out a start in the same cycle, so a port
can run at full rate while outstanding beats plus 2 exceed ``RAS_CREDITS``
every other cycle. Read at the pins, the value after ``gclk`` edge e counts
each primitive whose beat 0 the port drives at edge e + 1 or before, since
the check decides a start one edge ahead, and each ``ras{r}_credit`` pulse
sampled at edge e - 1 or before, since a pulse reaches the check one edge
after the edge that samples it. With ``RAS_CREDITS`` below 8, or with a
raster engine that returns its credits late, the bit also reads 1 in part of
the cycles of normal traffic. A single read of 1 therefore means nothing on its own. A
raster is stalled for credit when two reads some microseconds apart both give
1 in its bit and ``DRAIN_PTR{r}`` has not changed between them. A raster
whose drain pointer stands still while its bit reads 0 waits for a token.

Software tells the releases apart by ``PRESENT``. On releases 1.0, 1.1, 1.2
and 1.4, 0x01C is an address that is not listed and reads 0.

Operation
---------

Start-up
~~~~~~~~

After reset ``ENABLE`` is 0, so every ``src{s}_ready`` stays at 0. You program
the map, ``BASE_TOKEN``, ``RAS_CREDITS`` and ``WINDOW_SIZE``, and then set
``ENABLE``. The first token sent must be ``BASE_TOKEN``, or follow it within
the window.

To reprogram, first stop the geometry engines where no token below the last
one that they sent is missing, and then clear ``ENABLE``.

Ownership
~~~~~~~~~

A primitive's bounding box covers the tiles x0 to x1 and y0 to y1. Its
destination mask has bit r set when at least one covered tile belongs to
raster r. A box with x0 > x1 or y0 > y1 covers no tile, so its mask is 0 and
every raster skips it. A mask can have any number of bits from 0 to 8.

Admission
~~~~~~~~~

Each source's primitives are admitted in the order in which they arrived. Let
o be the oldest drain pointer (the serial-number minimum of the eight drain
pointers: a is older than b when (b - a) mod 2^16 is below 2^15) and W the
window size. For the token t of the primitive at the head of a source:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - (t - o) mod 2^16 < W, and t not admitted yet
     - Admitted
   * - (t - o) mod 2^16 < W, and t admitted already
     - Dropped, ``DUP_TOKEN``
   * - (o - t) mod 2^16 from 1 to 128
     - Dropped, ``LATE_TOKEN``
   * - any other t
     - Waits at the head of its source

When several sources present the same token for admission in one cycle, the
copy of the lowest-numbered source is admitted and every other copy is dropped
with ``DUP_TOKEN``. A dropped primitive leaves its source's queue, and no
raster gets data or a skip mark for it. A token that nobody admits stops every
raster at that token, so a dropped token that was the only copy stops the
block until ``grst_n``.

Because the hub sees each drain pointer a few cycles late, o can be behind
the true oldest pointer. The window then looks smaller, and admission only
waits longer. For the same reason a copy of a token that the last raster has
passed within the last five cycles is still found in the admitted-slot map,
so it is dropped with ``DUP_TOKEN`` rather than ``LATE_TOKEN``.

A token more than 128 behind the oldest pointer cannot be told apart from
one far ahead, so it waits at the head of its source, and every primitive
behind it in that source waits too. Once the window needs one of those
primitives the block stops until ``grst_n``. A source must never send such a
token.

Delivery
~~~~~~~~

Each raster delivers tokens in order, starting at ``BASE_TOKEN``. Its drain
pointer advances over up to eight skipped tokens in one cycle, and over a
token that it owns when the primitive's two beats have arrived and it has
credit for two beats. The drain pointer reaches the admission check within 7
``gclk`` cycles of the edge that advances it.

Throughput
~~~~~~~~~~

Every source and raster port can move one beat in each cycle. With
single-owner primitives spread uniformly over the rasters, each source sending
in every cycle and credits returned at once, the block sustains at least 2.2
primitives per cycle.

Resets in operation
-------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``grst_n`` asserted
     - ``src{s}_ready`` and ``ras{r}_valid`` fall at once. Every primitive in
       flight is dropped, every register of the ``gclk`` domain returns to its
       reset value (``ENABLE`` 0, ``BASE_TOKEN`` 0, map and window size at
       reset), and every drain pointer returns to 0. The register port holds
       off the acknowledge of any access until the reset has ended, and then
       completes it.
   * - A read already crossing back to ``rclk`` when ``grst_n`` is asserted
     - Completes with the value read before the reset.
   * - A write already carried out when ``grst_n`` is asserted
     - Is acknowledged. The reset then sets the register to its reset value.
   * - ``rrst_n`` asserted
     - ``reg_ack`` falls at once and the access in progress is abandoned. An
       abandoned write either takes full effect or none. Read the register
       back to find out which.
   * - First access after ``rrst_n`` ends
     - Taken at R5, also when it was presented earlier (see When each
       reset ends). Its acknowledge comes after any abandoned access has
       finished in the ``gclk`` domain.
   * - First cycle after ``grst_n`` ends (edge E3)
     - No source beat is taken, because ``ENABLE`` is 0. A credit pulse
       counts, but no beat is outstanding then, so a raster sends none. A
       register access completes normally, and one that waited through the
       reset is carried out at E3.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write while enabled or busy
     - Dropped, ``ERROR.CONFIG_BUSY``
   * - ``WINDOW_SIZE`` write during traffic
     - Applies to later admissions
   * - ``CONTROL.ENABLE`` cleared during traffic
     - Each source port stops after the primitive that it is taking. Tokens
       drain up to the first token that no source has taken, and later ones
       wait, with ``STATUS.IDLE`` at 0, until ``ENABLE`` is set again.
   * - Two sources with the same token in one cycle
     - Lowest source admitted, others dropped with ``DUP_TOKEN``
   * - Two rasters granting the same source in one cycle
     - One beat transfer serves both
   * - Several sources requesting one raster
     - Round robin among the requesting sources
   * - Error event and ``ERROR`` clear in one cycle
     - The bit stays set
   * - Credit pulse and a new primitive start in one cycle
     - Both count
