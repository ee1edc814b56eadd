# written by scripts/layout_fingerprint.py from /var/cache/agnel/build_eco/agnel_ed/results/ihp-sg13g2/agnel_ed/base/6_final.gds (release 1.4, a copy of its closing build), top cell agnel_ed
dbu 0.001
Activ.drawing 1/0 1412 130590 486c270ddbf8b4db7b9040bc6bd63013761115ecce3159a32fb6460db2f00b42
Activ.filler 1/22 10934 0 ad56d0494fa9ed54b6b799ba97aea457d065f90524bd3ec8eed1c081b47383d4
GatPoly.drawing 5/0 1213 129356 78a218055e16870ee7cad48f79779ec0a3fa4ef01205d4a8f08c9a6cd0769dae
GatPoly.filler 5/22 10934 0 c70847db6993ad7f99362b4926281a77a7b359ba41a8162972263230bb040b50
Cont.drawing 6/0 10026 130594 e49234f964a4465266f51fee57f97e138701d91c9aa075ad8772e95d78351bc8
Metal1.drawing 8/0 3412 316566 57caa7def2c106300ce239dd4b0517d12df89f8a869059b1546d3e1eb12ebfed
Metal1.pin 8/2 1981 130462 1556b4f95f123513fd4b3c154c51463849dc54f915267dd8e1693ffb8b89fb09
Metal1.filler 8/22 48408 6 7d46e71c252ab777398264f6a05b6ae649c54a4d81b1904246fbce66d08e4521
Metal1.text 8/25 753 129802 8c24e6e84916cf4ae249e7a9170fa94e4d76888fe167ca3cd005443f7face36d
Metal1.res 8/29 4 50 2c7fecbe8be2745dc455bba4e4daecdd02d3d09c502775cfe6580ba491aed07b
Metal2.drawing 10/0 300309 373539 4d9d7153d4470c40436809adcc46ebc805b6949037a4d92322be0efbb0f4aa3c
Metal2.pin 10/2 1894 139 6b8536430effae24e56474c74825b9acecf1edd5415dbb4f9dedc73ac9ec60fe
Metal2.filler 10/22 127864 6 1dcc5918897b277dee58e190e8d18a7635d5317553713e6aa55e074d6009a136
Metal2.text 10/25 1846 124 4b43989e17b7b79f5ed44844e0e7a04b8f06e210e6d0dd4054a2112590a16f01
Metal2.res 10/29 8 89 2ffb38fd25cf3f3933367a931e5a18add580b46f215d74d19376fe57e450cb6e
pSD.drawing 14/0 624 130545 f63a748772b8ff4a0cf5de73eabedd59a04f2a94639648c3367a3a4a7fcf5a30
DigiBnd.drawing 16/0 188 876 e01e81986d7bb33e2807bb69aecea0030995b7097e05c0aa7305a6332be39cf0
Via1.drawing 19/0 404 186155 7ee4fc50de6544eb30bdd9beccd1c8217b5692245d9151209bff72bd7723194d
SRAM.drawing 25/0 16 115 f90fc4ebd77d8741090bc8b531ee0ec4aaedd71cd444f773309a30714710bbd3
Via2.drawing 29/0 362 187526 24cd51c603e1e372afd60e881ff5553bf11b5fdd0d5be9c1f16c86b58ed3b341
Metal3.drawing 30/0 149423 232211 503c15d141894965c0d28c874cd14578b788b3d8df50e1c8b03add54552d76a6
Metal3.pin 30/2 1080 153 101d4602b747b428f7ba42d946edc5824db117f88a123fb28eed2202902e1351
Metal3.filler 30/22 110252 6 8e25dd2b97f5d2f585189927b8c3e838c575fd020481f1cf6ad7cffbf2155e7e
Metal3.text 30/25 976 112 c5d4eed2162617de7deb7519d15e0c46b6e219b4b4870c7d4660f362057ed1c2
Metal3.res 30/29 8 92 785369e0dc7a9c8cf4de1714b592fa4867c08286bc23e029dc6ff0dd57a199a2
NWell.drawing 31/0 324 130581 7a4675fc419d6bdedc531a6367ff88ecc31188b6a1d665bb31d26317704798ab
Via3.drawing 49/0 464 44686 84b908fe532ac81d47b1881e76ae61f002af6fb98b33d5a029768edc68be409d
Metal4.drawing 50/0 35792 72572 b8c3ef1da284db2e593485de44b580805ae0f8c57cf65f9c9f1751ea4943346a
Metal4.pin 50/2 1043 9 a4c28f6a159bfb10d35c873e2532ba945d461dbc0d0b7c383e5efffc02d4d209
Metal4.filler 50/22 96171 6 0f31da2e27bd9632ad11271b6f60509d653e6474a3fd56dd4115cf637af4fd15
Metal4.text 50/25 1043 9 98af98009302eb583d5ecaae762d135a4ac0dde1a145803ff147c3056bc561a5
TEXT.drawing 63/0 84 1177 c56460d32966e4048d4e4427081fbe959c77bde31d3b88effbfe57410a9a62bd
Via4.drawing 66/0 143 27890 1244b56bedc670f672c6c28c017833106128659f84b41c2ee75781bc7b044aa5
Metal5.drawing 67/0 21803 38474 3b249ee183d541fb1c2b0f45350c54a459fa4d3d5da11c967ba3e62d33893bfd
Metal5.pin 67/2 201 4 634e6cfd3229a64eda0d0dda2db4afa9d593b727ee2ab66d341565b2c92fd247
Metal5.filler 67/22 164662 6 b679a9ad97624cd0ffe708a026b6f93bc8ebbb1a07e0d92ae9350292b6b15321
Metal5.text 67/25 201 4 4c7dab10f67dfea6c21038ab5ed7e964fba4d122a0318b65e009914380cf4211
Recog.diode 99/31 4 1004 44ebbf095e8db3a3e71b5e8f0209f619f8f0d86b0d736699e86aaed07689bd7f
TopVia1.drawing 125/0 18 10588 b1a61dedea5013ec619c4edad978a768255c93b64740a1c3462af25d47bf4210
TopMetal1.drawing 126/0 243 14767 7037c4de3f23e6d9e9bbaa5e09bbb447f4ce4f6f2ad4ddd2a2bb49bd592d653d
TopMetal1.pin 126/2 46 4 31356e8566e6d0ce0086e7097602b20e4344b18d147d7f0bc84188a0c5f77ebb
TopMetal1.filler 126/22 9790 6 9b67d4de01f9a91cdc79accc57ed91fcc3637e446372284090c37b7923b20777
TopMetal1.text 126/25 2 4 113340b8b3c7d112873e1a3b7d7ca5409d6abbfd9404ab2301e40399220c3203
TopVia2.drawing 133/0 3 4179 4f51bb117b927b4e57837d7fb27d0988bbf7c5b557c17feab47eb14e9b14694f
TopMetal2.drawing 134/0 142 4179 9ea49137ba78e2aae7391d1971c838fe61ba5f2dde032073a7f1543a77e58cfb
TopMetal2.pin 134/2 70 0 34453334d11304737734c69019f79a99652fb690a905c9cfe1c23433a1533e80
TopMetal2.filler 134/22 8097 6 efdeaa5e1337750edd15d87a9e5f3acfe2835e2e59f999baa344e1765eedd479
TopMetal2.text 134/25 2 0 aadb038d239510b9e5eca774fc66708d0bdbe0b67343b9a449f52b68f1815af4
prBoundary.boundary 189/4 118 129731 96043a87409181a5c8e14233ccdbab82c7f43ee8ae605e18c8b6c97bec745f7c
instances - 0 591268 e09417e66f5774cbc04ad3256922f9ce7b38bc07ea4a5b604f43079d6c20b136
