Clean build of the 6:1 outline
==============================

This is the ``make signoff`` of the 6:1 outline as the default build, in a clean clone with an empty build folder and
eight threads. It was started at commit a176fa0. Its route stage stopped in the incremental global route after timing
repair (``GRT-0116``) although the first global route had ended with no overflow, and the run was started again at
commit f6c06f1, which lets those incremental routes leave their few overflowed edges to the detailed router, and moved
to commit 28e6545 before its top stages began (that commit only drops an unused plan name). The partition was rebuilt
with the same views as run pcs_020 and the top's placement matched run pcs_021 exactly (the same HPWL at the placer's
first iteration, ``core_clk`` -20.8 ps at placement).

.. code-block:: text

   route stage global route: 0 overflowed edges after 64 of 80 extra iterations
   repair_design: 275 slew violations, 82 resized, 445 buffers in 252 nets
   repair_timing -setup (40 ps margin): 1,830 endpoints, WNS -167.6 ps at the start, -10.7 ps at the end
   [WARNING RSZ-0062] Unable to repair all setup violations.
   repair_timing -hold: 308 endpoints
   detailed route: 4,255 violations after the first pass, 1 after the 58th

When this state was committed the detailed router was still in its passes with 1 violation. The ECO rounds, the final
database, both sign-off runs and the project's own scripts had not run on the 6:1 outline, so no figure of its
sign-off, flat timing, Gray-bus report, port budgets, IR drop or lane pin table exists yet. The route stage fails when
a violation is left (``5_route_failed.odb``).

The detailed router then kept that 1 violation to its 60th iteration, where the session that ran it ended; its
stubborn-tile passes took up to 65 minutes each. The violation is an M3 spacing between net
``u_compactor.low_next[52]`` and the VDD via stack from M2 to M5 at x 151.872 to 151.992 um, y 64.5 um, beside the D
pin of register ``u_compactor.beat_low[52]`` (x 152.0 um). The route stage now ends the router at its 30th iteration
on the 6:1 plans and repairs what is left (commits 56d7f45, c2ebbc9, ``flow/scripts/detail_route.tcl``).

Resumed from the stage's saved ``5_1_grt.odb`` by a one-off script at commit 56d7f45, with six threads: the router
reached its 30th iteration with 1 violation, the first repair round routed the net again, and the route ended with 0
violations (``5_route.odb``). That stage's stamp was then written without running the stage, so that the scout build
could go on into its ECO rounds; its figures are not those of a clean run.

Timing of that routed database on its own extraction (``5_eco_before.spef``, written by the first ECO round), read
with the functional constraints at SS in a one-off OpenROAD session at commit c2ebbc9; the ECO rounds had not ended
when this was recorded:

.. code-block:: text

   setup core_clk at SS: WNS -185.6 ps, TNS -7,239.7 ps (the route stage's estimate read -10.7 ps)
     u_output.head_ptr[1] -> u_output.pkt_data[108]: AO21x1 _28401_ drives 37.1 fF with a 593.6 ps slew
     (237.1 ps cell, 84.4 ps wire), launch clock 482.1 ps against capture 408.7 ps
   hold core_clk at SS: u_output.pkt_sop, pkt_eop, pkt_crc_err -43.5 to -41.5 ps, head_ptr[0] -22.8 ps
   the first ECO round found 165 slew violations before its repair

The worst path is an unbuffered long wire from the output stage's read mux to a ``pkt_data`` register, which the
route stage's slew repair on the global-route estimate did not see; the ECO's first round repairs slew. Whether the
three rounds close it was not known when this state was committed.
