Run 01: first full layout
=========================

The first layout of the full design (four lanes) went from synthesis to GDS on the planned floorplan and was
run through every sign-off check in all three modes.

.. image:: run01_layout.png

Inputs and outcome
------------------

Synthesis gave 55,739 cells with 12,715 registers. After scan, the clock trees and repair the layout held
63,442 placed cells on a core of 131.3 x 197.1 um, at 58.5% utilization. ``LANES`` stays at 4, because eight
lanes would add four lanes of about 3,000 cells each and move the count further from 50,000.

The sign-off run ended in ``SIGNOFF FAIL`` with 17 checks passed. Placement, routing, grid, LVS, DRC, equivalence,
the RTL comparison, macros, power, parasitics, corners, the constraints checks and the round goal passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  slack        62 of 72 items passed
           fail hold/func_A/FF: -0.004398 ns, u_corr.u_twiddle_ram.addr_pin[2] to u_macro/addr_in[2]
           fail output_setup/scan_shift/SS: -0.32146 ns, clk_scan to cfg_clk
           fail hold/scan_shift/SS: -0.075969 ns, scan_in[1] to u_lane[3].u_lane.sample_sum[0]/SI
   FAIL  ir           drop/VDD: 2.6579 % (at most 2), 18.6 mV at u_capture[5].u_capture.u_ram.u_macro
   FAIL  clocks       tree: the raw clock ports drive the mux flops with no tree between
                      slew/TT: 103.19 ps (at most 60) at u_clocks.u_capture_gate.enable_retimed
   FAIL  crossings    a scan lockup latch hangs on the first stage of a Gray count synchronizer
   FAIL  bench        run test=resets: fe_tx_en and fe_rx_win seen high during rst_smp_n

Causes and fixes
----------------

Setup met in both functional modes at every corner (+12.8 ps at SS in func_A). The scan-shift setup miss was
``cfg_clk`` timed as data, because the scan-shift constraints did not forward ``clk_scan`` on it. The scan hold
misses come from ``scan_in`` and from ``clk_scan`` paths that bypass the divider, which the flow did not repair
because it repaired hold on the functional clocks only. The raw clock ports each drive two mux flops directly, and
the tree builder left them without a buffer. The IR drop is highest beside the capture macros at the far west,
farthest from the M9 supply pins. The chain stitcher placed a lockup latch behind a synchronizer's first stage. The
failing bench run fails on the RTL as well, so it also stopped coverage, mutants and gate simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
   * - Setup slack func_A / func_B at SS (ns)
     - +0.0128 / +0.2277
   * - Hold slack func at FF / scan at SS (ns)
     - -0.0044 / -0.0760
   * - Clock insertion at SS, core / clk_cfg (ns)
     - 0.386 / 0.485
   * - Static IR drop VDD / VSS (%)
     - 2.66 / 2.48
   * - Router violations, DRC markers judged
     - 0, 0
   * - Power in the workload window (mW)
     - 89.7
