Post-route ECO, second pass of the flow
=======================================

The second pass of the flow (commit ``038768d``, RTL frozen at ``44f9bb8``)
was built from a clean checkout with ``make droute`` and ``make eco``. The
routed database before the ECO was judged by the sign-off command first, so
that the ECO's figures can be read against the same timer:

.. code-block:: text

   setup/func/slow_1p08V_125C : -4.0153 ns (at least 0), u_core.u_banks.g_bank[0].u_collar.read_data[47]$_DFF_P_/Q
       to u_core.u_banks.north_bus[47]$_DFF_P_/D; 144 of 22261 endpoints miss
   hold/func/slow_1p08V_125C : -0.3445 ns (at least 0), u_core.u_banks.south_position[0]$_DFF_P_/Q
       to u_core.u_banks.g_bank[9].u_collar.u_sram.u_macro/A_BM[0]; 21 of 22238 endpoints miss
   slew/func/slow_1p08V_125C : 553 pins over; worst _129584_/C1 7.753 ns (at most 2.507)

The stage extracts each corner with the platform's RC rules (capacitance
times 1.12 at slow and 0.88 at fast, as sign-off takes them), which gave
sign-off's figures to the picosecond on the first pass's database. Each repair
session then loads one corner, and the changed nets are routed again at the
end of the pass.

Each pass, in sessions of one corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Pass 1
     - Pass 2
   * - setup at slow, func, before
     - -4.015 ns, 144 endpoints
     - -0.834 ns, 50 endpoints
   * - detour buffers (``buf_8`` beside the driver)
     - 122
     - 43
   * - cells added and resized in the setup session
     - 272 and 190
     - 93 and 30
   * - setup at slow, func, after repair (estimates on changed nets)
     - -0.330 ns, 19 endpoints
     - -0.334 ns, 19 endpoints
   * - nets routed again
     - 4,640
     - 2,416
   * - detailed route
     - 15.5 min, 0 markers
     - 11.8 min, 0 markers
   * - setup at slow after routing, extracted
     - -0.834 ns, 50 endpoints
     - -0.448 ns, 26 endpoints
   * - hold after routing, extracted (slow, typical, fast)
     - +0.027, +0.020 ns
     - +0.077, +0.057, +0.027 ns

Causes
------

The nets that the first routing left slow cross the SRAM rows and route round
the macros, at up to five times their estimated capacitance. The resizer plans
on a Steiner estimate, so each such net that still breaks its slew or
capacitance limit gets a strong buffer beside its driver, after which timing
repair runs again. Routing the new nets again brings back part of the detour,
which is why the second pass starts at -0.834 ns.

What is left after the second pass is of two kinds. The lane phase loop
(``g_lane[1].u_lane.u_loop.factor_q`` to ``phase_error``) has about 8.4 ns
of logic and a capture clock 0.42 ns earlier than the launch clock, because
the tree balances the gated branches only coarsely. The enables of the bank
write clock gates (``u_north_write_gate``, ``u_south_write_gate``) are timed
against the gate's own clock, which arrives well ahead of the registers, and
so lose the tree's insertion delay. Neither is a wire problem, and repair
leaves both near -0.3 ns before routing.

Traps met in writing the stage
------------------------------

* ``extract_parasitics`` rewrites the wires in an order that the detailed
  router rejects (DRT-1010), so extraction runs in a session that never
  writes the database.
* Incremental global routing across sessions reroutes no net (GRT-0009),
  because the pins no longer change while it runs. The route step gives the
  router exactly the nets without a wire.
* ``repair_antennas`` crashes in the session of that router call, so antennas
  are repaired in a session of their own, once after the last pass.
* A resized register moves its clock pin and forces its clock net to be
  routed again, so the ECO keeps registers at their size.
