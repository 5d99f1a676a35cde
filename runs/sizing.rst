Feedback span from the first full synthesis
===========================================

The requirement plans about 105,000 logic cells and lets the feedback span
``FB_TAPS`` move between 96 and 320 taps in steps of 16 to get there. We
synthesized the integrated RTL at the slow corner with the technology LEF,
keep-register policy and the SRAM wrappers, and counted cells without
buffers and ties (the synthesis script's ``summary.txt``).

=========  ===========  =======  ====  ===============================
FB_TAPS    logic cells  buffers  ties  standard-cell area (um2)
=========  ===========  =======  ====  ===============================
224        101,987      3,565    2
240        105,690      3,503    2     1,889,015
256        108,919      3,559    2
=========  ===========  =======  ====  ===============================

Each 16 taps cost about 3,400 cells, almost all in one feedback lane. The
span of 240 taps comes nearest 105,000 (0.7% over), so it is the default of
the parameter from this run on. Our own first estimate in the plan was
85,000 cells at 256 taps. The difference is in the equalizer lanes
(3,300 cells a feedback lane against 1,500 planned, 10,400 a feedforward
lane), which hold their taps and decisions in flip-flops with a reset pin
and no enable cell in the kit.

The register count is about 22,000 against the 12,700 of the plan, so the
outline at 62% starting utilization is larger than the plan's first
estimate (see the specification's floorplan section).

The runs were made on the RTL of commit 26def65 with only the parameter
changed, with ``make synth BUILD_DIR=... THREADS=4``.
