Run 7: per-lane data-to-clock skew
==================================

Written by ``make check-lanes`` (scripts/check_lanes.py) on run 7's final database with its extracted parasitics, one OpenROAD session a corner.

====  ======  ===============  ==============  ===========  =================  ====================  =====================  ======
lane  corner  data first (ps)  data last (ps)  spread (ps)  tx_fclk rise (ps)  edge after last (ps)  edge after first (ps)  result
====  ======  ===============  ==============  ===========  =================  ====================  =====================  ======
0     SS      521.8            538.1           16.2         1049.9             511.9                 528.1                  pass
1     SS      520.8            542.5           21.7         1049.6             507.1                 528.8                  pass
2     SS      513.8            533.1           19.2         1041.8             508.7                 527.9                  pass
3     SS      514.0            537.0           22.9         1041.2             504.3                 527.2                  pass
4     SS      528.4            547.6           19.2         1054.2             506.6                 525.8                  pass
5     SS      524.6            541.9           17.3         1050.6             508.8                 526.1                  pass
6     SS      524.0            542.5           18.5         1050.3             507.8                 526.3                  pass
7     SS      525.7            560.0           34.3         1051.8             491.9                 526.1                  pass
0     FF      317.4            325.1           7.7          828.9              503.9                 511.5                  pass
1     FF      316.5            326.3           9.8          828.6              502.3                 512.0                  pass
2     FF      311.8            320.4           8.6          822.7              502.3                 510.9                  pass
3     FF      310.8            319.8           8.9          821.9              502.1                 511.0                  pass
4     FF      320.6            329.2           8.6          830.9              501.7                 510.3                  pass
5     FF      317.0            325.2           8.2          827.9              502.7                 510.9                  pass
6     FF      316.8            323.4           6.6          827.3              503.9                 510.5                  pass
7     FF      318.6            334.0           15.4         829.5              495.6                 510.9                  pass
====  ======  ===============  ==============  ===========  =================  ====================  =====================  ======

Arrivals are taken from the late analysis of each corner without derates, over both transitions of the 17 data and valid pins of a lane. Parasitics were read from build/flow/6_final.spef at both corners.
The spread limit is 40 ps, and the rising edge of tx_fclk must land 440 ps or more after the last pin and 560 ps or less after the first.
