4d3e9f14581c5b4ff950bca286e0afe2d6fdd26d289b4c4b7e446b7ebc7a5bb2  build/ccr_quadrant/final/ccr_quadrant.gds
7637decf0a06255ab7b0e1b6f6d902c57c07e543e756e324388c58def91ebd27  build/ccr_quadrant/final/ccr_quadrant.def
3bc7d0b656e0602d93471e38b8a0ecad96f62902477899129e357bc354261720  build/ccr_quadrant/final/ccr_quadrant.v
e7ca742dc96e5b4492148efc8a7e1721bb7373c18d418f66c095214860254b4f  build/ccr_quadrant/views/ccr_quadrant.lef
ee927af957df1dec07318b7c86d70d3add20dec45045abe6b8fb6d4a78c4370a  build/ccr_quadrant/views/ccr_quadrant_slow.lib
53f5a64eb2564e4f39e34ae363b46aff964c6be5b3f5d6ef95dc793fb7d7586e  build/ccr_quadrant/views/ccr_quadrant_typ.lib
05286ae7b09751b8e26e18d9f7e12aa1c0615edb27e6d28bc80c726787af612c  build/ccr_quadrant/views/ccr_quadrant_fast.lib
9e6683607f8e8202a394cd75e809a6112ea00301ec2fa3c32292b795424e241c  build/ccr_top/final/ccr_top.gds
b30bdac864a1662745ab7bfa5df6f9d7df54896bb9d46ed178ca73550c79e9c5  build/ccr_top/final/ccr_top.def
02ac099a1da1bef4ed871f3ee214528431de01985c8f82e4b7b420fdcff65911  build/ccr_top/final/ccr_top.v
