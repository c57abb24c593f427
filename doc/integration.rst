.. ============================================================================
.. integration.rst : rodeo-rfc integration notes
.. ============================================================================

===========================
rodeo-rfc integration notes
===========================

1 Hand-off
==========

The block is delivered as one hardened level, ``rodeo_rfc``, with the views
listed below. ``make views`` builds them under ``build/rodeo_rfc/handoff/``
from the routed database. The layout they are written from was signed off
in run R07 (see the README and the run's record).

======================  =======================================================
View                    Content
======================  =======================================================
``rodeo_rfc.gds``       layout, macros as the kit's abstracts
``rodeo_rfc.lef``       abstract with pins and obstructions (see below)
``rodeo_rfc_slow.lib``  timing model at SS, 0.63 V, 100 C
``rodeo_rfc_fast.lib``  timing model at FF
``rodeo_rfc.v``         routed netlist
``rodeo_rfc.spef``      parasitics of the routed layout
``func.sdc``            functional constraints
``shift.sdc``           scan shift constraints
======================  =======================================================

The router's tool writes the abstract with the bounding box as its size and
obstructions over the whole box. ``make views`` then cuts every obstruction
to the L (``scripts/lef_outline.py``), so the notch is free for the FFT
block; the abstract's ``SIZE`` stays the bounding box, as LEF requires. The
same script's check, run by ``make signoff``, fails when any obstruction or
pin shape of the hand-off abstract reaches outside the L. It allows 10 nm,
since the rows start on the die edge and the rails and M9 supply straps that
end on them stand 9 nm past it, as the kit's cells share rails where blocks
abut.

The timing models are written one corner to a session, from the functional
constraints without their driving cells, because the model would otherwise
count the driver into every arc.

2 Placement on the chip
=======================

The block is an L. The FFT block fills the notch at the upper right of the
bounding box and abuts the notch's vertical edge, where the FFT pins stand.
The FEQ and slicer pins are on the top edge of the long leg, and APB, clocks,
resets and scan on the bottom edge.

Static drop was signed off with one VDD and one VSS bump every 50 um in
each direction, VSS 25 um above VDD in the same columns, with one VDD bump
over the centre of the delay-line macros, and the supply pins on M9. The
bump grid was then moved by the offsets below (x across, y up, in um from
that alignment), with sign-off's IR check alone (``make ir-offset``). A
mirrored instance sees another offset, since the grid is regular, so the
sweep covers both orientations. Each cell gives the drop of VDD, then VSS,
in percent of the supply at SS.

=========  ============  ============  ============  ============
x / y      0             12.5          25            37.5
=========  ============  ============  ============  ============
0          0.99, 0.75    1.03, 0.82    0.83, 0.95    1.03, 0.88
6.25       2.24, 0.81    2.18, 0.89    2.21, 1.05
12.5       2.26, 2.10    2.21, 2.05    2.22, 2.10    2.21, 2.05
18.75      1.99, 1.82
25         1.67, 1.46    1.59, 1.44    1.58, 1.51    1.62, 1.43
37.5       0.94, 1.10    0.96, 1.12    0.80, 1.21    0.96, 1.13
=========  ============  ============  ============  ============

All runs were made on the layout of run R07. Every offset stays under
2.5%. The drop depends on x almost alone: it is worst,
at the delay-line macros, where the VDD column nearest to them falls over
the notch, which the FFT block owns, and it varies by less than 0.1% with y.
The grid was sampled every 12.5 um, and every 6.25 um in x where the drop
peaks; the drop between samples was not computed.

Any offset and either orientation on the 50 um bump grid may therefore be
used with this bump pattern. The chip's budget of 2.5% per rail must allow
for up to 2.26% of the block's own drop at the worst offset, or 0.99% at
the signed-off one.

3 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous. Each reset is synchronized inside the
block in its own domain, so each clock must run while its reset is asserted,
and a reset takes effect two edges after the pin changes. ``scan_mode`` must
be 0 in functional use, and ``scan_en`` 0 outside scan shift.

4 Supplies and drop
===================

The block's supply pins are on M9. Its own static drop adds to that of the
chip's grid, so the chip's budget of 2.5% per rail is shared between the
levels, and the block's figure from its sign-off run must be subtracted
from what remains for the chip.
