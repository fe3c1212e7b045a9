718d53474d8d47cdc0642383ac4d4090458898b4ad483f1b1c332b5a3134be29  build/ccr_quadrant/final/ccr_quadrant.gds
b1d88e810a03684e2e600923dca26849b21b594caa455926e4c3718e4e5b5b56  build/ccr_quadrant/final/ccr_quadrant.def
1082d8929e164037d6d0d8912b844432d2be6bf2c717fd748ea783c036d011af  build/ccr_quadrant/final/ccr_quadrant.v
b03f7dac92be657e7782f355d9d7ab54996771f2b2ee91ecf40df92b47abfe8f  build/ccr_quadrant/views/ccr_quadrant.lef
1788675ce4cbd7ec270e8ce0b93a83f634ccf3e6d940676004fc79b474ebd02f  build/ccr_quadrant/views/ccr_quadrant_slow.lib
eb7b807f41b019f60173081d496897fb933fb28cd629a11cb1ee888837263d70  build/ccr_quadrant/views/ccr_quadrant_typ.lib
b217a489a5c1d063ac5bf1eea897dc9c3e0519b45b05f30404c9bfd8d0270f8c  build/ccr_quadrant/views/ccr_quadrant_fast.lib
6e092517736e4b8aeae48d7a80092abaf3333a55dbef95670d44e4fac82702e9  build/ccr_top/final/ccr_top.gds
721bc9fdbd55c4b1a89e722d582d0648f98ada85b19bd12988fbbe707de21d34  build/ccr_top/final/ccr_top.def
51e4fb70c6a7c0936cbb5bed56463fad58addf3f96b0b7ac80953ce0dba6f251  build/ccr_top/final/ccr_top.v
