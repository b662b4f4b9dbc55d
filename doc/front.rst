Source side and crossbar
========================

The front half of Sagamore-PRX takes primitives at the eight source ports,
finds the rasters that own them, admits them into the window and moves their
beats through the crossbar to the reorder buffers. It has four units:
``prx_src`` (one per source), ``prx_own``, ``prx_hub`` and ``prx_xbar``. All
of them run on ``gclk`` and reset synchronously from the synchronized
``grst_n``.

Source queue
------------

Each ``prx_src`` registers every beat at the pins. A beat is taken when
``src{s}_valid`` and ``src{s}_ready`` are both 1, and a beat counter tells the
attribute beat from the header beat. In the cycle after a beat is taken it
is written into the primitive queue, which has six entries of 192 bits (the
128-bit attribute word and the 64-bit header). Each half of an entry sits
behind its own clock gate and is clocked only when it is written.

``src{s}_ready`` is a registered output. The port counts an entry as used from
the cycle in which beat 0 is taken until the hub frees it, and it raises
ready for beat 0 only while ``ENABLE`` is 1 and an entry is free. Once beat 0
has been taken, ready stays at 1 for beat 1 whatever ``ENABLE`` does, so
clearing ``ENABLE`` stops every port at the next primitive boundary. The
flop's output is ANDed with the synchronized reset, so ready falls as soon
as ``grst_n`` is asserted.

The header leaves the ingress register in the cycle in which it is
registered: its bounding box goes to ``prx_own`` and its token to the hub.
The queue is read only by the beat driver. When the hub schedules entry e,
the port loads the attribute word of e into its beat register, and in the
next cycle the header word with 64 zero bits above it. The slot index
(token bits 6:0) goes with both beats.

Queue contents, the ingress data and the beat register carry no reset,
because every read of them is guarded by a count or a valid bit that does.

Ownership pipeline
------------------

``prx_own`` holds the interleave map as ``MAP_PERIOD`` x ``MAP_PERIOD``
entries of 3 bits, one clock gate per 32-bit map word. Tile (x, y) belongs to
entry (y mod P) * P + (x mod P). A write through ``MAP{w}`` loads entries 8w
to 8w+7, and the reset value of each entry is (x mod 4) + 4 * (y mod 2). The
owner of every entry is decoded once into eight one-hot planes, which all
eight sources share.

The test of a header takes two stages.

1. In the cycle in which the header is registered at the source, each axis
   is folded onto the map period. A span of P tiles or more covers every
   column (or row). A shorter span covers the columns from x0 mod P to
   x1 mod P, wrapping past P - 1 where needed. A box with x0 > x1 or
   y0 > y1 covers nothing. The two P-bit coverage vectors are registered.
2. In the next cycle, for each raster, the covered rows and columns are ANDed
   with that raster's owner plane and ORed together (a P x P OR per raster
   and per source). The 8-bit destination mask is registered and goes to the
   hub.

The map is read back through ``map_rdata``, and words past the end of the
map read 0. Map writes are taken only while the block is disabled and idle,
so a primitive never meets two maps.

Hub control queues
------------------

The hub keeps, for each source, a six-entry control queue that mirrors the
source queue. The token is written when the header is registered, and the
mask two cycles later, when ``prx_own`` returns it. Four pointers walk the
queue in order: the token tail, the mask tail, the admission pointer and the
service head. Counts of entries waiting for admission and of entries
admitted but not yet in service guard every read, so the queue contents
carry no reset.

The entry at the service head is the primitive in service. Its remaining
mask is the source's request vector to the eight allocators. When a grant
is seen, the granted rasters are cleared from the request in the hub. When
the request becomes empty the hub frees the entry at the source and loads
the mask of the next admitted entry in the same cycle. A dropped entry is
loaded with an empty mask, so it leaves the queue in order without any
transfer.

Admission and duplicate check
-----------------------------

The candidate of a source is the oldest entry whose mask has arrived and
that has not been decided. Its token t sits in a register, together with
t + 128 for the high part, and is tested against the oldest drain pointer o
(``window_base``) and the limit o + W (``window_limit``), both from
``prx_window``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Decision
   * - (t - o) mod 2^16 < W, slot map clear for t, no lower source with t
     - Admitted
   * - (t - o) mod 2^16 < W, otherwise
     - Dropped as duplicate (``drop_dup``)
   * - (o - t) mod 2^16 from 1 to 128
     - Dropped as late (``drop_late``)
   * - Any other t
     - Waits

The admitted-slot map has one bit for each of the 128 slots. A bit is set
one cycle after its token is admitted and cleared when o passes the token.
Two effects of the register timing are handled in the compare itself: a
token admitted in the last cycle is matched by its slot against the
registered admissions, and a bit that the map clears at the coming edge
belongs to the token 128 earlier and is ignored. Two tokens in the window
never share a slot, so the slot alone identifies the token.

When several sources present the same token in one cycle, the lowest source
is admitted and the others are dropped as duplicates. A dropped primitive
sends no skip mark and no beat.

On admission the hub sends a skip mark (source lane, slot) to every raster
outside the mask, and the entry becomes ready for service. A source takes
at most one decision in two cycles, because the candidate register reloads
in the cycle after a decision. That matches the fastest service of a
source, one primitive every two cycles.

After a ``base_load`` pulse the hub holds every decision for five cycles
(the pulse cycle and four more). The new base takes four edges to reach
``window_base``, and the slot map also compares with the base of the cycle
before, so no token is compared with a stale base.

The drain pointer path has this register budget, counted from the edge that
advances a raster's drain pointer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - ROB pointer output
   * - 2
     - Repeater in the ROB band
   * - 3
     - ``prx_window`` first minimum stage
   * - 4
     - ``window_base`` and ``window_limit``
   * - 5
     - Hub decision (skip marks, drop reports, queue counts)

Allocators
----------

There is one round-robin allocator for each raster. It sees the request bits
of the eight sources, which are registered in the hub, and closes its grant
and its priority pointer in one cycle. A source granted in the last cycle
is sending beat 1 and is masked, and a raster granted in the last cycle is
taking beat 1 and grants nothing, so a grant holds its raster and its source
for exactly two cycles. Two rasters that grant the same source in one cycle
share one transfer (multicast). The priority starts just above the last
source granted, and the first eligible source at or above it wins.

Crossbar
--------

The grant is sent to the source one cycle ahead of the beat: in the cycle
after the grant, the source loads beat 0 of the entry at the service head
into its beat register. ``prx_xbar`` delays each raster's one-hot grant to
the two cycles in which the source drives beat 0 and beat 1, selects the
source's beat register with an AND-OR multiplexer and registers the beat,
its slot index and a header flag for the ROB. The data registers are clock
gated with the raster's select.

Timeline of one primitive
-------------------------

The table follows a primitive that finds its source queue and raster free.
Cycle 0 is the cycle in which beat 0 is taken at the pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Beat 0 taken
   * - 1
     - Beat 0 in the ingress register, beat 1 taken
   * - 2
     - Header in the ingress register, ownership stage 1, token into the hub
       queue, attribute word in the source queue
   * - 3
     - Ownership stage 2, mask registered
   * - 4
     - Mask written into the hub queue
   * - 5
     - Admission decision, registered at the end of the cycle
   * - 6
     - Skip marks at the ROBs, mask loaded as the request
   * - 7
     - Allocator grant
   * - 8
     - Source loads beat 0, request cleared, entry freed if complete
   * - 9
     - Beat 0 in the source beat register, crossbar selects it
   * - 10
     - Beat 0 at the ROB
   * - 11
     - Beat 1 at the ROB, slot ready

An entry freed in cycle 8 can take a new beat 0 in cycle 10, so an entry is
out of service for about ten cycles from its last grant to the first grant
of the next primitive that it holds. Six entries cover twelve cycles at the
fastest rate of one primitive every two cycles.

Throughput
----------

Every source and every raster can start a primitive every second cycle: the
request of the next primitive is loaded in the cycle after the last grant,
while the source is still sending beat 1, and is eligible in the cycle after
that. Admission runs ahead of service, so the next mask is ready before the
current primitive finishes. What is left is the head-of-line blocking of an
input-queued crossbar with one primitive in service per source.

The figures below come from the flow bench ``tests/unit/front_flow_tb.sv``,
which runs the whole ``prx`` top with ``WINDOW_SIZE`` 128, every source
valid in every cycle and credits returned at once. Each figure counts the
primitives delivered over cycles 2,000 to 14,000 after ``ENABLE`` is set.
You can rerun them with ``tests/unit/front_run.sh``, which prints each
figure with the options of its run.

.. list-table::
   :header-rows: 1

   * - Workload
     - Run options
     - Primitives per cycle
   * - Single owner, uniform, source s sends s, s+8, s+16 and so on
     - ``+seed=1``
     - 2.411
   * - The same with another draw
     - ``+seed=2``
     - 2.419
   * - Single owner, uniform, each token dealt to the next free source
     - ``+seed=3 +in_order=1``
     - 2.471

The first two rows are the workload of the throughput requirement, and both
are above 2.2.

Interfaces inside the front half
--------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``header_valid``, ``header_box``, ``header_token``
     - ``prx_src`` to ``prx_own`` and ``prx_hub``
     - A header is in the ingress register (box in bits 39:0, token in
       55:40 of the header)
   * - ``mask_valid``, ``mask``
     - ``prx_own`` to ``prx_hub``
     - Destination mask, two cycles after the header
   * - ``drive``, ``drive_entry``
     - ``prx_hub`` to ``prx_src``
     - Load beat 0 of this entry now, beat 1 in the next cycle
   * - ``free_entry``
     - ``prx_hub`` to ``prx_src``
     - The oldest entry has left the hub queue
   * - ``grant``
     - ``prx_hub`` to ``prx_xbar``
     - One-hot source per raster, one cycle long, registered
   * - ``beat_data``, ``beat_slot``
     - ``prx_src`` to ``prx_xbar``
     - The source's beat register
   * - ``idle``
     - every unit
     - The unit holds no primitive. ``STATUS.IDLE`` is the AND of all of
       them.
