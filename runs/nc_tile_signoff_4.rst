..
   ---------------------------------------------------------------------------
   nc_tile_signoff_4.rst    Tile sign-off on the current RTL, from a clean clone
   ---------------------------------------------------------------------------

=======================
nc_tile Sign-off, Run 4
=======================

The tile's RTL lost its clear and accumulate assertion after run 3 (commit
372d4b6), which leaves its function unchanged but made run 3 stale for the
core's levels check. Run 4 rebuilt the tile from a clean clone of commit
bc2a4ee (make tile, then the whole run with --record) and ended in SIGNOFF PASS
after 9 minutes 42 seconds::

    PASS  slack        30 of 30 items passed, 102 s
    PASS  gatesim      10 of 10 items passed, 377 s
    PASS  ir           2 of 2 items passed, 542 s
    PASS  drc          3 of 3 items passed, 577 s
    SIGNOFF PASS nc_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Every figure equals run 3's, as the layout is rebuilt exactly at a fixed thread
count: setup +20.3 ps at SS, hold +25.7 ps at SS and +10.7 ps at FF, clock
arrival 176 ps with 7.5 ps of skew, IR drop 0.32%, 0 DRC markers, 2,422 um2 of
cells and 15.6 mW at TT. runs/signoff.csv did not change.
