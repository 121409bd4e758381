# Layers of release 3.0's GDS of rxbf (R62), written by scripts/gds_layer_digest.py
1/0 465 39c4b52449cce078c237ad6b
5/0 388 d701037469edb1e6e4386b43
6/0 3676 57504c03579bdb8ed42da071
8/0 80322 7be70af8c2038ffa4f3f8d0e
8/2 635 9387a879c9c922e8cc17c0c7
8/25 332 faf97db9c45cf8e7bdc63975
8/29 1 5063bffaf3137daa1d9653fa
10/0 347698 958166d9edc64733681f4aa9
10/2 378 7579a0d06ba528de78978eb6
10/25 370 6bb1e14edd389c5dc494d99f
10/29 2 7ffa18cd89ce78d6a97cb864
14/0 209 322d3dfde22e39233eba8707
16/0 47 7bdd8ef4cbfbc84b7762be28
19/0 82 37c4427a77b262bad1cd7e12
25/0 4 b51fcc68b936e0d93ac294a3
29/0 81 c9ac46bfca31a1e737d074fc
30/0 173911 16ad20e84336db18bc711012
30/2 695 7077474ac3a5d603f4db0867
30/25 647 f4e19429c4183fe8d78cc4d9
30/29 2 1ee50ff9acb3b9ec7ad1c14f
31/0 111 4c9b9c8caa04a2ea92914025
49/0 41 c771c63f30dff629cf668f54
50/0 45031 33915b415dd2bc7d2a5cf088
50/2 173 b8ff7f10af584d45b3f4a1f5
50/25 173 9487284f3223ffb4e066ef48
63/0 29 ebd0d162cf9c921228cad85e
66/0 32 22f98afe886df4cd621cc57b
67/0 34167 c6a36234e140bdd8d16f1001
99/31 2 1c602b4dcfa6105b983ff86a
125/0 4 182467e9fea2f105d4cbb781
126/0 126 1c04efbba7028463cad6c536
126/2 62 59a39d397887273ef9f7d47b
126/25 2 ba297f99b3ee178851ddafcb
189/4 57 d19caa77eb3d83aa01b41561
placements 784445 6b4ef5ce6037fcd96e5c6c6b
