0 transform log2n 9 inverse q 263454721 protocol_error 1
1 transform log2n 9 inverse q 263454721 protocol_error 0
2 transform log2n 9 forward q 263454721 protocol_error 1
3 transform log2n 9 forward q 268042241 protocol_error 0
4 transform log2n 9 forward q 268042241 protocol_error 1
5 flush
6 transform log2n 9 inverse q 134348801 protocol_error 0
7 transform log2n 9 inverse q 134348801 protocol_error 1
8 flush
