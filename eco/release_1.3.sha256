d6f3b98b9738f116774779e75f9be89d6fef41e2e06897242dce0fa49ae84fb5  score_partition_1100mhz/1_synth.v
40f101a95397ea123a3afd1758b4a95326377c6db0b6745b57b2ede3e3902572  score_partition_1100mhz/9_route.def
8c83beee46fb9a2ad9519c4e1b83354b3a6ab48e421a90357b03323158ebedc2  score_partition_1100mhz/9_route.v
b9e947a1b5c75249c6d09c9ba15109b8e177aec6922acbb21bdfa0d4f1004290  score_partition_1100mhz/10_final.gds
69eb261af1fdadd1096506af9a948ce3fd9d965ecf42b547c0c51dd0c2773fd5  score_partition_1100mhz/views/score_partition_ss.lib
ee161149fb1cf05c2d6b49f69a219c2d3bfc8b640e6c15b08ce4d77cfa06c981  score_partition_1100mhz/views/score_partition_tt.lib
22460c63b2a9695714f6257d62f79106d74b2f0638dc0b318bc5e5f286e4933e  score_partition_1100mhz/views/score_partition_ff.lib
e0045165d2b3f6a8e55122d72a363ac8946361ce3a8be3dd3fc0d11c8c719f82  score_partition_1100mhz/views/score_partition.lef
04d855ca1e7a80d1f2d3f65f701d88edd6f8e019062bdf695292affbfab489c3  selenge_idx_1100mhz/1_synth.v
7b0bee3891cbf028fe258be26ab977d164a39181f0285429016f1808fe6b79bc  selenge_idx_1100mhz/9_threshold.def
b88e4403bdcf95fd61d48696a94868ab69fe17a9b800ed6692fbbdda6ce39ce1  selenge_idx_1100mhz/9_threshold.v
f279413ff323b529230d33404443a011e61a90732a36fd222d622514e764206e  selenge_idx_1100mhz/10_final.gds
18cf9569f44686ed5e75a9012f4752ef3873ea61ebc75d3c0db3a34340469b09  selenge_idx_1100mhz/views/selenge_idx_ss.lib
c1ddaa05829235a0fa66fc2c8fed825f532fb56144e6c608ef14eceb7fafad81  selenge_idx_1100mhz/views/selenge_idx_tt.lib
2fdf7cb51259023a925330a7cd5afad77752bf82635ca56ef4504c8610f63230  selenge_idx_1100mhz/views/selenge_idx_ff.lib
98d06a0bacc5b841d0cbcf16e1a53d44b0aa17f2f67a13207808dfd9a36cee3e  selenge_idx_1100mhz/views/selenge_idx.lef
