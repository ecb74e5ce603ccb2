=======
probe-1
=======

This run measured how ``zic_top`` behaves around ``rst_n`` and ``ring_rst_n``.
It ran on the RTL with all four zones (Verilator 5.046, ``clk`` at 8.68 ns,
``ring_clk`` at 40 ns), and its figures are meant to correct *Torpoint-ZIC
Interface*, section "Resets". The probe is a testbench of its own
(``tb/probe/zic_probe_resets.sv``), and ``scripts/probe_resets.py`` builds it
into ``build/probe_resets``, runs every sweep and prints one table per
measurement. Every figure below comes from run probe-1, which was made from an
empty build folder with this command::

  python3 scripts/probe_resets.py --bench

The command ran 140 simulations, two at a time, with 36,480 trials in all. It
took 17.2 minutes of wall time (1,030 s), with a load average of about 7 on the
machine. The probe build took 29 s and the simulations about 11 minutes. The
remaining 310 s built the signed-off bench, which ``--bench`` runs for its own
rise lines. An earlier run of the same command reused both builds, took 15.0
minutes and gave identical tables.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - case
     - *Torpoint-ZIC Interface*
     - probe-1
   * - M0, ``fb_in_ready`` rise after ``rst_n`` alone
     - 564 to 588 cycles
     - 576 to 581 (800 trials)
   * - M1, both asserted together, ``ring_rst_n`` released 0 to 400 ns after
       ``rst_n``
     - not given
     - 564 to 591 after ``rst_n``, 526 to 586 after ``ring_rst_n`` (4,020
       trials)
   * - M1, ``ring_rst_n`` released 0 to 400 ns before ``rst_n``
     - not given
     - 576 to 586 after ``rst_n``, 581 to 627 after ``ring_rst_n`` (4,020
       trials)
   * - M2, ``ring_rst_n`` k = 400 to 700 cycles after ``rst_n``'s release
     - not given
     - 564 to 631 after ``rst_n`` (6,020 trials). The rise comes at most 171
       cycles after ``ring_rst_n``'s release, and at most 61 for k of 512 or
       more
   * - M2, ``ring_rst_n`` after the rise
     - data path undisturbed
     - ``fb_in_ready`` stays 1 (2,508 trials)
   * - M3, settings after ``rst_n`` and then ``ring_rst_n``
     - all written or all default, never a mixture
     - top default with zones written for k of 546 to 577 (553 of 4,020
       trials). No node read a mixture
   * - M4, status of a core write or ``W_CMD`` with ``rst_n`` asserted d
       before the commit edge
     - BUSY while the core is in reset
     - OK for d up to 119.5 ns, BUSY from 120.5 ns (3 ``ring_clk`` periods)
       at every phase (11,200 trials)
   * - M5, ``rst_n`` asserted g after ``ring_rst_n``'s release
     - defaults below about 90 ns
     - defaults up to g = 80 to 118 ns, written from 82 to 120 ns, depending
       on the phase (2,420 trials)

No trial saw ``fb_in_ready`` at 1 while ``rst_n`` was asserted, ``fb_out_valid``
at 1 or an unknown ``fb_in_ready``, which the probe checks at every falling
``clk`` edge, and ``fb_in_ready`` rose within 20,000 cycles in every trial. The
surprises are the mixture of M3, which *Torpoint-ZIC Interface*, section "Both
resets", rules out, the OK answers of M4 for a core whose reset was already
asserted, against rule 3 of section "Configuration ring", and the narrow rise
range of M0.

The documented 564 to 588 matches no single case. The signed-off bench's own
lines, collected by the same command, give 576 to 581 after the power-ups, 577
to 579 after ``rst_n`` alone and 570 to 588 in the ``ring_reset`` run's scenarios
with both resets. Its wider range therefore comes from ``ring_rst_n`` near the
core's reload, which M1 and M2 cover.

Method
======

A rise of N means that ``fb_in_ready`` reads 1 after the N-th rising ``clk``
edge after the release, where the first edge after the release is edge 1. The
first transfer can therefore take place at edge N+1. The bench counts the same
way in its ``fb_in_ready rose N cycles`` lines, and its figures above fall
inside M0's range.

Each measurement runs once per ``ring_clk`` phase, which is the time of the
first rising ``ring_clk`` edge (the bench's ``+ring_phase_ns``). There are 20
phases, from 0.505 to 38.505 ns in steps of 2 ns. The 5 ps offset keeps every
clock edge away from the reset edges. Each simulation first asserts both
resets, releases ``ring_rst_n`` 40 ns ahead of ``rst_n`` and writes the
settings. Its trials then follow one another in the same simulation. A trial
starts on a slot boundary of 8,680 ns, which is 1,000 ``clk`` periods and 217
``ring_clk`` periods, so every trial of a simulation meets the same clock
phases. The first reset of a trial is asserted 204.67 ns into its slot.

Every reset pulse lasts 160 ns. In M0, M2, M3 and M4, ``rst_n`` is released
0.11 ns after a falling ``clk`` edge, as in the bench. M0 also shifts its pulse
by 0 to 39 whole ``clk`` periods, which places the release at 800 different
offsets from the ``ring_clk`` edges. M3 and M5 write the settings again before
every trial, and every write is repeated until a second OK. M1, M2 and M4
start from the idle state that the previous trial left. The block is idle
throughout, with ``fb_in_valid`` at 0 and ``fb_out_ready`` at 1.

.. list-table::
   :header-rows: 1

   * - case
     - sweep
     - trials
   * - M0
     - 40 release times per phase
     - 800
   * - M1
     - g from -400 to 400 ns in steps of 2 ns
     - 8,020
   * - M2
     - k from 400 to 700 in steps of 1, and from 0 to 398 in steps of 2
     - 10,020
   * - M3
     - k from 450 to 650 in steps of 1
     - 4,020
   * - M4
     - d from -79.5 to 199.5 ns in steps of 1 ns, for each of two packets
     - 11,200
   * - M5
     - g from 0 to 240 ns in steps of 2 ns
     - 2,420

M0 and M1
=========

In M0, every phase gave 576 to 581 over its 40 release times. The unshifted
release gave 581 at phases 0.505 and 2.505 ns and 576 at 4.505 ns, and then
grew by one cycle for about every 8.7 ns of phase (one ``clk`` period), up to
580 at 32.505 to 38.505 ns. The settings read back as written after the 40
pulses at every phase.

In M1, the rise after ``rst_n`` moves with g as follows (20 phases, probe-1):

============  ======  ====================  =========================
g (ns)        trials  rise after ``rst_n``  rise after ``ring_rst_n``
============  ======  ====================  =========================
-400 to -202  2,000   576 to 581            599 to 627
-200 to -102  1,000   576 to 581            588 to 604
-100 to -42   600     576 to 581            581 to 593
-40 to -2     400     576 to 586            581 to 586
0             20      581 to 586            581 to 586
2 to 40       400     581 to 590            581 to 586
42 to 100     600     564 to 591            553 to 586
102 to 200    1,000   565 to 581            553 to 558
202 to 300    1,000   564 to 591            529 to 558
302 to 400    1,000   564 to 591            526 to 556
============  ======  ====================  =========================

The largest rise is 591 cycles after ``rst_n``, at some values of g above
40 ns, and 627 after ``ring_rst_n``, at g = -400 ns.

M2 and M3
=========

In M2, a ``ring_rst_n`` asserted before the core has reloaded its configuration
delays the rise. After the memory initialization (k of 512 or more) the rise
comes at most 61 cycles after the release of ``ring_rst_n``. Below that, the
values of k with a later rise repeat about every turn of the status mirror. The
rise came before the ring pulse in 2,448 trials and during it in 60, and in all
of these ``fb_in_ready`` stayed 1 through the pulse and for 64 ``ring_clk``
periods after it. With k from 0 to 398 the ring reset falls inside the memory
initialization, and the rise moves to 564 to 591 (4,000 trials).

The k at which the rise of M2 is later than M0's, and the outcome of M3 (a
separate simulation with the settings written), per phase (probe-1):

======  ====  ===========================================  =================  =======  ================  =======
phase   M0    M2, k with a rise                            M2, k with the     M3, all  M3, top default,  M3, all
(ns)    rise  later than M0                                rise in the pulse  default  zones written     written
======  ====  ===========================================  =================  =======  ================  =======
0.505   581   400-405, 424-432, 452-460, 479-487, 507-577  578-580            450-549  550-577           578-650
2.505   581   400-405, 424-432, 452-460, 480-488, 507-577  578-580            450-549  550-577           578-650
4.505   576   400-405, 420-433, 447-460, 475-488, 503-572  573-575            450-545  546-572           573-650
6.505   577   400-405, 420-433, 448-461, 475-488, 503-573  574-576            450-545  546-573           574-650
8.505   577   400-405, 420-433, 448-461, 476-488, 503-573  574-576            450-545  546-573           574-650
10.505  577   400-406, 421-433, 448-461, 476-489, 503-573  574-576            450-545  546-573           574-650
12.505  577   400-406, 421-434, 448-461, 476-489, 504-573  574-576            450-546  547-573           574-650
14.505  578   400-402, 421-429, 449-457, 476-485, 504-574  575-577            450-546  547-574           575-650
16.505  578   400-402, 421-429, 449-457, 477-485, 504-574  575-577            450-546  547-574           575-650
18.505  578   400-402, 421-430, 449-457, 477-485, 504-574  575-577            450-546  547-574           575-650
20.505  578   400-402, 422-430, 449-458, 477-485, 505-574  575-577            450-547  548-574           575-650
22.505  578   400-402, 422-430, 450-458, 477-485, 505-574  575-577            450-547  548-574           575-650
24.505  579   400-403, 422-430, 450-458, 477-486, 505-575  576-578            450-547  548-575           576-650
26.505  579   400-403, 422-431, 450-458, 478-486, 505-575  576-578            450-547  548-575           576-650
28.505  579   400-403, 423-431, 450-458, 478-486, 506-575  576-578            450-548  549-575           576-650
30.505  579   400-403, 423-431, 450-459, 478-486, 506-575  576-578            450-548  549-575           576-650
32.505  580   400-404, 423-431, 451-459, 478-487, 506-576  577-579            450-548  549-576           577-650
34.505  580   400-404, 423-432, 451-459, 479-487, 506-576  577-579            450-548  549-576           577-650
36.505  580   400-404, 424-432, 451-459, 479-487, 506-576  577-579            450-548  549-576           577-650
38.505  580   400-404, 424-432, 451-460, 479-487, 507-576  577-579            450-549  550-576           577-650
======  ====  ===========================================  =================  =======  ================  =======

M3 counted 1,959 trials with all defaults, 1,508 all written and 553 with the
top at its defaults and the four zones as written. The mixture covers 27 or 28
values of k (about one turn of the status mirror) that end 4 cycles before M0's
rise at the same phase. In that window the zones have reloaded their
configuration and the top has not, because the top's reload waits for every
zone's ready bit through its own status snapshot. The ring reset therefore
finds the zones' core sides valid and the top's not, and so the zones' ring
copies reload the written values from the core while the top takes the
defaults. Every node read either all its written values or all its defaults.

M4
==

In M4, ``rst_n`` is asserted d before the ``ring_clk`` edge at which the
addressed node samples the status byte, so a positive d means before that edge.
The probe sent a write of ``MU`` at zone 0 (node 1) with a value different from
the current one, or a ``W_CMD`` 0x01 at the top after writing ``W_ADDR`` and a
non-default word. Each trial read the register back after the reload, and for
the top also ``W_STATUS`` and the weight (through ``W_CMD`` 0x02). The outcome
was the same at all 20 phases (probe-1). ``W_STATUS`` is given as bits 1 and 0:

=================  ======  ======================  =================================================
d (ns)             trials  ``MU`` write, node 1    ``W_CMD`` 0x01, node 0
=================  ======  ======================  =================================================
-79.5 to 79.5      6,400   OK, value kept          OK, ``W_STATUS`` 01 at the rise and then 00,
                                                   weight default
80.5 to 119.5      1,600   OK, value kept          OK, ``W_STATUS`` 11 at the rise and then 10,
                                                   weight default
120.5 to 199.5     3,200   BUSY, value unchanged   BUSY, ``W_STATUS`` 11 and then 10, weight default
=================  ======  ======================  =================================================

The largest d answered OK is 119.5 ns (2.99 ``ring_clk`` periods), and every
d from 120.5 ns (3.01 periods) on is answered BUSY. The node registers its
answer one edge before the commit, from the core reset seen through a two-flop
synchronizer, so a reset asserted less than three periods before the commit
is not yet seen. Every write answered OK reached the ring copy and was
reloaded into the core.

A ``W_CMD`` 0x01 answered OK with d between 80.5 and 119.5 ns is never
launched, because the synchronizer already shows the reset at the commit edge.
It therefore leaves ``W_STATUS`` bit 1 as it was, and here that was 1 from the
previous trial's weight read. Section "Top node registers" says that the next
accepted ``W_CMD`` clears bit 1. ``W_STATUS`` was read twice, right after the
rise and 16 ``ring_clk`` periods later. Bit 0 read 1 at the first read in every
trial, because the top's own reload request was still closing. It read 0 at the
second read.

M5
==

After ``ring_rst_n``, the settings came back all default or all written, never
mixed (probe-1, 121 trials per phase, g in ns):

=========  ==============  ==============
phase      all default     all written
(ns)
=========  ==============  ==============
0.505      0 to 114        116 to 240
2.505      0 to 116        118 to 240
4.505      0 to 118        120 to 240
6.505      0 to 80         82 to 240
8.505      0 to 82         84 to 240
10.505     0 to 84         86 to 240
12.505     0 to 86         88 to 240
14.505     0 to 88         90 to 240
16.505     0 to 90         92 to 240
18.505     0 to 92         94 to 240
20.505     0 to 94         96 to 240
22.505     0 to 96         98 to 240
24.505     0 to 98         100 to 240
26.505     0 to 100        102 to 240
28.505     0 to 102        104 to 240
30.505     0 to 104        106 to 240
32.505     0 to 106        108 to 240
34.505     0 to 108        110 to 240
36.505     0 to 110        112 to 240
38.505     0 to 112        114 to 240
=========  ==============  ==============

The largest g that gave the defaults is 118 ns, and from g = 120 ns every
trial at every phase kept the written values. Section "Both resets" gives
about 90 ns. The rise stayed at 576 to 581.

Not measured
============

* Only the RTL was simulated, with zero delays. A synchronizer therefore
  resolves at a fixed edge, and silicon can add a cycle at each crossing.
* Only ``clk`` at 8.68 ns, pulses of exactly 160 ns and seed 1 of
  ``--x-initial unique`` were used.
* The block was idle, with ``bist_mode`` and ``test_mode`` at 0.
* In M0, M2, M3 and M4 the release of ``rst_n`` sat at one point of the ``clk``
  period.
* M4 tried only ``MU`` at node 1 and ``W_CMD`` 0x01 at node 0, no reads and no
  other nodes.
* The time at which the ring copies become valid after ``ring_rst_n`` alone
  was not measured.
* Run bench-1, which the interface cites for 564 to 588, was not repeated on
  the RTL of its time. Today's bench gives 570 to 588 over all its runs.

Figures in the documents
========================

*Torpoint-ZIC Interface* takes these figures from this run. In section
"Resets", ``fb_in_ready`` rises 576 to 581 cycles after ``rst_n`` alone (M0),
and with ``ring_rst_n`` asserted before the rise at least 564 cycles after
``rst_n``, and at most 591 cycles after it or 61 cycles after the release of
``ring_rst_n``, whichever is later. Every trial of M1 and M2 (18,040) lies
within that bound: with k below 512 the rise is 564 to 591 after ``rst_n``,
and from k = 512 it is at most 61 after ``ring_rst_n``. In section "Both
resets", the mixture window of M3 (27 or 28 values of k ending 4 cycles before
M0's rise) gives "in the 32 ``clk`` cycles before ``fb_in_ready`` would rise".
M5's switch is given as 80 ns or less for the defaults, which held at every
phase, and 160 ns or more for the written values, one ``ring_clk`` period more
than the 120 ns measured, because the ring side's load passes a two-flop
synchronizer that can resolve one cycle late on silicon. Rule 3 of section
"Configuration ring" and the ``rst_n`` table give M4's 3 ``ring_clk`` cycles.
