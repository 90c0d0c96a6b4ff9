=============================================
Top port gates, slew splits and edge bumps
=============================================

These runs took on three misses of the top's sign-off at commit 8898184 (:doc:`top_grid_tree`):
setup on four credit_valid ends, slew at three repair-buffer inputs, and the IR drop at the
south edge. The tile was not changed, and its views rebuilt byte for byte. Every stage ran at
PNR_THREADS=8, and the top from floorplan to ECO took about 15 minutes a run.

Causes
======

* credit_valid: each register has a synchronous reset, which synthesis maps to an AND gate in
  front of its D pin. The port fences took the port's buffers and the registers that they
  drive, but not a gate between them, so the gate and its register were placed freely, away
  from the port (67 ps of gate and wire at SS).
* slew: the eight pins over the limit after routing at 8898184 were inputs of repair buffers
  on long single nets, such as 150 um in the spine or 175 um on M7 over a tile from one channel
  to the next. The routing stage has no electrical repair, since at this top it buffered some
  76,000 nets. Some of these nets read well below the limit on global routes (181 ps) and over
  it once routed (360 ps), round a detour of 162 um for 95 um between their ends.
* IR drop: the bump array was centred at a 50 um pitch, which left the south and north edges
  30 um and the east and west edges 34 um from the nearest bump; the worst drop lay in the
  south band, among its port registers and repair buffers, 5 um from the edge.

Changes
=======

=========================================================== ================================
change                                                      where
=========================================================== ================================
a gate that drives only register D pins behind an input     flow/port_fences.tcl
port joins the port's band with its registers (2 more
cells in each north port, 32 in the south band)
nets within 90% of the slew limit on global routes get a    flow/slew_split.tcl,
buffer half way, or at the nearest point off the tiles      flow/top_route.tcl
(7 nets)
nets still over the limit on the extracted wires get the    flow/top_eco.tcl
same, with every placed cell locked (2 nets)
credit min input delay in the ECO session -3 ps, not -10    flow/top_eco.tcl
(sign-off read hold at FF 1.1 ps below the router at
8898184)
the routed repair aims at 3 ps of setup                     flow/top_eco.tcl,
                                                            tools/route_hooks.tcl
bumps in 8 rows and 15 columns at 50.2 by 49.2 um, the      flow/top_pdn.tcl,
outer pads' edges on the die's edges (561 VDD and 586 VSS   signoff/quenda_pcs.toml
feed points, from 495 each); the grid is unchanged
=========================================================== ================================

Flat timing
===========

Flat timing (``scripts/flat_timing.sh``, both netlists with the ECO stage's SPEF, one corner a
session, every mode) after each step. Shift mode meets setup and hold in every run.

============================================= ============== ============ ============= ==========
run                                           setup (ps, SS) setup ends   hold (ps, FF) slew pins
============================================= ============== ============ ============= ==========
8898184                                       -5.0           221          +2.4          8
A: fences, ECO offset -3                      -0.9           4            +5.1          -
B: A and splits at global route               -1.3           1            +5.5          2
C: B and splits in the ECO                    -0.9           4            +5.2          0
D: C and 3 ps of setup margin in the repair   -0.6           3            +5.2          0
============================================= ============== ============ ============= ==========

Slew pins are the router's count at SS after the ECO. From A on, every credit input meets setup
and hold in flat timing; the last misses are drain outputs of north port 7 (drain_data[2094]
by 0.6 ps), whose paths carry two hold buffers of 28 ps each. The ECO session times the three
corners together and reads these outputs met (+5.4 ps), since its port budgets hang on the
register nearest the mean arrival over all three corners, where flat timing and sign-off take
one corner a session. The 3 ps margin in D gained 0.3 ps.

Run D is the layout of commit 6f9919a: the top has 142,253 cells (147,503 at 8898184) and
173,453 um2 of cell area (174,087), global routing 17,351 overfull gcell edges (22,521), and
detailed routing ends with no marker. A clean clone's test command at 6f9919a built the same
final DEF (SHA-256 9b6f3fe1), and ended with 21 passed, 1 open (flat timing, listed) and 0
failed, in 68 minutes.

Sign-off of run D
=================

Sign-off ran on it in parts (``--only``)::

  FAIL  electrical   19 of 20 items passed, 5501 s
        fail pending/*: nothing fails under the pending row quenda_pcs:electrical: remove the row
  OPEN  slack        51 of 54 items passed, 5505 s
        fail hold/func/FF: -0.00032 ns (at least 0), credit_data[313] to u_north_io.credit_word_in[313]$_DFF_P_/D; 1 of 74253 endpoints miss
        (the same end in bist and shift)
  figures: period_ns=0.6779 setup_slack_ns=0.003473 hold_slack_ns=-0.00032
  PASS  power        3 of 3 items passed, 1514 s
        note: each pcs_tile counts with the 115.2 mW of its own run
  OPEN  ir           0 of 2 items passed, 3209 s
        fail drop/VDD: 2.6409 % (at most 1.4), 18.5 mV at load_slew245968 (461.862, 5.67)
        fail drop/VSS: 2.3643 % (at most 1.4), 16.5 mV at load_slew245358 (104.058, 5.4)
        note: static, with ideal supplies: VDD at the 561 points of power.sources; VSS at the 586 points of power.sources
  figures: power_mw=1105.7
  PASS  lvs          7 of 7 items passed

Setup is met at every corner (+3.5 ps) and no pin is over a slew, capacitance or fanout
limit. Hold misses by 0.32 ps on one credit input, credit_data[313], which carries three
SLVT hold buffers. The drop fell from 3.19% to 2.64% on VDD and from 3.27% to 2.36% on VSS,
and the worst points still lie 5 um from the south edge, in the band of port registers and
repair buffers. The worst VDD point lies under a VSS bump of the edge row, half way between
two VDD bumps 100 um apart; how the drop there splits between the mesh and the rails and
straps below it was not measured.

The place-and-route tool's extraction and sign-off's differ on these paths. Flat timing of
run D with sign-off's own SPEF of the top read setup +0.4 ps and hold +0.2 ps, against -0.6
and +5.2 ps with the tool's: sign-off extracts with OpenROAD's extractor and the platform's
via resistances, and the tool with its own.

Run E: hold judged on OpenROAD's extraction
===========================================

The ECO stage now writes its DEF, extracts it with OpenROAD (flow/open_extract.tcl, the
platform's rules and via resistances, as sign-off), times the three corners with the
committed constraints, and repairs hold that reads below 1.5 ps with every placed cell locked
and incremental routing. On run D's ECO that read setup -3.7 ps and hold -0.3 ps (the session
times three corners together) and added 53 hold buffers; detailed routing then ended with no
marker. The stage's SPEF is OpenROAD's extraction of the final DEF. Flat timing on it: setup
-2.0 ps on one credit end (credit_word_in[267]), hold +1.5 ps at FF, shift met.

Sign-off of run E
=================

Run E is the layout of commit 3ff25f9 (final DEF SHA-256 be3f9df9, the same from a clean
clone's test command, which ended with 21 passed, 1 open (flat timing, listed) and 0 failed in
68 minutes, its top LVS passing). The top has 142,306 cells and 173,458 um2 of cell area.
Sign-off in parts::

  FAIL  electrical   19 of 20 items passed, 4963 s
        fail pending/*: nothing fails under the pending row quenda_pcs:electrical: remove the row
  OPEN  slack        52 of 54 items passed, 4968 s
        fail setup/func/SS: -0.002647 ns (at least 0), credit_data[267] to u_north_io.credit_word_in[267]$_DFF_P_/D; 1 of 74254 endpoints miss
        (the same end in bist)
  figures: period_ns=0.6779 setup_slack_ns=-0.002647 hold_slack_ns=0.001068
  PASS  power        3 of 3 items passed, 1432 s
        note: each pcs_tile counts with the 115.2 mW of its own run
  OPEN  ir           0 of 2 items passed, 2994 s
        fail drop/VDD: 2.6409 % (at most 1.4), 18.5 mV at load_slew245968 (461.862, 5.67)
        fail drop/VSS: 2.3643 % (at most 1.4), 16.5 mV at load_slew245358 (104.058, 5.4)
  figures: power_mw=1105.7
  FAIL  rtl          6 of 7 items passed, 1031 s
        fail pending/*: nothing fails under the pending row quenda_pcs:rtl: remove the row

Hold is met at every corner (+1.1 ps), and the one setup miss is the price of the hold repair:
credit_data[267] now carries seven SLVT hold buffers, the last one added by this stage, and
misses setup by 2.6 ps at SS. A margin of 1.5 ps was more than this end's window held; the
repair times the three corners together, where sign-off times one a session. The electrical,
power and RTL checks pass, and the rows of the first and the last were removed from the
pending list. The RTL check, killed for memory in earlier sessions, also passed on the layout
of be4b8c6 (1,308 s) with no other large run beside it.

The IR drop is that of run D to the last digit: the hold buffers changed no power figure that
the report shows. Read from sign-off's VDD.voltage.csv, 1.71% of the VDD points drop more than
1.4% (6.1% at 8898184) and 0.13% more than 2%; on VSS 1.03% and 0.01%. The VDD points over
1.4% lie in the south band's lowest 10 um (11.4% of the points there) and at the south edge
of the spine and in the channel between the second and third tile columns, from x = 240 to
470 um (up to 25% of the points in a 10 um band), where the block bus meets the south tiles'
pins and routing is most congested.

Before these runs, the tile's whole sign-off run was repeated at commit be4b8c6 on a new
machine (SIGNOFF PASS, 28 passed), and its report serves the top's power and IR checks. Both
need the tile's GDS to be the one that the tile's run judged: a GDS merged again carries a new
time of day, and an IR run started on such a copy counted the tiles at their Liberty power
only (it was stopped and started again on the judged GDS).

Two more runs in parts on run E, started 50 minutes before this record::

  PASS  structure    7 of 7 items passed, 103 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 2269 s
  PASS  crossings    9 of 9 items passed, 2396 s

Their grid, macros, parasitics and corners checks, and the clocks, sdc, constrained and
exceptions checks of the other run, had not ended when this record was written, and have no
verdict here. Not run on these layouts: sign-off's router check (one started on run D was
stopped after ten minutes for memory, since a top LVS beside it was killed), DRC, gate
simulation and mutants.
