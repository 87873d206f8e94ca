.. doc/gen_modes.py generated this file from model/bicm_model.py.
   Run python3 doc/gen_modes.py to refresh it. Do not edit by hand.

Modes
=====

Every (frame length, code rate, constellation) that the sideband can name
is listed here with the figures that the fixed logic derives from it. The
rules behind each column are given in the specification. The mode number
is the directory index, 72 times len16k plus 6 times the rate index plus
the constellation index.

The columns are the LDPC code type, the parity row length Q (Type B codes
only), the block interleaver type, the number of block interleaver
columns (bits per cell), the groups in each column of part 1, the groups
of the tail, the cells of the frame, the frame buffer words used, and how
many more words pass 1 writes than the codeword has beats. The last
column says whether the standard defines the mode.

The worst frame buffer use is 1013 of 1024 words.

64,800-bit frames
-----------------

====  =====  ======  ====  ===  =====  =======  =================  ===========  =====  ============  ================  ========
mode  rate   points  code  Q    block  columns  groups per column  tail groups  cells  buffer words  words over beats  standard
====  =====  ======  ====  ===  =====  =======  =================  ===========  =====  ============  ================  ========
0     2/15   QPSK    A          A      2        90                 0            32400  1013          0                 yes
1     2/15   16      A          A      4        45                 0            16200  1013          0                 yes
2     2/15   64      A          A      6        30                 0            10800  1013          0                 yes
3     2/15   256     A          A      8        22                 4            8100   1013          0                 yes
4     2/15   1024    A          A      10       18                 0            6480   1013          0                 yes
5     2/15   4096    A          A      12       15                 0            5400   1013          0                 yes
6     3/15   QPSK    A          A      2        90                 0            32400  1013          0                 yes
7     3/15   16      A          A      4        45                 0            16200  1013          0                 yes
8     3/15   64      A          A      6        30                 0            10800  1013          0                 yes
9     3/15   256     A          A      8        22                 4            8100   1013          0                 yes
10    3/15   1024    A          A      10       18                 0            6480   1013          0                 yes
11    3/15   4096    A          A      12       15                 0            5400   1013          0                 yes
12    4/15   QPSK    A          A      2        90                 0            32400  1013          0                 yes
13    4/15   16      A          A      4        45                 0            16200  1013          0                 yes
14    4/15   64      A          A      6        30                 0            10800  1013          0                 yes
15    4/15   256     A          A      8        22                 4            8100   1013          0                 yes
16    4/15   1024    A          A      10       18                 0            6480   1013          0                 yes
17    4/15   4096    A          A      12       15                 0            5400   1013          0                 yes
18    5/15   QPSK    A          A      2        90                 0            32400  1013          0                 yes
19    5/15   16      A          B      4        45                 0            16200  1013          0                 yes
20    5/15   64      A          A      6        30                 0            10800  1013          0                 yes
21    5/15   256     A          B      8        22                 4            8100   1013          0                 yes
22    5/15   1024    A          B      10       18                 0            6480   1013          0                 yes
23    5/15   4096    A          A      12       15                 0            5400   1013          0                 yes
24    6/15   QPSK    B     108  A      2        90                 0            32400  1013          0                 yes
25    6/15   16      B     108  A      4        45                 0            16200  1013          0                 yes
26    6/15   64      B     108  A      6        30                 0            10800  1013          0                 yes
27    6/15   256     B     108  B      8        22                 4            8100   1013          0                 yes
28    6/15   1024    B     108  A      10       18                 0            6480   1013          0                 yes
29    6/15   4096    B     108  A      12       15                 0            5400   1013          0                 yes
30    7/15   QPSK    A          A      2        90                 0            32400  1013          0                 yes
31    7/15   16      A          A      4        45                 0            16200  1013          0                 yes
32    7/15   64      A          B      6        30                 0            10800  1013          0                 yes
33    7/15   256     A          B      8        22                 4            8100   1013          0                 yes
34    7/15   1024    A          B      10       18                 0            6480   1013          0                 yes
35    7/15   4096    A          B      12       15                 0            5400   1013          0                 yes
36    8/15   QPSK    B     84   A      2        90                 0            32400  1013          0                 yes
37    8/15   16      B     84   B      4        45                 0            16200  1013          0                 yes
38    8/15   64      B     84   A      6        30                 0            10800  1013          0                 yes
39    8/15   256     B     84   B      8        22                 4            8100   1013          0                 yes
40    8/15   1024    B     84   A      10       18                 0            6480   1013          0                 yes
41    8/15   4096    B     84   A      12       15                 0            5400   1013          0                 yes
42    9/15   QPSK    B     72   A      2        90                 0            32400  1013          0                 yes
43    9/15   16      B     72   B      4        45                 0            16200  1013          0                 yes
44    9/15   64      B     72   B      6        30                 0            10800  1013          0                 yes
45    9/15   256     B     72   A      8        22                 4            8100   1013          0                 yes
46    9/15   1024    B     72   B      10       18                 0            6480   1013          0                 yes
47    9/15   4096    B     72   A      12       15                 0            5400   1013          0                 yes
48    10/15  QPSK    B     60   A      2        90                 0            32400  1013          0                 yes
49    10/15  16      B     60   A      4        45                 0            16200  1013          0                 yes
50    10/15  64      B     60   B      6        30                 0            10800  1013          0                 yes
51    10/15  256     B     60   B      8        22                 4            8100   1013          0                 yes
52    10/15  1024    B     60   B      10       18                 0            6480   1013          0                 yes
53    10/15  4096    B     60   A      12       15                 0            5400   1013          0                 yes
54    11/15  QPSK    B     48   A      2        90                 0            32400  1013          0                 yes
55    11/15  16      B     48   A      4        45                 0            16200  1013          0                 yes
56    11/15  64      B     48   A      6        30                 0            10800  1013          0                 yes
57    11/15  256     B     48   B      8        22                 4            8100   1013          0                 yes
58    11/15  1024    B     48   B      10       18                 0            6480   1013          0                 yes
59    11/15  4096    B     48   A      12       15                 0            5400   1013          0                 yes
60    12/15  QPSK    B     36   A      2        90                 0            32400  1013          0                 yes
61    12/15  16      B     36   A      4        45                 0            16200  1013          0                 yes
62    12/15  64      B     36   A      6        30                 0            10800  1013          0                 yes
63    12/15  256     B     36   A      8        22                 4            8100   1013          0                 yes
64    12/15  1024    B     36   A      10       18                 0            6480   1013          0                 yes
65    12/15  4096    B     36   A      12       15                 0            5400   1013          0                 yes
66    13/15  QPSK    B     24   A      2        90                 0            32400  1013          0                 yes
67    13/15  16      B     24   A      4        45                 0            16200  1013          0                 yes
68    13/15  64      B     24   B      6        30                 0            10800  1013          0                 yes
69    13/15  256     B     24   B      8        22                 4            8100   1013          0                 yes
70    13/15  1024    B     24   A      10       18                 0            6480   1013          0                 yes
71    13/15  4096    B     24   A      12       15                 0            5400   1013          0                 yes
====  =====  ======  ====  ===  =====  =======  =================  ===========  =====  ============  ================  ========

16,200-bit frames
-----------------

====  =====  ======  ====  ==  =====  =======  =================  ===========  =====  ============  ================  ========
mode  rate   points  code  Q   block  columns  groups per column  tail groups  cells  buffer words  words over beats  standard
====  =====  ======  ====  ==  =====  =======  =================  ===========  =====  ============  ================  ========
72    2/15   QPSK    A         A      2        22                 1            8100   254           0                 yes
73    2/15   16      A         A      4        11                 1            4050   254           0                 yes
74    2/15   64      A         A      6        7                  3            2700   254           0                 yes
75    2/15   256     A         A      8        5                  5            2025   254           0                 yes
76    2/15   1024    A         A      10       4                  5            1620   254           0                 no
77    2/15   4096    A         A      12       3                  9            1350   254           0                 no
78    3/15   QPSK    A         A      2        22                 1            8100   254           0                 yes
79    3/15   16      A         A      4        11                 1            4050   254           0                 yes
80    3/15   64      A         A      6        7                  3            2700   254           0                 yes
81    3/15   256     A         A      8        5                  5            2025   254           0                 yes
82    3/15   1024    A         A      10       4                  5            1620   254           0                 no
83    3/15   4096    A         A      12       3                  9            1350   254           0                 no
84    4/15   QPSK    A         A      2        22                 1            8100   254           0                 yes
85    4/15   16      A         A      4        11                 1            4050   254           0                 yes
86    4/15   64      A         A      6        7                  3            2700   254           0                 yes
87    4/15   256     A         A      8        5                  5            2025   254           0                 yes
88    4/15   1024    A         A      10       4                  5            1620   254           0                 no
89    4/15   4096    A         A      12       3                  9            1350   254           0                 no
90    5/15   QPSK    A         A      2        22                 1            8100   254           0                 yes
91    5/15   16      A         A      4        11                 1            4050   254           0                 yes
92    5/15   64      A         A      6        7                  3            2700   254           0                 yes
93    5/15   256     A         A      8        5                  5            2025   254           0                 yes
94    5/15   1024    A         A      10       4                  5            1620   254           0                 no
95    5/15   4096    A         A      12       3                  9            1350   254           0                 no
96    6/15   QPSK    B     27  B      2        22                 1            8100   260           6                 yes
97    6/15   16      B     27  B      4        11                 1            4050   260           6                 yes
98    6/15   64      B     27  B      6        7                  3            2700   260           6                 yes
99    6/15   256     B     27  B      8        5                  5            2025   260           6                 yes
100   6/15   1024    B     27  B      10       4                  5            1620   260           6                 no
101   6/15   4096    B     27  B      12       3                  9            1350   260           6                 no
102   7/15   QPSK    B     24  B      2        22                 1            8100   254           0                 yes
103   7/15   16      B     24  B      4        11                 1            4050   254           0                 yes
104   7/15   64      B     24  B      6        7                  3            2700   254           0                 yes
105   7/15   256     B     24  A      8        5                  5            2025   254           0                 yes
106   7/15   1024    B     24  B      10       4                  5            1620   254           0                 no
107   7/15   4096    B     24  B      12       3                  9            1350   254           0                 no
108   8/15   QPSK    B     21  A      2        22                 1            8100   270           16                yes
109   8/15   16      B     21  A      4        11                 1            4050   270           16                yes
110   8/15   64      B     21  A      6        7                  3            2700   270           16                yes
111   8/15   256     B     21  A      8        5                  5            2025   270           16                yes
112   8/15   1024    B     21  B      10       4                  5            1620   270           16                no
113   8/15   4096    B     21  B      12       3                  9            1350   270           16                no
114   9/15   QPSK    B     18  B      2        22                 1            8100   265           11                yes
115   9/15   16      B     18  B      4        11                 1            4050   265           11                yes
116   9/15   64      B     18  B      6        7                  3            2700   265           11                yes
117   9/15   256     B     18  A      8        5                  5            2025   265           11                yes
118   9/15   1024    B     18  B      10       4                  5            1620   265           11                no
119   9/15   4096    B     18  B      12       3                  9            1350   265           11                no
120   10/15  QPSK    B     15  A      2        22                 1            8100   259           5                 yes
121   10/15  16      B     15  A      4        11                 1            4050   259           5                 yes
122   10/15  64      B     15  A      6        7                  3            2700   259           5                 yes
123   10/15  256     B     15  A      8        5                  5            2025   259           5                 yes
124   10/15  1024    B     15  B      10       4                  5            1620   259           5                 no
125   10/15  4096    B     15  B      12       3                  9            1350   259           5                 no
126   11/15  QPSK    B     12  A      2        22                 1            8100   254           0                 yes
127   11/15  16      B     12  B      4        11                 1            4050   254           0                 yes
128   11/15  64      B     12  A      6        7                  3            2700   254           0                 yes
129   11/15  256     B     12  B      8        5                  5            2025   254           0                 yes
130   11/15  1024    B     12  B      10       4                  5            1620   254           0                 no
131   11/15  4096    B     12  B      12       3                  9            1350   254           0                 no
132   12/15  QPSK    B     9   A      2        22                 1            8100   271           17                yes
133   12/15  16      B     9   A      4        11                 1            4050   271           17                yes
134   12/15  64      B     9   A      6        7                  3            2700   271           17                yes
135   12/15  256     B     9   A      8        5                  5            2025   271           17                yes
136   12/15  1024    B     9   B      10       4                  5            1620   271           17                no
137   12/15  4096    B     9   B      12       3                  9            1350   271           17                no
138   13/15  QPSK    B     6   A      2        22                 1            8100   265           11                yes
139   13/15  16      B     6   B      4        11                 1            4050   265           11                yes
140   13/15  64      B     6   A      6        7                  3            2700   265           11                yes
141   13/15  256     B     6   A      8        5                  5            2025   265           11                yes
142   13/15  1024    B     6   B      10       4                  5            1620   265           11                no
143   13/15  4096    B     6   B      12       3                  9            1350   265           11                no
====  =====  ======  ====  ==  =====  =======  =================  ===========  =====  ============  ================  ========

Table memory
------------

A group order takes 45 words at 64,800 bits and 12 words at 16,200 bits.
Point tables take these words:

======  =======  =====
points  entries  words
======  =======  =====
QPSK    1        1
16      4        3
64      16       12
256     64       48
1024    8        6
4096    16       12
======  =======  =====

The standard's 120 modes need 3816 words of group orders, 984 words of
point tables (one for each code rate and constellation, shared by both
frame lengths) and the 144 directory words, 4944 of the 5120 words.
