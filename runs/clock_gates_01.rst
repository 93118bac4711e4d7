Clock gate copies: an open clock input and the gating checks
=============================================================

Two findings of release 1.3 were read again on the release 2.0 placement (a
full build of commit fc9de4a, the column "before" below) and fixed in the
clock tree stage. The trials ran the clock tree and global route stages on
their own from that build's placed database, with the stage's environment. A
full build of commit ea5c745, which carries the fix, gave the figures of the
last column again at global route.

Open clock input of a gate copy
-------------------------------

In release 1.3 the tree builder left ``clock_gate_copy_391``'s clock input
unconnected, and a step of the stage connected it to the nearest leaf net.
The builder's log shows the cause: it counts every sink and then builds one
fewer.

::

    Clock net "clock_band_east_north_clock" for macros has 362 sinks.
    [INFO CTS-0099]  Sinks 361

Each gate copy is placed at the centre of its register group, and
``clock_gate_copy_391`` and ``clock_gate_copy_427`` (a copy of another gate)
landed on the same spot, (1766.220, 864.203) um. The builder finds sinks by
their location, so of two sinks on one spot only one is connected again. The
release 2.0 placement has the same fault at ``clock_gate_copy_388`` and
``clock_gate_copy_468`` (329 sinks counted, 328 built), and there the old
step joined ``clock_gate_copy_388``, a gate of the north-east band, to a leaf
net of the south-east band.

A gate copy whose spot is taken now moves east one site at a time until it
is free (one gate on each database), and every sink is built (362 and 329).
The reconnection step became a check: each input on a tree root net before
the builder, and each gate's clock input, must be on a tree net after it, or
the stage fails. It failed as it should on the unfixed script
(``1 clock sinks left unconnected by the tree builder:
clock_gate_copy_391/CLK``) and on a copy with one gate's clock input cut.

Gating checks
-------------

Sign-off's worst setup path of release 1.3 (+0.084 ns at slow) ran from
``u_merge_tree.merge_event[45]`` into the enable of ``clock_gate_copy_537``.
Its launching register sits below another gate copy and a leaf buffer and is
clocked at 2.04 ns, while the gate copy's clock input, a leaf of its band's
tree, is clocked at 1.58 ns. The enable net also reaches 15 gate copies over
920 by 250 um through 1.2 ns of buffers. On the release 2.0 placement the
worst gating check at global route is ``clock_gate_copy_314`` at +0.091 ns,
launched from a register clocked at 2.320 ns and captured at 1.667 ns, so
the cause is structural: every gating check starts about 0.45 ns short of a
register path.

After the first setup repair of the stage, a gate whose gating check has less
than 0.4 ns of slack now gets up to three delay buffers ahead of its clock
input. Its registers come later with it, so the count is limited by the setup
slack of the paths that leave them, the hold slack of the enable, and a
budget of 0.38 ns over the earliest register or SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Before (fc9de4a)
     - Budget 0.45 ns (trial)
     - Budget 0.38 ns (flow)
   * - Clock tree stage, worst setup
     - +0.099 ns
     - +0.071 ns
     - +0.071 ns
   * - Clock tree stage, worst gating check
     - +0.176 ns
     - +0.321 ns
     - +0.257 ns
   * - Clock tree stage, skew over register and SRAM pins
     - 0.288 ns
     - 0.462 ns
     - 0.406 ns
   * - Clock buffers (delay buffers at gates)
     - 1,891 (0)
     - 2,119 (228)
     - 2,087 (196 at 138 gates)
   * - Global route, worst setup
     - -0.003 ns
     - +0.005 ns (stage failed on one antenna net)
     - +0.024 ns
   * - Global route, worst gating check
     - +0.091 ns
     -
     - +0.151 ns
   * - Global route, hold slow and fast
     - +0.163 and +0.053 ns
     - +0.099 and +0.029 ns
     - +0.152 and +0.050 ns
   * - Global route, insertion and skew estimate
     - 2.503 and 0.488 ns
     - 2.608 and 0.599 ns
     - 2.569 and 0.559 ns

The budget of 0.45 ns took the skew estimate at global route to the limit of
0.6 ns, so the flow uses 0.38 ns. The worst path at global route is now a
register path, ``u_defect_sizer.size_negative`` to
``u_output_fifo.defect_data[45]`` (+0.024 ns), whose launching register is
itself behind a gate copy; the late gates do not help it, and the timing ECO
on the routed block repairs it. The skew estimate at global route is about
0.07 ns above the extracted figure of the routed block in release 1.3.
