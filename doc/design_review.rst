.. ============================================================================
.. design_review.rst : review findings of the plan and their cover
.. ============================================================================

=========================
rodeo-rfc design review
=========================

1 Findings
==========

The plan was reviewed before design work against the requirements alone,
with each failing case worked through step by step. The findings, their fixes
and the test or run that covers each are listed in the following table.
Bench runs are those of the top-level testbench (``+test=NAME``).

=====  ==================================================  ========  ==================================================  ===================================
Item   Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ===================================
DR-1   With a one-entry compare, stale decisions after a   high      Decisions are matched against the oldest eligible   ``errors``, ``reset_core``
       reset or one lost decision shift every later                  entry in tone order (specification 5.1), entries
       match, and a mismatched tone 0 adds a group into              time out, decisions during the sweep are
       the previous one                                              discarded, and groups open and close on retired
                                                                     entries
DR-2   An APB access during a core reset never ends, and   high      A synchronized core-ready level ends every access   ``reset_core``, ``apb``
       staged channel words are lost by a core reset                 with PSLVERR while the core is in reset or
                                                                     sweeping; staging words live in the ``pclk``
                                                                     domain without reset; ``STATUS.CORE_RESET``
DR-3   A zero or small covariance (after the sweep, or a   high      The lane factors ``R + LOAD I`` and skips only a    ``solver``
       quiet port) keeps a zero pivot and stops                      pivot that is still not positive
       adaptation
DR-4   A firmware write lands at a cycle the model         high      ``CTRL`` is double-buffered per symbol; channel     ``apb``, ``random``
       cannot know                                                   writes are defined in the group's idle window
                                                                     and free in its busy window
DR-5   The solver queue is shallower than the backlog of   high      128-entry FIFO in merge order; an update that       ``workload`` (overrun count stays 0)
       103 groups at the end of a burst                              finds it full is dropped and counted
DR-6   Static drop reads about 2.8% with one feed point    high      Each bump feeds over its 16 um pad on wide M8 and   IR check of the whole sign-off
       per bump                                                      M9 straps, a bump over the delay-line pair          runs: R05 3.33% of VDD, then a
                                                                                                                         denser grid; R07 0.99% VDD, 0.75%
                                                                                                                         VSS at SS
DR-7   A lane write and a first-tone read meet at the      medium    Arbiter beside each macro with a holding register   ``workload``, ``apb``
       weight macro; a shared capture register is                    for the losing write; a weight register that only
       overwritten by a firmware read                                the tone path loads
DR-8   A one-bit stale tag miscounts with one lane         medium    Two bits of symbol count in each weight word        ``workload``, ``errors``
DR-9   The first symbol after a reset uses zero weights    medium    The held group has a valid bit that reset clears    ``reset_core``
DR-10  Flops behind a clock gate miss the synchronous      medium    Every clock gate's enable includes its domain's     ``reset_core``, four-state check
       reset                                                         reset, but that of the bridge's answer words,       after reset on the RTL and the
                                                                     whose flops have no reset and must hold through a   routed netlist (R07: pass),
                                                                     core reset                                          ``make bridge-hold``
DR-11  Macro power would be counted twice                  medium    ``power.macro_mw`` is not set; macro clocks are     power check of the whole sign-off
                                                                     never gated                                         run R07: 54.2 mW at SS, 37.7 mW
                                                                                                                         of it in the macros (at least 28)
DR-12  Placed cells and area are 20 to 35% above the       medium    Utilization is measured after scan insertion at     first synthesis and placement
       estimate                                                      the floorplan stage; ``LANES`` is set from the      records in runs/
                                                                     trial synthesis
=====  ==================================================  ========  ==================================================  ===================================

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan
and is entered with its outcome in this design.

=====  ==================================================  ========  ==================================================  ===================================
Item   Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ===================================
R2-1   No unit conjugates the weights. With h = (1, j, 0)  high      The output is ``w^H y``; the weight unit alone      ``solver``: with h = (1, j, 0) the
       and a clean tone the output cancels to zero                   takes the conjugate (specification 4.1)             output's correlation with the
                                                                                                                         transmitted decision is 0.997
R2-2   Coherent interference saturates one diagonal sum    high      The residual drops five more bits, so a full-scale  ``saturate`` (every entry reaches
                                                                                                                         its rail), ``random``
       while the others do not, the second pivot turns               port sample gives at most 256 per component
       negative and the weights freeze                               (specification 5.2)
R2-3   Static drop is signed off for one bump alignment,   medium    The bump grid was swept over offsets every 12.5 um  sign-off's IR check on R07's layout
       while eight instances see different ones                      (6.25 um in x where the drop peaks), which covers   with shifted feed points, 19 offsets
                                                                     mirrored instances too: all under 2.5%, worst       (integration notes, section 6)
                                                                     2.26% of VDD
R2-4   Two adjacent lost decisions discard every later     high      Ordered matching with an 8-entry decision queue     ``errors`` (losses of 2 to 112)
       decision of the symbol                                        (specification 5.1); a group with no matched
                                                                     decision is not merged. A loss of more than seven
                                                                     in an unbroken run still drops later decisions
                                                                     until idle cycles come
=====  ==================================================  ========  ==================================================  ===================================

3 Review of the clock plan of release 1.1
=========================================

Release 1.1 clocks each macro ahead of its registers, stitches the scan
chains again in clock-tree order and sets the hold margins from measured
correlation (specification, sections 10.4 and 11.6). That plan was reviewed
against the requirements alone, with the kit's Liberty views, by working
through a macro write and read at SS and FF, scan links within and between
leaves, the hold of the port registers and the derivation of the margins.
The review reported the faults below, each with its failing case; the cases
that did not fail are listed after the table.

=====  ==================================================  ========  ==================================================  ===================================
Item   Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ===================================
R3-1   The plan did not say how the chains split the two   high      None in the design: chain 15 holds every ``pclk``   own floorplan check (16 chains, one
       clocks. A shift link from a ``pclk`` flop to a                flop and no chain mixes the clocks, the new         clock each) and scan-shift check of
       ``clk`` flop fails hold by 72 ps at FF if the                 stitching keeps each chain's flops, and the shift   R16 and R17; sign-off's slack and
       shift constraints relate the clocks                           constraints bound the paths between the clocks      crossings checks
                                                                     without a hold check. Section 10.4 now says so
R3-2   The margins were derived at FF alone, while hold    medium    The correlation was measured at SS too, on R15:     section 11.6; sign-off's slack
       is signed off at SS as well, where the tree moves             no endpoint comes within 21 ps of zero at SS, so    check of R16 and R17 at SS and FF
       further. Besides, the ECO's own new buffers can               FF sets the margins. ECO rounds now repeat until
       end between zero and the ECO's 4 ps margin on                 every endpoint is back at the ECO's margin on the
       their routed wires                                            routed wires, not only above zero
R3-3   The plan bounds a macro's move by input setup       low       The plan also keeps 60 ps of hold at the read       R16: channel bank 0 stays two levels
       only. Channel bank 0, 116 ps ahead of the mean at             registers at SS and FF. R15, built before this      up, its 96 read registers take no
       SS, keeps 26 ps of hold at its read registers, and            fix, put three hold buffers on each of channel      buffer; sign-off's slack check
       one more level leaves -25 ps on its 96 read bits              bank 0's 96 read paths
R3-4   The setup floor is read without the hold buffers    low       Not changed. The floor is read before setup         sign-off's slack check of R16: the
       that still follow; a weight macro with 29 ps of               repair, which gains about 120 ps on these paths;    weight macros keep at least 162 ps
       need left would take 59 ps of buffers at SS                   the weight macros stop on the rule that a level     of setup at SS with their buffers
                                                                     must clock them earlier, not on the floor. The
                                                                     layout's input setup is listed in section 10.4
R3-5   Sections 10.1 and 10.4 gave figures of different    low       Every table of section 10 is written again from     ``make floorplan-tables`` on R16
       layouts (R12's macro channels, the new macro                  the same run by ``make floorplan-tables``
       clocks)
R3-6   Macro figures rest on one typical view and were     low       The macro figures of sections 10.1, 10.4 and 11.1   section 10.4 text
       not marked as estimates                                       are marked as estimates
R3-7   The plan did not say which mean arrival the port    low       Each tool takes the reference register from its     section 10.4 text
       budgets count from                                            own propagated arrivals (the sign-off command's
                                                                     SDC procedure), so the flow's ECO and sign-off
                                                                     each time the ports against their own extraction
=====  ==================================================  ========  ==================================================  ===================================

The cases that did not fail are the write to channel bank 0 and to weight
bank 0 at FF, the macro inputs at SS, the read from channel bank 0 at FF
(+93 ps) and its setup at SS, a shift link within one leaf at FF and SS, a
shift link between leaves on ``clk`` in both modes, the hold of the input
and output port registers at FF, and the arithmetic of the margins at FF.

4 Review of the spare cells of release 1.2
===========================================

Release 1.2 places spare groups among the registers and adds a metal-only
ECO stage (specification, section 10.5). That plan was reviewed against the
requirements alone by working the trial change against the nearest group,
a spare flop brought into use at SS, FF and in shift, the spares in
sign-off's logic checks, the coverage of the placement and the base layers
of the kit, on the placement of run R18 and the clock tree of R17. The
review reported the faults below, each with its failing case; the cases
that did not fail are listed after the table.

=====  ==================================================  ========  ==================================================  ===================================
Item   Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ===================================
R4-1   The trial change could not fail: a copy of the      medium    The trial became a pipeline flop: STATUS bit 5 now  run E1: equiv of the fixed layout
       stale flag with the D cone, reset and clock of                takes the stale flag one cycle later from a new     passes, and equiv of the unfixed
       stale_inc left STATUS bit 5's next-state function             flop in the weight unit, which changes its next-    base against the same netlist fails
       as it was, so a fix that used no spare would pass             state function. The locked bench still passes on
       equiv, rtl, the bench and the frozen check                    the patched RTL
R4-2   A spare flop sits on an ungated leaf, while most    medium    The stage times the fixed layout at SS and FF and   run E1: the stage's report and
       clk registers sit behind clock gates, and the ECO             reports the patch's paths. Section 10.5 states the  sign-off's slack check of the fixed
       stage had no timing step. In R17's tree at FF a               repairs in metal: spare buffers of nearby groups    layout
       pipeline flop feeding a register behind                       as delay, or the flop's clock pin on the gated
       u_merge.u_sum_gate misses hold by 18.0 ps with QN             leaf
       direct
R4-3   The 2 um rule held for the planned box, not the     low       The check holds every cell of a group 1.5 um or     make spares on R20
       legal one: spare_14 and spare_15 ended 1.94 and               more from every macro, and section 10.5 gives the
       1.86 um from covariance bank 0, and make spares               legal spread
       did not check the rule
R4-4   The plan left 12 um of the 30 um for later moves,   low       Sentence corrected. The routed layout is measured   make spares on R20
       while R17 moved two registers 16.2 and 15.6 um                by make spares
       after placement
R4-5   A group gave one register bit: a read-write bit     low       Each group holds two AOI22 and two OAI22, 15        R20, 50 groups of 15 cells
       with read-back takes the one OAI22 and the one                cells, so a group serves two bits
       AOI22
R4-6   Section 10.5 named the taps TAPCELL_ASAP7_75t_R,    low       Text corrected                                      section 10.5 text
       left out the FILLER cells and the threshold,
       implant and cut layers, and said the xp sizes were
       not used, while synthesis places 6,153 of them
R4-7   The spares serve no function until a fix, and the   low       The reason is given in section 10.5 and the README  section 10.5 and README
       plan gave no reason against the rule that every
       cell serve the function
=====  ==================================================  ========  ==================================================  ===================================

The cases that did not fail are the first trial change against the nearest
group (one flop and one inverter, about 35 um of new wire, hold at FF
+38.8 ps at the new data input), the spare flop's scan links before and
after a fix and in shift mode, the polarity of a fix (a spare inverter
leaves the chain as it was), the structure, equiv and rtl checks with tied
spares, the coverage of the placement (every register within 18.6 um of a
group, every ``pclk`` register within 17.2 um of a ``pclk`` spare flop), the
chain lengths and the share of 1.19% (88.9 um2, 0.24 points of utilization
and 4.2 uW of leakage at SS for the 13-cell groups of R18). The review timed
at FF only, with ideal new wires, and did not run sign-off.

5 Faults found in released layouts
==================================

The faults below were found in the function of a released layout. Each
is covered by a test that fails on the release that had the fault. F5-1
was fixed in metal on the spares of release 1.2's layout (release 1.3),
and F5-2 to F5-6 in the RTL of release 1.4, which is laid out again.

=====  ==================================================  ========  ==================================================  ===================================
Item   Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ===================================
F5-1   Firmware reads a counter and its ``STATUS`` bit     medium    A write in the cycle of an increment leaves the     ``counters`` (a collision test of
       and then clears both. An event in the cycle of                counter holding that increment (specification       each counter), sign-off's faults
       the counter's write sets the bit, while the write             3.3). Release 1.3 makes the change in metal on      check with the old rule planted;
       clears the counter and loses the increment, so the            32 spare gates of release 1.2's layout              at commit 43a808d also ``make
       bit stays set with the counter at 0 and the event                                                                 counter-rule`` (fails on release
       is missing from every later count                                                                                 1.2's sources) and equiv of the
                                                                                                                         unfixed base, which fails
F5-2   An APB setup phase sampled while the bridge is in   medium    No term of the transfer decision is taken from the  ``reset_apb`` (setup phases at each
       reset issues a core request, changes CTRL or a                pins while the bridge is in reset                   edge of an APB reset)
       staging word, and delays the next transfer
F5-3   A core reset changes the bridge's error flag and    medium    The core reset leaves the acknowledge toggle,       ``make bridge-hold`` (core resets
       answer words at the pclk edge that takes them, so             error flag and answer words alone, and a cut        swept across each answer's window)
       a read can end with a mix of value and error                  transfer ends through the ready level
                                                                     (specification 9)
F5-4   With two or three lanes a skipped solve sends a     medium    The write group holds while the lane's write waits  ``lane_writes``, and ``make
       lane's waiting weight write to the skipped group                                                                  bench-lanes`` with two and three
                                                                                                                         lanes
F5-5   A merge or solve acting after four later symbols    medium    The setting travels with the data to the merge,     ``counters`` (one-group symbols
       have started uses a later symbol's setting                    which writes LOAD into the covariance word          merged after four later symbols)
                                                                     (specification 6)
F5-6   One lost decision before an index jump drops every  medium    The matcher compares the head decision with the     ``errors`` (one to seven losses
       later decision of the run                                     oldest eight entries in delay-line order            before a jump)
                                                                     (specification 5.1)
=====  ==================================================  ========  ==================================================  ===================================
