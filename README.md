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
south and east edges, under the M8 and M9 supply mesh (the ECO stage's final layout of commit
92be16b, runs/idle_timeout_relayout.rst).

**Tile signed off, top not signed off.** The RTL is frozen at commit 1da5ac9
(doc/specification.rst, RTL freeze). Commit e90b397 changed the bank scheduler after the
freeze: an idle or flush handover now waits until the tile's other bank is free, so that no
block is dropped at an IDLE_TIMEOUT of 1 to 4. Both levels were laid out again from an empty
build folder. The tile `pcs_tile` passes the whole sign-off run (SIGNOFF PASS, 28 checks, all
three modes) on a layout that repeats the recorded one figure for figure. The top
`quenda_pcs` is routed to GDS with scan and its clock tree, with no marker from the router
itself. Its ECO (commit 92be16b) takes 40 hold buffers out of credit paths that missed setup
with hold to spare, brings every credit end inside its window, and ends with a flat window.
Flat timing across both levels then passes in every mode (setup +1.8 ps at SS, hold +2.9 ps at
FF). Its sign-off meets setup (+1.4 ps at SS) and hold (+2.9 ps at FF) in every mode (54 of
54 items) and passes every electrical item (worst slew 0.310 ns at SS against 0.32), DRC,
the router check, IR drop (VDD 0.89%, VSS 0.84% against 1.4%), its RTL check, gate
simulation, LVS, crossings, placement, macros, power, parasitics, corners, size, structure,
equivalence and grid checks, its clock, constraint and exception checks, and the function
checks, each in a run of its own on the same layout.
The mutant check stays open at 25 of 30: the sign-off tool's proofs of the survivors need more
than this machine's 47 GB, and own proofs stand in for two of the five survivors. No whole sign-off run of the top was
made. The open items are listed in signoff/pending and below. Figures come from the build of
commit 92be16b (`make all` at PNR_THREADS=8, final DEF of the top SHA-256 7c85a37a,
runs/idle_timeout_relayout.rst), rebuilt byte for byte from an empty build folder at commit
127344c (runs/top_layout_checks.rst), unless a row names another run.

## Targets

| target | limit | measured | where |
|---|---|---|---|
| throughput at line rate, G = 16 | at least 4,200 blocks per kcycle | 4,211 | sign-off bench check, `+test=workload` |
| blocks dropped while credits hold | 0 | 0, also at IDLE_TIMEOUT 4, 3, 2 and 1 | sign-off bench check, `+test=workload` |
| setup and hold, tile, every mode and corner, extracted | 0 ps | setup +15.3 ps, hold +4.8 ps | sign-off slack, runs/idle_timeout_relayout.rst |
| setup and hold, top, every mode, SS and FF, sign-off's extraction | 0 ps | setup +1.4 ps at SS, hold +2.9 ps at FF (54 of 54 items) | sign-off slack, runs/idle_timeout_relayout.rst |
| flat timing across both levels, every mode | 0 ps | setup +1.8 ps at SS, hold +2.9 ps at FF; hold inside a tile +5.0 ps at FF | `make check-flat-timing`, runs/idle_timeout_relayout.rst |
| setup slack at macro pins | at least 30 ps | 73.8 ps on the routed tile, with its SPEF | `make check-macro-slack` |
| drain latency, bank read to north port | at most 4 cycles | 4 on all 3,045 entries (RTL) | `make check-drain-latency` |
| SLVT share | at most 28% | 6.89% of the layout's cells, flat | `make check-slvt` |
| scan chains | 36, lengths within 10% | 36 of 2,468 or 2,469 flops (spread 0.0%), shift through every chain passes (2,533 cycles) | runs/scan_stitch.rst, `make check-scan` |
| BIST through packets, names a failing macro | every macro | all 80; the done status read back 2,634 cycles after the start packet was sent (RTL) | `+test=bist`, `+test=bist_fault` |
| routed flat BIST simulation | under 50,000 cycles | 2,903 cycles on the routed netlists, all 80 macros | `make check-bist-netlist` |
| outline | 2:1, long edges north and south | 718.8 x 360.7 um (1.993) | `make check-floorplan` |
| tile utilization at start | 62% | 62.1% (cells, hold reserve and macros over the core) | `make check-floorplan` |
| plain channels | at most 12 um | 10.0 um | `make check-floorplan` |
| routing layers | tiles M6, top M7, M8 and M9 power | both levels pass sign-off's router check: no rule violation, open or short, no signal above M6 in the tile or M7 at the top | runs/route_tile.rst, runs/top_layout_checks.rst |
| static IR drop | 2% per rail (1.4% top, 0.6% tile) | tile VDD 0.32%, VSS 0.46%; top VDD 0.89% (6.25 mV), VSS 0.84% (5.90 mV) | sign-off ir, runs/marker_mends_relayout.rst, runs/top_layout_checks.rst |
| mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 18 of 20; top 25 of 30 and 17 of 20 (RTL of e90b397), with the tool's proofs of the survivors killed for memory; own proofs find survivors 0 and 14 equivalent | signoff/pending, runs/top_layout_checks.rst, `make check-mutant-proofs` |
| coverage | 90% of lines and branches | passes at both levels | sign-off coverage |
| tile size | about 36,000 cells (plan) | 20,999 at synthesis | runs/marker_mends_relayout.rst |
| top size, own logic | about 36,000 cells (plan) | 86,707 at synthesis | runs/idle_timeout_relayout.rst |

## Closed and open

Closed: the specification (doc/specification.rst), the interface reference
(doc/interface.rst) and the review table (doc/design_review.rst); the Python reference model;
two Murphi models (`make model`, outside CI); the complete RTL; the self-checking top
testbench and the tile testbench; the whole flow of both levels to GDS (synthesis, floorplan,
power grid, placement, scan stitching, clock tree, routing, ECO stage, GDS merge, the tile's
abstract and per-corner timing views); equivalence of each level's last netlist, after the ECO
stage, with the RTL; the tile's whole sign-off run; flat timing across both levels; the routed
BIST simulation; the own checks listed in the table. On the top's final layout, sign-off's
function checks (lock, design, bench 15 of 15, coverage), its RTL check (for the first time),
slack in every mode, the electrical check, gate simulation (24 of 24), LVS (7 of 7), crossings
(9 of 9), placement, power, size, structure, equivalence and grid pass
(runs/idle_timeout_relayout.rst), and so do DRC, the router check, IR drop, macros,
parasitics, corners, clocks, sdc, constrained and exceptions (runs/top_layout_checks.rst).
Every sign-off check of the top that was run on the final layout passes but the mutant check;
levels and record were not run at the top, nor antenna, frozen, rebuilt, goals and faults,
which had nothing to judge in the tile's whole run.

Open, with a row in signoff/pending where sign-off or an own check fails:

* the top's mutant score: 25 of 30 against 26 (17 of 20 in control, which passes), on the RTL
  of e90b397 (signoff/pending, a row that starts with 'tool:'). The sign-off tool's
  equivalence proof of the survivors and its search for differences that no output uses are
  each killed by the kernel at 46 GB, also with the check run alone, so no survivor is tried or
  replaced. `make check-mutant-proofs` stands in: it proves survivors 0 and 14 equal to the
  RTL at their own module's outputs, so they change no output of the design. Survivor 20
  changes an output of fec_deinterleave and is argued, not proved, to need a start without
  valid that the design never gives; survivors 10 (a lane tag constant of the descrambler) and
  19 (a capture memory's enable held at 1) were not tried. Whether the bar would be met once
  sign-off replaced the proved ones is not known;
* the top's clock tree is built without timing, and its insertion delay follows the
  placement (397 ps mean at SS once routed on this layout, 408 ps and 521 ps on earlier ones).
  On this layout the spine's registers are clocked 65 ps after the east band's, which left
  ``bist_fail_summary`` short of setup until its register was made SLVT;
* the credit ends come out of the routed repair with more hold than they need: 40 of them
  missed setup at SS with 17 to 23 ps of hold at FF, and the ECO takes a hold buffer out of each
  before its swaps. The routed repair times three corners in one session and reads these ends,
  and long repeated wires, differently from OpenROAD's one-corner sessions and from flat timing;
* routing congestion at the spine's edges: global routing leaves 10,876 overfull gcell edges,
  which detailed routing clears;
* no whole sign-off run of the top was made: its checks ran in parts, each with its own output
  folder, on builds of the same layout. A whole run holds checks that need 29 GB (RTL) and
  over 46 GB (the mutant check's proofs) and takes longer than a session here (the timing
  group's clock, constraint and exception checks alone 3.6 hours at `-j 3`), and a whole
  run at `-j 6` was killed for memory
  (runs/signoff_top.rst);
* two control mutants of the tile survive (runs/marker_mends_relayout.rst): one changes no
  output, and the other differs only when a MARKER_PERIOD write meets a marker word inside
  the lane's aligner, which no bench run does;
* the tile's router DRC: 5 markers between the obstructions of abutting memories in each of
  two router reports (signoff/pending, router_drc_pcs_tile), while sign-off's routing check of
  the tile passes.

A weakness that meets its limit: the credit ends come out 1.4 ps inside setup at SS and
2.9 ps inside hold at FF in sign-off, where the ECO aims at 1.5 ps, and the worst slew is
0.310 ns against 0.32 at SS.

Every ECO pass of both levels is a step of the scripted ECO stage (flow/tile_eco.tcl,
flow/top_eco.tcl and the scripts that they source), which runs in every build and skips a pass
that has nothing to mend; no ECO or metal patch of an earlier layout lies outside it, so none
was left unused by the relayout.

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
22 passed, 0 open, 0 failed in 92 minutes. The continuous integration (.ci/run) runs it on a
clean checkout with an empty HOME, and on commit 127344c it passed in 6,380 s. It was not run
on the head here, which adds the mutant proofs (a few seconds). On this machine `make all` took
63 minutes from an empty build folder (runs/top_layout_checks.rst), the top's ECO stage most of
it.
A sign-off run that ends OPEN (every failure on the pending list)
counts as passed, and an own check that fails while signoff/pending lists it counts as open.
The top's other sign-off checks take 15 minutes to 3.6 hours each here, and the mutant
check's proofs more than 46 GB each, so they are run outside the test command and recorded in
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
| `make check-mutant-proofs` | the top's mutant survivors listed in tests/cases/mutant_proofs.tsv, proved against the RTL at their own module's outputs |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of the tile, then the same for `quenda_pcs.toml` |

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys (with
read_slang), Python 3 with pytest, and the synthesis, place-and-route, simulation and
equivalence tools described in tools/README.rst with their versions and the step each one
runs. build/ holds every generated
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
