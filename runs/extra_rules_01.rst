The kit's extra rules on release 1.3
====================================

Every release so far left the kit's extra DRC rules out, as the sign-off
command does at a release of a block over 10,000 cells. Release 2.0 runs them
in the sign-off run of ``make signoff``. Before the flow changed, the drc
check was run with them on release 1.3's GDS from sign-off run 14, with a
copy of the sign-off configuration that only lacked ``extra_rules = false``::

    signoff run signoff/scatter_fusion_xr.toml --only drc -j 4 --out build/signoff/drc_extra

It ended ``PASS drc 3 of 3 items passed, 3111 s``: the GDS held every shape
and cell of the database, and the deck ran 862 rules with 0 markers. The
extra rules run as six decks, the largest flat on one thread (51 minutes of
the run, on a machine loaded with other runs). Release 1.3 therefore breaks
none of the extra rules; the decap cells and the fill of release 2.0 are
judged in its own run.
