d85e333731a04d86ac6de3c2245be157c17eb45fc52268f079432349f44cb578  build/handoff/views/ccr_top.lef
798e310e5dd5bc1575f0de22e4c566438790ad93c3000708167db4db3715c5df  build/handoff/views/ccr_top_slow.lib
2603b1e023245565b4fbf186355adfef13477ad6f98a7d1e143339b412e708b1  build/handoff/views/ccr_top_typ.lib
cff66e52c8c9581b6172eab0e6ac86f1b44755ff0f3f91333fbc53d1a90cb247  build/handoff/views/ccr_top_fast.lib
