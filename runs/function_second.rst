Second coverage and mutant run
==============================

After the first run left six survivors, the testbench gained the run
``far_echo`` and an echo in feedback lane 5 in ``short_echo`` (commit
2ab97f0). The run ``signoff run signoff/tde.toml --only
lock,design,bench,coverage,mutants`` then gave:

=========================  =====  ======  =====
figure                     first  second  bar
=========================  =====  ======  =====
lines covered              97.4%  97.8%   90%
branches covered           94.8%  96.1%   90%
mutants caught, all        90%    93.3%   85%
mutants caught, control    85%    100%    70%
bench runs                 11     12      12
bench time (s)             23     30.5    40
cycles_per_symbol          16     16      16
=========================  =====  ======  =====

The bench time was measured while other tools loaded the machine; on a
quiet machine the twelve runs take 22.4 s in Verilator.

Four survivors are now caught: the lane-5 product (``short_echo``), the
write enable of estimate bank 1 inverted (``far_echo``, frame 1 misses the
far echo), the tracking level stuck (``far_echo``, the weak frame would come
out) and the zero fill inverted (``far_echo``, the PN420 body would see a
phantom echo). Two stay, and no port can show them::

    13,all,survived,,rtl/ihp/tde_reset_sync.sv:12: u_rst_main.stage1 stuck at 1
    25,all,survived,,rtl/ihp/tde_sram_256x32.sv:18: u_corr.u_est_bank1.we stuck at 0 in '~we'

Mutant 13 releases the main reset one edge early. Nothing leaves the main
domain until the configuration reload has crossed from the ring, whose
timing the specification gives only as about ten ``ring_clk`` cycles, and
``sym_in_ready`` rose on edge 30 in one simulation and 29 in the other.
Mutant 25 only adds a read to every write of that bank. A bank is written
only while its set is idle and read only while active, so a real read always
reloads the capture register before it is used.
