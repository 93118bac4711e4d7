Release 2.0 records: final extraction, fill timing again, held-check marker and hold-cell push
==============================================================================================

These runs completed the records of release 2.0 on the kept builds of
sign-off runs 15 and 16. No flow stage was run again. OpenROAD ran at 4
threads, and every report went to a folder of its own beside the build.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Command
   * - Clock report of the final database
     - ``make -o build/flow/final.odb clock_report THREADS=4
       CLOCK_REPORT_DIR=<own folder>`` in a checkout of b5bc389 on sign-off
       run 16's build, with the ``flow/flow.mk`` change of commit 8819b58;
       ``-o`` keeps make from walking the stage stamps to the final database
   * - Fill timing of sign-off run 15's build
     - ``flow/scripts/fill_timing.tcl`` of b5bc389 run directly with
       ``openroad -no_init -threads 4 -exit``, with ``SF_ROOT``, ``SF_BUILD``,
       ``SF_THREADS``, ``SF_SDC_FUNC`` and the ``SF_FILL_*`` variables of the
       fill-timing recipe, phase ``extract`` once and phase ``sta`` at each
       corner and mode
   * - Held-check marker
     - The held-check reports and logs of run 16, the route and ECO logs, and
       an OpenROAD session on each of ``10_route``, ``11_eco``,
       ``12_trunk_repair`` and ``13_route_repair`` that lists the marker net's
       pins and wire shapes and the ``VDD`` straps on TopMetal1 beside it
   * - Hold-cell push
     - An OpenROAD Python session that reads ``10_route.odb`` and
       ``11_eco.odb`` and compares the master and location of every cell

Clock report of the final database
----------------------------------

``make clock_report`` on the final database read the route repair stage's
SPEF, although the route fix stage and the fill stage come after it. The
clock report now extracts the final database first with
``flow/scripts/extract.tcl``, which calls ``write_corner_spefs`` as the
stages do, into ``build/flow/final_slow.spef``, ``final_typ.spef`` and
``final_fast.spef``. The final database holds 249,111 fill shapes. OpenRCX
reads net wires only, so its extraction leaves them out as sign-off's does,
and its SPEF equals the route repair stage's line for line at every corner
(the route fix stage rerouted no net in run 16). The extraction took 17 s
and the whole make run, with six clock reports, 154 s. The script stops with an error on a
missing database.

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew (ns)
     - ``clk`` insertion (ns)
     - ``s_axi_aclk`` insertion (ns)
     - Sign-off run 16 (skew, ``clk``, ``s_axi_aclk``)
   * - slow
     - 0.425
     - 2.371
     - 2.124
     - 0.425, 2.371, 2.124
   * - typical
     - 0.273
     - 1.510
     - 1.338
     - 0.273, 1.510, 1.338
   * - fast
     - 0.202
     - 1.044
     - 0.919
     - 0.202, 1.044, 0.919

Each figure is the same in ``func`` and ``shift``, and every report equals run
16's apart from the names of the database and the SPEF. Every SRAM clock
lies within 0.048 ns of its capture registers, and no limit is missed.

Fill timing of sign-off run 15
------------------------------

The first fill timing check read the constraints before the parasitics and
left ``scan_en`` and ``scan_mode`` free. Run again on sign-off run 15's final
database with the order of b5bc389, setup with the fill as grounded metal is
+0.279 ns at slow in ``func`` (+0.148 ns before) and hold +0.032 ns at fast.
The old worst path ran from ``scan_en`` into a clock gate. The new one is
sign-off's own worst path of that build. The extraction (245,695 fill shapes)
equals the first check's SPEF line for line. Every corner and mode is in
sign-off run 15's record, section Fill timing run again.

The fill record's figures (+0.046 ns with quiet nets) came from the route
repair database of sign-off run 14 with a trial fill. That database no longer
exists, so the figures could not be run again, and the fill record marks
them as not valid.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup at slow, ``func``, old order (ns)
     - The same, fixed order (ns)
   * - Sign-off run 15
     - +0.148
     - +0.279
   * - Sign-off run 16
     - +0.126
     - +0.028
   * - Fill record (sign-off run 14's route with trial fill)
     - +0.046
     - not run, database gone

Held-check marker on the route database
---------------------------------------

``make held-checks`` in run 16 found 1 marker on ``10_route`` with the 1,526
trunk nets held and 1 with nothing held, and 0 on ``12_trunk_repair`` and
``13_route_repair``. Both markers are the same Metal Spacing fault on
TopMetal1 between ``VDD`` and ``net11600``, in the box (1,901.52, 452.99) to
(1,902.86, 465.97) um.

``net11600`` runs from hold cell ``hold11672`` (``sg13g2_dlygate4sd3_1`` at
(1,787.04, 472.50) um) to ``A_DIN[13]`` of the output FIFO SRAM
``u_output_fifo.u_memory_high.u_macro``. In ``10_route`` it goes up to Metal5
and TopMetal1 and runs 12.98 um north on a TopMetal1 jog from x = 1,899.88 to
1,901.52 um. The ``VDD`` strap beside it spans x = 1,902.86 to 1,907.86 um,
so the gap is 1.34 um where TopMetal1 needs 1.64 um (the technology LEF's
SPACING). The marker is that gap. Neither net is a trunk net, so holding the
trunk nets leaves the count at 1.

The route stage's router ended with 0 violations. Its tenth iteration left
two Metal4 shorts, and the eleventh, a stubborn-tile iteration, reached 0
while TopMetal1 wire grew from 27,880 to 27,901 um. An iteration checks only
the tiles that it routes, and the stage takes its count from the router, so
a fault that a reroute leaves beside an untouched shape goes uncounted, as in
the ECO of sign-off run 4. That ``net11600`` was one of the nets of the last
iteration fits the TopMetal1 growth but cannot be shown, since the log names
no nets.

.. list-table::
   :header-rows: 1

   * - Database
     - TopMetal1 jog of ``net11600`` (x, um)
     - Gap to the ``VDD`` strap (um)
     - Markers, trunks held / nothing held
   * - ``10_route``
     - 1,899.88 to 1,901.52
     - 1.34
     - 1 / 1
   * - ``11_eco``
     - 1,867.96 to 1,869.60
     - 33.26
     - not checked by make held-checks
   * - ``12_trunk_repair``
     - 1,867.96 to 1,869.60
     - 33.26
     - 0 / 0
   * - ``13_route_repair``
     - 1,867.96 to 1,869.60
     - 33.26
     - 0 / 0

The ECO lost the marker. It changed neither cell of ``net11600``, so the net
was not among the 318 nets it routed again for changed cells. Its router
works over the regions of those nets and repairs the faults it finds there.
Its first call began with 29 TopMetal1 spacing markers and ended with 0, and
the net came out of the ECO with the same shapes on each layer and the jog
32 um further west. The ECO's whole-block check then found 0 markers. The trunk
repair routes only trunk nets, and the route repair found no marker and
rerouted no net, so ``net11600`` is the same in ``11_eco``,
``12_trunk_repair`` and ``13_route_repair``, and the closing check and
sign-off found 0. The fault lived only in the route stage's database.

Hold-cell push of the ECO
-------------------------

The ECO put 40 hold cells at their loads and reported 94 neighbours pushed
along their rows, none by more than 5 um for any one hold cell. The pushed
cells stay locked through the ECO's legalization, and every other unchanged
cell is locked too.

Method: every cell of ``10_route.odb`` that is also in ``11_eco.odb`` was
compared, leaving out the macros and the filler and decap cells, which the
ECO removes and places again. Of 54,665 such cells, one was resized in place
(``_63215_``, ``sg13g2_nor3_1`` to ``sg13g2_nor3_2``) and 89 moved. All 89
kept their master, row and orientation and moved along x alone, so they are
cells of the push. The other five of the 94 ended where they started, which
this comparison cannot tell apart from cells that were never pushed.

The largest total displacement is 8.16 um, of ``input2766``
(``sg13g2_buf_4``) and ``_82761_`` (``sg13g2_nor4_1``), both moved east in
the row at y = 1,281.42 um beside the west port buffers. This is more than one
hold cell may push, so two or more hold cells pushed each of them.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - x in ``10_route`` (um)
     - x in ``11_eco`` (um)
     - Displacement (um)
   * - ``input2766``
     - ``sg13g2_buf_4``
     - 57.60
     - 65.76
     - 8.16
   * - ``_82761_``
     - ``sg13g2_nor4_1``
     - 62.40
     - 70.56
     - 8.16
   * - ``_82764_``
     - ``sg13g2_nand4_1``
     - 63.36
     - 71.04
     - 7.68
   * - ``_82760_``
     - ``sg13g2_nor4_1``
     - 58.56
     - 66.24
     - 7.68
   * - ``fanout8153``
     - ``sg13g2_buf_4``
     - 67.68
     - 74.88
     - 7.20
   * - ``_82768_``
     - ``sg13g2_inv_1``
     - 71.52
     - 78.72
     - 7.20

Of the 89 cells, 41 moved under 1 um, 36 from 1 to 4 um, 4 from 4 to 5 um and
8 from 6 to 8.16 um.

Not run
-------

``make held-checks`` was not run again, and the marker was read from its
reports and the databases. The ECO's push was not replayed in memory, so the
five pushed cells with no net move are not named. The clock report's
extraction step was not run through ``make signoff``.
