=======
power-1
=======

The power baseline of release 1.2, measured so that a later database can be
measured again in the same way. No design input was changed. The databases
are those of release 1.2 (``6_final.odb`` MD5 32baa31c for the zone,
f550d372 for the top, byte-identical to zone-route-7 and top-route-14), and
the sign-off command was version 1.6d.

Method
======

::

  make power-baseline NUM_CORES=4     # or power-tables alone on existing runs

The target runs the sign-off command's power check alone, each run in a
folder of its own under ``build/power1``::

  signoff run signoff/zic_zone.toml       -j 4 --only power --out build/power1/zone
  signoff run signoff/zic_zone_mbist.toml -j 4 --only power --out build/power1/zone_mbist
  signoff run signoff/zic_top.toml        -j 4 --only power --out build/power1/top
  signoff run signoff/zic_top_mbist.toml  -j 4 --only power --out build/power1/top_mbist

Each run simulates the final netlist with the bench, takes the toggle count
and high share of every pin over the window, and computes power at the
typical corner (1.20 V, 25 C) with the parasitics that it extracts, in the
configuration's mode (``func``, or ``mbist`` for the MBIST configurations).
The functional workload is the bench run ``+test=workload`` and the MBIST
workload ``+test=mbist``, both with ``+verilator+seed+1`` and
``+period_ns=8.68``. Neither configuration sets ``power.from_ns`` or
``power.to_ns``, so the window is the whole run: 0 to 926,994.37 ns
(106,797 ``clk`` cycles) for the functional workload and 0 to 397,234.37 ns
(45,765 cycles) for the MBIST workload. Glitches are not counted (the
command's own note).

``make power-tables`` then reads each run's folder:

* ``scripts/power_units.py`` splits the power of every instance by unit and
  by kind. Clock network is every cell on a path from ``clk`` or
  ``ring_clk`` to a register or macro clock pin. A gated branch belongs to
  the unit of its clock gate, the rest is the clock tree. Units come from
  instance names, and a combinational cell whose name holds no unit (repair
  buffers) or only the NLMS module takes the unit of the registers and
  macros that it drives. Its kinds add up to the run's own split to within
  0.001 mW. At the top each zone counts with its own run's power, as the
  command does, and the top's MBIST run counts each zone at the zone's
  functional power (the command's note: "each zic_zone counts with the
  38.58 mW of its own run").
* The load share of a register is the toggle count of its output per cycle
  of its clock, so the share of cycles in which it loads a new value. A
  unit's figure is the mean over its registers. The share of cycles in
  which any register of a unit loads was not measured, because the
  activity holds counts and not cycles.
* The enable share of an SRAM is the high share of its ``A_MEN`` pin, and
  of ``A_BIST_MEN`` while ``A_BIST_EN`` is 1.
* ``scripts/power_phases.py`` builds the same bench with the RTL, the kit's
  SRAM models and a probe bound into ``zic_top`` (``scripts/power_phases.sv``),
  runs it with the same plusargs, and counts the window's cycles in each
  phase. Its bench log gives the same cycle numbers as the netlist run of
  the power check (workload done at cycle 106,468 in both).

``scripts/power_units.py`` was seen to fail once on a bad input: on the top
without the zones' run it finds 39.817 mW against the run's 194.127 mW and
exits 1.

The four runs took 543, 489, 310 and 434 s at four threads beside other work.

Window and frame phases
=======================

The functional window holds 32 frames back to back, at the highest rate
that the block accepts (one frame every 3,254 cycles, 7.9 inputs per 100
cycles), and not one frame at the nominal rate. The bench powers up
(``rst_n`` released in cycle 39, ``fb_in_ready`` in cycle 681), writes the
configuration over the ring, and sends the first input in cycle 2,124.
Frame 0's inputs arrive in cycles 2,124 to 2,379, frame 1's in 2,608 to
5,633, and frame 31's in 100,228 to 103,253. Every frame's last zone
``zs_done`` comes 3,260 cycles after its last input (frame 31: cycle
106,513), while the next frame's inputs already arrive.

.. list-table:: Cycles of the functional window in each phase
   :header-rows: 1

   * - phase
     - cycles
     - window
     - whole frame at the nominal rate
   * - inputs arriving, zones idle
     - 256
     - 0.24%
     - inputs one every 450 cycles on average over the frame
   * - inputs arriving while the zones compute
     - 93,806
     - 87.84%
     -
   * - zones computing, no input
     - 10,328
     - 9.67%
     - 3,260 cycles after the last input (2.83%)
   * - neither (power-up, configuration, the end of the run)
     - 2,407
     - 2.25%
     - about 111,900 cycles (97%) between inputs with the zones idle
   * - all
     - 106,797
     - 100%
     - 115,200

The window is 0.927 of a frame of 115,200 cycles, so it does not hold one
whole frame at the nominal rate. Against one such frame it holds 32 times
the inputs (8,192 against 256), about 32 times the zones' compute (104,134
cycles against 3,260) and 2.1% of the idle time. The power figures below
are therefore those of the block under full load. A frame at the nominal
rate spends about 97% of its cycles in the idle phase, whose power this run
did not measure.

The MBIST window holds two whole Marches of 10,254 cycles each (cycles
12,728 to 22,982 and 31,419 to 41,673, 22.4% of the window each), a March
cut by ``rst_n`` after about 4,360 cycles (started in cycle 25,757), and
the waits, reads and resets around them.

Power by unit, functional workload
==================================

mW over the functional window. Load share is the mean share of cycles in
which a register of the unit loads a new value.

.. list-table:: zic_zone, 38.577 mW
   :header-rows: 1

   * - unit
     - clock
     - sequential
     - combinational
     - macro
     - total
     - registers
     - load share
   * - clock tree
     - 14.244
     -
     -
     -
     - 14.244
     -
     -
   * - coefficient SRAMs and collars
     -
     - 1.281
     - 1.130
     - 7.180
     - 9.591
     - 255
     - 3.19%
   * - NLMS control
     -
     - 4.750
     - 1.607
     -
     - 6.357
     - 969
     - 10.08%
   * - lane
     -
     - 1.979
     - 3.085
     -
     - 5.064
     - 288
     - 28.18%
   * - power normalizer (power registers and step divider)
     - 0.065
     - 1.237
     - 0.234
     -
     - 1.536
     - 1,290
     - 0.39%
   * - resets and port registers
     -
     - 0.765
     - 0.079
     -
     - 0.844
     - 153
     - 11.41%
   * - ring node
     -
     - 0.461
     - 0.004
     -
     - 0.465
     - 154
     - 0.82%
   * - error buffer
     - 0.060
     - 0.224
     - 0.044
     -
     - 0.328
     - 1,024
     - 0.02%
   * - MBIST
     -
     - 0.120
     -
     -
     - 0.120
     - 24
     - 0.00%
   * - fill, scan lockups, port buffers
     -
     - 0.001
     - 0.028
     -
     - 0.029
     - 2
     -
   * - all (the command's split)
     - 14.369
     - 10.818
     - 6.210
     - 7.180
     - 38.577
     - 4,159
     -

The three coefficient SRAMs have ``A_MEN`` high in 24.45% of the window's
cycles each.

.. list-table:: zic_top, 194.127 mW with its four zones
   :header-rows: 1

   * - unit
     - clock
     - sequential
     - combinational
     - macro
     - total
     - registers
     - load share
   * - four zones (38.577 mW each)
     -
     -
     -
     - 154.309
     - 154.309
     -
     -
   * - clock tree
     - 19.760
     -
     -
     -
     - 19.760
     -
     -
   * - history and its four SRAMs
     -
     - 1.869
     - 0.680
     - 6.002
     - 8.551
     - 392
     - 4.26%
   * - beamformer and weight SRAM
     -
     - 2.935
     - 0.229
     - 0.328
     - 3.493
     - 636
     - 2.17%
   * - energy
     - 0.065
     - 2.716
     - 0.331
     -
     - 3.111
     - 1,599
     - 0.63%
   * - broadcast
     -
     - 1.472
     - 0.900
     -
     - 2.372
     - 279
     - 8.92%
   * - ring node
     -
     - 0.906
     - 0.039
     -
     - 0.946
     - 334
     - 0.38%
   * - egress
     -
     - 0.544
     - 0.170
     -
     - 0.714
     - 129
     - 3.37%
   * - ingress
     -
     - 0.332
     - 0.028
     -
     - 0.360
     - 74
     - 3.40%
   * - port buffers
     -
     -
     - 0.330
     -
     - 0.330
     -
     -
   * - MBIST
     -
     - 0.121
     -
     -
     - 0.121
     - 24
     - 0.00%
   * - resets, scan lockups, fill
     -
     - 0.052
     - 0.007
     -
     - 0.059
     - 11
     -
   * - all (the command's split)
     - 19.825
     - 10.947
     - 2.715
     - 160.640
     - 194.127
     - 3,478
     -

``A_MEN`` is high in 33.12% of the cycles on each of the four history SRAMs
and in 7.95% on the weight SRAM.

MBIST workload
==============

.. list-table:: Totals over the MBIST window, mW
   :header-rows: 1

   * - level
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - ``zic_zone``
     - 14.388
     - 10.319
     - 1.044
     - 15.697
     - 41.448
   * - ``zic_top`` with four zones at 38.577 mW
     - 19.848
     - 12.565
     - 4.488
     - 165.868
     - 202.769

In the zone the coefficient SRAMs and collars take 17.664 mW, the clock tree
14.244 mW, NLMS control 5.220 mW and the MBIST controller 0.138 mW (load
share 8.20%). Each coefficient SRAM has ``A_BIST_EN`` high in 96.02% of the
cycles and ``A_BIST_MEN`` in 54.26%. At the top the history takes
13.135 mW and the beamformer 8.212 mW. The history SRAMs have ``A_BIST_MEN``
high in 54.27% of the cycles, the weight SRAM in 26.86%. The full tables
are in ``build/power1/*.txt`` after ``make power-tables``.

Observations
============

Nothing below was changed here.

* The clock tree is the largest part of each level's own power: 14.24 of the
  zone's 38.58 mW (37%) and 19.76 of the top's own 39.82 mW (50%), in both
  workloads alike.
* Large register banks load rarely: the zone's 1,024 error-buffer registers
  in 0.02% of cycles, its 1,290 normalizer registers in 0.39%, and the top's
  1,599 energy registers in 0.63%. The lane loads in 28% of cycles.
* Under the MBIST workload, with no input accepted, the top's ingress
  registers load in 21.9% of cycles and the beamformer's in 18.6%, against
  3.4% and 2.2% under the functional workload.
* The top's MBIST figure counts each zone at its functional power
  (38.577 mW), while the zone's own MBIST run gives 41.448 mW. Counted with
  the latter the top would be 202.769 + 4 x 2.871 = 214.25 mW.

Not measured: glitch power, the power of the idle phase at the nominal frame
rate, and the share of cycles in which any register of a unit loads.
