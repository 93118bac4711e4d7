Detailed route run 3
====================

Source: commit ad4e3d0 (route stage of commit 4ac7133), stages synth to route
from a clean build folder, the router on 12 threads and stopped after its tenth
iteration. Global route as in global route run 2 (no overflow, setup -0.247 ns,
hold +0.099 / +0.037 ns), with Metal4 blocked over the SRAMs.

Violations by iteration::

    iteration   0      1     2     3     4     5     6     7     8     9
    total     19101  5008  4299  1059   818   686   605   545   473   461

After the tenth iteration the router had converged except where it cannot
succeed::

    Viol/Layer      Metal4 Metal5
    Metal Spacing        0    396
    Short               60      5

The Metal5 spacing markers are TopVia1 pads next to the reserved tracks, as
diagnosed in detailed route run 2. Blocking Metal4 over the SRAMs halved the
Metal4 shorts at the macro edges (60 against 130 at the same stage).

Antenna rounds
--------------

check_antennas then found 33 nets over the ratio. Two rounds of
repair_antennas (46 and 2 diodes, with jumpers) and two router iterations each
left no antenna violation but raised the count to 1,587: 1,110 TopVia1 pads
next to reserved tracks (the jumpers move wire to the upper layers), 202
Metal4 shorts (90 of them with the SRAM blockage), 84 Metal5 spacing markers
against the straps, and 82 Metal2, 46 Metal3 and 20 TopMetal1 shorts in the
repaired regions. Antenna repair after detailed routing needs diodes without
jumpers and more router iterations.

Results
-------

From reports/10_route.rpt (one nominal extraction for both corners)::

    drc_violations 1587
    antenna_violating_nets 0
    setup_wns_slow_ns -0.695
    setup_tns_slow_ns -15.676
    hold_wns_slow_ns 0.068
    hold_wns_fast_ns 0.005

Cells: 52,715 (989,873 um2 of standard cells), 62.5% utilization with the
macros. Wire: 3,571,741 um, 402,998 vias. The stage took 68 minutes.
