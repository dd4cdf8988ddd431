Fourth ECO round and the top's sign-off at 85818f5
==================================================

Run pcs_031's top failed sign-off's electrical check on one pin: ``place13065/A`` had 323.6 ps of slew at SS against
320 ps. The third ECO round had reported it (``eco: after 1 slew``): its design repair runs ahead of its setup repair,
which left this pin. Commit 85818f5 adds a fourth round, ``pcs-eco4``, which repairs slew and capacitance alone, with
no setup or hold repair and no trunk balance, on the third round's database, and the restore now reads its output.

This is ``make pcs-final`` (``NUM_CORES=8``) at 85818f5 in the build of run pcs_031: every stage up to the third ECO
round kept its inputs, and the fourth round, the restore, the final database and the GDS ran. The partition did not
change, so its sign-off of run pcs_031 (SIGNOFF PASS, 27 checks) stands. The top's sign-off ran as ``make signoff``
runs it (``signoff run signoff/unimak_pcs.toml --out build/signoff/unimak_pcs --record``, with ``-j 10``), beside
``make signoff-own``.

.. code-block:: text

   eco: before 1 slew, 0 capacitance and 0 fanout violations
   eco: 1 cells added
   eco:   wire15512 BUFx4f_ASAP7_75t_R
   eco: 2 nets rerouted, 2 of them touched by the edits and 0 moved by the router
   eco: 0 router DRC violations
   worst slack max 15.7      (SS, on the round's own extraction)
   worst slack min 5.3       (FF)
   eco: after 0 slew, 0 capacitance and 0 fanout violations
   eco: done in 904 s

The restore, final database and GDS took 33, 202 and 18 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN unimak_pcs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
     faults, record
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 32050 (at most 31000) [open: the released outline ...]

The electrical check passes: the worst slew at SS is now 303.4 ps (``_26588_/A``). Every other figure equals run
pcs_031's but setup at SS: +15.7 ps (``u_output.alloc_ptr[2]`` to a clock gate's enable), hold +5.3 ps at FF,
shift +52.5 ps, control-symbol outputs +65.1 ps, clock slew 40.1 ps at TT, IR drop 0.855% (VSS, 5.99 mV), power
38.07 mW (estimate), coverage 99.3% and 97.7%, mutants 27 of 30 and 18 of 20 (survivors 13, 16, 29, 107, 110).
The lock check passes.

``make lane-pins`` and ``make port-budgets`` ran on this build (``RUN="run pcs_032 (commit 85818f5)"``): the port
budgets pass (``doc/port_budgets.rst``), and the lane pin table fails lanes 4 to 7 as before. ``make handoff`` at
85818f5 wrote the top's views at SS, TT and FF, the SDC of each mode for both levels and the Gray-bus report, and
packed them with the lane pin table, whose four failures its README.txt lists; the target then fails, as it must on
this outline.

The project's own scripts (``make signoff-own``) were started beside the sign-off, but that run stopped after its
floorplan check. They ran again on their own afterwards, on the same databases: the four-state and scan shift
simulations of both levels, the Gray-bus report (largest 462.4 ps, widest spread 38.0 ps; AHB request 163.4 ps and
held address and write 211.8 ps at SS), flat timing in both modes at SS and FF (func setup +15.7 ps at SS and +180.1
ps at FF, hold +5.3 ps at FF and +17.2 ps at SS; shift setup +52.5 ps at SS; core skew 49.8 ps at SS and 45.6 ps at
FF, insertion 449.2 ps and 298.8 ps; lane clock skew 31.1 ps and insertion at most 213.4 ps at SS) and the port
budgets (closest ``csym_*`` +41.3 ps at SS, ``pkt_*`` +90.9 ps) pass. The floorplan check fails the top's starting
utilization (45.4%) and aspect ratio (5.608:1), and the lane pin table fails lanes 4 to 7 (11.520 um west), as in
run pcs_031 (pending list).
