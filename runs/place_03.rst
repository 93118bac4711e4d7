Placement trials 3: the retire decision and the queue's amplitude test
=====================================================================

Source: trial builds of the RTL changes in commit 4e51d2f, each from synthesis
to the clock tree stage at 6 threads (5 for trial D), with the flow scripts of
commit 1178521. The reference is sign-off run 2 (RTL of commit 7bce2b7).

Cause
-----

The routed block of sign-off run 2 missed setup at the slow corner on three
groups of endpoints, all behind the matching queue's match result. A timing
session on its routed database with the extracted parasitics of each corner
listed 276 endpoints under zero:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ns)
     - Path
   * - Output count registers
     - 9
     - -1.130
     - retire decision, its fanout tree, then the count adder
   * - Clock gate enables
     - 201
     - -0.985
     - retire decision to the gates of the sizer's first register, with a chain
       of ten rebuffer cells (1.2 ns); the queue's amplitude gates (-0.95),
       behind the channel decode, a nine-level broadcast (2.4 ns) and a
       16-bit compare (2.7 ns); the victim counter (-0.38)
   * - Sizer first register data
     - 61
     - -0.356
     - retire decision to the 137-bit candidate multiplexer
   * - Queue state
     - 5
     - -0.061
     - match result to the entry update

Changes
-------

Each change keeps the block's cycle behaviour. The bench passed 16 of 16 runs
on each trial's RTL.

* A. The retire port carries both candidates. The sizer holds them under an
  enable formed from registers alone (an event waits and no entry is free, or
  an entry has expired with room), and a registered victim bit selects in
  cycle n+1. The output count forms count + 1 and count − 1 from its
  register, and retire only selects.
* B. A, and every compare of the queue loop written as a prefix network.
* C. B, and twelve kept copies of the victim bit, each selecting eight
  amplitude bits. In A and B the single bit drove a fanout tree of nine
  levels (1.76 ns) in front of the partial products.
* D. C, and the join's amplitude test compares the event's amplitude with all
  six held amplitudes, so that the event's channel selects a result instead of
  an operand.

Results
-------

Setup at the slow corner in func. Placement is timed with ideal clocks, the
clock tree stage with the trees built. Run 2's clock tree figures come from its
own flow scripts, which did not yet bar small buffers in the tree stage's
repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ns)
     - Tree WNS / TNS (ns)
     - Worst endpoint after the tree
     - Cells after the tree
     - Cell area (um2)
   * - Run 2
     - -0.618
     - -1.058 / -23.2
     - output count
     - 53,814
     - 1,047,294
   * - A
     - -0.033
     - not run (stopped for C)
     - 
     - 
     - 
   * - B
     - +0.052
     - -0.555 / -25.2
     - queue amplitude gate
     - 54,305
     - 1,073,570
   * - C
     - -0.006
     - -0.482 / -10.0
     - queue amplitude gate
     - 54,128
     - 1,065,679
   * - D
     - +0.005
     - +0.084 / 0.000
     - channel head register
     - 55,834
     - 1,078,677

Hold after the tree was +0.142 / +0.033 ns (slow / fast) in trial D. Trial D is
the RTL of commit 4e51d2f, which sign-off run 3 builds.

Not done
--------

The trials stopped at the clock tree. Global route and detailed route, where
run 2 lost another 0.07 to 0.37 ns, were left to sign-off run 3.
