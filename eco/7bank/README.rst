Seven-bank derivative patches
=============================

The derivative with seven banks (``cc_engine_7bank``) is kept as patches
against the base revision, whose ``rtl/``, ``tb/``, ``model/`` and
``design.json`` stay as they are. ``make 7bank-sources`` copies those four to
``build/7bank/src`` and applies the patches found here in this order:

=================  ====================================================
Patch              Changes
=================  ====================================================
``design.patch``   ``design.json``: the patched sources, ``flow/7bank.mk``
                   and the bench run ``+test=seven_banks``
``rtl.patch``      ``NUM_BANKS`` of ``cc_engine`` set to 7
``model.patch``    ``NUM_BANKS`` and the ``CONFIG`` value of the model
``tb.patch``       the bench at seven banks and its run ``seven_banks``
=================  ====================================================

The patches follow the rules of the drop's patches (``eco/drop``): each is
applied with ``patch -p1 --fuzz=0`` from the repository root, after the ones
before it, and a reject fails the copy. The design file names every source
under ``build/7bank/src``.

The derivative is signed off by ``signoff/cc_engine_7bank.toml``.
