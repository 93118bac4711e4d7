Clock trunk trials 1
====================

Source: scratch sessions on the databases of sign-off runs 4, 5 and 6, with
the flow's settings and the procedures named below, at 12 threads unless
stated. None of these trials is a flow stage; each led to a change in the
commits that follow it. Sign-off run 5 is recorded here too, since it stopped
in the ECO.

The requirement is that clock nets from the root to the last buffer level
run on Metal4 and Metal5, with only the via stack of pin access below.
Sign-off run 4 missed it on 1,727 of 2,344 trunk nets (``make
check-layout``).

Where the lower-layer wire came from
------------------------------------

On sign-off run 4's final database most of the stray wire lay within a few
micrometres of a pin: of the 1,729 nets counted by the same rule in a scratch
session, 1,367 strayed less than 6 um beyond the 1.5 um pin-access allowance,
and 70 more than 20 um. Metal3 carried 4,501 of the stray shapes, Metal2 2,523
and TopMetal1 24.

Trials on run 4's global route
------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Set-up
     - Result
   * - T1
     - trunk nets rerouted incrementally in global route, then routed alone
       with the router's range at Metal4 and Metal5
     - the incremental global route left the guides as they were (4 nets kept
       TopMetal1 guides), and the router stopped with ``DRT-0155`` on them
   * - T2a
     - every other signal net set special and without guides; a global and a
       detailed route of the trunk nets alone, range Metal4 to Metal5
     - the global route kept to Metal4 and Metal5 (2,344 nets, 12 s); the
       detailed route used no Metal2 or Metal3 wire, but 556 markers stayed,
       476 of them shorts to the Metal4 supply straps, at pins under a strap
   * - T2b
     - as T2a, range Metal2 to Metal5
     - 0 markers in 111 s, but 1,667 trunk nets still strayed on Metal2 and
       Metal3, one over 21 um on Metal2 alone. Given the lower layers, the
       router takes them even with no other net beside it.
   * - T3
     - as T2a, after tree cells moved along their rows to keep their clock
       pins 0.6 um from the straps and the SRAMs' Metal4 halo
       (``clear_clock_pins``), with part of each pin clear
     - with a 64-site reach 449 cells moved, 3 stayed blocked, and the trunk
       route ended at 0 markers; with a 24-site reach and a row look-up fault
       (a row cut by a macro was read as its last segment), 31 to 243 cells
       stayed blocked and 34 to 48 markers remained
   * - T4
     - the route stage on T3's trunk routes, trunk nets held as special wires
       of their own nets
     - the other nets routed to 0 markers in 10 iterations (run 4: 9), and the
       stage's own count found 0 trunk nets off the clock layers; the session
       crashed on exit in the router's pin access (``FlexPA``)
   * - T5
     - trunk nets held as obstructions instead, the nets special and their
       wires set aside, one router iteration
     - no crash; 476 of the 14,683 first-iteration markers lay against the
       obstructions, as against any fixed metal

The router keeps the layer range of its first call for the rest of a
session, so the trunk route became a stage of its own.

Sign-off run 5 (stopped in the ECO)
-----------------------------------

Sign-off run 5 ran ``make signoff THREADS=8 ROUTE_THREADS=12`` in one clone
and build folder across commits 35566e7 to 3e58b7d. It met three faults of
the hold, each fixed before the run went on:

* With the trunk nets held as special wires, the router of the first ECO
  crashed at the end of its call, in ``dbITerm::setAccessPoint``. At the end
  of a call the router replaces every access point of the block but records
  new ones only on the pins of the nets it routes, so the pins of special
  nets kept references to removed points. The flow now clears them
  (``clear_access_points``) and holds the trunk nets as obstructions.
* Held trunk nets kept guides, which the router read as unconnected
  (``DRT-0218``). Routed trunk nets now keep no guides.
* With part of each pin clear, the trunk stage left 84 trunk nets at shorts
  to the straps, because the router picks one access point per pin before it
  routes, anywhere on the pin. Whole pins kept clear left 69 tree cells
  blocked, since a cell could only move along its row, and 23 trunk nets at
  markers. A blocked cell may now also move up to three rows, which cleared
  all 69 in a trial on that run's clock tree.

The route stage of its last pass (commit 3e58b7d, trunk nets held as
obstructions) routed to 0 markers with setup +0.288 ns, hold +0.064 and
-0.016 ns (slow and fast), 25 antenna nets, and 21 of 2,344 trunk nets off
the clock layers, the 23 that the trunk stage left to the signal route less
two. Its ECO, with the trunk nets held as obstructions, crashed again in
``dbITerm::setAccessPoint``. A trial ECO of the same kind on T4's routes
stopped in its second route call, the first antenna round, with ``DRT-0053``
(``updateGCWorker cannot find frNet in DRWorker``). The ECO therefore routes without
the hold. A trial ECO without it on run 5's route stage (6 threads) ended
with 0 router markers, 0 antenna nets, setup +0.075 ns and hold +0.047 ns
at fast; it routed 2 trunk nets again, and the count of trunk nets off the
clock layers stayed at 21.

Sign-off run 6
--------------

Sign-off run 6 was one ``make signoff THREADS=8 ROUTE_THREADS=12`` from a
clean clone with an empty build folder, synthesis to global route at commit
5159659 and the trunk stage onwards at 7b542ba, whose changes are a comment
and the ECO without the hold. It ended
``SIGNOFF FAIL scatter_fusion (not signed off): 24 passed; failed: routing,
lvs, parasitics, slack``, and ``make check-layout`` found 19 of 2,344 trunk
nets off the clock layers. Three causes, each fixed for run 7:

* The clock tree stage cleared 1,663 tree cells, but the global route stage's
  legalization then moved 128 tree cells and turned mirrored cells back to
  their rows' orientation, and 20 clock pins lay beside a strap again (one
  clock gate's pin 0.12 um from one). The trunk stage left those 20 nets to
  the signal route. The trunk stage now clears the pins again, and a mirrored
  cell takes its row's orientation before the check; on run 6's global route
  that moved 59 cells and left none blocked.
* The route stage leaves trunk nets without guides, and the ECO's router tore
  up one of them near its work and could not route it again: the net
  ``clknet_0_clock_gate_copy_619_clock`` was open (routing, lvs and
  parasitics failed on it). The ECO now gives trunk nets guides from their
  wires before it routes.
* The ECO's fanout buffers on a clock gate's enable path were placed and
  timed without routes, and once routed setup fell from +0.268 to -0.041 ns
  (slack failed on ``u_merge_tree.merge_event[45]`` to
  ``clock_gate_copy_748/GATE``). The ECO now extracts its own routes and
  repairs setup by sizing and pin swaps alone. A trial on run 6's route stage
  at 6 threads took setup from -0.042 to +0.153 ns in two rounds, with one
  cell upsized.

Sign-off run 7 and what is left
-------------------------------

In `sign-off run 7 <signoff_07.rst>`_ the trunk stage routed all 2,344 trunk
nets on Metal4 and Metal5, and the route stage held every one of them there
while it routed the other nets to 0 markers: 0 trunk nets off the clock
layers after the route stage. The ECO, which routes without the hold, left
50 of them with Metal2 or Metal3 again. Its router tears up nets near its
work, trunk nets among them, and routes them with every layer.

Three attempts on this class are on record: the trial of sign-off run 2, the
trial of sign-off run 4, and the trunk stage with its hold (runs 5 to 7).
The next step is to hold the trunk nets through the ECO's routes as the route
stage does. Of its two faults there, the crash at the end of a call came from
access point references, which the flow now clears before a net turns
special. The cause of the stop with ``DRT-0053`` in the ECO's second route
call was not found.
