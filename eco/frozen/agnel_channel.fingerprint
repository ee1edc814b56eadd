# written by scripts/layout_fingerprint.py from /var/cache/agnel/build_eco/agnel_channel/results/ihp-sg13g2/agnel_channel/base/6_final.gds (release 1.4, a copy of its closing build), top cell agnel_channel
dbu 0.001
Activ.drawing 1/0 701 58774 213ed1edf5204d364ea424e3250318b3de91135d5370a5674441cfad7a5bc059
GatPoly.drawing 5/0 603 58532 b9ef4656c6499322241c930d9783d9bbe862b81e00b2eb2fd0996ac18a134a0c
Cont.drawing 6/0 4978 58778 0a094f2b654b6b1d840ef887faccef35cb2d2002d488ea1626a2a782652f75ac
Metal1.drawing 8/0 1558 142726 95de40ac1e9a9c5f76ed21f18cb24ad7647047005b2251cd1e77dd1cee1e9b67
Metal1.pin 8/2 986 58646 f9d59e81cd9973d5d905f559c5d7e92ced8da79cd5e49bf6bbbf239df1e13f3e
Metal1.filler 8/22 7166 1 d9abd8b85bf4dc15200559afcd841cafd4d455a6fbc13f96fa5a96283f981329
Metal1.text 8/25 372 57986 8ad5cb28ead1aa799a95aa3272ceae5b1af55f7937f3b5b664b522380285d3c1
Metal1.res 8/29 2 44 94b49026d0af47d30f58eac860c05b341bac4225f73608844589b95ded498023
Metal2.drawing 10/0 127769 163591 b801e386309baf25a910b25b2de2148f0e7bd9f169bf9720d617025b9bef1e61
Metal2.pin 10/2 947 133 a141d019df5fbd4e2286bf108c250c6e9a2d777a371c980b0c69effce15a31e0
Metal2.filler 10/22 49462 1 bfb30ffbea538a9b0a422dd7b892d43dc00b9f4897b98a4e26d9770bc10560f9
Metal2.text 10/25 923 118 f771a2e5101468584b37b3076d75c3bd5025019f3ae4e1ce2df0bc2a6071b6a4
Metal2.res 10/29 4 83 63461de8a5521149a2b85ea010d1280449b83869ae0c4a7b32d67d64ff4853fa
pSD.drawing 14/0 310 58729 1d436e6cffca61313ded0fae8a3d3d335fa165a80bbde5845fbc6d695580e587
DigiBnd.drawing 16/0 94 870 aeee1ecdff388e0f49d4f29e9747be1b04f21255ce600a3286bd5ae3bb0b160b
Via1.drawing 19/0 202 84125 00fe8e3dbe261755ab8bee72f9b38006932bd250933d556992a0e30a4cc1658f
SRAM.drawing 25/0 8 109 01745718cf681008e67f62164ef5362c1eb0d33066fdb659fed630079c5c4f69
Via2.drawing 29/0 181 79602 0ac0e78de691818c428321f0e18108cdbf39aaa52e455fe01e83d922795760db
Metal3.drawing 30/0 63092 99224 40e0d5a83b0b0dd9a310661bcc33be642e7b875881cd42399199c4e712af2d10
Metal3.pin 30/2 540 147 7daf7dfbf537816ccef886cd3203ee67a35031fba111a5993e80c510d4a2d1d6
Metal3.filler 30/22 40046 1 9d955d22cb74a9caa57f2e6eafd7339ec1f0981b12bf18a84881251deec4eff7
Metal3.text 30/25 488 106 6e04410c56de0b174361c035b6179c66edbbf0216aa4c80f1fb0839efe458ac9
Metal3.res 30/29 4 86 b9875aefbec01eb9c5b1a5570823acf8d4aadcd70c3c209c0ca1119452dece68
NWell.drawing 31/0 161 58765 e2f92952fe05bdee173de3232653b09a27b1d0b688354d9c1e76df00bdc1149c
Via3.drawing 49/0 232 19617 4acc0d5a00a1565c16095165913878db635b5a80be35bc11292a17299dc69dee
Metal4.drawing 50/0 14779 32720 59c7830e987286f94baf4f34795d77292b0bff8dc5fe0a6a977de3e4b7f5d6b5
Metal4.pin 50/2 216 3 9e6cf8155c5ef14c5fe34aa64478bf46bf8c80d1431c88a8e860f6d18cfaa66f
Metal4.filler 50/22 45437 1 4cb7a02496aaa602519c34564034083d3ea5df0d919dad1b3bc044367fc74a7b
Metal4.text 50/25 216 3 605cf5dd3a12438c6f87820270b943893294359aa569a5bbfbd03a0984e9fb94
TEXT.drawing 63/0 42 179 89611b493b0d6881b92612dccc4cdc028dc9e9b0d35cfd9552c9cdd68a0e4887
Via4.drawing 66/0 77 13103 e0c31a822675962e3b2fc905fcc9c26e438fa2ac50fbfc95ad226949e32cad7c
Metal5.drawing 67/0 9326 18073 10c548c72d2da49cab91d7414f85155c272066deddaea25c78cad276168a17eb
Metal5.pin 67/2 201 0 f57d499448bb020f8d8d4425ec215144fc8476ebaa6dc7441b4eeb06da3f0035
Metal5.filler 67/22 55969 1 b55e32a387c4c9d4c65e79aee66da48a2543b8435a45fe45f707c3b542425b14
Metal5.text 67/25 201 0 4d64b5fccb19df6644032b9b191473a5206af36c9b8352f5dbd1238abbce7a8a
Recog.diode 99/31 2 8 5904a1df511217920a885df47ba18c59072b0ee5b7848460ab0ef5f6f00d2bd3
TopVia1.drawing 125/0 4 4970 b18592e17920f427c4a98ae270e829d26c121b5d59d971f3487780437dda73d7
TopMetal1.drawing 126/0 94 4970 6a58c6ee11991cf04f00159d86816faf2b0717b7aa5d197f77a6af0125c073f4
TopMetal1.pin 126/2 46 0 22ffa2b6e7ac8e15db570af1b12891a2a12092f70f3738acd5c0d1bae80a1318
TopMetal1.filler 126/22 3118 1 b757f3f73451b2c7cb275799783baec8ce401c4b82d2f8bd99ffc4635aa83f61
TopMetal1.text 126/25 2 0 0b425ff596bdceafed5b8cf502f1320f92deabd83f3569ae1f750f2f3d86e124
TopMetal2.filler 134/22 3026 1 6365c2bf1269d6dca7449aaaf8fb5a43649f0827333c7138bc2e5503ffb1ea2d
prBoundary.boundary 189/4 58 57915 27c5998585735593c25d0e8e16e34fe9d2c74f82d6219b0ae2751f89875c434b
instances - 0 259870 3b3dbe181d9da4197fb3ac260fb63e0127363638885450797bd3a586a5fdcfdb
