===========
drc-extra-6
===========

The sign-off command's DRC with the kit's extra rules tried again, on the
top of top-route-16 (``6_final.odb`` MD5 1dbb3f51), with the command's
version 1.6d, at a lower priority once the sign-off runs of signoff-13 had
ended::

  nice -n 10 signoff run signoff/zic_top_drc.toml --only drc -j 4 \
      --out build/signoff/s17_top_drc_retry

It started at 09:44 UTC on 2026-12-27 and wrote its copy of the top,
``drc/checked.gds`` (199,105,734 bytes), at 10:07. The command now splits
the extra deck into six parts (``drc/extra0.drc`` to ``extra5.drc``, of
181, 3, 3, 3, 4 and 90 rule outputs), each run flat on one thread
(``-rd run_mode=flat -rd threads=1`` in each ``extra*.log.cmd``), as many
side by side as ``-j`` allows. In drc-extra-2 and drc-extra-5 it ran the
deck as one part. Part 2 (rule LU.d) finished at 10:22 with no marker
(``Number of DRC errors for maximum rule set: 0``, 935 s). Parts 0, 1 and
4 (from 10:07) and part 3 (from 10:22) had not finished, and part 5, which
holds M3.d, had not started, when the run was stopped at 10:31 to land
this round. Its verdict is not known. Both tool rows stay.
