Release 1.4
===========

Release 1.4 adds the wide derivative ``cc_engine_wide`` to the base revision, the final RTL drop, the speed grade and the seven-bank derivative of release 1.3, whose layout it replaces with that of run 7bank-4. It was built in a fresh clone with an empty ``build`` folder and an empty home folder, on the machine of the development runs, in a folder where sign-off finds the project's locked files, so that the lock check applies in every run. The clone was made at commit c734b45, which holds every build input of the five levels as released and the wide derivative's row of ``runs/signoff.csv``, and ``make signoff`` ran there from 23:21 to 01:31 with two levels side by side (``SIGNOFF_PARALLEL`` 2), each on the flow's 8 threads. The commits after it, up to the release commit, change records, documents and the run table only, so no build input of any level changed.

make signoff
------------

``make signoff`` built the five layouts, each from synthesis through its ECO, two at a time, then ran the whole sign-off on each as its lane came free and the base's final layout existed, and then the project's own checks on each final layout. It ended with status 0 in 130 minutes, beside the release runs below and a CI run.

The rebuilt final DEFs are byte for byte those of the runs that the records name:

===============  ==================================================================  ============================
Level            final DEF sha256                                                    the same as run
===============  ==================================================================  ============================
base             0b3ef5a88cf96c5cf424fe3bd61a4e5b97f8ca69458deae6ca09144ef9f82295    spares-1 (release 1.1)
drop             9f72f7b01d1bd688b7623ab2bcb5b606a3346d0a52da8bcd1d69ec77249b532c    drop-spares-1 (release 1.1)
grade            6c72a0d0ae149ea982e46de19cbca6509023b715942fa31cd04d6d43617fdc18    fast-3 (release 1.2)
seven banks      a30a377997230a90fb1886f12176dc1a58718a76e2cbd53cc91a3f11f631c4da    7bank-4
wide             bc21f6bf6368f23cf2f3b05cf308c9af35ee9ef7237b4ebc08462523a975b9d0    wide-7
===============  ==================================================================  ============================

The base's, the drop's and the grade's are those of release 1.3, so the SRAM master and the SRAMs a bank, now settings of the shared scripts (macro placement, power grid, tap cut, SRAM clock buffers, spares, synthesis and the constraints' SRAM derate), leave them as they were. The seven-bank derivative's layout changed by its own setting alone: with ``SRAM_CLOCK_LEAD_SLOW`` at release 1.3's 100 ps on the command line, the scripts of this release rebuilt release 1.3's layout byte for byte (84236505…, run bytecheck-7bank-lead100), and the base, the drop and the grade came out the same before the release build as well (runs bytecheck-base, bytecheck-fast and bytecheck-drop).

Every sign-off ended ``SIGNOFF PASS`` with its lock check passed, and its ``record`` check compared the run's main figures with ``runs/signoff.csv`` (``runs/signoff_excerpts/release-1.4-*_summary.txt``):

::

  SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed
  SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed
  SIGNOFF PASS cc_engine_7bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS cc_engine_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       5 of 5 items passed

Each record check passed 17 of 17 items. The frozen items of the drop and the grade were ports, pins, pin order and outline against the base's final layout, and those of the wide derivative the same against the base's slot, the base's final DEF without its SRAMs, with the core taken from the rows excepted. The project's own checks passed on all five final layouts:

::

  base:        36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
               xprop_check: PASS; clock_report: PASS
  drop:        36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
               xprop_check: PASS; clock_report: PASS
  grade:       36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
               xprop_check: PASS; clock_report: PASS
  seven banks: 45 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
               xprop_check: PASS; clock_report: PASS
  wide:        43 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
               xprop_check: PASS; clock_report: PASS

Release bars
------------

``signoff run --release`` ran in the same clone on all five levels, each with its own output folder and 4 parallel checks, beside ``make signoff``: the seven-bank derivative's from 23:33 to 00:52 and the wide derivative's from 00:01 to 01:06. The base's, the drop's and the grade's build inputs changed in content (the shared scripts above) while their layouts rebuilt byte for byte, so their release runs ran too, from 01:12 to 02:07 (base and grade) and to 02:14 (drop), beside the last sign-off of ``make signoff`` and a CI run.

::

  seven banks: SIGNOFF PASS cc_engine_7bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
               PASS  lock 3 of 3; PASS  record 17 of 17
  wide:        SIGNOFF PASS cc_engine_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
               PASS  lock 3 of 3; PASS  frozen 5 of 5; PASS  record 17 of 17
  base:        SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
               PASS  lock 3 of 3; PASS  record 17 of 17
  drop:        SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
               PASS  lock 2 of 2; PASS  frozen 4 of 4; PASS  record 17 of 17
  grade:       SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
               PASS  lock 3 of 3; PASS  frozen 4 of 4; PASS  record 17 of 17
  (report.json of each: verdict PASS, release true, nothing left out)

Their figures are those of the runs that made the layouts (``runs/signoff_excerpts/release-1.4-release_bars.txt``):

=============================  ==========  ==========  ==========  ===========  ==========
Figure                         base        drop        grade       seven banks  wide
=============================  ==========  ==========  ==========  ===========  ==========
``clk`` period (ps)            941.2       941.2       888.9       941.2        941.2
worst setup slack, SS (ps)     +36.4       +37.6       +35.1       +26.5        +54.5
worst hold slack, FF (ps)      +3.4        +1.7        +5.9        +7.7         +6.5
power (mW)                     94.65       94.31       100.75      107.14       77.24
static IR drop, worst rail     1.12%       1.12%       1.19%       1.12%        1.01%
die (um)                       228 x 114   228 x 114   228 x 114   240.192 x    228 x 114
                                                                   120.096
=============================  ==========  ==========  ==========  ===========  ==========

(runs release-1.4-base, release-1.4-drop, release-1.4-fast, release-1.4-7bank and release-1.4-wide)

Views and CI
------------

The wide derivative's views (run views-14-wide) and the seven-bank derivative's (run views-14-7bank) were written in the working build from the final databases of runs wide-7 and 7bank-4, which the release build rebuilt byte for byte, and not again in the release build. The views of the base, the drop and the grade are those of release 1.2 (run views-12), whose layouts are unchanged.

``make ci`` ran in a clean clone of commit c734b45 with an empty home folder and passed in 61 minutes (run ci-14), beside the release build's two sign-off lanes and two release runs, at a load of 25 to 32 on 15 cores. With both derivatives it runs each level's function checks, synthesis, placement, equivalence of the placed netlist, early checks and the threshold-voltage and floorplan checks, and the wide derivative's bench on the kit's SRAM model, which must fail. It was not timed alone on the machine, so its time in an unloaded CI run, against the 45 minutes aimed at, is not measured here. Release 1.3's four levels took 31 minutes alone (run ci-13b).
