=========
rebuild-2
=========

Both levels rebuilt from an empty build folder on a replaced machine, with the
sources of commit 3b5e2c4, on 8 threads::

  make zone-views NUM_CORES=8
  make top-final NUM_CORES=8

The probe runs probe-1 and probe-2 and a CI run on four threads shared the
machine for the first hour, and the zone's sign-off run the second.

.. list-table:: Final databases (MD5, first 8 digits)
   :header-rows: 1

   * - level
     - release 1.2
     - rebuild-2
   * - ``zic_zone`` ``6_final.odb``
     - 32baa31c
     - 32baa31c
   * - ``zic_top`` ``6_final.odb``
     - f550d372
     - f550d372

Both databases are byte-identical to those of release 1.2, so every layout
figure of that release holds for this build. Stage times on 8 threads
(``build/*/times.log``), in seconds::

  zone  synth 39  floorplan 11  place 223  cts 58  route 2,137  eco 806  final 53
  top   synth 38  floorplan 13  place 441  cts 287  route 2,050  eco 420  final 71

The zone took 76 minutes with its views and the ECO's two extractions by the
sign-off command, which the stage time leaves out, and the top 73 with the
zone's views written again. The placed counts of run size-1 come from these
databases. The whole sign-off runs of both levels under the planned sizes
are signoff-11.
