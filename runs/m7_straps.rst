======================================================
M7 straps every 5.4 um, and the credit window after it
======================================================

These runs took on the static IR drop of the top, the last miss of its sign-off at commit
29a2e6f (:doc:`credit_window`): VDD 1.77% and VSS 1.55% against 1.4%, worst in the south band.
The tile was not changed. Every stage ran at PNR_THREADS=8, from an empty build folder.

Cause
=====

The cells' M1 and M2 rails (18 nm) reach the M7 straps through one stacked via at each
crossing, with one V5 cut in each stack, and the straps of each net stood every 10.8 um. In
the south band, 8.1 um tall and drawing 6 to 7 W/mm2, each stack fed some 58 uA of rail on each
side, and about 9 mV of the band's 12.4 mV lay between M8 and the cells. Halving the strap
pitch halves each stack's current and quarters the rail's drop between two stacks. The M7
width table allows 0.288 um, so twice the straps take about the same metal as before.

Changes
=======

=========================================================== ================================
change                                                      where
=========================================================== ================================
M7 straps 0.288 um wide, a VDD and a VSS strap every 5.4 um  flow/top_pdn.tcl
(from 0.544 um every 10.8 um); M8, M9 and the bumps as they
were, so the feed points are unchanged
top pins keep 0.6 um off each pair of M7 straps, every      flow/top_floorplan.tcl
5.4 um
the credit sessions also try the credit register's own      flow/credit_window.tcl,
flavour (offered only while the worst slack at its other    flow/credit_trim.tcl
pins stays over 1.5 ps) and cells of several inputs that
lead only to the end; an end that no swaps bring 1.5 ps
inside both checks is brought 1.0 or 0.5 ps inside
nets over the slew limit as OpenROAD reads them (sessions   flow/top_eco.tcl,
at SS in func and shift, on the DEF with the swaps) get a   flow/slew_split.tcl,
buffer half way, after the credit swaps                     flow/credit_window.tcl
=========================================================== ================================

The first three rows are commit e1c85e7; the last is the commit after it.

Runs
====

A. The grid and pins of e1c85e7 with the ECO of 29a2e6f
-------------------------------------------------------

Global routing ended with 22,411 overfull gcell edges (17,351 before), which detailed routing
cleared (0 violations). The ECO's credit sessions read 49 ends under 1.5 ps and could bring
only 32 of them inside; the rest were left. Sign-off (``--only slack,electrical``)::

  FAIL  electrical   10 of 19 items passed, 5338 s
          fail slew/func/SS: 5 pins over; worst load_slew244222/A 0.3494 ns (at most 0.32), ...
  FAIL  slack        49 of 54 items passed, 5344 s
          fail setup/func/SS: -0.000418 ns (at least 0), credit_data[340] to
               u_north_io.credit_word_in[340]$_DFF_P_/D; 1 of 74254 endpoints miss
          fail hold/func/FF: -0.00184 ns (at least 0), credit_data[382] to
               u_north_io.credit_word_in[382]$_DFF_P_/D; 13 of 74253 endpoints miss

Both slack figures are those that the credit sessions had read (-0.42 and -1.84 ps). A power
and IR run on this layout counted the tiles at their Liberty power alone (188.8 mW for the die,
since the tile's sign-off run had not been made in this build folder), so its drop (0.92%) says
nothing about the die and is not used.

The credit window
~~~~~~~~~~~~~~~~~

The failing ends all belong to the credit port above column 2 (``credit_data[320]`` to
``[383]``), and one valid bit of the port beside it. The budgets hang on the
register nearest the mean clock arrival, which sign-off picks per corner: at FF
``u_block_bus.east_fields[803]`` (296.9 ps), at SS ``u_block_framer.previous_q[113]``
(494.5 ps). The north band lies farthest from the clock pin, and its tree is mostly wire, so
``credit_word_in[382]`` sees the clock 50.2 ps after the reference at FF and 65.1 ps before it
at SS. Hold at FF then needs seven SLVT buffers (61 ps at FF, 124 ps at SS), which leave the
end 9.8 ps between its two checks. A swap of one of them to LVT gives 1.0 ps of hold for 4 ps of
setup, and to RVT 2.7 for 11, so no three swaps split 9.8 ps with 1.5 ps on each side. The
register's own flavour moves its setup and hold times against each other: SDFHx3 from SLVT to
LVT gave this end 1.36 ps of hold for 0.96 ps of setup, and ``credit_word_in[340]``, an
SDFHx1 that had stayed RVT, gained 0.94 ps of hold and 3.64 ps of setup as SLVT. An end whose
D pin is driven by an AND gate (``credit_valid_in[6]``) had no candidate at all, since the walk
stopped at cells of several inputs.

Offline, on tables of this ECO's last round written with the register swaps and the gates
(func only), 5 of the 17 ends under 1.5 ps could be brought 1.5 ps inside, 13 of the 16 under
1.0 ps could be brought 1.0 ps inside, and all 16 under 0.5 ps could be brought 0.5 ps
inside. The sessions had read sign-off's figures to 0.001 ps on the layouts of 3ff25f9 and
29a2e6f, and again in this run, and swaps change no wire, so the lower floors are kept for
the ends that need them alone.

The slew miss
~~~~~~~~~~~~~

The five pins over the slew limit are loads of one net of the scan enable tree, from a split
buffer in the spine at (458, 238) to repeaters in the north band about 120 um away. The ECO's
split reads slew in the place-and-route session, which read 0.291 ns on that net where OpenROAD
read 0.349 ns on the same DEF and SPEF, as sign-off did. An SLVT driver took it only to
0.340 ns.

B. Commit e1c85e7
-----------------

The layout up to the ECO's credit sessions repeated run A. The ECO (2,724 s) read::

  credit: round 1, 0 swaps: worst credit hold -1.84 ps, setup -0.42 ps, 49 ends under 1.5 ps
  credit: round 2, 58 swaps: worst credit hold 0.79 ps, setup 1.12 ps, 12 ends under 1.5 ps
  credit: 58 threshold swaps on the credit paths

Final DEF SHA-256 7538e562; 140,611 cells of the top's own (173,444 um2, tiles included).
The slew step of this commit ran in the place-and-route session and found no net over the
limit, so the net of run A stayed as it was.

Sign-off ``--only power,ir`` (``-j 4``), with the tile's whole sign-off run of the same build
(SIGNOFF PASS, 28 checks, 115.2 mW) giving the tiles' power::

  PASS  power        3 of 3 items passed, 1198 s
          note: each pcs_tile counts with the 115.2 mW of its own run
  FAIL  ir           2 of 3 items passed, 2904 s
          pass drop/VDD: 1.2486 % (at most 1.4), 8.74 mV at u_tile_4 (445.296, 59.706)
          pass drop/VSS: 1.3299 % (at most 1.4), 9.31 mV at u_tile_5 (445.418, 300.377)
          fail pending/*: nothing fails under the pending row quenda_pcs:ir: remove the row
  figures: power_mw=1110.4

Both rails meet the specification's 1.4% at the top, and the pending row was removed.

Sign-off ``--only slack,electrical`` (``-j 4``) beside it::

  FAIL  electrical   10 of 19 items passed
          fail slew/func/SS: 5 pins over; worst load_slew244222/A 0.3494 ns (at most 0.32), ...
  PASS  slack        54 of 54 items passed, 5091 s
  figures: period_ns=0.6779 setup_slack_ns=0.001118 hold_slack_ns=0.000792

Setup (+1.118 ps) and hold (+0.792 ps) came out as the ECO's last credit sessions had read
them (+1.12 and +0.79 ps). The electrical miss is the net of run A, which the ECO's slew step
of this commit did not see (below). From the
report's voltage tables (2.8 million points a net, none over 9.8 mV):

============================== ================== ==================
worst drop                     29a2e6f            e1c85e7
============================== ================== ==================
VDD, die                       12.4 mV (1.77%)    8.74 mV (1.25%)
VSS, die                       10.9 mV (1.55%)    9.31 mV (1.33%)
VDD, south band (y < 8.1 um)   12.4 mV            8.33 mV
VDD, tiles' supply nodes       10.5 mV            8.74 mV
============================== ================== ==================

The worst points now lie at the supply nodes of the tiles beside the spine's centre
(x = 445 um), and VSS keeps 0.07 percentage points to the limit.

Own checks on this layout, run by their scripts on the build (``make`` would have rebuilt it,
see below): ``check_floorplan.sh quenda_pcs`` passes (pins on their edges and over their
columns, none above M7); ``check_slvt.py`` passes with 9.11% SLVT flat (17.94% of the top's own
cells); ``check_scan_chains.py`` passes (36 chains of 2,468 or 2,469 flops) and the shift
simulation through every chain passes (2,533 cycles); flat timing (``flat_timing.sh``, 4
threads) passes 15 reports, setup +1.1 ps at SS and hold +1.0 ps at FF.

C. The slew step in OpenROAD's reading
--------------------------------------

On the database of run B before its last save, the new step read::

  eco: 1 nets over the slew limit in OpenROAD's reading, 1 split, 0 left

and OpenROAD sessions at SS in func and shift on the final DEF and SPEF then read no pin over
its slew limit. Final DEF SHA-256 affbf164. On this layout flat timing (``flat_timing.sh``, 4
threads) passes 15 reports with setup +1.3 ps at SS and hold +0.7 ps at FF, the routed BIST
simulation passes in 2,903 cycles on all 80 macros, and ``check_slvt.py`` passes. Sign-off
``--only slack,electrical`` (``-j 4``)::

  PASS  electrical   19 of 19 items passed, 4875 s
  PASS  slack        54 of 54 items passed, 4880 s
  figures: period_ns=0.6779 setup_slack_ns=0.001159 hold_slack_ns=0.000757

The electrical row left the pending list. Power and IR were not rerun on this layout, which
differs from that of run B in one buffer and its wires.

Not run
=======

On these layouts: the top's gate simulation, mutants (the proofs of the survivors need about
40 GB each), sign-off's router check, and the grid, macros, parasitics, corners, DRC, clocks,
constraint, exception, RTL, structure, placement and crossing checks, which last passed on the
layouts of 29a2e6f and 3ff25f9; and no whole sign-off run of the top. The test command was not
run on these commits.

Make
====

After run B, ``make quenda_pcs-gds`` began again from the tile's synthesis, though no input of
it had changed: make reported the tile's netlist as older than none of its prerequisites and
rebuilt it for "unknown reasons". The tile's synthesis, floorplan, power grid and placement
were rerun into another folder and came out byte for byte the same (SHA-256 of the netlist
bd64077f, of the placed DEF fae6df94), and runs B and C ran the ECO and GDS recipes by hand,
with make's commands and environment. A clean build (the test command) is not affected.
