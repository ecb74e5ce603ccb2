====
Runs
====

Each row is one run of the flow or the bench that decided something. The
records beside this file give the tool's own lines, the diagnosis and what
followed. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty. Figures before the clock tree use ideal clocks.

Flow runs
=========

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - zone-synth-1
     - zic_zone
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,147 cells, 891,274 um2 with macros
     - :doc:`zone-place-1`
   * - zone-place-1
     - zic_zone
     - detailed placement
     - -0.092
     - -0.09
     - -0.49 (before tree)
     - not run
     - not run
     - 33,695 cells, 48.0% utilization
     - :doc:`zone-place-1`
   * - zone-place-2
     - zic_zone
     - detailed placement, scan
     - -1.141
     - -53.6
     - -0.376 (before tree)
     - not run
     - not run
     - 34,342 cells, 48.4% utilization
     - :doc:`zone-place-2`
   * - zone-place-3
     - zic_zone
     - detailed placement, scan, timing repair
     - -0.076
     - -0.235
     - +0.015 (before tree)
     - not run
     - not run
     - 48.4% utilization
     - :doc:`zone-place-3`
   * - zone-route-1
     - zic_zone
     - clock tree, global route (failed)
     - -2.895 (false lockup paths)
     - -28.5
     - not read
     - 0 before repair, GRT-0116 after
     - not run
     - 37,345 cells
     - :doc:`zone-route-1`
   * - zone-route-2
     - zic_zone
     - clock tree, global route, antenna repair
     - +0.006 after the tree, -0.876 at global route
     - -24.2 at global route
     - +0.030 after the tree
     - 0
     - not run
     - 23.39% of the routing resources used
     - :doc:`zone-route-2`
   * - top-synth-1
     - zic_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,537 cells of its own
     - :doc:`top-place-1`
   * - top-place-1
     - zic_top
     - detailed placement, global route
     - +0.74 (clk to clk)
     - 0 (clk to clk)
     - not read
     - 0
     - not run
     - 23,697 cells, 12.5% of its own area
     - :doc:`top-place-1`
   * - top-place-3
     - zic_top
     - detailed placement, scan, timing repair
     - +0.568
     - 0
     - +0.031 (before tree)
     - not run
     - not run
     - die 4,423.20 x 3,538.56 um
     - :doc:`top-place-3`
   * - top-place-4
     - zic_top
     - detailed placement, global route
     - +0.568
     - 0
     - +0.031 (before tree)
     - 0
     - not run
     - band opening: Metal3 82%, Metal5 40%
     - :doc:`top-place-4`
   * - zone-route-3
     - zic_zone
     - detailed route (database lost, see record)
     - -1.247 (extracted, nominal RC)
     - -18.17
     - -0.035
     - 0
     - 0
     - routed clean, 235,067 vias
     - :doc:`zone-route-3`
   * - zone-route-4
     - zic_zone
     - detailed route, GDS; ECO tried
     - -1.304 (extracted, nominal RC); -1.690 at sign-off
     - -16.87
     - -0.073; -0.066 at sign-off
     - 0
     - 0 router, DRC deck clean
     - die 1,296.48 x 1,615.32 um, 52.5% utilization
     - :doc:`zone-route-4`
   * - top-route-1
     - zic_top
     - clock tree, global route
     - -0.42 after the tree
     - -1.1
     - +0.031
     - 130
     - not run
     - stopped with GRT-0116
     - :doc:`top-route-1`
   * - top-route-2
     - zic_top
     - detailed route, GDS
     - +0.132 (extracted)
     - 0
     - -0.344; -0.560 at sign-off
     - 0
     - 0 router; DRC at sign-off
     - die area 12.521 mm2; opening Metal3 82%, Metal5 49%
     - :doc:`top-route-2`
   * - zone-lane-1
     - zic_zone
     - global route, experiment
     - -0.018 (global route, after repair)
     - -0.0
     - +0.034 (after the tree)
     - 0
     - not run
     - lane 7,563 cells instead of 10,201
     - :doc:`zone-lane-1`
   * - zone-route-5
     - zic_zone
     - detailed route, ECO, GDS (RTL freeze candidate)
     - -0.078 (extracted, nominal RC, after the ECO); -0.073 at global route
     - -0.88
     - +0.076
     - 0
     - 0 router
     - 34,958 cells, die 1,272.48 x 1,585.08 um, 53.7% utilization
     - :doc:`zone-route-5`
   * - top-route-3
     - zic_top
     - detailed route, ECO, GDS, on the zone's final views
     - +0.062 (extracted, nominal RC, after the ECO); -0.177 at sign-off
     - 0.0
     - +0.029
     - 0
     - 0 router, 1 antenna net
     - 554,040 um2 of top cells, 17% of the top's rows
     - :doc:`top-route-3`
   * - top-route-4
     - zic_top
     - detailed route, ECO, GDS, on the zone's final views
     - +0.276 (extracted, nominal RC, after the ECO)
     - 0.0
     - +0.072
     - 0
     - 0 router, 0 antenna
     - 554,887 um2 of top cells, 17% of the top's rows
     - :doc:`top-route-4`
   * - zone-route-6
     - zic_zone
     - detailed route, ECO, GDS on the specification's outline (trial)
     - +0.160 (extracted, nominal RC, after the ECO); -0.160 at global route
     - 0.0
     - -0.022
     - 0
     - 0 router
     - die 1,302.72 x 1,622.88 um, 51.2% utilization
     - :doc:`zone-route-6`
   * - zone-route-7
     - zic_zone
     - detailed route, two ECO rounds on sign-off's parasitics, GDS
     - +0.068 (sign-off, signoff-3)
     - 0.0
     - +0.045
     - 0
     - 0 (sign-off DRC clean)
     - 51.4% utilization, 603,333 um2 of cells
     - :doc:`zone-route-7`
   * - top-route-5
     - zic_top
     - GDS on zone-route-7's first-round views (trial, one ECO round)
     - -1.882 (extracted, nominal RC, after the ECO)
     - -5.443
     - +0.033
     - 0
     - not run
     - replaced by top-route-6
     - :doc:`top-route-5`
   * - top-route-6
     - zic_top
     - detailed route, two ECO rounds on sign-off's parasitics, GDS
     - +0.155 (sign-off, signoff-3)
     - 0.0
     - +0.034
     - 0
     - 0 router; sign-off DRC see signoff-3
     - 554,152 um2 of top cells, 60.1% with macros
     - :doc:`top-route-6`

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
     - record
   * - bench-1
     - ``signoff run signoff/zic_top.toml --only lock,design,bench,mutants``
     - 12 of 12 runs pass in 47 s; finish_cycles 3,260; mbist_cycles 10,254;
       mutants 22 of 30 caught (85% needed), control logic passed
     - :doc:`bench-1`
   * - bench-2
     - ``signoff run signoff/zic_top.toml --only design,bench,mutants``
     - 12 of 12 runs pass; mutants 25 of 30 caught (26 needed), control 17 of 20
     - :doc:`bench-2`
   * - bench-3
     - ``signoff run signoff/zic_top.toml --only lock,design,bench,coverage,mutants``
     - 12 of 12 runs pass; coverage 99.8% of lines and branches; mutants 26 of
       30 caught, control 17 of 20
     - :doc:`bench-3`
   * - bench-4
     - ``signoff run signoff/zic_zone.toml`` and ``signoff/zic_top.toml``,
       ``--only lock,design,bench,coverage,mutants``, with reset phases in
       ``cuts`` and ``ring_reset``
     - both levels pass; zone 28 of 30 and 15 of 20, top 26 of 30 and 17 of
       20; no survivor caught, each has a written argument in the survivor
       table; bench 35.3 s of 40
     - :doc:`bench-4`
   * - bench-5
     - ``--only lock,design,bench,coverage,mutants,gatesim`` at both levels
       on release 1.2's databases; ``make bench-nominal``;
       ``python3 scripts/gating_faults.py``
     - both levels pass, every run on both netlists; mutants and coverage as
       in bench-4; the nominal-rate run passes (1,309,999 cycles, LATENCY
       3,260 after every frame); PR-1 to PR-4 each caught once made
     - :doc:`bench-5`
   * - probe-1
     - ``make probe-resets``: a probe testbench of its own around the top's
       RTL, both resets swept over 20 ``ring_clk`` phases (36,480 trials)
     - ``fb_in_ready`` rises 576 to 581 cycles after ``rst_n`` alone, 564
       to 591 with ``ring_rst_n`` near it, at most 61 after ``ring_rst_n``
       during the reload; a ``ring_rst_n`` in the 32 cycles before the rise
       leaves the top's node at its defaults and the zones as written; the
       node sees ``rst_n`` up to 3 ``ring_clk`` cycles late; ``rst_n`` 80 ns
       or less after ``ring_rst_n`` gives the defaults, 120 ns or more keeps
       the values
     - :doc:`probe-1`
   * - probe-2
     - ``make probe-ring``: probe testbenches of their own around the top
       and the zone, ring and port timing over 5 phases
     - a second write is BUSY up to 6 cycles after the first (7 after
       ``W_CMD``); an RO read is at most 9.56 ``ring_clk`` cycles old;
       ``ring_clk`` stopped for 20,000 cycles leaves the stream unchanged;
       ``bist_start`` is ignored with ``bist_mode`` 0; ``zo_valid`` rises at
       T+14 when the word before was taken by T+12
     - :doc:`probe-2`

Checks and sign-off
===================

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
     - record
   * - checks-1
     - the project's own layout, broadcast, reset and scan checks
     - all pass but the zone's 52.5% utilization
     - :doc:`checks-1`
   * - flat-1
     - ``make flat-timing`` on both levels' final netlists and parasitics
     - setup -1.965 ns, hold -0.862 ns, port budgets and three SRAM margins
       miss
     - :doc:`flat-1`
   * - gatesim-1
     - cause of the zone's failing random-start gate-level runs
     - clock-gated energy entries keep random values through a reset that
       never falls; fix kept as a patch
     - :doc:`gatesim-1`
   * - signoff-1
     - ``signoff run`` of both levels, every mode and corner, and the zone's
       MBIST power
     - both FAIL; every miss stands in ``signoff/pending``
     - :doc:`signoff-1`
   * - signoff-2
     - ``signoff run`` of zone-route-5 and top-route-4 (the top's DRC on its
       own), both MBIST power configurations, the top's layout, broadcast and
       scan shift checks
     - both FAIL; the top meets setup and hold, grid, IR, LVS but for the
       zones inside, gatesim and the RTL comparison; the zone misses setup
       by 0.429 ns; every miss stands in ``signoff/pending``
     - :doc:`signoff-2`
   * - flat-2
     - ``make flat-timing`` on top-route-4 and zone-route-5
     - setup -0.750 ns, hold -0.332 ns, port budgets and the four history
       macros' SRAM margin miss
     - :doc:`flat-2`
   * - signoff-3
     - ``signoff run --record`` of zone-route-7 and top-route-6, the zone's
       MBIST power configuration
     - zone SIGNOFF PASS; the top meets setup (+0.155 ns) and hold
       (+0.034 ns) and misses cap and slew limits at 32 and 13 pins
     - :doc:`signoff-3`
   * - top-route-7
     - seven trials of a repeater yard in the channel between zones 0 and 1
     - none passes global routing (6 to 884 overflows); the plain channel stays
     - :doc:`top-route-7`
   * - top-route-8
     - top-route-6's routed database with the ECO's buffer trees
     - setup +0.213 ns and hold +0.037 ns on the flow's extraction; no
       routing or antenna violation
     - :doc:`top-route-8`
   * - signoff-4
     - ``signoff run --record`` of top-route-8, the top's MBIST power
       configuration
     - FAIL only on a stale DRC row (removed); setup +0.074 ns, hold
       +0.032 ns, no slew miss, 31 pins over 300 fF open
     - :doc:`signoff-4`
   * - flat-3
     - ``make flat-timing`` on top-route-8 and zone-route-7
     - setup -0.205 ns, hold -0.684 ns; port budgets and three history
       macros' SRAM margin miss
     - :doc:`flat-3`
   * - rebuild-1
     - both levels from an empty build folder with the flow of commit
       585170f, and the own layout, scan, broadcast and opening checks
     - every logged figure as in zone-route-7 and top-route-8; every check
       passes but the opening (Metal3 91%)
     - :doc:`rebuild-1`
   * - signoff-5
     - ``signoff run --record`` of both rebuilt levels and both MBIST power
       configurations
     - zone SIGNOFF PASS, top SIGNOFF OPEN (electrical: 30 pins over
       300 fF, three scan_out ports without a buffer)
     - :doc:`signoff-5`
   * - flat-4
     - ``make flat-timing`` on the rebuilt levels, then with the top's port
       reference taken from the top's registers alone
     - setup -0.205 ns, hold +0.058 ns slow and -0.023 ns fast; port
       budgets and three history macros' SRAM margin miss
     - :doc:`flat-4`
   * - top-route-9
     - rebuilt top-route-8 with a buffer on each output port that a register
       drives directly
     - three port buffers; setup +0.224 ns and hold +0.036 ns on the flow's
       extraction; no routing or antenna violation
     - :doc:`top-route-9`
   * - signoff-6
     - ``signoff run --record`` of top-route-9 and its MBIST power
       configuration
     - SIGNOFF OPEN (electrical: 30 pins over 300 fF); setup +0.130 ns,
       hold +0.031 ns
     - :doc:`signoff-6`
   * - flat-5
     - ``make flat-timing`` on top-route-9 and the rebuilt zone-route-7
     - setup -0.205 ns, hold +0.056 ns slow and -0.024 ns fast; port
       budgets and three history macros' SRAM margin miss
     - :doc:`flat-5`
   * - flat-6
     - ``flat_timing.py`` on flat-5's inputs with the platform's standard-cell
       Liberty
     - setup -0.004 ns, fast hold +0.031 ns; the NLMS path matches the zone's
       sign-off to the picosecond
     - :doc:`flat-6`
   * - bist-1
     - ``make bist-faults``: the mbist run clean and with a stuck bit on each
       of the 17 macros, RTL and final netlists
     - 36 of 36 pass; each fault raises only its macro's bit and
       ``bist_fail``
     - :doc:`bist-1`
   * - top-route-10
     - zones' scan and ring ports under the top's region, hub placement,
       zones' clock chains, three global-route trials
     - no overflow; ECO end setup +0.173 ns, hold +0.051 ns; zones' clk pins
       2.720 to 2.778 ns against 2.740 ns
     - :doc:`top-route-10`
   * - signoff-7
     - ``signoff run`` of zone-route-7 with the present constraints, and of
       top-route-10 (``--record``)
     - zone SIGNOFF PASS; top SIGNOFF FAIL on slack, clocks and the scan
       port budgets of its own configuration
     - :doc:`signoff-7`
   * - signoff-8
     - ``signoff run --record`` of top-route-10 after the configuration's
       scan budgets and the pending rows
     - see :doc:`signoff-7`
     - :doc:`signoff-7`
   * - flat-7
     - ``flat_timing.py`` on top-route-10 and zone-route-7
     - func and mbist meet; shift -0.054 ns; ``zo_valid`` budget and
       ``u_hist3`` SRAM margin miss
     - :doc:`flat-7`
   * - top-route-11
     - clock nets repeated in the tree, ECO setup with the test bypasses on,
       zone output budgets and SRAM read derate in the flow, hub input cells
       in the column; rebuilt with the zone on a new machine
     - no overflow; ECO end setup +0.137 ns, hold +0.062 ns; zones' clk pins
       2.681 to 2.782 ns against 2.739 ns; hub paths 60.5% apart
     - :doc:`top-route-11`
   * - flat-8
     - ``flat_timing.py`` on top-route-11 and zone-route-7
     - every check passes: setup +0.087 ns (shift +0.557 ns), hold +0.131 and
       +0.051 ns, every zone port budget, SRAM margin +0.412 ns or more
     - :doc:`flat-8`
   * - signoff-9
     - ``signoff run`` of zone-route-7 (rebuilt) and ``--record`` of top-route-11
     - see the record
     - :doc:`signoff-9`
   * - release-1
     - ``SIGNOFF_ARGS=--release make signoff NUM_CORES=8`` from a clean
       checkout of commit 81e91d4 with an empty build folder
     - zone and top SIGNOFF PASS with the release bars; every own check passes
       but ``top-hub`` (60.5%, listed); 19 of 20 steps pass; 5 h 4 min
     - :doc:`release-1`
   * - top-route-12
     - hub: the buffers in front of the zones' pins join the column (4
       threads, from top-route-11's floorplan)
     - no overflow; hub paths 485 to 555 um (13.6% apart, passes); sign-off
       timing checks pass (setup +0.233 ns, hold +0.053 ns); flat timing
       misses one early budget by 0.023 ns
     - :doc:`top-route-12`
   * - antenna-1
     - the zone's abstract with antenna values, OpenROAD's ``check_antennas``
       and ``antenna_edge.py`` on top-route-12, and on a copy without the
       zones' diodes
     - OpenROAD finds 4 zone inputs over 200 that it could not see; the
       stricter deck finds 8 gates on nets into the zones over 200 (worst
       457), and 149 across the edges without the diodes; the diodes stay
     - :doc:`antenna-1`
   * - top-route-13
     - antenna values in the zone's abstract, hold repair against the zones'
       early output budgets in the ECO (8 threads, main line)
     - 23 antenna diodes at global route, none left; hub paths 485 to 556 um
       (13.5%); flat timing passes every check (setup +0.087 ns, hold
       +0.035 ns, zone output early margins +0.174 ns or more)
     - :doc:`top-route-13`
   * - drc-extra-1
     - the kit's extra DRC rules: the zone (its run of 2026-12-24) and the
       top of top-route-13 (``make drc-extra-top``)
     - zone: 862 rules, no marker, 9,114 s; top: stopped after 3 h 38 min,
       extra decks 1, 2, 3 clean, 5 one M3.d marker inside ``u_zone1``, 0 and
       4 unfinished
     - :doc:`drc-extra-1`
   * - release-1.1
     - ``SIGNOFF_ARGS=--release make signoff NUM_CORES=8`` from a clean
       clone with an empty build folder (fast-forwarded from commit 3086360
       to 660af72 during the top's build; see the record)
     - zone SIGNOFF PASS; top SIGNOFF FAIL on ``electrical`` (one clock
       buffer output at 335.4 fF against 300); every own check passes, hub
       13.5%, antenna-edge worst 195.8; 20 of 21 steps pass; 5 h 26 min
     - :doc:`release-1.1`
   * - drc-min-area-1
     - the M3.d marker of drc-extra-1 traced in the sign-off command's copy
       of the top (``drc/checked.gds``) and measured on the top's own GDS
       (``make drc-min-area``)
     - the copy keeps only part of each zone and drops two vias beside a
       Metal3 rectangle; in the top's GDS the polygon is 0.1459 um2 (limit
       0.144): cleared; the check fails on the copy, as it must; a tool row
     - :doc:`drc-min-area-1`
   * - top-route-14
     - the ECO parts a clock net that is mostly wire among copies of its
       driver (ECO and final again, 8 threads, main line)
     - ``clknet_6_13_0_clk_regs`` from 233.6 fF of wire to 1.6, 33.0 and
       10.8 fF on three drivers; the top's electrical check passes; setup
       +0.297 ns, hold +0.034 ns; flat timing passes (setup +0.087 ns, hold
       +0.034 ns, budgets +0.105 ns or more)
     - :doc:`top-route-14`
   * - signoff-10
     - the top of top-route-14 with the release bars and the top's own
       checks of ``make signoff``, by hand on the main line's build (a clean
       clone's ``make signoff`` was started and stopped in the zone's ECO,
       since it could not end within the session)
     - top SIGNOFF PASS, 31 passed, lock compared; every own check passes
       (hub 13.5%, antenna-edge worst 195.8, scan shift 25,170 bits, BIST
       faults 36 of 36, hand-off 38 of 38); 1 h 21 min
     - :doc:`signoff-10`
   * - drc-extra-2
     - the sign-off command's DRC with the kit's extra rules on the top of
       top-route-14 (``signoff/zic_top_drc.toml``, command version 1.6d, two
       decks at a time, beside release-1.2)
     - main-rule decks (wells, front end, back end) clean; the command's
       copy of the top still leaves the M3.d rectangle alone (0.114 um2);
       the extra deck stopped unfinished after 5 h 5 min
     - :doc:`drc-extra-2`
   * - release-1.2
     - ``SIGNOFF_ARGS=--release make signoff NUM_CORES=8`` from a clean
       clone of commit 7fdc510 with an empty build folder
     - zone and top SIGNOFF PASS with the release bars, lock compared;
       21 of 21 steps pass; layouts byte-identical to zone-route-7 and
       top-route-14; 5 h 22 min
     - :doc:`release-1.2`
   * - power-1
     - ``make power-baseline NUM_CORES=4``: the sign-off command's power check
       alone on release 1.2's databases, functional and MBIST workloads, split
       by unit (``scripts/power_units.py``) and frame phase
       (``scripts/power_phases.py``)
     - zone 38.58 mW, top with zones 194.13 mW; clock tree 37% of the zone
       and 50% of the top's own power; the window holds 32 frames at full
       load, 0.927 of a nominal frame
     - :doc:`power-1`
   * - drc-extra-3
     - ``make drc-extra``: the kit's own DRC driver, extra rules in deep mode
       on six threads, on the top's hand-off GDS of release 1.2; and a copy
       with ``zic_zone`` left empty
     - pin and forbidden-layer rules clean (752 s); the extra deck stopped
       unfinished after 3 h 46 min in its layer derivations (line 1993 of
       3,071), before its first rule, no marker; the copy without the zones
       reached the same line; ``make drc-extra-spoiled`` fails on a drawn
       M3.d violation
     - :doc:`drc-extra-3`
   * - drc-extra-4
     - ``make drc-extra``: the kit's extra deck unchanged on 108 windows of
       400 um with a 60 um halo, deep mode, six at a time, on release 1.2's
       top GDS, limited to 4 h; ``make drc-extra-windows-spoiled``
     - 76 of 108 windows finished with no marker (the top's own layout and
       SRAMs, the channels, the zones' edges towards the top), 6 stopped at
       the limit, 26 inside the zones not run: verdict ERROR; a whole run
       needs about 7 h; the drawn M3.d across two windows fails once, and
       with no halo three times
     - :doc:`drc-extra-4`
   * - power-2
     - ``make power-zone-runs power-baseline``: whole sign-off runs of the
       zone's MBIST and nominal-rate configurations, the top's power at
       each workload with each zone counted at its own run, tables and gate
       estimates
     - zone 25.4 mW and top with zones 141.0 mW at the nominal rate;
       MBIST 41.45 and 214.25 mW, top VSS drop 1.016% against 1.0% (open)
     - :doc:`power-2`
   * - size-1
     - the sign-off command's size check at both levels with the
       specification's planned sizes (16,000 cells a zone, 12,000 at the
       top), and placed counts (``scripts/cell_count.py``)
     - zone 24,630 logic cells against 24,000, top's own logic 22,181
       against 18,000: both miss, listed as open; placed 34,941 a zone, 32,812 at the top, 172,576 in all
     - :doc:`size-1`
   * - rebuild-2
     - ``make zone-views`` and ``make top-final`` at ``NUM_CORES=8`` from an
       empty build folder on a replaced machine, commit 3b5e2c4
     - both final databases byte-identical to release 1.2 (zone 32baa31c,
       top f550d372); zone 76 min, top 73 min
     - :doc:`rebuild-2`
   * - signoff-11
     - ``signoff run`` of both levels of rebuild-2 with the planned sizes
     - zone and top SIGNOFF OPEN, 29 passed each; open: size, and the top's
       levels, since the zone's run is open; every figure as in release 1.2
     - :doc:`signoff-11`
   * - drc-extra-5
     - the sign-off command's DRC with the extra rules on the top of
       rebuild-2, tried again
     - the command's copy still leaves the M3.d rectangle alone (0.114 um2);
       main-rule decks clean; the extra deck stopped unfinished after 52 minutes
     - :doc:`drc-extra-5`
   * - probe-3
     - ``make probe-ring`` and ``make probe-resets`` on the RTL of commit
       1f803ef, whose top node answers a ``W_CMD`` BUSY from the assertion of
       ``rst_n``; M4b and the new M6 also on commit e6efe01
     - ``W_CMD`` OK up to 0.5 ns before the assertion and BUSY from 0.5 ns
       after it at all 20 phases, no OK command dropped; its request opens
       one edge later (BUSY up to 8 cycles, OK from 9); after ``ring_rst_n``
       alone the copies are valid 6 cycles after the release, first answer at
       status edge 8; every other figure of probe-1 and probe-2 unchanged
     - :doc:`probe-3`
   * - bench-6
     - ``signoff run --only bench`` at the top with the ``W_CMD`` sweep
       against ``rst_n`` in the ``core_reset`` run, on the RTL of e6efe01
       and of 1f803ef
     - e6efe01: 24 of 46 trials fail (OK and dropped from 6 to 116 ns after
       the assertion); 1f803ef: 0 of 46, BUSY from 6 ns
     - :doc:`bench-6`
   * - zone-route-8
     - ``make top-final NUM_CORES=8`` (zone part) on the RTL of commit
       1f803ef, whose node change moved the zone's synthesis
     - routed with no overflow or violation; ECO from -0.187 ns on
       sign-off's parasitics; 35,093 placed cells; four split-buffer pins
       over 300 fF and ``scan_out[5]`` without a port buffer (open)
     - :doc:`zone-route-8`
   * - top-route-15
     - the top on zone-route-8, built twice with the same sources, since
       the first make keyed the top's stamps on the old zone views
     - the same databases from the detailed route on; ECO from +0.016 ns;
       32,145 placed cells of the top's own
     - :doc:`top-route-15`
   * - signoff-12
     - whole sign-off runs of zone-route-8 and top-route-15 and the own
       checks of ``make signoff``, run lane by lane
     - see the record
     - :doc:`signoff-12`
   * - zone-route-9
     - ``make zone-final NUM_CORES=8`` on zone-route-8's routed database
       with the ECO of commit dd2082e (buffer trees, port buffers, input
       diodes)
     - ``scan_out[5]`` buffered; four second-round repeaters over 300 fF
       (327.4 fF worst), their wires running round the SRAM stack
     - :doc:`zone-route-9`
   * - zone-route-10
     - ``make zone-final NUM_CORES=8`` on zone-route-8's routed database
       with the ECO of commit 7e3e788 (repeaters along each routed wire,
       a third round)
     - no pin over 300 fF and ``scan_out[5]`` buffered in an electrical
       check alone; 35,116 placed cells
     - :doc:`zone-route-10`
   * - top-route-16
     - the top built from synthesis on zone-route-10's views, with the
       global routing rule of commit 03d15b1 (a full route where an
       incremental one ends with overflow)
     - two starts stopped in global routing at the notch's west edge
       (GRT-0116); the third routed with no overflow or violation; ECO from
       +0.096 ns; 32,243 placed cells of the top's own
     - :doc:`top-route-16`
   * - signoff-13
     - whole sign-off runs of zone-route-10 and top-route-16 and the own
       checks of ``make signoff``
     - zone SIGNOFF OPEN (28 passed; open: size), top SIGNOFF OPEN (28
       passed; open: size, levels); antenna-edge fails out of a zone (563.8)
     - :doc:`signoff-13`
   * - drc-extra-6
     - the sign-off command's DRC with the extra rules on top-route-16,
       tried again
     - the command now runs the extra deck in six parts side by side, each
       flat on one thread; part 2 (LU.d) clean in 935 s, the rest
       unfinished when stopped after 24 minutes of the deck
     - :doc:`drc-extra-6`
   * - bench-7
     - ``signoff run --only bench`` at the top with the status mirror's
       timing test in the ``registers`` run, on the unchanged RTL and with
       each of two one-line changes of the ring node's mirror
     - unchanged: 609 reads, first read of a drop at edge 4 to 12, pass;
       snapshot on every cycle: 25 failing reads; ``status_copy`` on every
       cycle: 24
     - :doc:`bench-7`
   * - zone-route-11
     - ``scripts/signoff_all.sh`` (zone lane) from an empty build folder, with
       the ECO of commit afda671 (a diode beside each SRAM input in the
       last round)
     - rounds 1 and 2 as in zone-route-10; round 3 added 516 diodes, up to
       110.5 um from their pins; ECO end +0.331 ns; 35,116 placed cells
     - :doc:`zone-route-11`
   * - top-route-17
     - the top built from synthesis on zone-route-11's views, with the ECO
       of commit afda671 (a diode beside each SRAM input, zone input pin
       and top gate that a zone drives, in the last round)
     - routed with no overflow or violation; ECO from -0.068 ns; 399
       diodes added, 8 of them over 200 um from zone pins with no nearer
       row; 32,484 placed cells of the top's own
     - :doc:`top-route-17`
   * - signoff-14
     - whole sign-off runs of zone-route-11 and top-route-17 and the own
       checks of ``make signoff``
     - zone SIGNOFF OPEN (28 passed; open: size), top SIGNOFF OPEN (28
       passed; open: size, levels); antenna-zone passes, antenna-edge
       fails on three other nets (313.1, 202.0, 201.8)
     - :doc:`signoff-14`
   * - antenna-2
     - the antenna stage's repair by hand on a copy of top-route-17's routed
       database, and the sign-off command's IR script on top-route-17 with
       wider TopMetal2 straps in memory
     - 3 diodes, all read back joined on their level; strict check passes
       (worst 199.0 inside the top); MBIST VSS drop 0.79% with 6 um straps
       instead of 1.02%
     - :doc:`antenna-2`
   * - top-route-18
     - the top from its floorplan on zone-route-11's views with 6 um
       TopMetal2 straps, then its antenna stage; the zone's antenna stage
       on zone-route-11
     - ECO as top-route-17; antenna round 0 fails on the same three nets,
       one repair round of 3 diodes, round 1 passes (worst 199.0); the
       zone passes with no round; 32,484 placed cells of the top's own
     - :doc:`top-route-18`
   * - signoff-15
     - sign-off of zone-route-11 and top-route-18 in every configuration,
       and the own checks of ``make signoff``
     - zone full load, MBIST and nominal rate SIGNOFF OPEN (28 passed;
       open: size); top SIGNOFF OPEN (28 passed; open: size, levels); top
       IR 0.71% full load, 0.76% MBIST, 0.52% nominal rate; both levels'
       antenna checks pass
     - :doc:`signoff-15`
   * - drc-extra-7
     - ``make drc-extra`` (windows) on top-route-18's hand-off GDS, limited
       to 8,400 s, and the sign-off command's DRC with the extra rules
       tried again on the same layout
     - 72 of 108 windows clean, 36 over the zones not finished (ERROR);
       the command's copy as before, seven of nine parts clean (M3.d
       among them, so its tool row is removed), two unfinished when
       stopped after 83 minutes
     - :doc:`drc-extra-7`
