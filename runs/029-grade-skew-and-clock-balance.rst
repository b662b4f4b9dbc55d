Useful skew at the reset synchronizer, rclk's tree and the gates' lead
======================================================================

This run put four fixes from run 028 into the grade's flow, each at its
cause, and rebuilt it from synthesis on 2026-12-21.

- The reset synchronizer's last stage (``u_grst_sync.sync_q``) is clocked
  one tree level early, from the input of its leaf buffer
  (``early_registers`` under ``[cts]``). Sign-off holds port registers
  within 5% of the period of the mean arrival (33 ps at 667 ps), and one
  level is about 25 ps.
- Six BUFx4 at the root of rclk's tree (``rclk_delay_stages``), so that its
  77 registers are clocked near gclk's arrival, and the register port's
  paths from rclk to gclk need little hold in shift mode.
- Before the tree, the clock gates' clock pins take a latency of -80 ps in
  the grade's layout constraints, and every register's clock pin a latency
  of 0, so that placement and repair see the gates' enable paths. The
  timer moves a gate's registers with it otherwise: the first launch
  reported 17,065 register clock pins timed as ideal during the tree, so
  the registers now keep 0, and both are taken off once the tree stands.
- A 100 ps transition limit on every output in the grade's layout
  constraints, for the output drive (120 ps at the pin).

The first launch also stopped in the clock tree stage: the pattern
``u_grst_sync.sync_q*`` matched a buffer that repair had named after the
register, which has no clock pin. The script now skips such cells.

.. list-table:: Setup at SS and hold at FF by stage (ps)
   :header-rows: 1

   * - Stage
     - Run 028 setup
     - This run setup
     - This run hold
   * - Placement (ideal clocks)
     - +12.0
     - -11.5
     - -53.3
   * - Clock tree
     - -33.6
     - -44.8
     - +10.0
   * - Global route
     - -18.7
     - -26.3
     - -0.6
   * - Final
     - -6.3
     - -17.9
     - +2.2 (+10.6 in the ECO, with the SRAM pins' own uncertainty)

What each fix gave:

- The reset paths to ``src*_ready`` and ``ras*_valid`` went from -31.9 to
  -0.4 ps at global route. ``sync_q`` is clocked 27.3 ps (SS) and 18.0 ps
  (FF) ahead of the mean arrival, inside the window.
- rclk's registers are clocked at 240.1 ps against gclk's mean of 252.7 ps
  at SS, and the ECO reached its hold aim of 10.5 ps, where run 028 was left
  at 2.2 ps. The final stage reads +2.2 ps because its constraints give the
  SRAM clock pins 10 ps more hold uncertainty than sign-off does.
- The ingress gates did not improve. ``u_src7.u_ingress_gate.u_icg``
  missed by 26.3 ps at global route and by 17.9 ps at the final stage.
  Placement saw the enable path but left the gate where it was, 66 um north
  of its pin ``src7_valid`` at (0.2, 28.4) um, with the port buffer beside
  the gate rather than the pin. Timing-driven placement does not move a gate
  that far against the pull of its 130 registers and the reset tree.
