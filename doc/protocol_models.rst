Protocol models
===============

The window and reorder protocol of Sagamore-PRX is checked in two small
Murphi models before its RTL is written. The message model
(``model/window.m``) holds the protocol as messages between sources, hub,
reorder buffers and window unit, with no timing. The slot pipeline model
(``model/rob_pipeline.m``) holds one reorder buffer and the hub decisions
that feed it, register by register and edge by edge, as the architecture
specification describes them (sections Pipeline, Window and fixed latencies,
and Memories). Both check the same four properties:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - How the models check it
   * - Ownership
     - A slot belongs to one token from its skip mark or first beat until the
       drain clears it. A skip mark, an attribute beat or a header beat that
       reaches a slot in another state than the one it expects is an error,
       and so is a duplicate drop whose admitted-slot map entry belongs to
       another token.
   * - Data
     - The drain compares the token of the slot it starts, and in the slot
       pipeline model the token tags in the attribute and header words, with
       its drain pointer. A word that was never written (a stale slot) is an
       error.
   * - Order
     - The drain pointer advances by one for each slot retired or started, and
       the slot must hold exactly that token, so every raster delivers its
       tokens in order with no gap.
   * - Deadlock
     - A liveness property: from every reachable state a state can be reached
       in which every source is empty, every slot is empty and every drain
       pointer equals the next token to be issued. The verifier also stops on
       a state with no successor.

The checker is Rumur (Debian package ``rumur``, version 2025.02.02), which
writes a C verifier for each model.

Running the models
------------------

Install the checker once with ``apt-get install -y rumur``, then run
``make model`` from the top of the repository. The target is not part of CI.
It generates, compiles (``cc -O2 -mcx16``) and runs every verifier one after
another with two threads each, and keeps the sources, C files, verifiers and
logs in ``build/model/``. A run that passes must end with no error and must
reach every cover listed below. A run of a faulty design must end on an error
trace. A run that takes more than 300 s fails.

Each run below was made by ``make model`` on the 15-core development machine,
with two threads per verifier and other work on the machine.

.. list-table::
   :header-rows: 1
   :widths: 25 40 20 15

   * - Run
     - Configuration
     - States
     - Time (s)
   * - ``window``
     - message model, 8 tokens, 2 slots, window 1 to 2
     - 2,135,824
     - 102
   * - ``window-wide``
     - message model, 16 tokens, 4 slots, window 4
     - 2,125,488
     - 101
   * - ``rob_pipeline``
     - slot pipeline, 8 tokens, 2 slots, window 2
     - 2,060,480
     - 133

The state search takes 35 s to 41 s of each run, and the liveness proof
takes the rest. An earlier run of ``make model`` gave the same state counts in
99 s, 110 s and 155 s.

Message model
-------------

Each source holds one primitive at its head. Tokens are issued in order from
a single stream to whichever source is free, each with any of the four
destination masks. In addition a source can take a stray copy of one of the
last five tokens, one at a time, which is a duplicate inside the window, a
late token behind it, or a copy older than the late span that reads as far
ahead and waits.

The hub admission step takes any set of waiting heads together, as they
reach admission in one cycle, and tests each against the hub's oldest pointer
and ``WINDOW_SIZE``. A head that lies 1 to ``SLOTS`` behind is dropped as
late. A head inside the window is dropped as a duplicate when its slot is set
in the admitted-slot map or a lower-numbered source has the same token in the
same step, and admitted otherwise. Every other head waits.
Admission sets the map entry and sends a skip mark to every raster outside
the mask. A grant writes the primitive into one owner raster's slot. Each
raster drains its slot at the pointer when it is skipped or ready.

The window unit samples the serial-number minimum of the drain pointers at
any moment, which covers every delay on the drain-pointer path because a
later sample is never older. It clears the map entries of the tokens that the
oldest pointer passes. The hub tests every head in every cycle, so the oldest
pointer moves only when no head can be decided against it. ``WINDOW_SIZE`` can
be written to any value at any time.

Slot pipeline model
-------------------

One clock rule updates every register from its old value. The register
stages follow the architecture specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Contents
   * - Hub decision register
     - Window, late and duplicate test of every waiting head against the limit
       register and the map. Skip mark registered toward the ROB, request
       raised, map entry set.
   * - Skip mark
     - Lands in the slot state one edge after the decision.
   * - Allocator
     - Round robin over the two sources. A grant holds the raster for two
       cycles. A source in its beat-0 cycle for another grant is not granted.
   * - Crossbar register
     - Registers the beat and slot index in the cycle after the grant.
   * - SRAM write
     - Beat 0 writes the attribute word and sets the slot half written. Beat 1
       writes the header word and sets it ready.
   * - Drain
     - Looks ahead two slots from the pointer, retires the leading skipped
       slots and starts the first other slot if it is ready, the raster has
       two credits and no SRAM read was launched at the previous edge. The
       start clears the slot state and launches the SRAM read at the edge
       that advances the pointer.
   * - Raster port
     - Beat 0 in the cycle after the read, beat 1 in the next. The raster
       returns at most one credit a cycle for each beat it has taken.
   * - Drain-pointer path
     - ROB output register, repeater, minimum stage and limit register, so a
       pointer move reaches the decision at the fifth edge.

Raster 1 is kept as its drain pointer only. It passes up to one admitted token
a cycle, and an admission into a slot that it has not passed is an error.
Tokens are dealt in order, but a source can present its token after the
other source has presented the next one, so skip marks can land after later
slots are ready. A source can also take a stray copy of the last token.

The verifier stops when a slot is written or marked in the edge that clears
it, or when the SRAM is read and written at one slot in one edge.

Sizes and what the models leave out
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Quantity
     - Design
     - ``window``
     - ``window-wide``
     - ``rob_pipeline``
   * - Sources
     - 8
     - 2
     - 2
     - 2
   * - Rasters
     - 8
     - 2
     - 2
     - 1, and 1 pointer
   * - Token space
     - 65,536
     - 8
     - 16
     - 8
   * - Slots per raster
     - 128
     - 2
     - 4
     - 2
   * - ``WINDOW_SIZE``
     - 1 to 128
     - 1 to 2, written at any time
     - 4
     - 2
   * - Late span
     - 1 to 128 behind
     - 1 to 2
     - 1 to 4
     - 1 to 2
   * - Source queue
     - 6
     - 1
     - 1
     - 1
   * - Drain look-ahead
     - 8
     - 1
     - 1
     - 2
   * - ``RAS_CREDITS``
     - 8
     - none
     - none
     - 4
   * - Pointer path
     - 5 edges
     - any delay
     - any delay
     - 5 edges
   * - Stray copies
     - any
     - last 5 tokens
     - none
     - last token

The token space must be more than twice the largest window, because two drain
pointers can be a whole window apart and serial-number order needs them less
than half the token space apart. Eight tokens with a window of four break this
(run ``window-narrow`` below), so the models use eight tokens with two slots,
or sixteen with four.

The models leave these out:

* The ownership test, since masks are chosen freely, and primitive data beyond
  a token tag.
* Source queues deeper than one entry, so neither model shows a source whose
  later tokens wait behind a head that cannot be admitted.
* In the message model, credits, beats and the raster port. A grant writes a
  whole primitive, skip marks land at admission, and the sharing of one
  transfer by two rasters is not modelled.
* In the slot pipeline model, the reorder buffer of raster 1, multicast, and
  ``WINDOW_SIZE`` writes. Stray copies are limited to the last token and
  raster 1 passes at most one token a cycle, to keep the run under five
  minutes. Four credits are the fewest that let the drain start a slot every
  second cycle with a credit returned in the cycle after the beat.
* ``ENABLE``, ``BASE_TOKEN`` other than 0, resets, the register port, the
  sticky error bits (the drop decisions are modelled, the bits are not) and
  scan.
* Timing beyond the order of events. Neither model checks throughput or the
  budget of seven edges on the drain-pointer path, and the message model
  does not check the exact five edges.

Covers
------

Every passing run must reach each of these cases at least once, so that the
checks are seen to apply to them.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Message model
     - Slot pipeline
   * - Drain pointers on both sides of the token wrap
     - yes
     - yes
   * - Stray copy dropped behind the window
     - yes
     - yes (any copy)
   * - Issued copy dropped behind the window after a stray copy was admitted
     - yes
     -
   * - Copy dropped by the admitted-slot map
     - yes
     - yes
   * - Copy dropped by the same-cycle compare
     - yes
     - yes
   * - Stray copy admitted ahead of its issued copy
     - yes
     - yes
   * - Stray copy older than the late span waits
     - yes
     -
   * - ``WINDOW_SIZE`` reduced below an admitted token
     - yes
     -
   * - Retire and start in one cycle
     -
     - yes
   * - Retire the whole look-ahead in one cycle
     -
     - yes
   * - Start while beat 0 of the previous slot is on the port
     -
     - yes
   * - Start while a crossbar beat is written
     -
     - yes
   * - Skip mark and beat land in one edge
     -
     - yes
   * - Ready slot held for credit
     -
     - yes

The ``window-wide`` run has no stray copies and no ``WINDOW_SIZE`` writes,
so only the wrap cover applies to it.

Faulty designs
--------------

The constant ``FAULT`` at the top of each model selects a faulty design.
``make model`` runs each one and requires it to fail. Steps count the rules
fired in the error trace. The trace, and so the first check to fail, can
differ from run to run because two threads search in parallel. The table
gives the last run of ``make model``, with the earlier run in brackets where
it differed.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Run
     - Fault
     - Result
   * - ``window-fault1``
     - Window limit from the unsigned minimum of the drain pointers (DR-2)
     - 35 steps, a held slot lies outside its raster's window (37 steps, skip
       mark for a slot that holds an undelivered token)
   * - ``window-fault2``
     - No admitted-slot map (DR-6)
     - 4 steps, skip mark for a slot that holds an undelivered token (5 steps)
   * - ``window-fault3``
     - No compare of copies that reach admission in one cycle
     - 3 steps, skip mark for a slot that holds an undelivered token
   * - ``window-narrow``
     - Correct design, 8 tokens with a window of 4
     - 13 steps, skip mark for a slot that holds an undelivered token (15
       steps, a held slot lies outside its raster's window)
   * - ``rob_pipeline-fault1``
     - As ``window-fault1``
     - 45 steps, admission into a slot that raster 1 has not passed (38 steps)
   * - ``rob_pipeline-fault2``
     - As ``window-fault2``
     - 5 steps, admission into a slot that raster 1 has not passed (6 steps)
   * - ``rob_pipeline-fault3``
     - As ``window-fault3``
     - 3 steps, admission into a slot that raster 1 has not passed
   * - ``rob_pipeline-fault4``
     - Map entries cleared one edge after the limit register passes them
     - 10 steps, copy dropped as a duplicate of another token

In the earlier trace of ``window-fault1`` raster 1 stops at token 6 with that
token's skip mark in slot 0, raster 0 passes the wrap to token 0, and the
unsigned minimum makes token 0 the oldest pointer. Token 0 is admitted and its
skip mark reaches slot 0 of raster 1. This is the case of DR-2 at reduced
size. In the last trace the stalled raster waits for the data of token 6, so
the skip mark of token 0 lands in the empty slot and the window invariant
fails one step before the data of token 6 would overwrite it. In ``window-fault2``
a stray copy of token 1 is admitted while the first copy is still in both
reorder buffers. In ``rob_pipeline-fault4`` token 0 drains, four edges later the limit
register moves to 1, and at the fifth edge the decision finds token 2
(slot 0) inside the window with the map entry of token 0 still set. Token 2
is dropped although no other copy of it exists, so no raster can pass it. An
earlier version of this model, without the check of the map entry's token,
reported the same fault through the liveness property.

With the correct design every run passes. The correct design holds at the
reduced sizes with stray copies of every kind, ``WINDOW_SIZE`` written at any
time, any delay on the drain-pointer path in the message model and the
planned five edges in the slot pipeline model.

Decisions for the specification
-------------------------------

Writing the models needed the following decisions. Each one must be stated in
the specification.

#. The hub tests every waiting head in every cycle against the current limit
   and map. A first version of the message model tested a head only when the
   model chose to. A duplicate head was left untested while the window moved
   more than the late span past it, so it read as far ahead and waited. With a
   stray copy blocking the other source, the liveness check failed.
#. The window and late tests use the oldest pointer as the hub sees it, five
   edges late. A copy of a token that every raster has passed, but whose
   pointer has not reached the hub, lies in the window and is dropped by the
   map with ``ERROR.DUP_TOKEN``. The same copy a few cycles later is dropped
   with ``ERROR.LATE_TOKEN``. The specification must say which bit a copy sets
   within seven edges of the last drain, or that either may be set.
#. A map entry is cleared in the edge at which the limit register passes its
   token, from the minimum stage value that the limit register takes. Cleared
   one edge later, the entry drops the next token of that slot as a duplicate
   (``rob_pipeline-fault4``).
#. The admitted-slot map alone does not stop two copies that reach admission
   in one cycle, because the map is written at the edge. The same-cycle
   compare of the duplicate rule is needed as well (``window-fault3``).
#. The first copy of a token to be admitted is the token's primitive. A stray
   copy that reaches the window before the issued copy is admitted and
   delivered, and the issued copy is then dropped as a duplicate or as late.
#. A ``WINDOW_SIZE`` write takes effect at the next admission decision. Tokens
   already admitted beyond a smaller window stay admitted and drain normally.
#. Skip marks land in the slot state one edge after the admission decision. A
   crossbar beat and skip marks from several sources can land in one edge on
   different slots, so the slot state needs a write enable per slot for each
   of them and for the drain clear.
#. A slot is never set in the edge that clears it, and the SRAM never reads
   and writes one slot in one edge. No bypass or priority between them is
   needed, and the RTL can assert both.
#. In one cycle the drain retires the leading skipped slots of its
   look-ahead and starts the first other slot when it is ready, the raster has
   credit for two beats and no SRAM read was launched at the previous edge.
   Both credits are taken at the start.
#. A grant holds the raster and the source for the two beat cycles. Both can
   be granted again at the edge that ends the beat-1 cycle, so back-to-back
   primitives leave no idle cycle. A second raster can take the same source
   only in the same edge, as one multicast transfer, or after that edge. The
   slot pipeline model has one allocator and does not check the multicast
   case.
#. A token more than 128 behind the oldest pointer is not late by the window
   test and waits as a token far ahead. A source that presents such a copy stops,
   and the window cannot pass the tokens queued behind it, so every raster
   stops until ``grst_n``. This follows from the rules. It was found by
   reasoning, and the models do not show it because their source queues hold
   one entry. The specification must state it.

Bench tests
-----------

Each counterexample calls for a testbench run at full size. Every run checks
that each raster delivers its owned tokens in order with no gap and with the
data of the token it names, and that the error bits are set exactly as stated.

DR-2, token wrap with a stalled raster
   This run covers ``window-fault1``, ``rob_pipeline-fault1`` and
   ``window-narrow``. Set ``WINDOW_SIZE`` to 128 and run the stream up to the
   wrap. Withhold the credits of raster 5 (its pointer passes the repeater
   register of rasters 4 to 7) while its next owned
   token is 0xFFF0, and let the other rasters run to 0x0008 and beyond. Hold
   tokens 0x0070 and later at the sources. No token at or beyond 0x0070 may
   be admitted while raster 5 stays at 0xFFF0, and no error bit may be set.
   Repeat with raster 5 exactly ``WINDOW_SIZE`` behind the others, the widest
   spread of the drain pointers, and with a raster from 0 to 3. Return the
   credits and check that every raster drains across the wrap.

DR-6, duplicate copies
   This run covers ``window-fault2``. Send token 100 owned by raster 2 alone, then a second copy of token 100
   from another source at each of four points. The first is while raster 2
   still holds the slot (raster 2 stalled on credits). The second is after
   raster 2 has delivered it while a stalled raster 6 has not retired it. The
   third is within seven cycles after the last raster has passed it, and the
   fourth more than seven cycles later while it is less than 128 tokens
   behind. Each copy must be dropped, leave its source
   queue, send no skip mark or beat, and set ``ERROR.DUP_TOKEN`` or
   ``ERROR.LATE_TOKEN`` as the specification states. Run on to token 228 and
   check that raster 2 delivers or skips token 228, never the data of token
   100.

Copies in one cycle
   This run covers ``window-fault3``. Present token 300 at sources 1 and 6 so that both reach admission in the
   same cycle, once while the window already covers token 300 and once while
   both wait for a stalled raster and the window opens in one cycle. Only the
   copy of source 1 may be delivered, ``ERROR.DUP_TOKEN`` must be set, and
   source 6 must go on to its next primitive.

Map clear against window opening
   This run covers ``rob_pipeline-fault4``. Set ``WINDOW_SIZE`` to 128 and stall one raster on credits with token t as
   its next owned token, while token t+128 waits at a source. Return the
   credits. Token t+128 must be admitted within seven cycles of the edge at
   which the last raster passes t, delivered normally, and
   ``ERROR.DUP_TOKEN`` must stay 0. Repeat for slots at the start, middle and
   end of the buffer. The workload run with its clean token streams must also
   end with ``ERROR.DUP_TOKEN`` at 0.

Stale copy more than 128 behind
   This run covers the last decision above. Present a copy of a token 200 behind the oldest pointer at one source. That
   source must stop with the copy at its head, no error bit is set, and the
   rasters stop once they reach the tokens queued behind it. A ``grst_n`` must
   then return ``STATUS.IDLE`` to 1 with every drain pointer at 0.
