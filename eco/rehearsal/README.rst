Rehearsal change patches
========================

The rehearsal change moves the final RTL drop's profile window from 0x100 to
0x200 and adds the read-only register ``PROFILE_STATUS`` at 0x070, as the
interface document gives in its section Rehearsal change. It rehearses the
metal-only ECO path on the drop's routed layout. No customer asked for it, and
it ships in no revision.

The patches are made against the drop's patched sources, as
``make drop-sources`` writes them to ``build/drop/src``.
``make rehearsal-sources`` copies that folder to ``build/rehearsal/src`` and
applies the patches found here in the drop's order:

=================  ====================================================
Patch              Changes
=================  ====================================================
``design.patch``   ``design.json``, to name the sources under
                   ``build/rehearsal/src``
``rtl.patch``      ``rtl/cc_regs.sv``
``model.patch``    ``model/cc_model_pkg.sv``
``tb.patch``       ``tb/cc_engine_tb.sv``
=================  ====================================================

The rules of the drop's patches hold here too: ``patch -p1`` inside the copy,
no fuzz, and a copy that fails when the design file names a source outside
``build/rehearsal/src``. ``make rehearsal-function`` runs sign-off's function
checks (lock, design, bench, coverage and mutants) with
``signoff/cc_engine_rehearsal.toml``, and ``make rehearsal-synth`` synthesizes
the patched RTL to ``build/rehearsal/synth/cc_engine.v`` with the drop's
recipe.

Beside the patches lie the two inputs of the metal-only ECO. ``delta.sv`` is
the change stated as logic beside the drop's routed netlist: its inputs are
nets of that netlist and its outputs take over the data inputs of the answer
registers. ``bindings`` names, for each of its ports, the net or pin of the
routed netlist, and the two address registers whose clk-domain loads change
over to move the profile window. ``make rehearsal-eco`` synthesizes the logic
onto the spare masters, gives its cells spares, routes the touched nets, times
the result and writes its GDS, and ``make rehearsal-signoff`` signs it off.
