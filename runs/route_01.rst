Detailed route run 1 (unfinished)
=================================

Source: commit 1a0dad4, the route stage (fill without decap cells, then the
detailed router) at 6 threads on 9_grt.odb of the clock tree and global route
run 1. The run was still in the router's optimization iterations when this
record was written, and it has no final DRC count, extraction or timing.

The router converged steadily, at about four minutes an iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 19633.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3975.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 3460.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 753.
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 623.
    [INFO DRT-0195] Start 5th optimization iteration.
    [INFO DRT-0199]   Number of violations = 580.

Wire after iteration 5 by layer (um): Metal2 754,679, Metal3 1,271,603,
Metal4 862,809, Metal5 880,918, TopMetal1 19,923, TopMetal2 0. This database
still misses timing at global route (setup -2.713 ns, hold -1.088 ns), so a
finished route of it would not be the one to sign off; the run shows that the
placement and the reserved tracks route. The next routing run follows the
hold and setup fixes listed in the clock tree and global route record.
