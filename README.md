# Quenda-PCS

Quenda-PCS is the 1.6TBASE-R receive capture front end of a passive link analyzer, in ASAP7 at
1.475 GHz (677.9 ps). Sixteen physical lanes of 80 bits come in from the SerDes gearbox. The
design locks to the alignment markers, deskews and reorders the lanes, strips the RS(544,514)
parity, removes the markers, frames and descrambles the 257-bit blocks, and writes every block,
reversed to four 66-bit blocks with a sequence number and a lane tag, into one of 16 capture
banks. Eight drain ports on the north edge carry the entries to the capture writer. The design
is a top `quenda_pcs` with eight hardened tiles `pcs_tile` and 80 SRAM macros, with memory BIST
and scan. The chip carries two instances, one for each direction of the link.

![The routed top](doc/pictures/quenda_pcs_route.png)

The routed top: eight tiles in two rows, the spine between them, port bands along the north,
south and east edges, under the M8 and M9 supply mesh (the layout of commit d8a7828,
runs/m7_straps.rst, run C).

**Tile signed off, top not signed off.** The tile `pcs_tile` passes the whole sign-off run
(SIGNOFF PASS, all three modes, at commit be4b8c6, in a clean clone's test command at 9d065ea,
and again on the build of e1c85e7 with 28 checks passed and the rest not applicable). The top
`quenda_pcs` is routed to GDS with scan and its clock tree, with no marker from the router
itself. With M7 straps every 5.4 um (commit e1c85e7) its static IR drop meets the
specification's 1.4% on both rails (VDD 1.25%, VSS 1.33%), and its sign-off meets setup
(+1.1 ps) and hold (+0.8 ps) in every mode; flat timing across both levels is met. On that
layout sign-off's electrical check failed on one net of the scan enable tree (slew 0.349 ns
against 0.32); commit d8a7828 splits it, and on its layout sign-off's electrical limits pass
(19 of 19) and setup (+1.2 ps) and hold (+0.8 ps) pass again. The open items are listed in
signoff/pending and below.
The RTL is frozen at commit 9cd0fbe (doc/specification.rst, RTL freeze). Layout figures of the
top come from the layout of commit e1c85e7 (`make all` at PNR_THREADS=8, final DEF SHA-256
7538e562, runs/m7_straps.rst, run B), unless a row names another run; the final layout of the
head, d8a7828, differs from it in one buffer of the scan enable tree (final DEF affbf164).

## Targets

| target | limit | measured | where |
|---|---|---|---|
| throughput at line rate, G = 16 | at least 4,200 blocks per kcycle | 4,211 | sign-off bench check, `+test=workload` |
| blocks dropped while credits hold | 0 | 0 | sign-off bench check, `+test=workload` |
| setup and hold, tile, every mode and corner, extracted | 0 ps | setup +29.3 ps, hold +7.5 ps | runs/signoff_tile.rst (sign-off slack) |
| setup and hold, top, every mode, SS and FF, sign-off's extraction | 0 ps | setup +1.2 ps at SS, hold +0.8 ps at FF (54 of 54 items, d8a7828; +1.1 and +0.8 at e1c85e7) | sign-off slack, runs/m7_straps.rst (runs B and C) |
| flat timing across both levels, every mode | 0 ps | setup +1.1 ps at SS, hold +1.0 ps at FF; hold inside a tile +8.0 ps at FF (at d8a7828: +1.3 and +0.7 ps) | `make check-flat-timing`, runs/m7_straps.rst |
| setup slack at macro pins | at least 30 ps | 72.5 ps on the routed tile, with its SPEF | `make check-macro-slack` |
| drain latency, bank read to north port | at most 4 cycles | 4 on all 2,980 entries (RTL) | `make check-drain-latency` |
| SLVT share | at most 28% | 9.11% of the layout's cells, flat | `make check-slvt` |
| scan chains | 36, lengths within 10% | 36 of 2,468 or 2,469 flops (spread 0.0%), shift through every chain passes (2,533 cycles) | runs/scan_stitch.rst, `make check-scan` |
| BIST through packets, names a failing macro | every macro | all 80, 2,593 cycles (RTL) | `+test=bist`, `+test=bist_fault` |
| routed flat BIST simulation | under 50,000 cycles | 2,903 cycles on the routed netlists of d8a7828, all 80 macros | `make check-bist-netlist` |
| outline | 2:1, long edges north and south | 718.8 x 360.7 um (1.993) | `make check-floorplan` |
| tile utilization at start | 62% | 62.1% (cells, hold reserve and macros over the core) | `make check-floorplan` |
| plain channels | at most 12 um | 10.0 um | `make check-floorplan` |
| routing layers | tiles M6, top M7, M8 and M9 power | tile passes sign-off routing; top on its layers, but sign-off's router check found 38 markers in its first window (4812a34; not run to its end on a later layout) | runs/signoff_tile.rst, runs/top_checks_second.rst |
| static IR drop | 2% per rail (1.4% top, 0.6% tile) | tile 0.32%; top VDD 1.25% (8.7 mV), VSS 1.33% (9.3 mV), worst at the tiles' supply nodes (1.77% and 1.55% with M7 straps every 10.8 um, 29a2e6f) | sign-off ir, runs/m7_straps.rst (run B) |
| mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20; top 25 of 30 and 17 of 20 | signoff/pending |
| coverage | 90% of lines and branches | passes at both levels | sign-off coverage |
| tile size | about 36,000 cells (plan) | 20,860 at synthesis | runs/synth_first.rst |
| top size, own logic | about 36,000 cells (plan) | 86,808 at synthesis | runs/synth_first.rst |

## Closed and open

Closed: the specification (doc/specification.rst), the interface reference
(doc/interface.rst) and the review table (doc/design_review.rst); the Python reference model;
two Murphi models (`make model`, outside CI); the complete RTL, frozen; the self-checking top
testbench and the tile testbench; the whole flow of both levels to GDS (synthesis, floorplan,
power grid, placement, scan stitching, clock tree, routing, ECO stage, GDS merge, the tile's
abstract and per-corner timing views); equivalence of each level's last netlist, after the ECO
stage, with the RTL; the
tile's whole sign-off run; the top's setup and hold in every mode and its electrical limits
on the layout of d8a7828, its power and static IR drop on the layout of e1c85e7, which
differs from d8a7828 in one buffer of the scan enable tree (sign-off, runs/m7_straps.rst); its
grid, macros,
parasitics, corners, DRC, clocks, constraint and exception checks on the layout of 29a2e6f
(sign-off, runs/credit_window.rst; antenna has no rules in the kit, and DRC ran on a fifth of
the windows, as sign-off samples them), which differs from e1c85e7 in its M7 straps, its pin
places and all that follows from them, so these were not rerun on the later layouts; its RTL,
structure, placement and crossing checks on the layout of 3ff25f9
(runs/top_fences_slew_bumps.rst); flat timing across both levels; the routed BIST simulation;
the own checks listed in the table.

Open, each with its figure in signoff/pending:

* the top's clock tree: built timing-driven, its insertion delay moved by 130 ps with small
  changes of placement, so it is built without timing (runs/top_grid_tree.rst);
* routing congestion at the spine's south edge, where the block bus meets about 1,900 tile
  pins on each 170 um edge: global routing leaves 22,411 overfull gcell edges (17,351 with
  M7 straps every 10.8 um), which detailed routing clears (runs/route_top.rst,
  runs/m7_straps.rst);
* the top's mutant score (25 of 30 against 26): the sign-off tool's equivalence proofs of the
  survivors need about 40 GB each and were killed for memory on this machine; not retried;
* sign-off's router check of the top: 38 markers in its first window at 4812a34, where the
  router reported none; it had not ended after four hours then, and was not run to its end
  on a later layout;
* the top's gate-simulation check was not rerun on the layouts of 29a2e6f, e1c85e7 or d8a7828
  (it passed on the final netlist of 4812a34, runs/signoff_top.rst), and no whole sign-off run of the top was
  made: its checks were run in parts, and the early checks, equivalence and LVS run in the
  test command.

A weakness that meets its limit: 12 credit ends lie between 0.5 and 1.5 ps inside their
setup and hold checks, where the ECO aims at 1.5 ps, since the north band's clock arrives 50 ps
after the mean arrival at FF and 65 ps before it at SS; sign-off read the same figures as the
ECO's sessions (runs/m7_straps.rst).

The GDS merge writes no time of day since commit 5ab732b, so a merge of the same
inputs repeats byte for byte. Before, a tile GDS merged again differed from the one that the
tile's whole sign-off run had judged, and the top's power and IR checks then counted the tiles
at their Liberty power, with only a note.

## Use

The test command is `make check` (tests/check.sh). It needs 40 GB free under build/. It runs
the model's tests, the flow at full size (both levels to GDS, with the ECO stage and the tile's
routed views), sign-off's early checks of both placed levels, the equivalence check, the tile's
whole sign-off run, the top's LVS and function checks (lock, design, bench, coverage), flat
timing, the project's own checks and the unit benches, and closes with a line
`N passed, M open, K failed`. At commit 9d065ea a clean clone with an empty HOME gave
22 passed, 0 open, 0 failed in 92 minutes, with the same final DEF of the top (37faed3b). A sign-off run that ends OPEN (every failure on the pending list)
counts as passed, and an own check that fails while signoff/pending lists it counts as open.
The top's other sign-off checks take 15 minutes to over four hours each here, and the mutant
check's proofs 30 to 40 GB each, so they are run outside the test command and recorded in
runs/.

| command | what it does |
|---|---|
| `make` | both levels to GDS, the tile's routed views and the pictures |
| `make quenda_pcs-route` | one stage of the top after placement (`-cts`, `-route`, `-eco`, `-gds`; the same for `pcs_tile`) |
| `make pcs_tile-place` | one stage of one level (`-synth`, `-floorplan`, `-pdn`, `-place`, `-scan`, `-pictures`) |
| `make views` | the tile's abstract and its timing views, one corner a session |
| `make check-flat-timing` | the chip timed flat, every mode, setup at SS and hold at SS and FF |
| `make check-bist-netlist` | BIST through configuration packets on the routed netlists |
| `make check-router-drc` | the router's violation reports of both levels, from the route stage and each ECO pass that routed, against signoff/pending |
| `make units` | the unit benches in tests/units |
| `make checks` | the own checks in scripts/ and their bad-input tests |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of the tile, then the same for `quenda_pcs.toml` |

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the synthesis, place-and-route, simulation and equivalence tools described in
tools/README.rst with their versions and the step each one runs. build/ holds every generated
file and is never committed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL: pkg, lib (SRAM, clock-gate and synchronizer wrappers), tile, top |
| tb/ | the top testbench, the tile testbench and our macro models |
| model/ | the Python reference model and its tests |
| formal/ | the Murphi models |
| constraints/ | one SDC per level for the modes func, bist and shift |
| flow/ | one Tcl script per layout stage |
| scripts/ | the project's own checks |
| tests/ | unit benches, check benches, test inputs (cases) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review table and pictures |
| tools/ | everything that names the tools, with their versions |
