Run 14: release 1.4
===================

Run 14 built release 1.4 from a fresh clone of commit ``6c26c50`` placed beside the project checkout, so that the
sign-off command compared the locked copy, with ``build/`` as an empty link. As for release 1.3, two sign-off runs
read the same layout: ``signoff run --record`` wrote the record (commit ``9b5e00a``), and then the clone pulled the
main line at ``0622771``, with the two testbench checks and the documents, and one ``make signoff`` rebuilt nothing,
ran the sign-off with ``--release`` and every own check (71 min)::

   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: failed: own-checks, open: check-pulse-limit

Cause and fix
-------------

A sample reset that fell 0 to 5 sample cycles after a capture timeout had closed the windows ended the round with
``ABORT_SMP_RESET`` alone and left ``LATE_PANELS`` at its old value. A later reset gave ``ABORT_TIMEOUT`` and the late
panels, as the interface requires for every case. The pilot scheduler sent its abort event only at the end of the
five-cycle drain and only outside the sample reset, so a reset in the drain returned it to ``IDLE`` before the event
left. The correlator control, seeing the reset through its own synchronizer in ``STATE_RUN``, then aborted with the
sample-reset cause, and it takes ``LATE_PANELS`` only from a scheduler abort. The same path would have lost a late
release.

The fix has two parts (commits ``e012ce1`` and ``6c26c50``). The scheduler sends an abort that it has decided at its
first edge in a sample reset that falls within the drain. The correlator control, on a sample reset in a round, stops
its datapath at once and waits 8 core cycles for such an event, which then gives the abort its own cause and late
panels. Without one the round ends with ``ABORT_SMP_RESET`` as before. The event can reach the correlator up to one
sample cycle and two core cycles after the reset synchronizer does, which is five core cycles in mode B. The first
version (``e012ce1``) let the datapath run through the wait, and ``make check-held-data`` then failed on 15 reads of
Gray write counts that the reset had already cleared, so ``6c26c50`` stops it at the first cycle of the reset.

The ``timeout`` run of the testbench now sweeps the reset after a timeout of panel 5 in turn 2 (``TIMEOUT`` 200), at
0 to 8 sample cycles after the windows close, in both modes, with ``LATE_PANELS`` set to 0x08 beforehand:

========================================= ====================================== ======================================
``rst_smp_n`` falls after the close       Release 1.3 RTL                        Release 1.4 RTL (``6c26c50``)
========================================= ====================================== ======================================
0 to 5 sample cycles                      ``IRQ_STATUS`` 0x08, ``LATE_PANELS``   ``IRQ_STATUS`` 0x02, ``LATE_PANELS``
                                          0x08 kept, the run fails               0x20
6 to 8 sample cycles                      0x02, 0x20                             0x02, 0x20
========================================= ====================================== ======================================

The first layout of ``e012ce1`` stopped in the flow's spare placement, on its own clearance check: legalizing had
moved a spare inverter to 0.81 um from the divider's output inverter, a clock source cell, against 1.0 um. The group
site is now chosen with one more row and cell step around the group (commit ``c80fff8``), and run 14 places 40
groups (520 cells) clear of every clock source cell.

Mutant bar
----------

Release 1.3 missed the main draw's bar, 25 of 30 against 26, because the ``clk_cfg`` divider register without its
reset (draw 15) passed the locked testbench. The testbench is no longer locked, and every run now checks that
``cfg_clk`` is held low during ``rst_n``, as the interface states. That mutant lets the divider run during ``rst_n``,
and all twelve runs fail on it at their first reset. The function run of commit ``0f074c3`` (``--only
design,bench,coverage,mutants``) then caught 26 of 30 mutants of the main draw and 17 of 20 of the control draw, and
asked for the pending row to be removed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 569 s
           fail pending/all: nothing fails under the pending row copepodin_cal:mutants:all: remove the row

The release run's sign-off draw gave the same, 26 of 30 and 17 of 20, with the survivors of release 1.2 (1, 3, 9
and 21 of the main draw, 92, 95 and 96 of the control draw), each answered in the testbench notes.

Sign-off
--------

The ``--record`` run of the layout of ``6c26c50`` passed 28 checks and left the mutant bar open, since it ran the
testbench before its ``cfg_clk`` check, under the row as it then stood:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1842 s
   SIGNOFF OPEN copepodin_cal (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

======================================= ======================== ========================
Figure                                  Run 14 (1.4)             Run 13 (1.3)
======================================= ======================== ========================
Setup, func_A / func_B / scan_shift     +32.1 / +246.0 / +455.1  +35.8 / +262.5 / +438.5
Hold, worst (FF)                        +9.0 ps                  +9.8 ps
Power, workload at TT                   88.73 mW                 89.07 mW
Static IR drop, VDD                     0.86%                    0.86%
Cell area                               9,245 um2                9,261 um2
Synthesized cells                       50,915                   50,970
Mutants, main / control draw            26 of 30 / 17 of 20      25 of 30 / 17 of 20
Coverage, lines / branches              99.06% / 97.83%          99.05% / 97.83%
======================================= ======================== ========================

Insertion delay from ``make check-clock-tree`` at SS in func_A: core root 330.8 ps (run 13: 331.4), sample root
273.6 ps (284.3), ``clk_cfg`` registers 387.9 ps (392.2) and the ``cfg_clk`` port 401.6 ps (414.9), within their
limits of 350 and 420 ps. Skew is 31.6, 20.9 and 4.8 ps.

Worst paths
-----------

The three worst paths of each mode at the sign-off corners (``scripts/path_classes.py --worst 3`` on the record run's
timing reports):

.. code-block:: text

   func_A setup at SS: worst 3 paths
       +32.1 ps  coef_ready -> u_coef.buffer_head[1]$_DFFE_PP_/D  [coefficient ports and buffer]
       +34.3 ps  coef_ready -> u_coef.reserved[1]$_DFFE_PP_/D  [coefficient ports and buffer]
       +34.8 ps  coef_ready -> u_coef.reserved[2]$_DFFE_PP_/D  [coefficient ports and buffer]
   func_A hold at FF: worst 3 paths
        +9.0 ps  fe_sample[176] -> u_capture[5].u_capture.sample_in[16]$_DFF_P_/D  [front-end ports and capture]
        +9.7 ps  fe_sample[175] -> u_capture[5].u_capture.sample_in[15]$_DFF_P_/D  [front-end ports and capture]
       +10.9 ps  u_capture[4].u_capture.index_write[2]$_DFF_P_/QN -> u_capture[4].u_capture.u_ram.write_addr_pin[1]$_DFF_P_/D  [front-end ports and capture]
   func_A hold at SS: worst 3 paths
       +26.5 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +32.2 ps  u_solver.u_cordic.z[8][0]$_DFF_P_/QN -> u_solver.u_cordic.z[9][0]$_DFF_P_/D  [solver]
       +35.3 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   func_B setup at SS: worst 3 paths
      +246.0 ps  coef_ready -> u_coef.buffer_head[1]$_DFFE_PP_/D  [coefficient ports and buffer]
      +248.2 ps  coef_ready -> u_coef.reserved[1]$_DFFE_PP_/D  [coefficient ports and buffer]
      +248.7 ps  coef_ready -> u_coef.reserved[2]$_DFFE_PP_/D  [coefficient ports and buffer]
   func_B hold at FF: worst 3 paths
        +9.2 ps  fe_sample[176] -> u_capture[5].u_capture.sample_in[16]$_DFF_P_/D  [front-end ports and capture]
        +9.9 ps  fe_sample[175] -> u_capture[5].u_capture.sample_in[15]$_DFF_P_/D  [front-end ports and capture]
       +10.9 ps  u_capture[4].u_capture.index_write[2]$_DFF_P_/QN -> u_capture[4].u_capture.u_ram.write_addr_pin[1]$_DFF_P_/D  [front-end ports and capture]
   func_B hold at SS: worst 3 paths
       +26.5 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +32.2 ps  u_solver.u_cordic.z[8][0]$_DFF_P_/QN -> u_solver.u_cordic.z[9][0]$_DFF_P_/D  [solver]
       +35.3 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   scan_shift setup at SS: worst 3 paths
      +455.1 ps  u_clocks.u_cfg_reset.stage[1]$_DFF_PN0_/QN -> u_clocks.u_core_mux.sync_a[0]$_DFF_PN1_/D  [crossing under a max-delay bound]
      +538.3 ps  u_clocks.u_smp_reset.stage[2]$_DFF_PN0_/QN -> u_corr.u_smp_reset_sync.stage[0]$_DFF_P_/D  [crossing under a max-delay bound]
      +542.1 ps  u_sched.abort_cause[0]$_DFFE_PP_/QN -> u_corr.late_panels[2]$_DFFE_PP_/D  [crossing under a max-delay bound]
   scan_shift hold at FF: worst 3 paths
       +10.9 ps  u_capture[4].u_capture.index_write[2]$_DFF_P_/QN -> u_capture[4].u_capture.u_ram.write_addr_pin[1]$_DFF_P_/D  [front-end ports and capture]
       +11.2 ps  u_capture[4].u_capture.index_write[4]$_DFF_P_/QN -> u_capture[4].u_capture.u_ram.write_addr_pin[3]$_DFF_P_/D  [front-end ports and capture]
       +11.5 ps  u_capture[4].u_capture.index_write[5]$_DFF_P_/QN -> u_capture[4].u_capture.u_ram.write_addr_pin[4]$_DFF_P_/D  [front-end ports and capture]
   scan_shift hold at SS: worst 3 paths
       +26.5 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +32.2 ps  u_solver.u_cordic.z[8][0]$_DFF_P_/QN -> u_solver.u_cordic.z[9][0]$_DFF_P_/D  [solver]
       +35.3 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]

Own checks
----------

The release run's own checks on the same layout passed the floorplan, utilization, clock-tree, SLVT (3.9%), views
and scan-hold checks (+22.2 ps worst at FF, none of 12,202 connections under +20 ps), every simulation check with
the rate sweep, and the three mutant proofs. The idle-power check failed, as listed in ``signoff/pending``:

.. code-block:: text

   MISS: idle standard-cell power is 0.6165 mW, over 0.50 mW
   idle_power: FAIL, see the MISS lines

Idle power by group in mode A at TT (uW). The sample-reset mend adds a flag and a few gates to the correlator
control's state bank, which is gated between rounds, so the change comes from the new layout's trees:

=================================== ========= ========= =========
Group                               Run 11    Run 13    Run 14
=================================== ========= ========= =========
Always-on core branch               160.7     163.7     214.9
Configuration registers on clk_cfg  70.5      117.0     108.9
Scheduler on the sample root        31.8      86.2      91.3
Clock muxes and reset synchronizers 58.9      85.8      85.8
Standard cells, idle                441.7     572.7     616.3
Standard cells, loaded turn         30,839.6  31,255.7  30,893.5
=================================== ========= ========= =========

The always-on core branch's tree alone takes 181.9 uW on run 14.

Shortfall against half the faster period in ps, SS / TT / FF, from ``make check-pulse-limit`` (worst over steady
mode A, steady mode B and both switch directions, and over the three scan settings), open under its row:

============ ============================ ============================
Point        Run 13 (1.3)                 Run 14 (1.4)
============ ============================ ============================
Core root    0.997 / 1.142 / 1.082        0.791 / 1.046 / 0.947
Sample root  0.118 / 0.393 / 0.525        0.641 / 0.925 / 0.900
``cfg_clk``  6.391 / 5.600 / 4.570        6.233 / 4.971 / 3.730
============ ============================ ============================

``make duty-static`` on the run 14 layout gives the same split as on run 13: at SS the core root's ``OAI21x1`` adds
+4.55 ps and its ``NAND2x1p5`` test mux -8.09 ps, and at ``cfg_clk`` the five tree buffers add +10.0 ps against
-4.6 ps from the divider's inverter and two ``NAND2``. The rate sweep's worst switch is 4.33 cycles of the slower
source on the RTL and the routed netlist, and 4.21 with the layout's delays.

Not checked, or weak
--------------------

- The testbench drops ``rst_smp_n`` 0.05 ns after a sample edge, so its 18 cases meet only those phases of the
  sample clock against the core clock. The 8-cycle wait rests on the bound above. A scratch simulation of the RTL of
  ``e012ce1`` with the reset at 0.05 to 8.95 sample cycles after the close, over 16 sample phases, read ``ABORT_TIMEOUT``
  and the late panels in all 640 cases. It is not part of the project.
- A late release cannot be made at the ports, so its abort through a sample reset is not tested.
- The abort that a sample reset follows is reported only if the sample clock runs during the reset, which the
  specification's minimum reset length, counted in sample cycles, assumes.
- The latencies in the interface's status table and the turn-7 bound were measured in that scratch simulation on
  the RTL of ``e012ce1``. ``6c26c50`` changes only when the correlator's datapath stops, which none of them depends on;
  they were not measured again.
- The same simulation saw runt low pulses at both roots when ``rst_n`` asserts in mode B, down to 19 ps at the core
  root and 127 ps at the sample root, because ``rst_n`` returns the clock muxes to source A at once. The pulse target
  covers rate switches only, and no check judges this.
- Idle power rose again, to 0.617 mW, and the pulse limit is still unmet. Neither was worked on in this release.
