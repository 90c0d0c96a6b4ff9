====
Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, 20 ps setup and 8 ps hold uncertainty, scan flops in place and ideal clocks until a
clock tree is built. Slack is in ps, area in um2 of placed standard cells. A dash means the
stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`synth_first`
     - 67a4842
     - pcs_tile
     - synthesis
     - -31 (estimate)
     - -
     - -
     - -
     - -
     - 10,646 (20,870 cells)
   * - :doc:`synth_first`
     - 67a4842
     - quenda_pcs
     - synthesis
     - -63 (estimate)
     - -
     - -
     - -
     - -
     - 14,128 (85,795 cells)
   * - :doc:`place_first`
     - 67a4842
     - pcs_tile
     - placement
     - +43.2
     - 0
     - +6.8
     - -
     - -
     - 11,722
   * - :doc:`place_first`
     - 67a4842
     - quenda_pcs
     - placement
     - -105.7
     - -11,008
     - +18.1
     - -
     - -
     - -
   * - :doc:`place_north_reset`
     - 9cd0fbe
     - quenda_pcs
     - placement
     - +25.4
     - 0
     - +18.6
     - -
     - -
     - 171,317 (tiles included)
   * - :doc:`scan_stitch`
     - 9b926e5
     - both
     - scan stitching
     - -
     - -
     - -
     - -
     - -
     - 36 chains of 2,453 or 2,454 flops
   * - :doc:`route_tile`
     - 181b1c1 (before the fix)
     - pcs_tile
     - detailed route
     - +14.1 (estimate)
     - 0
     - +11.2
     - 0
     - 1,008
     - 12,101
   * - :doc:`route_tile`
     - b172818
     - pcs_tile
     - detailed route, sign-off routing and slack
     - +14.9
     - 0
     - +3.0
     - 0
     - 5 (router), 0 (sign-off)
     - 12,101
   * - :doc:`route_top_trial`
     - b172818 with a copy of the floorplan scripts
     - quenda_pcs
     - detailed route, extracted
     - -93.0
     - -38,904
     - +1.1
     - 0
     - 0
     - 174,351 (tiles included)
   * - :doc:`route_top`
     - 1461045
     - quenda_pcs
     - detailed route, extracted by the router
     - -79.0
     - -17,309
     - -10.9
     - 0
     - 0
     - 173,794 (tiles included)
   * - :doc:`tile_fill_grid`
     - 4843ab6
     - pcs_tile
     - sign-off LVS and IR drop
     - -
     - -
     - -
     - 0
     - 5 (router), 0 (sign-off)
     - IR drop 1.15% to 0.32%
   * - :doc:`extraction_views`
     - b480868
     - both
     - routed, timed on SPEF
     - -100.3 (top)
     - -51,761
     - +3.5
     - 0
     - 0
     - -
   * - :doc:`top_clock_tree`
     - 0efc595 to 2a40f66
     - quenda_pcs
     - clock tree (four trees), routing of two
     - -0.1 to -102.9 after the tree
     - -
     - -25.7 to +0.7
     - up to 108,875
     - up to 1,420
     - -
   * - :doc:`signoff_tile`
     - 98a4cb6
     - pcs_tile
     - whole sign-off, SIGNOFF PASS
     - +29.3
     - 0
     - +7.5
     - 0
     - 0 (sign-off)
     - 4,596 (cells)
   * - :doc:`route_top`
     - 4bd78d7
     - quenda_pcs
     - detailed route, ECO, GDS, flat timing
     - -43.9 (flat -40.4)
     - -13,612
     - -1.0 (flat -4.1)
     - 0
     - 0
     - 173,360 (tiles included)
   * - :doc:`route_top`
     - 4812a34
     - quenda_pcs
     - ECO by the routed repair, flat timing (test command's build)
     - -21.7 (flat -17.1)
     - -2,818
     - +0.8 (flat -2.2)
     - 0
     - 0
     - 173,430 (tiles included)
   * - :doc:`signoff_top`
     - 4812a34
     - quenda_pcs
     - sign-off in parts
     - -16.8 (sign-off)
     - -
     - -9.2 (sign-off, FF)
     - 0
     - -
     - -
   * - :doc:`top_checks_second`
     - 4812a34
     - quenda_pcs
     - early checks, LVS, DRC, router check, extraction compared
     - -19.6 (router's timer on sign-off's SPEF)
     - -
     - -7.4 (same)
     - 0
     - 98,589 V6 (sign-off DRC); 38 in sign-off's router check
     - -
   * - :doc:`top_grid_tree`
     - 570a687
     - quenda_pcs
     - dense grid, timing-driven tree, ECO with SLVT credit cells, flat timing, sign-off DRC
     - -8.3 (flat -5.2)
     - -1,160
     - -1.1 (flat -2.4)
     - 0
     - 0 (router); sign-off DRC passes on 533 sampled windows
     - 174,003 (tiles included)
   * - :doc:`top_grid_tree`
     - c31b0aa
     - quenda_pcs
     - tree without timing, ECO, flat timing
     - -5.0 (flat -4.7)
     - -517
     - +2.4 (flat +2.4)
     - 0
     - 0
     - 174,087 (tiles included)
   * - :doc:`top_grid_tree`
     - 8898184
     - quenda_pcs
     - ECO through the credit_valid gates; sign-off slack, electrical, power, IR, LVS
     - -13.0 (sign-off; flat -5.0)
     - -24.2 (sign-off)
     - +1.3 (sign-off, FF; flat +2.4)
     - 0
     - 0
     - 174,087 (tiles included)
   * - :doc:`top_fences_slew_bumps`
     - 6f9919a
     - quenda_pcs
     - port gates fenced, slew splits, bumps on the edges; sign-off slack, electrical, power, IR, LVS
     - +3.5 (sign-off; flat -0.6)
     - 0 (sign-off)
     - -0.3 (sign-off, FF; flat +5.2)
     - 0
     - 0
     - 173,453 (tiles included)
   * - :doc:`top_fences_slew_bumps`
     - 3ff25f9
     - quenda_pcs
     - ECO hold on OpenROAD's extraction; sign-off slack, electrical, power, IR, RTL; LVS in the test command
     - -2.6 (sign-off; flat -2.0)
     - -2.6 (sign-off)
     - +1.1 (sign-off, FF; flat +1.5)
     - 0
     - 0
     - 173,458 (tiles included)
   * - :doc:`credit_window`
     - 29a2e6f
     - quenda_pcs
     - credit window by threshold swaps, bumps at 30 um; sign-off slack, electrical, power, IR, clocks, constraints, grid, macros, parasitics, corners, DRC
     - +3.5 (sign-off; flat +0.4)
     - 0 (sign-off)
     - +1.6 (sign-off, FF; flat +2.0)
     - 0
     - 0
     - 173,453 (tiles included)
   * - :doc:`m7_straps`
     - working tree before e1c85e7 (run A)
     - quenda_pcs
     - M7 straps every 5.4 um with the ECO of 29a2e6f; sign-off slack and electrical
     - -0.4 (sign-off)
     - -0.4 (sign-off)
     - -1.8 (sign-off, FF; 13 credit ends)
     - 0
     - 0
     - 173,444 (tiles included)
   * - :doc:`m7_straps`
     - e1c85e7
     - quenda_pcs
     - register and gate swaps on the credit ends; sign-off slack (pass), electrical (one net over the slew limit), power and IR (pass, 1.25% and 1.33%)
     - +1.1 (sign-off; flat +1.1)
     - 0 (sign-off)
     - +0.8 (sign-off, FF; flat +1.0)
     - 0
     - 0
     - 173,444 (tiles included)
   * - :doc:`m7_straps`
     - d8a7828 (run C)
     - quenda_pcs
     - nets over the slew limit in OpenROAD's reading split; sign-off slack and electrical (pass), flat timing, routed BIST simulation
     - +1.2 (sign-off; flat +1.3)
     - 0 (sign-off)
     - +0.8 (sign-off, FF; flat +0.7)
     - 0
     - 0
     - 173,444 (tiles included)
   * - :doc:`marker_mends_relayout`
     - 1da5ac9
     - both
     - relayout after the RTL mends; tile sign-off (clock slew fails), top ECO stopped in its credit rounds
     - -5.5 (ECO's sessions, south lane_data)
     - -
     - -8.2 (credit ends at FF, 365 ends left)
     - 10,665 (global route)
     - 0
     - -
   * - :doc:`marker_mends_relayout`
     - 9fbd7f5
     - both
     - tile clock leaves split (SIGNOFF PASS); top tree 408 ps, credit ends inside by swaps, slew splits at tile pins; sign-off slack, electrical, six layout checks, power, IR; flat timing
     - +1.6 (sign-off; flat -8.5)
     - 0 (sign-off; flat -984)
     - +1.6 (sign-off, FF; flat +1.5)
     - 10,847 (global route)
     - 0
     - 174,582 (tiles included)
   * - :doc:`idle_timeout_relayout`
     - 7edf0d7
     - both
     - relayout after the handover mend (tile SIGNOFF PASS, unchanged); top ECO with the flat window; credit ends stuck short of setup behind hold buffers
     - -3.9 (OpenROAD's session and flat, bist_fail_summary[3])
     - -
     - +2.7 (OpenROAD's session, FF)
     - 10,876 (global route)
     - 0
     - -
   * - :doc:`idle_timeout_relayout`
     - 92be16b
     - quenda_pcs
     - 40 hold buffers out of credit paths, repair margin 8 ps, flat window; flat timing, sign-off in parts
     - +1.4 (sign-off; flat +1.8)
     - 0 (sign-off)
     - +2.9 (sign-off, FF; flat +2.9)
     - 10,876 (global route)
     - 0
     - 173,504 (tiles included)
   * - :doc:`top_layout_checks`
     - 127344c
     - quenda_pcs
     - the layout of 92be16b rebuilt byte for byte; sign-off's DRC, router check, IR drop, macros, parasitics, corners, clocks and constraint checks; mutants alone
     - +1.4 (sign-off, the same layout)
     - 0 (sign-off)
     - +2.9 (sign-off, FF)
     - 10,876 (global route)
     - 0 (sign-off DRC and router check)
     - 173,504 (tiles included)
