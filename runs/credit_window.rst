==========================================
Credit window swaps and a finer bump array
==========================================

These runs took on the two misses of the top's sign-off at commit 3ff25f9
(:doc:`top_fences_slew_bumps`): setup at SS on one credit input end, and the static IR drop.
The tile was not changed. Every stage ran at PNR_THREADS=8; the top from its power grid to the
ECO took about 35 minutes, 20 of them in the ECO stage.

Causes
======

* Credit window. The credit ports' budgets hang on the register nearest the mean clock
  arrival. The ECO's repair sessions time the three corners together and picked another
  register than sign-off's sessions, which time one corner each, so the ECO aimed at
  offsets that it guessed (-3 ps on the minimum input delay, -5 ps on the maximum). Its last
  hold repair then added one BUFx2 to credit_data[267], which sign-off read at setup -2.6 ps,
  where the end had met hold by 0.0 ps and setup by 15.8 ps before it. A buffer is too
  coarse for a window of a few ps.
* IR drop. The die draws about 4.3 W/mm2 (1,106 mW on 0.26 mm2). With bumps at a 50 um pitch,
  the worst VDD point lay on the south edge midway between two VDD bumps of the edge row, 100
  um apart. The drop along that row was 14 to 18 mV over some 60 um and 1 to 2 mV beside a
  bump, so most of it lay in the M8 and M9 mesh, whose drop grows with the square of the
  bump pitch.

Changes
=======

=========================================================== ================================
change                                                      where
=========================================================== ================================
the credit window timed in OpenROAD, one corner and mode a  flow/credit_window.tcl
session, with parasitics, constraints and parasitics again
in sign-off's order
five such sessions side by side (SS in func and bist, FF   flow/credit_trim.tcl,
in func, bist and shift); ends under 1.5 ps get the fewest  flow/top_eco.tcl
threshold swaps (SLVT to LVT or RVT) of their path buffers
that bring both checks over 1.5 ps, and the swaps are
timed again
the ECO's hold repair on OpenROAD's extraction leaves the   flow/top_eco.tcl
credit ends out
bumps at a 30 um pitch, 12 rows and 24 columns at 30.6 by   flow/top_pdn.tcl,
31.3 um (1,382 VDD and 1,417 VSS feed points, from 561 and  signoff/quenda_pcs.toml
586); the grid is unchanged
the GDS merge writes no time of day                         scripts/merge_gds.py
=========================================================== ================================

The OpenROAD session reproduced sign-off's figures on the final layout of 3ff25f9 before any
change: setup -2.6468 ps at SS against sign-off's -2.647 ps, hold +1.0683 ps at FF against
+1.068 ps. A first try, which read the constraints before the parasitics, read -4.54 and
-0.29 ps, since sign-off picks the reference register with the parasitics loaded.

ECO
===

The layout up to the ECO's last hold repair repeated that of 3ff25f9. Its repair session
(three corners) read::

  worst slack max -3.7
  worst slack min -0.3
  eco: hold on OpenROAD's extraction is 4.7 ps away from the credit ends, nothing to change

and the credit sessions::

  credit: round 1, 0 swaps: worst credit hold -0.32 ps, setup 3.47 ps, 5 ends under 1.5 ps
  credit: u_north_io.credit_word_in\[267\]$_DFF_P_/D (hold 0.01, setup 15.80 ps): input239241 to BUFx3_ASAP7_75t_R
  credit: u_north_io.credit_word_in\[313\]$_DFF_P_/D (hold -0.32, setup 18.64 ps): hold289313 to BUFx4_ASAP7_75t_R
  credit: round 2, worst other end, setup SS func: scan_lockup_31/D at 17.7906 ps
  credit: round 2, worst other end, hold FF func: u_north_io.status_data[14]$_DFFE_PP_/SI at 4.6997 ps
  credit: round 2, 5 swaps: worst credit hold 1.56 ps, setup 3.47 ps, 0 ends under 1.5 ps

One swap from SLVT to LVT gave an end about 1 ps of hold at FF for 4 ps of setup at SS, and
one to RVT about 3 ps for 11 ps. The five ends took one swap each, two to LVT and three to RVT.

Sign-off
========

Sign-off on the layout of commit 29a2e6f (final DEF SHA-256 37faed3b), in runs with ``--only``
side by side (``-j 4`` for slack and electrical, ``-j 4`` for power and IR). The tile's GDS
was the one that its whole sign-off run at be4b8c6 judged, since the make rule had merged it
again (with a new time of day) before the merge wrote none. ::

  PASS  electrical   19 of 19 items passed, 4206 s
  FAIL  slack        54 of 55 items passed, 4210 s
          fail pending/*: nothing fails under the pending row quenda_pcs:slack: remove the row
  figures: period_ns=0.6779 setup_slack_ns=0.003473 hold_slack_ns=0.001562
  PASS  power        3 of 3 items passed, 1070 s
          note: each pcs_tile counts with the 115.2 mW of its own run
  OPEN  ir           0 of 2 items passed, 2449 s
          fail drop/VDD: 1.772 % (at most 1.4), 12.4 mV at load_slew245338 (105.03, 5.67)
          fail drop/VSS: 1.5507 % (at most 1.4), 10.9 mV at load_slew246067 (428.544, 5.4)

The slack run's only failure was the pending row, which was then removed, with the flat timing
row. Setup and hold came out as the ECO's last credit sessions had read them (+3.47 and
+1.56 ps).

======================== ================== ==================
figure                   3ff25f9            29a2e6f
======================== ================== ==================
setup, sign-off          -2.6 ps (1 end)    +3.5 ps
hold, sign-off           +1.1 ps            +1.6 ps
setup, flat              -2.0 ps (1 end)    +0.4 ps
hold, flat               +1.5 ps            +2.0 ps
VDD drop                 2.64%              1.77%
VSS drop                 2.36%              1.55%
VDD points over 1.4%     1.7%               182 of 2.8 million
power at TT              1,105.7 mW         1,105.7 mW
SLVT share, flat         9.2%               9.20%
ECO stage                557 s              1,228 s
======================== ================== ==================

Flat timing (``make check-flat-timing``, at PNR_THREADS=4) passed 15 reports; its sessions
took 17 to 19 s each.

IR drop
=======

The 182 VDD points over 1.4% lie in the south band (x = 80 to 120 and 440 to 480 um, where the
port registers and repair buffers draw 6 to 7 W/mm2 in a band 8.1 um tall), at the spine's clock
buffers just under the north tiles (x = 84 and 443 um, up to 10.2 mV) and at the tiles' supply
nodes (up to 10.5 mV). From 50 to 30 um of pitch the worst drop went from 18.5 to 12.4 mV;
a drop a + b p^2 through both gives about 9 mV that did not scale with the pitch, so the rest
lies in the band's own path from M8 down to the cells: one M8 strap of each net in the band,
M7 straps every 10.8 um, one V5 cut in each stacked via, and M1 and M2 rails of 18 nm. An
experiment that rebuilt the grid with M7 straps every 5.4 um on the routed database gave a
grid that sign-off's connectivity check refused (short M8 pieces at the east edge left
unconnected), so it has no figure, and the grid was not changed.

Other checks of the top
=======================

Runs with ``--only`` on the same layout, while the slack run went on::

  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed, 1061 s
  PASS  macros       7 of 7 items passed, 3955 s
  PASS  parasitics   3 of 3 items passed, 4344 s
  PASS  corners      14 of 14 items passed, 4344 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  drc          3 of 3 items passed, 4252 s
          note: the deck ran on 533 of the die's 2664 windows; --seed draws others
          note: 883650 markers lie in 14 rules that stock blocks break too, and are not judged

DRC was judged on the GDS that the make rule merged before the merge stopped writing the time
of day; the layout in it is the same (KLayout's comparison of the tile's two streams found
them equal). The deck ran on a sample of a fifth of the windows, as sign-off draws them.

Clocks and constraints
======================

The clock, constraint and exception checks of a routed top ended for the first time, in one run
of 3.6 hours, most of it in the constraint audit (about 47 minutes a mode)::

  PASS  exceptions   3 of 3 items passed, 13064 s
  PASS  clocks       15 of 15 items passed, 13066 s
  PASS  constrained  26 of 26 items passed, 13066 s
          note: timed by set_max_delay alone, with no port budget: rst_n
  PASS  sdc          29 of 29 items passed, 13071 s
  figures: timed_endpoints=2.6217e+05 exceptions=12 excepted_endpoints=61814 max_delays_ns=15.678

Test command
============

The first run of the test command in a clean clone (commit 00d9d8f) stopped in the top's ECO:
the five credit sessions of about 6 GB each, beside the ECO session (10 GB), the tile's
sign-off run that the test command starts in the background, and a sign-off run of the top's
clocks, overran the 47 GB machine, and the kernel killed the ECO session (exit 137). The
sessions now run two at a time (``CREDIT_JOBS``), which took the ECO stage from about 20 to
about 45 minutes. The second run, at 9d065ea with an empty HOME::

  pass flow (2810 s)
  pass routed_quenda_pcs (716 s)
  pass check_flat_timing (139 s)
  SIGNOFF PASS pcs_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  22 passed, 0 open (listed in signoff/pending), 0 failed
  real	91m49.699s

Its ECO wrote the same final DEF of the top as the runs above (SHA-256 37faed3b), and the tile's
whole sign-off passed on the GDS that the merge now writes without a time of day.

Not run on this layout: the top's gate simulation, mutants (the proofs of the survivors need
about 40 GB each) and sign-off's router check (over four hours on an earlier layout), and no
whole sign-off run of the top.
