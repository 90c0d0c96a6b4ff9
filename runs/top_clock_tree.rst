======================
Clock tree of the top
======================

The top's port budgets count from the mean register arrival, and the 5% derates, early and
late, take about a tenth of the insertion delay from every port path that has no common clock
path with the reference register, in setup and in hold alike. A credit input, with 65% of the
period outside, keeps a window of about 55 ps for its wire and buffers at a mean insertion
delay of 455 ps, and none at 633 ps. The insertion delay is therefore what the top's tree is
judged by, beside skew.

Four trees were built from the same placed and stitched top (make quenda_pcs-cts with the
changes named), and timed after the tree's own repair on placement estimates:

============================ ====== ========== ================ ========= =========
tree                         levels latency    mean insertion   setup     hold
                                    (SS, ps)   (SS, ps)         (ps)      (ps)
============================ ====== ========== ================ ========= =========
LVT BUFx12f, 50 ps aim       27     442 - 674  633              -102.9    +0.7
SLVT BUFx12f-24, 70 ps aim   27     434 - 654  604              -4.8      -39.3
same, -max_skew 60           17     277 - 457  430              -1.2      -26.1
same, without timing         17     276 - 458  432              -0.1      -25.7
============================ ====== ========== ================ ========= =========

The low end of each latency range is the tile clock pins, which the tree builder places
ahead of the top's registers by the insertion delay that the tile's timing view states. Built
timing-driven, the tree held back 58 ps for skew on purpose and grew 10 levels deeper; built
without looking at the data paths it is 170 ps earlier for the same setup slack after repair.

That tree was taken through routing at commit 6f226d7 and failed there. The timing-driven tree
holds registers back to spare hold cells; without it the routing stage's hold repair added
9,276 buffers beside 13,866 for setup, global routing overflowed (108,875 at the last
incremental pass) and the router stood at 1,420 markers after four rounds, with setup at
-230 ps on the block bus into tile 3 at global route. The run was stopped there, and the top's
tree is timing-driven again (commit 2a40f66), with the SLVT cells and the 70 ps aim kept.

An earlier attempt gave the tile pins and each port band a tree of their own from the clock
pin, delayed at its root to meet the main tree's mean. The groups met the mean within 20 ps,
but paths between two groups then shared no clock path, so the derates ran on their whole
insertion delay with no reconvergence credit: setup -94.6 ps and hold -67.0 ps after repair,
against -11.2 and -38.8 for the stock tree at the time. It was not kept.

The tree's mean register insertion delay is measured at every corner by
scripts/clock_report.tcl into build/quenda_pcs/cts_clock.txt and final_clock.txt.
