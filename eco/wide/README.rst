Wide derivative patches
=======================

The derivative with one wide SRAM a bank (``cc_engine_wide``) is kept as
patches against the base revision, whose ``rtl/``, ``tb/``, ``model/`` and
``design.json`` stay as they are. ``make wide-sources`` copies those four to
``build/wide/src`` and applies the patches found here in this order:

=================  ====================================================
Patch              Changes
=================  ====================================================
``design.patch``   ``design.json``: the patched sources, the macro
                   fakeram_256x128 and ``flow/wide.mk``
``rtl.patch``      ``cc_sram`` 128 bits wide on one fakeram_256x128;
                   ``cc_bank`` with one ``u_sram``, state A in bits
                   63:0 and state B in bits 127:64
=================  ====================================================

The reference model and the testbench are the base's, unpatched, so the
derivative runs the locked bench as it stands. The corrected model of the
macro, ``model/fakeram_256x128.sv``, is a base file that sign-off and the
project's simulations name directly.

The patches follow the rules of the drop's patches (``eco/drop``): each is
applied with ``patch -p1 --fuzz=0`` from the repository root, after the ones
before it, and a reject fails the copy. The design file names every source
under ``build/wide/src``.

The derivative is signed off by ``signoff/cc_engine_wide.toml``.
