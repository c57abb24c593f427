.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

==============
rodeo-rfc runs
==============

1 Table
=======

Each run of the layout that decided something is listed in the following
table. Slacks are at SS with 27 ps setup uncertainty and 5% OCV. Up to R03
they are the flow's own timing after the stage reached (placement
estimates, no extraction), and from R04 on those of sign-off's timing check
on its own extraction (setup at SS, hold at FF). Area is the standard-cell
area without fill, taps and macros. Hold, overflow and DRC count are given
only for runs that reached the stage that measures them.

=====  ========  ======  ============  ==========  =========  =========  =========  ========  ========  ========  ==============
Run    Commit    LANES   Stage         Cells       WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC       Area um2  Record
=====  ========  ======  ============  ==========  =========  =========  =========  ========  ========  ========  ==============
R01    a94d70b   2       global place  72,717      -28.0      -757       n/a        n/a       n/a       n/r       r01_rvt
R02    3dc215b   2       global place  71,284      +10.1      0          n/a        n/a       n/a       n/r       r01_rvt
R03    fde05dd   1       legal place   53,191      +40.2      0          n/a        n/a       n/a       8,929     r03_lanes
R04    b9949b9   1       routed        62,646      +21.1      0          -1.3       0         200 / 0   9,645     r04_route
R05    478a996   1       ECO           62,709      +21.3      0          +8.3       0         200 / 0   9,647     r05_eco
R06    7d54851   1       ECO           64,365      -13.1      -23.8      -24.4      0         n/r / 0   9,836     r06_grid
R07t   7bb0a64   1       ECO           n/r         +32.0      0          +8.7       0         200 / 0   n/r       r07_clock
R07    947af6b   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     r07_clock
R08    0b75272   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     r08_repeat
R09    674baca   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     r08_repeat
R10    899eef6   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     r08_repeat
R11    819f4c3   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     r08_repeat
R12    e776bee   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     r08_repeat
R13    7f33adc   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     r13_handoff
R14    57006fd   1       ECO           62,132      +32.0      0          +8.7       0         200 / 0   9,551     release_1_0
T1     n/c       1       ECO           56,124      +27.5      0          +7.9       n/r       n/r       n/r       r15_hold
T2     n/c       1       ECO           56,121      +33.0      0          +9.7       n/r       n/r       n/r       r15_hold
T3     n/c       1       tree          n/r         n/r        n/r        n/r        n/a       n/a       n/r       r15_hold
T4     n/c       1       tree          n/r         n/r        n/r        n/r        n/a       n/a       n/r       r15_hold
T5     n/c       1       ECO           55,837      +27.2      0          +7.3       n/r       n/r       n/r       r15_hold
T6     n/c       1       tree          n/r         n/r        n/r        n/r        n/a       n/a       n/r       r15_hold
T7     n/c       1       tree          n/r         n/r        n/r        n/r        n/a       n/a       n/r       r15_hold
T8     n/c       1       ECO           56,036      +26.9      0          +7.4       n/r       n/r       n/r       r15_hold
T9     n/c       1       ECO           55,660      +29.3      0          +8.0       n/r       n/r       n/r       r15_hold
R15    23d156c   1       ECO           56,036      +26.9      0          +7.4       n/r       n/r       n/r       r15_hold
R16    c7e6844   1       ECO           55,660      +38.8      0          +7.9       0         200 / 0   9,052     r15_hold
R17    33be55b   1       ECO           55,660      +38.8      0          +7.9       0         200 / 0   9,052     release_1_1
R18    743cefd   1       ECO           n/r         +31.2      0          +8.0       n/r       n/r       n/r       r18_spares
R19    n/c       1       ECO           n/r         n/r        n/r        n/r        n/r       n/r       n/r       r18_spares
R20    d587d11   1       ECO           56,145      +32.9      0          +9.2       0         0 / 0     9,164     r18_spares
R21    a95d166   1       ECO           56,145      +32.9      0          +9.2       0         0 / 0     9,164     release_1_2
R20b   c000fcd   1       ECO           56,145      n/r        n/r        n/r        n/r       n/r       9,164     r18_spares
E1.1   c000fcd   1       metal ECO     56,145      n/r        n/r        n/r        n/r       0 / n/r   n/r       r18_spares
E1.2   1a62bb6   1       metal ECO     56,145      +32.7      0          +9.2       0         0 / 0     9,164     r18_spares
E1.3   a95d166   1       metal ECO     56,145      +32.7      0          +9.2       0         0 / 0     9,164     r18_spares
E1n    a95d166   1       ECO           56,145      n/r        n/r        n/r        n/r       n/r       n/r       r18_spares
F1     n/c       1       ECO           55,663      n/r        n/r        n/r        0         0 / n/r   n/r       release_1_3
R22    n/c       1       metal ECO     56,145      n/r        n/r        n/r        0         0 / 0     n/r       release_1_3
R22a   n/c       1       metal ECO     56,145      n/r        n/r        n/r        n/r       n/r       n/r       release_1_3
R22b   n/c       1       metal ECO     56,145      n/r        n/r        n/r        n/r       n/r       n/r       release_1_3
E1r    823d54f   1       metal ECO     56,145      +32.9      0          +9.2       n/r       n/r       n/r       release_1_3
H1     823d54f   1       metal ECO     56,145      +32.9      0          +9.2       n/r       n/r       n/r       release_1_3
R23    40754f0   1       metal ECO     56,145      +33.1      0          +9.2       0         0 / 0     9,164     release_1_3
U1     40754f0   1       ECO           56,145      n/r        n/r        n/r        n/r       n/r       n/r       release_1_3
R24    8a60cb2   1       metal ECO     56,145      +33.1      0          +9.2       0         0 / 0     9,164     release_1_3
D1     8a60cb2   1       metal ECO     56,145      n/r        n/r        n/r        n/r       n/r       n/r       release_1_3
P1     n/c       1       floorplan     52,245      n/a        n/a        n/a        n/a       n/a       n/r       release_1_4
F2     n/c       1       RTL           n/a         n/a        n/a        n/a        n/a       n/a       n/a       release_1_4
R25    c105daa   1       ECO           58,075      +32.3      0          +9.2       3         0 / 0     9,553     release_1_4
R26    c706867   1       ECO           58,075      +32.3      0          +9.2       3         0 / 0     9,553     release_1_4
D2     c706867   1       ECO           58,075      n/r        n/r        n/r        n/r       n/r       n/r       release_1_4
C1     eb999c2   1       legal place   n/r         n/a        n/a        n/a        n/a       n/a       n/r       release_1_4
C2     f983294   1       legal place   n/r         n/a        n/a        n/a        n/a       n/a       n/r       release_1_4
C3     1831f11   1       legal place   56,266      n/a        n/a        n/a        n/a       n/a       n/r       release_1_4
=====  ========  ======  ============  ==========  =========  =========  =========  ========  ========  ========  ==============

``n/a`` marks a figure that the stage does not give, and ``n/r`` one that was
not recorded for that run. The C rows are passes of ``.ci/run`` in clean
clones with an empty build folder and home, which lay the block out through
legal placement and run sign-off's early checks there, with ideal clocks. The DRC count is the router's own count, then
the sign-off routing check's. From R06 on, slacks and areas are those of
whole sign-off runs.

R07t is the trial of R07's clock-tree and ECO scripts on R06's placement,
judged by sign-off's slack and clocks checks alone. Its scripts were
committed as 7bb0a64 after a change that renamed ten clock nets only.
R08 rebuilt the design from an empty build folder on a new machine with
the refactored flow scripts of 3c26d37, and every figure equals R07's. R09 and
R10 ran on the same layout after testbench and check changes. R11 rebuilt
every result from an empty build folder on another new machine, and R12
followed testbench changes on R11's layout. R13 read the same layout from
the hand-off folder, with the outline as a goal. R14, the release run of
version 1.0, rebuilt every result in a clean clone with the release bars,
and gave the same layout.

R15 and R16 repair hold at its causes: the macros are clocked ahead of
their registers, the scan chains follow the clock tree and the hold margins
come from measured correlation with sign-off. R15 was stopped after its
slack check, to add a bound at the macros' read registers, and its DRC
count was not read. R16 signed off the layout of release 1.1 with
``--record``. The trial layouts T1 to T9 ran in a scratch copy of the
repository with scripts not yet committed (``n/c``). Their slacks are the
flow's own after the ECO, except T2's and T8's, which sign-off's slack
check alone timed. T3, T4, T6 and T7 were judged at the tree stage. The
same record lists the three runs of sign-off's drop check alone with the
bump grid moved, on T9's layout. R17, the release run of version 1.1, rebuilt every
result in a clean clone with the release bars, and gave R16's layout.

R18 to R20 place the spare groups and open the router's obstruction at the
FFT pins. R18 was judged by sign-off's slack, electrical, structure,
crossings and size checks alone, and failed two of them at the scan
outputs; R19, with the chains' ends kept on the port buffers but not yet
committed, passed those two and was not recorded further. R20 signed off
the layout of release 1.2 with ``--record``. R21, the release run of
version 1.2, rebuilt every result in a clean clone with the release bars,
and gave R20's layout. R20b is the build folder of commit c000fcd on a new
machine, which rebuilt R20's ten views byte for byte; sign-off's power
and clocks checks alone and the drop sweep of the release record ran on
it. E1.1 to E1.3 are the three sign-off runs of trial E1, the metal-only
ECO stage on that layout with the patch ``eco/stale_status.patch``, in a
clean clone that rebuilt R20's views byte for byte: E1.1 failed LVS, since
the fix's GDS had lost its wires, E1.2 passed every check but the record,
which had no row for the fix, and E1.3, at the release commit, passed
with the frozen check. E1n is sign-off's equivalence check alone on the
unfixed base against the patched netlist, which failed as it should. The
fix is not part of any release.

R22 to R24 make release 1.3, the counter clear rule fixed in metal on
release 1.2's layout, and each run of them but F1 began with release 1.2's
views rebuilt byte for byte. F1 took the fixed RTL through the whole flow
once in a scratch clone, with the flow's own figures, and is not released.
R22, the first whole sign-off run of the fix, with uncommitted scripts,
failed equiv on 47 undecided registers against a new synthesis of rtl/ and
was stopped in its faults check. R22a and R22b are sign-off's equiv check
alone on R22's layout, against a synthesis that follows the base's operator
choices (the same 47 undecided) and against the base's synthesis with the
patch spliced in (passed). E1r and H1 are the stage's cases in a scratch
clone: E1's patch made again, and a patch that makes a hold miss, each
judged by sign-off's frozen, equiv and slack checks alone. R23 signed off
the fixed layout with ``--record``, from an empty build folder on a new
machine, and U1 is sign-off's equiv check alone on the unfixed base against
the fixed netlist, which failed as it should. R24, the release run of
version 1.3, rebuilt every result in a clean clone of commit 8a60cb2 with
an empty build folder and the release bars, and gave R23's views byte for
byte and R23's figures. D1 is the drop sweep of release 1.3, sign-off's IR
check alone at 20 bump offsets, run beside R24 on the build folder of the
same commit, whose views equal R24's.

P1 is the synthesis and floorplan of the mended RTL before it was
committed (the scheduler's mend still in progress), to see whether it fits
the frozen outline: the utilization of the L was 54.9%, inside 54% +-1.
F2 is sign-off's design, bench, coverage, mutant and planted-fault checks
alone on the same sources; it was stopped after the design check passed,
to leave the cores to R25, which ran all of them. R25 lays out release
1.4, which mends five faults of release 1.3's RTL,
from rtl/ in full with the flow, floorplan and clock plan of release 1.2,
and signed it off with ``--record`` from the project's build folder. Its
global route left 3 tracks over the adjusted capacity on 3 gcell edges of
M6, each with free tracks, and detailed routing ended with no marker.
R26, the release run of version 1.4, rebuilt every result in a clean clone
of commit c706867 with an empty build folder and the release bars, and
gave R25's views byte for byte and R25's figures. D2 is the drop sweep of
release 1.4, sign-off's IR check alone at 20 bump offsets, run beside R26
on the project's build folder, whose views equal R26's.

``runs/signoff.csv`` holds the main figures that sign-off's ``--record``
wrote, under ``rodeo_rfc`` last in R23 and under ``rodeo_rfc_eco`` in E1.3.
A release run (``SIGNOFF_FLAGS=--release``) compares its figures with the
block's rows, within 2% (2% of the period for a slack).

2 Clock at the port registers
=============================

The insertion delay and skew at the port registers, from ``make port-clock``
(the specification's limit is 30 ps from the mean of the port registers,
section 10.4), are listed below for the routed runs.

=====  ======  ==================  ==================
Run    Corner  Insertion, mean     Farthest from mean
=====  ======  ==================  ==================
R04    SS      282.7 ps            28.7 ps
R04    FF      172.5 ps            19.9 ps
R05    SS      282.1 ps            26.5 ps
R05    FF      171.8 ps            18.9 ps
R06    SS      299.6 ps            37.4 ps
R06    FF      181.8 ps            22.5 ps
R07    SS      273.0 ps            13.3 ps
R07    FF      169.8 ps            12.3 ps
R08    SS      273.0 ps            13.3 ps
R08    FF      169.8 ps            12.3 ps
R09    SS      273.0 ps            13.3 ps
R09    FF      169.8 ps            12.3 ps
R10    SS      273.0 ps            13.3 ps
R10    FF      169.8 ps            12.3 ps
R11    SS      273.0 ps            13.3 ps
R11    FF      169.8 ps            12.3 ps
R12    SS      273.0 ps            13.3 ps
R12    FF      169.8 ps            12.3 ps
R13    SS      273.0 ps            13.3 ps
R13    FF      169.8 ps            12.3 ps
R14    SS      273.0 ps            13.3 ps
R14    FF      169.8 ps            12.3 ps
R15    SS      278.4 ps            12.8 ps
R15    FF      172.5 ps            13.0 ps
R16    SS      279.2 ps            14.5 ps
R16    FF      173.4 ps            13.1 ps
R17    SS      279.2 ps            14.5 ps
R17    FF      173.4 ps            13.1 ps
R20    SS      265.6 ps            13.6 ps
R20    FF      162.5 ps            8.4 ps
R21    SS      265.6 ps            13.6 ps
R21    FF      162.5 ps            8.4 ps
R23    SS      265.7 ps            13.5 ps
R23    FF      162.6 ps            8.4 ps
R24    SS      265.7 ps            13.5 ps
R24    FF      162.6 ps            8.4 ps
R25    SS      271.9 ps            15.9 ps
R25    FF      165.2 ps            8.1 ps
R26    SS      271.9 ps            15.9 ps
R26    FF      165.2 ps            8.1 ps
=====  ======  ==================  ==================

Sign-off's own port-skew item measures from the mean arrival of all the
clock's registers, so its figures differ: 46.5 ps in R04 and 39.5 ps in
R05, 10.5 ps at SS from R07 to R14, and 14.5 ps in R16, against its
44.45 ps (R17 the same), 10.7 ps at SS in R20 and R21, and 10.9 ps at SS
in R23 and R24.

3 Accumulator loop
==================

The setup slack of the accumulator loop at SS, from ``make accum-slack``, is
recorded for every run in the following table. A first reading of R04 gave
+172.5 ps because the extracted parasitics had not reached the timer and the
clocks were ideal. The check now passes the extraction through a SPEF and
reads the filled layout's constraints, with propagated clocks.

=====  ============  ===============
Run    Stage         Loop slack (ps)
=====  ============  ===============
R01    global place  +31.4 (LANES 2)
R02    global place  +89.2 (LANES 2)
R03    legal place   +111.3
R04    routed        +117.4 (extracted)
R05    ECO           +117.5 (extracted)
R06    ECO           +60.2 (extracted)
R07t   ECO           not run (the trial's database was not kept)
R07    ECO           +106.1 (extracted)
R08    ECO           +106.1 (extracted)
R09    ECO           +106.1 (extracted)
R10    ECO           +106.1 (extracted)
R11    ECO           +106.1 (extracted)
R12    ECO           +106.1 (extracted)
R13    ECO           +106.1 (extracted)
R14    ECO           +106.1 (extracted)
R15    ECO           +85.6 (extracted, on trial T8's identical layout)
R16    ECO           +103.2 (extracted)
R17    ECO           +103.2 (extracted)
R18    ECO           not run
R20    ECO           +76.2 (extracted)
R21    ECO           +76.2 (extracted)
E1.3   metal ECO     not run (the stage's own timing: section 5.3 of its record)
R23    metal ECO     +76.2 (extracted)
R24    metal ECO     +76.2 (extracted)
R25    ECO           +91.5 (extracted)
R26    ECO           +91.5 (extracted)
=====  ============  ===============

