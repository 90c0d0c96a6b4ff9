=======================================================
The top's remaining sign-off checks on the final layout
=======================================================

The sign-off checks of the top that had not ended on the final layout of commit 92be16b, run
to their end, and the mutant check run alone.

Build
=====

``make all PNR_THREADS=8`` from an empty build folder on a new machine, at commit 127344c
(the flow and RTL of 92be16b), took 63 minutes and gave the same layout byte for byte: the
final DEF of the top has SHA-256 7c85a37a, as in :doc:`idle_timeout_relayout`, so the figures
there (flat timing, sign-off slack, electrical, RTL, gate simulation, LVS, crossings, power,
placement and the own checks) stand for this build. The top's GDS has SHA-256 6f37e9ef, the
tile's d3ea14eb.

Sign-off, in parts
==================

Each run had its own output folder (``--only``). The mutant check ran alone, then three runs
side by side: routing (``-j 4``), DRC, IR drop and macros (``-j 3``), and clocks, sdc,
constrained, exceptions, corners and parasitics (``-j 3``). The first run of DRC, IR drop and
macros, at 16.7 GB, was killed by the kernel for memory after ten minutes, beside the routing
check's reader (13 GB), the mutant check's simulations and the own checks' bad-input tests. It
was started again 50 minutes later, once the routing check had ended, beside the timing run::

  FAIL  routing      6 of 7 items passed, 2962 s
          fail pending/*: nothing fails under the pending row quenda_pcs:routing: remove the row
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=3.8289e+06
  PASS  drc          3 of 3 items passed, 6014 s
          note: the deck ran on 533 of the die's 2664 windows; --seed draws others
          note: 848519 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  macros       7 of 7 items passed, 1543 s
  PASS  ir           2 of 2 items passed, 2434 s
          note: static, with ideal supplies: VDD at the 1382 points of power.sources; VSS at the 1417 points of power.sources
  PASS  parasitics   3 of 3 items passed, 4316 s
  PASS  corners      14 of 14 items passed, 4317 s
          note: one set of RC rules serves the slow and the fast corner

The router check's items all pass: 0 rule violations, 0 opens in 148,562 signal nets, 0 shorts,
nothing outside the die, nothing above M7 for signals or M9 for supplies. It failed only on its
pending row, which had no miss under it, and the row is gone. In its three tilings the router's
checker wrote 386, 406 and 1,199 markers; read side by side, one marker (an M6 end-of-line
keep-out between ``net268592`` and ``net269016`` at (239.93, 232.24)) lay in two tilings and
none in all three. A second run, started once the row had gone, was stopped within a minute to
leave memory to DRC, and started again once DRC had ended::

  PASS  routing      6 of 6 items passed, 2766 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=3.8289e+06

The timing run (``-j 3``, beside the others)::

  PASS  exceptions   3 of 3 items passed, 13107 s
  PASS  clocks       15 of 15 items passed, 13110 s
  PASS  constrained  26 of 26 items passed, 13111 s
          note: timed by set_max_delay alone, with no port budget: rst_n
  PASS  sdc          29 of 29 items passed, 13120 s
  figures: timed_endpoints=2.6218e+05 exceptions=12 excepted_endpoints=61816 max_delays_ns=15.678

With the runs of :doc:`idle_timeout_relayout` on the same layout, every sign-off check of the
top that was run passes but the mutant check. Not run at the top: levels and record, which a
whole run judges, and antenna, frozen, rebuilt, goals and faults, which had nothing to judge in
the tile's whole run. No whole sign-off run of the top was made.

IR drop at the bumps: VDD 0.89% (6.25 mV), VSS 0.84% (5.90 mV), against the specification's
1.4% for the top.

Mutants
=======

Run alone (``-j 1``, nothing else on the machine) on the RTL of e90b397::

  OPEN  mutants      1 of 2 items passed, 2511 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).
          note: survivors were not tried for differences that no output uses: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).

Both of its Yosys sessions (the equivalence proof and the search for differences that no output
uses) were killed by the kernel at 46 GB of resident memory, one after the other, in
``opt_expr``; the machine has 47 GB. So no survivor is tried or replaced, and the same five
survive (numbers of the check's mutants.csv):

* 0, drain_engine: the value that ``if (!next_valid[0])`` gives ``next_valid``, bit 0, stuck
  at 1, which that branch sets to 1 already;
* 10, descrambler: bit 2 of the constant lane tag of one block index inverted;
* 14, tile_regs: the address test ``known`` stuck at 1 in the read data, which is 0 for an
  unknown address either way;
* 19, a capture memory of tile 7: the macro's enable held at 1, which adds reads of an idle
  macro whose data no output takes;
* 20, fec_deinterleave: ``in_valid`` stuck at 1 in ``in_valid & in_start``.

Control logic: 17 of 20 (85%, passes; survivors 90, 100 and 101). The check's row in
signoff/pending now starts with ``tool:``. ``make check-mutant-proofs`` (commits 64c91de and
7cf7e50) stands in: it makes each survivor from the RTL by one substitution and proves it
against the RTL at its own module's outputs with Yosys's equivalence passes::

  pass  0: equivalent (531 compared points), drain_engine
  pass  14: equivalent (68 compared points), tile_regs
  pass  bad_known_low: differs (36 compared points, 32 unproven), tile_regs
  pass  20: differs (2626 compared points, 1 unproven), fec_deinterleave
  mutant proofs: PASS 4 cases

So 0 and 14 change no output of the design. Survivor 20 changes an output of its module, and
is equivalent only if the design never gives fec_deinterleave a start without valid, which
was argued, not proved. Survivors 10 and 19 were not tried: 10 depends on which slot a block
index arrives in, and 19 on what reads of the capture memory the tile uses. Sign-off would
replace proved survivors by new draws; this stand-in cannot, so whether the bar of 26 of 30 is
met is not known.
