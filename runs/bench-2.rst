=======
bench-2
=======

The bench after the tests written against the survivors of bench-1, with the
workload in which every zone adapts::

  signoff run signoff/zic_top.toml --only design,bench,mutants

::

  all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

The MBIST run now waits 12,500 cycles before ``bist_start`` and checks that no
node reports done in that time, polls every node's ``BIST_RESULT`` during the
March, requires ``bist_done`` between 10,240 and 12,000 cycles after the start,
and runs a March cut by ``rst_n`` followed by a whole one of the same length.
The core reset run now ends with every seat flagged silent and adapt modes 2
and 3 rotated over the zones, where each error must equal the zone's own beam.
The bounds and tag-error cases now give every zone adapt modes 2 and 3. These
caught three survivors of bench-1 (a zone's March ending after one
background, the zones starting before ``bist_start``, and zone 2 reading adapt
mode 2 as mode 0).

Five survivors of the general draw remain, one short of the bar. Each was
traced to what a port can show:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - why no port shows it
   * - 4
     - one power-register bank of zone 0 clocked on the falling edge
     - the register is read many cycles after it is written, so a
       simulation without delays sees the same values
   * - 8
     - a synchronizer stage of zone 1's status mirror without a reset
     - the core drops that request as soon as the ring side resets, so the
       stage holds 0 within the minimum reset length
   * - 11
     - one BIST address bit inverted in one collar of zone 0
     - it only reorders a fault-free March, and memory contents are never
       visible after BIST
   * - 15
     - zone 2's core reset released one cycle early
     - the zone reports ready only through signals that wait for all zones
   * - 17
     - the MBIST operation flag of zone 0 without a reset
     - at most one extra read of address 0 during reset, while the collar's
       fail flag is held clear

The draw of the sign-off command's version 1.6d numbers mutant 8 of this
table 9. The survivor table of run bench-4 holds the current numbers, with
each one's test or reason.

The miss stands in ``signoff/pending``. The zone's own draw (the same bench,
testing the zone where it stands) passes both bars.
