Release 1.5
===========

Release 1.5 adds the final RTL drop's speed grade ``cc_engine_drop_fast`` to the base revision, the final RTL drop, the base's speed grade and the two derivatives of release 1.4, whose layouts it keeps. It was built in a fresh clone of commit d2c1906 with an empty ``build`` folder and an empty home folder, on the machine of the development runs, in a folder where sign-off finds the project's locked files, so that the lock check applies. The commits after d2c1906 change documents and run records, the Makefile's ``clean`` target, and where the Makefile names the base's slot (commit 0c999f9, below), none of them an input of a layout.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--release`` built the six layouts, each from synthesis through its ECO, two at a time, then ran the whole sign-off on each with the release bars as its lane came free and the base's final layout existed, and then the project's own checks on each final layout. It ran alone on the machine but for the views of the drop's grade in the working build (run views-15-drop-fast) in its first minutes, and ended after 109 minutes (6,566 s) with status 2: five levels passed everything, and the wide derivative's sign-off failed its frozen check, which found no start file (``frozen.start: there is no file build/wide/slot/base_slot.def``, ``runs/signoff_excerpts/release-1.5-wide-1_summary.txt``). The Makefile named the base's slot as a prerequisite of the level's sign-off before it set the slot's name, so the prerequisite was empty and nothing made the slot in a clean build. How the release 1.4 build had the slot when its wide sign-off ran was not traced. Commit 0c999f9 sets the name at the top of the Makefile; with it pulled into the clone, ``make wide-revision-signoff SIGNOFF_FLAGS=--release`` wrote the slot from the rebuilt base's final DEF and ran the wide derivative's sign-off and own checks again on the same layout, with 12 parallel checks (run release-1.5-wide), which ended ``SIGNOFF PASS`` with status 0 in 1,238 s (lock 3/3, frozen 5/5, record 17/17; report.json release true, nothing left out), and whose own checks passed again (``runs/signoff_excerpts/release-1.5-wide_summary.txt``). Each level's sign-off ran once, with ``--release``: a run with the release bars is the whole sign-off with nothing left out and nothing pending, so each run below is both the level's sign-off of the release build and its release run. Every level's build inputs changed in content in this release (the shared scripts ``flow/padding.tcl``, ``flow/place_repair.tcl``, ``flow/macros_wide.tcl``, ``scripts/sram_floorplan.py`` and ``scripts/slot_def``), so every level ran with the release bars.

The rebuilt final DEFs are byte for byte those of the runs that the records name:

===============  ==================================================================  ============================
Level            final DEF sha256                                                    the same as run
===============  ==================================================================  ============================
base             0b3ef5a88cf96c5cf424fe3bd61a4e5b97f8ca69458deae6ca09144ef9f82295    spares-1 (release 1.1)
drop             9f72f7b01d1bd688b7623ab2bcb5b606a3346d0a52da8bcd1d69ec77249b532c    drop-spares-1 (release 1.1)
grade            6c72a0d0ae149ea982e46de19cbca6509023b715942fa31cd04d6d43617fdc18    fast-3 (release 1.2)
drop's grade     0a0ced02c21ebaccd32bf2fa0f7710ef60e8b324d1128926e03e8439b876a1bb    drop-fast-4
seven banks      a30a377997230a90fb1886f12176dc1a58718a76e2cbd53cc91a3f11f631c4da    7bank-4 (release 1.4)
wide             bc21f6bf6368f23cf2f3b05cf308c9af35ee9ef7237b4ebc08462523a975b9d0    wide-7 (release 1.4)
===============  ==================================================================  ============================

So the level settings that this release adds to the shared scripts (``PLACE_PADDING_MORE`` and ``PLACE_PORT_BUFFERS_AGAIN``) leave the other levels as they were, and the wide derivative's mended scripts (finding F1) rebuild its layout as run wide-7, as run wide-f1-1 had shown in the working build.

All six levels' sign-offs ended ``SIGNOFF PASS`` with the release bars, the wide derivative's in its second run, each lock check passed on seven locked files, and its ``record`` check compared the run's main figures with ``runs/signoff.csv`` (``runs/signoff_excerpts/release-1.5-*_summary.txt``):

::

  SIGNOFF PASS cc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (lock 3/3, record 17/17)
  SIGNOFF PASS cc_engine_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults        (lock 2/2, frozen 4/4, record 17/17)
  SIGNOFF PASS cc_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults        (lock 3/3, frozen 4/4, record 17/17)
  SIGNOFF PASS cc_engine_drop_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults   (lock 3/3, frozen 4/4, record 17/17)
  SIGNOFF PASS cc_engine_7bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (lock 3/3, record 17/17)
  SIGNOFF FAIL cc_engine_wide: 29 passed; failed: frozen (no start file; see above)
  SIGNOFF PASS cc_engine_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults        (second run; lock 3/3, frozen 5/5, record 17/17)

The frozen items of the drop and both grades were ports, pins, pin order and outline against the base's final layout, and those of the wide derivative the same against the base's slot, the base's final DEF without its SRAMs, with the core taken from the rows excepted. Each report.json reads verdict PASS, release true and nothing left out. The project's own checks passed on all six final layouts:

::

  base, drop, grade, drop's grade: 36 passed, 0 failed (floorplan); check_spares: PASS; check_vt: PASS;
               scan_shift: PASS (16 chains flushed); xprop_check: PASS; clock_report: PASS
  seven banks: 45 passed, 0 failed (floorplan); the same five PASS
  wide:        43 passed, 0 failed (floorplan); the same five PASS, after each of its two sign-off runs

Figures
-------

The figures are those of the runs that made the layouts (``runs/signoff_excerpts/release-1.5-*_timing.txt`` for the slack, clocks and IR items with their endpoints):

=============================  ==========  ==========  ==========  ============  ===========  ==========
Figure                         base        drop        grade       drop's grade  seven banks  wide
=============================  ==========  ==========  ==========  ============  ===========  ==========
``clk`` period (ps)            941.2       941.2       888.9       888.9         941.2        941.2
worst setup slack, SS (ps)     +36.4       +37.6       +35.1       +26.9         +26.5        +54.5
worst hold slack, FF (ps)      +3.4        +1.7        +5.9        +7.2          +7.7         +6.5
power (mW)                     94.65       94.31       100.75      99.89         107.14       77.24
static IR drop, worst rail     1.12%       1.12%       1.19%       1.19%         1.12%        1.01%
=============================  ==========  ==========  ==========  ============  ===========  ==========

(runs release-1.5-base, release-1.5-drop, release-1.5-fast, release-1.5-drop-fast, release-1.5-7bank and release-1.5-wide; the wide derivative's from its second run)

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each level's sign-off in this build, and what limits each (finding F3). Each level's own record names them too.

* base: setup +36.4 ps, ``u_regs.ack_count[0]`` to ``[31]``, the 32-bit ACK counter's carry; hold +3.4 ps, ``scan_in[13]`` into its chain's first flop, an input path limited by the input delay of 0 and the 5 ps hold margin (runs/layouts_1_1.rst);
* drop: setup +37.6 ps, ``host_window_c6[17]`` to ``u_host_update.increase_high_c7[30]``, the host loop's multiply; hold +1.7 ps, ``ack_desc[137]`` to ``u_intake.desc[137]``, an input path (runs/layouts_1_1.rst);
* grade: setup +35.1 ps, ``rate_ready`` to ``u_out_fifo.count[4]``, limited by the port budget in picoseconds; hold +5.9 ps, ``scan_in[13]`` into a scan flop (runs/speed_grade.rst);
* drop's grade: setup +26.9 ps, ``u_host_update.increase_low_c7[0]`` to ``step_c8[21]``, the host loop's multiply halves; hold +7.2 ps, ``axi_request_data[9]`` to ``u_regs.command_handle[9]``, an ``axi_clk`` to ``clk`` crossing limited by the 30 ps phase allowance (runs/drop_speed_grade.rst);
* seven banks: setup +26.5 ps, ``host_window_c6[14]`` to ``u_host_update.increase_high_c7[42]``, the host loop's multiply; hold +7.7 ps, a crossing into a parameter register (runs/derivative_7bank.rst);
* wide: setup +54.5 ps, ``u_target.host_recip_c3[1]`` to ``u_target.host_gain_c4[10]``, the target unit's gain product from the host reciprocal; hold +6.5 ps, ``scan_in[14]`` into a scan flop, an input path (runs/derivative_wide.rst).

Views and CI
------------

The drop's grade's views (run views-15-drop-fast, ``runs/views.rst``) were written in the working build from the final database of run drop-fast-4, which the release build rebuilt byte for byte, and not again in the release build. The views of the other five levels are those of their releases (runs views-12, views-14-7bank and views-14-wide), whose layouts are unchanged.

``make ci`` ran in a clean clone of commit 94b1afd, whose build inputs are those of d2c1906, with an empty home folder, alone on the machine, and passed in 1,311 s, 22 minutes (run ci-15). It runs the six levels as lanes, two side by side at the pinned threads, after the patched sources are made once (finding F2):

::

  ci lane drop: passed in 555 s
  ci lane wide: passed in 566 s
  ci lane base: passed in 452 s
  ci lane 7bank: passed in 461 s
  ci lane fast: passed in 280 s
  ci lane drop_fast: passed in 301 s
  rc 0 in 1311 s

The lanes ran in the order wide, drop, base, seven banks, drop's grade, grade, two at a time. Release 1.4's five levels, one after another, had taken 61 minutes beside that release build (run ci-14), and release 1.3's four 31 minutes alone (run ci-13b).

CI after the release record
---------------------------

``.ci/run`` ran again in a clean clone of commit ed9c76c, which holds the slot fix and the release records, with an empty home folder and a bare environment, alone on the machine, and passed in 1,419 s, 24 minutes (run ci-16; lanes: drop 589 s, wide 611 s, base 516 s, seven banks 530 s, grade 271 s, drop's grade 313 s). Afterwards the open items were written into ``signoff/pending``, a row each with its figure under keys of the project's own; ``signoff lock`` passed with it, and sign-off's lock check and the drop's grade's early checks on the CI clone's placed layout read it and ended as before. No sign-off or CI run was made with the file beyond those.
