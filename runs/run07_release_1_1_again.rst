Run 07: release 1.1 rebuilt after the ECO scripts gained their trial modes
==========================================================================

Run 07 is ``make signoff THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit ``e4c7a1b``, with ``build/``
linked to an empty folder outside the checkout. That commit split the ECO script's site and load procedures into
``eco/sites.tcl`` and added the ``held`` routing mode (record "ECO routing trials"), leaving the default router
mode as it was. The run checks that the release still rebuilds from committed files. It took 165 minutes, longer than run 06's 95, because the routing trials ran beside it on the same machine.

Result
------

Both layouts are byte for byte those of run 06: the 1.0 DEF has SHA-256 ``bc2d6c38...`` and the ECO DEF
``c9d7b9e6...``. Every figure below is therefore run 06's, and was read again from this run's logs.

.. code-block:: text

   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       8 of 8 items passed, 305 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal_eco: 31 passed; not applicable: antenna, levels, faults
   signoff: failed: check-eco-timing(build/copepodin_cal_eco)

The ECO run had ``release`` true. Every own check passed on both layouts (views read-back 7 of 7 on each, scan
shift through all 16 chains), except the comparison of hold per endpoint:

.. code-block:: text

   eco-timing:   func_A     FF         13919  12199   3265     78        -2.25  coef_data[41]
   eco-timing:   func_A     SS         13919  12199   3415     75        -1.85  u_capture[4].u_capture.u_ram.u_macro/wdata_in[43]
   eco-timing:   func_B     FF         13919  12199   3265     78        -2.25  coef_data[41]
   eco-timing:   func_B     SS         13919  12199   3392     73        -1.85  u_capture[4].u_capture.u_ram.u_macro/wdata_in[43]
   eco-timing:   scan_shift FF         13953  12199   3205     13        -4.12  scan_out[4]
   eco-timing:   scan_shift SS         13953  12199   3317     72        -1.85  u_capture[4].u_capture.u_ram.u_macro/wdata_in[43]
   eco-timing:   func_A      release    +37.2  ECO    +36.3  change   -0.8
   eco-timing:   func_B      release   +253.7  ECO   +253.7  change   +0.1
   eco-timing:   scan_shift  release   +516.3  ECO   +516.3  change   -0.0

What was not done
-----------------

The trial routing modes were not signed off in full; their figures come from the sign-off command's slack group
and the own comparison alone (record "ECO routing trials").
