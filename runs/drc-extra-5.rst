===========
drc-extra-5
===========

The sign-off command's DRC with the kit's extra rules was tried again on the
top of rebuild-2 (``6_final.odb`` MD5 f550d372, byte-identical to release
1.2), with the command's version 1.6d, at a lower priority beside the
sign-off runs of signoff-11::

  nice -n 10 signoff run signoff/zic_top_drc.toml --only drc -j 2 \
      --out build/signoff/zic_top_drc

It started at 20:36 UTC on 2026-12-26 and wrote its copy of the top,
``drc/checked.gds`` (200,696,748 bytes), at 20:58. ``scripts/drc_min_area.py``
was run on that copy with the marker of drc-extra-1::

  klayout -b -r scripts/drc_min_area.py -rd gds=build/signoff/zic_top_drc/drc/checked.gds \
      -rd lyrdb=runs/drc-extra-1.extra5.lyrdb -rd top=zic_top

  result     rule       marker     in GDS      limit  marker polygon (um)
  confirmed  M3.d       0.1140     0.1140     0.1440  (1599.36,1635.38;1599.36,1635.58;1599.93,1635.58;1599.93,1635.38)
  0 cleared, 1 confirmed, 0 not judged: FAIL

The copy again leaves the Metal3 rectangle of ``u_zone1`` alone, as in
drc-extra-2, so the M3.d row stays a tool row. Its main-rule decks (wells,
front end, back end) finished with no marker (``drc/*.lyrdb``, 0 items each).
The extra deck itself still runs flat on one thread (``drc/extra.log.cmd``).
The run was stopped unfinished at 21:50 UTC, after 52 minutes of the extra deck
(from 20:58), to land this round; its verdict is not known, and the deck row
stays a tool row.
