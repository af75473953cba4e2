# per-layer GDS fingerprint written by scripts/gds_fingerprint.py
# source build/flow/final/tusk_eq.gds
# klayout 0.30.12
# top tusk_eq
# dbu 0.001
# layer name shapes sha256
1/0 Activ.drawing 4139857 62f21cecb7a54b5331e290db5a272d3adbcf60f9787ad1067d898f77107131df
5/0 GatPoly.drawing 3288038 f49541c1e116b51271e1275c21404ebdaf74e9c01e3630f4c17b043cddd6919e
6/0 Cont.drawing 8572297 81acf8f3b44600d198cfb2fedf0e39a422014923013fed41c88c81e62948f790
8/0 Metal1.drawing 6855381 a4c2b8a65e71eacf6e902c8ce30ab09ef8498f01e923f38570bfbdf638d1d3d0
8/2 Metal1.pin 683608 4656f15d6c8d8670008d90e6640faa4e1b7a2e611fb3db916bc03f18001eaf9c
8/25 Metal1.text 401774 ef08b0d1e27e3ca0d253380209c5e62883c6f4df6abb5d42fe10f2c7b032c436
8/29 Metal1.res 300 cd2a91fc025e4caf9600b028d4adfd56963ccf7930d6403328aee8b816effe74
10/0 Metal2.drawing 3327558 c7789c669d1430b7cfa0c776ae68fb9c3ee5c445ddf6651ec08c7ed1bea20d06
10/2 Metal2.pin 2611896 5286ab9a34a05b683f954da58465e09b575bb84e7136b67f64446c623852af86
10/25 Metal2.text 1679736 c43fab32e9b21626f97cbcb12c8abe9829334424d15c886e058a18ecf73a92ba
10/29 Metal2.res 458912 d3a8e5b2ba969829de475a2f2a71576f1a28e160dd720ce9a90dacebcd894fe9
14/0 pSD.drawing 859384 7737d643af1c84e497e6064c834458c4327c54f4a5ec8b809e848b7cd23a3c35
16/0 DigiBnd.drawing 301738 1c5669f9248391d667c0d93b44ac77f58443ea5e62f94b5c030816e4d7bd56a6
19/0 Via1.drawing 2744021 a85f4b3b0af4e82f0a02f94d3b170b281acc83f904bc4aa1f3638c60b8384660
25/0 SRAM.drawing 263808 a1fbb6c3105f8c599cce5db8453f1c094a4fad0941d2cca79225ee4ecaab1f12
29/0 Via2.drawing 1395135 d6a8411e2fafa26924158a84e8ecf2a83e1747dda8b710bbf7662946ba5bb7a0
30/0 Metal3.drawing 1385978 84c3384e1fe2c6da65e682363fa3920189ca3352bfc119f2f95d163f5664fdd6
30/2 Metal3.pin 1249480 7d769ca551b8777bc645a5b3791c59f5ab8ade3892f48285b212d34dd1f86394
30/25 Metal3.text 724040 06269a544c262f60ab649acafc89b887bc3927d867f46a7b3147958def96e0c1
30/29 Metal3.res 234752 bdcfdc837c647a49ea06bf8c3515d84cc4cea0ff6e9ef150a8d4a3a8af0cb34f
31/0 NWell.drawing 663795 f0881058252a6d336a950750ee3f9547c75f0b7d3776ff1428a8b186ef628e8a
49/0 Via3.drawing 779902 89c89c08b29061fa19cab65f660b129c3cabaa2a971a60feadfa9bd9ee575169
50/0 Metal4.drawing 162905 871b87499ec460e6e8e9d1844d4531cb7028aa483c30725d40c6d3e45d725d35
50/2 Metal4.pin 712 3fa023d813858e0fb4b8a306c7c8bc103cb78f954843dbee8887cf257c601800
50/25 Metal4.text 712 30ed729c720de80644e94af0e9883421b03b0dfa1586c9862e216b3e9b81ba28
63/0 TEXT.drawing 2801080 187de21befad9fd6c4ce297d8e44b709f0b10b912e70940f80a3c37b46ead1b6
66/0 Via4.drawing 154238 e33efd5d977a0195990defc920fbdc7fc3b7c3b45a7babb2d96e8dea6ae80f25
67/0 Metal5.drawing 30431 e0370fcb1cfe8ff4859231813c6e52a24b689641507bd4968b27d8ff91337cad
99/31 Recog.diode 288 51c7b4cc88b15265d7d6fbfb86ae20b537127403fcb5ce4e6de395ef2b210cc3
125/0 TopVia1.drawing 42502 56c8387706a16805789838173a527c778aa2c46b591f21c38d937dfe2a3aa6a6
126/0 TopMetal1.drawing 7269 4750476207c7ea0596fb3d5f1c437d32a4316ed60fb8a81a1d3ef93602788920
126/2 TopMetal1.pin 88 2396fa293ecf61dd8bd9ea916a15e45ba546cbe29d9e17c2150b38c4049da2b3
126/25 TopMetal1.text 2 ce9fc53281e97a5cad6ee8a7e27fb9e307bf3271cf0852c1ed1c88a8655705aa
189/4 prBoundary.boundary 122029 6f468ff91d7432c9f5abcf9439fdcfc47f55379da515bc4d1006d4fd7bc067db
