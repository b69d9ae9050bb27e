0 transform log2n 8 forward q 268042241 protocol_error 0
1 transform log2n 8 forward q 268042241 protocol_error 1
2 transform log2n 8 forward q 268042241 protocol_error 0
3 flush
4 transform log2n 8 forward q 268042241 protocol_error 1
5 transform log2n 8 forward q 134348801 protocol_error 1
6 transform log2n 8 forward q 268042241 protocol_error 0
7 flush
8 transform log2n 8 inverse q 268042241 protocol_error 1
9 flush
10 transform log2n 8 inverse q 265420801 protocol_error 0
11 transform log2n 8 inverse q 265420801 protocol_error 1
12 flush
