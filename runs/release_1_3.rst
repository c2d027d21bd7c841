Release 1.3
===========

Release 1.3 adds the seven-bank derivative ``cc_engine_7bank`` to the base revision, the final RTL drop and the speed grade of release 1.2. It was built in a fresh clone with an empty ``build`` folder and an empty home folder, on the machine of the derivative's development runs. The flow ran on 8 threads. The clone was made at commit 90c2230, which holds every build input of the four levels as released, and the four layouts were built there. Before the sign-off runs it was brought to commit f3ad68c, which adds the derivative's row of ``runs/signoff.csv`` that its ``record`` check compares with, and records and documents. ``make signoff`` ran at commit f3ad68c. The commits after it, up to the release commit, change records, documents, pictures, a comment of the Makefile and ``tools/README.rst`` only, so no build input of any level changed. Release 1.3 is commit c6ac9d2. A later commit changed a comment of ``flow/7bank.mk`` and renamed the script that dumps the usage map, whose routing settings it now takes from the flow's file; the map it gave on the derivative's placement is byte for byte the one in this record.

make signoff
------------

The four layout stages were started first, in two lanes of two (``make eco`` then ``make fast-eco``, and ``make drop-eco`` then ``make 7bank-eco``), from 16:27 to 16:42. ``make signoff`` then ran from 16:59 to 19:20 (141 minutes, beside the release runs below and a CI run), found the four layouts built, ran the whole sign-off on each, one after the other, and then the project's own checks on each final layout. It ended with status 0.

The rebuilt final DEFs are byte for byte those of the runs that the records name:

===========  ==================================================================  ============================
Level        final DEF sha256                                                    the same as run
===========  ==================================================================  ============================
base         0b3ef5a88cf96c5cf424fe3bd61a4e5b97f8ca69458deae6ca09144ef9f82295    spares-1 (release 1.1)
drop         9f72f7b01d1bd688b7623ab2bcb5b606a3346d0a52da8bcd1d69ec77249b532c    drop-spares-1 (release 1.1)
grade        6c72a0d0ae149ea982e46de19cbca6509023b715942fa31cd04d6d43617fdc18    fast-3 (release 1.2)
derivative   84236505b4e50a4ba73b0d9514a98af0831916ec279884a349296ba9ebc1558c    7bank-3
===========  ==================================================================  ============================

Every sign-off ended ``SIGNOFF PASS``, and its ``record`` check compared the run's main figures with ``runs/signoff.csv`` (``runs/signoff_excerpts/release-1.3-*_summary.txt``):

::

  SIGNOFF PASS cc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 328 s
  SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed
  SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cc_engine_7bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone lay under ``/var/cache``, whose parent folder held no locked files when the base's sign-off started, so its ``lock`` check had nothing to compare (not applicable). The locked files were then put beside the clone, and the drop's, the grade's and the derivative's sign-offs ran the check and passed it. ``signoff run --only lock`` on the base's, the drop's and the derivative's configurations in the clone passed as well (3 of 3, 2 of 2 and 3 of 3 items), and so did ``signoff lock``. The frozen items of the drop and the grade were ports, pins, pin order and outline, each with 0 changes against the base's final layout. The project's own checks passed on all four layouts:

::

  base:  36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
         xprop_check: PASS; clock_report: PASS
  drop:  36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
         xprop_check: PASS; clock_report: PASS
  grade: 36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS; scan_shift: PASS (16 chains flushed)
         xprop_check: PASS; clock_report: PASS
  derivative: pass: utilization 50.1% (8469 um2 of cells over 16917 um2), routed band 48.5% to 51.5% for 50% routed
         pass: hard placement blockage over 7 of 7 pin channels
         pass: soft placement blockage at 7 of 7 channel mouths
         45 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS (SLVT 8.6%)
         scan_shift: PASS (16 chains flushed, 16 s); xprop_check: PASS; clock_report: PASS

Release bars
------------

``signoff run --release`` ran in the same clone on all four levels, each with its own output folder and 4 parallel checks, beside ``make signoff``: the derivative's and the drop's from 17:00 to 17:54, and the base's and the grade's from 17:54 to 19:00. The derivative's inputs are new. The base's, the drop's and the grade's build inputs had changed with the derivative (the SRAM placement and spare scripts, below), so all four ran.

::

  base:       SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  drop:       SIGNOFF PASS cc_engine_drop: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  grade:      SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  derivative: SIGNOFF PASS cc_engine_7bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  (report.json of each: verdict PASS, release true, nothing left out)

The derivative's and the drop's release runs started before the locked files were beside the clone, so their ``lock`` check was not applicable, and the base's and the grade's ran it and passed. Their figures are those of the runs that made the layouts (``runs/signoff_excerpts/release-1.3-release_bars.txt``):

=============================  ==========  ==========  ==========  ==========
Figure                         base        drop        grade       derivative
=============================  ==========  ==========  ==========  ==========
``clk`` period (ps)            941.2       941.2       888.9       941.2
worst setup slack, SS (ps)     +36.4       +37.6       +35.1       +43.1
worst hold slack, FF (ps)      +3.4        +1.7        +5.9        +7.0
power (mW)                     94.65       94.31       100.75      107.19
static IR drop, worst rail     1.12%       1.12%       1.19%       1.12%
die (um)                       228 x 114   228 x 114   228 x 114   240.192 x 120.096
=============================  ==========  ==========  ==========  ==========

The base, the drop and the grade as released
--------------------------------------------

The derivative changed two scripts that the other levels' layouts also run: the SRAM placement (the arrangement with the row flush with one core edge and bank 6's pair below it, used only where the settings name ``SRAM_ARRANGEMENT``) and the spare placement (a grid size and centres moved out of SRAM keep-outs, used only where the settings ask for them). Their defaults leave the other levels as they were. Before the release, the working build laid out all three again with both scripts in their final form (run rebuild-1.2-check), and the release build rebuilt them once more. Each time the final DEFs came out byte for byte those of release 1.2 (the table above). The project's clock report now expects two SRAMs a bank of the level that it checks, which is 12 in the three levels as before.

Also in the release build
-------------------------

The derivative's hand-off views were written before the release build, from the layout of run 7bank-3 in the working build (run views-13), which the release build rebuilt byte for byte. They were not written again in the release build, and neither were the views of the other three levels, whose layouts are those of release 1.2 (run views-12). ``make ci`` ran in a clean clone with an empty home folder beside the release build (run ci-13) and passed, in 48 minutes under the load of three sign-off runs, and again alone in 31 minutes (run ci-13b), also passing.

Not run
-------

No test-pattern tool read the scan chain order files. The rehearsal's metal-only ECO was not made again in the release build, and its sign-off was not run again, since neither the drop's layout nor the rehearsal's inputs changed.
