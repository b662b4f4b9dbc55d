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
