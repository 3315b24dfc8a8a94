34c9c5f41389b9ca073c90020881943d6509327b6f88d583625fa910fa55c52d  selenge_idx/1_synth.v
9ef20aa62abffbe15c8b29ffe78725cb226e43ccaed4413f1fb418cf1afdd14f  selenge_idx/9_threshold.def
88736b2608a3ed3dbda5731999418b7a0882edb17d9f125e7931119030b754a1  selenge_idx/9_threshold.v
adcdd4fafed102b600c0ce9f809bb103df19dc168216e6ffa1545a040407750e  selenge_idx/10_final.gds
7e3551c06b193b2788d1fa8843852bbcea7ae2b3be560dd7bb0a29acb0373eb4  score_partition/9_route.def
877b87d11527486a14c8530f411b10edc27c26c153b85d6ac109c600a27f3570  score_partition/9_route.v
58bce7edc7f716a656084c2cecfe5a7129ffd1cac7395f546e3bfa026a637ac8  score_partition/10_final.gds
fe86f912f049c67a181cc03cc16b93da9b5c311a2fb58acce91be1acd60aee79  score_partition/views/score_partition_ss.lib
5b6f4fea7e327e4c4cd0b4e8e8440bda9230c7353fe38837dc27cf02ca6918f5  score_partition/views/score_partition_tt.lib
eb2a035fc3725d0c27f556e26871049e730d31c235a4cc1df58647d1eb549f0d  score_partition/views/score_partition_ff.lib
e927eef604a9fd2c4404af5668839c087161e3aee3471122b0c17ff7c07bfb72  score_partition/views/score_partition.lef
