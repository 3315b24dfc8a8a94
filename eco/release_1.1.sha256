f94dbe5988dcc5d30f11f623bb96713e5366a015369fb90f2ee06d641be06786  selenge_idx_eco1/1_synth.v
cfba7fb7fe1d9635fac1fec056e4a98e2ba064f9e694bb773669a46632f2f0c8  selenge_idx_eco1/11_eco.def
bca0ec278736aca2346acab75bf77d147d644924bea6eb1c0baf22152b245fb8  selenge_idx_eco1/11_eco.v
dc6513e097ba0f58ae7c705823e60a948fea96d67e33d0bf624ec92380c648ca  selenge_idx_eco1/12_final.gds
efc08abf260b23c1208d35f80fb48480c1c882a3d66178290599409e47a42300  selenge_idx_eco1/views/selenge_idx_ss.lib
46176c24d9b24285044706f4d7c15267597c66e2fcb3c39f0a109a71269680a0  selenge_idx_eco1/views/selenge_idx_tt.lib
fe54eb56304f5ff7afee05f59ef797c636a2660241ea01f622fa0e9ad4b097ef  selenge_idx_eco1/views/selenge_idx_ff.lib
7abed312b9db1fa9c75ae23ee1571ee4c01166ec0dfd68782994a5059b1b247c  selenge_idx_eco1/views/selenge_idx.lef
