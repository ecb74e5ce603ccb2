======
flat-1
======

The project's flat timing of both levels on the sign-off tool's final
netlists and extracted parasitics (zone-route-4 and top-route-2, without
ECO), one sta session per mode and corner::

  make flat-timing FLAT_JOBS=2

All three checks fail. The zone's own exceptions were applied inside each
instance, and every dropped line of the zone's constraints is listed with
its reason in the run's summary.

Slack (ns), setup with recovery and maximum delays, hold with removal::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol unconstr
  func   slow       -1.965   -497.483  1726     -0.862    -18.395    83        1
  func   fast        3.163      0.000     0     -0.420    -20.340   247        1
  shift  slow        1.183      0.000     0     -0.862    -18.395    83       11
  shift  fast        5.809      0.000     0     -0.420    -20.339   247       11
  mbist  slow       -1.965   -497.483  1726     -0.862    -18.395    83        1
  mbist  fast        3.163      0.000     0     -0.420    -20.340   247        1

The setup misses are the lane's multiplier stage in each zone, 0.28 ns worse
than the zone alone (-1.69 ns at sign-off), since the flat run sees the
top's clock arrival at each zone. The unconstrained endpoints are the
synchronizer first stages that the mode's exceptions leave untimed.

Port budgets, worst margin per instance (ns); every instance fails the same
groups:

.. list-table::
   :header-rows: 1

   * - instance
     - functional inputs, late
     - functional outputs, early
     - scan inputs, late
     - scan outputs, late
     - ring outputs, late
   * - ``u_zone0`` (R0)
     - -1.036 (``bc_tap[3]``)
     - -0.369 (``zs_done``)
     - -2.343
     - -3.286
     - +15.967
   * - ``u_zone1`` (MY)
     - -0.594
     - -0.411
     - -2.218
     - -3.341
     - +15.894
   * - ``u_zone2`` (MX)
     - -1.035
     - -0.760 (``zs_drained``)
     - -1.392
     - -1.362
     - +15.968
   * - ``u_zone3`` (R180)
     - -0.752
     - -0.284 (``zo_valid``)
     - -1.329
     - -1.164
     - -1.633 (``ring_out_frame``)

The scan budgets fail because the top's own scan port budget (40% of the
period) and the zone's leave nothing for the wire between the chip's port
and the zone's pin. The functional ones fail where the top's wire from the
hub to a zone pin exceeds what the 3.5 ns budget leaves. In this flat run
the top's mean clock arrival was taken over the zones' registers too (for
example ``u_zone1/u_nlms/divisor_q[1]``), which the check reports but does
not correct.

SRAM setup slack in functional mode at the slow corner, against 0.3 ns:
three of the top's history macros miss (``u_hist2`` +0.001, ``u_hist1``
+0.248 and ``u_hist3`` +0.259 ns, each on ``A_DOUT`` into its capture
register). The weight macro and all twelve zone macros pass, from +0.662 to
+0.996 ns in the zones.

Each session took 198 to 243 s. ``make flat-timing-spoiled`` had shown each
check failing on a halved period, zero budgets and a cut SPEF.
