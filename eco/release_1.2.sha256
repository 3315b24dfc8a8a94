2dad6a1a9e7bb45fd75dacee422c80b3c64b2ee3f11f84a7e81771da3fe6af37  score_partition_r12/1_synth.v
beb5bd713f16989d1cbbbe890bed33ab61264e1eaa8e2de7237380b84c3c5583  score_partition_r12/9_route.def
d4c9390e99fcd1ff4c145bc15d099231e9323791c8bd3874a4c9d18dc56ad95f  score_partition_r12/9_route.v
adce3d0026ca6434038416e406092cc2890baea4912952a33f5972853be9f8b0  score_partition_r12/10_final.gds
413bd1336f175869ec0869475eb434912e7931f49001cd22f097e4551105d7f8  score_partition_r12/views/score_partition_ss.lib
df2931609cb6ae17547acc86e93cbac2c0811f104bd5fc758448de57681855a1  score_partition_r12/views/score_partition_tt.lib
3ace72e1001450c41cc20832197fd3f6bff6fe019d947a625e3f98c3961c87a7  score_partition_r12/views/score_partition_ff.lib
e927eef604a9fd2c4404af5668839c087161e3aee3471122b0c17ff7c07bfb72  score_partition_r12/views/score_partition.lef
7fd906fc43f27a2f24eba1a88ede4244d2fbc04d3fd0c357e4ff8a225569f046  selenge_idx_r12/1_synth.v
c27e59341c09fbfc2380aeefdb50d40875d82a373068aa9861da3b59cc7c37b5  selenge_idx_r12/9_threshold.def
38084da68c8d027e0f0a68a9c4d3e2ed88ae46d7819106eb50cb8a014893f6c4  selenge_idx_r12/9_threshold.v
b2fe8bf24701b2fbc73175db45bc96931f07f379be0ae5e560f618c2bc336217  selenge_idx_r12/10_final.gds
388b37ce760c3b2ffc33407b88cd2401dcaa5f4d780be655224533f15c8f9dfa  selenge_idx_r12/views/selenge_idx_ss.lib
aaaefb61adc514958041e4658d45f9f70916ee96fc4e0c78367da21633861881  selenge_idx_r12/views/selenge_idx_tt.lib
432e7ba78d383f4ffd6eb16300ce00f74b60027a5f2b398d070430dd10f3434b  selenge_idx_r12/views/selenge_idx_ff.lib
067c09166c3699b6d00f2852b3c3c052df8d6d47eaba8083341182e8c38f3c72  selenge_idx_r12/views/selenge_idx.lef
