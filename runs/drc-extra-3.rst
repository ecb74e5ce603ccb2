===========
drc-extra-3
===========

The kit's extra DRC rules (``sg13g2_maximal.drc``) on the top's hand-off GDS,
by the kit's own DRC driver in deep mode instead of the sign-off command's
flat run on one thread::

  make drc-extra          # nice -n 19, scripts/drc_extra.py, six threads

The GDS is ``build/handoff/zic_top/zic_top.gds`` of release 1.2's layout
(MD5 ad4c6492, equal to the top's ``6_final.gds``), the whole top with its
four zones and its SRAMs. ``scripts/drc_extra.py`` calls the driver
(``libs.tech/klayout/tech/drc/run_drc.py``) with ``--run_mode=deep --mp=1
--density_thr=6`` and the main deck's tables, density, off-grid and angle
checks switched off, since the sign-off command runs those. The driver then
runs ``ihp-sg13g2.drc`` with only its forbidden-layer and pin checks, and
``sg13g2_maximal.drc``. KLayout 0.30.8, started at 00:15 UTC on 2026-12-26
beside the other work of the session.

``make drc-extra-spoiled`` (a CI step) runs the same script on a drawn GDS:
a clean Metal3 square and a Metal3 rectangle of 0.2 x 0.5 um. It fails as it
must, with one marker::

  rule M3.d 1
  markers 1
  verdict FAIL
  drc-extra-spoiled: the drawn M3.d violation failed

Extent
======

The run did not finish within the session. It was stopped at 04:14 UTC,
and ``scripts/drc_extra.py`` then reported the stopped driver as an error,
not as a pass::

  driver exit 1
  time 14335 s
  driver: an exception in the log
  markers 0
  driver: failed without markers
  verdict ERROR

The first deck, ``ihp-sg13g2.drc`` with its 20 pin and forbidden-layer
rules, finished in 752 s with no marker. ``sg13g2_maximal.drc`` ran from
00:28 to 04:14 (3 h 46 min) and wrote no report. That deck logs nothing
between its start and its end, so its place was read about every 20 minutes
from the Ruby backtrace of the running KLayout (``gdb -p PID -batch -ex
"call (void)rb_backtrace()"``, which prints into the driver's log)::

  time (UTC)  line of sg13g2_maximal.drc
  01:28       1657  size_Cont = Cont.ext_enlarge_inside(Act_connect, 6.um, 0.21.um)
  02:09       1727
  02:29       1883
  02:49       1993  Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)
  04:09       1993

The deck derives its layers from line 1449 to about 2020, and its rule
outputs (about 270) stand from line 2024 to 3060. The run was still in the derivations
at line 1993 after 3 h 46 min, so it had checked none of the extra rules
and found no marker, because it had reached no rule. Line 2842 repeats the
enlargement of line 1657, which alone took about an hour.

To split the run, a second one checked a copy of the same GDS with the cell
``zic_zone`` left empty (``scripts/drc_extra.py --blank zic_zone``, four
threads, from 02:11). Its first deck finished in 516 s with no marker, and
its extra deck reached line 1993 about 1 h 40 min after its start, where it
was stopped at 04:14 as well (``verdict ERROR``, 7,341 s). The slow lines
therefore come from the top's own logic and SRAMs and not from the zones.
The zone passed all 862 rules of its own run, main and extra, flat
(drc-extra-1).

No marker was found, and none was fixed. Each run printed its backtraces
into its own ``driver.log`` under ``build/``.

The sign-off command runs the same deck with ``-rd run_mode=flat -rd
threads=1`` (its ``drc/extra.log.cmd``), and in drc-extra-2 that run had not
finished after 5 h 5 min. That is a tool row of ``signoff/pending``
(``zic_top_drc:drc:deck``), with ``make drc-extra`` as its stand-in.

Layouts
=======

This record closes a round of work that changed the bench, scripts and
documents and no RTL, constraint or flow input (``git diff`` from release
1.2's record commit 638c42a over ``rtl``, ``constraints``, ``flow``,
``design.json`` and ``designs`` is empty). At its end the build's
``6_final.odb`` files are still byte-identical to those of release 1.2:
MD5 32baa31c for the zone (zone-route-7) and f550d372 for the top
(top-route-14).
