# Release record, written by scripts/release_record.py from the sign-off reports of the release runs; do not edit by hand.
level,kind,item,value
mxu_tile,run,verdict,PASS
mxu_tile,run,release,True
mxu_tile,run,version,1.6d
mxu_tile,run,not_run,-
mxu_tile,input,build/flow/mxu_tile/1_synth.v,ae14ded0f1d280ba132935c1ebfb77d072060526ff3b28f794cb704595206874
mxu_tile,input,build/flow/mxu_tile/8_final.def,93b0111b551a8d422da08a75a805dc54419017b1462de04448748cf5cd34ba06
mxu_tile,input,build/flow/mxu_tile/8_final.gds,972569e8cacde505e0e86fc1730935ab918613daf7eb794816895f743f3ebda7
mxu_tile,gds_undated,build/flow/mxu_tile/8_final.gds,7fe2c76490e7ee5a4d915a05c2dc3f5caa53a83c2f0b2ec2cc45dd3fcba26538
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile.lef,57e058f18dadb3ebd2a2cb6004d8e00446a0f158f8ad4af6376af1265f9f1f1a
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile_FF.lib,e66a5f770ca8f579ebbcb2154ae0d988604b909e33ba0bebf634970eb5253d35
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile_SS.lib,870c134dad01c560f5df8520e114f0ed062eb588ce40d412740b500ae7464988
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile_TT.lib,5245375f244c1d67d43d7407827463632bf15f588f9d6ddb733a09b8ad69cc79
mxu_tile,input,constraints/mxu_tile_capture.sdc,7b4b7d937d2ac544a67293d73e14100f1d13998293d559ff7020cbf38c0238c7
mxu_tile,input,constraints/mxu_tile_func.sdc,f6bb9d7e65189c171dd7014415025bcb3a30e8a060f36013010126d87a671f5f
mxu_tile,input,constraints/mxu_tile_mbist.sdc,a28267f04153c7ea19d8840a9bcae093fb2206ac34c2b6ab9a4fa4ff56ac749d
mxu_tile,input,constraints/mxu_tile_shift.sdc,7fd9dda8413bd85f655ae5f451bd065c553612a109034e01f40b5ec9342eaeec
mxu_tile,input,designs/mxu_tile.json,9d007c79be11b49788efda91ae95678acd53255af086bf67c79b2d4415780237
mxu_tile,input,rtl/clock_gate.sv,c40ef97374dfb163733938ce1307e689b91139ff078b0f0f7f8403c25e1861cc
mxu_tile,input,rtl/mxu_act_buf.sv,3a67e88c7509291df5c2198c7b30e5a6295bfa3ffce7b359502ddef37325c624
mxu_tile,input,rtl/mxu_apb_bridge.sv,0abf5d9c872825d2c7996e213a85513c6ba2d3952a9b50d2f1f6ac5a1bf6d3ab
mxu_tile,input,rtl/mxu_bf16.sv,8069acea271d30e1558d7d655e314a84c7b6f80171b515267af987c2c5261efd
mxu_tile,input,rtl/mxu_cluster.sv,574bb005e6f3fb0257798689e20830b0fd720529e38ae89f2a2371d088b85498
mxu_tile,input,rtl/mxu_drain.sv,0cef8f6608426078ed7595dcc6541ae662bdf4904d7a892c0ef79ce53bc34830
mxu_tile,input,rtl/mxu_lane.sv,23cc138c06bd60e6f400168e241e2cfe6849da1f6c1c1f8ae5afefd4be37cce3
mxu_tile,input,rtl/mxu_lane_accumulate.sv,836d7bde0b3516c1547b91df9dc0365eb7da4ffd38a0752568227119df54c359
mxu_tile,input,rtl/mxu_lane_adder.sv,bf7c7f78d3d5831a6c90152f2f1b048a7730899fa2c39f35a4dbc3c1fb46c3f5
mxu_tile,input,rtl/mxu_lane_align.sv,b069b6684b4fa3e176ea139034da7a37f362da883a65dfcc3f9bd40f3915b42b
mxu_tile,input,rtl/mxu_lane_csa.sv,cf5c3f4e276e4569159f0862391bb4ed8aca3721034d1ce4884b928bcd6fe77b
mxu_tile,input,rtl/mxu_lane_lzc.sv,02b07b36bd19ad3de92c5770444c037d25cac6dcc868713cc69355b4a87f0177
mxu_tile,input,rtl/mxu_lane_max4.sv,6b0f410310f0e39ec092ac53da516b629daa0e05f1819b495321435eded33231
mxu_tile,input,rtl/mxu_lane_normalize.sv,2628a016386c9b58169e01254c755292b77b443b7e5071351cde80056048252f
mxu_tile,input,rtl/mxu_lane_organizer.sv,eb8e921ec8e1d78f0a556fb08d8c7f15f9113e5e7d3c4bc2a7ab81309e546ac5
mxu_tile,input,rtl/mxu_lane_primitives.sv,6081becc01dcdf28ac254d5e15f8a60c9772af5331baf5c07cc20520947c6b2e
mxu_tile,input,rtl/mxu_lane_tree.sv,51243c7004e337d6eaf3a848184f39f97e098f13168a3dab7e09d76c1fa5621a
mxu_tile,input,rtl/mxu_lane_unpack.sv,182d49bdc45db11521bfbb87170566c5e0f5d95c89f8bf4efe7850047efa900b
mxu_tile,input,rtl/mxu_load.sv,45548fdea994527dd7be77a53676795bb1c9426cee2516543968d3b9d8d090e4
mxu_tile,input,rtl/mxu_mbist.sv,fb0808319cbf0885e5b1126e03df8cd3789cb125964b07e3ccc68e35a4380d5d
mxu_tile,input,rtl/mxu_passthru.sv,340a872e331bf8fbe76b02a07803b165c9d01feb1de0f1ba571bef80d759cd61
mxu_tile,input,rtl/mxu_pkg.sv,5df2bbee49ada30c232d32a7430eadc741556e93c4b5581ada4a906e2878c5a9
mxu_tile,input,rtl/mxu_regs.sv,e2f1c3a3fbfaa50f7ff141a1bc781c67246b45fae3a8980ccbb4a151a406beec
mxu_tile,input,rtl/mxu_rst.sv,727918b01b830b7dbc7aaf2d262fb95d5075402db4b5981f71f37bd48f83ac67
mxu_tile,input,rtl/mxu_scale_store.sv,99c9e44d0ea6ea9d527b6eefc2e50ae6caf45d9a71035232537039cbda705ecc
mxu_tile,input,rtl/mxu_seq.sv,f0352ea2118458f107e05e87b0cb17ec34271d06bbf4cdeddcbcebbf5f242892
mxu_tile,input,rtl/mxu_tap.sv,1be9db40b093af171c8e5b0133edf2f969c18e40b32527a9b2adc66e40671c31
mxu_tile,input,rtl/mxu_tile.sv,67ddc7581aae3f5e40e281a5b821e4c442f5be4574eeb40d9060b9792041b9ca
mxu_tile,input,rtl/mxu_tile_ctrl.sv,a02d3023634b5de2aa65b9536fc0353c0a03d982903dda4c1aa2e739308d3e0f
mxu_tile,input,rtl/mxu_tile_scale.sv,eb02ad8a83d6c1259382d2a9f01d78f5a5784aef4324ade8dafcd0d3efbc0abd
mxu_tile,input,rtl/sram_256x64.sv,226fd0ed0dbf88561ce35e3a7e6b477d5764384690037793471b21aaab28ce72
mxu_tile,input,rtl/sync_2ff.sv,00e62db138a6400504bb86d6293746d0ebf419ffc3a5420d4296c4dc128a79eb
mxu_tile,input,tb/mxu_cluster_tb.sv,705f95d4c165421c23e0b4113731cbe3785c8c7d64bf9cb68a4b115746280593
mxu_tile,input,views/mxu_tile/mxu_tile.lef,57e058f18dadb3ebd2a2cb6004d8e00446a0f158f8ad4af6376af1265f9f1f1a
mxu_tile,input,views/mxu_tile/mxu_tile_FF.lib,e66a5f770ca8f579ebbcb2154ae0d988604b909e33ba0bebf634970eb5253d35
mxu_tile,input,views/mxu_tile/mxu_tile_SS.lib,870c134dad01c560f5df8520e114f0ed062eb588ce40d412740b500ae7464988
mxu_tile,input,views/mxu_tile/mxu_tile_TT.lib,5245375f244c1d67d43d7407827463632bf15f588f9d6ddb733a09b8ad69cc79
mxu_tile,parasitics,parasitics/FF.spef,93db02d47269644f4338d844cbb5cdefd34335ec340e6231000aba6cd18cc26e
mxu_tile,spef_undated,parasitics/FF.spef,073887a55f5e403639fdef690a1765faa25f63305fa6433eb548ba1f5c30daa4
mxu_tile,parasitics,parasitics/SS.spef,93db02d47269644f4338d844cbb5cdefd34335ec340e6231000aba6cd18cc26e
mxu_tile,spef_undated,parasitics/SS.spef,073887a55f5e403639fdef690a1765faa25f63305fa6433eb548ba1f5c30daa4
mxu_tile,parasitics,parasitics/TT.spef,93db02d47269644f4338d844cbb5cdefd34335ec340e6231000aba6cd18cc26e
mxu_tile,spef_undated,parasitics/TT.spef,073887a55f5e403639fdef690a1765faa25f63305fa6433eb548ba1f5c30daa4
mxu_cluster,run,verdict,PASS
mxu_cluster,run,release,True
mxu_cluster,run,version,1.6d
mxu_cluster,run,not_run,-
mxu_cluster,input,build/flow/mxu_cluster/1_synth.v,862fad2dd1cae78e3739cd134b297b7e42cbd6ba999640d6c3b14b57a5491450
mxu_cluster,input,build/flow/mxu_cluster/9_eco.def,b25a772607cc45e321e14e3f6e9b1170664047f5c7101eb98bfe3e10ab0b63ea
mxu_cluster,input,build/flow/mxu_cluster/9_eco.gds,2ee88b2b8aa1a2957921d49beec6f0f0c37fd0c6486acb55a5ab7bb564b62558
mxu_cluster,gds_undated,build/flow/mxu_cluster/9_eco.gds,a307c8dcadc0f4db2397aeaeff647ad482892ddefb125a7a322a3b58b277d6b0
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster.lef,49d75a98126360421ac32cc8244861147997a21ba72c7ea0f95937dc1eacf8f8
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster_FF.lib,dbe1541527d37e412169f8931a7f7a0027043116558fb3b90e7dc7d68047b800
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster_SS.lib,e0ee77502a26952200c9b38e9f22ae4c5c471e5c3e56fbd92d45925ac03f3596
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster_TT.lib,48b7787b51cf563233a4c024953a0cec201ddec664a5f7cfad7e2170085c060f
mxu_cluster,input,build/flow/mxu_tile/8_final.gds,972569e8cacde505e0e86fc1730935ab918613daf7eb794816895f743f3ebda7
mxu_cluster,gds_undated,build/flow/mxu_tile/8_final.gds,7fe2c76490e7ee5a4d915a05c2dc3f5caa53a83c2f0b2ec2cc45dd3fcba26538
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile.lef,76f9a1a4b7e7e33a60e65bb9e9b88459762c98bbd28572e50a9787e704b260c0
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile_FF.lib,9ff997f9374114bc3c861f96027f6092cd55973128d86ee13dcd81ece935b39e
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile_SS.lib,1ef33f66fe6218694db85671474412534b90143f3d865153e1206473634bdfa6
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile_TT.lib,93229f2b9e2c350207088a645e3d13fa1def7da948bb7fe92fb5f6b276742cdb
mxu_cluster,input,constraints/mxu_cluster_capture.sdc,860031f1d0353b8b59e33cca3430ddf5c94637986aefc1cf9dc26ecb14fa0de7
mxu_cluster,input,constraints/mxu_cluster_func.sdc,d4dbb8455146f5e557022cbc16c95f3851dd9fcea2b9ab66a1d16a9b40876920
mxu_cluster,input,constraints/mxu_cluster_mbist.sdc,478c3c874a3735f340d7b80b3aa91cfcd28415f731ae267d2fe702db8a98af4b
mxu_cluster,input,constraints/mxu_cluster_shift.sdc,76345732f90bc2604d31a5095cee65b2c445a4ddc76374388ab16066f1cac027
mxu_cluster,input,design.json,196464cb903abbeee85fff037f5024494f9167ccafdd4eb752b8a39bb04a74ef
mxu_cluster,input,rtl/clock_gate.sv,c40ef97374dfb163733938ce1307e689b91139ff078b0f0f7f8403c25e1861cc
mxu_cluster,input,rtl/mxu_act_buf.sv,3a67e88c7509291df5c2198c7b30e5a6295bfa3ffce7b359502ddef37325c624
mxu_cluster,input,rtl/mxu_apb_bridge.sv,0abf5d9c872825d2c7996e213a85513c6ba2d3952a9b50d2f1f6ac5a1bf6d3ab
mxu_cluster,input,rtl/mxu_bf16.sv,8069acea271d30e1558d7d655e314a84c7b6f80171b515267af987c2c5261efd
mxu_cluster,input,rtl/mxu_cluster.sv,574bb005e6f3fb0257798689e20830b0fd720529e38ae89f2a2371d088b85498
mxu_cluster,input,rtl/mxu_drain.sv,0cef8f6608426078ed7595dcc6541ae662bdf4904d7a892c0ef79ce53bc34830
mxu_cluster,input,rtl/mxu_lane.sv,23cc138c06bd60e6f400168e241e2cfe6849da1f6c1c1f8ae5afefd4be37cce3
mxu_cluster,input,rtl/mxu_lane_accumulate.sv,836d7bde0b3516c1547b91df9dc0365eb7da4ffd38a0752568227119df54c359
mxu_cluster,input,rtl/mxu_lane_adder.sv,bf7c7f78d3d5831a6c90152f2f1b048a7730899fa2c39f35a4dbc3c1fb46c3f5
mxu_cluster,input,rtl/mxu_lane_align.sv,b069b6684b4fa3e176ea139034da7a37f362da883a65dfcc3f9bd40f3915b42b
mxu_cluster,input,rtl/mxu_lane_csa.sv,cf5c3f4e276e4569159f0862391bb4ed8aca3721034d1ce4884b928bcd6fe77b
mxu_cluster,input,rtl/mxu_lane_lzc.sv,02b07b36bd19ad3de92c5770444c037d25cac6dcc868713cc69355b4a87f0177
mxu_cluster,input,rtl/mxu_lane_max4.sv,6b0f410310f0e39ec092ac53da516b629daa0e05f1819b495321435eded33231
mxu_cluster,input,rtl/mxu_lane_normalize.sv,2628a016386c9b58169e01254c755292b77b443b7e5071351cde80056048252f
mxu_cluster,input,rtl/mxu_lane_organizer.sv,eb8e921ec8e1d78f0a556fb08d8c7f15f9113e5e7d3c4bc2a7ab81309e546ac5
mxu_cluster,input,rtl/mxu_lane_primitives.sv,6081becc01dcdf28ac254d5e15f8a60c9772af5331baf5c07cc20520947c6b2e
mxu_cluster,input,rtl/mxu_lane_tree.sv,51243c7004e337d6eaf3a848184f39f97e098f13168a3dab7e09d76c1fa5621a
mxu_cluster,input,rtl/mxu_lane_unpack.sv,182d49bdc45db11521bfbb87170566c5e0f5d95c89f8bf4efe7850047efa900b
mxu_cluster,input,rtl/mxu_load.sv,45548fdea994527dd7be77a53676795bb1c9426cee2516543968d3b9d8d090e4
mxu_cluster,input,rtl/mxu_mbist.sv,fb0808319cbf0885e5b1126e03df8cd3789cb125964b07e3ccc68e35a4380d5d
mxu_cluster,input,rtl/mxu_passthru.sv,340a872e331bf8fbe76b02a07803b165c9d01feb1de0f1ba571bef80d759cd61
mxu_cluster,input,rtl/mxu_pkg.sv,5df2bbee49ada30c232d32a7430eadc741556e93c4b5581ada4a906e2878c5a9
mxu_cluster,input,rtl/mxu_regs.sv,e2f1c3a3fbfaa50f7ff141a1bc781c67246b45fae3a8980ccbb4a151a406beec
mxu_cluster,input,rtl/mxu_rst.sv,727918b01b830b7dbc7aaf2d262fb95d5075402db4b5981f71f37bd48f83ac67
mxu_cluster,input,rtl/mxu_scale_store.sv,99c9e44d0ea6ea9d527b6eefc2e50ae6caf45d9a71035232537039cbda705ecc
mxu_cluster,input,rtl/mxu_seq.sv,f0352ea2118458f107e05e87b0cb17ec34271d06bbf4cdeddcbcebbf5f242892
mxu_cluster,input,rtl/mxu_tap.sv,1be9db40b093af171c8e5b0133edf2f969c18e40b32527a9b2adc66e40671c31
mxu_cluster,input,rtl/mxu_tile.sv,67ddc7581aae3f5e40e281a5b821e4c442f5be4574eeb40d9060b9792041b9ca
mxu_cluster,input,rtl/mxu_tile_ctrl.sv,a02d3023634b5de2aa65b9536fc0353c0a03d982903dda4c1aa2e739308d3e0f
mxu_cluster,input,rtl/mxu_tile_scale.sv,eb02ad8a83d6c1259382d2a9f01d78f5a5784aef4324ade8dafcd0d3efbc0abd
mxu_cluster,input,rtl/sram_256x64.sv,226fd0ed0dbf88561ce35e3a7e6b477d5764384690037793471b21aaab28ce72
mxu_cluster,input,rtl/sync_2ff.sv,00e62db138a6400504bb86d6293746d0ebf419ffc3a5420d4296c4dc128a79eb
mxu_cluster,input,tb/mxu_cluster_tb.sv,705f95d4c165421c23e0b4113731cbe3785c8c7d64bf9cb68a4b115746280593
mxu_cluster,input,views/mxu_cluster/mxu_cluster.lef,49d75a98126360421ac32cc8244861147997a21ba72c7ea0f95937dc1eacf8f8
mxu_cluster,input,views/mxu_cluster/mxu_cluster_FF.lib,dbe1541527d37e412169f8931a7f7a0027043116558fb3b90e7dc7d68047b800
mxu_cluster,input,views/mxu_cluster/mxu_cluster_SS.lib,e0ee77502a26952200c9b38e9f22ae4c5c471e5c3e56fbd92d45925ac03f3596
mxu_cluster,input,views/mxu_cluster/mxu_cluster_TT.lib,48b7787b51cf563233a4c024953a0cec201ddec664a5f7cfad7e2170085c060f
mxu_cluster,parasitics,parasitics/FF.spef,8835445eabcfdd7d03a1c03b096fc86150ba5dbd1bd506223aac39b7f5e23cd5
mxu_cluster,spef_undated,parasitics/FF.spef,998ef0dd4ed0c09b1f54da2d70a2acd03540fa174ade1cb11f58fcb2ebe693fb
mxu_cluster,parasitics,parasitics/SS.spef,8835445eabcfdd7d03a1c03b096fc86150ba5dbd1bd506223aac39b7f5e23cd5
mxu_cluster,spef_undated,parasitics/SS.spef,998ef0dd4ed0c09b1f54da2d70a2acd03540fa174ade1cb11f58fcb2ebe693fb
mxu_cluster,parasitics,parasitics/TT.spef,8835445eabcfdd7d03a1c03b096fc86150ba5dbd1bd506223aac39b7f5e23cd5
mxu_cluster,spef_undated,parasitics/TT.spef,998ef0dd4ed0c09b1f54da2d70a2acd03540fa174ade1cb11f58fcb2ebe693fb
