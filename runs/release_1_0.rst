Release 1.0
===========

Release 1.0 is commit 0afa63b. Both revisions were built and signed off from a fresh clone of that commit with an empty ``build`` folder (a link to a new folder under ``/var/cache``) and an empty home folder, on 8 threads. Later commits add only records and documents, and no build input.

make signoff
------------

``make signoff`` ran for 69 minutes. It rebuilt both layouts from the RTL and the drop's patches through synthesis, floorplan, placement, clock tree, routing, the final report, the GDS and the timing ECO, ran the whole sign-off on each, and then the project's own checks on each final layout. The drop's layout stages were started a minute after the target, by ``make drop-eco`` beside it, so that they ran while the base's sign-off did, and the target found them built.

The rebuilt final DEFs are byte for byte those of runs hold-3 (base) and drop-1 (drop), and the sign-off's record check compared each run's main figures with ``runs/signoff.csv`` as runs signoff-8 and drop-signoff-1 wrote it:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both layouts except the drop's utilization, which is the miss listed in ``signoff/pending``. The target therefore ended with status 2.

::

  base: 36 passed, 0 failed (floorplan and scan targets, utilization 49.4%)
        check_vt: PASS, scan_shift: PASS (16 chains flushed, 19 s), xprop_check: PASS, clock_report: PASS
  drop: FAIL: utilization 51.9% (8287 um2 of cells over 15971 um2), routed band 52.5% to 55.5% for 54% routed
        35 passed, 1 failed
        check_vt: PASS, scan_shift: PASS (16 chains flushed, 25 s), xprop_check: PASS, clock_report: PASS

Release bars
------------

``signoff run signoff/cc_engine.toml --release`` and ``signoff run signoff/cc_engine_drop.toml --release`` then ran in the same clone, each with its own output folder and 4 parallel checks.

::

  base: SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        (report.json: verdict PASS, release true, nothing left out; 48 minutes)
  drop: PASS  frozen       4 of 4 items passed, 223 s
        PASS  record       17 of 17 items passed, 0 s
        SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
        (report.json: verdict PASS, release true, nothing left out; 47 minutes)

The two release runs overlapped with the end of ``make signoff``: the base's started once the base's part of the target had passed, and the drop's once the drop's sign-off had passed, while its own checks were still running.

Not run
-------

No test-pattern tool read the scan chain order files, and the views were not rebuilt in the release clone (runs views-2 and views-3 wrote them from the same layouts). The drop's utilization miss stands, so the drop is released passing the sign-off command with its release bars but not signed off in full.
