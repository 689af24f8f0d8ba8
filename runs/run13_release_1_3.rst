Run 13: release 1.3
===================

Run 13 built release 1.3 from a fresh clone of commit ``fb705b4`` placed beside the project checkout, so that the
sign-off command compared the locked copy, with ``build/`` as an empty link. It took two sign-off runs on the same
layout, because the sign-off command compares a release run with ``runs/signoff.csv`` and takes ``--record`` only in
a run of its own: first ``signoff run --record`` wrote the record (commit RECORD_COMMIT), and then, after the clone had
pulled that commit and the documents, one ``make signoff`` rebuilt nothing, signed the layout off with ``--release``
and ran every own check. SIGNOFF_RESULT

Cause and fix
-------------

Release 1.2 missed the pulse limit at every root in steady mode A (run 12). Two causes added up. The test mux's
functional arc changed with ``clk_scan`` at its scan input, which runs in the functional modes, and the root paths
were chains of non-inverting cells whose rise and fall errors added. Three attempts were built as trial layouts of
the same flow and judged by ``make duty-static`` first and the rate sweep after. Static error, falling minus rising
arrival less half the period, in ps at SS / TT / FF:

=========================================== ======================== ======================== ========================
Layout                                      Core root                Sample root              ``cfg_clk`` port
=========================================== ======================== ======================== ========================
Run 11 (1.2), ``clk_scan`` at 1             +6.51 / +3.57 / +1.88    +7.65 / +4.05 / +2.06    +16.06 / +10.57 / +7.64
Run 11 (1.2), ``clk_scan`` at 0             +2.36 / +0.62 / -0.47    +3.76 / +1.25 / -0.20    +12.12 / +7.74 / +5.33
Attempt 1, scan input held                  +1.43 / +0.02 / -0.92    +2.97 / +0.82 / -0.44    +11.43 / +7.02 / +4.70
Attempt 2, inverting pairs                  -1.79 / -1.44 / -1.47    -0.85 / -0.92 / -1.18    +12.52 / +7.80 / +5.27
Attempt 3, pairs held as drawn              -0.31 / -0.52 / -0.88    +0.01 / -0.29 / -0.78    +11.49 / +9.26 / +7.48
First release build (a21801c)               -2.97 / -2.22 / -1.94    +0.22 / -0.33 / -0.87    +13.55 / +9.14 / +6.68
Run 13 (release, fb705b4)                   -0.92 / -1.06 / -1.24    +0.20 / -0.31 / -0.84    +6.38 / +5.59 / +4.92
=========================================== ======================== ======================== ========================

Attempt 1 gated ``clk_scan`` with ``test_mode`` by an ``AND2`` before each ``AO22`` test mux. The scan level then no
longer mattered, but the non-inverting chain kept an error that changes sign between SS and FF. Attempt 2 replaced
the ``OR2`` and ``AO22`` by an ``OAI21x1`` and a ``NAND2x1p5`` test mux, with a ``NAND2`` scan gate that keeps two
inversions on the scan path, and gave the divider two ``NAND2x1p5`` after a register that holds the inverted phase.
The core root's error became nearly the same at all three corners. The timing-driven placer had resized the
divider's first ``NAND2`` to an RVT ``x1``, so attempt 3 held every root cell against resizing from the floorplan on
and tried a small driver (``INVxp33``) at the ``cfg_clk`` port. That driver took back only 2 to 3.5 ps and, in the
first release build, put the port at 432.7 ps, over the 420 ps insertion limit, so the release keeps an ``INVx3``
there.

The sign-off draw of the first release build with the ``INVx3`` (commit ``a21801c``) failed the mutant bar, 25 of 30
against 26. The survivor that release 1.2's draw did not have is the divider's lost reset (draw 15), because the
edits of the divider moved that draw. Its register then held the inverted phase and was set by the reset. The
release keeps release 1.2's divider register instead (the true phase, reset to 0) with the synthesized inverter on
its output ahead of the two ``NAND2``, which passes the divider's edges with -3.6 ps of error at SS and so halves the
``cfg_clk`` error. Note that this change was made after the mutant had survived, and that it did not remove the
mutant: the sign-off draw of run 13 again leaves it alive, 25 of 30. A register that is never reset only moves
``clk_cfg`` by one core cycle, which the locked testbench cannot see, because its bus is timed against ``cfg_clk``
itself. The own four-state check catches it: with the reset taken off the register by hand, ``make check-fourstate``
failed on 614,648 unknown samples of control outputs, on the RTL of ``a21801c`` and of ``fb705b4`` alike.

The two inverting stages cancel at the roots only to the extent that their loads allow. On the run 13 layout the core
root's ``NAND2x1p5`` test mux adds -8.28 ps at SS against +4.63 ps from the ``OAI21x1``, where the first release
build had -10.36 and +4.52 with the same cells, because the root net that the tree builder forms in each layout (the
tree's first buffers, the divider and the early registers) loads it differently. Ahead of them the port buffer, the
tree builder's first buffer and the ICG add +3.06 ps. The sample root, whose net is lighter, stays
within 0.9 ps at every corner. At the ``cfg_clk`` port the error comes after the divider:

========================================= ======= ======= =======
``cfg_clk`` stage, run 13                  SS      TT      FF
========================================= ======= ======= =======
divider register                          +0.89   +1.41   +1.49
inverter on its output                    -3.57   -2.51   -1.91
first ``NAND2x1p5``                       +4.92   +3.31   +2.58
``NAND2x1p5`` test mux                    -7.43   -4.84   -3.42
five ``clk_cfg`` tree buffers             +11.63  +8.60   +6.68
``INVx2`` and ``INVx3`` port pair         +1.10   +0.24   -0.16
output buffer                             -0.91   -0.49   -0.28
wires between the stages                  -0.25   -0.13   -0.06
total                                     +6.38   +5.59   +4.92
========================================= ======= ======= =======

The tree builder's buffers on the way to the north edge each pass the rising edge faster, by 11.6 ps together at
SS. The stages after the divider take back 6.1 ps of it, and no further pair within the insertion budget was found:
the port stands at 414.9 ps of 420 ps.

Pulses before and after
-----------------------

Shortfall against half the faster period in ps, SS / TT / FF, from ``make check-pulse-limit`` (worst over steady
mode A, steady mode B and both switch directions, and over the three scan settings):

============ ============================ ============================
Point        Run 11 (1.2)                 Run 13 (1.3)
============ ============================ ============================
Core root    6.413 / 3.483 / 2.064        0.997 / 1.142 / 1.082
Sample root  7.556 / 3.964 / 2.124        0.118 / 0.393 / 0.525
``cfg_clk``  16.875 / 11.281 / 7.769      6.391 / 5.600 / 4.570
============ ============================ ============================

On run 13 every pulse is the same with ``clk_scan`` running, held low and held high, every switch pulse equals the
steady pulse of its level, and in test mode each root and ``cfg_clk`` follow both edges of ``clk_scan``. The limit is
unmet at every point and corner. The residue stands in ``signoff/pending``, and the block is not signed off on it.
