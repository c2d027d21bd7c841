Release 1.2
===========

Release 1.2 adds the speed grade ``cc_engine_fast`` to the base revision and the final RTL drop of release 1.1. It was built in a fresh clone with an empty ``build`` folder (a link to a new folder under ``/var/cache``) and an empty home folder, on a machine of the project's kind that had been replaced since the grade's development runs, so that nothing from those runs was left on it. The flow ran on 8 threads. ``make signoff`` ran at commit 2c5f285, which holds every build input of the three levels as released. The commits after it, up to commit 3a9a563, add records, documents and pictures only, so no build input of any level changed. Release 1.2 is commit 3a9a563.

make signoff
------------

``make signoff`` ran for 76 minutes, from 11:46 to 13:03. It rebuilt each layout from the RTL (the drop's from its patches) through synthesis, floorplan, placement with the spares and the scan stitch, clock tree with the crossing delay cells, routing, the final report, the GDS and the timing ECO, ran the whole sign-off on each, and then the project's own checks on each final layout. As for releases 1.0 and 1.1, the drop's and the grade's layout stages were started beside the target (``make drop-eco`` and ``make fast-eco``, both ended at 11:51), and the target found them built.

The rebuilt final DEFs are byte for byte those of the runs that the records name:

===========  ==================================================================  ============================
Level        final DEF sha256                                                    the same as run
===========  ==================================================================  ============================
base         0b3ef5a88cf96c5cf424fe3bd61a4e5b97f8ca69458deae6ca09144ef9f82295    spares-1 (release 1.1)
drop         9f72f7b01d1bd688b7623ab2bcb5b606a3346d0a52da8bcd1d69ec77249b532c    drop-spares-1 (release 1.1)
grade        6c72a0d0ae149ea982e46de19cbca6509023b715942fa31cd04d6d43617fdc18    fast-3
===========  ==================================================================  ============================

Every sign-off ended ``SIGNOFF PASS``, its ``lock`` check included, and its ``record`` check compared the run's main figures with ``runs/signoff.csv`` (``runs/signoff_excerpts/release-1.2-*_summary.txt``):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 230 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 246 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen items of the drop and the grade were ports, pins, pin order and outline, each with 0 changes against the base's final layout, which the target had rebuilt first. The project's own checks passed on all three layouts, and the target ended with status 0:

::

  base:  pass: utilization 50.0% (7991 um2 of cells over 15971 um2), routed band 48.5% to 51.5% for 50% routed
         36 passed, 0 failed; check_spares: PASS; check_vt: PASS (SLVT 7.9%); scan_shift: PASS (16 chains flushed, 12 s)
         xprop_check: PASS; clock_report: PASS (lead 40.3 ps, lag 60.6 ps at FF)
  drop:  pass: utilization 52.5% (8391 um2 of cells over 15971 um2), routed band 50.5% to 53.5% for 52% routed
         36 passed, 0 failed; check_spares: PASS; check_vt: PASS (SLVT 6.9%); scan_shift: PASS (16 chains flushed, 11 s)
         xprop_check: PASS; clock_report: PASS (lead 43.8 ps, lag 60.9 ps at FF)
  grade: pass: utilization 50.8% (8107 um2 of cells over 15971 um2), routed band 48.5% to 51.5% for 50% routed
         36 passed, 0 failed; check_spares: PASS; check_vt: PASS (SLVT 10.4%); scan_shift: PASS (16 chains flushed, 10 s)
         xprop_check: PASS; clock_report: PASS (lead 41.5 ps, lag 60.6 ps at FF)

The clock reports read the phase allowance from the constraints that each level times with (``constraints/func.sdc`` for the base and the drop, ``constraints/fast/func.sdc`` for the grade), 30.0 ps in each, and found the timer adding the same 30.0 ps between the clocks.

Release bars
------------

``signoff run --release`` then ran in the same clone on all three levels, each with its own output folder and 4 parallel checks: the grade's and the drop's from 12:07, once their layouts were built, and the base's from 12:27, once the base's part of the target had passed. The base's and the drop's build inputs had changed with the grade (three shared scripts, below), so all three ran.

::

  base:  SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
         (report.json: verdict PASS, release true, nothing left out; 39 minutes)
  drop:  PASS  frozen       4 of 4 items passed, 208 s
         SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
         (report.json: verdict PASS, release true, nothing left out; 43 minutes)
  grade: PASS  frozen       4 of 4 items passed, 198 s
         SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
         (report.json: verdict PASS, release true, nothing left out; 40 minutes)

Their figures are those of the runs that made the layouts (``runs/signoff_excerpts/release-1.2-release_bars.txt``):

=============================  ==========  ==========  ==========
Figure                         base        drop        grade
=============================  ==========  ==========  ==========
``clk`` period (ps)            941.2       941.2       888.9
worst setup slack, SS (ps)     +36.4       +37.6       +35.1
worst hold slack, FF (ps)      +3.4        +1.7        +5.9
power (mW)                     94.65       94.31       100.75
static IR drop, worst rail     1.12%       1.12%       1.19%
=============================  ==========  ==========  ==========

The base and the drop as released
---------------------------------

The grade changed three scripts that the base's and the drop's layouts also run: the scan stitch (a setting that places the stitch's lockup latches at the launching flop before the clock tree, off unless the grade's settings set it), the crossing hold repair (ports left to the general repair) and both chain tracers (clock inverters followed). Their defaults leave the base and the drop as they were. A clean clone at commit f63412c rebuilt both layouts (run rebuild-1.1-check), and the release build rebuilt them again, and each time the final DEFs came out byte for byte those of release 1.1 (the table above).

Also in the release build
-------------------------

* ``make views`` wrote the hand-off views of all three levels from the rebuilt final databases and passed (run views-12, ``runs/views.rst``): 403 signal pins in the netlist, the LEF and each Liberty view, the 228 x 114 um outline, and the chain order traced and all 16 chains flushed in each level. The crossing slacks of its Liberty sessions equal those of runs views-4, views-5 and views-6.
* ``make unit-picture`` drew the placement by unit of the three levels (run units-12, the plan's section on placement).
* ``make rehearsal-equiv`` proved the rehearsal's patched netlist, before routing, equal to the rehearsal's RTL, with the register map that the patch's first stage writes, in 45 s (run rehearsal-equiv-2).
* ``make rehearsal-eco`` made the metal-only ECO on the drop's rebuilt layout again: 81 nets routed again, no cell changed, no routing violation, and the flow's slack of run rehearsal-5 (+11.5 ps setup, +5.1 ps hold). Its sign-off, ``make rehearsal-signoff``, is given below. The rehearsal ships in no revision, so no release bars were run on it.

``make rehearsal-signoff`` signed the rehearsal off in the same clone, from 12:55 to 13:31, with 4 parallel checks (run release-1.2-rehearsal, ``runs/signoff_excerpts/release-1.2-rehearsal_summary.txt``):

::

  PASS  frozen       5 of 5 items passed
        base_layers, ports, pins, pin_order, outline: 0 changes each
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 81
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its worst setup slack is +36.7 ps at SS and its worst hold slack +1.7 ps at FF, as in release 1.1.

Not run
-------

No test-pattern tool read the scan chain order files. The patched DEF of the rehearsal has no earlier digest on record, so it was compared with run rehearsal-5 by its figures alone.
