Clock trunk trials 1
====================

Source: scratch sessions on the global route of sign-off run 4
(``9_grt.odb``, commit c06602f), with the flow's settings and the procedures
named below, at 12 threads unless stated. None of these trials is a flow
stage; each led to a change in the commits that follow them.

The requirement is that clock nets from the root to the last buffer level
run on Metal4 and Metal5, with only the via stack of pin access below.
Sign-off run 4 missed it on 1,727 of 2,344 trunk nets (``make
check-layout``), and the tool's short of a layer range for single nets was
the stated cause.

Where the lower-layer wire came from
------------------------------------

On sign-off run 4's final database the stray wire lay mostly within a few
micrometres of a pin: of the 1,729 nets counted by the same rule in the
scratch session, 1,367 strayed less than 6 um beyond the 1.5 um pin-access
allowance, and 70 more than 20 um. Metal3 carried 4,501 of the stray shapes,
Metal2 2,523 and TopMetal1 24.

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
     - global route kept to Metal4 and Metal5 (2,344 nets routed, 12 s); the
       detailed route used no Metal2 or Metal3 wire at all, but 556 markers
       stayed, 476 of them shorts to the Metal4 supply straps
   * - T2b
     - as T2a, range Metal2 to Metal5
     - 0 markers in 111 s, but 1,667 trunk nets still strayed on Metal2 and
       Metal3, one over 21 um on Metal2 alone: given the lower layers, the
       router takes them even with no other net beside it
   * - T3
     - as T2a, with tree cells moved along their rows so that no clock pin
       lies within 0.6 um of a Metal4 strap or of an SRAM's Metal4 halo
       (``clear_clock_pins``)
     - 421 to 449 cells moved; 34 to 48 markers with 24-site reach and a row
       look-up fault that left 31 to 243 cells in place; with the fault fixed
       and 64-site reach, 3 cells stayed blocked and the trunk route ended at
       0 markers
   * - T4
     - the route stage with the held trunk nets as special wires, on T3's
       trunk routes
     - the other nets routed to 0 markers in 10 iterations (run 4: 9); the
       check passed on 0 of 2,344 trunk nets off the clock layers; the session
       crashed on exit in the router's pin access (``FlexPA``)
   * - T5
     - trunk nets held as obstructions instead, with the nets special and
       their wires set aside, one router iteration
     - no crash; 476 of 14,683 first-iteration markers lay against the
       obstructions, as against any fixed metal

The router keeps the layer range of its first call for the rest of a
session, so the trunk route became a stage of its own. Held as special
wires, the trunk nets crashed the router again in the ECO of sign-off run 5's
first pass, at the end of a call (``dbITerm::setAccessPoint``), so the flow
holds them as obstructions.

Whole pins clear
----------------

T3's rule asked only that part of each clock pin be clear. In sign-off
run 5's first pass, with that rule, 84 trunk nets still ended at strap shorts,
because the router picks one access point per pin ahead of the route,
anywhere on the pin. The clock tree stage now keeps each clock pin wholly
clear.
