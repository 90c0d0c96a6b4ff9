==================================
Top checks after the parts run
==================================

These runs took the top of commit 4812a34 (the same layout, rebuilt: final_eco.def has the
same SHA-256 as in :doc:`signoff_top`) further through sign-off, and compared the router's
extraction with sign-off's. No layout changed.

Test command on a full disk
===========================

The test command's last CI run failed after 2,636 s with "No space left on device" in the top's
ECO stage, and every later step failed with it. Six build folders of earlier test-command runs
under /var/cache (40 GB) and the working build (80 GB) had left 6.9 MB free. .ci/run now
removes its build folder when it ends, and tests/check.sh stops at once when fewer than 40 GB
are free (seen to fail with ``CHECK_DISK_GB=100000``).

A clean-clone run of the test command at commit c7c1447, with an empty HOME, took 65 minutes:
20 passed, 1 open (flat timing, listed) and 1 failed. The failure was the unit script's top
BIST fault run, whose plusargs lacked the word fault that the bench has needed since the
models matched fault paths level by level. Commit fe36c9f gives it the sign-off bench run's
plusargs, and that run alone then passes (BENCH PASS). The tile's whole sign-off run in it
gave SIGNOFF PASS, 27 checks.

Early checks
============

``signoff run --early`` on the placed DEF of each level, now in the test command:

========== ======= ============================================== =======
level      verdict items                                          time
========== ======= ============================================== =======
pcs_tile   PARTIAL lock, placement (taps), sdc, constrained,      70 s
                   exceptions pass
quenda_pcs PARTIAL the same, all pass                             378 s
========== ======= ============================================== =======

The .odb files of the router can't be read by sign-off (schema 0.139 against 0.129), so the
DEF is given.

LVS, DRC and the router check
=============================

LVS passes (7 of 7 items, 900 s), with the tiles traced to their pins. DRC fails on one rule::

  fail rule/V6.S.1-2-3 98589 of 'Min. spacing between V6 : 45nm' at (369.40, 160.92) ...

The first eight markers that were looked at sit on rail rows (0.27 um apart in y) under an M7
strap, 66 nm apart in x, so they are V6 cuts of the stacked vias from the M2 rails to the M7
straps at the default cut pitch. The rest were not looked at one by one. The fix is a cut
pitch of 0.08 um on that connection, not yet run.

Sign-off's router check found 38 markers in the first window that it checked, and 174 in that
window and its four parts together (96 end-of-line keep-out, 34 corner spacing, 21 metal
spacing, 19 end-of-line spacing, 4 minimum width, on M3 to M6), where the router reported
none. The check had not ended after four hours on a loaded machine and was stopped.

Extraction compared
===================

The router's timer was run on the routed top twice, once with the router's own SPEF and once
with sign-off's SS SPEF for every corner:

================================ =============== ===============
figure                           router's SPEF   sign-off's SPEF
================================ =============== ===============
worst setup, SS                  -21.7 ps        -19.6 ps
worst hold, FF                   +0.8 ps         -7.4 ps
credit_word_in[30] capture clock 333.5 ps        346.8 ps
reference register clock, FF     294.7 ps        299.6 ps
credit_word_in[30] data arrival  348.5 ps        352.6 ps
================================ =============== ===============

Sign-off's extraction makes the clock network about 4% slower, and more on the capturing
register's branch than on the reference register's, so the router sees 9 ps more hold slack
at FF than sign-off does. Giving the technology the kit's via resistances (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, as sign-off sets them) changed
nothing in the router's extraction, so the difference lies in the extraction engines. The
routing stage's hold margin (5 ps) and the ECO's (2 ps) are too small for it.

Port registers against the mean
===============================

Clock arrival of the registers on port paths, midway between early and late, against the mean
register arrival (459.8 ps at SS, 312.8 ps at FF):

================== ========= ================ ================
ports              registers SS               FF
================== ========= ================ ================
credit_data        416       -15.4 to +0.1    -4.3 to +7.1
credit_valid       8         -9.5 to +6.6     -5.2 to +3.4
rx_data            1,280     -27.8 to -16.9   -16.2 to -6.4
rx_valid           16        -9.4 to +10.8    -4.6 to +5.3
drain_data         2,304     -16.4 to +0.4    -5.6 to +7.6
status_data        512       -16.4 to +0.1    -5.6 to +7.0
================== ========= ================ ================

So the credit window is not set by the registers' offsets. With the input delay counted from
a reference register on another branch, the 5% derates on both clock paths take some 46 ps at
SS and 31 ps at FF. By hand from the reports, that leaves 143 ps for a credit path at SS and
asks at least 44 ps at FF, a window of about 55 ps at SS only where cell delays double from FF
to SS. The worst setup
path (credit_data[214]) carries three hold buffers (81 ps at SS) behind an input buffer that
drives a 9.5 fF wire (58 ps), and the worst hold paths are short by the 9 ps that the router's
extraction misses. The routed repair can add hold buffers but does not take back those that
setup no longer affords.

IR drop
=======

The workload draws 1,112 mW at TT, 922 mW of it in the eight tiles (about 4.3 W/mm2 over the
die). The drop is 8 to 10% over most of the die, not only at the south edge, so the M8 and M9
mesh is the limit: each net covers 6% of M9 (1.6 um every 27.5 um, 0.4 ohm a square) and is
fed at one point per bump. A mesh of 1.6 um straps every 4.8 um on M8 and M9 (a third of each
layer per net), bumps on a 50 um grid centred on the die, and three feed points on each strap
under a 16 um pad was written and run up to placement, then set aside, since there was no time for it to be
routed and signed off.

Not run
=======

The clocks, constraint and exception checks of the routed top were stopped with the router
check, without a verdict. None of the fixes above has been through routing and sign-off.
