.. ============================================================================
.. README.rst : small inputs of the ECO patch script
.. ============================================================================

==================
ECO patch inputs
==================

1 Cases
=======

The small block ``eco_case`` holds two scan registers in ``base.v``, laid
out with a clock buffer, a hold buffer and an output buffer as the router
leaves them. ``new.v`` is the same block as synthesis writes it, with a new
register ``r2`` whose state gates the next state of ``r1``. The script must
find ``r1`` changed and ``r2`` new, and reuse the net ``mix`` of the base.

The cases and their expected results are listed in the following table.

======================  ==================================  ================================
Inputs                  Command                             Expected result
======================  ==================================  ================================
``base.v``, ``new.v``   ``eco_patch.py base.v new.v OUT``   PASS, two cells, ``r1`` changed,
                                                            ``r2`` new
``base.v``, ``base.v``  ``eco_patch.py base.v base.v OUT``  PASS, empty patch
``bad_cell.v``          as base                             FAIL, cell in no library
``bad_line.v``          as base                             FAIL, line 28 cannot be read
``no_top.v``            as base                             FAIL, no module ``eco_case``
``broken_patch/``       ``--verify-only`` on the folder     FAIL, ``r1`` disagrees
======================  ==================================  ================================

Every command takes ``--top eco_case`` and runs from the repository root, for
example::

    scripts/eco_patch.py tests/cases/eco/base.v tests/cases/eco/new.v OUT --top eco_case
    scripts/eco_patch.py tests/cases/eco/base.v tests/cases/eco/new.v \
        tests/cases/eco/broken_patch --top eco_case --verify-only

A FAIL exits with status 1. ``make eco-cases`` (``scripts/eco_cases.sh``)
runs every case of the table and checks its exit status and the line that
names its result, and ``make ci`` runs it.

2 The broken patch
==================

``broken_patch/patch.json`` and ``patch.v`` were written by
``scripts/eco_patch.py`` from ``base.v`` and ``new.v``. The cell ``u_gate``
of ``patch.v`` was then changed from an AND to an OR by hand, so the splice
check must report the compare point of ``r1``.
