Final RTL drop patches
======================

The final RTL drop (eight traffic-class profiles) is kept as patches against
the signed-off base revision, whose ``rtl/``, ``tb/``, ``model/`` and
``design.json`` stay as they are. ``make drop-sources`` copies those four to
``build/drop/src`` and applies the patches found here in this order:

=================  ====================================================
Patch              Changes
=================  ====================================================
``design.patch``   ``design.json``
``rtl.patch``      files under ``rtl/``
``model.patch``    files under ``model/``
``tb.patch``       files under ``tb/``
=================  ====================================================

Any other ``*.patch`` file here is applied after these, in order of its name.

Every patch is applied with ``patch -p1`` from the repository root, so its
file names are those of the base (``a/rtl/cc_engine.sv``,
``b/rtl/cc_engine.sv``) and a new file comes from ``/dev/null``. A hunk that
needs fuzz counts as a reject, and a reject fails the copy. The patches must
therefore be made against the base sources as committed, each after the ones
before it in the order above.

The design patch must make the copied ``design.json`` name the patched files
by their path from the repository root, because synthesis, the bench and
sign-off read them from there: ``build/drop/src/rtl/...`` under ``files``,
``build/drop/src/model/...`` and ``build/drop/src/tb/...`` under ``bench``,
and ``build/drop/src/model/cc_model_pkg.sv`` as ``model``. The flow
configuration it names is ``flow/drop.mk``. ``make drop-sources`` fails when
the design file names a source outside ``build/drop/src`` or one that does
not exist, so until the design patch is here the drop does not build.

The drop is signed off by ``signoff/cc_engine_drop.toml``.
