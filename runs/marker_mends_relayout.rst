===============================================
Marker and restart mends, and the layout after
===============================================

Three faults of the frozen RTL were found in simulation at the top ports: one bad marker on
one lane restarted capture, a quick capture restart dropped the first blocks of the next
release while credits held, and a MARKER_PERIOD write after the lanes had locked never took
effect. Commit 1da5ac9 mends them, and both levels were laid out again from an empty build
folder at PNR_THREADS=8.

Causes and mends
================

=============================== ============================================= =====================================
fault                           cause                                         mend (1da5ac9)
=============================== ============================================= =====================================
restart after one bad marker    the deskew word's marker flag was set only    the flag marks every expected marker
                                for a good marker, so a bad one left its      position, good or bad
                                lane's flag clear in a beat where the others
                                were set, which reads as misalignment
drops after a quick restart     a flush or restart soon after a handover      the bank scheduler reports when every
                                left both banks of each tile handed over,     bank is free of its drain with no
                                and the next release found no eligible bank   handover due, and the release waits
                                                                              for it after every kind of restart
late MARKER_PERIOD never used   a lane held its period from the candidate     a register value that differs from
                                on, and a lane locked with 4096 on a line     the held period returns the lane to
                                whose period divides 4096 never lost lock     HUNT
=============================== ============================================= =====================================

Bench runs
==========

The new cases run at the end of ``+test=skew`` (one marker bit flipped on a lane, a
MARKER_PERIOD write as soon as the first lanes lock, and one once all 16 are locked after a
reset between the early lane's marker and the others') and of ``+test=flush`` (CONTROL
written 0 and then 1 soon after a handover, with credits to spare). Sign-off's design check
allows at most 12 bench runs, so they could not stand as runs of their own. In Verilator, with
the testbench of a283eae:

============ ====== =============================================== =================
run          seed   RTL of e8d1f1b (before)                         RTL of 1da5ac9
============ ====== =============================================== =================
skew         1      16 errors: a restart counted after each single  BENCH PASS
                    bad marker, no release within 1,200 cycles after
                    either late write, lanes 0x0000FFFF
skew         2      15 errors, the same kinds                       BENCH PASS
flush        1      8 errors: DROP_COUNT 496 after the second       BENCH PASS
                    quick restart, 1,756 after the sixth
flush        2      9 errors: DROP_COUNT 41 after the first,        BENCH PASS
                    1,261 after the sixth
============ ====== =============================================== =================

The read of LOCK_STATUS right after the late write in the second case (commit fe01d83) checks
that every lane that held 4096 is hunting again at once; skew passes with it on seeds 1 and 2.

Two checks of the test command were added with the mends. Equivalence now proves each level's
final_eco.v, the ECO stage's netlist with its clock tree, repair buffers and swaps, against the
RTL (commit a49ac86; fill, tap and decap cells are left out of the copy). The router DRC check
(scripts/check_router_drc.py, commit ff2a828) reads the report of the route stage and of every
ECO pass that routed, as each ECO script records them in eco_routes.txt, and fails on a marker
that signoff/pending does not list.

Tile
====

Synthesis gave 20,999 cells (sign-off counts 20,989). The first whole sign-off run of the new
tile failed two checks::

  FAIL  clocks       12 of 15 items passed, 1886 s
          fail slew/func/TT: 89.465 ps (at most 60), u_capture_bank_0.decode_seq[15]$_DFF_P_/CLK; 95 of 7259 pins over
  FAIL  record       16 of 18 items passed, 0 s
          fail setup_slack_ns: 0.015266, recorded as 0.029287 (within 0.0136)

The 95 pins hang on two leaf nets of 64 registers each behind BUFx24 drivers, one of them
spread over 43 by 41 um in capture bank 1. Their slew is the wire's, so it read 90 to 93 ps at
SS, TT and FF alike. The ECO stage now gives such a leaf a second buffer of the same master,
driven from the same net, for the half of its registers farther from the first (commit
b7fbb5f), and routes the change incrementally. Both leaves were split, hold stayed over 5 ps
in the stage's own timing, and the router's pass left the same 5 markers between abutting
memory obstructions as the route stage (signoff/pending, router_drc_pcs_tile). The record
figures were updated in runs/signoff.csv, and the whole run then passed::

  PASS  clocks       15 of 15 items passed, 1949 s
          slew/func/TT 50.728 ps (at most 60), u_capture_bank_0.macro_wdata[141]$_DFF_P_/CLK; 0 of 7259 pins over
  PASS  slack        54 of 54 items passed, 483 s
  PASS  mutants      2 of 2 items passed, 1805 s
  SIGNOFF PASS pcs_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  figures: ... power_mw=115.06 period_ns=0.6779 setup_slack_ns=0.015266 hold_slack_ns=0.00479

The mutant check caught 30 of 30 (3 others proved equivalent, 1 set aside) and 18 of 20 in
control logic. Two control mutants of lane_lock survive:

* 100, the held period following the register in every state. The held value then differs
  from the register only in the cycle before ``period_changed_q`` returns the lane to HUNT,
  and that return clears the word count in the next cycle, so no output differs. No bench run
  can catch it; sign-off did not prove it equivalent.
* 107, ``expected`` without its LOCKED term. It differs only when a MARKER_PERIOD write returns
  a lane to HUNT while a word tagged as its expected marker is still in bit_align (a few
  cycles once a marker period). The word then carries a marker flag into the deskew buffer of
  a lane that is hunting. No bench run writes the register in that window, so whether the flag
  reaches the ports was not tested. This is an open weakness of the benches.

Top
===

Synthesis gave 86,667 cells. The top was built twice, first on the tile before its clock
split and then on the tile of b7fbb5f, from the same netlist and floorplan. The tile's new
timing views changed the top's timing-driven placement, and with it the clock tree, which is
built without timing (runs/top_grid_tree.rst):

==================================== ======================= =======================
figure                               on the tile of 1da5ac9  on the tile of b7fbb5f
==================================== ======================= =======================
mean register insertion, CTS (SS)    561.6 ps                451.9 ps
mean register insertion, routed      521.1 ps (SS)           408.1 ps (SS), 282.8 ps (FF)
global route overfull gcell edges    10,665                  10,847
router markers after routing         0                       0
ECO start (its three-corner session)   setup -37.2, hold -9.8  setup -25.4, hold -0.3
credit ends under 1.5 ps, round 1    393 of 424              9 of 424
worst credit end, round 1            hold -8.18, setup -2.93 hold +0.49, setup +1.62
after the credit swaps               365 ends left (63       0 ends left (9 swaps),
                                     swaps, round 2)         hold +1.59, setup +1.62
worst other end, one corner a        setup -5.48 (south      setup +9.21 (south
session                              lane_data), hold +5.50  lane_data), hold +5.67
==================================== ======================= =======================

The first build's ECO was stopped after its second credit round, once the tile had to
change. An earlier run of that stage on the same inputs had ended the same way, with 364
ends left after four rounds. With 521 ps of insertion the credit ends had no window left: the port
budgets count from the register nearest the mean arrival with no reconvergence credit, so
the 5% derates took about 35 ps from hold at FF and 52 ps from setup at SS, and the north
band's clock, mostly wire, arrived 8 ps after the reference at FF and 36 ps before it at SS.
Timed for setup at SS and hold at FF, and with the SLVT path cells' ratio of 1.86 between
the corners, 24 of the 424 ends had a negative window and 256 a window under the two 1.5 ps
margins. At 408 ps every end fitted after nine swaps.

The ECO's last step found 7 nets over the slew limit in OpenROAD's reading. On the first
layout with the split tile, four of them were left: three drain_data outputs of tile 5 that
run 80 to 100 um along its south edge to spine registers (346 to 422 ps at SS) and one
scan_out of tile 2 (342 ps), since the half-way split skips nets driven by a block and no
half-way point lay off the tiles. Commit 9fbd7f5 places such a buffer just outside the tile,
and on the final layout all 7 were split. The ECO took 3,176 s, and the final DEF has
SHA-256 5e44adb4.

Sign-off of the top
===================

On the final layout, in parts, beside one another (``-j 4``, ``-j 2`` and ``-j 4``)::

  PASS  slack        54 of 54 items passed, 6331 s
  FAIL  electrical   10 of 19 items passed, 6326 s
          fail slew/func/SS: 1 pins over; worst rebuffer276813/A 0.3869 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst rebuffer276813/A 0.3597 ns (at most 0.32)
  figures: period_ns=0.6779 setup_slack_ns=0.00162 hold_slack_ns=0.001556
  PASS  power        3 of 3 items passed, 1635 s
          note: each pcs_tile counts with the 115.1 mW of its own run
  PASS  ir           2 of 2 items passed, 3903 s
  figures: power_mw=1114.5
  PASS  size         2 of 2 items passed, 108 s
  PASS  structure    7 of 7 items passed, 131 s
  PASS  equiv        6 of 6 items passed, 361 s
  PASS  placement    4 of 4 items passed, 1025 s
  PASS  crossings    9 of 9 items passed, 1036 s
  PASS  grid         7 of 7 items passed, 1695 s

The run of the layout checks was killed for memory after grid (its Python process held 14 GB,
beside the slack run and flat timing). Its other checks were started again alone::

  PASS  lvs          7 of 7 items passed, 2242 s
          note: traced to their pins, and not checked inside: pcs_tile

Its macro, RTL, clock, constraint, exception, parasitic and corner checks had not ended when
this record was written.

Beside these, the test command's other sign-off steps were run on the build: the early runs
of both levels on their placed DEF (5 checks each, all pass), the unit benches (all pass) and
the equivalence check's one-gate case, which fails as it must.

The IR items of the report read 1.342% (9.39 mV) on VDD at a clock buffer in the channel
between tiles 1 and 3 and 1.328% (9.3 mV) on VSS at tile 5's supply node, against 1.4%.
Setup (+1.6 ps at SS, credit_data[511]) and hold (+1.6 ps at FF, credit_data[170]) are the
credit ends, as the ECO's sessions had read them (+1.62 and +1.59 ps). The one pin over the
slew limit is the input of a repair buffer in the 10 um channel between tiles 1 and 3. It hangs
on 176 um of M7 over tile 3 from the ECO's split buffer in the channel between tiles 3 and 5,
on a response data net from the east to the registers of north ports 0 to 2, and reads
0.36 ns even at FF, so the wire sets it and no point over the tile can take a buffer. The net
should run along the north band, where cells can stand; that needs a placement change, not
run. The function checks (lock, design, bench 15 of 15, coverage) passed on the RTL of 1da5ac9
with the testbench of fe01d83.

Own checks
==========

On the final layout, run by make after the build: floorplan, SLVT share (8.73% flat), macro
slack (73.8 ps), power sources, scan chains and the shift through every chain of both levels
(2,533 cycles at the top), drain latency (4 cycles on 3,045 entries), reset X, router DRC
(top 0 markers in 4 reports, tile 5 listed markers in each of 2 reports), equivalence of both
levels' final_eco.v with the RTL (top 27 s), the routed BIST simulation (2,903 cycles, all 80
macros, and its stuck-bit case fails at the stuck macro) and the check cases (41 of 41) pass.
Flat timing fails::

  mode   corner check  worst_slack_ps         tns_ps  violating
  func   SS     setup            -8.5         -984.0        294
  func   FF     hold              1.5            0.0          0
  shift  SS     setup          1789.7            0.0          0

The 294 ends are drain_data outputs of the north band. Flat timing takes its budget reference
from the register nearest the mean of every register, the tiles' included
(u_lane_reorder.out_data[376] at SS), where sign-off and the ECO's sessions see the top's
registers alone and read these outputs at +9.2 ps or better. The worst path runs from an LVT
flop through an LVT inverter, an RVT hold buffer and an RVT output buffer (58 ps at SS). Threshold
swaps of the output buffers, judged in flat sessions, are the next step; they were not run.

Not run
=======

On the final layout: the top's mutants (the RTL changed; its survivors' proofs need about
40 GB each), gate simulation, DRC, sign-off's router check (over four hours on an earlier
layout) and a whole sign-off run of the top; the test command in a clean clone.
