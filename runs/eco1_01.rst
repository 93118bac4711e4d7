ECO 1 trials, STATUS output level flags
=======================================

Metal-only ECO 1 adds ``STATUS`` bit 3 (output high, output count 384 or
more) and bit 4 (output full, count 512) to release 1.3, from its spare cells
with new metal and vias alone. These trials ran the ECO stage on release
1.3's final database, the build of sign-off run 12 (commit f26ba88), each in
a scratch folder. None is a release: release 1.4 needs one ``make signoff``
from a clean clone, which builds release 1.3 and then the ECO, and that run
has not been made.

The patch
---------

The patched RTL's read multiplexer ORs the two flags into the read value of
word 0x008, where release 1.3 reads 0 in bits 3 and 4. The patch on the
routed block does the same ahead of the read data registers:

* ``status4 = read_value[4] | select & count[9]``, an AOI21 and an inverter;
* ``high = count[9] | count[8] & count[7]``, an AOI21 and an inverter;
* ``status3 = read_value[3] | select & high``, an AOI21 and an inverter.

``eco/eco1/patch_map.py`` finds the nets by function and place. ``select`` is
the net of the read multiplexer that is 1 for word 0x008 alone, found by
evaluating every address-only net of the multiplexer over the ten address
bits (``_19807_``). Each count bit is taken from the copy, through buffers,
whose old wire reaches the lowest layer, then the one with a load nearest the
read data registers (``output_count[7]``, ``output_count[8]`` and
``output_count[9]``). The spares are the nearest
free AOI21 cells and inverters, a NAND2 with joined inputs standing in for an
inverter. The stage report gives each spare's distance from the read data
registers::

    spare_042_a21oi_1  AOI21                               104.3 um
    spare_042_nand2_1  inverter (NAND2, inputs joined)     116.2 um
    spare_049_a21oi_1  AOI21                               175.8 um
    spare_083_inv_1    inverter                            134.5 um
    spare_041_a21oi_1  AOI21                               229.5 um
    spare_089_inv_1    inverter                            138.5 um

Bit 4 is bit 9 of the count alone. The count never exceeds 512, so
``count == 512`` and ``count[9]`` agree on every state that the block can
reach, but the first RTL patch wrote ``output_count == 10'd512``, and
sign-off's equivalence and RTL checks, which compare next-state functions
from any matching state, failed on ``u_control_registers.read_data[4]``. The
RTL patch now reads ``output_count[9]`` with a comment, and both checks pass
on the ECO's netlist (6 of 6 each). The bench passes on the patched sources,
and its ``registers`` run fails on release 1.3's RTL and on thresholds of 385
and 256.

Routing trials
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Result
   * - A
     - Patch, then the incremental global route and the detailed router with
       the trunk nets held, on every layer
     - The six new nets had no wires: the incremental global route routes
       only nets that change while it is open. With the patch made inside
       it, 23 nets changed (six neighbours moved by the detailed router),
       shapes changed on Metal1 to Metal5 and Via1 to Via4, and the closing
       check with nothing held found one marker, a Metal2 spacing inside the
       unchanged net ``u_defect_sizer.product_rows[49]``, where sign-off's
       routing and DRC checks found none
   * - B
     - As A, with the layers above Metal3 closed to the global router by
       their capacity
     - No change: the touched nets' guides still reached Metal4 and Metal5
   * - C
     - Every other routed net held, the touched nets routed alone on Metal2
       and Metal3, as the trunk repair stage does
     - Four shorts on Metal2 at the read data registers' D pins, against two
       held neighbours' Metal2 wires over the pins (``net8776`` and a clock
       leaf net)
   * - D
     - As C on Metal2 to Metal4
     - The same four shorts
   * - E
     - As C, with every net that has a wire within 1 um of a pin of the patch
       routed again with it
     - 0 markers, but 59 neighbours moved, and their old wires took shapes
       off Metal4, Metal5 and TopMetal1
   * - F
     - As E, with only the neighbours' Metal1 and Metal2 wires counted
     - 0 router markers, 0 markers in the closing check, 43 nets changed (17
       of the patch, 26 neighbours); shapes taken off Metal5 and Via4 as
       well, from ``net6853``, the copy of count bit 9 that trials A to F
       used, whose old wire ran on Metal5
   * - G
     - As F, with each count bit taken from the copy whose old wire reaches
       the lowest layer (``output_count[9]``, up to Metal4)
     - 0 router markers, 0 markers in the closing check, 43 nets changed

Trial G is the ECO stage of this checkout. Its layer count::

    layers_changed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    layer Metal1 removed 34 added 42
    layer Metal2 removed 493 added 787
    layer Metal3 removed 362 added 500
    layer Metal4 removed 37 added 0
    layer Via1 removed 34 added 42
    layer Via2 removed 176 added 274
    layer Via3 removed 23 added 0

New wires lie on Metal2 and Metal3, with Via1 and Via2 and Metal1 at the
pins, since cell pins are on Metal1 and the router reaches them from Metal2.
Metal4 and Via3 change only where old wires of the touched nets are taken
out: the read value nets, the select net and the count nets ran partly on
Metal4, and they must be routed again because their pins change. Metal5,
Via4, TopVia1 and TopMetal1 are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (trial G)
     - Release 1.3
     - ECO 1
   * - Setup, slow, worst (stage's extraction)
     - +0.084 ns
     - +0.084 ns
   * - Hold, fast, worst
     - +0.030 ns
     - +0.030 ns
   * - Setup slack into ``read_data[3]`` / ``read_data[4]``, slow
     - 
     - +1.049 / +2.171 ns
   * - Hold slack into ``read_data[3]`` / ``read_data[4]``, fast
     - 
     - +0.691 / +0.420 ns
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (six spares used)
   * - Trunk nets off Metal4 and Metal5
     - 0 of 1,373
     - 0 of 1,373

Sign-off of trial A
-------------------

``signoff run signoff/scatter_fusion_eco1.toml`` on trial A's database, with
the first RTL patch, ended::

    SIGNOFF FAIL scatter_fusion_eco1 (not signed off): 28 passed; failed: equiv, rtl, record

The frozen check passed 7 of 7 items (ports, placement, base layers, clock
tree, pins, pin order, outline), and routing, DRC, LVS, antenna, slack,
power (39.573 mW) and the bench passed. Equivalence and the RTL check failed
on bit 4 as described above, and the record check found no row for the ECO
in runs/signoff.csv, which a run with ``--record`` writes. With the changed
RTL patch, ``--only equiv,rtl`` on the same netlist passed.

Sign-off of trial G
-------------------

``signoff run signoff/scatter_fusion_eco1.toml -j 10`` on trial G's
database, with the changed RTL patch and its synthesis, ended::

    SIGNOFF FAIL scatter_fusion_eco1 (not signed off): 30 passed; failed: record

Every check but the record passed: frozen 7 of 7 (cells added, removed,
resized and moved 0, nets rerouted 43), equivalence and the RTL check 6 of 6
each, bench 16 of 16, coverage, mutants, routing, DRC, LVS, antenna, slack
(setup +0.084 ns, hold +0.032 ns, as release 1.3), clocks, electrical, IR
drop and power (39.573 mW, release 1.3's 39.574 mW within rounding). The
record check found no row for the ECO in runs/signoff.csv; the release run
writes it with ``--record``.

The make targets
----------------

``make eco1-signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``, the
part that ``make signoff`` now ends with, ran in a scratch checkout of
2617344 whose ``build/flow`` was sign-off run 12's build, with an empty
``build/eco1``. No stage of release 1.3 ran again (their inputs hashed
equal), and the ECO's synthesis, patch map, route at 12 threads, closing
check, final database, GDS and views followed. The route gave trial G's
figures exactly. It ended in 22 minutes with exit status 0::

    SIGNOFF PASS scatter_fusion_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

with the ECO's layout check (trunk layers, padding, reserved tracks,
keep-out, TopMetal2) and both view checks passing. This is not release 1.4:
it was neither a clean clone nor a release run, and the record check was
written, not compared.

Views of trial G
----------------

The hand-off views of trial G, written by the flow's view script one corner
and mode a session, pass both view checks: the abstract against the ECO's
database (0 of 6 checks failed) and 48 Liberty arc tables within 5 ps of the
block's own timing. Against release 1.3's views, the abstract LEF is
identical. The Liberty views differ by at most 0.078 ns at slow (0.025 ns at
fast) on ``scan_out[2]``'s clock-to-output, whose net was among the
neighbours routed again, and by at most 0.018 ns on ``s_axi_rdata``
outputs; every other arc moves by rounding. A chip team taking ECO 1 gets
the two ``STATUS`` bits, new Liberty at every corner and the same abstract.

Not done
--------

* Release 1.4: one ``make signoff`` from a clean clone (release 1.3, then
  the ECO with its sign-off and checks) and the ECO's release run.
