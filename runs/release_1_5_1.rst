Release 1.5.1
=============

Release 1.5.1 is release 1.5 with one change after the RTL freeze: every assertion of the RTL and of the drop's RTL patch is off while ``scan_en`` is 1 and at the first edge after it (commit c8c313e; the plan, section RTL freeze, records it with its reason). The bench's core reset run now ends with a scan shift entered while a parameter write is handed over and unanswered, followed by both resets, and that run failed on every level before the change. No logic changed, so no layout changed: every level's final layout rebuilt byte for byte, and every level passed sign-off again with the new bench.

Why the RTL changed
-------------------

In scan shift both clock ports run at 100 MHz in phase, ``scan_en`` opens every clock gate and the SRAM chip enables are held low. The RTL's assertions were disabled by the resets alone, so they judged the shift as functional operation. The core reset run's new case (the task ``scan_shift_then_reset``: a write of 8000 to ``FABRIC_BASE`` with ``axi_bready`` low, 64 cycles of shift with random ``scan_in``, then both resets for 6 cycles, register reads, a flow initialization, 40 ACKs and a flow read) failed with the RTL of commit c8c28e4 and the locked bench, in the simulator that sign-off uses (``BENCH_TESTS=core_reset``):

::

  base, seven banks, wide:  %Error: cc_regs.sv:382: Assertion failed in cc_engine_tb.dut.u_regs
                            ($changed(crossing) |-> phase || $past(crossing_clear): with both clocks at one rate
                            the phase never matches while the request crosses)
  drop:                     %Error: cc_regs.sv:478: Assertion failed in cc_engine_tb.dut.u_regs
                            (the profile assertion: the open gates load the held request data into every profile)
  rehearsal change:         %Error: cc_regs.sv:493: Assertion failed in cc_engine_tb.dut.u_regs (the same assertion)

Every assertion now carries ``scan_en`` in its disable condition and ``!$past(scan_en)`` in its antecedent, since a ``$changed`` or ``$past`` term at the first edge after the shift samples the shift's state. ``cc_axi_slave`` and ``cc_intake`` take ``scan_en`` as an input that only their assertions read. With the change every run of the bench passes on the base, the drop, both derivatives and the rehearsal change, in the two-state simulator that sign-off uses and in the four-state one (``make bench`` and ``make bench-4state`` for each). Synthesis of the base, the drop, both derivatives and the rehearsal change gave netlists identical byte for byte to those of commit c8c28e4, synthesized side by side in a clone of that commit.

What the change does not cover: a functional cycle after a shift and before the resets, such as a capture cycle of a test pattern run on the RTL, starts from an undefined state, and an assertion may fail there. The interface now says that the state after a shift is undefined until both resets, and no run of the bench makes such a cycle (the verification plan, Known limits of the bench).

make signoff
------------

``make signoff`` ran in a fresh clone of commit d243ceb at ``/work/rel151``, where sign-off's lock check applies, with an empty ``build`` folder (a link to a new folder under ``/var/cache``) and an empty home folder, alone on the machine. It rebuilt the six layouts, each from synthesis through its ECO, two at a time, ran the whole sign-off on each as its lane came free, and then the project's own checks on each final layout. It ended with status 0 after 50 minutes (2,990 s wall clock; its largest process took 7.5 GB), every level passing in the one run, where release 1.5's ``make signoff`` had ended with status 2 and needed a second run of the wide derivative's sign-off. Without the release bars: the project's open items stand in ``signoff/pending`` under keys of its own, and a run with ``--release`` may leave nothing open.

Every final DEF is byte for byte that of release 1.5:

===============  ==================================================================  ============================
Level            final DEF sha256                                                    the same as run
===============  ==================================================================  ============================
base             0b3ef5a88cf96c5cf424fe3bd61a4e5b97f8ca69458deae6ca09144ef9f82295    spares-1 (release 1.1)
drop             9f72f7b01d1bd688b7623ab2bcb5b606a3346d0a52da8bcd1d69ec77249b532c    drop-spares-1 (release 1.1)
grade            6c72a0d0ae149ea982e46de19cbca6509023b715942fa31cd04d6d43617fdc18    fast-3 (release 1.2)
drop's grade     0a0ced02c21ebaccd32bf2fa0f7710ef60e8b324d1128926e03e8439b876a1bb    drop-fast-4 (release 1.5)
seven banks      a30a377997230a90fb1886f12176dc1a58718a76e2cbd53cc91a3f11f631c4da    7bank-4 (release 1.4)
wide             bc21f6bf6368f23cf2f3b05cf308c9af35ee9ef7237b4ebc08462523a975b9d0    wide-7 (release 1.4)
===============  ==================================================================  ============================

Sign-off of each level (``runs/signoff_excerpts/release-1.5.1-*_summary.txt`` and ``_timing.txt``):

::

  release-1.5.1-base       SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-1.5.1-drop       SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-1.5.1-fast       SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-1.5.1-drop-fast  SIGNOFF PASS cc_engine_drop_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-1.5.1-7bank      SIGNOFF PASS cc_engine_7bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-1.5.1-wide       SIGNOFF PASS cc_engine_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench check ran the locked bench, the core reset run with its scan shift case included, on the RTL (15 items for the base, the grade and the wide derivative, 16 for the drop, the drop's grade and the seven-bank derivative), and the gate simulation check ran it on the netlists (22 or 24 items); every item passed. Lock 3 of 3 in each level (2 of 2 in the drop), frozen 4 of 4 in the drop and both grades and 5 of 5 in the wide derivative, record 17 of 17 in each. Coverage is 99.735% of lines and 99.67% of branches in the base, the grade and both derivatives, 99.742% and 99.675% in the drop and its grade; mutants 28 of 30 caught and 19 of 20 control mutants, in every level. The slack, clocks and IR excerpts hold the same items, figures and endpoints as release 1.5's, as the layouts are the same; the figures and worst paths of ``runs/release_1_5.rst`` stand.

The project's own checks passed on every final layout:

::

  base, drop, grade, drop's grade: 36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS;
               scan_shift: PASS (16 chains flushed); xprop_check: PASS; clock_report: PASS
  seven banks: 45 passed, 0 failed (floorplan); the same five PASS
  wide:        43 passed, 0 failed (floorplan); the same five PASS

``make lockup-latches`` read where each level's lockup latch stands in these final layouts (``runs/lockup_latches.txt``): in every level beside the first ``axi_clk`` flop of chain 15, 0.4 to 1.0 um from it (10.7 um in the base), on the ``clk`` leaf net of the flop that launches into it, 32.2 to 112.7 um away.

Views
-----

The views of every level are those of release 1.5 (runs views-12, views-14-7bank, views-14-wide and views-15-drop-fast), since the netlists and the final layouts are unchanged; none were written again.

The rehearsal change
--------------------

The rehearsal of a metal-only change on the drop's layout ships in no revision and is not a level of ``make signoff``. Since its bench failed at the profile assertion before the change, ``make rehearsal-signoff`` ran in the same clone after ``make signoff``, beside the CI run below for nearly all of its time: it made the rehearsal's patch on the drop's final layout, routed it and ran the whole sign-off, and ended with status 0 after 15 minutes (run release-1.5.1-rehearsal, ``runs/signoff_excerpts/release-1.5.1-rehearsal_*``): ``SIGNOFF PASS cc_engine_rehearsal: 30 passed``, lock 2 of 2, frozen 5 of 5, bench 16 of 16 and gate simulation 24 of 24 with the new bench, setup +36.7 ps at SS and hold +1.7 ps at FF, the figures of ``runs/rehearsal_eco.rst``. Its final DEF's SHA-256 begins e748eee8; no earlier record gives that hash, so this run does not show the patched layout byte for byte.

CI
--

``.ci/run`` ran in a clean clone of commit b4c4af6, which holds the release record above, with an empty home folder and a bare environment, and passed in 811 s, 14 minutes (run ci-17). It ran beside the rehearsal's sign-off from start to end. Lanes:

::

  ci lane wide: passed in 339 s
  ci lane drop: passed in 352 s
  ci lane base: passed in 298 s
  ci lane 7bank: passed in 311 s
  ci lane drop_fast: passed in 154 s
  ci lane fast: passed in 147 s
  rc 0 in 811 s

Each lane ran sign-off's function checks with the new bench on its level (the grade's are the base's), and the flow through placement with its checks.
