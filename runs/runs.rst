.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

==============
rodeo-rfc runs
==============

1 Table
=======

Each run of the layout that decided something is listed in the following
table. Slacks are at SS with 27 ps setup uncertainty and 5% OCV, from the
flow's own timing after the stage reached (placement estimates, no
extraction). Area is the standard-cell area without fill, taps and macros.
Hold, overflow and DRC count are given only for runs that reached the stage
that measures them.

=====  ========  ======  ===========  ==========  =========  =========  =========  =======  ========  ========  ==============
Run    Commit    LANES   Stage        Cells       WNS (ps)   TNS (ps)   Hold (ps)  Overfl.  DRC       Area um2  Record
=====  ========  ======  ===========  ==========  =========  =========  =========  =======  ========  ========  ==============
R01    a94d70b   2       global pl.   72,717      -28.0      -757       n/a        n/a      n/a       n/r       r01_rvt
R02    3dc215b   2       global pl.   71,284      +10.1      0          n/a        n/a      n/a       n/r       r01_rvt
R03    fde05dd   1       legal pl.    53,191      +40.2      0          n/a        n/a      n/a       8,929     r03_lanes
=====  ========  ======  ===========  ==========  =========  =========  =========  =======  ========  ========  ==============

``n/a`` marks a figure that the stage does not give, and ``n/r`` one that was
not recorded for that run. R03's accumulator loop has 111.3 ps of setup
slack at the legal placement.
