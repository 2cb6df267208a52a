Constraints in the early sign-off run
=====================================

The four mode SDCs were read by ``signoff run signoff/lipari_demod.toml
--early`` on the floorplan database and then on the placed one. Three rounds
changed the constraints.

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Change
   * - 117 registers with two clocks
     - case analysis on ``test_mode`` leaves the sample clock mux's
       ``core_clk`` arc live in the timer
     - the mux's A1 to X arc is disabled in the functional and MBIST modes
   * - exception without a reason at ``func.sdc``
     - a two-word comment
     - every exception has a reason of a full sentence
   * - ``soft_clk`` output delay in shift and capture
     - no port budget covers ``soft_clk``
     - dropped
   * - ``soft_clk`` as a divide-by-2 clock in shift and capture
     - 80 ns is longer than its master's 40 ns, and no clock limit covers
       ``soft_clk`` in those modes
     - declared as ``core_clk`` divided by one, the fastest the toggle
       register can change in scan test
   * - ``soft_clk`` unconstrained under a false path
     - an untimed output fails the constrained check
     - replaced by the generated clock above

The last run on the placed database:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
         note: 9699 scan pins have no driver yet, which only an early run allows
         note: timed by set_max_delay alone, with no port budget: jtag_trst_n, rst_n
   PASS  sdc          40 of 40 items passed
   SIGNOFF PARTIAL lipari_demod (not signed off): 4 passed; not applicable: placement

The limits give every port budget against the pin, so the budgets are written
with plain ``-clock`` and take no ``at_mean_arrival``; a reference pin would
count the budget from the registers' mean arrival instead. The limits have no
``soft_clk`` entry for shift and capture, which is why the scan modes needed
the divide-by-one clock.
