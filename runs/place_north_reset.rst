=========================================
Top placement after the north reset split
=========================================

Commit 9cd0fbe gives each north port its own reset register in ``reset_sync`` and a register in
its column for the status response in ``north_io``. Status packets leave one cycle later, which
no limit binds. All 17 bench runs and the control unit benches pass on it.

=================== ========= =========
figure              before    after
=================== ========= =========
WNS (ps)            -105.7    +25.4
TNS (ps)            -11,008   0
hold WNS (ps)       +18.1     +18.6
=================== ========= =========

The worst path is now inside the bank scheduler (``config_decoder.idle_timeout[0]`` to
``bank_scheduler.eligible[7]``, +25.4 ps; ``handover_flag[0]`` +29.6 ps). The earlier flow runs
showed the top moving by about 100 ps between small RTL changes, so the margin is thin. Clock
tree, routing and propagated-clock timing were not run at this stage.
