Run 9: per-lane data-to-clock skew
==================================

Written by ``make check-lanes`` (scripts/check_lanes.py) within ``make signoff`` on run 9's final database with the flow's extracted parasitics, one OpenROAD session a corner.

====  ======  ===============  ==============  ===========  =================  ====================  =====================  ======
lane  corner  data first (ps)  data last (ps)  spread (ps)  tx_fclk rise (ps)  edge after last (ps)  edge after first (ps)  result
====  ======  ===============  ==============  ===========  =================  ====================  =====================  ======
0     SS      527.5            549.2           21.7         1058.5             509.3                 531.0                  pass
1     SS      530.0            545.8           15.8         1058.1             512.3                 528.1                  pass
2     SS      525.1            547.2           22.2         1055.1             507.9                 530.0                  pass
3     SS      523.4            545.8           22.4         1055.0             509.2                 531.6                  pass
4     SS      528.6            556.0           27.4         1057.7             501.7                 529.0                  pass
5     SS      527.4            545.4           18.0         1058.5             513.1                 531.1                  pass
6     SS      527.0            546.3           19.3         1055.7             509.4                 528.6                  pass
7     SS      531.4            554.8           23.4         1064.1             509.3                 532.7                  pass
0     FF      323.3            331.3           8.0          836.2              504.9                 512.9                  pass
1     FF      324.2            330.4           6.2          835.8              505.4                 511.6                  pass
2     FF      321.0            331.1           10.0         833.2              502.1                 512.1                  pass
3     FF      319.5            329.9           10.4         832.4              502.4                 512.9                  pass
4     FF      322.3            334.9           12.6         834.3              499.3                 511.9                  pass
5     FF      321.6            327.0           5.4          833.6              506.6                 512.0                  pass
6     FF      320.2            329.2           9.1          831.8              502.6                 511.7                  pass
7     FF      324.1            331.7           7.6          837.3              505.6                 513.2                  pass
====  ======  ===============  ==============  ===========  =================  ====================  =====================  ======

Arrivals are taken from the late analysis of each corner without derates, over both transitions of the 17 data and valid pins of a lane. Parasitics were read from build/flow/6_final.spef at both corners.
The spread limit is 40 ps, and the rising edge of tx_fclk must land 440 ps or more after the last pin and 560 ps or less after the first.
