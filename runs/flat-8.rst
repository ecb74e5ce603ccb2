======
flat-8
======

Flat timing of top-route-11 with four copies of zone-route-7 (byte-identical
rebuild), on the top's layout and parasitics from a parasitics-only sign-off
run in a folder of its own, and the zone's sign-off folder of this build::

  signoff run signoff/zic_top.toml -j 3 --only parasitics --out build/flatin11/zic_top
  python3 scripts/flat_timing.py --top build/flatin11/zic_top --zone build/signoff/zic_zone \
    --jobs 3 --out build/flat/run8

The parasitics check passed (3 of 3 items, 552 s). Every check of the script
passes, and it exits 0::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol
  func   slow        0.087      0.000     0      0.131      0.000     0
  func   fast        3.245      0.000     0      0.051      0.000     0
  shift  slow        0.557      0.000     0      0.131      0.000     0
  shift  fast        5.570      0.000     0      0.051      0.000     0
  mbist  slow        0.087      0.000     0      0.131      0.000     0
  mbist  fast        3.245      0.000     0      0.051      0.000     0

  flat-timing: slack PASS
  flat-timing: budgets PASS
  flat-timing: sram PASS

The worst func paths are each zone's NLMS accumulator path at +0.087 ns, the
zone's own sign-off figure. The shift paths from ``rst_n`` through the test
bypass, -0.054 ns in flat-7, now keep +0.557 ns or more.

Port budgets, worst margin of each group over the four instances (ns):

.. list-table::
   :header-rows: 1

   * - group
     - flat-7 (top-route-10)
     - flat-8 (top-route-11)
   * - ``bc_*``, ``zo_*``, ``zs_*``, ``bist_*`` outputs, late
     - -2.068 (``zo_valid``, ``u_zone1``)
     - +0.230 (``zo_data[5]``, ``u_zone3``, shift)
   * - the same inputs, late
     - +0.403 or more
     - +0.254 (``bc_beams[11]``, ``u_zone0``)
   * - the same, early (inputs and outputs)
     - +0.201 or more
     - +0.114 (``bc_beams[98]``, ``u_zone2``)
   * - scan ports, late
     - +0.131 or more
     - +0.160 (``scan_out[5]``, ``u_zone3``, shift)
   * - ``ring_out``, late (budget 20.5 ns)
     - +18.2 or more
     - +0.587 (``u_zone3``, the last in the ring)

SRAM setup margin against 0.3 ns (``A_DOUT`` to the capture register, func,
slow corner)::

  u_hist0 +0.700 (flat-7 +0.597)   u_hist1 +0.721 (+0.533)
  u_hist2 +0.453 (+0.317)          u_hist3 +0.412 (+0.093)
  weights +1.593 (+1.432)          zone macros +0.758 to +1.150

The spoiled inputs of ``make flat-timing-spoiled`` were not run again on this
build; they last failed as they must on top-route-9 (flat-6).
