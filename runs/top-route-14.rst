============
top-route-14
============

The top of top-route-13 with its ECO stage and final stage run again on the
main line (commit 4c6dd15) at ``NUM_CORES=8``, 2026-12-25 from 12:40 to
13:31 UTC: ECO 810 s, final 114 s. The stages before the ECO are
top-route-13's, whose inputs did not change. ``6_final.odb`` MD5
f550d372...; the zone is zone-route-7's (MD5 32baa31c...).

What changed against top-route-13
=================================

Release 1.1 failed the top's ``electrical`` check on one pin:
``clkbuf_6_13_0_clk_regs/X`` drove 335.4 fF at the slow corner (limit 300),
233.6 fF of it wire. The net fed two clock-tree cells beside the driver, two
leaf buffers and two flops up to 600 um west, and two flops 330 um east. The
ECO had left it alone by its rule for clock nets that are mostly wire, since
a buffer in front of some loads adds a level to one branch of the tree.

The ECO now parts such a net among copies of its driver
(``flow/common/eco_split.tcl``, ``::zic_clone_driver``): the loads are
halved along the longer side of their span until each part's estimate from
its centre is under 0.8 of the 0.25 pF target; the driver keeps the part
nearest to it, and each other part gets a copy of the driver (the same
cell, on the same input net, with the net's non-default rule) near its
centre. Every sink keeps its depth in the tree. The net keeps its name and
is routed again. The first round's lines::

    ECO: clock net clknet_6_13_0_clk_regs (335.4 fF, pins 101.8 fF) is mostly wire
    ECO: clkbuf_6_13_0_clk_regs keeps 2 loads (about 61.7 fF)
    ECO: copy eco_clone_0 of clkbuf_6_13_0_clk_regs at (3247.0, 1757.5) takes 4 loads (about 141.5 fF)
    ECO: copy eco_clone_1 of clkbuf_6_13_0_clk_regs at (3766.0, 1638.0) takes 2 loads (about 32.1 fF)

Wire capacitance in the sign-off command's slow-corner extraction (SPEF
totals, pins not counted):

.. list-table::
   :header-rows: 1

   * - net
     - top-route-13
     - top-route-14
   * - ``clknet_6_13_0_clk_regs`` (the driver's own part)
     - 233.6 fF
     - 1.6 fF
   * - ``eco_clone_0_net``
     - 
     - 33.0 fF
   * - ``eco_clone_1_net``
     - 
     - 10.8 fF
   * - ``clknet_5_6_0_clk_regs`` (the input net, now with four loads)
     - 33.1 fF
     - 147.0 fF

The rest of both ECO rounds did as in top-route-13: 41 buffers on 28 nets
and 2 hold buffers in the first round (worst hold through the zones' early
budgets -0.0042 to +0.0476 ns), 3 buffers and no hold repair in the second
(+0.0592 ns).

Sign-off
========

``signoff run signoff/zic_top.toml -j 8 --only
size,placement,routing,power,slack,constrained,exceptions,electrical
--record`` on the main line's build, 13:31 to 13:38 UTC::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    FAIL  electrical   28 of 29 items passed
            fail pending/capacitance/*: nothing fails under the pending row zic_top:electrical:capacitance/*: remove the row
    PASS  slack        60 of 60 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5.5763e+05 wire_length_um=2.4119e+06 power_mw=194.13 ... setup_slack_ns=0.29685 hold_slack_ns=0.034262 ...

Every capacitance, slew and fanout item passed in every mode and corner; the
one failure was the pending row itself, which was then removed. Setup is
unchanged (+0.297 ns); hold is +0.0343 ns (top-route-13: +0.0350).

Flat timing
===========

``scripts/flat_timing.py --top build/signoff/zic_top_s11 --zone
build/signoff/zic_zone --jobs 3`` on the extraction of that run, 13:47 to
14:06 UTC: PASS (slack, budgets, SRAM).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-13
     - top-route-14
   * - setup, func and mbist, slow
     - +0.087
     - +0.087
   * - setup, shift, slow
     - +0.594
     - +0.593
   * - hold, slow / fast
     - +0.122 / +0.035
     - +0.115 / +0.034
   * - worst zone port budget margin
     - +0.104 (``zo_ready`` early, ``u_zone0``)
     - +0.105 (``zo_ready`` early, ``u_zone0``)
   * - worst zone output early margin
     - +0.174
     - +0.172 (``zo_band[0]``, ``u_zone3``)
   * - worst SRAM setup margin
     - +0.422
     - +0.421 (``u_hist3``)

The whole sign-off of this layout is release-1.2's.
