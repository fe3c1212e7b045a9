d85e333731a04d86ac6de3c2245be157c17eb45fc52268f079432349f44cb578  build/handoff_eco2/views/ccr_top.lef
64cc520090960dc2127c0a8180e43e16431dc83ef719d9a909e94129a2749254  build/handoff_eco2/views/ccr_top_slow.lib
a1901867babf805a7f34896c12566ed9290eefa1f2e1173c530ab0d4c3c941ae  build/handoff_eco2/views/ccr_top_typ.lib
a86cae5ad561f7036d95701e14eb44ed29931a399f456cd07351817faadb4d4e  build/handoff_eco2/views/ccr_top_fast.lib
