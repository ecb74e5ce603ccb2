======
size-1
======

The limits files now carry the specification's planned sizes, 16,000 cells
per zone and 12,000 in the top's own logic. The sign-off command's size check
allows a synthesized netlist 1.5 times that, buffers and ties aside. Under the
limits of release 1.2 the planned figures were doubled (32,000 and 24,000), so
the check allowed 48,000 and 36,000 cells and could not fail.

The zone's synthesized netlist was first built by CI's steps on a clean
clone of commit 3b5e2c4 (four threads), and both levels were then checked on
the main line's build of the same sources (run rebuild-2), with the lock
compared, from the project's root::

  signoff run signoff/zic_zone.toml --only lock,size -D results=CLONE/build/zic_zone/flow/results/ihp-sg13g2/zic_zone/base
  signoff run signoff/zic_top.toml --only lock,size --out build/signoff/size1_top

The clone's and the main line's synthesis gave the same counts, which also
equal those of release 1.2 in ``runs/signoff.csv``. Before the rows below
were listed, the check failed at both levels. With them, both runs end in
SIGNOFF PARTIAL with size open and the lock passed.

.. code-block:: text

   FAIL  size   cells: 24630 cells (at most 24000), buffers and ties aside; 16000 planned
   figures: synth_cells=26579 logic_cells=24630 registers=4157
   FAIL  size   cells: 22181 cells (at most 18000), buffers and ties aside; 12000 planned
                note: cells inside zic_zone are not counted
   figures: synth_cells=23620 logic_cells=22181 registers=3476

.. list-table:: Size against the plan (size-1)
   :header-rows: 1

   * - level
     - plan
     - limit
     - synthesized, logic
     - synthesized, all
     - ratio to plan
     - placed
   * - ``zic_zone``
     - 16,000
     - 24,000
     - 24,630
     - 26,579
     - 1.54
     - 34,941
   * - top's own logic
     - 12,000
     - 18,000
     - 22,181
     - 23,620
     - 1.85
     - 32,812
   * - design
     - 76,000
     -
     -
     -
     -
     - 172,576

The placed counts are every standard cell but fill, decap and antenna cells of
the final databases, buffers, ties and hold cells included
(``scripts/cell_count.py``), on the layouts rebuilt from this commit's flow
(run rebuild-2), which are byte-identical to release 1.2. The design's placed
count is four zones and the top's own cells.

Both levels miss the size limit. The miss is listed in ``signoff/pending``
for each configuration that runs the check whole (``zic_zone``,
``zic_zone_mbist``, ``zic_zone_nominal`` and ``zic_top``), so the command
reads it as open. The cause is the one that the specification gives: the kit
has no full-adder cell, so every partial product of a multiplier is built
from simple gates. Nothing in the RTL, constraints or flow was changed for
this run, and no level is signed off at the planned sizes.
