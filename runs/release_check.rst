Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit 8fdf368, with an empty ``build`` folder (run signoff-6). It rebuilt the layout from the RTL through synthesis, floorplan, placement, clock tree, routing, the final report, the GDS and the timing ECO, then ran the whole sign-off and the project's own checks on the result. The layout took about 12 minutes and the sign-off 33 minutes, on 8 threads, beside a CI run on the same machine.

The rebuilt layout is the one of run eco-3: the same cell count (48,978), cell area (8,086.0 um2), wire length (331,020 um) and slacks. The sign-off's record check, which compares its main figures with ``runs/signoff.csv`` as run signoff-5 wrote it, passed all 17 of them.

::

  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=8086 wire_length_um=3.3102e+05 power_mw=94.693 period_ns=0.94118
           setup_slack_ns=0.032105 hold_slack_ns=0.004245 timed_endpoints=46806 exceptions=2 ...
  SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout:

::

  pass: utilization 50.6% (8086 um2 of cells over 15971 um2), routed band 48.5% to 51.5% for 50% routed
  38 passed, 0 failed
  check_vt: PASS
  scan_shift: PASS (16 chains flushed, 20 s)
  xprop_check: PASS (no unknown control output after reset, 1 s)
  clock_report: PASS

The smallest SRAM clock lead at FF on the extracted wires was 56.9 ps (bank 5's SRAM B, over its earliest input register), against the 50 ps that the plan asks for. The whole summary is in ``runs/signoff_excerpts/signoff-6_summary.txt``.
