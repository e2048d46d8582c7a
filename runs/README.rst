.. ---------------------------------------------------------------
.. README.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------

=================
Minivet-SDP runs
=================

Every run that decided something is listed below, newest last, with a record of its own in this
folder. Slack is at the slow corner with 5% derate and 0.3 ns setup uncertainty, in the mode
``func``. Placement and global-route figures use estimated parasitics. Area is the standard-cell
area without fill.

.. table:: Runs

   ===== ========================== ============ ========= =========== ========= ========== ========= ============ ===============
   Run   Record                     Stage        WNS (ns)  TNS (ns)    Hold (ns) Overflow   DRC       Cell area    Commit
   ===== ========================== ============ ========= =========== ========= ========== ========= ============ ===============
   1     ``001_trial_placement``    placement    -10.67    -21.34      -0.53     n/a        n/a       0.637 mm2    d491c93
   2     ``002_sizing``             synthesis    n/a       n/a         n/a       n/a        n/a       0.726 mm2    fd1ee71
   3     ``003_tree_and_route``     route        -0.80     -3.32       +0.11     220 (adj.) 0         0.996 mm2    2ab0eed
   4     ``004_first_signoff``      sign-off     -0.40     -2.04       -0.64     0          7 (dens.) 0.996 mm2    2ab0eed
   5     ``005_ci_placement``       placement    -0.14     -0.36       -0.54     n/a        n/a       0.935 mm2    3257c00
   6     ``006_timing_closure``     sign-off     +0.012    0.00        +0.056    161 (adj.) 1         n/a          7cbf270
   7     ``007_clean_signoff``      sign-off     +0.012    0.00        +0.056    161 (adj.) 8         1.003 mm2    23c55d7
   8     ``008_clean_signoff``      sign-off     +0.012    0.00        +0.056    161 (adj.) 0         1.004 mm2    5c65a11
   9     ``009_bench_at_freeze``    bench        n/a       n/a         n/a       n/a        n/a       n/a          2d431b6
   10    ``010_flow_timing``        eco          +0.173    0.00        +0.113    n/a        n/a       n/a          7ffcf83
   11    ``011_bus_plan``           eco          +0.048    0.00        +0.112    n/a        n/a       n/a          c9d5f32
   12    ``012_bus_plan_layers``    finish       +0.099    0.00        +0.053    1574       n/a       n/a          2e43c8c
   13    ``013_release_build``      sign-off     -2.47     n/a         met       n/a        not done  n/a          01d8291
   14    ``014_closure_signoff``    sign-off     +0.132    0.00        +0.099    356 (adj.) 1 (dens.) 1.242 mm2    408493e
   15    ``015_release``            release      +0.132    0.00        +0.099    356 (adj.) 0         1.242 mm2    ffd3e35
   16    ``016_release_1_1_layout`` eco          -1.63 to  n/a         +0.07     n/a        n/a       1.167 to     several
                                                 +0.12                                          1.229 mm2
   17    ``017_goals_signoff``      sign-off     +0.132    0.00        +0.099    356 (adj.) 0         1.242 mm2    91a25a1
   18    ``018_column_step``        tree start   -0.803    -410.9      n/a       n/a        n/a       n/a          c4af812
   19    ``019_labeler_stages``     eco          +0.11     0.00        +0.10     n/a        n/a       1.180 mm2    f4ad45d
   20    ``020_release_1_1``        sign-off     +0.176    0.00        +0.102    n/a        0         1.181 mm2    abc98f1
   21    ``021_scan_enable_case``   partial      +0.131    0.00        +0.107    n/a        n/a       1.172 mm2    abc98f1 (mod.)
   22    ``022_enable_and_leaves``  partial      +0.074    0.00        +0.105    n/a        n/a       1.153 mm2    10e9c63
   23    ``023_storage_gates``      partial      +0.185    0.00        +0.100    n/a        n/a       1.146 mm2    14cb141
   24    ``024_labeler_compares``   synthesis    -1.078    -40.9       n/a       n/a        n/a       n/a          14cb141 (mod.)
   25    ``025_release_1_1_gated``  sign-off     +0.185    0.00        +0.100    n/a        0         1.146 mm2    14cb141
   26    ``026_read_gates``         partial      +0.113    0.00        +0.101    n/a        n/a       1.130 mm2    1e92aa6 (mod.)
   27    ``027_alternation_eco``    ECO          -1.56     -226.37     +0.10     n/a        0         n/a          9adac08
   28    ``028_release_1_1_again``  sign-off     +0.185    0.00        +0.100    n/a        0         1.146 mm2    de2a87d
   29    ``029_release_1_2``        ECO release  +0.184    0.00        +0.100    n/a        0         1.146 mm2    996ffdf
   30    ``030_mended_layout``      route        -1.48 to  -417 to     +0.08     1,095 to   0         1.208 mm2    711e9ad to
                                                 +0.106    0.00                  5,997                               825d977
   31    ``031_release_1_3``        sign-off     -0.024    -0.024      +0.086    1,241      1 (dens.) 1.208 mm2    b4f326c
   32    ``032_close_stage``        partial      +0.136    0.00        +0.086    n/a        0         1.209 mm2    b71de18 to
                                                                                                                   6b22845
   33    ``033_release_1_4``        sign-off     +0.136    0.00        +0.086    1,241      0         1.209 mm2    bc3f05b
   34    ``034_layout_rules``       sign-off     +0.136    0.00        +0.086    n/a        1,278     1.209 mm2    a048eef to
                                                                                          (grid)                   a76a497
   35    ``035_release_1_5``        sign-off     +0.136    0.00        +0.086    1,241      0         1.209 mm2    b74d14d
   ===== ========================== ============ ========= =========== ========= ========== ========= ============ ===============

``signoff.csv`` holds the main figures of the last whole sign-off run that was given
``--record``. The sign-off command writes it, and its ``record`` check compares later runs with it.
