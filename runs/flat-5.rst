======
flat-5
======

Flat timing of top-route-9 with four copies of the rebuilt zone-route-7,
with the reader of flat-4 (the top's port delays counted from the top's own
registers)::

  signoff run signoff/zic_top.toml --only parasitics -j 3 --out build/flatin9/zic_top
  make flat-timing FLAT_TOP=build/flatin9/zic_top FLAT_ZONE=build/signoff/zic_zone FLAT_JOBS=3

::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol
  func   slow       -0.205    -37.029   480      0.056      0.000     0
  func   fast        2.755      0.000     0     -0.024     -0.394    21
  shift  slow        0.617      0.000     0      0.056      0.000     0
  shift  fast        5.670      0.000     0     -0.024     -0.394    21
  mbist  slow       -0.205    -37.029   480      0.056      0.000     0
  mbist  fast        2.755      0.000     0     -0.024     -0.394    21

The three port buffers of top-route-9 and the rerouted port wires change
the figures of flat-4 by a few ps. The worst setup paths are still each
zone's NLMS accumulator path, and the fast-corner hold misses the top's own
scan paths into ``SCD`` pins.

Port budgets, worst miss per instance (ns)::

  u_zone0  R0    inputs late -0.445 (bc_valid), outputs early -0.494 (zs_drained)
                 and late -0.041 (zo_valid, shift), scan in late -3.864,
                 scan out late -0.920
  u_zone1  MY    outputs early -0.324 (zs_ready), scan in late -3.517, scan out late -1.012
  u_zone2  MX    inputs late -0.452, outputs early -0.382, scan in late -2.431,
                 scan out early -0.234 and late -0.814
  u_zone3  R180  outputs early -0.554, ring out late -1.657 (ring_out_data[5]),
                 scan in late -2.364, scan out late -1.313

SRAM setup margin against 0.3 ns: ``u_hist1`` +0.265, ``u_hist2`` +0.124
and ``u_hist3`` +0.208 ns miss; the other fourteen macros pass, as in
flat-4.
