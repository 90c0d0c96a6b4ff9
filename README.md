# Quenda-PCS

Quenda-PCS is the 1.6TBASE-R receive capture front end of a passive link analyzer, in ASAP7 at
1.475 GHz (677.9 ps). Sixteen physical lanes of 80 bits come in from the SerDes gearbox. The
design locks to the alignment markers, deskews and reorders the lanes, strips the RS(544,514)
parity, removes the markers, frames and descrambles the 257-bit blocks, and writes every block,
reversed to four 66-bit blocks with a sequence number and a lane tag, into one of 16 capture
banks. Eight drain ports on the north edge carry the entries to the capture writer. The design
is a top `quenda_pcs` with eight hardened tiles `pcs_tile` and 80 SRAM macros, with memory BIST
and scan. The chip carries two instances, one for each direction of the link.

![Top level after placement](doc/pictures/quenda_pcs_place.png)

The top after placement: eight tiles in two rows, the spine between them, port bands along the
north, south and east edges (run `place_north_reset` in runs/).

**Not signed off.** Both levels are synthesized, placed and scan-stitched at full size, and the
tile is routed with sign-off's routing and slack checks passing. The top routes with no router
marker but misses setup by 79 ps and hold by 10.9 ps at the north band's credit registers. The
whole sign-off run has not been made at either level.
The figures below come from commit b172818 unless a row names another run; the top's routing
figures come from commit 1461045.

## Targets

| target | limit | measured | where |
|---|---|---|---|
| throughput at line rate, G = 16 | at least 4,200 blocks per kcycle | 4,211 | sign-off bench check, `+test=workload` |
| blocks dropped while credits hold | 0 | 0 | sign-off bench check, `+test=workload` |
| setup, tile, every mode and corner, extracted | 0 ps | +14.9 ps | runs/route_tile.rst (sign-off slack) |
| hold, tile, every mode and corner, extracted | 0 ps | +3.0 ps | runs/route_tile.rst (sign-off slack) |
| setup and hold, top, SS, extracted by the router | 0 ps | setup -79.0 ps, hold -10.9 ps | runs/route_top.rst |
| flat timing across both levels | 0 ps | not run | open |
| setup slack at macro pins | at least 30 ps | 141 ps in the tile at placement (ideal clocks); not yet on the routed tile | `make check-macro-slack` |
| drain latency, bank read to north port | at most 4 cycles | 4 on all 2,980 entries (RTL) | `make check-drain-latency` |
| SLVT share | at most 28% | 4.0% at synthesis (flat) | `make check-slvt` |
| scan chains | 36, lengths within 10% | 36 of 2,453 or 2,454 flops (0.04%), shift through every chain passes | runs/scan_stitch.rst, `make check-scan` |
| BIST through packets, names a failing macro | every macro | all 80, 2,593 cycles (RTL) | `+test=bist`, `+test=bist_fault` |
| routed flat BIST simulation | under 50,000 cycles | not run | open |
| outline | 2:1, long edges north and south | 718.8 x 360.7 um (1.993) | `make check-floorplan` |
| tile utilization at start | 62% | 62.1% (cells, hold reserve and macros over the core) | `make check-floorplan` |
| plain channels | at most 12 um | 10.0 um | `make check-floorplan` |
| routing layers | tiles M6, top M7, M8 and M9 power | tile routed to M6 (sign-off routing check); top routed with no router marker, not yet checked by sign-off | runs/route_tile.rst, runs/route_top.rst |
| static IR drop | 2% per rail (1.4% top, 0.6% tile) | not run | open |
| mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20; top 23 of 30 | signoff/pending |
| tile size | about 36,000 cells (plan) | 20,870 at synthesis | runs/synth_first.rst |
| top size, own logic | about 36,000 cells (plan) | 85,795 at synthesis | runs/synth_first.rst |

## Closed and open

Closed: the specification (doc/specification.rst), the interface reference
(doc/interface.rst) and the review table (doc/design_review.rst); the Python reference model;
two Murphi models (`make model`, outside CI); the complete RTL; the self-checking top testbench
and the tile testbench; sign-off's lock, design, bench and mutant checks of the tile, and lock,
design and bench of the top; constraints for the three modes; synthesis, floorplan, power grid,
placement and scan stitching of both levels; equivalence of the stitched netlists with the RTL;
the tile's clock tree, routing, GDS merge and routed views, with sign-off's routing and slack
checks passing on it.

Open: the top's mutant score (23 of 30); the top's timing after routing (its clock tree is the
stock builder's, not the planned H-tree), and routing the top in the test command; flat timing;
IR drop; the routed BIST simulation; macro-pin slack on routed layouts; and every other sign-off
check of a whole run (gate simulation, DRC, LVS, power, clocks, electrical at the top).
signoff/pending lists each open sign-off item with its figure, and doc/design_review.rst marks
the review cases that no run covers yet.

## Use

The test command is `make check` (tests/check.sh). It runs the model's tests, the flow at full
size (both levels through scan stitching, the tile through routing), the equivalence check,
sign-off's routing and slack checks on the routed tile, its function checks and early runs on
both levels, the project's own checks and the unit benches, and closes with a line
`N passed, M failed`.

| command | what it does |
|---|---|
| `make` | both levels through scan stitching, and the tile through clock tree, routing, GDS and its routed views |
| `make quenda_pcs-route` | the top's clock tree and routing (`-cts`, `-route`, `-gds`, `-eco` for either level) |
| `make pcs_tile-place` | one stage of one level (`-synth`, `-floorplan`, `-pdn`, `-place`, `-scan`, `-pictures`) |
| `make views` | the tile's abstract and its timing views, one corner a session |
| `make units` | the unit benches in tests/units |
| `make checks` | the own checks in scripts/ and their bad-input tests |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `signoff run signoff/pcs_tile.toml` | the sign-off of the tile, then the same for `quenda_pcs.toml` |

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
