Bump model with every bump on its own rail
==========================================

The top's static drop is judged against a model of the chip's bumps: each
bump is a set of source points on the M9 straps of its net under its pad
(``flow/scripts/top_bumps.tcl``, written into
``signoff/ampdu_top_bumps.toml`` by ``make bump-model``).

Cause
-----

The model of release 1.0 started its chessboard at (20, 20) um and kept
every column whose centre lay inside the die, so its east column stood on
the die edge at x = 540 um. The M9 straps end at x = 535.08 um (VDD) and
531.08 um (VSS), so the pads of the four VSS bumps in that column met no
VSS strap. The generator dropped them without a word, and the top's VSS
drop was judged with 45 VSS bumps against 49 VDD bumps.

Fix
---

* The array is centred on the die with an even number of columns: 14
  columns and 7 rows at the 40 um pitch, from (10, 15) to (530, 255) um.
  Every row holds seven VDD and seven VSS bumps, and every 16 um pad covers
  two M9 straps of its own net, 49 bumps and 294 source points on each net.
* The generator stops on a bump that meets no strap of its net, and on
  unequal counts of VDD and VSS bumps.
* ``make test-bump-model`` (in the own checks as ``bad-bump-model``) runs
  the generator on the top's grid with the M9 VSS straps within 20 um of
  the east edge taken out, and requires it to stop on the east column::

    broken_strap: VSS strap at x = 531.080 um removed
    broken_strap: VSS strap at x = 523.080 um removed
    top_bumps: 4 bumps meet no M9 strap of their net

Results
-------

Sign-off's ``ir`` check, static, at the workload's 157 mW, on the layout
of each release:

=========================== =================== =================== ==================
Run                         Bumps (VDD / VSS)   VDD drop            VSS drop
=========================== =================== =================== ==================
release 1.0, whole run      49 / 45             1.413%              1.680%
release 1.1, whole run      49 / 49             1.701%              1.387%
=========================== =================== =================== ==================

The worst point of both rails is still the sequence SRAM at the north edge
(272.744, 257.04 um). The worst drop moved from VSS to VDD because the
nearest VDD bump to it is now at (250, 255) um, 22.7 um away where it was
12.7 um, and the nearest VSS bump at (290, 255) um, 17.3 um away where it
was 27.3 um. Both rails stay under the top's share of
2.5%, and with the partition's 0.341% the two levels add up to at most
2.04% of the 3% per rail.

An earlier ``--only ir`` run of the release 1.0 layout with the new model
(1.68% VDD, 1.37% VSS) had no power check beside it and analysed 59.1 mW,
so it compares with nothing else.
