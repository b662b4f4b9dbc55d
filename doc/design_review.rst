Design review
=============

The plan was reviewed before design work by working concrete cases through it:
throughput, limits and errors, mode changes, and budgets for area, pins and
timing. Each row below is a fault that a failing case showed, with the change
made and the test or run that covers it. Bench runs are named by their
``+test=`` argument, as listed in the testbench guide.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - medium
     - A queue entry stays busy for about nine cycles after its last grant.
       With four entries a source idles after two quick grants, and a cycle
       model gave 2.15 primitives per cycle with tokens dealt in order, short
       of 2.2.
     - Six-entry source queue and hub control queue. Ownership starts in the
       cycle in which the header is registered.
     - ``workload`` prints ``FIGURE primitives_per_cycle`` and fails below
       2.2. ``inorder`` reports the in-order figure without a bound.
   * - DR-2
     - high
     - The window limit taken as the unsigned minimum of the drain pointers.
       With raster 0 stalled at 0xFFF0 and the others at 0x0008 the limit is
       0x0088, so token 0x0070 is admitted into raster 0's undrained slot 112.
     - Oldest pointer by serial-number comparison (a is older than b when
       (b - a) mod 2^16 is below 2^15).
     - ``wrap`` (one raster stalled on credits at 0xFFF0 while the others
       cross zero). Message model with a small token space, which fails with
       the unsigned minimum.
   * - DR-3
     - medium
     - ``grst_n`` falls while ``src_ready`` (a synchronously reset flop) is
       still 1, so the engine takes its beat as accepted and the block drops
       it. The next header then has no attributes and its token never
       reaches a raster. Credit counters reload while the raster still holds
       beats.
     - ``src_ready``, ``ras_valid`` and ``reg_ack`` are forced low by the
       asynchronously asserted reset. ``grst_n`` is shared with the engines'
       port logic (integration requirement).
     - ``grst`` (reset in mid-traffic, with a beat, a credit and a register
       access in the first cycle after it).
   * - DR-4
     - medium
     - The kit's macro model is single-port with other pin names and ORs
       writes. In shift all gates are open and shifting flops drive random
       enables and addresses, about 110 same-word collisions per scan load.
     - Own 1R1W model with the Liberty pin names and a same-word error.
       ``prx_sram_128x64`` holds both enables low while ``scan_en`` is 1,
       and since run 019 also while its domain's reset is asserted and while
       ``test_mode`` is 1, which covers power-up and scan capture.
     - Every bench run with the model's error on, which checks from the
       first clock edge. The scan shift simulation shifts a known pattern
       through all 16 chains with the model's check on, and sees no enable
       or same-word collision (run 010). The gate-level runs from all ones
       pass (run 019), and the bench's ``grst`` run makes a test-mode
       capture from an all-ones start.
   * - DR-5
     - high
     - Every register resets synchronously, but a slot-state bank behind a
       closed clock gate sees no clock during reset. After ``grst_n`` the
       drain finds a slot still ready and sends a primitive from before the
       reset.
     - ``prx_clock_gate`` ORs its domain's reset into the enable.
     - ``grst`` (reset while slots are marked and gates closed). Sign-off's
       gate-level runs from three random starts passed on both netlists
       (whole run on run 009's layout).
   * - DR-6
     - medium
     - A second copy of token 100, admitted after the first has drained,
       writes slot 100. At token 228 the other rasters skip it and raster 2
       delivers token 100 again.
     - The hub keeps an admitted-slot map for the window. A token already
       admitted, or behind the window, is dropped and sets a sticky error
       bit.
     - ``tokens`` (duplicate and stale tokens, with the drop and the error
       bits checked). Message model, which fails without the map.
   * - DR-7
     - high
     - ROB band of 80 um: 24 macros (6,741 um2) and about 5,300 um2 of ROB
       logic in 14,240 um2 is 83 to 85% full against 58%, before about 1,900
       hold buffers on the macro inputs.
     - The ROBs take the whole south arm. Macros sit near the south edge and
       ROB logic above them. The hub moves into the west arm at the inner
       corner.
     - Per-region density at placement, in the run records: the ROB band
       slices at 50 to 59% at the frozen outline.
   * - DR-8
     - medium
     - Source pins only above the south-west corner give each source 16.6 um
       of edge and 582 um2 of strip, 69 to 87% full.
     - Sources spread over the whole west edge, about 27 um each.
     - Per-region density at placement: the source strip at 60%.
   * - DR-9
     - medium
     - M5 and M7 are vertical, so over the macros only M6 runs east. About 956
       eastbound nets at the cut between ROB 3 and ROB 4 use 67 to 92% of the
       free M6 tracks.
     - Layer directions stated. Buses to rasters 4 to 7 run east above the
       macros on M4 and M6.
     - Global-route congestion at that cut: 938 of the 1,139 routes across
       it run east and use 51% of the free M6 tracks over the macros (run
       009), 53.8% with the denser upper grid (run 014).

Findings of the second review
-----------------------------

These cases were found by reading the plan after the first review. Each held
for the plan, and the specification and design were changed as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-10
     - high
     - After reset the block is disabled but ``src_ready`` follows free queue
       entries, so each engine sends six primitives. Their masks are computed
       from the reset map, and software then writes the map and enables. Up
       to 48 primitives go to the wrong rasters. A later map change has the
       same fault, because an empty window does not mean empty source queues.
     - While ``ENABLE`` is 0 the source ports take no new primitive (from the
       next primitive boundary) and what was taken drains. ``STATUS.IDLE``
       covers queues, ownership stages, crossbar and windows. Map,
       ``BASE_TOKEN`` and ``RAS_CREDITS`` writes take effect only while
       disabled and idle, else they are dropped with ``CONFIG_BUSY``.
     - ``disable`` (disable in mid-traffic, drain, map change, restart) and
       ``regs`` (configuration writes while enabled).
   * - DR-11
     - high
     - A token 2^15 or more ahead of the oldest pointer counts as behind the
       window under serial comparison. Source 1 starting at 40,000 while
       source 0 is at 0 has its token dropped as late, and every raster then
       stops at 40,000 for good.
     - A token is late only when it is 1 to 128 behind the oldest pointer.
       Every other token outside the window waits.
     - ``tokens`` (a token far ahead waits and is then delivered). Message
       model.
   * - DR-12
     - high
     - Two sources present the same token in one cycle. Neither is admitted
       yet, so both pass the duplicate check. The owner of one copy gets a
       skip mark from the other, retires the slot, and later delivers the
       stale data when its pointer reaches the slot again, 128 tokens on.
     - Tokens reaching admission in one cycle are compared with each other.
       The lowest-numbered source's copy is admitted, and the others are
       dropped with ``DUP_TOKEN``.
     - ``tokens`` (same token from two sources in one cycle). Message model.
   * - DR-13
     - medium
     - A read's response data and acknowledge are in the ``gclk`` domain and
       reset synchronously. A ``gclk`` reset after the acknowledge has
       entered the ``rclk`` synchronizer clears the data, and the port
       returns 0 for ``WINDOW_SIZE``, a value that the register never held.
     - The response data register and the acknowledge flop of the ``gclk``
       side are kept out of the reset. A response already crossing completes
       with its data from before the reset.
     - ``grst_read`` (a read of ``WINDOW_SIZE`` with ``grst_n`` pulsed while
       its acknowledge crosses).

Findings on the release 1.3 plan
--------------------------------

Release 1.3 adds ``CREDIT_STATUS`` to the 1.5 GHz grade by a metal-only ECO on
its spare cells. The review of that plan read the requirements, the plan, the
RTL and the spare placement, and checked each finding against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - ECO-1
     - medium
     - ``credit_ok`` is computed a cycle ahead and leaves out a start in that
       cycle. At ``RAS_CREDITS`` 8 with credits back two cycles after each
       beat, the port runs at full rate while outstanding beats plus 2
       exceed 8 every other cycle, and ``credit_ok`` stays 1. At 2 or 5 it
       reads 0 in 20 to 76% of the cycles while credits flow. A bit defined
       by the plan's formula, or as "0 while credits flow", fails a
       cycle-exact model.
     - The bit is the inverse of the registered credit check as the RTL
       makes it. It is a snapshot, reads 1 in normal traffic below 8
       credits, and a stall is two reads of 1 with the drain pointer
       unchanged (see Credit status in the interface guide).
     - ``credit_status`` at ``RAS_CREDITS`` 2, 8 and 63: reads while the
       withheld ports stand and after they drain, each predicted by the
       model from the same check. Run 039. Since run 040 every read, also
       in traffic, must equal the model's check at one edge of its access,
       with the check's timing at the pins as the interface guide states it.
   * - ECO-2
     - medium
     - Releases 1.1 and 1.2 read 0 at 0x01C. A parent with the 1.35 GHz part
       whose raster 3 has no credit reads 0, which on release 1.3 would mean
       "waiting for a token", so software blames the sources.
     - Bit 8 ``PRESENT`` reads 1 on release 1.3.
     - ``credit_status`` reads 0x100 with every raster drained. It fails on
       release 1.2's routed netlist. Run 039.
   * - ECO-3
     - medium
     - One spare column of five groups (5 AOI22, 10 NAND2, 10 NOR2, 10 INV)
       lies in the register block. Eight AOI22 and INV terms need 8 AOI22,
       and eight NAND2 pairs need 16 NAND2 and the inverse of each old bit,
       so neither form fits there.
     - The spares are counted by master, the patch takes gates from the
       next column west and from the groups on the tap routes, and the
       assignment is written before routing.
     - Spare assignment with each spare's master, group, place and farthest
       pin, in run 038.
   * - ECO-4
     - medium
     - A ``[frozen]`` list of M1, M8, M9, V7 and V8 lets a layout that
       rewrites M6, M7, V5 and V6 pass. Clock trunks run on M4 to M7, the
       router moves neighbouring nets, and release 1.2 holds 10.52 ps
       against the 10 ps goal, so a moved neighbour can break the hold goal
       with only spare buffers to mend it.
     - The list holds M1, M6 to M9 and V5 to V8. Only the changed nets are
       routed, on M2 to M5, and every other net is held as it stands.
     - Frozen check and hold goal of the release 1.3 sign-off, runs 039
       and 041. The check counts each VIA12 cut added on a spare's pin or
       removed from a freed tie net as an M1 change. Since run 041 the 83
       nets that carry such cuts are on the check's except list, whose
       allowance each run prints, and the M1 mask comparison of runs 038
       and 041 shows the M1 mask unchanged.
   * - ECO-5
     - low
     - A setup goal of 0 lets a layout at +5 ps pass, with x1 spare gates
       in front of ``response`` on the drain pointer and map read paths.
     - Setup goal of 25 ps, the margin that the plan keeps at SS.
     - Setup goal of the release 1.3 sign-off, run 039.

Cases that hold
---------------

The review also worked these cases through and found the plan sound:
multicast collisions and back-to-back grants, an owner raster congested while
the others run ahead, a same-word SRAM read and write in functional mode,
``WINDOW_SIZE`` at 1 and 128, credits exhausted and returned, primitives with
no owner or eight, the drain-pointer budget (5 of 7 edges), pin counts on
every edge, the long paths at 741 ps, and the head-of-line figure of about
2.47 with its bubble sensitivities.
