Whole sign-off runs of both levels on the frozen RTL
====================================================

After the directed bench cases of ``runs/bench_mutants.rst`` we ran
``signoff run`` whole, first on the partition and then on the top, each
with ``--record`` so that ``runs/signoff.csv`` holds every main figure. The
layout is that of the frozen RTL (netlists of db3cb18, layout of 95737e2),
unchanged since ``runs/frozen_rtl.rst``. Each run started from a checkout
of the commit named below, with the build folder of that layout.

Partition, commit a8636b9
-------------------------

The run ended in SIGNOFF PASS with 27 checks passed and six not applicable
(frozen, antenna, rebuilt, levels, goals and faults, each with nothing to
judge, and record, which wrote 17 figures)::

    PASS  slack        36 of 36 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 864 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  drc          3 of 3 items passed, 684 s
            note: the deck ran on 42 of the die's 210 windows; --seed draws others
    SIGNOFF PASS ampdu_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier run of the same commit without ``--record`` passed every check
but ``record``, since ``runs/signoff.csv`` held only the area and slack
figures. That is why both runs here record.

Top, commit 258a89a
-------------------

Commit 258a89a, after the partition's pass and with nothing pending. The
run ended in SIGNOFF PASS with 29 checks passed, ``levels`` among them, and
five not applicable (frozen, antenna, rebuilt and faults, with nothing to
judge, and record, which wrote 18 figures)::

    PASS  slack        36 of 36 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  ir           2 of 2 items passed, 1433 s
            drop/VDD pass 1.2617 % (at most 2.5), 7.95 mV at u_sb.u_alloc.u_sram.u_macro
            drop/VSS pass 1.7025 % (at most 2.5), 10.7 mV at u_sb.u_alloc.u_sram.u_macro
    PASS  mutants      2 of 2 items passed, 1853 s
    PASS  drc          3 of 3 items passed, 2537 s
            note: the deck ran on 379 of the die's 1891 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
            ampdu_link pass build/signoff/ampdu_link/report.json says PASS
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ampdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR drop counts each partition with the 24.6 mW of its own run and
the supply bumps of ``signoff/ampdu_top_bumps.toml``. All levels together
hold 184,001 cells.

Figures
-------

==================================== ================= =====================
Figure                               ``ampdu_link``    ``ampdu_top``
==================================== ================= =====================
Setup slack, slow (ps)               +55.5             +86.9
Hold slack, fast (ps)                +12.9             +10.2
Static IR drop                       0.341%            1.26% VDD, 1.70% VSS
Power, workload (mW)                 24.6              158.0
Lines and branches covered           100%, 98.5%       99.3%, 98.1%
Mutants, all and control             26/30, 17/20      26/30, 14/20
Clock skew, own registers (ps)       16.2              33.3
DRC windows checked                  42 of 210         379 of 1,891
==================================== ================= =====================

Not judged by these runs
------------------------

* The DRC deck ran on a sample of windows at each level, so the rest of
  each die is not checked by it.
* The SRAMs have a typical view only, so their timing is derated by 10% and
  their power is what the IR settings state. Power and IR drop are
  estimates for that reason.
* Flat timing across the levels, scan shift, the four-state reset, the
  floorplan and the Vt mix are the project's own checks. A run of
  ``scripts/own_checks.sh`` at commit 0103185, on the same layout, passed
  all 11, the bad-input cases included. Its flat timing::

      mode   corner   status  setup_wns  hold_wns  skew
      func   slow     pass    48.84      21.55     16.58
      func   fast     pass    344.57     10.31     12.24
      shift  fast     pass    1106.65    10.31     12.24
