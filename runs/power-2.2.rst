.. ===========================================================================
.. power-2.2.rst - power of release 2.2 beside release 2.0
.. ===========================================================================

==================================================
rel22-01: Power of Release 2.2 beside Release 2.0
==================================================

The tables below set the power check of release run rel22-01 beside the
profile of release 2.0 (prof20-01: Power Profile of Release 2.0), on the
sustained duplicate-heavy run at SS. They are the output of
``scripts/power_profile.py --compare``, generated with the following
commands in the 2.2 release clone and the 2.0 checkout, and not edited
but for the section numbers.

.. code-block:: text

   python3 scripts/power_profile.py --compare \
       --run 2.0 build-2.0/prof20/mls_slice build-2.0/mls_slice/final.v \
       --run 2.2 build/signoff/mls_slice build/mls_slice/final.v
   python3 scripts/power_profile.py --compare \
       --run 2.0 build-2.0/prof20/jacinth_mls build-2.0/jacinth_mls/final.v \
       --child 2.0 mls_slice build-2.0/prof20/mls_slice \
       --run 2.2 build/signoff/jacinth_mls build/jacinth_mls/final.v \
       --child 2.2 mls_slice build/signoff/mls_slice --expand u_tracker --expand u_xbar

The slice fell by 2.67 mW (15.7%), almost all in its two SRAM macros
(2.31 mW), whose clock pins now take an edge only where the macro is
enabled. The top with its slices fell by 14.60 mW (13.9%): 10.69 mW in the
four slices and 4.12 mW in the four tracker banks' macros, less 0.24 mW
more in the top's clock tree and 0.20 mW more leakage, most of it SLVT, in
the new layout. The enables' duty (``ce_in``) is 2.0's, as the function
is.

1 mls_slice
===========

1.1 Groups
----------

The groups of report.json, in mW.

=============  ======  ======  =========  ======
Group             2.0     2.2  Change mW  Change
=============  ======  ======  =========  ======
Total          16.993  14.321     -2.672  -15.7%
Internal        8.495   6.063     -2.431  -28.6%
Switching       1.880   1.640     -0.240  -12.7%
Leakage         0.619   0.618     -0.001   -0.1%
Clock           1.341   1.279     -0.061   -4.6%
Sequential      2.746   2.629     -0.117   -4.3%
Combinational   1.701   1.521     -0.181  -10.6%
Macro          11.205   8.893     -2.312  -20.6%
=============  ======  ======  =========  ======

1.2 Units
---------

Units by name, in mW.

==============================================  =====  =====  =========  ======
Unit                                              2.0    2.2  Change mW  Change
==============================================  =====  =====  =========  ======
SRAM estimate outside Liberty (power.macro_mw)  6.000  6.000     +0.000   +0.0%
u_policy                                        2.613  1.453     -1.160  -44.4%
u_cost                                          2.592  1.442     -1.150  -44.4%
clock tree                                      1.264  1.199     -0.065   -5.2%
synthesized logic                               1.179  1.034     -0.145  -12.3%
u_predict                                       0.919  0.869     -0.050   -5.4%
mls_slice registers                             0.696  0.686     -0.010   -1.5%
u_window                                        0.574  0.527     -0.047   -8.3%
flow cells rebuffer*                            0.419  0.378     -0.041   -9.8%
u_select                                        0.313  0.310     -0.003   -0.9%
u_feedback                                      0.199  0.197     -0.002   -0.9%
u_march                                         0.065  0.065     +0.000   +0.0%
flow cells output*                              0.045  0.046     +0.001   +2.4%
flow cells hold*                                0.036  0.042     +0.006  +16.1%
spare cells                                     0.020  0.020     +0.000   +0.1%
flow cells input*                               0.016  0.015     -0.001   -5.4%
u_policy_port                                   0.016  0.011     -0.004  -26.3%
u_credit                                        0.010  0.010     +0.000   +5.1%
u_sweep                                         0.010  0.010     -0.000   -0.2%
flow cells scan_en_leaf*                        0.003  0.003     +0.000  +12.5%
flow cells scan_lockup*                         0.003  0.003     -0.000   -3.4%
flow cells load_slew*                           0.001  0.000     -0.001  -70.0%
flow cells scan_out_buffer*                     0.001  0.001     -0.000  -10.1%
flow cells scan_en_root*                        0.000  0.000     -0.000  -50.0%
flow cells scan_en_trunk*                       0.000  0.000     +0.000  +62.0%
tie cells                                       0.000  0.000     +0.000   +0.0%
fill, tap and decap cells                       0.000  0.000     +0.000      ..
==============================================  =====  =====  =========  ======

Units with the logic that reaches them, in mW.

==============================================  =====  =====  =========  ======
Unit                                              2.0    2.2  Change mW  Change
==============================================  =====  =====  =========  ======
SRAM estimate outside Liberty (power.macro_mw)  6.000  6.000     +0.000   +0.0%
u_policy                                        2.632  1.466     -1.165  -44.3%
u_cost                                          2.607  1.454     -1.153  -44.2%
u_predict                                       1.500  1.372     -0.128   -8.5%
clock tree                                      1.264  1.199     -0.065   -5.2%
mls_slice registers                             0.995  0.963     -0.032   -3.3%
u_window                                        0.876  0.792     -0.084   -9.6%
u_feedback                                      0.469  0.464     -0.004   -0.9%
u_select                                        0.429  0.419     -0.011   -2.5%
u_march                                         0.089  0.073     -0.016  -18.4%
output ports                                    0.059  0.059     -0.000   -0.6%
u_policy_port                                   0.028  0.014     -0.014  -48.6%
spare cells                                     0.020  0.020     +0.000   +0.1%
u_credit                                        0.016  0.017     +0.001   +4.4%
u_sweep                                         0.010  0.010     +0.000   +2.9%
tie cells                                       0.000  0.000     +0.000   +0.0%
fill, tap and decap cells                       0.000  0.000     +0.000      ..
==============================================  =====  =====  =========  ======

1.3 Cell classes
----------------

Cell classes, in mW.

==============================================  =====  =====  =========  ======
Class                                             2.0    2.2  Change mW  Change
==============================================  =====  =====  =========  ======
SRAM estimate outside Liberty (power.macro_mw)  6.000  6.000     +0.000   +0.0%
SRAM macros, Liberty                            5.205  2.893     -2.312  -44.4%
Other flip-flops                                1.825  1.757     -0.068   -3.7%
Predictor arithmetic, registers and logic       1.500  1.372     -0.128   -8.5%
Clock-tree buffers and inverters                1.264  1.199     -0.065   -5.2%
Other combinational                             1.095  1.002     -0.093   -8.5%
Clock gates (ICG)                               0.077  0.081     +0.004   +5.3%
Other adders (FAx1, HAxp5)                      0.025  0.015     -0.010  -39.4%
Other sequential (latches)                      0.003  0.003     -0.000   -3.4%
Tie, fill, tap and decap cells                  0.000  0.000     +0.000   +0.0%
==============================================  =====  =====  =========  ======

Leakage by threshold flavour, in mW.

===========  =====  =====  =========  ======
Flavour        2.0    2.2  Change mW  Change
===========  =====  =====  =========  ======
LVT          0.279  0.281     +0.002   +0.7%
SLVT         0.082  0.079     -0.003   -3.1%
SRAM macros  0.258  0.258     +0.000   +0.0%
===========  =====  =====  =========  ======

1.4 Clock gating
----------------

Flip-flops behind a clock gate, by clock.

========  ====================  ====================
Clock     2.0                   2.2
========  ====================  ====================
clk_core  3091 of 5002 (61.8%)  3091 of 5002 (61.8%)
========  ====================  ====================

1.5 SRAM macros
---------------

Each macro's total power in mW and ce_in static probability.

================  =====  =====  =========  ======  =========  =========
Macro               2.0    2.2  Change mW  Change  ce_in 2.0  ce_in 2.2
================  =====  =====  =========  ======  =========  =========
u_cost.u_macro    2.592  1.441     -1.151  -44.4%     0.5397     0.5397
u_policy.u_macro  2.613  1.452     -1.161  -44.4%     0.5397     0.5397
================  =====  =====  =========  ======  =========  =========

2 jacinth_mls
=============

2.1 Groups
----------

The groups of report.json, in mW.

=============  =======  ======  =========  ======
Group              2.0     2.2  Change mW  Change
=============  =======  ======  =========  ======
Total          105.107  90.506    -14.601  -13.9%
Internal        18.174  14.155     -4.020  -22.1%
Switching        5.088   4.990     -0.098   -1.9%
Leakage          1.872   2.075     +0.203  +10.9%
Clock            3.211   3.458     +0.247   +7.7%
Sequential       5.295   5.284     -0.011   -0.2%
Combinational    6.326   6.298     -0.028   -0.4%
Macro           90.276  75.466    -14.810  -16.4%
=============  =======  ======  =========  ======

2.2 Units
---------

Units by name, in mW.

==============================================  ======  ======  =========  =======
Unit                                               2.0     2.2  Change mW   Change
==============================================  ======  ======  =========  =======
u_slice2                                        16.993  14.321     -2.672   -15.7%
u_slice1                                        16.993  14.321     -2.672   -15.7%
u_slice3                                        16.993  14.321     -2.672   -15.7%
u_slice0                                        16.993  14.321     -2.672   -15.7%
SRAM estimate outside Liberty (power.macro_mw)  12.000  12.000     +0.000    +0.0%
clock tree                                       3.149   3.393     +0.244    +7.7%
u_tracker.g_bank[1]                              2.679   1.665     -1.014   -37.9%
u_tracker.g_bank[3]                              2.677   1.641     -1.036   -38.7%
u_tracker.g_bank[2]                              2.676   1.674     -1.002   -37.4%
u_tracker.g_bank[0]                              2.676   1.609     -1.067   -39.9%
flow cells rebuffer*                             2.424   2.412     -0.013    -0.5%
synthesized logic                                1.971   1.762     -0.209   -10.6%
flow cells load_slew*                            1.286   1.410     +0.124    +9.6%
u_backlog                                        0.901   0.897     -0.004    -0.5%
u_link_state                                     0.743   0.741     -0.003    -0.3%
u_xbar.g_lookahead[3]                            0.264   0.264     -0.000    -0.1%
u_xbar.g_lookahead[0]                            0.264   0.264     -0.000    -0.1%
u_xbar.g_lookahead[2]                            0.263   0.261     -0.002    -0.6%
u_xbar.g_lookahead[1]                            0.262   0.262     -0.001    -0.3%
flow cells max_length*                           0.253   0.255     +0.001    +0.5%
jacinth_mls registers                            0.218   0.218     +0.000    +0.0%
u_xbar                                           0.213   0.212     -0.001    -0.3%
u_cfg                                            0.208   0.208     -0.000    -0.2%
flow cells hold*                                 0.146   0.198     +0.052   +36.0%
u_xbar.g_queue[3]                                0.182   0.182     -0.000    -0.0%
u_xbar.g_queue[2]                                0.181   0.180     -0.001    -0.4%
u_xbar.g_queue[1]                                0.180   0.181     +0.000    +0.3%
u_xbar.g_queue[0]                                0.179   0.179     +0.000    +0.1%
flow cells output*                               0.121   0.132     +0.011    +9.0%
u_xbar.g_output[2]                               0.120   0.120     +0.001    +0.8%
u_xbar.g_output[3]                               0.120   0.119     -0.001    -0.4%
u_xbar.g_output[1]                               0.119   0.120     +0.000    +0.3%
u_xbar.g_output[0]                               0.118   0.119     +0.001    +0.6%
u_bridge                                         0.085   0.085     -0.000    -0.3%
u_march                                          0.069   0.069     -0.000    -0.3%
u_ctrl                                           0.062   0.062     -0.000    -0.1%
spare cells                                      0.055   0.055     -0.000    -0.6%
flow cells input*                                0.051   0.052     +0.001    +1.4%
u_ahb                                            0.052   0.052     -0.000    -0.1%
flow cells remap*                                0.032   0.033     +0.000    +0.7%
flow cells scan_en_leaf*                         0.019   0.024     +0.005   +28.7%
u_tracker.g_cancel[3]                            0.021   0.020     -0.000    -0.7%
u_tracker.g_cancel[2]                            0.020   0.020     -0.000    -0.0%
u_tracker.g_cancel[1]                            0.020   0.019     -0.000    -0.7%
u_tracker.g_cancel[0]                            0.019   0.019     +0.000    +0.2%
flow cells wire*                                 0.016   0.016     -0.001    -5.1%
u_tracker                                        0.009   0.009     +0.000    +0.9%
u_tap                                            0.003   0.003     -0.000    -0.0%
u_core_reset                                     0.002   0.002     -0.000    -1.2%
u_bist_sync                                      0.002   0.002     -0.000    -0.3%
flow cells scan_en_trunk*                        0.001   0.001     -0.000   -34.2%
u_fabric_reset                                   0.001   0.001     +0.000    +1.8%
flow cells scan_en_root*                         0.000   0.001     +0.000  +100.0%
flow cells scan_lockup*                          0.000   0.000     +0.000    +0.1%
tie cells                                        0.000   0.000     +0.000    +0.0%
fill, tap and decap cells                        0.000   0.000     +0.000       ..
==============================================  ======  ======  =========  =======

Units with the logic that reaches them, in mW.

==============================================  ======  ======  =========  ======
Unit                                               2.0     2.2  Change mW  Change
==============================================  ======  ======  =========  ======
u_slice3                                        17.204  14.481     -2.723  -15.8%
u_slice0                                        17.154  14.499     -2.655  -15.5%
u_slice2                                        17.153  14.435     -2.718  -15.8%
u_slice1                                        17.128  14.431     -2.697  -15.7%
SRAM estimate outside Liberty (power.macro_mw)  12.000  12.000     +0.000   +0.0%
clock tree                                       3.149   3.393     +0.244   +7.7%
u_tracker.g_bank[3]                              2.890   1.793     -1.097  -38.0%
u_tracker.g_bank[1]                              2.863   1.787     -1.076  -37.6%
u_tracker.g_bank[2]                              2.859   1.815     -1.044  -36.5%
u_tracker.g_bank[0]                              2.848   1.719     -1.129  -39.6%
u_backlog                                        1.904   1.991     +0.087   +4.6%
u_link_state                                     0.872   0.890     +0.018   +2.1%
u_xbar                                           0.570   0.581     +0.011   +1.9%
u_xbar.g_lookahead[3]                            0.545   0.518     -0.027   -5.0%
u_xbar.g_lookahead[2]                            0.485   0.532     +0.047   +9.7%
u_xbar.g_lookahead[0]                            0.518   0.523     +0.005   +0.9%
u_xbar.g_lookahead[1]                            0.464   0.492     +0.028   +6.1%
u_xbar.g_queue[0]                                0.380   0.391     +0.011   +2.9%
u_xbar.g_queue[1]                                0.344   0.389     +0.045  +13.0%
u_xbar.g_output[0]                               0.388   0.376     -0.012   -3.2%
u_xbar.g_output[1]                               0.349   0.386     +0.037  +10.5%
u_xbar.g_queue[3]                                0.315   0.371     +0.056  +17.7%
output ports                                     0.341   0.367     +0.025   +7.5%
u_xbar.g_output[3]                               0.361   0.339     -0.022   -6.1%
u_xbar.g_output[2]                               0.360   0.361     +0.001   +0.2%
jacinth_mls registers                            0.354   0.356     +0.001   +0.4%
u_xbar.g_queue[2]                                0.306   0.331     +0.025   +8.3%
u_cfg                                            0.274   0.282     +0.009   +3.1%
u_march                                          0.223   0.148     -0.074  -33.4%
u_bridge                                         0.092   0.094     +0.002   +1.7%
u_ctrl                                           0.077   0.086     +0.008  +10.6%
u_ahb                                            0.061   0.061     -0.000   -0.6%
u_tracker                                        0.054   0.056     +0.002   +3.7%
spare cells                                      0.055   0.055     -0.000   -0.6%
u_tracker.g_cancel[3]                            0.053   0.036     -0.018  -33.0%
u_tracker.g_cancel[1]                            0.034   0.049     +0.015  +43.1%
u_tracker.g_cancel[0]                            0.031   0.047     +0.016  +50.4%
u_tracker.g_cancel[2]                            0.036   0.033     -0.003   -8.3%
u_tap                                            0.008   0.013     +0.005  +56.9%
u_core_reset                                     0.002   0.002     +0.000   +8.8%
u_bist_sync                                      0.002   0.002     -0.000   -2.7%
u_fabric_reset                                   0.001   0.001     +0.000   +3.1%
tie cells                                        0.000   0.000     +0.000   +0.0%
fill, tap and decap cells                        0.000   0.000     +0.000      ..
==============================================  ======  ======  =========  ======

2.3 Cell classes
----------------

Cell classes, in mW.

==============================================  ======  ======  =========  ======
Class                                              2.0     2.2  Change mW  Change
==============================================  ======  ======  =========  ======
Slices, each at its own run's power             67.973  57.286    -10.687  -15.7%
SRAM estimate outside Liberty (power.macro_mw)  12.000  12.000     +0.000   +0.0%
SRAM macros, Liberty                            10.303   6.180     -4.123  -40.0%
Other combinational                              3.789   3.792     +0.003   +0.1%
Crossbar decision buffers, registers and logic   3.319   3.509     +0.190   +5.7%
Clock-tree buffers and inverters                 3.149   3.393     +0.244   +7.7%
Other flip-flops                                 3.080   3.073     -0.007   -0.2%
Tracker, registers and logic without SRAM        1.348   1.132     -0.216  -16.0%
Other adders (FAx1, HAxp5)                       0.085   0.076     -0.009  -10.8%
Clock gates (ICG)                                0.062   0.065     +0.004   +5.7%
Other sequential (latches)                          ..   0.000         ..      ..
Tie, fill, tap and decap cells                   0.000   0.000     -0.000   -0.3%
==============================================  ======  ======  =========  ======

Leakage by threshold flavour, in mW.

===========  =====  =====  =========  ======
Flavour        2.0    2.2  Change mW  Change
===========  =====  =====  =========  ======
LVT          0.706  0.730     +0.024   +3.4%
SLVT         0.651  0.830     +0.179  +27.5%
SRAM macros  0.516  0.516     +0.000   +0.0%
Slices       2.475  2.472     -0.003   -0.1%
===========  =====  =====  =========  ======

2.4 Clock gating
----------------

Flip-flops behind a clock gate, by clock.

==========  ====================  ====================
Clock       2.0                   2.2
==========  ====================  ====================
clk_core    6400 of 9250 (69.2%)  6400 of 9250 (69.2%)
clk_fabric  0 of 109 (0.0%)       0 of 109 (0.0%)
tck         0 of 56 (0.0%)        0 of 56 (0.0%)
==========  ====================  ====================

2.5 SRAM macros
---------------

Each macro's total power in mW and ce_in static probability.

=========================================  =====  =====  =========  ======  =========  =========
Macro                                        2.0    2.2  Change mW  Change  ce_in 2.0  ce_in 2.2
=========================================  =====  =====  =========  ======  =========  =========
u_tracker.g_bank[0].u_bank.u_sram.u_macro  2.575  1.507     -1.068  -41.5%     0.5650     0.5650
u_tracker.g_bank[1].u_bank.u_sram.u_macro  2.576  1.562     -1.014  -39.4%     0.5873     0.5873
u_tracker.g_bank[2].u_bank.u_sram.u_macro  2.575  1.571     -1.003  -39.0%     0.5912     0.5912
u_tracker.g_bank[3].u_bank.u_sram.u_macro  2.576  1.539     -1.037  -40.3%     0.5779     0.5779
=========================================  =====  =====  =========  ======  =========  =========
