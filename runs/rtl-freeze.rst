RTL freeze
==========

The RTL is frozen at the commit that set ``MAP_PERIOD`` to 8 (the last
commit that changed ``rtl/``). From here on an RTL change needs a reason from
a report, a review or a failing test, and the commit that makes it names that
reason.

The freeze rests on these runs of that RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Testbench, twelve runs
     - 16 of 16 items pass, workload at 2.40 primitives per cycle
     - Whole sign-off on run 009's layout, and CI's function checks
   * - Coverage of lines and branches
     - Passes the 90% goal
     - Whole sign-off on run 009's layout
   * - Mutants
     - Pass the bars, with seven survivors listed in the README
     - Whole sign-off on run 009's layout, and CI's function checks
   * - Equivalence of the final netlist with the RTL
     - Proved (``equiv`` and ``rtl`` pass)
     - Whole sign-off on run 009's layout
   * - Placed timing at SS
     - +36.8 ps worst setup slack, TNS 0
     - Placement of the flow at the frozen outline

Outline
-------

The outline is frozen with the RTL. It is the bounding square of side
210.06 um less its north-east quadrant, so the die's bounding box is
44,125 um2 and the L-shaped die is 33,094 um2. The side gives 58.0%
utilization of the L-shaped core for the synthesized netlist at
``MAP_PERIOD`` 8 (standard cells, taps and macros, before the scan flops are
swapped in), as the sizing record derives.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - ``prx_sram_128x64`` holds both enables low while its domain's reset
       is asserted and while ``test_mode`` is 1, as well as in shift
     - Gate-level runs of the whole sign-off on run 009 saw a read and a
       write of word 127 in one cycle from the all-ones start, before the
       synchronous reset acted. Scan capture could drive the same collision.
     - "Hold the SRAM enables low in reset and test mode, clear the
       register request asynchronously"
   * - The register port's ``rclk`` request level clears asynchronously with
       ``rrst_n``
     - The level powered up at random and was cleared only by an ``rclk``
       edge, so ``grst_n`` could not be released first.
     - The same commit
   * - The register port's ``response`` loads in every cycle in which a read
       waits, without ``grst_n``; its holding registers load from a copy of
       the request that ``rrst_n`` clears at an ``rclk`` edge; ``reg_rdata``
       loads through a clock gate of its own
     - Registers without reset that keep their values through a reset took
       the asynchronously asserted reset as a load-enable term beside
       another register that samples it, so a read meeting ``grst_n`` at its
       carry edge could be acknowledged with the previous read's data, and
       an ``rrst_n`` at the completing edge could load part of ``reg_rdata``.
     - "Register port and raster credits: one sampler of each reset in the
       handshake, sticky stop after a stray credit, credit assertion across
       a RAS_CREDITS write"
   * - Each ROB's credit check stays 0 after a credit pulse with no beat
       outstanding, until ``grst_n``; its credit assertion leaves out the
       cycle after ``RAS_CREDITS`` changes
     - The wrapped count let stray pulses start a stopped port again, against
       the interface guide, and the assertion failed on a legal
       ``RAS_CREDITS`` write.
     - The same commit

The first two changes keep the twelve testbench runs passing, as do the
last two (releases 1.4 and 1.5). Synthesis warns that a
change of ``test_mode`` reaches the request level's asynchronous clear by
two paths through the reset select, so a glitch can clear it. ``test_mode``
changes only while the clocks are held, between test and functional use, so
the glitch can at most drop a register access that no one waits for.
