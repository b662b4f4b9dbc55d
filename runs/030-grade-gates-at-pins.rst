Ingress gates held beside their pins
====================================

Run 029 left the sources' ingress clock gates 60 to 100 um from the pins of
their enables, so that ``src*_valid`` crossed that distance inside the
100 ps or so that the gate's lead on the tree leaves it. This run holds each
gate beside its pin while the placer places the rest of the design around
it (``gates_at_pins`` under ``[place]``): in the row at the pin's height,
8 um inside the core, fixed for the timing-driven global placement and
freed again for repair and legalization. The gate's enable logic and port
buffer then follow it to the pin, and its registers, which capture
``src*_data`` from the same edge, stay near it. The run was built on
2026-12-21 with the fixes of run 029.

.. list-table:: Setup at SS by stage (ps)
   :header-rows: 1

   * - Stage
     - Run 029
     - This run
   * - Placement (ideal clocks)
     - -11.5
     - +7.8
   * - Clock tree
     - -44.8
     - +1.8
   * - Global route
     - -26.3
     - +29.7
   * - Final
     - -17.9
     - +27.6

No ingress gate is among the worst paths at any stage after the tree. The
worst endpoints at global route are the window credit logic
(``u_window.window_limit[7]``, +29.7 ps) and the reset paths to the ports
(``src2_ready``, +31.0 ps). Hold reached its aim in the ECO (+10.5 ps) and
the router left no violation. Instances: 105,083 at global route and
189,560 with fill.
