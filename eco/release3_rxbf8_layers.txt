# Layers of release 3.0's GDS of rxbf8 (R63), written by scripts/gds_layer_digest.py
1/0 470 a43aa38a38b1a5b89c42b959
5/0 386 01efa37e8796b2d09d123472
6/0 3688 4430add2fb092f422bf3d008
8/0 97582 a1a1e6a1307d13806c2a1f39
8/2 637 b6f716a0c9029de2ee244d2d
8/25 334 aea101c87b32cc22d8a8b64d
8/29 1 5063bffaf3137daa1d9653fa
10/0 415892 d7a10b0c225dccac897d093c
10/2 378 7579a0d06ba528de78978eb6
10/25 370 6bb1e14edd389c5dc494d99f
10/29 2 7ffa18cd89ce78d6a97cb864
14/0 211 d465dae933eabcd947803b26
16/0 47 7bdd8ef4cbfbc84b7762be28
19/0 82 37c4427a77b262bad1cd7e12
25/0 4 b51fcc68b936e0d93ac294a3
29/0 81 c9ac46bfca31a1e737d074fc
30/0 209130 7ad507932eb838a9c7cce058
30/2 695 b580d8b8cff3a77982d34ef7
30/25 647 d7b1ba634433684cc0efead7
30/29 2 1ee50ff9acb3b9ec7ad1c14f
31/0 112 d957db76e8d4feb711a4d9d1
49/0 42 0922a7aefc3ce91f4198f922
50/0 50796 f20be200604b7804efbada5a
50/2 173 e484ec5757d6f44af6396c79
50/25 173 56e804f7bd7cda2baa43e2ff
63/0 29 ebd0d162cf9c921228cad85e
66/0 32 22f98afe886df4cd621cc57b
67/0 38146 e916e5f2eb351115f22c46bc
99/31 2 1c602b4dcfa6105b983ff86a
125/0 4 182467e9fea2f105d4cbb781
126/0 134 b632bd78b62d835e32cfce22
126/2 66 34a6d4f8a4eaa1fdfaa88d85
126/25 2 c4ce826ccb7db97aeb8d92d6
189/4 58 b0933684091c011243b4f47d
placements 922538 f1ce628e3a722de0e9a3ba44
