Untouched nets in the top's second ECO round
============================================

The second ECO round of run pcs_020 rerouted 1,037 nets, of which 149 had pins that its edits changed and 889 did
not. The round was run again by hand on a copy of that run's kept build: the openroad command that make ran for
``5_eco2``, with the same settings, three threads (``NUM_CORES=3``) and the run's own ``5_eco.odb`` and partition
views. With the script of commit 1bf986c it wrote a database identical byte for byte to the run's ``5_eco2.odb``
and printed the same lines:

.. code-block:: text

   eco: wires of 149 nets taken up
   [INFO DRT-0199]   Number of violations = 4289.
   eco: 1037 nets rerouted, 149 of them touched by the edits and 889 moved by the router
   eco: 0 router DRC violations

Cause. A copy of the stage script recorded every net's wire and guides after each step, and the detailed route was
then run again on the database that the round hands to it, stopped after iterations 0, 1, 2, 3 and 6
(``-droute_end_iter``), and in full. Detailed placement moved only the 19 cells that were resized to another
footprint, since every other cell is locked, and the global route gave new guides to 95 nets, all of them touched.
No DRT-1231 came up. The step that took up untouched wires was ``global_route -end_incremental``: it took up the wire
of each of the 221 nets on the 78 cells that the repair had swapped to another threshold voltage. Such a swap keeps
every pin, so the stage counts these nets as untouched, but the router routed them again from nothing, and 200 came
back in other shapes. Of the 4,289 markers after the router's first iteration, 3,101 lie on one of these nets and
1,236 on a touched net. The router's fourth iteration (iteration 3) then rerouted 581 untouched nets with existing
wires, of which only 157 were in a marker that iteration 2 had left.

.. list-table::
   :header-rows: 1

   * - Step that changed the wire
     - Untouched nets
   * - wire taken up by ``global_route -end_incremental`` (nets on swapped cells)
     - 200 (of 221)
   * - detailed route, iterations 0, 1 and 2
     - 7, 3, 0
   * - detailed route, iteration 3
     - 581
   * - detailed route, iterations 4 to 6 ("guides tiles")
     - 39
   * - detailed route, iteration 7 ("stubborn tiles")
     - 52 (53 more, and one earlier net back in its old shape)
   * - total, by wire shapes
     - 882
   * - total, the stage's count of encoded wires
     - 889

The stage's count compares each net's encoded path points, so it also counts 7 nets whose wires were written again
in the same shapes.

Fix. The stage now detaches the wires of the untouched nets on swapped cells before ``global_route
-end_incremental`` and attaches them again after it (commit 6916b13). The same round with that script:

.. code-block:: text

   eco: wires of 149 nets taken up
   eco: wires of 221 nets on swapped cells kept
   [INFO DRT-0199]   Number of violations = 1182.
   eco: 352 nets rerouted, 149 of them touched by the edits and 204 moved by the router
   eco: 0 router DRC violations

.. list-table::
   :header-rows: 1

   * - Round 2 on run pcs_020's input
     - Script of 1bf986c
     - Script of 6916b13
   * - nets rerouted (touched, moved by the router)
     - 1,037 (149, 889)
     - 352 (149, 204)
   * - router iterations, violations after the first, at the end
     - 8, 4,289, 0
     - 6, 1,182, 0
   * - setup at SS, before and after the round (ps)
     - -98.8, -9.2
     - -98.8, -5.6
   * - hold at FF, before and after the round (ps)
     - -18.6, +2.7
     - -18.6, +5.7
   * - slew pins, before and after the round
     - 7, 0
     - 7, 0
   * - detailed route, whole stage (three threads)
     - 675 s, 911 s
     - 381 s, 610 s
   * - ``check_drc`` on the whole output
     - 221 markers, 22 not on the input
     - 206 markers, all on the input

The edits of both runs are identical (29 cells added, 102 resized, 19 moved). ``check_drc``, run in a session of its
own, also reads 209 markers on the input, which the route stage finished with 0 violations, so its figures are only
compared between the databases. The 204 nets that the router still moves (203 by their shapes) come from the same
passes: 6 in iterations 0 to 2, one of which iteration 3 put back in its old shape, 142 in iteration 3 (58 of them in
a marker that iteration 2 left) and 56 in iterations 4 and 5.

The router has no setting that holds a net's wire. One further change was tried: stop the detailed route after
iteration 2, take up the wires of every net in its markers and route again, three times. It did not converge: the
markers left after iteration 2 rose from 143 to 244, 372 and 630, and the stage failed. The last detailed route of
that run, given no ``-droute_end_iter``, also stopped after iteration 2, so the setting carries over to the next
detailed route in the same session. That change is not kept.

Not run with the new script: rounds 1 and 3, the partition's ECO, the later stages and sign-off. Round 3 gets a
different input from round 2 now, so its figures in run pcs_020 no longer apply.
