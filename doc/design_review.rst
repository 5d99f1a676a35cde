Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was worked against the
plan later. Each row below is a failing case that held for the plan, the fix
that the specification now carries, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument, and every one of them
passes on the RTL and on the netlists (``runs/signoff_first.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The cyclic PN header repeats inside 512 lags (PN945 every 511, PN420 every 255), so one path shows a ghost near the far end. The canceller and the FBF seed take it for an echo.
     - The estimate is windowed per header mode (PN420 lags 0 to 254, PN595 0 to 511, PN945 0 to 510). FBF taps past the usable span are seeded with zero.
     - model scenarios; bench ``linerate`` (PN420 echo near its period), ``far_echo``
   * - R2
     - high
     - The first frame after reset averages with a never-written bank and the SRAM models start at X, so every later frame stays X.
     - ``old`` comes from the active set, ``new`` goes to the idle set, and a valid flag per set (cleared by reset, acquisition and a mode change) makes the first frame write ``corr``.
     - four-state run; bench ``main_reset``; sign-off gate simulation from random starts
   * - R3
     - high
     - A ring reset or a main reset alone loses or replays the configuration update, so the block runs on defaults while the ring reads back programmed values.
     - Toggle request and acknowledge, a held register that changes only when both agree, a ring reset that clears only the shift side, and a reload that the main side asks for after its reset.
     - bench ``ring_reset`` and ``main_reset`` with readback
   * - R4
     - high
     - The 512x64 read path has about 0.05 ns left once the macro's real clock-to-output, scan-flop setup and derates on the unshared clock latency are counted.
     - Each SRAM and its capture register hang on one clock cluster, and a useful-skew stage on the macro clock is added if placed slack is under 0.15 ns.
     - read paths in ``runs/clock_tree.rst`` (0.24 to 0.27 ns after the tree, no skew stage needed); whole sign-off slack
   * - R5
     - medium
     - A mid-frame update from PN420 16QAM to PN945 64QAM slices the rest of the body wrongly and reads the next header late.
     - Configuration is copied into a per-frame record at each header start and applied at that frame's body. A mode change starts acquisition with a clean estimate.
     - bench ``cfgchange``
   * - R6
     - medium
     - After ``ring_rst_n`` rises the ring's reset synchronizer drops the first two shifted bits without notice, so the next update loads every field out of place.
     - The ring leaves reset on the second edge after release, earlier shifts and updates are ignored with ``ring_sdo`` low, and the first later shift is taken.
     - bench ``ring_reset``
   * - R7
     - medium
     - Tracking by frame length never leaves lock, so a one-symbol slip reads every later header one symbol off.
     - Every frame's correlation checks the peak at lag ``P``, and ``max_miss`` misses return to acquisition.
     - bench ``sync_loss``; model scenario
   * - R8
     - medium
     - Seeding reloads taps only, so the first body symbols see the previous body's decisions (0.35 RMS at a 20-symbol echo).
     - The decision history and the FFF delay line are cleared at every body start.
     - model scenario; bench ``short_echo``
   * - R9
     - medium
     - A per-frame throughput figure reads 21.5 at line rate whatever the design does.
     - The figure is the mean interval between output transfers inside a body. Line-rate runs check ``sym_in_ready`` and the occupancy.
     - bench ``workload`` (16.0) and ``linerate``
   * - R10
     - high
     - The channel between ``u_fb_bank4`` and ``u_fb_bank2`` opens only to the east and needs about 216 wires in 190 tracks.
     - The channel is 80 um.
     - global-route overflow in ``runs/routing_congestion.rst`` (0 after the fixes)
   * - R11
     - medium
     - With 64 um2 scan flops and no full adder the cells need about 1.64 mm2, so a 4.43 mm2 core starts at 65%.
     - The outline is computed from the synthesized area with flip-flops at their scan-twin area.
     - ``runs/sizing.rst`` and the specification's floorplan (61.9% at start)
   * - R12
     - medium
     - A stock tree from the mid-west pin reaches about 3.3 ns of insertion at the slow corner.
     - A placed trunk of large buffers to the centre of the core, the tree built below it, clock gates high in the tree.
     - insertion-delay script on every layout with a tree; ``runs/clock_tree.rst``
   * - R13
     - medium
     - The gap column was to hold the correlator, the canceller and both feedthrough stages at about 98% density.
     - The gap is 300 um and holds only the bank multiplexer register, the subtraction stage and the feedthrough stages.
     - placement of the first full layout (``runs/README.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A header-mode write made out of lock waits for a header start that only a peak can give, so the search runs in the wrong mode for good.
     - In acquisition a received configuration applies at once and restarts the search. Only tracked frames wait for a header start.
     - bench ``cfgchange`` (right mode written out of lock)
   * - S2
     - medium
     - The held configuration has no value after power-up, since neither reset may touch it, so the first reload can carry random fields or the unused header-mode code.
     - While both resets are asserted the held register takes the documented defaults on ``ring_clk``. Either reset alone leaves it as it is. Code 3 behaves as PN945.
     - every bench run (power-up readback of ``0x0301CF2E``); bench ``short_echo`` (code 3)
   * - S3
     - high
     - A change applied at the input's header start reaches the slicer while the previous body (still 730 symbols long at PN945 line rate) is being equalized.
     - Each frame carries its own configuration record, used by its own CORR, CONV, SEED and BODY. A mode change lets the bodies in progress finish before acquisition.
     - bench ``cfgchange``
   * - S4
     - high
     - With the peak placed at lag 0, a path five symbols ahead of the main one folds to lag 506 of the cyclic header, and the canceller subtracts a false echo 6 dB below the signal.
     - The main path is placed at lag ``P`` = 10, and correlation, canceller, seeding and body start all use that offset. The head of the next header is cancelled from the last body symbols too.
     - model scenario; bench ``linerate`` (PN945 pre-echo of 0.5)
   * - S5
     - medium
     - A second ring update while the main side is in reset finds request and acknowledge apart and is lost without notice.
     - Every update loads the shadow and sets pending. The newest shadow goes out when request and acknowledge next agree.
     - bench ``main_reset`` (two updates during reset)
   * - S6
     - medium
     - With the FFF cursor ten samples late, the last ten body symbols lose their main path if the filter is flushed with zeros.
     - After the body the FFF takes the next header's first ``C`` samples with the header's own replica subtracted, and is cleared only at the next body start.
     - model scenario (pre-echo); bench ``case_pn945_qam64``

Checked without a fault in the first review: the decision loop fits its
slot, both kit wrappers give a two-cycle read, the occupancy stays below
5,120, port windows and pin counts fit, and the shift-mode lockup latch has
margin. The first review did not work the IR drop, since the plan gave no
strap widths. The grid is sized and the drop shown in the power section of
the specification and in ``runs/power_grid.rst``.

Release 1.1 ECO review
----------------------

The specification change for lock hold and the ECO plan (``doc/eco.rst``)
were read by a reviewer who had no part in either. The reviewer evaluated
the release 1.0 netlist's cones and the plan's gate mapping exhaustively
against the patched RTL, and worked hit and miss sequences through the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - ``cfg[15]`` and ``cfg[16]`` reset to 1, so their flops hold the complement. The planned NOR2 on their Q pins decoded ``max_miss`` = 3 as lock hold: with the default word the block never re-acquired, and with ``max_miss`` = 0 it re-acquired at the first miss (28 of 16,384 cone states wrong).
     - The script takes the value of a register that resets to 1 from the inverter on its Q, and ``cfg[17]`` from its Q.
     - equivalence of the ECO netlist with the patched RTL; bench ``sync_loss`` (lock hold and default ``max_miss``)
   * - E2
     - medium
     - The old wire of ``!sync_lost`` has a Metal5 segment and two Via4 cuts, so rerouting it changes Metal5 while the frozen layers allowed Metal1 to Metal4 only, and the script let new routes use Metal5 too.
     - Global routing of the touched nets is held to Metal4. The frozen layers are Metal1 to Metal5 and Via1 to Via4, and the plan says why.
     - sign-off ``frozen`` of ``tde_eco1``
   * - E3
     - medium
     - With one NAND2 and one mux2 a cluster, the nearest-spare rule takes three cells of cluster 011, so the plan's two clusters, 22 touched nets and frozen exceptions were wrong.
     - The plan and the exceptions name the nine cells that the query takes (clusters 010, 011 and 014), 23 touched nets and a ceiling of 43 rerouted nets.
     - ECO log; sign-off ``frozen`` and goals of ``tde_eco1``
   * - E4
     - low
     - The plan listed the job state among the loads of ``sync_lost``, and the testbench had no run with ``max_miss`` = 0, so the planned change was not simulated.
     - The plan names the real loads. The testbench patch adds lock-hold phases, and it is run once on the release 1.0 RTL to show that it fails there.
     - ``make eco-bench-release``; bench ``sync_loss``

Checked without a fault: lock hold with nine misses, a non-zero write at
counts 2 and 7, a sync check in the cycle of a configuration load, a
header-mode change in lock hold, ``max_miss`` 1 to 7 against release 1.0,
and that ``miss_count`` and the configuration reach the sync-loss registers
only through the one ``!sync_lost`` net.

Release 2.0 floorplan review
----------------------------

The floorplan of release 2.0 (the specification's section of that name)
was read by a reviewer who had no part in it and got only the requirements
and the specification. The reviewer worked area and pin counts, the
channels, routing supply, the read and feedthrough paths, the drop and the
repair room through it with the kit's abstracts and the slow Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The plan said that 68% density after routing leaves 0.7 mm2 for the clock tree, repair and hold cells. 68% of the 3.50 mm2 left by the macros holds 2.38 mm2, so only 0.18 mm2 remains beyond the synthesized 2.20 mm2, and the closed pin channels take more of the room.
     - The plan gives 0.21 mm2 of room at 69%, about what release 1.0 added (0.20 mm2), and about 72% on the room outside the closed channels. The outline was confirmed by a trial layout through global and detailed routing.
     - trial layout (``runs/compact.rst``): 68.7% routed, no global-route overflow, setup and hold met; whole sign-off of ``tde_compact``
   * - C2
     - medium
     - The density table counted the hard-blocked pin channels as room (west 0.70 mm2 where 0.58 mm2 can be placed) and its regions held 2.30 mm2 of the 2.44 mm2 of routed cells.
     - Each room is net of macros, halos and closed channels, and the units add up to the routed area.
     - region densities of the trial layout and of release 2.0 (``runs/compact.rst``)
   * - C3
     - medium
     - 72.6% starting utilization departs from the requirements' 62%. At 62% the slot holds the cells of about 128 feedback taps, inside the accepted 96 to 320.
     - None in the layout: release 2.0 keeps the release 1.1 function (240 taps), and its locked limits give the 5.0 mm2 die, not a utilization. The plan says so.
     - floorplan check of ``tde_compact`` (die within the slot); sign-off goals of ``tde_compact``
   * - C4
     - medium
     - The specification's constant table gave ``FB_TAPS`` = 256 while the design and its area are at 240 taps, so the outline's basis was unclear. At 256 taps the start would be 74.3%.
     - The table gives 240, and the plan names it.
     - ``runs/sizing.rst``; sign-off ``size`` of ``tde_compact``
   * - C5
     - low
     - The read distances left out the vertical leg between the rows (up to 655 um), the correlator's reads of ``u_fb_bank1``/``u_fb_bank3`` (about 3.3 mm) and the symbol input's writes to the east banks.
     - The plan gives both legs and lists those paths. All still fit in a cycle.
     - whole sign-off of ``tde_compact`` (slack)
   * - C6
     - low
     - Repair buffers for SRAM inputs cannot stand within 40 um of the pin in the channels that open at one end only (up to 781 um in the ``u_fb_bank4``/``u_fb_bank2`` channel, 413 um in the estimate pairs).
     - The plan limits the claim to open channels. The first routed layout then broke the SRAM pins' slew limit on 21 inputs driven by hold buffers at the mouths (``runs/compact.rst``), so every SRAM input that logic drives now has a buffer of its own in the fence rows beside its pin, and the route stage repairs slew after its last hold repair.
     - whole sign-off of ``tde_compact`` (electrical, slack); ``make check-floorplan-routed`` on release 2.0
   * - C7
     - low
     - The 512x64 macro has 348 signal pins, not 349, and 207 tied pins, not 206.
     - Counts corrected. The wires that leave a bank are unchanged.
     - the macro's LEF
   * - C8
     - low
     - The drop and current scaling used the core (17%), but the logic's room shrinks by 23%, so the expected figures are 0.42% and 30%.
     - Figures corrected.
     - whole sign-off of ``tde_compact`` (ir); ``make check-current`` on release 2.0

Checked without a fault: the outline arithmetic (457 rows would exceed the
slot), the macro rows' widths, about 60 west ports against 1,002 Metal3
tracks in the 421 um window, ``eq_out`` in its 300 um window, the 300
feedthrough pins inside the new gap, the corridor's tracks (the feedthrough
takes 24%), the feedthrough budgets after a 1.95 ns launch, about 0.4 ns a
millimetre of buffered wire, the channel under ``u_fb_bank0`` (76 wires
against 190 tracks), the capture and estimate channels, the Metal5 reserve
and about 450 long wires across the FBF band against 5,700 tracks. The
0.34 ns read into the capture register was not checked, since the SRAM
Liberty was not among the files read.

Release 3.0 speed grade review
------------------------------

The speed grade's plan (the specification's section "Speed grade of
release 3.0") was read by a reviewer who had no part in it, with the
requirements, the specification, the locked limits, the constraints and
the clock tree stage. The reviewer worked each SRAM read at both corners
with the skew, hold and setup on the skewed paths, the decision loop, the
feedthrough, the repair room, power, drop and insertion delay through it
with the kit's Liberty and LEF, and found four faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The decision to keep the RTL frozen rested on ideal clocks. The period budget leaves nothing for the tree (0.3 ns skew, about 0.14 ns of OCV on unshared branches), two paths left after the placed repair were not named, and the decision loop's steps (sample into the slicer, the decision's fan-out to the lanes) had no slack.
     - The plan names the two paths and rests the decision on routed figures with propagated clocks, OCV and maximum RC, the decision loop's included. Replicated decision and error registers by lane group stay the fallback, with their cost, should a layout miss on the fan-out.
     - ``make timing-classes`` (decision loop, feedthrough, reads) and the whole sign-off run of ``tde_140`` (slack) on the released layout (``runs/speed.rst``)
   * - S2
     - medium
     - The clock advance had no upper bound and was measured from the macro's own old clock, which came 0.05 ns after its capture flops. A net one tree level too high gives about 0.7 ns, which with the sharper edge of the new buffer puts ``A_MEN`` of ``u_fb_bank2`` at about -0.1 ns before repair. A net that just passes gives only 0.40 ns against the flops.
     - The advance is measured against the capture flops' mean clock, the buffer stays on the net whose advance comes nearest 0.5 ns, and an advance outside 0.40 to 0.65 ns stops the clock tree stage. Each bank's advance is printed, and its worst path into the macro is reported.
     - clock tree stage log of ``tde_140`` (advance of each bank); ``make timing-classes`` (skew and worst path into each macro)
   * - S3
     - low
     - SRAM figures came from the wrong tables or corner. The 1.38 ns and 2.09 ns "setup times" were slew-inflated figures off the end of the setup table at unbuffered nets (the nominal setups are 0.97 ns at most), the 256x32 read is 5.13 ns at the slow corner, not 2.1 ns, and the 512x64 read into 34 fF is 6.50 ns with a sharp clock.
     - Figures corrected. The plan states that the SRAM setup grows steeply with the data slew, so the inputs stay buffered, and gives the hold times (0.85 ns on ``A_ADDR``, 1.05 ns on ``A_DIN``) that the unskewed estimate banks keep.
     - the SRAM Liberty at the slow corner; ``make timing-classes`` at the fast corner (hold into every macro)
   * - S4
     - low
     - The drop and current density at 140 MHz (0.39% and 29%) did not follow from the specification's release 2.0 estimates (0.42% and 30%, which give 0.45% and 32%).
     - The plan scales release 2.0's signed-off figures (0.36% and 27.2%) and says so.
     - whole sign-off of ``tde_140`` (ir); ``make check-current`` on release 3.0

Checked without a fault: the 512x64 read table against the Liberty (index
order of clock slew and load), read hold at the fast corner for any
advance the tree can give, hold into the skewed macros, the feedthrough
(2.38 ns from ``ft_in``, a whole cycle for 1.3 mm, about 2.6 ns to
``ft_out``), the port budgets against the locked limits, the insertion
delay and power at about 183 mW. The repair room at 140 MHz was not
estimated in the plan and is measured by the layout.

Release 3.1 power review
------------------------

The plan of release 3.1 (specification, "Power of release 3.1") was worked
through by a reader who had no part in it, with the requirements, the
specification, the change set and the first layout of the change: scan
shift through every new gate, each gate's enable timing at the slow and
fast corners, the stores across a mode change, a frame loss, a
configuration load and a reset, the decision loop, the read schedule with
the SRAM advance, IR drop and current density, and the figures of the
section.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The route stage's layout of the change missed setup at sign-off by 0.011 ns, from ``u_fbf.multiple_q[46]`` to ``step_i[3]`` of FBF lane 14 (two endpoints). The step registers now load every place of the lane through the tap adder, so placement drew ``step_i[3]`` to x = 1,364 um beside the store while its update logic stayed near x = 1,706 um. An ``o21ai_1`` then drove 54 fF (0.83 ns slew), and the path grew from 4.15 ns in release 3.0 to 6.16 ns. The plan said that the new paths stay inside a lane and missed this one.
     - The specification names the path and its cause. The flow ends release 3.1's route with a setup ECO at sign-off's maximum capacitance (``flow/timing_eco.tcl``), which resized 16 cells in the released layout and left +0.056 ns on the scaled extraction.
     - whole sign-off run of ``tde_140_lp`` (slack), ECO stage log (``runs/low_power.rst``)
   * - P2
     - low
     - The power table of the plan did not add up: its rows gave 21,035 registers and 177.8 mW against the totals of 21,604 and 178.2 mW, because the tap seeding unit (567 registers, 0.45 mW) and a reset synchronizer were left out while the control row took part of their figures.
     - The table has a tap seeding row, and the control row lists what it holds, both taken from the baseline breakdown.
     - ``runs/power_tde_140.rst`` (``make power-table`` on the baseline power check)
   * - P3
     - low
     - The plan said that the tap registers hang on about 1,000 of the tree's 2,102 leaf buffers, and no report gives 2,102. Release 3.0's routed layout has 3,013 cells that drive register clock pins, 1,086 of them on tap registers.
     - The figure is corrected to 1,086 of 3,013 from a count on release 3.0's routed database.
     - count of clock pin drivers on the routed layout of ``tde_140``

Checked without a fault: the 236 new gates take buffered ``scan_en`` on
their test enable, and the scan shift simulation of the placed netlist,
started from a random state so that each pointer began anywhere, carried
every chain's pattern (1,780 to 1,787 flops a chain). The gate enables
have +3.73 ns of setup at the slow corner and +0.47 ns of hold at the fast
corner. A unit test of the store against a model ring (15 and 14 words,
random gating, 40 random resets, 200,000 cycles) found no mismatch once 15
advances had passed after a reset, and the testbench's runs with resets,
sync loss and configuration changes passed on the release 3.1 RTL at
7.143 ns. The decision loop has no new logic (+0.452 ns against +0.451 ns
in release 3.0), and the reads keep +0.28 to +0.29 ns with the advance.
IR drop and current density were estimated from release 3.0's figures
only, and are measured by the whole run and ``make check-current``. The
review also found that the whole tree rose with the new branches (mean
insertion 1.64 to 2.05 ns on the first layout), where the plan expected
only the tap branches to, and the specification now gives the released
layout's figures.

Header floor review
-------------------

The header floor correction and the thresholds by estimate depth
(specification, "Header floor", "Threshold" and "Coverage") were worked
through by a reader who had no part in them, with the requirements, the
specification, the RTL of the correlator, the canceller and the seeding
unit, and the reference model, on which every case below was run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - medium
     - A change of ``avg_shift`` in tracking set the depth too high. The frame count went up on every averaged frame whatever the shift, and the depth was then worked out with the new shift. PN420 64QAM, paths (0, 0.987+0.16j), (24, 0.365+0.213j), (41, -0.009+0.287j), five frames at ``avg_shift`` 7, then a word with 2: the sixth frame had depth 3 while the first frame still weighed about 0.73, a floor tap at lag 232 (L1 567 against 480) and 140 wrong decisions. Of 300 random streams per case, 6 to 56 had a floor tap in the frame after the change.
     - Each set keeps the shift that wrote it, and a frame whose shift differs from the active set's starts the count again at 1.
     - model scenarios "avg_shift 7 then 2" (echo group), which fail on the model without the fix
   * - H2
     - medium
     - Two strong echoes late in the span (0.45 to 0.5 at delays 180 to 240) put floor taps into the first two frames at the PN420 near lags: 12 of 3,000 first frames, the worst a tap at lag 20 of L1 545 against 480, with 76 wrong decisions, and L1 408 against 384 in the next frame.
     - The half factors were fitted again with that population added. PN420's lags 0 to 95 now take 7, 6, 5 and 4 at depths 0 to 3, and a few other ranges of PN420 and PN595 went up by one or two steps. The floor check holds the population.
     - floor check "two strong far echoes" per header mode (``model/check_model.py``)
   * - H3
     - low
     - The specification's slot rule compared the raw estimate's norm, while the RTL and the model compare the written, averaged value, which gives other slots (a PN420 case differed at 253 lags).
     - The specification gives the written value.
     - the test cases, bit-exact against the model
   * - H4
     - low
     - The register table said that ``avg_shift`` 0 takes each frame alone, which no longer holds: the floor of the previous estimate is still removed.
     - The interface specification says so.
     - reading
   * - H5
     - low
     - The model notes still described the former factors and a first-frame floor check, and their survey command named a removed option.
     - The model notes were written again, with the echo coverage survey.
     - ``python3 model/check_model.py --survey --coverage 100``

Checked without a fault: the floor engine finishes 68 cycles after its
start, against at least ``L`` symbol arrivals between a pass's last lag and
the next pass's first whether grants stall or not; the slot capture's tie
rule, the written set after a swap, a clear in the cycle of the last
capture, acquisition jobs, ``est_clear`` and a missed frame; the table's
range and the 16-bit sum of four terms; lags at the window's edge and
header mode 3; the depth rule against the model; CONV and SEED latching the
depth while the next CORR waits for SEED; and the change set of release
3.2, which still applies. The timing of the new paths was left to the
layouts.

Floor bound review
------------------

The floor bound and the first average over a raw set (specification,
"Header floor" and "Threshold") were worked through by a reader who had no
part in them, with the specification, the RTL, the reference model and the
testbench. The reader drove ``tde_floor_bound`` alone against the model
(786,432 compares over every header mode and depth, with random, saturated,
empty, tied and edge slots, no mismatch) and ran the full testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - ``depth_schedule`` still assumed the former factors and failed its run (bodies 4 and 5 without a wrong decision).
     - The part takes an echo of -0.22 at lag 230 between the depth-0 and depth-1 bounds at ``avg_shift`` 3, and fails on a frame count one ahead.
     - bench ``case_pn945_qam64,depth_schedule``
   * - F2
     - medium
     - The first average over a raw set could leave 16 bits: PN420 4QAM, a path of gain 8.6 and an echo of 5.5 at delay 171. The raw main tap saturated at 32,767, the old value less its negative ``D`` wrapped to -31,109, and bodies 2 and 3 came out with every decision inverted, while the model decided right.
     - The sum is saturated to 16 bits in the RTL, the model and the specification.
     - reading; the case was run by the reader on the RTL before the fix only
   * - F3
     - medium
     - The specification's "Coverage" was empty, and the integration notes, verification notes, model notes, test-case notes and README still gave the former thresholds and margins.
     - All of them give the floor bound and the measured coverage.
     - reading
   * - F4
     - medium
     - One PN420 survey channel (echoes -0.207 at delay 203 and 0.17+0.387j at 42) lost its second body, which the former thresholds decided right, since the echo's tap read 694 against a depth-1 bound of 726.
     - The specification names the third body at PN420, as before, and says that all but one of the 300 survey channels are right from the second.
     - model survey (``--coverage 100``)
   * - F5
     - low
     - The argument for the bound is weaker than stated: six spreads of one component are about 4.4 of ``|h_I| + |h_Q|`` on the diagonal, and the header residual at depths 1 to 3 and paths outside the slots are not in ``F``. Without ``est_threshold``, one lag in 75,600 passed ``F`` alone.
     - The specification says that ``est_threshold`` covers those terms and that the bound is not a proof on its own.
     - floor check at 20,000 streams a channel (no floor tap)
   * - F6
     - low
     - Nothing checked that no read of a new set comes before the floor bound's slot copies have settled.
     - An assertion in the correlator fails any read within eight cycles of a job's end. The reader measured at least 106 cycles in four full runs.
     - the assertion, in every bench run

Checked without a fault: the pipeline alignment of CONV (compare in cycle
6, lane token 7) and SEED (hold and wait stages), the body counts, buckets,
weights and rounding against the specification, the spreads ``rho`` over
every ``avg_shift`` and its changes, ``job_raw`` after ``est_clear``, misses
and shift changes, the change set of release 3.4, and the two reported
defects over 150 seeds (largest floor over threshold 0.644). Timing,
synthesis, equivalence and the sky130 netlist were left to the layouts and
the sign-off runs.
