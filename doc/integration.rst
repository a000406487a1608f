Integration notes
=================

``lanark_atx`` is a flat ASAP7 block of 227.34 x 175.5 um with 438 signal pins and two supply pins.
Signal pins are on M5 along the north and south edges and on M4 along the west edge, and ``core_clk`` enters on M4 at the west face of the PLL keep-out.
The supply pins are the M8 and M9 straps of the power grid.
Signals inside the block use M1 to M7 only.

The figures in this document come from run 20, ``make signoff`` in a clean clone, and its views (project overview, table of targets).
Sign-off and the release bars pass on run 20, and so does every project check (see What was checked): run 20 is Release 1.3.

Hand-off views
--------------

``make views`` writes the hand-off set under ``build/views`` from the final database, one OpenROAD session a corner.
Give the run's name on the command line (``make views RUN_NAME="run 20"``), so that the constraints name it.
``make checks`` then times the block as a Liberty cell against the lane table of the same database (``make check-views``), and ``make integration-tables RUN_NAME="run 20"`` writes the tables of this document and the serializer's constraints from the views and the lane arrivals.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``lanark_atx.gds``
     - the routed block; the SRAM cells are empty, as the kit ships no layout for them
   * - abstract
     - ``lanark_atx.lef``
     - signal pins, ``VDD`` and ``VSS`` as pins on every M8 and M9 strap, and obstructions on M1 to M7 everywhere but the keep-out and a window of one track pitch around each signal pin
   * - netlist
     - ``lanark_atx.v``
     - the final netlist without fill, decap and tap cells
   * - parasitics
     - ``lanark_atx_ss.spef``, ``_tt``, ``_ff``
     - the routed extraction; ASAP7 has one set of extraction rules, so the slow and fast corners carry the same values
   * - timing model
     - ``lanark_atx_ss.lib``, ``_tt``, ``_ff``
     - functional mode at each corner, each written in a session with that corner alone
   * - constraints
     - ``lanark_atx.func.sdc``, ``lanark_atx.shift.sdc``
     - each mode in one file that reads no other, with the mean clock arrivals of the run as numbers

The timing model is written by ``write_timing_model`` and then corrected, and the written model is kept as ``views_model_CORNER.lib`` among the flow's reports.
The ports' driving cells and output loads are taken off while it is written, because the tool counts both into every arc and the top level adds its own.
It has these arcs:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - arc
   * - ``core_clk``
     - ``tx_data``, ``tx_valid``
     - rising edge, clock to output with the clock tree inside
   * - ``core_clk``
     - ``tx_fclk[i]``
     - combinational, negative unate (the forwarded clock is ``core_clk`` inverted); each ``tx_fclk[i]`` is also a generated clock of the cell, divided by 1 and inverted
   * - ``fab_clk``
     - ``s_axis_tready``, ``s_axis_dest_ready``, ``m_axis_*``
     - rising edge, clock to output
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - ``fab_clk``
     - setup and hold
   * - ``up_data[4i+3:4i]``, ``up_valid[i]``
     - ``up_clk[i]``
     - setup and hold
   * - reset pins, ``scan_in`` of the ``core_clk`` chains
     - the clock of their own domain
     - setup only, from the asynchronous bound of the constraints
   * - ``core_clk``, ``fab_clk``, ``up_clk[i]``
     -
     - shortest and longest clock tree path

Crossings are left out, as the constraints time them by a bound on the delay and not against a clock.
Those are ``core_rst_n`` into ``fab_clk``, ``fab_rst_n`` into ``core_clk``, ``up_rst_n[i]`` into ``core_clk`` and the ``scan_in`` pins of the ``up_clk`` and ``fab_clk`` chains, which the functional constraints give to ``core_clk``.
The model holds only the late delay of each arc, so hold at the top level is checked with the FF model.
Its arcs take no account of the slew at the clock pin, which in run 20 leaves its lane figures up to 1.2 ps from those of flat timing.
Scan shift has no timing model and is timed on the flat netlist.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
     - relation
   * - ``core_clk``
     - port ``core_clk``, from the PLL in the keep-out
     - 1.0 ns
     - functional
     - asynchronous to ``fab_clk`` and ``up_clk``
   * - ``fab_clk``
     - port ``fab_clk``, north edge
     - 1.0 ns
     - functional
     - the NoC's clock
   * - ``up_clk_0`` to ``up_clk_7``
     - ports ``up_clk[7:0]``, south edge
     - 40 ns
     - functional
     - from each lane's link partner
   * - ``tx_fclk_0`` to ``tx_fclk_7``
     - generated on ports ``tx_fclk[7:0]``
     - 1.0 ns
     - functional
     - ``core_clk`` inverted
   * - ``scan_clk``
     - port ``scan_clk``, west edge
     - 10 ns
     - scan shift
     - clocks every register through the root clock muxes

Clocks are propagated in every analysis.
Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock, and derates are 5% early and late, 10% on the SRAMs.
Every input is assumed driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - constraints
   * - functional
     - 0
     - 0
     - held at 0
     - ``lanark_atx.func.sdc``
   * - scan shift
     - 1
     - 1
     - 100 MHz
     - ``lanark_atx.shift.sdc``

``test_mode`` is static, and ``scan_clk`` must be held low in functional mode, because the root clock muxes do not block it by their select alone.

The port delays of both modes count from the mean arrival of their clock at the block's registers, as sign-off times them.
The project's constraints measure that arrival in the session, and the hand-off constraints carry it as a number for each corner, so set ``lanark_atx_corner`` to ``ss``, ``tt`` or ``ff`` before reading them.
The arrival is added to each input delay and taken from each output delay.
Each is measured from the clock port, driven by the ``BUFx4_ASAP7_75t_L`` of the constraints, with the extracted parasitics.

.. generated: means

Written by scripts/integration_tables.py from the hand-off constraints of run 20.

=====  ============  =======  =======  =======
mode   clock         SS (ps)  TT (ps)  FF (ps)
=====  ============  =======  =======  =======
func   ``core_clk``  270.0    222.0    200.5
func   ``fab_clk``   236.4    182.9    153.6
func   ``up_clk_0``  153.3    115.4    94.3
func   ``up_clk_1``  154.4    116.2    95.0
func   ``up_clk_2``  161.6    123.0    101.3
func   ``up_clk_3``  152.9    115.1    94.0
func   ``up_clk_4``  144.6    108.4    88.1
func   ``up_clk_5``  143.8    108.0    87.9
func   ``up_clk_6``  145.2    109.1    88.9
func   ``up_clk_7``  164.3    124.3    102.0
shift  ``scan_clk``  572.6    421.2    331.0
=====  ============  =======  =======  =======

.. end generated

North edge
----------

The north edge abuts the NoC port.
Its pins lie on M5 between x = 67.6 um (``fab_clk``) and x = 164.0 um, with ``s_axis`` in the middle and ``m_axis`` to the east.
Both directions are budgeted against the mean ``fab_clk`` arrival at the block's registers, so the NoC's port registers must be clocked at that arrival, or the difference counts against the budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - latest
     - earliest
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tdest``, ``s_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tready``
     - in
     - 380 ps after the clock edge
     - at the clock edge
   * - ``s_axis_tready``, ``s_axis_dest_ready``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 400 ps before the next clock edge
     - held until the clock edge

``s_axis_tready`` and ``s_axis_dest_ready`` are registered and depend on no input in the same cycle.

South edge
----------

The south edge holds the lanes, lane 0 at the west end and lane 7 at the east end, evenly spaced west of the keep-out.
Each lane's group of 24 pins runs west to east as ``tx_data[16i]`` to ``tx_data[16i+15]``, ``tx_valid[i]``, ``tx_fclk[i]``, ``up_data[4i]`` to ``up_data[4i+3]``, ``up_valid[i]`` and ``up_clk[i]``, on M5 at a 0.192 um pitch.
Centres are in um from the block's lower-left corner.

.. generated: pins

Written by scripts/integration_tables.py from the LEF abstract of run 20 (192 south-edge pins of a die of 227.34 x 175.5 um).

=====  ================  ====  =====  =======  ======
order  pin               lane  layer  x (um)   y (um)
=====  ================  ====  =====  =======  ======
0      ``tx_data[0]``    0     M5     13.308   0.100
1      ``tx_data[1]``    0     M5     13.500   0.100
2      ``tx_data[2]``    0     M5     13.692   0.100
3      ``tx_data[3]``    0     M5     13.884   0.100
4      ``tx_data[4]``    0     M5     14.076   0.100
5      ``tx_data[5]``    0     M5     14.268   0.100
6      ``tx_data[6]``    0     M5     14.460   0.100
7      ``tx_data[7]``    0     M5     14.652   0.100
8      ``tx_data[8]``    0     M5     14.844   0.100
9      ``tx_data[9]``    0     M5     15.036   0.100
10     ``tx_data[10]``   0     M5     15.228   0.100
11     ``tx_data[11]``   0     M5     15.420   0.100
12     ``tx_data[12]``   0     M5     15.612   0.100
13     ``tx_data[13]``   0     M5     15.804   0.100
14     ``tx_data[14]``   0     M5     15.996   0.100
15     ``tx_data[15]``   0     M5     16.188   0.100
16     ``tx_valid[0]``   0     M5     16.380   0.100
17     ``tx_fclk[0]``    0     M5     16.572   0.100
18     ``up_data[0]``    0     M5     16.764   0.100
19     ``up_data[1]``    0     M5     16.956   0.100
20     ``up_data[2]``    0     M5     17.148   0.100
21     ``up_data[3]``    0     M5     17.340   0.100
22     ``up_valid[0]``   0     M5     17.532   0.100
23     ``up_clk[0]``     0     M5     17.724   0.100
24     ``tx_data[16]``   1     M5     38.220   0.100
25     ``tx_data[17]``   1     M5     38.412   0.100
26     ``tx_data[18]``   1     M5     38.604   0.100
27     ``tx_data[19]``   1     M5     38.796   0.100
28     ``tx_data[20]``   1     M5     38.988   0.100
29     ``tx_data[21]``   1     M5     39.180   0.100
30     ``tx_data[22]``   1     M5     39.372   0.100
31     ``tx_data[23]``   1     M5     39.564   0.100
32     ``tx_data[24]``   1     M5     39.756   0.100
33     ``tx_data[25]``   1     M5     39.948   0.100
34     ``tx_data[26]``   1     M5     40.140   0.100
35     ``tx_data[27]``   1     M5     40.332   0.100
36     ``tx_data[28]``   1     M5     40.524   0.100
37     ``tx_data[29]``   1     M5     40.716   0.100
38     ``tx_data[30]``   1     M5     40.908   0.100
39     ``tx_data[31]``   1     M5     41.100   0.100
40     ``tx_valid[1]``   1     M5     41.292   0.100
41     ``tx_fclk[1]``    1     M5     41.484   0.100
42     ``up_data[4]``    1     M5     41.676   0.100
43     ``up_data[5]``    1     M5     41.868   0.100
44     ``up_data[6]``    1     M5     42.060   0.100
45     ``up_data[7]``    1     M5     42.252   0.100
46     ``up_valid[1]``   1     M5     42.444   0.100
47     ``up_clk[1]``     1     M5     42.636   0.100
48     ``tx_data[32]``   2     M5     63.132   0.100
49     ``tx_data[33]``   2     M5     63.324   0.100
50     ``tx_data[34]``   2     M5     63.516   0.100
51     ``tx_data[35]``   2     M5     63.708   0.100
52     ``tx_data[36]``   2     M5     63.900   0.100
53     ``tx_data[37]``   2     M5     64.092   0.100
54     ``tx_data[38]``   2     M5     64.284   0.100
55     ``tx_data[39]``   2     M5     64.476   0.100
56     ``tx_data[40]``   2     M5     64.668   0.100
57     ``tx_data[41]``   2     M5     64.860   0.100
58     ``tx_data[42]``   2     M5     65.052   0.100
59     ``tx_data[43]``   2     M5     65.244   0.100
60     ``tx_data[44]``   2     M5     65.436   0.100
61     ``tx_data[45]``   2     M5     65.628   0.100
62     ``tx_data[46]``   2     M5     65.820   0.100
63     ``tx_data[47]``   2     M5     66.012   0.100
64     ``tx_valid[2]``   2     M5     66.204   0.100
65     ``tx_fclk[2]``    2     M5     66.396   0.100
66     ``up_data[8]``    2     M5     66.588   0.100
67     ``up_data[9]``    2     M5     66.780   0.100
68     ``up_data[10]``   2     M5     66.972   0.100
69     ``up_data[11]``   2     M5     67.164   0.100
70     ``up_valid[2]``   2     M5     67.356   0.100
71     ``up_clk[2]``     2     M5     67.548   0.100
72     ``tx_data[48]``   3     M5     88.044   0.100
73     ``tx_data[49]``   3     M5     88.236   0.100
74     ``tx_data[50]``   3     M5     88.428   0.100
75     ``tx_data[51]``   3     M5     88.620   0.100
76     ``tx_data[52]``   3     M5     88.812   0.100
77     ``tx_data[53]``   3     M5     89.004   0.100
78     ``tx_data[54]``   3     M5     89.196   0.100
79     ``tx_data[55]``   3     M5     89.388   0.100
80     ``tx_data[56]``   3     M5     89.580   0.100
81     ``tx_data[57]``   3     M5     89.772   0.100
82     ``tx_data[58]``   3     M5     89.964   0.100
83     ``tx_data[59]``   3     M5     90.156   0.100
84     ``tx_data[60]``   3     M5     90.348   0.100
85     ``tx_data[61]``   3     M5     90.540   0.100
86     ``tx_data[62]``   3     M5     90.732   0.100
87     ``tx_data[63]``   3     M5     90.924   0.100
88     ``tx_valid[3]``   3     M5     91.116   0.100
89     ``tx_fclk[3]``    3     M5     91.308   0.100
90     ``up_data[12]``   3     M5     91.500   0.100
91     ``up_data[13]``   3     M5     91.692   0.100
92     ``up_data[14]``   3     M5     91.884   0.100
93     ``up_data[15]``   3     M5     92.076   0.100
94     ``up_valid[3]``   3     M5     92.268   0.100
95     ``up_clk[3]``     3     M5     92.460   0.100
96     ``tx_data[64]``   4     M5     112.956  0.100
97     ``tx_data[65]``   4     M5     113.148  0.100
98     ``tx_data[66]``   4     M5     113.340  0.100
99     ``tx_data[67]``   4     M5     113.532  0.100
100    ``tx_data[68]``   4     M5     113.724  0.100
101    ``tx_data[69]``   4     M5     113.916  0.100
102    ``tx_data[70]``   4     M5     114.108  0.100
103    ``tx_data[71]``   4     M5     114.300  0.100
104    ``tx_data[72]``   4     M5     114.492  0.100
105    ``tx_data[73]``   4     M5     114.684  0.100
106    ``tx_data[74]``   4     M5     114.876  0.100
107    ``tx_data[75]``   4     M5     115.068  0.100
108    ``tx_data[76]``   4     M5     115.260  0.100
109    ``tx_data[77]``   4     M5     115.452  0.100
110    ``tx_data[78]``   4     M5     115.644  0.100
111    ``tx_data[79]``   4     M5     115.836  0.100
112    ``tx_valid[4]``   4     M5     116.028  0.100
113    ``tx_fclk[4]``    4     M5     116.220  0.100
114    ``up_data[16]``   4     M5     116.412  0.100
115    ``up_data[17]``   4     M5     116.604  0.100
116    ``up_data[18]``   4     M5     116.796  0.100
117    ``up_data[19]``   4     M5     116.988  0.100
118    ``up_valid[4]``   4     M5     117.180  0.100
119    ``up_clk[4]``     4     M5     117.372  0.100
120    ``tx_data[80]``   5     M5     137.868  0.100
121    ``tx_data[81]``   5     M5     138.060  0.100
122    ``tx_data[82]``   5     M5     138.252  0.100
123    ``tx_data[83]``   5     M5     138.444  0.100
124    ``tx_data[84]``   5     M5     138.636  0.100
125    ``tx_data[85]``   5     M5     138.828  0.100
126    ``tx_data[86]``   5     M5     139.020  0.100
127    ``tx_data[87]``   5     M5     139.212  0.100
128    ``tx_data[88]``   5     M5     139.404  0.100
129    ``tx_data[89]``   5     M5     139.596  0.100
130    ``tx_data[90]``   5     M5     139.788  0.100
131    ``tx_data[91]``   5     M5     139.980  0.100
132    ``tx_data[92]``   5     M5     140.172  0.100
133    ``tx_data[93]``   5     M5     140.364  0.100
134    ``tx_data[94]``   5     M5     140.556  0.100
135    ``tx_data[95]``   5     M5     140.748  0.100
136    ``tx_valid[5]``   5     M5     140.940  0.100
137    ``tx_fclk[5]``    5     M5     141.132  0.100
138    ``up_data[20]``   5     M5     141.324  0.100
139    ``up_data[21]``   5     M5     141.516  0.100
140    ``up_data[22]``   5     M5     141.708  0.100
141    ``up_data[23]``   5     M5     141.900  0.100
142    ``up_valid[5]``   5     M5     142.092  0.100
143    ``up_clk[5]``     5     M5     142.284  0.100
144    ``tx_data[96]``   6     M5     162.780  0.100
145    ``tx_data[97]``   6     M5     162.972  0.100
146    ``tx_data[98]``   6     M5     163.164  0.100
147    ``tx_data[99]``   6     M5     163.356  0.100
148    ``tx_data[100]``  6     M5     163.548  0.100
149    ``tx_data[101]``  6     M5     163.740  0.100
150    ``tx_data[102]``  6     M5     163.932  0.100
151    ``tx_data[103]``  6     M5     164.124  0.100
152    ``tx_data[104]``  6     M5     164.316  0.100
153    ``tx_data[105]``  6     M5     164.508  0.100
154    ``tx_data[106]``  6     M5     164.700  0.100
155    ``tx_data[107]``  6     M5     164.892  0.100
156    ``tx_data[108]``  6     M5     165.084  0.100
157    ``tx_data[109]``  6     M5     165.276  0.100
158    ``tx_data[110]``  6     M5     165.468  0.100
159    ``tx_data[111]``  6     M5     165.660  0.100
160    ``tx_valid[6]``   6     M5     165.852  0.100
161    ``tx_fclk[6]``    6     M5     166.044  0.100
162    ``up_data[24]``   6     M5     166.236  0.100
163    ``up_data[25]``   6     M5     166.428  0.100
164    ``up_data[26]``   6     M5     166.620  0.100
165    ``up_data[27]``   6     M5     166.812  0.100
166    ``up_valid[6]``   6     M5     167.004  0.100
167    ``up_clk[6]``     6     M5     167.196  0.100
168    ``tx_data[112]``  7     M5     187.692  0.100
169    ``tx_data[113]``  7     M5     187.884  0.100
170    ``tx_data[114]``  7     M5     188.076  0.100
171    ``tx_data[115]``  7     M5     188.268  0.100
172    ``tx_data[116]``  7     M5     188.460  0.100
173    ``tx_data[117]``  7     M5     188.652  0.100
174    ``tx_data[118]``  7     M5     188.844  0.100
175    ``tx_data[119]``  7     M5     189.036  0.100
176    ``tx_data[120]``  7     M5     189.228  0.100
177    ``tx_data[121]``  7     M5     189.420  0.100
178    ``tx_data[122]``  7     M5     189.612  0.100
179    ``tx_data[123]``  7     M5     189.804  0.100
180    ``tx_data[124]``  7     M5     189.996  0.100
181    ``tx_data[125]``  7     M5     190.188  0.100
182    ``tx_data[126]``  7     M5     190.380  0.100
183    ``tx_data[127]``  7     M5     190.572  0.100
184    ``tx_valid[7]``   7     M5     190.764  0.100
185    ``tx_fclk[7]``    7     M5     190.956  0.100
186    ``up_data[28]``   7     M5     191.148  0.100
187    ``up_data[29]``   7     M5     191.340  0.100
188    ``up_data[30]``   7     M5     191.532  0.100
189    ``up_data[31]``   7     M5     191.724  0.100
190    ``up_valid[7]``   7     M5     191.916  0.100
191    ``up_clk[7]``     7     M5     192.108  0.100
=====  ================  ====  =====  =======  ======

.. end generated

The upstream inputs are centre-aligned to ``up_clk[i]``: they arrive 2 ns to 18 ns after its rising edge (counted from the mean ``up_clk[i]`` arrival at the block's registers).

Serializer capture
------------------

The serializer of lane i captures ``tx_data[16i+15:16i]`` and ``tx_valid[i]`` on the rising edge of ``tx_fclk[i]``.
The block launches each word on the rising edge of ``core_clk`` and drives ``tx_fclk[i]`` as ``core_clk`` inverted through a matched branch, so that the capturing edge reaches the pins 440 to 560 ps after the word.
A word is therefore stable at the pins for at least 440 ps before its capturing edge (setup) and for at least 440 ps after it (hold, up to the next word one period after the first pin changes).

The table gives each lane's window at the pins: the earliest and latest of its 17 pins over both transitions, the rising edge of ``tx_fclk[i]``, and the setup and hold time left at the pins, each with its margin against 440 ps.
Times count from the rising edge of ``core_clk`` at its port.
The serializer's capture flop must fit its own setup and hold, and any mismatch of the chip-level wires between block and serializer, within these times.

.. generated: capture

Written by scripts/integration_tables.py from the lane arrivals of run 20 (extracted timing, no derates).

====  ======  ======================  ======================  =================  ===============  ===========  ==============  ===========
lane  corner  earliest pin (ps)       latest pin (ps)         tx_fclk rise (ps)  setup time (ps)  margin (ps)  hold time (ps)  margin (ps)
====  ======  ======================  ======================  =================  ===============  ===========  ==============  ===========
0     SS      ``tx_data[11]`` 387.4   ``tx_data[6]`` 406.2    918.6              512.4            +72.4        468.8           +28.8
1     SS      ``tx_data[18]`` 380.9   ``tx_data[16]`` 405.4   904.5              499.0            +59.0        476.5           +36.5
2     SS      ``tx_data[36]`` 383.8   ``tx_valid[2]`` 403.0   915.5              512.5            +72.5        468.4           +28.4
3     SS      ``tx_data[54]`` 382.2   ``tx_data[55]`` 406.3   904.9              498.6            +58.6        477.2           +37.2
4     SS      ``tx_data[78]`` 389.7   ``tx_data[79]`` 406.5   909.7              503.2            +63.2        479.9           +39.9
5     SS      ``tx_data[84]`` 380.5   ``tx_data[95]`` 401.7   899.7              498.1            +58.1        480.8           +40.8
6     SS      ``tx_data[99]`` 378.5   ``tx_data[97]`` 401.4   905.8              504.4            +64.4        472.7           +32.7
7     SS      ``tx_data[124]`` 366.0  ``tx_data[113]`` 386.5  898.5              512.0            +72.0        467.5           +27.5
0     FF      ``tx_data[11]`` 271.2   ``tx_valid[0]`` 279.1   790.0              510.9            +70.9        481.2           +41.2
1     FF      ``tx_data[18]`` 261.9   ``tx_data[16]`` 271.1   774.5              503.4            +63.4        487.4           +47.4
2     FF      ``tx_data[40]`` 268.7   ``tx_valid[2]`` 278.5   787.8              509.3            +69.3        481.0           +41.0
3     FF      ``tx_data[54]`` 262.6   ``tx_data[55]`` 271.2   775.3              504.2            +64.2        487.3           +47.3
4     FF      ``tx_data[66]`` 271.5   ``tx_data[79]`` 276.6   785.3              508.6            +68.6        486.2           +46.2
5     FF      ``tx_data[84]`` 262.1   ``tx_data[95]`` 268.7   773.2              504.4            +64.4        489.0           +49.0
6     FF      ``tx_data[105]`` 261.1  ``tx_valid[6]`` 268.8   775.5              506.6            +66.6        485.6           +45.6
7     FF      ``tx_data[124]`` 250.5  ``tx_data[113]`` 257.5  769.7              512.1            +72.1        480.8           +40.8
====  ======  ======================  ======================  =================  ===============  ===========  ==============  ===========

.. end generated

``constraints/lanark_atx.serializer.sdc`` times the serializer's side.
It names the serializer's inputs as the block's outputs, makes each ``tx_fclk[i]`` a 1 ns clock, and sets the lane inputs 440 ps (earliest) to 560 ps (latest) after its rising edge, with the slowest transitions at the block's pins.

Lane skew
---------

The 17 data and valid pins of a lane must reach the pins within 40 ps of each other, and the forwarded rising edge must land 500 ps within 60 ps after them: at least 440 ps after the last pin and at most 560 ps after the first.
The margin of the edge is the smaller of the two.

.. generated: skew

Written by scripts/integration_tables.py from the lane arrivals of run 20. The least margin is +15.5 ps at SS and +30.2 ps at FF.

====  ======  ===========  ===========  ====================  =====================  ===========
lane  corner  spread (ps)  margin (ps)  edge after last (ps)  edge after first (ps)  margin (ps)
====  ======  ===========  ===========  ====================  =====================  ===========
0     SS      18.7         +21.3        512.4                 531.2                  +28.8
1     SS      24.5         +15.5        499.0                 523.5                  +36.5
2     SS      19.2         +20.8        512.5                 531.6                  +28.4
3     SS      24.2         +15.8        498.6                 522.8                  +37.2
4     SS      16.8         +23.2        503.2                 520.1                  +39.9
5     SS      21.2         +18.8        498.1                 519.2                  +40.8
6     SS      22.9         +17.1        504.4                 527.3                  +32.7
7     SS      20.5         +19.5        512.0                 532.5                  +27.5
0     FF      7.9          +32.1        510.9                 518.8                  +41.2
1     FF      9.2          +30.8        503.4                 512.6                  +47.4
2     FF      9.8          +30.2        509.3                 519.0                  +41.0
3     FF      8.5          +31.5        504.2                 512.7                  +47.3
4     FF      5.1          +34.9        508.6                 513.8                  +46.2
5     FF      6.6          +33.4        504.4                 511.0                  +49.0
6     FF      7.7          +32.3        506.6                 514.4                  +45.6
7     FF      7.1          +32.9        512.1                 519.2                  +40.8
====  ======  ===========  ===========  ====================  =====================  ===========

.. end generated

Resets
------

All three resets are active low and asynchronous at the pins, and may be asserted in any cycle.
Each passes a two-stage synchronizer in every domain it clears.
The constraints bound the block's own delay from each reset pin to its synchronizers by 1 ns and check no hold there, so the top level needs only to deliver a clean level.

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - clocks that must run
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``core_clk``, ``fab_clk``
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - ``core_clk``, ``fab_clk``
   * - ``up_rst_n[i]``
     - 4 ``up_clk[i]`` cycles
     - ``up_clk[i]``, ``core_clk``

After power-up, hold every reset low for its least length with every clock running.
``tx_fclk`` may stand still until the fourth rising edge of ``core_clk`` after ``core_rst_n`` is first asserted, and runs from then on, in reset too.
After release, wait for ``s_axis_tready`` (within 40 ``fab_clk`` cycles), then send a null last beat (TKEEP 0, TLAST 1) to every destination that will be used, since the first packet to each destination after ``fab_rst_n`` is dropped up to its TLAST.
Then configure the lanes and send lines.
To change a lane's settings between frames, follow the order of the interface document, section Lane settings.

After ``fab_rst_n`` alone, the words that the ingest queues held are lost, and each lane's lines stay shifted by that many words until ``core_rst_n``.
To restart video at a line boundary, assert ``core_rst_n`` as well.

Scan
----

Every flip-flop is a scan flip-flop on one of 18 chains, split by clock domain so that no chain crosses trees.
Chain k shifts from ``scan_in[k]`` to ``scan_out[k]`` on the rising edge of ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1.
The scan ports, ``scan_clk``, ``scan_en`` and ``test_mode`` are on M4 on the west edge.
The shift clock is 100 MHz, and the tester's inputs are budgeted at 2 ns from the mean ``scan_clk`` arrival, in both directions.

.. generated: chains

Written by scripts/integration_tables.py from the scan chains of run 20.

=====  ===============  ================  =====================  ======
chain  input            output            registers              length
=====  ===============  ================  =====================  ======
0      ``scan_in[0]``   ``scan_out[0]``   lane 0, ``core_clk``   1482
1      ``scan_in[1]``   ``scan_out[1]``   lane 1, ``core_clk``   1482
2      ``scan_in[2]``   ``scan_out[2]``   lane 2, ``core_clk``   1482
3      ``scan_in[3]``   ``scan_out[3]``   lane 3, ``core_clk``   1482
4      ``scan_in[4]``   ``scan_out[4]``   lane 4, ``core_clk``   1482
5      ``scan_in[5]``   ``scan_out[5]``   lane 5, ``core_clk``   1482
6      ``scan_in[6]``   ``scan_out[6]``   lane 6, ``core_clk``   1482
7      ``scan_in[7]``   ``scan_out[7]``   lane 7, ``core_clk``   1482
8      ``scan_in[8]``   ``scan_out[8]``   lane 0, ``up_clk[0]``  207
9      ``scan_in[9]``   ``scan_out[9]``   lane 1, ``up_clk[1]``  207
10     ``scan_in[10]``  ``scan_out[10]``  lane 2, ``up_clk[2]``  207
11     ``scan_in[11]``  ``scan_out[11]``  lane 3, ``up_clk[3]``  207
12     ``scan_in[12]``  ``scan_out[12]``  lane 4, ``up_clk[4]``  207
13     ``scan_in[13]``  ``scan_out[13]``  lane 5, ``up_clk[5]``  207
14     ``scan_in[14]``  ``scan_out[14]``  lane 6, ``up_clk[6]``  207
15     ``scan_in[15]``  ``scan_out[15]``  lane 7, ``up_clk[7]``  207
16     ``scan_in[16]``  ``scan_out[16]``  ``fab_clk``            1458
17     ``scan_in[17]``  ``scan_out[17]``  shared ``core_clk``    3811
=====  ===============  ================  =====================  ======

.. end generated

Shift-mode hold is met in run 20, with +4.6 ps at SS on an ``s_axis_tdest`` input.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins.
Their M9 straps are 2 um wide at a 12.5 um pitch, running north to south, and their M8 straps the same running west to east, both rails interleaved.
The grid below has M7 at 5.4 um, M5 and M6 straps at 5.4 um, and M1 and M2 followpins.

The block is fed at flip-chip bumps on a 50 um grid for each rail, VSS shifted from VDD by 25 um in x and y, with no level above the block.
Each bump is taken as feed points on every M9 strap of its rail under its 16 x 16 um pad, at the pad's lower edge, centre and upper edge.

.. generated: bumps

Written by scripts/integration_tables.py from the bump feed points that sign-off's drop analysis reads.

====  =====  =====================  ========================  ===========
rail  bumps  x (um)                 y (um)                    feed points
====  =====  =====================  ========================  ===========
VDD   15     10, 60, 110, 160, 210  37.5, 87.5, 137.5         45
VSS   16     35, 85, 135, 185       12.5, 62.5, 112.5, 162.5  96
====  =====  =====================  ========================  ===========

.. end generated

The static drop must stay at or below 3% of 0.7 V (21 mV) on each rail, and the block takes the whole budget.
Run 20 measured 2.65% (18.6 mV) on VDD and 2.39% (16.8 mV) on VSS at 95.2 mW of workload power at TT.
Both figures are estimates, because the SRAMs have typical views only.

Keep-out
--------

The PLL keep-out is the south-east corner of the block: from x = 206.26 um to the east edge and from the south edge to y = 21.08 um.
It holds no cell and no M1 to M7 metal, and the abstract leaves it unobstructed on those layers, so that the PLL and its wiring can stand there.
The M8 and M9 straps pass over it.
``core_clk`` enters on M4 at its west face, centred at (206.16, 11.10) um.
The ASAP7 technology LEF defines no overlap layer, so the abstract's outline stays the full rectangle, and a tool that checks outlines will report the PLL as overlapping the block.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - item
     - checked by
     - run 20
   * - lane window and skew at SS and FF, on extracted timing
     - ``make check-lanes``
     - pass, least margin in the lane skew table
   * - the timing model's lane figures against the extracted lane table, within 2 ps, timed as a cell with the functional hand-off constraints at SS and FF
     - ``make check-views``
     - pass, 1.2 ps apart at most
   * - setup, both modes, every corner
     - sign-off
     - pass (registers +15.3 ps and lane outputs +8.6 ps at SS)
   * - hold, functional mode, registers
     - sign-off
     - pass (+12.2 ps at FF)
   * - hold, functional mode, lane outputs against their forwarded clocks
     - sign-off
     - pass (+2.4 ps at SS)
   * - hold, scan shift
     - sign-off
     - pass (+4.6 ps at SS)
   * - slew and clock-pin slew
     - sign-off
     - pass (289.7 ps at SS against 320, 46.9 ps at TT against 60)
   * - static drop and power
     - sign-off
     - pass, estimates (typical-only SRAM views)
   * - DRC and LVS of the GDS
     - sign-off
     - pass; the DRC deck ran on a sample of 83 of the die's 414 windows
   * - core_clk insertion and skew
     - ``make check-clock``
     - pass, 307.7 ps and 42.3 ps at SS against 350 and 80, 232.3 ps and 33.9 ps at FF
   * - the release bars
     - ``signoff run --release``
     - pass (Release 1.3)

Not checked: the abstract against the layout (its pins and straps are copied from the database), the timing model's input checks and north-edge arcs against flat timing, the shift-mode hand-off constraints beyond being read by OpenSTA, and the chip-level wires between block and serializer.
Timing through the SRAMs, among it the north inputs' checks at the ingest register files, rests on typical-only views and is an estimate at SS and FF.
