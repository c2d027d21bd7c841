Release 1.1
===========

Release 1.1 was built in a fresh clone with an empty ``build`` folder (a link to a new folder under ``/var/cache``) and an empty home folder, on 8 threads. ``make signoff`` ran at commit ab0197c. The clone was then brought forward to commit 77321ca, whose changes since ab0197c are records, documents, two bad-input patches in ``tests/cases`` and the rehearsal's own mapping script, so no build input of either revision changed, and the rehearsal was built and signed off there. Release 1.1 is commit 77321ca.

make signoff
------------

``make signoff`` ran for 76 minutes, from 05:43 to 06:59. It rebuilt both layouts from the RTL and the drop's patches through synthesis, floorplan, placement with the spares and the scan stitch, clock tree with the crossing delay cells, routing, the final report, the GDS and the timing ECO, ran the whole sign-off on each, and then the project's own checks on each final layout. As for release 1.0, the drop's layout stages were started beside the target by ``make drop-eco`` while the base's sign-off ran, and the target found them built.

The rebuilt final DEFs are byte for byte those of runs spares-1 (base) and drop-spares-1 (drop), and the sign-off's record check compared each run's main figures with ``runs/signoff.csv`` as runs signoff-9 and drop-signoff-2 wrote it:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

The drop's frozen items were ports, pins, pin order and outline, each with 0 changes against the base's final layout. The project's own checks passed on both layouts, and the target ended with status 0:

::

  base: pass: utilization 50.0% (7991 um2 of cells over 15971 um2), routed band 48.5% to 51.5% for 50% routed
        36 passed, 0 failed; check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed, 16 s)
        xprop_check: PASS; clock_report: PASS (lead 40.3 ps, lag 60.6 ps at FF)
  drop: pass: utilization 52.5% (8391 um2 of cells over 15971 um2), routed band 50.5% to 53.5% for 52% routed
        36 passed, 0 failed; check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed, 88 s)
        xprop_check: PASS; clock_report: PASS (lead 43.8 ps, lag 60.9 ps at FF)

Release bars
------------

``signoff run signoff/cc_engine.toml --release`` and ``signoff run signoff/cc_engine_drop.toml --release`` then ran in the same clone, each with its own output folder and 4 parallel checks. The base's started at 06:20, once the base's part of the target had passed, and the drop's at 07:00, once the target had ended.

::

  base: SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        (report.json: verdict PASS, release true, nothing left out; 60 minutes)
  drop: PASS  frozen       4 of 4 items passed, 312 s
        PASS  record       17 of 17 items passed, 0 s
        SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
        (report.json: verdict PASS, release true, nothing left out; 59 minutes)

Rehearsal
---------

In the same clone at commit 77321ca, ``make rehearsal-eco`` made the metal-only ECO on the drop's rebuilt final layout, and ``make rehearsal-signoff`` signed it off, from 07:00 to 07:58. The patched DEF is byte for byte that of run rehearsal-5.

::

  PASS  frozen       5 of 5 items passed
        base_layers, ports, pins, pin_order, outline: 0 changes each
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 81
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its worst setup slack is +36.7 ps at SS and its worst hold slack +1.7 ps at FF. The rehearsal ships in no revision, so no release bars were run on it.

Also run
--------

CI (``.ci/run``, which calls ``make ci``) ran in another fresh clone of commit 77321ca with an empty home folder, beside the release runs, and ended with status 0 after 24 minutes. ``make slot-check``'s comparison with release 1.0's layout ran on the development layouts (runs slot-base and slot-drop), which the release run rebuilt byte for byte.

Not run
-------

The views were not rebuilt in the release clone (runs views-4 and views-5 wrote them from the same layouts). No test-pattern tool read the scan chain order files. The equivalence check of the rehearsal's patched netlist before routing was not run again, after it ended undecided twice (runs/rehearsal_eco.rst).
