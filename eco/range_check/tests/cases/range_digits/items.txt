0 transform log2n 8 forward q 268042241 protocol_error 0
1 transform log2n 8 forward q 134348801 protocol_error 0
2 transform log2n 8 forward q 265420801 protocol_error 0
3 flush
4 transform log2n 8 forward q 263454721 protocol_error 0
5 transform log2n 8 forward q 134479871 protocol_error 0
6 transform log2n 8 forward q 268435399 protocol_error 0
7 flush
8 transform log2n 8 forward q 134348801 protocol_error 1
9 transform log2n 8 forward q 134348801 protocol_error 1
10 transform log2n 8 forward q 134348801 protocol_error 1
11 flush
12 transform log2n 8 forward q 134348801 protocol_error 1
13 transform log2n 8 forward q 134348801 protocol_error 1
14 transform log2n 8 forward q 134348801 protocol_error 1
15 flush
16 transform log2n 8 forward q 134348801 protocol_error 1
17 transform log2n 8 forward q 134348801 protocol_error 1
18 transform log2n 8 forward q 134348801 protocol_error 1
19 flush
20 transform log2n 8 forward q 134348801 protocol_error 1
21 transform log2n 8 forward q 134348801 protocol_error 1
22 transform log2n 8 forward q 134348801 protocol_error 1
23 flush
24 transform log2n 8 forward q 134348801 protocol_error 1
25 transform log2n 8 forward q 134348801 protocol_error 1
26 transform log2n 8 forward q 134348801 protocol_error 1
27 flush
28 transform log2n 8 forward q 134348801 protocol_error 1
29 transform log2n 8 forward q 134348801 protocol_error 1
30 transform log2n 8 forward q 134348801 protocol_error 1
31 flush
32 transform log2n 8 forward q 134348801 protocol_error 1
33 transform log2n 8 forward q 134348801 protocol_error 1
34 transform log2n 8 forward q 134348801 protocol_error 1
35 flush
36 transform log2n 8 forward q 134348801 protocol_error 1
37 transform log2n 8 forward q 134348801 protocol_error 1
38 transform log2n 8 forward q 134348801 protocol_error 1
39 flush
40 transform log2n 8 forward q 134348801 protocol_error 1
41 transform log2n 8 forward q 134348801 protocol_error 1
42 transform log2n 8 forward q 134348801 protocol_error 1
43 flush
44 transform log2n 8 forward q 134348801 protocol_error 1
45 transform log2n 8 forward q 134348801 protocol_error 1
46 transform log2n 8 forward q 134348801 protocol_error 1
47 flush
48 transform log2n 8 forward q 134348801 protocol_error 1
49 transform log2n 8 forward q 134348801 protocol_error 1
50 transform log2n 8 forward q 134348801 protocol_error 1
51 flush
52 transform log2n 8 forward q 134348801 protocol_error 1
53 transform log2n 8 forward q 134348801 protocol_error 1
54 transform log2n 8 forward q 134348801 protocol_error 1
55 flush
56 transform log2n 8 forward q 134348801 protocol_error 1
57 transform log2n 8 forward q 134348801 protocol_error 1
58 transform log2n 8 forward q 134348801 protocol_error 1
59 flush
60 transform log2n 8 forward q 134348801 protocol_error 1
61 transform log2n 8 forward q 134348801 protocol_error 1
62 transform log2n 8 forward q 134348801 protocol_error 1
63 flush
64 transform log2n 8 forward q 134348801 protocol_error 1
65 transform log2n 8 forward q 134348801 protocol_error 1
66 transform log2n 8 forward q 134348801 protocol_error 1
67 flush
68 transform log2n 8 forward q 134348801 protocol_error 1
69 transform log2n 8 forward q 134348801 protocol_error 1
70 transform log2n 8 forward q 134348801 protocol_error 1
71 flush
72 transform log2n 8 forward q 134348801 protocol_error 1
73 transform log2n 8 forward q 134348801 protocol_error 1
74 transform log2n 8 forward q 134348801 protocol_error 1
75 flush
76 transform log2n 8 forward q 134348801 protocol_error 1
77 transform log2n 8 forward q 134348801 protocol_error 1
78 transform log2n 8 forward q 134348801 protocol_error 1
79 flush
80 transform log2n 8 forward q 134348801 protocol_error 1
81 transform log2n 8 forward q 134348801 protocol_error 1
82 flush
