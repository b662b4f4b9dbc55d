Reorder buffer
==============

Each raster has its own reorder buffer (``prx_rob``). It holds the primitives
that the crossbar delivers for its raster, learns from the hub which tokens
its raster skips, and sends the owned primitives to the raster port in token
order. A reorder buffer has 128 slots, one per token of the window
(slot = token mod 128). Three 128 x 64 SRAM macros hold the slot data
(``u_attr_lo``, ``u_attr_hi`` and ``u_header``), and flip-flops hold the slot
state. One ``prx_window`` collects the eight drain pointers and gives the hub
the oldest pointer and the window limit.

Slot state
----------

Every slot has two state bits, skipped and ready. A slot with neither bit set
is empty.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - Attribute beat for slot s
     - ``u_attr_lo`` and ``u_attr_hi`` take ``beat_data[63:0]`` and
       ``beat_data[127:64]`` at word s
   * - Header beat for slot s
     - ``u_header`` takes ``beat_data[63:0]`` at word s, and slot s becomes
       ready
   * - Skip mark for slot s on any of the eight lanes
     - Slot s becomes skipped
   * - The drain retires or starts slot s
     - Both bits of slot s clear at the edge that advances the drain pointer
       past it

The macros are written in the cycle in which the beat arrives. The skip marks
and the ready mark pass through an input register first, so a slot shows its
new state one edge after the mark arrives. The header word is then already in
its macro when the drain can first start the slot. The input register takes
the hub's and the crossbar's wires off the drain's timing paths.

A slot is written only after the window has moved past the slot's previous
token, and the hub sees a drain pointer at least four edges after it moves.
So a mark never meets the clearing of the same slot, and the macros never see
a read and a write of one word in one cycle.

The state bits are kept in 16 groups of eight slots. Each group has its own
``prx_clock_gate``, which is open when the input register holds a mark for the
group or when the group is one of the two groups that the drain pointer lies
in. The clock gate
also opens during reset, so a synchronous reset clears every group even when
its enable is low.

Drain
-----

The drain pointer ``p`` is the next token that the raster delivers or skips.
In each cycle the drain looks at the eight slots from ``p``. It retires the
run of skipped slots at the start of these eight, up to all eight of them. If
fewer than eight are retired and the first slot after the run is ready, it
starts that slot when all of these hold:

* the raster has credit for two beats,
* no slot was started in the previous cycle.

The pointer then advances by the number of retired slots, plus one for a
start. It advances by up to eight tokens in one cycle, so a raster can retire
seven skipped slots and start the next owned primitive in one cycle. It can
start a primitive every second cycle, which is the rate at which the crossbar
delivers them. An empty slot stops the drain.

Look-ahead
~~~~~~~~~~

Selecting eight slots out of 128 by the pointer is a 128-way rotation, and the
new pointer decides the next rotation. The rotation alone is seven levels of
2-to-1 selection, in series with the decision, the pointer update and the
clearing of the passed slots. The drain therefore never reads the full state
in its loop. It works from a near window of 16 flip-flop pairs
(``near_skipped``, ``near_ready``) that copies the two groups that hold the
pointer, group ``g`` (``p[6:3]``) and group ``g + 1``. Beside the pointer it
keeps the group decoded one-hot (``group_hot``) and the positions before the
pointer in group ``g`` as a mask (``behind``). The eight slots of the drain are
positions ``p[2:0]`` to ``p[2:0] + 7`` of the near window.

In each cycle:

#. A position is passable when it is skipped, or when it lies before the
   pointer. A position eight or more ahead of the pointer is never passable.
#. A prefix AND over the 16 positions gives the run of passable positions.
   The first position that is not passable is the stop.
#. The stop is started when it is ready, lies within the eight slots and the
   port can start.
#. The retired positions and a started stop are passed. The drain reaches the
   next group (a carry) when position 7 is passed.
#. On a carry the near window moves down by one group, and its upper half
   takes group ``g + 2`` from the slot state. Without a carry it stays. The
   passed positions clear, and new marks for the three groups merge in.

Only the fetch of group ``g + 2`` selects among the 16 groups, and it depends
on ``group_hot`` alone, so it runs beside the loop rather than in it. The loop
starts at flip-flops and goes through the passable masks, the 16-position
prefix, the stop and start terms and the carry, and ends at a 2-to-1 select in
front of each register. The next ``behind`` mask is formed from the stop for
both outcomes of the start and then selected, and the upper pointer bits take
a pre-computed increment on a carry. The slot state clears through the same
passed positions, gated by ``group_hot``. The near window always equals the
slot state of groups ``g`` and ``g + 1``. An assertion in the RTL checks this.

A slot before the pointer in group ``g`` can already hold a mark for the token
128 ahead, because the hub admits it once every raster has passed the old
token. The ``behind`` mask keeps such a slot out of the drain, and it is not
cleared.

SRAM read and raster port
~~~~~~~~~~~~~~~~~~~~~~~~~

A start is registered as a read request with its slot. The three macros read
the slot at the next edge, and their outputs then hold until the next read,
which comes two edges later at the earliest. The beats are formed from the
held read data.

.. list-table:: Stages of a primitive started in cycle t
   :header-rows: 1

   * - Edge
     - Register
   * - t, at the end of cycle t
     - Drain pointer advances, slot state clears, read request and slot
   * - t + 1
     - Macros read the slot (``rclk``)
   * - t + 2
     - Beat 0 on ``ras_data`` and ``ras_side``, ``ras_valid`` 1
   * - t + 3
     - Beat 1 on ``ras_data`` and ``ras_side``, ``ras_valid`` 1

Beat 0 carries ``{attr_hi, attr_lo}`` and the sideband
``{1'b0, 7'b0, header[63:56], header[55:40]}``. Beat 1 carries
``{64'b0, header}`` and the sideband
``{1'b1, 7'b0, header[63:56], header[55:40]}``. The data and sideband registers
sit behind one clock gate that opens for the two beats. ``ras_valid`` is a
register ANDed with ``rst_n``, so it falls as soon as the reset is asserted.

Credit counter
~~~~~~~~~~~~~~

The port counts outstanding beats (two for each primitive from the edge that
starts it, two edges before its beat 0 is driven, until each beat is
credited). The count resets to 0, rises by 2 at the edge that starts a
primitive and falls by 1 for each ``ras_credit`` pulse, and both apply when
they meet. The pulse is registered first. A primitive starts only when the
count plus 2 is at most ``RAS_CREDITS``. The compare is registered a cycle
ahead from the count less this cycle's pulse, so ``RAS_CREDITS`` reaches no
path of the drain loop. The compare leaves out a start in the same cycle,
which is safe because the cycle after a start cannot start.

A credit pulse that finds the count at 0 is a protocol error, and the count
wraps. It sets ``credit_error``, which only the reset clears and which holds
the registered compare at 0, so the port starts nothing more. The count alone
would pass the compare again after enough further pulses.

A raster that returns each credit in the cycle in which it sees the beat keeps
a raster running at one beat per cycle with four beats outstanding before each
start, so a ``RAS_CREDITS`` of 8 allows up to two more cycles of credit delay
before the port slows down.

Idle and base load
~~~~~~~~~~~~~~~~~~

``idle`` is registered. It is 1 when no slot is marked, the input register
holds no mark, no read or beat is in flight and no skip mark or beat arrived
in the cycle before. Counting the arrivals keeps ``idle`` low while a mark
moves from the hub or the crossbar into the reorder buffer, even though the
flag itself is one cycle late.

``base_load`` loads the drain pointer from ``base_token`` and clears the near
window. It is pulsed only while the block is idle, when every slot is empty.
Reset loads 0.

Drain pointer path
------------------

``drain_ptr`` is the drain pointer register itself, so the edge that advances
the pointer also loads the output. ``prx_window`` repeats all eight pointers
in one register stage, which the placement puts in the reorder buffer band for
rasters 4 to 7, takes the older pointer of each pair, and then forms the
oldest pointer and the limit.

.. list-table:: Registers from the edge that advances a drain pointer
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - ``drain_ptr`` in ``prx_rob``
   * - 2
     - ``pointer_repeat`` in ``prx_window``
   * - 3
     - ``pair_oldest``, the older pointer of rasters 0 and 1, 2 and 3, 4 and 5,
       6 and 7
   * - 4
     - ``window_base``, ``window_limit`` and ``window_size_q``
   * - 5
     - The hub's admission decision register

Each stage is a single register with no enable or hold, so a pointer that
moves at edge 1 is in ``window_base`` at edge 4 and in the admission decision
at edge 5. That is two edges inside the bound of 7. The unit bench of
``prx_window`` checks the latency of three edges from ``drain_ptr`` to
``window_base``.

The oldest pointer is the serial-number minimum: a is older than b when
(b - a) mod 2^16 is below 2^15. An unsigned minimum would be wrong when the
pointers straddle the wrap from 0xFFFF to 0. At edge 4 the last two rounds of
the tournament are played at once. All six comparisons among the four pair
winners are made in parallel, and the winners of the two pairs are selected by
the outcome that applies. The result equals a tournament of two-input minima.
While every pointer lies within 2^15 of the others, which holds because no
pointer can run more than a window ahead of the oldest, the tournament gives
the serial-number minimum.

``window_limit`` is ``window_base + window_size``, modulo 2^16, and
``window_size_q`` is the ``window_size`` that it was formed with. Both take
``window_size`` at edge 4, so a new window size reaches the hub one edge after
it changes.

The repeat and pair registers have no reset. Reset lasts at least four cycles,
and the drain pointers are 0 from the first edge of reset on, so both stages
hold 0 before reset ends. The output registers reset to a base of 0, a limit
of 128 and a size of 128.

Slot memory wrapper
-------------------

``prx_sram_128x64`` instantiates ``fakeregfile_128x64`` (``u_sram``) with both
clock pins on ``clk``, the write mask tied to all ones and the read data taken
straight from the macro. It holds ``ren_in`` and ``wen_in`` at 0 while
``rst_n`` is low and while ``test_mode`` or ``scan_en`` is 1. The ROB
registers that drive the enables power up at random and keep that value
until the synchronous reset acts, and scan loads and captures them freely,
so without the gating either could drive a read and a write of one word in
one cycle. In the reorder buffer the three macros share
one clock gate, which opens for a read request or an arriving beat.

Unit tests
----------

The unit benches are in ``tests/unit`` and are run by
``tests/unit/rob_run.py`` in Verilator, with outputs in ``build/unit-rob``. The
reorder buffer bench drives the marks and beats as the hub and the crossbar
would, within a window that follows a delayed copy of the drain pointer, and
models a raster that returns credits after a random delay. It checks every beat against the primitive sent
for that token, in token order, checks that the raster never holds more beats
than ``RAS_CREDITS``, and compares the drain pointer, every slot's state,
``idle`` and ``ras_valid`` with a cycle model of the rules above after every
edge.

.. list-table:: Scenarios of the reorder buffer bench
   :header-rows: 1

   * - Scenario
     - What it drives
     - Rate it requires
   * - ``random``
     - 30% owned tokens, random admission and credit delay, sources held back
       now and then so that bursts of marked slots build up
     - none
   * - ``wrap``
     - As ``random``, after base loads of 0xFFC3 and 0x7FE1
     - none
   * - ``full_rate``
     - Every token owned, in order, credits returned at once
     - 0.99 beats per cycle
   * - ``full_rate_late``
     - As ``full_rate``, each credit returned two cycles after its beat
     - 0.99 beats per cycle
   * - ``skip7``
     - One owned token in eight, in order, credits returned at once
     - 0.99 beats and 3.96 tokens per cycle
   * - ``all_skip``
     - Every token skipped, after source 0 is held back for 40 cycles
     - 7.9 tokens per cycle
   * - ``credit_min``
     - ``RAS_CREDITS`` of 2, credit delays up to 8 cycles
     - none
   * - ``small_window``
     - A window of 3 tokens
     - none
   * - ``reset``
     - Reset while a beat is on the port and marks sit in groups whose clock
       gates are closed, then a new stream from token 0
     - none
   * - ``stray_credit``
     - From reset with nothing sent, 1 to 256 credit pulses in a row (14
       counts, each after its own reset), then owned primitives; the port
       must start none and its credit check must stay 0 until the next
       reset, and deliver again after it. Run with the RTL's assertions off,
       since one of them flags the stray pulse itself
     - none
   * - ``stray_credit_asserted``
     - As ``stray_credit`` with the assertions on: only the stray-pulse
       assertion may fire, once for each pulse that finds the count at 0
     - none
   * - ``credits_write``
     - Beats held by the raster (12 or 6), then ``RAS_CREDITS`` changed while
       idle (12 to 20, 12 to 6, 12 to 7, and three changes that leave the
       check as it was); no assertion may fire, and the outstanding beats
       never exceed the new limit afterwards
     - none

The window bench checks the base, limit and size against a direct search for
the oldest pointer. It covers one raster stalled at 0xFFF0 while the others
are at 0x0008, random pointer sets over the whole token space, and pointers
stepping across the wrap. The wrapper bench checks writes and reads, that the
read data holds between reads, and that a shift with random enables and
addresses neither writes the macro nor changes its read data.

The script also builds a list of mutants of the three units and of the clock
gate, and each one must make a bench fail. ``--rtl DIR`` runs the benches on
the design files of another folder, and ``--scenario NAME`` runs only the
scenarios named. The slot memory wrapper bench (``rob_sram_tb``) no longer
builds, since the wrapper took ``rst_n`` and ``test_mode`` ports that the
bench does not declare, and the two mutants of its shift gating no longer
match the wrapper's text, so the script ends with five failures. Both are
listed misses.
