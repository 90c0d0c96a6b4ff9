===================================================
Drops at a short IDLE_TIMEOUT, and the layout after
===================================================

At line rate with credits to spare, an ``IDLE_TIMEOUT`` of 1 to 4 dropped blocks. Commit
e90b397 mends the bank scheduler, and both levels were laid out again from an empty build
folder at PNR_THREADS=8. The top's ECO stage gained a flat window and a second reading of the
slew splits (commit 7edf0d7).

Cause and mend
==============

``bank_scheduler`` hands a filling bank over once it has had no write for ``IDLE_TIMEOUT``
cycles. At a short timeout that happens in the ordinary gaps of the line, after each marker
group when the marker blocks are removed, and in parity beats and gearbox gaps, several tiles
at once. A tile with its handover flag set was out of the round robin for that cycle, so four
eligible tiles met five blocks and one was dropped. At 1 and 2 a tile could also hand over its
filling bank again before its other bank had been reported drained, and then had no bank to
fill at all.

The mend takes an idle handover or a flush only while the tile's other bank is free, keeps
the tile eligible in the flag's cycle, and writes a block that it takes in that cycle into the
other bank (``write_bank = current_bank ^ handover_flag``), whose fill count then starts at 1.
A full handover is unchanged, and it is now the only way a tile leaves the round robin, which
the drain margin of the specification covers. The bench's assertion ties the eligible register
to the bank that takes the write and holds a flagged tile eligible. The change is in a top
unit, so the tile's RTL stands.

Bench runs
==========

The workload run ends with a case at line rate with initial credits of 4,096,
``IDLE_TIMEOUT`` 4 written before the release and then 3, 2 and 1, with ``DROP_COUNT`` read
after 800 cycles at each (commit 8c93b0d). It runs inside workload because the
specification's limits allow 12 bench runs, and after the rate figures, so that they stay as
recorded. In the simulator:

====== ==================================================== ==============
seed   RTL before e90b397                                   RTL of e90b397
====== ==================================================== ==============
1      ``DROP_COUNT`` 0, 86, 304 and 1,523 at 4, 3, 2 and  BENCH PASS
       1 (cumulative), 1,553 blocks lost
2      2, 7, 248 and 1,364, 1,399 blocks lost               BENCH PASS
====== ==================================================== ==============

Both Murphi models follow the new rule and check that an idle or flush handover leaves the
tile a free bank to fill (commit 95fc614). With the old rule put back on copies that invariant
fails in both models, while every older invariant passes, since the old rule drops blocks but
breaks no protocol rule.

Tile
====

The tile's RTL and flow are unchanged, and its layout from the empty build folder repeats the
recorded one: the whole sign-off run passes with the same figures as runs/signoff.csv holds
(setup +15.3 ps, hold +4.8 ps, 312,560 um of wire, bench 2,985 cycles)::

  PASS  mutants      2 of 2 items passed, 1489 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcs_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
===

Synthesis gave 86,707 cells. Placement took 87 s, the clock tree 97 s (mean register insertion
438.4 ps at SS, 397.3 ps once routed), routing 279 s with 10,876 overfull gcell edges after
global routing and no router marker.

The first ECO run on this layout (commit 7edf0d7) ended with sign-off's own kind of timing
failing in two places. Nine credit ends missed setup at SS by up to 2.4 ps while they held 18 to
22 ps of hold at FF, behind chains of five to seven hold buffers that were all SLVT already, so
the credit swaps could not move them (three rounds, 18 swaps, 45 ends still under 1.5 ps). And
``u_bist_control.bist_fail_summary[3]``, at the end of some 330 ps of repeated wire from the
spine's ``bist_done_seen`` registers, whose clock comes 65 ps after the east band's, read
-3.9 ps in OpenROAD's one-corner session and in flat timing alike, while the routed repair's
three-corner session had met its margin of 3 ps there. Commit 92be16b takes the hold buffer
nearest the register out of each credit end that misses setup with over 10 ps of hold to spare
(before the swaps, and routed again), raises the routed repair's setup margin to 8 ps, and lets
the flat window take every setup end but those from the credit inputs.

=========================================== ======================= =======================
figure                                      7edf0d7                 92be16b
=========================================== ======================= =======================
hold buffers taken out of credit paths      -                       40
credit ends after the swaps (one corner a   setup -2.43, hold       setup +1.45, hold
session)                                    +7.19, 45 under 1.5 ps  +6.20, 1 under 1.5 ps
worst other end, setup at SS                -3.9                    -3.4
flat window                                 2 output cells SLVT     1 register SLVT
                                                                    (bist_fail_summary[3])
flat timing, setup at SS                    -3.9                    +1.8
ECO stage                                   3,950 s                 3,671 s
=========================================== ======================= =======================

The slew pass split one net, and the second reading found no net over the limit, so the
upsizing pass was skipped. The final DEF of the top has SHA-256 7c85a37a, with a design area
of 173,504 um2 (67%).

Flat timing passes in every mode::

  mode   corner check  worst_slack_ps         tns_ps  violating
  func   SS     setup             1.8            0.0          0
  func   FF     hold              2.9            0.0          0
  bist   SS     setup             1.8            0.0          0
  shift  SS     setup          1764.4            0.0          0
  flat timing: PASS 15 reports, every slack met

Hold inside a tile reads +5.0 ps at FF flat, against +4.8 ps in the tile's own sign-off.

Sign-off of the top
===================

On the final layout, in parts (``--only``, each with its own output folder). The function
checks and the mutant check ran first, beside the ECO; the RTL check ran alone with the
slack run and the own checks, and the layout checks at ``-j 3`` beside the slack run::

  PASS  bench        15 of 15 items passed, 168 s
  PASS  coverage     3 of 3 items passed, 208 s
  figures: bench_blocks_per_kcycle=4211 bench_blocks_dropped=0 bench_cycles=2985
  OPEN  mutants      1 of 2 items passed, 2633 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: survivors were not tried for equivalence: yosys exited with -9
  PASS  rtl          6 of 6 items passed, 1143 s
  PASS  slack        54 of 54 items passed, 5229 s
  figures: period_ns=0.6779 setup_slack_ns=0.001432 hold_slack_ns=0.002887
  PASS  size         2 of 2 items passed, 98 s
  PASS  structure    7 of 7 items passed, 128 s
  PASS  equiv        6 of 6 items passed, 478 s
  PASS  gatesim      24 of 24 items passed, 976 s
  PASS  grid         7 of 7 items passed, 1933 s
  PASS  power        3 of 3 items passed, 6222 s
          note: each pcs_tile counts with the 116.1 mW of its own run
  PASS  crossings    9 of 9 items passed, 6961 s
  PASS  lvs          7 of 7 items passed, 7231 s
  PASS  placement    4 of 4 items passed, 7391 s

The electrical check passed every item (worst slew 0.310 ns at SS on ``load_slew244327/A``,
0.281 ns at FF) and failed only on its pending row, which no longer had a miss under it; the
row is gone. Setup is a credit end (``credit_data[437]``, +1.4 ps), hold a scan path between
two credit registers (+2.9 ps at FF). The output budgets hold +54.0 ps of setup and +45.6 ps
of hold. The RTL check had been killed for memory on every earlier layout; alone, its reader
peaked at about 29 GB.

The mutant check caught the same five survivors as on the RTL of 9cd0fbe (drain_engine's
second queue slot, the descrambler's slot-0 entry of block 75, tile_regs' read data of an
unknown address, a capture memory's enable held at 1, fec_deinterleave's start without
valid), and 17 of 20 in control logic. Its equivalence proofs were killed for memory (exit
-9), beside the ECO's 11 GB.

Own checks
==========

On the final layout: floorplan, SLVT share (6.89% flat), macro slack (73.8 ps), drain latency,
reset X, power sources, equivalence of both levels' final_eco.v with the RTL, scan chains and
the shift through every chain of both levels (2,533 cycles at the top), the routed BIST
simulation (2,903 cycles, all 80 macros, and its stuck-bit case fails at the stuck macro),
the router DRC check (top: no violation in 5 reports; tile: its 5 listed markers in each of
2 reports), the check cases (41 of 41), the unit benches and the model's tests pass. The
tile's whole sign-off run is above.

Not run
=======

At landing, the top's DRC, sign-off router check, IR drop, macro, clock, constraint,
exception, parasitic and corner checks were still running on the final layout,
and their results are not in this record. The router check had written one of its two
tilings, with 26 markers (metal spacing and end-of-line rules, on clock leaves and
signal nets); whether the other tiling holds them too, which makes a marker count, was not
known. No whole sign-off run of the top
was made, and the test command was not run in a clean clone on this commit.
