# written by scripts/frozen_sources.sh write 7c4efd9cec3d2b2116613d8ee10c0c78517f9956
acd0932fdaa26e08b2cb7165baab97e222a9333ee895626092cbbea44a0795af  constraints/agnel_channel_flow.sdc
9df5167ffecf76a8a886ffe6177f84ce5ad8b38ee63942cc6a101972f00f0af4  constraints/agnel_channel_func.sdc
064711fb7531722e88e1d4aa401efb15f89f80d1287078dddfc68c68f0249b6d  constraints/agnel_channel_shift.sdc
2e2bc0024e60764600ef6528c862f5ef0b725c5cbb4652111529b4065e894866  constraints/agnel_ed_flow.sdc
07244ce5181c1ed60e26f954bd8fdd6c601ba2a1e651c2192967a6466b90d895  constraints/agnel_ed_func.sdc
859db1cfa76c0016f8f6450a967034a9ed8d44d73c15c7789636ba467c6f3fb4  constraints/agnel_ed_shift.sdc
8eb8cabd003e1c3e0c62855114005df7ed2f0fdd960a45abd257dbcfa432886d  design.json
77a6500b4c912088e3f13c4940724658f622cefdf2a4456c010fe22e6aaade01  designs/agnel_channel.json
401e76f4eba464e580cc94c7fea7e4a205ee96560ff4178745945bc799c5f371  flow/agnel_channel/config.mk
d1c8836729544754f7af62d800775ed42542e30605c7578108da153cb90f63f7  flow/agnel_channel/eco.mk
ec6ef45f092c11795192642a26beceb3718f4f6359db8f3fa90efb9ae72e7b49  flow/agnel_channel/fill.mk
df08e31d271bd3f170ea133ff82c54a39030765daaa3b3f7fdad19b1bcbd9fca  flow/agnel_channel/floorplan.tcl
ee9d72e570984833852edd07a6538b7550c6cd5bedbc69138d76e9dc663de50a  flow/agnel_channel/gates.tcl
4e37578f35c67b5764cc7ed3fd8a66df6b38a42a39e5c53ec58e86ed0a04f279  flow/agnel_channel/pdn.tcl
f08e109be7811e4bcffe43e5d763851394690d5dff12061328ad6e0687b8eebb  flow/agnel_channel/pins.tcl
ffbd20ef112df6d1676a3a5d3a5f7864a137167d95526babf6b75695817d26e9  flow/agnel_channel/route.mk
724bcc835a07edaa0cb150b70c193613197809970f57cea7a18922f03eb62af7  flow/agnel_ed/antennas.tcl
6207fa8c6b280e6c14400e97f1751adab618e7f54027db643460886bffa0e44b  flow/agnel_ed/balance.tcl
173888a8c189677e973679f432e0ba1289752e6e3d8b1ddb383f1ac8c5e8a8a2  flow/agnel_ed/config.mk
d3a02670862c3e2010d33f66181c9ce6276cfb917267b241488c88728a8b3643  flow/agnel_ed/eco.mk
9abe69404b3a04720a4a5a1d632d1a5b7a3c2f30ca624a8a00108b9f1003bc3c  flow/agnel_ed/fill.mk
3dfafcda0269096328275f96befe14c6aac3ea15f100567567abfdbfe75331c9  flow/agnel_ed/floorplan.tcl
6e1fef9fde0a4448d3f012959500c1b693201c899782e89ebaf45c3d4a8b4e00  flow/agnel_ed/keepout.tcl
53cb9371def04dcf014d0b7fa0085a615941d2e6d060f269904167ac9e14d036  flow/agnel_ed/partition_outputs.tcl
f75129185752da6c1895e90dc7a1ecbed5021149c8740c75c52d8035c253bebf  flow/agnel_ed/pdn.tcl
5df51cbaf8d12361803a339285aa99d9997570e75f8dd4350c8dda5c4644760f  flow/agnel_ed/pins.tcl
6473938f548682bea4e8e186cb2baf27d670c173dc2f87a9c000b37677533099  flow/agnel_ed/post_cts.tcl
3f0dbb0d380018af8af678aadabcca90c60f3c67bd0cd98225fde3bd05c1fc3d  flow/agnel_ed/post_global_place.tcl
c2715cf131524f799dd999d02762e011ff9fa049f38ed4c256dfeb0e725db275  flow/agnel_ed/post_global_route.tcl
707f6f6a41ffd3461b94a621c02245d28cda624d5cd08f19d96936e7d77fb1c7  flow/agnel_ed/pre_global_place.tcl
12f14b06ce02d8b5d61f16e3387e1ea7b425e47905d81df6710d74223b163722  flow/agnel_ed/pre_global_route.tcl
6c8d8cd230e1e86ae77fe76681cc276aa0c0968a1bc3455895cbabfac5f64139  flow/agnel_ed/route.mk
3b75fccf6e85eca4be519442a5159e68479307b3592a65ee47545fb283a316be  flow/agnel_ed/synth.tcl
f7ff2ef91e60667d90c2dbf6ef8f5e71f59d1a4341cc661b5ea5e5ffc0910d92  flow/agnel_ed/trunk.tcl
4bfc39879e083b6432cf2eb9895a87348f12b6630a8673a65ee65b41add33fa7  flow/agnel_ed/tx_band.tcl
74ac6db66d1d3c3e81cc86efc4c5da4be9c2261a0448c2bfd837fec2581d1511  flow/common.mk
c0acc4d2af81c35d9baf74852ffbe77593f9b503e00076b8863fd9f2a8b587e3  flow/fill.mk
27b5adf1fa87776f86979de2ec254a7d62eb3f76f6246c195427161ba904ec56  flow/flow.mk
041af4dcc5cc3764e6356182df1dd87166bf27d77b1e90e6bf4eda392743c2c1  flow/handoff.mk
928cc03bc0eda2476ac39a6b1b9e9bb0dea3dc287f6df2b3e935f46f182038a5  flow/lib/abstract.tcl
f0bbef3b6d9e7187355f31d0f16cd6671605c637a5074f42fad22d130c1c98a5  flow/lib/annotation.tcl
375d8c1c3bb1b924c51ceb0a6965e639310f406f531ba6fce4755895248b6c2b  flow/lib/calibrate_rc.tcl
30aef9340cb0528a55a5391d9ad7aa86bf7718a454f5481e50f0431f594b82e9  flow/lib/checks.tcl
129f7232764b8f9ea8583d29e3b76667e2f31b2d58359a185f5d47151cd24836  flow/lib/clock_slew.tcl
9fa70cf856f4258379538b696e2ff6a28516c658e17bb98ccfb3ae4f56480bc5  flow/lib/eco.tcl
61c77ad622b4145f8e4bd2e8ea350ed82317c6e7b9631cdcb21d90672aed7c42  flow/lib/extract.tcl
ee6c9dadbf3542ac5f8a218d197d84575d5cd661f442a4a1d3a4da5b376db612  flow/lib/fastroute.tcl
9e888e3bd8f2f3979307da150000811182eb6e059c70ade67a787177c35c5c09  flow/lib/fill.tcl
0a8cf2eaf0a4fb83597db5535426efea3a8dc8dd02fbe68f3c0e489f5e22844a  flow/lib/fill_feol.py
895ec7dc7666d90544793abcac2c8dc7e0ef55f195accb292b0f0f9075cbdc8b  flow/lib/fill_rules.json
829bfb42692b8f7ce3c14d66437b898df37acd30539e908e0035f922156587e4  flow/lib/gate_drivers.tcl
d4510f22d190788808881a93d02d4f2311514ae8ad2b2019e9f0c965cc5a3dcf  flow/lib/lef_antenna.py
4b022250e5b029ef10a84d531ad22da92228c6805d01e201c317e2b2d2ef9826  flow/lib/macros.tcl
f40eab0c3f240a02ca029e7c0a55ff17b3d3d89b7e0f9a1a6a9863bbbbc9bf17  flow/lib/pins.tcl
5e0fa57695b5418b37912ecc40443b29b2b5ae47ca4d3bdd946edbaaef5efd32  flow/lib/post_cts.tcl
6b96c25b9e2eeef9155bd7bf3be7d8599e8af19c68f424ec10533367a7d6d5a7  flow/lib/post_detail_place.tcl
c9e6c0c60141e9e024277f3743948cb992fab8fa32f7cf608f96785580aeace9  flow/lib/post_floorplan.tcl
b819a64da609fc21956feb717da1927aab334050a25151c9f5bea41c9f4abb3b  flow/lib/post_global_place.tcl
4557f652887f6a824163bc54d3f2e7a5de0f3003e897ff719b6859f6c3f2d3ee  flow/lib/post_pdn.tcl
e3f0eff98920c2087341cdb570b9023e328edc15b578d65a1a816feb7db55144  flow/lib/post_synth.tcl
d4cf3473b256945afda0bad0d17396131373934ad043c422f441b16e9927c698  flow/lib/report_timing.tcl
016480126d5ca6ac390c6b7a2c79ceb435a9f9e2372277c0568c19d97890b0f9  flow/lib/route_check.tcl
7ac54ded83b1cbaff910158c4dc0013cb6c14c767c5653851f4fe335bc338202  flow/lib/scan.tcl
9737f65b2cb6a82c5c38fabcb4ad704ef269c2e23dfadc4a7af4008256192726  flow/lib/set_rc.tcl
87b0430f122046ee738cd812fb0a0e6620830f907ff595e8f227f9cb1046b489  flow/lib/spare_list.tcl
0f9017fc1ec576e815d55c2cdc4bb04c89a35c749c6ec045e9433b0b801fecbb  flow/lib/spares.tcl
e3008735e1dcc7d30fb755b79320cd2cdcd931eba3e580bce9dc5e519d981816  flow/lib/tapcell.tcl
cd4672bfe3bec12fe03947e0d428cd0eee124d1daf8a88892d17286162719375  flow/lib/tracks.tcl
f37fcfe47c988d7add75be7040c790cb30109d3297487b733bed1c8db2decd64  flow/lib/upright.tcl
0c99d30ffc0f58b97472f70b040617c210c6b1d0c76024a7bbd33ab56a1e4dcc  flow/lib/wires.tcl
f7cfb64c5a8eb968dce11bd7aa878b89afe554f783ca06d8ec45f45f18b55fa4  flow/outline.tcl
cf262ecbc4f60cb1fb48fa2e20c550f46b43d15be45cd12c43459b8436e4ba8c  flow/route.mk
4cc06878470f6a1e5f97115ae5ad1b39950a60277363e9a9442304dbb569c038  flow/spares.mk
440b34ae0b2aa538f465823a6f7b1b945090e8c4688369e0ce2192c5ce609a23  flow/stage.sh
f915b78f5c9f52928a9957db287b9f43c065d76cf56f3e2c43c4c720d48ab6aa  model/agnel.py
bd19dbf9352a9c3b7bb14ccf7e7f5a0b1ecf478ff726d04e143b124c117a2796  model/cases.py
3cc2d2a70fe3ccb9eba6ac641a97dcc33a63de34021c4e84404e3235021291c1  rtl/channel/agnel_channel.sv
7e4163385c2e4f8512392bfee45d1d473263aae8351fdc2c7af33d7672fffe64  rtl/channel/burst_track.sv
a2f4ee525be0cacf8766c013382ba2a3a48f622422b57b764418801bf544d96b  rtl/channel/chan_ctrl.sv
6d26b357c5a7d1217e95cc0caaa369fd473d131530d67581183e019217b562b7  rtl/channel/eb_rx.sv
45f81975b9ff76d6579185e3f88ff6c6c470100a9d6b2747e186c9a036aaa767  rtl/channel/err_flags.sv
2f42275462601fa93dda889ff6194d9abb52005886b2c783af43791a220d7e65  rtl/channel/hist_rmw.sv
84233d704c8997e2e136fe46800c00c7785ecc88c7bb16fc7a30bdebd56e5807  rtl/channel/prbs_check.sv
dc1a401a59879c6346f07bd3ecb8b1e44a8d40d6f45bbd19a5ddd400e0214edc  rtl/channel/upat_lock.sv
43c9d0bac4e78f6f8b7a71a86942cda10000b3978a366ba6bbcaf26264490ada  rtl/common/agnel_clock_gate.sv
b5240c083ec06e1cfd62657ace1a1cdce5fa1a40b5d2017561906763934ea76f  rtl/common/agnel_reset_sync.sv
345e45041f12f9b8fa5b09f11b1b558247fcadd24a0313275ac9f04cdc243023  rtl/common/agnel_sram_1p.sv
42f23efb0ab29ee65c4308002361784ccfb02eb558d233ddc6b57194a4c73739  rtl/common/agnel_sram_2p.sv
b2fe02684081523299e7381b8a89b4c1b5af24a5628baa1d9da9e82b23569da2  rtl/common/agnel_sync.sv
a3746258022e4d6b6902ab589a66cafc4137b0e4506f77d0715a79abcf6cc54c  rtl/top/agnel_ed.sv
10e6e4222ef273c9bbd5c76ae44d2ae5ac079727d90b1305f28fc21d4aa0bc7d  rtl/top/apb_slave.sv
6af2250428209a18f0b76a99f0fde25799729a8ef061171ad78ac62be38d44f8  rtl/top/event_log.sv
8042e928f7b8d3558eb7771116a6376dc9c2132ff64c71cf12389277b7a20bf9  rtl/top/fec_lane.sv
6eaf3a8fd1d0483604fb0c5d17440070ccd94dc7bc665647d45ec209de963780  rtl/top/fec_stats.sv
c2615588bdf0a75a62318bca36c741ae53bfcb32da0f51b1a975c679e4136f02  rtl/top/reg_file.sv
fc040003a1389fcbb8cc6a6beeee152d409d00ae5e46d6afa12c5bf65ccbbcf0  rtl/top/tx_stage.sv
85c813db6e9d6ba91e7eafb7d4276f48564b0e3c818eeccaec0bcbc62c36adc8  scripts/check_floorplan.tcl
5a9490f16ac502fac2a3480c4910c86bf58f3f2c0796fc5a01dbe12b64c18f0c  scripts/handoff_manifest.sh
98b776534be23ae85b3634c16ede35cfc7f477eeb3622fb559456175e7e324d5  scripts/handoff_sdc.tcl
ede0bd56a7b9481c3f6ec651578049bd5d401183dbc2b66eecabad6a31d1e288  scripts/report_units.tcl
3b16278c9e849aeb1a607ca38decd47e497521feebcd7e940b9787aef0c04da4  scripts/save_image.tcl
818c7ab8673f7d0e7730bc8d9c5c83381fd3365d9f74e0d37da8238ebe73ef82  scripts/write_netlist.tcl
01cd7e1eb7bacf633fc97e45966a891544cbdd6ad4992f078c6d950b02c6f4b9  tb/README.rst
eadcfe73804c2beb48206776760304c7057366e8664634414461a9a8ae9cf260  tb/agnel_ed_tb.sv
a1a619e93dfa7f12f3cc0daad652599d211eebbbbdfe8580a0cd62ecaf573406  tb/agnel_sync_jitter.sv
d0fb3dc9b0bc2aa9558181f158cefa59dd014e17359d9d6c1b1669bc8afb381c  tb/reset_x_tb.sv
98307c0eca5a14bea5b353f37d3809c2a3f95b28e8af362375b22229e85c735a  tb/run.sh
0fd0db8c98bf102fd466ab15ba83f86851d80483d28227ea3e55e66a3beaad5a  tb/scan_shift_tb.sv
a9b49a93a060d6e3fcdf49e55b75bc578433fb55b8981e9c3284df89ee2a37cb  tests/cases/bursty.lane0.hex
7a9d1bf3cd65bbe6e71bf8bd1d078e7407d70f2dde7fc6c3c49e763d2b327817  tests/cases/bursty.lane1.hex
c0a6290416afe6e089938ef94d7132ea2fed9fc3b03b77d4e0dc68a565b34dd8  tests/cases/bursty.lane2.hex
763b2cf34e761a6d1e2c1a6cc9ecc41297cc750e4683a8ac69282f9eb0aaac01  tests/cases/bursty.lane3.hex
c682dfe1ff6b46b28c5b247478ee5a559c905e428f838a19c76bd61c11ac3293  tests/cases/bursty.r16.hex
29fa08911e85475365b27b5759d014088ba0db774a51f615fbf549941726cedc  tests/cases/bursty.r32.hex
f4d3923eebb8ea8ed855c8eef52a7e46419fe087daf68219bb51ee81020448d7  tests/cases/bursty.r8.hex
9b8c4a0ea71724a51b874ab2ce2b028575bf983ef451835a5036ede1d82b8073  tests/cases/density/make_sparse.py
910bf6eb3df1b57e24c24553882f5360b7636dbb60a427ac44dc45639d9c9214  tests/cases/density/sparse.gds
f5e961bf3821e572f510ff6b917e5c97d009a042975c2d7e9cc65dc292866877  tests/cases/em/agnel_channel_VDD_over_limit.csv
629d62b774e85472b25a0014ff1712fbf89b4a0eb1be11ae25271fda124ae475  tests/cases/em/agnel_channel_VDD_unmatched.csv
e6884128291393b5252ef70dd7fe3f9f2b2be0e8a02d2a91039153fdb6a32c86  tests/cases/em/agnel_channel_VDD_unparsed.csv
7de28c16d4a4e8663dd6a4ad32541cc7802b62dc28cf10ce95685763720e9991  tests/cases/em/fast_data.awk
20f75c94253fd1a23b7a95b25541568413f902bd97195525dd9a588dddc2bd92  tests/cases/fec_drift.lane0.hex
78655503fe3ec647fe1d7bacbe7ce06f4d4a69206b03519c9835b16b68ce67b9  tests/cases/fec_drift.lane1.hex
2d8ec270ab4087b8d3c1a957fbda8c382fbb9ba25faad45308d6c2e2f2137e38  tests/cases/fec_drift.lane2.hex
0e85aeb227c64caffe577bf4cd1c4268b4b18f76c788fc17d36222df7ad02815  tests/cases/fec_drift.lane3.hex
0eb9c8b1b2b0d90ee77624cbaffb5338ba678e2481ed4583e039c3507e5f2f50  tests/cases/fec_drift.r16.hex
0eb9c8b1b2b0d90ee77624cbaffb5338ba678e2481ed4583e039c3507e5f2f50  tests/cases/fec_drift.r32.hex
0eb9c8b1b2b0d90ee77624cbaffb5338ba678e2481ed4583e039c3507e5f2f50  tests/cases/fec_drift.r8.hex
a3372cf9bb240d14d5cd88620347e2b436f332f65ffd1b7a52d580d2bfb74062  tests/cases/fill_effect/grounded/clock_report.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/grounded/flat_timing_fast_func.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/grounded/flat_timing_fast_shift.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/grounded/flat_timing_slow_func.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/grounded/flat_timing_slow_shift.log
bae1de2287b5d04ddd58895fa526a16ea1209ff60a8cc735ef89af2081779772  tests/cases/fill_effect/without/clock_report.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/without/flat_timing_fast_func.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/without/flat_timing_fast_shift.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/without/flat_timing_slow_func.log
f433e8cb014fc766d968a1476f64af254dcefeb26560ed0f85809bd86f756416  tests/cases/fill_effect/without/flat_timing_slow_shift.log
7d3d5e49e3a3ca4c35141a9fd58bb753116ca1a0f631624579d6368c743109dc  tests/cases/flow/agnel_channel_floorplan_broken.tcl
7f19e2fd9a4a7a64150393c239213a24c6dedcf4e3fa511860711231b55d4d34  tests/cases/flow/agnel_channel_macro_overlap.tcl
0072b2d3f9f4a9e136ca50ad932e094ee01c48523c0a8e2eedb205f03446bd2d  tests/cases/flow/agnel_channel_open_pin.lef
9735f7074921b3e3d3cf728c793374c0f93c9a16b71da30b509cda6736d5e8b5  tests/cases/flow/agnel_channel_pdn_without_sram_grid.tcl
566426c98e873676d1c6ae52116c68a12300beb2c8b1135a0ea4defe10f5c034  tests/cases/flow/agnel_channel_renamed_pin.lef
2f23a2790682096c0a89ebaf0cc84ea4815cc2f50916be7e20607704a0f77130  tests/cases/flow/agnel_channel_spares_broken.tcl
2e742e12630880e772bfe3165c6403b37023ca73cc337a649152aa9a004e3d76  tests/cases/flow/agnel_channel_spares_crowded.tcl
e20549ef16304ee046fcd1fb3e774fda5e09a5e7599cdbd14a237d848974dd56  tests/cases/flow/agnel_channel_unconnected_ports.tcl
cf52032ff7994bda5d83fc7ab41e6664393317ba55f6b6134fac4b3912f7052d  tests/cases/flow/agnel_channel_unconstrained.sdc
2344b67f696b527422487d10954cacba61926929b1a768b2ca53512f98ceb1a3  tests/cases/flow/agnel_channel_unmatched_name.sdc
20edb44b69b07d2ba77dafabcca97aa77477a6f10975f0dcaaf9ca63cc3453b0  tests/cases/flow/agnel_channel_unplaced_cell.tcl
193a144d1ff6f99b4872c4ce35fb81f07d8edcb3035052432a6663f41f613605  tests/cases/flow/limits_unreachable.tcl
abc7ecc58b8509fe0c016f201435dffff6567f18bc1e9a346f527f342575d723  tests/cases/hist_access.lane0.hex
36c69f72dcf43a09bf3b7018480594af965ca652ca2c904b5ccdf3c9611b1f59  tests/cases/hist_access.lane1.hex
9dba4125fd07ae2a56a4a1da7433f7138e1155b4c0f343dd244d1e15cff8d5fc  tests/cases/hist_access.lane2.hex
af1ddcdfcc4153acd39c4ed84b9526d2fdb16260620f1fbee59fcf3222d7e749  tests/cases/hist_access.lane3.hex
d20e5245eaabcd82bf4db0e84ae07aa243ff2c0236fa93b5b10c7934463c9854  tests/cases/hist_access.r16.hex
be3d23176ef8cdfb856e5a591c54a636b312c2b1c0708e6f12e933e12862c919  tests/cases/hist_access.r32.hex
cbebb45ceef712d39229731b170a23e92ad7a4422e2bdf6c7a2e2c995cb23afb  tests/cases/hist_access.r8.hex
39d999280dbd73ff3cc3258599568572e15dc9c3382e43f84bcf040de08bdf8e  tests/cases/hist_merge.lane0.hex
53ec396b079f41425998aebc2e7053f4636bb12f7b44e8e4c740121bfe577559  tests/cases/hist_merge.lane1.hex
0ffe88691466f22e8ac04cdc75b5d5b5b6e85d7a5b40116c30ef2dbc4b2ec095  tests/cases/hist_merge.lane2.hex
55e8db0a29c4c30f664dfe9e70553a6be8d4994e60f40db956236d5c8603da2e  tests/cases/hist_merge.lane3.hex
1768830620d779b5732e9d851dca5514a812acfacce5f2eff830453c02830bbb  tests/cases/hist_merge.r16.hex
8352f60a4a4b8b6bf4295d230a2eba8d7cb5d789b99b103eb4bfc645fd1b62c2  tests/cases/hist_merge.r32.hex
a1fb5af4575894ba5f322d6bc6c7e2db877cc27d7b1bb9d5c061febcf9aa67c8  tests/cases/hist_merge.r8.hex
7fb6caffd3ee4453b1c2e7aab50d86e607dc7ba9334c4ac855b706668f1b1f3a  tests/cases/registers.lane0.hex
0e5e9d7a06c2dab09a92afdf5c51fae9d4ea4bf0b5cbd4fac68fd920df8e897a  tests/cases/registers.lane1.hex
fd4a0a35398efce83384c3abeecb10cba90feddfcdbac5a6629d4d223e18f86a  tests/cases/registers.lane2.hex
b255f868433e7ee0b7a24a78e7f822757bc3aa07b1abb9e392423141b4a84273  tests/cases/registers.lane3.hex
74abb40ead5b87ad785f2d08a21a952d431c00c5a901b96d1dc526ab17f42a60  tests/cases/registers.r16.hex
46fe83e0ebb7c605ee63cfd2f3350870ad3f99846c31e3b1fa63959adaf60214  tests/cases/registers.r32.hex
d17da236aa17f455c9811858f6e8c7888b81693f55bce2b2c7630485f764e418  tests/cases/registers.r8.hex
39816dc4dfbdeee5a4581c1dc1f9585a29ee807d9e54b14bb1c40838b513754e  tests/cases/reset_apb.lane0.hex
f427a706f82eacbb968f811bbf487fcb0253bc6b6b9164f014eb5b47f3252326  tests/cases/reset_apb.lane1.hex
1e35f5c0a69fea62dc6e48790b4f6969f35f6ac4efc928d19c12881594e8ed26  tests/cases/reset_apb.lane2.hex
b52b51d21716a044309094461d3d939e85e1bd0829314a36ede1ca882a3092d9  tests/cases/reset_apb.lane3.hex
e53360603ea0107d29f772c30f7b5c93b8ba6e523b207b076839d821f794a0f1  tests/cases/reset_apb.r16.hex
e53360603ea0107d29f772c30f7b5c93b8ba6e523b207b076839d821f794a0f1  tests/cases/reset_apb.r32.hex
e53360603ea0107d29f772c30f7b5c93b8ba6e523b207b076839d821f794a0f1  tests/cases/reset_apb.r8.hex
91fecd911b24c02de0aef1693fd82a66e721efd3f70b09d08f49eee5edc54ac9  tests/cases/reset_core.lane0.hex
d4a69fc9df3079b8a328bad7b463959f706d8363dcabc78e9f7e0d3da16f0355  tests/cases/reset_core.lane1.hex
69504bcfad563203fee1dd57293c92eb42d69409f6e3ccc7ec3d65b0bb2a1697  tests/cases/reset_core.lane2.hex
925f47098b32fe572106f2210bb2c05dfeee5516378892479c3cbb03cab2a416  tests/cases/reset_core.lane3.hex
64560b1c5b6620d10219ab007648b39974dd77d3a31ed9b86fff88b8de19c4d5  tests/cases/reset_core.r16.hex
7f8f8cc58b8c219074409c81ee9f46fc2f3dffeb2a58774415b18d3f4eb10c9a  tests/cases/reset_core.r32.hex
8711550af03828adc4291ef623e4d25ade7ac558e77b617b36516718546ba9c4  tests/cases/reset_core.r8.hex
8128d1bfe9bf2184804b326fc82522e0b0181e089a89595dead135ff6855735f  tests/cases/reset_rx.lane0.hex
429122270e50684560e2a9ef2e602f673c7e3efbbade98116062cbb4f4a87a4d  tests/cases/reset_rx.lane1.hex
498d5b9125fd088252d49633165cb5f77b85b577eca4d291987605b288311e82  tests/cases/reset_rx.lane2.hex
30cdac55ce9963ebf7a82f22298a2018dc0c889ceff27061b8969641450103ec  tests/cases/reset_rx.lane3.hex
388dfd1a5bb490e172f4708733547f1a0d002c4414e9d5a18463dc39dd022c2a  tests/cases/reset_rx.r16.hex
e5d5dc760486315acaf971e33911e1a4743ae4bf54a6f3785ce7a36d36a03bd1  tests/cases/reset_rx.r32.hex
349833095ac5e062ea1e9e9b1b83178d7ba3f0311fc4e54d750e47471f2c3f8a  tests/cases/reset_rx.r8.hex
3e2028b1e38bf87ff88587aeaf60d433ad01a2e8e4282fee96d23860b22a756f  tests/cases/reset_x/agnel_channel_ev_locked_reset.patch
9ed4e5a05b6facfcea7c2fc71a462d57dd46a2179c83f36c73a624f6d4cb243f  tests/cases/reset_x/agnel_ed_pready_reset.patch
0260f2e93220207431301f00072cf4d5f6bf0a59de57de878113c38b81e578e4  tests/cases/scan/agnel_channel_broken_chains.tcl
260a4e39c93a91088ae1b1bbcdf90a5fa4959e37f51e999d5ebf9a5a4cc44b05  tests/cases/upat_last.lane0.hex
cffd7516bccc10c775d4a38ff8f12ab7a3ab596d609cdbf726ad1c9dfbbedeaf  tests/cases/upat_last.lane1.hex
4d90f68ff9ec4e8973e75f209612e40712acc56c5b0baa06925b53ad1976b814  tests/cases/upat_last.lane2.hex
827a4b7b3e17750cfdca2bbe08cba686dee0ac831a6fa1a1cb4ba485035fab2e  tests/cases/upat_last.lane3.hex
1aa514b6191845361a18bbb5550ea7479a4f54b9f00e01c4bdcad2f3dccdfb0a  tests/cases/upat_last.r16.hex
97028183ef9ca0b1c51e34bf4170fe52326fd7471ca10a015a8b06438313ffe5  tests/cases/upat_last.r32.hex
081ef5b80c9e11245582d4592444c5ed3178fac4256816528f655be79f92adc6  tests/cases/upat_last.r8.hex
2fe4260cb0f5dff767c1bd7825e88e53de55554d2c21dd12648b404065a56aca  tests/cases/upat_recurring.lane0.hex
c731b304bc0e8a99145cb083871ed8334c696206c2768d398a44e1bdebe63da8  tests/cases/upat_recurring.lane1.hex
9061c5c888a870cefe8d3b4d0548c2857e1c0a7948a27f1b516db5649ad4fb30  tests/cases/upat_recurring.lane2.hex
ff588340d8906ef54a65ca68dd49a2f3e9f03469b4eca03282ffb4acc7779d53  tests/cases/upat_recurring.lane3.hex
24544350b8a10a39f6fd8957268413f5e081e42906e46f1e1665b4654a6c0f27  tests/cases/upat_recurring.r16.hex
c398390aff1224b025370d5d17e631cdb81723f33e04c12ef4ef1bacd9007312  tests/cases/upat_recurring.r32.hex
ffdba46b1cc190932495a80f2bab2bb9659a4238fc0f08704aefcf6f3d531e69  tests/cases/upat_recurring.r8.hex
ed0a1158765d48c6776d7ce035db9b3d8647e90efd62fde68e98cdf67b44c245  tests/cases/workload.lane0.hex
f9a517861b6859542d6f929dd1fbe915f52e0631797496cdb97107fd6952349a  tests/cases/workload.lane1.hex
c8326d2e957f0ae5b6011ae3c14e9e0dc0a084fe2537e1a35de1bdac6cfdb87c  tests/cases/workload.lane2.hex
9c89b28ea6b2ebe5df8b1e26665142a2a97e6d1158c003747def9f7709953f1e  tests/cases/workload.lane3.hex
3f8a4cc9c277b2a7dbc47daba6f699a2d93eef90d07f7e70165db693c91fff57  tests/cases/workload.r16.hex
81eaa3c31c1e8390e7b290c002accfee3689979d120f9c07d826d250dc844333  tests/cases/workload.r32.hex
9b1b322d2c3cd349f8527540e35712acce46ea23a786aa4c508053fc278a4a61  tests/cases/workload.r8.hex
97a1261ec8bd9cacdcef8bd3a34631cb350c25cd1a4b19ff5fb0565faf304ebe  tests/cases/zero_data.lane0.hex
f8e18c64b6bb096ecda655dba28370c4ff5cec80ac4ed898674a046a23c1cdc2  tests/cases/zero_data.lane1.hex
bac2a5a75a8b1b060b44de3b08d8d1222550af95cf5810606e360e59afdfa9f0  tests/cases/zero_data.lane2.hex
faca2915b10efac1f3a6786bb55485173bd9a68f0192722cb2f4ecba33f433e6  tests/cases/zero_data.lane3.hex
9d84ef7bb6f626d683df95158c66303e3b3cd2a9d11fe92b40d43e9017cad171  tests/cases/zero_data.r16.hex
9d84ef7bb6f626d683df95158c66303e3b3cd2a9d11fe92b40d43e9017cad171  tests/cases/zero_data.r32.hex
9d84ef7bb6f626d683df95158c66303e3b3cd2a9d11fe92b40d43e9017cad171  tests/cases/zero_data.r8.hex
