9087a717577416e6a7e5a28a3957663bc662f95ef08699f883359debf39bce15  build/eco2/ccr_top/final/ccr_top.gds
ca9e43e50c02430c27a7f61bfe16470c6211752b9b26ab1b48df8d1b725171fc  build/eco2/ccr_top/final/ccr_top.def
58901559e4edd970d81e716754ea2f23c2695b03a18d7465433639cb6b67088c  build/eco2/ccr_top/final/ccr_top.v
