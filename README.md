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

**Not signed off.** Both levels are synthesized and placed at full size. Clock trees, routing,
GDS and the whole sign-off run are not done yet. The figures below come from commit 9cd0fbe
unless a row names another.

## Targets

| target | limit | measured | where |
|---|---|---|---|
| throughput at line rate, G = 16 | at least 4,200 blocks per kcycle | 4,211 | bench `+test=workload`, sign-off bench check |
| blocks dropped while credits hold | 0 | 0 | bench `+test=workload` |
| setup, func, SS with OCV, tile | 0 ps | +43.2 ps, placement, ideal clocks | runs/place_first.rst |
| setup, func, SS with OCV, top | 0 ps | +25.4 ps, placement, ideal clocks | runs/place_north_reset.rst |
| hold at FF, bist and shift modes, flat timing | 0 ps | not run (no clock tree yet) | open |
| setup slack at macro pins | at least 30 ps | 141 ps in the tile, placement, ideal clocks | `make check-macro-slack` |
| drain latency, bank read to north port | at most 4 cycles | 4 on all 2,980 entries (RTL) | `make check-drain-latency` |
| SLVT share | at most 28% | 4.0% at synthesis (flat) | `make check-slvt` |
| scan chains | 36, lengths within 10% | stitching in progress | open |
| BIST through packets, names a failing macro | every macro | all 80, 2,593 cycles (RTL) | bench `+test=bist`, `+test=bist_fault` |
| routed flat BIST simulation | under 50,000 cycles | not run | open |
| outline | 2:1, long edges north and south | 718.8 x 360.7 um (1.993) | `make check-floorplan` |
| tile utilization at start | 62% | 62.1% (cells, hold reserve and macros over the core) | `make check-floorplan` |
| plain channels | at most 12 um | 10.0 um | `make check-floorplan` |
| routing layers | tiles M6, top M7, M8 and M9 power | not routed | open |
| static IR drop | 2% per rail (1.4% top, 0.6% tile) | not run | open |
| tile size | about 36,000 cells (plan) | 20,870 at synthesis | runs/synth_first.rst |
| top size, own logic | about 36,000 cells (plan) | 85,795 at synthesis | runs/synth_first.rst |

## Closed and open

Closed: the specification (doc/specification.rst), the interface reference
(doc/interface.rst) and the review table (doc/design_review.rst); the Python reference model;
two Murphi models (`make model`, outside CI); the complete RTL; the self-checking top testbench
and the tile testbench; the sign-off command's lock, design and bench checks at both levels;
constraints for the three modes; synthesis, floorplan, power grid and placement of both levels
within the period at the slow corner with ideal clocks.

Open: mutant scores (both levels below the bar, listed in signoff/pending), scan stitching, clock
trees, routing, GDS, tile views from the routed tile, flat timing, IR drop, the routed BIST
simulation and every sign-off check that needs a routed layout. Cases that no run covers yet are
marked in doc/design_review.rst. signoff/pending lists each open sign-off item with its figure.

## Use

The test command is `make check` (tests/check.sh). It runs the model's tests, the flow at full
size through scan stitching and the tile views, the sign-off command's function checks and
early runs on both levels, the project's own checks and the unit benches, and closes with a line
`N passed, M failed`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, placement, scan stitching and pictures of both levels |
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
