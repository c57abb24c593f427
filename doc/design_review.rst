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
       reset                                                         reset                                               after reset on the RTL and the
                                                                                                                         routed netlist (R07: pass)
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
