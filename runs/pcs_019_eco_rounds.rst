ECO in rounds on the extraction
===============================

This run was started in a clean clone of commit 980b83b with an empty build folder and eight threads
(``NUM_CORES=8``). The same clone and build folder went on at later commits as the top's ECO was changed, and each
restart kept every stage whose inputs were unchanged by content. Its last state was built again by run pcs_020.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Result
   * - 980b83b
     - both levels from synthesis to the top's route stage (40 minutes), the partition's sign-off run
     - the partition and the top's route stage came out as in run pcs_018: partition SIGNOFF PASS (26 checks, 27 with
       ``--release``), the top's global route with 0 overflowed edges and its detailed route with 0 violations after
       19 passes
   * - f9a65e8
     - the top's ECO in two rounds, constraints read after the extraction; final, GDS, the top's sign-off run and the
       project's steps
     - top SIGNOFF FAIL: setup -12.9 ps on ``pkt_ready``, 13 slew pins; hold passes
   * - 602ccb6
     - the top's ECO in three rounds with repeaters; final, GDS, sign-off
     - top SIGNOFF OPEN (27 checks pass, only the die-area goal open); the packet outputs miss their own budget by
       11.0 ps
   * - 8d32034
     - the top's ECO with the output groups timed from their own registers (four threads)
     - the second round read -9.2 ps and +2.7 ps; the third round stopped in its sizing-only setup repair with
       ``RSZ-0074 Failed to build tree from global routes for pin 'place13936/Y'``, after a buffer removal. Commit
       1bf986c keeps every buffer in that round, and run pcs_020 gives the figures of that state

Constraints read after the parasitics. The port budgets count from the register clock pin nearest the mean core
clock arrival, which ``at_mean_arrival`` picks when the constraints are read. The ECO read them before the
extraction, so it picked the pin on the clock tree without wires, and in run pcs_018 it read hold on ``pkt_ready`` at
-0.6 ps at FF where sign-off, which reads the parasitics first, read -20.0 ps. With the extraction read first (commit
f9a65e8) the ECO read -33.2 ps on the routed database, as sign-off does, and repaired it. The partition's ECO gives
the same database as before, and its setup now reads +98.8 ps, as sign-off reads it, against +95.2 ps.

Hold repair before the trunk balance. The first round repairs on the routed tree and then balances its taps (350.2
to 445.0 ps at SS, 24 delay buffers), which moved the mean from 363.0 to 407.9 ps. The second round read its
reference pin on the balanced tree, and its result, timed on its own extraction, shows that the first round's hold
fix on ``pkt_ready``, a 121.7 ps delay cell, cost the setup of the same input:

.. code-block:: text

   Startpoint: pkt_ready (input port clocked by core_clk)
   Endpoint: u_output.pkt_eop$_SDFFE_PN0P_
                         437.5  437.5   clock network delay (propagated)
                         520.0  957.5 v input external delay
      1    1.9   54.5  121.7 1181.3 v hold15621/Y (HB4xp67_ASAP7_75t_R)
                               1257.5   data arrival time
                         369.8 1311.0   clock network delay (propagated)
                               -13.3   slack (VIOLATED)

The first round now balances the trunk and repairs slew only. The second round repairs setup and hold on the
balanced tree. Sign-off's hold, which failed on ``pkt_ready`` in run pcs_018, passes at every corner from commit
f9a65e8 on.

Slew on long wires. Thirteen load pins stayed over 320 ps after both rounds, on two nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Made by
   * - ``net14886``
     - ``wire14912`` BUFx16f at x = 150.3 um
     - six at x = 53 to 78 um (``place12327``, ``rebuffer15287`` to ``rebuffer15291``), one at 133 um
     - the first round's setup repair, which put five buffers at the far end
   * - ``net15548``
     - ``wire15574`` BUFx6f at x = 231.8 um
     - nine at x = 122 to 145 um
     - the first round's slew repair, which put its buffer beside the driver

The resizer times each net that it changes as bare pins, so its slew repair found 3 of the 13 violations on the
extraction (``RSZ-0034 Found 3 slew violations``) and its new nets looked clean. Each round now gives a net whose
loads miss the slew limit on the extraction one repeater midway between its driver and those loads (BUFx6f, driving
every load beyond that point), and the third round repairs setup by sizing only, so that it makes no new long wire
(commit 602ccb6).

.. list-table::
   :header-rows: 1

   * - Round (commit 602ccb6), on the extraction of the round before
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Slew pins
     - Nets rerouted
   * - routed database
     - -61.1
     - -33.2
     - 33
     -
   * - 1: trunk balance, slew repair
     - -98.8
     - -18.6
     - 7
     - 224
   * - 2: setup and hold, one repeater on ``net15548``
     - -8.6
     - +5.6
     - 0
     - 980
   * - 3: setup by sizing (4 cells), one hold buffer
     - +5.6
     - +5.6
     - 0
     - 19

Own budgets. Sign-off of commit 602ccb6 passes every check of the top but the die-area goal. The project's port
budget script read the packet outputs 11.0 ps short at SS (``pkt_data[25]``), where sign-off's output check passes
them by 18.3 ps. The constraints count the budget from the register nearest the mean of all core_clk registers, and
the timer takes that register's late arrival (437.1 ps) for the capture edge. The script counts from the packet
registers' own mean, midway between early and late (407.8 ps). Commit 8d32034 times both north-edge output groups
in every ECO round from their own registers' mean.

.. code-block:: text

   SIGNOFF FAIL unimak_pcs (not signed off): 25 passed; failed: slack, electrical; open: goals   (f9a65e8)
         fail setup/func/SS: -0.012921 ns (at least 0), pkt_ready to u_output.pkt_eop$_SDFFE_PN0P_/D; 3 of 11362 endpoints miss
         fail slew/func/SS: 13 pins over; worst place12327/A 0.3487 ns (at most 0.32)
   SIGNOFF OPEN unimak_pcs (not signed off): 27 passed; open: goals   (602ccb6)
         figures: setup_slack_ns=0.005568 hold_slack_ns=0.005593 power_mw=38.258
   flat_timing: PASS (602ccb6; SS setup +5.6 ps, FF hold +5.6 ps)
   port_budgets ss: FAIL (602ccb6): packet setup -11.0 ps, pkt_data[25]; symbol +7.5 ps

Not checked in this run: the top's ``--release`` run, and the hand-off views of the states before 8d32034.
