# Release record, written by scripts/release_record.py from the sign-off reports of the release runs; do not edit by hand.
level,kind,item,value
mxu_tile,run,verdict,PASS
mxu_tile,run,release,True
mxu_tile,run,version,1.6d
mxu_tile,run,not_run,-
mxu_tile,input,build/flow/mxu_tile/1_synth.v,ae14ded0f1d280ba132935c1ebfb77d072060526ff3b28f794cb704595206874
mxu_tile,input,build/flow/mxu_tile/9_eco.def,8afdf9cd5f0497027eea4bde0224a23b66d94bc3c5c9b210ea14033e87f4e7f0
mxu_tile,input,build/flow/mxu_tile/9_eco.gds,8066ff54ae321f5181f63e448d67425c6b8eb0d991d26cbc465a446728066bc3
mxu_tile,gds_undated,build/flow/mxu_tile/9_eco.gds,8d6cae4d235a0cd3e3c1e46206b1e47e6934b418fd9c22663705ebd936852a2c
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile.lef,57e058f18dadb3ebd2a2cb6004d8e00446a0f158f8ad4af6376af1265f9f1f1a
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile_FF.lib,450e5161ec7a66170ab296a7c623a97cd6d955af7a899d0dbb2b7b42597171ac
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile_SS.lib,fedc09164c2a57efcd87c1485f3cb2ce41e3010f940371e257ff1dab4ff34fa3
mxu_tile,input,build/flow/mxu_tile/handoff/mxu_tile_TT.lib,d377be330c7a9af16977ec5e331d9cf1739aa2b4bf23cbc8ab7754f5c07b48a7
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
mxu_tile,input,rtl/mxu_tap.sv,574841432e4c6244b3b3fe847a4ef0c08c1654f927fb3d7c57767dc22642268d
mxu_tile,input,rtl/mxu_tile.sv,67ddc7581aae3f5e40e281a5b821e4c442f5be4574eeb40d9060b9792041b9ca
mxu_tile,input,rtl/mxu_tile_ctrl.sv,a02d3023634b5de2aa65b9536fc0353c0a03d982903dda4c1aa2e739308d3e0f
mxu_tile,input,rtl/mxu_tile_scale.sv,eb02ad8a83d6c1259382d2a9f01d78f5a5784aef4324ade8dafcd0d3efbc0abd
mxu_tile,input,rtl/sram_256x64.sv,226fd0ed0dbf88561ce35e3a7e6b477d5764384690037793471b21aaab28ce72
mxu_tile,input,rtl/sync_2ff.sv,00e62db138a6400504bb86d6293746d0ebf419ffc3a5420d4296c4dc128a79eb
mxu_tile,input,tb/mxu_cluster_tb.sv,705f95d4c165421c23e0b4113731cbe3785c8c7d64bf9cb68a4b115746280593
mxu_tile,input,views/mxu_tile/mxu_tile.lef,57e058f18dadb3ebd2a2cb6004d8e00446a0f158f8ad4af6376af1265f9f1f1a
mxu_tile,input,views/mxu_tile/mxu_tile_FF.lib,450e5161ec7a66170ab296a7c623a97cd6d955af7a899d0dbb2b7b42597171ac
mxu_tile,input,views/mxu_tile/mxu_tile_SS.lib,fedc09164c2a57efcd87c1485f3cb2ce41e3010f940371e257ff1dab4ff34fa3
mxu_tile,input,views/mxu_tile/mxu_tile_TT.lib,d377be330c7a9af16977ec5e331d9cf1739aa2b4bf23cbc8ab7754f5c07b48a7
mxu_tile,parasitics,parasitics/FF.spef,2282a2b2a0917fc7154fe28980b4bd163fae0d90ccd0003ccc89aba2cfdee2b2
mxu_tile,spef_undated,parasitics/FF.spef,644e08fc7fd499cdd9f14ac342b52af8ec667bbf97c901c4a470ca490e2a3a8b
mxu_tile,parasitics,parasitics/SS.spef,2282a2b2a0917fc7154fe28980b4bd163fae0d90ccd0003ccc89aba2cfdee2b2
mxu_tile,spef_undated,parasitics/SS.spef,644e08fc7fd499cdd9f14ac342b52af8ec667bbf97c901c4a470ca490e2a3a8b
mxu_tile,parasitics,parasitics/TT.spef,2282a2b2a0917fc7154fe28980b4bd163fae0d90ccd0003ccc89aba2cfdee2b2
mxu_tile,spef_undated,parasitics/TT.spef,644e08fc7fd499cdd9f14ac342b52af8ec667bbf97c901c4a470ca490e2a3a8b
mxu_cluster,run,verdict,PASS
mxu_cluster,run,release,True
mxu_cluster,run,version,1.6d
mxu_cluster,run,not_run,-
mxu_cluster,input,build/flow/mxu_cluster/1_synth.v,4d5287f0176c388ae964545db13819a63df5a154281e51ba22f6820d8fe449ef
mxu_cluster,input,build/flow/mxu_cluster/9_eco.def,3e002f4952ff723d94e68f20f00872bf56eaffae0752bcf0de9c3dbeab49ffa8
mxu_cluster,input,build/flow/mxu_cluster/9_eco.gds,d51b1c9b4526a00e05b0801d2054867dda622d27fb5d42ccae65ee2792d52b7f
mxu_cluster,gds_undated,build/flow/mxu_cluster/9_eco.gds,cd923fd8e683cc61d2ddeda64edd91a2805dba16e84fe174899a1c717a799ce4
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster.lef,49d75a98126360421ac32cc8244861147997a21ba72c7ea0f95937dc1eacf8f8
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster_FF.lib,2306bac3930263ba222ec8a48eabfe648974150394ceb0d9bc5de201d2952de9
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster_SS.lib,fb6c3452818bf4099bd08c54785c3ede43eb412800c4e09466a3aaa8e68c0d95
mxu_cluster,input,build/flow/mxu_cluster/handoff/mxu_cluster_TT.lib,572ac80d32f24bbe2f95080965ceb1dfdb4e148d96d4c711f03de9f53b252167
mxu_cluster,input,build/flow/mxu_tile/9_eco.gds,8066ff54ae321f5181f63e448d67425c6b8eb0d991d26cbc465a446728066bc3
mxu_cluster,gds_undated,build/flow/mxu_tile/9_eco.gds,8d6cae4d235a0cd3e3c1e46206b1e47e6934b418fd9c22663705ebd936852a2c
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile.lef,76f9a1a4b7e7e33a60e65bb9e9b88459762c98bbd28572e50a9787e704b260c0
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile_FF.lib,9552550707f7c1acdeeed37aa6d6499706abbc369c873f0e52bdb8955679dd70
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile_SS.lib,4519c84b8f140099cbed9b8e9c62873ef157998953bccd9b28127cdb010b0793
mxu_cluster,input,build/flow/mxu_tile/final_views/mxu_tile_TT.lib,a3711ef09d639069ebd53dc2b0894154362409fd74597a22cc5c7eabd9b9222e
mxu_cluster,input,constraints/mxu_cluster_capture.sdc,860031f1d0353b8b59e33cca3430ddf5c94637986aefc1cf9dc26ecb14fa0de7
mxu_cluster,input,constraints/mxu_cluster_func.sdc,d4dbb8455146f5e557022cbc16c95f3851dd9fcea2b9ab66a1d16a9b40876920
mxu_cluster,input,constraints/mxu_cluster_mbist.sdc,478c3c874a3735f340d7b80b3aa91cfcd28415f731ae267d2fe702db8a98af4b
mxu_cluster,input,constraints/mxu_cluster_shift.sdc,76345732f90bc2604d31a5095cee65b2c445a4ddc76374388ab16066f1cac027
mxu_cluster,input,design.json,a5bc7bef6bce8748480094622e1422e4d7e614d2232d66656b37c523e5573e4c
mxu_cluster,input,rtl/clock_gate.sv,c40ef97374dfb163733938ce1307e689b91139ff078b0f0f7f8403c25e1861cc
mxu_cluster,input,rtl/mxu_act_buf.sv,3a67e88c7509291df5c2198c7b30e5a6295bfa3ffce7b359502ddef37325c624
mxu_cluster,input,rtl/mxu_apb_bridge.sv,0abf5d9c872825d2c7996e213a85513c6ba2d3952a9b50d2f1f6ac5a1bf6d3ab
mxu_cluster,input,rtl/mxu_bf16.sv,8069acea271d30e1558d7d655e314a84c7b6f80171b515267af987c2c5261efd
mxu_cluster,input,rtl/mxu_cluster.sv,574bb005e6f3fb0257798689e20830b0fd720529e38ae89f2a2371d088b85498
mxu_cluster,input,rtl/mxu_drain.sv,0cef8f6608426078ed7595dcc6541ae662bdf4904d7a892c0ef79ce53bc34830
mxu_cluster,input,rtl/mxu_id_cell.sv,4944144b7797793439fd1d11eccf110f94b8bbe6fc34cd7ecb02592bbae6d98d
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
mxu_cluster,input,rtl/mxu_tap.sv,574841432e4c6244b3b3fe847a4ef0c08c1654f927fb3d7c57767dc22642268d
mxu_cluster,input,rtl/mxu_tile.sv,67ddc7581aae3f5e40e281a5b821e4c442f5be4574eeb40d9060b9792041b9ca
mxu_cluster,input,rtl/mxu_tile_ctrl.sv,a02d3023634b5de2aa65b9536fc0353c0a03d982903dda4c1aa2e739308d3e0f
mxu_cluster,input,rtl/mxu_tile_scale.sv,eb02ad8a83d6c1259382d2a9f01d78f5a5784aef4324ade8dafcd0d3efbc0abd
mxu_cluster,input,rtl/sram_256x64.sv,226fd0ed0dbf88561ce35e3a7e6b477d5764384690037793471b21aaab28ce72
mxu_cluster,input,rtl/sync_2ff.sv,00e62db138a6400504bb86d6293746d0ebf419ffc3a5420d4296c4dc128a79eb
mxu_cluster,input,tb/mxu_cluster_tb.sv,705f95d4c165421c23e0b4113731cbe3785c8c7d64bf9cb68a4b115746280593
mxu_cluster,input,views/mxu_cluster/mxu_cluster.lef,49d75a98126360421ac32cc8244861147997a21ba72c7ea0f95937dc1eacf8f8
mxu_cluster,input,views/mxu_cluster/mxu_cluster_FF.lib,2306bac3930263ba222ec8a48eabfe648974150394ceb0d9bc5de201d2952de9
mxu_cluster,input,views/mxu_cluster/mxu_cluster_SS.lib,fb6c3452818bf4099bd08c54785c3ede43eb412800c4e09466a3aaa8e68c0d95
mxu_cluster,input,views/mxu_cluster/mxu_cluster_TT.lib,572ac80d32f24bbe2f95080965ceb1dfdb4e148d96d4c711f03de9f53b252167
mxu_cluster,parasitics,parasitics/FF.spef,8119f52bcd74ffd75adbd4cc71954909d56fb4fc4a12909485223cb164852a21
mxu_cluster,spef_undated,parasitics/FF.spef,75a2b6cd101beb14ad87319998e5e7f04856bcd6dcfa32ed7bdec3809ceb5acc
mxu_cluster,parasitics,parasitics/SS.spef,8119f52bcd74ffd75adbd4cc71954909d56fb4fc4a12909485223cb164852a21
mxu_cluster,spef_undated,parasitics/SS.spef,75a2b6cd101beb14ad87319998e5e7f04856bcd6dcfa32ed7bdec3809ceb5acc
mxu_cluster,parasitics,parasitics/TT.spef,8119f52bcd74ffd75adbd4cc71954909d56fb4fc4a12909485223cb164852a21
mxu_cluster,spef_undated,parasitics/TT.spef,75a2b6cd101beb14ad87319998e5e7f04856bcd6dcfa32ed7bdec3809ceb5acc
