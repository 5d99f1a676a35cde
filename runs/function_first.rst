First coverage and mutant run
=============================

The first sign-off run of the function checks on the integrated RTL at 240
taps (commit 454ee98, ``signoff run signoff/tde.toml --only
coverage,mutants``) passed both:

=========================  ======  =====
figure                     result  bar
=========================  ======  =====
lines covered              97.4%   90%
branches covered           94.8%   90%
mutants caught, all        90%     85%
mutants caught, control    85%     70%
=========================  ======  =====

Of 51 mutants drawn, 44 were caught, one was set aside by the command's rule
and six survived::

    survivor 9 (all): rtl/tde_level_multiply.sv:23: u_fbf.gen_lane[5].u_lane.u_term_ii.magnitude[1] stuck at 0
    survivor 13 (all): rtl/ihp/tde_reset_sync.sv:12: u_rst_main.stage1 stuck at 1
    survivor 25 (all): rtl/ihp/tde_sram_256x32.sv:18: u_corr.u_est_bank1.we stuck at 0
    survivor 98 (control): rtl/ihp/tde_sram_256x32.sv:18: u_corr.u_est_bank1.we inverted
    survivor 99 (control): rtl/tde_pn_corr.sv:372: 'winner >= SYNC_MIN' stuck at 1 in the hit
    survivor 100 (control): rtl/tde_pn_corr.sv:421: u_corr.acq inverted in the zero fill

Each points at a case the testbench never drives: no echo in the delay range
of feedback lane 5 at 16QAM or 64QAM, no channel path at lag 256 or more
(estimate taps 256 to 511 of set A), no tracked frame with a weak peak at
lag ``P``, and no change from a longer header mode to PN420, where the taps
above the PN420 window must read zero. The reset-synchronizer survivor moves
the main domain's release by one edge, which the ports show only through
the time ``sym_in_ready`` rises. The uncovered lines are the saturation
branches of the datapath, which no run drives to full scale.

The testbench was extended for these cases afterwards; see the next
function run.
