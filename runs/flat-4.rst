======
flat-4
======

Flat timing of the rebuilt top-route-8 with four copies of the rebuilt
zone-route-7 (rebuild-1). The top's netlist and parasitics come from a
sign-off run of its parasitics check alone, the zone's from its whole
sign-off run::

  signoff run signoff/zic_top.toml --only parasitics -j 2 --out build/flatin/zic_top
  make flat-timing FLAT_TOP=build/flatin/zic_top FLAT_ZONE=build/signoff/zic_zone

The first run, with the reader of commit 585170f, gave flat-3's figures to
the last digit (setup -0.205 ns, hold -0.684 ns). Its five worst hold
paths all came from the filter-bank inputs into ``u_ingress``::

  Startpoint: fb_in_data[13] (input port clocked by clk)
  Endpoint: u_ingress/sample_data[13]$_DFF_P_
    3.248    3.248   clock network delay (propagated)
    0.000    3.248 v input external delay
    4.525    4.525   clock network delay (propagated)
                    -0.684   slack (VIOLATED)

The input delay counted from a zone register. The top's constraints set
their port delays at the mean clock arrival (``at_mean_arrival``), and in
the flat design that mean took the zones' 16,296 registers along with the
top's own. The top's sign-off reads the zones and SRAMs as macros, so its
mean covers the top's registers alone: it referred the inputs to
``u_energy/power_seat[0]`` at the slow corner. The zone register that the
flat run picked sees ``clk`` at 3.248 ns, the capture register in
``u_ingress`` at 4.525 ns, and the zones' registers at 3.11 to 3.55 ns on
average (slow corner).

The reader now leaves the zones' registers and every macro out of the
mean when it reads the top's constraints, as the top's sign-off does
(``scripts/flat_timing.tcl``). For ``ring_clk`` it picks the same
registers as the top's sign-off at both corners. For ``clk`` it picks
another register near the same mean (``u_energy/g_seat[1].g_group[2].entry[15]``
slow, ``u_history/u_hist3/rdata[3]`` fast, against ``u_energy/power_seat[0]``
and ``u_energy/second_low[12]``); the two latencies were not compared.

::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol
  func   slow       -0.205    -37.088   479      0.058      0.000     0
  func   fast        2.741      0.000     0     -0.023     -0.366    21
  shift  slow        0.611      0.000     0      0.058      0.000     0
  shift  fast        5.668      0.000     0     -0.023     -0.366    21
  mbist  slow       -0.205    -37.088   479      0.058      0.000     0
  mbist  fast        2.741      0.000     0     -0.023     -0.366    21

The fast-corner hold misses are the top's own scan paths (``u_energy``
entries into the ``SCD`` pins of ``u_node``, ``u_beamformer`` and
``u_energy``), which the top's sign-off meets by +0.032 ns or more. The
setup misses are each zone's NLMS accumulator path. On the same path the
zone alone (the zone's sign-off netlist and parasitics in one openroad
session) reads +0.087 ns::

                           alone    flat
  clock at the launch      1.994    3.769
  data path                7.832    8.093
  clock at the capture     1.786    3.325
  reconvergence credit     0.059    0.264
  slack                   +0.087   -0.205

Most of the loss is in the data path, whose cells are 1 to 3% slower in
the flat session, and the cause of that was not found.

Port budgets still miss at every zone. Since the top's scan and ring
ports now count from a later clock arrival, the scan input budgets read
worse and the output budgets better::

  instance  group      before (flat-3 reader)   after
  u_zone0   scan in    -2.996                    -3.862
  u_zone0   scan out   -1.740                    -0.874
  u_zone3   ring out   -2.149                    -1.690
  every     bc_valid, zs_drained, zs_ready: unchanged (-0.323 to -0.557)

``u_zone2`` ``scan_out`` now also misses its early budget by 0.230 ns.
The SRAM margins are unchanged: ``u_hist1`` +0.265, ``u_hist2`` +0.124 and
``u_hist3`` +0.208 ns miss the 0.3 ns, the other fourteen macros pass.

The spoiled inputs were run again with the new reader, three at a time
(``make flat-timing-spoiled ... FLAT_JOBS=3``): a halved clock period and
zero port budgets each exited 1, a truncated SPEF exited 2, and the target
printed "every spoiled input failed".
