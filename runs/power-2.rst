=======
power-2
=======

The power baseline of release 1.2 at the block's operating point, the
nominal frame rate, beside the full-load figures of the sign-off
configurations, and the top's MBIST power with each zone counted at its own
MBIST run. The power release is to lower these figures by clock gating, so
they set its goals. The databases are those of release 1.2 (``6_final.odb``
MD5 32baa31c for the zone, f550d372 for the top), and the sign-off command
was version 1.6d.

Configurations
==============

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - configuration
     - workload and window
     - a zone counts at
   * - ``zic_zone``, ``zic_top``
     - ``+test=workload``: 32 frames back to back, the whole run
       (106,797 ``clk`` cycles)
     - the zone's sign-off run, ``build/signoff/zic_zone``
   * - ``zic_zone_nominal``, ``zic_top_nominal``
     - ``+test=nominal +frames=3``: one input every 450 cycles, the window
       from ``FIGURE nominal_from_ns`` to ``FIGURE nominal_to_ns``
       (1,018,454.78 to 2,018,390.78 ns, exactly 115,200 cycles)
     - the zone's nominal-rate run, ``build/signoff/zic_zone_nominal``
   * - ``zic_zone_mbist``, ``zic_top_mbist``
     - ``+test=mbist``, the whole run (45,765 cycles)
     - the zone's MBIST run, ``build/signoff/zic_zone_mbist``

The window at the nominal rate runs from the edge that takes the first input
of the bench's second frame to the edge that takes the first input of its
third. It holds the second frame's 256 inputs, the last 2,810 cycles of the
first frame's computation and the first 450 cycles of the second frame's,
so exactly one frame's inputs and one frame's computation
(``scripts/power_phases.py``: zones computing in 3,261 of its 115,201
cycles, 2.83%). The sign-off configurations keep the full-load workload, at
which the static drop is judged.

A top configuration names the zone's views itself, with ``report`` pointing
at the zone's run of the same workload, so each zone counts by reference to
that run. The command counts a hardened block only at a run that passed:
pointed at a run of ``--only power`` (verdict ``PARTIAL``), the top's MBIST
run counted each zone at nothing (48.46 mW for the whole top, with the note
"the power of zic_zone is only what Liberty and power.macro_mw state"),
and pointed at the zone's sign-off run it counted 38.58 mW a zone (202.77
mW). The zone's MBIST and nominal-rate runs are therefore whole sign-off
runs of their configurations (``make power-zone-runs``), and ``make
power-baseline`` checks that each passed before it runs the top.

@@RUNS@@
