Runs
====

Each row is one run that decided something. ``signoff.csv`` holds the main figures of the current release, written
by the sign-off command's ``--record`` option: release 1.5 (run 15) from commit 390d7fd on, and the figures of
earlier releases in the file at their commits. The rate-switch record (``rate_switch.rst``) covers the layouts of run
13 and run 11, and the records of runs 14 and 15 give the sweep on their layouts. The idle power and hand-off views
of release 1.0 have records of their own (``idle_power.rst``, ``handoff_views.rst``) on the layout of run 04, and the
records of runs 11, 13, 14 and 15 give the idle power of 1.2 to 1.5.
Slack is at the slow corner, hold at the worst corner, both in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func_A
     - TNS func_A
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - GDS, full sign-off
     - +0.013
     - 0
     - -0.076 (scan_shift)
     - 0
     - 0
     - 9,613
     - run01_first_layout.rst
   * - 02
     - GDS, full sign-off
     - +0.035
     - 0
     - +0.009
     - 0
     - 0
     - 8,831
     - run02_second_layout.rst
   * - 03
     - GDS, SIGNOFF PASS
     - +0.037
     - 0
     - +0.008
     - 0
     - 0
     - 8,844
     - run03_signoff_pass.rst
   * - 04
     - one ``make signoff`` from a fresh clone, SIGNOFF PASS
     - +0.037
     - 0
     - +0.008
     - 0
     - 0
     - 8,844
     - run04_clean_signoff.rst
   * - 1.0
     - release run, one ``make signoff`` with ``--release``, SIGNOFF PASS
     - +0.037
     - 0
     - +0.008
     - 0
     - 0
     - 8,844
     - release_1_0.rst
   * - 05
     - ECO layout of 1.1, SIGNOFF PASS; own check ``check-eco-timing`` failed
     - +0.036
     - 0
     - +0.010
     - 0
     - 0
     - 9,185
     - run05_first_eco.rst
   * - 06
     - release 1.1, one ``make signoff`` from a fresh clone: SIGNOFF PASS on 1.0 and on the ECO with ``--release``;
       own check ``check-eco-timing`` failed
     - +0.036
     - 0
     - +0.010
     - 0
     - 0
     - 9,185
     - run06_release_1_1.rst
   * - 07
     - release 1.1 again, one ``make signoff`` from a fresh clone of ``e4c7a1b``: both layouts byte for byte run
       06's, SIGNOFF PASS on both; own check ``check-eco-timing`` failed
     - +0.036
     - 0
     - +0.010
     - 0
     - 0
     - 9,185
     - run07_release_1_1_again.rst
   * - trials
     - ECO routing modes ``held``, ``keep`` and ``local``: slack group of the sign-off command and the own comparison;
       full sign-off runs on an early held layout (failed ``grid``), the first local layout (failed only ``rebuilt``,
       its views not yet committed) and the second (SIGNOFF PASS with ``--release``)
     - +0.035 to +0.036
     - 0
     - +0.010
     - 0
     - 0 where run
     - 9,185
     - eco_routing_trials.rst
   * - 08
     - release 1.1 with the routing held in place (``ECO_ROUTING=local``), one ``make signoff`` from a fresh clone of
       ``1fac932``: SIGNOFF PASS on 1.0 and on the ECO with ``--release``; own check ``check-eco-timing`` failed
     - +0.036
     - 0
     - +0.010
     - 0
     - 0
     - 9,185
     - run08_release_1_1_local.rst
   * - 09
     - release 1.1 with the spares clear of 1.0 wire, one ``make signoff`` from a fresh clone of ``281ae42``:
       SIGNOFF PASS on 1.0 and on the ECO with ``--release``; own check ``check-eco-timing`` failed (8 endpoint and
       corner pairs, 2 of them inside the block)
     - +0.036
     - 0
     - +0.010
     - 0
     - 0
     - 9,185
     - run09_release_1_1_spares_clear.rst
   * - 10
     - release 1.1 with the spares kept 1 um from the clock source cells, one ``make signoff`` from a fresh clone of
       ``345837a``: SIGNOFF PASS on 1.0 and on the ECO with ``--release``; own check ``check-eco-timing`` failed
       (266 endpoint, mode and corner triples, all at output ports)
     - +0.036
     - 0
     - +0.010
     - 0
     - 0
     - 9,185
     - run10_release_1_1_clock_sources.rst
   * - 11
     - release 1.2, new layout from the RTL with the clock gates: a fresh clone of ``7614e4c`` built the layout; a
       ``--record`` sign-off run on it passed and wrote the record (``00c0569``), then ``make signoff`` on the same
       layout passed with ``--release`` and every own check
     - +0.027
     - 0
     - +0.012
     - 0
     - 0
     - 9,234
     - run11_release_1_2.rst
   * - 12
     - measurement only, on the layout of run 11: the rate sweep at SS, TT and FF with ``clk_scan`` running, held low
       and held high, and the static duty error by stage
     - +0.027
     - 0
     - +0.012
     - 0
     - 0
     - 9,234
     - run12_duty_measurement.rst
   * - 13
     - release 1.3, new root paths from the RTL: a fresh clone of ``fb705b4`` built the layout; a ``--record``
       sign-off run on it wrote the record (``990094d``), then ``make signoff`` on the same layout (at ``990094d``) passed 29 sign-off checks and failed the mutant bar (25 of 30); own checks failed on idle power and one mutant proof, the pulse limit open
     - +0.036
     - 0
     - +0.010
     - 0
     - 0
     - 9,261
     - run13_release_1_3.rst
   * - 14
     - release 1.4, the sample-reset mend: a fresh clone of ``6c26c50`` built the layout; a ``--record`` sign-off run
       on it wrote the record (``9b5e00a``), then ``make signoff`` on the same layout (at ``0622771``) ended SIGNOFF
       PASS with 30 checks; own checks failed on idle power, the pulse limit open
     - +0.032
     - 0
     - +0.009
     - 0
     - 0
     - 9,245
     - run14_release_1_4.rst
   * - 15
     - release 1.5, the spare rule and the root buffers: a fresh clone of ``8a5d187`` built the layout; a ``--record``
       sign-off run on it wrote the record (``390d7fd``, SIGNOFF PASS with 29 checks), then ``make signoff`` on the
       same layout (at ``8813526``) ended SIGNOFF PASS with 30 checks; every own check passed but the pulse limit,
       open within its listed figures
     - +0.035
     - 0
     - +0.011
     - 0
     - 0
     - 9,283
     - run15_release_1_5.rst
